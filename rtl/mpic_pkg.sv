// ===========================================================================
// mpic_pkg.sv            MPIC shared sizes and micro-op fields
// ===========================================================================

package mpic_pkg;

  // ---- sizing ---------------------------------------------------------------
  localparam int LANES      = 5;
  localparam int TILES      = 16;
  localparam int PIX_W      = 128;
  localparam int PRIOR_W    = 32;
  localparam int LOAD_W     = 160;
  localparam int RES_W      = 64;
  localparam int TILE_CHAINS = 4;
  localparam int SCAN_CHAINS = 68;

  // ---- batch timing ---------------------------------------------------------
  localparam int MAC_CYCLES  = (112 + LANES - 1) / LANES;
  localparam int ITER_CYCLES = 29 + MAC_CYCLES;
  localparam int BATCH_CYCLES = 4 * ITER_CYCLES;

  // ---- micro-op -------------------------------------------------------------
  typedef struct packed {
    logic       copy;
    logic       result;
    logic       phasor;
    logic [1:0] freq;
    logic       indirect;
    logic       mac;
    logic [4:0] mac_step;
    logic [4:0] solve_step;
  } micro_op_t;

  localparam int        BC_OP_W  = $bits(micro_op_t);
  localparam micro_op_t OP_NONE  = '0;
  localparam int        BC_DELAY = 2;

  // ---- program layout -------------------------------------------------------
  // Offsets count in steps from the first phasor step of an iteration
  localparam int PHASOR_STEPS = 8;
  localparam int MAC_FIRST    = 6;
  localparam int SOLVE_STEPS  = 18;
  localparam int SOLVE_FIRST  = MAC_FIRST + MAC_CYCLES + 1;
  // The solve acts one step after its op and the update takes two more
  localparam int ITER_PITCH   = SOLVE_FIRST + SOLVE_STEPS + 3;
  localparam int RESULT_STEP  = BATCH_CYCLES - 1;

  // ---- MAC schedule ---------------------------------------------------------
  localparam int SUMS     = 14;
  localparam int PRODUCTS = 8 * SUMS;
  localparam int SUM_W    = 35;
  localparam int ACC_W    = 40;
  localparam int SLOTS    = 2;

  function automatic int lane_start(int lane);
    return lane * MAC_CYCLES;
  endfunction

  function automatic int lane_end(int lane);
    return (lane_start(lane) + MAC_CYCLES < PRODUCTS) ? lane_start(lane) + MAC_CYCLES : PRODUCTS;
  endfunction

  function automatic int lane_head(int lane);
    return lane_end(lane) % 8;
  endfunction

  function automatic int lane_tail(int lane);
    return (8 - lane_start(lane) % 8) % 8;
  endfunction

  function automatic int lane_full(int lane);
    return (lane_end(lane) - lane_start(lane) - lane_head(lane) - lane_tail(lane)) / 8;
  endfunction

  // A lane runs its head segment first, then its full sums, then its tail,
  // so that row j is first needed at MAC step j
  function automatic int lane_product(int lane, int step);
    int head;
    int full;
    head = lane_head(lane);
    full = lane_full(lane);
    if (step < head)
      return lane_end(lane) - head + step;
    if (step < head + 8 * full)
      return 8 * ((lane_start(lane) + 7) / 8) + step - head;
    if (step < lane_end(lane) - lane_start(lane))
      return lane_start(lane) + step - head - 8 * full;
    return -1;
  endfunction

  function automatic int sum_column_a(int sum);
    case (sum)
      0, 1, 2, 3, 10: return 0;
      4, 5, 6, 11:    return 1;
      7, 8, 12:       return 2;
      default:        return 3;
    endcase
  endfunction

  function automatic int sum_column_b(int sum);
    case (sum)
      0:               return 0;
      1, 4:            return 1;
      2, 5, 7:         return 2;
      3, 6, 8, 9:      return 3;
      default:         return 4;
    endcase
  endfunction

  // Sum s ends in the lane that holds product 8s+7, in its accumulator when
  // it is that lane's last segment and otherwise in one of its slots
  function automatic int sum_lane(int sum);
    return (8 * sum + 7) / MAC_CYCLES;
  endfunction

  function automatic int sum_slot(int sum);
    int lane;
    int first_full;
    lane = sum_lane(sum);
    first_full = (lane_start(lane) + 7) / 8;
    if (lane_tail(lane) != 0 && sum == lane_start(lane) / 8)
      return -1;
    if (lane_tail(lane) == 0 && sum == first_full + lane_full(lane) - 1)
      return -1;
    return sum - first_full;
  endfunction

endpackage
