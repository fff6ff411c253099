Chiusi-LDPC integration notes
=============================

Chiusi-LDPC is hardened as one flat block, ``chiusi_ldpc``, on ASAP7. It has
one clock at 1.0625 GHz (941.176 ps), an L-shaped outline whose notch holds
the frame distributor, and a power mesh on M8 and M9. The chip places the
block, drives clock, reset and scan from the west, takes the decoded stream
on the south edge and feeds the mesh from bumps above it.

These notes describe release 2.3. Its three designs are built again from
one RTL (2.0's, frozen at commit 4d7bc1c) with the SRAMs' timing checks
derated as well as their delays (section SRAM timing views), and none of
them is an earlier release's layout. They are the L-shaped block's two
grades in the same outline and with the same pins, ``chiusi_ldpc`` at
1.0625 GHz and ``chiusi_ldpc_1125`` at 1.125 GHz, and the compact derivative
``chiusi_ldpc_compact``, the 1.0625 GHz grade's netlist in a square outline
for a chip without the notch. The sections below give the 1.0625 GHz
grade's figures from run 107, the whole sign-off of its release layout
(run 106), from the clock report of that layout, or from the read-back of
its views (run 113), and name the run. Section Grades gives what differs in
the 1.125 GHz grade, from the same runs, and section The compact derivative
what differs in the derivative, from runs 110, 111 and 113. A figure that
was measured on an earlier layout names that layout, and was not measured
again. The other figures are the specification's.

Grades
------

Either grade's abstract fits the same slot beside the distributor. The two
grades' LEFs are the same file byte for byte (run 113), and it equals
release 2.2's, rebuilt from its commit (run 105), and so release 1.1's, byte
for byte. Everything in these notes holds for both grades but what this
table gives.

.. list-table:: What each grade hands over and needs
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - ``chiusi_ldpc`` (1.0625 GHz)
     - ``chiusi_ldpc_1125`` (1.125 GHz)
   * - views (``make views``, or ``make GRADE=... views``)
     - ``build/views/``
     - ``build/chiusi_ldpc_1125/views/``
   * - abstract, netlist, GDS
     - ``chiusi_ldpc.lef``, ``chiusi_ldpc.v``, ``chiusi_ldpc.gds`` in that
       folder
     - the same names in that folder; the LEF is the same file byte for
       byte
   * - timing models
     - ``chiusi_ldpc_SS.lib``, ``chiusi_ldpc_FF.lib``
     - the same names, the grade's own models
   * - constraints (resolved, each port delay a number)
     - ``chiusi_ldpc_func_SS.sdc``, ``_func_FF``, ``_shift_SS``,
       ``_shift_FF``
     - the same names, with the grade's clock and budgets
   * - clock in mode ``func``
     - 941.176 ps
     - 888.889 ps
   * - port budgets, neighbour's share
     - 376 ps on the input stream, reset and scan inputs; 470 ps on the
       output stream and scan outputs
     - 356 ps and 444 ps (the other grade's scaled by the clock, rounded
       up)
   * - ``rst_n`` bound
     - 941.176 ps
     - 888.889 ps
   * - register clock arrival at SS, late min / mean / max
     - 334.6 / 352.8 / 370.5 ps (run 106)
     - 346.4 / 371.9 / 386.1 ps (run 106)
   * - register clock arrival at FF, late min / mean / max
     - 184.3 / 195.1 / 210.4 ps (run 106)
     - 189.2 / 207.6 / 219.4 ps (run 106)
   * - registers' mean, midway between early and late, SS / FF
     - 326.7 / 181.1 ps (run 106)
     - 344.3 / 192.7 ps (run 106)
   * - power in the steady state at SS, energy a position
     - 46.15 mW, 1,385.3 pJ (run 107)
     - 48.10 mW, 1,363.5 pJ (run 107)
   * - static drop at the bump rule below, VDD / VSS
     - 1.77% / 1.40% (run 107)
     - 1.83% / 1.46% (run 107)
   * - static drop at the bump map's worst shifts, VDD / VSS
     - 3.70% / 3.40% on release 1.1's layout at 49.98 mW (record *Static
       drop at the worst shifts of the bump map*), not run again
     - 3.57% / 3.28% on release 2.1's layout at 48.33 mW (run 68), not run
       again
   * - scan
     - 32 chains of 300 to 321, chains 0 to 6 in the register file
       (run 106)
     - the same lengths; every chain is stitched on the grade's own
       placement, so their order differs, and the frame flag is the 250th
       flip-flop of chain 31 (run 106,
       ``build/chiusi_ldpc_1125/flow/reports/scan_chains.tsv``)
   * - bump rule
     - a bump of each rail within 40 um of (6.3, 115.5) um, on a grid no
       coarser than section Power's
     - the same
   * - sign-off configuration
     - ``signoff/chiusi_ldpc.toml``
     - ``signoff/chiusi_ldpc_1125.toml``

Both grades leave the drop at any shift of the bump map open (section Limits
and open items), so the bump rule holds for both.

The compact derivative
----------------------

``chiusi_ldpc_compact`` serves a chip whose decoders abut a strip of frame
distributors with their north edge and have no notch to fill. It is release
2.0's RTL and the 1.0625 GHz grade's netlist (its synthesized netlist's
digest equals that grade's, run 113) in a square outline at 60% starting
utilization. Its top module is ``chiusi_ldpc``, as the L's is:
the locked bench and every sign-off configuration name that top, and the
two outlines serve different chips, which never hold both. Its views carry
the design's name in their file names so that they cannot be mistaken for
the L's. Everything in these notes holds for it but what this section gives.
Its figures are from run 111, the whole sign-off of its release layout
(run 110), from that layout's clock report, or from the read-back of its
views (run 113). Its drop at the bump map's shifts is from run 112.

.. list-table:: What the derivative hands over and needs
   :header-rows: 1
   :widths: 30 70

   * - item
     - ``chiusi_ldpc_compact``
   * - outline
     - a square die of 124.200 x 124.200 um (15,425.6 um2), origin at the
       southwest corner; cells stay inside a core 2.16 um in from each edge
   * - views (``make GRADE=chiusi_ldpc_compact views``)
     - ``build/chiusi_ldpc_compact/views/``: ``chiusi_ldpc_compact.lef``,
       ``.v``, ``.gds``, ``_SS.lib``, ``_FF.lib``, ``_SS.spef``,
       ``_FF.spef``, ``_func_SS.sdc``, ``_func_FF.sdc``, ``_shift_SS.sdc``,
       ``_shift_FF.sdc`` and ``rf_wire_length.rpt``; the LEF's macro and the
       Liberty cell are ``chiusi_ldpc``
   * - clock in mode ``func``, port budgets, ``rst_n`` bound
     - the 1.0625 GHz grade's: 941.176 ps; 376 ps on the input stream,
       reset and scan inputs, 470 ps on the output stream and scan outputs;
       941.176 ps
   * - register clock arrival at SS, late min / mean / max
     - 336.6 / 347.9 / 363.3 ps, a spread of 26.7 ps (29.1 ps early)
       (run 110)
   * - register clock arrival at FF, late min / mean / max
     - 187.5 / 195.6 / 207.8 ps (run 110)
   * - registers' mean, midway between early and late, SS / FF
     - 322.4 / 181.8 ps (run 110)
   * - port registers from the mean, SS / FF
     - 15.8 / 11.5 ps at most (run 110; sign-off's port skew in run 111)
   * - SRAM clock pins from the registers' late mean at SS
     - -55.9 to +43.5 ps (run 110)
   * - power in the steady state at SS, energy a position
     - 46.37 mW, 1,391.9 pJ (goals 46.5 mW and 1,396 pJ, run 111)
   * - static drop with the feed points below, VDD / VSS
     - 0.65% / 1.20% (the map as below, run 111)
   * - static drop at the bump map's worst shifts, VDD / VSS
     - 1.85% / 1.78% at the worst of the study's 36 shifts (the 20 worst
       of the bump scan and a 12.5 um lattice), all within 2% (run 112):
       no bump rule of its own
   * - scan
     - 32 chains of 300 to 321, chains 0 to 6 in the register file, their
       scan outputs inside its fence and their order stitched again on the
       legal placement; the frame flag is the 264th flip-flop of chain 10
       (run 110,
       ``build/chiusi_ldpc_compact/flow/reports/scan_chains.tsv``)
   * - spare cells
     - 50 groups of the L's twelve cells: 44 on a grid of 17 um in x by
       15.5 um in y centred on the core, outside the register-file fence,
       and six in the fence at points of their own (run 110,
       ``build/chiusi_ldpc_compact/flow/reports/spares.tsv``); the farthest
       point of the rows lies 13.47 um from a group, sampled every 0.25 um
       on every row of run 110's floorplan (``scripts/spare_reach.py``)
   * - clock tree
     - 636 buffers and 747 clock gates, of which 285 are copies that the
       tree builder made of the netlist's gates, on 6 to 8 buffer levels; 50
       spare clock gates, 46 ungated leaf buffers, the nearest 43.3 um at
       most from a spare clock gate (run 110)
   * - sign-off configuration
     - ``signoff/chiusi_ldpc_compact.toml``, feed points in
       ``signoff/chiusi_ldpc_compact.feed.toml``

Pins. The 189 signal pins sit on three edges; the east edge has none. Each
pin lies on a track of its layer and ends on its edge
(``flow/pins_chiusi_ldpc_compact.tcl``).

.. list-table:: The derivative's pins by edge (run 113's abstract)
   :header-rows: 1
   :widths: 16 40 8 14 22

   * - edge
     - ports, in order
     - pins
     - layer
     - span (um)
   * - north, y = 124.2, facing the distributor strip
     - ``in_valid``, ``in_ready``, ``in_first``, ``in_last``,
       ``in_config``, ``in_tag[7:0]``, ``in_data[79:0]``, west to east
     - 93
     - M5
     - x = 40.04 to 84.20, 0.48 pitch
   * - south, y = 0
     - ``out_valid``, ``out_ready``, ``out_first``, ``out_last``,
       ``out_unconverged``, ``out_tag[7:0]``, ``out_data[15:0]``, west to
       east
     - 29
     - M5
     - x = 55.40 to 68.84, 0.48 pitch
   * - west, x = 0
     - ``scan_in[k]`` beside ``scan_out[k]`` at the height of chain k's
       flops (chains 0 to 6 over the fence's height), ``clk``, ``rst_n``
       and ``scan_en`` at y = 67.31, 69.01 and 70.76 um
     - 67
     - M4 and M6 by turns
     - y = 5.00 to 119.20, 1.73 pitch

Power. The grid has the L's layers and widths, with the straps of M7
(5.4 um) and of M5 (2.7 um) twice as close, laid out for the square; the
M9 straps are the supply pins. The assumed bump map is the L's (a 16 um pad
on a 50 um pitch for each rail, VSS's grid through (12.5, 17) um and VDD's
25 um from it in x and y), with sites whose pad would leave the square
dropped, which leaves four VDD and six VSS sites
(``signoff/chiusi_ldpc_compact.feed.toml``, written by ``make bump-sources
GRADE=chiusi_ldpc_compact``). With this map sign-off's drop is 0.65% on VDD
and 1.20% on VSS (run 111), so the chip's grid may take 1.35% (8.5 mV) on
VDD and 0.80% (5.0 mV) on VSS at the bumps that feed the derivative.
Moved over one pitch, at the 20 worst shifts of the bump scan and at the 16
shifts of a 12.5 um lattice, it stays within 2%: 1.85% on VDD and 1.78% on VSS
at worst on release 2.3's layout (run 112), within 0.03 points of release
2.2's figures at the ten worst shifts (record *Drop of the compact derivative
at every shift*). So the derivative keeps no bump rule of its own; the L's
rule does not apply to it. The drop was not run between those shifts, and its
margin there is about 1 mV on VDD.

Outline
-------

The die is a six-point L, a bounding box of 201.690 x 134.460 um with its
northeast quarter removed. The origin is the southwest corner. The outline
was fixed at RTL freeze, and run 106's final DEF has these corners:

======  ============  ============  =======================================
corner  x (um)        y (um)        where
======  ============  ============  =======================================
1       0.000         0.000         southwest
2       201.690       0.000         southeast
3       201.690       67.230        east end of the notch's south edge
4       100.872       67.230        notch corner, the inner corner of the L
5       100.872       134.460       north end of the notch's inner edge
6       0.000         134.460       northwest
======  ============  ============  =======================================

The notch is 100.818 x 67.230 um, and the L covers 20,341.2 um2 of the
27,119.2 um2 bounding box (run 107, and run 113's abstract). Cells stay
inside a core 2.16 um in from each edge, the notch's edges included.

Pins
----

The 189 signal pins sit on three edges, where release 1.1 placed them
(run 34), and run 113's abstract has them unchanged. The input stream is on
the notch's inner edge, the output stream on the south edge, and clock,
reset and scan on the west edge. The notch pins are spread evenly over their
span and snapped to M4 tracks. In release 1.1 the router placed the west and
south pins next to the cells that they serve, on the tracks of two layers
and at irregular spacing, and later layouts take them from a table of 1.1's.
The exact shapes are in the abstract and the final DEF.

.. list-table:: Pins by edge (run 113's abstract)
   :header-rows: 1
   :widths: 16 34 8 16 12 14

   * - edge
     - ports
     - pins
     - layer
     - span (um)
     - spacing (um)
   * - notch, x = 100.872, facing east
     - ``in_valid``, ``in_ready``, ``in_first``, ``in_last``,
       ``in_config``, ``in_tag[7:0]``, ``in_data[79:0]``
     - 93
     - M4, 0.200 x 0.024 um, ending at the edge
     - y 94.428 to 132.252
     - 0.384 or 0.432 (8 or 9 tracks), 0.411 on average
   * - south, y = 0
     - ``out_valid``, ``out_ready``, ``out_data[15:0]``, ``out_first``,
       ``out_last``, ``out_unconverged``, ``out_tag[7:0]``
     - 29
     - M5 (20), M7 (9)
     - x 45.228 to 51.344
     - at least 0.096 on M5 and 0.128 on M7
   * - west, x = 0
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[31:0]``,
       ``scan_out[31:0]``
     - 67
     - M4 (37), M6 (30)
     - y 3.344 to 96.684
     - at least 0.096 on M4 and 0.128 on M6

From south to north the notch pins run ``in_valid``, ``in_ready``,
``in_first``, ``in_last``, ``in_config``, ``in_tag[0]`` to ``in_tag[7]`` and
``in_data[0]`` to ``in_data[79]``, from ``in_valid`` at y = 94.428 um to
``in_data[79]`` at y = 132.252 um (run 113). The notch edge below them, from
the notch corner up to y = 94.2 um, has no pins because the register-file
fence lies behind it.

All 29 south pins lie at x = 45.228 to 51.344 um, next to the output queue
(run 113). On the west edge ``clk`` is on M4 at y = 50.988 um, ``scan_en`` on
M4 at y = 50.604 um and ``rst_n`` on M6 at y = 73.232 um. The ``scan_in``
pins lie at y = 3.344 to 96.684 um and the 32 ``scan_out`` pins at
y = 66.444 to 68.112 um (run 113), where run 34 placed them next to each
chain's end. The west edge above y = 96.7 um is kept free beside the
posterior SRAMs.

Release 1.1 moved pins against release 1.0. A frozen-layout trial of
sign-off against release 1.0's DEF found 93 pin shapes changed, the 29 south
pins and 64 of the 67 west pins (``clk`` went from M6 to M4), and 25 pins in
another order along their edge, 22 of them on the south edge. The 93 notch
pins are unchanged. A chip that took release 1.0's abstract must therefore
take release 1.1's, and route again to the south and west pins. Release 1.2
keeps every pin of 1.1, and its abstract equals 1.1's byte for byte
(run 44). Release 2.3's abstract has 1.1's outline and pins
(``make views-check``, run 113), since its south and west pins are placed
from a table of 1.1's, so a chip built with 1.1's abstract takes 2.3
without routing again.

Input stream and port budgets
-----------------------------

The frame distributor abuts the notch. Its 93 stream pins must face the
block's on M4 at the same heights, so that each pair joins by abutment or by
a short M4 wire inside the notch. Nothing else of the block reaches into the
notch. Both streams are registered at the boundary on the block's side, and
the handshakes are given in the interface specification, section Streams.

The specification budgets each boundary path within one period of
941.176 ps, counted from the mean clock arrival at the block's registers. The
neighbour's share is the external delay below, and the block keeps the rest,
from which its setup uncertainty of 28 ps is also taken.

.. list-table:: Boundary budgets in mode ``func`` (the specification's)
   :header-rows: 1
   :widths: 34 10 32 24

   * - ports
     - into the block
     - neighbour's share
     - block's share
   * - ``in_valid``, ``in_data``, ``in_first``, ``in_last``,
       ``in_config``, ``in_tag``
     - yes
     - 376 ps from its clock edge to the notch pin
     - 565.2 ps from the pin to the capture register
   * - ``in_ready``
     - no
     - 376 ps from the notch pin to its capture register, setup included
     - 565.2 ps from the clock edge to the pin
   * - ``out_valid``, ``out_data``, ``out_first``, ``out_last``,
       ``out_unconverged``, ``out_tag``
     - no
     - 470 ps from the south pin to the RS decoder's capture register,
       setup included
     - 471.2 ps from the clock edge to the pin
   * - ``out_ready``
     - yes
     - 470 ps from its clock edge to the south pin
     - 471.2 ps from the pin to the capture register
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - yes
     - 376 ps
     - 565.2 ps
   * - ``scan_out``
     - no
     - 470 ps
     - 471.2 ps

Hold is budgeted at zero on both sides. The block takes its inputs as
changing no earlier than the clock edge, and its outputs change no earlier
than the edge either. The constraints drive the inputs through a
``BUFx2_ASAP7_75t_R`` and load ``in_ready`` with 4 fF and the other outputs
with 10 fF. A neighbour that drives more weakly or loads more heavily must
say so. In mode ``shift`` each port takes 2 ns of the 10 ns period.

Because the budgets count from the registers' mean arrival, the distributor's
and the RS decoder's boundary registers must be clocked at that mean (section
Clock), and any skew between them and it comes out of the neighbour's share.
On the block's side the port registers lie within 17.8 ps of the mean at
SS, against sign-off's limit of 47.1 ps and the specification's aim of
35 ps (run 107).

The block's own constraints give each port delay the register nearest the mean
as its reference, and the timer counts a minimum delay from that register's
early clock arrival and a maximum delay from its late one. The views'
constraints hold the same budgets as plain numbers from the clock edge, in one
file for each mode and corner (``chiusi_ldpc_func_SS.sdc``,
``chiusi_ldpc_func_FF.sdc`` and the same for ``shift``). An input delay is the
budget plus the registers' mean early arrival for ``-min`` and plus their mean
late arrival for ``-max``, and an output delay is the budget less the same
arrival. With ``clk`` driven through a ``BUFx2_ASAP7_75t_R`` as in the
constraints, the mean arrival is 300.5 ps early and 352.8 ps late at SS, and
167.2 ps early and 195.1 ps late at FF (run 113). A top must time each corner
with that corner's file. A top that drives ``clk`` otherwise changes the
block's insertion delay, and its port delays must move by the same amount.


Frame status on the last beat
-----------------------------

From release 1.2 on, ``out_unconverged`` has its own meaning on the last beat
of a frame (``out_last`` high). There it is high when any of the frame's 40
positions retired without passing its syndrome, so the RS decoder can take a
frame's status from that beat alone. On every other beat it still flags the
beat's own position, and the first seven beats of position 39 show that
position alone. The interface specification, section Output frames, gives the
rule with an example.

==========  ==============================================================
release     ``out_unconverged`` on the last beat is high when
==========  ==============================================================
1.0, 1.1    position 39 retired unconverged
1.2 to 2.3  any of the frame's 40 positions retired unconverged
==========  ==============================================================

This is the only difference at the ports between 1.1 and the later
releases. Budgets and pins are the same, and 2.3's abstract has 1.1's
outline and pins (run 113).

Clock
-----

``clk`` is the only clock. It feeds one tree of buffers and clock gates, built
for the slow and the fast corner with a skew target of 30 ps. The jitter of
the chip's clock at ``clk`` must stay within the block's uncertainty of 28 ps
for setup and 8 ps for hold.

The insertion delay below was measured on run 106's final DEF, extracted as
sign-off extracts it, with the 5% OCV derates (``make clock-report``), as the
early and late arrival of the rising edge at each register clock pin and
each SRAM clock pin:

.. list-table:: Clock arrival in ps (run 106)
   :header-rows: 1
   :widths: 24 10 11 11 11 11 11 11

   * - sinks
     - corner
     - early min
     - early mean
     - early max
     - late min
     - late mean
     - late max
   * - 10,246 register clock pins
     - SS
     - 284.7
     - 300.5
     - 319.8
     - 334.6
     - 352.8
     - 370.5
   * - 10,246 register clock pins
     - FF
     - 158.8
     - 167.2
     - 181.6
     - 184.3
     - 195.1
     - 210.4
   * - 12 SRAM clock pins
     - SS
     - 259.3
     - 293.4
     - 350.0
     - 306.5
     - 347.6
     - 411.3
   * - 12 SRAM clock pins
     - FF
     - 141.8
     - 164.2
     - 195.7
     - 166.1
     - 192.8
     - 227.9

The spread over the register clock pins is 35.9 ps late and 35.1 ps early at
SS, and 26.1 ps late and 22.9 ps early at FF (run 106), within the tree's own
aim of 40 ps. It includes the branches behind the 462 clock gates. The top
balances the block as one sink whose insertion delay is the registers' mean,
midway between early and late, which is 326.7 ps at SS and 181.1 ps at FF
(run 106). The same mean is the reference of the port budgets, and no port
register lies more than 17.8 ps from it at SS and 14.9 ps at FF.

Each SRAM's ``rclk`` and ``wclk`` is driven through a clock gate in the
memory wrapper and a ``BUFx16f``, fed from the tree beside one of its leaves
(the specification, section Clocks, modes and gating), rather than balanced
with the registers. At SS they arrive from 46.3 ps before the registers'
late mean (``u_msg_store.g_macro[1]``) to 58.5 ps after it
(``u_post_store.g_macro[1]``) (run 106). Their paths are internal and timed
in sign-off, so the top need not balance them.

The script ``flow/clock_report.tcl`` measures these figures. It runs in
OpenROAD on a DEF (``CLOCK_REPORT_DEF``, by default the final one) with the
layout stages' environment (``FLOW_RESULTS``, ``FLOW_SDC``,
``FLOW_THREADS``), extracts a routed layout as sign-off does, and writes
``clock_arrival.txt``, ``clock_arrival_pins.tsv`` and ``clock_gates.tsv`` to
``CLOCK_REPORT_DIR``, or else to the layout's reports folder.

Reset
-----

``rst_n`` is active low and may be asserted and released at any time
relative to ``clk``. Its assertion reaches the two-stage synchronizer
``ldpc_reset_sync`` at once, its release is resynchronized there, and a
registered reset tree carries it to the other flip-flops as a synchronous
reset. ``rst_n`` must stay low for at least four rising edges of ``clk``,
with ``clk`` running. The synchronizer's two flip-flops
(``u_reset_sync.first_stage`` and ``u_reset_sync.rst_n_sync``) have an
asynchronous reset and are the only flip-flops outside the scan chains.
``in_ready`` and ``out_valid`` fall asynchronously with ``rst_n``, so the
distributor's and the RS decoder's registers that sample them must be held
in reset whenever ``rst_n`` is low.

In mode ``func`` ``rst_n`` takes 376 ps of input delay like the other west
inputs, and the constraints bound its path to both synchronizer stages to one
period, so that an assertion reaches both within a cycle. Removal is not
checked there, because the release is resynchronized. The slack on that
bound is +165 ps at SS (run 107). What the ports do during and after a reset
is given in the interface specification, section Reset.

Scan
----

Every flip-flop but the synchronizer's two and the 64 spare flip-flops
(section Spare cells and metal-only changes) is a scan flip-flop, 10,244 in
all, stitched by location into 32 chains against the specification's limit
of 350 flip-flops a chain. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 6 hold the register file's 2,240 flip-flops
inside its fence, and chains 7 to 31 the other 8,004. Each set is cut into
bands from south to north, and each chain runs east along the lower half of
its band and back west along the upper half, which brings both ends to the
west edge.

======  =========================================  ==========  ==============
chain   ports                                      flip-flops  output
======  =========================================  ==========  ==============
0-5     ``scan_in[k]`` to ``scan_out[k]``          321 each    inverted
6       ``scan_in[6]`` to ``scan_out[6]``          314         as shifted in
7-30    ``scan_in[k]`` to ``scan_out[k]``          321 each    inverted
31      ``scan_in[31]`` to ``scan_out[31]``        300         as shifted in
======  =========================================  ==========  ==============

The lengths are release 2.3's (run 106). The scan flip-flop (``SDFHx1``)
has only an inverting output, so a chain of odd length returns its bits
inverted. The frame flag (``u_output.frame_unconverged``) is the 252nd
flip-flop of chain 31 (position 251 from ``scan_in[31]``). Every layout
stitches its chains on its own placement, so an earlier release's patterns
do not apply to 2.3.

Shift runs at 100 MHz (mode ``shift``, 10 ns) with ``scan_en`` held at 1.
``scan_en`` selects the scan input of the scan flip-flops, and it is the
test enable of all 462 clock gates, the twelve SRAM clock gates among them
(run 106). In shift all gates are therefore open and all flip-flops and both
clocks of each SRAM are clocked, and the SRAM contents are undefined
afterwards. In mode ``func`` ``scan_en`` must be held low. It is timed there
as a west input with 376 ps, so it can change at a clock edge like any
other input.

In run 107 mode ``shift`` met setup with +7.54 ns at SS and hold with
+10.8 ps at FF, and all 32 chains shifted in the scan simulation of run
106's final netlist.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS. The grid
is release 1.1's (run 34), and 2.3 keeps it:

=====  ==========  =========  ============================  ===============================
layer  direction   width      pitch                         role
=====  ==========  =========  ============================  ===============================
M1-M2  along rows  0.018 um   each row                      followpins
M5     vertical    0.12 um    5.4 um, 1.08 um over SRAMs    straps, and the SRAMs' grid
M6     horizontal  0.288 um   5.4 um                        straps
M7     vertical    0.544 um   10.8 um                       joins M6 to M8 only
M8     horizontal  2.0 um     6 um for each rail            mesh
M9     vertical    2.0 um     6 um for each rail            mesh and the supply pins
=====  ==========  =========  ============================  ===============================

On M8 the VDD straps lie at y = 6.16 + 6n um and the VSS straps at
y = 3.16 + 6n um, and on M9 VDD lies at x = 8.16 + 6n um and VSS at
x = 5.16 + 6n um. The two rails alternate 3 um apart (run 34). The M9
straps are the block's ``VDD`` and ``VSS`` pins in the abstract. They run from
y = 2.151 um to 132.309 um west of the notch and to 66.230 um east of it
(run 113's abstract).

Sign-off computes the block's static drop with ideal supplies at bump sites,
which are an assumption about the chip and therefore a requirement on it.
The chip must feed the mesh at these sites: a 16 um pad on a 50 um pitch for
each rail, with VSS's grid through (12.5, 17) um and VDD's offset from it by
25 um in x and in y, so that the rails alternate. Each pad feeds the M9
straps of its rail that lie wholly under it, at four points 4 um apart.
Sites whose pad would leave the L are dropped, which leaves six VDD and
eight VSS sites. ``make bump-sources`` writes the feed points from these
figures (``BUMP_PITCH``, ``BUMP_PAD``, ``BUMP_VDD``, ``BUMP_VSS``).

====  =============================================================  ======
rail  pad centres (um)                                               points
====  =============================================================  ======
VDD   (37.5, 42), (37.5, 92), (87.5, 42), (87.5, 92), (137.5, 42),   60
      (187.5, 42)
VSS   (12.5, 17), (12.5, 67), (12.5, 117), (62.5, 17), (62.5, 67),   68
      (62.5, 117), (112.5, 17), (162.5, 17)
====  =============================================================  ======

In run 107 the block draws 46.15 mW in the steady state of the sustained
workload at SS (800 to 4,000 ns of the run), 28.42 mW of it in the six
SRAMs with the specification's 1.5 mW each, and 1,385.3 pJ a decoded
position. With ideal supplies at the sites its static drop is 1.77%
(11.1 mV) on VDD, worst at the north-west posterior SRAM
(``u_post_store.g_macro[0]``, at (6.34, 115.68) um), and 1.40% (8.83 mV)
on VSS, worst at the east message
SRAM (``u_msg_store.g_macro[1]``). It rests on the
SRAMs' typical views and is an estimate.

The drop depends on where the bumps stand. Moved as a whole over one pitch,
the map leaves a rail's nearest bump up to 64.3 um from the north-west
posterior SRAM, where only four pads of the rail remain inside the L, and
sign-off's drop there was 3.70% on VDD and 3.40% on VSS on this grid, on
release 1.1's layout at 49.98 mW (record *Static drop at the worst shifts of
the bump map*), and it was not run again on release 2.3's layouts. Denser
grids over the SRAMs and M7 four times as dense over the west half of the L
brought it only to 2.96% and 2.67% on that layout, since most of the drop lies
in the M8 and M9 mesh, which already has its widest straps. The chip must
therefore place a bump of each rail within 40 um of (6.3, 115.5) um, on a grid
no coarser than the one above, or compute the block's drop again with its own
bump map (``make bump-sources``, ``make bump-scan`` and the sign-off command).

The chip's drop from its supply to the bumps adds to the block's, and the
specification allows 2% of the supply on each rail (12.6 mV) for the two
together. The chip's grid must therefore stay within 0.23% (1.5 mV) on VDD
and 0.60% (3.8 mV) on VSS at the bumps that feed the block, with the bump map
above (run 107). With the 1.125 GHz grade, whose drop is 1.83% and 1.46%
(run 107), it must stay within 0.17% (1.1 mV) and 0.54% (3.4 mV).

Routing over the block
----------------------

The block's signals use M1 to M7, and in run 107 no signal wire lies on M8 or
M9. M8 and M9 carry the block's power mesh and nothing else. The top must
route nothing over the block on M1 to M7. On M8 and M9 it may only bring the
chip's ``VDD`` and ``VSS`` down to the block's mesh, joining straps of the
same rail. Chip signals and other nets must go around the L.

SRAM timing views
-----------------

The six SRAMs (four ``fakeregfile_128x64`` and two ``fakeregfile_64x64``) have
a typical timing view only, which serves all corners: a flat 218 ps read and a
flat 50 ps setup and hold on every input. The constraints scale its delays by
0.67 early and 1.40 late, in place of the 5% OCV of the other cells, and its
timing checks by 2.1 late and 1.0 early, from how the kit's own flip-flops
change from TT to SS and FF (the specification, section Clocks, modes and
gating). At every corner a read therefore counts as 146 ps early and 305 ps
late, and every SRAM input has 105 ps of setup and the view's 50 ps of hold.
Every figure on an SRAM path is an estimate, and so are the SRAM clock
arrivals above, the power and the drop. The block's hand-off timing models
carry the same estimates.

In sign-off (runs 107 and 111, sign-off's timing table) the SRAM inputs' worst
setup slack at SS is +16.8 ps in the 1.0625 GHz grade, +68.7 ps in the 1.125
GHz grade and +74.2 ps in the derivative, and their worst hold slack is 95.0,
99.5 and 91.3 ps at SS and 14.7, 21.2 and 16.5 ps at FF. The hold check is not
scaled at SS, where the kit's flip-flops need 1.40 to 1.48 times their TT hold
at the median and up to 1.87 times at the smallest slews; a factor of 1.87
would take 43.5 ps from the SRAM inputs' hold slack at SS, which has more than
that in all three designs. The late delay factor, 1.40, is about the median of
the flip-flops' clock-to-output ratio at SS; their largest, 1.58, would take
another 39 ps from the SRAM reads at SS, whose worst paths have +173.6, +136.0
and +167.5 ps of setup slack (OpenSTA on the flow's extraction of the same
layouts).

Spare cells and metal-only changes
----------------------------------

The block carries spare cells, so that a later change of function can be made
in the metal layers alone. There are 64 groups of 12 cells, 768 cells in all
(1.6% of the 47,175 placed cells, run 107). Each group lies in one row, and
the groups stand on a 17 um grid over the L core, six of them inside the
register-file fence (run 106). The farthest point of the rows lies 13.75 um
from a group when every row is sampled every 0.25 um, at 2 of 234,460 points
beside the east posterior SRAM, over the specification's 13.6 um (section
Limits and open items; ``scripts/spare_reach.py`` on run 106's floorplan).
The flow's floorplan stage writes the list of every spare cell
with its group, cell, place and orientation to ``spares.tsv`` in the layout's
reports folder.

The spare cells are placed FIXED, so that no later stage of the flow moves or
resizes them. Every input of a group, the clock pins of its flip-flop and
clock gate included, is tied low through the group's own ``TIELOx1``, and no
output drives anything. The spare flip-flops are therefore on no scan chain,
and no spare cell is on the clock tree. Release 2.3 uses none of them
(run 106). Release 1.2 used six cells of group 50 on 1.1's layout for the
frame flag, which the RTL holds from 2.0 on. A change writes the list of the
spares that it uses and the new stitch list, and the layout check and the scan
simulation read both. The specification gives the mix of a group in section
Floorplan, Spare cells, and the procedure for a change in section Metal-only
changes. Such a change keeps every cell, the power grid, the pins and the
outline as they are. The chip must not place, route or fill over the block in
any case, apart from the power connections on M8 and M9 (section Routing over
the block).

Limits and open items
---------------------

In run 107 the 1.0625 GHz grade meets setup in mode ``func`` with +13.2 ps
at SS, and hold with +30.0 ps at SS and +10.8 ps at FF, after the 8 ps hold
uncertainty, with the SRAMs' timing checks derated (section SRAM timing
views). The hold at FF is the block's internal hold margin, which flat
timing at the chip can read a few ps worse. Sign-off's port skew is 17.8 ps
at most (limit 47.1 ps, the specification's aim 35 ps). Two of the
specification's own targets that sign-off does not measure pass too: the
register clock spread at SS is 35.9 ps (at most 40 ps) and the longest
routed wire from a register-file flip-flop to its capture flip-flop
55.17 um (at most 60 um, run 106).

The 1.125 GHz grade meets setup with +42.2 ps at SS and hold with +17.4 ps
at SS and +9.0 ps at FF (run 107), with port skew of 23.9 ps at most (limit
44.4 ps, the aim 35 ps), a register clock spread of 39.6 ps at SS and
register-file wires of 37.48 um at most (run 106). Its drop at the bump
map's worst shifts was 3.57% on VDD and 3.28% on VSS on release 2.1's
layout (run 68) and was not run again, so the same bump rule holds for it.
The rows below hold for both grades; each figure names the run and
layout it comes from.

The compact derivative meets setup with +15.2 ps at SS and hold with +28.5 ps
at SS and +9.9 ps at FF (run 111), with port skew of 15.8 ps at most (limit
47.1 ps, the aim 35 ps), a register clock spread of 26.7 ps at SS and
register-file wires of 44.30 um at most (run 110). Its power, 46.37 mW, and
energy, 1,391.9 pJ a position, meet the goals of 46.5 mW and 1,396 pJ by 0.3%.
Its spare groups reach every point of its rows within 13.47 um. Its drop stays
within 2% at each of the bump map's 36 shifts that were run (section The
compact derivative), so no bump rule holds for it. Its abstract is a full
rectangle: the notch row above does not apply to it (north of the square the
distributor's buffers keep their rows in the read-back). Its read-back (run
113) ends with two of the other rows' misses: the models read ``rst_n`` 286.0
ps more setup slack at SS and 162.4 ps at FF than the flat block, and OpenSTA
times 16 of the 188 ports in mode ``shift``; the models' ``in_valid`` hold is
within 2.9 ps of the flat block's. Its port slacks agree with sign-off's
within 0.5 ps at SS and 0.0 ps at FF (tolerance 2 ps).

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - item
     - figure (runs 34 and 36 for 1.1; 2.0's read-back is run 62)
     - for the chip
   * - static drop
     - VDD 1.77%, VSS 1.40% with the assumed bump map (run 107); up to
       3.70% when the map moves, on 1.1's layout (record *Static drop at
       the worst shifts of the bump map*); 1.83%, 1.46% (run 107) and up
       to 3.57% on release 2.1's layout (run 68) in the 1.125 GHz grade
     - a bump of each rail within 40 um of (6.3, 115.5) um, and the chip's
       grid within the rest of the 2%
   * - the notch
     - the abstract's size is the bounding box, with M1 to M8 obstructed
       over the L only; the kit's technology LEF has no OVERLAP layer, so no
       abstract can give a placer the L
     - the distributor's cells cannot be legalized into the notch against
       the block by a placer that takes a block as its bounding box (in
       the read-back none of 93 buffers placed there stayed in the notch,
       run 36); place the distributor as a block of its own, or give the
       placer the L
   * - ``rst_n`` in the timing models
     - its one-period bound is a ``set_max_delay`` that a Liberty model
       cannot hold, so the models read 317.3 ps more setup slack at SS and
       178.0 ps more at FF than the flat block (run 36)
     - the top bounds ``rst_n`` to the block's pin itself
   * - ``in_valid`` hold in the models
     - the router's timer, which writes the models, reads 8.5 ps less hold
       and 10.1 ps more setup slack at SS than OpenSTA on the flat block
       (run 36)
     - the models are pessimistic at hold and optimistic at setup there
   * - mode ``shift`` in OpenSTA
     - OpenSTA passes no clock edge through a clock gate whose test enable
       is held at 1, so with the views' shift SDC it times 9 of the 188
       ports, where the router's timer times 187 (run 36)
     - time mode ``shift`` at the block's ports with a timer that clocks
       through an open gate, or take sign-off's shift slacks
   * - the views' SPEF against sign-off's wires
     - the views' SPEF is OpenROAD's extraction of the final DEF and equals
       sign-off's (71.4 pF of wire capacitance), and with the views' SDC,
       the views' netlist and the constraints' drivers the port slacks
       agree with sign-off's within 1.6 ps at SS and 0.1 ps at FF, none of
       them negative (run 36)
     - the port margins are sign-off's figures, and a top that times on
       the views' SPEF reads them within that
   * - spare reach of the L grades
     - the farthest row point lies 13.75 um from a spare group when every
       row is sampled every 0.25 um, over the specification's 13.6 um at 2
       of 234,460 points beside the east posterior SRAM (the derivative:
       13.47 um)
     - a metal-only change there takes a wire of up to 13.75 um to its
       nearest group
   * - SRAM paths
     - typical-only views; delays and timing checks derated by factors
       from the kit's flip-flops (section SRAM timing views)
     - every figure on an SRAM path is an estimate

Hand-off views
--------------

``make views`` writes every view into ``build/views/``: the merged GDS, the
abstract (LEF), the timing models and SPEF at SS and FF, the netlist, each
mode's constraints at SS and at FF written out resolved, and the register
file's wire-length report. The constraints and the timing models leave out
the port driving cell, which the chip gives itself, and the constraints
hold each port delay as a number (section Input stream and port budgets).
The models' clock-to-output arcs carry no derate, so the top applies its
own OCV to them. ``make views-check`` reads each view back. It also times
the views' netlist on the views' SPEF with each corner's func SDC and the
constraints' drivers, and compares the worst setup and hold slack of each
port group with those of a sign-off report of the same layout,
``VIEWS_SIGNOFF`` (by default ``make signoff``'s). It fails where the two
differ by more than 2 ps or either is negative. In run 113 the 18 port
groups agreed with sign-off (run 107) within 0.4 ps at SS and 0.5 ps at FF,
at setup and at hold, and the read-back ended with the four misses listed
under Limits and open items: the notch placement, ``rst_n`` and
``in_valid`` in the timing models, and mode ``shift`` in OpenSTA.
