#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
gds=${ANTENNA_GDS:-$root/build/flow/results/ihp-sg13g2/ruffe_c2c/base/6_final_filled.gds}
topcell=${ANTENNA_TOPCELL:-ruffe_c2c}
work=${ANTENNA_WORK:-$root/build/checks/antenna}
minutes=${ANTENNA_MINUTES:-60}

fail() {
  echo "FAIL $1"
  echo "ANTENNA CHECK FAIL: $gds"
  exit 1
}

# TOOLS AND INPUTS
for tool in klayout timeout python3 sed; do
  command -v "$tool" > /dev/null || fail "no $tool on the path"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$D/antenna.drc" ] || fail "no antenna deck in $D"
[ -f "$gds" ] || fail "no GDS at $gds"
mkdir -p "$work" || fail "cannot create $work"

# KLayout takes relative names from the deck's folder.
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
work=$(cd "$work" && pwd)
rm -f "$work/strict.drc" "$work/antenna.lyrdb" "$work/klayout.log"

# STRICT DECK
# The kit's deck marks a gate as protected when a diode reaches it on any
# layer. This copy counts a diode only on the layers joined so far, so an
# antenna that only a higher metal protects is reported against 200.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$D'|" "$D/antenna.drc" > "$work/strict.drc" || fail "cannot write $work/strict.drc"

# A changed kit deck would leave the copy as lenient as the original, so
# each edit must have landed exactly once.
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$D'"; do
  count=$(grep -cF "$edit" "$work/strict.drc")
  [ "$count" -eq 1 ] || fail "the strict deck has '$edit' $count times, not once; the kit's deck has changed"
done

# RUN
echo "strict antenna deck on $gds, cell $topcell, time-out $minutes min"
timeout -k 60 "${minutes}m" klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$work/antenna.lyrdb" -rd threads=4 > "$work/klayout.log" 2>&1
status=$?
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  fail "KLayout timed out after $minutes min"
fi
[ "$status" -eq 0 ] || fail "KLayout exited with $status (see $work/klayout.log)"
# KLayout can report an error and still exit with 0.
if grep -q "^ERROR" "$work/klayout.log"; then
  fail "$(grep -m1 "^ERROR" "$work/klayout.log")"
fi
[ -s "$work/antenna.lyrdb" ] || fail "KLayout wrote no report (see $work/klayout.log)"

# MARKERS
# Ant.b and Ant.d markers carry the cumulative ratio that the rule compared.
# A ratio up to 1.1 times the rule's limit (220 against 200) may stand and
# is listed. Any other marker has no ratio and fails.
python3 - "$work/antenna.lyrdb" "$gds" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ElementTree

MARGIN = 1.1
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RATIO_KEYS = {f"Ant.{rule}_{layer}": key for rule in "be" for layer, key in METALS.items()}
RATIO_KEYS.update({f"Ant.{rule}_{layer}": key for rule in "df" for layer, key in VIAS.items()})

report, gds = sys.argv[1:3]
failures = []

try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"FAIL cannot read {report}: {error}")
    print(f"ANTENNA CHECK FAIL: {gds}")
    sys.exit(1)

limits = {}
for category in root.iter("category"):
    name = category.findtext("name")
    match = re.search(r"[=:]\s*([0-9.]+?)\.?\s*$", category.findtext("description") or "")
    limits[name] = float(match.group(1)) if match else None
if "Ant.b_Metal1" not in limits or "Ant.d_Via1" not in limits:
    failures.append(f"{report} lacks the Ant.b and Ant.d rules; the deck did not run through")

counts = {}
listed = []
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    count = int(item.findtext("multiplicity") or 1)
    counts[rule] = counts.get(rule, 0) + count
    values = [value.text or "" for value in item.iter("value")]
    shape = next((text for text in values if not text.startswith("[#")), "")
    points = [(float(x), float(y)) for x, y in re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", shape)]
    place = f"({min(x for x, _ in points):.2f}, {min(y for _, y in points):.2f})" if points else "(no shape)"
    key = RATIO_KEYS.get(rule)
    ratio = None
    for text in values:
        match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text.strip())
        if match and match.group(1) == key:
            ratio = float(match.group(2))
    limit = limits.get(rule)
    if ratio is None or limit is None:
        failures.append(f"{rule} marker at {place} gives no ratio")
        continue
    verdict = "stands" if ratio <= MARGIN * limit else "too high"
    listed.append(f"{rule} ratio {ratio:.1f} against {limit:g} at {place}, {verdict}")
    if ratio > MARGIN * limit:
        failures.append(f"{rule} ratio {ratio:.1f} at {place} is over {MARGIN * limit:g}")

for rule in sorted(counts):
    print(f"markers {rule}: {counts[rule]}")
print(f"markers in all: {sum(counts.values())}")
for line in listed:
    print(line)
for message in failures:
    print(f"FAIL {message}")
if failures:
    print(f"ANTENNA CHECK FAIL: {len(failures)} failures in {gds}")
    sys.exit(1)
print(f"ANTENNA CHECK PASS: {gds}")
EOF
