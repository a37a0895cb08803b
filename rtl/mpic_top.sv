// ===========================================================================
// mpic_top.sv            MPIC top level with sixteen solver tiles
// ===========================================================================

module mpic_top
  import mpic_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pix_valid,
  input  logic [127:0] pix_data,
  output logic         pix_ready,

  input  logic         prior_valid,
  input  logic [31:0]  prior_data,
  output logic         prior_ready,

  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  input  logic [3:0]   apb_strb,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [67:0]  scan_in,
  output logic [67:0]  scan_out
);

  // ---- resets ----------------------------------------------------------------
  logic core_rst_n;
  logic core_rst;
  logic apb_rst_n_sync;
  logic apb_rst;

  rst_sync u_rst_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  rst_sync u_rst_apb (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n_sync)
  );

  assign core_rst = ~core_rst_n;
  assign apb_rst  = ~apb_rst_n_sync;

  // ---- stall -----------------------------------------------------------------
  logic stall_q;

  stall_ctrl u_stall_ctrl (
    .clk         (clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .res_ready   (res_ready),
    .stall_q     (stall_q)
  );

  // ---- configuration ---------------------------------------------------------
  logic        apply;
  logic        busy;
  logic        core_wait;
  logic        apb_ready_q;
  logic [11:0] reg_batches;
  logic [15:0] reg_damp;
  logic [63:0] reg_gain;
  logic [63:0] reg_offset;
  logic        cfg_take;
  logic        cfg_ready;
  logic [11:0] pending_batches;
  logic [15:0] pending_damp;
  logic [63:0] pending_gain;
  logic [63:0] pending_offset;

  apb_regs u_apb_regs (
    .clk         (apb_clk),
    .rst         (apb_rst),
    .test_enable (scan_en),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_strb    (apb_strb),
    .apb_rdata   (apb_rdata),
    .apb_ready_q (apb_ready_q),
    .apb_slverr  (apb_slverr),
    .busy        (busy),
    .core_wait   (core_wait),
    .apply       (apply),
    .reg_batches (reg_batches),
    .reg_damp    (reg_damp),
    .reg_gain    (reg_gain),
    .reg_offset  (reg_offset)
  );

  assign apb_ready = apb_ready_q & apb_rst_n_sync;

  cfg_cdc u_cfg_cdc (
    .apb_clk         (apb_clk),
    .apb_rst         (apb_rst),
    .clk             (clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .apply           (apply),
    .reg_batches     (reg_batches),
    .reg_damp        (reg_damp),
    .reg_gain        (reg_gain),
    .reg_offset      (reg_offset),
    .busy            (busy),
    .core_wait       (core_wait),
    .take            (cfg_take),
    .cfg_ready       (cfg_ready),
    .pending_batches (pending_batches),
    .pending_damp    (pending_damp),
    .pending_gain    (pending_gain),
    .pending_offset  (pending_offset)
  );

  // ---- pixel loader and prior path -------------------------------------------
  logic         pix_ready_q;
  logic         prior_ready_q;
  logic         prior_taken;
  logic         window_valid;
  logic         consume;
  logic         consume_odd;
  logic         clamp;
  logic         row_end;
  logic [15:0]  active_damp;
  logic [63:0]  active_gain;
  logic [63:0]  active_offset;
  logic [7:0]   steps_left;
  logic         start_q;
  logic [127:0] load_pixel;
  logic [31:0]  load_prior;
  logic [15:0]  load_en;
  logic [31:0]  fifo_head;
  logic         fifo_nonempty;
  logic         fifo_read;

  pix_loader u_pix_loader (
    .clk             (clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .stall_q         (stall_q),
    .res_ready       (res_ready),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_ready_q     (pix_ready_q),
    .prior_taken     (prior_taken),
    .window_valid    (window_valid),
    .consume         (consume),
    .consume_odd     (consume_odd),
    .clamp           (clamp),
    .row_end         (row_end),
    .cfg_ready       (cfg_ready),
    .cfg_take        (cfg_take),
    .pending_batches (pending_batches),
    .pending_damp    (pending_damp),
    .pending_gain    (pending_gain),
    .pending_offset  (pending_offset),
    .active_damp     (active_damp),
    .active_gain     (active_gain),
    .active_offset   (active_offset),
    .steps_left      (steps_left),
    .start_q         (start_q),
    .load_pixel      (load_pixel),
    .load_en         (load_en)
  );

  prior_fifo u_prior_fifo (
    .clk           (clk),
    .rst           (core_rst),
    .test_enable   (scan_en),
    .prior_valid   (prior_valid),
    .prior_data    (prior_data),
    .prior_ready_q (prior_ready_q),
    .prior_taken   (prior_taken),
    .cfg_ready     (cfg_ready),
    .read          (fifo_read),
    .head          (fifo_head),
    .nonempty      (fifo_nonempty)
  );

  prior_interp u_prior_interp (
    .clk           (clk),
    .rst           (core_rst),
    .test_enable   (scan_en),
    .consume       (consume),
    .consume_odd   (consume_odd),
    .clamp         (clamp),
    .row_end       (row_end),
    .fifo_head     (fifo_head),
    .fifo_nonempty (fifo_nonempty),
    .fifo_read     (fifo_read),
    .window_valid  (window_valid),
    .load_prior    (load_prior)
  );

  // Both ready registers are forced low from the assertion of the core reset
  assign pix_ready   = pix_ready_q & core_rst_n;
  assign prior_ready = prior_ready_q & core_rst_n;

  // ---- sequencer -------------------------------------------------------------
  logic                batch_done;
  logic [BC_OP_W-1:0]  bc_op;
  logic [15:0]         bc_gain;
  logic [15:0]         bc_offset;
  logic [15:0]         bc_damp;

  sequencer u_sequencer (
    .clk         (clk),
    .rst         (core_rst),
    .stall_q     (stall_q),
    .test_enable (scan_en),
    .start       (start_q),
    .cfg_gain    (active_gain),
    .cfg_offset  (active_offset),
    .cfg_damp    (active_damp),
    .steps_left  (steps_left),
    .batch_done  (batch_done),
    .bc_op       (bc_op),
    .bc_gain     (bc_gain),
    .bc_offset   (bc_offset),
    .bc_damp     (bc_damp)
  );

  // ---- tiles -----------------------------------------------------------------
  logic [15:0][63:0] tile_res;
  logic [159:0]      load_data;

  assign load_data = {load_prior, load_pixel};

  // Written out one by one, because a generate loop would name them
  // u_tile[t].u_tile in the netlist instead of u_tile_0 to u_tile_15
  mpic_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .load_en   (load_en[0]),
    .load_data (load_data),
    .bc_op     (bc_op),
    .bc_gain   (bc_gain),
    .bc_offset (bc_offset),
    .bc_damp   (bc_damp),
    .res_data  (tile_res[0])
  );

  mpic_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .load_en   (load_en[1]),
    .load_data (load_data),
    .bc_op     (bc_op),
    .bc_gain   (bc_gain),
    .bc_offset (bc_offset),
    .bc_damp   (bc_damp),
    .res_data  (tile_res[1])
  );

  mpic_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .load_en   (load_en[2]),
    .load_data (load_data),
    .bc_op     (bc_op),
    .bc_gain   (bc_gain),
    .bc_offset (bc_offset),
    .bc_damp   (bc_damp),
    .res_data  (tile_res[2])
  );

  mpic_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .load_en   (load_en[3]),
    .load_data (load_data),
    .bc_op     (bc_op),
    .bc_gain   (bc_gain),
    .bc_offset (bc_offset),
    .bc_damp   (bc_damp),
    .res_data  (tile_res[3])
  );

  mpic_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16]),
    .load_en   (load_en[4]),
    .load_data (load_data),
    .bc_op     (bc_op),
    .bc_gain   (bc_gain),
    .bc_offset (bc_offset),
    .bc_damp   (bc_damp),
    .res_data  (tile_res[4])
  );

  mpic_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20]),
    .load_en   (load_en[5]),
    .load_data (load_data),
    .bc_op     (bc_op),
    .bc_gain   (bc_gain),
    .bc_offset (bc_offset),
    .bc_damp   (bc_damp),
    .res_data  (tile_res[5])
  );

  mpic_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24]),
    .load_en   (load_en[6]),
    .load_data (load_data),
    .bc_op     (bc_op),
    .bc_gain   (bc_gain),
    .bc_offset (bc_offset),
    .bc_damp   (bc_damp),
    .res_data  (tile_res[6])
  );

  mpic_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28]),
    .load_en   (load_en[7]),
    .load_data (load_data),
    .bc_op     (bc_op),
    .bc_gain   (bc_gain),
    .bc_offset (bc_offset),
    .bc_damp   (bc_damp),
    .res_data  (tile_res[7])
  );

  mpic_tile u_tile_8 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[35:32]),
    .scan_out  (scan_out[35:32]),
    .load_en   (load_en[8]),
    .load_data (load_data),
    .bc_op     (bc_op),
    .bc_gain   (bc_gain),
    .bc_offset (bc_offset),
    .bc_damp   (bc_damp),
    .res_data  (tile_res[8])
  );

  mpic_tile u_tile_9 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[39:36]),
    .scan_out  (scan_out[39:36]),
    .load_en   (load_en[9]),
    .load_data (load_data),
    .bc_op     (bc_op),
    .bc_gain   (bc_gain),
    .bc_offset (bc_offset),
    .bc_damp   (bc_damp),
    .res_data  (tile_res[9])
  );

  mpic_tile u_tile_10 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[43:40]),
    .scan_out  (scan_out[43:40]),
    .load_en   (load_en[10]),
    .load_data (load_data),
    .bc_op     (bc_op),
    .bc_gain   (bc_gain),
    .bc_offset (bc_offset),
    .bc_damp   (bc_damp),
    .res_data  (tile_res[10])
  );

  mpic_tile u_tile_11 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[47:44]),
    .scan_out  (scan_out[47:44]),
    .load_en   (load_en[11]),
    .load_data (load_data),
    .bc_op     (bc_op),
    .bc_gain   (bc_gain),
    .bc_offset (bc_offset),
    .bc_damp   (bc_damp),
    .res_data  (tile_res[11])
  );

  mpic_tile u_tile_12 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[51:48]),
    .scan_out  (scan_out[51:48]),
    .load_en   (load_en[12]),
    .load_data (load_data),
    .bc_op     (bc_op),
    .bc_gain   (bc_gain),
    .bc_offset (bc_offset),
    .bc_damp   (bc_damp),
    .res_data  (tile_res[12])
  );

  mpic_tile u_tile_13 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[55:52]),
    .scan_out  (scan_out[55:52]),
    .load_en   (load_en[13]),
    .load_data (load_data),
    .bc_op     (bc_op),
    .bc_gain   (bc_gain),
    .bc_offset (bc_offset),
    .bc_damp   (bc_damp),
    .res_data  (tile_res[13])
  );

  mpic_tile u_tile_14 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[59:56]),
    .scan_out  (scan_out[59:56]),
    .load_en   (load_en[14]),
    .load_data (load_data),
    .bc_op     (bc_op),
    .bc_gain   (bc_gain),
    .bc_offset (bc_offset),
    .bc_damp   (bc_damp),
    .res_data  (tile_res[14])
  );

  mpic_tile u_tile_15 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall_q),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[63:60]),
    .scan_out  (scan_out[63:60]),
    .load_en   (load_en[15]),
    .load_data (load_data),
    .bc_op     (bc_op),
    .bc_gain   (bc_gain),
    .bc_offset (bc_offset),
    .bc_damp   (bc_damp),
    .res_data  (tile_res[15])
  );

  // ---- result port -----------------------------------------------------------
  logic res_valid_q;

  collector u_collector (
    .clk         (clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .stall_q     (stall_q),
    .batch_done  (batch_done),
    .tile_res    (tile_res),
    .res_data_q  (res_data),
    .res_valid_q (res_valid_q)
  );

  assign res_valid = res_valid_q & core_rst_n;

  // ---- top-level scan chains -------------------------------------------------
  // Chains 64 to 67 are stitched in layout, after scan insertion
  assign scan_out[67:64] = 4'd0;

endmodule
