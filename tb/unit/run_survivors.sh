#!/bin/sh
# Surviving mutants of the top-level testbench, each applied to a copy of the RTL
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/survivors
mkdir -p "$out"
export TMPDIR=/tmp

seeds=${SEEDS:-"1 2 3 4"}
twin_seeds=${TWIN_SEEDS:-"1 2 3 4 5"}
twin_cycles=${TWIN_CYCLES:-100000}
passed=0
failed=0
missed=0

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

miss() {
  echo "MISS $1"
  missed=$((missed + 1))
}

cd "$root" || exit 1

# RTL under test: release 1.3's patched copy from make, or the tree's own
src=${RTL_SRC:-rtl}
if [ ! -f "$src/sgdma_tile.sv" ]; then
  echo "FAIL no RTL at $src"
  exit 1
fi
echo "RTL: $src"

# The root and slot clock gates are kit cells, so the RTL run needs a model of them.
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

verilate() {
  module=$1
  folder=$2
  shift 2
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module "$module" -Mdir "$folder" \
    --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" "$@" > "$folder.build.log" 2>&1
}

# copy of a tile's RTL with every module renamed, to sit beside the RTL in one bench
twin_copy() {
  rm -rf "$2"
  mkdir -p "$2"
  sources=$(python3 flow/lib/rtl_files.py sgdma_tile "$1") || return 1
  for source in $sources; do
    case $source in
      */sgdma_pkg.sv) ;;
      *) sed 's/\<\(sgdma_tile[a-z_]*\|sgdma_clock_gate\)\>/\1_twin/g' "$source" > "$2/$(basename "$source")" ;;
    esac
  done
}

# build_bench BENCH RTL FOLDER
build_bench() {
  case $1 in
    gate|reset)
      files=$(python3 flow/lib/rtl_files.py sgdma_tile "$2") || return 1
      # shellcheck disable=SC2086
      verilate "tile_$1_tb" "$3" --timescale 1ns/10ps $files "$out/kit_cells.sv" "tb/unit/tile_$1_tb.sv"
      ;;
    twin)
      twin_copy "$2" "$3.rtl" || return 1
      files=$(python3 flow/lib/rtl_files.py sgdma_tile "$src") || return 1
      # shellcheck disable=SC2086
      verilate tile_twin_tb "$3" --timescale 1ns/10ps $files "$3".rtl/*.sv "$out/kit_cells.sv" \
        tb/unit/tile_twin_tb.sv
      ;;
    bist)
      # The stand-in tiles replace sgdma_tile, so the tile's own file stays out.
      files=$(python3 flow/lib/rtl_files.py sgdma_top "$2" --stop sgdma_tile | grep -v '/sgdma_tile\.sv$') || return 1
      # shellcheck disable=SC2086
      verilate top_bist_tb "$3" tb/models/sgdma_sram_seed_pkg.sv tb/models/fakeram_256x128.sv \
        tb/models/fakeram_256x64.sv $files tb/unit/top_data_tile_stub.sv tb/unit/top_bist_tb.sv
      ;;
  esac
}

# run_bench BENCH FOLDER SEED LOG
run_bench() {
  case $1 in
    gate) arguments="+descriptors=8" ;;
    twin) arguments="+cycles=$twin_cycles" ;;
    *) arguments="" ;;
  esac
  # shellcheck disable=SC2086
  timeout 600 "$2/V$(bench_top "$1")" +seed=$3 $arguments +verilator+rand+reset+2 +verilator+seed+$3 > "$4" 2>&1
}

bench_top() {
  case $1 in
    bist) echo top_bist_tb ;;
    *) echo "tile_$1_tb" ;;
  esac
}

clean_run() {
  grep -q "^PASS" "$1" && ! grep -q "^ERROR" "$1"
}

# testbenches on the RTL
mkdir -p "$out/rtl"
for bench in gate reset bist twin; do
  dir=$out/rtl/$bench
  if ! build_bench "$bench" "$src" "$dir"; then
    fail "$bench testbench build (see $dir.build.log)"
    continue
  fi
  for seed in $seeds; do
    log=$dir/seed$seed.log
    if run_bench "$bench" "$dir" "$seed" "$log" && clean_run "$log"; then
      pass "$bench testbench seed $seed: $(grep -m1 "^$bench:" "$log")"
    else
      fail "$bench testbench seed $seed (see $log)"
    fi
  done
done

# copy of the RTL with one edit, which must change the file
mutant_copy() {
  copy=$out/mutant_$1
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$src" "$copy/rtl"
  sed -i "$3" "$copy/rtl/$2"
  ! cmp -s "$copy/rtl/$2" "$src/$2"
}

# mutant NAME BENCH FILE EXPRESSION: the bench must fail on the copy
mutant() {
  name=$1
  dir=$out/mutant_$name
  if ! mutant_copy "$name" "$3" "$4"; then
    fail "mutant $name: the edit did not apply"
    return
  fi
  if ! build_bench "$2" "$dir/rtl" "$dir/$2"; then
    fail "mutant $name: build (see $dir/$2.build.log)"
    return
  fi
  run_bench "$2" "$dir/$2" 7 "$dir/run.log"
  if grep -q "^ERROR" "$dir/run.log" && ! grep -q "^PASS" "$dir/run.log"; then
    pass "mutant $name caught: $(grep -m1 '^ERROR' "$dir/run.log")"
  else
    fail "mutant $name not caught (see $dir/run.log)"
  fi
}

# equivalent NAME FILE EXPRESSION REASON: the copy must match the RTL at the tile's pins
# and root clock gate on every twin seed
equivalent() {
  name=$1
  dir=$out/mutant_$name
  if ! mutant_copy "$name" "$2" "$3"; then
    fail "mutant $name: the edit did not apply"
    return
  fi
  if ! build_bench twin "$dir/rtl" "$dir/twin"; then
    fail "mutant $name: twin build (see $dir/twin.build.log)"
    return
  fi
  for seed in $twin_seeds; do
    log=$dir/twin_seed$seed.log
    if ! run_bench twin "$dir/twin" "$seed" "$log" || ! clean_run "$log"; then
      fail "mutant $name differs from the RTL: $(grep -m1 '^ERROR' "$log" || echo "see $log")"
      return
    fi
  done
  miss "$name: $4; no difference on twin seeds $twin_seeds, $(grep -m1 '^inside:' "$log" | sed "s/^inside:/inside on seed $seed:/")"
}

# Top-level survivors. Each names a unit in one tile, but the edit is to the module file
# and so reaches every tile. That makes no difference here, because the tile benches hold
# one tile and the top's bench has stand-in tiles.
mutant top_12 gate sgdma_tile_credits.sv \
  's/owed\[b\] = credits\[b\] != CREDIT_BITS'"'"'(WRITE_CREDITS);/owed[b] = (credits[b] != CREDIT_BITS'"'"'(WRITE_CREDITS)) ^ (b == 4);/'
mutant top_15 bist sgdma_top.sv 's/& completion_idle & ~regs_busy;/\& completion_idle \& 1'"'"'b1;/'
mutant top_98 gate sgdma_tile_readpipe.sv 's/assign busy = |stage_valid || |stage_pop;/assign busy = 1'"'"'b1;/'
mutant top_99 gate sgdma_tile.sv 's/= reset_q || front_busy || back_busy;/= 1'"'"'b1 || back_busy;/'
mutant top_102 reset sgdma_tile_intake.sv \
  '/^  \/\/ pin register$/,/^  end$/s/if (reset_q) begin/if (1'"'"'b0) begin/'

equivalent top_28 sgdma_tile_front.sv 's/|| agu_busy || issue_busy;/|| agu_busy || 1'"'"'b0;/' \
  "issue_busy is never alone: issue holds bursts and closes only of opened descriptors, and the open pulse keeps decode busy until the retire holds the ID busy, so the root gate enable never changes"
equivalent top_93 sgdma_tile_front.sv \
  's/= intake_busy || decode_busy || agu_busy || issue_busy;/= intake_busy || 1'"'"'b0 || agu_busy || issue_busy;/' \
  "decode_busy is never alone: decode leaves IDLE only on head_valid and keeps the head until the handoff, and the open cycle after it has walk_busy, or the pending close of an illegal descriptor"
equivalent top_107 sgdma_tile_agu.sv 's/if (walk_busy && walk_first) begin/if (1'"'"'b1) begin/' \
  "the walk's descriptor constants change only with a walk load, which sets walk_first, so the extra loads write the values already held, except before a walk's first step, when the address stage holds no burst"

# Tile-level survivors. Survivor 28 inverts the IDLE match of the decoder's case in the
# logic of entry alone. The edit takes the case as a parallel select that ORs the values
# of every matching item, so RUN still counts (0 | entry + 1), IDLE holds entry, and
# FINISH and READY clear it. Read as a priority select, RUN would clear entry and hang
# decode, which the top-level testbench could not have missed.
mutant tile_13 gate sgdma_tile_front.sv 's/= intake_busy || decode_busy || agu_busy/= 1'"'"'b1 || agu_busy/'
mutant tile_95 gate sgdma_tile_readpipe.sv \
  's/assign busy = |stage_valid || |stage_pop;/assign busy = !(|stage_valid) || |stage_pop;/'
equivalent tile_28 sgdma_tile_decode.sv \
  '/^  \/\/ sequence$/,/^  \/\/ descriptor open$/{/^        IDLE: begin$/,/^        end$/s/^          entry <= 3'"'"'d0;$/          entry <= entry;/;s/^\(        \(FINISH\|default\): begin\)$/\1\n          entry <= 3'"'"'d0;/}' \
  "entry is read only in RUN, and RUN starts from 0 either way, since every way into IDLE passes READY or reset"

# twin_sees NAME FILE EXPRESSION: the twin comparison must find a mutant that changes
# the tile, one at its root clock gate and one in the data it writes
twin_sees() {
  name=$1
  dir=$out/mutant_$name
  if ! mutant_copy "$name" "$2" "$3"; then
    fail "twin comparison, $name: the edit did not apply"
    return
  fi
  if ! build_bench twin "$dir/rtl" "$dir/twin"; then
    fail "twin comparison, $name: build (see $dir/twin.build.log)"
    return
  fi
  run_bench twin "$dir/twin" 7 "$dir/twin.log"
  if grep -q "^ERROR" "$dir/twin.log" && ! grep -q "^PASS" "$dir/twin.log"; then
    pass "twin comparison finds $name: $(grep -m1 '^ERROR' "$dir/twin.log")"
  else
    fail "twin comparison misses $name (see $dir/twin.log)"
  fi
}

twin_sees gate_held_open sgdma_tile_readpipe.sv 's/assign busy = |stage_valid || |stage_pop;/assign busy = 1'"'"'b1;/'
twin_sees select_offset sgdma_tile_agu.sv 's/cur_src\[4:0\] - addr_select_offset\[cur_dst\[1:0\]\]/cur_src[4:0]/'

echo "$missed missed, with no difference at the tile's pins or root clock gate"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
