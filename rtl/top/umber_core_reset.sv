module umber_core_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       test_mode,
  output logic [3:0] slice_reset_n,
  output logic       config_reset_n,
  output logic       centre_reset_n,
  output logic       rebuild_reset_n
);

  // release 18 cycles after the synchroniser, so that the configuration
  // handshake is back at rest before the core domain runs again
  localparam int STRETCH_CYCLES = 18;

  logic       synced_n;
  logic [4:0] stretch_count;
  logic       stretch_done;
  logic       domain_reset_n;

  umber_reset_sync u_sync (
    .clk(core_clk),
    .reset_n_in(core_rst_n),
    .test_mode(test_mode),
    .reset_n_out(synced_n)
  );

  always_ff @(posedge core_clk) begin
    if (!synced_n) begin
      stretch_count <= '0;
      stretch_done <= 1'b0;
    end
    else if (!stretch_done) begin
      stretch_count <= stretch_count + 5'd1;
      stretch_done <= (stretch_count == 5'(STRETCH_CYCLES - 1));
    end
  end

  // entry is not delayed by the stretch
  assign domain_reset_n = synced_n & stretch_done;

  // one register per destination, so every slice and every top group leaves reset on the same edge
  always_ff @(posedge core_clk) begin
    slice_reset_n <= {4{domain_reset_n}};
    config_reset_n <= domain_reset_n;
    centre_reset_n <= domain_reset_n;
    rebuild_reset_n <= domain_reset_n;
  end

endmodule
