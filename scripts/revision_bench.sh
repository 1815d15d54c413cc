#!/usr/bin/env bash
# Testbench run of one test on the RTL, with one RTL file edited for a bad input
set -u
work=$1
edit=$2
test=$3
rm -rf "$work" && mkdir -p "$work"

# Take the RTL with the edited file
# An edit's name begins with the name of the file it edits (mcw_ring.revision_bit.sed).
target=$(basename "$edit")
target=${target%%.*}.v
sources=""
for file in $RTL_FILES; do
    if [ "$(basename "$file")" = "$target" ]; then
        echo "revision-bench: $file edited by $edit"
        sed -f "$edit" "$file" > "$work/$(basename "$file")"
        if cmp -s "$file" "$work/$(basename "$file")"; then
            echo "revision-bench: FAIL, $edit changes nothing in $file"
            exit 1
        fi
        file=$work/$(basename "$file")
    fi
    sources="$sources $file"
done
if [ "$sources" = " $RTL_FILES" ]; then
    echo "revision-bench: FAIL, $edit names no RTL file"
    exit 1
fi

# Run the test
echo "revision-bench: +test=$test with the expected values of $BENCH_REVISION"
$RTL_SIMULATION $SIMULATOR_TOP mcw_tb $sources $MACRO_MODELS $CELL_MODELS $BENCH_FILES +test=$test > "$work/bench.log" 2>&1
status=$?
grep -E "MISMATCH|^BENCH" "$work/bench.log" | head -8
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/bench.log"; then
    grep -q "^BENCH" "$work/bench.log" || tail -20 "$work/bench.log"
    echo "revision-bench: FAIL, see $work/bench.log"
    exit 1
fi
echo "revision-bench: PASS"
