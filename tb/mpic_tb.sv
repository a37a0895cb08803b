// ===========================================================================
// mpic_tb.sv             self-checking top-level testbench of MPIC
// ===========================================================================

`timescale 1ns / 1ps

module mpic_tb;

  import mpic_model_pkg::*;

  // ---- sizes ----------------------------------------------------------------
  localparam int LANES         = mpic_pkg::LANES;
  localparam int BATCH_CYCLES  = 4 * (29 + (112 + LANES - 1) / LANES);
  localparam int LATENCY       = BATCH_CYCLES + 4;
  localparam int LATENCY_LIMIT = BATCH_CYCLES + 8;
  localparam int BATCH         = 16;
  localparam int PRIOR_LEAD    = 16;
  localparam int NEXT_FIRST    = 4;
  localparam int CLOSE_MIN     = 6;
  localparam int CLOSE_MAX     = 8;
  localparam int ERROR_PRINTS  = 20;

  // ---- register map ---------------------------------------------------------
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_ROW_WIDTH = 12'h00c;
  localparam logic [11:0] REG_DAMP      = 12'h010;
  localparam logic [11:0] REG_CAL       = 12'h020;
  localparam logic [11:0] REG_UNMAPPED  = 12'h100;

  localparam logic [31:0] ID_VALUE        = 32'h4d50_4943;
  localparam logic [31:0] ROW_WIDTH_RESET = 32'h0000_0500;
  localparam int          STATUS_BUSY     = 0;

  // ---- ports ----------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         pix_valid;
  logic [127:0] pix_data;
  logic         pix_ready;
  logic         prior_valid;
  logic [31:0]  prior_data;
  logic         prior_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [3:0]   apb_strb;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         test_mode;
  logic         scan_en;
  logic [67:0]  scan_in;
  logic [67:0]  scan_out;

  mpic_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_ready   (pix_ready),
    .prior_valid (prior_valid),
    .prior_data  (prior_data),
    .prior_ready (prior_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_strb    (apb_strb),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---- run settings ---------------------------------------------------------
  string test_name;
  int    seed;
  real   period_ns;
  real   apb_phase_ns;

  // ---- clocks ---------------------------------------------------------------
  initial begin
    clk = 1'b0;
    #0.001;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // The APB clock starts at an odd phase that moves with the seed, so that
  // the crossings see many alignments of the two clocks.
  initial begin
    apb_clk = 1'b0;
    #0.001;
    #(apb_phase_ns);
    forever #2.5 apb_clk = ~apb_clk;
  end

  function automatic real drive_delay();
    return period_ns * (0.1 + 0.25 * real'($urandom_range(0, 1000)) / 1000.0);
  endfunction

  function automatic real apb_delay();
    return 0.3 + 1.5 * real'($urandom_range(0, 1000)) / 1000.0;
  endfunction

  // ---- error reporting ------------------------------------------------------
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  typedef struct packed {
    logic [15:0][159:0] words;
    logic [15:0][63:0]  results;
    longint             accept_edge;
    int                 min_config;
    int                 max_config;
    int                 index;
  } batch_t;

  // ---- calibration history --------------------------------------------------
  calib_t configs [$];
  int     last_config;
  int     min_config_for_new;

  // ---- stream state ---------------------------------------------------------
  logic [127:0] pixel_queue [$];
  logic [31:0]  prior_queue [$];
  logic [159:0] load_queue [$];
  bit           order_queue [$];
  bit           merged_order;
  int           priors_needed [$];
  batch_t       loading;
  batch_t       batches [$];
  int           pixels_accepted;
  int           priors_accepted;
  int           batches_accepted;
  int           batches_checked;
  int           beats_in_head;
  int           row_width;
  int           stalled_last_beats;
  longint       last_sixteenth_edge;
  longint       first_beat_delay_min;
  longint       first_beat_delay_max;

  // ---- edge counters --------------------------------------------------------
  longint      cycle;
  longint      advancing_edges;
  logic        stall_model;
  longint      latency_first;
  longint      first_beat_cycles [$];
  int          ready_low_streak;
  int          beats_after_fall;
  int          beats_taken;
  bit          checks_armed;
  bit          pix_taken;
  bit          prior_taken;
  bit          edge_stalled;
  logic [63:0] last_beat;
  bit          have_last_beat;
  logic [1:0]  core_reset_sync;
  int          apb_edges_out_of_reset;
  longint      apb_edges = 0;
  longint      apb_end_edge;

  // ---- batch check ----------------------------------------------------------
  function automatic void check_batch(batch_t batch);
    int first;
    int match;
    first = (batch.min_config > last_config) ? batch.min_config : last_config;
    match = -1;
    for (int j = first; j <= batch.max_config && match < 0; j++) begin
      bit all_equal;
      all_equal = 1'b1;
      for (int k = 0; k < BATCH && all_equal; k++)
        if (fit_pixel(batch.words[k], configs[j]) !== batch.results[k])
          all_equal = 1'b0;
      if (all_equal)
        match = j;
    end

    if (match >= 0) begin
      last_config = match;
    end else if (first > batch.max_config) begin
      fail($sformatf("batch %0d: no configuration allowed (from %0d to %0d)", batch.index, first, batch.max_config));
    end else begin
      for (int k = 0; k < BATCH; k++) begin
        logic [63:0] expected;
        expected = fit_pixel(batch.words[k], configs[batch.max_config]);
        if (expected !== batch.results[k]) begin
          fail($sformatf("batch %0d pixel %0d: expected %h seen %h, load word %h, configurations %0d to %0d tried",
                         batch.index, k, expected, batch.results[k], batch.words[k], first, batch.max_config));
          break;
        end
      end
    end
    batches_checked++;
  endfunction

  // ---- result beat ----------------------------------------------------------
  function automatic void take_result(logic [63:0] data, longint load_edge);
    longint latency;
    longint expected_edge;
    beats_taken++;
    if (batches.size() == 0) begin
      fail($sformatf("result beat %h with no batch in flight", data));
      return;
    end

    latency = load_edge - batches[0].accept_edge - beats_in_head;
    if (beats_in_head == 0) begin
      first_beat_cycles.push_back(cycle);
      if (latency_first < 0) begin
        latency_first = latency;
        if (latency != LATENCY)
          fail($sformatf("latency %0d advancing edges, expected %0d", latency, LATENCY));
      end
    end
    expected_edge = batches[0].accept_edge + latency_first + beats_in_head;
    if (load_edge != expected_edge)
      fail($sformatf("batch %0d beat %0d loaded at advancing edge %0d, expected %0d (latency %0d against %0d)",
                     batches[0].index, beats_in_head, load_edge, expected_edge, latency, latency_first));

    batches[0].results[beats_in_head] = data;
    beats_in_head++;
    if (beats_in_head == BATCH) begin
      check_batch(batches[0]);
      void'(batches.pop_front());
      beats_in_head = 0;
    end
  endfunction

  // ---- pixel and prior beats ------------------------------------------------
  function automatic void take_pixel();
    int slot;
    if (pixel_queue.size() == 0 || load_queue.size() == 0) begin
      fail("pixel beat taken with nothing offered");
      return;
    end
    void'(pixel_queue.pop_front());
    slot = pixels_accepted % BATCH;
    loading.words[slot] = load_queue.pop_front();

    if (slot == 0) begin
      if (batches_accepted > 0) begin
        longint delay;
        delay = advancing_edges - last_sixteenth_edge;
        if (delay < first_beat_delay_min)
          first_beat_delay_min = delay;
        if (delay > first_beat_delay_max)
          first_beat_delay_max = delay;
      end
      loading.min_config = min_config_for_new;
      loading.max_config = configs.size() - 1;
      if (priors_needed.size() > 0) begin
        if (priors_accepted < priors_needed[0])
          fail($sformatf("first beat of batch %0d taken after %0d prior samples, %0d needed",
                         batches_accepted, priors_accepted, priors_needed[0]));
        void'(priors_needed.pop_front());
      end
    end

    if (slot == BATCH - 1) begin
      if (edge_stalled)
        stalled_last_beats++;
      loading.accept_edge = advancing_edges;
      last_sixteenth_edge = advancing_edges;
      loading.index = batches_accepted;
      batches.push_back(loading);
      batches_accepted++;
    end
    pixels_accepted++;
  endfunction

  function automatic void take_prior();
    if (prior_queue.size() == 0) begin
      fail("prior sample taken with nothing offered");
      return;
    end
    void'(prior_queue.pop_front());
    priors_accepted++;
  endfunction

  // While the prior stream leads the latest pixel by fewer than PRIOR_LEAD
  // samples, prior_ready must stay high once the core holds a configuration.
  function automatic void check_prior_lead();
    int position;
    position = (pixels_accepted > 0) ? (pixels_accepted - 1) / 2 : -1;
    if (priors_accepted > 0 && priors_accepted <= position + PRIOR_LEAD && prior_ready !== 1'b1)
      fail($sformatf("prior_ready low with %0d samples taken and the latest pixel at position %0d",
                     priors_accepted, position));
  endfunction

  // ---- edge monitor ---------------------------------------------------------
  always @(posedge clk) begin
    longint load_edge;
    cycle++;
    load_edge = advancing_edges;
    edge_stalled = stall_model;
    if (!stall_model)
      advancing_edges++;

    pix_taken   = checks_armed && pix_valid === 1'b1 && pix_ready === 1'b1;
    prior_taken = checks_armed && prior_valid === 1'b1 && prior_ready === 1'b1;

    if (checks_armed) begin
      if (rst_n && $isunknown({pix_ready, prior_ready, res_valid}))
        fail("control output unknown after reset");
      if (!rst_n && (pix_ready !== 1'b0 || prior_ready !== 1'b0 || res_valid !== 1'b0))
        fail("ready or valid high while the core is in reset");

      if (rst_n)
        check_prior_lead();
      if (pix_taken) begin
        take_pixel();
        if (merged_order)
          void'(order_queue.pop_front());
      end
      if (prior_taken) begin
        take_prior();
        if (merged_order)
          void'(order_queue.pop_front());
      end

      if (res_valid === 1'b1) begin
        if (ready_low_streak > 0) begin
          beats_after_fall++;
          if (beats_after_fall > 1)
            fail($sformatf("%0d beats after the cycle in which res_ready fell", beats_after_fall));
        end
        take_result(res_data, load_edge);
        last_beat = res_data;
        have_last_beat = 1'b1;
      end else if (rst_n && have_last_beat && res_data !== last_beat) begin
        fail($sformatf("res_data moved from %h to %h with res_valid low", last_beat, res_data));
      end
    end

    if (res_ready === 1'b1) begin
      ready_low_streak = 0;
      beats_after_fall = 0;
    end else begin
      ready_low_streak++;
    end
    stall_model = !core_reset_sync[1] && res_ready !== 1'b1;
  end

  // ---- reset synchronisers --------------------------------------------------
  always @(posedge apb_clk)
    if (!apb_rst_n)
      apb_edges_out_of_reset = 0;
    else
      apb_edges_out_of_reset++;

  always @(posedge apb_clk)
    apb_edges <= apb_edges + 1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_reset_sync <= 2'b11;
    else
      core_reset_sync <= {core_reset_sync[0], 1'b0};

  // ---- reset assertion ------------------------------------------------------
  always @(negedge rst_n) begin
    #0.01;
    if (checks_armed && (pix_ready !== 1'b0 || prior_ready !== 1'b0 || res_valid !== 1'b0))
      fail("ready or valid still high just after rst_n fell");
  end

  always @(negedge apb_rst_n) begin
    #0.01;
    if (checks_armed && apb_ready !== 1'b0)
      fail("apb_ready still high just after apb_rst_n fell");
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // ---- stream policies ------------------------------------------------------
  int pixel_wait;
  int prior_wait;
  int pixel_gap_last;
  int pixel_gap_range;
  int pixel_throttle;
  int prior_throttle;
  bit pixel_enable;
  bit prior_enable;

  function automatic int throttle_wait(int percent);
    if (percent == 0 || $urandom_range(0, 99) >= percent)
      return 0;
    return $urandom_range(1, 6);
  endfunction

  // ---- pixel driver ---------------------------------------------------------
  initial begin
    pix_valid = 1'b0;
    pix_data  = '0;
    forever begin
      @(posedge clk);
      #(drive_delay());
      if (pix_taken) begin
        pixel_wait = throttle_wait(pixel_throttle);
        if (pixels_accepted % BATCH == BATCH - 1)
          pixel_wait += pixel_gap_last + ((pixel_gap_range > 0) ? $urandom_range(0, pixel_gap_range) : 0);
      end
      if (!pix_valid || pix_taken) begin
        if (pixel_wait > 0 || !pixel_enable || pixel_queue.size() == 0
            || (merged_order && (order_queue.size() == 0 || order_queue[0] != 1'b1))) begin
          if (pixel_wait > 0)
            pixel_wait--;
          pix_valid = 1'b0;
          pix_data  = {$urandom, $urandom, $urandom, $urandom};
        end else begin
          pix_valid = 1'b1;
          pix_data  = pixel_queue[0];
        end
      end
    end
  end

  // ---- prior driver ---------------------------------------------------------
  initial begin
    prior_valid = 1'b0;
    prior_data  = '0;
    forever begin
      @(posedge clk);
      #(drive_delay());
      if (prior_taken)
        prior_wait = throttle_wait(prior_throttle);
      if (!prior_valid || prior_taken) begin
        if (prior_wait > 0 || !prior_enable || prior_queue.size() == 0
            || (merged_order && (order_queue.size() == 0 || order_queue[0] != 1'b0))) begin
          if (prior_wait > 0)
            prior_wait--;
          prior_valid = 1'b0;
          prior_data  = $urandom;
        end else begin
          prior_valid = 1'b1;
          prior_data  = prior_queue[0];
        end
      end
    end
  end

  // ---- waits ----------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ---- result ready ---------------------------------------------------------
  task automatic set_ready(logic value);
    @(posedge clk);
    #(drive_delay());
    res_ready = value;
  endtask

  // Holds res_ready low for length edges, so that the stalled edges come just
  // before the advancing edge that would load the given beat of a batch.
  task automatic stall_before_beat(longint first_load_edge, int position, int length);
    if (advancing_edges >= first_load_edge + position - 2)
      fail($sformatf("stall before beat %0d scheduled too late", position));
    while (advancing_edges < first_load_edge + position - 2)
      @(posedge clk);
    #(drive_delay());
    res_ready = 1'b0;
    repeat (length) @(posedge clk);
    #(drive_delay());
    res_ready = 1'b1;
  endtask

  function automatic longint accept_edge_of(int index);
    foreach (batches[b])
      if (batches[b].index == index)
        return batches[b].accept_edge;
    fail($sformatf("batch %0d not in flight", index));
    return 0;
  endfunction

  task automatic wait_for_batch(int index);
    while (batches_accepted <= index)
      @(posedge clk);
  endtask

  // ===========================================================================
  // Frames
  // ===========================================================================

  localparam real TWO_PI = 6.283185307179586;

  typedef enum int {SCENE, RANDOM, EXTREME} content_t;

  calib_t scene_cal;

  function automatic logic [11:0] clip12(real value);
    int code;
    code = int'(value);
    if (code > 2047)
      code = 2047;
    if (code < -2048)
      code = -2048;
    return 12'(code);
  endfunction

  // Two returns seen through the scene calibration, with a little noise
  function automatic logic [127:0] scene_pixel(int r1, int a1, int r2, int a2);
    logic [127:0] beat;
    int           truth [4];
    truth = '{r1, a1, r2, a2};
    beat = '0;
    for (int f = 0; f < 4; f++) begin
      real i_value;
      real q_value;
      i_value = real'($urandom_range(0, 6)) - 3.0;
      q_value = real'($urandom_range(0, 6)) - 3.0;
      for (int r = 0; r < 2; r++) begin
        real turns;
        turns = real'(truth[2 * r]) * real'(scene_cal.gain[f]) / 268435456.0
              + real'(scene_cal.offset[f]) / 65536.0;
        i_value += real'(truth[2 * r + 1]) * $cos(TWO_PI * turns) / 16.0;
        q_value += real'(truth[2 * r + 1]) * $sin(TWO_PI * turns) / 16.0;
      end
      beat[24 * f +: 24] = {clip12(q_value), clip12(i_value)};
    end
    beat[111:96]  = 16'(r1 + $urandom_range(0, 600) - 300);
    beat[127:112] = 16'(a1 + $urandom_range(0, 2000) - 1000);
    return beat;
  endfunction

  function automatic logic [15:0] extreme16();
    case ($urandom_range(0, 3))
      0: return 16'h0000;
      1: return 16'hffff;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [11:0] extreme12();
    case ($urandom_range(0, 3))
      0: return 12'h800;
      1: return 12'h7ff;
      default: return 12'($urandom);
    endcase
  endfunction

  function automatic calib_t random_cal();
    calib_t cal;
    for (int f = 0; f < 4; f++) begin
      cal.gain[f]   = 16'($urandom_range(4000, 40000));
      cal.offset[f] = 16'($urandom);
    end
    cal.lambda = 16'($urandom_range(0, 8000));
    return cal;
  endfunction

  // ---- frame of rows --------------------------------------------------------
  task automatic queue_frame(int rows, content_t content);
    int samples_before;
    samples_before = priors_accepted + prior_queue.size();
    for (int row = 0; row < rows; row++) begin
      logic [31:0] samples [$];
      logic [31:0] priors [$];
      int          base_range;
      int          base_amplitude;
      int          row_samples;
      row_samples    = row_width / 2;
      base_range     = $urandom_range(20000, 40000);
      base_amplitude = $urandom_range(2000, 7000);

      // indirect-light samples
      for (int n = 0; n < row_samples; n++) begin
        logic [31:0] sample;
        case (content)
          SCENE:   sample = {16'(base_amplitude + 20 * n + $urandom_range(0, 200)),
                             16'(base_range + 40 * n + $urandom_range(0, 400))};
          RANDOM:  sample = $urandom;
          default: sample = {extreme16(), extreme16()};
        endcase
        samples.push_back(sample);
        prior_queue.push_back(sample);
        order_queue.push_back(1'b0);
      end
      interp_row(samples, priors);

      // samples that each batch's first beat waits for
      for (int b = 0; b < row_width / BATCH; b++) begin
        int last;
        last = 8 * b + 10;
        if (last > row_samples - 1)
          last = row_samples - 1;
        priors_needed.push_back(samples_before + row * row_samples + last + 1);
      end

      // pixels and their load words
      for (int c = 0; c < row_width; c++) begin
        logic [127:0] beat;
        case (content)
          SCENE:   beat = scene_pixel($urandom_range(4000, 18000), $urandom_range(8000, 24000),
                                      int'(priors[c][15:0]) + $urandom_range(0, 1000) - 500,
                                      int'(priors[c][31:16]) + $urandom_range(0, 1000) - 500);
          RANDOM:  beat = {$urandom, $urandom, $urandom, $urandom};
          default: begin
            for (int f = 0; f < 4; f++)
              beat[24 * f +: 24] = {extreme12(), extreme12()};
            beat[127:96] = {extreme16(), extreme16()};
          end
        endcase
        pixel_queue.push_back(beat);
        load_queue.push_back({priors[c], beat});
        order_queue.push_back(1'b1);
      end
    end
  endtask

  // ---- first batches of a long row -----------------------------------------
  // The row is cut after a few samples beyond the last batch's look-ahead, so
  // the missing right edge cannot reach the priors of the queued pixels.
  task automatic queue_row_start(int batch_count);
    logic [31:0] samples [$];
    logic [31:0] priors [$];
    int          samples_before;
    samples_before = priors_accepted + prior_queue.size();
    for (int n = 0; n < 8 * batch_count + 11; n++) begin
      logic [31:0] sample;
      sample = {16'($urandom_range(2000, 7000)), 16'($urandom_range(20000, 40000))};
      samples.push_back(sample);
      prior_queue.push_back(sample);
      order_queue.push_back(1'b0);
    end
    interp_row(samples, priors);
    for (int b = 0; b < batch_count; b++)
      priors_needed.push_back(samples_before + 8 * b + 11);
    for (int c = 0; c < BATCH * batch_count; c++) begin
      logic [127:0] beat;
      beat = scene_pixel($urandom_range(4000, 18000), $urandom_range(8000, 24000),
                         int'(priors[c][15:0]), int'(priors[c][31:16]));
      pixel_queue.push_back(beat);
      load_queue.push_back({priors[c], beat});
      order_queue.push_back(1'b1);
    end
  endtask

  // ---- residuals at a rounding tie ------------------------------------------
  // Return 1 sits at 45 degrees in every frequency and a2 is 0, so the first
  // residual of all eight rows lies -(a1 * 11585) mod 2^14 below zero. The
  // gain is so low that a one-LSB residual error moves r1 by about 20 RU,
  // which the fit keeps because r1 stays on one phase step of 256 RU.
  localparam int TIE_GAIN    = 16;
  localparam int TIE_PHASE   = 75;
  localparam int TIE_CENTRE  = TIE_PHASE * 4096 / TIE_GAIN;
  localparam int TIE_BITS    = 13;
  localparam int TIE_BATCHES = TIE_BITS + 1;

  function automatic calib_t tie_calibration();
    calib_t cal;
    for (int f = 0; f < 4; f++) begin
      cal.gain[f]   = 16'(TIE_GAIN);
      cal.offset[f] = 16'(16'h2000 - TIE_PHASE);
    end
    cal.lambda = 16'd4096;
    return cal;
  endfunction

  // Below zero, a 14-bit fraction of 0x2000 is a tie that rounds away from
  // zero, and 0x2000 plus any lower bit must round towards zero.
  function automatic logic [127:0] tie_pixel(int fraction);
    logic [127:0] beat;
    longint       range_seed;
    longint       sine;
    longint       cosine;
    longint       inverse;
    longint       amplitude;
    calib_t       cal;
    cal = tie_calibration();
    range_seed = TIE_CENTRE + $urandom_range(0, 128) - 64;
    phasor(phase(range_seed, longint'(cal.gain[0]), longint'(cal.offset[0])), sine, cosine);
    if (sine != cosine || sine % 2 == 0)
      fail($sformatf("tie pixel at phase with sine %0d and cosine %0d", sine, cosine));

    // inverse of the sine modulo 2^14
    inverse = sine;
    repeat (4)
      inverse = (inverse * (2 - sine * inverse)) & 16'h3fff;
    amplitude = (-longint'(fraction) * inverse) & 16'h3fff;
    if (amplitude < 6000)
      amplitude += 16384;

    // I and Q rounded down, so every residual lies below zero
    beat = '0;
    for (int f = 0; f < 4; f++) begin
      beat[24 * f +: 12]      = 12'((amplitude * cosine) >>> 18);
      beat[24 * f + 12 +: 12] = 12'((amplitude * sine) >>> 18);
    end
    beat[111:96]  = 16'(range_seed);
    beat[127:112] = 16'(amplitude);
    return beat;
  endfunction

  // Tile k of batch m meets the near-tie of bit (m + k) mod 13, and the last
  // batch meets exact ties.
  task automatic queue_tie_row();
    logic [31:0] samples [$];
    logic [31:0] priors [$];
    int          samples_before;
    samples_before = priors_accepted + prior_queue.size();
    for (int n = 0; n < row_width / 2; n++) begin
      samples.push_back({16'd0, 16'd1000});
      prior_queue.push_back({16'd0, 16'd1000});
      order_queue.push_back(1'b0);
    end
    interp_row(samples, priors);
    for (int b = 0; b < row_width / BATCH; b++) begin
      int last;
      last = 8 * b + 10;
      if (last > row_width / 2 - 1)
        last = row_width / 2 - 1;
      priors_needed.push_back(samples_before + last + 1);
    end

    for (int c = 0; c < row_width; c++) begin
      logic [127:0] beat;
      int           batch;
      int           fraction;
      batch = c / BATCH;
      fraction = 16'h2000;
      if (batch < TIE_BITS)
        fraction += 1 << ((batch + c % BATCH) % TIE_BITS);
      if (priors[c][31:16] != 16'd0)
        fail($sformatf("tie pixel %0d has prior amplitude %0d", c, priors[c][31:16]));
      beat = tie_pixel(fraction);
      pixel_queue.push_back(beat);
      load_queue.push_back({priors[c], beat});
      order_queue.push_back(1'b1);
    end
  endtask

  // ===========================================================================
  // APB
  // ===========================================================================

  // A transfer has one access cycle unless the APB domain is in reset, so
  // a wait state outside reset is an error.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input bit expect_error, output logic [31:0] rdata, input logic [3:0] strobe = 4'hf);
    int  waits;
    bit  in_reset;
    @(posedge apb_clk);
    #(apb_delay());
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    apb_strb   = write ? strobe : 4'h0;
    @(posedge apb_clk);
    #(apb_delay());
    apb_enable = 1'b1;

    waits = 0;
    in_reset = apb_edges_out_of_reset < 4;
    forever begin
      @(posedge apb_clk);
      if (apb_ready === 1'b1)
        break;
      in_reset |= apb_edges_out_of_reset < 4;
      waits++;
      if (waits == 200) begin
        fail($sformatf("APB access to %h never completed", addr));
        break;
      end
    end
    apb_end_edge = apb_edges;
    rdata = apb_rdata;
    if (waits > 0 && !in_reset)
      fail($sformatf("APB access to %h took %0d wait states", addr, waits));
    if (apb_slverr !== expect_error)
      fail($sformatf("APB access to %h ended with slverr %b, expected %b", addr, apb_slverr, expect_error));

    #(apb_delay());
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = 12'($urandom);
    apb_wdata  = $urandom;
    apb_strb   = 4'($urandom);
  endtask

  task automatic apb_write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, 1'b0, unused);
  endtask

  task automatic apb_read_reg(input logic [11:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, 32'h0, 1'b0, data);
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    apb_read_reg(addr, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
  endtask

  // ---- configuration --------------------------------------------------------
  task automatic write_calibration(calib_t cal, int width);
    for (int f = 0; f < 4; f++)
      apb_write_reg(REG_CAL + 12'(4 * f), {cal.offset[f], cal.gain[f]});
    apb_write_reg(REG_DAMP, {16'h0, cal.lambda});
    apb_write_reg(REG_ROW_WIDTH, width);
  endtask

  task automatic expect_calibration(calib_t cal, int width);
    for (int f = 0; f < 4; f++)
      apb_expect(REG_CAL + 12'(4 * f), {cal.offset[f], cal.gain[f]});
    apb_expect(REG_DAMP, {16'h0, cal.lambda});
    apb_expect(REG_ROW_WIDTH, width);
  endtask

  task automatic apply(calib_t cal);
    apb_write_reg(REG_CTRL, 32'h1);
    configs.push_back(cal);
  endtask

  task automatic wait_not_busy(output bit busy_seen);
    logic [31:0] status;
    busy_seen = 1'b0;
    for (int i = 0; i < 100; i++) begin
      apb_read_reg(REG_STATUS, status);
      if (status[STATUS_BUSY] === 1'b1) begin
        busy_seen = 1'b1;
      end else begin
        if (status[STATUS_BUSY] !== 1'b0)
          fail($sformatf("STATUS reads %h", status));
        return;
      end
    end
    fail("STATUS.BUSY still high after 100 reads");
  endtask

  // Every batch whose first beat comes after BUSY reads 0 must use the new set.
  task automatic configure(calib_t cal, int width);
    bit busy_seen;
    write_calibration(cal, width);
    apply(cal);
    wait_not_busy(busy_seen);
    min_config_for_new = configs.size() - 1;
  endtask

  // A transfer opened on an idle path must close CLOSE_MIN to CLOSE_MAX APB
  // cycles after the apply. A read shows BUSY as it stood two edges before
  // the read ends, after the edge before the one that ends its setup phase.
  task automatic timed_apply(calib_t cal, int delay);
    logic [31:0] status;
    longint      opened;
    longint      shown;
    apb_expect(REG_STATUS, 32'h0);
    apply(cal);
    opened = apb_end_edge;
    repeat (delay) @(posedge apb_clk);
    for (int i = 0; i < 10; i++) begin
      apb_read_reg(REG_STATUS, status);
      shown = apb_end_edge - 2 - opened;
      if (status[STATUS_BUSY] === 1'b1 && shown >= CLOSE_MAX) begin
        fail($sformatf("STATUS.BUSY still 1 %0d APB cycles after the apply", shown));
        return;
      end
      if (status[STATUS_BUSY] !== 1'b1) begin
        if (shown < CLOSE_MIN)
          fail($sformatf("STATUS.BUSY 0 only %0d APB cycles after the apply", shown));
        return;
      end
    end
  endtask

  // ===========================================================================
  // Run control
  // ===========================================================================

  task automatic clear_streams();
    have_last_beat = 1'b0;
    pix_valid   = 1'b0;
    prior_valid = 1'b0;
    pixel_queue.delete();
    prior_queue.delete();
    load_queue.delete();
    order_queue.delete();
    priors_needed.delete();
    batches.delete();
    pixels_accepted = 0;
    priors_accepted = 0;
    beats_in_head   = 0;
  endtask

  task automatic start_streams();
    pixel_enable = 1'b1;
    prior_enable = 1'b1;
  endtask

  // The limit allows every queued batch a full batch time plus the longest gap
  // that a run puts before a sixteenth beat.
  task automatic drain();
    int waited;
    int limit;
    waited = 0;
    limit = (pixel_queue.size() / BATCH + batches.size() + 1) * (BATCH_CYCLES + 450) + 1000;
    while ((batches.size() > 0 || pixel_queue.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (batches.size() > 0 || pixel_queue.size() > 0)
      fail($sformatf("%0d pixels unsent and %0d batches unreturned after %0d cycles",
                     pixel_queue.size(), batches.size(), limit));
    wait_cycles(4);
  endtask

  task automatic core_reset_pulse(int length);
    #(drive_delay() + 0.137);
    rst_n = 1'b0;
    clear_streams();
    wait_cycles(length);
    #(drive_delay());
    rst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n       = 1'b1;
    apb_rst_n   = 1'b1;
    res_ready   = 1'b1;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    apb_sel     = 1'b0;
    apb_enable  = 1'b0;
    apb_write   = 1'b0;
    apb_addr    = '0;
    apb_wdata   = '0;
    apb_strb    = '0;
    #0.002;
    rst_n       = 1'b0;
    apb_rst_n   = 1'b0;

    wait_cycles(12);
    checks_armed = 1'b1;
    @(posedge apb_clk);
    #(apb_delay());
    apb_rst_n = 1'b1;
    @(posedge clk);
    #(drive_delay());
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic init_bench();
    errors             = 0;
    configs.delete();
    last_config        = 0;
    min_config_for_new = 0;
    merged_order       = 1'b0;
    clear_streams();
    batches_accepted   = 0;
    batches_checked    = 0;
    row_width          = 64;
    stalled_last_beats = 0;
    last_sixteenth_edge  = 0;
    first_beat_delay_min = 1000000;
    first_beat_delay_max = 0;
    cycle              = 0;
    advancing_edges    = 0;
    stall_model        = 1'b0;
    latency_first      = -1;
    first_beat_cycles.delete();
    ready_low_streak   = 0;
    beats_after_fall   = 0;
    beats_taken        = 0;
    checks_armed       = 1'b0;
    pix_taken          = 1'b0;
    prior_taken        = 1'b0;
    edge_stalled       = 1'b0;
    pixel_wait         = 0;
    prior_wait         = 0;
    pixel_gap_last     = 0;
    pixel_gap_range    = 0;
    pixel_throttle     = 0;
    prior_throttle     = 0;
    pixel_enable       = 1'b0;
    prior_enable       = 1'b0;
    apb_edges_out_of_reset = 0;

    scene_cal.gain   = {16'd31000, 16'd23000, 16'd15000, 16'd9000};
    scene_cal.offset = {16'd60000, 16'd40000, 16'd20000, 16'd1000};
    scene_cal.lambda = 16'd3000;
  endtask

  task automatic report_throughput();
    longint spacing;
    spacing = -1;
    if (first_beat_cycles.size() < 8)
      fail("too few batches to measure the batch time");
    for (int b = 4; b < first_beat_cycles.size(); b++) begin
      longint gap;
      gap = first_beat_cycles[b] - first_beat_cycles[b - 1];
      if (spacing < 0)
        spacing = gap;
      else if (gap != spacing)
        fail($sformatf("batch %0d began %0d cycles after the one before, others %0d", b, gap, spacing));
    end
    $display("FIGURE batch_cycles %0d", spacing);
    if (spacing != BATCH_CYCLES)
      fail($sformatf("batch time %0d cycles, expected %0d", spacing, BATCH_CYCLES));
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // ---- sustained workload ---------------------------------------------------
  task automatic run_workload();
    row_width = 64;
    configure(scene_cal, row_width);
    queue_frame(8, SCENE);
    start_streams();
    drain();
    report_throughput();

    // next batch's first beat at the second edge after the previous start
    if (first_beat_delay_min != NEXT_FIRST || first_beat_delay_max != NEXT_FIRST)
      fail($sformatf("first beats %0d to %0d edges after the previous sixteenth beat, expected %0d",
                     first_beat_delay_min, first_beat_delay_max, NEXT_FIRST));
  endtask

  // ---- stalls at every result position --------------------------------------
  task automatic run_stall_sweep();
    int lengths [3] = '{1, 2, 9};
    row_width = 64;
    configure(scene_cal, row_width);
    queue_frame(6, SCENE);
    start_streams();

    // first batch sets the latency
    wait_for_batch(0);
    while (latency_first < 0)
      @(posedge clk);

    // three stalls a batch, so that each length meets every position from -2 to 17
    for (int b = 1; b <= 20; b++) begin
      int     positions [3];
      int     order [3];
      longint first_load;
      wait_for_batch(b);
      first_load = accept_edge_of(b) + latency_first;
      for (int s = 0; s < 3; s++)
        positions[s] = (b - 1 + 7 * s) % 20 - 2;
      order = '{0, 1, 2};
      for (int i = 0; i < 2; i++)
        for (int j = 0; j < 2 - i; j++)
          if (positions[order[j]] > positions[order[j + 1]])
            {order[j], order[j + 1]} = {order[j + 1], order[j]};
      foreach (order[s])
        stall_before_beat(first_load, positions[order[s]], lengths[order[s]]);
    end

    // one stall longer than a batch
    wait_for_batch(21);
    stall_before_beat(accept_edge_of(21) + latency_first, 5, 300);
    drain();
  endtask

  // ---- random stalls --------------------------------------------------------
  task automatic run_stall_random();
    row_width = 64;
    configure(scene_cal, row_width);
    queue_frame(6, RANDOM);
    start_streams();
    while (batches_checked < 24 && cycle < 16000) begin
      set_ready(1'b0);
      wait_cycles($urandom_range(0, 11));
      set_ready(1'b1);
      wait_cycles($urandom_range(0, 30));
    end
    res_ready = 1'b1;
    drain();
  endtask

  // ---- gaps before the sixteenth beat ---------------------------------------
  task automatic run_batch_gaps();
    row_width = 64;
    configure(scene_cal, row_width);
    queue_frame(3, SCENE);
    pixel_gap_range = 400;
    start_streams();
    drain();

    // idle tiles, sixteenth beat offered into a stall
    pixel_gap_range = 0;
    pixel_gap_last  = 300;
    queue_frame(1, SCENE);
    for (int b = 0; b < 4; b++) begin
      int index;
      index = batches_accepted;
      while (pixels_accepted % BATCH != BATCH - 1)
        @(posedge clk);
      wait_cycles(280 - 3 * b);
      set_ready(1'b0);
      wait_for_batch(index);
      wait_cycles(b);
      set_ready(1'b1);
    end
    drain();
    if (stalled_last_beats == 0)
      fail("no sixteenth beat was taken at a stalled edge");
  endtask

  // ---- core reset -----------------------------------------------------------
  task automatic run_core_reset();
    calib_t other;
    row_width = 64;
    configure(scene_cal, row_width);
    queue_frame(4, SCENE);
    start_streams();

    // registers changed but not applied, so the core must keep the applied set
    other = random_cal();
    write_calibration(other, 32);
    wait_for_batch(5);
    wait_cycles($urandom_range(0, 150));
    set_ready(1'b0);
    wait_cycles(7);
    fork
      core_reset_pulse(10);
      begin
        wait_cycles(5);
        #(drive_delay());
        res_ready = 1'b1;
      end
    join

    // streams restart at a frame start, offered from the first cycle
    queue_frame(3, SCENE);
    drain();
    expect_calibration(other, 32);

    // second reset while results leave, then rows of 16 pixels
    row_width = 16;
    configure(scene_cal, row_width);
    queue_frame(6, SCENE);
    wait_for_batch(batches_accepted + 3);
    while (beats_in_head < 7)
      @(posedge clk);
    core_reset_pulse(3);
    queue_frame(4, SCENE);
    drain();
  endtask

  // ---- APB reset ------------------------------------------------------------
  task automatic run_apb_reset();
    calib_t      other;
    calib_t      carried;
    logic [31:0] data;

    // reset values reach the core after both resets
    configs.push_back('0);
    row_width = 1280;
    queue_row_start(3);
    start_streams();
    drain();
    core_reset_pulse(4);

    row_width = 64;
    configure(scene_cal, row_width);
    queue_frame(6, SCENE);

    // register map and its error responses
    apb_expect(REG_ID, ID_VALUE);
    apb_access(1'b1, REG_ID, 32'h0, 1'b1, data);
    apb_access(1'b0, REG_UNMAPPED, 32'h0, 1'b1, data);
    apb_access(1'b1, REG_ROW_WIDTH + 12'h1, 32'h10, 1'b1, data);
    apb_access(1'b1, REG_ROW_WIDTH, 32'h0, 1'b1, data);
    apb_expect(REG_ROW_WIDTH, row_width);
    apb_expect(REG_CTRL, 32'h0);

    // write strobes, and an apply without its strobe
    apb_write_reg(REG_CAL, 32'haaaa_5555);
    apb_access(1'b1, REG_CAL, 32'h1234_5678, 1'b0, data, 4'b0011);
    apb_expect(REG_CAL, 32'haaaa_5678);
    apb_access(1'b1, REG_CAL, 32'h9876_0000, 1'b0, data, 4'b1100);
    apb_expect(REG_CAL, 32'h9876_5678);
    apb_access(1'b1, REG_CTRL, 32'h1, 1'b0, data, 4'b1110);
    apb_expect(REG_STATUS, 32'h0);

    // reset in mid-traffic with res_ready low, registers changed but not applied
    other = random_cal();
    write_calibration(other, 32);
    wait_for_batch(3);
    set_ready(1'b0);
    @(posedge apb_clk);
    #(apb_delay() + 0.213);
    apb_rst_n = 1'b0;
    wait_cycles(6);
    set_ready(1'b1);

    // access started in reset waits in its access phase until release
    fork
      apb_expect(REG_ID, ID_VALUE);
      begin
        repeat (6) @(posedge apb_clk);
        #(apb_delay());
        apb_rst_n = 1'b1;
      end
    join

    // registers back at reset values, traffic unchanged
    for (int f = 0; f < 4; f++)
      apb_expect(REG_CAL + 12'(4 * f), 32'h0);
    apb_expect(REG_DAMP, 32'h0);
    apb_expect(REG_ROW_WIDTH, ROW_WIDTH_RESET);
    apb_expect(REG_STATUS, 32'h0);

    // transfer open when the reset falls runs to its end
    carried = random_cal();
    write_calibration(carried, row_width);
    apply(carried);
    #0.4;
    apb_rst_n = 1'b0;
    repeat (20) @(posedge apb_clk);
    #(apb_delay());
    apb_rst_n = 1'b1;
    @(posedge apb_clk);
    min_config_for_new = configs.size() - 1;
    drain();
    queue_frame(1, SCENE);
    drain();
    if (last_config != configs.size() - 1)
      fail("the set carried through the APB reset was not used");
  endtask

  // ---- priors ahead of the pixels -------------------------------------------
  task automatic run_prior_lead();
    row_width = 64;
    configure(scene_cal, row_width);
    queue_frame(3, SCENE);

    // priors alone, then pixels throttled behind them
    prior_enable = 1'b1;
    wait_cycles(120);
    if (priors_accepted < PRIOR_LEAD)
      fail($sformatf("%0d prior samples taken with no pixel, %0d expected", priors_accepted, PRIOR_LEAD));
    pixel_throttle = 60;
    pixel_enable = 1'b1;
    drain();

    // one upstream queue, each row's samples ahead of its pixels
    pixel_throttle = 0;
    row_width = 32;
    configure(scene_cal, row_width);
    order_queue.delete();
    merged_order = 1'b1;
    queue_frame(8, SCENE);
    drain();
    merged_order = 1'b0;
  endtask

  // ---- priors behind the pixels ---------------------------------------------
  task automatic run_prior_lag();
    row_width = 64;
    configure(scene_cal, row_width);
    queue_frame(3, SCENE);

    // pixels first, priors late and slow
    pixel_enable = 1'b1;
    wait_cycles(400);
    prior_throttle = 80;
    prior_enable = 1'b1;
    drain();

    // pixels throttled alone
    prior_throttle = 0;
    pixel_throttle = 50;
    queue_frame(2, SCENE);
    drain();
  endtask

  // ---- calibration changes --------------------------------------------------
  task automatic run_calibration();
    calib_t      cal;
    bit          busy_seen;
    int          applies;
    row_width = 64;
    configure(scene_cal, row_width);
    queue_frame(6, SCENE);
    start_streams();

    // applies at random points of sustained traffic, some of them twice
    applies = 0;
    while (batches_accepted < 14) begin
      wait_cycles($urandom_range(20, 260));
      wait_not_busy(busy_seen);
      cal = random_cal();
      write_calibration(cal, row_width);
      apply(cal);
      if ($urandom_range(0, 1))
        apply(cal);
      applies++;
    end

    // apply while a batch is loaded, between its first and sixteenth beat
    wait_not_busy(busy_seen);
    cal = random_cal();
    write_calibration(cal, row_width);
    pixel_gap_last = 200;
    while (pixels_accepted % BATCH != 1)
      @(posedge clk);
    apply(cal);
    wait_not_busy(busy_seen);
    min_config_for_new = configs.size() - 1;
    pixel_gap_last = 0;
    drain();

    // two applies while the core is held in reset
    set_ready(1'b0);
    #(drive_delay() + 0.137);
    rst_n = 1'b0;
    clear_streams();
    res_ready = 1'b1;
    cal = random_cal();
    write_calibration(cal, row_width);
    apply(cal);
    apb_expect(REG_STATUS, 32'h3);
    cal = random_cal();
    write_calibration(cal, row_width);
    apply(cal);
    min_config_for_new = configs.size() - 1;
    wait_cycles(20);
    #(drive_delay());
    rst_n = 1'b1;
    queue_frame(1, SCENE);
    drain();
    apb_expect(REG_STATUS, 32'h0);
    if (last_config != configs.size() - 1)
      fail("the last set applied in reset was not used");
    $display("%0d applies during traffic", applies);

    // transfer time on an idle path, read at every APB cycle after the apply
    for (int i = 0; i < 9; i++)
      timed_apply(cal, i % 3);
  endtask

  // ---- row ends and saturating extremes -------------------------------------
  task automatic run_rows_extremes();
    calib_t cal;
    int     widths [4] = '{16, 48, 16, 64};
    int     rows [4]   = '{4, 2, 4, 1};
    for (int step = 0; step < 4; step++) begin
      case (step)
        0: begin
          cal.gain   = '0;
          cal.offset = '0;
          cal.lambda = 16'h0000;
        end
        1: begin
          cal.gain   = '1;
          cal.offset = '1;
          cal.lambda = 16'hffff;
        end
        2: begin
          cal = random_cal();
          cal.lambda = 16'hffff;
        end
        default: begin
          cal.gain   = '1;
          cal.offset = {16'h0000, 16'hffff, 16'h0000, 16'hffff};
          cal.lambda = 16'h0000;
        end
      endcase
      row_width = widths[step];
      configure(cal, row_width);
      queue_frame(rows[step], EXTREME);
      start_streams();
      drain();
    end

    // residuals at and just above a rounding tie
    row_width = BATCH * TIE_BATCHES;
    configure(tie_calibration(), row_width);
    queue_tie_row();
    drain();
  endtask

  // ---- watchdog -------------------------------------------------------------
  initial begin
    real limit_ns;
    if (!$value$plusargs("timeout_ns=%f", limit_ns))
      limit_ns = 30000.0;
    #(limit_ns);
    $display("ERROR %0.3f ns: watchdog expired", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // ---- main -----------------------------------------------------------------
  initial begin
    int model_errors;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    void'($urandom(seed));
    apb_phase_ns = 1.37 + 0.311 * (seed % 7);
    init_bench();
    power_up();

    model_errors = known_answer_errors();
    if (model_errors != 0)
      fail($sformatf("model known answers: %0d errors", model_errors));

    case (test_name)
      "workload":      run_workload();
      "stall_sweep":   run_stall_sweep();
      "stall_random":  run_stall_random();
      "batch_gaps":    run_batch_gaps();
      "core_reset":    run_core_reset();
      "apb_reset":     run_apb_reset();
      "prior_lead":    run_prior_lead();
      "prior_lag":     run_prior_lag();
      "calibration":   run_calibration();
      "rows_extremes": run_rows_extremes();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    if (beats_taken == 0)
      fail("no result beat seen");
    if (latency_first >= 0)
      $display("FIGURE latency_cycles %0d", latency_first);
    if (latency_first > LATENCY_LIMIT)
      fail($sformatf("latency %0d above %0d", latency_first, LATENCY_LIMIT));
    $display("%0d batches checked, %0d beats, %0d errors", batches_checked, beats_taken, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
