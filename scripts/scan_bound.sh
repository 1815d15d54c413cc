#!/usr/bin/env bash
# Memory bounding in scan capture
set -u
netlist=$1
work=$2

# Copy the netlist
echo "scan-bound: $netlist with unknown macro outputs"
rm -rf "$work" && mkdir -p "$work"
if [ ! -s "$netlist" ]; then
    echo "scan-bound: FAIL, no netlist $netlist"
    exit 1
fi
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$work/mcw_rvt.v"

# Trace the chains and probe every flop
if ! python3 scripts/scan_chains.py "$netlist" --table "$work/chains.tsv" --lengths "$work/chains.txt" \
        > "$work/trace.log"; then
    tail -1 "$work/trace.log"
    echo "scan-bound: FAIL, the chains could not be traced"
    exit 1
fi
grep -E "^scan chains: [0-9]" "$work/trace.log"
python3 scripts/scan_bound_probes.py "$work/chains.tsv" "$work/probes.v" || { echo "scan-bound: FAIL"; exit 1; }

# Load, capture and unload
echo "scan-bound: simulating"
$GATE_SIMULATION $SIMULATOR_TOP mcw_scan_bound_tb tests/netlist/mcw_scan_bound_tb.sv "$work/probes.v" \
    "$work/mcw_rvt.v" $CELL_MODELS tests/netlist/mcw_macros_unknown.v +table="$work/chains.tsv" +chains="$work/chains.txt" \
    > "$work/simulation.log" 2>&1
simulation=$?
grep -E "^(chain|scan-bound:)" "$work/simulation.log" | grep -v "load cycles"

# Judge
if [ $simulation -eq 0 ] && grep -q "^scan-bound: PASS" "$work/simulation.log"; then
    exit 0
fi
grep -q "^scan-bound: " "$work/simulation.log" || tail -20 "$work/simulation.log"
echo "scan-bound: FAIL, see $work"
exit 1
