#!/bin/sh
# usage: run.sh [speed|variants|mutants]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${FAR_END_BUILD:-$root/build/far_end/unit}
mode=${1:-check}
mkdir -p "$build"

compile() {
    top=$1
    dir=$2
    shift 2
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -Mdir "$dir" --top-module "$top" "$root/rtl/d2d_pkg.sv" "$@" > "$dir.log" 2>&1 \
        || { echo "build of $top failed, see $dir.log"; return 1; }
}

# last TEST line of a run
verdict() {
    grep -E '^TEST (PASS|FAIL)' "$1" | tail -n 1 | cut -d' ' -f2
}

expect() {
    expect_want=$1
    expect_name=$2
    expect_binary=$3
    shift 3
    timeout 120 "$expect_binary" "$@" > "$build/$expect_name.log" 2>&1 || true
    expect_got=$(verdict "$build/$expect_name.log")
    if [ "$expect_got" = "$expect_want" ]; then
        echo "$expect_name: $expect_want as expected"
    else
        echo "$expect_name: expected $expect_want, got ${expect_got:-no verdict} (see $build/$expect_name.log)"
        failures=$((failures + 1))
    fi
}

failures=0
model=$root/tb/far_end.sv

case $mode in
check)
    compile far_end_test "$build/test" "$model" "$here/far_end_test.sv" &
    test_build=$!
    compile far_end_pair "$build/pair" "$model" "$here/far_end_pair.sv" &
    pair_build=$!
    wait $test_build
    wait $pair_build
    expect PASS test "$build/test/Vfar_end_test"
    expect FAIL wrong_marker_interval "$build/test/Vfar_end_test" +check_marker_interval=41
    expect FAIL smaller_depth "$build/test/Vfar_end_test" +check_depth=15
    expect PASS pair "$build/pair/Vfar_end_pair" +slots=20000
    ;;
speed)
    compile far_end_test "$build/test" "$model" "$here/far_end_test.sv" &
    test_build=$!
    compile far_end_pair "$build/pair" "$model" "$here/far_end_pair.sv" &
    pair_build=$!
    wait $test_build
    wait $pair_build
    for run in "pair $build/pair/Vfar_end_pair +slots=200000" "loaded $build/test/Vfar_end_test +speed=200000"; do
        set -- $run
        name=$1
        shift
        start=$(date +%s.%N)
        expect PASS "speed_$name" "$@"
        end=$(date +%s.%N)
        grep -E '^(PAIR|SPEED)' "$build/speed_$name.log" || true
        echo "speed_$name: $(awk "BEGIN { printf \"%.2f\", $end - $start }") s of wall time"
    done
    ;;
variants)
    # other lane clock offsets and seeds for the far end under test
    for variant in "100.0 3" "0.0 4" "-300.0 6"; do
        set -- $variant
        name=ppm_$1_seed_$2
        if ! compile far_end_test "$build/$name" "$model" "$here/far_end_test.sv" -GFAR_PPM=$1 -GFAR_SEED=$2; then
            failures=$((failures + 1))
            continue
        fi
        expect PASS "$name" "$build/$name/Vfar_end_test"
    done
    ;;
mutants)
    # each line breaks one rule of the model; the self-test must fail on every one
    while IFS='|' read -r name pattern replacement; do
        [ -n "$name" ] || continue
        mutant=$build/mutant_$name.sv
        sed "s/$pattern/$replacement/" "$model" > "$mutant"
        if cmp -s "$model" "$mutant"; then
            echo "mutant $name: pattern not found"
            failures=$((failures + 1))
            continue
        fi
        if ! compile far_end_test "$build/mutant_$name" "$mutant" "$here/far_end_test.sv"; then
            failures=$((failures + 1))
            continue
        fi
        expect FAIL "mutant_$name" "$build/mutant_$name/Vfar_end_test"
    done <<'EOF'
scrambler_tap|history_bits\[57:19\] ^ history_bits\[38:0\]|history_bits[56:18] ^ history_bits[38:0]
crc_order|for (int word = 15; word >= 0; word--)|for (int word = 0; word < 16; word++)
idle_alternation|      idle_complement = !idle_complement;|      idle_complement = idle_complement;
marker_interval|marker_count = (marker_count + 1) % marker_interval_slots;|marker_count = (marker_count + 1) % (marker_interval_slots + 1);
data_reserve|outstanding + 1 + data + 1 <= DEPTH;|outstanding + data + 1 <= DEPTH;
closing_credit|(tx_group_open \&\& outstanding < DEPTH)|(tx_group_open)
owed_threshold|owed >= 2 \&\& outstanding <= DEPTH|owed >= 1 \&\& outstanding <= DEPTH
extra_entry|owed >= 2 \&\& outstanding <= DEPTH|owed >= 2 \&\& outstanding < DEPTH
response_status|    slot\[46:43\] = STATUS_GOOD;|    slot[46:43] = STATUS_LINK_DOWN;
read_identifier|read_id_epoch\[int'(slot\[14:9\])\] = -1;|read_id_epoch[int'(slot[14:9])] = read_id_epoch[int'(slot[14:9])];
init_larger|    if (proposed > proposal) begin|    if (proposed < proposal) begin
crc_check|    if (expected != entry.vector\[511:480\]) begin|    if (expected == entry.vector[511:480] \&\& 0) begin
EOF
    ;;
*)
    echo "usage: run.sh [speed|mutants]"
    exit 2
    ;;
esac

if [ "$failures" -ne 0 ]; then
    echo "far end self-test: $failures failures"
    exit 1
fi
echo "far end self-test: all passed"
