#!/bin/sh
# Build the top-level testbench with Verilator and run its runs, three at a time.
# Usage: tests/bench/run.sh [plusargs ...]   (default: every entry in design.json)
# RTL_FILES, BENCH_FILES and BENCH_INC replace the lists from design.json,
# BENCH_OUT the output folder.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${BENCH_OUT:-$root/build/bench}"
jobs="${BENCH_JOBS:-3}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"
cd "$root"

# Sources as design.json lists them
rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
bench=${BENCH_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')}
bench_inc=${BENCH_INC:-tb}
for file in $rtl $bench "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module fluke_rx_tb -I"$bench_inc" -Irtl -j "$jobs" \
  --Mdir "$out/obj" -o fluke_rx_tb \
  $rtl $bench tests/models/*.v \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}

if [ $# -eq 0 ]; then
  set -- $(python3 -c 'import json; print(" ".join(a.replace(" ", "@") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
fi

# One log per run, named like the sign-off names them
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
for entry in "$@"; do
  args=$(echo "$entry" | tr '@' ' ')
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  echo "$args" > "$out/$name.args"
done
ls "$out"/*.args | xargs -P "$jobs" -I{} sh -c '
  file={}; name=$(basename "$file" .args); args=$(cat "$file")
  start=$(date +%s.%N)
  timeout 600 '"$out"'/obj/fluke_rx_tb $args +period_ns='"$period"' > '"$out"'/$name.log 2>&1 || true
  end=$(date +%s.%N)
  echo "$end - $start" | bc > '"$out"'/$name.seconds
  rm -f "$file"'

status=0
printf "%-16s %-5s %8s  %s\n" run result seconds figures
for entry in "$@"; do
  args=$(echo "$entry" | tr '@' ' ')
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf "%-16s %-5s %8.1f  %s\n" "$name" "$result" "$(cat "$out/$name.seconds")" "$figures"
done
exit $status
