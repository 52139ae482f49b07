#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

usage="usage: flow/mbist_sim.sh [NETLIST | --expect-fail | --activity NETLIST]"
mode=check
netlist=""
case "${1:-}" in
    "") ;;
    --expect-fail) mode=bad ;;
    --activity) mode=activity; netlist="${2:-}" ;;
    -*) echo "$usage"; exit 2 ;;
    *) netlist="$1" ;;
esac
if [ "$mode" = activity ] && [ -z "$netlist" ]; then
    echo "$usage"
    exit 2
fi

: "${PDK_ROOT:?PDK_ROOT is not set}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
build="${BUILD_DIR:-build/sim}/mbist"

# DESIGN SOURCES

# The bad case is the RTL with the fail flags of the two list memories
# swapped, so a stuck cell in u_list0 shows in u_list1's bit.
if [ "$mode" = bad ]; then
    run="$build/bad"
    rm -rf "$run"
    mkdir -p "$run"
    cp -r rtl "$run/rtl"
    patch --no-backup-if-mismatch -s -d "$run" -p1 < tests/cases/mbist_bad/rtl.patch
    design=("$run"/rtl/*.v)
elif [ -n "$netlist" ]; then
    run="$build/$(basename "$(dirname "$netlist")")"
    design=("$netlist")
else
    run="$build/rtl"
    design=(rtl/*.v)
fi
mkdir -p "$run"

# KIT MODELS
# FUNCTIONAL selects the memories' behavioural core without timing checks.
# In a netlist the flip-flops get 100 ps from clock to output, so that a
# zero-delay clock tree of uneven depth cannot race the data.

cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
if [ -n "$netlist" ]; then
    sed -E 's/^(\s*)(ihp_dff[a-z0-9_]*) \(/\1\2 #0.1 (/' "$cells" > "$run/sg13g2_stdcell_delayed.v"
    if ! grep -q "ihp_dff_r #0.1 (" "$run/sg13g2_stdcell_delayed.v"; then
        echo "mbist: FAIL no flip-flop found in $cells"
        exit 2
    fi
    cells="$run/sg13g2_stdcell_delayed.v"
fi

models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$cells"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

for file in "${models[@]}" "${design[@]}"; do
    if [ ! -f "$file" ]; then
        echo "mbist: FAIL missing $file"
        exit 2
    fi
done

# MACRO INSTANCE NAMES
# A flattened netlist names the macro u_core/u_bank0/u_macro in one escaped
# identifier; the RTL and a hierarchical netlist keep the instance path.

macros=(u_list0 u_list1 u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7)
paths="$run/macro_paths.vh"
: > "$paths"

for index in "${!macros[@]}"; do
    macro="${macros[$index]}"
    if [ -n "$netlist" ] && grep -q "u_core/$macro/u_macro " "$netlist"; then
        path="dut.\\u_core/$macro/u_macro "
    elif [ -n "$netlist" ] && grep -q "u_core\\.$macro\\.u_macro " "$netlist"; then
        path="dut.\\u_core.$macro.u_macro "
    elif [ -n "$netlist" ]; then
        echo "mbist: FAIL no macro $macro in $netlist"
        exit 2
    else
        path="dut.u_core.$macro.u_macro"
    fi
    echo "\`define MACRO_MEMORY_$index $path.i_SRAM_1P_behavioral_bm_bist.memory" >> "$paths"
    echo "\`define MACRO_CLOCK_$index $path.i_SRAM_1P_behavioral_bm_bist.CLK_MUX" >> "$paths"
done

# COMPILE

# The cell models' timing blocks are ignored, and Icarus says so once per cell.
if ! iverilog -g2012 -DFUNCTIONAL -I "$run" -s mbist_tb -o "$run/mbist.vvp" \
        tb/mbist/mbist_tb.v "${design[@]}" "${models[@]}" > "$run/compile.log" 2>&1; then
    grep -v "ifnone with an edge-sensitive path" "$run/compile.log" | head -20
    echo "mbist: FAIL compile error, see $run/compile.log"
    exit 2
fi

# ACTIVITY

# One clean run per group, stopped after a window of its activity, and the
# drop check's bad case, group 0 with the core clock eight times faster. The
# bench's workload run on the same netlist, with every slot blending on
# every tile, gives the functional load that the supply drop is compared
# with. Icarus cannot compile that bench, so Verilator runs it, with cell and
# pad models from the Liberty functions and the clock gate's model from
# tb/scan. The kit's pad models declare every pad pin inout, which Verilator
# refuses on the chip's input ports. In this model the bench sees spi_miso
# released while it expects it driven and reports it; that check does not
# bear on the activity.
if [ "$mode" = activity ]; then
    for group in 0 1; do
        (cd "$run" && vvp -n mbist.vvp +vcd_group=$group > "group$group.log" 2>&1) &
    done
    mapfile -t fast < <(grep -v '^#' tests/cases/mbist_drop_bad/plusargs)
    (cd "$run" && vvp -n mbist.vvp +vcd_group=0 +vcd_file=mbist_fast.vcd "${fast[@]}" > fast.log 2>&1) &

    TMPDIR=/tmp yosys -q -p "
        read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
        read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
        write_verilog -noattr $run/liberty_cells.v" > "$run/liberty_cells.log" 2>&1
    # the netlist's evaluation splits into many small functions, which the
    # compiler takes at -O1 in minutes and at its default -Os in hours
    if verilator --binary --timing --trace -j "${MBIST_SIM_THREADS:-2}" -O1 --timescale 1ns/1ps \
            --output-split-cfuncs 1000 --output-groups 8 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
            --x-initial unique --x-assign unique --top-module workload_activity --Mdir "$run/workload" \
            -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
            -Wno-MODDUP -Wno-ZERODLY +define+FUNCTIONAL -Itb \
            tb/mbist/workload_activity.sv tb/crombec_tb.sv tb/scan/sg13g2_slgcp_1.v "$run/liberty_cells.v" \
            "${models[@]:3}" "$netlist" > "$run/workload_build.log" 2>&1; then
        # the bench reads its cases from the project's root
        "$run/workload/Vworkload_activity" +test=workload +verilator+seed+1 \
            +activity_vcd="$run/workload.vcd" > "$run/workload.log" 2>&1 || true
    fi
    wait

    status=0
    for group in 0 1; do
        if ! grep -q "^mbist: activity of group $group" "$run/group$group.log" || [ ! -s "$run/mbist_group$group.vcd" ]; then
            echo "mbist: FAIL no activity of group $group, see $run/group$group.log"
            status=1
        fi
    done
    if ! grep -q "^mbist: activity of group 0 .* in mbist_fast.vcd" "$run/fast.log" || [ ! -s "$run/mbist_fast.vcd" ]; then
        echo "mbist: FAIL no activity of the bad case, see $run/fast.log"
        status=1
    fi
    if ! grep -q "^workload activity: .* in .*workload.vcd" "$run/workload.log" 2>/dev/null || [ ! -s "$run/workload.vcd" ]; then
        echo "mbist: FAIL no activity of the workload, see $run/workload_build.log and $run/workload.log"
        status=1
    fi
    if [ "$status" = 0 ]; then
        echo "mbist: activity in $run: mbist_group0.vcd, mbist_group1.vcd, workload.vcd, mbist_fast.vcd"
    fi
    exit $status
fi

# RUN

(cd "$run" && vvp -n mbist.vvp) > "$run/sim.log" 2>&1 || true
grep "^mbist:" "$run/sim.log" || true

# VERDICT

if grep -q "^mbist: PASS$" "$run/sim.log"; then
    result=pass
elif grep -q "^mbist: FAIL" "$run/sim.log"; then
    result=fail
else
    echo "mbist: FAIL the simulation ended without a verdict, see $run/sim.log"
    exit 2
fi

if [ "$mode" = bad ]; then
    if [ "$result" = fail ] && grep -q "fail flags 0100000010, expected 0100000001" "$run/sim.log"; then
        echo "mbist: the variant with swapped list memory fail flags fails as expected"
        exit 0
    fi
    echo "mbist: FAIL the variant with swapped list memory fail flags was not caught"
    exit 1
fi

[ "$result" = pass ]
