#!/bin/sh
# Top-level faults of release 1.2: test_mode, BIST done and completion taken
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/top_faults
export TMPDIR=/tmp

seed=${SEED:-1}
seconds=${SECONDS_LIMIT:-900}
done_delay_ps=${DONE_DELAY_PS:-150}
offsets=${PCLK_OFFSETS:-"0 83 167 250 333 417 500 583"}
parallel_runs=${PARALLEL_RUNS:-4}

usage() {
  echo "usage: $0 test_mode|bist_done|completion_taken SRCDIR pass|fail" >&2
  echo "       SRCDIR holds rtl/ and tb/ of a release copy" >&2
  echo "       DEPTH=4 runs at one QUEUE_DEPTH and DEPTHS=\"16 4\" at several" >&2
  echo "       (test_mode runs at 16 and 4 by default, the others at 16)" >&2
  echo "       test_mode runs once per pclk offset in PCLK_OFFSETS (ps, within one clk period)," >&2
  echo "       PARALLEL_RUNS at a time" >&2
  exit 2
}

[ $# -eq 3 ] || usage
bench=$1
expect=$3
case $bench in
  test_mode)
    depths=${DEPTHS:-${DEPTH:-"16 4"}}
    [ -n "$offsets" ] || usage
    ;;
  bist_done | completion_taken) depths=${DEPTHS:-${DEPTH:-16}} ;;
  *) usage ;;
esac
case $expect in
  pass | fail) ;;
  *) usage ;;
esac
source=$(cd "$2" 2>/dev/null && pwd) || {
  echo "FAIL no folder $2"
  exit 1
}
if [ ! -d "$source/rtl" ]; then
  echo "FAIL no rtl/ in $source"
  exit 1
fi
bench_folder=$source/tb
if [ ! -f "$bench_folder/sgdma_tb_pkg.sv" ]; then
  bench_folder=$root/tb
fi

cd "$root" || exit 1
mkdir -p "$out"

# The root clock gate is a kit cell, so the RTL runs need a model of it.
cat > "$out/kit_cells.sv.$$" <<'EOF'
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
mv "$out/kit_cells.sv.$$" "$out/kit_cells.sv"

# copy DIR DEPTH: the RTL with QUEUE_DEPTH set in its own package, as the depth-4 runs do
copy() {
  rm -rf "$1/rtl"
  mkdir -p "$1"
  cp -r "$source/rtl" "$1/rtl"
  sed -i -E "s/^(\s*localparam\s+int\s+QUEUE_DEPTH\s*=\s*)[0-9]+\s*;/\1$2;/" "$1/rtl/sgdma_pkg.sv"
  if [ "$(grep -c -E "^\s*localparam\s+int\s+QUEUE_DEPTH\s*=\s*$2\s*;" "$1/rtl/sgdma_pkg.sv")" -ne 1 ]; then
    echo "FAIL QUEUE_DEPTH not set to $2 in $1/rtl/sgdma_pkg.sv"
    return 1
  fi
}

# build DIR: models, RTL, the top-level bench's packages and drivers, then the bench
build() {
  files=$(python3 flow/lib/rtl_files.py sgdma_top "$1/rtl") || return 1
  models="$bench_folder/models/sgdma_sram_seed_pkg.sv $bench_folder/models/fakeram_256x128.sv $bench_folder/models/fakeram_256x64.sv"
  drivers="$bench_folder/sgdma_tb_pkg.sv $bench_folder/sgdma_tb_memory.sv $bench_folder/sgdma_tb_apb.sv $bench_folder/sgdma_tb_tap.sv"
  rm -rf "$1/obj"
  # shellcheck disable=SC2086
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --x-assign unique --x-initial unique --top-module "${bench}_tb" -Mdir "$1/obj" \
    --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    $models $files "$out/kit_cells.sv" $drivers "tb/eco/${bench}_tb.sv" > "$1/build.log" 2>&1
}

# execute DIR LOG [PLUSARGS...]: one run, its exit code and wall time beside the log
execute() {
  run_dir=$1
  log=$2
  shift 2
  started=$(date +%s)
  timeout "$seconds" "$run_dir/obj/V${bench}_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" "$@" > "$log" 2>&1
  echo "$? $(($(date +%s) - started))" > "$log.exit"
}

# run_offsets DIR: the test_mode bench once per pclk offset, then one line for each. With
# several offsets, fail means at least one offset fails and none is broken.
run_offsets() {
  running=0
  for offset in $offsets; do
    execute "$1" "$1/offset$offset.log" +pclk_offset_ps="$offset" &
    running=$((running + 1))
    if [ "$running" -ge "$parallel_runs" ]; then
      wait
      running=0
    fi
  done
  wait

  passed=0
  failed=0
  broken=0
  for offset in $offsets; do
    judge "$1/offset$offset.log"
    echo "$(echo "$outcome" | tr a-z A-Z) $bench on $name at depth $depth, pclk offset $offset ps: $summary"
    echo "     log $1/offset$offset.log"
    case $outcome in
      pass) passed=$((passed + 1)) ;;
      fail) failed=$((failed + 1)) ;;
      *) broken=$((broken + 1)) ;;
    esac
  done
  echo "     depth $depth: $passed offsets pass, $failed fail, $broken broken"
  if [ "$broken" -ne 0 ]; then
    return 1
  elif [ "$expect" = pass ]; then
    [ "$failed" -eq 0 ]
  else
    [ "$failed" -ne 0 ]
  fi
}

# judge LOG: the last line of the bench's own output decides
judge() {
  log=$1
  read -r code wall < "$log.exit"
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  first=$(grep -m 1 -E '^ERROR|%Error' "$log")
  case $last in
    "BENCH PASS") outcome=pass ;;
    "BENCH FAIL"*) outcome=fail ;;
    *) outcome=broken ;;
  esac
  if [ "$code" -eq 124 ]; then
    outcome=broken
    summary="out of time after $seconds s"
  elif grep -q -E '%Error|Assertion failed' "$log"; then
    outcome=broken
    summary="${first:-simulator error} (exit $code)"
  elif [ "$outcome" = pass ] && [ "$code" -ne 0 ]; then
    outcome=broken
    summary="BENCH PASS but exit $code"
  elif [ "$outcome" = pass ]; then
    summary="BENCH PASS in $wall s"
  elif [ "$outcome" = fail ]; then
    summary="${first:-$last}, in $wall s"
  else
    summary="no verdict line (exit $code)"
  fi
}

verdict=0
for depth in $depths; do
  name=$(basename "$(dirname "$source")")_$(basename "$source")
  dir=$out/${bench}_${name}_depth$depth
  copy "$dir" "$depth" || exit 1
  if ! build "$dir"; then
    echo "FAIL build of $bench on $source at depth $depth (see $dir/build.log)"
    verdict=1
    continue
  fi

  if [ "$bench" = test_mode ]; then
    run_offsets "$dir" || verdict=1
    continue
  fi

  # A failure counts only if the same bench passes with the done bit left on time, so the
  # two runs go side by side.
  control=no
  if [ "$bench" = bist_done ] && [ "$expect" = fail ]; then
    control=yes
    execute "$dir" "$dir/control.log" +done_delay_ps=0 &
  fi
  case $bench in
    bist_done) execute "$dir" "$dir/run.log" +done_delay_ps="$done_delay_ps" ;;
    *) execute "$dir" "$dir/run.log" ;;
  esac
  wait
  judge "$dir/run.log"
  echo "$(echo "$outcome" | tr a-z A-Z) $bench on $name at depth $depth: $summary"
  echo "     log $dir/run.log"
  if [ "$bench" = completion_taken ]; then
    grep '^NOTE case ' "$dir/run.log" | sed 's/^NOTE case /     /'
  fi
  [ "$outcome" = "$expect" ] || verdict=1
  if [ "$control" = yes ]; then
    judge "$dir/control.log"
    echo "$(echo "$outcome" | tr a-z A-Z) $bench on $name at depth $depth without the delay: $summary"
    echo "     log $dir/control.log"
    [ "$outcome" = pass ] || verdict=1
  fi
done

if [ "$verdict" -eq 0 ]; then
  echo "verdict: $bench ends in $expect on $source, as expected"
else
  echo "verdict: $bench on $source does not end in $expect"
fi
exit "$verdict"
