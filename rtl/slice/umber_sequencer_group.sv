module umber_sequencer_group #(
  parameter int SIZE = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [SIZE-1:0]      write,
  input  logic [SIZE-1:0][2:0] next_state,
  input  logic [SIZE-1:0][3:0] next_rereads,
  input  logic [SIZE-1:0]      next_sensed,
  output logic [SIZE-1:0][2:0] state,
  output logic [SIZE-1:0][3:0] rereads,
  output logic [SIZE-1:0]      sensed
);

  logic enable;
  logic gated_clk;

  // the gate is held open in reset so that every state register sees it
  assign enable = (|write) | !rst_n;

  umber_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < SIZE; index++) begin
      if (!rst_n) begin
        state[index] <= 3'd0;
      end
      else if (write[index]) begin
        state[index] <= next_state[index];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < SIZE; index++) begin
      if (write[index]) begin
        rereads[index] <= next_rereads[index];
        sensed[index] <= next_sensed[index];
      end
    end
  end

endmodule
