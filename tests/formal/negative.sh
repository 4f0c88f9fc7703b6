#!/bin/sh
set -u
python=${FORMAL_PYTHON:-python3}
sby=${FORMAL_SBY:-sby}
work=${FORMAL_NEGATIVE_WORK:-build/formal/negative}
root=$(pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)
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

damage() {
  if ! $python tests/formal/damage.py "$1" "$work/$1" > "$work/$1.damage.log" 2>&1; then
    echo "NOT CAUGHT $1: the damage was not applied ($(tail -n 1 "$work/$1.damage.log"))"
    missed=$((missed + 1))
    return 1
  fi
}

idle_depth() {
  $python tests/formal/idle_depth.py --rtl "$work/$1/rtl" --work "$work/$1/idle_depth"
}

# The harness and its tasks run from the damaged copy, next to its own rtl folder.
discard() {
  case=$1
  shift
  (cd "$work/$case/tests/formal" && $sby -f --prefix "$work/$case/sby" discard.sby "$@")
}

discard_here() {
  (cd "$root/tests/formal" && $sby -f --prefix "$work/real" discard.sby "$@")
}

# IDLE DEPTH
damage linebuf_idle_late &&
  expect_failure linebuf_idle_late "idle term of c2c_linebuf.sv passes 3 registers" idle_depth linebuf_idle_late
damage core_mac_idle_late &&
  expect_failure core_mac_idle_late "idle term of c2c_mac_array.sv passes 3 registers" idle_depth core_mac_idle_late
damage core_port_direct &&
  expect_failure core_port_direct "idle term of c2c_offset_tx.sv passes 1 registers" idle_depth core_port_direct

# ENABLE CLEAR
# A sby task that fails reports DONE (FAIL), which a crash, time-out or undecided proof does not.
damage linebuf_ignores_enable &&
  expect_failure linebuf_ignores_enable "sby_decode.*DONE (FAIL" discard linebuf_ignores_enable decode
damage linebuf_long_discard &&
  expect_failure linebuf_long_discard "sby_bound.*DONE (FAIL" discard linebuf_long_discard bound
expect_failure requests_8_apart "real_decode_gap8.*DONE (FAIL" discard_here decode_gap8
expect_failure discard_8_cycles "real_bound_8.*DONE (FAIL" discard_here bound_8
expect_failure idle_view_from_4 "real_row_from4.*DONE (FAIL" discard_here row_from4

# RESET HOLD TERMS
reset_hold() {
  case=$1
  shift
  (cd "$work/$case/tests/formal" && $sby -f --prefix "$work/$case/sby" reset_hold.sby "$@")
}
damage regs_hold_late &&
  expect_failure regs_hold_late "sby_prove.*DONE (FAIL" reset_hold regs_hold_late prove

if [ "$missed" -gt 0 ]; then
  echo "$missed negative cases not caught"
  exit 1
fi
echo "every negative case caught"
