{
  "top": "chiusi_ldpc",
  "files": [
    "build/eco1/src/rtl/ldpc_pkg.sv",
    "build/eco1/src/rtl/ldpc_clock_gate.sv",
    "build/eco1/src/rtl/ldpc_reset_sync.sv",
    "build/eco1/src/rtl/ldpc_sram_128x64.sv",
    "build/eco1/src/rtl/ldpc_sram_64x64.sv",
    "build/eco1/src/rtl/ldpc_shifter.sv",
    "build/eco1/src/rtl/ldpc_post_rf.sv",
    "build/eco1/src/rtl/ldpc_post_store.sv",
    "build/eco1/src/rtl/ldpc_msg_store.sv",
    "build/eco1/src/rtl/ldpc_cnu.sv",
    "build/eco1/src/rtl/ldpc_unpack.sv",
    "build/eco1/src/rtl/ldpc_output.sv",
    "build/eco1/src/rtl/ldpc_window_ctrl.sv",
    "build/eco1/src/rtl/chiusi_ldpc.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941176, "target_ns": 0.941176}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "chiusi_ldpc_tb",
    "files": ["build/eco1/src/tb/chiusi_ldpc_tb.sv"],
    "inc": [],
    "data": ["build/eco1/src/tests/cases"],
    "seconds": 9,
    "plusargs": {
      "case=workload,figure": "+case=workload +figure +dir=build/eco1/src/tests/cases",
      "case=workload,out_ready=long,seed=2,hold=0": "+case=workload +out_ready=long +seed=2 +hold=0 +dir=build/eco1/src/tests/cases",
      "case=stalls,out_ready=random,seed=3": "+case=stalls +out_ready=random +seed=3 +dir=build/eco1/src/tests/cases",
      "case=caps,in_gaps=random,seed=4": "+case=caps +in_gaps=random +seed=4 +dir=build/eco1/src/tests/cases",
      "case=ends,out_ready=random,in_gaps=random,seed=5": "+case=ends +out_ready=random +in_gaps=random +seed=5 +dir=build/eco1/src/tests/cases",
      "case=turnarounds,in_gaps=starve,seed=6": "+case=turnarounds +in_gaps=starve +seed=6 +dir=build/eco1/src/tests/cases",
      "case=config,scramble,in_gaps=random,out_ready=random,seed=7": "+case=config +scramble +in_gaps=random +out_ready=random +seed=7 +dir=build/eco1/src/tests/cases",
      "case=framing,scramble,in_gaps=random,out_ready=random,seed=8": "+case=framing +scramble +in_gaps=random +out_ready=random +seed=8 +dir=build/eco1/src/tests/cases",
      "case=status,out_ready=last,seed=9": "+case=status +out_ready=last +seed=9 +dir=build/eco1/src/tests/cases",
      "case=reset,reset=mid,out_ready=random,seed=10": "+case=reset +reset=mid +out_ready=random +seed=10 +dir=build/eco1/src/tests/cases",
      "case=reset,reset=mid,in_gaps=random,seed=11,verilator+rand+reset+2,verilator+seed+11": "+case=reset +reset=mid +in_gaps=random +seed=11 +verilator+rand+reset+2 +verilator+seed+11 +dir=build/eco1/src/tests/cases",
      "case=stalls,out_ready=long,in_gaps=starve,scramble,seed=12,hold=1": "+case=stalls +out_ready=long +in_gaps=starve +scramble +seed=12 +hold=1 +dir=build/eco1/src/tests/cases"
    }
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/ldpc_decoder.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_position", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
