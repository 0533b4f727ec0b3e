#!/usr/bin/env bash
# Antenna ratios of the final GDS with a diode counted only on its own net
# Usage: scripts/antenna_strict.sh [GDS] [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."
gds=${1:-build/fluke_rx/fluke_rx.gds}
out=${2:-build/own/antenna}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$gds" ] || { echo "FAIL antenna: no GDS at $gds"; exit 1; }

# KLayout takes relative paths from the GDS's folder
mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# The kit's deck passes a gate once any diode shares its net through a higher
# metal, so the SRAM inputs, which the flow's own check cannot see through the
# macro abstract, are judged with the diode taken layer by layer. The deck is
# edited at run time into the output folder.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
for edit in "'has_diode', 0" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$decks'"; do
    grep -qF "$edit" "$out/strict.drc" || { echo "FAIL antenna: the kit's deck no longer takes the edit ($edit)"; exit 1; }
done

report=$out/antenna.lyrdb
rm -f "$report"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=fluke_rx -rd report="$report" > "$out/klayout.log" 2>&1 \
    || { echo "FAIL antenna: klayout stopped, see $out/klayout.log"; exit 1; }
[ -f "$report" ] || { echo "FAIL antenna: no report from klayout"; exit 1; }

python3 - "$report" <<'EOF'
import sys
import xml.etree.ElementTree as tree

root = tree.parse(sys.argv[1]).getroot()
counts = {}
for item in root.iter("item"):
    rule = item.findtext("category", "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
for rule, count in sorted(counts.items()):
    print(f"{rule}: {count} markers")
total = sum(counts.values())
print(f"{'PASS' if total == 0 else 'FAIL'} antenna: {total} markers in {sys.argv[1]}")
sys.exit(1 if total else 0)
EOF
