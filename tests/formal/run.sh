#!/usr/bin/env bash
# Mutant proofs of isc_unit

set -euo pipefail

# Read rtl/ unless RTL names another copy
rtl=${RTL:-rtl}
build=build/formal
here=tests/formal
design=designs/isc_unit.json

if [[ ! -f $design || ! -d $here ]]; then
  echo "run.sh: run from the repository root" >&2
  exit 2
fi
for tool in yosys sby python3 yices-smt2; do
  if ! command -v "$tool" >/dev/null; then
    echo "run.sh: $tool is not installed" >&2
    exit 2
  fi
done

mkdir -p "$build"
start=$SECONDS

# Flatten one copy of the unit
# Clock gates become enables on core_clk, and the SRAM macros stay as empty cells.
flatten() {
  local source=$1 out=$2
  local files
  files=$(python3 -c "import json; print(' '.join('$source/' + f.split('/', 1)[1] for f in json.load(open('$design'))['files']))")
  yosys -q -l "${out%.json}.log" -p "
    read_verilog -sv $here/cells.v
    read_slang --top isc_unit --single-unit --compat vcs --ignore-timing --ignore-assertions --unroll-limit 100000 -I $source $files
    hierarchy -top isc_unit
    proc
    flatten
    opt_clean
    formalff -declockgate
    opt_clean
    dffunmap
    opt_clean
    select -assert-none t:\$dlatch
    write_json $out
  " >/dev/null
}

# Read a checker with its probe attributes
checker() {
  yosys -q -p "read_verilog -formal -sv $here/$1.sv; chparam -set LANES $lanes $1; proc; write_json $build/$1.json"
}

echo "run.sh: flattening the unit from $rtl"
flatten "$rtl" "$build/gold.json"

# Take the lane count from the built product engine
lanes=$(python3 -c "import json; nets = json.load(open('$build/gold.json'))['modules']['isc_unit']['netnames']; print(3 if 'u_product_engine.three_lanes.spill_count' in nets else 4)")
echo "run.sh: the product engine has $lanes lanes"
checker clear_sweep_108
checker weight_read_99

# Mutant 99: ~base_witness stuck at 1 in the E3 request of the round engine
echo "run.sh: building mutant 99 and its failing variant"
python3 $here/mutate.py --rtl "$rtl" --out "$build/m99/rtl" --file isc_round_engine.sv \
  --find "((read_request & ~base_witness) |" \
  --replace "((read_request & (~base_witness | 1'(bank == 3))) |"
flatten "$build/m99/rtl" "$build/m99/gate.json"
# Its failing variant never reads E3 for a group, so from round 2 on the second pair takes stale Z
python3 $here/mutate.py --rtl "$rtl" --out "$build/m99_fail/rtl" --file isc_round_engine.sv \
  --find "((read_request & ~base_witness) |" \
  --replace "((read_request & (~base_witness & 1'(bank != 3))) |"
flatten "$build/m99_fail/rtl" "$build/m99_fail/gate.json"

e3_free=(--free 'u_sram_e3.chip_enable' --free 'u_sram_e3.read_issued' --free 'u_sram_e3.read_returned'
         --free 'u_sram_e3.rdata')
python3 $here/miter.py --gold "$build/gold.json" --gate "$build/m99/gate.json" "${e3_free[@]}" \
  --checker "$build/weight_read_99.json" --out "$build/m99/miter.json"
python3 $here/miter.py --gold "$build/gold.json" --gate "$build/m99_fail/gate.json" "${e3_free[@]}" \
  --checker "$build/weight_read_99.json" --out "$build/m99_fail/miter.json"

# Mutant 108: the whole next value of clearing inverted
echo "run.sh: building mutant 108 and its failing variant"
clear_free=(--free 'u_weight_loader.clearing' --free 'u_weight_loader.clear_address'
            --free 'u_weight_loader.clear_done' --free 'u_sram_a?.chip_enable' --free 'u_sram_a?.address')
mkdir -p "$build/m108" "$build/m108_fail"
python3 $here/miter.py --gold "$build/gold.json" --gate "$build/gold.json" "${clear_free[@]}" \
  --mutate-next u_weight_loader.clearing:invert \
  --checker "$build/clear_sweep_108.json" --out "$build/m108/miter.json"
# Its failing variant never clears, so LOAD never ends
python3 $here/miter.py --gold "$build/gold.json" --gate "$build/gold.json" "${clear_free[@]}" \
  --mutate-next u_weight_loader.clearing:0 \
  --checker "$build/clear_sweep_108.json" --out "$build/m108_fail/miter.json"

# Invert the flip-flop behind link_west_out, which changes that output from the first cycle
echo "run.sh: building the output variants"
mkdir -p "$build/m99_output" "$build/m108_output"
python3 $here/miter.py --gold "$build/gold.json" --gate "$build/gold.json" "${e3_free[@]}" \
  --mutate-next u_link_west.link_out:invert \
  --checker "$build/weight_read_99.json" --out "$build/m99_output/miter.json"
python3 $here/miter.py --gold "$build/gold.json" --gate "$build/gold.json" "${clear_free[@]}" \
  --mutate-next u_link_west.link_out:invert \
  --checker "$build/clear_sweep_108.json" --out "$build/m108_output/miter.json"

# Run two sby jobs at a time, each with a base case and an induction process
run() {
  local script=$1 task=$2 dir=$3
  sby -f -j 2 -d "$build/$dir/sby" "$here/$script.sby" "$task" > "$build/$dir/sby.log" 2>&1 || true
}
echo "run.sh: running the proofs"
run m108 proof m108 &
run m99 proof m99 &
wait
echo "run.sh: running the failing variants"
run m108 fail m108_fail &
run m99 fail m99_fail &
wait
run m108 output m108_output &
run m99 output m99_output &
wait

# Judge each run by its sby status
result() {
  local log=$1
  sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$log" | tail -n 1
}
failed=0
printf '%-10s %-8s %-10s %s\n' check wanted got log
for entry in m108:PASS m99:PASS m108_fail:NOTPASS m99_fail:NOTPASS m108_output:FAIL m99_output:FAIL; do
  dir=${entry%%:*}
  wanted=${entry##*:}
  got=$(result "$build/$dir/sby.log")
  got=${got:-ERROR}
  ok=yes
  if [[ $wanted != NOTPASS && $got != "$wanted" ]]; then
    ok=no
  fi
  # A failing variant must be refuted, not stopped by an error or a timeout
  if [[ $wanted == NOTPASS && $got != FAIL && $got != UNKNOWN ]]; then
    ok=no
  fi
  printf '%-10s %-8s %-10s %s\n' "$dir" "$wanted" "$got" "$build/$dir/sby.log"
  grep -h "failed assertion" "$build/$dir/sby.log" | sed 's/^.*summary: */    /' | head -n 3 || true
  if [[ $ok == no ]]; then
    failed=1
  fi
done

echo "run.sh: finished in $((SECONDS - start)) s"
if [[ $failed != 0 ]]; then
  echo "run.sh: FAIL"
  exit 1
fi
echo "run.sh: PASS"
