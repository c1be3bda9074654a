#!/usr/bin/env bash
# ============================================================================
# run_ctrl.sh  --  build and run the control unit testbenches
# ============================================================================
# Usage: run_ctrl.sh [sched|host|fe|spi] [plusargs...]; with no bench name
# every bench runs with its standard set of runs.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-build/unit/ctrl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cd "$root"

declare -A sources
sources[sched]="rtl/sched_chan.sv rtl/sched.sv"
sources[host]="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v rtl/clock_gate.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/host_tx.sv"
sources[fe]="rtl/sync_bit.sv rtl/reset_sync.sv rtl/fe_fifo.sv rtl/fe_rx.sv"
sources[spi]="rtl/sync_bit.sv rtl/reset_sync.sv rtl/spi_target.sv rtl/spi_regs.sv"

declare -A runs
runs[sched]="+test=frames,+depth=0 +test=frames,+depth=1,+seed=2 +test=errors,+depth=0 +test=errors,+depth=1,+seed=3 +test=fe_reset,+depth=0 +test=phr_length +test=max_length,+depth=0 +test=max_length,+depth=1,+seed=4 +test=ch_state,+depth=0 +test=ch_state,+depth=1,+seed=5"
runs[host]="+test=traffic +test=backpressure +test=flush +test=reset"
runs[fe]="+test=traffic +test=fe_reset +test=overflow +test=reset"
runs[spi]="+test=registers"

build_bench() {
  local bench=$1
  mkdir -p "$build/$bench"
  if [ "$bench" = sched ]; then
    python3 model/gen_sched_vectors.py > "$build/$bench/vectors.log"
  fi
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 4 +define+FUNCTIONAL \
    --top-module "ctrl_${bench}_tb" --Mdir "$build/$bench" -o "ctrl_${bench}_tb" \
    rtl/bbrx_pkg.sv ${sources[$bench]} "tb/unit/ctrl_${bench}_tb.sv" \
    > "$build/$bench/build.log" 2>&1 || { tail -40 "$build/$bench/build.log"; exit 1; }
}

run_bench() {
  local bench=$1
  shift
  local log="$build/$bench/run.log"
  "$build/$bench/ctrl_${bench}_tb" "$@" > "$log" 2> "$log.err" || true
  # the simulator's own summary lines start with "- "
  if grep -v "^- " "$log" | tail -1 | grep -q "^BENCH PASS"; then
    echo "PASS $bench $*"
    return 0
  fi
  grep -m 5 "BENCH FAIL\|Error\|error" "$log" "$log.err" || tail -5 "$log"
  echo "FAIL $bench $*"
  return 1
}

benches=(sched host fe spi)
if [ $# -gt 0 ]; then
  benches=("$1")
  shift
fi

status=0
for bench in "${benches[@]}"; do
  build_bench "$bench"
  if [ ${#benches[@]} -eq 1 ] && [ $# -gt 0 ]; then
    run_bench "$bench" "$@" || status=1
  else
    for run in ${runs[$bench]}; do
      run_bench "$bench" ${run//,/ } || status=1
    done
  fi
done
exit $status
