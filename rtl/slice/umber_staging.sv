module umber_staging (
  input  logic         clk,

  // dispatch read, data the next cycle
  input  logic         read_valid,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_row,
  output logic [127:0] read_data,

  // ingest write
  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  output logic         write_done
);

  logic [3:0]        read_hit;
  logic [3:0]        write_hit;
  logic [3:0]        read_select;
  logic [3:0][127:0] bank_data;

  // the read always wins its bank
  assign write_done = write_valid & !(read_valid & (read_bank == write_bank));

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign read_hit[bank] = read_valid & (read_bank == 2'(bank));
    assign write_hit[bank] = write_done & (write_bank == 2'(bank));

    umber_sram_256x128 u_bank (
      .clk(clk),
      .enable(read_hit[bank] | write_hit[bank]),
      .write(write_hit[bank]),
      .address(read_hit[bank] ? read_row : write_row),
      .write_data(write_data),
      .read_data(bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    read_select <= read_hit;
  end

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (read_select[bank])
        read_data = read_data | bank_data[bank];
    end
  end

endmodule
