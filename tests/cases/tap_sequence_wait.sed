# Step 7 of the memory test sequence waits 160 cycles instead of 200
/^     - Wait in Run-Test\/Idle$/,/^     - 0\*200$/ {
    s/^     - 200$/     - 160/
    s/^     - 0\*200$/     - 0*160/
}
