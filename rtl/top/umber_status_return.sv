module umber_status_return
  import umber_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              reset_n,

  // decoder status inputs
  input  logic [DECODER_PORTS-1:0]          dec_sts_valid,
  output logic [DECODER_PORTS-1:0]          dec_sts_ready,
  input  logic [DECODER_PORTS*TAG_BITS-1:0] dec_sts_tag,
  input  logic [DECODER_PORTS-1:0]          dec_sts_ok,

  // slices
  output logic [SLICES-1:0]                 sts_valid,
  output logic [SLICES*ENTRY_BITS-1:0]      sts_entry,
  output logic [SLICES-1:0]                 sts_ok,

  // sources 4 to 7, to the rebuild engine
  output logic                              top_valid,
  output logic [TAG_BITS-1:0]               top_tag,
  output logic                              top_ok
);

  localparam int TOP_DESTINATION = SLICES;
  localparam int ROUTES = SLICES + 1;

  logic [DECODER_PORTS-1:0]          held;
  logic [DECODER_PORTS*TAG_BITS-1:0] tag_q;
  logic [DECODER_PORTS-1:0]          ok_q;
  logic [DECODER_PORTS-1:0]          ready_q;

  logic [ROUTES*DECODER_PORTS-1:0]   asking;
  logic [ROUTES*DECODER_PORTS-1:0]   winner;
  logic [DECODER_PORTS-1:0]          taken;
  logic [DECODER_PORTS-1:0]          held_next;
  logic [DECODER_PORTS-1:0]          waiting;
  logic [ROUTES*DECODER_PORTS-1:0]   offered;
  logic [DECODER_PORTS-1:0]          ready_next;

  // input registers, loaded on the cycle a status is taken
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < DECODER_PORTS; p++) begin
      if (ready_q[p]) begin
        tag_q[p*TAG_BITS +: TAG_BITS] <= dec_sts_tag[p*TAG_BITS +: TAG_BITS];
        ok_q[p] <= dec_sts_ok[p];
      end
    end
  end

  // route by the source field, sources 4 to 7 share the top route
  always_comb begin
    asking = '0;
    for (int p = 0; p < DECODER_PORTS; p++) begin
      logic [SOURCE_BITS-1:0] source;
      source = tag_q[p*TAG_BITS + ENTRY_BITS +: SOURCE_BITS];
      if (source[SOURCE_BITS-1])
        asking[TOP_DESTINATION*DECODER_PORTS + p] = held[p];
      else
        asking[int'(source[1:0])*DECODER_PORTS + p] = held[p];
    end
  end

  // lowest port first on every route
  always_comb begin
    taken = '0;
    for (int d = 0; d < ROUTES; d++) begin
      logic [DECODER_PORTS-1:0] route;
      route = asking[d*DECODER_PORTS +: DECODER_PORTS];
      winner[d*DECODER_PORTS +: DECODER_PORTS] = route & (~route + 1'b1);
      taken = taken | winner[d*DECODER_PORTS +: DECODER_PORTS];
    end
  end

  always_comb begin
    sts_entry = '0;
    sts_ok = '0;
    top_tag = '0;
    top_ok = 1'b0;
    for (int d = 0; d < SLICES; d++) begin
      sts_valid[d] = |asking[d*DECODER_PORTS +: DECODER_PORTS];
      for (int p = 0; p < DECODER_PORTS; p++) begin
        if (winner[d*DECODER_PORTS + p]) begin
          sts_entry[d*ENTRY_BITS +: ENTRY_BITS] = sts_entry[d*ENTRY_BITS +: ENTRY_BITS] | tag_q[p*TAG_BITS +: ENTRY_BITS];
          sts_ok[d] = sts_ok[d] | ok_q[p];
        end
      end
    end
    top_valid = |asking[TOP_DESTINATION*DECODER_PORTS +: DECODER_PORTS];
    for (int p = 0; p < DECODER_PORTS; p++) begin
      if (winner[TOP_DESTINATION*DECODER_PORTS + p]) begin
        top_tag = top_tag | tag_q[p*TAG_BITS +: TAG_BITS];
        top_ok = top_ok | ok_q[p];
      end
    end
  end

  assign held_next = (held & ~taken) | (dec_sts_valid & ready_q);

  // ready is registered, so it cannot see which slice a status is for. a status
  // is therefore seen waiting for one cycle first, and ready then rises on the
  // lowest waiting port of each route only. two statuses for one slice never
  // meet at the pins, and a decoder holds its status until it is taken.
  assign waiting = dec_sts_valid & ~ready_q & ~held_next;

  always_comb begin
    offered = '0;
    for (int p = 0; p < DECODER_PORTS; p++) begin
      logic [SOURCE_BITS-1:0] source;
      source = dec_sts_tag[p*TAG_BITS + ENTRY_BITS +: SOURCE_BITS];
      if (source[SOURCE_BITS-1])
        offered[TOP_DESTINATION*DECODER_PORTS + p] = waiting[p];
      else
        offered[int'(source[1:0])*DECODER_PORTS + p] = waiting[p];
    end
  end

  always_comb begin
    ready_next = '0;
    for (int d = 0; d < ROUTES; d++) begin
      logic [DECODER_PORTS-1:0] route;
      route = offered[d*DECODER_PORTS +: DECODER_PORTS];
      ready_next = ready_next | (route & (~route + 1'b1));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      held <= '0;
      ready_q <= '0;
    end
    else begin
      held <= held_next;
      ready_q <= ready_next;
    end
  end

  assign dec_sts_ready = ready_q;

endmodule
