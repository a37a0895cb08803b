// ===========================================================================
// four_state_tb.sv       control outputs never unknown after reset
// ===========================================================================

`timescale 1ps / 1ps

module four_state_tb;

  localparam int CORE_HALF_LOW  = 444;
  localparam int CORE_HALF_HIGH = 445;
  localparam int APB_HALF       = 2500;

  localparam int CORE_RESET_CYCLES = 24;
  localparam int APB_RESET_CYCLES  = 6;
  localparam int CORE_SETTLE       = 6;
  localparam int APB_SETTLE        = 4;

  localparam int ROW_WIDTH    = 32;
  localparam int PIXEL_BEATS  = 64;
  localparam int PRIOR_BEATS  = PIXEL_BEATS / 2;
  localparam int RUN_CYCLES   = 1400;
  localparam int STATUS_POLLS = 200;
  localparam int ERROR_PRINTS = 10;

  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_ROW_WIDTH = 12'h00c;
  localparam logic [11:0] REG_DAMP      = 12'h010;
  localparam logic [11:0] REG_CAL       = 12'h020;

  // ---- ports ----------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pix_valid = 1'b0;
  logic [127:0] pix_data = '0;
  logic         pix_ready;
  logic         prior_valid = 1'b0;
  logic [31:0]  prior_data = '0;
  logic         prior_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready = 1'b1;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b1;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [3:0]   apb_strb = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [67:0]  scan_in = '0;
  logic [67:0]  scan_out;

  mpic_top dut (.*);

  // ---- clocks ---------------------------------------------------------------
  always begin
    #CORE_HALF_LOW clk = 1'b1;
    #CORE_HALF_HIGH clk = 1'b0;
  end

  always #APB_HALF apb_clk = ~apb_clk;

  // ---- checks ---------------------------------------------------------------
  // Each domain is judged at both edges of its own clock: its reset-low
  // outputs while the pin is low, and every control output from a few
  // cycles after the pin rises.
  logic core_in_reset = 1'b0;
  logic apb_in_reset  = 1'b0;
  logic core_checked  = 1'b0;
  logic apb_checked   = 1'b0;
  int   errors        = 0;
  int   core_edges    = 0;
  int   apb_edges     = 0;
  int   reset_edges   = 0;
  int   pixels_taken  = 0;
  int   priors_taken  = 0;
  int   results_seen  = 0;
  logic streams_on    = 1'b0;

  function automatic void report(string text);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("%0t ps: %s", $time, text);
  endfunction

  always @(posedge clk or negedge clk) begin
    if (core_in_reset) begin
      reset_edges++;
      if (pix_ready !== 1'b0 || prior_ready !== 1'b0 || res_valid !== 1'b0)
        report($sformatf("core reset: pix_ready %b prior_ready %b res_valid %b, wanted 0",
                         pix_ready, prior_ready, res_valid));
    end
    if (core_checked) begin
      core_edges++;
      if ($isunknown({pix_ready, prior_ready, res_valid}))
        report($sformatf("pix_ready %b prior_ready %b res_valid %b", pix_ready, prior_ready, res_valid));
    end
  end

  always @(posedge apb_clk or negedge apb_clk) begin
    if (apb_in_reset) begin
      reset_edges++;
      if (apb_ready !== 1'b0)
        report($sformatf("APB reset: apb_ready %b, wanted 0", apb_ready));
    end
    if (apb_checked) begin
      apb_edges++;
      if ($isunknown({apb_ready, apb_slverr}))
        report($sformatf("apb_ready %b apb_slverr %b", apb_ready, apb_slverr));
    end
  end

  always @(posedge clk) begin
    if (pix_valid && pix_ready === 1'b1)
      pixels_taken++;
    if (prior_valid && prior_ready === 1'b1)
      priors_taken++;
    if (res_valid === 1'b1)
      results_seen++;
  end

  // ---- APB transfers --------------------------------------------------------
  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data);
    int waits = 0;
    @(posedge apb_clk);
    #1;
    apb_sel   = 1'b1;
    apb_write = write;
    apb_addr  = address;
    apb_wdata = data;
    apb_strb  = 4'hf;
    @(posedge apb_clk);
    #1;
    apb_enable = 1'b1;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_ready !== 1'b1 && waits < 16);
    if (apb_ready !== 1'b1)
      report($sformatf("APB transfer at 0x%03h never completed", address));
    if (apb_slverr !== 1'b0)
      report($sformatf("APB transfer at 0x%03h answered slverr %b", address, apb_slverr));
    read_data = apb_rdata;
    #1;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
  endtask

  task automatic apb_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  // ---- streams --------------------------------------------------------------
  initial begin : pixel_source
    int sent;
    sent = 0;
    wait (streams_on);
    while (sent < PIXEL_BEATS) begin
      @(negedge clk);
      pix_valid = 1'b1;
      pix_data  = {$urandom, $urandom, $urandom, $urandom};
      @(posedge clk);
      while (pix_ready !== 1'b1)
        @(posedge clk);
      sent++;
    end
    @(negedge clk);
    pix_valid = 1'b0;
  end

  initial begin : prior_source
    int sent;
    sent = 0;
    wait (streams_on);
    while (sent < PRIOR_BEATS) begin
      @(negedge clk);
      prior_valid = 1'b1;
      prior_data  = $urandom;
      @(posedge clk);
      while (prior_ready !== 1'b1)
        @(posedge clk);
      sent++;
    end
    @(negedge clk);
    prior_valid = 1'b0;
  end

  // ---- sequence -------------------------------------------------------------
  initial begin
    logic [31:0] status;
    int polls;

    // both resets asserted before the first edge
    #100;
    rst_n         = 1'b0;
    apb_rst_n     = 1'b0;
    #1;
    core_in_reset = 1'b1;
    apb_in_reset  = 1'b1;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        core_in_reset = 1'b0;
        rst_n         = 1'b1;
        repeat (CORE_SETTLE) @(posedge clk);
        @(negedge clk);
        core_checked  = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_in_reset = 1'b0;
        apb_rst_n    = 1'b1;
        repeat (APB_SETTLE) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_checked  = 1'b1;
      end
    join

    // configuration and apply
    apb_write_word(REG_ROW_WIDTH, (ROW_WIDTH / 16) << 4);
    apb_write_word(REG_DAMP, 32'h0000_0100);
    for (int f = 0; f < 4; f++)
      apb_write_word(REG_CAL + 12'(4 * f), {16'(f), 16'h4000});
    apb_write_word(REG_CTRL, 32'h1);

    polls = 0;
    do begin
      apb_transfer(1'b0, REG_STATUS, '0, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < STATUS_POLLS);
    if (status[0] !== 1'b0)
      report($sformatf("STATUS.BUSY still %b after %0d reads", status[0], polls));

    // beats, with a short stall while the tiles run
    streams_on = 1'b1;
    repeat (RUN_CYCLES / 2) @(posedge clk);
    @(negedge clk);
    res_ready = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    res_ready = 1'b1;
    repeat (RUN_CYCLES / 2) @(posedge clk);

    $display("edges checked    %0d core, %0d APB, %0d in reset", core_edges, apb_edges, reset_edges);
    $display("beats taken      %0d pixels, %0d priors", pixels_taken, priors_taken);
    $display("results seen     %0d", results_seen);
    if (core_edges == 0 || apb_edges == 0 || reset_edges == 0)
      report("no edge was checked");
    if (errors != 0) begin
      $display("FAIL: %0d unknown or wrong control outputs", errors);
      $fatal(1);
    end
    $display("PASS: control outputs known at %0d core and %0d APB edges", core_edges, apb_edges);
    $finish;
  end

endmodule
