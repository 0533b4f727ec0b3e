#!/usr/bin/env bash
# Every landing: sign-off of the bench with coverage and mutants, the flow through placement and the early checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Cores
# At most eight (CI_CORES overrides). The simulations take all but one, and the
# flow and the early check run on two threads beside them, because the flow
# keeps about one and a half busy and ends several minutes before the mutants.
available=$(nproc)
cores=${CI_CORES:-$((available < 8 ? available : 8))}
if [ "$cores" -lt 3 ]; then
    echo "ci: at least 3 cores are needed, got $cores" >&2
    exit 1
fi
bench_cores=$((cores - 1))
layout_cores=2
echo "ci: $cores cores, $bench_cores threads for the simulations, $layout_cores for the flow"

passed=0
failed=0
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s, build/ci/$name.log)"
        tail -15 "build/ci/$name.log"
    fi
}

# Flow through placement with its floorplan check, then the early sign-off
# This branch runs beside the simulations and prints when they are done.
rm -f build/ci/layout.out build/ci/layout.count
(
    step flow make --no-print-directory flow NUM_CORES=$layout_cores
    if [ "$failed" -eq 0 ]; then
        tail -12 build/ci/flow.log
        step signoff_early signoff run signoff/fluke_rx.toml --early build/fluke_rx/place.odb \
            -j $layout_cores --out build/signoff_early
    else
        failed=$((failed + 1))
        echo "FAIL signoff_early (not run, no placed database)"
    fi
    echo "$passed $failed" > build/ci/layout.count
) > build/ci/layout.out 2>&1 &
layout_pid=$!

# Soft-reset paths into registers that the soft reset does not clear
step soft_reset_paths python3 scripts/soft_reset_paths.py build/soft_reset_paths

# Bench, coverage, mutants and the planted faults on the RTL
# A fault patch that no longer applies to the RTL fails here, before a layout is signed off.
step signoff_bench signoff run signoff/fluke_rx.toml --only lock,design,bench,coverage,mutants,faults \
    -j $bench_cores --out build/signoff_ci

if [ "$failed" -eq 0 ]; then
    grep -e '^PASS  ' -e '^N/A  ' -e '^SIGNOFF' build/ci/signoff_bench.log
fi

# Bursts across the tone_step range, one run a setting
# The sign-off bench takes at most twelve runs and repeats each eight times at
# gate level, so these seven run here on the RTL alone.
step bench_tone_range env BENCH_OUT=build/ci/bench_tone_range BENCH_JOBS=$bench_cores tests/bench/run.sh \
    +test=tone_range@+chip_len=7@+tone_step=28@+seed=20 +test=tone_range@+chip_len=9@+tone_step=23@+seed=20 \
    +test=tone_range@+chip_len=6@+tone_step=41@+seed=20 +test=tone_range@+chip_len=7@+tone_step=35@+seed=20 \
    +test=tone_range@+chip_len=8@+tone_step=31@+seed=20 +test=tone_range@+chip_len=9@+tone_step=27@+seed=20 \
    +test=tone_range@+chip_len=10@+tone_step=24@+seed=20

wait "$layout_pid"
cat build/ci/layout.out
if read -r layout_passed layout_failed < build/ci/layout.count; then
    passed=$((passed + layout_passed))
    failed=$((failed + layout_failed))
else
    failed=$((failed + 1))
    echo "FAIL layout (the flow branch stopped without a result)"
fi

echo "ci: $passed passed, $failed failed, $SECONDS s"
[ "$failed" -eq 0 ]
