// ===========================================================================
// apb_regs.sv            APB slave and configuration registers
// ===========================================================================

module apb_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  output logic [31:0] apb_rdata,
  output logic        apb_ready_q,
  output logic        apb_slverr,

  input  logic        busy,
  input  logic        core_wait,
  output logic        apply,
  output logic [11:0] reg_batches,
  output logic [15:0] reg_damp,
  output logic [63:0] reg_gain,
  output logic [63:0] reg_offset
);

  // ---- register map ----------------------------------------------------------
  localparam logic [9:0]  ADDR_ID        = 10'h000;
  localparam logic [9:0]  ADDR_CTRL      = 10'h001;
  localparam logic [9:0]  ADDR_STATUS    = 10'h002;
  localparam logic [9:0]  ADDR_ROW_WIDTH = 10'h003;
  localparam logic [9:0]  ADDR_DAMP      = 10'h004;
  localparam logic [9:0]  ADDR_CAL0      = 10'h008;

  localparam logic [31:0] BLOCK_ID       = 32'h4D50_4943;
  localparam logic [11:0] BATCHES_RESET  = 12'd80;

  // ---- transfer phases -------------------------------------------------------
  // Ready rises in the first access cycle. The response is decided at the
  // end of the setup phase and held through the access cycle.
  logic       setup;
  logic       access_done;
  logic [9:0] word;

  assign setup       = apb_sel & ~apb_ready_q;
  assign access_done = apb_sel & apb_enable & apb_ready_q;
  assign word        = apb_addr[11:2];

  gated_reg #(.W(1)) u_ready (
    .clk         (clk),
    .rst         (rst),
    .enable      (1'b1),
    .test_enable (test_enable),
    .d           (setup),
    .q           (apb_ready_q)
  );

  // ---- decode ----------------------------------------------------------------
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_row_width;
  logic        hit_damp;
  logic [3:0]  hit_cal;
  logic        mapped;
  logic [31:0] strobe_mask;
  logic [11:0] batches_merged;
  logic        error_next;

  assign hit_id        = word == ADDR_ID;
  assign hit_ctrl      = word == ADDR_CTRL;
  assign hit_status    = word == ADDR_STATUS;
  assign hit_row_width = word == ADDR_ROW_WIDTH;
  assign hit_damp      = word == ADDR_DAMP;

  for (genvar f = 0; f < 4; f++) begin : g_hit_cal
    assign hit_cal[f] = word == ADDR_CAL0 + 10'(f);
  end

  assign mapped = (apb_addr[1:0] == 2'd0) & (hit_id | hit_ctrl | hit_status | hit_row_width | hit_damp | (|hit_cal));

  for (genvar b = 0; b < 4; b++) begin : g_mask
    assign strobe_mask[8 * b +: 8] = {8{apb_strb[b]}};
  end

  assign batches_merged = (apb_wdata[15:4] & strobe_mask[15:4]) | (reg_batches & ~strobe_mask[15:4]);

  assign error_next = ~mapped
                    | (apb_write & (hit_id | hit_status))
                    | (apb_write & hit_row_width & (batches_merged == 12'd0));

  // ---- read data -------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (hit_id)
      read_value = BLOCK_ID;
    if (hit_status)
      read_value = {30'd0, core_wait, busy};
    if (hit_row_width)
      read_value = {16'd0, reg_batches, 4'd0};
    if (hit_damp)
      read_value = {16'd0, reg_damp};
    for (int f = 0; f < 4; f++) begin
      if (hit_cal[f])
        read_value = {reg_offset[16 * f +: 16], reg_gain[16 * f +: 16]};
    end
  end

  gated_reg #(.W(33)) u_response (
    .clk         (clk),
    .rst         (rst),
    .enable      (setup),
    .test_enable (test_enable),
    .d           ({error_next, apb_write ? 32'd0 : read_value}),
    .q           ({apb_slverr, apb_rdata})
  );

  // ---- register writes -------------------------------------------------------
  logic commit;

  assign commit = access_done & apb_write & ~apb_slverr;
  assign apply  = commit & hit_ctrl & apb_strb[0] & apb_wdata[0];

  gated_reg #(.W(12), .INIT(BATCHES_RESET)) u_row_width (
    .clk         (clk),
    .rst         (rst),
    .enable      (commit & hit_row_width),
    .test_enable (test_enable),
    .d           (batches_merged),
    .q           (reg_batches)
  );

  gated_reg #(.W(16)) u_damp (
    .clk         (clk),
    .rst         (rst),
    .enable      (commit & hit_damp),
    .test_enable (test_enable),
    .d           ((apb_wdata[15:0] & strobe_mask[15:0]) | (reg_damp & ~strobe_mask[15:0])),
    .q           (reg_damp)
  );

  for (genvar f = 0; f < 4; f++) begin : g_cal
    logic [31:0] current;

    assign current = {reg_offset[16 * f +: 16], reg_gain[16 * f +: 16]};

    gated_reg #(.W(32)) u_cal (
      .clk         (clk),
      .rst         (rst),
      .enable      (commit & hit_cal[f]),
      .test_enable (test_enable),
      .d           ((apb_wdata & strobe_mask) | (current & ~strobe_mask)),
      .q           ({reg_offset[16 * f +: 16], reg_gain[16 * f +: 16]})
    );
  end

endmodule
