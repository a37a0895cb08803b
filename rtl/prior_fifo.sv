// ===========================================================================
// prior_fifo.sv          prior input register and sample buffer
// ===========================================================================

module prior_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        prior_valid,
  input  logic [31:0] prior_data,
  output logic        prior_ready_q,
  output logic        prior_taken,

  input  logic        cfg_ready,
  input  logic        read,
  output logic [31:0] head,
  output logic        nonempty
);

  localparam int DEPTH = 16;
  localparam int PTR_W = 4;

  // ---- input register --------------------------------------------------------
  logic        prior_accept;
  logic        in_valid;
  logic [31:0] in_data;

  assign prior_accept = prior_valid & prior_ready_q;
  assign prior_taken  = in_valid;

  gated_reg #(.W(32), .RESET(1'b0)) u_in_data (
    .clk         (clk),
    .rst         (rst),
    .enable      (prior_accept),
    .test_enable (test_enable),
    .d           (prior_data),
    .q           (in_data)
  );

  gated_reg #(.W(1)) u_in_valid (
    .clk         (clk),
    .rst         (rst),
    .enable      (1'b1),
    .test_enable (test_enable),
    .d           (prior_accept),
    .q           (in_valid)
  );

  // ---- sample buffer ---------------------------------------------------------
  // The input register empties into the buffer at every edge, stalled or
  // not. prior_ready guarantees the room.
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   count_next;
  logic [31:0]      entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    gated_reg #(.W(32), .RESET(1'b0)) u_entry (
      .clk         (clk),
      .rst         (rst),
      .enable      (in_valid & (write_ptr == PTR_W'(i))),
      .test_enable (test_enable),
      .d           (in_data),
      .q           (entry[i])
    );
  end

  // read comes from the interpolator late in the cycle, behind the stall
  // from the east strip, so the count and the ready decision are formed for
  // both of its values and read selects between them last.
  logic [PTR_W:0] count_in;
  logic [PTR_W:0] count_read;

  assign count_in   = count + {{PTR_W{1'b0}}, in_valid};
  assign count_read = count_in - (PTR_W + 1)'(1);
  assign count_next = read ? count_read : count_in;

  gated_reg #(.W(PTR_W + 1)) u_count (
    .clk         (clk),
    .rst         (rst),
    .enable      (in_valid | read),
    .test_enable (test_enable),
    .d           (count_next),
    .q           (count)
  );

  gated_reg #(.W(PTR_W)) u_write_ptr (
    .clk         (clk),
    .rst         (rst),
    .enable      (in_valid),
    .test_enable (test_enable),
    .d           (write_ptr + PTR_W'(1)),
    .q           (write_ptr)
  );

  // The read position is kept one-hot, so that the head is an AND-OR of the
  // entries without a decoder in front of the interpolator's pre-add.
  logic [DEPTH-1:0] read_sel;
  logic [31:0]      head_terms [DEPTH];

  gated_reg #(.W(DEPTH), .INIT(DEPTH'(1))) u_read_sel (
    .clk         (clk),
    .rst         (rst),
    .enable      (read),
    .test_enable (test_enable),
    .d           ({read_sel[DEPTH-2:0], read_sel[DEPTH-1]}),
    .q           (read_sel)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_head
    assign head_terms[i] = entry[i] & {32{read_sel[i]}};
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++)
      head = head | head_terms[i];
  end

  assign nonempty = count != '0;

  // ---- prior ready -----------------------------------------------------------
  logic prior_ready_next;
  logic room_in;
  logic room_read;

  assign room_in          = (count_in   + {{PTR_W{1'b0}}, prior_accept}) < (PTR_W + 1)'(DEPTH);
  assign room_read        = (count_read + {{PTR_W{1'b0}}, prior_accept}) < (PTR_W + 1)'(DEPTH);
  assign prior_ready_next = cfg_ready & (read ? room_read : room_in);

  gated_reg #(.W(1)) u_prior_ready (
    .clk         (clk),
    .rst         (rst),
    .enable      (1'b1),
    .test_enable (test_enable),
    .d           (prior_ready_next),
    .q           (prior_ready_q)
  );

endmodule
