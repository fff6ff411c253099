Timing of the 1.125 GHz grade
=============================

The 1.125 GHz grade, ``chiusi_ldpc_1125``, is 2.0's frozen RTL built with
the shared flow at 888.889 ps (the specification, section The 1.125 GHz
grade). These runs measure where release 2.0's layout stands at that clock,
build the grade, and find why the router's timing and sign-off's differed.
Runs 63 to 66 and 69 were made in the working checkout at four threads.

Before: release 2.0's layout at 888.889 ps (run 63)
---------------------------------------------------

Run 58's routed layout (release 2.0's final DEF) was timed in OpenROAD on
sign-off's own SS extraction of it (run 59's ``parasitics/SS.spef``) with the
grade's constraints, by ``flow/path_groups.tcl``. It sorts each endpoint's
worst setup path into the plan's groups: a path that touches an SRAM pin,
one that ends at a clock gate, a register-file read (ending at a capture
register of ``u_post_rf.g_read``), one through a check-node unit (the
minimum search), other register-file paths, and the rest.

=================  ===========  ===================  ==============================================
group              failing      listed under 20 ps   worst path
=================  ===========  ===================  ==============================================
SRAM pins          10           10, worst -41.0 ps   ``u_ctrl.ev_en`` to ``u_post_store.g_macro[1]``
                                                     ``wmask_in[63]``
clock-gate enable  0            2, worst +11.2 ps    ``scan_en`` to ``clockgate$_82/SE``
register-file      0            0                    --
read
minimum search     11           89, worst -13.2 ps   ``g_cnu[4].g_low.u_cnu.q_value[2][4]`` to
                                                     ``running[0][4]``
other              0            1, worst +1.7 ps     ``u_ctrl.head_layer[6]`` to ``u_ctrl.head[28]``
total              21, -500.4                        worst -41.0 ps
                   ps in all
=================  ===========  ===================  ==============================================

The SRAM paths run from one control register, ``u_ctrl.ev_en``, to the
posterior macro's write-mask pins. They hold no SRAM delay arc: they end at
the macro's setup check, which these runs took at the typical view's 50 ps,
since the constraints then derated the SRAMs' delays alone. With the checks
derated too (105 ps of setup), the same path on the same layout misses by
43.7 ps at 941.176 ps (run 105, record *SRAM timing checks derated: release
2.3*). No layout of 2.0's design had been timed before sizing:
release 2.0's ECO stage started at +8.4 ps on its extraction (run 58), under
its 15 ps sizing margin, and its sizing step changed no cell, so run 58 is
also the unsized layout.

The grade's first layout (run 65)
---------------------------------

Synthesized at 888.889 ps, the netlist has 38,861 cells against 39,222 at
941.176 ps, area 7,855.9 against 7,841.8 um2, and synthesis's own estimate
met the clock with 9 ps to spare. The shared flow then gave, on its own
timing at SS (placement and tree estimates, then the router's extraction,
then OpenROAD's extraction in the ECO stage)::

    place         -7.0 ps   2 failing endpoints
    cts          +13.8 ps
    global route +20.7 ps
    route        +22.4 ps
    eco before   +31.0 ps   (OpenROAD's extraction of the routed DEF)
    eco          +30.9 ps   135 hold buffers, 1 cell resized

Sign-off's whole run on it passed 28 checks and failed only the run record,
which had no rows for the grade yet: setup +31.9 ps at SS, hold +25.5 ps at
SS and +11.3 ps at FF, 48.61 mW, 1,377.8 pJ a position, drop 1.90%, SLVT
11.5% of 45,923 cells. The project's own checks failed on it twice: the
register clock spread was 44.5 ps late at SS (limit 40), and one register
file path was 63.19 um long (limit 60).

Both misses came from the layout, not from timing. The longest register
file path was ``u_post_rf.g_entry[12].value[60]``, the last entry of scan
chain 5: its output net also fed the scan output's buffer, which the port
buffering had left at the west edge, 48.4 um away, and the wire rule counts
that net whole. The next, 58.55 um, was a scan link across the fence: the
chains are stitched after the first global placement, and the
timing-driven placement then moved the linked entries apart. The spread's
late end was two register-file entry gates, each driving 112 registers
through six leaves 27 um below it (371.9 ps), and its early end the gates
of ``g_cnu[13]`` (327.4 ps).

The committed grade (run 66)
----------------------------

Three settings of the grade went in, all off in the 1.0625 GHz grade:

* ``rf_scan_out_in_fence``: the register-file chains' scan output buffers
  join the fence.
* ``rf_scan_restitch``: those chains are stitched again on the legal
  placement (``flow/scan_restitch.tcl``). The first version stitched chain
  by chain and broke the links of flip-flops that moved into an earlier
  chain; ``make check``'s chain trace and sign-off's structure check both
  failed on it (391 undriven scan inputs), and the layout was discarded. The
  committed version takes up every old link first and traces each new chain
  from its scan input to its scan output before the stage ends.
* ``clock_trim_spread`` 34: a stage after the ECO steps the threshold
  flavour of the clock cells that drive the latest and the earliest
  registers, on the ECO stage's extraction (``flow/clock_trim.tcl``). The
  flavours share footprint and pins, so no wire changes. On run 66 it made
  two leaves on one gate's net LVT (BUFx8, with 8 and 7 registers) and took the
  router's spread from 35.0 to 30.5 ps.

Sign-off's whole run on run 66's layout (run 67, with ``--record``) passed
every check. By group, on the ECO stage's extraction of the same wires::

    setup endpoints under 60 ps of slack: 116, all in the minimum search
    worst +37.6 ps: g_cnu[3].g_low.u_cnu.q_value[2][7] to running[0][4]
    SRAM pins, clock-gate enables, register-file reads, other: none under 60 ps

=================================  =============  =============  =============
figure                             2.0 (run 58)   run 65         run 66
                                   at 888.889 ps
=================================  =============  =============  =============
setup at SS, sign-off's timing     -41.0 ps       +31.9 ps       +37.6 ps
hold at SS / FF, sign-off          --             +25.5 / +11.3  +26.4 / +10.9
register clock spread at SS        39.4 ps        44.5 ps        30.6 ps
register-file wire, longest        55.78 um       63.19 um       41.56 um
SLVT share of placed cells         8.2% of        11.5% of       9.9% of
                                   46,495         45,923         45,460
power in the window                48.34 mW       48.61 mW       48.33 mW
=================================  =============  =============  =============

The 2.0 column's spread and wire are run 58's own at 941.176 ps; the layout
is the same. Its power at 888.889 ps is sign-off's power check on run 58's
files with the grade's limits (record *Power of the 1.125 GHz grade*).

Levers and their cost
---------------------

Each lever's gain is sign-off's setup slack, and its cost is sign-off's
power in the locked window, from one run to the next:

=======================================  ==============  ===============
lever                                    setup           power
=======================================  ==============  ===============
synthesis and the flow at 888.889 ps     -41.0 to        48.34 to
(run 58 to run 65)                       +31.9 ps        48.61 mW,
                                                         +0.27 mW
scan buffers in the fence, restitch and  +31.9 to        48.61 to
clock trim (run 65 to run 66)            +37.6 ps        48.33 mW,
                                                         -0.27 mW
=======================================  ==============  ===============

The second row is a new layout, so its gain and cost are those of a new
placement as much as of the three settings; the trim's own change, two
cells from RVT to LVT, was not priced apart. No cell was downsized: the
grade's ``sizing_needs_setup`` would have held sizing back had setup failed
after the ECO stage's repair, but setup passed and the sizing step still
changed no cell, as in 2.0. No SLVT lever was applied; the SLVT share is
synthesis's and repair's own. The tree and the 370 ps register-file bound
are 2.0's. Hold stayed positive at SS and FF with no new exception.

The gap between the router's timing and sign-off's
--------------------------------------------------

On run 66's layout the router's ECO report read +32.1 ps of setup and
sign-off +37.6 ps, on the same path. Stage by stage the two agree but for
one cell: ``_53567_``, an OA331x1, takes 47.8 ps in the router and 43.3 ps
in OpenROAD with the same input slew (17.9 ps) and load (0.6 fF). Its pins
A1 and B1 share the net ``_30990_``. The router times the inputs of a gate
that share a net as switching together, and OpenSTA, which sign-off runs,
times them one by one (``tools/README.rst``). With that one setting changed,
the router read +37.62 ps on the same database. The other 1 ps is spread
over the path's other stages. This is the cause of the gap on one database: run
65 read +30.9 ps in the router and +31.9 ps in sign-off, and release 2.0's
layout +10.9 and +11.3 ps. Record *Extraction and sizing in the ECO stage*
compared the router on one database (``4_route``) with sign-off on another
(the old ECO stage's result), whose cells had been repaired on the router's
own extraction; those databases were not kept, so its 14 ps was not timed
again.

Run 69 built the grade with the ECO stage, its reports and the trim timing
gates as sign-off does (``eco_timing_as_signoff``, ``tools/signoff_timing.tcl``).
The stage made the same 93 hold buffers, the same resize and the same
netlist, but its detailed routes differed, and sign-off's timing on them
(``--only slack,power``) read setup +37.6 ps and hold +10.5 ps at FF against
run 66's +10.9 ps. That is 3.7% from the recorded figure, outside the run
record's 2%, and a second whole sign-off did not fit in the time left, so
release 2.1 is run 66's layout and the grade keeps the router's own timing
in its ECO stage. The router's timing is the pessimistic one, so its
decisions err on the side of more repair.

Release 2.3 built the grade again with the same settings and the SRAMs'
timing checks derated (run 106): sign-off read setup +42.2 ps at SS, its
SRAM inputs +68.7 ps, and hold +9.0 ps at FF (run 107, record *SRAM timing
checks derated: release 2.3*).

Runs' folders, under the build folder: ``g1125/measure/r58_1125`` and
``r58_1125_20`` (run 63), ``chiusi_ldpc_1125.a`` and ``signoff/g1125_a``
(run 65), ``chiusi_ldpc_1125`` and ``signoff/g1125_r67`` (runs 66 and 67),
``g1125/measure/r66_1125``, ``g1125/e`` and ``signoff/g1125_e`` (run 69).
