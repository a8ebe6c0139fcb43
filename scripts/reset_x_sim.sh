#!/usr/bin/env bash
# Reset X-propagation check

set -u
cd "$(dirname "$0")/.."

name=reset_x
rtl_dir=${1:-rtl}
work=build/checks/reset_x
run_seconds=60

fail() {
  echo "CHECK $name FAIL: $*"
  exit 1
}

# Collect the sources, package first
[ -f "$rtl_dir/isc_pkg.sv" ] || fail "no $rtl_dir/isc_pkg.sv"
[ -f tb/reset_x_tb.sv ] || fail "no tb/reset_x_tb.sv"
sources=("$rtl_dir/isc_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  case "$(basename "$file")" in
    isc_pkg.sv | isc_pair.sv) ;;
    *) sources+=("$file") ;;
  esac
done
models=(tb/models/*.sv)
[ -f "${models[0]}" ] || fail "no cell models in tb/models"
echo "reset_x: ${#sources[@]} RTL files from $rtl_dir, ${#models[@]} models"

# Compile
# Leave the RTL's own assertions out, because they fire on the unknown state before a domain's
# first reset.
mkdir -p "$work"
iverilog -g2012 -gno-assertions -o "$work/reset_x.vvp" -s reset_x_tb \
  "${sources[@]}" "${models[@]}" tb/reset_x_tb.sv > "$work/compile.log" 2>&1
status=$?
approximations=$(grep -c "sorry: constant selects in always_" "$work/compile.log")
grep -v "sorry: constant selects in always_" "$work/compile.log"
echo "reset_x: Icarus widened the sensitivity of $approximations always_comb selects"
[ $status -eq 0 ] || fail "Icarus did not compile the RTL (see $work/compile.log)"

# Run each start order at both alignments to aclk
# The second alignment also ties east_end high.
failed=()
for start in power_on core_first axi_first running; do
  for skew in 0 1; do
    run="$start.skew$skew"
    echo "reset_x: run $run"
    timeout $run_seconds vvp -n "$work/reset_x.vvp" +$start +skew=$skew > "$work/$run.log" 2>&1
    status=$?
    grep -v "checked in" "$work/$run.log" | sed 's/^/  /'
    if [ $status -eq 124 ]; then
      failed+=("$run timed out")
    elif grep -q -E "^RESETX (FAIL|unknown)|ERROR|error:" "$work/$run.log"; then
      failed+=("$run: $(grep -m1 -E '^RESETX (FAIL|unknown)|ERROR|error:' "$work/$run.log")")
    elif [ $status -ne 0 ] || [ "$(grep -c '^RESETX PASS' "$work/$run.log")" -ne 1 ]; then
      failed+=("$run ended without a verdict")
    fi
  done
done

# Verdict
if [ ${#failed[@]} -gt 0 ]; then
  printf 'reset_x: %s\n' "${failed[@]}"
  fail "${#failed[@]} of 8 runs: ${failed[0]}"
fi
echo "CHECK $name PASS"
