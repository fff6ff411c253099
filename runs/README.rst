Chiusi-LDPC runs
================

Each row is one run of the flow, with the stage it reached and the figures
read from its reports. WNS and TNS are setup slack in mode ``func`` at the
slow corner, hold is the worst hold slack over the slow and fast corners, and
area is the placed cell area in um2. A figure on an SRAM path is an estimate,
because the SRAMs have only a typical timing model. A run that decided
something also has a short record of its own in this folder.

===  ===========  ================  ==========  ==========  ==========  ========  ==========  =====
run  commit       stage reached     WNS (ps)    TNS (ps)    hold        overflow  DRC count   area
===  ===========  ================  ==========  ==========  ==========  ========  ==========  =====
01   dcbaf6b      legal placement   -23.0       -71.0       ideal       none      not run     9,038
02   uncommitted  route             +24.4       0           +11.3       0         186 router  9,395
03   uncommitted  sign-off (whole)  +32.0       0           +8.0        0         0           9,470
04   uncommitted  eco               +34.1       0           +10.1       0         186 router  9,470
05   uncommitted  eco               +45.8       0           +10.2       0         186 router  9,493
06   uncommitted  eco               +20.6       0           +10.3       0         186 router  not kept
07   6c8a175      sign-off (whole)  +38.9       0           +9.8        0         0           9,450
08   750460a      sign-off, record  +38.9       0           +9.8        0         0           9,450
09   uncommitted  eco               +15.2       0           +10.1       not kept  not kept    9,528
10   uncommitted  eco               +31.3       0           +10.8       not kept  not kept    not kept
11   uncommitted  eco               +23.6       0           +10.0       not kept  not kept    not kept
12   uncommitted  eco, power, ir    +21.6       0           +10.1       0         186 router  9,591
13   uncommitted  eco               +22.2       0           +10.4       not kept  not kept    not kept
14   uncommitted  eco               +11.4       0           +10.7       not kept  not kept    not kept
15   uncommitted  eco               +11.4       0           +10.7       not kept  not kept    not kept
16   uncommitted  sign-off (whole)  +43.9       0           +8.7        0         0           9,551
17   02c65ac      eco, power, ir    +54.8       0           +9.9        0         186 router  9,603
18   b468c32      views read-back   +38.9       0           +9.8        0         0           9,450
19   uncommitted  eco, power, ir    +38.9       0           +10.1       0         186 router  9,538
20   4aeaf79      power, ir         +54.8       0           +9.9        0         186 router  9,603
21   4aeaf79      power, ir         +54.8       0           +9.9        0         186 router  9,603
22   4aeaf79      power, ir         +54.8       0           +9.9        0         186 router  9,603
23   4aeaf79      power, ir         +54.8       0           +9.9        0         186 router  9,603
24   4dfb5d6      sign-off (whole)  +65.1       0           +9.3        0         0           9,603
25   4dfb5d6      views read-back   +65.1       0           +9.3        0         0           9,603
26   91b7f49      sign-off release  +65.1       0           +9.3        0         0           9,603
27   uncommitted  eco, sign-off     +36.9       0           +11.3       0         186 router  9,642
28   uncommitted  eco               +28.9       0           +10.8       0         186 router  9,733
29   uncommitted  eco               +33.0       0           +10.1       0         186 router  9,691
30   0295ebb      sign-off (trial)  +44.1       0           +9.5        0         0           9,691
31   3b47aeb      views read-back   +65.1       0           +9.3        0         0           9,603
32   4321cdd      views read-back   +44.1       0           +9.5        0         0           9,691
33   uncommitted  cts               --          --          --          --        --          --
34   f7567e5      sign-off (whole)  +44.1       0           +9.5        0         0           9,691
35   f7567e5      sign-off release  +44.1       0           +9.5        0         0           9,691
36   f7567e5      views read-back   +44.1       0           +9.5        0         0           9,691
37   b57987a      change, 4 tries   --          --          --          --        186 router  9,691
38   uncommitted  sign-off (trial)  +44.1       0           +9.5        --        0           9,691
39   ab8a4fa      sign-off, record  +44.1       0           +9.5        --        0           9,691
40   ab8a4fa      sign-off, cut     --          --          --          --        --          9,691
41   e6b232f      sign-off (whole)  +44.1       0           +9.5        --        0           9,691
42   e6b232f      sign-off release  +44.1       0           +9.5        0         0           9,691
43   e6b232f      sign-off release  +44.1       0           +9.5        --        0           9,691
44   7a16a83      views read-back   +44.1       0           +9.5        --        0           9,691
45   ad359f5      sign-off (whole)  +44.0       0           +10.0       0         0           9,552
46   35f2e8f      power, timing     +23.1       0           +10.2       0         --          not kept
47   4d7bc1c      power, timing     +51.0       0           +10.4       0         --          9,641
48   uncommitted  power, timing     +46.0       0           +11.2       0         --          9,604
49   uncommitted  power, timing     +49.6       0           +10.3       0         --          not kept
50   uncommitted  power, timing     +14.9       0           +10.4       0         --          not kept
51   uncommitted  power, ir         +44.1       0           +9.5        --        --          9,691
52   6d6b203      eco, own checks   +51.2       0           +11.7       0         186 router  9,579
53   uncommitted  eco, own checks   --          --          --          0         --          not kept
54   2c1cf93      sign-off, record  +57.5       0           +11.7       0         0           9,579
55   4626137      sign-off, cut     --          --          --          --        --          --
56   4626137      sign-off, cut     --          --          --          --        --          --
57   4626137      views, cut        --          --          --          --        --          --
58   c8a7407      eco, own checks   +10.9       0           +11.7       0         186 router  9,508
59   c8a7407      sign-off, record  +11.3       0           +11.7       0         0           9,508
60   66b98bf      sign-off (whole)  +11.3       0           +11.7       0         0           9,508
61   66b98bf      sign-off release  +11.3       0           +11.7       0         0           9,508
62   66b98bf      views read-back   +11.3       0           +11.7       0         0           9,508
63   446511a      timing by group   -41.0       -500.4      --          0         --          9,508
64   4f7de01      eco, digests      +10.9       0           +11.7       0         186 router  9,508
65   4f7de01      sign-off (whole)  +31.9       0           +11.3       not kept  0           9,531
66   610d4a4      trim, own checks  +32.1       0           +11.5       0         186 router  9,478
67   c93fc4e      sign-off, record  +37.6       0           +10.9       0         0           9,478
68   uncommitted  power, ir         --          --          --          0         --          9,478
69   2d4e24f      sign-off timing   +37.6       0           +10.5       0         --          9,478
70   830e29a      sign-off (whole)  +37.6       0           +10.9       0         0           9,478
71   830e29a      sign-off release  +37.6       0           +10.9       0         0           9,478
72   830e29a      views read-back   +37.6       0           +10.9       0         0           9,478
73   uncommitted  route             +29.5       0           +9.1        0         0 router    9,485
74   uncommitted  power, ir         --          --          --          0         --          9,485
75   uncommitted  eco, spread       +51.2       0           +11.4       0         0 router    9,510
76   uncommitted  tree trials       --          --          --          --        --          not kept
77   uncommitted  route             +29.3       0           +7.6        0         0 router    9,531
78   uncommitted  floorplan         --          --          --          --        --          --
79   uncommitted  trim, own checks  +41.5       0           +11.0       0         0 router    9,508
80   uncommitted  sign-off, record  +41.6       0           +11.1       0         0           9,508
81   uncommitted  power, ir         --          --          --          0         --          9,508
82   uncommitted  eco, digests      --          --          --          0         --          --
83   cf75a22      sign-off, cut     --          --          --          0         --          --
84   61944e6      sign-off, cut     --          --          --          0         --          --
85   2b02c8c      sign-off (whole)  +41.6       0           +11.1       0         0           9,508
86   c86ee5a      sign-off release  +41.6       0           +11.1       0         0           9,508
87   uncommitted  views read-back   +41.6       0           +11.1       0         0           9,508
88   ab8264d      CI, idle          --          --          --          --        --          --
89   uncommitted  power, ir         --          --          --          0         --          9,508
90   uncommitted  trim, own checks  +47.3       0           +11.2       0         0 router    9,576
91   uncommitted  sign-off, record  +45.1       0           +10.1       0         0           9,576
92   uncommitted  power, ir         --          --          --          0         --          9,576
93   ecc1179      views read-back   +45.1       0           +10.1       0         0           9,576
94   ecc1179      sign-off (whole)  +45.1       0           +10.1       0         0           9,576
95   ab8264d      sign-off release  +45.1       0           +10.1       0         0           9,576
96   uncommitted  trim, own checks  +43.2       0           +11.1       0         0 router    9,517
97   uncommitted  sign-off, record  +43.2       0           +11.1       0         0           9,517
98   uncommitted  power, ir         --          --          --          0         --          9,517
99   uncommitted  views read-back   +43.2       0           +11.1       0         0           9,517
100  f053beb      sign-off (whole)  +43.2       0           +11.1       0         0           9,517
101  763d4a5      sign-off release  +43.2       0           +11.1       0         0           9,517
102  58d05a5      CI                --          --          --          --        --          --
103  763d4a5      CI, idle          --          --          --          --        --          --
104  a4d78ca      CI, idle          --          --          --          --        --          --
105  d92fa6a      sign-off, timing  -43.7       -432.7      +11.7       0         --          9,508
106  ce95b8d      eco, own checks   +13.2       0           +10.8       0         186 router  9,522
107  ce95b8d      sign-off, record  +13.2       0           +10.8       0         0           9,522
108  uncommitted  eco               +42.0       0           +10.7       0         0 router    9,575
109  uncommitted  sign-off, record  +42.0       0           +9.9        0         0           9,575
110  uncommitted  trim, own checks  +15.2       0           +10.7       0         0 router    9,575
111  c7ffea2      sign-off, record  +15.2       0           +9.9        0         0           9,575
112  c7ffea2      power, ir         --          --          --          0         --          9,575
113  uncommitted  views read-back   +15.2       0           +9.9        0         0           9,575
114  uncommitted  sign-off release  +13.2       0           +10.8       0         0           9,522
115  5ab8920      sign-off (whole)  +13.2       0           +10.8       0         0           9,522
116  3386eb0      CI                --          --          --          --        --          --
===  ===========  ================  ==========  ==========  ==========  ========  ==========  =====

From run 02 on, overflow counts gcell edges over their real capacity at the
end of global routing (every edge over the adjusted capacity still had free
tracks). The DRC count is sign-off's routing and deck markers where a
sign-off ran, else the router's own markers, all 186 of which sit at the
notch pins (run 03's record). Run 02 is the first routed layout, timed on
global-route estimates. Runs 03 and 07 give sign-off's figures (setup at SS,
hold at FF), the others the flow's own on extracted wires at SS and FF. Run
03 had each SRAM on one clock buffer and the first grid; run 04 is that
layout timed on extracted wires, run 05 gives each SRAM clock pin a buffer
of its own, run 06 adds the wider M8 and M9 mesh and the denser M7, and run
07 the denser SRAM straps and the moved bump grid. Their records are
*Run 02: clock tree for the clock-pin slew limit*, *Run 03: routing, the notch pins and the routed ECO*, *Run 04: power grid and bump sites for static IR drop* and *Run 05: whole sign-off on the routed layout*.

Run 08 is sign-off run again on run 07's layout with ``--record``, which
wrote ``runs/signoff.csv``. Its figures equal run 07's; its verdict was FAIL
only because the pending list still held the row for the missing record,
which is now removed, so the open items are the static drop and the
register file's wire rule.

Runs 09 to 16 gate the SRAM clocks and move the SRAM clock gates and their
buffers until every clock pin is within 60 ps at SS (record
*Runs 09 to 16: SRAM clock gates, and the register file's own scan chains*); run 16 is the first whole sign-off after the
change, which failed only the run record. Run 12 spreads the placement at a
density of 0.52 (record *Run 12: spreading the placement over the whole L*). Run 17 tightens the register
file's placement bound to 400 ps and is the layout that the committed
scripts give. Run 18 builds the hand-off views of run 07's database and
reads them back (record *Runs 18 and 25: hand-off views and their read-back*), so its figures are run 07's. Run 19 takes the M7 straps back to 21.6 um,
and runs 20 to 23 move the assumed bump map over run 17's layout, whose
figures they repeat (record *Runs 19 to 23: the power grid and the bump map after the SRAM clock gates*). For runs 09 to 15 the ECO's figures are the flow's
own at SS and FF; the later stages' logs of runs 10, 11 and 13 to 15 were
overwritten by the next run, so their overflow, markers and area were not
kept. Runs 12, 16, 17 and 19 left the same 186 router markers at the notch
pins, and sign-off's routing check found none on run 16.

Run 24 is the release run, ``make signoff`` from a clean checkout of commit
4dfb5d6 (record *Run 24: release 1.0, make signoff from a clean checkout*). Run 25 reads its views back (record *Runs 18 and 25: hand-off views and their read-back*), and
run 26 is the sign-off command's release run on the same layout in the
working checkout at commit 91b7f49, whose design files are 4dfb5d6's. Runs 27 to 30 and 33 add the spare cells (record *Runs 27 to 30 and 33: spare cells*): run 27
with the 400 ps bound, whose trial sign-off was stopped after 21 checks,
run 28 with no spares in the register-file fence, run 29 with the 370 ps
bound, and run 30, the committed scripts, whose layout equals run 29's and
whose whole sign-off, under a configuration of another name, failed only the
run record. Run 33 took the ``dont_touch`` mark to the spare flip-flops
through the clock-tree stage. Run 31 reads release 1.0's views back with
the new constraints, and run 32 reads run 30's views back against its
sign-off (record *Runs 31 and 32: port constraints and wires of the views*). Runs 27 to 29 give the router's figures
after the ECO; runs 30 and 32 give sign-off's. Run 34 is release 1.1, ``make signoff`` from a clean checkout of commit
f7567e5, run 35 the sign-off command's release run on its layout, and run
36 reads its views back (record *Runs 34 to 36: release 1.1*). Runs 37 to 44 are release
1.2, the first metal-only change, on run 34's layout rebuilt with its
digests. Run 37 is the change's stage tried four ways and run 38 a trial
sign-off of the committed way (record *Runs 37 and 38: metal-only change 1 on the layout*). Run 39 is the
change's whole sign-off with ``--record``, which wrote its rows into
``runs/signoff.csv``. Run 40 was a sign-off of the base started by mistake
(``make -n signoff`` runs the recipe, whose lines call make) and stopped
after its gate-level simulation; it decided nothing. Run 41 is ``make
signoff`` from a clean checkout of commit e6b232f, runs 42 and 43 the sign-off
command's release runs of the base and the change, and run 44 reads the
change's views back (record *Runs 39 to 44: release 1.2*). Rows 38, 39, 41, 43 and 44 are the
change's layout (``chiusi_ldpc_eco1``), with no global route of their own,
so no overflow; row 42 is the base's. ``eco1-change.png`` was drawn by
release 1.2's ``make eco1-picture`` from the change's final DEF, the same in
runs 39 and 41, and scaled to 800 pixels wide with ImageMagick's
``convert``.

Runs 45 to 62 are release 2.0. Run 45 is the whole sign-off of release 1.2's
function built as a base with 1.1's flow, which gave the first steady-state
power. Runs 46 to 48 add the power changes one at a time, with sign-off's
power, timing and clock checks alone (record *Power of release 2.0*). Run 49 is the
clock-tree attempts on run 45's placement (record *Clock tree of release 2.0: the tree kept as built*), run 50 the
ECO stage's extraction and sizing on run 45's routed database
(record *Extraction and sizing in the ECO stage*), and run 51 sign-off's power and drop at the
bump map's worst shifts on release 1.1's layout (record *Static drop at the worst shifts of the bump map*);
each of those three is several runs in worktrees of their own, and their
rows give the kept one. Runs 52 to 62 are in the record *Runs 52 to 62: release 2.0*: run 52 the
whole flow with every change, run 53 a tighter placement bound, run 54 a
whole sign-off with ``--record`` of run 52's layout, runs 55 to 57 a
clean-checkout ``make signoff``, a release run and a read-back that were
stopped when the abstract's pins were found moved, run 58 the flow with
1.1's pins, run 59 its whole sign-off with ``--record``, run 60 ``make
signoff`` from a clean checkout of commit 66b98bf, run 61 the sign-off
command's release run and run 62 the read-back of the views. WNS and hold
of rows 52 and 58 are the flow's own report on sign-off's extraction, and
rows 46 to 50 give sign-off's. 

Runs 63 to 72 are release 2.1, with a second grade, ``chiusi_ldpc_1125``
at 1.125 GHz, beside ``chiusi_ldpc`` (records *Timing of the 1.125 GHz
grade*, *Power of the 1.125 GHz grade* and *Runs 63 to 72: release 2.1*).
Rows 63 and 65 to 69 are the 1.125 GHz grade, rows 64 and 70 to 72 both
grades where the figures are the 1.125 GHz grade's and the 1.0625 GHz
grade's are run 59's, since make kept its digests. Run 63 times run 58's
layout at 888.889 ps on sign-off's extraction, by group; run 64 rebuilds
the 1.0625 GHz grade from the shared sources and finds run 58's digests;
run 65 is the grade's first layout and its whole sign-off, which failed
only the run record while the project's clock-spread and register-file
wire checks failed; run 66 is the committed layout, run 67 its whole
sign-off with ``--record``, run 68 sign-off's power and drop at the bump
map's worst shifts on it, run 69 the ECO stage on sign-off's timing (not
kept), run 70 ``make signoff`` from a clean checkout of commit 830e29a for
both grades, run 71 the sign-off command's release runs and run 72 the
views' read-back of both grades. Row 63's WNS and TNS are OpenROAD's on
sign-off's extraction; rows 64 and 66 give the flow's own report on
OpenROAD's extraction, which for row 66 reads 32.1 ps in the router and
37.6 ps in sign-off, the gap that record *Timing of the 1.125 GHz grade*
explains; rows 65, 67, 69 and 70 give sign-off's. The overflow column of
rows 63 to 72 was counted again from the route logs of the same layouts
(run 58's and run 66's, rebuilt byte for byte): every gcell edge over its
adjusted capacity still had free tracks; run 65's layout's log was not
kept. 

Runs 73 to 104 are release 2.2, with the compact derivative,
``chiusi_ldpc_compact``, beside both L grades (records *Floorplan of the
compact derivative*, *Drop of the compact derivative at every shift* and
*Runs 73 to 104: release 2.2*). Rows 73 to 81, 87, 89 to 99 and 101 are the
derivative. Run 73 is its first trial at a placement density of 0.72,
through detailed routing; run 74 sign-off's power and drop at the bump map's
worst shifts and on a 16-shift lattice on that trial's routed DEF; run 75
the second layout, through the ECO stage and the clock report, whose spread
failed; run 76 the tree trials on run 75's database (the clock trim, the
router's tree repair, and the tree with gate copies); run 77 an output-queue
region on run 73's settings; run 78 the spare grids, at the floorplan; run
79 the first release candidate, which the sources of commits e0334b1 to
c86ee5a rebuild byte for byte (runs 83 to 85); run 80 its sign-off, cut at
the mutants after 26 checks had passed, and the two ``--record`` runs that
wrote its rows into ``runs/signoff.csv``; run 81 the drop study on its final
DEF. Run 82 rebuilds both L grades from the shared sources and finds their
release digests, and their views equal to 2.1's but for dates. Runs 83 to 85
are ``make signoff`` from clean checkouts: run 83 (commit cf75a22) stopped
when the derivative's views failed on the constraints' file name, run 84
(commit 61944e6) failed when the disk filled under it, and run 85 is commit
2b02c8c. Run 86 is the sign-off command's release runs in the working
checkout: the 1.0625 GHz grade's and the derivative's on run 79's layout at
commit c86ee5a, and the 1.125 GHz grade's at commit ab8264d after one run
killed for memory and one stopped for it. Run 87 is the derivative's views
and their read-back on run 79's layout. Run 88 is CI on an idle machine
(16 steps passed in 19 min 42 s, commit ab8264d; a first try in a folder without the lock beside it failed its two lock steps). Run 89 is sign-off's power and drop at the three shifts over
2% on run 79's final DEF again, and on run 79's routed database with its
grid rebuilt with M5 straps on a 2.7 um pitch (``make regrid``); run 90 the
release layout with that pitch, the same at four and eight threads, built
from a working tree whose sources commit ecc1179 holds (run 94 rebuilds it
byte for byte); run 91 its sign-off with ``--record``; run 92 the drop study
on its final DEF; run 93 its views and read-back; run 94 ``make signoff``
from a clean checkout of commit ecc1179; and run 95 the derivative's release
run on run 90's layout. Release 2.2 did not land at commit 86b8e46: CI's
own run failed at its equivalence step, where three makes in one build
folder raced on a stage stamp's scratch file; commits 015fde5 and 58d05a5
give each make a scratch file of its own, and run 102 is CI in a clean
clone of 58d05a5 (16 passed, with other runs on the machine). Run 96 is the
release layout with the spare groups placed again (the fence's six at
points of their own), built from a working tree whose layout sources
commit f72a335 holds (run 100 rebuilds it byte for byte); run 97 its
sign-off with ``--record``; run 98 sign-off's power and drop on its final
DEF at the 36 shifts of run 92, the ten worst first; run 99 its views and read-back;
run 100 ``make signoff`` from a clean checkout of commit f053beb; run 101
the derivative's release run on run 96's layout; and runs 103 and 104 CI on an
idle machine (16 steps passed in 14 min 5 s at commit 763d4a5, and in 20
min 38 s at commit a4d78ca, whose reach test is stricter). Rows 73, 75, 77, 79,
90 and 96 give the router's figures up to routing and the ECO stage's on
OpenROAD's extraction with gates timed as sign-off does; rows 80, 85, 86, 91, 93 to 95, 97 and 99 to 101 give
sign-off's. The derivative's router left no markers, since it has no notch
pins.
``compact-trial-place.png`` is run 73's ``place.png`` from ``make
GRADE=chiusi_ldpc_compact pictures``, scaled to 493 pixels wide with
``convert``.

Runs 105 to 116 are release 2.3, whose constraints derate the SRAMs' timing
checks as well as their delays (record *SRAM timing checks derated: release
2.3*). Run 105 rebuilt release 2.2's three layouts in a clean clone of commit
d92fa6a and timed them with the derated checks: sign-off's timing checks alone
on the 1.0625 GHz grade's (its row), which failed at ten SRAM mask pins,
OpenSTA on the flow's extraction of the other two, and sign-off's power check
on the derivative's. Run 106 built all three designs with the derated checks;
run 107 signed them off with ``--record`` (the derivative failed on
``rst_n``'s port buffer and its power goal); run 108 ran the ECO stage again
with the port-buffer step (the sources of commit 8f2c1be), which left both L
grades byte for byte; run 109 signed off that derivative, which failed only
its power and energy goals; run 110 built the three with the threshold trim of
data cells (the sources of commit c7ffea2; the L grades byte for byte, the
trim being off there); run 111 signed off the derivative with ``--record``;
run 112 ran sign-off's power and drop on the derivative's final DEF at the
drop study's shifts; run 113 built each design's views and read them back; run
114 is the sign-off command's release runs in the working checkout (at commits
c7ffea2 to 2c12c44, the 1.0625 GHz grade's third attempt passing after two
were killed for memory); run 115 ``make signoff`` from a clean checkout of
commit 5ab8920; run 116 CI beside other runs (16 steps passed in 14 min 51 s).
Rows 105 to 107 are the 1.0625 GHz grade, rows 108 to 113 the derivative and
rows 114 and 115 the 1.0625 GHz grade again; the other designs' figures are in
the record. Rows 106, 108 and 110 give the flow's own figures on OpenROAD's
extraction, the others sign-off's.
``layout.png`` and ``layout-1125.png`` are run 106's
``final_routes.png`` from ``make pictures`` and ``make
GRADE=chiusi_ldpc_1125 pictures``, and ``layout-compact.png`` run 110's from
``make GRADE=chiusi_ldpc_compact pictures``, each scaled with ``convert`` to
800 pixels wide for the L and 493 for the square, so that all three have one
scale.
