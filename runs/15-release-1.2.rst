Runs 39 to 44: release 1.2
==========================

Run 39 is the change's whole sign-off with ``--record`` in the working
checkout at commit ab8a4fa, on the layout that ``make eco1`` gave (the same
DEF as run 37's second try). It ended SIGNOFF PASS with 29 checks passed,
the lock and frozen checks among them, and wrote the change's 14 rows into
``runs/signoff.csv``. Its frozen check and goals::

    PASS  frozen       10 of 10 items passed, 349 s
    PASS  goals        7 of 7 items passed, 0 s

with 0 cells added, removed, moved or resized and 13 nets rerouted. Run 40
was a sign-off of the base started by mistake (``make -n signoff`` runs the
recipe, since its lines call make) and stopped after gate-level simulation.

Commit e6b232f was cloned into a new folder with an empty build folder and
an empty home folder, and ``make signoff THREADS=4`` ran once (run 41). It
rebuilt release 1.1's base from synthesis to the GDS, checked its digests
against run 34's, made the patched copy, synthesized it, ran the change's
stage, built both sets of views, ran the sign-off command on each
configuration and then every project check on each layout, and exited 0. It
took 1 h 24 min 38 s of wall time, with runs 42 and 43 going on beside it
for the first hour, and its largest process peaked at 9.2 GB::

    base build/flow/final.def sha256 3b676454...aa0e5f: equal to run 34's
    base build/flow/final.v sha256 76513870...cae515: equal to run 34's
    SIGNOFF PASS chiusi_ldpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiusi_ldpc_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The change's DEF, netlist and synthesized netlist are the same, byte for
byte, as the working checkout's of runs 37 and 39, and so is the abstract.
The two GDS files differ only in the 1,740 bytes of their structures' dates.

The project's own checks, in the order that ``make signoff`` runs them:

========================  =====================  ==============================
check                     base                   change
========================  =====================  ==============================
``make check``            25 passed, 0 failed    (the base's placement, as the
                                                 change places nothing)
``make test``             19 passed, 0 failed,   --
                          and the shape count's
                          own test
``xcheck``                XCHECK PASS            XCHECK PASS, patched RTL
``scan-sim``              32 of 32 chains        32 of 32, chain 28 with 321
                                                 flip-flops
``rf-wires``              longest 55.81 um       longest 55.81 um
``final-targets``         9 passed               9 passed, 6 spares used,
                                                 chains of 319 to 321
``own-checks-test``       12 passed, 0 failed    12 passed, 0 failed
``eq-eco1``               --                     EQUIVALENT
``eco_diff``              --                     PASS, 13 of 13 nets touched
========================  =====================  ==============================

Runs 42 and 43 are the sign-off command's ``--release`` runs of the two
configurations, in the working checkout at commit e6b232f, on the same
layouts (the base's DEF and netlist have run 34's digests, and the change's
equal run 41's). Each took about 58 minutes beside run 41::

    SIGNOFF PASS chiusi_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chiusi_ldpc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 44 is ``make eco1-views-check`` against run 43's report. The change's
LEF equals the base's byte for byte, its own paths pass at SS and FF, and
its port slacks agree with sign-off's within 1.4 ps at setup and 1.6 ps at
hold at SS and 0.1 ps at FF. The read-back ends with the four misses that
release 1.1's views had (run 36): the notch placement, ``rst_n`` and
``in_valid`` in the timing models, and mode ``shift`` in OpenSTA. It first
failed its sign-off comparison, because the change's report lists two final
DEFs, its own and the base's frozen start, and the comparison now reads the
one that the configuration names.

=================================  =================  ====================
figure                             run 34 (1.1)       run 41 (1.2 change)
=================================  =================  ====================
setup, func, SS                    +44.1 ps           +44.1 ps
hold, func, SS / FF                +30.5 / +9.5 ps    +30.5 / +9.5 ps
setup, shift, SS                   +7.53 ns           +7.53 ns
port skew, SS (limit 47.1 ps)      38.2 ps            38.2 ps
clock pin slew, TT (limit 60 ps)   30.3 ps            30.3 ps
power                              48.37 mW           48.37 mW
drop, VDD / VSS                    1.84 / 1.48%       1.84 / 1.48%
wire length                        430,392 um         430,451 um
registers                          10,241             10,242
scan flip-flops                    10,239             10,240
mutants caught, all / control      93.3 / 95.0%       93.3 / 95.0%
line / branch coverage             99.5 / 99.4%       99.5 / 99.4%
=================================  =================  ====================

Not run: the base's own-check tests are the ones that ``make signoff`` runs
on the change too, and ``make check`` reads the floorplan and placement,
which are the base's. The change's mutants and coverage run in sign-off
only, not in CI. In the change's own-checks-test the spare flop that the
test wires in takes the first free spare, ``spare_00_sdfh_0``, but its line
in the report still reads "frame flag flop", the role that the used list
gives to the change's own flop.
