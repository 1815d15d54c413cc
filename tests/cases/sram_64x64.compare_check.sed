# Mutant of the level-1 count macro's BIST compare: the delayed check stuck at 0
s/^    compare_check <= collar_check;$/    compare_check <= 1'b0;/
