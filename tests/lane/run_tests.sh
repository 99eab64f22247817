#!/bin/sh
# Lane capture unit tests: lint, cell models, reset sequencer, lane capture, eye sweep
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LANE_BUILD:-$root/build/lane/tests}
rtl=$root/rtl
cells=$root/sim/cells
here=$root/tests/lane
mkdir -p "$build"

passed=0
failed=0

result() {
    if [ "$2" -eq 0 ]; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1 (log in $build)"
        failed=$((failed + 1))
    fi
}

for tool in verilator iverilog vvp; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL $tool is not on PATH"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

lane_rtl="$rtl/bridge_pkg.sv $rtl/cdc/sync_bit.sv $rtl/cdc/reset_sync.sv $rtl/lane_io.sv
          $rtl/lane_pair_aligner.sv $rtl/lane_deskew.sv $rtl/lane_header_lock.sv
          $rtl/lane_beat_packer.sv $rtl/lane_capture.sv $rtl/lane_reset_sequencer.sv"

# Lint. Warnings in the shared package belong to the whole design, where
# every parameter has a user, so they are not counted here. Any other line
# that Verilator starts with % fails, a missing file or a crash included.
for top in lane_capture lane_reset_sequencer; do
    verilator --lint-only -Wall --timescale 1ps/1ps $lane_rtl $cells/*.v \
        --top-module $top > "$build/lint_$top.log" 2>&1
    grep '^%' "$build/lint_$top.log" | grep -v 'bridge_pkg.sv' |
        grep -v '^%Error: Exiting due to' > "$build/lint_$top.own"
    test ! -s "$build/lint_$top.own"
    result "lint $top" $?
done

# simulation utilities
icarus() {
    name=$1; top=$2; shift 2
    iverilog -g2012 -o "$build/$name.vvp" -s $top "$@" > "$build/$name.build.log" 2>&1 &&
        vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1
}

verilate() {
    name=$1; top=$2; shift 2
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
        -Mdir "$build/$name.obj" --top-module $top "$@" $here/delayf_dpi.cpp -o sim \
        > "$build/$name.build.log" 2>&1
}

# cell models
icarus cells_icarus cells_tb $here/cells_tb.sv $cells/*.v
result "cell models (Icarus)" $?
verilate cells cells_tb $here/cells_tb.sv $cells/*.v &&
    "$build/cells.obj/sim" > "$build/cells_verilator.log" 2>&1
result "cell models (Verilator)" $?

# The bit-order check must reject an IDDRX2F that presents Q3 first.
mkdir -p "$build/reversed"
sed 's/{Q3, Q2, Q1, Q0} <= word;/{Q0, Q1, Q2, Q3} <= word;/' $cells/IDDRX2F.v > "$build/reversed/IDDRX2F.v"
if grep -q '{Q0, Q1, Q2, Q3} <= word;' "$build/reversed/IDDRX2F.v" &&
   ! icarus cells_reversed cells_tb $here/cells_tb.sv "$build/reversed/IDDRX2F.v" \
       $(ls $cells/*.v | grep -v IDDRX2F) &&
   grep -q 'Q0 first' "$build/cells_reversed.log"; then
    result "bit-order check rejects a reversed IDDRX2F" 0
else
    result "bit-order check rejects a reversed IDDRX2F" 1
fi

# reset sequencer
seq_src="$rtl/cdc/sync_bit.sv $rtl/lane_reset_sequencer.sv $here/lane_reset_sequencer_tb.sv"
icarus sequencer_icarus lane_reset_sequencer_tb $seq_src
result "reset sequencer (Icarus)" $?
verilate sequencer lane_reset_sequencer_tb $seq_src &&
    "$build/sequencer.obj/sim" > "$build/sequencer_verilator.log" 2>&1
result "reset sequencer (Verilator)" $?

# Lane capture, every test in Verilator and the clean one in Icarus. The
# skew_first and skew_last cases move the lane clock by two UIs, where their
# 12.4 UI skew needs a deskew of four lane cycles.
lane_built=0
if verilate lane lane_capture_tb $lane_rtl $cells/*.v $here/lane_capture_tb.sv; then
    lane_built=1
    for test in clean skew headers lost_beats dropout fine_taps \
                "skew_first +link_shift=1 +deskew_most=4" "skew_last +link_shift=1 +deskew_most=4"; do
        name=${test%% *}
        "$build/lane.obj/sim" +$test > "$build/lane_$name.log" 2>&1
        result "lane capture $name (Verilator)" $?
    done
else
    result "lane capture build (Verilator)" 1
fi
icarus lane_icarus lane_capture_tb $lane_rtl $cells/*.v $here/lane_capture_tb.sv
result "lane capture clean (Icarus)" $?

# Eye sweep. Pair 0 moves against its clock from 0 to 128 taps in steps of 4
# (LANE_SWEEP_STEP) with a 29-tap eye, one run per phase and at most four at
# once. A run that prints no SWEEP line, or more than one, fails like a
# failing phase, and so does one that takes more than two minutes.
sweep=$build/sweep
sim=$build/lane.obj/sim
phases=$(seq 0 "${LANE_SWEEP_STEP:-4}" 128)
rm -rf "$sweep"
mkdir -p "$sweep"

if [ $lane_built -eq 1 ]; then
    printf '%s\n' $phases | xargs -P "${LANE_JOBS:-4}" -I PHASE \
        sh -c 'timeout 120 "$1" +sweep +phase=PHASE > "$2/phase_PHASE.log" 2>&1; echo $? > "$2/phase_PHASE.rc"' sh "$sim" "$sweep"
fi

printf '%-6s %-6s %-5s %-7s %-12s %-12s\n' phase result tap centre aligned_us locked_us
for phase in $phases; do
    log=$sweep/phase_$phase.log
    rc=$(cat "$sweep/phase_$phase.rc" 2>/dev/null || echo none)
    lines=$(grep -c '^SWEEP ' "$log" 2>/dev/null)
    awk -v phase=$phase '/^SWEEP / { for (i = 2; i <= NF; i++) { split($i, field, "="); value[field[1]] = field[2] } }
        END { if (!("result" in value)) value["result"] = "none"
              printf "%-6s %-6s %-5s %-7s %-12s %-12s\n", phase, value["result"], value["tap"],
                     value["centre"], value["aligned_us"], value["locked_us"] }' "$log" 2>/dev/null
    if [ "$rc" = 0 ] && [ "$lines" = 1 ] && grep -q '^SWEEP .* result=PASS ' "$log"; then
        result "lane sweep phase $phase" 0
    else
        reason=$(grep -m1 '^FAIL' "$log" 2>/dev/null | sed 's/^FAIL \[[0-9]*\] //')
        result "lane sweep phase $phase: ${reason:-no result}" 1
    fi
done

# The sweep checks must fail a pair held low and a wrong expected centre
# at a phase that passes.
selftest() {
    name=$1; expected=$2; shift 2
    log=$sweep/selftest_$name.log
    if [ $lane_built -eq 1 ] && ! timeout 120 "$sim" +sweep +phase=64 "$@" > "$log" 2>&1 &&
       grep -q "^FAIL .*$expected" "$log" && grep -q '^SWEEP .* result=FAIL ' "$log"; then
        result "sweep check fails $name" 0
    else
        result "sweep check fails $name" 1
    fi
}
selftest stuck_pair "no lock within" +stuck
selftest wrong_centre "taps off the centre" +centre_offset=5

echo "$passed passed, $failed failed"
test $failed -eq 0
