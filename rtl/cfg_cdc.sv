// ===========================================================================
// cfg_cdc.sv             configuration handshake from APB into the core
// ===========================================================================

module cfg_cdc (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        apply,
  input  logic [11:0] reg_batches,
  input  logic [15:0] reg_damp,
  input  logic [63:0] reg_gain,
  input  logic [63:0] reg_offset,
  output logic        busy,
  output logic        core_wait,

  output logic        take,
  output logic        cfg_ready,
  output logic [11:0] pending_batches,
  output logic [15:0] pending_damp,
  output logic [63:0] pending_gain,
  output logic [63:0] pending_offset
);

  logic         request;
  logic         acknowledge;
  logic         need;
  logic [155:0] applied;

  // ===========================================================================
  // APB side
  // ===========================================================================

  // ---- synchronisers ---------------------------------------------------------
  logic acknowledge_apb;
  logic need_apb;

  cell_sync2 u_sync_acknowledge (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_apb)
  );

  cell_sync2 u_sync_need (
    .clk (apb_clk),
    .d   (need),
    .q   (need_apb)
  );

  // ---- transfer control ------------------------------------------------------
  // Four-phase handshake. A transfer opens only while the acknowledge is
  // low, which also covers an APB reset in the middle of a transfer.
  logic closing;
  logic remembered;
  logic open_now;
  logic can_open;
  logic copy;
  logic launch;
  logic request_next;
  logic closing_next;
  logic remembered_next;
  logic busy_next;

  assign open_now        = request | closing;
  assign can_open        = (~open_now | closing) & ~acknowledge_apb;
  assign copy            = can_open & (apply | remembered);
  assign launch          = copy | (can_open & need_apb);
  assign request_next    = launch | (request & ~acknowledge_apb);
  assign closing_next    = (request | closing) & acknowledge_apb;
  assign remembered_next = (remembered | apply) & ~copy;
  assign busy_next       = request_next | closing_next | remembered_next;

  gated_reg #(.W(4)) u_transfer (
    .clk         (apb_clk),
    .rst         (apb_rst),
    .enable      (1'b1),
    .test_enable (test_enable),
    .d           ({request_next, closing_next, remembered_next, busy_next}),
    .q           ({request, closing, remembered, busy})
  );

  assign core_wait = need_apb;

  // ---- applied set -----------------------------------------------------------
  // An APB reset leaves the applied set alone while the core may still be
  // reading it.
  gated_reg #(.W(156), .INIT({128'd0, 16'd0, 12'd80})) u_applied (
    .clk         (apb_clk),
    .rst         (apb_rst & ~open_now & ~acknowledge_apb),
    .enable      (copy),
    .test_enable (test_enable),
    .d           ({reg_offset, reg_gain, reg_damp, reg_batches}),
    .q           (applied)
  );

  // ===========================================================================
  // Core side
  // ===========================================================================

  // ---- synchronisers ---------------------------------------------------------
  logic request_core;
  logic busy_core;

  cell_sync2 u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  cell_sync2 u_sync_busy (
    .clk (clk),
    .d   (busy),
    .q   (busy_core)
  );

  // ---- handshake and first copy ----------------------------------------------
  logic ready_next;

  assign take       = request_core & ~acknowledge;
  assign ready_next = cfg_ready | (~need & ~acknowledge & ~request_core & ~busy_core);

  gated_reg #(.W(3), .INIT(3'b010)) u_handshake (
    .clk         (clk),
    .rst         (rst),
    .enable      (1'b1),
    .test_enable (test_enable),
    .d           ({request_core, need & ~take, ready_next}),
    .q           ({acknowledge, need, cfg_ready})
  );

  gated_reg #(.W(156), .RESET(1'b0)) u_pending (
    .clk         (clk),
    .rst         (rst),
    .enable      (take),
    .test_enable (test_enable),
    .d           (applied),
    .q           ({pending_offset, pending_gain, pending_damp, pending_batches})
  );

endmodule
