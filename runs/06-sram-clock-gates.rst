Runs 09 to 16: SRAM clock gates, and the register file's own scan chains
=========================================================================

Run 07's sign-off left the static drop open at 2.71% on VDD and 2.05% on
VSS, both worst points on SRAMs. Its power report gave each macro 5.72 mW
of internal power, whether it was accessed or not::

    u_msg_store.g_macro[0].u_sram.u_macro   fakeregfile_64x64    internal 5.73 mW  total 5.86 mW
    u_post_store.g_macro[0].u_sram.u_macro  fakeregfile_128x64   internal 5.72 mW  total 5.89 mW

The macros' Liberty charges 1.345 pJ for every rising and every falling
edge on ``rclk`` and on ``wclk``, and both pins were on ``clk``, so each
macro drew 4 x 1.345 pJ x 1.0625 GHz = 5.72 mW, plus the 1.5 mW that the
specification takes for each SRAM. The SRAM wrappers now gate each macro
clock by its enable (the specification, section Clocks, modes and gating).
The bench is bit-exact on every run with the change, both the synthesized
and the placed netlists are proved equal to the RTL, the four-state check
passes and the scan shift simulation shifts all 32 chains.

Driving the gated macro clocks
------------------------------

The clock-tree step takes each SRAM clock gate off the clock net before the
tree is built and hangs it on the register tree afterwards. It took seven
layouts to keep every clock pin within the tree's 60 ps at SS. Each row is
the flow's clock-pin report after the ECO, at SS, on extracted wires.

===  ==========================================  ===============  =========  ===================  ==========
run  SRAM clock drive and placement              worst clock pin  over 60    SRAM arrival vs      setup,
                                                                  ps         registers' mean      hold (ps)
===  ==========================================  ===============  =========  ===================  ==========
09   gate swapped to ICGx4, on the nearest       100.5 ps at a    109        -62 to +55 ps        +15.2,
     leaf's input net, at the pin's row          macro pin                                        +10.1
10   ICGx1 and BUFx12 at the pin, one level      63.0 ps at a     10         -117 to -4 ps        +31.3,
     above the leaf; leaves over 50 ps upsized   gate's CLK                                       +10.8
11   the same on the leaf's input net; leaves    61.8 ps at a     6          -41 to +55 ps        +23.6,
     over 45 ps upsized                          gate's CLK                                       +10.0
13   the pair beside the leaf                    64.7 ps at a     6          -46 to +61 ps        +22.2,
                                                 macro pin                                        +10.4
14   the pair halfway; leaves of fenced gates    60.7 ps at a     4          -46 to +50 ps        +11.4,
     join the fence                              gate's CLK                                       +10.7
15   as 14, tree's own slew target 40 ps         60.7 ps          4          as run 14            as 14
16   BUFx16f in the pair, a third of the way     59.6 ps at a     0          -43 to +53 ps        +31.7,
     from the leaf                               gate's CLK                                       +10.1
===  ==========================================  ===============  =========  ===================  ==========

Run 09 showed two causes. The larger ICG could not drive the macro pin
(25 fF and up to 56 um of wire), and repair had enlarged 162 of the
inferred clock gates to ``ICGx8DC`` (5.5 fF on CLK against 2.1 fF) after
the tree stood, so the leaves that fed them went over 60 ps at 97 gate
pins. The fix for the second is a pass after repair that gives every tree
buffer whose loads see more than 45 ps the next size up (123 buffers in run
11). Runs 10 to 14 then moved the gate and a BUFx12 along the way from the
leaf to the pin. Near the pin the tree's branch to the gate was long, near
the leaf the buffer's wire was. Run 13 also showed four register-file clock
gates at 60.0 to 60.6 ps: clock buffers join no group, so their leaves
stood outside the fence, up to 27 um away, and they now join it (135
buffers). Run 15 lowered the tree's own slew target and built the same
tree, so it was taken back. Run 16 puts a BUFx16f in the pair, a third of
the way from the leaf, and no clock pin is over 60 ps. Its worst is 59.6 ps,
at the gates of ``u_post_store.g_macro[2]``, which hang on a trunk net.

Power and drop
--------------

Sign-off ran whole on run 16's layout. Every check passed but the run
record, whose row did not match the new figures. Power and drop, before
and after:

===================================  ================  ================
figure                               run 07            run 16
===================================  ================  ================
each 64x64 macro, internal           5.73 mW           3.37 mW
each 128x64 macro, internal          5.72 mW           3.29 mW
six SRAMs with 1.5 mW each           44.3 mW           29.8 mW
block                                62.4 mW           48.3 mW
drop VDD                             2.71% (17.1 mV)   1.83% (11.6 mV)
drop VSS                             2.05% (12.9 mV)   1.48% (9.3 mV)
setup, func, SS                      +38.9 ps          +43.9 ps
hold, func, FF                       +9.8 ps           +8.7 ps
===================================  ================  ================

With gated clocks a macro draws 2.69 pJ for each access on either port, so
3.29 mW means about 1.15 accesses a cycle on the two ports together in the
sustained workload, and the message store's 3.37 mW about 1.18. The enables
are high more than half the time, so gating saves about 40% of the macros'
own power, not more. The worst points stay where they were, VDD's at
``u_post_store.g_macro[0]`` (6.34, 115.68) um and VSS's at
``u_msg_store.g_macro[1]`` (105.89, 51.02) um. Power and drop rest on the
SRAMs' typical-only views and are estimates.

Register-file chains
--------------------

Scan stitching now gives the register file seven chains of 320 of its own
inside the fence, and each such chain leaves the fence through its output
buffer. No entry's output net leaves the fence (checked on run 16's placed
design, where the longest such net spans 30.5 um). The register-file wire
check on run 16's routed DEF::

    FAIL rf_wires: 1792 entry flip-flops, 1 over 60 um, 0 reaching no capture flip-flop, 0 route faults;
         longest 63.74 um from u_post_rf.g_entry[3].value[72]$_DFF_P_ to u_post_rf.g_read[3].captured[37]$_DFF_P_

That path's nets are 36.8 um for the entry's output net, which runs to the
four read lanes' first multiplexers (0.3 um to the one the path takes), and
17.1 um for the last net, from the shifter output to the capture register.
The fan-out alone does not pass 60 um, so the fix is where the capture
registers go. Run 17 lowered the placement bound on the entry-to-capture
paths from 450 to 400 ps::

    PASS rf_wires: 1792 entry flip-flops, 0 over 60 um, 0 reaching no capture flip-flop, 0 route faults;
         longest 54.88 um from u_post_rf.g_entry[6].value[56]$_DFF_P_ to u_post_rf.g_read[2].captured[77]$_DFF_P_

Setup after run 17's ECO was +54.8 ps, against run 16's +31.7 ps, and hold
+9.9 ps.
