#!/bin/bash
# BIST simulation of a database's netlist, or of the same netlist with failing SRAMs
#
# usage: run_bist_sim.sh good|bad ODB WORK_DIR

set -u
mode=$1
odb=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
scan=$root/tests/scan
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
name=bist-sim
if [ "$mode" = bad ]; then
  name=bist-sim-bad
fi

# A run takes under a minute of wall time.
limit=900
checks=15

give_up() {
  echo "$name: $1"
  echo "$name: 0 passed, 1 failed"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"
[ -f "$odb" ] || give_up "no database $odb"

# netlist
SCAN_ODB=$odb SCAN_NETLIST=$work/netlist.v \
  openroad -no_init -threads 1 -exit "$scan/write_netlist.tcl" > "$work/netlist.log" 2>&1
[ -s "$work/netlist.v" ] || give_up "no netlist written, see $work/netlist.log"

# cell models and compile
tclsh "$scan/cell_models.tcl" "$kit" "$work/netlist.v" "$work/cells.v" || give_up "cell models missing"
iverilog -g2012 -s bist_netlist_tb -o "$work/bist.vvp" \
  "$here/bist_netlist_tb.sv" "$work/cells.v" "$work/netlist.v" "$root/tb/models/fakeregfile_64x64.sv" \
  > "$work/compile.log" 2>&1 || give_up "compile failed, see $work/compile.log"

simulate() {
  local log=$work/$1.log
  shift
  timeout $limit vvp -n "$work/bist.vvp" "$@" > "$log" 2>&1
  if [ $? -eq 124 ]; then
    echo "time-out after $limit s" >> "$log"
  fi
}

# FAIL lines of a log by check name, sorted
failures() {
  awk '$1 == "FAIL" {print $2}' "$1" | sort | paste -sd ' '
}

passed=0
failed=0
verdict() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
  else
    echo "$2"
    failed=$((failed + 1))
  fi
}

# good netlist
if [ "$mode" = good ]; then
  SECONDS=0
  simulate simulation
  cat "$work/simulation.log"
  echo "simulation wall time: $SECONDS s"
  summary=$(grep '^checks: ' "$work/simulation.log")
  [ -n "$summary" ] || give_up "simulation ended without a result, see $work/simulation.log"
  grep -q '^bist_cycles: [0-9]' "$work/simulation.log" || give_up "no BIST cycle count in $work/simulation.log"
  test "$summary" = "checks: $checks passed, 0 failed"
  verdict $? "expected checks: $checks passed, 0 failed"
  echo "$name: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# Every SRAM gets a stuck-at-one read bit of its own (5 + 7 * BIST_FAIL bit, modulo
# 64), and in a second run grid bank 5 alone gets bit 0.
SECONDS=0
simulate all +sram_stuck=u_macro +sram_stuck_bit=5 +sram_stuck_step=7 &
simulate bank5 +runs=1 +sram_stuck=grid_bank[5] &
wait
echo "simulation wall time: $SECONDS s, two runs side by side"
for run in all bank5; do
  echo "--- $run"
  cat "$work/$run.log"
  grep -q '^checks: ' "$work/$run.log" || give_up "simulation $run ended without a result, see $work/$run.log"
done

expected="axi_fail_register axi_pass axi_status_pass pin_fail_register pin_pass pin_status_pass"
got=$(failures "$work/all.log")
test "$got" = "$expected"
verdict $? "all SRAMs stuck: failed checks '$got', expected '$expected'"
test "$(grep -c '_fail_register  *BIST_FAIL 0x0001ffff,' "$work/all.log")" -eq 2
verdict $? "all SRAMs stuck: BIST_FAIL is not 0x0001ffff after both runs"
test "$(grep '^stuck read bit ' "$work/all.log" | awk '{print $4}' | sort -u | wc -l)" -eq 17
verdict $? "all SRAMs stuck: the SRAM models did not take 17 different bits"

expected="pin_fail_register pin_pass pin_status_pass"
got=$(failures "$work/bank5.log")
test "$got" = "$expected"
verdict $? "grid bank 5 stuck: failed checks '$got', expected '$expected'"
grep -q '^FAIL  pin_fail_register  *BIST_FAIL 0x00000020, failing: grid_bank\[5\]\.u_collar\.u_sram\.u_macro$' "$work/bank5.log"
verdict $? "grid bank 5 stuck: BIST_FAIL does not name grid_bank[5] alone"

echo "$name: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
