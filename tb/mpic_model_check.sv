// ===========================================================================
// mpic_model_check.sv    stand-alone check of the reference model
// ===========================================================================

module mpic_model_check;

  import mpic_model_pkg::*;

  localparam int    PIXELS = 200;
  localparam real   TWO_PI = 6.283185307179586;

  calib_t cal;

  function automatic logic [23:0] response(real i_value, real q_value);
    int i_code;
    int q_code;
    i_code = int'(i_value);
    q_code = int'(q_value);
    i_code = (i_code > 2047) ? 2047 : (i_code < -2048) ? -2048 : i_code;
    q_code = (q_code > 2047) ? 2047 : (q_code < -2048) ? -2048 : q_code;
    return {12'(q_code), 12'(i_code)};
  endfunction

  // Pixel of two noiseless returns, quantised to the demodulator LSB
  function automatic logic [127:0] synth_pixel(int truth [4]);
    logic [127:0] beat;
    beat = '0;
    for (int f = 0; f < 4; f++) begin
      real i_value;
      real q_value;
      i_value = 0.0;
      q_value = 0.0;
      for (int r = 0; r < 2; r++) begin
        real turns;
        turns = real'(truth[2 * r]) * real'(cal.gain[f]) / 268435456.0
              + real'(cal.offset[f]) / 65536.0;
        i_value += real'(truth[2 * r + 1]) * $cos(TWO_PI * turns) / 16.0;
        q_value += real'(truth[2 * r + 1]) * $sin(TWO_PI * turns) / 16.0;
      end
      beat[24 * f +: 24] = response(i_value, q_value);
    end
    return beat;
  endfunction

  initial begin
    int   errors;
    int   seed;
    real  seed_error [4];
    real  fit_error [4];

    errors = known_answer_errors();
    $display("known answers: %0d errors", errors);

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    cal.gain   = {16'd31000, 16'd23000, 16'd15000, 16'd9000};
    cal.offset = {16'd60000, 16'd40000, 16'd20000, 16'd1000};

    // convergence from perturbed seeds
    for (int damping = 0; damping <= 3000; damping += 3000) begin
      cal.lambda = 16'(damping);
      seed_error = '{0.0, 0.0, 0.0, 0.0};
      fit_error  = '{0.0, 0.0, 0.0, 0.0};
      for (int p = 0; p < PIXELS; p++) begin
        int           truth [4];
        int           start [4];
        logic [159:0] load_word;
        logic [63:0]  result;
        truth[0] = $urandom_range(5000, 20000);
        truth[1] = $urandom_range(8000, 24000);
        truth[2] = truth[0] + $urandom_range(8000, 25000);
        truth[3] = $urandom_range(2000, 8000);
        start[0] = truth[0] + $urandom_range(0, 800) - 400;
        start[1] = truth[1] + $urandom_range(0, 3000) - 1500;
        start[2] = truth[2] + $urandom_range(0, 1600) - 800;
        start[3] = truth[3] + $urandom_range(0, 1600) - 800;
        load_word = {16'(start[3]), 16'(start[2]), 16'(start[1]), 16'(start[0]), synth_pixel(truth)[95:0]};
        result = fit_pixel(load_word, cal);
        for (int k = 0; k < 4; k++) begin
          seed_error[k] += real'((start[k] > truth[k]) ? start[k] - truth[k] : truth[k] - start[k]) / PIXELS;
          fit_error[k]  += real'((int'(result[16 * k +: 16]) > truth[k]) ? int'(result[16 * k +: 16]) - truth[k]
                                                                         : truth[k] - int'(result[16 * k +: 16])) / PIXELS;
        end
      end
      $display("lambda %5d  mean seed error r1 %6.1f a1 %6.1f r2 %6.1f a2 %6.1f",
               damping, seed_error[0], seed_error[1], seed_error[2], seed_error[3]);
      $display("lambda %5d  mean fit error  r1 %6.1f a1 %6.1f r2 %6.1f a2 %6.1f",
               damping, fit_error[0], fit_error[1], fit_error[2], fit_error[3]);
    end

    if (errors != 0)
      $error("model known answers failed");
    $finish;
  end

endmodule
