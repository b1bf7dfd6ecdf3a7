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
  echo "       $0 mutants SRCDIR [DEPTH]" >&2
  echo "       SRCDIR holds rtl/, DEPTH is QUEUE_DEPTH (4 to 20, 16 unless given)" >&2
  exit 2
}

# check_depth DEPTH
check_depth() {
  case $1 in
    '' | *[!0-9]*) usage ;;
  esac
  [ "$1" -ge 4 ] && [ "$1" -le 20 ] || usage
}

# prepare DIR SRCDIR DEPTH: a copy of the RTL with the package at this depth, so the
# source stays as it is
prepare() {
  rm -rf "$1"
  mkdir -p "$1"
  cp -r "$2/rtl" "$1/rtl"
  sed -i -E "s/(localparam[[:space:]]+int[[:space:]]+QUEUE_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+[[:space:]]*;/\1$3;/" \
    "$1/rtl/sgdma_pkg.sv"
  if [ "$(grep -c -E "localparam[[:space:]]+int[[:space:]]+QUEUE_DEPTH[[:space:]]*=[[:space:]]*$3;" "$1/rtl/sgdma_pkg.sv")" -ne 1 ]; then
    echo "FAIL QUEUE_DEPTH not set to $3 once in $1/rtl/sgdma_pkg.sv"
    exit 1
  fi

  # The root clock gate is a kit cell, so the RTL runs need a model of it.
  cat > "$1/kit_cells.sv" <<'EOF'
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
}

# build DIR [OPTIONS...]: the bench on the RTL copy in DIR
build() {
  build_dir=$1
  shift
  files=$(python3 flow/lib/rtl_files.py sgdma_tile "$build_dir/rtl") || exit 1
  # shellcheck disable=SC2086
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style "$@" \
    --timescale 1ns/1ps --x-assign unique --x-initial unique --top-module queue_age_tb -Mdir "$build_dir/obj" \
    --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    $files "$build_dir/kit_cells.sv" "$bench" > "$build_dir/build.log" 2>&1
}

# run DIR SEED LOG [PLUSARGS...]: the last line of the bench's own output decides
run() {
  run_dir=$1
  run_seed=$2
  log=$3
  shift 3
  started=$(date +%s)
  timeout "$seconds" "$run_dir/obj/Vqueue_age_tb" +seed="$run_seed" +verilator+rand+reset+2 \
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

# judge SRCDIR DEPTH EXPECT
judge() {
  source_dir=$1
  depth=$2
  expect=$3
  dir=$out/depth${depth}_$(echo "$source_dir" | tr -c 'A-Za-z0-9\n' '_')
  prepare "$dir" "$source_dir" "$depth"
  started=$(date +%s)
  if ! build "$dir"; then
    echo "FAIL build on $source_dir at depth $depth (see $dir/build.log)"
    exit 1
  fi
  echo "built on $source_dir at depth $depth in $(($(date +%s) - started)) s"

  good=0
  bad=0
  broken=0
  for seed in $seeds; do
    log=$dir/seed$seed.log
    run "$dir" "$seed" "$log"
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
}

# mutant NAME FILE EXPRESSION: one edit of the word counts in a copy of the RTL, which
# every seed must fail. The RTL's own assertions are left out, as sign-off leaves them
# out of its mutants, so that only the bench's checks count.
mutant() {
  name=$1
  file=$2
  expression=$3
  dir=$out/mutant${depth}_$name
  prepare "$dir" "$source_dir" "$depth"
  sed -i "$expression" "$dir/rtl/$file"
  if cmp -s "$dir/rtl/$file" "$source_dir/rtl/$file"; then
    echo "FAIL mutant $name: the edit did not apply"
    survived=$((survived + 1))
    return
  fi
  if ! build "$dir" --no-assert; then
    echo "FAIL mutant $name: build (see $dir/build.log)"
    survived=$((survived + 1))
    return
  fi
  missed=""
  for seed in $seeds; do
    run "$dir" "$seed" "$dir/seed$seed.log"
    if [ "$outcome" != fail ]; then
      missed="$missed seed $seed $outcome ($summary)"
    fi
  done
  if [ -n "$missed" ]; then
    echo "FAIL mutant $name survived:$missed"
    echo "     log $dir/seed${seeds%% *}.log"
    survived=$((survived + 1))
    return
  fi
  log=$dir/seed${seeds%% *}.log
  first=$(grep -m 1 -E '^ERROR' "$log")
  failed_cases=$(sed -n 's/^FAIL case \([^,]*\),.*/\1/p' "$log" | tr '\n' ' ')
  echo "PASS mutant $name caught on seeds $seeds, cases failed: $failed_cases"
  echo "     ${first#ERROR }"
  caught=$((caught + 1))
}

mutants() {
  source_dir=$1
  depth=$2
  queue=sgdma_tile_queue.sv
  if ! grep -q "assign following_aged = aged_count > COUNT_BITS'(1);" "$source_dir/rtl/$queue"; then
    echo "FAIL $source_dir/rtl/$queue has no count of aged words"
    exit 1
  fi
  caught=0
  survived=0
  quote="'"

  # stuck_bit COUNT BANK: bit 0 of the register COUNT held at 0 in one bank
  stuck_bit() {
    printf '%s\n' "s/^\([[:space:]]*\)$1 <= \(.*\);\$/\1$1 <= (\2) \& ~COUNT_BITS${quote}(BANK == $2);/"
  }

  mutant aged_bit0_bank2 "$queue" "$(stuck_bit aged_count 2)"
  mutant aged_bit0_bank5 "$queue" "$(stuck_bit aged_count 5)"
  mutant marked_bit0_bank3 "$queue" "$(stuck_bit marked_count 3)"
  mutant following_above_zero "$queue" \
    "s/following_aged = aged_count > COUNT_BITS${quote}(1);/following_aged = aged_count > COUNT_BITS${quote}(0);/"
  mutant following_never "$queue" \
    "s/following_aged = aged_count > COUNT_BITS${quote}(1);/following_aged = 1${quote}b0;/"
  mutant mark_pop_ignored "$queue" \
    "s/aged_count <= marked_count - COUNT_BITS${quote}(pop \&\& marked_count != ${quote}0);/aged_count <= marked_count;/"

  # the same fault of the aged count in the other banks, and more ways to miscount
  for bank in 0 1 3 4 6 7; do
    mutant "aged_bit0_bank$bank" "$queue" "$(stuck_bit aged_count "$bank")"
  done
  mutant marked_stops_at_2 "$queue" \
    "s/marked_count <= count_left;/marked_count <= count_left > COUNT_BITS${quote}(2) ? COUNT_BITS${quote}(2) : count_left;/"
  mutant aged_pop_ignored "$queue" \
    "s/aged_count <= aged_count - COUNT_BITS${quote}(pop \&\& aged_count != ${quote}0);/aged_count <= aged_count;/"
  mutant marked_pop_ignored "$queue" \
    "s/marked_count <= marked_count - COUNT_BITS${quote}(pop \&\& marked_count != ${quote}0);/marked_count <= marked_count;/"

  # a survivor of the top's sign-off: bit 4 of the count taken at a mark inverted in bank 2
  mutant marked_bit4_flipped_bank2 "$queue" \
    "s/marked_count <= count_left;/marked_count <= count_left ^ (COUNT_BITS${quote}(BANK == 2) << 4);/"

  echo "$caught caught, $survived survived or broken"
  [ "$survived" -eq 0 ]
}

[ $# -ge 2 ] && [ $# -le 3 ] || usage
if [ "$1" = mutants ]; then
  source_dir=$(cd "$2" 2>/dev/null && pwd) || usage
  depth=${3:-16}
  check_depth "$depth"
  [ -f "$source_dir/rtl/sgdma_pkg.sv" ] || { echo "FAIL no rtl/sgdma_pkg.sv in $source_dir"; exit 1; }
  cd "$root" || exit 1
  mutants "$source_dir" "$depth"
  exit $?
fi

source_dir=$(cd "$1" 2>/dev/null && pwd) || usage
expect=$2
depth=${3:-16}
case $expect in
  pass | fail) ;;
  *) usage ;;
esac
check_depth "$depth"
[ -f "$source_dir/rtl/sgdma_pkg.sv" ] || { echo "FAIL no rtl/sgdma_pkg.sv in $source_dir"; exit 1; }
cd "$root" || exit 1
judge "$source_dir" "$depth" "$expect"
