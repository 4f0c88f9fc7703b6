#!/bin/sh
set -u
out=${HANDOFF_OUT:-build/handoff}
build=${HANDOFF_BUILD:-build}
work=${HANDOFF_NEGATIVE_WORK:-build/handoff/negative}
limits=${HANDOFF_LIMITS:-signoff/ruffe_c2c.limits.toml}
timing=${HANDOFF_TIMING:-build/signoff/ruffe_c2c/timing}
name=${HANDOFF_NAME:-ruffe_c2c}
prefix=${HANDOFF_PREFIX:-build}
rm -rf "$work"
mkdir -p "$work"
missed=0

expect_failure() {
  name=$1
  message=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "NOT CAUGHT $name: the check passed"
    missed=$((missed + 1))
  elif grep -q "$message" "$work/$name.log"; then
    echo "caught $name: $(grep -m1 "$message" "$work/$name.log")"
  else
    echo "NOT CAUGHT $name: the check failed without '$message' (see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# DAMAGED VIEWS
# A copy of the hand-off folder by links, with the LEF emptied and the SDC
# of the bist mode taken away. The read-back logs stay as they were.
views=$work/views
mkdir -p "$views"
for file in "$out"/ruffe_c2c*; do
  ln -s "$(realpath "$file")" "$views/$(basename "$file")"
done
ln -s "$(realpath "$out/work")" "$views/work"
rm "$views/ruffe_c2c.lef" "$views/ruffe_c2c_bist.sdc"
: > "$views/ruffe_c2c.lef"
expect_failure empty_lef "ruffe_c2c.lef: empty" \
  python3 flow/handoff/summary.py --out "$views" --top ruffe_c2c \
    --corners "slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C" --modes "func bist shift capture" \
    --limits "$limits"
if grep -q "ruffe_c2c_bist.sdc: missing" "$work/empty_lef.log"; then
  echo "caught missing_sdc: $(grep -m1 "ruffe_c2c_bist.sdc: missing" "$work/empty_lef.log")"
else
  echo "NOT CAUGHT missing_sdc: the summary did not name the missing SDC (see $work/empty_lef.log)"
  missed=$((missed + 1))
fi

# SDC WITH ITS LOADS IN fF
# The func mode's SDC replaced by the sign-off run's effective SDC as it
# stands (loads of 5000 in fF, no unit line) and read back with the kit's
# Liberty: the summary must find the loads 1000 times the specification's.
units=$work/units
mkdir -p "$units/work"
for file in "$out"/ruffe_c2c*; do
  ln -s "$(realpath "$file")" "$units/$(basename "$file")"
done
cp "$out"/work/*.log "$out"/work/expected.txt "$units/work/"
rm "$units/ruffe_c2c_func.sdc"
cp "$timing/func/slow_1p08V_125C/effective.sdc" "$units/ruffe_c2c_func.sdc"
HANDOFF_TOP=ruffe_c2c HANDOFF_LIBS="$HANDOFF_NEGATIVE_LIBS" HANDOFF_NETLIST="$units/ruffe_c2c.v" \
  HANDOFF_SDC="$units/ruffe_c2c_func.sdc" HANDOFF_SDC_PORTS="$HANDOFF_SDC_PORTS" \
  sta -no_splash -exit flow/handoff/read_sdc.tcl > "$units/work/read_sdc_func.log" 2>&1
expect_failure sdc_in_fF "ruffe_c2c_func.sdc: load on .* read as 5e+06 fF" \
  python3 flow/handoff/summary.py --out "$units" --top ruffe_c2c \
    --corners "slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C" --modes "func bist shift capture" \
    --limits "$limits"

# SPI INPUTS FROM THE RISING EDGE
# The func mode's SDC with the SPI input delays counted from the rising edge
# of spi_sclk, as before the falling-edge reference: the summary must name
# the edge.
edges=$work/edges
mkdir -p "$edges/work"
for file in "$out"/ruffe_c2c*; do
  ln -s "$(realpath "$file")" "$edges/$(basename "$file")"
done
cp "$out"/work/*.log "$out"/work/expected.txt "$edges/work/"
rm "$edges/ruffe_c2c_func.sdc"
sed 's/ -clock_fall / /' "$out/ruffe_c2c_func.sdc" > "$edges/ruffe_c2c_func.sdc"
HANDOFF_TOP=ruffe_c2c HANDOFF_LIBS="$HANDOFF_NEGATIVE_LIBS" HANDOFF_NETLIST="$edges/ruffe_c2c.v" \
  HANDOFF_SDC="$edges/ruffe_c2c_func.sdc" HANDOFF_SDC_PORTS="$HANDOFF_SDC_PORTS" \
  sta -no_splash -exit flow/handoff/read_sdc.tcl > "$edges/work/read_sdc_func.log" 2>&1
expect_failure spi_rising_edge "ruffe_c2c_func.sdc: input delay .* on spi_mosi counts from the rise edge" \
  python3 flow/handoff/summary.py --out "$edges" --top ruffe_c2c \
    --corners "slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C" --modes "func bist shift capture" \
    --limits "$limits"

# REPORT WITHOUT ITS IR SECTION
report=$work/build/signoff/$name
results=flow/results/ihp-sg13g2/ruffe_c2c/eco
mkdir -p "$report" "$work/build/$results"
python3 - "$build/signoff/$name/report.json" "$report/report.json" <<'PYTHON'
import json
import sys

with open(sys.argv[1]) as file:
    report = json.load(file)
del report["checks"]["ir"]
report["figures"] = {name: value for name, value in report["figures"].items() if not name.startswith("ir_")}
with open(sys.argv[2], "w") as file:
    json.dump(report, file)
PYTHON
ln -s "$(realpath "$build/signoff_log")" "$work/build/signoff_log"
for file in 6_final.odb 6_final_filled.gds; do
  ln -s "$(realpath "$build/$results/$file")" "$work/build/$results/$file"
done
expect_failure no_ir_section "MISSING IR drop" \
  python3 scripts/checklist.py --build "$work/build" --name "$name" --prefix "$prefix" --commit negative-case --out -

if [ "$missed" -gt 0 ]; then
  echo "HANDOFF NEGATIVE FAIL: $missed cases not caught"
  exit 1
fi
echo "HANDOFF NEGATIVE PASS: 4 cases caught"
