#!/usr/bin/env bash
# Front-end unit benches: decimator, clocks and resets, capture and CDC FIFOs, soft resets.
# Usage: tests/front/run.sh [cases folder], run from anywhere.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=${1:-$root/tests/cases}
build=$root/build/front
mkdir -p "$build"
cd "$root"

passed=0
failed=0

record() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

# A run passes only if it prints its TEST PASS line; a crash, a missing
# binary or a time-out counts as a failure.
run() {
    local name=$1
    shift
    if timeout 120 "$@" > "$build/$name.log" 2>&1 && grep -q "^TEST PASS" "$build/$name.log"; then
        record pass "$name"
    else
        record fail "$name (see build/front/$name.log)"
    fi
}

build() {
    local top=$1
    shift
    verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$top" -Mdir "$build/obj_$top" -o sim "$@" > "$build/build_$top.log" 2>&1
}

models="tests/models/sg13g2_mux2_2.v"
clocking="rtl/clk_rst.v rtl/reset_sync.v rtl/sync_2ff.v rtl/clock_mux.v $models"

if python3 model/decimator.py check > "$build/coefficients.log" 2>&1; then
    record pass coefficients
else
    record fail "coefficients (see build/front/coefficients.log)"
fi

build tb_decimator tests/front/tb_decimator.sv rtl/decimator.v
for name in tone random saturate impulse; do
    for mode in 0 1 2; do
        run "decimator_${name}_$mode" "$build/obj_tb_decimator/sim" "+case=$name" "+mode=$mode" "+cases=$cases"
    done
done

build tb_clk_rst tests/front/tb_clk_rst.sv $clocking
run clk_rst "$build/obj_tb_clk_rst/sim"

build tb_front tests/front/tb_front.sv rtl/smp_capture.v rtl/cdc_fifo.v $clocking
for phases in "37.1 13.7" "1.0 5.0" "60.3 77.7" "90.1 41.2"; do
    set -- $phases
    run "front_smp$1_ring$2" "$build/obj_tb_front/sim" "+smp_phase=$1" "+ring_phase=$2"
done

# Four-state run of the whole core: CDC FIFO enables in the first cycle of
# each soft reset, with every flop that the reset clears unknown
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
core=$(ls rtl/*.v | grep -v '/fluke_rx.v$')
if iverilog -g2012 -DFUNCTIONAL -o "$build/tb_soft_reset.vvp" -s tb_soft_reset tests/front/tb_soft_reset.sv \
        $core tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_mux2_2.v \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/build_tb_soft_reset.log" 2>&1; then
    run soft_reset vvp -n "$build/tb_soft_reset.vvp"
else
    record fail "soft_reset (see build/front/build_tb_soft_reset.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
