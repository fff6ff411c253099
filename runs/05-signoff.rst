Run 05: whole sign-off on the routed layout
===========================================

Sign-off ran twice on the routed, filled and streamed layout, each time as
``signoff run signoff/chiusi_ldpc.toml -j 8`` on ``final.def``,
``final.gds`` and the synthesized netlist. The first run (run 03 in the
table) took 25 minutes and 9.3 GB. Apart from rows of the pending list
under which nothing failed any more, its only misses were the static drop
(VDD 4.80%, VSS 7.93%) and the run record, and the power grid was then
reworked (run 04's record). The second run (run 07) took 25 minutes and
9.1 GB and ended open, with the drop and the run record on the pending
list::

    PASS  lvs          7 of 7 items passed, 237 s
    PASS  slack        42 of 42 items passed, 275 s
    PASS  routing      6 of 6 items passed, 1061 s
    PASS  clocks       10 of 10 items passed, 1108 s
    OPEN  ir           0 of 2 items passed, 1176 s
            fail drop/VDD: 2.7129 % (at most 2), 17.1 mV at u_post_store.g_macro[0].u_sram.u_macro (6.34, 115.68)
            fail drop/VSS: 2.0529 % (at most 2), 12.9 mV at u_msg_store.g_macro[1].u_sram.u_macro (105.892, 51.024)
    PASS  gatesim      24 of 24 items passed, 1310 s
    PASS  drc          3 of 3 items passed, 1376 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN chiusi_ldpc (not signed off): 27 passed; open: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ================  ================
figure                             run 03            run 07
=================================  ================  ================
setup slack, func, SS              +32.0 ps          +38.9 ps
hold slack, func, FF               +8.0 ps           +9.8 ps
hold slack, func, SS               +29.3 ps          +32.0 ps
setup slack, shift, SS             +7.62 ns          +7.57 ns
clock skew / latency               30.0 / 321 ps     35.3 / 328 ps
clock-pin slew at TT (registers)   31.7 ps           33.4 ps
port skew                          21.1 ps           27.0 ps
power (SRAMs, leakage)             62.5 (44.2, 1.3)  62.4 (44.3, 1.3)
static drop, VDD / VSS             4.80% / 7.93%     2.71% / 2.05%
router markers, deck markers       0, 0              0, 0
cell area, placed cells            7,809, 45,537     7,789, 45,202
=================================  ================  ================

Power is in mW. Every figure on an SRAM path, and the power and drop, rest
on the SRAMs' typical-only views and are estimates. The clocks check judges
register clock pins only; the flow's own report puts the worst clock-gate
pin at 61.1 ps at SS, and every SRAM clock pin under 60 ps there. The drop
stays open: the SRAMs take 44 mW of the 62 mW, and their grid does not
bring about 11 mA each down from M9 within 2%. The run record can only be
written once a whole run passes.

The project's own checks ran one by one on the same layout. The scan shift
simulation passed (32 of 32 chains), as did the layout targets on the final
DEF, the four-state check and the checks' own tests. The register file's
wire-length check failed::

    FAIL rf_wires: 1792 entry flip-flops, 4 over 60 um, 0 reaching no capture flip-flop, 0 route faults;
         longest 80.93 um from u_post_rf.g_entry[15].value[54]$_DFF_P_ to u_post_rf.g_read[3].captured[33]$_DFF_P_

It counts each net's whole route, branches included. Along the driver-to-sink
way the longest path is 51.6 um. It stands on the pending list.

``make signoff`` as a whole, from a clean checkout in one call, was not run:
each of its stages and checks ran, but separately.
