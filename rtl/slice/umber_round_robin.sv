module umber_round_robin (
  input  logic [3:0] request,
  input  logic [1:0] last,
  output logic [3:0] grant,
  output logic [1:0] index
);

  logic [1:0] candidate;

  // the requester just after last wins, so the loop runs from lowest priority up
  always_comb begin
    grant = '0;
    index = last;
    candidate = last;
    for (int step = 4; step >= 1; step--) begin
      candidate = last + 2'(step);
      if (request[candidate]) begin
        grant = 4'b0001 << candidate;
        index = candidate;
      end
    end
  end

endmodule
