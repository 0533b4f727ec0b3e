#!/usr/bin/env bash
# Routing layer check on a final database, and on a copy with one signal wire segment on TopMetal1.
# Usage: tests/routing_layers/run.sh [final.odb]; WORK_DIR sets the scratch folder.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
odb=${1:-$root/build/fluke_rx/final.odb}
work=${WORK_DIR:-$root/build/own/routing_layers_test}
mkdir -p "$work"
cd "$root"

if [ ! -r "$odb" ]; then
    echo "FAIL cannot read $odb"
    exit 1
fi
cp "$odb" "$work/final.odb"

failed=0

# The database as routed must pass
if DB=$work/final.odb openroad -exit -no_init -threads 1 scripts/routing_layers.tcl > "$work/routed.log" 2>&1; then
    echo "PASS routed database passes ($work/routed.log)"
else
    echo "FAIL routed database fails ($work/routed.log)"
    failed=1
fi

# One segment on TopMetal1 must fail, and on that net
if ! DB=$work/final.odb OUT=$work/moved.odb openroad -exit -no_init -threads 1 \
        tests/routing_layers/move_wire.tcl > "$work/move.log" 2>&1; then
    echo "FAIL no segment moved ($work/move.log)"
    exit 1
fi
net=$(sed -n 's/^moved .* of net \(.*\) to TopMetal1$/\1/p' "$work/move.log")
grep "^moved" "$work/move.log"
DB=$work/moved.odb openroad -exit -no_init -threads 1 scripts/routing_layers.tcl > "$work/moved.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -qF "     ${net//\\/}: TopMetal1 wire" "$work/moved.log"; then
    echo "PASS moved segment fails on net $net ($work/moved.log)"
else
    echo "FAIL moved segment not reported, exit $status ($work/moved.log)"
    failed=1
fi

exit $failed
