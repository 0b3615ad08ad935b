module umber_fail_log #(
  parameter int WIDTH = 26
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_record,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_record
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 3;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    pop_taken;
  logic                    push_taken;
  logic [DEPTH*WIDTH-1:0]  entries;

  // a push with the log full is dropped unless a pop frees an entry in the same cycle
  assign pop_taken = pop & head_valid;
  assign push_taken = push & ((count != (POINTER_BITS+1)'(DEPTH)) | pop_taken);
  assign head_valid = (count != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else begin
      if (push_taken)
        write_pointer <= write_pointer + 1'b1;
      if (pop_taken)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER_BITS+1)'(push_taken) - (POINTER_BITS+1)'(pop_taken);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    umber_clock_gate u_gate (
      .clk(clk),
      .enable((push_taken & (write_pointer == POINTER_BITS'(i))) | !reset_n),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_record;
    end

    assign entries[i*WIDTH +: WIDTH] = entry;
  end

  // entries are not reset, so an empty log reads as zero
  assign head_record = {WIDTH{head_valid}} & entries[read_pointer*WIDTH +: WIDTH];

endmodule
