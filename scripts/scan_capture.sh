#!/usr/bin/env bash
# Scan capture and unload of every flop
set -u
netlist=$1
work=$2
patterns=$3
seed=$4

# Copy the netlist
echo "scan-capture: $netlist, $patterns patterns from seed $seed, macro outputs unknown"
rm -rf "$work" && mkdir -p "$work"
if [ ! -s "$netlist" ]; then
    echo "scan-capture: FAIL, no netlist $netlist"
    exit 1
fi
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$work/mcw_rvt.v"

# Trace the chains and probe every flop
if ! python3 scripts/scan_chains.py "$netlist" --table "$work/chains.tsv" --lengths "$work/chains.txt" \
        > "$work/trace.log"; then
    tail -1 "$work/trace.log"
    echo "scan-capture: FAIL, the chains could not be traced"
    exit 1
fi
grep -E "^scan chains: [0-9]" "$work/trace.log"
python3 scripts/scan_bound_probes.py "$work/chains.tsv" "$work/probes.v" --top mcw_scan_capture_tb.dut \
    --check scan-capture || { echo "scan-capture: FAIL"; exit 1; }

# Load, capture and unload
time_limit=${CAPTURE_TIME_LIMIT:-900}
echo "scan-capture: simulating into $work/simulation.log, at most $time_limit s"
start=$(date +%s)
timeout "$time_limit" $GATE_SIMULATION $SIMULATOR_TOP mcw_scan_capture_tb tests/netlist/mcw_scan_capture_tb.sv \
    "$work/probes.v" "$work/mcw_rvt.v" $CELL_MODELS tests/netlist/mcw_macros_unknown.v \
    +table="$work/chains.tsv" +chains="$work/chains.txt" +patterns="$patterns" +seed="$seed" \
    > "$work/simulation.log" 2>&1
simulation=$?
echo "scan-capture: simulation took $(( $(date +%s) - start )) s"
grep -E "^(chain|scan-capture:)" "$work/simulation.log"

# Judge
# The testbench's verdict is the last line, and only a missing verdict adds one.
if [ $simulation -eq 124 ]; then
    echo "scan-capture: FAIL, the simulation ran out of its $time_limit s"
    exit 1
fi
if [ $simulation -eq 0 ] && grep -q "^scan-capture: PASS" "$work/simulation.log"; then
    exit 0
fi
if ! grep -q "^scan-capture: FAIL" "$work/simulation.log"; then
    tail -20 "$work/simulation.log"
    echo "scan-capture: FAIL, the simulation stopped with status $simulation"
fi
exit 1
