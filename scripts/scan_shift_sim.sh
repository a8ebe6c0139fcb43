#!/usr/bin/env bash
# Scan shift check

set -u
cd "$(dirname "$0")/.."

name=scan_shift
netlist=${1:-build/isc_unit/6_final.v}
report=${2:-build/isc_unit/6_scan_chains.rpt}
work=build/checks/scan_shift
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
run_seconds=900

fail() {
  echo "CHECK $name FAIL: $*"
  exit 1
}

# Take the final netlist, or write it from the final database
if [ ! -f "$netlist" ] && [ "$netlist" = build/isc_unit/6_final.v ] && [ -f build/isc_unit/6_final.odb ]; then
  netlist=build/isc_unit/6_final.odb
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$report" ] || fail "no chain report $report"
mkdir -p "$work"
if [[ "$netlist" == *.odb ]]; then
  echo "scan_shift: writing the netlist of $netlist"
  printf 'set_thread_count 2\nread_db %s\nwrite_verilog %s\n' "$netlist" "$work/netlist.v" > "$work/write_netlist.tcl"
  openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist of $netlist (see $work/write_netlist.log)"
  netlist=$work/netlist.v
fi
echo "scan_shift: netlist $netlist, chains from $report"

# Read the chain lengths
mapfile -t lengths < <(sed -n 's/^chain \([0-9]*\) length \([0-9]*\)$/\2/p' "$report")
[ ${#lengths[@]} -eq 8 ] || fail "$report lists ${#lengths[@]} chains, not 8"
plusargs=()
for chain in "${!lengths[@]}"; do
  plusargs+=("+length$chain=${lengths[$chain]}")
done
echo "scan_shift: report lengths ${lengths[*]}"

# Build the cell models for every threshold voltage from the kit's, and black-box the SRAM
# The timing checks are dropped, which makes the run several times faster, and each flop's output
# gets 10 ps, because the zero-delay clock tree would otherwise let a flop take its neighbor's new
# value in the same edge.
[ -d "$kit_models" ] || fail "no kit models in $kit_models"
models=$work/cells.v
: > "$models"
for vt in R L SL; do
  for file in "$kit_models"/asap7sc7p5t_*.v "$kit_models"/empty.v; do
    sed -E -e '/^\t\/\/ Timing/,/^endmodule/{/^endmodule/!d}' \
      -e '/^\twire delayed_/d' \
      -e 's/delayed_//g' \
      -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' "$file" >> "$models"
  done
done
cat > "$work/fakeram_256x128.v" <<'VERILOG'
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;
endmodule
VERILOG

# Give taps, fill and decaps an empty model, and stop on any other cell without one
missing=$(grep -oE '^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u | while read -r master; do
  grep -q -E "^module $master\b" "$models" && continue
  if [[ "$master" =~ ^(TAPCELL|FILLER|DECAP) ]]; then
    echo "module $master; endmodule" >> "$models"
  else
    echo "$master"
  fi
done)
[ -z "$missing" ] || fail "no model for $(echo $missing)"

# Compile
echo "scan_shift: compiling"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb tb/scan_shift_tb.sv "$netlist" "$models" \
  "$work/fakeram_256x128.v" > "$work/compile.log" 2>&1
status=$?
grep -v -E "sorry: ifnone with an edge-sensitive path|Timing checks are not supported" "$work/compile.log"
[ $status -eq 0 ] || fail "Icarus did not compile the netlist (see $work/compile.log)"

# Shift
echo "scan_shift: shifting"
timeout $run_seconds vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
[ $status -ne 124 ] || fail "the simulation ran past $run_seconds s"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work/run.log" | tail -1)
case "$verdict" in
  "SCAN PASS"*) echo "CHECK $name PASS" ;;
  "SCAN FAIL"*) fail "${verdict#SCAN FAIL: }" ;;
  *) fail "the simulation ended without a verdict" ;;
esac
