#!/usr/bin/env bash
# Sign-off of both grades and their pairs

set -u -o pipefail

# Take each grade from the commands below, and none from the make that started the script
unset MAKEFLAGS MFLAGS
export OGU_GRADE=ogu

cores=${SIGNOFF_CORES:-8}
out=build/signoff
mkdir -p $out $out/ogu_fast_checks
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

# Run the project's checks of one grade, one after another at two threads each
# Release 1.0 keeps its step names and make commands. The ogu_fast steps keep their logs in a folder of their own,
# because each sign-off run empties its own output folder.
checks() {
    local prefix=$1
    shift
    step ${prefix}scan_flush make -s scan-flush "$@"
    step ${prefix}reset_four_state make -s reset-four-state "$@"
    step ${prefix}bench_clocks env BENCH_CLOCKS_JOBS=2 make -s bench-clocks "$@"
    step ${prefix}check_layout make -s check-layout "$@"
    step ${prefix}clock_figures make -s clock-figures "$@"
    step ${prefix}liberty_vs_extracted make -s liberty-vs-extracted "$@"
    [ $failed -eq 0 ]
}

# Run each grade's checks beside the sign-off runs, release 1.0's levels first and then ogu_fast's
# Each pair's run reads its macro's report. The pair's flat timing waits for both runs of its grade: started
# beside them, it found the pair's netlist and extraction missing.
checks "" > $out/checks.log 2>&1 &
checks_pid=$!
checks ogu_fast_checks/ GRADE=ogu_fast > $out/ogu_fast_checks/checks.log 2>&1 &
fast_checks_pid=$!

step ogu signoff run signoff/ogu.toml --out $out/ogu -j $cores ${SIGNOFF_ARGS:-}
step ogu_pair signoff run signoff/ogu_pair.toml --out $out/ogu_pair -j $cores ${SIGNOFF_ARGS:-}
wait $checks_pid || failed=1
step pair_flat_timing make -s pair-flat-timing

step ogu_fast signoff run signoff/ogu_fast.toml --out $out/ogu_fast -j $cores ${SIGNOFF_ARGS:-}
step ogu_fast_pair signoff run signoff/ogu_fast_pair.toml --out $out/ogu_fast_pair -j $cores ${SIGNOFF_ARGS:-}
wait $fast_checks_pid || failed=1
step ogu_fast_checks/pair_flat_timing make -s pair-flat-timing GRADE=ogu_fast

echo "signoff_all: summary in $summary"
cat $summary
exit $failed
