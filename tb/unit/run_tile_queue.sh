#!/bin/sh
# Reorder-queue slot checks of one tile
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tile_queue
mkdir -p "$out"
export TMPDIR=/tmp

seeds=${SEEDS:-"1 2 3 4"}
odd_seeds=${ODD_SEEDS:-"1 2"}
descriptors=${DESCRIPTORS:-40}
passed=0
failed=0

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

cd "$root" || exit 1

# RTL under test: release 1.3's patched copy from make, or the tree's own
src=${RTL_SRC:-rtl}
if [ ! -f "$src/sgdma_tile.sv" ]; then
  echo "FAIL no RTL at $src"
  exit 1
fi
echo "RTL: $src"

# The slot and root clock gates are kit cells, so the RTL run needs a model of them.
cat > "$out/kit_cells.sv" <<'CELLS'
module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
CELLS

build_bench() {
  files=$(python3 flow/lib/rtl_files.py sgdma_tile "$1") || return 1
  # shellcheck disable=SC2086
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/10ps --x-assign unique --x-initial unique --top-module tile_queue_tb -Mdir "$2" \
    --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    $files "$out/kit_cells.sv" ${3:-} tb/unit/tile_queue_tb.sv > "$2.build.log" 2>&1
}

run_bench() {
  timeout 120 "$1/Vtile_queue_tb" +seed=$2 +descriptors=$descriptors \
    +verilator+rand+reset+2 +verilator+seed+$2 > "$3" 2>&1
}

# copy of the RTL at another queue depth
rtl_at_depth() {
  rm -rf "$2"
  mkdir -p "$2"
  cp -r "$src" "$2/rtl"
  sed -i "s/localparam int QUEUE_DEPTH = [0-9]*;/localparam int QUEUE_DEPTH = $1;/" "$2/rtl/sgdma_pkg.sv"
  grep -q "localparam int QUEUE_DEPTH = $1;" "$2/rtl/sgdma_pkg.sv"
}

# testbench at the package's depth, and at an odd depth
bench_runs() {
  name=$1
  rtl_dir=$2
  dir=$3
  run_seeds=$4
  if ! build_bench "$rtl_dir" "$dir/bench"; then
    fail "testbench $name build (see $dir/bench.build.log)"
    return
  fi
  for seed in $run_seeds; do
    log=$dir/bench_seed$seed.log
    if run_bench "$dir/bench" "$seed" "$log" && grep -q "^PASS" "$log" && ! grep -q "^ERROR" "$log"; then
      pass "testbench $name seed $seed: $(grep -m1 '^queue:' "$log")"
    else
      fail "testbench $name seed $seed (see $log)"
    fi
  done
}

mkdir -p "$out/package"
bench_runs "package depth" "$src" "$out/package" "$seeds"
if rtl_at_depth 5 "$out/depth5"; then
  bench_runs "depth 5" "$out/depth5/rtl" "$out/depth5" "$odd_seeds"
else
  fail "depth 5: the edit of the package did not apply"
fi

# Each mutant breaks the slots in a copy of the RTL, and the testbench must fail on it.
mutant() {
  name=$1
  depth=$2
  file=$3
  expression=$4
  dir=$out/mutant_$name
  if [ "$depth" = package ]; then
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r "$src" "$dir/rtl"
  elif ! rtl_at_depth "$depth" "$dir"; then
    fail "mutant $name: the edit of the package did not apply"
    return
  fi
  cp "$dir/rtl/$file" "$dir/original.sv"
  sed -i "$expression" "$dir/rtl/$file"
  if cmp -s "$dir/rtl/$file" "$dir/original.sv"; then
    fail "mutant $name: the edit did not apply"
    return
  fi
  if ! build_bench "$dir/rtl" "$dir/bench"; then
    fail "mutant $name: build (see $dir/bench.build.log)"
    return
  fi
  run_bench "$dir/bench" 7 "$dir/run.log"
  if grep -q "^ERROR" "$dir/run.log" && ! grep -q "^PASS" "$dir/run.log"; then
    pass "mutant $name caught: $(grep -m1 '^ERROR' "$dir/run.log")"
  else
    fail "mutant $name not caught (see $dir/run.log)"
  fi
}

queue=sgdma_tile_queue.sv

# slot gates enabled where no word is written
mutant enable_when_empty package $queue 's/^\(  assign slot_load = .*\);$/\1 | {QUEUE_DEPTH{count == '"'"'0}};/'
mutant enable_free_slot package $queue 's/^\(  assign slot_load = .*\);$/\1 | ({QUEUE_DEPTH{count != COUNT_BITS'"'"'(QUEUE_DEPTH)}} \& tail);/'
mutant extra_load_single package $queue 's/({QUEUE_DEPTH{write_second}} & tail_next_slot)/({QUEUE_DEPTH{write_first}} \& tail_next_slot)/'
mutant enable_high package $queue 's/\.enable      (slot_load\[k\]),/.enable      (1'"'"'b1),/'

# slot gates closed in scan shift
mutant test_enable_low package $queue 's/\.test_enable (test_enable),/.test_enable (1'"'"'b0),/'
mutant back_test_enable_low package sgdma_tile_back.sv 's/\.test_enable  (test_enable),/.test_enable  (1'"'"'b0),/'

# words into the wrong slots
mutant no_swap package $queue 's/even_pick = first_odd ? second_pick : first_pick;/even_pick = first_pick;/; s/odd_pick = first_odd ? first_pick : second_pick;/odd_pick = second_pick;/'
mutant words_swapped package $queue 's/stored <= even_entry;/stored <= SWAPPED;/; s/stored <= odd_entry;/stored <= even_entry;/; s/SWAPPED/odd_entry/'
mutant odd_depth_last_slot 5 $queue 's/(QUEUE_DEPTH % 2 == 1 \&\& k == QUEUE_DEPTH - 1)/(1'"'"'b0)/g'

# The bound slot checks of the top-level testbench, here on the tile alone. Each
# mutant inside the queue's slot gates must raise their own error. They see the
# queue's own test enable, so a break of it in the tile back is left to the testbench.
checks=tb/unit/tile_queue_checks.sv
dir=$out/checks
mkdir -p "$dir"
if build_bench "$src" "$dir/bench" $checks; then
  for seed in $seeds; do
    log=$dir/bench_seed$seed.log
    if run_bench "$dir/bench" "$seed" "$log" && grep -q "^PASS" "$log" && ! grep -q "Error" "$log"; then
      pass "bound checks seed $seed"
    else
      fail "bound checks seed $seed (see $log)"
    fi
  done
else
  fail "bound checks build (see $dir/bench.build.log)"
fi

for name in enable_when_empty enable_free_slot extra_load_single enable_high test_enable_low; do
  dir=$out/mutant_$name
  if [ ! -d "$dir/rtl" ]; then
    fail "bound checks on mutant $name: no mutated RTL"
    continue
  fi
  if ! build_bench "$dir/rtl" "$dir/checks" $checks; then
    fail "bound checks on mutant $name: build (see $dir/checks.build.log)"
    continue
  fi
  run_bench "$dir/checks" 7 "$dir/checks.log"
  if grep -q "%Error: $checks" "$dir/checks.log"; then
    pass "bound checks on mutant $name caught: $(grep -m1 "%Error: $checks" "$dir/checks.log")"
  else
    fail "bound checks on mutant $name not caught (see $dir/checks.log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
