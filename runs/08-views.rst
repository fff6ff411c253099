Runs 18 and 25: hand-off views and their read-back
==================================================

Run 25 is ``make views-check`` on the release build of run 24, whose views
``make signoff`` had written into ``build/views/``. Its summary::

    PASS macro chiusi_ldpc of class BLOCK, 201.69 x 134.46 um
    PASS M1   obstructs   20341.2 um2 of the L's 20341.2 um2 in 2 rectangles, and 0.000 um up into the notch
    PASS supply pin VDD: 32 shapes on M9
    PASS supply pin VSS: 33 shapes on M9
    PASS 189 signal pins, 0 off their edge; by layer: M6 24 M4 136 M7 12 M5 17
    FAIL notch placement: 0 of 93 buffers stay in the notch after legalizing, the farthest moved 37.5 um
    PASS wrapper routed to every pin, the notch pins across the notch: 282 nets, 0 unrouted, 0 markers
    PASS netlist chiusi_ldpc: 46397 cells and 6 macros linked, 189 ports, 0 abstract pins without a port, 0 ports without a pin
    FAIL model SS against flat: 188 ports, worst difference 276.8 ps setup, 8.5 ps hold, 0 unmatched (tolerance 5 ps); over: in_valid setup +9.9, in_valid hold -8.5, rst_n setup +276.8
    FAIL model FF against flat: 188 ports, worst difference 158.3 ps setup, 3.8 ps hold, 0 unmatched (tolerance 5 ps); over: in_valid setup +5.6, rst_n setup +158.3
    FAIL sta shift SS: 10 of 188 ports timed, 1 held constant (scan_en)
    PASS router func SS: 188 of 188 ports timed, 0 held constant ()
    PASS router shift SS: 187 of 188 ports timed, 1 held constant (scan_en)
    views check: 4 failed

The same four items fail as in run 18, for the reasons given below: no
abstract can give a placer the L, ``rst_n``'s one-period bound has no form
in a Liberty model, the two timers differ on ``in_valid``, and sta passes no
clock edge through a clock gate whose test enable is held at 1. On the
release layout ``in_valid`` also differs at setup, by 9.9 ps at SS and
5.6 ps at FF, the model again on the safe side at hold and optimistic at
setup. Worst slack of each port group in ps, flat and model, sta on the
release's SPEF with the views' func SDC:

=========================  ======  ======  ======  ======  ======  ======  ======  ======
ports                      SS setup        SS hold         FF setup        FF hold
-------------------------  --------------  --------------  --------------  --------------
\                          flat    model   flat    model   flat    model   flat    model
=========================  ======  ======  ======  ======  ======  ======  ======  ======
``in_data``                +252.9  +252.8  +4.2    +4.2    +402.6  +402.7  -6.6    -6.7
``in_tag``                 +363.0  +362.9  +7.9    +8.0    +443.9  +444.0  -2.3    -2.3
``in_valid``               +179.0  +188.9  +39.6   +31.0   +348.4  +354.1  +10.6   +6.8
``in_first/last/config``   +376.4  +376.3  +5.7    +5.7    +452.4  +452.4  -3.4    -3.4
``in_ready``               +279.2  +279.2  +204.0  +203.7  +412.6  +412.5  +97.2   +97.1
``out_ready``              +219.2  +219.1  +51.4   +51.4   +323.7  +323.7  +19.5   +19.4
``out_data``               +210.3  +210.1  +146.6  +146.3  +328.2  +328.0  +75.7   +75.7
``out_tag``                +217.4  +217.6  +154.3  +154.2  +329.9  +329.7  +76.6   +76.6
``out_valid/first/...``    +203.7  +203.5  +151.6  +151.6  +320.6  +320.3  +77.7   +77.7
``rst_n``                  +249.1  +526.0  none    none    +386.0  +544.3  none    none
``scan_en``                +96.5   +96.5   +41.8   +41.8   +282.6  +282.6  +22.1   +22.1
``scan_in``                +273.9  +273.8  +54.3   +54.4   +411.6  +411.6  +10.4   +10.3
``scan_out``               +180.8  +180.5  +131.7  +131.4  +311.7  +311.4  +60.3   +60.3
=========================  ======  ======  ======  ======  ======  ======  ======  ======

Apart from ``rst_n`` and ``in_valid`` the model agrees with the flat block
within 0.3 ps at SS and FF. Under the views' func SDC the stream inputs'
hold at FF reads negative, down to -6.6 ps at ``in_data``, in both the flat
block and the model. The SDC writes each port delay against one reference
register, ``g_cnu[0].g_low.u_cnu.m_valid[0]``, the one at the registers'
mean arrival in the session that wrote it, and sta takes that register's
early arrival for a minimum delay and its late one for a maximum. At FF its
early arrival is 159.9 ps against the registers' mean of 176.4 ps, so the
inputs' hold reads 16.5 ps worse than from the mean, where the
specification's budgets count from. Sign-off counts from the mean in each
corner's own session, and its hold check passed at FF with +9.3 ps at worst
(run 24). A top that times the block against the views' SDC must count the
port delays from the mean (310.7 ps at SS and 176.4 ps at FF, the
integration notes), or allow for this difference. It stands as a limit of
the delivered SDC.

The rest of this record is run 18, the first build of these views, on run
07's layout.


Chip integration gets chiusi_ldpc as a hard block: its GDS, a LEF abstract,
the routed netlist, the constraints of both modes, a timing model and SPEF
at the slow and fast corners, and the register file's wire-length report.
``make views`` now writes all of them into ``build/views/``, and ``make
views-check`` reads each one back into the tool that will use it. Both ran
on the routed database of run 07's layout (commit 6c8a175,
``build/flow/final.odb`` with its DEF, netlist and GDS). The final
views will be rebuilt from a later layout, so every figure below is run
07's. ``make views`` and ``make views-check`` took 2 min 39 s together,
starting from an empty folder.

=========================  ==================================================
view                       contents
=========================  ==================================================
``chiusi_ldpc.gds``        the merged GDS, a copy of ``final.gds``
``chiusi_ldpc.lef``        abstract: bounding box, pins, supplies on M9,
                           M1 to M8 obstructed over the L
``chiusi_ldpc.v``          the routed netlist
``chiusi_ldpc_SS.lib``     timing model at SS, 0.63 V, 100 C
``chiusi_ldpc_FF.lib``     timing model at FF
``chiusi_ldpc_SS.spef``    extracted wires, each from a session of its
``chiusi_ldpc_FF.spef``    corner alone
``chiusi_ldpc_func.sdc``   mode ``func``, written out resolved
``chiusi_ldpc_shift.sdc``  mode ``shift``, written out resolved
``rf_wire_length.rpt``     the register file's wire lengths from the final DEF
=========================  ==================================================

Each SDC comes from the timer's own ``write_sdc`` in a session that has read
the routed database, the SS wires and that mode's constraints with the
``set_driving_cell`` line taken out. It sources nothing and sets no
variable, and its port delays name the reference register that the port
budgets chose on those wires, ``g_cnu[6].g_low.u_cnu.q_value[0][2]$_DFFE_PP_``
(clock arrival 291.1 ps early and 336.4 ps late at SS). The wire-length
report still fails the rule, as in run 07 (4 of 1,792 entry flops over
60 um, longest 80.93 um); the view is the report either way, and the
rf-wires check gives the verdict in sign-off.

The abstract
------------

LEF has no L-shaped ``SIZE``, so the macro is the bounding box of
201.69 x 134.46 um, and the L is drawn by its obstructions. The router's
abstract writer cannot be told to do that. With ``-bloat_occupied_layers``
it obstructs every layer over the whole box, the notch and M9 included, and
its default grows the block's own shapes, which leaves gaps inside the L.
``flow/abstract_outline.py`` therefore keeps the router's pins and replaces
its obstructions with the L on M1 to M8, read from the DEF's outline. The
notch carries no obstruction on any layer, since the frame distributor sits
there, and M9 carries only the 32 VDD and 33 VSS straps as pin shapes.

One exception was needed. The router cuts each layer's obstruction into
horizontal bands at the notch's corner, and the end of that cut on the west
edge (y = 67.23 um) lay 0.066 um below ``scan_out[23]`` on M4, under the
wide-metal spacing of 0.072 um. A wrapper routed with the plain L showed
one marker there. The script therefore raises a layer's notch floor, only
where a west pin lies that close, until the cut runs through a pin, here by
0.078 um on M4. Overlapping rectangles, a polygon and rectangles pulled back
from the pin were tried first, and the router cut the obstruction at the
same place with each of them.

The wrapper was placed in a die of its own, 17.28 um larger on each side,
with the block fixed, a buffer on each of the 93 notch pins started in the
notch, and 282 nets routed on M2 to M7:

=============================================  ==========  =======  ========
abstract in the wrapper's die                  routed      markers  unrouted
=============================================  ==========  =======  ========
the router's own, every layer over the box     no: global  -        -
                                               routing
                                               congested
the earlier views' abstract (grown shapes)     yes         28       11
the L, without the M4 sliver                   yes         1        0
the L, as delivered                            yes         0        0
=============================================  ==========  =======  ========

Routing across the notch works, but placement in it does not. The
legalizer takes a block for its bounding box and moved all 93 buffers out
of the notch, the farthest by 37.5 um. The kit's technology LEF has its
OVERLAP layer commented out, so an abstract cannot give the placer the L.
In a trial with six buffers, OpenROAD's legalizer left them in the notch
once it read a run-time copy of that LEF with the OVERLAP layer and an
abstract with the L as OVERLAP rectangles, though its placement check then
reported one padding fault, which was not followed up. The router's own
legalizer moved them out all the same. The
delivered abstract has no OVERLAP shapes, because the kit's LEF reports them
as an undefined layer. How the distributor's cells get into the notch is
left to chip integration, and this check fails until then.

Read-back
---------

Every view read back without a warning of its own. The netlist linked in
the router (45,202 cells and 6 macros, its 189 ports equal to the
abstract's signal pins) and in sta. Both SPEF files left 460 drivers
unannotated, all of them outputs with no load (``FAx1`` carry outputs and
unread SRAM data bits). Both SDCs read with no unmatched object into sta
and into the router's timer. The only messages were the kit's 30 warnings
1212 per corner on its own Liberty, and two on missing RC values in the
wrapper's die. The summary ends::

    FAIL notch placement: 0 of 93 buffers stay in the notch after legalizing, the farthest moved 37.5 um
    PASS wrapper routed to every pin, the notch pins across the notch: 282 nets, 0 unrouted, 0 markers
    PASS netlist chiusi_ldpc: 45202 cells and 6 macros linked, 189 ports, 0 abstract pins without a port, 0 ports without a pin
    FAIL model SS against flat: 188 ports, worst difference 300.0 ps setup, 8.6 ps hold, 0 unmatched (tolerance 5 ps); over: in_valid hold -8.6, rst_n setup +300.0
    FAIL model FF against flat: 188 ports, worst difference 157.7 ps setup, 3.7 ps hold, 0 unmatched (tolerance 5 ps); over: rst_n setup +157.7
    FAIL sta shift SS: 0 of 188 ports timed, 1 held constant (scan_en)
    PASS router shift SS: 187 of 188 ports timed, 1 held constant (scan_en)
    views check: 4 failed

Port slack of the models
------------------------

For each corner, sta timed the flat netlist on that corner's SPEF with the
func SDC, and then a wrapper around the block's model under the same port
constraints. In the wrapper each port delay counts from the clock port, so
it takes the reference register's clock arrival from the flat session, late
for ``-max`` and early for ``-min`` as sta reads ``-reference_pin``. The
wrapper also keeps the SDC's global 5% derates, because the model's
clock-to-output arcs are written without them. Without the derates the
outputs read 24 to 30 ps too good at setup and hold. The table gives the
worst slack of each port group in ps, flat and model.

=========================  ======  ======  ======  ======  ======  ======  ======  ======
ports                      SS setup        SS hold         FF setup        FF hold
-------------------------  --------------  --------------  --------------  --------------
\                          flat    model   flat    model   flat    model   flat    model
=========================  ======  ======  ======  ======  ======  ======  ======  ======
``in_data``                +273.7  +273.6  +5.0    +4.9    +406.5  +406.5  +1.8    +1.7
``in_tag``                 +356.0  +356.0  +3.0    +3.0    +437.2  +437.2  +2.4    +2.3
``in_valid``               +212.5  +212.5  +32.6   +24.0   +363.2  +363.2  +21.3   +17.6
``in_first/last/config``   +346.0  +346.0  +18.3   +18.3   +427.5  +427.5  +11.6   +11.6
``in_ready``               +260.6  +261.0  +190.9  +190.2  +406.9  +407.1  +91.4   +91.2
``out_ready``              +71.4   +71.2   +71.6   +71.7   +253.1  +253.0  +31.3   +31.3
``out_data``               +173.3  +173.3  +160.1  +159.6  +314.8  +314.8  +71.2   +71.0
``out_tag``                +185.6  +185.6  +151.0  +150.4  +324.7  +324.7  +75.8   +75.8
``out_valid/first/...``    +212.9  +212.9  +145.2  +144.7  +330.1  +330.1  +75.2   +75.1
``rst_n``                  +217.6  +517.5  none    none    +382.2  +539.8  none    none
``scan_en``                +106.6  +106.6  +24.3   +24.3   +289.9  +290.0  +18.8   +18.7
``scan_in``                +289.8  +289.7  +56.1   +56.0   +420.0  +420.0  +14.9   +14.8
``scan_out``               +162.2  +161.8  +150.1  +149.7  +293.8  +293.6  +72.1   +72.1
=========================  ======  ======  ======  ======  ======  ======  ======  ======

Apart from ``rst_n`` at setup and ``in_valid`` at hold, the model agrees
within 0.4 ps at setup and 0.8 ps at hold at SS, and within 0.2 and 0.3 ps
at FF. These two miss the tolerance of 5 ps:

* ``rst_n`` is bounded by ``set_max_delay -ignore_clock_latency`` to one
  period. The model's recovery arc has the synchronizer's clock latency
  built in, and no constraint can take it out again, so the model reads
  300 ps (SS) and 158 ps (FF) too good. The top must bound ``rst_n`` itself.
* ``in_valid`` at hold reads 8.6 ps (SS) and 3.7 ps (FF) worse in the model.
  The router's timer, which wrote the model, gives the flat block 24.0 ps
  there, as the model does, and sta gives 32.6 ps on the path into
  ``u_unpack.buffer_write``. The model is pessimistic by that difference
  between the two timers.

The two timers also read the func SDC's output delays differently. The
router times a ``-reference_pin`` output delay from the reference register's
early arrival at setup and its late one at hold, and gets the outputs 15.5
to 33.7 ps worse than sta does (``out_valid`` +181.7 ps against +215.3 ps at
setup). The inputs agree within 0.1 ps but for ``in_valid``'s hold.

Under the views' own reference register the inputs' hold is thin: +3.0 ps at
SS (``in_tag[0]``) and +1.8 ps at FF (``in_data[39]``) in sta. Sign-off
chooses its reference register on its own extraction, and its port checks
were not repeated here.

The shift SDC reads into sta without a warning, but sta then times no port
at all, because the reference register sits behind a clock gate whose test
enable is held at 1, and sta passes no clock edge through such a gate. sta
also stopped with a segmentation fault when asked for that register's clock
arrival. The router's timer times the same file, with its worst port at
+7,600.1 ps setup (``out_ready``) and +3.0 ps hold (``in_tag[0]``).

Bad inputs and what was not run
-------------------------------

The checks were seen to fail on bad inputs. The abstract check run on the
router's own abstract failed on all ten routing layers and stopped at global
routing. The model comparison with the FF model against the SS flat block
failed by 305.9 ps at setup and 257.3 ps at hold. ``abstract_outline.py``
stopped on a rectangular outline, on supply pins moved to M8, and on a
clearance that would raise the notch's floor by more than 0.2 um.

Sign-off was not run on the views, nor DRC or LVS on the GDS copy, which is
byte for byte ``final.gds``. The FF model was read only into sta, not into
the router. The port comparison was made in sta alone, for mode ``func``
only. No top-level placement or routing beyond the wrapper's die was tried.
