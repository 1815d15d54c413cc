# Mutant of the level-1 count macro's BIST compare: the mismatch stuck at 0
s/^  wire mismatch = |(rdata ^ {64{compare_expect}});$/  wire mismatch = 1'b0;/
