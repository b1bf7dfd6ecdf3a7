#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run each entry of tb/bench_runs.json, or the runs given
set -euo pipefail
cd "$(dirname "$0")/.."

# the depth-4 rerun points these at its own copy
RTL_DIR=${RTL_DIR:-rtl}
BENCH_DIR=${BENCH_DIR:-build/tb/bench}
JOBS=${JOBS:-4}
PERIOD_NS=${PERIOD_NS:-0.6667}
mkdir -p "$BENCH_DIR/runs"

# design files in dependency order, then the SRAM models with their seed package
if [ -f flow/lib/rtl_files.py ]; then
  RTL_FILES=$(python3 flow/lib/rtl_files.py sgdma_top "$RTL_DIR")
else
  RTL_FILES="$RTL_DIR/sgdma_pkg.sv $(ls "$RTL_DIR"/*.sv | grep -v '/sgdma_pkg.sv$')"
fi
MODEL_FILES="tb/models/sgdma_sram_seed_pkg.sv $(ls tb/models/*.sv | grep -v '/sgdma_sram_seed_pkg.sv$')"
BENCH_FILES="tb/sgdma_tb_pkg.sv tb/sgdma_tb_memory.sv tb/sgdma_tb_apb.sv tb/sgdma_tb_tap.sv tb/sgdma_tb.sv"

# The root clock gate is a kit cell, so the RTL run needs a model of it.
cat > "$BENCH_DIR/kit_cells.sv" <<'EOF'
module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
EOF

# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY --x-initial unique --x-assign unique \
  --top-module sgdma_tb -o bench --Mdir "$BENCH_DIR/obj" -j "$JOBS" \
  --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  $MODEL_FILES $RTL_FILES "$BENCH_DIR/kit_cells.sv" $BENCH_FILES > "$BENCH_DIR/build.log" 2>&1 || {
  grep -m 5 '%Error' "$BENCH_DIR/build.log" || tail -20 "$BENCH_DIR/build.log"
  echo "bench build failed; see $BENCH_DIR/build.log"
  exit 1
}

if [ $# -gt 0 ]; then
  RUNS=$(printf '%s\n' "$@")
else
  RUNS=$(python3 -c 'import json; [print(run["plusargs"]) for run in json.load(open("tb/bench_runs.json"))]')
fi

# One log per run, named as the sign-off tool names runs
run_one() {
  local args=$1 name log
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9.,=+-]/_/g')
  log="$BENCH_DIR/runs/$name.log"
  # shellcheck disable=SC2086
  timeout 600 "$BENCH_DIR/obj/bench" +verilator+seed+1 $args "+period_ns=$PERIOD_NS" > "$log" 2>&1 || true
  local cpu verdict
  cpu=$(grep -o 'cpu [0-9.]* s' "$log" | awk '{print $2}' | tail -1)
  if grep -q 'BENCH FAIL' "$log" || ! grep -v '^- \|^FIGURE \|^SIGNOFF \|^$' "$log" | tail -1 | grep -qx 'BENCH PASS'; then
    verdict=FAIL
  else
    verdict=PASS
  fi
  printf '%-4s %7s s  %s\n' "$verdict" "${cpu:-?}" "$args"
}
export -f run_one
export BENCH_DIR PERIOD_NS

echo "$RUNS" | xargs -P "$JOBS" -I{} bash -c 'run_one "$@"' _ {} | tee "$BENCH_DIR/summary.txt"
! grep -q '^FAIL' "$BENCH_DIR/summary.txt"
