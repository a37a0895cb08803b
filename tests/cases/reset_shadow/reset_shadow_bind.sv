// ===========================================================================
// reset_shadow_bind.sv   shadow tiles bound into the bench's sixteen tiles
// ===========================================================================

bind mpic_tb.dut.u_tile_0  reset_shadow #(.TILE(0))  u_reset_shadow (.*);
bind mpic_tb.dut.u_tile_1  reset_shadow #(.TILE(1))  u_reset_shadow (.*);
bind mpic_tb.dut.u_tile_2  reset_shadow #(.TILE(2))  u_reset_shadow (.*);
bind mpic_tb.dut.u_tile_3  reset_shadow #(.TILE(3))  u_reset_shadow (.*);
bind mpic_tb.dut.u_tile_4  reset_shadow #(.TILE(4))  u_reset_shadow (.*);
bind mpic_tb.dut.u_tile_5  reset_shadow #(.TILE(5))  u_reset_shadow (.*);
bind mpic_tb.dut.u_tile_6  reset_shadow #(.TILE(6))  u_reset_shadow (.*);
bind mpic_tb.dut.u_tile_7  reset_shadow #(.TILE(7))  u_reset_shadow (.*);
bind mpic_tb.dut.u_tile_8  reset_shadow #(.TILE(8))  u_reset_shadow (.*);
bind mpic_tb.dut.u_tile_9  reset_shadow #(.TILE(9))  u_reset_shadow (.*);
bind mpic_tb.dut.u_tile_10 reset_shadow #(.TILE(10)) u_reset_shadow (.*);
bind mpic_tb.dut.u_tile_11 reset_shadow #(.TILE(11)) u_reset_shadow (.*);
bind mpic_tb.dut.u_tile_12 reset_shadow #(.TILE(12)) u_reset_shadow (.*);
bind mpic_tb.dut.u_tile_13 reset_shadow #(.TILE(13)) u_reset_shadow (.*);
bind mpic_tb.dut.u_tile_14 reset_shadow #(.TILE(14)) u_reset_shadow (.*);
bind mpic_tb.dut.u_tile_15 reset_shadow #(.TILE(15)) u_reset_shadow (.*);
