#!/bin/bash
# First-synthesis cell count of the chip at a given lane count (flat, typical library, before scan and repair).
set -eu
cd "$(dirname "$0")/.."
lanes=${1:-13}
out=build/count_cells/lanes_$lanes
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdlib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
cat > "$out/count.ys" <<SCRIPT
read_liberty -lib -ignore_miss_func $stdlib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_slang -G LANES=$lanes --top ruffe_c2c $files
chformal -remove
synth -flatten -top ruffe_c2c
dfflibmap -liberty $stdlib
abc -liberty $stdlib
opt_clean
stat -liberty $stdlib
SCRIPT
TMPDIR=/tmp yosys -q -l "$out/count.log" "$out/count.ys" >/dev/null
total=$(grep -E '^ +[0-9]+ +[0-9.E+]+ cells$' "$out/count.log" | tail -1 | awk '{print $1}')
macros_pads=$(grep -E '^ +[0-9]+ +- +(RM_IHPSG13|sg13g2_IOPad)' "$out/count.log" | awk '{s += $1} END {print s}')
[ -n "$total" ] && [ -n "$macros_pads" ]
echo "lanes $lanes: $((total - macros_pads)) standard cells ($total instances with $macros_pads macros and pads)"
