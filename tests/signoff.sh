#!/usr/bin/env bash
# Full sign-off of the routed chip, then the project's own checks on the final views
set -uo pipefail
cd "$(dirname "$0")/.."
final=build/fluke_rx
mkdir -p build/own

passed=0
failed=0
step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "build/own/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (build/own/$name.log)"
    fi
    tail -8 "build/own/$name.log"
}

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
step signoff signoff run signoff/fluke_rx.toml --out build/signoff/fluke_rx ${SIGNOFF_ARGS:-}
step scan_shift python3 scripts/scan_shift.py $final/fluke_rx.v
step mbist_netlist python3 scripts/mbist_sim.py $final/fluke_rx.v
step four_state python3 scripts/xprop_sim.py rtl $final/fluke_rx.v
step clock_insertion env DB=$final/final.odb SPEF=$final/final_func_slow_signoff.spef openroad -exit -no_init scripts/clock_insertion.tcl
step routing_layers env DB=$final/final.odb openroad -exit -no_init scripts/routing_layers.tcl
step sram_hold_cells env DB=$final/final.odb openroad -exit -no_init scripts/sram_hold_cells.tcl
step ir_maps python3 scripts/ir_maps.py build/signoff/fluke_rx/ir --def $final/fluke_rx.def --out runs
step antenna_strict scripts/antenna_strict.sh $final/fluke_rx.gds build/own/antenna

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
