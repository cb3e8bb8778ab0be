#!/usr/bin/env bash
# Each stage after global placement built several times side by side from
# one input: the databases that the copies write must be the same, byte for
# byte, or the check fails. A stage's copies start from one database (the
# flow's own for the first stage named, the copies' common result for each
# later one), each in a folder of its own, and run the Makefile's own recipe
# for the stage at the flow's thread count. A stage whose result depends on
# anything but its input (the objects' addresses, the order in which threads
# end) gives two databases in some runs, and the check names the stage and
# the databases' sha256 with the number of copies that wrote each.
#   scripts/check_stage_repeat.sh OUT STAGE...   (FLOW_BUILD, FLOW_THREADS,
#   REPEAT_COPIES from the environment; stages in the flow's order)
set -u
build=${FLOW_BUILD:-build/flow}
copies=${REPEAT_COPIES:-4}
out=${1:?usage: check_stage_repeat.sh OUT STAGE...}
shift
if [ $# -eq 0 ]; then
    echo "stage-repeat: no stage named"
    exit 1
fi

# stage: the database it reads and the one it writes (with the input's
# extracted parasitics beside it, where the stage before wrote them)
declare -A input output
input[place]=3_1_gpl;       output[place]=3_place
input[repair]=3_place;      output[repair]=3_4_repair
input[spares]=3_4_repair;   output[spares]=3_5_spares
input[cts]=3_5_spares;      output[cts]=4_1_cts
input[scan-hold]=4_1_cts;   output[scan-hold]=4_2_scan_hold
input[global-route]=4_2_scan_hold; output[global-route]=5_1_grt
input[route]=5_1_grt;       output[route]=5_2_route
input[eco]=5_2_route;       output[eco]=5_3_eco
input[closure]=5_3_eco;     output[closure]=5_3_closure
input[antenna]=5_3_closure; output[antenna]=5_4_antenna
input[final]=5_4_antenna;   output[final]=6_final

for stage in "$@"; do
    if [ -z "${input[$stage]:-}" ]; then
        echo "stage-repeat: unknown stage $stage"
        exit 1
    fi
done

rm -rf "$out"
mkdir -p "$out"
source_dir=$build
for stage in "$@"; do
    from=${input[$stage]}
    to=${output[$stage]}
    for file in "$from.odb" floorplan.settings; do
        if [ ! -f "$source_dir/$file" ]; then
            echo "stage-repeat: $source_dir/$file is missing"
            exit 1
        fi
    done
    start=$SECONDS
    pids=()
    for copy in $(seq 1 "$copies"); do
        dir=$out/$stage/$copy
        mkdir -p "$dir"
        cp "$source_dir/$from.odb" "$source_dir/floorplan.settings" "$dir/"
        if [ -f "$source_dir/$from.spef" ]; then
            cp "$source_dir/$from.spef" "$dir/"
        fi
        # The input counts as made: make runs this stage's recipe alone.
        make --no-print-directory FLOW_BUILD="$dir" -o "$dir/$from.odb" "$dir/$to.odb" \
            > "$out/$stage/$copy.log" 2>&1 &
        pids+=($!)
    done
    status=0
    for index in "${!pids[@]}"; do
        if ! wait "${pids[$index]}"; then
            echo "stage-repeat: $stage, copy $((index + 1)) failed, log in $out/$stage/$((index + 1)).log"
            status=1
        fi
    done
    [ $status -eq 0 ] || exit 1
    declare -A count=()
    for copy in $(seq 1 "$copies"); do
        database=$out/$stage/$copy/$to.odb
        if [ ! -s "$database" ]; then
            echo "stage-repeat: $stage, copy $copy wrote no $to.odb"
            exit 1
        fi
        hash=$(sha256sum < "$database" | cut -c1-12)
        count[$hash]=$(( ${count[$hash]:-0} + 1 ))
    done
    if [ ${#count[@]} -ne 1 ]; then
        echo "stage-repeat: FAIL, $stage gave ${#count[@]} databases from one $from.odb in $copies copies:"
        for hash in "${!count[@]}"; do
            echo "stage-repeat:   $to.odb $hash in ${count[$hash]} of $copies"
        done
        exit 1
    fi
    echo "stage-repeat: $stage: $copies copies, one $to.odb (${!count[*]}), $((SECONDS - start)) s"
    source_dir=$out/$stage/1
    unset count
done
echo "stage-repeat: every stage named gave one database in each of its $copies copies"
