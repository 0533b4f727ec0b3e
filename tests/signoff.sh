#!/usr/bin/env bash
# Full sign-off of the routed chip, then the project's own checks on the final views
# The sign-off command and the own checks that read only the final views run
# side by side; the IR maps follow the sign-off run, whose drop they draw.
# SIGNOFF_JOBS (default 10) sets the sign-off command's cores; the own checks
# take about three more.
set -uo pipefail
cd "$(dirname "$0")/.."
final=build/fluke_rx
own=build/own
rm -rf "$own"
mkdir -p "$own"

# A step writes its log and its status; a step that leaves no status failed
run() {
    local name=$1
    shift
    if "$@" > "$own/$name.log" 2>&1; then
        echo PASS > "$own/$name.status"
    else
        echo FAIL > "$own/$name.status"
    fi
}

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
{
    run signoff signoff run signoff/fluke_rx.toml -j "${SIGNOFF_JOBS:-10}" --out build/signoff/fluke_rx ${SIGNOFF_ARGS:-}
    run ir_maps python3 scripts/ir_maps.py build/signoff/fluke_rx/ir --def $final/fluke_rx.def --out $own/ir
} &
run antenna_strict scripts/antenna_strict.sh $final/fluke_rx.gds $own/antenna &
{
    run scan_shift python3 scripts/scan_shift.py $final/fluke_rx.v
    run mbist_netlist python3 scripts/mbist_sim.py $final/fluke_rx.v
    run four_state python3 scripts/xprop_sim.py rtl $final/fluke_rx.v
} &
run clock_insertion env DB=$final/final.odb SPEF=$final/final_func_slow_signoff.spef \
    openroad -exit -no_init -threads 2 scripts/clock_insertion.tcl
run routing_layers env DB=$final/final.odb openroad -exit -no_init -threads 2 scripts/routing_layers.tcl
run sram_hold_cells env DB=$final/final.odb openroad -exit -no_init -threads 2 scripts/sram_hold_cells.tcl
wait

passed=0
failed=0
for name in signoff scan_shift mbist_netlist four_state clock_insertion routing_layers sram_hold_cells \
        ir_maps antenna_strict; do
    status=$(cat "$own/$name.status" 2>/dev/null || echo FAIL)
    echo "== $name"
    if [ "$status" = PASS ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($own/$name.log)"
    fi
    tail -8 "$own/$name.log" 2>/dev/null || echo "no log"
done

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
