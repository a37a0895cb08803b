// ===========================================================================
// generate_cases.sv      search for the nearer-return cases
// ===========================================================================

module generate_cases;

  import mpic_model_pkg::*;

  localparam string CASE_FILE    = "tests/cases/nearer_return/cases.hex";
  localparam int    ROW          = 16;
  localparam int    ATTEMPTS     = 60000;
  localparam int    PRIOR_TRIES  = 20;
  localparam int    RANDOM_SEED  = 11;
  localparam real   TWO_PI       = 6.283185307179586;

  typedef enum int {
    CROSSED, DIRECT_ZERO, INDIRECT_ZERO, BOTH_ZERO, EQUAL, ONE_APART, SEED_ORDER,
    EXTREME_SWAPPED, EXTREME_RANGES, EXTREME_AMPLITUDES
  } target_t;

  // Scene calibration of the testbench's directed run
  calib_t cal;

  logic [159:0] words [$];

  // ---- pixel of two returns -------------------------------------------------
  function automatic logic [11:0] clip12(real value);
    int code;
    code = int'(value);
    if (code > 2047)
      code = 2047;
    if (code < -2048)
      code = -2048;
    return 12'(code);
  endfunction

  function automatic logic [95:0] responses(int r1, int a1, int r2, int a2, int noise);
    logic [95:0] samples;
    int          truth [4];
    truth = '{r1, a1, r2, a2};
    for (int f = 0; f < 4; f++) begin
      real i_value;
      real q_value;
      i_value = real'($urandom_range(0, 2 * noise)) - real'(noise);
      q_value = real'($urandom_range(0, 2 * noise)) - real'(noise);
      for (int r = 0; r < 2; r++) begin
        real turns;
        turns = real'(truth[2 * r]) * real'(cal.gain[f]) / 268435456.0
              + real'(cal.offset[f]) / 65536.0;
        i_value += real'(truth[2 * r + 1]) * $cos(TWO_PI * turns) / 16.0;
        q_value += real'(truth[2 * r + 1]) * $sin(TWO_PI * turns) / 16.0;
      end
      samples[24 * f +: 24] = {clip12(q_value), clip12(i_value)};
    end
    return samples;
  endfunction

  function automatic int near(int value, int spread);
    int result;
    result = value + $urandom_range(0, 2 * spread) - spread;
    return (result < 0) ? 0 : (result > 65535) ? 65535 : result;
  endfunction

  function automatic logic [11:0] extreme12();
    case ($urandom_range(0, 3))
      0: return 12'h800;
      1: return 12'h7ff;
      default: return 12'($urandom);
    endcase
  endfunction

  // ---- prior of a row -------------------------------------------------------
  function automatic logic [31:0] row_prior(target_t target);
    int r2;
    int a2;
    case (target)
      CROSSED:         begin r2 = $urandom_range(6000, 20000);  a2 = $urandom_range(2000, 8000);  end
      DIRECT_ZERO:     begin r2 = $urandom_range(30000, 50000); a2 = $urandom_range(6000, 20000); end
      INDIRECT_ZERO:   begin r2 = $urandom_range(5000, 15000);  a2 = 0;                           end
      BOTH_ZERO:       begin r2 = $urandom_range(5000, 20000);  a2 = 0;                           end
      EQUAL:           begin r2 = $urandom_range(10000, 50000); a2 = $urandom_range(4000, 12000); end
      ONE_APART:       begin r2 = $urandom_range(10000, 50000); a2 = $urandom_range(4000, 12000); end
      SEED_ORDER:      begin r2 = $urandom_range(20000, 40000); a2 = $urandom_range(2000, 7000);  end
      EXTREME_SWAPPED: begin r2 = 0;                            a2 = 65535;                       end
      EXTREME_RANGES:  begin r2 = 65535;                        a2 = $urandom_range(1, 65535);    end
      default:         begin r2 = 65535;                        a2 = 0;                           end
    endcase
    return {16'(a2), 16'(r2)};
  endfunction

  // ---- pixel beat of one attempt --------------------------------------------
  function automatic logic [127:0] attempt(target_t target, logic [31:0] prior);
    logic [127:0] beat;
    int           r2;
    int           a2;
    int           r1;
    int           a1;
    r2 = int'(prior[15:0]);
    a2 = int'(prior[31:16]);
    case (target)
      CROSSED: begin
        r1 = $urandom_range(r2 + 8000, 60000);
        a1 = $urandom_range(8000, 24000);
        beat[95:0]   = responses(r1, a1, near(r2, 500), near(a2, 500), 3);
        beat[127:96] = {16'(near(a1, 1000)), 16'(near(r1, 300))};
      end
      DIRECT_ZERO: begin
        beat[95:0]   = responses(0, 0, near(r2, 500), near(a2, 500), 3);
        beat[127:96] = {16'($urandom_range(0, 400)), 16'($urandom_range(2000, 20000))};
      end
      INDIRECT_ZERO: begin
        r1 = $urandom_range(30000, 55000);
        a1 = $urandom_range(8000, 24000);
        beat[95:0]   = responses(r1, a1, 0, 0, 3);
        beat[127:96] = {16'(near(a1, 1000)), 16'(near(r1, 300))};
      end
      BOTH_ZERO: begin
        beat[95:0]   = responses(0, 0, 0, 0, 1);
        beat[127:96] = {16'($urandom_range(0, 200)), 16'($urandom_range(30000, 60000))};
      end
      EQUAL, ONE_APART: begin
        a1 = near(a2, 2000);
        beat[95:0]   = responses(r2, a1 + a2, 0, 0, 3);
        beat[127:96] = {16'(a1), 16'(r2 + int'(target == ONE_APART))};
      end
      SEED_ORDER: begin
        r1 = $urandom_range(4000, 18000);
        a1 = $urandom_range(8000, 24000);
        beat[95:0]   = responses(r1, a1, near(r2, 500), near(a2, 500), 3);
        beat[127:96] = {16'(near(a1, 1000)), 16'(near(r1, 300))};
      end
      default: begin
        for (int f = 0; f < 4; f++)
          beat[24 * f +: 24] = {extreme12(), extreme12()};
        case (target)
          EXTREME_SWAPPED: beat[127:96] = 32'h0000_ffff;
          EXTREME_RANGES:  beat[127:96] = {16'($urandom_range(1, 65535)), 16'h0000};
          default:         beat[127:96] = 32'hffff_0000;
        endcase
      end
    endcase
    return beat;
  endfunction

  // ---- target test ----------------------------------------------------------
  function automatic bit hit(target_t target, logic [63:0] unordered);
    logic [15:0] r1;
    logic [15:0] a1;
    logic [15:0] r2;
    logic [15:0] a2;
    {a2, r2, a1, r1} = unordered;
    case (target)
      CROSSED:         return a1 != 0 && a2 != 0 && r2 < r1;
      DIRECT_ZERO:     return a1 == 0 && a2 != 0 && r2 > r1;
      INDIRECT_ZERO:   return a1 != 0 && a2 == 0 && r2 < r1;
      BOTH_ZERO:       return a1 == 0 && a2 == 0 && r2 < r1;
      EQUAL:           return a1 != 0 && a2 != 0 && r2 == r1;
      ONE_APART:       return a1 != 0 && a2 != 0 && int'(r2) + 1 == int'(r1);
      SEED_ORDER:      return a1 != 0 && a2 != 0 && r2 > r1;
      EXTREME_SWAPPED: return unordered == 64'hffff_0000_0000_ffff;
      EXTREME_RANGES:  return a1 != 0 && a2 != 0 && r1 == 16'h0000 && r2 == 16'hffff;
      default:         return a1 == 16'hffff && a2 == 0;
    endcase
  endfunction

  function automatic string row_label(target_t target);
    case (target)
      CROSSED:         return "crossed ranges, swapped";
      DIRECT_ZERO:     return "a1 zero with r2 above r1, swapped";
      INDIRECT_ZERO:   return "a2 zero with r2 below r1, kept";
      BOTH_ZERO:       return "both amplitudes zero with r2 below r1, kept";
      EQUAL:           return "equal ranges, kept";
      ONE_APART:       return "r2 one below r1, swapped";
      SEED_ORDER:      return "ranges in seed order, kept";
      EXTREME_SWAPPED: return "r1 and a2 at 65535, r2 and a1 at 0, swapped";
      EXTREME_RANGES:  return "r1 at 0 and r2 at 65535, kept";
      default:         return "a1 at 65535 and a2 at 0, kept";
    endcase
  endfunction

  // ---- one row --------------------------------------------------------------
  task automatic search_row(target_t target);
    for (int p = 0; p < PRIOR_TRIES; p++) begin
      logic [31:0]  prior;
      logic [159:0] found [$];
      int           tries;
      prior = row_prior(target);
      tries = 0;
      while (found.size() < ROW && tries < ATTEMPTS) begin
        logic [159:0] word;
        word = {prior, attempt(target, prior)};
        if (hit(target, fit_unordered(word, cal)))
          found.push_back(word);
        tries++;
      end
      if (found.size() == ROW) begin
        $display("%s: %0d attempts", target.name(), tries);
        words = {words, found};
        return;
      end
    end
    $fatal(1, "no row of %0d cases found for %s", ROW, target.name());
  endtask

  // ---- case file ------------------------------------------------------------
  initial begin
    int     file;
    int     row;
    void'($urandom(RANDOM_SEED));
    cal.gain   = {16'd31000, 16'd23000, 16'd15000, 16'd9000};
    cal.offset = {16'd60000, 16'd40000, 16'd20000, 16'd1000};
    cal.lambda = 16'd3000;

    for (target_t target = target.first(); ; target = target.next()) begin
      search_row(target);
      if (target == target.last())
        break;
    end

    file = $fopen(CASE_FILE, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", CASE_FILE);
    $fdisplay(file, "// ===========================================================================");
    $fdisplay(file, "// cases.hex              cases of the nearer-return run");
    $fdisplay(file, "// ===========================================================================");
    $fdisplay(file, "// Generated by make nearer-return-cases from generate_cases.sv, do not edit.");
    $fdisplay(file, "// The first word is the number of load words. Each load word is");
    $fdisplay(file, "// {prior amplitude, prior range, pixel beat}, and each row of %0d shares", ROW);
    $fdisplay(file, "// one prior. The fits assume the testbench's scene calibration.");
    $fdisplay(file, "%h", 160'(words.size()));
    row = 0;
    for (target_t target = target.first(); ; target = target.next()) begin
      $fdisplay(file, "// %s", row_label(target));
      for (int k = 0; k < ROW; k++)
        $fdisplay(file, "%h", words[ROW * row + k]);
      row++;
      if (target == target.last())
        break;
    end
    $fclose(file);
    $display("%0d load words written to %s", words.size(), CASE_FILE);
    $finish;
  end

endmodule
