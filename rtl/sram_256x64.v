// Table SRAM wrapper

module sram_256x64 (
  input         clk,
  input         test_mode,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata,
  input         bist_active,
  input         bist_ce,
  input         bist_we,
  input  [7:0]  bist_addr,
  input         bist_data,
  input         bist_check,
  input         bist_expect,
  input         bist_clear,
  output        bist_fail
);

  reg       collar_active;
  reg       collar_ce;
  reg       collar_we;
  reg [7:0] collar_addr;
  reg       collar_data;
  reg       collar_check;
  reg       collar_expect;
  reg       collar_clear;
  reg       compare_check;
  reg       compare_expect;
  reg       fail;

  wire [63:0] macro_rdata;

  // Register the collar bus next to the macro
  // The engine drives bist_clear high and everything else low while the
  // core is in reset, so these registers reach a known state through it.
  always @(posedge clk) begin
    collar_active <= bist_active;
    collar_ce <= bist_ce;
    collar_check <= bist_check;
    collar_clear <= bist_clear;
  end

  always @(posedge clk) begin
    if (bist_ce || bist_clear) begin
      collar_we <= bist_we;
      collar_addr <= bist_addr;
      collar_data <= bist_data;
    end
  end

  always @(posedge clk) begin
    if (bist_check || bist_clear) begin
      collar_expect <= bist_expect;
    end
  end

  // Delay the check to the cycle the read data appears
  always @(posedge clk) begin
    compare_check <= collar_check;
  end

  always @(posedge clk) begin
    if (collar_check || collar_clear) begin
      compare_expect <= collar_expect;
    end
  end

  // Select the collar or the functional port
  wire        macro_ce = collar_active ? collar_ce : ce;
  wire        macro_we = collar_active ? collar_we : we;
  wire [7:0]  macro_addr = collar_active ? collar_addr : addr;
  wire [63:0] macro_wdata = collar_active ? {64{collar_data}} : wdata;

  // Clock the macro only when it is accessed
  // The gate opens in exactly the cycles in which the macro samples a high ce, and a macro
  // whose clock stops keeps its contents and read register as it does with ce low. The test
  // input is tied low: in test mode the read data is forced to zero below, so no scan load or
  // capture needs the macro clocked.
  wire macro_clk;

  macro_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // Bound the read data in test mode
  assign rdata = macro_rdata & {64{~test_mode}};

  // Compare and hold the first failure
  wire mismatch = |(rdata ^ {64{compare_expect}});

  always @(posedge clk) begin
    if (collar_clear) begin
      fail <= 1'b0;
    end else if (compare_check && mismatch) begin
      fail <= 1'b1;
    end
  end

  assign bist_fail = fail;

endmodule
