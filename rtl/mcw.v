// Multicast cell writer

module mcw #(
  parameter CONTEXTS = 32
) (
  input          core_clk,
  input          core_rst_n,
  input          ring_clk,
  input          ring_rst_n,
  input          cell_valid,
  output         cell_ready,
  input          cell_sop,
  input          cell_eop,
  input  [7:0]   cell_group,
  input  [255:0] cell_data,
  input          rel_valid,
  output         rel_ready,
  input  [31:0]  rel_data,
  output         desc_valid,
  output [63:0]  desc_data,
  input          desc_credit,
  input          rd_valid,
  output         rd_ready,
  input  [8:0]   rd_handle,
  input          rd_beat,
  output         rd_data_valid,
  output [255:0] rd_data,
  input          ring_in_valid,
  input  [31:0]  ring_in_data,
  output         ring_out_valid,
  output [31:0]  ring_out_data,
  input          tck,
  input          trst_n,
  input          tms,
  input          tdi,
  output         tdo,
  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  localparam INDEX_BITS = $clog2(CONTEXTS);

  // Resets
  wire core_rst_sync_n;
  wire ring_rst_sync_n;
  wire tck_rst_sync_n;

  // Configuration and status
  wire        admission_enable;
  wire [7:0]  credit_limit;
  wire        count_ready;
  wire        credit_loaded;
  wire [7:0]  credit_count;
  wire [9:0]  handles_allocated;
  wire        ingress_idle;
  wire        contexts_empty;
  wire        walker_idle;
  wire        emitter_idle;
  wire        block_idle;
  wire        stat_cell_accepted;
  wire        stat_cell_dropped;
  wire        stat_beat_error;
  wire        stat_descriptor;
  wire        stat_release;
  wire        stat_release_error;
  wire [1:0]  stat_handles_freed;
  wire        stat_read;

  // Memory test
  wire        mbist_request;
  wire        mbist_running;
  wire        mbist_start;
  wire [15:0] mbist_status;
  wire        bist_active;
  wire        bist_ce;
  wire        bist_we;
  wire [7:0]  bist_addr;
  wire        bist_data;
  wire        bist_check;
  wire        bist_expect;
  wire        bist_clear;
  wire [13:0] bist_fail;

  // Handles
  wire        handle_valid;
  wire [8:0]  handle;
  wire        grant;
  wire        drop_free;
  wire [8:0]  drop_handle;
  wire        free_valid;
  wire [8:0]  free_handle;
  wire        lookup_valid;
  wire [8:0]  lookup_handle;
  wire        lookup_allocated;
  wire        prefer_even;
  wire        prefer_odd;

  // Contexts
  wire                  context_free;
  wire [INDEX_BITS-1:0] context_tail;
  wire [7:0]            accept_group;
  wire                  walk_valid;
  wire [INDEX_BITS-1:0] walk_index;
  wire [8:0]            walk_handle;
  wire [7:0]            walk_group;
  wire                  walk_take;
  wire                  copy_write;
  wire [INDEX_BITS-1:0] copy_write_index;
  wire [3:0]            copy_write_valid;
  wire [63:0]           copy_write_dest;
  wire                  bits_write;
  wire [INDEX_BITS-1:0] bits_write_index;
  wire [1:0]            bits_write_copy;
  wire [63:0]           bits_write_data;
  wire                  walked_set;
  wire [INDEX_BITS-1:0] walked_index;
  wire                  dropped_set;
  wire [INDEX_BITS-1:0] dropped_index;
  wire                  head_valid;
  wire [INDEX_BITS-1:0] head_index;
  wire                  head_dropped;
  wire [8:0]            head_handle;
  wire [7:0]            head_group;
  wire [3:0]            head_copy_valid;
  wire [63:0]           head_dest;
  wire [255:0]          head_bits;
  wire                  head_pop;

  // Initial counts
  wire        init_valid;
  wire [8:0]  init_handle;
  wire [3:0]  init_copy_valid;
  wire [27:0] init_count;
  wire        init_ready;

  // Write buffer and banks
  wire [3:0]            read_bank_now;
  wire [3:0]            read_bank_next;
  wire [3:0]            bank_write;
  wire [31:0]           bank_write_row;
  wire [1023:0]         bank_write_data;
  wire                  read_hold;
  wire [3:0]            pending_valid;
  wire [4*INDEX_BITS-1:0] pending_context;
  wire [3:0]            bank_ce;
  wire [3:0]            bank_we;
  wire [31:0]           bank_addr;
  wire [1023:0]         bank_wdata;
  wire [1023:0]         bank_rdata;

  // Table port
  wire        table_req;
  wire        table_write;
  wire        table_level2;
  wire        table_high;
  wire [7:0]  table_row;
  wire [63:0] table_wdata;
  wire        table_ack;
  wire [63:0] table_rdata;

  // Table macros
  wire        l1_lo_ce;
  wire        l1_lo_we;
  wire [7:0]  l1_lo_addr;
  wire [63:0] l1_lo_wdata;
  wire [63:0] l1_lo_rdata;
  wire        l1_hi_ce;
  wire        l1_hi_we;
  wire [7:0]  l1_hi_addr;
  wire [63:0] l1_hi_wdata;
  wire [63:0] l1_hi_rdata;
  wire        l2_ce;
  wire        l2_we;
  wire [7:0]  l2_addr;
  wire [63:0] l2_wdata;
  wire [63:0] l2_rdata;

  // Count macros
  wire        count1_ren;
  wire [5:0]  count1_raddr;
  wire [63:0] count1_rdata;
  wire        count1_wen;
  wire [5:0]  count1_waddr;
  wire [63:0] count1_wdata;
  wire [63:0] count1_wmask;
  wire        count2_even_ren;
  wire [6:0]  count2_even_raddr;
  wire [63:0] count2_even_rdata;
  wire        count2_even_wen;
  wire [6:0]  count2_even_waddr;
  wire [63:0] count2_even_wdata;
  wire [63:0] count2_even_wmask;
  wire        count2_odd_ren;
  wire [6:0]  count2_odd_raddr;
  wire [63:0] count2_odd_rdata;
  wire        count2_odd_wen;
  wire [6:0]  count2_odd_waddr;
  wire [63:0] count2_odd_wdata;
  wire [63:0] count2_odd_wmask;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // Idle when no cell is buffered, walked or waiting to emit
  assign block_idle = ingress_idle & contexts_empty & walker_idle & emitter_idle;

  mcw_reset u_reset (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .tck             (tck),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .trst_n          (trst_n),
    .test_mode       (test_mode),
    .core_rst_sync_n (core_rst_sync_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .tck_rst_sync_n  (tck_rst_sync_n)
  );

  // Cell path
  mcw_ingress #(
    .CONTEXTS (CONTEXTS)
  ) u_ingress (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .test_enable        (scan_en),
    .cell_valid         (cell_valid),
    .cell_ready         (cell_ready),
    .cell_sop           (cell_sop),
    .cell_eop           (cell_eop),
    .cell_group         (cell_group),
    .cell_data          (cell_data),
    .admission_enable   (admission_enable),
    .count_ready        (count_ready),
    .mbist_running      (mbist_running),
    .handle_valid       (handle_valid),
    .handle             (handle),
    .handles_allocated  (handles_allocated),
    .grant              (grant),
    .context_free       (context_free),
    .context_tail       (context_tail),
    .accept_group       (accept_group),
    .read_bank_now      (read_bank_now),
    .read_bank_next     (read_bank_next),
    .bank_write         (bank_write),
    .bank_write_row     (bank_write_row),
    .bank_write_data    (bank_write_data),
    .read_hold          (read_hold),
    .pending_valid      (pending_valid),
    .pending_context    (pending_context),
    .ingress_idle       (ingress_idle),
    .stat_cell_accepted (stat_cell_accepted),
    .stat_beat_error    (stat_beat_error)
  );

  mcw_alloc u_alloc (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .test_enable        (scan_en),
    .handle_valid       (handle_valid),
    .handle             (handle),
    .grant              (grant),
    .drop_free          (drop_free),
    .drop_handle        (drop_handle),
    .free_valid         (free_valid),
    .free_handle        (free_handle),
    .lookup_valid       (lookup_valid),
    .lookup_handle      (lookup_handle),
    .lookup_allocated   (lookup_allocated),
    .prefer_even        (prefer_even),
    .prefer_odd         (prefer_odd),
    .handles_allocated  (handles_allocated),
    .stat_handles_freed (stat_handles_freed)
  );

  mcw_cellbuf u_cellbuf (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_enable     (scan_en),
    .mbist_running   (mbist_running),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_handle       (rd_handle),
    .rd_beat         (rd_beat),
    .rd_data_valid   (rd_data_valid),
    .rd_data         (rd_data),
    .read_bank_now   (read_bank_now),
    .read_bank_next  (read_bank_next),
    .bank_write      (bank_write),
    .bank_write_row  (bank_write_row),
    .bank_write_data (bank_write_data),
    .read_hold       (read_hold),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata),
    .stat_read       (stat_read)
  );

  mcw_walker #(
    .CONTEXTS (CONTEXTS)
  ) u_walker (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .test_enable       (scan_en),
    .mbist_running     (mbist_running),
    .walk_valid        (walk_valid),
    .walk_index        (walk_index),
    .walk_handle       (walk_handle),
    .walk_group        (walk_group),
    .walk_take         (walk_take),
    .copy_write        (copy_write),
    .copy_write_index  (copy_write_index),
    .copy_write_valid  (copy_write_valid),
    .copy_write_dest   (copy_write_dest),
    .bits_write        (bits_write),
    .bits_write_index  (bits_write_index),
    .bits_write_copy   (bits_write_copy),
    .bits_write_data   (bits_write_data),
    .walked_set        (walked_set),
    .walked_index      (walked_index),
    .dropped_set       (dropped_set),
    .dropped_index     (dropped_index),
    .drop_free         (drop_free),
    .drop_handle       (drop_handle),
    .init_valid        (init_valid),
    .init_handle       (init_handle),
    .init_copy_valid   (init_copy_valid),
    .init_count        (init_count),
    .init_ready        (init_ready),
    .table_req         (table_req),
    .table_write       (table_write),
    .table_level2      (table_level2),
    .table_high        (table_high),
    .table_row         (table_row),
    .table_wdata       (table_wdata),
    .table_ack         (table_ack),
    .table_rdata       (table_rdata),
    .l1_lo_ce          (l1_lo_ce),
    .l1_lo_we          (l1_lo_we),
    .l1_lo_addr        (l1_lo_addr),
    .l1_lo_wdata       (l1_lo_wdata),
    .l1_lo_rdata       (l1_lo_rdata),
    .l1_hi_ce          (l1_hi_ce),
    .l1_hi_we          (l1_hi_we),
    .l1_hi_addr        (l1_hi_addr),
    .l1_hi_wdata       (l1_hi_wdata),
    .l1_hi_rdata       (l1_hi_rdata),
    .l2_ce             (l2_ce),
    .l2_we             (l2_we),
    .l2_addr           (l2_addr),
    .l2_wdata          (l2_wdata),
    .l2_rdata          (l2_rdata),
    .walker_idle       (walker_idle),
    .stat_cell_dropped (stat_cell_dropped)
  );

  mcw_context #(
    .CONTEXTS (CONTEXTS)
  ) u_context (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_enable      (scan_en),
    .context_free     (context_free),
    .context_tail     (context_tail),
    .accept           (grant),
    .accept_handle    (handle),
    .accept_group     (accept_group),
    .walk_valid       (walk_valid),
    .walk_index       (walk_index),
    .walk_handle      (walk_handle),
    .walk_group       (walk_group),
    .walk_take        (walk_take),
    .copy_write       (copy_write),
    .copy_write_index (copy_write_index),
    .copy_write_valid (copy_write_valid),
    .copy_write_dest  (copy_write_dest),
    .bits_write       (bits_write),
    .bits_write_index (bits_write_index),
    .bits_write_copy  (bits_write_copy),
    .bits_write_data  (bits_write_data),
    .walked_set       (walked_set),
    .walked_index     (walked_index),
    .dropped_set      (dropped_set),
    .dropped_index    (dropped_index),
    .head_valid       (head_valid),
    .head_index       (head_index),
    .head_dropped     (head_dropped),
    .head_handle      (head_handle),
    .head_group       (head_group),
    .head_copy_valid  (head_copy_valid),
    .head_dest        (head_dest),
    .head_bits        (head_bits),
    .head_pop         (head_pop),
    .contexts_empty   (contexts_empty)
  );

  mcw_emitter #(
    .CONTEXTS (CONTEXTS)
  ) u_emitter (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_enable      (scan_en),
    .mbist_running    (mbist_running),
    .admission_enable (admission_enable),
    .credit_limit     (credit_limit),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_credit      (desc_credit),
    .head_valid       (head_valid),
    .head_index       (head_index),
    .head_dropped     (head_dropped),
    .head_handle      (head_handle),
    .head_group       (head_group),
    .head_copy_valid  (head_copy_valid),
    .head_dest        (head_dest),
    .head_bits        (head_bits),
    .head_pop         (head_pop),
    .pending_valid    (pending_valid),
    .pending_context  (pending_context),
    .credit_loaded    (credit_loaded),
    .credit_count     (credit_count),
    .emitter_idle     (emitter_idle),
    .stat_descriptor  (stat_descriptor)
  );

  // Release path
  mcw_counts u_counts (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .test_enable        (scan_en),
    .mbist_running      (mbist_running),
    .rel_valid          (rel_valid),
    .rel_data           (rel_data),
    .rel_ready          (rel_ready),
    .init_valid         (init_valid),
    .init_handle        (init_handle),
    .init_copy_valid    (init_copy_valid),
    .init_count         (init_count),
    .init_ready         (init_ready),
    .count_ready        (count_ready),
    .stat_release       (stat_release),
    .stat_release_error (stat_release_error),
    .free_valid         (free_valid),
    .free_handle        (free_handle),
    .lookup_valid       (lookup_valid),
    .lookup_handle      (lookup_handle),
    .lookup_allocated   (lookup_allocated),
    .prefer_even        (prefer_even),
    .prefer_odd         (prefer_odd),
    .l1_ren             (count1_ren),
    .l1_raddr           (count1_raddr),
    .l1_rdata           (count1_rdata),
    .l1_wen             (count1_wen),
    .l1_waddr           (count1_waddr),
    .l1_wdata           (count1_wdata),
    .l1_wmask           (count1_wmask),
    .l2_even_ren        (count2_even_ren),
    .l2_even_raddr      (count2_even_raddr),
    .l2_even_rdata      (count2_even_rdata),
    .l2_even_wen        (count2_even_wen),
    .l2_even_waddr      (count2_even_waddr),
    .l2_even_wdata      (count2_even_wdata),
    .l2_even_wmask      (count2_even_wmask),
    .l2_odd_ren         (count2_odd_ren),
    .l2_odd_raddr       (count2_odd_raddr),
    .l2_odd_rdata       (count2_odd_rdata),
    .l2_odd_wen         (count2_odd_wen),
    .l2_odd_waddr       (count2_odd_waddr),
    .l2_odd_wdata       (count2_odd_wdata),
    .l2_odd_wmask       (count2_odd_wmask)
  );

  // Register ring
  mcw_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_sync_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .test_mode          (test_mode),
    .test_enable        (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .admission_enable   (admission_enable),
    .credit_limit       (credit_limit),
    .mbist_start        (mbist_start),
    .count_ready        (count_ready),
    .block_idle         (block_idle),
    .mbist_running      (mbist_running),
    .credit_loaded      (credit_loaded),
    .credit_count       (credit_count),
    .handles_allocated  (handles_allocated),
    .stat_cell_accepted (stat_cell_accepted),
    .stat_cell_dropped  (stat_cell_dropped),
    .stat_beat_error    (stat_beat_error),
    .stat_descriptor    (stat_descriptor),
    .stat_release       (stat_release),
    .stat_release_error (stat_release_error),
    .stat_handles_freed (stat_handles_freed),
    .stat_read          (stat_read),
    .table_req          (table_req),
    .table_write        (table_write),
    .table_level2       (table_level2),
    .table_high         (table_high),
    .table_row          (table_row),
    .table_wdata        (table_wdata),
    .table_ack          (table_ack),
    .table_rdata        (table_rdata)
  );

  // Test access and memory test
  mcw_tap u_tap (
    .tck           (tck),
    .tck_rst_n     (tck_rst_sync_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_enable   (scan_en),
    .mbist_request (mbist_request),
    .mbist_status  (mbist_status)
  );

  mcw_mbist u_mbist (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .test_mode     (test_mode),
    .test_enable   (scan_en),
    .mbist_request (mbist_request),
    .mbist_running (mbist_running),
    .mbist_start   (mbist_start),
    .mbist_status  (mbist_status),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

  // Cell buffer banks: bank b = {beat, handle[0]}, low and high 128 bits
  sram_256x128 u_buf0_lo (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .ce          (bank_ce[0]),
    .we          (bank_we[0]),
    .addr        (bank_addr[7:0]),
    .wdata       (bank_wdata[127:0]),
    .rdata       (bank_rdata[127:0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  sram_256x128 u_buf0_hi (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .ce          (bank_ce[0]),
    .we          (bank_we[0]),
    .addr        (bank_addr[7:0]),
    .wdata       (bank_wdata[255:128]),
    .rdata       (bank_rdata[255:128]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  sram_256x128 u_buf1_lo (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .ce          (bank_ce[1]),
    .we          (bank_we[1]),
    .addr        (bank_addr[15:8]),
    .wdata       (bank_wdata[383:256]),
    .rdata       (bank_rdata[383:256]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  sram_256x128 u_buf1_hi (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .ce          (bank_ce[1]),
    .we          (bank_we[1]),
    .addr        (bank_addr[15:8]),
    .wdata       (bank_wdata[511:384]),
    .rdata       (bank_rdata[511:384]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  sram_256x128 u_buf2_lo (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .ce          (bank_ce[2]),
    .we          (bank_we[2]),
    .addr        (bank_addr[23:16]),
    .wdata       (bank_wdata[639:512]),
    .rdata       (bank_rdata[639:512]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  sram_256x128 u_buf2_hi (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .ce          (bank_ce[2]),
    .we          (bank_we[2]),
    .addr        (bank_addr[23:16]),
    .wdata       (bank_wdata[767:640]),
    .rdata       (bank_rdata[767:640]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5])
  );

  sram_256x128 u_buf3_lo (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .ce          (bank_ce[3]),
    .we          (bank_we[3]),
    .addr        (bank_addr[31:24]),
    .wdata       (bank_wdata[895:768]),
    .rdata       (bank_rdata[895:768]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[6])
  );

  sram_256x128 u_buf3_hi (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .ce          (bank_ce[3]),
    .we          (bank_we[3]),
    .addr        (bank_addr[31:24]),
    .wdata       (bank_wdata[1023:896]),
    .rdata       (bank_rdata[1023:896]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[7])
  );

  // Multicast tables
  sram_256x64 u_l1_lo (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .ce          (l1_lo_ce),
    .we          (l1_lo_we),
    .addr        (l1_lo_addr),
    .wdata       (l1_lo_wdata),
    .rdata       (l1_lo_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[8])
  );

  sram_256x64 u_l1_hi (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .ce          (l1_hi_ce),
    .we          (l1_hi_we),
    .addr        (l1_hi_addr),
    .wdata       (l1_hi_wdata),
    .rdata       (l1_hi_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[9])
  );

  sram_256x64 u_l2 (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .ce          (l2_ce),
    .we          (l2_we),
    .addr        (l2_addr),
    .wdata       (l2_wdata),
    .rdata       (l2_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[10])
  );

  // Count tables
  sram_64x64 u_cnt1 (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .ren         (count1_ren),
    .raddr       (count1_raddr),
    .rdata       (count1_rdata),
    .wen         (count1_wen),
    .waddr       (count1_waddr),
    .wdata       (count1_wdata),
    .wmask       (count1_wmask),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[11])
  );

  sram_128x64 u_cnt2_even (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .ren         (count2_even_ren),
    .raddr       (count2_even_raddr),
    .rdata       (count2_even_rdata),
    .wen         (count2_even_wen),
    .waddr       (count2_even_waddr),
    .wdata       (count2_even_wdata),
    .wmask       (count2_even_wmask),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[12])
  );

  sram_128x64 u_cnt2_odd (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .ren         (count2_odd_ren),
    .raddr       (count2_odd_raddr),
    .rdata       (count2_odd_rdata),
    .wen         (count2_odd_wen),
    .waddr       (count2_odd_waddr),
    .wdata       (count2_odd_wdata),
    .wmask       (count2_odd_wmask),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[13])
  );

endmodule
