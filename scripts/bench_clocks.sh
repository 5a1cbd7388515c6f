#!/usr/bin/env bash
# Testbench runs at other clock settings

set -uo pipefail
cd "$(dirname "$0")/.."

# Pick the testbench
top=${1:-ogu_tb}
case $top in
  ogu_tb)
    default_tests="smoke workload hits edges exit_flood core_reset ctrl_reset joint_reset axi chain reload drift"
    extra_sources=""
    ;;
  ogu_pair_tb)
    default_tests="smoke workload chain axi resets prior exits drift"
    extra_sources="rtl/ogu_pair.sv"
    ;;
  *)
    echo "FAIL bench_clocks setup: no testbench $top"
    exit 1
    ;;
esac
work=${BENCH_CLOCKS_DIR:-build/checks/bench_clocks}/$top
jobs=${BENCH_CLOCKS_JOBS:-8}
tests=${BENCH_CLOCKS_TESTS:-$default_tests}
seeds=${BENCH_CLOCKS_SEEDS:-"1 2 3"}

# core_clk and ctrl_clk periods in ns: the whole ratio, slow drifts both ways, the 1.25 GHz grade, and far ratios
# A third figure fixes the phase of ctrl_clk: its edges on even core_clk edges, on even and odd drive points
# (100 ps after an edge), and its own drive point (200 ps after its edge) on core_clk edges.
clocks=${BENCH_CLOCKS:-"0.889/1.778 0.889/1.779 0.889/1.777 0.800/1.778 0.889/1.200 0.889/0.900 0.889/2.500 0.889/3.300 0.700/1.778 1.100/1.778 0.889/1.778/0.000 0.889/1.778/0.100 0.889/1.778/0.989 0.889/1.778/0.689"}
mkdir -p "$work/logs"
echo "bench_clocks: $top, tests $tests"
echo "bench_clocks: clocks $clocks, seeds $seeds, work in $work"

# Build the testbench as the sign-off command does, with the project's own SRAM and clock gate models
sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
  echo "FAIL bench_clocks setup: design.json cannot be read"
  exit 1
}
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$work/obj" --cc --main --exe --prefix Vbench --top-module $top \
    -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl -I. \
    sim/fakeram_256x128.v sim/fakeregfile_128x64.v sim/icg_model.v $sources $extra_sources tb/$top.sv > "$work/build.log" 2>&1 ||
   ! make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL bench_clocks setup: Verilator did not build the testbench, see $work/build.log"
  exit 1
fi
echo "bench_clocks: $top built"

# List the runs
# The drift test fails at once where the clocks keep one phase, so it runs only where they drift.
runs=()
for setting in $clocks; do
  IFS=/ read -r core ctrl phase <<< "$setting"
  phase=${phase:-drawn}
  whole=$(python3 -c "r = $ctrl / $core; print(int(abs(r - round(r)) * $core < 0.0005))")
  for test in $tests; do
    if [ "$test" = drift ] && [ "$whole" = 1 ]; then
      continue
    fi
    for seed in $seeds; do
      runs+=("$test $core $ctrl $phase $seed")
    done
  done
done
echo "bench_clocks: ${#runs[@]} runs"

# Run them side by side, each with a time-out
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -L 1 sh -c '
  log="$0/logs/$1_$2_$3_$4_$5.log"
  fixed=""
  [ "$4" = drawn ] || fixed="+ctrl_phase_ns=$4"
  timeout 600 "$0/obj/bench" +verilator+seed+$5 +test=$1 +seed=$5 +period_ns=$2 +ctrl_period_ns=$3 $fixed > "$log" 2>&1
  if tail -n 20 "$log" | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL\|^ERROR\|%Error" "$log"; then
    echo "PASS $1 core $2 ctrl $3 phase $4 seed $5"
  else
    echo "FAIL $1 core $2 ctrl $3 phase $4 seed $5, see $log"
  fi' "$work" > "$work/results.txt" 2>&1

# Report every failure and the totals
passed=$(grep -c '^PASS' "$work/results.txt")
failed=$(grep -c '^FAIL' "$work/results.txt")
grep '^FAIL' "$work/results.txt"
echo "bench_clocks: $top, $passed passed, $failed failed of ${#runs[@]}"
if [ "$failed" -ne 0 ] || [ "$passed" -ne "${#runs[@]}" ]; then
  echo "FAIL bench_clocks $top"
  exit 1
fi
echo "PASS bench_clocks $top"
