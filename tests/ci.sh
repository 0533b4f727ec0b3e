#!/usr/bin/env bash
# Every landing: unit benches, sign-off of the bench, the flow through placement and the early checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (build/ci/$name.log)"
        tail -15 "build/ci/$name.log"
    fi
}

# Flow through global placement, beside the simulations
make flow > build/ci/flow.log 2>&1 &
flow_pid=$!

step unit_front tests/front/run.sh
step unit_acq python3 tests/acq/run.py
step unit_demod tests/demod/run.sh
step unit_back python3 tests/back/run.py
step signoff_bench signoff run signoff/fluke_rx.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci

echo "== flow"
if wait "$flow_pid"; then
    passed=$((passed + 1))
    echo "PASS flow"
    tail -12 build/ci/flow.log
else
    failed=$((failed + 1))
    echo "FAIL flow (build/ci/flow.log)"
    tail -20 build/ci/flow.log
fi

step signoff_early signoff run signoff/fluke_rx.toml --early build/fluke_rx/place.odb --out build/signoff_early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
