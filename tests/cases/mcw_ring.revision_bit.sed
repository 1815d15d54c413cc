# Flip bit 0 of the metal revision in ID
s/localparam REVISION = 8'h00;/localparam REVISION = 8'h01;/
