#!/bin/sh
# Tile front unit checks: lint, the testbench on several seeds, mutants that the
# testbench must catch, and a Yosys elaboration and synthesis with cell counts.
# Everything it writes goes under build/tile_front/.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tile_front
mkdir -p "$out"
export TMPDIR=/tmp

rtl="rtl/sgdma_pkg.sv rtl/sgdma_tile_intake.sv rtl/sgdma_tile_decode.sv rtl/sgdma_tile_agu.sv"
rtl="$rtl rtl/sgdma_tile_former.sv rtl/sgdma_tile_issue.sv rtl/sgdma_tile_front.sv"
seeds=${SEEDS:-"1 2 3"}
descriptors=${DESCRIPTORS:-3000}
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

# lint
if verilator --lint-only -Wall tb/unit/tile_front_lint.vlt $rtl --top-module sgdma_tile_front \
     > "$out/lint.log" 2>&1; then
  pass "lint"
else
  fail "lint (see $out/lint.log)"
fi

# testbench
build_bench() {
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module tile_front_tb -Mdir "$2" \
    tb/unit/tile_front_lint.vlt $1 tb/unit/tile_front_tb.sv > "$2.build.log" 2>&1
}

if build_bench "$rtl" "$out/bench"; then
  for seed in $seeds; do
    log=$out/bench_seed$seed.log
    if timeout 1200 "$out/bench/Vtile_front_tb" +seed=$seed +descriptors=$descriptors \
         +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 \
       && grep -q "^PASS" "$log"; then
      pass "testbench seed $seed"
    else
      fail "testbench seed $seed (see $log)"
    fi
  done
  grep "^FIGURE" "$out/bench_seed$(echo $seeds | cut -d' ' -f1).log"
else
  fail "testbench build (see $out/bench.build.log)"
fi

# Each mutant breaks one rule in a copy of the RTL, and the testbench must fail on it.
mutant() {
  name=$1
  file=$2
  expression=$3
  dir=$out/mutant_$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp $rtl "$dir/rtl/"
  sed -i "$expression" "$dir/rtl/$file"
  if cmp -s "$dir/rtl/$file" "rtl/$file"; then
    fail "mutant $name: the edit did not apply"
    return
  fi
  files=$(for f in $rtl; do printf '%s ' "$dir/$f"; done)
  if ! build_bench "$files" "$dir/bench"; then
    fail "mutant $name: build (see $dir/bench.build.log)"
    return
  fi
  timeout 600 "$dir/bench/Vtile_front_tb" +seed=7 +descriptors=400 > "$dir/run.log" 2>&1
  if grep -q "^ERROR" "$dir/run.log" && ! grep -q "^PASS" "$dir/run.log"; then
    pass "mutant $name caught: $(grep -m1 '^ERROR' "$dir/run.log")"
  else
    fail "mutant $name not caught (see $dir/run.log)"
  fi
}

mutant hold sgdma_tile_issue.sv 's/credit_avail\[b\] && !bank_hold\[b\]/credit_avail[b]/'
mutant slots sgdma_tile_issue.sv 's/(!bank_queued\[b\]\[1\] || slot_avail\[b\]\[1\])/1'"'"'b1/'
mutant queued sgdma_tile_former.sv 's/lane_queued\[l\] = lane_queued\[l\] && lane_valid\[l\];/lane_queued[l] = 1'"'"'b0;/'
mutant select sgdma_tile_agu.sv 's/cur_src\[4:0\] - addr_select_offset\[cur_dst\[1:0\]\]/cur_src[4:0]/'
mutant bank_limit sgdma_tile_decode.sv 's/(same >= 3'"'"'d3)/(same >= 3'"'"'d4)/'
mutant merge sgdma_tile_decode.sv 's/&& (dst_product == head_dst_stride\[step_outer\])//'
mutant row_end sgdma_tile_agu.sv 's/(row_left\[5:0\] <= src_n)/(row_left[5:0] < src_n)/'
mutant overflow sgdma_tile_decode.sv 's/&& !count_over;/;/'
mutant credit sgdma_tile_intake.sv 's/disp_credit <= head_release;/disp_credit <= 1'"'"'b0;/'
mutant open_busy sgdma_tile_decode.sv 's/(state == READY) && !id_busy\[next_id\]/(state == READY)/'
mutant front_busy sgdma_tile_front.sv 's/ || issue_busy;/;/'

# Yosys: elaboration through read_slang, a generic synthesis, and one mapped to the
# slow ASAP7 RVT cells when the platform's libraries are installed.
if yosys -q -l "$out/yosys_generic.log" -p "read_slang $rtl --top sgdma_tile_front; \
     hierarchy -top sgdma_tile_front; synth -top sgdma_tile_front; stat" > /dev/null 2>&1; then
  pass "yosys generic synthesis: $(grep -E '^ +[0-9]+ cells$' "$out/yosys_generic.log" | tail -1 | tr -s ' ')"
else
  fail "yosys generic synthesis (see $out/yosys_generic.log)"
fi

lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
if [ -d "$lib_dir" ]; then
  mkdir -p "$out/lib"
  libs=""
  for group in SIMPLE AO OA INVBUF; do
    source=$(ls "$lib_dir" | grep "${group}_RVT_SS" | head -1)
    zcat "$lib_dir/$source" > "$out/lib/$group.lib"
    libs="$libs -liberty $out/lib/$group.lib"
  done
  cp "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$out/lib/SEQ.lib"
  if yosys -q -l "$out/yosys_asap7.log" -p "read_slang $rtl --top sgdma_tile_front; \
       synth -top sgdma_tile_front -flatten; \
       dfflibmap -dont_use DFFHQx4* -liberty $out/lib/SEQ.lib; \
       abc -D 667 $libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*; opt_clean; \
       stat $libs -liberty $out/lib/SEQ.lib" > /dev/null 2>&1; then
    pass "yosys ASAP7 synthesis: $(grep -E '^ +[0-9]+ +[0-9.E+]+ cells$' "$out/yosys_asap7.log" | tail -1 | tr -s ' ')"
  else
    fail "yosys ASAP7 synthesis (see $out/yosys_asap7.log)"
  fi
else
  fail "yosys ASAP7 synthesis: no libraries in $lib_dir"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
