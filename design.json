{
  "top": "chiusi_ldpc",
  "files": [
    "rtl/ldpc_pkg.sv",
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_reset_sync.sv",
    "rtl/ldpc_sram_128x64.sv",
    "rtl/ldpc_sram_64x64.sv",
    "rtl/ldpc_shifter.sv",
    "rtl/ldpc_post_rf.sv",
    "rtl/ldpc_post_store.sv",
    "rtl/ldpc_msg_store.sv",
    "rtl/ldpc_cnu.sv",
    "rtl/ldpc_unpack.sv",
    "rtl/ldpc_output.sv",
    "rtl/ldpc_window_ctrl.sv",
    "rtl/chiusi_ldpc.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941176, "target_ns": 0.941176}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "chiusi_ldpc_tb",
    "files": ["tb/chiusi_ldpc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 9,
    "plusargs": [
      "+case=workload +figure",
      "+case=workload +out_ready=long +seed=2 +hold=0",
      "+case=stalls +out_ready=random +seed=3",
      "+case=caps +in_gaps=random +seed=4",
      "+case=ends +out_ready=random +in_gaps=random +seed=5",
      "+case=turnarounds +in_gaps=starve +seed=6",
      "+case=config +scramble +in_gaps=random +out_ready=random +seed=7",
      "+case=framing +scramble +in_gaps=random +out_ready=random +seed=8",
      "+case=status +out_ready=last +seed=9",
      "+case=reset +reset=mid +out_ready=random +seed=10",
      "+case=reset +reset=mid +in_gaps=random +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+case=stalls +out_ready=long +in_gaps=starve +scramble +seed=12 +hold=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ldpc_decoder.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/chiusi_ldpc.sdc"]},
  "goal": {"figure": "bench_cycles_per_position", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
