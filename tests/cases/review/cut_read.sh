#!/bin/sh
set -u
cases=tests/cases/review
python=${REVIEW_PYTHON:-python3}
work=${REVIEW_NEGATIVE_WORK:-build/review/cut_read_negative}
jobs=${REVIEW_JOBS:-2}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$work"
rm -f "$work"/*.status
missed=0

damage() {
  mkdir -p "$work/$1.src"
  if ! $python $cases/damage.py "$1" rtl/c2c_spi.sv "$work/$1.src/c2c_spi.sv" > "$work/$1.damage.log" 2>&1; then
    echo "NOT CAUGHT $1: the damage was not applied ($(tail -n 1 "$work/$1.damage.log"))"
    missed=$((missed + 1))
  fi
}

# The sign-off bench on the kit's models, as the BIST fault runs build the chip, with the
# damaged SPI slave in place of rtl/c2c_spi.sv
check() {
  mkdir -p "$work/$1"
  sources=$($python -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/c2c_spi.sv#$work/$1.src/c2c_spi.sv#")
  if verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
      -DFUNCTIONAL --top-module ruffe_c2c_tb -Mdir "$work/$1/obj" -o bench tb/ruffe_c2c_tb.sv $sources \
      "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
      "$kit/sg13g2_io/verilog/sg13g2_io.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" > "$work/$1.compile.log" 2>&1; then
    timeout 120 "$work/$1/obj/bench" +test=cut_read +period_ns=8.333 > "$work/$1.log" 2>&1
    tail -n 1 "$work/$1.log" | grep -q "^BENCH PASS" && echo 0 > "$work/$1.status" || echo 1 > "$work/$1.status"
  else
    echo "bench build failed (see $work/$1.compile.log)" > "$work/$1.log"
    echo 2 > "$work/$1.status"
  fi
}

expect_failure() {
  name=$1
  message=$2
  status=$(cat "$work/$name.status" 2>/dev/null || echo none)
  if [ "$status" = 0 ]; then
    echo "NOT CAUGHT $name: the run passed"
    missed=$((missed + 1))
  elif grep -q "$message" "$work/$name.log"; then
    echo "caught $name: $(grep -m1 "$message" "$work/$name.log")"
  else
    echo "NOT CAUGHT $name: the run failed without '$message' (see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# The two builds run side by side
damage read_at_last_edge
damage read_at_ninth_edge
check read_at_last_edge &
check read_at_ninth_edge &
wait

expect_failure read_at_last_edge "BENCH FAIL at .*cut reads: STATUS 0000 before the first frame"
expect_failure read_at_ninth_edge "LUT read cut after 8 edges while busy: refused 0, expected 1"

if [ "$missed" -ne 0 ]; then
  echo "CUT READ NEGATIVE FAIL: $missed cases not caught"
  exit 1
fi
echo "CUT READ NEGATIVE PASS: 2 cases caught"
