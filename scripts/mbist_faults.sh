#!/bin/bash
# MBIST through the TAP with a fault planted in each macro's simulation model in turn
#
# Usage: scripts/mbist_faults.sh [-r RTL_DIR] [-o BUILD_DIR]
# RTL_DIR replaces rtl/ in the design's file list, so a modified copy can be checked.
set -u

rtl_dir=rtl
build_dir=build/mbist
while getopts "r:o:" option; do
    case $option in
        r) rtl_dir=$OPTARG ;;
        o) build_dir=$OPTARG ;;
        *) echo "usage: $0 [-r RTL_DIR] [-o BUILD_DIR]" >&2; exit 2 ;;
    esac
done

cd "$(dirname "$0")/.."
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

for tool in iverilog vvp python3; do
    if ! command -v $tool > /dev/null; then
        echo "MBIST FAULTS FAIL: $tool not found"
        exit 1
    fi
done

sources=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(name.replace("rtl/", sys.argv[1].rstrip("/") + "/", 1))
' "$rtl_dir") || { echo "MBIST FAULTS FAIL: cannot read design.json"; exit 1; }
for file in $sources; do
    if [ ! -f "$file" ]; then
        echo "MBIST FAULTS FAIL: $file missing"
        exit 1
    fi
done

# Kit models: pads, standard cells and both SRAMs, in their functional form
models="$kit/sg13g2_io/verilog/sg13g2_io.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

mkdir -p "$build_dir"
if ! iverilog -g2012 -gno-specify -DFUNCTIONAL -o "$build_dir/mbist_fault.vvp" -s mbist_fault_tb \
        tests/mbist/mbist_fault_tb.v $sources $models > "$build_dir/iverilog.log" 2>&1; then
    tail -n 20 "$build_dir/iverilog.log"
    echo "MBIST FAULTS FAIL: compile error"
    exit 1
fi

# Cases: name, plusargs, and whether the bench must pass. The last three expect the wrong
# macro, so the bench must fail on them.
cases=("clean|+fault=none|pass")
for macro in 0 1 2 3 4 5 6 7 8; do
    for fault in stuck0 stuck1 address; do
        cases+=("macro $macro $fault|+fault=$fault +macro=$macro|pass")
    done
done
cases+=("clean, macro 0 expected|+fault=none +expect=0|fail")
cases+=("macro 3 stuck0, macro 4 expected|+fault=stuck0 +macro=3 +expect=4|fail")
cases+=("macro 8 address, none expected|+fault=address +macro=8 +expect=none|fail")

wrong=0
index=0
for entry in "${cases[@]}"; do
    IFS='|' read -r name plusargs outcome <<< "$entry"
    log=$build_dir/case_$index.log
    index=$((index + 1))

    # A time-out or crash leaves no verdict line, which counts as a failure of the bench
    timeout 120 vvp -n "$build_dir/mbist_fault.vvp" $plusargs > "$log" 2>&1
    verdict=$(grep '^MBIST FAULT' "$log" | tail -n 1)
    register=$(grep -o 'register [01]*' "$log" | tail -n 1)
    if [ "$verdict" = "MBIST FAULT PASS" ]; then
        seen=pass
    else
        seen=fail
    fi
    if [ "$seen" = "$outcome" ]; then
        echo "mbist: $name: $register, $seen as it must"
    else
        echo "mbist: $name: $register, $seen where it must $outcome: ${verdict:-no verdict}, see $log"
        wrong=$((wrong + 1))
    fi
done

if [ $wrong -ne 0 ]; then
    echo "MBIST FAULTS FAIL: $wrong of ${#cases[@]} cases wrong"
    exit 1
fi
echo "MBIST FAULTS PASS: ${#cases[@]} cases"
exit 0
