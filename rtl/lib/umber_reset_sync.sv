module umber_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic synced_n;

  umber_sync u_sync (
    .clk(clk),
    .data_in(reset_n_in),
    .data_out(synced_n)
  );

  // scan drives the reset from its pin, past the synchroniser
  assign reset_n_out = test_mode ? reset_n_in : synced_n;

endmodule
