#!/bin/bash
# Shift, at-speed capture and shift through both clock controllers, first
# with a few flops of each domain behind them, then in the whole block.
# RTL, OUT, SEED and CELLS (delayed or kit) may be set from the environment.
set -uo pipefail
cd "$(dirname "$0")/../.." || exit 1

rtl=${RTL:-rtl}
out=${OUT:-build/atspeed}
cells=${CELLS:-delayed}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
mkdir -p "$out" || exit 1

cell_models() {
    if [ "$cells" = kit ]; then
        echo "+define+FUNCTIONAL"
        echo "+define+UNIT_DELAY="
        echo "$kit/sky130_fd_sc_hd/verilog/primitives.v"
        echo "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
    else
        echo "tests/atspeed/cell_models.v"
    fi
}

# file lists
{
    cell_models
    for module in pnc_sync pnc_reset_sync pnc_clock_gate pnc_clock_mux pnc_occ; do
        echo "$rtl/$module.v"
    done
    echo "tests/atspeed/clock_watch.sv"
    echo "tests/atspeed/tb_atspeed.sv"
} > "$out/units.f"
{
    cell_models
    echo "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    echo "+incdir+$rtl"
    sed -e 's@//.*@@' -e "s@^rtl/@$rtl/@" "$rtl/files.f"
    echo "tests/atspeed/clock_watch.sv"
    echo "tests/atspeed/tb_atspeed_top.sv"
} > "$out/top.f"

passed=0
failed=0

run_bench() {
    local top=$1 list=$2 log=$out/$1.log status=0
    while read -r file; do
        case $file in
            ""|+*) ;;
            *) [ -f "$file" ] || { echo "$top: missing $file"; failed=$((failed + 1)); return; } ;;
        esac
    done < "$list"
    rm -f "$log"
    timeout 900 make --no-print-directory -f tools/sim.mk sim SIM_TOP="$top" SIM_FILES="$list" SIM_LOG="$log" SIM_SEED="${SEED:-1}" || status=$?
    [ -f "$log" ] && grep -E "^(ERROR|ATSPEED|patterns)" "$log" | head -20
    if [ $status -ne 0 ]; then
        echo "$top: simulation ended with status $status"
        failed=$((failed + 1))
    elif grep -q "^ERROR" "$log" || ! grep -qx "ATSPEED PASS" "$log"; then
        echo "$top: no clean pass in $log"
        failed=$((failed + 1))
    else
        passed=$((passed + 1))
    fi
}

run_bench tb_atspeed "$out/units.f"
run_bench tb_atspeed_top "$out/top.f"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
