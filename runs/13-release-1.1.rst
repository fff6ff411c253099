Runs 34 to 36: release 1.1
==========================

Commit f7567e5 was cloned into a new folder with an empty build folder and
an empty home folder, and ``make signoff THREADS=4`` ran once (run 34). It
built every stage from synthesis through the ECO, the GDS and the views,
ran the sign-off command and then every project check, and exited 0. It
took 40 min 55 s of wall time, with the sign-off command's release run
(run 35) going on beside it for 22 of those minutes, and its largest
process peaked at 9.2 GB. The routed DEF and the final netlist are the same,
byte for byte, as run 30's, which was built at 8 threads in the working
checkout.

The sign-off command ended::

    PASS  slack        42 of 42 items passed, 256 s
    PASS  power        3 of 3 items passed, 903 s
    PASS  clocks       10 of 10 items passed, 1250 s
    PASS  ir           2 of 2 items passed, 1378 s
    PASS  gatesim      24 of 24 items passed, 1763 s
    PASS  drc          3 of 3 items passed, 1768 s
    PASS  mutants      2 of 2 items passed, 1893 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS chiusi_ldpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

In a clean checkout the locked limits have no copy beside it, so the lock
check had nothing to judge there. Run 35, ``signoff run
signoff/chiusi_ldpc.toml --release``, ran in the working checkout at commit
f7567e5 on run 34's final DEF, GDS and netlist, copied in, in 22 min 38 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS chiusi_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks, in the order that ``make signoff`` runs them:

========================  ===================================================
check                     result
========================  ===================================================
``make check``            25 passed, 0 failed (floorplan, global and placed
                          DEF, the spares check at each)
``make test``             14 passed, 0 failed (each check on a spoilt DEF,
                          a removed and an unfixed spare among them)
``xcheck``                XCHECK PASS
``scan-sim``              32 of 32 chains shift correctly, 0 faults
``rf-wires``              0 of 1,792 entry flip-flops over 60 um, longest
                          55.81 um
``final-targets``         9 passed on the final DEF, the spares check among
                          them (64 groups, 768 cells, 1.6% of 47,118)
``own-checks-test``       9 passed, 0 failed
========================  ===================================================

=================================  =================  =================
figure                             run 24 (1.0)       run 34 (1.1)
=================================  =================  =================
setup, func, SS                    +65.1 ps           +44.1 ps
hold, func, SS / FF                +31.6 / +9.3 ps    +30.5 / +9.5 ps
setup, shift, SS                   +7.55 ns           +7.53 ns
port skew, SS (limit 47.1 ps)      34.9 ps            38.2 ps
clock pin slew, TT (limit 60 ps)   28.4 ps            30.3 ps
power, sustained workload          48.3 mW            48.37 mW
drop, VDD / VSS                    1.84% / 1.48%      1.84% / 1.48%
placed cells                       46,397             47,118 (768 spare)
SLVT share                         10.7%              8.3%
register-file wire                 54.88 um           55.81 um
wire length                        424,136 um         430,392 um
=================================  =================  =================

Run 36 read run 34's views back in the clean checkout with ``make
views-check``, against run 34's own sign-off report. The views' port slacks agreed with
sign-off's by port group::

    PASS ports func SS against sign-off: 18 groups, worst difference 1.4 ps setup, 1.6 ps hold (tolerance 2 ps, no slack below 0)
    PASS ports func FF against sign-off: 18 groups, worst difference 0.1 ps setup, 0.0 ps hold (tolerance 2 ps, no slack below 0)
    views check: 4 failed

The four failures are the listed misses of run 25 and record *Runs 31 and 32: port constraints and wires of the views*: no buffer
stays in the notch when a placer takes the block as its bounding box, the
models read ``rst_n`` 317.3 ps and ``in_valid`` 10.1 ps more setup slack
and ``in_valid`` 8.5 ps less hold slack than the flat block at SS, and sta
times 9 of 188 ports in shift.

``layout.png`` is run 34's ``build/flow/pictures/final_routes.png`` from
``make pictures`` in the same checkout, scaled to 800 pixels wide.
