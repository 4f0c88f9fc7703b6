#!/bin/sh
set -u
cases=tests/cases/flow_checks
work=${FLOW_NEGATIVE_WORK:-build/flow/negative}
final=${LAYOUT_ODB:-build/flow/results/ihp-sg13g2/ruffe_c2c/base/6_final.odb}
groups=${*:-placed}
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

expect_pass() {
  name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "passed $name: $(tail -n 1 "$work/$name.log")"
  else
    echo "FAILED $name, which should pass (see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# The damaged copy starts from FLOW_ODB unless a source is given.
damage() {
  FLOW_ODB=${2:-$FLOW_ODB} DAMAGE=$1 DAMAGED_ODB=$work/$1.odb $FLOW_OPENROAD $cases/damage.tcl > "$work/$1.damage.log" 2>&1
}

for group in $groups; do
  case $group in

  placed)
    # DATABASE CASES
    damage rotated_macro
    expect_failure rotated_macro "has orientation R180" \
      openroad -python -exit flow/check_floorplan.py "$work/rotated_macro.odb"
    damage abutted_macro
    expect_failure abutted_macro "u_ref_a0 and u_ref_a1 in row A stand 0.00 um apart" \
      openroad -python -exit flow/check_floorplan.py "$work/abutted_macro.odb"
    damage stray_register
    expect_failure stray_register "registers of u_core.u_regs outside their box" \
      openroad -python -exit flow/check_floorplan.py "$work/stray_register.odb"
    damage overlapping_macro
    expect_failure overlapping_macro "overlaps" \
      env FLOW_ODB="$work/overlapping_macro.odb" $FLOW_OPENROAD flow/check_flow.tcl
    damage open_supply
    expect_failure open_supply "supply pins are not connected" \
      env FLOW_ODB="$work/open_supply.odb" $FLOW_OPENROAD flow/check_flow.tcl

    # CONSTRAINT CASES
    expect_failure unmatched_name "1 unmatched names" \
      env CHECK_SDC=$cases/unmatched.sdc $FLOW_OPENROAD flow/check_sdc.tcl
    expect_failure unconstrained_endpoint "unconstrained endpoint" \
      env CHECK_SDC=$cases/unconstrained.sdc $FLOW_OPENROAD flow/check_sdc.tcl
    ;;

  layout)
    # FINAL DATABASE CASES
    expect_failure missing_database "no database at" \
      env LAYOUT_ODB="$work/none.odb" openroad -python -exit flow/check_layout.py
    for name in no_decap crowded_core missing_spare_kind driving_spare far_spares overloaded_tie far_tie high_signal_wire \
        slow_link_clock; do
      damage $name "$final"
    done
    expect_failure no_decap "decap share 0.0% is under 50%" \
      env LAYOUT_ODB="$work/no_decap.odb" openroad -python -exit flow/check_layout.py
    expect_failure crowded_core "% is over 70%" \
      env LAYOUT_ODB="$work/crowded_core.odb" openroad -python -exit flow/check_layout.py
    expect_failure missing_spare_kind "group [0-9]* has no mux2" \
      env LAYOUT_ODB="$work/missing_spare_kind.odb" openroad -python -exit flow/check_layout.py
    expect_failure driving_spare "spare_[0-9]*_inv/Y drives 1 pins" \
      env LAYOUT_ODB="$work/driving_spare.odb" openroad -python -exit flow/check_layout.py
    expect_failure far_spares "from the nearest spare group" \
      env LAYOUT_ODB="$work/far_spares.odb" openroad -python -exit flow/check_layout.py
    expect_failure overloaded_tie "tie cell .* drives [0-9]* loads, over 8" \
      env LAYOUT_ODB="$work/overloaded_tie.odb" openroad -python -exit flow/check_layout.py
    expect_failure far_tie "um from its tie cell" \
      env LAYOUT_ODB="$work/far_tie.odb" openroad -python -exit flow/check_layout.py
    expect_failure high_signal_wire "net rst_n has wires on TopMetal1" \
      env LAYOUT_ODB="$work/high_signal_wire.odb" openroad -python -exit flow/check_layout.py
    expect_failure slow_link_clock "link_clk insertion .* is over 3.5 ns" \
      env LAYOUT_ODB="$work/slow_link_clock.odb" LAYOUT_SPEF= CHECK_WORK="$work/slow_link_clock" \
      $FLOW_OPENROAD flow/check_clock_insertion.tcl
    ;;

  antenna)
    # GDS CASES
    # The strict deck runs on small cells drawn here: one with a ratio of
    # 210 that may stand, one over 220, one protected only through Metal2,
    # which the kit's own deck passes, and one with too much field poly.
    for variant in clean ratio upper poly; do
      ${PYTHON_EXE:-python3} $cases/antenna_case.py $variant "$work/antenna_$variant.gds"
    done
    expect_pass antenna_clean \
      env ANTENNA_GDS="$work/antenna_clean.gds" ANTENNA_TOPCELL=antenna_case ANTENNA_WORK="$work/antenna_clean" \
      sh flow/check_antenna_strict.sh
    expect_failure antenna_ratio "ratio 300.0 at (30.40, 0.00) is over 220" \
      env ANTENNA_GDS="$work/antenna_ratio.gds" ANTENNA_TOPCELL=antenna_case ANTENNA_WORK="$work/antenna_ratio" \
      sh flow/check_antenna_strict.sh
    expect_failure antenna_upper "Ant.b_Metal1 ratio 500.0 at (30.40, 0.00) is over 220" \
      env ANTENNA_GDS="$work/antenna_upper.gds" ANTENNA_TOPCELL=antenna_case ANTENNA_WORK="$work/antenna_upper" \
      sh flow/check_antenna_strict.sh
    expect_failure antenna_poly "Ant.a marker at .* gives no ratio" \
      env ANTENNA_GDS="$work/antenna_poly.gds" ANTENNA_TOPCELL=antenna_case ANTENNA_WORK="$work/antenna_poly" \
      sh flow/check_antenna_strict.sh
    expect_failure antenna_timeout "timed out" \
      env ANTENNA_GDS="$work/antenna_clean.gds" ANTENNA_TOPCELL=antenna_case ANTENNA_WORK="$work/antenna_timeout" \
      ANTENNA_MINUTES=0.01 sh flow/check_antenna_strict.sh
    ;;

  topmetal2)
    # GDS CASES
    # Two TopMetal2 lines side by side: 10 um lines 3 um apart over 200 um, as
    # the core ring's sides once were, and a 10 um line beside a 2.2 um one,
    # each of which breaks TM2.bR; and 10 um lines 5 um apart, 2.2 um straps
    # 3 um apart and 10 um lines 3 um apart over only 40 um, which meet it.
    for variant in close mixed apart narrow short; do
      ${PYTHON_EXE:-python3} $cases/topmetal2_case.py $variant "$work/topmetal2_$variant.gds"
    done
    for variant in apart narrow short; do
      expect_pass topmetal2_$variant \
        ${PYTHON_EXE:-python3} flow/check_topmetal2.py "$work/topmetal2_$variant.gds" topmetal2_case
    done
    for variant in close mixed; do
      expect_failure topmetal2_$variant "TM2.bR violation at (100.00, 11.50): space 3.00 um over 200.00 um" \
        ${PYTHON_EXE:-python3} flow/check_topmetal2.py "$work/topmetal2_$variant.gds" topmetal2_case
    done
    expect_failure topmetal2_missing "no GDS at" \
      ${PYTHON_EXE:-python3} flow/check_topmetal2.py "$work/none.gds" topmetal2_case
    expect_failure topmetal2_other_cell "has no cell ruffe_c2c" \
      ${PYTHON_EXE:-python3} flow/check_topmetal2.py "$work/topmetal2_close.gds" ruffe_c2c
    ;;

  *)
    echo "unknown group $group (placed, layout, antenna or topmetal2)"
    missed=$((missed + 1))
    ;;
  esac
done

if [ "$missed" -ne 0 ]; then
  echo "NEGATIVE CHECKS FAIL: $missed cases not caught"
  exit 1
fi
echo "NEGATIVE CHECKS PASS"
