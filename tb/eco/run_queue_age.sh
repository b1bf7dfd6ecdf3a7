#!/bin/sh
# Queue age hold after a long wait for write credits, on the tile's ports
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/queue_age
export TMPDIR=/tmp

seeds=${SEEDS:-"1 2"}
seconds=${SECONDS_LIMIT:-300}
bench=tb/eco/queue_age_tb.sv

usage() {
  echo "usage: $0 SRCDIR pass|fail [DEPTH]" >&2
  echo "       SRCDIR holds rtl/, DEPTH is QUEUE_DEPTH (4 to 20, 16 unless given)" >&2
  exit 2
}

[ $# -ge 2 ] && [ $# -le 3 ] || usage
source_dir=$(cd "$1" 2>/dev/null && pwd) || usage
expect=$2
depth=${3:-16}
case $expect in
  pass | fail) ;;
  *) usage ;;
esac
case $depth in
  '' | *[!0-9]*) usage ;;
esac
[ "$depth" -ge 4 ] && [ "$depth" -le 20 ] || usage
[ -f "$source_dir/rtl/sgdma_pkg.sv" ] || { echo "FAIL no rtl/sgdma_pkg.sv in $source_dir"; exit 1; }

cd "$root" || exit 1
dir=$out/depth${depth}_$(echo "$source_dir" | tr -c 'A-Za-z0-9\n' '_')
rm -rf "$dir"
mkdir -p "$dir"

# a copy of the RTL with the package at this depth, so the source stays as it is
cp -r "$source_dir/rtl" "$dir/rtl"
sed -i -E "s/(localparam[[:space:]]+int[[:space:]]+QUEUE_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+[[:space:]]*;/\1$depth;/" \
  "$dir/rtl/sgdma_pkg.sv"
if [ "$(grep -c -E "localparam[[:space:]]+int[[:space:]]+QUEUE_DEPTH[[:space:]]*=[[:space:]]*$depth;" "$dir/rtl/sgdma_pkg.sv")" -ne 1 ]; then
  echo "FAIL QUEUE_DEPTH not set to $depth once in $dir/rtl/sgdma_pkg.sv"
  exit 1
fi

# The root clock gate is a kit cell, so the RTL runs need a model of it.
cat > "$dir/kit_cells.sv" <<'EOF'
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

files=$(python3 flow/lib/rtl_files.py sgdma_tile "$dir/rtl") || exit 1
started=$(date +%s)
# shellcheck disable=SC2086
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-assign unique --x-initial unique --top-module queue_age_tb -Mdir "$dir/obj" \
  --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  $files "$dir/kit_cells.sv" "$bench" > "$dir/build.log" 2>&1; then
  echo "FAIL build on $source_dir at depth $depth (see $dir/build.log)"
  exit 1
fi
echo "built on $source_dir at depth $depth in $(($(date +%s) - started)) s"

# run SEED LOG [PLUSARGS...]: the last line of the bench's own output decides
run() {
  run_seed=$1
  log=$2
  shift 2
  started=$(date +%s)
  timeout "$seconds" "$dir/obj/Vqueue_age_tb" +seed="$run_seed" +verilator+rand+reset+2 \
    +verilator+seed+"$run_seed" "$@" > "$log" 2>&1
  code=$?
  elapsed=$(($(date +%s) - started))
  last=$(grep -v "^- " "$log" | grep -v "^[[:space:]]*$" | tail -n 1)
  cycles=$(sed -n 's/^cycles \([0-9]*\)$/\1/p' "$log")
  failed_cases=$(sed -n 's/^FAIL case \([^,]*\),.*/\1/p' "$log" | tr '\n' ' ')
  if [ "$code" -eq 124 ]; then
    outcome=broken
    summary="out of time after $seconds s"
  elif [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E '^ERROR|%Error|Assertion failed' "$log"; then
    outcome=pass
    summary="BENCH PASS, ${cycles:-?} cycles in $elapsed s"
  elif [ "$code" -eq 0 ] && [ "${last%%:*}" = "BENCH FAIL" ]; then
    outcome=fail
    summary="BENCH FAIL in $elapsed s, cases failed: ${failed_cases:-none}"
  else
    outcome=broken
    summary="$(grep -m 1 -E '^ERROR|%Error' "$log" || echo "$last") (exit $code)"
  fi
}

# A failing design must fail on the hold alone, with the copy's data, credits and
# completions right, and must pass the cases that stay under the limit until the
# credits return, or the failure proves nothing.
reason() {
  log=$1
  if grep -E '^ERROR' "$log" | grep -v -q -E '^ERROR cycle [0-9]+, [a-z_0-9]+, hold: '; then
    echo "an error other than the hold: $(grep -E '^ERROR' "$log" | grep -v -m 1 -E ', hold: ')"
    return 1
  fi
  if grep -q -E '%Error|Assertion failed' "$log"; then
    echo "an assertion of the RTL: $(grep -m 1 -E '%Error|Assertion failed' "$log")"
    return 1
  fi
  for name in under_8 under_40; do
    if ! grep -q "^PASS case $name\$" "$log"; then
      echo "case $name, which stays under the limit, did not pass"
      return 1
    fi
  done
  return 0
}

good=0
bad=0
broken=0
for seed in $seeds; do
  log=$dir/seed$seed.log
  run "$seed" "$log"
  if [ "$outcome" = fail ] && [ "$expect" = fail ] && ! why=$(reason "$log"); then
    outcome=broken
    summary="$summary; not the hold's fault: $why"
  fi
  case $outcome in
    pass) good=$((good + 1)); echo "PASS seed $seed: $summary" ;;
    fail) bad=$((bad + 1)); echo "FAIL seed $seed: $summary" ;;
    *) broken=$((broken + 1)); echo "BROKEN seed $seed: $summary" ;;
  esac
  echo "     log $log"
done

if [ "$broken" -ne 0 ]; then
  verdict=broken
elif [ "$bad" -eq 0 ]; then
  verdict=pass
elif [ "$good" -eq 0 ]; then
  verdict=fail
else
  verdict=mixed
fi
if [ "$verdict" = "$expect" ]; then
  echo "verdict: the bench ends in $verdict on $source_dir at depth $depth, as expected"
  exit 0
fi
echo "verdict: the bench ends in $verdict on $source_dir at depth $depth, expected $expect"
exit 1
