#!/usr/bin/env bash
# ============================================================================
# four_state.sh
# Icarus four-state reset check on RTL or netlist
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

root=$(pwd)
rtl_dir=$root/rtl
netlist=
build=$root/build/scan/four_state

while [ $# -gt 0 ]; do
    case "$1" in
        --rtl)     rtl_dir=$(realpath "$2"); shift 2 ;;
        --netlist) netlist=$(realpath "$2"); shift 2 ;;
        --build)   build=$(realpath -m "$2"); shift 2 ;;
        *) echo "usage: four_state.sh [--rtl DIR] [--netlist FILE] [--build DIR]" >&2; exit 2 ;;
    esac
done

mkdir -p "$build"
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# ----------------------------------------------------------------------------
# Design model
# ----------------------------------------------------------------------------

if [ -z "$netlist" ]; then
    # Icarus 13 rejects a struct member used as an index inside a function in
    # rdc_history, so the RTL is elaborated by the synthesis front end first.
    # Its muxes give X on an unknown select, which is no more optimistic than
    # the RTL's if and case statements.
    model=$build/rtl_elaborated.v
    yosys -q -l "$build/elaborate.log" -p "
        read_slang -top allerion_rdc $rtl_dir/*.sv $root/sim/*.sv
        hierarchy -top allerion_rdc
        proc
        bwmuxmap
        opt_clean
        write_verilog -noattr $model"
    sources=("$model")
else
    if [[ "$netlist" == *.odb ]]; then
        printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$build/design.v" > "$build/write_netlist.tcl"
        openroad -exit -no_init -threads 1 "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1
        netlist=$build/design.v
    fi

    # Cell functions come from the slow Liberty. The ICG cell has no function
    # there, so the project's own model of it is used.
    cells=$build/cells.v
    liberty=()
    for group in AO INVBUF OA SIMPLE; do
        for vt in LVT RVT SLVT; do
            liberty+=("$platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz")
        done
    done
    for vt in LVT RVT SLVT; do
        liberty+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    done
    read_cells=""
    for file in ${liberty[@]}; do
        read_cells+="read_liberty -ignore_miss_func $file; "
    done
    yosys -q -l "$build/cells.log" -p "$read_cells delete ICGx*; write_verilog -noattr $cells"

    # Tap, fill and decap cells have no pins to simulate
    stubs=$build/physical_cells.v
    { grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$netlist" || true; } | sort -u |
        sed 's/^ *\(.*\)/module \1;\nendmodule/' > "$stubs"
    sources=("$netlist" "$cells" "$stubs" "$root/sim/ICGx1_ASAP7_75t_R.sv"
             "$root/sim/fakeram_256x64.sv" "$root/sim/fakeregfile_128x64.sv")
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -s four_state_tb -o "$build/four_state.vvp" \
    "${sources[@]}" "$root/scripts/four_state_tb.sv" 2>&1 | tee "$build/compile.log"

vvp -n "$build/four_state.vvp" | tee "$build/simulation.log"
grep -q "^FOUR-STATE PASS" "$build/simulation.log"
