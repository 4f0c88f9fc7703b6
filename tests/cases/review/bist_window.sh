#!/bin/sh
set -u
cases=tests/cases/review
python=${REVIEW_PYTHON:-python3}
work=${REVIEW_NEGATIVE_WORK:-build/review/bist_window_negative}
jobs=${REVIEW_JOBS:-2}
mkdir -p "$work"
rm -f "$work"/*.status
missed=0

damage() {
  mkdir -p "$work/$1.src"
  if ! $python $cases/damage.py "$1" rtl/c2c_regs.sv "$work/$1.src/c2c_regs.sv" > "$work/$1.damage.log" 2>&1; then
    echo "NOT CAUGHT $1: the damage was not applied ($(tail -n 1 "$work/$1.damage.log"))"
    missed=$((missed + 1))
  fi
}

check() {
  $python tests/review/bist_window.py --rtl-replace "$work/$1.src/c2c_regs.sv" --work "$work/$1" --jobs "$jobs" \
    > "$work/$1.log" 2>&1
  echo $? > "$work/$1.status"
}

expect_failure() {
  name=$1
  message=$2
  status=$(cat "$work/$name.status" 2>/dev/null || echo none)
  if [ "$status" = 0 ]; then
    echo "NOT CAUGHT $name: the test passed"
    missed=$((missed + 1))
  elif grep -q "$message" "$work/$name.log"; then
    echo "caught $name: $(grep -m1 "$message" "$work/$name.log")"
  else
    echo "NOT CAUGHT $name: the test failed without '$message' (see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# The two builds run side by side
damage running_ignored
damage running_late
check running_ignored &
check running_late &
wait

expect_failure running_ignored "accepted before bist_done rose"
expect_failure running_late "refused 3 cycles after bist_done rose"

if [ "$missed" -ne 0 ]; then
  echo "BIST WINDOW NEGATIVE FAIL: $missed cases not caught"
  exit 1
fi
echo "BIST WINDOW NEGATIVE PASS: 2 cases caught"
