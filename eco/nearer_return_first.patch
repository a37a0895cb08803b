diff -ru a/rtl/param_update.sv b/rtl/param_update.sv
--- a/rtl/param_update.sv
+++ b/rtl/param_update.sv
@@ -85,10 +85,17 @@
   assign amp_indirect = param[3];
 
   // ---- result ---------------------------------------------------------------------------
+  // The nearer return with an amplitude goes first
+  logic        swap;
+  logic [63:0] ordered;
+
+  assign swap = (param[3] != 16'd0) && ((param[1] == 16'd0) || (param[2] < param[0]));
+  assign ordered = swap ? {param[1], param[0], param[3], param[2]} : {param[3], param[2], param[1], param[0]};
+
   gated_reg #(.W(64)) u_result (
     .clk, .rst, .test_enable,
     .enable (result & run),
-    .d      ({param[3], param[2], param[1], param[0]}),
+    .d      (ordered),
     .q      (res_data)
   );
 
diff -ru a/tb/mpic_model_check.sv b/tb/mpic_model_check.sv
--- a/tb/mpic_model_check.sv
+++ b/tb/mpic_model_check.sv
@@ -42,14 +42,61 @@
     return beat;
   endfunction
 
+  // ---- order rule -----------------------------------------------------------
+  // Parameters {a2, r2, a1, r1} and the result beat that the rule gives
+  localparam int          ORDER_CASES = 10;
+  localparam logic [63:0] ORDER_IN [ORDER_CASES] = '{
+    // a2 above 0 with a1 at 0 or r2 below r1
+    64'h1b58_2ee0_1388_7530,
+    64'hffff_fffe_ffff_ffff,
+    64'h0fa0_9c40_0000_1388,
+    64'h0001_0000_0000_ffff,
+    // any other case
+    64'h1b58_7530_1388_2ee0,
+    64'h0001_0001_0001_0000,
+    64'h1b58_4e20_1388_4e20,
+    64'h0000_0000_ffff_ffff,
+    64'h0000_2ee0_0000_7530,
+    64'h0000_1234_0000_1234
+  };
+  localparam logic [63:0] ORDER_OUT [ORDER_CASES] = '{
+    64'h1388_7530_1b58_2ee0,
+    64'hffff_ffff_ffff_fffe,
+    64'h0000_1388_0fa0_9c40,
+    64'h0000_ffff_0001_0000,
+    64'h1b58_7530_1388_2ee0,
+    64'h0001_0001_0001_0000,
+    64'h1b58_4e20_1388_4e20,
+    64'h0000_0000_ffff_ffff,
+    64'h0000_2ee0_0000_7530,
+    64'h0000_1234_0000_1234
+  };
+
+  function automatic int order_errors();
+    int errors;
+    errors = 0;
+    for (int i = 0; i < ORDER_CASES; i++) begin
+      logic [63:0] beat;
+      beat = nearer_first(ORDER_IN[i]);
+      if (beat !== ORDER_OUT[i] || order_swapped(ORDER_IN[i]) !== (ORDER_OUT[i] != ORDER_IN[i])) begin
+        $display("order case %0d: %h gives %h, expected %h", i, ORDER_IN[i], beat, ORDER_OUT[i]);
+        errors++;
+      end
+    end
+    return errors;
+  endfunction
+
   initial begin
     int   errors;
+    int   order_mistakes;
     int   seed;
     real  seed_error [4];
     real  fit_error [4];
 
     errors = known_answer_errors();
     $display("known answers: %0d errors", errors);
+    order_mistakes = order_errors();
+    $display("order rule: %0d errors", order_mistakes);
 
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
@@ -77,7 +124,7 @@
         start[2] = truth[2] + $urandom_range(0, 1600) - 800;
         start[3] = truth[3] + $urandom_range(0, 1600) - 800;
         load_word = {16'(start[3]), 16'(start[2]), 16'(start[1]), 16'(start[0]), synth_pixel(truth)[95:0]};
-        result = fit_pixel(load_word, cal);
+        result = fit_unordered(load_word, cal);
         for (int k = 0; k < 4; k++) begin
           seed_error[k] += real'((start[k] > truth[k]) ? start[k] - truth[k] : truth[k] - start[k]) / PIXELS;
           fit_error[k]  += real'((int'(result[16 * k +: 16]) > truth[k]) ? int'(result[16 * k +: 16]) - truth[k]
@@ -92,6 +139,8 @@
 
     if (errors != 0)
       $error("model known answers failed");
+    if (order_mistakes != 0)
+      $error("order rule known answers failed");
     $finish;
   end
 
diff -ru a/tb/mpic_model_pkg.sv b/tb/mpic_model_pkg.sv
--- a/tb/mpic_model_pkg.sv
+++ b/tb/mpic_model_pkg.sv
@@ -244,7 +244,9 @@
   endfunction
 
   // ---- fit of one pixel -----------------------------------------------------
-  function automatic logic [63:0] fit_pixel(logic [159:0] load_word, calib_t cal);
+  // Parameters after the fourth iteration, labelled by their seeds as
+  // {a2, r2, a1, r1}
+  function automatic logic [63:0] fit_unordered(logic [159:0] load_word, calib_t cal);
     pixel_t  pix;
     params_t prm;
     pix = unpack_pixel(load_word[127:0]);
@@ -257,6 +259,26 @@
     return {16'(prm.a2), 16'(prm.r2), 16'(prm.a1), 16'(prm.r1)};
   endfunction
 
+  // ---- result order ---------------------------------------------------------
+  function automatic bit order_swapped(logic [63:0] unordered);
+    logic [15:0] r1;
+    logic [15:0] a1;
+    logic [15:0] r2;
+    logic [15:0] a2;
+    {a2, r2, a1, r1} = unordered;
+    return a2 != 16'd0 && (a1 == 16'd0 || r2 < r1);
+  endfunction
+
+  function automatic logic [63:0] nearer_first(logic [63:0] unordered);
+    if (order_swapped(unordered))
+      return {unordered[31:0], unordered[63:32]};
+    return unordered;
+  endfunction
+
+  function automatic logic [63:0] fit_pixel(logic [159:0] load_word, calib_t cal);
+    return nearer_first(fit_unordered(load_word, cal));
+  endfunction
+
   // ---- prior interpolation --------------------------------------------------
   function automatic longint edge_sample(logic [15:0] row [$], int n);
     if (n < 0)
diff -ru a/tb/mpic_tb.sv b/tb/mpic_tb.sv
--- a/tb/mpic_tb.sv
+++ b/tb/mpic_tb.sv
@@ -163,6 +163,7 @@
   int           priors_accepted;
   int           batches_accepted;
   int           batches_checked;
+  int           swapped_beats;
   int           beats_in_head;
   int           row_width;
   int           stalled_last_beats;
@@ -191,33 +192,44 @@
   longint      apb_end_edge;
 
   // ---- batch check ----------------------------------------------------------
+  // Swapped beats are counted from the fits of the matching set, or of the
+  // last allowed set when none matches.
   function automatic void check_batch(batch_t batch);
-    int first;
-    int match;
+    int          first;
+    int          match;
+    logic [63:0] unordered [BATCH];
     first = (batch.min_config > last_config) ? batch.min_config : last_config;
     match = -1;
     for (int j = first; j <= batch.max_config && match < 0; j++) begin
       bit all_equal;
       all_equal = 1'b1;
-      for (int k = 0; k < BATCH && all_equal; k++)
-        if (fit_pixel(batch.words[k], configs[j]) !== batch.results[k])
+      for (int k = 0; k < BATCH && all_equal; k++) begin
+        unordered[k] = fit_unordered(batch.words[k], configs[j]);
+        if (nearer_first(unordered[k]) !== batch.results[k])
           all_equal = 1'b0;
+      end
       if (all_equal)
         match = j;
     end
 
     if (match >= 0) begin
       last_config = match;
+      foreach (unordered[k])
+        swapped_beats += int'(order_swapped(unordered[k]));
     end else if (first > batch.max_config) begin
       fail($sformatf("batch %0d: no configuration allowed (from %0d to %0d)", batch.index, first, batch.max_config));
     end else begin
+      bit reported;
+      reported = 1'b0;
       for (int k = 0; k < BATCH; k++) begin
         logic [63:0] expected;
-        expected = fit_pixel(batch.words[k], configs[batch.max_config]);
-        if (expected !== batch.results[k]) begin
+        unordered[k] = fit_unordered(batch.words[k], configs[batch.max_config]);
+        expected = nearer_first(unordered[k]);
+        swapped_beats += int'(order_swapped(unordered[k]));
+        if (expected !== batch.results[k] && !reported) begin
           fail($sformatf("batch %0d pixel %0d: expected %h seen %h, load word %h, configurations %0d to %0d tried",
                          batch.index, k, expected, batch.results[k], batch.words[k], first, batch.max_config));
-          break;
+          reported = 1'b1;
         end
       end
     end
@@ -763,6 +775,94 @@
     end
   endtask
 
+  // ---- nearer-return cases --------------------------------------------------
+  localparam string NEARER_CASES = "tests/cases/nearer_return/cases.hex";
+  localparam int    CASE_LIMIT   = 1024;
+
+  int          case_counts [string];
+  logic [15:0] swapped_range_bits;
+  logic [15:0] swapped_amplitude_bits;
+  logic [15:0] kept_range_bits;
+  logic [15:0] kept_amplitude_bits;
+
+  function automatic void count_case(string name, bit condition);
+    if (!case_counts.exists(name))
+      case_counts[name] = 0;
+    case_counts[name] += int'(condition);
+  endfunction
+
+  function automatic void classify_case(logic [63:0] unordered);
+    logic [15:0] r1;
+    logic [15:0] a1;
+    logic [15:0] r2;
+    logic [15:0] a2;
+    bit          both;
+    {a2, r2, a1, r1} = unordered;
+    both = a1 != 16'd0 && a2 != 16'd0;
+
+    // order rule
+    count_case("crossed ranges", both && r2 < r1);
+    count_case("r2 one below r1", both && int'(r2) + 1 == int'(r1));
+    count_case("equal ranges", both && r2 == r1);
+    count_case("ranges in seed order", both && r2 > r1);
+    count_case("a1 zero with r2 above r1", a1 == 16'd0 && a2 != 16'd0 && r2 > r1);
+    count_case("a2 zero with r2 below r1", a1 != 16'd0 && a2 == 16'd0 && r2 < r1);
+    count_case("both amplitudes zero", a1 == 16'd0 && a2 == 16'd0);
+
+    // field extremes
+    count_case("r1 at 0", r1 == 16'h0000);
+    count_case("r1 at 65535", r1 == 16'hffff);
+    count_case("a1 at 0", a1 == 16'h0000);
+    count_case("a1 at 65535", a1 == 16'hffff);
+    count_case("r2 at 0", r2 == 16'h0000);
+    count_case("r2 at 65535", r2 == 16'hffff);
+    count_case("a2 at 0", a2 == 16'h0000);
+    count_case("a2 at 65535", a2 == 16'hffff);
+
+    // bits in which the two orders differ
+    if (order_swapped(unordered)) begin
+      swapped_range_bits     |= r1 ^ r2;
+      swapped_amplitude_bits |= a1 ^ a2;
+    end else begin
+      kept_range_bits        |= r1 ^ r2;
+      kept_amplitude_bits    |= a1 ^ a2;
+    end
+  endfunction
+
+  // Every sample of the row is the case's prior, so every interpolated
+  // prior equals it.
+  task automatic queue_case_row(logic [159:0] cases [$], int first);
+    logic [31:0] samples [$];
+    logic [31:0] priors [$];
+    int          samples_before;
+    samples_before = priors_accepted + prior_queue.size();
+    for (int n = 0; n < row_width / 2; n++) begin
+      samples.push_back(cases[first][159:128]);
+      prior_queue.push_back(cases[first][159:128]);
+      order_queue.push_back(1'b0);
+    end
+    interp_row(samples, priors);
+    for (int b = 0; b < row_width / BATCH; b++) begin
+      int last;
+      last = 8 * b + 10;
+      if (last > row_width / 2 - 1)
+        last = row_width / 2 - 1;
+      priors_needed.push_back(samples_before + last + 1);
+    end
+
+    for (int c = 0; c < row_width; c++) begin
+      logic [159:0] word;
+      word = {priors[c], cases[first + c][127:0]};
+      if (word !== cases[first + c])
+        fail($sformatf("case %0d: prior %h from the row's samples, %h in the case file",
+                       first + c, priors[c], cases[first + c][159:128]));
+      pixel_queue.push_back(word[127:0]);
+      load_queue.push_back(word);
+      order_queue.push_back(1'b1);
+      classify_case(fit_unordered(word, scene_cal));
+    end
+  endtask
+
   // ===========================================================================
   // APB
   // ===========================================================================
@@ -988,6 +1088,7 @@
     clear_streams();
     batches_accepted   = 0;
     batches_checked    = 0;
+    swapped_beats      = 0;
     row_width          = 64;
     stalled_last_beats = 0;
     last_sixteenth_edge  = 0;
@@ -1414,6 +1515,57 @@
     drain();
   endtask
 
+  // ---- nearer return first --------------------------------------------------
+  // The case file starts with its number of load words. The array is filled
+  // with ones first, so missing or extra words are seen.
+  task automatic run_nearer_return();
+    logic [159:0] file_words [CASE_LIMIT + 2];
+    logic [159:0] cases [$];
+    int           count;
+
+    foreach (file_words[i])
+      file_words[i] = '1;
+    $readmemh(NEARER_CASES, file_words);
+    if (file_words[0] === '1 || file_words[0] == 0 || file_words[0] > CASE_LIMIT || file_words[0] % BATCH != 0) begin
+      fail($sformatf("%s gives %h as its number of load words", NEARER_CASES, file_words[0]));
+      return;
+    end
+    count = int'(file_words[0]);
+    for (int i = 1; i <= count; i++)
+      cases.push_back(file_words[i]);
+    if (file_words[count] === '1 || file_words[count + 1] !== '1)
+      fail($sformatf("%s does not hold exactly %0d load words", NEARER_CASES, count));
+
+    case_counts.delete();
+    swapped_range_bits     = '0;
+    swapped_amplitude_bits = '0;
+    kept_range_bits        = '0;
+    kept_amplitude_bits    = '0;
+    row_width = BATCH;
+    configure(scene_cal, row_width);
+    for (int first = 0; first < count; first += row_width)
+      queue_case_row(cases, first);
+    start_streams();
+    drain();
+
+    // categories of the case file
+    foreach (case_counts[name]) begin
+      $display("%0d cases: %s", case_counts[name], name);
+      if (case_counts[name] == 0)
+        fail($sformatf("no case of %s", name));
+    end
+    // A result bit shows its select only where the two returns differ in it,
+    // so every bit must differ in some swapped case and in some kept one.
+    if (swapped_range_bits !== '1 || swapped_amplitude_bits !== '1)
+      fail($sformatf("the returns of the swapped cases differ only in range bits %h and amplitude bits %h",
+                     swapped_range_bits, swapped_amplitude_bits));
+    if (kept_range_bits !== '1 || kept_amplitude_bits !== '1)
+      fail($sformatf("the returns of the kept cases differ only in range bits %h and amplitude bits %h",
+                     kept_range_bits, kept_amplitude_bits));
+    if (swapped_beats == 0)
+      fail("no swapped beat in the nearer-return cases");
+  endtask
+
   // ---- watchdog -------------------------------------------------------------
   initial begin
     real limit_ns;
@@ -1454,6 +1606,7 @@
       "prior_lag":     run_prior_lag();
       "calibration":   run_calibration();
       "rows_extremes": run_rows_extremes();
+      "nearer_return": run_nearer_return();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1461,6 +1614,7 @@
       fail("no result beat seen");
     if (latency_first >= 0)
       $display("FIGURE latency_cycles %0d", latency_first);
+    $display("FIGURE swapped_beats %0d", swapped_beats);
     if (latency_first > LATENCY_LIMIT)
       fail($sformatf("latency %0d above %0d", latency_first, LATENCY_LIMIT));
     $display("%0d batches checked, %0d beats, %0d errors", batches_checked, beats_taken, errors);
