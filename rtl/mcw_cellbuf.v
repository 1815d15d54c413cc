// Cell buffer banks and payload read port

module mcw_cellbuf (
  input           clk,
  input           rst_n,
  input           test_enable,
  input           mbist_running,
  input           rd_valid,
  output          rd_ready,
  input  [8:0]    rd_handle,
  input           rd_beat,
  output          rd_data_valid,
  output [255:0]  rd_data,
  output [3:0]    read_bank_now,
  output [3:0]    read_bank_next,
  input  [3:0]    bank_write,
  input  [31:0]   bank_write_row,
  input  [1023:0] bank_write_data,
  input           read_hold,
  output [3:0]    bank_ce,
  output [3:0]    bank_we,
  output [31:0]   bank_addr,
  output [1023:0] bank_wdata,
  input  [1023:0] bank_rdata,
  output          stat_read
);

  wire port_clk;
  wire unit_clk;
  wire request_clk;
  wire result_clk;
  wire [3:0] write_clk;

  reg          valid_q;
  reg          ready_q;
  reg          ready_seen;
  reg  [8:0]   handle_q;
  reg          beat_q;
  reg          select_valid;
  reg  [1:0]   select_bank;
  reg  [7:0]   select_row;
  reg          access_valid;
  reg  [1:0]   access_bank;
  reg          return_valid;
  reg  [1:0]   return_bank;
  reg  [3:0]   ce_q;
  reg  [3:0]   we_q;
  reg  [31:0]  addr_q;
  wire [1023:0] wdata_q;
  reg          data_valid_q;
  reg  [255:0] data_q;

  integer bank;

  // Decode the request in the port registers
  wire request_valid = valid_q & ready_seen;
  wire [1:0] request_bank = {beat_q, handle_q[0]};

  assign read_bank_next = {4{request_valid}} & (4'b0001 << request_bank);
  assign read_bank_now = {4{select_valid}} & (4'b0001 << select_bank);

  // Clock gates
  wire unit_enable = ~rst_n | request_valid | select_valid | access_valid | return_valid | (|bank_write) | (|ce_q);

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // Load the request registers on a transfer
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (~rst_n | (rd_valid & ready_q)),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (~rst_n | return_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : bank_gate
      clock_gate u_write_gate (
        .clk         (clk),
        .enable      (~rst_n | bank_write[index]),
        .test_enable (test_enable),
        .gated_clk   (write_clk[index])
      );

      reg [255:0] bank_wdata_q;

      always @(posedge write_clk[index]) begin
        bank_wdata_q <= bank_write_data[256*index+:256];
      end

      assign wdata_q[256*index+:256] = bank_wdata_q;
    end
  endgenerate

  // Register the read port pins
  // rd_ready drops for one cycle when the write buffer asks for a bank, so
  // the read that would have met the waiting beat is never accepted.
  always @(posedge port_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
      ready_seen <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      valid_q <= rd_valid;
      ready_q <= ~mbist_running & ~read_hold;
      ready_seen <= ready_q;
      data_valid_q <= return_valid & ~mbist_running;
    end
  end

  always @(posedge request_clk) begin
    if (!rst_n) begin
      handle_q <= 9'd0;
      beat_q <= 1'b0;
    end else begin
      handle_q <= rd_handle;
      beat_q <= rd_beat;
    end
  end

  // Step the read through the banks
  always @(posedge unit_clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      access_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      select_valid <= request_valid;
      access_valid <= select_valid;
      return_valid <= access_valid;
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      select_bank <= 2'd0;
      select_row <= 8'd0;
      access_bank <= 2'd0;
      return_bank <= 2'd0;
    end else begin
      if (request_valid) begin
        select_bank <= request_bank;
        select_row <= handle_q[8:1];
      end
      if (select_valid) begin
        access_bank <= select_bank;
      end
      if (access_valid) begin
        return_bank <= access_bank;
      end
    end
  end

  // Drive each bank from registers
  // The write buffer never offers a bank that the selected read uses.
  always @(posedge unit_clk) begin
    if (!rst_n) begin
      ce_q <= 4'd0;
      we_q <= 4'd0;
    end else begin
      ce_q <= read_bank_now | bank_write;
      we_q <= bank_write;
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      addr_q <= 32'd0;
    end else begin
      for (bank = 0; bank < 4; bank = bank + 1) begin
        if (read_bank_now[bank]) begin
          addr_q[8*bank+:8] <= select_row;
        end else if (bank_write[bank]) begin
          addr_q[8*bank+:8] <= bank_write_row[8*bank+:8];
        end
      end
    end
  end

  // Register the returned beat
  // data_q has no reset. The reset opens its gate with return_bank cleared,
  // and test mode holds the read data at zero, so it is known from the second
  // reset edge.
  always @(posedge result_clk) begin
    data_q <= bank_rdata[256*return_bank+:256];
  end

  // Outputs
  assign rd_ready = ready_q;
  assign rd_data_valid = data_valid_q;
  assign rd_data = data_q;
  assign bank_ce = ce_q;
  assign bank_we = we_q;
  assign bank_addr = addr_q;
  assign bank_wdata = wdata_q;
  assign stat_read = request_valid;

endmodule
