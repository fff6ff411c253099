SRAM timing checks derated: release 2.3
=======================================

The SRAMs have a typical timing view only. Up to release 2.2 the
constraints derated its delays (``-cell_delay``, 0.90 early and 1.40 late)
but not its timing checks, so every path into an SRAM was timed at SS
against the view's flat 50 ps setup. Release 2.3 derates the checks too and
takes the early delay for the fast corner (the specification, section
Clocks, modes and gating); all three designs were built again with that and
signed off. Runs 105 to 110 were made in the working checkout at four
threads, unless the text says otherwise.

The factors (commit ce95b8d)
----------------------------

``scripts/sram_derate_basis.py`` reads the kit's sequential Liberty at SS,
TT and FF in LVT, RVT and SLVT and prints the ratios of the D flip-flops'
tables (DFFHQN*, DFFHQx4, SDFH*; entries with a TT value over 5 ps)::

    rising_edge   SS/TT: first 1.32 to 1.55, all entries 1.32 to 1.58, medians 1.39 to 1.49
    rising_edge   FF/TT: first 0.70 to 0.81, all entries 0.67 to 0.81, medians 0.71 to 0.77
    setup_rising  SS/TT: first 1.04 to 2.07, all entries -1.79 to 2.35, medians 1.28 to 1.41
    hold_rising   SS/TT: first 0.98 to 1.87, all entries -0.23 to 3.74, medians 1.40 to 1.48
    hold_rising   FF/TT: first 0.56 to 1.12, all entries 0.13 to 1.62, medians 0.71 to 0.87

("first" is the entry at the tables' smallest slews.) From these the
constraints take: late checks 2.1, which covers the largest setup ratio at
the smallest slews (2.07; over all entries the ratio reaches 2.35 where the
TT setup is a few ps); early checks 1.0, so that no hold check falls below
the view's; early delays 0.67, the smallest clock-to-output ratio at FF, in
place of 0.90; and late delays 1.40 as before, about the median
clock-to-output ratio at SS (the largest is 1.58). In OpenSTA ``-late
-cell_check`` scales setup checks and ``-early -cell_check`` hold checks: on
a two-cell case of a ``DFFHQNx1_ASAP7_75t_R`` driving ``wen_in`` of a
``fakeregfile_128x64`` the report read a library setup time of 50.00 ps
without a check derate and 70.00 ps with ``-late 1.40 -cell_check``, and a
library hold time of 45.00 ps with ``-early 0.9 -cell_check``. OpenSTA
warns that a factor over 2.0 is large ("derating factor greater than
2.0", in sign-off's sdc check as a note) and applies it.

Before: release 2.2's layouts (run 105)
---------------------------------------

A clean clone of d92fa6a rebuilt release 2.2's three layouts (the same
final DEFs as runs 58, 66 and 96). Sign-off's timing checks alone
(``--only timing``) ran on the 1.0625 GHz grade's layout twice: with
release 2.2's constraints the slack check passed (42 of 42 items), with
the derated checks it failed, at the same path and the same arrival::

    Startpoint: u_ctrl.ev_en$_DFF_P_
    Endpoint: u_post_store.g_macro[1].u_sram.u_macro
                        0.1335    0.0278    1.2393 ^ u_post_store.g_macro[1].u_sram.u_macro/wmask_in[63] (fakeregfile_128x64)
    release 2.2's constraints:
                                 -0.0500    1.2506   library setup time
                                            0.0113   slack (MET)
    derated checks:
                                 -0.1050    1.1956   library setup time
                                           -0.0437   slack (VIOLATED)

    FAIL  slack        41 of 42 items passed, 667 s
            fail setup/func/SS: -0.043675 ns (at least 0), u_ctrl.ev_en$_DFF_P_/QN to u_post_store.g_macro[1].u_sram.u_macro/wmask_in[63]; 10 of 32349 endpoints miss, by 0.4327 ns in all

The path holds no SRAM delay arc: ``ev_en`` goes through five hold
buffers (100 ps) and a chain of heavily loaded buffers to the mask pins of
one posterior macro, and only the macro's setup check is an SRAM figure.
Ten of the macro's mask pins missed. OpenSTA on the flow's extraction of
the other two layouts, with the derated checks, read the worst SRAM input
at +65.1 ps (1.125 GHz grade, ``wdata_in[37]`` of posterior macro 3;
+120.1 ps before) and +54.9 ps (the derivative, ``wdata_in[12]`` of
posterior macro 0; +109.9 ps before), with their worst setup unchanged at
+37.6 and +43.2 ps. Hold at FF on the SRAM read paths of the 1.0625 GHz
grade fell from 159.6 to 109.4 ps with the early delay at 0.67, and the
block's worst hold stayed 11.7 ps. The constraints are an input of every
stage from synthesis on, so all three designs were built again rather than
mended by an ECO on the frozen layouts.

New layouts (run 106, commit ce95b8d)
-------------------------------------

Synthesis with the derated checks writes another netlist (39,341 cells,
digest 50012b5e...; the derivative shares it). The flow's own figures, the
router's timing up to routing and the ECO stage's on OpenROAD's extraction:

===================  ====================  ====================  ====================
stage                ``chiusi_ldpc``       ``chiusi_ldpc_1125``  derivative
===================  ====================  ====================  ====================
placement            -16.7 ps              -11.5 ps              -231.8 ps
clock tree           +5.9, +9.9            +9.1, +8.7            +38.5, +10.0
route                +41.7, +8.4           +34.1, +7.8           +30.9, +8.2
ECO stage            +13.2, +10.8          +41.2, +11.1          +42.0, +10.7
trim                 --                    +41.2, +10.0          +42.0, +10.7
===================  ====================  ====================  ====================

(setup at SS, then hold). Global routing ended with no overflow (the last
pass left 236, 291 and 10 gcell edges over the adjusted capacity, all with
free tracks), and the ECO stage's detailed route left the L grades' 186
markers at the notch pins, as before, and none in the derivative. The
derivative's placement read far worse than release 2.2's (-127.5 ps),
since its SRAM inputs now need 55 ps more; the tree stage's repair rebuilt
more logic there (731 remap cells against 148).

Sign-off (run 107) and the derivative's port buffer (run 108)
-------------------------------------------------------------

``signoff run signoff/NAME.toml --record`` on run 106's three layouts,
side by side:

* ``chiusi_ldpc``: SIGNOFF PASS, 28 checks; setup +13.2 ps at SS, hold
  +10.8 ps at FF, 46.155 mW, 1,385.3 pJ a position.
* ``chiusi_ldpc_1125``: SIGNOFF PASS, 28 checks; setup +42.2 ps, hold
  +9.0 ps at FF, 48.101 mW, 1,363.5 pJ.
* ``chiusi_ldpc_compact``: SIGNOFF FAIL, with the electrical check failing
  ``port_buffers: 1 ports meet logic with no buffer or pad between:
  rst_n`` and the goals (46.789 mW against 46.5, 1,404.3 pJ against 1,396).

Timing-driven global placement had taken out ``rst_n``'s port buffer,
placement's repair had put a slew buffer on the net, and the tree stage's
setup repair removed that one with 748 other buffers, so ``rst_n`` drove
the synchronizer's two flip-flops directly. The ECO stage now buffers again
any signal port whose net is not one buffer or inverter (commit 8f2c1be).
Run 108 ran the ECO stage again on all three: it buffered ``rst_n`` in the
derivative and nothing in the L grades, whose final DEF and netlist stayed
run 106's byte for byte.

The derivative's power (runs 109 and 110)
-----------------------------------------

Sign-off of run 108's derivative (run 109) passed every check but the
goals: 46.790 mW and 1,404.4 pJ. Sign-off's power check on release 2.2's
derivative (``--only power`` in run 105's clone) read 46.318 mW, as run 97
did. Summed from the two runs' instance reports (mW at SS, without the
SRAMs' 1.5 mW each):

===========================  ==============  =============  ========
cells                        release 2.2     run 109        change
===========================  ==============  =============  ========
clock buffers                2.665 (505)     2.946 (624)    +0.281
logic rebuilt by repair      0.043 (148)     0.180 (731)    +0.137
repair buffers               2.134 (3,437)   2.196 (3,507)  +0.062
clock gates                  1.504           1.525          +0.021
flip-flops                   5.421           5.447          +0.026
all cells                    37.318          37.790         +0.472
===========================  ==============  =============  ========

The tree took 556 leaf buffers against 463 and 40 ps more insertion
(353 to 373 ps against 313 to 335 ps), and repair at the placement's
-231.8 ps rebuilt more logic. Setup ended at +42.0 ps, 27 ps over the ECO
stage's sizing margin of 15 ps, yet the ECO stage's power recovery
(``repair_timing -recover_power 100 -setup_margin 15``) changed no cell, in
release 2.2's derivative either. The derivative had 4,525 SLVT cells
against the 1.0625 GHz grade's 2,421, and they drew 0.434 mW of leakage
against that grade's 0.208 mW.

So the trim stage now gives SLVT data cells LVT where their paths keep the
sizing margin (commit c7ffea2, ``vt_trim_setup_margin``, 15 ps in the
derivative only). A trial on run 108's database took 3,738 cells to LVT
and the router's power report at SS (its own activity) from 88.3 to 86.6
mW, 1.5 mW of it internal power in combinational cells. In the flow (run
110) 3,718 of 4,029 candidates took LVT with none taken back; setup went
from +42.0 to +15.2 ps at SS and hold stayed +10.7 ps at FF, and the clock
trim before it ended at 26.7 ps. Both L grades rebuilt byte for byte with
the trim off.

Sign-off of the release layouts
-------------------------------

Run 111, ``signoff run signoff/chiusi_ldpc_compact.toml --record`` on run
110's derivative::

    figures: bench_cycles_per_position=31.89 synth_cells=39341 die_area_um2=15426 core_area_um2=14371 cell_area_um2=7918.7 wire_length_um=4.2625e+05 power_mw=46.375 period_ns=0.94118 setup_slack_ns=0.015215 hold_slack_ns=0.009853 ... energy_pj_per_position=1391.9
    SIGNOFF PASS chiusi_ldpc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The instance report now sums to 37.375 mW without the SRAMs' allowance:
the combinational cells draw 0.415 mW less than in run 109 and leakage is
1.130 mW against 1.366 mW. Both L grades' figures are run 107's, whose
layouts make rebuilt byte for byte in runs 108 and 110::

    chiusi_ldpc       SIGNOFF PASS, 28 passed; setup +13.2 ps, hold +10.8 ps (FF), 46.155 mW, 1,385.3 pJ
    chiusi_ldpc_1125  SIGNOFF PASS, 28 passed; setup +42.2 ps, hold +9.0 ps (FF), 48.101 mW, 1,363.5 pJ

The worst SRAM endpoints in sign-off's timing tables (setup at SS, hold at
SS and FF, in ps):

==================  =====================================  ======  =======  =======
design              worst SRAM input (setup)               setup   hold SS  hold FF
==================  =====================================  ======  =======  =======
``chiusi_ldpc``     ``wdata_in[22]`` of posterior macro 0  +16.8   +95.0    +14.7
1.125 GHz grade     ``wdata_in[7]`` of posterior macro 0   +68.7   +99.5    +21.2
derivative          ``wdata_in[53]`` of message macro 0    +74.2   +91.3    +16.5
==================  =====================================  ======  =======  =======

In the 1.0625 GHz grade the path of run 105's miss, ``u_ctrl.ev_en`` to
``wmask_in[63]`` of posterior macro 1, has +223.0 ps. OpenSTA on the flow's
extraction reads the SRAM reads' worst setup at +173.6, +136.0 and
+167.5 ps. Sign-off's sdc check passes and notes the factor over 2.0.

Project checks
--------------

Every project check passed on each design: the layout check (27 of 27),
``make test`` (21, 21 and 22 cases), the x-check, the clock spread (35.9,
39.6 and 26.7 ps late at SS), the scan simulation (32 of 32 chains), the
final targets (SLVT 5.1% of 47,175 cells, 7.7% of 46,789 and 1.7% of
47,164) and the checks' own tests. The register-file wire check first
failed on the 1.0625 GHz grade with two route faults on
``u_post_rf._00425_``, where the router had joined the driver's side and
the wire to an OA331's A2 and A3 on the M2 bar of a sink's scan input pin;
the check took pins as end points only. With a pin's metal joining the
nodes on it (commit 113c8c8) it passes at 55.17 um, and gives release
2.2's figures on release 2.2's layouts (55.78, 41.56 and 50.54 um). The
1.125 GHz grade reads 37.48 um and the derivative 44.30 um. The 1.125 GHz
grade's clock trim stopped at 39.6 ps, short of its 34 ps aim, since no
clock cell at either end could change flavour further; that meets the
40 ps limit.

Views and read-back (run 113)
-----------------------------

``make views`` and ``make views-check VIEWS_SIGNOFF=...`` against runs 107
and 111. Both L grades' LEFs are one file, byte for byte the LEF that
release 2.2's views give when rebuilt from d92fa6a (run 105). Port slacks
agree with sign-off's within 0.4 ps at SS and 0.5 ps at FF (1.0625 GHz),
0.5 and 0.3 ps (1.125 GHz) and 0.5 and 0.0 ps (derivative). The L grades'
read-backs end with the four listed misses (the notch placement; ``rst_n``
in the models, +280.7 and +297.2 ps at SS; ``in_valid`` hold 8.5 ps below
the flat block's; OpenSTA times 10 of the 188 ports in mode ``shift``).
The derivative's ends with two: ``rst_n`` (+286.0 ps at SS, +162.4 ps at
FF) and 16 of 188 ports in mode ``shift``; its ``in_valid`` hold is 2.9 ps
from the flat figure, within the check's 5 ps. On the derivative's flat
views (its netlist and SPEF) the read-back's OpenSTA session reads the
worst setup at +11.0 ps at SS and the router's timer at -5.8 ps, where
sign-off reads +15.2 ps; in both L grades the three agree within 1 ps
(13.2 ps; 41.2 and 42.2 ps). Those items judge only how many ports are
timed, and the port groups' slacks agree with sign-off's. The router times
the inputs of a gate that share a net as switching together (record
*Timing of the 1.125 GHz grade*), which the threshold trim, timed as
sign-off does, does not take into account; why the OpenSTA session on the
views reads 4.2 ps less than sign-off on the derivative alone was not
looked into.

Mutants
-------

Sign-off's mutants check passes in every design (27 of 30 caught in the
whole draw, 19 of 20 in the control draw), and four mutants survive: the
arrival's half stuck at 1 in posterior macro 3's write enable, which the
README already listed, a constant bit of a check-node unit's saturation
bound, and two constant bits of ``u_ctrl.window``'s shifted-in data. The
same four survive on release 2.2's netlist (``--only mutants`` in run 105's
clone), so the draw did not change with the constraints; only the first
had been listed.

The derivative's drop at the bump map's shifts (run 112)
---------------------------------------------------------

``make GRADE=chiusi_ldpc_compact drop-shifts`` ran sign-off's power and
drop checks on run 110's final DEF at the ten of the drop study's 36 shifts
that had read over 1.44% (record *Drop of the compact derivative at every
shift*), three at a time. All are within 2%::

    shift (um)        VDD %    VSS %    run 98 (release 2.2)
    (20, 24.5)        1.847    0.700    1.845 / 0.702   VDD 11.6 mV at u_post_store.g_macro[0] (34.582, 91.2)
    (29, 24.5)        1.800    0.719    1.793 / 0.721   VDD 11.3 mV at u_post_store.g_macro[3] (89.662, 91.2)
    (45, 49.5)        0.747    1.780    0.744 / 1.778   VSS 11.2 mV at u_post_store.g_macro[0] (34.582, 90.816)
    (20, 15.5)        1.714    0.781    1.718 / 0.780
    (4, 49.5)         0.743    1.712    0.745 / 1.707
    (29, 15.5)        1.724    0.800    1.700 / 0.799
    (45, 40.5)        0.836    1.531    0.832 / 1.533
    (37.5, 0)         0.961    1.490    0.955 / 1.485
    (4, 40.5)         0.838    1.490    0.842 / 1.470
    (12.5, 0)         0.958    1.447    0.961 / 1.442

Each moved by 0.03 points at most. The other 26 shifts (the rest of the 20
worst of the bump scan and of the 12.5 um lattice) ran after the release
runs and beside CI. The first call rebuilt the derivative's layout, since a
comment in ``flow/settings.tcl`` had changed (commit 2c12c44), and its final
DEF came out byte for byte run 110's (07342a9d...). They ran in four
folders of up to three jobs (``derate_rest``,
``derate_mid``, ``derate_tail`` and ``derate_last``; three shifts ran twice
and read the same both times). All are within 2%: 1.259% on VDD at
(12.5, 25) and 1.282% on VSS at (25, 0) at most, against 1.243% and
1.278% on release 2.2's layout. The current map, (0, 0), reads 0.654% and
1.204%, as sign-off does (run 111). So all 36 of the study's shifts are
within 2% on release 2.3's layout too; between them the drop was not run.

Release runs (run 114)
----------------------

``signoff run signoff/NAME.toml --release`` in the working checkout, with
the lock beside it:

* ``chiusi_ldpc_1125`` (commit c7ffea2, with run 107's rows of
  ``runs/signoff.csv`` that 5ab8920 then committed): SIGNOFF PASS, 29
  passed, in 52 minutes beside other runs.
* ``chiusi_ldpc_compact`` (commit 5ab8920): SIGNOFF PASS, 29 passed.
* ``chiusi_ldpc``: the first two runs were killed by the kernel's
  out-of-memory killer, at 10:09 and 10:54, when five and then four
  sign-off processes shared the machine's 47 GB with the drop study and
  the clean run; the third, at commit 2c12c44 beside the clean run's
  last checks, CI and the drop study, gave SIGNOFF PASS, 29 passed, in
  54 minutes.

Clean checkout (run 115)
------------------------

``make signoff THREADS=4`` from a clean clone of 5ab8920 with the lock
beside it rebuilt the three designs: both L grades' final DEF and netlist
equal to run 106's (make's digest check), the derivative's equal to run
110's (07342a9d... and ca96044f...), and its synthesized netlist equal to
the 1.0625 GHz grade's. ``chiusi_ldpc`` gave SIGNOFF PASS, 29 checks with
the lock, and every project check passed. The sign-off processes of the
other two were killed by the out-of-memory killer at 10:15 and 10:20, with
the release runs beside them, so ``make signoff-grade`` ran again for each
in the same clone, on the same built layouts: SIGNOFF PASS, 29 checks
with the lock, for each, and every project check passed (44 min 30 s and
40 min 1 s, the last release run beside them). The first ``make signoff``
took 58 min 16 s, and its sign-off processes held about 8.6 GB each.
Every project check passed on all three designs in it too: layout check,
``make test``, x-check, clock spread, scan simulation, register-file
wires, final targets and the checks' own tests.

CI (run 116)
------------

``bash scripts/ci.sh`` in a clean clone of 3386eb0 with an empty HOME and
the lock beside it: 16 passed, 0 failed, in 891 s (14 min 51 s). It was not
idle: the 1.0625 GHz grade's release run and the derivative's drop study
(run 112's other shifts) ran beside it. Its steps are release 2.2's; the
commits after 3386eb0 change documents only.
