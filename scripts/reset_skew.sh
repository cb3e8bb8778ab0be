#!/bin/bash
# Icarus run of the TAP registers and MBIST with each flop's reset arriving at its own time
#
# Usage: scripts/reset_skew.sh [-r RTL_DIR] [-o BUILD_DIR]
# RTL_DIR replaces rtl/, so a modified copy can be checked.
set -u

rtl_dir=rtl
build_dir=build/reset_skew
while getopts "r:o:" option; do
    case $option in
        r) rtl_dir=$OPTARG ;;
        o) build_dir=$OPTARG ;;
        *) echo "usage: $0 [-r RTL_DIR] [-o BUILD_DIR]" >&2; exit 2 ;;
    esac
done

cd "$(dirname "$0")/.."

for tool in yosys iverilog vvp python3; do
    if ! command -v $tool > /dev/null; then
        echo "RESET SKEW FAIL: $tool not found"
        exit 1
    fi
done

rtl_dir=${rtl_dir%/}
unit_sources="$rtl_dir/sync_2ff.v $rtl_dir/config_regs.v $rtl_dir/mbist.v tests/resets/reset_unit.v"
for file in $unit_sources $rtl_dir/reset_sync.v tests/resets/reset_skew_tb.v tests/resets/skew_resets.py; do
    if [ ! -f "$file" ]; then
        echo "RESET SKEW FAIL: $file missing"
        exit 1
    fi
done

mkdir -p "$build_dir"
log=$build_dir/reset_skew.log
: > "$log"

# One always block per flop bit, so that each can take its own reset copy
if ! yosys -q -l "$build_dir/yosys.log" -p "read_verilog $unit_sources; hierarchy -check -top reset_unit;
        proc; flatten; opt_dff -nodffe -nosdff; opt_clean; simplemap t:\$*dff* t:\$*dlatch*;
        write_verilog -noattr $build_dir/reset_unit_flat.v" > /dev/null 2>&1; then
    tail -n 20 "$build_dir/yosys.log"
    echo "RESET SKEW FAIL: yosys error"
    exit 1
fi
if ! python3 tests/resets/skew_resets.py "$build_dir/reset_unit_flat.v" "$build_dir/reset_unit_skewed.v" \
        --reset trst_n --reset core_trst_n --reset core_rst_n >> "$log" 2>&1; then
    cat "$log"
    echo "RESET SKEW FAIL: cannot skew the reset nets"
    exit 1
fi

if ! iverilog -g2012 -o "$build_dir/reset_skew.vvp" -s reset_skew_tb \
        tests/resets/reset_skew_tb.v "$build_dir/reset_unit_skewed.v" "$rtl_dir/reset_sync.v" \
        >> "$log" 2>&1; then
    cat "$log"
    echo "RESET SKEW FAIL: compile error"
    exit 1
fi

# Draw 0 has no skew and the others draw their own skews. Each draw runs in its
# own process, and a time-out or crash leaves no verdict line, which counts as a failure.
draws="0 1 2 3"
processes=()
for draw in $draws; do
    timeout 600 vvp -n "$build_dir/reset_skew.vvp" +draw=$draw > "$build_dir/draw_$draw.log" 2>&1 &
    processes+=($!)
done
failed=0
for process in "${processes[@]}"; do
    wait "$process" || failed=1
done

for draw in $draws; do
    draw_log=$build_dir/draw_$draw.log
    grep -v '^RESET SKEW\|^error:\|\$finish called' "$draw_log"
    if ! tail -n 2 "$draw_log" | grep -q '^RESET SKEW PASS$'; then
        failed=1
    fi
done
if [ $failed -ne 0 ]; then
    echo "RESET SKEW FAIL: see $build_dir/draw_*.log"
    exit 1
fi
echo "RESET SKEW PASS: draws $draws, TAP registers and MBIST from $rtl_dir"
exit 0
