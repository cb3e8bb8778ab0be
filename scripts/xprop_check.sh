#!/bin/bash
# Four-state Icarus run of lichen_chip: no control output unknown after reset
#
# Usage: scripts/xprop_check.sh [-r RTL_DIR | -n NETLIST] [-o BUILD_DIR]
# RTL_DIR replaces rtl/ in the design's file list, so a modified copy can be checked.
# NETLIST is a gate-level lichen_chip, such as the final layout's, checked in place of the RTL.
set -u

rtl_dir=rtl
netlist=""
build_dir=build/xprop
while getopts "r:n:o:" option; do
    case $option in
        r) rtl_dir=$OPTARG ;;
        n) netlist=$OPTARG ;;
        o) build_dir=$OPTARG ;;
        *) echo "usage: $0 [-r RTL_DIR | -n NETLIST] [-o BUILD_DIR]" >&2; exit 2 ;;
    esac
done

cd "$(dirname "$0")/.."
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

for tool in iverilog vvp python3; do
    if ! command -v $tool > /dev/null; then
        echo "XPROP FAIL: $tool not found"
        exit 1
    fi
done

# RTL files in the design's order
sources=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(name.replace("rtl/", sys.argv[1].rstrip("/") + "/", 1))
' "$rtl_dir") || { echo "XPROP FAIL: cannot read design.json"; exit 1; }
if [ -n "$netlist" ]; then
    sources="$netlist rtl/lichen_analog.v"
fi
for file in $sources; do
    if [ ! -f "$file" ]; then
        echo "XPROP FAIL: $file missing"
        exit 1
    fi
done

# Kit models: pads, standard cells and both SRAMs
# The cells' timing checks are left out (-gno-specify), since Icarus cannot read some of them and they do not act at zero delay.
models="$kit/sg13g2_io/verilog/sg13g2_io.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

mkdir -p "$build_dir"

# On a netlist, Icarus can drop bits where a clock-tree buffer makes the
# capturing flop see its edge after the launching flop has changed, so every
# flop and latch output gets 0.1 ns, as in the scan shift simulation.
if [ -n "$netlist" ]; then
    delayed_cells=$build_dir/sg13g2_stdcell_q_delay.v
    sed 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' \
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$delayed_cells"
    if ! grep -q 'buf #(0.1) (Q,' "$delayed_cells"; then
        echo "XPROP FAIL: no flop output found to delay in the kit's cell models"
        exit 1
    fi
    models=$(echo "$models" | sed "s|^.*/sg13g2_stdcell/verilog/sg13g2_stdcell.v$|$delayed_cells|")
fi
log=$build_dir/xprop.log
if ! iverilog -g2012 -gno-specify -o "$build_dir/xprop.vvp" -s lichen_xprop_tb \
        tests/xprop/lichen_xprop_tb.v $sources $models > "$log" 2>&1; then
    cat "$log"
    echo "XPROP FAIL: compile error"
    exit 1
fi

# A time-out or crash leaves no verdict line, which counts as a failure
timeout 300 vvp -n "$build_dir/xprop.vvp" >> "$log" 2>&1
status=$?
grep '^XPROP' "$log"
if [ $status -ne 0 ] || ! tail -n 5 "$log" | grep -q '^XPROP PASS$'; then
    echo "XPROP FAIL: see $log"
    exit 1
fi
exit 0
