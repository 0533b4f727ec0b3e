#!/bin/sh
# Builds the demodulator unit bench with Verilator and runs every case
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/demod/bench
mkdir -p "$build"
cd "$root" || exit 1

python3 tests/demod/gen_cases.py > "$build/gen.log" || { echo "vector generation failed"; echo "0 passed, 1 failed"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module demod_tb \
    --Mdir "$build/obj" -o demod_tb \
    rtl/demod_sincos.v rtl/demod_tone_sincos.v rtl/viterbi_sincos.v rtl/demod_mult.v rtl/nco_rotator.v rtl/matched_filter.v rtl/viterbi.v \
    tests/demod/demod_tb.sv > "$build/build.log" 2>&1 || { echo "bench build failed, see $build/build.log"; echo "0 passed, 1 failed"; exit 1; }

iverilog -g2012 -o "$build/demod_tb.vvp" \
    rtl/demod_sincos.v rtl/demod_tone_sincos.v rtl/viterbi_sincos.v rtl/demod_mult.v rtl/nco_rotator.v rtl/matched_filter.v rtl/viterbi.v \
    tests/demod/demod_tb.sv > "$build/icarus.log" 2>&1 || { echo "Icarus build failed, see $build/icarus.log"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0
for run in "case=four seed=1 idle=25" "case=four seed=7 idle=0" "case=single seed=3 idle=0" \
           "case=single seed=5 idle=40" "case=drift seed=2 idle=10" "case=cut seed=4 idle=20" \
           "case=odd seed=6 idle=15" "case=top seed=8 idle=0"; do
    args=""
    for word in $run; do args="$args +$word"; done
    log="$build/$(echo "$run" | tr ' =' '_-').log"
    timeout 300 "$build/obj/demod_tb" $args > "$log" 2>&1
    if grep -q "^CASE PASS" "$log" && ! grep -q "CASE FAIL" "$log"; then
        passed=$((passed + 1))
        echo "PASS $run"
    else
        failed=$((failed + 1))
        echo "FAIL $run (log $log)"
        grep -m 5 "MISMATCH\|CASE FAIL" "$log"
    fi
done
# Four-state runs: an unknown control output or a chip compared against X fails
for run in "case=four seed=11 idle=30" "case=single seed=13 idle=0" "case=drift seed=17 idle=20" \
           "case=cut seed=19 idle=0" "case=odd seed=23 idle=5"; do
    args=""
    for word in $run; do args="$args +$word"; done
    log="$build/icarus_$(echo "$run" | tr ' =' '_-').log"
    timeout 600 vvp -n "$build/demod_tb.vvp" $args > "$log" 2>&1
    if grep -q "^CASE PASS" "$log" && ! grep -q "CASE FAIL" "$log"; then
        passed=$((passed + 1))
        echo "PASS icarus $run"
    else
        failed=$((failed + 1))
        echo "FAIL icarus $run (log $log)"
        grep -m 5 "MISMATCH\|CASE FAIL" "$log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
