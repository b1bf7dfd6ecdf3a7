#!/bin/sh
# Stray write credits at the tile's memory port
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/stray_credit
export TMPDIR=/tmp

seeds=${SEEDS:-"1 2"}
seconds=${SECONDS_LIMIT:-600}
bench=tb/eco/stray_credit_tb.sv
rtl_gate=dut.u_clock_gate.gated_clk
netlist_gate='dut.\u_clock_gate.u_cell .GCLK'
passed=0
failed=0

usage() {
  echo "usage: $0 rtl DIR pass|fail" >&2
  echo "       $0 ports DIR pass|fail" >&2
  echo "       $0 netlist NETLIST pass|fail" >&2
  echo "       $0 mutants DIR" >&2
  exit 2
}

[ $# -ge 2 ] || usage
command=$1
target=$(cd "$(dirname "$2")" 2>/dev/null && pwd)/$(basename "$2")

cd "$root" || exit 1
mkdir -p "$out"

# The root clock gate is a kit cell, so the RTL runs need a model of it.
cat > "$out/kit_cells.sv" <<'EOF'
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

# build DIR PROBE FILES...: an empty PROBE builds the bench on its ports alone
build() {
  build_dir=$1
  probe=$2
  shift 2
  rm -rf "$build_dir"
  mkdir -p "$build_dir"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --x-assign unique --x-initial unique --top-module stray_credit_tb -Mdir "$build_dir/obj" \
    --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    ${probe:+"+define+ROOT_GATE_PROBE"} ${probe:+"+define+ROOT_GATE=$probe"} \
    "$@" "$bench" > "$build_dir/build.log" 2>&1
}

rtl_files() {
  python3 flow/lib/rtl_files.py sgdma_tile "$1"
}

# run DIR SEED LOG [PLUSARGS...]: the last line of the bench's own output decides
run() {
  run_dir=$1
  run_seed=$2
  log=$3
  shift 3
  timeout "$seconds" "$run_dir/obj/Vstray_credit_tb" +seed="$run_seed" +verilator+rand+reset+2 \
    +verilator+seed+"$run_seed" "$@" > "$log" 2>&1
  code=$?
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  cycles=$(sed -n 's/^cycles \([0-9]*\)$/\1/p' "$log")
  wall=$(sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' "$log")
  first=$(grep -m 1 -E '^ERROR|%Error' "$log")
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    summary="BENCH PASS, ${cycles:-?} cycles in ${wall:-?} s"
    return 0
  fi
  if [ "$code" -eq 124 ]; then
    summary="out of time after $seconds s"
  else
    summary="${first:-$last} (exit $code)"
  fi
  return 1
}

# runs NAME DIR SEEDS EXPECT [PLUSARGS...]: one line for each seed, then the verdict
runs() {
  name=$1
  dir=$2
  list=$3
  expect=$4
  shift 4
  good=0
  bad=0
  for seed in $list; do
    if run "$dir" "$seed" "$dir/seed$seed.log" "$@"; then
      echo "PASS $name seed $seed: $summary"
      good=$((good + 1))
    else
      echo "FAIL $name seed $seed: $summary"
      echo "     log $dir/seed$seed.log"
      bad=$((bad + 1))
    fi
  done
  # A failing design must pass once the strays are left out, or the failures prove nothing.
  control=ok
  if [ "$expect" = fail ]; then
    seed=${list%% *}
    if run "$dir" "$seed" "$dir/control.log" +no_stray "$@"; then
      echo "PASS $name seed $seed without strays: $summary"
    else
      echo "FAIL $name seed $seed without strays: $summary"
      control=failed
    fi
  fi
  if [ "$control" = failed ]; then
    echo "verdict: the bench fails on $name even without strays"
    return 1
  fi
  if [ "$bad" -eq 0 ]; then
    outcome=pass
  elif [ "$good" -eq 0 ]; then
    outcome=fail
  else
    outcome=mixed
  fi
  if [ "$outcome" = "$expect" ]; then
    echo "verdict: the bench ends in $outcome on $name, as expected"
    return 0
  fi
  echo "verdict: the bench ends in $outcome on $name, expected $expect"
  return 1
}

check_expect() {
  case $1 in
    pass | fail) ;;
    *) usage ;;
  esac
}

# rtl DIR EXPECT
rtl() {
  check_expect "$2"
  files=$(rtl_files "$1") || exit 1
  dir=$out/rtl_$(echo "$1" | tr -c 'A-Za-z0-9\n' '_')
  # shellcheck disable=SC2086
  if ! build "$dir" "$rtl_gate" $files "$out/kit_cells.sv"; then
    echo "FAIL build on $1 (see $dir/build.log)"
    exit 1
  fi
  runs "$1" "$dir" "$seeds" "$2"
}

# ports DIR EXPECT: no probe, as an extra bench of the sign-off configuration builds it
ports() {
  check_expect "$2"
  files=$(rtl_files "$1") || exit 1
  dir=$out/ports_$(echo "$1" | tr -c 'A-Za-z0-9\n' '_')
  # shellcheck disable=SC2086
  if ! build "$dir" "" $files "$out/kit_cells.sv"; then
    echo "FAIL build on $1 (see $dir/build.log)"
    exit 1
  fi
  runs "$1 without the probe" "$dir" "$seeds" "$2"
}

# netlist NETLIST EXPECT: cells from the kit's Liberty, probe on the root gate's cell
netlist() {
  check_expect "$2"
  if [ ! -f "$1" ]; then
    echo "FAIL no netlist $1"
    exit 1
  fi
  dir=$out/netlist_$(basename "$(dirname "$1")")_$(basename "$1" .v)
  export PLATFORM_DIR="${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}"
  mkdir -p "$out/cells"
  if ! python3 scripts/scan_sim.py models "$out/cells/$(basename "$dir").v" --netlist "$1" > "$out/cells/models.log" 2>&1; then
    echo "FAIL cell models (see $out/cells/models.log)"
    exit 1
  fi
  if ! build "$dir" "$netlist_gate" "$out/cells/$(basename "$dir").v" "$1"; then
    echo "FAIL build on $1 (see $dir/build.log)"
    exit 1
  fi
  runs "$1" "$dir" "$seeds" "$2"
}

# mutant NAME DIR FILE EXPRESSION: one edit of the new credit logic, which must not pass.
# The RTL's own assertions are left out, as sign-off leaves them out of its mutants, so
# that only the bench's checks count.
mutant() {
  name=$1
  source=$2
  file=$3
  expression=$4
  dir=$out/mutant_$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$source" "$dir/rtl"
  sed -i "$expression" "$dir/rtl/$file"
  if cmp -s "$dir/rtl/$file" "$source/$file"; then
    echo "FAIL mutant $name: the edit did not apply"
    failed=$((failed + 1))
    return
  fi
  files=$(rtl_files "$dir/rtl") || exit 1
  # shellcheck disable=SC2086
  if ! build "$dir/bench" "$rtl_gate" --no-assert $files "$out/kit_cells.sv"; then
    echo "FAIL mutant $name: build (see $dir/bench/build.log)"
    failed=$((failed + 1))
    return
  fi
  seed=${seeds%% *}
  if run "$dir/bench" "$seed" "$dir/ports.log" +ports_only; then
    ports_verdict="missed on the ports alone"
  else
    ports_verdict="also caught on the ports alone"
  fi
  if run "$dir/bench" "$seed" "$dir/run.log"; then
    echo "FAIL mutant $name survived (see $dir/run.log)"
    failed=$((failed + 1))
  else
    echo "PASS mutant $name caught, $ports_verdict: $summary"
    passed=$((passed + 1))
  fi
}

mutants() {
  source=$1
  for file in sgdma_tile_credits.sv sgdma_tile_retire.sv sgdma_tile_back.sv; do
    if ! grep -q credit_kept "$source/$file" && ! grep -q order_equal "$source/$file"; then
      echo "FAIL $source/$file has no stray credit filter"
      exit 1
    fi
  done

  mutant ring_empty_stuck_0 "$source" sgdma_tile_credits.sv \
    's/ring_empty\[b\] = order_equal\[b\] && credits\[b\] != '"'"'0;/ring_empty[b] = 1'"'"'b0;/'
  mutant count_term_dropped "$source" sgdma_tile_credits.sv \
    's/ring_empty\[b\] = order_equal\[b\] && credits\[b\] != '"'"'0;/ring_empty[b] = order_equal[b];/'
  mutant count_term_inverted "$source" sgdma_tile_credits.sv \
    's/ring_empty\[b\] = order_equal\[b\] && credits\[b\] != '"'"'0;/ring_empty[b] = order_equal[b] \&\& credits[b] == '"'"'0;/'
  mutant order_equal_stuck_1 "$source" sgdma_tile_retire.sv \
    's/order_equal\[b\] = order_read\[b\] == order_write\[b\];/order_equal[b] = 1'"'"'b1;/'
  mutant order_equal_inverted "$source" sgdma_tile_retire.sv \
    's/order_equal\[b\] = order_read\[b\] == order_write\[b\];/order_equal[b] = order_read[b] != order_write[b];/'
  mutant ledger_takes_pulse "$source" sgdma_tile_credits.sv \
    's/credits_returned\[b\] = credits\[b\] + CREDIT_BITS'"'"'(credit_kept\[b\]);/credits_returned[b] = credits[b] + CREDIT_BITS'"'"'(credit_pulse[b]);/'
  mutant retire_takes_pulse "$source" sgdma_tile_back.sv \
    's/\.credit_pulse     (credit_kept),/.credit_pulse     (credit_pulse),/'

  echo "$passed caught, $failed survived or broken"
  [ "$failed" -eq 0 ]
}

case $command in
  rtl) [ $# -eq 3 ] || usage; rtl "$target" "$3" ;;
  ports) [ $# -eq 3 ] || usage; ports "$target" "$3" ;;
  netlist) [ $# -eq 3 ] || usage; netlist "$target" "$3" ;;
  mutants) [ $# -eq 2 ] || usage; mutants "$target" ;;
  *) usage ;;
esac
