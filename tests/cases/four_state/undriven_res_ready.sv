// ===========================================================================
// undriven_res_ready.sv  res_ready left floating after reset
// ===========================================================================

module undriven_res_ready;

  initial begin
    wait (four_state_tb.core_checked);
    force four_state_tb.res_ready = 1'bz;
  end

endmodule
