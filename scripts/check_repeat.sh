#!/usr/bin/env bash
# Global placement run twice, side by side, from one power grid database:
# the two databases must be the same, byte for byte, since global placement
# repeats exactly at a fixed thread count (Makefile). Objects in Tcl carry
# their addresses in their handles, so a placement that orders cells by
# handle gives another database in each run, and this check fails.
#   scripts/check_repeat.sh [OUT]    (FLOW_BUILD, FLOW_THREADS from make)
set -u
build=${FLOW_BUILD:-build/flow}
out=${1:-build/repeat}
threads=${FLOW_THREADS:-8}
for input in 2_pdn.odb floorplan.settings; do
    if [ ! -f "$build/$input" ]; then
        echo "repeat: $build/$input is missing"
        exit 1
    fi
done
rm -rf "$out"
pids=()
for run in first second; do
    mkdir -p "$out/$run"
    cp "$build/2_pdn.odb" "$build/floorplan.settings" "$out/$run/"
    FLOW_BUILD="$out/$run" openroad -no_init -exit -threads "$threads" flow/global_place.tcl \
        > "$out/$run.log" 2>&1 &
    pids+=($!)
done
status=0
for index in 0 1; do
    if ! wait "${pids[$index]}"; then
        echo "repeat: global placement run $((index + 1)) failed, log in $out/$([ $index = 0 ] && echo first || echo second).log"
        status=1
    fi
done
[ $status -eq 0 ] || exit 1
for run in first second; do
    if [ ! -s "$out/$run/3_1_gpl.odb" ]; then
        echo "repeat: run $run wrote no database"
        exit 1
    fi
    echo "repeat: $run: $(grep -m1 '^timing:' "$out/$run.log")"
done
if cmp -s "$out/first/3_1_gpl.odb" "$out/second/3_1_gpl.odb"; then
    echo "repeat: the two global placements are the same ($(sha256sum < "$out/first/3_1_gpl.odb" | cut -c1-16))"
    exit 0
fi
echo "repeat: FAIL, the two global placements differ"
diff <(grep '^place:\|^timing:' "$out/first.log") <(grep '^place:\|^timing:' "$out/second.log") | head -20
exit 1
