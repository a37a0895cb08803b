// ===========================================================================
// mpic_model_pkg.sv      bit-exact reference model of MPIC
// ===========================================================================

package mpic_model_pkg;

  // ---- types ----------------------------------------------------------------
  typedef struct packed {
    logic [3:0][15:0] gain;
    logic [3:0][15:0] offset;
    logic [15:0]      lambda;
  } calib_t;

  typedef struct {
    longint r1;
    longint a1;
    longint r2;
    longint a2;
  } params_t;

  typedef struct {
    longint iq_i [4];
    longint iq_q [4];
  } pixel_t;

  // ---- rounding and saturation ----------------------------------------------
  function automatic longint rnd(longint x, int n);
    if (n <= 0)
      return x;
    return (x + (longint'(1) << (n - 1)) - longint'(x < 0)) >>> n;
  endfunction

  function automatic longint ssat(longint x, int w);
    longint hi;
    longint lo;
    hi = (longint'(1) << (w - 1)) - 1;
    lo = -(longint'(1) << (w - 1));
    if (x > hi)
      return hi;
    if (x < lo)
      return lo;
    return x;
  endfunction

  function automatic longint usat(longint x, int w);
    longint hi;
    hi = (longint'(1) << w) - 1;
    if (x > hi)
      return hi;
    if (x < 0)
      return 0;
    return x;
  endfunction

  function automatic int bit_length(longint x);
    int n;
    n = 0;
    while (x > 0) begin
      n++;
      x = x >> 1;
    end
    return n;
  endfunction

  // ---- quarter-wave sine table ----------------------------------------------
  localparam int SINE_TABLE [65] = '{
        0,   402,   804,  1205,  1606,  2006,  2404,  2801,
     3196,  3590,  3981,  4370,  4756,  5139,  5520,  5897,
     6270,  6639,  7005,  7366,  7723,  8076,  8423,  8765,
     9102,  9434,  9760, 10080, 10394, 10702, 11003, 11297,
    11585, 11866, 12140, 12406, 12665, 12916, 13160, 13395,
    13623, 13842, 14053, 14256, 14449, 14635, 14811, 14978,
    15137, 15286, 15426, 15557, 15679, 15791, 15893, 15986,
    16069, 16143, 16207, 16261, 16305, 16340, 16364, 16379,
    16384
  };

  function automatic longint sine_quarter(longint u);
    longint i;
    longint fraction;
    i = u >> 8;
    fraction = u & 255;
    if (i == 64)
      return SINE_TABLE[64];
    return SINE_TABLE[i] + rnd((SINE_TABLE[i + 1] - SINE_TABLE[i]) * fraction, 8);
  endfunction

  // ---- reciprocal -----------------------------------------------------------
  function automatic longint recip_table(longint idx);
    return ((longint'(1) << 26) + 513 + 2 * idx) / (2 * (513 + 2 * idx));
  endfunction

  function automatic void rcp(input longint d, output longint rho, output int k);
    longint m;
    k = bit_length(d);
    m = d << (18 - k);
    rho = recip_table((m >> 9) & 255);
  endfunction

  // ---- phasor ---------------------------------------------------------------
  function automatic longint phase(longint range_value, longint gain, longint offset);
    return (rnd(range_value * gain, 12) + offset) & 16'hffff;
  endfunction

  function automatic void phasor(input longint theta, output longint sine, output longint cosine);
    longint q;
    longint u;
    longint up;
    longint down;
    q = (theta >> 14) & 3;
    u = theta & 16'h3fff;
    up = sine_quarter(u);
    down = sine_quarter(16384 - u);
    case (q)
      0: begin sine =  up;   cosine =  down; end
      1: begin sine =  down; cosine = -up;   end
      2: begin sine = -up;   cosine = -down; end
      default: begin sine = -down; cosine =  up; end
    endcase
  endfunction

  // ---- pixel fields ---------------------------------------------------------
  function automatic pixel_t unpack_pixel(logic [127:0] beat);
    pixel_t p;
    for (int f = 0; f < 4; f++) begin
      p.iq_i[f] = longint'($signed(beat[24 * f +: 12]));
      p.iq_q[f] = longint'($signed(beat[24 * f + 12 +: 12]));
    end
    return p;
  endfunction

  // ---- one iteration --------------------------------------------------------
  function automatic params_t iterate(pixel_t pix, params_t prm, calib_t cal);
    longint jac [8][5];
    longint amp [2];
    longint rng [2];
    longint normal [4][4];
    longint grad [4];
    longint shift [4];
    longint m [4][4];
    longint z [4];
    longint rho [4];
    int     k [4];
    longint lower [4][4];
    longint w [4];
    longint y [4];
    longint step [4];
    params_t next;

    rng[0] = prm.r1;
    amp[0] = prm.a1;
    rng[1] = prm.r2;
    amp[1] = prm.a2;

    // residual and jacobian rows
    for (int f = 0; f < 4; f++) begin
      longint gain;
      longint sine [2];
      longint cosine [2];
      longint model_i;
      longint model_q;
      gain = longint'(cal.gain[f]);
      for (int r = 0; r < 2; r++)
        phasor(phase(rng[r], gain, longint'(cal.offset[f])), sine[r], cosine[r]);

      model_i = amp[0] * cosine[0] + amp[1] * cosine[1];
      model_q = amp[0] * sine[0] + amp[1] * sine[1];
      jac[2 * f][4]     = ssat(rnd(pix.iq_i[f] * (longint'(1) << 18) - model_i, 14), 16);
      jac[2 * f + 1][4] = ssat(rnd(pix.iq_q[f] * (longint'(1) << 18) - model_q, 14), 16);

      for (int r = 0; r < 2; r++) begin
        longint hc;
        longint hs;
        hc = rnd(amp[r] * cosine[r], 14);
        hs = rnd(amp[r] * sine[r], 14);
        jac[2 * f][2 * r]         = -ssat(rnd(hs * gain, 16), 16);
        jac[2 * f + 1][2 * r]     =  ssat(rnd(hc * gain, 16), 16);
        jac[2 * f][2 * r + 1]     = cosine[r];
        jac[2 * f + 1][2 * r + 1] = sine[r];
      end
    end

    // normal equations
    for (int a = 0; a < 4; a++) begin
      grad[a] = 0;
      for (int j = 0; j < 8; j++)
        grad[a] += jac[j][a] * jac[j][4];
      for (int b = 0; b < 4; b++) begin
        normal[a][b] = 0;
        for (int j = 0; j < 8; j++)
          normal[a][b] += jac[j][a] * jac[j][b];
      end
    end

    // scaling and damping
    for (int a = 0; a < 4; a++) begin
      int n;
      n = bit_length(normal[a][a]);
      shift[a] = (n > 16) ? (n - 15) / 2 : 0;
    end
    for (int a = 0; a < 4; a++) begin
      longint t;
      for (int b = 0; b < a; b++)
        m[a][b] = rnd(normal[a][b], int'(shift[a] + shift[b]));
      z[a] = ssat(rnd(grad[a], int'(shift[a])), 20);
      t = rnd(normal[a][a], int'(2 * shift[a]));
      m[a][a] = t + rnd(t * longint'(cal.lambda), 16) + 256;
    end

    // factorisation
    for (int a = 0; a < 4; a++) begin
      longint d;
      d = (m[a][a] > 256) ? m[a][a] : 256;
      rcp(d, rho[a], k[a]);
      for (int kk = a + 1; kk < 4; kk++)
        lower[kk][a] = ssat(rnd(m[kk][a] * rho[a], k[a] + 1), 18);
      for (int kk = a + 1; kk < 4; kk++)
        for (int b = a + 1; b <= kk; b++)
          m[kk][b] = ssat(m[kk][b] - rnd(lower[kk][a] * m[b][a], 14), 18);
      for (int kk = a + 1; kk < 4; kk++)
        z[kk] = ssat(z[kk] - rnd(lower[kk][a] * z[a], 14), 20);
    end

    // diagonal and back substitution
    for (int a = 0; a < 4; a++)
      w[a] = ssat(rnd(z[a] * rho[a], k[a] + 3), 24);
    for (int a = 3; a >= 0; a--) begin
      y[a] = w[a];
      for (int b = 3; b > a; b--)
        y[a] = ssat(y[a] - rnd(lower[b][a] * y[b], 14), 24);
    end

    // update
    for (int a = 0; a < 4; a += 2)
      step[a] = rnd(y[a] * 10430, int'(shift[a]) + 16);
    for (int a = 1; a < 4; a += 2)
      step[a] = (shift[a] < 2) ? (y[a] <<< (2 - shift[a])) : rnd(y[a], int'(shift[a]) - 2);

    next.r1 = usat(prm.r1 + step[0], 16);
    next.a1 = usat(prm.a1 + step[1], 16);
    next.r2 = usat(prm.r2 + step[2], 16);
    next.a2 = usat(prm.a2 + step[3], 16);
    return next;
  endfunction

  // ---- fit of one pixel -----------------------------------------------------
  function automatic logic [63:0] fit_pixel(logic [159:0] load_word, calib_t cal);
    pixel_t  pix;
    params_t prm;
    pix = unpack_pixel(load_word[127:0]);
    prm.r1 = longint'(load_word[111:96]);
    prm.a1 = longint'(load_word[127:112]);
    prm.r2 = longint'(load_word[143:128]);
    prm.a2 = longint'(load_word[159:144]);
    for (int i = 0; i < 4; i++)
      prm = iterate(pix, prm, cal);
    return {16'(prm.a2), 16'(prm.r2), 16'(prm.a1), 16'(prm.r1)};
  endfunction

  // ---- prior interpolation --------------------------------------------------
  function automatic longint edge_sample(logic [15:0] row [$], int n);
    if (n < 0)
      return longint'(row[0]);
    if (n >= row.size())
      return longint'(row[row.size() - 1]);
    return longint'(row[n]);
  endfunction

  function automatic logic [15:0] interp_one(logic [15:0] row [$], int column);
    int     n;
    longint sum;
    n = column / 2;
    if (column % 2 == 0)
      return row[n];
    sum = 19 * (edge_sample(row, n) + edge_sample(row, n + 1))
        -  4 * (edge_sample(row, n - 1) + edge_sample(row, n + 2))
        +      (edge_sample(row, n - 2) + edge_sample(row, n + 3));
    return 16'(usat(rnd(sum, 5), 16));
  endfunction

  // One row of W / 2 prior beats gives the W priors {amplitude, range}.
  function automatic void interp_row(input logic [31:0] samples [$], output logic [31:0] priors [$]);
    logic [15:0] ranges [$];
    logic [15:0] amplitudes [$];
    priors = {};
    foreach (samples[n]) begin
      ranges.push_back(samples[n][15:0]);
      amplitudes.push_back(samples[n][31:16]);
    end
    for (int c = 0; c < 2 * samples.size(); c++)
      priors.push_back({interp_one(amplitudes, c), interp_one(ranges, c)});
  endfunction

  // ---- known answers --------------------------------------------------------
  function automatic int known_answer_errors();
    int          errors;
    longint      sine;
    longint      cosine;
    longint      rho;
    int          k;
    logic [31:0] samples [$];
    logic [31:0] priors [$];
    logic [15:0] step_expected [12] = '{0, 1, 0, 0, 0, 16, 32, 35, 32, 31, 32, 32};
    logic [159:0] load_word;
    calib_t      cal;

    errors = 0;

    // rounding and saturation
    errors += int'(rnd(5, 1) != 3);
    errors += int'(rnd(-5, 1) != -3);
    errors += int'(rnd(6, 2) != 2);
    errors += int'(rnd(-6, 2) != -2);
    errors += int'(rnd(-2, 2) != -1);
    errors += int'(rnd(-7, 0) != -7);
    errors += int'(ssat(40000, 16) != 32767);
    errors += int'(ssat(-40000, 16) != -32768);
    errors += int'(usat(-3, 16) != 0);
    errors += int'(usat(70000, 16) != 65535);

    // sine table and phasor
    errors += int'(sine_quarter(128) != 201);
    errors += int'(sine_quarter(8192) != 11585);
    errors += int'(sine_quarter(16384) != 16384);
    phasor(0, sine, cosine);
    errors += int'(sine != 0 || cosine != 16384);
    phasor(16'h4000, sine, cosine);
    errors += int'(sine != 16384 || cosine != 0);
    phasor(16'h6000, sine, cosine);
    errors += int'(sine != 11585 || cosine != -11585);
    phasor(16'hc000, sine, cosine);
    errors += int'(sine != -16384 || cosine != 0);
    errors += int'(phase(4096, 4096, 16'hf000) != 0);

    // reciprocal
    errors += int'(recip_table(0) != 65408);
    errors += int'(recip_table(255) != 32800);
    rcp(256, rho, k);
    errors += int'(rho != 65408 || k != 9);
    rcp(300, rho, k);
    errors += int'(rho != 55831 || k != 9);
    rcp(262143, rho, k);
    errors += int'(rho != 32800 || k != 18);

    // interpolator step response
    for (int n = 0; n < 6; n++)
      samples.push_back((n < 3) ? 32'h0 : 32'h0020_0020);
    interp_row(samples, priors);
    foreach (step_expected[c])
      errors += int'(priors[c] != {step_expected[c], step_expected[c]});

    // empty pixel keeps its seeds
    load_word = '0;
    load_word[111:96]  = 16'd12345;
    load_word[143:128] = 16'd54321;
    cal = '0;
    cal.gain = {16'd31000, 16'd23000, 16'd15000, 16'd9000};
    errors += int'(fit_pixel(load_word, cal) != {16'd0, 16'd54321, 16'd0, 16'd12345});

    return errors;
  endfunction

endpackage
