// ===========================================================================
// mac_lane.sv            multiply and 40-bit accumulate lane
// ===========================================================================

module mac_lane
  import mpic_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    stall,
  input  logic                    test_enable,
  input  logic                    mac,
  input  logic [4:0]              mac_step,
  input  logic [15:0]             rows [8][5],
  input  logic signed [SUM_W-1:0] head_in,
  output logic signed [ACC_W-1:0] acc,
  output logic signed [SUM_W-1:0] head_out,
  output logic signed [SUM_W-1:0] slot [SLOTS]
);

  localparam int HEAD  = lane_head(LANE);
  localparam int FULL  = lane_full(LANE);
  localparam int TAIL  = lane_tail(LANE);
  localparam int USED_SLOTS = (TAIL != 0) ? FULL : FULL - 1;

  // ---- per-step control -------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic       restart;
    logic       from_head;
    logic       negate;
    logic       to_head;
    logic [1:0] to_slot;
  } step_ctrl_t;

  function automatic step_ctrl_t step_control(int step);
    step_ctrl_t ctrl;
    int product;
    int sum;
    int row;
    int column_a;
    int column_b;
    int range_columns;
    int full_index;
    ctrl = '0;
    product = lane_product(LANE, step);
    if (product >= 0) begin
      sum = product / 8;
      row = product % 8;
      column_a = sum_column_a(sum);
      column_b = sum_column_b(sum);
      range_columns = ((column_a == 0 || column_a == 2) ? 1 : 0) + ((column_b == 0 || column_b == 2) ? 1 : 0);
      ctrl.valid = 1'b1;
      ctrl.restart = (step < HEAD) ? (step == 0) : ((step - HEAD) % 8 == 0);
      ctrl.from_head = (TAIL != 0) && (step == HEAD + 8 * FULL);
      ctrl.negate = (row % 2 == 0) && (range_columns == 1);
      ctrl.to_head = (HEAD != 0) && (step == HEAD - 1);
      full_index = (step - HEAD) / 8;
      if (step >= HEAD && step < HEAD + 8 * FULL && (step - HEAD) % 8 == 7 && full_index < USED_SLOTS)
        ctrl.to_slot[full_index] = 1'b1;
    end
    return ctrl;
  endfunction

  // ---- operand fetch ----------------------------------------------------------
  logic [15:0] fetch_a;
  logic [15:0] fetch_b;
  step_ctrl_t  fetch_ctrl;

  always_comb begin
    fetch_a = '0;
    fetch_b = '0;
    fetch_ctrl = '0;
    for (int step = 0; step < MAC_CYCLES; step++) begin
      if (mac && mac_step == 5'(step) && lane_product(LANE, step) >= 0) begin
        fetch_a = rows[lane_product(LANE, step) % 8][sum_column_a(lane_product(LANE, step) / 8)];
        fetch_b = rows[lane_product(LANE, step) % 8][sum_column_b(lane_product(LANE, step) / 8)];
        fetch_ctrl = step_control(step);
      end
    end
  end

  logic run;
  assign run = ~stall;

  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  step_ctrl_t         operand_ctrl;

  gated_reg #(.W(32), .RESET(1'b0)) u_operand (
    .clk, .rst, .test_enable,
    .enable (fetch_ctrl.valid & run),
    .d      ({fetch_a, fetch_b}),
    .q      ({operand_a, operand_b})
  );

  gated_reg #(.W($bits(step_ctrl_t))) u_operand_ctrl (
    .clk, .rst, .test_enable,
    .enable (run),
    .d      (fetch_ctrl),
    .q      (operand_ctrl)
  );

  // ---- product ------------------------------------------------------------------
  // Negation of a product is one's complement here and a carry into the
  // accumulator, which keeps the negate out of the multiplier
  logic signed [31:0] product_d;
  logic signed [31:0] product;
  /* verilator lint_off UNUSEDSIGNAL */
  step_ctrl_t         product_ctrl;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product_d = (operand_a * operand_b) ^ $signed({32{operand_ctrl.negate}});

  gated_reg #(.W(32), .RESET(1'b0)) u_product (
    .clk, .rst, .test_enable,
    .enable (operand_ctrl.valid & run),
    .d      (product_d),
    .q      (product)
  );

  gated_reg #(.W($bits(step_ctrl_t))) u_product_ctrl (
    .clk, .rst, .test_enable,
    .enable (run),
    .d      (operand_ctrl),
    .q      (product_ctrl)
  );

  // ---- accumulate -----------------------------------------------------------------
  logic signed [ACC_W-1:0] base;
  logic signed [ACC_W-1:0] acc_d;

  always_comb begin
    if (!product_ctrl.restart)
      base = acc;
    else if (product_ctrl.from_head)
      base = ACC_W'(head_in);
    else
      base = '0;
  end

  assign acc_d = base + ACC_W'(product) + $signed({{(ACC_W-1){1'b0}}, product_ctrl.negate});

  gated_reg #(.W(ACC_W), .RESET(1'b0)) u_acc (
    .clk, .rst, .test_enable,
    .enable (product_ctrl.valid & run),
    .d      (acc_d),
    .q      (acc)
  );

  // ---- finished segments ------------------------------------------------------------
  if (HEAD != 0) begin : g_head
    gated_reg #(.W(SUM_W), .RESET(1'b0)) u_head (
      .clk, .rst, .test_enable,
      .enable (product_ctrl.valid & product_ctrl.to_head & run),
      .d      (acc_d[SUM_W-1:0]),
      .q      (head_out)
    );
  end else begin : g_no_head
    assign head_out = '0;
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    if (i < USED_SLOTS) begin : g_used
      gated_reg #(.W(SUM_W), .RESET(1'b0)) u_slot (
        .clk, .rst, .test_enable,
        .enable (product_ctrl.valid & product_ctrl.to_slot[i] & run),
        .d      (acc_d[SUM_W-1:0]),
        .q      (slot[i])
      );
    end else begin : g_unused
      assign slot[i] = '0;
    end
  end

endmodule
