#!/usr/bin/env bash
# Build and sign-off of both grades and their pairs

set -u -o pipefail

# Take each grade from the commands below, and none from the make that started the script: neither its flags nor
# the paths of its grade's views and package
unset MAKEFLAGS MFLAGS VIEWS_DB VIEWS_DIR OGU_VIEWS
export OGU_GRADE=ogu

# Each grade's runs take half of the cores, since the two grades are signed off side by side
cores=${SIGNOFF_CORES:-10}
grade_cores=$(( cores / 2 ))
out=build/signoff
mkdir -p $out $out/ogu_fast_checks
summary=$out/summary.txt
: > $summary

# Run one step, keep its log, and note its exit status; return that status
step() {
    local name=$1
    shift
    echo "signoff_all: $name"
    local start=$(date +%s)
    "$@" 2>&1 | tee $out/$name.log
    local status=${PIPESTATUS[0]}
    local verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $out/$name.log | tail -1)
    printf '%-24s exit %d  %4d s  %s\n' $name $status $(( $(date +%s) - start )) "$verdict" | tee -a $summary
    return $status
}

# Run the project's checks of one grade, one after another at two threads each
# Release 1.0 keeps its step names and make commands. The ogu_fast steps keep their logs in a folder of their own,
# because each sign-off run empties its own output folder.
checks() {
    local prefix=$1
    shift
    local failed=0
    step ${prefix}scan_flush make -s scan-flush "$@" || failed=1
    step ${prefix}reset_four_state make -s reset-four-state "$@" || failed=1
    step ${prefix}bench_clocks env BENCH_CLOCKS_JOBS=2 make -s bench-clocks "$@" || failed=1
    step ${prefix}check_layout make -s check-layout "$@" || failed=1
    step ${prefix}clock_figures make -s clock-figures "$@" || failed=1
    step ${prefix}liberty_vs_extracted make -s liberty-vs-extracted "$@" || failed=1
    return $failed
}

# Build one grade up to its pair, then sign it off with its checks beside: its macro, then its pair, which reads
# the macro's report, then the pair's flat timing. The flat timing waits for the checks too: started beside them,
# it found the pair's netlist and extraction missing. Each grade signs off as soon as it is built, while the other
# grade may still be building.
grade() {
    local grade_name=$1 macro=$2 pair=$3 prefix=$4 log=$5
    shift 5
    local failed=0
    step ${prefix}build make GRADE=$grade_name gds views pair-gds || return 1
    checks "$prefix" "$@" > $log 2>&1 &
    local checks_pid=$!
    step $macro signoff run signoff/$macro.toml --out $out/$macro -j $grade_cores ${SIGNOFF_ARGS:-} || failed=1
    step $pair signoff run signoff/$pair.toml --out $out/$pair -j $grade_cores ${SIGNOFF_ARGS:-} || failed=1
    wait $checks_pid || failed=1
    step ${prefix}pair_flat_timing make -s pair-flat-timing "$@" || failed=1
    return $failed
}

# Both grades side by side
grade ogu ogu ogu_pair "" $out/checks.log > $out/grade_ogu.log 2>&1 &
ogu_pid=$!
grade ogu_fast ogu_fast ogu_fast_pair ogu_fast_checks/ $out/ogu_fast_checks/checks.log GRADE=ogu_fast \
    > $out/grade_ogu_fast.log 2>&1 &
fast_pid=$!

failed=0
wait $ogu_pid || failed=1
wait $fast_pid || failed=1

echo "signoff_all: summary in $summary"
cat $summary
exit $failed
