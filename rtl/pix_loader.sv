// ===========================================================================
// pix_loader.sv          pixel queue, batch rules and tile load
// ===========================================================================

module pix_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         stall_q,
  input  logic         res_ready,

  input  logic         pix_valid,
  input  logic [127:0] pix_data,
  output logic         pix_ready_q,

  input  logic         prior_taken,
  input  logic         window_valid,
  output logic         consume,
  output logic         consume_odd,
  output logic         clamp,
  output logic         row_end,

  input  logic         cfg_ready,
  input  logic         cfg_take,
  input  logic [11:0]  pending_batches,
  input  logic [15:0]  pending_damp,
  input  logic [63:0]  pending_gain,
  input  logic [63:0]  pending_offset,
  output logic [15:0]  active_damp,
  output logic [63:0]  active_gain,
  output logic [63:0]  active_offset,

  input  logic [7:0]   steps_left,
  output logic         start_q,

  output logic [127:0] load_pixel,
  output logic [15:0]  load_en
);

  // ---- input register and skid ---------------------------------------------
  logic         accept;
  logic         in_valid;
  logic [127:0] in_data;
  logic [1:0]   skid_count;
  logic         skid_read;
  logic         skid_write;
  logic [127:0] skid_data [2];
  logic         from_skid;
  logic         head_valid;
  logic [127:0] head_data;
  logic         pop_skid;
  logic         in_direct;
  logic         in_to_skid;
  logic         in_valid_next;
  logic [1:0]   skid_count_next;
  logic [1:0]   occupancy_next;

  assign accept     = pix_valid & pix_ready_q;
  assign from_skid  = skid_count != 2'd0;
  assign head_valid = in_valid | from_skid;
  assign head_data  = from_skid ? skid_data[skid_read] : in_data;

  assign consume    = ~stall_q & head_valid & window_valid;
  assign pop_skid   = consume & from_skid;
  assign in_direct  = consume & ~from_skid;
  assign in_to_skid = in_valid & ~in_direct & ((skid_count != 2'd2) | pop_skid);

  assign in_valid_next   = accept | (in_valid & ~in_direct & ~in_to_skid);
  assign skid_count_next = skid_count + {1'b0, in_to_skid} - {1'b0, pop_skid};
  assign occupancy_next  = skid_count_next + {1'b0, in_valid_next};

  gated_reg #(.W(128), .RESET(1'b0)) u_in_data (
    .clk         (clk),
    .rst         (rst),
    .enable      (accept),
    .test_enable (test_enable),
    .d           (pix_data),
    .q           (in_data)
  );

  gated_reg #(.W(1)) u_in_valid (
    .clk         (clk),
    .rst         (rst),
    .enable      (1'b1),
    .test_enable (test_enable),
    .d           (in_valid_next),
    .q           (in_valid)
  );

  for (genvar i = 0; i < 2; i++) begin : g_skid
    gated_reg #(.W(128), .RESET(1'b0)) u_entry (
      .clk         (clk),
      .rst         (rst),
      .enable      (in_to_skid & (skid_write == 1'(i))),
      .test_enable (test_enable),
      .d           (in_data),
      .q           (skid_data[i])
    );
  end

  gated_reg #(.W(4)) u_skid_state (
    .clk         (clk),
    .rst         (rst),
    .enable      (in_to_skid | pop_skid),
    .test_enable (test_enable),
    .d           ({skid_count_next, skid_read ^ pop_skid, skid_write ^ in_to_skid}),
    .q           ({skid_count, skid_read, skid_write})
  );

  // ---- batch position at the port ------------------------------------------
  logic [3:0]  beat_count;
  logic [3:0]  beat_count_next;
  logic        first_accept;
  logic        last_accept;
  logic        waiting;
  logic        waiting_next;
  logic        start_taken;

  assign first_accept    = accept & (beat_count == 4'd0);
  assign last_accept     = accept & (beat_count == 4'd15);
  assign beat_count_next = beat_count + {3'd0, accept};
  assign start_taken     = start_q & ~stall_q;
  assign waiting_next    = (waiting & ~start_taken) | last_accept;

  gated_reg #(.W(5)) u_port_state (
    .clk         (clk),
    .rst         (rst),
    .enable      (accept | start_taken),
    .test_enable (test_enable),
    .d           ({beat_count_next, waiting_next}),
    .q           ({beat_count, waiting})
  );

  // ---- prior credit ----------------------------------------------------------
  // Credit counts prior samples taken at the port and not yet reserved by a
  // batch. A first beat reserves every sample its batch still needs. Both
  // updates act one edge after the port transfer, to keep the port inputs
  // out of the adder.
  logic [11:0] batch_in_row;
  logic        row_first;
  logic        pending_last;
  logic        active_last;
  logic [11:0] active_batches;
  logic [4:0]  need;
  logic [4:0]  reserve_need;
  logic        reserve;
  logic [4:0]  credit;
  logic [4:0]  credit_next;

  assign row_first    = batch_in_row == 12'd0;
  assign pending_last = ({1'b0, batch_in_row} + 13'd1) >= {1'b0, pending_batches};
  assign active_last  = ({1'b0, batch_in_row} + 13'd1) >= {1'b0, active_batches};

  // Samples a batch needs beyond those of the batch before it in its row
  function automatic logic [4:0] batch_need(logic first, logic last);
    if (first && !last)
      return 5'd11;
    if (!first && last)
      return 5'd5;
    return 5'd8;
  endfunction

  assign need         = batch_need(row_first, pending_last);
  assign reserve_need = batch_need(row_first, active_last);

  assign credit_next = credit + {4'd0, prior_taken} - (reserve ? reserve_need : 5'd0);

  gated_reg #(.W(1)) u_reserve (
    .clk         (clk),
    .rst         (rst),
    .enable      (1'b1),
    .test_enable (test_enable),
    .d           (first_accept),
    .q           (reserve)
  );

  gated_reg #(.W(5)) u_credit (
    .clk         (clk),
    .rst         (rst),
    .enable      (prior_taken | reserve),
    .test_enable (test_enable),
    .d           (credit_next),
    .q           (credit)
  );

  // ---- pixel ready -----------------------------------------------------------
  // The sixteenth beat may transfer only if the sequencer is idle D = 2
  // advancing edges later. res_ready tells whether the edge of the transfer
  // itself will advance, which keeps back-to-back batches exactly B apart.
  logic [1:0] start_slack;
  logic       tiles_free;
  logic       ready_first;
  logic       ready_last;
  logic       ready_other;
  logic       pix_ready_next;

  assign start_slack = 2'd1 + {1'b0, ~stall_q} + {1'b0, res_ready};
  assign tiles_free  = steps_left <= {6'd0, start_slack};

  assign ready_first = ~cfg_take & ~waiting & ~last_accept & (credit >= need);
  assign ready_last  = (occupancy_next == 2'd0) & tiles_free;
  assign ready_other = occupancy_next != 2'd3;

  always_comb begin
    if (!cfg_ready)
      pix_ready_next = 1'b0;
    else if (beat_count_next == 4'd0)
      pix_ready_next = ready_first;
    else if (beat_count_next == 4'd15)
      pix_ready_next = ready_last;
    else
      pix_ready_next = ready_other;
  end

  gated_reg #(.W(1)) u_pix_ready (
    .clk         (clk),
    .rst         (rst),
    .enable      (1'b1),
    .test_enable (test_enable),
    .d           (pix_ready_next),
    .q           (pix_ready_q)
  );

  // ---- active configuration --------------------------------------------------
  gated_reg #(.W(156), .RESET(1'b0)) u_active (
    .clk         (clk),
    .rst         (rst),
    .enable      (first_accept),
    .test_enable (test_enable),
    .d           ({pending_offset, pending_gain, pending_damp, pending_batches}),
    .q           ({active_offset, active_gain, active_damp, active_batches})
  );

  // ---- load position ---------------------------------------------------------
  logic [3:0] pixel_index;
  logic       row_last;
  logic       batch_loaded;

  // row_last lags active_last by one edge, which is harmless because a
  // batch first uses it at its ninth pixel
  gated_reg #(.W(1)) u_row_last (
    .clk         (clk),
    .rst         (rst),
    .enable      (1'b1),
    .test_enable (test_enable),
    .d           (active_last),
    .q           (row_last)
  );

  assign consume_odd  = pixel_index[0];
  assign clamp        = row_last & pixel_index[3];
  assign row_end      = row_last & (pixel_index == 4'd15);
  assign batch_loaded = consume & (pixel_index == 4'd15);

  gated_reg #(.W(4)) u_pixel_index (
    .clk         (clk),
    .rst         (rst),
    .enable      (consume),
    .test_enable (test_enable),
    .d           (pixel_index + 4'd1),
    .q           (pixel_index)
  );

  gated_reg #(.W(12)) u_batch_in_row (
    .clk         (clk),
    .rst         (rst),
    .enable      (batch_loaded),
    .test_enable (test_enable),
    .d           (row_last ? 12'd0 : batch_in_row + 12'd1),
    .q           (batch_in_row)
  );

  gated_reg #(.W(1)) u_start (
    .clk         (clk),
    .rst         (rst),
    .enable      (~stall_q),
    .test_enable (test_enable),
    .d           (batch_loaded),
    .q           (start_q)
  );

  // ---- load register ---------------------------------------------------------
  gated_reg #(.W(128), .RESET(1'b0)) u_load_pixel (
    .clk         (clk),
    .rst         (rst),
    .enable      (consume),
    .test_enable (test_enable),
    .d           (head_data),
    .q           (load_pixel)
  );

  gated_reg #(.W(16)) u_load_en (
    .clk         (clk),
    .rst         (rst),
    .enable      (~stall_q),
    .test_enable (test_enable),
    .d           (consume ? 16'd1 << pixel_index : 16'd0),
    .q           (load_en)
  );

endmodule
