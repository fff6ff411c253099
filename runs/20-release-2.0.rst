Runs 52 to 62: release 2.0
==========================

Run 52 built the whole flow at commit 6d6b203, with the power RTL, synthesis
with up to 32 bits behind each inferred clock gate, the clock tree of record
17 and the ECO stage of record *Extraction and sizing in the ECO stage*. Its own checks missed two of the
specification's targets::

    FAIL clock_spread: register clock pins at SS spread 55.9 ps late and 47.2 ps early (at most 40)
    FAIL rf_wires: 1792 entry flip-flops, 1 over 60 um, 0 reaching no capture flip-flop, 0 route faults; longest 60.85 um from u_post_rf.g_entry[3].value[6]$_DFF_P_ to u_post_rf.g_read[3].captured[90]$_DFF_P_

The tree builder reported its tree balanced to 25.2 ps, but timed with the
5% derates the tree stage's DEF already spread 58.3 ps on placement
estimates. A build with at most 16 bits behind a gate gave 50.9 ps with
1,133 tree buffers on 7 to 8 levels. Run 53 tightened the placement's bound
on the register file's entry-to-capture paths from 370 to 350 ps, and the
same path came out at 70.88 um, so the bound stayed at 370 ps. Run 54, a
whole sign-off of run 52's layout with ``--record``, ended SIGNOFF PASS with
46.41 mW, and both misses were listed in ``tb/pending``.

Runs 55 to 57 were the clean-checkout ``make signoff`` of commit 4626137,
the release run and the read-back of its views. They were stopped when the
views showed that 95 of the abstract's pins had moved from 1.1's, which the
specification forbids. The floorplan placed the south and west pins where
their cells were, and the cells had moved with the new netlist. Only the 93
notch pins were placed by rule.

The floorplan now places the south and west pins from a table written from
1.1's final DEF (``flow/edge_pins.tsv``, by ``scripts/edge_pins.py``), in
database units, and ``make views-check`` compares the abstract's outline
and all 191 pins with 1.1's by digest (``scripts/lef_pins.py``). The check
failed on run 52's abstract::

    FAIL lef_pins: outline and 191 pins of build/views/chiusi_ldpc.lef give 82995ce529faa814eef1702e23de1fe64ff1b0b80ad386640b77cc159adb6e3d, not 2ac95684947ce52b771091dd457a0625cea2cea31f4707346ecf59a6fb8ecb76

With 1.1's pins the cells near the south and west edges sit as in 1.1, and
run 58's layout met both targets that run 52 missed::

    PASS rf_wires: 1792 entry flip-flops, 0 over 60 um, 0 reaching no capture flip-flop, 0 route faults; longest 55.78 um from u_post_rf.g_entry[6].value[74]$_DFF_P_ to u_post_rf.g_read[2].captured[46]$_DFF_P_
    PASS clock_spread: register clock pins at SS spread 39.4 ps late and 37.7 ps early (at most 40)

Record and release
------------------

Run 59 is the whole sign-off of run 58's layout with ``--record``, which
wrote ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed, 233 s
    PASS  clocks       10 of 10 items passed, 694 s
    PASS  power        3 of 3 items passed, 1115 s
    PASS  ir           2 of 2 items passed, 1215 s
    PASS  mutants      2 of 2 items passed, 1217 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chiusi_ldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 60 is ``make signoff THREADS=4`` from a clean checkout of commit
66b98bf::

    PASS  power        3 of 3 items passed, 853 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS chiusi_ldpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It took 41 min 37 s and 9.0 GB in its largest process, and every project
check passed after it (make check 25 passed, make test 19 passed with the
power and clock-spread tests, xcheck, clock spread 39.4 ps, scan simulation
32 of 32 chains, rf-wires 55.78 um, final targets 9 passed and the own-check
tests 12 passed), so make exited 0. Its final DEF and netlist have the same
SHA-256 as run 58's.

Run 61 is the sign-off command's ``--release`` run on run 58's layout in the
working checkout, and run 62 builds the views and reads them back against
run 59's report (``make views-check``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS chiusi_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS lef_pins: outline and 191 pins of build/views/chiusi_ldpc.lef equal the recorded ones
    PASS ports func SS against sign-off: 18 groups, worst difference 0.4 ps setup, 0.3 ps hold (tolerance 2 ps, no slack below 0)
    PASS ports func FF against sign-off: 18 groups, worst difference 0.7 ps setup, 0.8 ps hold (tolerance 2 ps, no slack below 0)

The read-back ends with the four misses that 1.1's had, so make
views-check exits 2: the notch placement, ``rst_n`` and ``in_valid``'s hold
in the models, and mode ``shift`` in OpenSTA (12 of 188 ports timed). The
LEF equals 1.1's byte for byte. The pending row for the drop at any bump
shift was written after runs 60 and 61. It has a key of the project's own
and names no sign-off item.

============================  ==================  ==================
figure                        run 45 (1.2's RTL)  run 59 (2.0)
============================  ==================  ==================
power, steady state           49.69 mW            46.16 mW
energy a position             1,491.3 pJ          1,385.5 pJ
setup, func, SS               +44.0 ps            +11.3 ps
hold, SS / FF                 +31.3 / +10.0 ps    +30.9 / +11.7 ps
port skew, SS                 20.0 ps             20.0 ps
register clock spread, SS     43.4 ps             39.4 ps
register-file wire            --                  55.78 um
static drop, VDD / VSS        1.89 / -- %         1.76 / 1.40 %
clock gates                   930                 462
placed cells                  45,656              46,495
============================  ==================  ==================

What was not run
----------------

Mode ``shift`` and TT are not compared with sign-off in the read-back. The
drop at the bump map's worst shifts was run on release 1.1's layout only
(record *Static drop at the worst shifts of the bump map*).
