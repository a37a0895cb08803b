// ===========================================================================
// ICGx1_ASAP7_75t_L.sv   behavioural clock gate for RTL simulation
// ===========================================================================

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Transparent while the clock is low, so the enable is held over the high phase
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
