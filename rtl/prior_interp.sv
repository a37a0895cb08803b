// ===========================================================================
// prior_interp.sv        half-band prior interpolator with sample window
// ===========================================================================

module prior_interp (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        consume,
  input  logic        consume_odd,
  input  logic        clamp,
  input  logic        row_end,

  input  logic [31:0] fifo_head,
  input  logic        fifo_nonempty,
  output logic        fifo_read,

  output logic        window_valid,
  output logic [31:0] load_prior
);

  // ---- window control --------------------------------------------------------
  // The window holds samples n-2 to n+3 of the pixel pair n to be loaded.
  // fill counts the samples still to be shifted in. At a row start it is 4,
  // and the first sample is copied into every slot to replicate the edge.
  // Refill also runs at stalled edges, so that a stall after a row end
  // does not leave the next row's samples stuck in the buffer.
  logic [2:0]  fill;
  logic [2:0]  fill_next;
  logic        pair_done;
  logic        refill;
  logic        replicate;
  logic        shift;
  logic [31:0] window [6];
  logic [31:0] window_next [6];
  logic [31:0] incoming;

  assign window_valid = fill == 3'd0;
  assign pair_done    = consume & consume_odd & ~row_end;
  assign refill       = (fill != 3'd0) & fifo_nonempty;
  assign replicate    = pair_done & clamp;
  assign fifo_read    = (pair_done & ~clamp & fifo_nonempty) | refill;
  assign shift        = replicate | fifo_read;
  assign incoming     = replicate ? window[5] : fifo_head;

  always_comb begin
    if (consume && consume_odd && row_end)
      fill_next = 3'd4;
    else if (pair_done && !clamp && !fifo_nonempty)
      fill_next = 3'd1;
    else if (refill)
      fill_next = fill - 3'd1;
    else
      fill_next = fill;
  end

  gated_reg #(.W(3), .INIT(3'd4)) u_fill (
    .clk         (clk),
    .rst         (rst),
    .enable      (consume | refill),
    .test_enable (test_enable),
    .d           (fill_next),
    .q           (fill)
  );

  // ---- sample window ---------------------------------------------------------
  always_comb begin
    for (int i = 0; i < 5; i++)
      window_next[i] = (fill == 3'd4) ? fifo_head : window[i + 1];
    window_next[5] = incoming;
  end

  for (genvar i = 0; i < 6; i++) begin : g_window
    gated_reg #(.W(32), .RESET(1'b0)) u_sample (
      .clk         (clk),
      .rst         (rst),
      .enable      (shift),
      .test_enable (test_enable),
      .d           (window_next[i]),
      .q           (window[i])
    );
  end

  // ---- symmetric pre-add -----------------------------------------------------
  // Pair sums are formed from the next window and kept beside it, so that
  // the tap weighting fits the cycle in front of the load register.
  logic [16:0] inner_next [2];
  logic [16:0] middle_next [2];
  logic [16:0] outer_next [2];
  logic [16:0] inner [2];
  logic [16:0] middle [2];
  logic [16:0] outer [2];

  // Only the outer pair takes the incoming sample, and consume, which the
  // stall reaches from the east strip, selects it. Both outer sums are
  // therefore formed ahead of that choice, and at a row start (fill of 4)
  // every sum is twice the head sample, so that the buffer head passes
  // through one adder at most.
  logic        row_start;
  logic [16:0] outer_replicated [2];
  logic [16:0] outer_read [2];

  assign row_start = fill == 3'd4;

  for (genvar h = 0; h < 2; h++) begin : g_preadd
    assign inner_next[h]       = row_start ? {fifo_head[16*h +: 16], 1'b0}
                                           : {1'b0, window[3][16*h +: 16]} + {1'b0, window[4][16*h +: 16]};
    assign middle_next[h]      = row_start ? {fifo_head[16*h +: 16], 1'b0}
                                           : {1'b0, window[2][16*h +: 16]} + {1'b0, window[5][16*h +: 16]};
    assign outer_read[h]       = row_start ? {fifo_head[16*h +: 16], 1'b0}
                                           : {1'b0, window[1][16*h +: 16]} + {1'b0, fifo_head[16*h +: 16]};
    assign outer_replicated[h] = {1'b0, window_next[0][16*h +: 16]} + {1'b0, window[5][16*h +: 16]};
    assign outer_next[h]       = replicate ? outer_replicated[h] : outer_read[h];

    gated_reg #(.W(51), .RESET(1'b0)) u_sums (
      .clk         (clk),
      .rst         (rst),
      .enable      (shift),
      .test_enable (test_enable),
      .d           ({outer_next[h], middle_next[h], inner_next[h]}),
      .q           ({outer[h], middle[h], inner[h]})
    );
  end

  // ---- tap weighting and rounding --------------------------------------------
  // 19 (inner) - 4 (middle) + outer, rounded by 5 bits and saturated to
  // unsigned 16. Rounding ties upwards is exact here, because it differs from
  // ties away from zero only for negative sums, which saturate to 0 anyway.
  // The rounded sum lies in [-16384, 81919] and keeps 18 bits: bit 17 is its
  // sign and bit 16 is set only above 65535.
  logic signed [22:0] weighted [2];
  logic signed [22:0] rounded [2];

  for (genvar h = 0; h < 2; h++) begin : g_tap
    assign weighted[h] = signed'({6'd0, inner[h]}) * 23'sd19
                       - signed'({4'd0, middle[h], 2'd0})
                       + signed'({6'd0, outer[h]});
    assign rounded[h]  = (weighted[h] + 23'sd16) >>> 5;
  end

  // The rounded sums are registered at the edge after each window shift,
  // and saturated behind that register. The odd pixel of a pair is loaded
  // two edges after the shift at the earliest, behind the even one, so the
  // weighting gets a whole cycle of its own.
  logic        shifted;
  logic [35:0] filtered;
  logic [15:0] odd_prior [2];

  gated_reg #(.W(1)) u_shifted (
    .clk         (clk),
    .rst         (rst),
    .enable      (1'b1),
    .test_enable (test_enable),
    .d           (shift),
    .q           (shifted)
  );

  gated_reg #(.W(36), .RESET(1'b0)) u_filtered (
    .clk         (clk),
    .rst         (rst),
    .enable      (shifted),
    .test_enable (test_enable),
    .d           ({rounded[1][17:0], rounded[0][17:0]}),
    .q           (filtered)
  );

  for (genvar h = 0; h < 2; h++) begin : g_saturate
    always_comb begin
      if (filtered[18*h + 17])
        odd_prior[h] = 16'd0;
      else if (filtered[18*h + 16])
        odd_prior[h] = 16'hffff;
      else
        odd_prior[h] = filtered[18*h +: 16];
    end
  end

  // ---- load register ---------------------------------------------------------
  gated_reg #(.W(32), .RESET(1'b0)) u_load_prior (
    .clk         (clk),
    .rst         (rst),
    .enable      (consume),
    .test_enable (test_enable),
    .d           (consume_odd ? {odd_prior[1], odd_prior[0]} : window[2]),
    .q           (load_prior)
  );

endmodule
