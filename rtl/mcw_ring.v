// Register ring node

module mcw_ring (
  input         ring_clk,
  input         ring_rst_n,
  input         core_clk,
  input         core_rst_n,
  input         test_mode,
  input         test_enable,
  input         ring_in_valid,
  input  [31:0] ring_in_data,
  output        ring_out_valid,
  output [31:0] ring_out_data,
  output        admission_enable,
  output [7:0]  credit_limit,
  input         mbist_start,
  input         count_ready,
  input         block_idle,
  input         mbist_running,
  input         credit_loaded,
  input  [7:0]  credit_count,
  input  [9:0]  handles_allocated,
  input         stat_cell_accepted,
  input         stat_cell_dropped,
  input         stat_beat_error,
  input         stat_descriptor,
  input         stat_release,
  input         stat_release_error,
  input  [1:0]  stat_handles_freed,
  input         stat_read,
  output        table_req,
  output        table_write,
  output        table_level2,
  output        table_high,
  output [7:0]  table_row,
  output [63:0] table_wdata,
  input         table_ack,
  input  [63:0] table_rdata
);

  localparam RING_IDLE        = 3'd0;
  localparam RING_PENDING     = 3'd1;
  localparam RING_REQUEST     = 3'd2;
  localparam RING_SEND_HEADER = 3'd3;
  localparam RING_SEND_DATA   = 3'd4;

  localparam CORE_IDLE        = 2'd0;
  localparam CORE_EXECUTE     = 2'd1;
  localparam CORE_TABLE       = 2'd2;
  localparam CORE_ACKNOWLEDGE = 2'd3;

  localparam STATUS_DONE       = 2'd0;
  localparam STATUS_REFUSED    = 2'd1;
  localparam STATUS_STALE      = 2'd2;
  localparam STATUS_TABLE_BUSY = 2'd3;

  localparam ID_PART  = 24'h4D4303;
  localparam REVISION = 8'h00;

  // Ring clock domain

  wire ring_gclk;
  wire acknowledge_sync;

  reg        in_valid;
  reg [31:0] in_data;
  reg        out_valid;
  reg [31:0] out_data;
  reg        header_seen;
  reg        data_taken;
  reg        frame_accepted;
  reg [2:0]  ring_state;
  reg        request;
  reg        held_write;
  reg [15:0] held_address;
  reg [31:0] held_data;
  reg [1:0]  held_status;

  // Core-side response, read by the ring once the acknowledge is seen
  reg [1:0]  response_status;
  reg        response_blank;
  reg [31:0] response_data;
  reg        acknowledge;

  clock_gate u_ring_gate (
    .clk         (ring_clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clk   (ring_gclk)
  );

  // Register the ring input
  always @(posedge ring_gclk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always @(posedge ring_gclk) begin
    if (!ring_rst_n) begin
      in_data <= 32'd0;
    end else if (ring_in_valid) begin
      in_data <= ring_in_data;
    end
  end

  // Split the word stream into frames
  wire        is_header = in_valid && !header_seen;
  wire        is_data = in_valid && header_seen;
  wire [5:0]  hop_count = in_data[29:24];
  wire        take_header = is_header && in_data[31] && (hop_count == 6'd0);
  wire        forward_word = (is_header && !take_header) || (is_data && !data_taken);
  wire [31:0] passed_header = {in_data[31:30], hop_count - 6'd1, in_data[23:0]};
  wire [31:0] forward_data = (is_header && in_data[31]) ? passed_header : in_data;

  always @(posedge ring_gclk) begin
    if (!ring_rst_n) begin
      header_seen <= 1'b0;
      data_taken <= 1'b0;
      frame_accepted <= 1'b0;
    end else begin
      header_seen <= is_header;
      data_taken <= take_header;
      frame_accepted <= take_header && (ring_state == RING_IDLE);
    end
  end

  // Run the ring side of the handshake
  // After a ring reset the acknowledge synchronizer reads 1, so a new
  // request waits for a low that has really come from the core.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (ring_gclk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  wire take_frame_header = take_header && (ring_state == RING_IDLE);
  wire take_frame_data = is_data && frame_accepted && (ring_state == RING_IDLE);
  wire take_response = (ring_state == RING_REQUEST) && acknowledge_sync;
  wire send_header = (ring_state == RING_SEND_HEADER) && !forward_word;
  wire send_data = (ring_state == RING_SEND_DATA);

  always @(posedge ring_gclk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (take_frame_data && !acknowledge_sync) begin
            request <= 1'b1;
            ring_state <= RING_REQUEST;
          end else if (take_frame_data) begin
            ring_state <= RING_PENDING;
          end
        end
        RING_PENDING: begin
          if (!acknowledge_sync) begin
            request <= 1'b1;
            ring_state <= RING_REQUEST;
          end
        end
        RING_REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            ring_state <= RING_SEND_HEADER;
          end
        end
        RING_SEND_HEADER: begin
          if (send_header) begin
            ring_state <= RING_SEND_DATA;
          end
        end
        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // Hold the request and then the response
  // A ring reset clears these registers only once the request line is low,
  // because the core may still be sampling them in the cycle the request
  // falls.
  wire hold_clear = !ring_rst_n && !request;

  always @(posedge ring_gclk) begin
    if (hold_clear) begin
      held_write <= 1'b0;
      held_address <= 16'd0;
    end else if (ring_rst_n && take_frame_header) begin
      held_write <= in_data[30];
      held_address <= in_data[15:0];
    end
  end

  always @(posedge ring_gclk) begin
    if (hold_clear) begin
      held_data <= 32'd0;
      held_status <= STATUS_DONE;
    end else if (ring_rst_n && take_frame_data) begin
      held_data <= in_data;
    end else if (ring_rst_n && take_response) begin
      held_status <= response_status;
      if (!held_write || response_blank) begin
        held_data <= response_data;
      end
    end
  end

  // Drive the ring output
  // A response is inserted only where no word is being forwarded. The ring
  // master keeps one request outstanding, so nothing arrives while the
  // response data word goes out.
  wire [31:0] response_header = {1'b0, held_write, 6'd0, 6'd0, held_status, held_address};

  always @(posedge ring_gclk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= forward_word || send_header || send_data;
    end
  end

  always @(posedge ring_gclk) begin
    if (!ring_rst_n) begin
      out_data <= 32'd0;
    end else if (send_data) begin
      out_data <= held_data;
    end else if (forward_word) begin
      out_data <= forward_data;
    end else if (send_header) begin
      out_data <= response_header;
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

  // Core clock domain

  wire core_gclk;
  wire access_gclk;
  wire statistics_gclk;
  wire request_sync;

  reg        settle_first;
  reg        settled;
  reg        seen_low;
  reg        withdrawn;
  reg [1:0]  core_state;
  reg        enable;
  reg [7:0]  credit_limit_value;
  reg        captured_write;
  reg [15:0] captured_address;
  reg [31:0] captured_data;
  reg [31:0] holding;
  reg        table_request;
  reg        table_request_write;
  reg        table_request_level2;
  reg        table_request_high;
  reg [7:0]  table_request_row;
  reg [63:0] table_request_data;

  clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clk   (core_gclk)
  );

  // Synchronize the ring request
  // The stages reset to 1 and seen_low to 0, so a request that is already
  // high when a core reset ends never looks new. It is answered with
  // status 2 once the stages hold real samples (settled).
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (core_gclk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always @(posedge core_gclk) begin
    if (!core_rst_n) begin
      settle_first <= 1'b0;
      settled <= 1'b0;
      seen_low <= 1'b0;
    end else begin
      settle_first <= 1'b1;
      settled <= settle_first;
      if (settled && !request_sync) begin
        seen_low <= 1'b1;
      end
    end
  end

  // Wait before answering a request left high by a core reset
  // A ring side that saw the acknowledge before the reset loads the response up to one ring
  // period later and then lowers the request. Waiting 16 core cycles (18.8 ns, against 10 ns
  // and the synchronizer) means the response never changes while the ring loads it.
  reg [3:0] stale_wait;

  always @(posedge core_gclk) begin
    if (!core_rst_n) begin
      stale_wait <= 4'd0;
    end else if (stale_wait != 4'd15) begin
      stale_wait <= stale_wait + 4'd1;
    end
  end

  wire core_idle = (core_state == CORE_IDLE);
  wire new_request = core_idle && settled && request_sync && seen_low;
  wire stale_request = core_idle && settled && (stale_wait == 4'd15) && request_sync && !seen_low;

  // Decode the captured address
  wire is_register = (captured_address[15:3] == 13'd0);
  wire is_statistic = (captured_address[15:3] == 13'd2);
  wire is_level1 = (captured_address[15:10] == 6'b000100);
  wire is_level2 = (captured_address[15:9] == 7'b0010000);
  wire is_table = is_level1 || is_level2;
  wire is_odd_word = captured_address[0];
  wire write_control = captured_write && (captured_address == 16'h0001);
  wire write_credit_limit = captured_write && (captured_address == 16'h0002);
  wire write_status = captured_write && (captured_address == 16'h0003);

  wire execute = (core_state == CORE_EXECUTE);
  wire table_busy = is_table && mbist_running;
  wire hold_even_word = is_table && !mbist_running && captured_write && !is_odd_word;
  wire start_table = is_table && !mbist_running && !(captured_write && !is_odd_word);
  wire finish_table = (core_state == CORE_TABLE) && table_ack;
  wire still_wanted = request_sync && !withdrawn;

  // Run the core side of the handshake
  // A request withdrawn by a ring reset while it runs is finished without an
  // acknowledge, so a later request can't take its response.
  always @(posedge core_gclk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      withdrawn <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          withdrawn <= 1'b0;
          if (stale_request) begin
            acknowledge <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end else if (new_request) begin
            core_state <= CORE_EXECUTE;
          end
        end
        CORE_EXECUTE: begin
          if (start_table) begin
            withdrawn <= !request_sync;
            core_state <= CORE_TABLE;
          end else if (still_wanted) begin
            acknowledge <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_TABLE: begin
          if (!request_sync) begin
            withdrawn <= 1'b1;
          end
          if (table_ack && still_wanted) begin
            acknowledge <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end else if (table_ack) begin
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Clock the request registers only while a request is handled
  wire access_enable = !core_rst_n || !core_idle || (settled && request_sync);

  clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (access_enable),
    .test_enable (test_enable),
    .gated_clk   (access_gclk)
  );

  // Capture the request from the ring
  always @(posedge access_gclk) begin
    if (!core_rst_n) begin
      captured_write <= 1'b0;
      captured_address <= 16'd0;
      captured_data <= 32'd0;
    end else if (new_request) begin
      captured_write <= held_write;
      captured_address <= held_address;
      captured_data <= held_data;
    end
  end

  // Write the configuration registers
  always @(posedge core_gclk) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
    end else if (mbist_start) begin
      enable <= 1'b0;
    end else if (execute && write_control) begin
      enable <= captured_data[0];
    end
  end

  always @(posedge access_gclk) begin
    if (!core_rst_n) begin
      credit_limit_value <= 8'd32;
    end else if (execute && write_credit_limit) begin
      credit_limit_value <= captured_data[7:0];
    end
  end

  // Keep the even word over a functional core reset
  // The tables keep their rows over a core reset, and the odd word of a row may be written or
  // repeated after it. Only the test-mode reset clears the holding register.
  always @(posedge access_gclk) begin
    if (!core_rst_n && test_mode) begin
      holding <= 32'd0;
    end else if (execute && hold_even_word) begin
      holding <= captured_data;
    end
  end

  // Statistics

  reg        pulse_cell_accepted;
  reg        pulse_cell_dropped;
  reg        pulse_beat_error;
  reg        pulse_descriptor;
  reg        pulse_release;
  reg        pulse_release_error;
  reg [1:0]  pulse_handles_freed;
  reg        pulse_read;

  wire [1:0]  increment [0:7];
  wire [31:0] statistic_value [0:7];

  // Register the increments
  // The count pulses come from across the block, so they are taken into
  // registers here before they reach the adders and the gate enable.
  always @(posedge core_gclk) begin
    if (!core_rst_n) begin
      pulse_cell_accepted <= 1'b0;
      pulse_cell_dropped <= 1'b0;
      pulse_beat_error <= 1'b0;
      pulse_descriptor <= 1'b0;
      pulse_release <= 1'b0;
      pulse_release_error <= 1'b0;
      pulse_handles_freed <= 2'd0;
      pulse_read <= 1'b0;
    end else begin
      pulse_cell_accepted <= stat_cell_accepted;
      pulse_cell_dropped <= stat_cell_dropped;
      pulse_beat_error <= stat_beat_error;
      pulse_descriptor <= stat_descriptor;
      pulse_release <= stat_release;
      pulse_release_error <= stat_release_error;
      pulse_handles_freed <= stat_handles_freed;
      pulse_read <= stat_read;
    end
  end

  wire any_increment = pulse_cell_accepted || pulse_cell_dropped || pulse_beat_error || pulse_descriptor ||
                       pulse_release || pulse_release_error || (pulse_handles_freed != 2'd0) || pulse_read;
  wire statistics_enable = !core_rst_n || any_increment;

  clock_gate u_statistics_gate (
    .clk         (core_clk),
    .enable      (statistics_enable),
    .test_enable (test_enable),
    .gated_clk   (statistics_gclk)
  );

  // Count the events
  // Each counter is split into 16-bit halves. The upper half steps on flags
  // registered with the lower half, so no carry runs through all 32 bits
  // in one cycle and a read never sees the halves out of step.
  assign increment[0] = {1'b0, pulse_cell_accepted};
  assign increment[1] = {1'b0, pulse_cell_dropped};
  assign increment[2] = {1'b0, pulse_beat_error};
  assign increment[3] = {1'b0, pulse_descriptor};
  assign increment[4] = {1'b0, pulse_release};
  assign increment[5] = {1'b0, pulse_release_error};
  assign increment[6] = pulse_handles_freed;
  assign increment[7] = {1'b0, pulse_read};

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : statistic
      reg [15:0] count_low;
      reg [15:0] count_high;
      reg        low_at_ffff;
      reg        low_at_fffe;

      wire [15:0] low_next = count_low + {14'd0, increment[index]};
      wire        carry = low_at_ffff || (low_at_fffe && increment[index][1]);

      always @(posedge statistics_gclk) begin
        if (!core_rst_n) begin
          count_low <= 16'd0;
          count_high <= 16'd0;
          low_at_ffff <= 1'b0;
          low_at_fffe <= 1'b0;
        end else if (increment[index] != 2'd0) begin
          count_low <= low_next;
          low_at_ffff <= (low_next == 16'hFFFF);
          low_at_fffe <= (low_next == 16'hFFFE);
          if (carry) begin
            count_high <= count_high + 16'd1;
          end
        end
      end

      assign statistic_value[index] = {count_high, count_low};
    end
  endgenerate

  // Hold the release error flag
  // The flag is set on the edge at which RELEASE_ERRORS steps and cleared by a write of 1 to
  // STATUS bit 5. A set and a clear in one cycle leave it set, so that no error is lost. It
  // takes the ungated core clock.
  reg release_error;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      release_error <= 1'b0;
    end else if (pulse_release_error) begin
      release_error <= 1'b1;
    end else if (execute && write_status && captured_data[5]) begin
      release_error <= 1'b0;
    end
  end

  // Blank the data word of a STATUS write's response
  // A write's response returns its own data, but a write to STATUS is answered with zero data,
  // and a stale request with its own data. The flag holds from the request's execution until
  // the next, over a functional core reset too, so the ring finds it steady when it takes the
  // response after its synchronized acknowledge. It takes the ungated core clock.
  always @(posedge core_clk) begin
    if (!core_rst_n && test_mode) begin
      response_blank <= 1'b0;
    end else if (core_rst_n && stale_request) begin
      response_blank <= 1'b0;
    end else if (core_rst_n && execute) begin
      response_blank <= write_status;
    end
  end

  // Register reads and the table port

  wire [7:0] revision;

  // Drive the metal revision from tie cells
  revision_tie #(
    .WIDTH (8),
    .VALUE (REVISION)
  ) u_revision (
    .value (revision)
  );

  reg [31:0] register_value;
  reg        register_mapped;

  wire [31:0] status_value = {16'd0, credit_count, 2'd0, release_error, credit_loaded, mbist_running, block_idle, count_ready,
                             enable};

  // Select the register read value
  always @(*) begin
    register_value = 32'd0;
    register_mapped = 1'b1;
    if (is_register) begin
      case (captured_address[2:0])
        3'd0: register_value = {ID_PART, revision};
        3'd1: register_value = {31'd0, enable};
        3'd2: register_value = {24'd0, credit_limit_value};
        3'd3: register_value = status_value;
        3'd4: register_value = {22'd0, handles_allocated};
        default: register_mapped = 1'b0;
      endcase
    end else if (is_statistic) begin
      register_value = statistic_value[captured_address[2:0]];
    end else begin
      register_mapped = 1'b0;
    end
  end

  wire register_writable = write_control || write_credit_limit || write_status;
  wire register_refused = !register_mapped || (captured_write && !register_writable);

  // Form the response
  // A functional core reset leaves the response as it is, because the ring side may be loading
  // it. Only the test-mode reset clears it.
  always @(posedge access_gclk) begin
    if (!core_rst_n && test_mode) begin
      response_status <= STATUS_STALE;
      response_data <= 32'd0;
    end else if (!core_rst_n) begin
      response_status <= response_status;
      response_data <= response_data;
    end else if (stale_request) begin
      response_status <= STATUS_STALE;
      response_data <= 32'd0;
    end else if (execute && table_busy) begin
      response_status <= STATUS_TABLE_BUSY;
      response_data <= 32'd0;
    end else if (execute && is_table) begin
      response_status <= STATUS_DONE;
      response_data <= 32'd0;
    end else if (execute) begin
      response_status <= register_refused ? STATUS_REFUSED : STATUS_DONE;
      response_data <= (register_refused || captured_write) ? 32'd0 : register_value;
    end else if (finish_table && !captured_write) begin
      response_data <= is_odd_word ? table_rdata[63:32] : table_rdata[31:0];
    end
  end

  // Request the table access
  always @(posedge access_gclk) begin
    if (!core_rst_n) begin
      table_request <= 1'b0;
    end else if (execute && start_table) begin
      table_request <= 1'b1;
    end else if (table_ack) begin
      table_request <= 1'b0;
    end
  end

  always @(posedge access_gclk) begin
    if (!core_rst_n) begin
      table_request_write <= 1'b0;
      table_request_level2 <= 1'b0;
      table_request_high <= 1'b0;
      table_request_row <= 8'd0;
      table_request_data <= 64'd0;
    end else if (execute && start_table) begin
      table_request_write <= captured_write;
      table_request_level2 <= is_level2;
      table_request_high <= is_level1 && captured_address[1];
      table_request_row <= is_level2 ? captured_address[8:1] : captured_address[9:2];
      table_request_data <= {captured_data, holding};
    end
  end

  assign admission_enable = enable;
  assign credit_limit = credit_limit_value;

  assign table_req = table_request;
  assign table_write = table_request_write;
  assign table_level2 = table_request_level2;
  assign table_high = table_request_high;
  assign table_row = table_request_row;
  assign table_wdata = table_request_data;

endmodule
