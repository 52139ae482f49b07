#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
expect_fail=0
if [ "${1:-}" = "--expect-fail" ]; then
    expect_fail=1
    shift
fi
if [ $expect_fail = 1 ]; then
    rtl=${1:-$root/build/eco/slot_recovery/rtl}
    counts="8"
    jobs=3
else
    rtl=${1:-$root/build/eco/slot_order/rtl}
    counts="6 7 8"
    jobs=1
fi
bench=${2:-$root/build/eco/slot_order/tb}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$root/eco/slot_order/kit_models.v"
    "$bench/scan/sg13g2_slgcp_1.v"
    "$kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

work=""
verdict() {
    echo "$1"
    echo "SLOT ORDER $2"
    if [ "$2" = PASS ]; then
        rm -rf "$work"
        exit 0
    fi
    if [ -n "$work" ]; then
        rm -rf "$work"/slots_*/obj
        echo "logs in $work"
    fi
    exit 1
}

# INPUTS
for file in "$bench/crombec_tb.sv" "$bench/tb_runs.svh" "$rtl/crombec_core.v" "${models[@]}"; do
    if [ ! -f "$file" ]; then
        verdict "missing $file; run make slot-order-sources (and slot-eco-sources)" FAIL
    fi
done
if ! grep -q "task automatic run_slot_order" "$bench/tb_runs.svh"; then
    verdict "the bench in $bench has no slot_order run" FAIL
fi
for count in $counts; do
    if [ ! -d "$root/tests/cases/slot_order/${count}_slots" ]; then
        verdict "missing the cases tests/cases/slot_order/${count}_slots" FAIL
    fi
done
echo "bench $bench"
echo "rtl   $rtl"

work=$(mktemp -d "${TMPDIR:-/tmp}/slot_order.XXXXXX")

# BUILD
# crombec_core's NUM_SLOTS is set in a copy of the RTL, since the bench cannot pass it down. The
# run selection's process holds every run's tasks inlined, and the compiler needs tens of
# minutes for it at -O1 but one at -O0, so that file is moved to the classes compiled at -O0.
build() {
    local count=$1
    local dir=$work/slots_$count
    mkdir -p "$dir"
    cp -r "$rtl" "$dir/rtl"
    sed -i -E "s/^( *parameter NUM_SLOTS = )[0-9]+$/\1$count/" "$dir/rtl/crombec_core.v"
    if ! grep -qE "^ *parameter NUM_SLOTS = $count$" "$dir/rtl/crombec_core.v"; then
        echo "NUM_SLOTS could not be set in $dir/rtl/crombec_core.v" > "$dir/build.log"
        return 1
    fi
    if ! timeout 600 verilator --cc --main --exe --timing --timescale 1ns/1ps \
            --top-module crombec_tb --Mdir "$dir/obj" -o bench \
            --x-initial unique --x-assign unique -DFUNCTIONAL \
            -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
            -Wno-ZERODLY -I"$bench" "$bench/crombec_tb.sv" "$dir"/rtl/*.v "${models[@]}" \
            > "$dir/build.log" 2>&1; then
        return 1
    fi
    for file in $(find "$dir/obj" -maxdepth 1 -name 'Vcrombec_tb___024root__*.cpp' -size +4M); do
        class=$(basename "$file" .cpp)
        sed -i "/^  $class \\\\$/d" "$dir/obj/Vcrombec_tb_classes.mk"
        echo "VM_CLASSES_SLOW += $class" >> "$dir/obj/Vcrombec_tb_classes.mk"
    done
    timeout 1200 make -C "$dir/obj" -f Vcrombec_tb.mk -j $jobs \
        OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1 >> "$dir/build.log" 2>&1 && [ -x "$dir/obj/bench" ]
}

start=$SECONDS
declare -A builders
for count in $counts; do
    build "$count" &
    builders[$count]=$!
done
failed=""
for count in $counts; do
    if ! wait "${builders[$count]}"; then
        failed="$failed $count"
    fi
done
echo "built in $((SECONDS - start)) s"
for count in $failed; do
    grep -m 3 -E "%Error|error:|Error |NUM_SLOTS" "$work/slots_$count/build.log"
    verdict "the bench did not build for NUM_SLOTS = $count, or its build timed out" FAIL
done

# RUN
# Each run reads its cases from the project's root.
start=$SECONDS
declare -A runners
for count in $counts; do
    (cd "$root" && timeout 600 "$work/slots_$count/obj/bench" +test=slot_order +slots=$count \
        +verilator+seed+1 > "$work/slots_$count/run.log" 2>&1) &
    runners[$count]=$!
done
for count in $counts; do
    wait "${runners[$count]}"
    echo $? > "$work/slots_$count/run.status"
done
echo "ran in $((SECONDS - start)) s"

# VERDICT
# Two frames of each of the five cases
frames=10
passed=0
for count in $counts; do
    log=$work/slots_$count/run.log
    status=$(cat "$work/slots_$count/run.status")
    checked=$(grep -c "^frame [0-9]* checked (slot_order/${count}_slots/" "$log")
    result=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)
    echo "NUM_SLOTS = $count: ${result:-no verdict}, $checked frames checked, exit $status"
    grep -E "^(frame [0-9]* checked|simulated|.*differing pixels)" "$log" | sed 's/^/    /'
    if [ "$status" = 124 ]; then
        verdict "the run at NUM_SLOTS = $count timed out" FAIL
    fi
    if [ -z "$result" ]; then
        verdict "the run at NUM_SLOTS = $count ended without a verdict" FAIL
    fi
    if [ "$result" = "BENCH PASS" ] && [ "$status" = 0 ] && [ "$checked" = $frames ]; then
        passed=$((passed + 1))
    fi
done

if [ $expect_fail = 0 ]; then
    if [ $passed = 3 ]; then
        verdict "the slot_order run passes at NUM_SLOTS = 6, 7 and 8 on $rtl" PASS
    fi
    for count in $counts; do
        grep -m 12 "^ERROR" "$work/slots_$count/run.log"
    done
    verdict "the slot_order run failed on $rtl" FAIL
fi

# The run at NUM_SLOTS = 8 must fail, and only by pixels that differ from the model or by
# SLOT_UNDERFLOW, read alone or within the whole STATUS
log=$work/slots_8/run.log
if [ $passed = 1 ]; then
    verdict "the slot_order run passes at NUM_SLOTS = 8 on $rtl, which must fail" FAIL
fi
echo "evidence:"
grep -E "^ERROR at .*(\] pixel \(|SLOT_UNDERFLOW after two frames)" "$log" | sed 's/^/    /'
errors=$(grep -E "^[0-9]+ errors$" "$log" | cut -d' ' -f1)
printed=$(grep -c "^ERROR at" "$log")
other=0
status_read="(SLOT_UNDERFLOW after two frames|status slot_order/)"
status_read+=".*reads ([0-9a-f]{8}), expected ([0-9a-f]{8}) under mask ([0-9a-f]{8})"
while read -r line; do
    if [[ $line =~ \]\ pixel\ \( ]] || [[ $line =~ pixels\ differ ]] \
            || [[ $line =~ showed\ set\ -1, ]]; then
        continue
    fi
    # STATUS reads that differ in SLOT_UNDERFLOW alone
    if [[ $line =~ $status_read ]]; then
        difference=$(( (0x${BASH_REMATCH[2]} ^ 0x${BASH_REMATCH[3]}) & 0x${BASH_REMATCH[4]} ))
        if [ $difference = 32 ]; then
            continue
        fi
    fi
    other=$((other + 1))
    echo "unexpected: $line"
done < <(grep -E "^ERROR at" "$log")
underflow=$(grep -c "SLOT_UNDERFLOW after two frames" "$log")
pixels=$(grep -c "\] pixel (" "$log")
echo "$pixels pixel errors, $underflow SLOT_UNDERFLOW errors, $other others"
echo "$printed of ${errors:-no} errors printed"
if [ "${errors:-0}" != "$printed" ]; then
    verdict "the bench did not print every error, so the cause cannot be told" FAIL
fi
if [ $other = 0 ] && [ $((pixels + underflow)) -gt 0 ]; then
    verdict "the slot_order run fails at NUM_SLOTS = 8 on $rtl, as it must" PASS
fi
verdict "the slot_order run fails at NUM_SLOTS = 8 on $rtl, but not only as the fault makes it" FAIL
