Chiusi-LDPC design review
=========================

Before design work, the plan of the Chiusi-LDPC window decoder was given to
readers who had no part in it, together with the requirements. They worked
concrete cases through it and reported only faults that they could show.
Rows R1 to R13 are their findings, and the plan was corrected for each one
that has a fix. Rows S1 to S3 are cases that a second reading of the plan
found, and which the specification now settles. Rows C1 to C4 (named G1
to G4 before release 2.1) come from a reading of the changed sections (Memories, Power grid, Scan, Resets, and
Clocks, modes and gating) when the SRAM clocks were gated after RTL freeze,
given only the requirements and those sections. Rows E1 to E5 come from one
reading of the plan's section on the first metal-only change, with the
requirements, the plan and the project as released in 1.1. That reading
worked the frame flag through the queue, skid and output registers,
back-pressure, framing errors, reset and scan shift, and found the logic
sound there. Rows P1 to P5 come from one reading
of the plan for release 2.0, with the requirements, the plan, the locked
limits and the project as released in 1.2. Rows W1 to W7 come from one
reading of the specification's section Power, with the requirements, before
its RTL was written. That reading also worked a slot's valid bit changing in
the read's cycle, an eviction and an arrival in one cycle, reset and the
enable paths' timing, and found them sound. Rows G1 to G7 come from one
reading of the plan for release 2.1, the 1.125 GHz grade, with the
requirements, the plan, the grade's locked limits and the project as
released in 2.0. Rows D1 to D5 come from one reading of the plan for
release 2.2, the compact derivative, with the requirements, the plan, the
locked limits, the project as released in 2.1 and the macros' abstracts;
no flow was run for that reading.

The last column names the bench runs, by their leading plusargs, and the RTL
assertions that cover a row, and the runs records in ``runs/`` where a
layout run covers it. Naming a bench run here says what it covers; all of
them pass on commit 6c8a175.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The leaving position's eight blocks were written back after the shared
       ones, through the same inverse shifters. The store takes one word of
       two blocks a cycle, so the layer's last write-back came 12 cycles
       after its last read, over the fixed ten. Sharing the four inverse
       shifters instead stretched the layer to 11 cycles and a position to
       44.
     - serious
     - Six write-back lanes, four to the register file and two to the store,
       so that the store write runs beside the register-file write. The read
       reaches its first write-back in four cycles, with the capture register
       inside the register-file fence. Write-backs then land in cycles 4 to 7
       of an 8-cycle layer (the specification, sections Stages and Steady
       state).
     - RTL assertions ``write_back_deadline`` and ``one_store_word``. Bench
       run ``case=workload,figure`` and its cycles per position. Placed and routed timing of the
       read-to-write-back loop: every stage meets at SS in sign-off, worst
       setup slack +38.9 ps over all paths (runs, run 07).
   * - R2
     - At the turnarounds T, T+1, T and A+1, A, A+1, the third layer reads
       back from the store the position that the first layer evicted. In the
       plan's table, word k was written in cycle 9+k and read from the same
       address in the same cycle, so the wrapper's assertion fires or the
       read returns stale data.
     - serious
     - Evictions end in cycle 7. The controller keeps a pending bit for
       every register-file entry, posterior word and message word, and every
       read waits for its pending write (the specification, section
       Interlocks).
     - Every bench run, since each frame has turnarounds, bit-exact against
       the model. SRAM wrapper assertion ``no_read_write_collision`` and RTL
       assertions ``no_pending_read`` and ``no_store_collision``.
   * - R3
     - At the frame end the rows run 40, 41, 40. Row 41 has only eight
       blocks, so the second row-40 layer read position 38 from the store
       before the first row-40 layer had written it.
     - serious
     - The pending bits of R2 cover it, and the specification lists this
       turnaround.
     - Bench run ``case=ends``, with anchors 37 to 39 stalling.
   * - R4
     - Dropping the write-backs to retired positions left the register file
       without a retired position that the next layer reads. In a backward
       sweep, layer A+1 loads position A-1 from the store, and layer A then
       reads stale register-file entries for it.
     - serious
     - Every write-back fills the register file, retired positions included.
       The specification goes further than the plan's fix, since posteriors
       of retired positions keep updating and only their hard decisions are
       frozen (S1).
     - Bench run ``case=turnarounds``, which retires and stalls anchors
       after both sweep directions.
   * - R5
     - The first layer of the next sweep writes the anchor's position, and
       whether that write counts for the frozen hard decisions depends on
       the decision. An RTL whose syndrome arrives late then differs from
       the model bit for bit.
     - serious
     - The decision is registered in the cycle after the sweep's last
       write-back, and the next layer's write-back phase waits for it. A
       retiring position is frozen from the next sweep's write-backs on, and
       the model applies the same rule (the specification, sections Freezing
       and Decisions).
     - Bench run ``case=turnarounds``. RTL assertions ``decision_in_time``
       and ``no_window_race``.
   * - R6
     - The next frame's row 0 could start as soon as the last layer of the
       previous frame stopped reading. Its write-back then met the old
       layer's on the inverse shifters, and its row 1 needed a third set of
       running minima. With early exit off and a cap of 1 or more this
       happened in every frame.
     - serious
     - A frame's first layer waits for the previous frame's last decision,
       and a layer's first group waits until the layer two before it has
       left its write-back phase, so at most two layers are in flight. This
       costs about 12 cycles a frame.
     - Bench run ``case=caps``, back-to-back frames with early exit off and
       caps 0 to 3. RTL assertion ``two_layers_in_flight``.
   * - R7
     - When a forward sweep reaches row 41, the speculative backward sweep
       would start at row 42, which does not exist, and the plan gave no
       other start.
     - serious
     - The backward sweep then starts at row 40.
     - Bench run ``case=ends``.
   * - R8
     - With ``out_ready`` held low on a clean frame, a passing anchor could
       not leave and was counted as a stall. After the cap it came out
       flagged unconverged, and positions A+1 to A+3 got sweeps that the
       model never runs.
     - serious
     - A sweep that could retire a position starts only when the output
       queue has room for it. Otherwise the decoder waits at a layer
       boundary, and a wait is never a pass. S3 corrects how the room is
       counted.
     - Bench runs ``case=workload,out_ready=long`` and
       ``case=stalls,out_ready=long``, whose output and flags must equal the
       model's without back-pressure.
   * - R9
     - The flop estimate of 10,400 counted 22 live edges a unit where 28 to
       32 are live, and left out the reset tree. With an eviction buffer the
       total came to about 11,500, over the 11,200 that 32 chains of 350
       flops can take.
     - serious
     - The eviction path needs no buffer after R1. The budget now counts the
       values live in each cycle and keeps 3% of the scan capacity free (the
       specification, section Budgets). The first synthesis replaces the
       estimate with a count.
     - Flop count of the first synthesis, 10,241 (runs, run 01). The layout
       check on chain count and length (32 chains of 319 to 320) and the scan
       shift simulation of the final netlist (runs, run 07).
   * - R10
     - With the register file at the centre and no register before the
       check-node units, each register-file flop was captured in units 0 and
       15, about 90 um away. The fence, squeezed into 34 um of height, came
       out about 63 um wide, and the 60 um rule failed.
     - serious
     - The read shifters' capture registers sit inside the register-file
       fence, about 45 by 50 um at the inner corner of the L and across
       y = H/2. The message SRAMs flank it, and the units' first stages lie
       nearest to it.
     - Register-file wire-length script at global placement (42.2 um, run 01)
       and on the routed database (run 07: 51.6 um along the driver-to-sink
       route, but 80.9 um on 4 flops when each net's whole route counts,
       because their outputs also carry scan links out of the fence; open).
   * - R11
     - The locked cell count of 100,000 was read as three times the required
       size, because the size check allows 1.5 times the setting.
     - serious
     - No change. The locked figure is a ceiling against gross errors at
       twice the planned size, since synthesis settings alone move the count
       by half. The planned size stays about 50,000 placed cells, and the
       README reports placed cells against it.
     - Cell counts in the runs records and the README: 38,946 synthesized
       (run 01), 45,202 placed (run 07).
   * - R12
     - The SRAMs have only a typical timing view, a flat 218 ps read. Sign-off
       adds 10% for that, giving 240 ps, while the kit's flip-flops are 1.40
       to 1.44 times slower at SS than at TT, so a real SS read is nearer
       305 ps.
     - minor
     - The constraints derate the SRAMs' delays by 0.67 early and 1.40 late
       and their timing checks by 1.0 early and 2.1 late, by how the kit's
       flip-flops change from TT to FF and SS
       (``scripts/sram_derate_basis.py``), and every figure on an SRAM path
       is marked as an estimate.
     - Sign-off's slack check under those derates covers the reads and
       every SRAM input: in runs 107 and 111 the SRAM inputs meet setup at
       SS with +16.8, +68.7 and +74.2 ps in the 1.0625 GHz grade, the
       1.125 GHz grade and the derivative, and the reads have +136.0 ps
       or more (OpenSTA on the flow's extraction of the same layouts); all
       are estimates, since they rest on the typical view. With the
       checks at the view's 50 ps, release 2.2's 1.0625 GHz layout passed;
       with them derated it missed at ten write-mask pins by up to 43.7 ps
       (run 105).
   * - R13
     - Three edges a cycle are allowed by the requirements, but give a
       10-cycle layer and about 40 cycles a position before the frame ends,
       so the locked goal can never be met.
     - minor
     - Only four edges a cycle are built (the specification, section Edges
       per cycle).
     - Bench run ``case=workload,figure`` and its cycles per position.
   * - S1
     - With the plan's fix for R4, a retired position's posterior was held
       as read, while its rows' messages kept changing. The next layer on
       such a row subtracts the row's new message from a posterior that
       still holds the old one, so its extrinsic value is off by the change.
     - serious
     - Only the hard decisions freeze. Posteriors and messages of retired
       positions keep updating (the specification, section Freezing).
     - Bench runs ``case=turnarounds`` and ``case=stalls``, bit-exact
       against the model.
   * - S2
     - A position that a backward sweep retired left the register file with
       its store write suppressed, so its final posterior never reached the
       store, and later layers read a stale one.
     - serious
     - Every position that leaves the register file is written to the store
       (the specification, section Block routing).
     - The same bench runs as S1.
   * - S3
     - The output-queue check counted only the positions in the queue. A
       sweep starts before the previous sweep's decision is known, so with
       one place free both sweeps could retire into it, and with
       ``out_ready`` low a position was lost.
     - serious
     - A sweep reserves a place when it starts, and its decision frees the
       place or fills it with the retired position (the specification,
       section Output room).
     - Bench runs with long output holds, ``case=workload,out_ready=long``
       and ``case=stalls,out_ready=long``. RTL assertion
       ``no_push_when_full``.
   * - C1
     - The RTL's gate is the kit's smallest, ``ICGx1``. Into a macro clock
       pin of 25 fF its output slew is about 371 ps at SS, over the macro
       pin's 227 ps limit and off the macro's tables, and the platform keeps
       clock gates out of automatic sizing.
     - serious
     - The clock-tree step puts a ``BUFx16f`` beside each of the twelve
       SRAM gates to drive the macro pin (the specification, section Clocks,
       modes and gating). A larger gate alone, ``ICGx4``, still gave 100 ps
       (run 09).
     - The flow's clock-pin report at SS on run 16: macro clock pins at 29
       to 50 ps, and no clock pin over 60 ps.
   * - C2
     - Each macro's clock now comes one gate delay after the registers'
       (``ICGx1``: 190 ps at SS, 81 ps at FF). That shortens every SRAM read
       path at SS and adds about 85 ps of hold need at each of the 860 macro
       input pins at FF.
     - serious
     - The gate and its buffer take the place of the leaf buffer that
       already fed each macro clock pin, on the same net as the nearest leaf
       of the register tree, so the macro sees about the registers' arrival.
     - Run 16: macro clocks 43 ps before to 53 ps after the registers' mean
       arrival at SS, with setup and hold met at SS and FF in sign-off.
   * - C3
     - Sign-off takes 1.5 mW for each SRAM, so the drop at the macros falls
       only by the macros' own clock power, which depends on how often each
       enable is high. Without the measured duty the change is not shown to
       cure the drop.
     - moderate
     - The power and drop of each macro are reported from sign-off before
       and after the change, with the enables' duty in the workload.
     - Runs record on the SRAM clock gates (runs 07 and 16).
   * - C4
     - In scan shift, ``scan_en`` opens both gates, and the chain pattern
       can raise both enables on one address, which fires the wrappers'
       collision assertion in an RTL simulation of shift.
     - minor
     - The assertion also rests while ``scan_en`` is high. The macros' contents
       are undefined after shift in any case.
     - Unit run of the stores (``tests/unit/run_mem.sh``), which still sees
       the assertion fire once in each wrapper on a collision.
   * - E1
     - The used spare flip-flop joins a chain of 320, and the scan
       simulation and layout check then fail on the changed layout: the
       simulation counts a spare on a chain and a chain that differs from
       the stitch list, the spares check fails a group with a pin off its tie
       cell, and the count of flip-flops on no chain goes to -1.
     - serious
     - The change's stage writes the spares it used and the new stitch list.
       The layout check, final-target check and scan simulation read both,
       hold a used spare to an ordinary cell's rules (a used flip-flop on its
       chain, ``SE`` on ``scan_en``, ``CLK`` from the tree) and keep the
       unused ones tied. The base passes a list with the header alone.
     - ``make signoff`` on the change (run 41): scan simulation of all 32
       chains with chain 28 at 321, layout and final-target checks.
       ``make test``: a used spare left tied and an unused spare wired in,
       both caught.
   * - E2
     - 1.1's final DEF and netlist were not recorded, and the frozen check's
       start is the fresh rebuild, so a rebuild that drifts (another tool
       version or thread count) passes it and the new masks no longer fit
       1.1's layout.
     - serious
     - ``tools/eco1.mk`` records the SHA-256 of run 34's final DEF and
       netlist with the tool versions and thread count, and make stops the
       change when the rebuilt base differs.
     - ``make base-check`` in ``make signoff`` (run 41) prints the digest
       comparison; with one digit of the recorded digest changed it stopped
       the change (record *Runs 37 and 38: metal-only change 1 on the layout*).
   * - E3
     - The spare clock gate joins a leaf clock net up to 61 um away, and
       rerouting on a routed database moves neighbouring wires and clock
       trunks whatever their ``FIXED`` or ``dont_touch`` marks, so masks from
       V1 to M7 change and untouched registers' clock arrivals move, with
       8.9 ps left on port skew and +9.5 ps on hold at FF.
     - serious
     - Untouched nets are held if the first run moves them. The change's
       goals bound ``nets_rerouted`` to the touched nets, and the run record
       counts the changed shapes on each layer. Change 1 needs no clock
       gate of its own: the flag flop shares the beat counter's gate, whose
       enable is its own, and the first run rerouted the 13 touched nets
       alone.
     - Runs 37 and 38 (record *Runs 37 and 38: metal-only change 1 on the layout*): 13 nets rerouted of 13 touched, shapes
       changed on V1 to V4 and M2 to M5 only, port skew 38.15 ps against
       38.16 ps, hold at FF +9.5 ps as before; sign-off's frozen check,
       goals, clocks and slack in runs 39 and 41.
   * - E4
     - Frame A has only position 39 unconverged and frame B is clean. Beat
       319 of A both sets and clears the frame flag, and a spare mapping in
       which the set wins carries the flag into B, whose last beat then shows
       unconverged.
     - serious
     - The clear wins: the flag's next value is
       ``!rst & !(issue & last) & (flag | (issue & unconverged))``.
     - Bench run ``+case=status`` (a 39-only frame followed by a clean one,
       with the last beat held in the skid register on every other frame) on
       the patched RTL and on the changed netlist in sign-off's gate-level
       simulation (runs 39 and 41); the unit bench's mutant in which the set
       wins is caught.
   * - E5
     - Minor. The spares and tie nets carry ``dont_touch``, which blocks
       reconnecting them. The new flip-flop behind a gate clocks late by the
       gate's delay, so its hold at FF needs a look, and at a chain end it
       would become a port register. The change needs its own rows in
       ``runs/signoff.csv`` and a design file with the patched RTL and bench.
       Documents in the patch would leave 1.1's rule in ``doc/`` while 1.2
       ships. The change's views must come from its own layout, and the odd
       chain inverts and changes the integration notes' chain figures.
     - minor
     - The stage lifts the mark on the used spares and their tie nets only.
       The flop sits mid-chain and its hold is timed. The change has its own
       record rows and design file (``eco/design.json``), the documents are
       changed in place, and the views come from the changed layout with the
       LEF equal to 1.1's.
     - Sign-off of ``chiusi_ldpc_eco1`` (record, bench, rtl, gatesim, slack;
       runs 39 and 41); the flag flop's hold at FF +45.6 ps and its clock
       0.4 ps after ``beat[0]`` (record *Runs 37 and 38: metal-only change 1 on the layout*); ``make eco1-views-check``
       (run 44).
   * - P1
     - The limits named the workload by its run name and left the power
       window free, so a design file that gives that run ``+drain=1300``
       adds idle cycles, and the unchanged design's average falls from
       48.37 to 44.9 mW. Start-up and drain dilute any average over the
       whole run.
     - serious
     - The locked limits name the workload by its arguments
       (``+case=workload +figure``) and count activity from 800 to 4,000 ns.
       The targets are taken from the steady state (46.5 mW, 1,396 pJ a
       position).
     - Sign-off's power check and goals. Run 45, the first on release 1.2's
       function built as a base, measured 49.69 mW and 1,491 pJ, which
       replace the plan's 50.0 mW estimate.
   * - P2
     - With the assumed bump map shifted by (37.5, 12.5) um, the VSS pads at
       x = 0 and y = 129.5 leave the die and one falls in the notch, so the
       nearest VSS bump to posterior macro 0's worst point is 56.6 um away,
       where 46.4 um already gave 2.13%.
     - serious
     - The worst offsets are found by geometry, sign-off's drop check runs
       at each, and the grid over the north-west macros is strengthened
       until each rail holds 2% there. After three missed attempts, 1.1's
       rule of a bump within 40 um stays.
     - Run record *Static drop at the worst shifts of the bump map*, sign-off's drop at each worst offset.
   * - P3
     - Releases 1.0 to 1.2 can no longer show their verdict beside a lock
       that holds 2.0's bench, vectors and power goal.
     - serious
     - A release is rebuilt from its commit in a clean checkout, where its
       own copy of the limits governs and the lock check is not applicable.
     - The README's releases table, which says how each release is rebuilt.
   * - P4
     - The posterior store's 1.15 enables a cycle were put down to layers
       alone. The arrivals' half-word writes enable all four macros, so half
       of them write nothing.
     - minor
     - The plan gives both causes and lists the arrival write enables
       beside the first-visit message read.
     - The specification, section Power, and the enable counts by cause in
       record *Power of release 2.0*.
   * - P5
     - A 40 ps register clock spread does not leave 12 ps of port-skew
       headroom: core registers within a few ps of each other, with the
       input registers 38 ps early, give a 40 ps spread and 38 ps of port
       skew.
     - minor
     - Port skew is its own target, at most 35 ps at every corner and mode,
       from sign-off's port-skew item. The 40 ps spread stays the tree's
       own aim.
     - Sign-off's port-skew items; the flow's clock report for the spread.
   * - W1
     - Changes 1 and 2 save 1.43 and 0.91 mW, which leaves 47.34 mW and
       1,421 pJ a position, and the rest rested on the tree and on sizing,
       which had no estimate and no fallback.
     - serious
     - The section gives the tree about 0.3 mW and sizing about 0.5 mW, says
       that the four fall about 0.1 mW short, that the workload's activity
       decides what else is built, and that a goal missed after three
       attempts stays pending with its best figure.
     - The specification, section Power; record *Power of release 2.0*'s before-and-after
       table.
   * - W2
     - A mutant that takes the half term out of a posterior macro's write
       enable, or holds the slot qualifier of the message read at 1, leaves
       the locked bench bit-exact, and the planned bound-in extra bench would
       reach inside the design and not count at a release.
     - serious
     - Both checks are RTL assertions in the modules that make the enables:
       ``write_enable_by_cause`` in ``ldpc_post_store``, and
       ``msg_read_by_slot`` and ``msg_zero_when_skipped`` in
       ``ldpc_window_ctrl``. The bound-in monitor only counts enables.
     - Every bench run. Each of the first two assertions failed on a copy of
       the RTL with its qualifier removed (record *Power of release 2.0*). Sign-off's mutants run
       without assertions, and one mutant of the posterior write enable
       survives there, listed in the README.
   * - W3
     - The section did not say where the message read's qualifier sits.
       ``ldpc_msg_store`` sees neither the slot's valid bit nor the
       unqualified request, so a check there could not catch a mutant of the
       qualifier.
     - minor
     - The qualifier and its checks are in ``ldpc_window_ctrl``, against the
       unqualified request and against ``msg_rd_zero`` one cycle later.
     - ``msg_read_by_slot`` and ``msg_zero_when_skipped`` in every bench run.
   * - W4
     - In scan shift ``scan_en`` opens every gate without an eviction or an
       arrival, and for two edges after ``rst_n`` falls the state is
       arbitrary, so an exact check would fail there.
     - minor
     - The checks rest while reset is applied or on its way down the tree,
       and the store's also during scan shift, as the wrappers' check does.
       They compare the gates' enable inputs.
     - Bench runs ``+case=reset`` (10 and 11), which reset mid-traffic.
   * - W5
     - The per-macro figures did not add up to the table's: the report gives
       3.445 mW of internal power a posterior macro (1.205 enables a cycle)
       and 3.539 mW a message macro (1.238).
     - minor
     - The section quotes internal power and enables per macro and says that
       the macros' leakage is in the leakage row.
     - The specification, section Power.
   * - W6
     - All four changes land in one build, so the total power before and
       after cannot attribute a saving to one change.
     - minor
     - Changes 1 and 2 are measured by the six macro rows, which depend only
       on the gated clocks' edges, and the tree and sizing by the
       clock-buffer, clock-gate and combinational rows.
     - Record *Power of release 2.0*'s table by group.
   * - W7
     - The section gave no values for the spread and port-skew targets.
     - minor
     - It states them once: register clock spread at SS at most 40 ps (30 ps
       the tree's aim), by the flow's clock report on sign-off's extraction,
       and port skew at most 35 ps at every corner and mode, by sign-off's
       item.
     - The flow's clock report and sign-off's port-skew items in the release
       run.
   * - G1
     - The plan gave the grade 10.5 pJ of energy headroom. Run 59's 46.16 mW
       holds 10.27 mW that does not scale with the clock, so 2.0's cells at
       1.125 GHz draw about 48.3 mW against the 49.2 mW goal, which binds
       before the energy goal, and only about 0.9 mW is left. SLVT up to the
       35% limit would take 1.1 mW alone.
     - serious
     - The specification states the budget (section The 1.125 GHz grade),
       each lever is priced in the window, and SLVT is used on failing paths
       only.
     - The grade's power and energy goals in sign-off (runs 65, 67 and 70);
       the record of release 2.1 with each lever's gain and cost.
   * - G2
     - The first levers were placement bounds and gate placement, which in
       2.0 gave 70.88 um of register-file wire at 350 ps (run 53) and 48 ps
       of spread with the gates at their registers' centre (record
       *Clock tree of release 2.0: the tree kept as built*).
     - serious
     - Sizing and logic on the failing paths first; the tree and the 370 ps
       bound stay as 2.0 built them. The clock-spread and register-file wire
       checks run after every lever.
     - ``make clock-spread`` and the register-file wire check on every
       layout of the grade (runs 65, 66 and 70).
   * - G3
     - One shared flow and set of constraints carry the grade's changes into
       the 1.0625 GHz build; port delays by a 40% and 50% rule would give
       377 and 471 ps there, that grade's margins are smaller than one
       layout's spread, and a blanket pending row would let its misses end
       as SIGNOFF OPEN.
     - serious
     - Every setting that 2.1 adds is a grade variable whose value in
       ``flow/settings.tcl`` is 2.0's, each grade gives its period and port
       delays as numbers in its own constraints file, and make stops the
       1.0625 GHz grade unless its final DEF and netlist have run 58's
       digests. The locked pending list allows ``chiusi_ldpc_1125:*`` and
       the open drop at any bump shift, and nothing else.
     - ``make digest-check``, seen to fail on a DEF with one comment line
       added (run 64), and equal in runs 64 and 70; sign-off's lock check.
   * - G4
     - Staging four store words and five message words until the decision
       takes 1,536 flops, over the 11,200 that 32 chains of 350 allow.
     - serious if taken
     - Only the five message words may be staged (640 flops), as an RTL
       change under the freeze rule. No RTL change was needed: the grade is
       built from 2.0's frozen RTL.
     - Sign-off's flop count and the scan simulation of 10,244 flops in 32
       chains of at most 321 (run 70).
   * - G5
     - No layout of 2.0's design had been timed before downsizing, run 58
       reads about -41 ps at 888.889 ps, and the plan gave the SRAMs a 10%
       late derate where the constraints use 40%.
     - minor
     - Run 58's routed layout is timed at 888.889 ps on sign-off's
       extraction and its failing paths sorted by group; the plan's derate
       is corrected.
     - Run 63 (``flow/path_groups.tcl``): 21 failing endpoints, worst
       -41.0 ps at an SRAM write mask.
   * - G6
     - The limits' comments called the port delays 40% and 50% of the
       period; 2.0's shares are 39.95% and 49.94%, and 50% of 888.889 ps is
       444.4 ps.
     - minor
     - The delays are 2.0's scaled by the clock (355.1 and 443.9 ps),
       rounded up to 356 and 444 ps, as the specification derives them.
     - Sign-off's port budget items for ``chiusi_ldpc_1125`` (run 70).
   * - G7
     - The plan said the grade spends no more energy on a decoded bit,
       although the fixed SRAM allowance and the leakage fall by about
       17 pJ a position at the shorter period.
     - minor
     - The specification says that the switching energy can rise by about
       2% within both goals.
     - None needed.
   * - D1
     - The floorplan could not be drawn: posterior SRAMs 33 um from the
       north edge put their bottoms at y = 74.4 um or lower, a 45 x 50 um
       fence centred on the core reaches y = 87.1 um and overlaps the
       middle two, and a 45 um fence puts the message SRAMs' centres
       32.4 um from the edges.
     - serious
     - The fence lies wholly south of the SRAM row, 43.2 x 52.0 um with its
       top at y = 72.25 um, and the message SRAMs' centres lie 33.32 um from
       the edges. The floorplan script stops on an SRAM centre nearer than
       33 um to an edge and on a macro or halo over the fence; it was seen
       to stop on a 46 um fence and on a 1 um message channel.
     - The derivative's floorplan and layout check (runs 79, 85, 90, 94,
       96 and 100: 27 of 27 items); the register-file wire check, 52.91 um
       on run 79's layout, 43.25 um on run 90's and 50.54 um on the release
       layout, run 96 (records
       *Floorplan of the compact derivative* and *Drop of the compact
       derivative at every shift*).
   * - D2
     - The 33 um rule bounds only the distance to a rail's nearest pad; the
       square keeps 2 x 2 pads of a rail at most shifts, and a corner can
       lie 82 um from a rail's nearest pad, so the derivative may still need
       a bump rule.
     - serious
     - The derivative aims at 2% at every shift and keeps a bump rule in the
       integration notes where it misses; the bump scan and sign-off's drop
       at the worst shifts and on a 16-shift lattice ran on the first
       trial and on the routed layout.
     - Record *Drop of the compact derivative at every shift* (runs 74,
       81, 89 and 92): on the first trial 2 of the 20 worst shifts were
       over 2% (2.08% on VDD), and on run 79's layout, with M7 twice as
       dense, 3 (2.19% on VDD, 2.03% on VSS), at row ends beside the outer
       posterior SRAMs; with M5 twice as dense too, run 90's layout is
       within 2% at all 20 worst shifts and all 16 lattice shifts (1.84% on
       VDD and 1.78% on VSS at worst), and so is the release layout (run
       96, its spare groups moved) at the same 36 shifts (run 98: 1.85%
       and 1.78%), so the derivative has no bump rule and is not listed as
       a miss.
   * - D3
     - Both L grades include one shared file that holds the feed points, and
       writing the square's points into it would move the L's pads and fail
       both L grades' sign-off while their layout digests still match.
     - serious
     - Each design has its own feed-point file, ``make bump-sources`` writes
       the given design's, the L grades' feed points stay 2.1's, and make's
       digest check covers them.
     - The digest check seen to fail on one changed feed point of the
       1.125 GHz grade and equal to 2.1's on both grades (run 82); each
       design's sign-off (runs 85, 94 and 100).
   * - D4
     - A third design adds about five minutes to CI, and an early check on
       the synthesized netlist alone would never place the square.
     - serious
     - The three designs' flows to placement and early checks run side by
       side in CI, each early check on its design's placed DEF.
     - Run 88 on an idle machine: 16 steps passed in 19 min 42 s, the
       three flows side by side; runs 103 and 104, with the stamp race
       mended, 16 passed in 14 min 5 s and 20 min 38 s on an idle machine
       (record *Runs 73 to 104:
       release 2.2*).
   * - D5
     - The L's density of 0.62 is below the square's 0.66 to 0.68; a centred
       17 um spare grid puts nine groups in the fence; the L's outline,
       notch, pin-side, 46% and pin-digest checks fail on a square by
       construction; the bump scan reads the L's targets; the ECO stage's
       sign-off timing is off in both grades.
     - minor
     - The derivative places at 0.72, decided by a trial route; its spare
       groups keep six in the fence, at points of their own on the release
       layout; every project check takes its
       own targets; the bump scan takes each design's targets and DEF; the
       derivative's ECO stage times gates as sign-off does.
     - Run 73's trial route (no overflow, no violation), the layout check
       (6 groups in the fence) and the bump scan (record *Floorplan of the
       compact derivative*); the spare reach was 14.40 um against 13.6 um
       with the 17 um grid alone (run 78) and is 13.47 um with the fence's
       own points (run 96), which the layout check holds to 13.6 um and
       ``make test`` sees fail on a copy without the most isolated group.
