// Level-2 count register file wrapper

module sram_128x64 (
  input         clk,
  input         test_mode,
  input         ren,
  input  [6:0]  raddr,
  output [63:0] rdata,
  input         wen,
  input  [6:0]  waddr,
  input  [63:0] wdata,
  input  [63:0] wmask,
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
  reg [6:0] collar_addr;
  reg       collar_data;
  reg       collar_check;
  reg       collar_expect;
  reg       collar_clear;
  reg       compare_check;
  reg       compare_expect;
  reg       fail;

  wire [63:0] macro_rdata;

  // Drop engine addresses beyond this macro's depth
  wire in_range = (bist_addr[7] == 1'b0);

  // Register the collar bus next to the macro
  // The engine drives bist_clear high and everything else low while the
  // core is in reset, so these registers reach a known state through it.
  always @(posedge clk) begin
    collar_active <= bist_active;
    collar_ce <= bist_ce && in_range;
    collar_check <= bist_check && in_range;
    collar_clear <= bist_clear;
  end

  always @(posedge clk) begin
    if (bist_ce || bist_clear) begin
      collar_we <= bist_we;
      collar_addr <= bist_addr[6:0];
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

  // Select the collar or the functional ports
  wire        macro_ren = collar_active ? collar_ce && !collar_we : ren;
  wire [6:0]  macro_raddr = collar_active ? collar_addr : raddr;
  wire        macro_wen = collar_active ? collar_ce && collar_we : wen;
  wire [6:0]  macro_waddr = collar_active ? collar_addr : waddr;
  wire [63:0] macro_wdata = collar_active ? {64{collar_data}} : wdata;
  wire [63:0] macro_wmask = collar_active ? {64{1'b1}} : wmask;

  // Clock each macro port only when it is accessed
  // Each gate opens in exactly the cycles in which its port samples a high enable, and a port
  // whose clock stops keeps its contents and read register as it does with the enable low. The
  // test inputs are tied low: in test mode the read data is forced to zero below, so no scan
  // load or capture needs the macro clocked.
  wire macro_rclk;
  wire macro_wclk;

  macro_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_ren),
    .test_enable (1'b0),
    .gated_clk   (macro_rclk)
  );

  macro_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_wen),
    .test_enable (1'b0),
    .gated_clk   (macro_wclk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (macro_rclk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (macro_wclk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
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
