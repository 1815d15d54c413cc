// Single-port SRAM model, 256 words of 128 bits

module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];

  // Write the addressed word
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read into the output register, which holds between reads
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
