#!/bin/bash
# Four-state simulation of the RTL, or of a copy with one reset removed
#
# usage: run_four_state.sh good|bad WORK_DIR

set -u
mode=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
name=four-state
rtl=$root/rtl
if [ "$mode" = bad ]; then
  name=four-state-bad
  rtl=$work/rtl
fi

give_up() {
  echo "$name: $1"
  echo "$name: 0 passed, 1 failed"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"

# The bad copy keeps the isolation pipeline's valid bits out of reset.
if [ "$mode" = bad ]; then
  tclsh "$here/remove_reset.tcl" "$root/rtl" "$rtl" iso_isolation.sv "valid <= '0;" \
    || give_up "the reset could not be removed"
fi

# The kit cells in the RTL wrappers take the kit's models, renamed to their flavour.
cat "$rtl/iso_clock_gate.sv" "$rtl/iso_mode_buffer.sv" > "$work/wrappers.sv"
tclsh "$here/../scan/cell_models.tcl" "$kit" "$work/wrappers.sv" "$work/cells.v" \
  || give_up "no model for the wrappers' kit cells"
sources=$(ls "$rtl"/*_pkg.sv; ls "$rtl"/*.sv | grep -v '_pkg\.sv$')
iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" "$here/four_state_tb.sv" $sources \
  "$root/tb/models/fakeregfile_64x64.sv" "$work/cells.v" \
  > "$work/compile.log" 2>&1 || give_up "compile failed, see $work/compile.log"
vvp -n "$work/four_state.vvp" 2>&1 | tee "$work/simulation.log"

summary=$(grep '^checks: ' "$work/simulation.log")
[ -n "$summary" ] || give_up "simulation ended without a result, see $work/simulation.log"
passed=$(echo "$summary" | sed -E 's/^checks: ([0-9]+) passed, ([0-9]+) failed/\1/')
failed=$(echo "$summary" | sed -E 's/^checks: ([0-9]+) passed, ([0-9]+) failed/\2/')

# The bad copy must fail, and on res_valid, which the removed reset reaches.
if [ "$mode" = bad ]; then
  passed=0
  failed=0
  if grep -q '^checks: [0-9]* passed, [1-9][0-9]* failed' "$work/simulation.log"; then
    passed=$((passed + 1))
  else
    echo "the bench passed the copy without the reset"
    failed=$((failed + 1))
  fi
  if grep -q '^FAIL  res_valid unknown' "$work/simulation.log"; then
    passed=$((passed + 1))
  else
    echo "res_valid was not found unknown"
    failed=$((failed + 1))
  fi
fi
echo "$name: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
