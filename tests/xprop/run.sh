#!/bin/bash
# four-state run from power-up: no control output may be unknown once the resets have been applied
set -uo pipefail
cd "$(dirname "$0")/../.." || exit 1

rtl=${RTL:-rtl}
out=${OUT:-build/xprop}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
mkdir -p "$out" || exit 1

sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$out/sram.v" || exit 1
{
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    echo "+incdir+$rtl"
    echo "$kit/sky130_fd_sc_hd/verilog/primitives.v"
    echo "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
    echo "$out/sram.v"
    sed "s|^rtl/|$rtl/|" "$rtl/files.f"
    echo "tests/xprop/tb_xprop.sv"
} > "$out/xprop.f" || exit 1

make --no-print-directory -f tools/sim.mk sim SIM_TOP=tb_xprop SIM_FILES="$out/xprop.f" SIM_LOG="$out/xprop.log"
status=$?
tail -n 3 "$out/xprop.log"
if [ $status -ne 0 ] || ! grep -q '^xprop: passed' "$out/xprop.log"; then
    echo "0 passed, 1 failed"
    exit 1
fi
echo "1 passed, 0 failed"
