#!/usr/bin/env bash
# ============================================================================
# ci.sh  Integration checks, one line of verdict each
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# A background step writes its exit code and seconds to a status file, which
# collect reads after the wait.
background_one() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" >build/ci/$name.log 2>&1
    echo "$? $((SECONDS - start))" >build/ci/$name.status
}

collect() {
    local name=$1
    local log=build/ci/$name.log
    local code seconds
    read -r code seconds <build/ci/$name.status || code=1
    if [ "$code" = 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name  ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  (${seconds:-?} s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# ---------------------------------------------------------------- specification side
step lock          signoff lock
step model_tests   python3 -m pytest -q tests

# The WRITE rate table of interface section 4.3, on eight draws of phases,
# without crossing delays and at the constraints' 500 ps bound
step write_rate       make -j 4 write-rate RATE_SETS=8 RATE_CSV=build/ci/write_rate.csv
step write_rate_500   make -j 4 write-rate RATE_SETS=8 RATE_CROSS=500_500 RATE_CSV=build/ci/write_rate_500.csv
step write_rate_case  make write-rate-case

# No write word lost at WRITE_LEAD 0 to 3 with the TX FIFO's pointer
# crossings delayed, eight draws at each delay
step write_cross      make -j 4 write-cross CROSS_SETS=8 CROSS_CSV=build/ci/write_cross.csv
step write_cross_case make write-cross-case

# The function checks build their own simulators and run beside the flows,
# the two levels side by side at four jobs each, with address randomization
# off. With it on,
# sign-off's RTL reader once stopped part-way on the top's sources (58 s in,
# no message) and in one read of nine by hand dropped all ten
# fakeram_256x64 instances, which failed every bench run of the mutant
# check. With it off, four reads by hand came out alike and whole.
norandom="setarch $(uname -m) -R"
function_checks() {
    background_one lane_function $norandom signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/lane-function &
    background_one top_function  $norandom signoff run signoff/top.toml  --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/top-function &
    wait
}
function_checks &

# ---------------------------------------------------------------- lane flow
# Early sign-off reads only the placed DEF, so it runs beside the later
# stages of its level.
step lane_place       make place LEVEL=lane
background_one lane_early signoff run signoff/lane.toml --early build/lane/place.def -j 4 --out build/signoff/lane-early &
step lane_flow        make flow LEVEL=lane
step lane_floorplan   make check-floorplan LEVEL=lane CHECK_STAGE=place
step lane_result      make check-flow LEVEL=lane CHECK_STAGE=finish
step lane_equivalence make equivalence LEVEL=lane

# ---------------------------------------------------------------- top flow
step top_place        make place LEVEL=top
background_one top_early signoff run signoff/top.toml --early build/top/place.def -j 4 --out build/signoff/top-early &
step top_flow         make flow LEVEL=top
step top_floorplan    make check-floorplan LEVEL=top CHECK_STAGE=place
step top_result       make check-flow LEVEL=top CHECK_STAGE=finish
step top_equivalence  make equivalence LEVEL=top

wait
collect lane_early
collect top_early
collect lane_function
collect top_function

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
