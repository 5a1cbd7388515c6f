#!/usr/bin/env bash
# Sign-off of both levels

set -u -o pipefail
cores=${SIGNOFF_CORES:-8}
out=build/signoff
mkdir -p $out
summary=$out/summary.txt
: > $summary
failed=0

# Run one step, keep its log, and note its exit status
step() {
    local name=$1
    shift
    echo "signoff_all: $name"
    local start=$(date +%s)
    "$@" 2>&1 | tee $out/$name.log
    local status=${PIPESTATUS[0]}
    local verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $out/$name.log | tail -1)
    printf '%-24s exit %d  %4d s  %s\n' $name $status $(( $(date +%s) - start )) "$verdict" | tee -a $summary
    [ $status -eq 0 ] || failed=1
}

# Run the macro's sign-off, then the pair's, which reads the macro's report
# The project's own checks run beside them, one after another, at two threads each. The pair's flat timing
# waits for both runs: started beside them, it found the pair's netlist and extraction missing.
checks() {
    step scan_flush make -s scan-flush
    step reset_four_state make -s reset-four-state
    step bench_clocks env BENCH_CLOCKS_JOBS=2 make -s bench-clocks
    step check_layout make -s check-layout
    step clock_figures make -s clock-figures
    step liberty_vs_extracted make -s liberty-vs-extracted
    [ $failed -eq 0 ]
}
checks > $out/checks.log 2>&1 &
checks_pid=$!
step ogu signoff run signoff/ogu.toml --out $out/ogu -j $cores ${SIGNOFF_ARGS:-}
step ogu_pair signoff run signoff/ogu_pair.toml --out $out/ogu_pair -j $cores ${SIGNOFF_ARGS:-}
wait $checks_pid || failed=1

# Flat timing of the pair reads both sign-off runs' netlists and extractions, so it runs last
step pair_flat_timing make -s pair-flat-timing

echo "signoff_all: summary in $summary"
cat $summary
exit $failed
