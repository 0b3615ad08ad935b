module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input [6:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] mem [0:127];

  // as in the kit's fakeram models, a read during a write returns the old word
  // and the output is unknown after a cycle without ce_in
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
