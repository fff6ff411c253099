Power of the 1.125 GHz grade
============================

Power is sign-off's, at SS in the locked window of the sustained workload
(800 to 4,000 ns of ``+case=workload +figure``), with 1.5 mW for each SRAM.
The split by group and by unit is ``make power-breakdown`` on each sign-off
folder. The grade's goals are 49.2 mW and 1,396 pJ a position.

Three layouts are compared: release 2.0's layout at its own clock (run 59's
sign-off), the same layout's files timed and simulated at 888.889 ps
(sign-off's power check alone with the grade's limits, run 63), and the
grade's release layout (run 67, run 66's layout).

=============================================  ===========  ===========  ===========
group, mW                                      2.0, run 59  2.0 at       grade,
                                               941.176 ps   888.889 ps   run 67
=============================================  ===========  ===========  ===========
SRAM macros, own dynamic power                 18.645       19.785       19.754
SRAM allowance, 6 x 1.5 mW                     9.000        9.000        9.000
clock network                                  6.268        6.641        6.689
  tree buffers and buffers on clock nets       2.946        3.120        3.119
  clock gates                                  1.114        1.181        1.210
  flip-flop clock pins                         2.208        2.340        2.360
registers, less their clock pins               3.173        3.365        3.321
combinational logic                            7.807        8.276        8.210
leakage                                        1.268        1.268        1.361
  standard cells                               0.495        0.495        0.587
  SRAM macros                                  0.773        0.773        0.773
total                                          46.161       48.336       48.334
energy a position (31.89 cycles)               1,385.5 pJ   1,370.2 pJ   1,370.1 pJ
=============================================  ===========  ===========  ===========

================  ===========  ===========  ===========
unit, mW          2.0, run 59  2.0 at       grade,
                  941.176 ps   888.889 ps   run 67
================  ===========  ===========  ===========
u_post_rf         4.031        4.270        4.136
u_ctrl            1.102        1.164        1.188
CNUs              8.476        8.965        9.154
u_post_store      13.558       14.360       14.289
u_msg_store       6.787        7.181        7.183
u_unpack          0.123        0.131        0.128
u_output          0.125        0.132        0.122
reset tree        0.009        0.009        0.009
clock tree        2.949        3.123        3.122
================  ===========  ===========  ===========

The specification's budget held: 2.0's cells at the new clock draw 48.34 mW,
against the plan's estimate of about 48.3 mW. The grade's own layout draws
the same to 2 uW, 0.87 mW under the goal, and 1,370.1 pJ a position. Its
check-node units draw 0.19 mW more than 2.0's cells at the new clock and
its register file 0.13 mW less. The leakage of its standard cells is
0.09 mW higher, with 9.9% of its 45,460 placed cells in SLVT against 8.2%
of 46,495 in 2.0, and its tree has 708 buffers against 660. Its register
file's wire is shorter (41.56 against 55.78 um) and its scan links inside
the fence shorter, since the chains were stitched again on the legal
placement.

Drop
----

At the integration notes' bump map, sign-off's drop on run 66's layout is
1.83% (11.5 mV) on VDD and 1.46% (9.18 mV) on VSS (run 67), within the 2%
limit, against 1.76% and 1.40% for release 2.0 (run 59). At the map's worst
shifts, which ``make bump-scan`` on the grade's final DEF finds at the same
places as for 2.0, since the grid is the same (VDD at (20, 34.5) um and VSS
at (45, 9.5) um, each leaving four of the rail's pads in the L), sign-off's
power and drop checks on a scratch configuration with those feed points
(run 68) read::

    figures: power_mw=48.334
    fail drop/VDD: 3.5732 % (at most 2), 22.5 mV at u_post_store.g_macro[0].u_sram.u_macro (6.34, 115.68)
    fail drop/VSS: 3.2827 % (at most 2), 20.7 mV at u_post_store.g_macro[0].u_sram.u_macro (6.34, 115.296)

against 3.70% and 3.40% on release 1.1's layout at 49.98 mW (record *Static
drop at the worst shifts of the bump map*). The grade draws less than that
layout did in the same window, so its drop at the worst shifts is a little
lower. The ``drop_any_bump_shift`` row gives both grades' figures.

Runs' folders, under the build folder: ``signoff/r59_record``,
``signoff/g1125_p58`` and ``g1125/p58`` (the scratch configuration),
``signoff/g1125_r67``, ``g1125/power/*`` (the splits), ``g1125/drop`` and
``signoff/g1125_drop`` (run 68).
