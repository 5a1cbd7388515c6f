#!/usr/bin/env bash
# Four-state reset simulation of the ogu RTL

set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-${RTL_DIR:-rtl}}
work=${RESET_FOUR_STATE_DIR:-build/checks/reset_four_state}/$(basename "$rtl_dir")_sim
mkdir -p "$work"
echo "reset_four_state: RTL in $rtl_dir, work in $work"

# Put the package ahead of the modules that import it
if [ ! -f "$rtl_dir/ogu_pkg.sv" ]; then
  echo "FAIL reset_four_state setup: no $rtl_dir/ogu_pkg.sv"
  exit 1
fi
sources=("$rtl_dir/ogu_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/ogu_pkg.sv" ] || sources+=("$file")
done

# Compile with the SRAM and clock gate models
# Icarus prints a 'sorry' for each constant select in an always_* block and still builds, so those lines are counted, not shown.
if ! iverilog -g2012 -s reset_four_state_tb -o "$work/reset_four_state.vvp" \
    tb/reset_four_state_tb.sv sim/*.v "${sources[@]}" > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log" | head -20
  echo "FAIL reset_four_state setup: Icarus did not build the RTL, see $work/compile.log"
  exit 1
fi
echo "reset_four_state: compiled ${#sources[@]} RTL files, $(grep -c "sorry: constant selects" "$work/compile.log") constant-select notes"

# Simulate and end on the testbench's verdict
vvp -n "$work/reset_four_state.vvp" 2>&1 | tee "$work/reset_four_state.log" | grep -v '\$finish called'
verdict=$(grep -E "^(PASS|FAIL) reset_four_state" "$work/reset_four_state.log" | tail -n 1)
if [ -z "$verdict" ]; then
  echo "FAIL reset_four_state setup: the simulation ended without a verdict, see $work/reset_four_state.log"
  exit 1
fi
[[ $verdict == PASS* ]]
