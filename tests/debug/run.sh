#!/usr/bin/env bash
# Debug run of one vector file: build, simulate, compare the trace with the model
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/ctrl}
case_name=${1:-workload}
shift || true
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"
if [ ! -x "$build/obj/Vctrl_debug_tb" ] || [ -n "${REBUILD:-}" ]; then
  verilator --binary --timing -j 4 --Mdir "$build/obj" --top-module ctrl_debug_tb \
    --timescale 1ns/1ps -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-fatal --assert \
    "$root/rtl/ldpc_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v ldpc_pkg.sv) "$root"/rtl/models/*.sv \
    "$cells" "$root/tests/debug/ctrl_debug_tb.sv" > "$build/build.log" 2>&1 || {
      tail -40 "$build/build.log" >&2
      exit 1
    }
fi

cases=$root/tests/cases
"$build/obj/Vctrl_debug_tb" +in="$cases/$case_name.in.hex" +out="$cases/$case_name.out.hex" \
  +trace="$build/$case_name.trace" "$@" | tee "$build/$case_name.log"
cd "$root"
python3 -m tests.debug.model_trace "$cases/$case_name.in.hex" "$build/$case_name.trace"
