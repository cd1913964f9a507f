#!/usr/bin/env bash
# ==============================================================================
# cell_models.sh      simulation models of the ASAP7 cells from Liberty
# ==============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
library=${PLATFORM_DIR:-$root/build/platform/asap7}/lib/NLDM
output=${1:?usage: cell_models.sh OUTPUT.v}

[ -d "$library" ] || { echo "cell_models: $library not found" >&2; exit 1; }

# Typical views of every flavour that the flow may pick
reads=""
for group in AO OA SIMPLE INVBUF SEQ; do
    for flavour in RVT LVT SLVT; do
        file=$(ls "$library"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2>/dev/null | head -1)
        [ -n "$file" ] || { echo "cell_models: no $group $flavour typical Liberty in $library" >&2; exit 1; }
        reads="$reads read_liberty -ignore_miss_func $file;"
    done
done

# Liberty states no function for the clock gate, so it is left out there and
# the testbench model of ICGx1 stands in for every size of every flavour,
# since the layout resizes the gates.
mkdir -p "$(dirname "$output")"
yosys -q -p "$reads write_verilog -noattr $output.tmp"
cp "$output.tmp" "$output"
for size in x1 x2 x2p67DC x3 x4DC x4 x5 x5p33DC x6p67DC x8DC; do
    for flavour in R L SL; do
        sed "s/ICGx1_ASAP7_75t_R/ICG${size}_ASAP7_75t_${flavour}/" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" >> "$output"
    done
done
rm -f "$output.tmp"
echo "cell_models: $(grep -c '^module' "$output") cells in $output"
