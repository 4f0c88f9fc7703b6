#!/bin/sh
set -u
cases=tests/cases/pinout
work=${PINOUT_NEGATIVE_WORK:-build/pinout_negative}
odb=${PINOUT_ODB:-build/flow/results/ihp-sg13g2/ruffe_c2c/eco/6_final.odb}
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

# SWAPPED PADS IN THE DATABASE
PINOUT_ODB=$odb PINOUT_DAMAGED_ODB=$work/swapped_pads.odb \
  openroad -no_splash -exit $cases/swap_pads.tcl > "$work/swapped_pads.damage.log" 2>&1
expect_failure swapped_pads "west edge: site 1 holds u_pad_ofs_data_0" \
  openroad -python -exit scripts/pinout.py --odb "$work/swapped_pads.odb" --out -

# SWAPPED ROWS IN THE INTERFACE
# spi_mosi and spi_miso trade their rows in a copy of the port table.
sed -e 's/``spi_mosi``/``spi_swap``/' -e 's/``spi_miso``/``spi_mosi``/' -e 's/``spi_swap``/``spi_miso``/' \
  doc/interface.rst > "$work/swapped_rows.rst"
expect_failure swapped_rows "spi_miso is out at pad" \
  openroad -python -exit scripts/pinout.py --odb "$odb" --interface "$work/swapped_rows.rst" --out -

# MISSING DATABASE
expect_failure missing_database "no database" \
  openroad -python -exit scripts/pinout.py --odb "$work/absent.odb" --out -

if [ "$missed" -gt 0 ]; then
  echo "PINOUT NEGATIVE FAIL: $missed cases not caught"
  exit 1
fi
echo "PINOUT NEGATIVE PASS: 3 cases caught"
