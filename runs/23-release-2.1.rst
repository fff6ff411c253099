Runs 63 to 72: release 2.1
===========================

Release 2.1 adds the 1.125 GHz grade, ``chiusi_ldpc_1125``, beside the
1.0625 GHz grade, ``chiusi_ldpc``, from one RTL, one set of constraints and
one flow. The grade's timing runs are in record *Timing of the 1.125 GHz
grade* and its power and drop in record *Power of the 1.125 GHz grade*; this
record gives the build rules' checks, the sign-off runs and the views.

The lock
--------

``signoff/chiusi_ldpc_1125.limits.toml`` was copied with ``rsync -rlc
--exclude pending`` and ``signoff lock`` passes (31 files). The grade's
configuration includes its limits and ``signoff/chiusi_ldpc.shared.toml``,
and names ``design_1125.json``, whose clock has a period of 0.888889 ns;
the design files differ in that and in the constraints file they name.
``signoff run --only lock,design,bench`` passed for the grade on the
working checkout and in CI.

One source, two grades (run 64)
-------------------------------

The functional constraints became ``constraints/func_body.sdc``, read by
each grade's own file with its period and budgets as numbers, and the flow
read ``flow/grade_GRADE.tcl`` after its settings. The second placement of
the edge pins and the unused ``pin_ver_layers`` setting were dropped. The
1.0625 GHz grade, rebuilt from all of this at four threads, wrote run 58's
final DEF and netlist byte for byte, and so did each later rebuild with the
grade's settings off::

    build/flow/final.def sha256 487294994e4ebde194abd305279071118243d70896c3cbc94299f364bff29fa2: equal to run 58's
    build/flow/final.v sha256 43f658b4214b962d0b56d67f9ed3f9d492cdfd3cdd674e0be7ecff50f635f4c5: equal to run 58's

So both tidy-ups were kept. ``make digest-check`` was run once on a copy of
the flow folder whose final DEF had one comment line added before its
components, and stopped the grade's GDS there::

    build/g1125/spoilt/flow/final.def sha256 d9f8b082...: differs from run 58's 48729499...
    digest-check: the 1.0625 GHz grade is not release 2.0's layout; it stops here

Sign-off of the grade (runs 65 and 67)
--------------------------------------

Run 65, the grade's first layout, passed 28 checks and failed only the run
record, which had no rows for the grade. Run 67, the whole sign-off of run
66's layout with ``--record``, wrote the grade's 15 rows into
``runs/signoff.csv``::

    figures: bench_cycles_per_position=31.89 synth_cells=38855 die_area_um2=27119 core_area_um2=25686 cell_area_um2=7816.6 wire_length_um=4.099e+05 power_mw=48.334 period_ns=0.88889 setup_slack_ns=0.03762
    SIGNOFF PASS chiusi_ldpc_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

On run 66's layout in the working checkout ``make check`` (32 chains of 300
to 321 as the stitch list gives), ``make clock-spread`` (30.6 ps), the
register-file wire check (41.56 um), the scan simulation (32 of 32 chains)
and final-targets passed; ``make test`` and ``make own-checks-test`` passed
on run 69's build, and run 70 ran every project check on run 66's layout.

Clean checkout (run 70)
-----------------------

``make signoff THREADS=4`` in a clean clone of commit 830e29a, with
``build`` a link to an empty folder, built both grades one after the other
and exited 0 in 2 h 3 min 24 s, with 9.0 GB in its largest process. The
release runs, the views' read-back and CI shared the machine for most of
it. For ``chiusi_ldpc`` the digest check printed::

    build/flow/final.def sha256 487294994e4ebde194abd305279071118243d70896c3cbc94299f364bff29fa2: equal to run 58's
    build/flow/final.v sha256 43f658b4214b962d0b56d67f9ed3f9d492cdfd3cdd674e0be7ecff50f635f4c5: equal to run 58's
    SIGNOFF PASS chiusi_ldpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and for ``chiusi_ldpc_1125``, whose final DEF and netlist equal run 66's
byte for byte (sha256 19ba1362... and 62b6b14b...)::

    figures: bench_cycles_per_position=31.89 ... power_mw=48.334 period_ns=0.88889 setup_slack_ns=0.037621 hold_slack_ns=0.010937
    SIGNOFF PASS chiusi_ldpc_1125: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The power and energy goals and the run record are among each grade's 28
checks; the lock check has no locked copy beside a clean clone. Every
project check passed on each grade: check, test (its spoilt inputs all
caught), xcheck, clock-spread (39.4 and 30.6 ps), scan-sim (32 of 32 chains), rf-wires (55.78 and 41.56 um),
final-targets and own-checks-test (12 of 12).

Release runs (run 71)
---------------------

The sign-off command's ``--release`` runs in the working checkout, at four
cores each and side by side, on the same layouts as run 70 (the 1.0625 GHz
grade's final DEF and netlist with run 58's digests, the 1.125 GHz grade's
equal to run 66's)::

    SIGNOFF PASS chiusi_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiusi_ldpc_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed in both, with the pending drop row on the locked
list; the run record passed 17 of 17 items for the 1.125 GHz grade.

Views (run 72)
--------------

``make views-check`` built and read back each grade's views in the working
checkout, against a sign-off report of the same layout: run 59's for the
1.0625 GHz grade (``VIEWS_SIGNOFF=build/signoff/r59_record``) and run 67's
for the 1.125 GHz grade. Both LEFs are the same file byte for byte (sha256
b1fa47b3...), equal to release 2.0's, and ``scripts/lef_pins.py`` finds
their outline and 191 pins equal to 1.1's::

    PASS lef_pins: outline and 191 pins of build/chiusi_ldpc_1125/views/chiusi_ldpc.lef equal the recorded ones
    PASS ports func SS against sign-off: 18 groups, worst difference 1.2 ps setup, 1.3 ps hold (tolerance 2 ps, no slack below 0)
    PASS ports func FF against sign-off: 18 groups, worst difference 0.6 ps setup, 0.6 ps hold (tolerance 2 ps, no slack below 0)

The 1.0625 GHz grade's ports agree within 0.4 and 0.3 ps at SS and 0.7 and
0.8 ps at FF. Each read-back ends with the four listed misses of 1.1 and
2.0: no buffer stays in the notch after legalizing, the models' ``rst_n``
setup (its one-period bound, +277.5 ps at SS in the 1.125 GHz grade) and
``in_valid`` hold (8.5 ps below OpenSTA's flat figure), and OpenSTA timing
11 of the 188 ports in mode ``shift`` (12 in the other grade).

CI
--

``bash scripts/ci.sh`` on a clean clone of commit 830e29a with an empty
``HOME``, while the clean-checkout run and both release runs shared the
machine: 9 passed, 0 failed, in 1,889 s (signoff 359 s, the grade's lock,
design and bench 42 s, flow 58 s, equivalence 65 s, early 376 s, targets
65 s, check-tests 448 s, the grade's flow 100 s and its early sign-off
376 s). The same steps took 914 s for release 2.0 on an idle machine.
