#!/usr/bin/env bash
# Landing checks of chiusi_ldpc: the project's test command
set -u -o pipefail

cd "$(dirname "$0")/.."

# Mutants run since the bench first passed; coverage joins at RTL freeze
mutants=on
coverage=on

# The 1.0625 GHz grade, chiusi_ldpc, and the 1.125 GHz grade, which builds
# in a folder of its own
config=signoff/chiusi_ldpc.toml
placed_def=build/flow/2_3_place.def
grade=chiusi_ldpc_1125
grade_config=signoff/$grade.toml
grade_placed_def=build/$grade/flow/2_3_place.def

# A fresh clone has no build folder
if [ ! -d build ]; then
    if [ -L build ]; then
        mkdir -p "$(readlink build)"
    else
        mkdir build
    fi
fi
mkdir -p build/ci

# Tools that look for a home folder get a scratch one
if [ -z "${HOME:-}" ] || [ ! -d "$HOME" ] || [ ! -w "$HOME" ]; then
    export HOME=$PWD/build/ci/home
    mkdir -p "$HOME"
fi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

passed=0
failed=0

# Runs one step with a time limit and counts it. A step that cannot start,
# crashes or times out counts as failed.
step() {
    local name=$1 limit=$2
    shift 2
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    timeout --kill-after=60 "$limit" "$@" >"$log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
        return 0
    fi
    failed=$((failed + 1))
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
        echo "   failed: timed out after $limit"
    else
        echo "   failed with exit code $status after $((SECONDS - start)) s"
    fi
    tail -n 40 "$log" | sed 's/^/   | /'
    return 1
}

# Counts a step that could not run because an earlier one failed
skipped() {
    failed=$((failed + 1))
    echo "== $1: not run, because $2"
    echo "   failed"
}

# Sign-off on the sources: configuration, design description and bench
checks=lock,design,bench
[ "$mutants" = on ] && checks=$checks,mutants
[ "$coverage" = on ] && checks=$checks,coverage
step signoff 40m signoff run "$config" --only "$checks"
# The other grade shares the RTL and the bench, whose mutants and coverage
# the first step judges
step signoff-$grade 20m signoff run "$grade_config" --only lock,design,bench --out "build/signoff/$grade"

# Flow through global placement, the equivalence of its netlists to the RTL,
# the early sign-off, the floorplan, scan and target checks, and each of
# those checks seen to fail on a spoiled copy of the placed design
if step flow 50m make place; then
    step equivalence 30m make eq
    step early 15m signoff run "$config" --early "$placed_def"
    step targets 10m make check
    step check-tests 10m make test
else
    skipped equivalence "the flow failed"
    skipped early "the flow failed"
    skipped targets "the flow failed"
    skipped check-tests "the flow failed"
fi

# The other grade through global placement, and its early sign-off
if step flow-$grade 50m make GRADE=$grade place; then
    step early-$grade 15m signoff run "$grade_config" --early "$grade_placed_def" --out "build/signoff/$grade-early"
else
    skipped early-$grade "the flow failed"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
