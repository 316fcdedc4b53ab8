#!/bin/bash
# Scan shift simulation of a placed database, or of a copy with broken chains
#
# usage: run_scan_sim.sh good|bad ODB CHAIN_LIST WORK_DIR

set -u
mode=$1
odb=$2
chains=$3
work=$4
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
name=scan-sim
if [ "$mode" = bad ]; then
  name=scan-sim-bad
fi

# The bad netlist bypasses one flop of chain 6 and swaps the inputs of chains 2 and 9.
skip_chain=6
swap_chains="2 9"
broken="2 6 9"

give_up() {
  echo "$name: $1"
  echo "$name: 0 passed, 1 failed"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"
[ -f "$odb" ] || give_up "no database $odb"
[ -f "$chains" ] || give_up "no chain list $chains"

# netlist
if [ "$mode" = bad ]; then
  SCAN_ODB=$odb SCAN_CHAINS=$chains SCAN_NETLIST=$work/netlist.v \
    SCAN_SKIP_CHAIN=$skip_chain SCAN_SWAP_CHAINS=$swap_chains \
    openroad -no_init -threads 1 -exit "$here/make_bad_chains.tcl" > "$work/netlist.log" 2>&1
else
  SCAN_ODB=$odb SCAN_NETLIST=$work/netlist.v \
    openroad -no_init -threads 1 -exit "$here/write_netlist.tcl" > "$work/netlist.log" 2>&1
fi
[ -s "$work/netlist.v" ] || give_up "no netlist written, see $work/netlist.log"

# cell models and simulation
tclsh "$here/cell_models.tcl" "$kit" "$work/netlist.v" "$work/cells.v" || give_up "cell models missing"
iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$here/scan_shift_tb.sv" "$work/cells.v" "$work/netlist.v" "$root/tb/models/fakeregfile_64x64.sv" \
  > "$work/compile.log" 2>&1 || give_up "compile failed, see $work/compile.log"
vvp -n "$work/scan_shift.vvp" +chains="$chains" 2>&1 | tee "$work/simulation.log"

summary=$(grep '^chains: ' "$work/simulation.log")
[ -n "$summary" ] || give_up "simulation ended without a result, see $work/simulation.log"

# verdicts
if [ "$mode" = good ]; then
  passed=$(echo "$summary" | sed -E 's/^chains: ([0-9]+) passed, ([0-9]+) failed/\1/')
  failed=$(echo "$summary" | sed -E 's/^chains: ([0-9]+) passed, ([0-9]+) failed/\2/')
  [ $((passed + failed)) -eq 16 ] || failed=$((failed + 1))

  # Every scan flop of the netlist must be on a chain.
  flops=$(grep -cE '^\s*SDFH\w+\s' "$work/netlist.v")
  listed=$(awk 'NR > 1 && NF >= 4' "$chains" | wc -l)
  echo "scan flops: $flops in the netlist, $listed on chains"
  if [ "$flops" -eq "$listed" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
else
  # Every chain must get the verdict that its edit calls for.
  passed=0
  failed=0
  for chain in $(seq 0 15); do
    verdict=$(awk -v chain="$chain" '$1 == chain && ($NF == "pass" || $NF == "FAIL") {print $NF}' "$work/simulation.log")
    expected=pass
    if [[ " $broken " == *" $chain "* ]]; then
      expected=FAIL
    fi
    if [ "$verdict" = "$expected" ]; then
      passed=$((passed + 1))
    else
      echo "chain $chain: expected $expected, got ${verdict:-nothing}"
      failed=$((failed + 1))
    fi
  done
fi
echo "$name: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
