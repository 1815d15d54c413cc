#!/usr/bin/env bash
# Unknown outputs after reset, on the RTL and on the netlist
set -u
work=$1
shift
views=$*
rm -rf "$work" && mkdir -p "$work"
failed=""
passed=""

# Run the reset testbench once: view, run, then the sources and options
simulate() {
    local view=$1 run=$2
    shift 2
    echo "reset-x: $view, $run reset"
    "$@" +run="$run" > "$work/$view.$run.log" 2>&1
    local status=$?
    grep -E "^reset: |^chain " "$work/$view.$run.log" | grep -vE "reset low at|^chain .* 0 unknown$"
    if [ $status -eq 0 ] && grep -q "^reset: PASS" "$work/$view.$run.log"; then
        passed="$passed $view/$run"
    else
        grep -q "^reset: " "$work/$view.$run.log" || tail -20 "$work/$view.$run.log"
        failed="$failed $view/$run"
    fi
}

for view in $views; do
    case $view in
        rtl)
            for run in functional test_mode; do
                simulate rtl $run $RTL_SIMULATION $SIMULATOR_TOP mcw_reset_tb tests/netlist/mcw_reset_tb.sv \
                    $RTL_FILES $MACRO_MODELS $CELL_MODELS
            done
            ;;
        netlist)
            # Copy the netlist and find its chains for the unload
            if [ ! -s "$NETLIST" ]; then
                echo "reset-x: no netlist $NETLIST"
                failed="$failed netlist"
                continue
            fi
            cp "$NETLIST" "$work/mcw.v"
            sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$work/mcw.v" > "$work/mcw_rvt.v"
            if ! python3 scripts/scan_chains.py "$work/mcw.v" --table "$work/chains.tsv" \
                    --lengths "$work/chains.txt" > "$work/trace.log"; then
                tail -1 "$work/trace.log"
                failed="$failed netlist/chains"
                continue
            fi
            for run in functional test_mode; do
                simulate netlist $run $GATE_SIMULATION $SIMULATOR_TOP mcw_reset_tb tests/netlist/mcw_reset_tb.sv \
                    "$work/mcw_rvt.v" $CELL_MODELS $MACRO_MODELS +chains="$work/chains.txt" +table="$work/chains.tsv"
            done
            ;;
        *)
            echo "reset-x: no view named $view"
            failed="$failed $view"
            ;;
    esac
done

# Judge
if [ -z "$failed" ] && [ -n "$passed" ]; then
    echo "reset-x: PASS,$passed"
    exit 0
fi
echo "reset-x: FAIL,$failed${passed:+ (passed:$passed)}"
exit 1
