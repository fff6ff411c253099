Run 24: release 1.0, make signoff from a clean checkout
=======================================================

Commit 4dfb5d6 was cloned into a new folder with an empty build folder and
an empty home folder, and ``make signoff THREADS=4`` ran once. It built
every stage from synthesis through the ECO, the GDS and the views, ran the
sign-off command and then every project check, and exited 0. It took
30 min 42 s of wall time. The largest process (the sign-off command) peaked
at 9.1 GB, and the machine's used memory at 19.7 GB. The routed DEF is the
same, line for line, as run 17's.

The sign-off command ended::

    PASS  slack        42 of 42 items passed, 285 s
    PASS  clocks       10 of 10 items passed, 950 s
    PASS  power        3 of 3 items passed, 1140 s
    PASS  ir           2 of 2 items passed, 1293 s
    PASS  gatesim      24 of 24 items passed, 1328 s
    PASS  drc          3 of 3 items passed, 1391 s
    PASS  mutants      2 of 2 items passed, 1461 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS chiusi_ldpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

In a clean checkout the locked limits have no copy beside it to be compared
with, so the lock check had nothing to judge there. It passes in the
working checkout (``signoff lock``). The sign-off command's release run,
``signoff run signoff/chiusi_ldpc.toml --release``, ran on the same layout
in the working checkout at commit 91b7f49, whose design files are
4dfb5d6's, in 25 min 12 s (run 26)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS chiusi_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks, in the order that ``make signoff`` runs them:

========================  ===================================================
check                     result
========================  ===================================================
``make check``            22 passed, 0 failed (floorplan, global and placed
                          DEF)
``make test``             12 passed, 0 failed (each check on a spoilt DEF)
``xcheck``                XCHECK PASS
``scan-sim``              32 of 32 chains shift correctly, 0 faults
``rf-wires``              0 of 1,792 entry flip-flops over 60 um, longest
                          54.88 um
``final-targets``         8 passed on the final DEF (outline, utilization,
                          SLVT, macros, keep-outs, pins, layers, chains)
``own-checks-test``       each own check caught its spoilt input
========================  ===================================================

=================================  =================================
figure                             run 24
=================================  =================================
setup, func, SS                    +65.1 ps
hold, func, SS / FF                +31.6 ps / +9.3 ps
setup, shift, SS                   +7.55 ns
hold, shift, FF                    +9.3 ps
recovery of ``rst_n``, SS          +212 ps
clock skew / mean latency, SS      58.6 / 309 ps
port skew, SS (limit 47.1 ps)      34.9 ps
clock-pin slew at TT               28.4 ps
power (SRAMs, leakage)             48.3 mW (29.8, 1.4)
static drop, VDD / VSS             1.84% / 1.48%
router and deck markers            0, 0
placed cells, cell area            46,397, 7,942 um2
SLVT share                         10.7%
routed signal wire                 424,136 um
bench workload                     31.89 cycles a position
line, branch coverage              99.5%, 99.4%
mutants killed (all, control)      93.3%, 95.0%
=================================  =================================

Power, drop and every figure on an SRAM path rest on the SRAMs'
typical-only views and are estimates. The drop holds for the bump map that
the integration notes require of the chip (runs 20 to 23 give its
dependence on the bumps' places). What was not run in ``make signoff``:
the views' read-back (run 25, ``make views-check``) and the pictures (``make
pictures``), which ran afterwards on the same build folder.
