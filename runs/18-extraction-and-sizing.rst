Extraction and sizing in the ECO stage
======================================

The ECO stage repairs the routed database before the final DEF is written.
Until now it timed the layout on the router's own extraction, which reads
about 11% more wire capacitance than OpenROAD's extractor, and OpenROAD's
extraction is the one that sign-off and the views use (runs 31 and 32). On
release 2.0's routed database the router read the worst setup path at
+20.0 ps on its own extraction and at +30.6 ps on OpenROAD's. The stage
therefore kept more slack in hand than sign-off needs, and padded hold
where sign-off already passes.

Fix
---

The stage now writes no SPEF of its own. ``flow/views_spef.tcl``, which
writes the views' SPEF, also extracts any routed DEF that it is given. The
Makefile's ECO rule runs it on ``4_route.def`` for SS and FF side by side,
and ``flow/eco.tcl`` reads each corner's SPEF with ``read_spef -corner``. After
the incremental routes it extracts ``5_eco.def`` the same way, and
``flow/eco_report.tcl`` writes the stage's reports before and after on
those SPEFs. The clock report extracts the final DEF itself (record *Clock tree of release 2.0: the tree kept as built*).

On these wires the repair's hold padding took 744 buffers for one end that
missed the 10 ps margin by 0.04 ps, so hold repair now pads only ends that
miss the margin (``-hold_missed_only``). Cells whose size and place did not
change are locked while the placement is made legal, and the nets of a cell
whose pins changed net are routed again along with those of new and resized
cells.

Sizing runs after the repair: ``repair_timing -recover_power 100`` with a
setup margin of 15 ps, then hold repair again at both corners. The flow
gives the router no activity, and without it the sizing changed no cell when
asked to keep 20 ps, and resized about 4,500 at 15 ps. In a trial session given
the workload's activity from sign-off's power report of the base, it resized
cells at 20 ps as well, for the same estimated saving (0.32 mW). Cells are
mostly RVT already (74% of the base's cells, 18% LVT, 8% SLVT), so the swaps
go mainly from SLVT to LVT and from LVT to RVT.

The first try repaired hold to the flow's 10 ps margin after sizing. The
router read +10.1 ps at FF, but sign-off read +8.7 ps on a scan input's path
(``scan_in[7]`` to ``g_cnu[8].g_high.u_cnu.g_pair[9].value[0]``), whose
cells the stage had not changed. The ECO stage now aims at 12 ps for hold
(``eco_hold_margin``), which cost 27 buffers, and sign-off reads +10.4 ps
at FF.

Results
-------

Before is the 2.0 base's own final layout, made by the old ECO stage on the
router's extraction from the same routed database. After is the committed
stage on that database. Timing and power are sign-off's (``signoff run
--only timing`` and ``--only power`` on a scratch copy of the configuration
whose files name each layout), and power is the workload's steady state from
800 to 4,000 ns at SS. Cell counts and area leave out taps, fill and macros.

=============================  ==============  ==============  =============
figure                         before          after           first try
=============================  ==============  ==============  =============
setup at SS, func              +44.0 ps        +14.9 ps        +17.0 ps
hold at SS, func               +31.3 ps        +23.6 ps        +24.0 ps
hold at FF, func               +9.97 ps        +10.35 ps       +8.70 ps
SLVT share of cells            7.99%           5.97%           6.17%
cells                          45,656          44,967          44,941
cell area                      7,890.6 um2     7,803.1 um2     7,794.0 um2
power                          49.686 mW       49.361 mW       49.370 mW
cells resized                  153             4,460           4,136
hold buffers added             716             27              1
=============================  ==============  ==============  =============

The power falls by 0.325 mW, 0.65%, so sizing alone leaves 2.9 mW to the
goal of 46.5 mW. Of the saving, 0.31 mW is combinational logic and 0.10 mW
leakage, while clock and register power stay within 0.02 mW. By kind, internal power falls by 0.17 mW and switching power by
0.05 mW. Of the 4,460 resized cells, 2,688 changed threshold and 2,461
changed size (both in some). The largest changes are 373 XOR2x2 and 269
XNOR2x2 to x1, 886 SLVT cells to LVT and 1,165 LVT cells to RVT. The
sizing also upsized 213 SDFHx1 flip-flops to x2 or x3. The 278 cells that
moved are all resized ones, by 0.37 um on average and 2.27 um at most. The
first try moved one cell that was not resized, by 0.22 um. Shift mode keeps
+7.53 ns of setup at SS and the same hold as func. Port skew is 19.8 ps
(20.0 before), register clock skew 38.2 ps (38.7), and the exceptions are
the same five. Wire capacitance is 69.13 pF (69.73 before).

The stage's log and reports::

    eco: 27 cells added, 0 removed, 4460 resized, 278 moved, 971 reconnected, 10865 nets to route again

    reports/eco_before.txt
    SS setup 30.6 ps, hold 29.5 ps
    FF setup 250.2 ps, hold 10.0 ps

    reports/eco.txt
    SS setup 14.7 ps, hold 23.6 ps
    FF setup 246.5 ps, hold 11.8 ps

Sign-off, before and after::

    figures: power_mw=49.686
    figures: period_ns=0.94118 setup_slack_ns=0.043963 hold_slack_ns=0.00997 timed_endpoints=55502 exceptions=5 excepted_endpoints=8 max_delays_ns=10.941
    figures: power_mw=49.361
    figures: period_ns=0.94118 setup_slack_ns=0.014933 hold_slack_ns=0.010352 timed_endpoints=55502 exceptions=5 excepted_endpoints=8 max_delays_ns=10.941

After sizing, the router's setup of +14.7 ps agrees with sign-off's +14.9 ps.
Before, on the same path (``g_cnu[8].g_high.u_cnu.running[1][4]``), the
router read +30.6 ps on ``4_route`` and sign-off +44.4 ps on the base's
final layout. These are different databases, and the cause of the gap was
not found.

Runs
----

The base is ``4_route.odb`` and ``4_route.def`` of release 2.0's flow
(``4_route.odb`` sha256 6bc9238e...28dc57), copied into the build with its
final DEF, netlist and GDS as the before layout. The stage ran as ``make -o
build/flow/4_route.odb eco`` and ``make -o build/flow/4_route.odb final``
at four threads, so that make would not rebuild the base. Run at the committed scripts a second time, it
wrote the same DEF and netlist. The stage takes about 3 minutes, of which
each pair of extractions takes about 50 s. Sign-off's folders are
``build/signoff/before_power``, ``before_timing``, ``after_power`` and
``after_timing`` (the first try) and ``after2_power`` and ``after2_timing``.
The first try's timing run was stopped after its slack check, when the next
layout replaced the final DEF, so only its slack figures are used.

A newer base
------------

A later build of the base (``4_route.odb`` sha256 8cadde49...5cab3923, with
changes in the posterior store and the controller) went through the
committed stage as well, in ``build/new``. There the router's own
extraction had read setup at +43.9 ps before the ECO, while OpenROAD's
read -45.4 ps at ten write-mask pins of posterior macro 1, at the end of a
chain of seven buffers and inverters, most of them with a fanout of 7 to
10. The stage repaired them and
sized the rest::

    eco: 71 cells added, 0 removed, 5808 resized, 289 moved, 1043 reconnected, 13991 nets to route again
    figures: period_ns=0.94118 setup_slack_ns=0.017498 hold_slack_ns=0.010737
    figures: power_mw=47.61

Sign-off reads setup +17.5 ps at SS and hold +24.5 ps at SS and +10.7 ps
at FF on the result, with 6.65% SLVT among 45,714 cells
(``build/signoff/new_slack`` and ``new_power``). That build's own final
layout was not timed here, because the base was built again before it
could be, so there is no before column for it.

Other checks
------------

On the new layout, sign-off's placement, routing, DRC, LVS and equivalence
checks passed (``build/signoff/after2_layout`` and ``after2_equiv``)::

    PASS  placement    4 of 4 items passed, 29 s
    PASS  lvs          7 of 7 items passed, 215 s
    PASS  routing      6 of 6 items passed, 530 s
    PASS  drc          3 of 3 items passed, 1566 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
            note: 65504 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  equiv        6 of 6 items passed, 73 s

The DRC deck ran on its sample of windows only, so the threshold swaps
beside cells of other flavours are checked there and not over the whole
die. The router's 186 markers at the notch pins are left as in every run,
and no other marker is left.

Not run
-------

Gate-level simulation, the RTL, structure and crossing checks, static drop,
the goals and the record were not run on the new layout, nor were the
project's own checks, the views or ``make signoff``.
