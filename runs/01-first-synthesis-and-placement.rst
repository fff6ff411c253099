Run 01: first synthesis and placement
=====================================

Commit ``dcbaf6b``, run as ``make place`` followed by ``make eq``, ``make
check`` and the early sign-off, in a clean clone with the test command
(``bash scripts/ci.sh``). This run fixed the outline, the flop count and the
number of edges per cycle.

Synthesis
---------

From ``build/synth/results.txt`` and ``cells.txt``::

    cells 38952
    registers 10241
    area 7933.426
    worst slack -37.5680     (ideal clocks, fan-out wires, before repair)

==========================================  ========================
quantity                                    value
==========================================  ========================
standard cells (macros aside)               38,946
flip-flops                                  10,241 (10,239 + 2 in the synchronizer)
clock gates                                 918 (642 inferred, on 3,520 bits)
cell area, without and with scan flops      6,374 and 7,120 um2
macro area                                  1,592 um2
threshold mix                               RVT 77.5%, LVT 10.5%, SLVT 12.1%
==========================================  ========================

The flop count replaces the estimate of the specification's budget table. The
difference is mostly in the check-node units, which register their own M
stage control (12 flops each), and in the output queue, whose skid register
and reset add about 100. The count is 341 under the budget of 10,900 and 959
under the scan limit of 11,200.

Edges per cycle
---------------

E = 4 gives 42,446 placed cells before the clock tree. A unit at E = 6 needs
six read lanes, eight write lanes and six Q registers, and the register file
six capture registers and eight inverse shifters, so the datapath (35,700 of
the 38,946 cells here) grows by about half. That estimate puts E = 6 near
56,000 synthesized cells and 60,000 placed, as far above 50,000 as E = 4 is
below it, and at about 11,000 flops, over the budget. E = 6 also breaks the
rule that a register-file group reads one position, on which the streamed
sign words rest. E = 4 is kept; E = 6 was estimated, not built.

Outline
-------

(7,120.4 + 1,591.7) / 0.46 = 18,939.6 um2 of L core. With a margin of
2.16 um and rounding to rows and sites, the die is 201.690 x 134.460 um with
the notch corner at (100.872, 67.230) um, and the L core as built is
18,907.7 um2, 46.1% used.

Placement
---------

From ``build/flow/reports/place.txt`` and ``place_ends.txt`` (slow corner,
5% OCV, 28 ps uncertainty, ideal clock)::

    worst setup slack -23.0 ps
    total negative setup slack -71.0 ps
    setup endpoints failing 7
    g_cnu[8].g_high.u_cnu.wb_p[0]$_DFFE_PP_/D        873.1  896.0  -23.0
    g_cnu[14].g_high.u_cnu.running[1][5]$_DFFE_PP_/D 870.7  879.0   -8.2

The worst path starts at ``u_ctrl.x_tag``, one flop that steers the running
minimum set of the write-back in all 16 units, and ends in a unit's
write-back arithmetic. The others are the M stage's merge in one unit. The
miss is 2.4% of the period, inside the 5% aimed at before the clock tree.

The layout checks all pass (``build/flow/checks.txt``): 47.4% of the L core
used, SLVT 7.5% of 42,446 cells, every macro R0 or MY with the posterior
SRAMs facing east, 189 pins on their edges, 32 chains of 319 to 320 flops,
and the longest register-file entry-to-capture wire 42.2 um at global
placement. Both netlists prove equal to the RTL, and the early sign-off
passes lock, placement, sdc, constrained and exceptions.

Before the placement-only bound on the register-file capture paths, the
longest such wire was 64.8 um, with 69 entry flops over 60 um; a change of
fence shape or seed moved it between 54 and 77 um, so neither was a fix.

Not checked in this run: anything after placement.
