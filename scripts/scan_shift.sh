#!/usr/bin/env bash
# Scan shift through every chain
set -u
netlist=$1
def=$2
work=$3

# Copy the design
echo "scan-shift: chains of $netlist against $def"
rm -rf "$work" && mkdir -p "$work"
if [ ! -s "$netlist" ] || [ ! -s "$def" ]; then
    echo "scan-shift: FAIL, the netlist or the DEF is missing"
    exit 1
fi
cp "$netlist" "$work/mcw.v"
cp "$def" "$work/mcw.def"
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$work/mcw.v" > "$work/mcw_rvt.v"

# Trace the chains in both views
python3 scripts/scan_chains.py "$work/mcw.v" --compare "$work/mcw.def" \
    --table "$work/chains.tsv" --lengths "$work/chains.txt" > "$work/trace.log"
trace=$?
grep -E "^  |differ|same order|spread|FAIL" "$work/trace.log"
if [ ! -s "$work/chains.txt" ]; then
    echo "scan-shift: FAIL, the chains could not be traced"
    exit 1
fi

# Shift a pattern through every chain
echo "scan-shift: simulating the shift"
$GATE_SIMULATION $SIMULATOR_TOP mcw_scan_tb tests/netlist/mcw_scan_tb.sv "$work/mcw_rvt.v" \
    $CELL_MODELS $MACRO_MODELS +chains="$work/chains.txt" > "$work/simulation.log" 2>&1
simulation=$?
grep -E "^(chain|scan:)" "$work/simulation.log" | grep -v "cycles shifted"

# Judge
if [ $trace -eq 0 ] && [ $simulation -eq 0 ] && grep -q "^scan: PASS" "$work/simulation.log"; then
    echo "scan-shift: PASS, $(wc -l < "$work/chains.txt") chains shift and follow the DEF"
    exit 0
fi
[ $simulation -eq 0 ] || grep -q "^scan: " "$work/simulation.log" || tail -20 "$work/simulation.log"
echo "scan-shift: FAIL, see $work"
exit 1
