// ===========================================================================
// sequencer.sv           micro-op program and broadcast launch
// ===========================================================================

module sequencer
  import mpic_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               stall_q,
  input  logic               test_enable,
  input  logic               start,
  input  logic [63:0]        cfg_gain,
  input  logic [63:0]        cfg_offset,
  input  logic [15:0]        cfg_damp,
  output logic [7:0]         steps_left,
  output logic               batch_done,
  output logic [BC_OP_W-1:0] bc_op,
  output logic [15:0]        bc_gain,
  output logic [15:0]        bc_offset,
  output logic [15:0]        bc_damp
);

  // ---- iteration table -------------------------------------------------------------
  function automatic micro_op_t iteration_op(logic [5:0] offset);
    micro_op_t op;
    op = OP_NONE;
    if (offset < 6'(PHASOR_STEPS)) begin
      op.phasor = 1'b1;
      op.freq = offset[2:1];
      op.indirect = offset[0];
    end
    if (offset >= 6'(MAC_FIRST) && offset < 6'(MAC_FIRST + MAC_CYCLES)) begin
      op.mac = 1'b1;
      op.mac_step = 5'(offset - 6'(MAC_FIRST));
    end
    if (offset >= 6'(SOLVE_FIRST) && offset < 6'(SOLVE_FIRST + SOLVE_STEPS))
      op.solve_step = 5'(offset - 6'(SOLVE_FIRST) + 6'd1);
    return op;
  endfunction

  logic advance;
  assign advance = ~stall_q;

  // ---- position ------------------------------------------------------------------------
  logic [2:0] iteration;
  logic [5:0] offset;
  logic       begin_batch;
  logic       iterating;
  logic [7:0] steps_left_d;
  logic [2:0] iteration_d;
  logic [5:0] offset_d;

  assign begin_batch = start & (steps_left == 8'd0);
  assign iterating = (steps_left > 8'd1) & (iteration < 3'd4);
  assign steps_left_d = begin_batch ? 8'(BATCH_CYCLES - 1) : (steps_left != 8'd0) ? steps_left - 8'd1 : 8'd0;

  always_comb begin
    iteration_d = iteration;
    offset_d = offset + 6'd1;
    if (begin_batch) begin
      iteration_d = '0;
      offset_d = '0;
    end else if (offset == 6'(ITER_PITCH - 1)) begin
      iteration_d = iteration + 3'd1;
      offset_d = '0;
    end
  end

  gated_reg #(.W(8)) u_steps_left (
    .clk, .rst, .test_enable,
    .enable (advance),
    .d      (steps_left_d),
    .q      (steps_left)
  );

  gated_reg #(.W(9), .INIT({3'd4, 6'd0})) u_position (
    .clk, .rst, .test_enable,
    .enable ((begin_batch | iterating) & advance),
    .d      ({iteration_d, offset_d}),
    .q      ({iteration, offset})
  );

  // ---- calibration -----------------------------------------------------------------------
  logic [63:0] gain_q;
  logic [63:0] offset_q;
  logic [15:0] damp_q;
  logic [63:0] gain_now;
  logic [63:0] offset_now;

  gated_reg #(.W(144), .RESET(1'b0)) u_calibration (
    .clk, .rst, .test_enable,
    .enable (begin_batch & advance),
    .d      ({cfg_gain, cfg_offset, cfg_damp}),
    .q      ({gain_q, offset_q, damp_q})
  );

  assign gain_now = begin_batch ? cfg_gain : gain_q;
  assign offset_now = begin_batch ? cfg_offset : offset_q;

  // ---- launch ------------------------------------------------------------------------------
  micro_op_t op_d;

  always_comb begin
    op_d = OP_NONE;
    if (begin_batch)
      op_d.copy = 1'b1;
    else if (steps_left == 8'd1)
      op_d.result = 1'b1;
    else if (iterating)
      op_d = iteration_op(offset);
  end

  micro_op_t op_q;

  gated_reg #(.W(BC_OP_W), .INIT(OP_NONE)) u_op (
    .clk, .rst, .test_enable,
    .enable (advance),
    .d      (op_d),
    .q      (op_q)
  );

  assign bc_op = op_q;

  gated_reg #(.W(48), .RESET(1'b0)) u_operands (
    .clk, .rst, .test_enable,
    .enable (advance),
    .d      ({gain_now[16*op_d.freq +: 16], offset_now[16*op_d.freq +: 16], begin_batch ? cfg_damp : damp_q}),
    .q      ({bc_gain, bc_offset, bc_damp})
  );

  // ---- batch end -------------------------------------------------------------------------
  // The result op is captured at the tile pins one edge after launch and
  // performed one edge later, when batch_done rises
  logic result_captured;

  gated_reg #(.W(2)) u_done (
    .clk, .rst, .test_enable,
    .enable (advance),
    .d      ({op_q.result, result_captured}),
    .q      ({result_captured, batch_done})
  );

  // ---- checks ---------------------------------------------------------------------------
  initial begin
    assert (1 + 4 * ITER_PITCH <= RESULT_STEP);
    assert (BATCH_CYCLES < 256);
  end

  start_while_busy : assert property (@(posedge clk) disable iff (rst) !(start && advance && steps_left != 8'd0));

endmodule
