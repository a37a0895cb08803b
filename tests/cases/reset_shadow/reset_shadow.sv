// ===========================================================================
// reset_shadow.sv        tile without its reset beside the real one
// ===========================================================================

`timescale 1ns / 1ps

module reset_shadow
  import mpic_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stall,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [3:0]         scan_in,
  input  logic               load_en,
  input  logic [159:0]       load_data,
  input  logic [BC_OP_W-1:0] bc_op,
  input  logic [15:0]        bc_gain,
  input  logic [15:0]        bc_offset,
  input  logic [15:0]        bc_damp,
  input  logic [63:0]        res_data
);

  // ---- shadow tile ------------------------------------------------------------
  logic [3:0]  shadow_scan_out;
  logic [63:0] shadow_res_data;

  mpic_tile shadow (
    .clk,
    .rst_n     (1'b1),
    .stall,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out  (shadow_scan_out),
    .load_en,
    .load_data,
    .bc_op,
    .bc_gain,
    .bc_offset,
    .bc_damp,
    .res_data  (shadow_res_data)
  );

  // ---- registers with a reset value ---------------------------------------------
  // Every gated_reg of the tile without RESET(1'b0). The result register
  // is the last entry, because it is reported on its own.
  localparam int SHARED = 8;
  localparam int RESULT = SHARED + 2 * LANES;
  localparam int REGS   = RESULT + 1;

  logic [63:0] real_value   [REGS];
  logic [63:0] shadow_value [REGS];
  int          reg_bits     [REGS];
  string       reg_name     [REGS];

`define RESET_SHADOW_PAIR(index, path) \
  assign real_value[index]   = 64'(path); \
  assign shadow_value[index] = 64'(shadow.path); \
  initial reg_bits[index] = $bits(path); \
  initial reg_name[index] = `"path`";

  `RESET_SHADOW_PAIR(0, u_decode.u_op.q)
  `RESET_SHADOW_PAIR(1, u_phasor.u_tag_theta.q)
  `RESET_SHADOW_PAIR(2, u_phasor.u_tag_table.q)
  `RESET_SHADOW_PAIR(3, u_phasor.u_tag_wave.q)
  `RESET_SHADOW_PAIR(4, u_resid.u_prod_tag.q)
  `RESET_SHADOW_PAIR(5, u_solve.u_step.q)
  `RESET_SHADOW_PAIR(6, u_solve.u_update_valid.q)
  `RESET_SHADOW_PAIR(7, u_update.u_step_valid.q)
  `RESET_SHADOW_PAIR(RESULT, u_update.u_result.q)

  for (genvar l = 0; l < LANES; l++) begin : g_lane_pair
    localparam int OPERAND = SHARED + 2 * l;
    localparam int PRODUCT = SHARED + 2 * l + 1;

    assign real_value[OPERAND]   = 64'(g_lane[l].u_lane.u_operand_ctrl.q);
    assign shadow_value[OPERAND] = 64'(shadow.g_lane[l].u_lane.u_operand_ctrl.q);
    assign real_value[PRODUCT]   = 64'(g_lane[l].u_lane.u_product_ctrl.q);
    assign shadow_value[PRODUCT] = 64'(shadow.g_lane[l].u_lane.u_product_ctrl.q);

    initial begin
      reg_bits[OPERAND] = $bits(g_lane[l].u_lane.u_operand_ctrl.q);
      reg_bits[PRODUCT] = $bits(g_lane[l].u_lane.u_product_ctrl.q);
      reg_name[OPERAND] = $sformatf("g_lane[%0d].u_lane.u_operand_ctrl.q", l);
      reg_name[PRODUCT] = $sformatf("g_lane[%0d].u_lane.u_product_ctrl.q", l);
    end
  end

`undef RESET_SHADOW_PAIR

  // ---- injected fault --------------------------------------------------------------
  // +shadow_fault=TILE holds the shadow's solve step of that tile at 31
  // while the tile's own reset is high, so each of its resets must mismatch
  int fault_tile;

  initial begin
    if (!$value$plusargs("shadow_fault=%d", fault_tile))
      fault_tile = -1;
    if (fault_tile == TILE) begin
      forever begin
        wait (u_decode.rst === 1'b1);
        force shadow.u_solve.u_step.g_group[0].bank = 5'd31;
        wait (u_decode.rst === 1'b0);
        release shadow.u_solve.u_step.g_group[0].bank;
      end
    end
  end

  // ---- edge bookkeeping ---------------------------------------------------------
  // The resets are taken as the rising edge sees them, and the registers
  // as that edge loads them, at the falling edge that follows.
  logic port_reset_seen;
  logic tile_reset_seen;
  logic collector_read;
  logic stall_seen;
  logic [BC_OP_W-1:0] bc_op_seen;
  real  edge_time;

  always @(posedge clk) begin
    edge_time       = $realtime;
    stall_seen      = stall;
    bc_op_seen      = bc_op;
    port_reset_seen = (rst_n !== 1'b1);
    tile_reset_seen = (u_decode.rst !== 1'b0);
    collector_read  = (u_collector.select[TILE] === 1'b1) && (stall === 1'b0);
  end

  // ---- per-reset figures ----------------------------------------------------------
  longint edges;
  longint comparisons;
  longint bit_comparisons;
  longint read_comparisons;
  longint read_mismatches;

  int  resets;
  bit  in_window;
  real window_start;
  int  window_edge;
  int  low_edges;
  int  match_from;
  int  result_from;
  int  tile_reset_edge;
  int  last_bad [REGS];

  int  after_edges;
  int  after_bad;
  int  after_first_bad;
  int  after_result_bad;
  int  after_result_last;

  function automatic void close_window();
    string late;
    late = "";
    for (int r = 0; r < REGS; r++)
      if (last_bad[r] > 0)
        late = {late, $sformatf(" %s=%0d", reg_name[r], last_bad[r])};
    $display("SHADOW tile %0d reset %0d edge1_ns %0.3f port_low_edges %0d tile_reset_edge %0d window_edges %0d match_from %0d result_match_from %0d",
             TILE, resets, window_start, low_edges, tile_reset_edge, window_edge, match_from, result_from);
    $display("SHADOW tile %0d reset %0d last_mismatch%s", TILE, resets, (late == "") ? " none" : late);
  endfunction

  function automatic void trace_edge(bit differs [REGS]);
    string names;
    names = "";
    for (int r = 0; r < REGS; r++)
      if (differs[r])
        names = {names, " ", reg_name[r]};
    $display("SHADOW_TRACE tile %0d reset %0d edge %0d port_reset %0b tile_reset %0b stall %0b bc_op %h op %h/%h differ%s",
             TILE, resets, window_edge, port_reset_seen, tile_reset_seen, stall_seen, bc_op_seen,
             real_value[0][BC_OP_W-1:0], shadow_value[0][BC_OP_W-1:0], (names == "") ? " none" : names);
  endfunction

  function automatic void close_after();
    $display("SHADOW tile %0d reset %0d after_edges %0d mismatching %0d first %0d result_mismatching %0d result_last %0d",
             TILE, resets, after_edges, after_bad, after_first_bad, after_result_bad, after_result_last);
  endfunction

  // ---- comparison ---------------------------------------------------------------
  int trace_tile;

  initial begin
    if (!$value$plusargs("shadow_trace=%d", trace_tile))
      trace_tile = -1;
  end

  always @(negedge clk) begin
    bit differs [REGS];
    bit bad;
    bad = 1'b0;
    for (int r = 0; r < REGS; r++) begin
      differs[r] = (real_value[r] !== shadow_value[r]);
      if (r != RESULT)
        bad |= differs[r];
      bit_comparisons += reg_bits[r];
    end
    edges++;
    comparisons += REGS;

    if (collector_read) begin
      read_comparisons++;
      if (res_data !== shadow_res_data)
        read_mismatches++;
    end

    // window: the port reset, or the internal reset that follows it
    if (port_reset_seen || (in_window && tile_reset_seen)) begin
      if (!in_window) begin
        if (resets > 0)
          close_after();
        resets++;
        in_window = 1'b1;
        window_start = edge_time;
        window_edge = 0;
        low_edges = 0;
        match_from = 0;
        result_from = 0;
        tile_reset_edge = 0;
        foreach (last_bad[r])
          last_bad[r] = 0;
      end
      window_edge++;
      if (port_reset_seen)
        low_edges++;
      if (tile_reset_seen && tile_reset_edge == 0)
        tile_reset_edge = window_edge;
      for (int r = 0; r < REGS; r++)
        if (differs[r])
          last_bad[r] = window_edge;
      if (bad)
        match_from = 0;
      else if (match_from == 0)
        match_from = window_edge;
      if (differs[RESULT])
        result_from = 0;
      else if (result_from == 0)
        result_from = window_edge;
      if (trace_tile == TILE)
        trace_edge(differs);
    end else begin
      if (in_window) begin
        close_window();
        in_window = 1'b0;
        after_edges = 0;
        after_bad = 0;
        after_first_bad = 0;
        after_result_bad = 0;
        after_result_last = 0;
      end
      if (resets > 0) begin
        after_edges++;
        if (bad) begin
          after_bad++;
          if (after_first_bad == 0)
            after_first_bad = after_edges;
        end
        if (differs[RESULT]) begin
          after_result_bad++;
          after_result_last = after_edges;
        end
      end
    end
  end

  final begin
    if (in_window)
      close_window();
    else if (resets > 0)
      close_after();
    $display("SHADOW tile %0d totals edges %0d registers %0d comparisons %0d bit_comparisons %0d collector_reads %0d read_mismatches %0d",
             TILE, edges, REGS, comparisons, bit_comparisons, read_comparisons, read_mismatches);
  end

endmodule
