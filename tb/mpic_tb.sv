// ===========================================================================
// mpic_tb.sv             self-checking top-level testbench of MPIC
// ===========================================================================

`timescale 1ns / 1ps

module mpic_tb;

  import mpic_model_pkg::*;

  // ---- sizes ----------------------------------------------------------------
  localparam int LANES         = mpic_pkg::LANES;
  localparam int BATCH_CYCLES  = 4 * (29 + (112 + LANES - 1) / LANES);
  localparam int LATENCY_LIMIT = BATCH_CYCLES + 8;
  localparam int BATCH         = 16;
  localparam int ERROR_PRINTS  = 20;

  // ---- register map ---------------------------------------------------------
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_STATUS  = 12'h004;
  localparam logic [11:0] REG_WIDTH   = 12'h008;
  localparam logic [11:0] REG_LAMBDA  = 12'h00c;
  localparam logic [11:0] REG_GAIN    = 12'h010;
  localparam logic [11:0] REG_OFFSET  = 12'h020;

  localparam int CONTROL_APPLY = 0;
  localparam int STATUS_BUSY   = 0;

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
  real   apb_half_ns;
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

  // The APB clock starts at an odd phase so that its edges walk over the core clock.
  initial begin
    apb_clk = 1'b0;
    #0.001;
    #(apb_phase_ns);
    forever #(apb_half_ns) apb_clk = ~apb_clk;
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
  batch_t       loading;
  batch_t       batches [$];
  int           pixels_accepted;
  int           priors_accepted;
  int           priors_needed [$];
  int           batches_accepted;
  int           batches_checked;
  int           beats_in_head;
  int           row_width;

  // ---- edge counters --------------------------------------------------------
  longint cycle;
  longint advancing_edges;
  logic   stall_model;
  longint latency_first;
  longint latency_max;
  longint first_beat_cycles [$];
  int     ready_low_streak;
  int     beats_after_fall;
  int     beats_taken;
  bit     checks_armed;
  bit     pix_taken;
  bit     prior_taken;

  // ---- batch check ----------------------------------------------------------
  function automatic void check_batch(batch_t batch);
    int first;
    int match;
    first = (batch.min_config > last_config) ? batch.min_config : last_config;
    match = -1;
    for (int j = first; j < configs.size() && match < 0; j++) begin
      bit all_equal;
      all_equal = 1'b1;
      for (int k = 0; k < BATCH; k++)
        if (fit_pixel(batch.words[k], configs[j]) !== batch.results[k])
          all_equal = 1'b0;
      if (all_equal)
        match = j;
    end

    if (match < 0) begin
      for (int k = 0; k < BATCH; k++) begin
        logic [63:0] expected;
        expected = fit_pixel(batch.words[k], configs[configs.size() - 1]);
        if (expected !== batch.results[k]) begin
          fail($sformatf("batch %0d pixel %0d: expected %h seen %h (load word %h, %0d configurations tried)",
                         batch.index, k, expected, batch.results[k], batch.words[k], configs.size() - first));
          break;
        end
      end
      if (configs.size() == first)
        fail($sformatf("batch %0d: no configuration to check against", batch.index));
    end else begin
      last_config = match;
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
      if (latency_first < 0)
        latency_first = latency;
      if (latency > latency_max)
        latency_max = latency;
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
      fail("pixel beat accepted with nothing offered");
      return;
    end
    void'(pixel_queue.pop_front());
    slot = pixels_accepted % BATCH;
    loading.words[slot] = load_queue.pop_front();
    if (slot == 0)
      loading.min_config = min_config_for_new;
    if (slot == BATCH - 1) begin
      if (priors_needed.size() > 0 && priors_accepted < priors_needed[0])
        fail($sformatf("sixteenth beat of batch %0d accepted with %0d priors, %0d needed",
                       batches_accepted, priors_accepted, priors_needed[0]));
      if (priors_needed.size() > 0)
        void'(priors_needed.pop_front());
      loading.accept_edge = advancing_edges;
      loading.index = batches_accepted;
      batches.push_back(loading);
      batches_accepted++;
    end
    pixels_accepted++;
  endfunction

  function automatic void take_prior();
    if (prior_queue.size() == 0) begin
      fail("prior beat accepted with nothing offered");
      return;
    end
    void'(prior_queue.pop_front());
    priors_accepted++;
  endfunction

  // ---- edge monitor ---------------------------------------------------------
  always @(posedge clk) begin
    longint load_edge;
    cycle++;
    load_edge = advancing_edges;
    if (!stall_model)
      advancing_edges++;

    pix_taken   = checks_armed && pix_valid === 1'b1 && pix_ready === 1'b1;
    prior_taken = checks_armed && prior_valid === 1'b1 && prior_ready === 1'b1;

    if (checks_armed) begin
      if ($isunknown({pix_ready, prior_ready, res_valid}) && rst_n)
        fail("control output unknown after reset");
      if (!rst_n && (pix_ready !== 1'b0 || prior_ready !== 1'b0 || res_valid !== 1'b0))
        fail("ready or valid high while the core is in reset");

      if (pix_taken)
        take_pixel();
      if (prior_taken)
        take_prior();

      if (res_valid === 1'b1) begin
        if (ready_low_streak > 0) begin
          beats_after_fall++;
          if (beats_after_fall > 2)
            fail($sformatf("beat %0d after res_ready fell", beats_after_fall));
        end
        take_result(res_data, load_edge);
      end
    end

    if (res_ready === 1'b1) begin
      ready_low_streak = 0;
      beats_after_fall = 0;
    end else begin
      ready_low_streak++;
    end
    stall_model = rst_n && res_ready !== 1'b1;
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // ---- stream policies ------------------------------------------------------
  int pixel_wait;
  int prior_wait;
  int pixel_gap_last;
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
          pixel_wait += pixel_gap_last;
      end
      if (pix_valid && !pix_taken) begin
        // the offered beat stays until it is taken
      end else if (pixel_wait > 0 || !pixel_enable || pixel_queue.size() == 0) begin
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

  // ---- prior driver ---------------------------------------------------------
  initial begin
    prior_valid = 1'b0;
    prior_data  = '0;
    forever begin
      @(posedge clk);
      #(drive_delay());
      if (prior_taken)
        prior_wait = throttle_wait(prior_throttle);
      if (prior_valid && !prior_taken) begin
        // the offered beat stays until it is taken
      end else if (prior_wait > 0 || !prior_enable || prior_queue.size() == 0) begin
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

  // ---- result ready ---------------------------------------------------------
  task automatic set_ready(logic value);
    @(posedge clk);
    #(drive_delay());
    res_ready = value;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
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

  // ---- frame of rows --------------------------------------------------------
  task automatic queue_frame(int rows, content_t content);
    for (int row = 0; row < rows; row++) begin
      logic [31:0] samples [$];
      logic [31:0] priors [$];
      int          base_range;
      int          base_amplitude;
      base_range     = $urandom_range(20000, 40000);
      base_amplitude = $urandom_range(2000, 7000);

      // indirect-light samples
      for (int n = 0; n < row_width / 2; n++) begin
        logic [31:0] sample;
        case (content)
          SCENE:   sample = {16'(base_amplitude + 20 * n + $urandom_range(0, 200)),
                             16'(base_range + 40 * n + $urandom_range(0, 400))};
          RANDOM:  sample = $urandom;
          default: sample = {extreme16(), extreme16()};
        endcase
        samples.push_back(sample);
        prior_queue.push_back(sample);
      end
      interp_row(samples, priors);

      // pixels and their load words
      for (int c = 0; c < row_width; c++) begin
        logic [127:0] beat;
        int           need;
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

        // priors of the batch's last pixel, counted from the stream start
        if (c % BATCH == BATCH - 1) begin
          need = c / 2 + 4;
          if (need > row_width / 2)
            need = row_width / 2;
          priors_needed.push_back(priors_accepted + prior_queue.size() - row_width / 2 + need);
        end
      end
    end
  endtask

  // ===========================================================================
  // APB
  // ===========================================================================

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(posedge apb_clk);
    #(apb_delay());
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    apb_strb   = 4'hf;
    @(posedge apb_clk);
    #(apb_delay());
    apb_enable = 1'b1;

    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_ready === 1'b1)
        break;
      waits++;
      if (waits == 2000) begin
        fail($sformatf("APB access to %h never completed", addr));
        break;
      end
    end
    rdata = apb_rdata;
    if (apb_slverr !== 1'b0)
      fail($sformatf("APB access to %h ended with an error", addr));

    #(apb_delay());
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = 12'($urandom);
    apb_wdata  = $urandom;
  endtask

  task automatic apb_write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, unused);
  endtask

  task automatic apb_read_reg(input logic [11:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    apb_read_reg(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h", addr, data & mask, expected & mask));
  endtask

  // ---- configuration --------------------------------------------------------
  task automatic write_calibration(calib_t cal, int width);
    for (int f = 0; f < 4; f++) begin
      apb_write_reg(REG_GAIN + 12'(4 * f), {16'h0, cal.gain[f]});
      apb_write_reg(REG_OFFSET + 12'(4 * f), {16'h0, cal.offset[f]});
    end
    apb_write_reg(REG_LAMBDA, {16'h0, cal.lambda});
    apb_write_reg(REG_WIDTH, width);
  endtask

  task automatic apply(calib_t cal);
    apb_write_reg(REG_CONTROL, 32'(1) << CONTROL_APPLY);
    configs.push_back(cal);
  endtask

  task automatic wait_idle_status(output bit busy_seen);
    logic [31:0] status;
    busy_seen = 1'b0;
    for (int i = 0; i < 200; i++) begin
      apb_read_reg(REG_STATUS, status);
      if (status[STATUS_BUSY] === 1'b1)
        busy_seen = 1'b1;
      else
        return;
    end
    fail("configuration transfer still busy");
  endtask

  // The new set is pending in the core once busy clears, so every batch that starts later must use it.
  task automatic configure(calib_t cal, int width);
    bit busy_seen;
    write_calibration(cal, width);
    apply(cal);
    wait_idle_status(busy_seen);
    min_config_for_new = configs.size() - 1;
  endtask

  // ===========================================================================
  // Run control
  // ===========================================================================

  task automatic clear_streams();
    pix_valid   = 1'b0;
    prior_valid = 1'b0;
    pixel_queue.delete();
    prior_queue.delete();
    load_queue.delete();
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

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((batches.size() > 0 || pixel_queue.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (batches.size() > 0 || pixel_queue.size() > 0)
      fail($sformatf("%0d pixels unsent and %0d batches unreturned after %0d cycles",
                     pixel_queue.size(), batches.size(), limit));
    wait_cycles(4);
  endtask

  task automatic power_up();
    rst_n       = 1'b0;
    apb_rst_n   = 1'b0;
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
    clear_streams();
    batches_accepted   = 0;
    batches_checked    = 0;
    row_width          = 64;
    cycle              = 0;
    advancing_edges    = 0;
    stall_model        = 1'b0;
    latency_first      = -1;
    latency_max        = -1;
    first_beat_cycles.delete();
    ready_low_streak   = 0;
    beats_after_fall   = 0;
    beats_taken        = 0;
    checks_armed       = 1'b0;
    pix_taken          = 1'b0;
    prior_taken        = 1'b0;
    pixel_wait         = 0;
    prior_wait         = 0;
    pixel_gap_last     = 0;
    pixel_throttle     = 0;
    prior_throttle     = 0;
    pixel_enable       = 1'b0;
    prior_enable       = 1'b0;

    scene_cal.gain   = {16'd31000, 16'd23000, 16'd15000, 16'd9000};
    scene_cal.offset = {16'd60000, 16'd40000, 16'd20000, 16'd1000};
    scene_cal.lambda = 16'd3000;
  endtask

  task automatic report_figures(bit throughput);
    if (latency_first >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_first);
      if (latency_first > LATENCY_LIMIT)
        fail($sformatf("latency %0d above %0d", latency_first, LATENCY_LIMIT));
    end
    if (throughput) begin
      longint spacing;
      spacing = -1;
      if (first_beat_cycles.size() < 6)
        fail("too few batches to measure the batch time");
      for (int b = 4; b < first_beat_cycles.size(); b++) begin
        longint gap;
        gap = first_beat_cycles[b] - first_beat_cycles[b - 1];
        if (spacing < 0)
          spacing = gap;
        else if (gap != spacing)
          fail($sformatf("batch %0d started %0d cycles after the one before, others %0d", b, gap, spacing));
      end
      $display("FIGURE batch_cycles %0d", spacing);
      if (spacing != BATCH_CYCLES)
        fail($sformatf("batch time %0d cycles, expected %0d", spacing, BATCH_CYCLES));
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // ---- sustained workload ---------------------------------------------------
  task automatic run_workload();
    configure(scene_cal, 64);
    row_width = 64;
    queue_frame(8, SCENE);
    start_streams();
    drain(200000);
    report_figures(1'b1);
  endtask

  // ---- watchdog -------------------------------------------------------------
  initial begin
    real limit_ns;
    if (!$value$plusargs("timeout_ns=%f", limit_ns))
      limit_ns = 200000.0;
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
    apb_half_ns  = 2.5;
    apb_phase_ns = 1.37 + 0.311 * (seed % 7);
    init_bench();
    power_up();

    model_errors = known_answer_errors();
    if (model_errors != 0)
      fail($sformatf("model known answers: %0d errors", model_errors));

    case (test_name)
      "workload": run_workload();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    if (beats_taken == 0)
      fail("no result beat seen");
    $display("%0d batches checked, %0d beats, %0d errors", batches_checked, beats_taken, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
