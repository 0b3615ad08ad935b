// The Liberty gives the clock gate as a statetable, which read_liberty leaves
// out. This is its latch_posedge_precontrol behaviour: enables are taken
// while CLK is low and held while it is high.
`define SCAN_ICG(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enabled; \
  always_latch if (!CLK) enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule
