#!/usr/bin/env bash
# Builds and runs the datapath unit testbenches in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_dp}
seed=${SEED:-1}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if [ ! -f "$cells" ]; then
  echo "run.sh: no ASAP7 sequential cell model at $cells" >&2
  exit 1
fi

# The kit's cell model brings specify blocks and its own timescale
flags=(--binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique
       -Wno-SPECIFYIGN -Wno-TIMESCALEMOD)

run_bench() {
  local bench=$1
  shift
  local dir=$build/$bench
  rm -rf "$dir"
  mkdir -p "$dir"
  verilator "${flags[@]}" --Mdir "$dir" --top-module "$bench" "$@" > "$dir/build.log" 2>&1 || {
    cat "$dir/build.log" >&2
    echo "run.sh: $bench did not build" >&2
    return 1
  }
  local result=0
  "$dir/V$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$dir/run.log" 2>&1 || result=$?
  cat "$dir/run.log"
  if [ "$result" -ne 0 ]; then
    echo "run.sh: $bench exited with $result" >&2
    return 1
  fi
  if ! grep -q "^$bench: [1-9][0-9]* passed, 0 failed$" "$dir/run.log"; then
    echo "run.sh: $bench printed no passing count" >&2
    return 1
  fi
}

# Four-state pass in Icarus, where unwritten state starts unknown and an
# unknown value at a checked output counts as a failure
run_four_state() {
  local bench=$1
  shift
  local dir=$build/four_state/$bench
  rm -rf "$dir"
  mkdir -p "$dir"
  iverilog -g2012 -o "$dir/$bench.vvp" -s "$bench" "$@" > "$dir/build.log" 2>&1 || {
    cat "$dir/build.log" >&2
    echo "run.sh: $bench did not build in Icarus" >&2
    return 1
  }
  local result=0
  vvp -n "$dir/$bench.vvp" > "$dir/run.log" 2>&1 || result=$?
  cat "$dir/run.log"
  if [ "$result" -ne 0 ]; then
    echo "run.sh: $bench exited with $result in Icarus" >&2
    return 1
  fi
  if ! grep -q "^$bench: [1-9][0-9]* passed, 0 failed$" "$dir/run.log"; then
    echo "run.sh: $bench printed no passing count in Icarus" >&2
    return 1
  fi
}

shifter=("$root/rtl/ldpc_pkg.sv" "$root/rtl/ldpc_shifter.sv" "$root/tests/unit/ldpc_shifter_tb.sv")
cnu=("$root/rtl/ldpc_pkg.sv" "$root/rtl/ldpc_clock_gate.sv" "$cells" "$root/rtl/ldpc_cnu.sv"
     "$root/tests/unit/ldpc_cnu_tb.sv")
post_rf=("$root/rtl/ldpc_pkg.sv" "$root/rtl/ldpc_clock_gate.sv" "$cells" "$root/rtl/ldpc_shifter.sv"
         "$root/rtl/ldpc_post_rf.sv" "$root/tests/unit/ldpc_post_rf_tb.sv")

status=0
run_bench ldpc_shifter_tb "${shifter[@]}" || status=1
run_bench ldpc_cnu_tb "${cnu[@]}" || status=1
run_bench ldpc_post_rf_tb "${post_rf[@]}" || status=1
run_four_state ldpc_shifter_tb "${shifter[@]}" || status=1
run_four_state ldpc_cnu_tb "${cnu[@]}" || status=1
run_four_state ldpc_post_rf_tb -Pldpc_post_rf_tb.CYCLES=2000 "${post_rf[@]}" || status=1
exit $status
