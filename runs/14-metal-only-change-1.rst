Runs 37 and 38: metal-only change 1 on the layout
=================================================

Release 1.2 adds the output queue's frame flag to release 1.1's routed
layout with spare cells and signal wires alone (the specification, section
Metal-only change 1). Each run started from the base that make rebuilt from
the unchanged files, whose final DEF and netlist have run 34's digests::

    base build/flow/final.def sha256 3b676454...aa0e5f: equal to run 34's
    base build/flow/final.v sha256 76513870...cae515: equal to run 34's

With one digit of the DEF's recorded digest changed on make's command line
(``BASE_DEF_SHA256=...aa0e5e``), ``make base-check`` and ``make eco1``
stopped before the change::

    base build/flow/final.def sha256 3b676454...aa0e5f: differs from run 34's 3b676454...aa0e5e
    base-check: the rebuilt base is not release 1.1's; the change stops

Mapping
-------

The patched RTL was synthesized as the base was. Its new register
(``u_output.frame_unconverged``) and the two registers whose next value
changed (``skid_unconverged`` and ``out_unconverged``) are the only cones
that differ. In the base netlist three nets near the output queue already
carry what the flag needs, with reset folded in: ``_17990_`` (the beat is a
frame's last, and no reset), ``_18004_`` (the head position's flag, and no
reset) and ``net241`` (the queue's buffered reset). The beat counter's clock
gate has the flag's enable exactly (a beat issued, or reset), so the flag
flop hangs on its gated clock and needs no gate of its own. Spare group 50,
4.3 um from the queue, holds every cell that the change needs:

==================  =========  ==============================================
spare               cell       becomes
==================  =========  ==============================================
spare_50_sdfh_0     SDFHx1     the frame flag, on the beat counter's gate,
                               chain 28 between ``beat[0]`` and ``beat[1]``
spare_50_inv_1      INVx1      the flag, from the flop's QN
spare_50_inv_0      INVx1      not the last beat
spare_50_nor2_0     NOR2x1     the flag held out of reset
spare_50_ao22_0     AO22x1     the flag's next value
spare_50_ao32_0     AO32x1     the beat's flag, with the frame flag on the
                               last beat, into the skid and output registers
==================  =========  ==============================================

The other six cells of group 50 and the other 63 groups stay tied.

Runs
----

Run 37 is the ECO stage (``flow/eco1.tcl``) on the base's routed database,
tried four ways. Each took under 10 s of routing. Every try rerouted the 13
touched nets and no other net, and left the cells, pins, grid, die and rows
as they were (``scripts/eco_diff.py``). The tries differ in the masks that
they changed:

=====  ==========================================  ==============================
try    setting                                     layers with changed shapes
=====  ==========================================  ==============================
1      the base's routing layers (M2 to M7)        V1 to V5, M2 to M6
2      no global-route capacity above M4           V1 to V4, M2 to M5
3      as 2, the flop after ``beat[1]``            V1 to V5, M2 to M6
4      as 2, its scan enable from ``net3677``      V1 to V6, M2 to M7
=====  ==========================================  ==============================

Try 2 is the committed stage. Its only shapes above M4 are one 1.3 um jog
on M5 and its two V4 vias, on the flop's scan input. Try 4's scan-enable net
is the one nearest the flop, but it is a branch of the scan-enable tree that
the base routed up to M7. The stage gave the same DEF at 4 and 8 threads.
Its changed shapes, removed and added, against the base:

=====  =======  =====
layer  removed  added
=====  =======  =====
V1     33       39
M2     47       67
V2     30       59
M3     37       66
V3     16       38
M4     11       25
V4     0        2
M5     0        1
=====  =======  =====

Run 38 is the sign-off command on try 2's layout, with ``--only
slack,clocks,electrical,frozen,routing,goals``::

    PASS  frozen       10 of 10 items passed, 198 s
    PASS  electrical   13 of 13 items passed, 309 s
    PASS  slack        42 of 42 items passed, 310 s
    PASS  routing      6 of 6 items passed, 463 s
    PASS  clocks       10 of 10 items passed, 870 s

Goals failed there only because the other checks, which measure the bench's
cycles and the die, were left out. Its figures against run 34's:

==================================  ============  ============
figure                              run 34 (1.1)  run 38
==================================  ============  ============
cells added, removed, moved         --            0, 0, 0
nets rerouted                       --            13
setup, func, SS                     +44.1 ps      +44.1 ps
hold, func, SS / FF                 +30.5 / +9.5  +30.5 / +9.5
setup, shift, SS                    +7.53 ns      +7.53 ns
port skew, SS (limit 47.1 ps)       38.16 ps      38.15 ps
clock pin slew, TT                  30.3 ps       30.3 ps
wire length                         430,392 um    430,451 um
==================================  ============  ============

The change's own paths were timed on its views' SPEF (``flow/eco1_timing.tcl``,
OpenROAD's extraction, as sign-off's). The flag flop clocks 0.3 ps after
``beat[0]`` at SS and 0.4 ps after it at FF, since they share the gate. Its
hold at FF is +45.6 ps at D and +34.8 ps at SI, and the new scan link into
``beat[1]`` has +32.3 ps. ``out_unconverged``'s next value has +365.5 ps of
setup at SS. No hold or slew repair was needed, so no spare buffer was used.

The register clock spread and the port skew headroom stay as release 1.1
left them: the port skew's headroom against its 47.06 ps limit is 8.91 ps,
against 8.90 ps in run 34.
