#!/bin/sh
# Root clock gate checks of one tile
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tile_gate
mkdir -p "$out"
export TMPDIR=/tmp

seeds=${SEEDS:-"1 2 3 4"}
descriptors=${DESCRIPTORS:-8}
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

# The root clock gate is a kit cell, so the RTL run needs a model of it.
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

build_bench() {
  files=$(python3 flow/lib/rtl_files.py sgdma_tile "$1") || return 1
  # shellcheck disable=SC2086
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/10ps --x-assign unique --x-initial unique --top-module tile_gate_tb -Mdir "$2" \
    --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    $files "$out/kit_cells.sv" tb/unit/tile_gate_tb.sv > "$2.build.log" 2>&1
}

run_bench() {
  timeout 600 "$1/Vtile_gate_tb" +seed=$2 +descriptors=$descriptors \
    +verilator+rand+reset+2 +verilator+seed+$2 > "$3" 2>&1
}

# testbench
if build_bench "$src" "$out/bench"; then
  for seed in $seeds; do
    log=$out/bench_seed$seed.log
    if run_bench "$out/bench" "$seed" "$log" && grep -q "^PASS" "$log" && ! grep -q "^ERROR" "$log"; then
      pass "testbench seed $seed: $(grep -m1 '^gate:' "$log")"
    else
      fail "testbench seed $seed (see $log)"
    fi
  done
else
  fail "testbench build (see $out/bench.build.log)"
fi

# Each mutant breaks the gate in a copy of the RTL, and the testbench must fail on it.
mutant() {
  name=$1
  file=$2
  expression=$3
  dir=$out/mutant_$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$src" "$dir/rtl"
  sed -i "$expression" "$dir/rtl/$file"
  if cmp -s "$dir/rtl/$file" "$src/$file"; then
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

# open while idle
mutant readpipe_busy sgdma_tile_readpipe.sv 's/assign busy = |stage_valid || |stage_pop;/assign busy = !(|stage_valid || |stage_pop);/'
mutant stage_valid sgdma_tile_readpipe.sv 's/assign busy = |stage_valid || |stage_pop;/assign busy = !(|stage_valid) || |stage_pop;/'
mutant front_open sgdma_tile_front.sv 's/= intake_busy || decode_busy || agu_busy/= 1'"'"'b1 || agu_busy/'
mutant always_open sgdma_tile.sv 's/= reset_q || front_busy || back_busy;/= 1'"'"'b1 || back_busy;/'

# closed while the tile has work or is in reset
mutant no_back sgdma_tile.sv 's/= reset_q || front_busy || back_busy;/= reset_q || front_busy;/'
mutant no_retire sgdma_tile_back.sv 's/ || retire_busy;/;/'
mutant no_reset sgdma_tile.sv 's/= reset_q || front_busy || back_busy;/= front_busy || back_busy;/'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
