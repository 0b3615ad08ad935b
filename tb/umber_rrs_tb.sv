`timescale 1ns/1ps

module umber_rrs_tb;

  import umber_pkg::*;
  import umber_tb_pkg::*;
  import umber_reference_model_pkg::*;
  import umber_port_models_pkg::*;

`ifdef UMBER_FINAL
  localparam logic [31:0] EXPECTED_ID = 32'h5252_0002;
`else
  localparam logic [31:0] EXPECTED_ID = 32'h5252_0001;
`endif
  localparam real HCLK_PERIOD = 2.5;
`ifdef UMBER_FINAL
  localparam longint CYCLE_LIMIT = 400000;
`else
  localparam longint CYCLE_LIMIT = 120000;
`endif
  localparam longint STALL_LIMIT = 20000;

  // hclk rising edges with hresetn low
  localparam int FABRIC_RESET_MIN_EDGES = 3;
  localparam int FABRIC_RESET_SETTLE_EDGES = 4;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CORE_STATE = 16'h0004;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0100;
  localparam logic [15:0] ADDRESS_REBUILD_DONE = 16'h0108;
  localparam logic [15:0] ADDRESS_FAIL_COUNT = 16'h010C;
  localparam logic [15:0] ADDRESS_FAIL_LOG = 16'h0110;
  localparam logic [15:0] ADDRESS_STRAY_STATUS = 16'h0114;

  // clocks and resets
  real core_period;
  logic core_clk;
  logic core_rst_n;
  logic hclk;
  logic hresetn;

  // block pins
  logic [511:0]  ch_data;
  logic [15:0]   ch_sop;
  logic [15:0]   ch_valid;
  logic [15:0]   ch_ready;
  logic [15:0]   ch_admit;
  logic [1023:0] rr_cmd;
  logic [15:0]   rr_valid;
  logic [15:0]   rr_ready;
  logic [767:0]  dec_data;
  logic [65:0]   dec_tag;
  logic [5:0]    dec_last;
  logic [5:0]    dec_valid;
  logic [5:0]    dec_ready;
  logic [5:0]    dec_sts_valid;
  logic [5:0]    dec_sts_ready;
  logic [65:0]   dec_sts_tag;
  logic [5:0]    dec_sts_ok;
  logic [127:0]  rb_data;
  logic [10:0]   rb_tag;
  logic          rb_last;
  logic          rb_valid;
  logic          rb_ready;
  logic          ahb_hsel;
  logic [15:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          scan_en;
  logic          test_mode;
  logic [8:0]    scan_in;
  logic [8:0]    scan_out;

  assign ahb_hready = ahb_hreadyout;

  // block outputs as they stood through the cycle that ends at the next rising edge
  logic [15:0]   pin_ch_ready;
  logic [15:0]   pin_ch_admit;
  logic [1023:0] pin_rr_cmd;
  logic [15:0]   pin_rr_valid;
  logic [767:0]  pin_dec_data;
  logic [65:0]   pin_dec_tag;
  logic [5:0]    pin_dec_last;
  logic [5:0]    pin_dec_valid;
  logic [5:0]    pin_dec_sts_ready;
  logic [127:0]  pin_rb_data;
  logic [10:0]   pin_rb_tag;
  logic          pin_rb_last;
  logic          pin_rb_valid;

  always @(negedge core_clk) begin
    ch_ready <= pin_ch_ready;
    ch_admit <= pin_ch_admit;
    rr_cmd <= pin_rr_cmd;
    rr_valid <= pin_rr_valid;
    dec_data <= pin_dec_data;
    dec_tag <= pin_dec_tag;
    dec_last <= pin_dec_last;
    dec_valid <= pin_dec_valid;
    dec_sts_ready <= pin_dec_sts_ready;
    rb_data <= pin_rb_data;
    rb_tag <= pin_rb_tag;
    rb_last <= pin_rb_last;
    rb_valid <= pin_rb_valid;
  end


  umber_rrs dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ch_data(ch_data),
    .ch_sop(ch_sop),
    .ch_valid(ch_valid),
    .ch_ready(pin_ch_ready),
    .ch_admit(pin_ch_admit),
    .rr_cmd(pin_rr_cmd),
    .rr_valid(pin_rr_valid),
    .rr_ready(rr_ready),
    .dec_data(pin_dec_data),
    .dec_tag(pin_dec_tag),
    .dec_last(pin_dec_last),
    .dec_valid(pin_dec_valid),
    .dec_ready(dec_ready),
    .dec_sts_valid(dec_sts_valid),
    .dec_sts_ready(pin_dec_sts_ready),
    .dec_sts_tag(dec_sts_tag),
    .dec_sts_ok(dec_sts_ok),
    .rb_data(pin_rb_data),
    .rb_tag(pin_rb_tag),
    .rb_last(pin_rb_last),
    .rb_valid(pin_rb_valid),
    .rb_ready(rb_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // models
  channel_model channels[16];
  decoder_model decoders[6];
  host_buffer_model host_buffer;
  prng random;
  string test_name;

  // monitor state
  bit models_running;
  bit in_core_reset;
  longint reset_fall_cycle;
  longint reset_rise_cycle;
  bit checks_armed;
  logic [5:0] previous_dec_valid;
  logic [5:0] previous_dec_ready;
  logic [767:0] previous_dec_data;
  logic [65:0] previous_dec_tag;
  logic [5:0] previous_dec_last;
  logic [15:0] previous_rr_valid;
  logic [15:0] previous_rr_ready;
  logic [1023:0] previous_rr_cmd;
  bit previous_rb_valid;
  bit previous_rb_ready;
  logic [127:0] previous_rb_data;
  logic [10:0] previous_rb_tag;
  bit previous_rb_last;
  bit previous_first_seen[6];
  longint lower_port_deadline[6];
  longint turnaround_start[6];
  int turnaround_source[6];
  int turnaround_max;
  int turnaround_samples;
  int soft_span_max;
  int soft_span_samples;
  longint source_last_end[5];
  bit link_probe;
  int link_probe_checks;
  int link_gap_cycles;
  int first_source[6];
  bit rebuild_skew_reported;

  // clocks
  initial begin
    core_period = 1.176;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 0;
    #0.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // core cycle: sample the pins, step the models, drive the pins
  always @(posedge core_clk) begin
    logic [511:0] next_ch_data;
    logic [15:0] next_ch_sop;
    logic [15:0] next_ch_valid;
    logic [15:0] next_rr_ready;
    logic [5:0] next_dec_ready;
    logic [5:0] next_sts_valid;
    logic [65:0] next_sts_tag;
    logic [5:0] next_sts_ok;

    core_cycle++;
`ifdef UMBER_FINAL
    model.age_clock();
`endif

    if (!core_rst_n && !in_core_reset) begin
      in_core_reset = 1;
      reset_fall_cycle = core_cycle;
    end
    if (core_rst_n && in_core_reset) begin
      in_core_reset = 0;
      reset_rise_cycle = core_cycle;
      checks_armed = 1;
    end

    // the channel controllers, decoders and host buffer share the core reset, and stay idle until the
    // block's ports are surely quiet, so that a pulse shorter than the quiet time moves no stale transfer
    if (in_core_reset || core_cycle < reset_fall_cycle + 6) begin
      if (models_running) begin
        model.reset();
        foreach (channels[index])
          channels[index].reset();
        foreach (decoders[index])
          decoders[index].reset();
        host_buffer.reset();
        clear_monitors();
        models_running = 0;
      end
      if (core_cycle >= reset_fall_cycle + 6)
        check_ports_quiet();
      ch_data <= 0;
      ch_sop <= 0;
      ch_valid <= 0;
      rr_ready <= 0;
      dec_ready <= 0;
      dec_sts_valid <= 0;
      dec_sts_tag <= 0;
      dec_sts_ok <= 0;
      rb_ready <= 0;
    end
    else begin
      models_running = 1;
      if (checks_armed && core_cycle < reset_rise_cycle + 16)
        check_ports_quiet();
      else if (checks_armed)
        check_handshake_rules();

      check_status_destinations();

      foreach (decoders[port])
        decoders[port].clock(dec_valid[port], dec_data[128*port +: 128], dec_tag[11*port +: 11], dec_last[port], dec_sts_ready[port]);
      foreach (channels[channel])
        channels[channel].clock(ch_ready[channel], ch_admit[channel], rr_valid[channel], rr_cmd[64*channel +: 64]);
      host_buffer.clock(rb_valid, rb_data, rb_tag, rb_last);

      watch_ports();

      foreach (channels[channel]) begin
        next_ch_data[32*channel +: 32] = channels[channel].data;
        next_ch_sop[channel] = channels[channel].sop;
        next_ch_valid[channel] = channels[channel].valid;
        next_rr_ready[channel] = channels[channel].rr_ready;
      end
      foreach (decoders[port]) begin
        next_dec_ready[port] = decoders[port].ready;
        next_sts_valid[port] = decoders[port].status_valid;
        next_sts_tag[11*port +: 11] = decoders[port].status_tag;
        next_sts_ok[port] = decoders[port].status_ok;
      end
      ch_data <= next_ch_data;
      ch_sop <= next_ch_sop;
      ch_valid <= next_ch_valid;
      rr_ready <= next_rr_ready;
      dec_ready <= next_dec_ready;
      dec_sts_valid <= next_sts_valid;
      dec_sts_tag <= next_sts_tag;
      dec_sts_ok <= next_sts_ok;
      rb_ready <= host_buffer.ready;
    end

    previous_dec_valid <= dec_valid;
    previous_dec_ready <= dec_ready;
    previous_dec_data <= dec_data;
    previous_dec_tag <= dec_tag;
    previous_dec_last <= dec_last;
    previous_rr_valid <= rr_valid;
    previous_rr_ready <= rr_ready;
    previous_rr_cmd <= rr_cmd;
    previous_rb_valid <= rb_valid;
    previous_rb_ready <= rb_ready;
    previous_rb_data <= rb_data;
    previous_rb_tag <= rb_tag;
    previous_rb_last <= rb_last;

    if (core_cycle > CYCLE_LIMIT) begin
      report_error($sformatf("test %s ran past %0d core cycles", test_name, CYCLE_LIMIT));
      $display("BENCH FAIL");
      $finish;
    end
    if (models_running && core_cycle > progress_cycle + STALL_LIMIT) begin
      report_error($sformatf("nothing moved at any port for %0d cycles", STALL_LIMIT));
      model.describe_live();
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void clear_monitors();
    foreach (lower_port_deadline[port]) begin
      lower_port_deadline[port] = NEVER;
      turnaround_start[port] = NEVER;
      previous_first_seen[port] = 0;
    end
    foreach (source_last_end[source])
      source_last_end[source] = NEVER;
  endfunction

  // no port takes a transfer while the logic behind it is in reset
  function automatic void check_ports_quiet();
    if (ch_ready != 0 || rr_valid != 0 || dec_valid != 0 || dec_sts_ready != 0 || rb_valid != 0 || ch_admit != 0)
      report_error($sformatf("port active in core reset, %0d cycles after core_rst_n %s: ch_ready %04h rr_valid %04h dec_valid %02h dec_sts_ready %02h rb_valid %0d ch_admit %04h",
                             in_core_reset ? core_cycle - reset_fall_cycle : core_cycle - reset_rise_cycle, in_core_reset ? "fell" : "rose",
                             ch_ready, rr_valid, dec_valid, dec_sts_ready, rb_valid, ch_admit));
  endfunction

  // valid held with its payload until accepted
  function automatic void check_handshake_rules();
    if (core_cycle < reset_rise_cycle + 17)
      return;
    for (int port = 0; port < 6; port++)
      if (previous_dec_valid[port] && !previous_dec_ready[port])
        if (!dec_valid[port] || dec_data[128*port +: 128] != previous_dec_data[128*port +: 128]
            || dec_tag[11*port +: 11] != previous_dec_tag[11*port +: 11] || dec_last[port] != previous_dec_last[port])
          report_error($sformatf("port %0d dropped or changed a beat that was not accepted", port));
    for (int channel = 0; channel < 16; channel++)
      if (previous_rr_valid[channel] && !previous_rr_ready[channel])
        if (!rr_valid[channel] || rr_cmd[64*channel +: 64] != previous_rr_cmd[64*channel +: 64])
          report_error($sformatf("channel %0d dropped or changed a command that was not accepted", channel));
    if (previous_rb_valid && !previous_rb_ready)
      if (!rb_valid || rb_data != previous_rb_data || rb_tag != previous_rb_tag || rb_last != previous_rb_last)
        report_error("rb_ dropped or changed a beat that was not accepted");
  endfunction

  // one status a cycle for each slice and for the rebuild engine
  function automatic void check_status_destinations();
    int taken[5];
    int source;
    foreach (taken[index])
      taken[index] = -1;
    for (int port = 0; port < 6; port++)
      if (dec_sts_valid[port] && dec_sts_ready[port]) begin
        source = dec_sts_tag[11*port + 8 +: 3];
        if (source <= 4) begin
          if (taken[source] >= 0)
            report_error($sformatf("two statuses for source %0d taken in one cycle: tag %s on port %0d and tag %s on port %0d", source,
                                   tag_text(dec_sts_tag[11*taken[source] +: 11]), taken[source], tag_text(dec_sts_tag[11*port +: 11]), port));
          taken[source] = port;
        end
      end
  endfunction

  function automatic bit port_soft(int port);
    return port >= HARD_PORTS;
  endfunction

  function automatic int port_source(int port);
    if (decoders[port].current != null)
      return decoders[port].current.tag[10:8];
    if (decoders[port].first_valid_seen)
      return first_source[port];
    return -1;
  endfunction

  // slices with a codeword of the class staged and not yet shown at a port
  function automatic void waiting_sources(bit soft_class, output int all_mask, output int old_mask);
    int all_count[4];
    int old_count[4];
    int source;
    model.waiting_counts(soft_class, core_cycle - 64, all_count, old_count);
    for (int port = 0; port < 6; port++)
      if (decoders[port].first_valid_seen && decoders[port].current == null && port_soft(port) == soft_class) begin
        source = first_source[port];
        if (source < 4) begin
          if (all_count[source] > 0)
            all_count[source]--;
          if (old_count[source] > 0)
            old_count[source]--;
        end
      end
    all_mask = 0;
    old_mask = 0;
    for (int slice = 0; slice < 4; slice++) begin
      if (all_count[slice] > 0)
        all_mask |= 1 << slice;
      if (old_count[slice] > 0)
        old_mask |= 1 << slice;
    end
  endfunction

  function automatic bit any_other_busy(int port);
    for (int other = 0; other < 6; other++)
      if (other != port && decoders[other].busy())
        return 1;
    return 0;
  endfunction

  // port choice, turnaround, spans and link gaps, from what the decoder models saw this edge
  function automatic void watch_ports();
    int all_mask;
    int old_mask;
    int source;
    bit clean;
    int measured;
    dispatch_record dispatch;

    // rebuilt beats leave on rb_ and on the hard port together
    if (model.rb_active != null && !rebuild_skew_reported)
      if (model.rb_active.port_started) begin
        measured = model.rb_active.port_beats - model.rb_active.rb_beats;
        if (measured > 6 || measured < -6) begin
          report_error($sformatf("rebuilt codeword: %0d beats taken at the port and %0d on rb_", model.rb_active.port_beats, model.rb_active.rb_beats));
          rebuild_skew_reported = 1;
        end
      end

    for (int port = 0; port < 6; port++) begin
      // a new codeword shows its first beat
      if (decoders[port].first_valid_seen && !previous_first_seen[port]) begin
        source = dec_tag[11*port + 8 +: 3];
        first_source[port] = source;
        lower_port_deadline[port] = NEVER;
        // only a source whose link was free just before can have been granted this port recently
        if (source < SLICES && !model.rebuild_busy())
          if (source_last_end[source] == NEVER || source_last_end[source] + 12 < core_cycle)
            for (int lower = port_soft(port) ? HARD_PORTS : 0; lower < port; lower++)
              if (!decoders[lower].busy() && decoders[lower].idle_since + 12 < core_cycle && lower_port_deadline[lower] == NEVER)
                lower_port_deadline[lower] = core_cycle + 12;
        if (turnaround_start[port] != NEVER) begin
          measured = int'(core_cycle - turnaround_start[port]);
          if (source == turnaround_source[port]) begin
            turnaround_samples++;
            if (measured > turnaround_max)
              turnaround_max = measured;
            if (measured > 8)
              report_error($sformatf("port %0d: next codeword of slice %0d valid %0d cycles after the last beat, more than 8", port, source, measured));
          end
          turnaround_start[port] = NEVER;
        end
        for (int other = 0; other < 6; other++)
          if (other != port && turnaround_start[other] != NEVER && turnaround_source[other] == source)
            turnaround_start[other] = NEVER;
      end
      previous_first_seen[port] = decoders[port].first_valid_seen || decoders[port].current != null;

      // a port granted to a source that still streams elsewhere, or to the rebuild engine, looks idle until that stream starts
      if (lower_port_deadline[port] != NEVER) begin
        if (decoders[port].busy())
          lower_port_deadline[port] = NEVER;
        else if (core_cycle > lower_port_deadline[port]) begin
          lower_port_deadline[port] = core_cycle + 16;
          if (!any_other_busy(port) && !model.rebuild_busy()) begin
            report_error($sformatf("port %0d stayed idle while a higher port of its class took a codeword", port));
            lower_port_deadline[port] = NEVER;
          end
        end
      end

      // a codeword completes at this port
      while (decoders[port].finished.size() != 0) begin
        dispatch = decoders[port].finished[0];
        decoders[port].finished.delete(0);
        source = dispatch.tag[10:8];

        if (dispatch.ready_held && source != SOURCE_REBUILD) begin
          measured = int'(core_cycle - dispatch.first_valid_cycle) + 1;
          if (measured != dispatch.beats_total)
            report_error($sformatf("port %0d tag %s spans %0d cycles with ready held, expected %0d", port, tag_text(dispatch.tag), measured, dispatch.beats_total));
          if (port_soft(port)) begin
            soft_span_samples++;
            if (measured > soft_span_max)
              soft_span_max = measured;
          end
        end

        if (link_probe && dispatch.codeword != null && source < SLICES)
          if (source_last_end[source] != NEVER && dispatch.codeword.ready_cycle + 64 < source_last_end[source]
              && dispatch.first_valid_cycle > source_last_end[source]) begin
            link_probe_checks++;
            link_gap_cycles += int'(dispatch.first_valid_cycle - source_last_end[source] - 1);
            if (dispatch.first_valid_cycle != source_last_end[source] + 1)
              report_error($sformatf("slice %0d link idle %0d cycles between back-to-back codewords", source,
                                     dispatch.first_valid_cycle - source_last_end[source] - 1));
          end
        if (source < 5)
          source_last_end[source] = core_cycle;

        // arm a turnaround measurement when exactly one slice waits for this class
        if (source >= 5)
          continue;
        waiting_sources(port_soft(port), all_mask, old_mask);
        clean = old_mask != 0 && all_mask == old_mask && $countones(all_mask) == 1 && !model.rebuild_busy();
        for (int other = 0; other < 6; other++)
          if (other != port) begin
            if (port_soft(other) == port_soft(port) && !decoders[other].busy())
              clean = 0;
            if (port_source(other) >= 0 && port_source(other) < 4)
              if (all_mask[port_source(other)])
                clean = 0;
          end
        if (clean) begin
          turnaround_start[port] = core_cycle;
          turnaround_source[port] = $clog2(all_mask);
        end
      end
    end
  endfunction

  // AHB-Lite master
  int ahb_wait_states;

  // the master reads the slave's outputs as they stood through the cycle that just ended, so sample them mid-cycle
  logic sampled_hreadyout;
  logic sampled_hresp;
  logic [31:0] sampled_hrdata;

  always @(negedge hclk) begin
    sampled_hreadyout <= ahb_hreadyout;
    sampled_hresp <= ahb_hresp;
    sampled_hrdata <= ahb_hrdata;
  end

  // fabric reset outputs
  int hreset_cycles;
  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_cycles++;

      // the mid-cycle samples show the outputs as the edge before this one left them
      if (hreset_cycles > FABRIC_RESET_SETTLE_EDGES && (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0))
        report_error($sformatf("AHB port shows hreadyout %b hresp %b after %0d hclk edges with hresetn low",
                               sampled_hreadyout, sampled_hresp, hreset_cycles - 1));
    end
    else begin
      hreset_cycles = 0;
    end
  end

  // drive just after the edge, so that the slave samples the new values at the next edge and not this one
  task automatic hclk_step();
    @(posedge hclk);
    #0.2;
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data, input logic [2:0] size,
                              input bit aligned, output logic [31:0] read_data, output bit error, output bit aborted);
    int waits;
    bit error_first;
    if (!aligned)
      hclk_step();
    aborted = 0;
    error = 0;
    read_data = 0;
    ahb_hsel <= 1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    hclk_step();
    waits = 0;
    while (sampled_hreadyout !== 1'b1 && hresetn && waits < 400) begin
      waits++;
      hclk_step();
    end
    if (waits == 400)
      report_error($sformatf("AHB address phase to %04h not taken in 400 cycles", address));
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 0;
    ahb_hwdata <= write ? write_data : 32'h0;
    waits = 0;
    error_first = 0;
    hclk_step();
    while (sampled_hreadyout !== 1'b1) begin
      if (!hresetn) begin
        aborted = 1;
        return;
      end
      error_first = sampled_hresp;
      waits++;
      if (waits == 400) begin
        report_error($sformatf("AHB transfer to %04h took 400 wait states", address));
        aborted = 1;
        return;
      end
      hclk_step();
    end
    ahb_wait_states = waits;
    read_data = sampled_hrdata;
    error = sampled_hresp;
    if (error && !error_first)
      report_error($sformatf("AHB ERROR to %04h without its first cycle", address));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] value, input bit expect_error = 0);
    bit error;
    bit aborted;
    ahb_transfer(0, address, 0, 3'd2, 0, value, error, aborted);
    if (!aborted && error != expect_error)
      report_error($sformatf("AHB read of %04h answered %s", address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] value, input bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(1, address, value, 3'd2, 0, unused, error, aborted);
    if (!aborted && error != expect_error)
      report_error($sformatf("AHB write of %04h answered %s", address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  // credits may follow a write that sets ENABLE before its response returns, and may precede one that clears it
  task automatic write_control(input int steps, input bit enable);
    if (enable)
      model.set_control(steps, enable);
    ahb_write(ADDRESS_CONTROL, {23'd0, enable, 4'd0, steps[3:0]});
    model.set_control(steps, enable);
  endtask

  task automatic write_retry(input int slice, input int index, input logic [27:0] value);
    logic [31:0] unused;
    bit error;
    bit aborted;
    model.retry_write_issued(slice, index, value);
    ahb_transfer(1, 16'h1000 + 16'(slice * 256 + index * 4), {4'd0, value}, 3'd2, 0, unused, error, aborted);
    if (error)
      report_error($sformatf("retry write slice %0d entry %0d answered ERROR", slice, index));
    model.retry_write_done(slice, index, error || aborted);
  endtask

  task automatic program_retry();
    for (int slice = 0; slice < 4; slice++)
      for (int lane = 0; lane < 4; lane++)
        for (int die = 0; die < 4; die++)
          write_retry(slice, 16 * lane + die, 28'(random.next()));
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      ahb_read(ADDRESS_CORE_STATE, value);
      polls++;
    end while (value[0] && polls < 200);
    if (value[0])
      report_error("CORE_STATE still shows the core in reset");
  endtask

  // counters, failure log and entries at a quiet time
  task automatic check_registers();
    logic [31:0] value;
    int expected;
    int in_use;

    if (model.enable)
      wait_idle_credits(300);

    // in-use bits of the context records against ENTRIES_IN_USE
    for (int slice = 0; slice < 4; slice++) begin
      in_use = 0;
      for (int entry = 0; entry < TRACKED_CODEWORDS; entry++) begin
        ahb_read(16'h2004 + 16'(slice * 16'h800 + entry * 8), value);
        in_use += int'(value[31]);
      end
      if (in_use != model.entries_in_use(slice))
        report_error($sformatf("slice %0d shows %0d context records in use, expected %0d", slice, in_use, model.entries_in_use(slice)));
    end

    for (int slice = 0; slice < 4; slice++) begin
      ahb_expect(16'h0200 + 16'(slice * 32), model.entries_in_use(slice), $sformatf("ENTRIES_IN_USE of slice %0d", slice));
      ahb_expect(16'h0204 + 16'(slice * 32), model.slice_stray[slice], $sformatf("SLICE_STRAY of slice %0d", slice));
      ahb_expect(16'h0208 + 16'(slice * 32), model.host_dropped[slice], $sformatf("HOST_DROPPED of slice %0d", slice));
      ahb_expect(16'h020C + 16'(slice * 32), model.retired[slice], $sformatf("RETIRED of slice %0d", slice));
    end
    ahb_expect(ADDRESS_REBUILD_DONE, model.rebuild_done, "REBUILD_DONE");
    ahb_expect(ADDRESS_FAIL_COUNT, model.fail_count, "FAIL_COUNT");
    ahb_expect(ADDRESS_STRAY_STATUS, model.stray_status, "STRAY_STATUS");
    while (model.fail_log.size() != 0)
      ahb_expect(ADDRESS_FAIL_LOG, model.fail_log.pop_front(), "FAIL_LOG");
    ahb_expect(ADDRESS_FAIL_LOG, 0, "FAIL_LOG when empty");
    ahb_expect(ADDRESS_CONTROL, {23'd0, model.enable, 4'd0, model.steps[3:0]}, "CONTROL");
  endtask

  // traffic
  function automatic codeword_record queue_host(int channel, int die, int fails);
    codeword_record codeword;
    codeword = model.new_codeword(channel, die, fails);
    channels[channel].add_host(codeword);
    return codeword;
  endfunction

  function automatic int random_fails(int steps, int rebuild_percent);
    int draw;
    draw = random.range(0, 99);
    if (draw < 70)
      return 0;
    if (draw < 90 - rebuild_percent)
      return random.range(1, steps);
    if (draw < 100 - rebuild_percent)
      return steps + 1;
    return random.chance(50) ? steps + 2 : 15;
  endfunction

  function automatic void cancel_queued();
    foreach (channels[channel]) begin
      foreach (channels[channel].host_queue[index])
        model.remove_live(channels[channel].host_queue[index]);
      channels[channel].host_queue.delete();
    end
  endfunction

  task automatic run_traffic(int cycles, int rebuild_percent, int fails_limit = 99);
    longint stop;
    int fails;
    stop = core_cycle + cycles;
    while (core_cycle < stop) begin
      @(posedge core_clk);
      for (int channel = 0; channel < 16; channel++)
        if (channels[channel].host_queue.size() < 2) begin
          fails = random_fails(model.steps, rebuild_percent);
          if (fails > fails_limit)
            fails = fails_limit;
          void'(queue_host(channel, random.range(0, 3), fails));
        end
    end
  endtask

  function automatic bit all_quiet();
    if (model.live_count() != 0 || model.rebuild_busy())
      return 0;
    foreach (channels[channel])
      if (!channels[channel].idle())
        return 0;
    foreach (decoders[port])
      if (decoders[port].busy() || decoders[port].statuses.size() != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_drain(int limit);
    longint stop;
    stop = core_cycle + limit;
    while (!all_quiet() && core_cycle < stop)
      @(posedge core_clk);
    if (model.trace)
      $display("drain from cycle %0d took %0d of %0d cycles", stop - limit, core_cycle - (stop - limit), limit);
    if (!all_quiet()) begin
      report_error($sformatf("traffic did not drain within %0d cycles", limit));
      model.describe_live();
      foreach (channels[channel])
        if (!channels[channel].idle())
          $display("  channel %0d: plane %s at word %0d, valid %0d, ch_ready %0d, %0d answers queued, rr_valid %0d",
                   channel, channels[channel].current == null ? "none" : $sformatf("kind %0d", channels[channel].current.kind),
                   channels[channel].word_index, channels[channel].valid, ch_ready[channel], channels[channel].answers.size(), rr_valid[channel]);
    end
    repeat (64) @(posedge core_clk);
  endtask

  // once host reads stop, every lane keeps its credit with an entry and a buffer behind it, which leaves each slice
  // one triple, so its multi-sense reads go one at a time and its rereads three at a time (one at a time on a channel)
  // the limit adds the busiest slice's escalations, every rebuild in turn, 2,000 cycles for planes under way and 10%,
  // which overstates the time because slices and rebuilds overlap
  function automatic int escalation_limit(int reread_cycles, int sense_cycles, int rebuild_cycles);
    int channel_rereads[16];
    int rereads[4];
    int reread_span[4];
    int senses[4];
    int rebuilds;
    int reread_limit;
    int busiest;
    int slice_cycles;
    int limit;
    codeword_record codeword;

    // escalations still due
    foreach (channel_rereads[channel])
      channel_rereads[channel] = 0;
    for (int slice = 0; slice < 4; slice++) begin
      rereads[slice] = 0;
      reread_span[slice] = 0;
      senses[slice] = 0;
    end
    rebuilds = 0;
    foreach (model.live[index]) begin
      codeword = model.live[index];
      reread_limit = codeword.fails < model.steps ? codeword.fails : model.steps;
      if (reread_limit > codeword.attempt)
        channel_rereads[codeword.channel] += reread_limit - codeword.attempt;
      if (codeword.fails > model.steps && codeword.attempt <= model.steps + 1 && !(codeword.stage inside {CW_AWAIT_REBUILD, CW_REBUILDING, CW_DONE}))
        senses[codeword.slice]++;
      if (codeword.fails > model.steps + 1)
        rebuilds++;
    end

    // busiest slice
    foreach (channel_rereads[channel]) begin
      rereads[channel / 4] += channel_rereads[channel];
      if (channel_rereads[channel] * reread_cycles > reread_span[channel / 4])
        reread_span[channel / 4] = channel_rereads[channel] * reread_cycles;
    end
    busiest = 0;
    limit = 0;
    for (int slice = 0; slice < 4; slice++) begin
      if (rereads[slice] * reread_cycles / 3 > reread_span[slice])
        reread_span[slice] = rereads[slice] * reread_cycles / 3;
      slice_cycles = reread_span[slice] + senses[slice] * sense_cycles;
      if (slice_cycles > limit) begin
        limit = slice_cycles;
        busiest = slice;
      end
    end

    limit = (2000 + limit + rebuilds * rebuild_cycles) * 11 / 10;
    $display("drain limit %0d cycles: %0d multi-sense reads and %0d rereads due on slice %0d, %0d rebuilds", limit, senses[busiest], rereads[busiest], busiest, rebuilds);
    return limit;
  endfunction

  task automatic wait_busy(int port, int limit);
    longint stop;
    stop = core_cycle + limit;
    while (!decoders[port].busy() && core_cycle < stop)
      @(posedge core_clk);
    if (!decoders[port].busy())
      report_error($sformatf("port %0d received no codeword within %0d cycles", port, limit));
  endtask

  // every channel has been given a credit since the last core reset
  task automatic wait_credits(int limit);
    longint stop;
    bit all;
    stop = core_cycle + limit;
    do begin
      @(posedge core_clk);
      all = 1;
      for (int channel = 0; channel < 16; channel++)
        if (model.admits[channel] == 0)
          all = 0;
    end while (!all && core_cycle < stop);
    if (!all)
      report_error($sformatf("not every channel was given a credit within %0d cycles", limit));
  endtask

  // an idle block with ENABLE set keeps a credit on every channel, because credits take at most buffer 6 and one triple
  task automatic wait_idle_credits(int limit);
    longint stop;
    stop = core_cycle + limit;
    while (!(credits_held(0) && credits_held(1) && credits_held(2) && credits_held(3)) && core_cycle < stop)
      @(posedge core_clk);
    for (int channel = 0; channel < 16; channel++)
      if (model.credits[channel] == 0)
        report_error($sformatf("channel %0d holds no credit %0d cycles after the block went idle with ENABLE set", channel, limit));
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1;
  endtask

  task automatic bench_start();
    core_rst_n = 0;
    hresetn = 0;
    repeat (12) @(posedge core_clk);
    #0.2;
    hresetn = 1;
    repeat (8) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1;
    wait_core_ready();
    wait_credits(200);
    ahb_expect(ADDRESS_ID, EXPECTED_ID, "ID");
    ahb_expect(ADDRESS_CONTROL, 32'h0000_0102, "CONTROL after reset");
    program_retry();
  endtask

  // planes that were overtaken by a later command's plane on their channel, by kind
  function automatic void report_plane_order();
    int overtaken[6];
    int overtaking[6];
    foreach (overtaken[kind]) begin
      overtaken[kind] = 0;
      overtaking[kind] = 0;
    end
    foreach (channels[channel])
      foreach (overtaken[kind]) begin
        overtaken[kind] += channels[channel].overtaken[kind];
        overtaking[kind] += channels[channel].overtaking[kind];
      end
    $display("planes overtaken by a later command: host %0d, reread %0d, multi-sense %0d/%0d/%0d, member %0d",
             overtaken[0], overtaken[1], overtaken[2], overtaken[3], overtaken[4], overtaken[5]);
    $display("planes sent ahead of an earlier command: host %0d, reread %0d, multi-sense %0d/%0d/%0d, member %0d",
             overtaking[0], overtaking[1], overtaking[2], overtaking[3], overtaking[4], overtaking[5]);
  endfunction

  task automatic bench_end();
    int hold_early;
    int hold_late;
    wait_drain(40000);
    check_registers();
    $display("FIGURE cycles %0d", core_cycle);

    hold_early = 0;
    hold_late = 0;
    foreach (channels[channel]) begin
      if (channels[channel].hold_longest_early > hold_early)
        hold_early = channels[channel].hold_longest_early;
      if (channels[channel].hold_longest_late > hold_late)
        hold_late = channels[channel].hold_longest_late;
    end
    $display("longest channel hold %0d cycles up to the fourth data word, %0d after it", hold_early, hold_late);
    $display("FIGURE channel_hold_cycles %0d", hold_early > hold_late ? hold_early : hold_late);
    if (model.rebuilds_finished != 0)
      $display("rebuilds %0d, member reads of the first at cycle %0d, status of the last at %0d, longest %0d cycles from member reads to status",
               model.rebuilds_finished, model.rebuild_first_start, model.rebuild_last_status, model.rebuild_longest);
    if (model.rebuilds_finished != 0)
      $display("member reads of one rebuild presented over at most %0d cycles", model.member_spread_longest);
    if (model.senses_finished != 0)
      $display("multi-sense reads %0d, longest %0d cycles from the last hard status to the soft status, of which %0d waited for the command",
               model.senses_finished, model.sense_longest, model.sense_wait_longest);
    report_plane_order();
    if (turnaround_samples != 0) begin
      $display("turnaround samples %0d", turnaround_samples);
      $display("FIGURE port_turnaround_cycles %0d", turnaround_max);
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // commanded planes on these channels complete late, so that host reads issued after them arrive first
  function automatic void slow_answers(int first, int last, bit slow);
    for (int channel = first; channel <= last; channel++) begin
      channels[channel].latency_min = slow ? 500 : 20;
      channels[channel].latency_max = slow ? 700 : 120;
      channels[channel].host_latency_max = slow ? 60 : 120;
    end
  endfunction

  function automatic int overtaken_count(int kind);
    int count;
    count = 0;
    foreach (channels[channel])
      count += channels[channel].overtaken[kind];
    return count;
  endfunction

  task automatic wait_stage(codeword_record codeword, codeword_stage_t stage, int attempt, int limit, string what);
    longint stop;
    stop = core_cycle + limit;
    while (!(codeword.stage == stage && codeword.attempt >= attempt) && core_cycle < stop)
      @(posedge core_clk);
    if (!(codeword.stage == stage && codeword.attempt >= attempt))
      report_error($sformatf("channel %0d die %0d: %s not seen within %0d cycles (stage %s, attempt %0d)",
                             codeword.channel, codeword.die, what, limit, codeword.stage.name(), codeword.attempt));
  endtask

  // host traffic kept queued on the channels of one slice until the flag drops
  bit steady_host;

  task automatic steady_host_traffic(int slice);
    steady_host = 1;
    fork
      while (steady_host) begin
        for (int lane = 0; lane < 4; lane++)
          if (channels[4 * slice + lane].host_queue.size() < 2)
            void'(queue_host(4 * slice + lane, random.range(0, 3), 0));
        @(posedge core_clk);
      end
    join_none
  endtask

  function automatic bit credits_held(int slice);
    for (int lane = 0; lane < 4; lane++)
      if (model.credits[4 * slice + lane] == 0)
        return 0;
    return 1;
  endfunction

  // tests
  task automatic test_hard();
    codeword_record single;
    codeword_record pair[2];
    for (int round = 0; round < 3; round++)
      for (int channel = 0; channel < 16; channel++)
        void'(queue_host(channel, random.range(0, 3), 0));
    wait_drain(20000);
    for (int slice = 0; slice < 4; slice++)
      if (model.retired[slice] != 12)
        report_error($sformatf("slice %0d retired %0d codewords, expected 12", slice, model.retired[slice]));

    // with every port idle, codewords take the lowest-numbered hard ports
    single = queue_host(5, 2, 0);
    wait_drain(3000);
    pair[0] = queue_host(6, 1, 0);
    pair[1] = queue_host(9, 3, 0);
    wait_drain(3000);
    if (single.dispatch_port != 0 || pair[0].dispatch_port > 1 || pair[1].dispatch_port > 1 || pair[0].dispatch_port == pair[1].dispatch_port)
      report_error($sformatf("idle ports taken were %0d, then %0d and %0d, expected 0, then 0 and 1",
                             single.dispatch_port, pair[0].dispatch_port, pair[1].dispatch_port));

    test_hard_order();
  endtask

  // hard codewords staged together on slice 3, while other slices hold every hard port, leave in round-robin order
  // of their plane buffers. each round stages the lanes in another order, so that the first buffer to leave changes
  task automatic test_hard_order();
    codeword_record blocker;
    codeword_record staged[4];
    int buffers[4];
    bit left[4];
    logic [31:0] value;
    longint start;
    int next;
    int previous;
    int distance;
    int best;
    string sent;
    string expected;

    for (int round = 0; round < 4; round++) begin
      for (int port = 0; port < HARD_PORTS; port++)
        decoders[port].hold_first = 1;
      for (int slice = 0; slice < 3; slice++)
        void'(queue_host(4 * slice, 0, 0));
      blocker = queue_host(1, 1, 0);
      start = core_cycle;
      while (blocker.ready_cycle == NEVER && core_cycle < start + 3000)
        @(posedge core_clk);
      repeat (200) @(posedge core_clk);

      for (int count = 0; count < 4; count++) begin
        staged[(round + count) % 4] = queue_host(12 + (round + count) % 4, count, 0);
        repeat (150) @(posedge core_clk);
      end
      start = core_cycle;
      while (!(staged[0].ready_cycle != NEVER && staged[1].ready_cycle != NEVER && staged[2].ready_cycle != NEVER && staged[3].ready_cycle != NEVER)
             && core_cycle < start + 4000)
        @(posedge core_clk);
      repeat (20) @(posedge core_clk);
      foreach (staged[lane])
        if (staged[lane].stage != CW_RECEIVING || staged[lane].ready_cycle == NEVER)
          report_error($sformatf("round %0d: codeword of channel %0d was not held staged", round, 12 + lane));
      for (int port = 0; port < HARD_PORTS; port++)
        decoders[port].hold_first = 0;
      wait_drain(6000);

      foreach (staged[lane]) begin
        ahb_read(16'h2000 + 16'(3 * 16'h800 + staged[lane].entry * 8), value);
        buffers[lane] = int'(value[26:24]);
      end
      $display("round %0d of slice 3 staged hard codewords: buffers %0d %0d %0d %0d, left at cycles %0d %0d %0d %0d", round,
               buffers[0], buffers[1], buffers[2], buffers[3], staged[0].dispatch_cycle, staged[1].dispatch_cycle, staged[2].dispatch_cycle, staged[3].dispatch_cycle);

      // order of leaving against the buffer order from the first to leave
      sent = "";
      expected = "";
      foreach (left[lane])
        left[lane] = 0;
      for (int count = 0; count < 4; count++) begin
        next = -1;
        foreach (staged[lane])
          if (!left[lane] && (next < 0 || staged[lane].dispatch_cycle < staged[next].dispatch_cycle))
            next = lane;
        left[next] = 1;
        sent = {sent, $sformatf(" %0d", buffers[next])};
        if (count == 0)
          previous = buffers[next];
      end
      foreach (left[lane])
        left[lane] = 0;
      for (int count = 0; count < 4; count++) begin
        best = 8;
        foreach (staged[lane])
          if (!left[lane]) begin
            distance = (buffers[lane] - previous + 7) % 7;
            if (distance < best) begin
              best = distance;
              next = lane;
            end
          end
        left[next] = 1;
        previous = buffers[next];
        expected = {expected, $sformatf(" %0d", buffers[next])};
      end
      if (sent != expected)
        report_error($sformatf("round %0d: slice 3 sent its staged hard codewords from buffers%s, expected%s", round, sent, expected));
    end
  endtask

  task automatic test_reread();
    write_control(3, 1);
    for (int channel = 0; channel < 16; channel++) begin
      void'(queue_host(channel, random.range(0, 3), 1 + channel % 3));
      void'(queue_host(channel, random.range(0, 3), 0));
      void'(queue_host(channel, random.range(0, 3), 3 - channel % 3));
    end
    wait_drain(20000);
    write_control(1, 1);
    for (int channel = 0; channel < 16; channel += 3)
      void'(queue_host(channel, random.range(0, 3), 1));
    wait_drain(10000);

    // three rereads on one channel of each slice while it holds rr_ready low
    write_control(2, 1);
    for (int lane = 0; lane < 4; lane++) begin
      codeword_record stacked[$];
      longint start;
      bit failed;
      for (int slice = 0; slice < 4; slice++) begin
        channels[4 * slice + lane].rr_ready_percent = 0;
        for (int count = 0; count < 3; count++)
          stacked.push_back(queue_host(4 * slice + lane, count, 1));
      end
      start = core_cycle;
      do begin
        @(posedge core_clk);
        failed = 1;
        foreach (stacked[index])
          if (stacked[index].stage != CW_AWAIT_COMMAND)
            failed = 0;
      end while (!failed && core_cycle < start + 8000);
      if (!failed)
        report_error($sformatf("lane %0d: the stacked codewords did not all fail their first decode", lane));
      repeat (100) @(posedge core_clk);
      for (int slice = 0; slice < 4; slice++)
        channels[4 * slice + lane].rr_ready_percent = 100;
      wait_drain(10000);
    end

    // sixteen codewords of slice 3 decoded with their statuses held, then the failures released one at a time
    // while the rereads already issued hold the free buffers, so that entries fall due while others wait. the
    // reference model holds every command to the cyclic order of entry numbers
    begin
      codeword_record batch[$];
      longint start;
      bit done;
      int port;
      write_control(3, 1);
      foreach (decoders[index])
        decoders[index].hold_status = 1;
      for (int count = 0; count < 4; count++)
        for (int lane = 0; lane < 4; lane++)
          batch.push_back(queue_host(12 + lane, random.range(0, 3), 2));
      start = core_cycle;
      do begin
        @(posedge core_clk);
        done = 1;
        foreach (batch[index])
          if (!batch[index].dispatch_complete)
            done = 0;
      end while (!done && core_cycle < start + 10000);
      if (!done)
        report_error("slice 3: the held codewords did not all reach their decoders");
      foreach (decoders[index])
        decoders[index].hold_status = 0;
      while (decoders[0].held_count() + decoders[1].held_count() + decoders[2].held_count() + decoders[3].held_count() != 0) begin
        do
          port = random.range(0, HARD_PORTS - 1);
        while (decoders[port].held_count() == 0);
        decoders[port].release_oldest();
        repeat (random.range(20, 80)) @(posedge core_clk);
      end
      wait_drain(20000);
    end

    // four rereads on channel 2 while it holds rr_ready low. ENABLE is cleared once the fourth host plane has its
    // credit, so that no new credit takes a buffer and the fourth command waits for room behind the other three
    begin
      codeword_record stacked[$];
      int admits_needed;
      longint start;
      bit failed;
      admits_needed = model.admits[2] + 4 - model.credits[2];
      channels[2].rr_ready_percent = 0;
      for (int count = 0; count < 4; count++)
        stacked.push_back(queue_host(2, count, 1));
      start = core_cycle;
      while (model.admits[2] < admits_needed && core_cycle < start + 6000)
        @(posedge core_clk);
      channels[2].hold_host = 1;
      write_control(2, 0);
      channels[2].hold_host = 0;
      do begin
        @(posedge core_clk);
        failed = 1;
        foreach (stacked[index])
          if (stacked[index].stage != CW_AWAIT_COMMAND)
            failed = 0;
      end while (!failed && core_cycle < start + 8000);
      if (!failed)
        report_error("channel 2: the four stacked codewords did not all fail their first decode");
      repeat (200) @(posedge core_clk);
      channels[2].rr_ready_percent = 100;
      write_control(2, 1);
      wait_drain(10000);
    end

    // a host read of die 9 uses its credit while a reread of die 3 is outstanding and completes first, on one
    // lane of each slice. a block that took planes in command order would send die 9's data with the reread's tag.
    write_control(1, 1);
    begin
      codeword_record reread_first[4];
      codeword_record host_second[4];
      for (int slice = 0; slice < 4; slice++) begin
        slow_answers(5 * slice, 5 * slice, 1);
        reread_first[slice] = queue_host(5 * slice, 3, 1);
      end
      for (int slice = 0; slice < 4; slice++)
        wait_stage(reread_first[slice], CW_RECEIVING, 1, 4000, "reread command");
      for (int slice = 0; slice < 4; slice++) begin
        if (model.credits[5 * slice] == 0)
          report_error($sformatf("channel %0d held no credit when its reread was issued", 5 * slice));
        host_second[slice] = queue_host(5 * slice, 9, 0);
      end
      wait_drain(6000);
      for (int slice = 0; slice < 4; slice++) begin
        slow_answers(5 * slice, 5 * slice, 0);
        if (reread_first[slice].stage != CW_DONE || host_second[slice].stage != CW_DONE)
          report_error($sformatf("channel %0d: reread of die 3 or host read of die 9 did not retire", 5 * slice));
        else if (host_second[slice].planes[0].header_cycle > reread_first[slice].planes[0].header_cycle)
          report_error($sformatf("channel %0d: the host plane of die 9 did not arrive ahead of the reread of entry %0d", 5 * slice, reread_first[slice].entry));
        else
          $display("channel %0d: host plane of die 9 at cycle %0d, reread plane of entry %0d at %0d",
                   5 * slice, host_second[slice].planes[0].header_cycle, reread_first[slice].entry, reread_first[slice].planes[0].header_cycle);
      end
    end
  endtask

  task automatic test_soft();
    codeword_record single;
    write_control(0, 1);
    for (int channel = 0; channel < 16; channel++) begin
      void'(queue_host(channel, random.range(0, 3), 1));
      void'(queue_host(channel, random.range(0, 3), 0));
    end
    wait_drain(20000);
    write_control(1, 1);
    for (int channel = 0; channel < 16; channel += 2)
      void'(queue_host(channel, random.range(0, 3), 2));
    wait_drain(20000);

    // a soft codeword alone takes port 4
    single = queue_host(11, 0, 2);
    wait_drain(6000);
    if (single.dispatch_port != 4)
      report_error($sformatf("a lone soft codeword went to port %0d, expected 4", single.dispatch_port));

    test_held_credits();
    test_sense_under_traffic();
  endtask

  // the host waits for one codeword and leaves the credits of every lane unused, so they hold entries and
  // buffers while that codeword needs a reread and then a multi-sense read
  task automatic test_held_credits();
    codeword_record lone;
    codeword_record overtaker;
    codeword_record group[4];
    int waited;
    write_control(1, 1);
    wait_credits(200);
    repeat (200) @(posedge core_clk);
    if (!credits_held(1))
      report_error("the lanes of slice 1 did not all hold a credit before the held-credit check");

    slow_answers(5, 5, 1);
    lone = queue_host(5, 3, 2);
    wait_stage(lone, CW_RECEIVING, 1, 5000, "reread command with every credit held");
    waited = int'(lone.command_cycle - lone.hard_fail_cycle);
    wait_stage(lone, CW_RECEIVING, 2, 5000, "multi-sense command with every credit held");
    if (!credits_held(1))
      report_error("a lane of slice 1 lost its unused credit while one codeword escalated");
    $display("held credits: reread %0d cycles and multi-sense %0d cycles after their hard statuses", waited, lone.command_cycle - lone.hard_fail_cycle);

    // the host then uses its credit, and that plane completes ahead of the three multi-sense planes
    overtaker = queue_host(5, 9, 0);
    wait_stage(lone, CW_DONE, 2, 4000, "soft decode with every credit held");
    wait_drain(3000);
    slow_answers(5, 5, 0);
    for (int plane = 0; plane < 3; plane++)
      if (lone.planes[plane].header_cycle < overtaker.planes[0].header_cycle)
        report_error($sformatf("channel 5: multi-sense plane %0d of entry %0d arrived before the later host plane", plane, lone.entry));

    // one codeword on every lane, all failing to a multi-sense read
    for (int lane = 0; lane < 4; lane++)
      group[lane] = queue_host(4 + lane, lane, 2);
    for (int lane = 0; lane < 4; lane++)
      wait_stage(group[lane], CW_DONE, 2, 16000, "soft decode of four codewords with every credit held");
    wait_drain(4000);
  endtask

  // host reads queued without a break on every channel of slice 2 while multi-sense reads wait for a triple.
  // no bound is specified, so the longest wait is printed and the bench stops only at its own limit
  task automatic test_sense_under_traffic();
    localparam int SENSE_LIMIT = 12000;
    codeword_record pending[$];
    int longest;
    int missing;
    longint stop;
    write_control(0, 1);
    steady_host_traffic(2);
    repeat (1500) @(posedge core_clk);
    for (int round = 0; round < 6; round++) begin
      pending.push_back(queue_host(8 + round % 4, random.range(0, 3), 1));
      repeat (700) @(posedge core_clk);
    end
    foreach (pending[index]) begin
      stop = core_cycle + 6000;
      while (pending[index].hard_fail_cycle == NEVER && core_cycle < stop)
        @(posedge core_clk);
      if (pending[index].hard_fail_cycle == NEVER)
        report_error($sformatf("channel %0d: no failed hard decode within 6000 cycles", pending[index].channel));
    end
    stop = core_cycle + SENSE_LIMIT;
    do begin
      @(posedge core_clk);
      missing = 0;
      foreach (pending[index])
        if (pending[index].attempt == 0 && core_cycle < pending[index].hard_fail_cycle + SENSE_LIMIT)
          missing++;
    end while (missing != 0 && core_cycle < stop);
    longest = 0;
    missing = 0;
    foreach (pending[index])
      if (pending[index].attempt == 0) begin
        missing++;
        report_error($sformatf("slice 2 entry %0d: multi-sense read not issued %0d cycles after its hard status under steady host traffic",
                               pending[index].entry, core_cycle - pending[index].hard_fail_cycle));
      end
      else if (pending[index].command_cycle - pending[index].hard_fail_cycle > longest) begin
        longest = int'(pending[index].command_cycle - pending[index].hard_fail_cycle);
      end
    steady_host = 0;
    cancel_queued();
    if (missing == 0)
      $display("FIGURE sense_wait_under_traffic_cycles %0d", longest);
    else
      $display("multi-sense reads under steady host traffic: %0d of %0d not issued, longest wait of the others %0d cycles", missing, pending.size(), longest);
    wait_drain(escalation_limit(700, 3000, 3800));
  endtask

  task automatic test_rebuild();
    write_control(0, 1);
    for (int index = 0; index < 11; index++)
      void'(queue_host((index * 5) % 16, random.range(0, 3), index < 2 ? 2 : 9));
    for (int channel = 0; channel < 16; channel += 4)
      void'(queue_host(channel, random.range(0, 3), 1));

    // rebuild 3,800 cycles: 700 for member planes, 2,160 member beats, 144 rebuilt beats, the status, and up to 700
    // more while member reads wait behind a multi-sense read
    // multi-sense read 3,000: 1,731 words on one channel, 432 soft beats, latency and status, and a reread ahead
    // reread 700: one plane and its latency
    wait_drain(escalation_limit(700, 3000, 3800));
    if (model.rebuilds_started != 11)
      report_error($sformatf("%0d rebuilds ran, expected 11", model.rebuilds_started));

    test_members_under_traffic();
  endtask

  // member reads for codewords of slice 0 while slice 2 takes host reads without a break and slices 1 and 3
  // leave their credits unused. member planes on slice 2 complete late, so that host planes overtake them.
  // no bound is specified, so the longest wait from the soft status to the last member read is printed.
  task automatic test_members_under_traffic();
    localparam int MEMBER_LIMIT = 12000;
    codeword_record failing;
    int overtaken_before;
    int waited;
    int longest;
    longint stop;
    write_control(0, 1);
    overtaken_before = overtaken_count(KIND_MEMBER);
    steady_host_traffic(2);
    slow_answers(8, 11, 1);
    repeat (1500) @(posedge core_clk);
    longest = 0;
`ifdef UMBER_FINAL
    // the final revision's timing can leave two rounds without an overtaking host plane, so rounds go on until
    // one is seen
    for (int round = 0; round < 2 || round < 6 && overtaken_count(KIND_MEMBER) == overtaken_before; round++) begin
`else
    for (int round = 0; round < 2; round++) begin
`endif
      if (!credits_held(1) || !credits_held(3))
        report_error("slices 1 and 3 did not hold a credit on every lane before the member reads");
      failing = queue_host(1 + round % 3, (2 + round) % 4, 2);
      stop = core_cycle + 8000;
      while (!(failing.stage inside {CW_AWAIT_REBUILD, CW_REBUILDING, CW_DONE}) && core_cycle < stop)
        @(posedge core_clk);
      wait_stage(failing, CW_DONE, 2, MEMBER_LIMIT, "rebuild with steady host traffic on slice 2");
      waited = int'(failing.command_cycle - failing.fail_cycle);
      if (failing.stage == CW_DONE && waited > longest)
        longest = waited;
      if (!credits_held(1) || !credits_held(3))
        report_error("slices 1 and 3 lost an unused credit during the member reads");
    end
    steady_host = 0;
    cancel_queued();
    wait_drain(escalation_limit(700, 3000, 3800));
    slow_answers(8, 11, 0);
    if (overtaken_count(KIND_MEMBER) == overtaken_before)
      report_error("no member plane was overtaken by a later host plane");
    $display("FIGURE member_wait_under_traffic_cycles %0d", longest);
  endtask

  task automatic test_backpressure();
    foreach (decoders[port]) begin
      decoders[port].ready_percent = 60;
      decoders[port].status_delay_max = 150;
    end
    foreach (channels[channel]) begin
      channels[channel].valid_percent = 75;
      channels[channel].rr_ready_percent = 55;
    end
    host_buffer.ready_percent = 50;
    run_traffic(9000, 3);
    cancel_queued();

    // rates of the rebuild run with channel words at 75%, decoder beats at 60%, rb_ at 50% and statuses 150 late
    // reread 950: 770 for the plane and 120 latency
    // multi-sense read 3,600: 2,310 for three planes, 720 for 432 beats, 270 latency and status, and a reread ahead
    // rebuild 5,000: 890 for member planes, 2,160 member beats, 290 on rb_, 150 for the status, and up to 1,500
    // more while member reads wait behind a multi-sense read
    wait_drain(escalation_limit(950, 3600, 5000));
  endtask

  task automatic test_workload();
    longint start;
    int probe_codewords;

    // the shaped runs come first, so that a fault left over from the mixed traffic cannot hide the turnaround

    // hard turnaround: slices 1 to 3 hold three hard ports, slice 0 streams through the fourth
    for (int port = 0; port < HARD_PORTS; port++)
      decoders[port].stall_sources = 'b1110;
    for (int slice = 1; slice < 4; slice++)
      void'(queue_host(4 * slice, 0, 0));
    for (int port = 0; port < HARD_PORTS - 1; port++)
      wait_busy(port, 3000);
    for (int channel = 0; channel < 4; channel++) begin
      void'(queue_host(channel, 1, 0));
      void'(queue_host(channel, 2, 0));
    end
    start = core_cycle;
    probe_codewords = model.retired[0] + 8;
    while (model.retired[0] < probe_codewords && core_cycle < start + 6000)
      @(posedge core_clk);
    for (int port = 0; port < HARD_PORTS; port++)
      decoders[port].stall_sources = 0;
    wait_drain(10000);

    // soft turnaround: slice 1 holds one soft port, slice 0 streams through the other
    write_control(0, 1);
    decoders[4].stall_sources = 'b0010;
    decoders[5].stall_sources = 'b0010;
    void'(queue_host(4, 0, 1));
    wait_busy(4, 6000);
    for (int channel = 0; channel < 4; channel++)
      void'(queue_host(channel, 1, 1));
    start = core_cycle;
    probe_codewords = model.retired[0] + 4;
    while (model.retired[0] < probe_codewords && core_cycle < start + 8000)
      @(posedge core_clk);
    decoders[4].stall_sources = 0;
    decoders[5].stall_sources = 0;
    wait_drain(10000);
    write_control(2, 1);

    // back-to-back codewords of one slice with every port ready
    link_probe = 1;
    for (int channel = 0; channel < 4; channel++) begin
      void'(queue_host(channel, 3, 0));
      void'(queue_host(channel, 2, 0));
    end
    wait_drain(10000);
    link_probe = 0;
    if (link_probe_checks < 3)
      report_error($sformatf("only %0d back-to-back codeword pairs were seen", link_probe_checks));
    $display("back-to-back pairs %0d, idle link cycles between them %0d", link_probe_checks, link_gap_cycles);
    if (turnaround_samples == 0)
      report_error("no port turnaround could be measured");

    test_lone_lanes();

    // mixed traffic on every channel, drained at the rates of the rebuild run
    run_traffic(12000, 2);
    cancel_queued();
    wait_drain(escalation_limit(700, 3000, 3800));

    if (soft_span_samples == 0)
      report_error("no soft codeword crossed a soft port with ready held");
    else
      $display("FIGURE soft_codeword_cycles %0d", soft_span_max);
    $display("soft codewords measured %0d", soft_span_samples);
  endtask

  // one channel of each slice streams while the other three hold unused credits. the staging write port is then
  // never shared, so ch_ready stays high after the fourth data word, and the channel gets its credit back
  task automatic test_lone_lanes();
    wait_idle_credits(300);
    for (int lane = 0; lane < 4; lane++) begin
      for (int slice = 0; slice < 4; slice++) begin
        channels[4 * slice + lane].late_hold_cycles = 0;
        for (int count = 0; count < 2; count++)
          void'(queue_host(4 * slice + lane, count, 0));
      end
      wait_drain(6000);
      for (int slice = 0; slice < 4; slice++)
        if (channels[4 * slice + lane].late_hold_cycles != 0)
          report_error($sformatf("channel %0d, the only one busy in its slice, had ch_ready low for %0d cycles after the fourth data word",
                                 4 * slice + lane, channels[4 * slice + lane].late_hold_cycles));
      wait_idle_credits(300);
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit error;
    bit aborted;

    // mid-traffic reset of the core domain alone
    run_traffic(4000, 5);
    core_reset_pulse(40);
    cancel_queued();

    // the first fabric cycle after the reset pin rises: the core is still in its stretched reset
    hclk_step();
    ahb_transfer(0, ADDRESS_CONTROL, 0, 3'd2, 1, value, error, aborted);
    if (!error)
      report_error("CONTROL read in the first cycle after core_rst_n rose was not answered ERROR");
    for (int channel = 0; channel < 16; channel++)
      void'(queue_host(channel, random.range(0, 3), channel % 4 == 0 ? 1 : 0));
    wait_credits(120);
    if (core_cycle > reset_rise_cycle + 32 + 88)
      report_error("credits came back later than expected after the core reset");
    wait_core_ready();
    ahb_expect(ADDRESS_CONTROL, 32'h0000_0102, "CONTROL after core reset");
    run_traffic(3000, 5);
    cancel_queued();
    wait_drain(30000);
    check_registers();

    // test_mode takes the core reset past its synchroniser, so credits return sooner
    begin
      int release_cycles[2];
      for (int bypass = 0; bypass < 2; bypass++) begin
        longint start;
        test_mode = bypass[0];
        core_reset_pulse(10);
        start = core_cycle;
        while (ch_admit == 0 && core_cycle < start + 200)
          @(posedge core_clk);
        release_cycles[bypass] = int'(core_cycle - reset_rise_cycle);
        wait_credits(200);
        test_mode = 0;
        wait_core_ready();
        repeat (50) @(posedge core_clk);
      end
      $display("first credit %0d cycles after core_rst_n rose, %0d with test_mode", release_cycles[0], release_cycles[1]);
      if (release_cycles[1] >= release_cycles[0])
        report_error($sformatf("test_mode did not bypass the core reset synchroniser: first credit after %0d cycles, %0d without it",
                               release_cycles[1], release_cycles[0]));
      ahb_expect(ADDRESS_CONTROL, 32'h0000_0102, "CONTROL after core resets in test mode");
    end

    // a short core reset while a core-domain write waits for its answer
    hclk_step();
    ahb_hsel <= 1;
    ahb_haddr <= ADDRESS_CONTROL;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1;
    ahb_hsize <= 3'd2;
    hclk_step();
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= 32'h0000_010A;
    #0.3;
    core_rst_n = 0;
    repeat (4) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1;
    begin
      int waits;
      waits = 0;
      hclk_step();
      while (sampled_hreadyout !== 1'b1 && waits < 400) begin
        waits++;
        hclk_step();
      end
      if (sampled_hresp !== 1'b1)
        report_error("CONTROL write in flight across a short core reset was not answered ERROR");
    end
    wait_core_ready();
    ahb_expect(ADDRESS_CONTROL, 32'h0000_0102, "CONTROL after a write answered ERROR");
    wait_credits(200);
    for (int channel = 0; channel < 16; channel++)
      void'(queue_host(channel, random.range(0, 3), channel % 5 == 0 ? 2 : 0));
  endtask

  task automatic test_ahb_reset();
    logic [31:0] value;
    bit error;
    bit aborted;

    write_control(1, 1);
    fork
      run_traffic(6000, 0, 1);
      begin
        repeat (1500) @(posedge core_clk);

        // fabric reset while a CONTROL write waits for the core
        hclk_step();
        ahb_hsel <= 1;
        ahb_haddr <= ADDRESS_CONTROL;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= 1;
        ahb_hsize <= 3'd2;
        hclk_step();
        ahb_hsel <= 0;
        ahb_htrans <= 2'b00;
        ahb_hwdata <= 32'h0000_0103;
        repeat (3) hclk_step();
        #0.4;
        hresetn = 0;
        repeat (10) @(posedge hclk);
        #0.4;
        hresetn = 1;

        // a transfer in the first cycle after the fabric reset ends waits for the unit and then completes
        hclk_step();
        ahb_transfer(0, ADDRESS_CONTROL, 0, 3'd2, 1, value, error, aborted);
        if (error || aborted)
          report_error("CONTROL read in the first cycle after hresetn rose did not complete normally");
        else if (value !== 32'h0000_0103)
          report_error($sformatf("CONTROL reads %08h after the fabric reset, expected the write in flight (00000103)", value));
        model.set_control(3, 1);
        ahb_expect(ADDRESS_ID, EXPECTED_ID, "ID after fabric reset");
        ahb_expect(ADDRESS_CORE_STATE, 0, "CORE_STATE after fabric reset");
      end
    join
    cancel_queued();
    wait_drain(escalation_limit(700, 3000, 3800));

    test_table_access_reset();
  endtask

  // a table read of slice 1 crosses to the core while the slice is busy, and hresetn alone is pulsed before it
  // answers. the first access after the reset, issued in its first cycle, must not take the old answer.
  task automatic test_table_access_reset();
    logic [31:0] value;
    logic [31:0] unused;
    logic [15:0] address;
    logic [27:0] written;
    bit error;
    bit aborted;
    int slowest;
    int index;
    int length;

    // retry entries of dies 8 to 15, which traffic never reads, hold known values
    for (int die = 8; die < 16; die++)
      write_retry(1, die, 28'(random.next()));

    // the slowest table read of a busy slice
    write_control(1, 1);
    steady_host_traffic(1);
    repeat (1500) @(posedge core_clk);
    slowest = 0;
    for (int round = 0; round < 16; round++) begin
      ahb_read(round % 2 == 0 ? 16'h2800 + 16'(8 * random.range(0, TRACKED_CODEWORDS - 1)) : 16'h1100 + 16'(4 * random.range(0, 63)), value);
      if (ahb_wait_states > slowest)
        slowest = ahb_wait_states;
    end
    $display("slowest table read of slice 1 under traffic %0d wait states", slowest);

    // the last four rounds pulse hresetn right after the address phase, so that the
    // request can fall while the slice is still answering
    for (int round = 0; round < 16; round++) begin
      // old access: a context or retry read of slice 1, left in flight
      address = round % 3 == 2 ? 16'h1100 + 16'(4 * random.range(0, 63)) : 16'h2800 + 16'(8 * random.range(0, TRACKED_CODEWORDS - 1)) + 16'(4 * (round % 2));
      hclk_step();
      ahb_hsel <= 1;
      ahb_haddr <= address;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= 0;
      ahb_hsize <= 3'd2;
      hclk_step();
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
      repeat (round < 12 ? 1 + round : 0) hclk_step();

      // fabric reset alone, from the shortest allowed; the master is reset with it
      length = FABRIC_RESET_MIN_EDGES + round % 4;
      #0.2;
      hresetn = 0;
      repeat (length) @(posedge hclk);
      #0.4;
      hresetn = 1;

      // new access from the first cycle after the reset: a read of a known entry, or a write read back
      index = 8 + random.range(0, 7);
      if (round % 2 == 0) begin
        ahb_transfer(0, 16'h1100 + 16'(4 * index), 0, 3'd2, 1, value, error, aborted);
        if (error || aborted)
          report_error($sformatf("round %0d, reset of %0d cycles: retry read in the first cycle after hresetn rose was answered %s", round, length, aborted ? "not at all" : "ERROR"));
        else if (value !== {4'd0, model.retry_latest(1, index)})
          report_error($sformatf("round %0d, reset of %0d cycles: retry read of slice 1 die %0d in the first cycle after hresetn rose returned %08h, expected %08h (old access to %04h)",
                                 round, length, index, value, {4'd0, model.retry_latest(1, index)}, address));
      end
      else begin
        written = 28'(random.next());
        model.retry_write_issued(1, index, written);
        ahb_transfer(1, 16'h1100 + 16'(4 * index), {4'd0, written}, 3'd2, 1, unused, error, aborted);
        model.retry_write_done(1, index, error || aborted);
        if (error || aborted)
          report_error($sformatf("round %0d, reset of %0d cycles: retry write in the first cycle after hresetn rose was answered %s", round, length, aborted ? "not at all" : "ERROR"));
        ahb_read(16'h1100 + 16'(4 * index), value);
        if (value !== {4'd0, written}) begin
          report_error($sformatf("round %0d, reset of %0d cycles: retry write of slice 1 die %0d in the first cycle after hresetn rose did not take effect: reads %08h, expected %08h (old access to %04h)",
                                 round, length, index, value, {4'd0, written}, address));
          write_retry(1, index, written);
        end
      end
    end

    // a second pulse over a transfer held after the first, once for a write and once for a read
    index = 8 + random.range(0, 7);
    held_transfer_reset(1, index, index);
    held_transfer_reset(0, index, 8 + (index + 1) % 8);

    steady_host = 0;
    cancel_queued();
    ahb_expect(ADDRESS_CONTROL, 32'h0000_0101, "CONTROL after the fabric resets");
  endtask

  // a transfer taken in the stretch after one fabric reset is held, and a second reset begins while it waits. the
  // second reset drops it and the bus returns to rest, so a held write is never performed, whatever the master
  // drives on hwdata afterwards, and the first transfer after the reset completes with its own data
  task automatic held_transfer_reset(input bit write, input int index, input int next_index);
    logic [15:0] address;
    logic [31:0] value;
    logic [27:0] kept;
    bit error;
    bit aborted;
    address = 16'h1100 + 16'(4 * index);
    kept = model.retry_latest(1, index);

    // first reset, and the transfer in the first cycle after it
    hclk_step();
    hresetn = 0;
    repeat (FABRIC_RESET_MIN_EDGES) @(posedge hclk);
    #0.4;
    hresetn = 1;
    ahb_hsel <= 1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    hclk_step();
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 0;
    ahb_hwdata <= write ? {4'd0, ~kept} : 32'h0;
    hclk_step();
    if (sampled_hreadyout !== 1'b0)
      report_error($sformatf("%s in the first cycle after a fabric reset was not held", write ? "write" : "read"));

    // second reset while it is held, with other write data during and after it
    hresetn = 0;
    ahb_hwdata <= {4'd0, kept ^ 28'h5a5_a5a5};
    repeat (FABRIC_RESET_SETTLE_EDGES + 2) @(posedge hclk);
    #0.4;
    hresetn = 1;
    ahb_hwdata <= {4'd0, kept ^ 28'h0f0_f0f0};

    // first transfer after it, a read of the held write's own entry or of another entry
    ahb_transfer(0, 16'h1100 + 16'(4 * next_index), 0, 3'd2, 1, value, error, aborted);
    if (error || aborted)
      report_error($sformatf("retry read of slice 1 die %0d in the first cycle after a fabric reset over a held %s was answered %s",
                             next_index, write ? "write" : "read", aborted ? "not at all" : "ERROR"));
    else if (value !== {4'd0, model.retry_latest(1, next_index)})
      report_error($sformatf("retry read of slice 1 die %0d in the first cycle after a fabric reset over a held %s of die %0d returned %08h, expected %08h",
                             next_index, write ? "write" : "read", index, value, {4'd0, model.retry_latest(1, next_index)}));
  endtask

  task automatic check_context(codeword_record codeword, bit in_use);
    logic [31:0] low;
    logic [31:0] high;
    logic [15:0] address;
    logic [63:0] record_value;
    address = 16'h2000 + 16'(codeword.slice * 16'h800 + codeword.entry * 8);
    ahb_read(address, low);
    ahb_read(address + 4, high);
    record_value = {high, low};
    if (record_value[17:0] != codeword.row || record_value[21:18] != codeword.die || record_value[23:22] != codeword.lane
        || record_value[37:27] != {codeword.slice[2:0], codeword.entry[7:0]} || record_value[62:38] != 0
        || record_value[26:24] > 6 || record_value[63] != in_use)
      report_error($sformatf("context of entry %0d of slice %0d reads %016h, expected row %0d die %0d lane %0d in use %0d",
                             codeword.entry, codeword.slice, record_value, codeword.row, codeword.die, codeword.lane, in_use));
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    bit aborted;
    logic [27:0] retry_values[64];
    codeword_record held[$];
    logic [15:0] unmapped[10] = '{16'h0008, 16'h0104, 16'h0118, 16'h0210, 16'h0280, 16'h1400, 16'h2380, 16'h2400, 16'h4000, 16'hFFFC};
    logic [15:0] read_only[7] = '{ADDRESS_ID, ADDRESS_CORE_STATE, ADDRESS_REBUILD_DONE, ADDRESS_FAIL_LOG, 16'h0200, 16'h022C, 16'h2000};

    // fabric registers answer with no wait state
    ahb_expect(ADDRESS_ID, EXPECTED_ID, "ID");
    if (ahb_wait_states != 0)
      report_error($sformatf("ID read took %0d wait states", ahb_wait_states));
    ahb_expect(ADDRESS_CORE_STATE, 0, "CORE_STATE");
    if (ahb_wait_states != 0)
      report_error($sformatf("CORE_STATE read took %0d wait states", ahb_wait_states));

    // control
    write_control(5, 1);
    ahb_expect(ADDRESS_CONTROL, 32'h0000_0105, "CONTROL");
    write_control(3, 0);
    ahb_expect(ADDRESS_CONTROL, 32'h0000_0003, "CONTROL");
    write_control(2, 1);

    // errors have no effect
    ahb_transfer(0, ADDRESS_ID, 0, 3'd0, 0, value, error, aborted);
    if (!error)
      report_error("byte read of ID answered OKAY");
    ahb_transfer(1, ADDRESS_CONTROL, 32'h0000_010F, 3'd1, 0, unused, error, aborted);
    if (!error)
      report_error("halfword write of CONTROL answered OKAY");
    foreach (unmapped[index])
      ahb_read(unmapped[index], value, 1);
    foreach (read_only[index])
      ahb_write(read_only[index], 32'hFFFF_FFFF, 1);
    ahb_expect(ADDRESS_CONTROL, 32'h0000_0102, "CONTROL after refused writes");
    ahb_expect(ADDRESS_ID, EXPECTED_ID, "ID after refused writes");
    ahb_expect(16'h0200, model.entries_in_use(0), "ENTRIES_IN_USE of slice 0 after refused writes");

    // retry table of slice 2 written whole and read back
    for (int index = 0; index < 64; index++) begin
      retry_values[index] = 28'(random.next());
      write_retry(2, index, retry_values[index]);
    end
    for (int index = 0; index < 64; index++) begin
      ahb_read(16'h1000 + 16'(2 * 256 + 4 * index), value);
      if (value[27:0] != retry_values[index])
        report_error($sformatf("RETRY slice 2 entry %0d reads %07h, expected %07h", index, value[27:0], retry_values[index]));
    end

    // retry writes while rereads read the table
    write_control(3, 1);
    for (int channel = 0; channel < 16; channel++)
      for (int count = 0; count < 2; count++)
        void'(queue_host(channel, random.range(0, 3), 4));
    fork
      begin
        longint stop;
        stop = core_cycle + 6000;
        while (core_cycle < stop) begin
          int slice;
          int index;
          slice = random.range(0, 3);
          index = 16 * random.range(0, 3) + random.range(0, 3);
          write_retry(slice, index, 28'(random.next()));
        end
      end
    join
    wait_drain(30000);
    write_control(2, 1);

    // context records while statuses are held, then after retirement
    foreach (decoders[port])
      decoders[port].hold_status = 1;
    for (int channel = 0; channel < 16; channel++)
      held.push_back(queue_host(channel, random.range(0, 3), 0));
    begin
      longint stop;
      bit done;
      stop = core_cycle + 8000;
      do begin
        @(posedge core_clk);
        done = 1;
        foreach (held[index])
          if (held[index].stage != CW_DISPATCHED || !held[index].dispatch_complete)
            done = 0;
      end while (!done && core_cycle < stop);
      if (!done)
        report_error("held codewords did not all reach their decoders");
    end
    foreach (held[index])
      check_context(held[index], 1);
    ahb_expect(16'h0200, model.entries_in_use(0), "ENTRIES_IN_USE of slice 0 with statuses held");
    foreach (decoders[port]) begin
      decoders[port].hold_status = 0;
      decoders[port].release_statuses(0);
    end
    wait_drain(10000);
    foreach (held[index])
      check_context(held[index], 0);
  endtask

  task automatic test_soft_busy();
    longint start;
    write_control(0, 1);

    // soft ports held by slices 0 and 1 while slices 2 and 3 need hard ports
    decoders[4].hold_first = 1;
    decoders[5].hold_first = 1;
    void'(queue_host(0, 0, 1));
    void'(queue_host(4, 0, 1));
    wait_busy(4, 6000);
    wait_busy(5, 6000);
    void'(queue_host(8, 1, 1));
    void'(queue_host(12, 1, 1));
    for (int channel = 8; channel < 16; channel++)
      if (channel % 4 != 0)
        for (int count = 0; count < 3; count++)
          void'(queue_host(channel, 2, 0));
    start = core_cycle;
    while (model.retired[2] + model.retired[3] < 18 && core_cycle < start + 8000)
      @(posedge core_clk);
    if (model.retired[2] + model.retired[3] < 18)
      report_error("hard codewords of slices 2 and 3 waited behind busy soft ports");
    if (decoders[4].current != null || decoders[5].current != null)
      report_error("soft ports were not held during the check");
    decoders[4].hold_first = 0;
    decoders[5].hold_first = 0;
    wait_drain(15000);

    // two soft codewords in flight with hard traffic on the other channels
    void'(queue_host(0, 1, 1));
    void'(queue_host(1, 2, 1));
    for (int channel = 2; channel < 16; channel++)
      for (int count = 0; count < 3; count++)
        void'(queue_host(channel, random.range(0, 3), 0));
    wait_drain(15000);
  endtask

  task automatic test_table_full();
    bit failure_placed[4][TRACKED_CODEWORDS / 8];
    bit placing;
    int placed_count;
    longint start;
    bit full;
    int reread_dispatched;

    write_control(1, 1);
    foreach (decoders[port])
      decoders[port].hold_status = 1;

    // while its first dispatch streams, one codeword in each group of eight entries is made to fail through to a
    // rebuild, with the groups rotated over the slices so that every group position escalates in one of them
    foreach (failure_placed[slice, group])
      failure_placed[slice][group] = 0;
    placing = 1;
    fork
      while (placing) begin
        foreach (model.live[index]) begin
          codeword_record codeword;
          codeword = model.live[index];
          if (codeword.entry >= 0 && codeword.stage == CW_DISPATCHED && !codeword.dispatch_complete && codeword.fails == 0
              && (codeword.entry / 8) % 4 == (codeword.slice + 3) % 4 && !failure_placed[codeword.slice][codeword.entry / 8]) begin
            codeword.fails = model.steps + 2;
            failure_placed[codeword.slice][codeword.entry / 8] = 1;
          end
        end
        repeat (16) @(posedge core_clk);
      end
    join_none

    // host planes start up to 40 cycles after their credit, so a credited entry is seen waiting for its header
    foreach (channels[channel])
      channels[channel].host_delay_max = 40;
    for (int channel = 0; channel < 16; channel++)
      for (int count = 0; count < 34; count++)
        void'(queue_host(channel, count % 4, count < 2 ? 1 : 0));

    // fill every entry of every slice
    start = core_cycle;
    do begin
      repeat (32) @(posedge core_clk);
      full = 1;
      for (int slice = 0; slice < 4; slice++)
        if (model.entries_in_use(slice) < TRACKED_CODEWORDS)
          full = 0;
    end while (!full && core_cycle < start + 40000);
    if (!full)
      report_error("the entry tables did not fill");
    repeat (300) @(posedge core_clk);
    for (int slice = 0; slice < 4; slice++)
      if (model.entries_in_use(slice) > TRACKED_CODEWORDS)
        report_error($sformatf("slice %0d gave credits beyond its %0d entries", slice, TRACKED_CODEWORDS));
    for (int slice = 0; slice < 4; slice++)
      ahb_expect(16'h0200 + 16'(slice * 32), TRACKED_CODEWORDS, $sformatf("ENTRIES_IN_USE of full slice %0d", slice));
    foreach (channels[channel])
      channels[channel].host_delay_max = 0;

    start = core_cycle;
    do begin
      repeat (32) @(posedge core_clk);
      placed_count = 0;
      foreach (failure_placed[slice, group])
        placed_count += failure_placed[slice][group];
    end while (placed_count < TRACKED_CODEWORDS / 8 && core_cycle < start + 16000);
    placing = 0;
    for (int slice = 0; slice < 4; slice++)
      for (int group = (slice + 3) % 4; group * 8 < TRACKED_CODEWORDS; group += 4)
        if (!failure_placed[slice][group])
          report_error($sformatf("no codeword of slice %0d was dispatched from entries %0d to %0d", slice, group * 8, group * 8 + 7));

    // reread data must come through while host reads wait for credits
    foreach (decoders[port])
      decoders[port].release_statuses(1);
    start = core_cycle;
    do begin
      repeat (32) @(posedge core_clk);
      reread_dispatched = 0;
      foreach (model.live[index])
        if (model.live[index].attempt == 1 && model.live[index].stage == CW_DISPATCHED && model.live[index].dispatch_complete)
          reread_dispatched++;
    end while (reread_dispatched < 32 && core_cycle < start + 10000);
    if (reread_dispatched < 32)
      report_error($sformatf("only %0d of 32 rereads reached a decoder with the tables full", reread_dispatched));
    foreach (channels[channel])
      if (channels[channel].host_queue.size() == 0)
        report_error($sformatf("channel %0d had no host read held behind the full table", channel));

    foreach (decoders[port]) begin
      decoders[port].hold_status = 0;
      decoders[port].release_statuses(0);
    end
    wait_drain(escalation_limit(700, 3000, 3800));
    if (model.rebuilds_started != TRACKED_CODEWORDS / 8)
      report_error($sformatf("%0d rebuilds ran, expected %0d", model.rebuilds_started, TRACKED_CODEWORDS / 8));
  endtask

  task automatic test_status_edge();
    codeword_record waiting;
    codeword_record pair[2];
    longint start;
    int expected[4];
    int round_sources[4];
    int previous_last;
    int all_mask;
    int old_mask;
    bit tie;
    int ties_checked;

    // the tie rounds hold every hard port until each shows a first beat, which needs one stream from each slice.
    // planes in completion order can let one slice take two ports, and its second stream then waits behind the
    // held first, so this run keeps answers in the order of the channel queue.
    foreach (channels[channel])
      channels[channel].completion_order = 0;
    write_control(0, 1);

    // stray statuses, all in one cycle
    decoders[0].push_status({3'd5, 8'd1}, 1, core_cycle + 4);
    decoders[1].push_status({3'd6, 8'd2}, 0, core_cycle + 4);
    decoders[2].push_status({3'd7, 8'd3}, 1, core_cycle + 4);
    decoders[3].push_status({3'd4, 8'd9}, 1, core_cycle + 4);
    decoders[4].push_status({3'd1, 8'd77}, 1, core_cycle + 4);
    decoders[5].push_status({3'd2, 8'd200}, 0, core_cycle + 4);
    repeat (100) @(posedge core_clk);

    // stray planes
    channels[3].add_stray(KIND_REREAD, 55);
    channels[7].add_stray(KIND_MEMBER, 8'hF3);
    wait_drain(3000);

    // two statuses for slice 2 presented in one cycle
    decoders[0].hold_status = 1;
    decoders[1].hold_status = 1;
    pair[0] = queue_host(8, 0, 0);
    pair[1] = queue_host(9, 1, 0);
    start = core_cycle;
    while (!(pair[0].dispatch_complete && pair[1].dispatch_complete) && core_cycle < start + 3000)
      @(posedge core_clk);
    decoders[0].hold_status = 0;
    decoders[1].hold_status = 0;
    if (pair[0].dispatch_port > 1 || pair[1].dispatch_port > 1 || pair[0].dispatch_port == pair[1].dispatch_port)
      report_error($sformatf("slice 2 codewords went to ports %0d and %0d, expected 0 and 1", pair[0].dispatch_port, pair[1].dispatch_port));
    foreach (decoders[port])
      decoders[port].release_statuses(0);
    wait_drain(3000);

    // a status for an entry that waits for its multi-sense planes
    channels[5].hold_answers = 1;
    waiting = queue_host(5, 2, 1);
    start = core_cycle;
    while (!(waiting.stage == CW_RECEIVING && waiting.attempt == 1) && core_cycle < start + 4000)
      @(posedge core_clk);
    decoders[2].push_status({3'd1, waiting.entry[7:0]}, 1, core_cycle + 2);
    repeat (60) @(posedge core_clk);
    channels[5].hold_answers = 0;
    wait_drain(6000);

    // rebuild requests while a rebuild runs
    void'(queue_host(0, 1, 9));
    void'(queue_host(6, 2, 9));
    void'(queue_host(13, 3, 2));
    void'(queue_host(10, 0, 9));

    // rates of the rebuild run, with the rebuilds one at a time behind one multi-sense read each
    wait_drain(escalation_limit(700, 3000, 3800));
    if (model.rebuilds_started != 4)
      report_error($sformatf("%0d rebuilds ran, expected 4", model.rebuilds_started));

    // no credit while ENABLE is clear, and a host plane sent without one
    write_control(0, 0);
    repeat (100) @(posedge core_clk);
    if (model.credits[10] != 0)
      void'(queue_host(10, 0, 0));
    wait_drain(3000);
    channels[10].add_stray(KIND_HOST, 0);
    wait_drain(3000);
    write_control(0, 1);
    wait_credits(300);

    // arbiter ties: four hard ports free in one cycle with every slice waiting
    for (int port = 0; port < HARD_PORTS; port++)
      decoders[port].hold_first = 1;
    for (int channel = 0; channel < 16; channel++) begin
      void'(queue_host(channel, random.range(0, 3), 0));
      void'(queue_host(channel, random.range(0, 3), 0));
    end
    previous_last = -1;
    tie = 0;
    ties_checked = 0;
    for (int round = 0; round < 4; round++) begin
      for (int port = 0; port < HARD_PORTS; port++)
        wait_busy(port, 3000);
      repeat (4) @(posedge core_clk);
      for (int port = 0; port < HARD_PORTS; port++)
        round_sources[port] = first_source[port];
      if (round > 0 && tie)
        ties_checked++;
      if (round > 0 && tie)
        for (int port = 0; port < HARD_PORTS; port++)
          if (round_sources[port] != (previous_last + 1 + port) % 4)
            report_error($sformatf("tie round %0d: port %0d took slice %0d, expected slice %0d in round-robin order",
                                   round, port, round_sources[port], (previous_last + 1 + port) % 4));
      previous_last = round_sources[3];
      waiting_sources(0, all_mask, old_mask);
      tie = old_mask == 4'b1111;
      @(posedge core_clk);
      for (int port = 0; port < HARD_PORTS; port++)
        decoders[port].release_first = 1;
      repeat (150) @(posedge core_clk);
    end
    for (int port = 0; port < HARD_PORTS; port++) begin
      decoders[port].hold_first = 0;
      decoders[port].release_first = 0;
    end
    if (ties_checked == 0)
      report_error("no round of tied requests could be checked");
    $display("round-robin ties checked %0d", ties_checked);
    wait_drain(8000);
  endtask

  // a plane's first beat at any decoder port, with the port and tag that carried it
  plane_record watched_plane;
  longint watched_cycle;
  int watched_port;
  logic [10:0] watched_tag;

  always @(posedge core_clk)
    if (watched_plane != null && watched_cycle == NEVER)
      for (int port = 0; port < DECODER_PORTS; port++)
        if (watched_cycle == NEVER && dec_valid[port] && dec_data[128*port +: 128] == plane_beat(watched_plane.seed, 0)) begin
          watched_cycle = core_cycle;
          watched_port = port;
          watched_tag = dec_tag[11*port +: 11];
        end

  function automatic bit release_held(logic [10:0] tag, longint cycle);
    foreach (decoders[port])
      if (decoders[port].release_tag(tag, cycle))
        return 1;
    return 0;
  endfunction

  function automatic string edge_text(int offset);
    return $sformatf("P%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // slice 0 has every entry in use, lanes 1 to 3 hold unused credits and lane 0 none. each trial returns the
  // held status of one entry, and channel 0 sends a host plane whose header is taken near edge P, the edge at
  // which ch_admit of the following credit is high. the next plane goes against that credit
  task automatic test_credit_edge();
    localparam int SCAN_CYCLES = TRACKED_CODEWORDS / 8;
    codeword_record filling[$];
    codeword_record holder;
    codeword_record second;
    bit order_saved[4];
    longint origin;
    longint stop;
    int delay;
    int admits;
    bit ready;
    int offsets[12] = '{-12, -9, -7, -6, -5, -3, -2, -1, 0, 1, 2, 3};

    write_control(0, 1);
    foreach (decoders[port])
      decoders[port].any_order = 1;

    // host planes follow their credits at once, which keeps the fill short
    for (int lane = 0; lane < 4; lane++) begin
      order_saved[lane] = channels[lane].completion_order;
      channels[lane].completion_order = 0;
    end

    // every lane's credit and all but four entries held, then channel 0 uses its credit
    wait_idle_credits(300);
    for (int count = 0; count < TRACKED_CODEWORDS - 4; count++) begin
      filling.push_back(queue_host(count % 4, (count / 4) % 4, 0));
      filling[count].hold_status = 1;
    end
    stop = core_cycle + 30000;
    do begin
      repeat (32) @(posedge core_clk);
      ready = credits_held(0);
      foreach (filling[index])
        if (!filling[index].dispatch_complete)
          ready = 0;
    end while (!ready && core_cycle < stop);
    if (!ready)
      report_error("credit_edge: slice 0 did not fill with held codewords and a credit on every lane");
    holder = queue_host(0, 3, 0);
    holder.hold_status = 1;
    stop = core_cycle + 3000;
    while (!holder.dispatch_complete && core_cycle < stop)
      @(posedge core_clk);
    repeat (200) @(posedge core_clk);
    if (!holder.dispatch_complete || model.credits[0] != 0 || !(model.credits[1] && model.credits[2] && model.credits[3])) begin
      report_error($sformatf("credit_edge: slice 0 not full with credits on lanes 1 to 3 only (credits %0d %0d %0d %0d, %0d entries in use)",
                             model.credits[0], model.credits[1], model.credits[2], model.credits[3], model.entries_in_use(0)));
      return;
    end
    ahb_expect(16'h0200, TRACKED_CODEWORDS, "ENTRIES_IN_USE of slice 0 with every entry in use");

    // a plane sent against the credit gives the delay from the status to the pulse
    admits = model.admits[0];
    second = queue_host(0, 2, 0);
    second.hold_status = 1;
    origin = core_cycle + 20;
    if (!release_held({3'd0, 8'(holder.entry)}, origin))
      report_error($sformatf("credit_edge: no held status of entry %0d", holder.entry));
    stop = origin + 3000;
    while (!second.dispatch_complete && core_cycle < stop)
      @(posedge core_clk);
    delay = int'(channels[0].credit_cycle - origin);
    if (model.admits[0] != admits + 1 || second.entry != holder.entry) begin
      report_error($sformatf("credit_edge: a plane sent against the credit for entry %0d took entry %0d (%0d pulses)",
                             holder.entry, second.entry, model.admits[0] - admits));
      return;
    end
    $display("credit_edge: entry %0d freed, pulse on channel 0 %0d cycles after the status was presented", holder.entry, delay);
    holder = second;

    // the scanner looks at one group of eight entries a cycle, so statuses returned a whole number of passes
    // apart are followed by their pulses after the same delay
    foreach (offsets[index])
      credit_trial(holder, offsets[index], 0, origin, SCAN_CYCLES, delay);

    // a header taken at P-4 alone is still at the sequencer in the cycle of the credit, which the block then
    // defers. a stray reread header on lane 1 taken at the same edge is presented first and lets the credit go
    credit_trial(holder, -4, 1, origin, SCAN_CYCLES, delay);

    foreach (decoders[port])
      decoders[port].release_statuses(0);
    wait_drain(8000);
    foreach (decoders[port])
      decoders[port].any_order = 0;
    for (int lane = 0; lane < 4; lane++)
      channels[lane].completion_order = order_saved[lane];
  endtask

  task automatic credit_trial(inout codeword_record holder, input int offset, input bit companion, input longint origin,
                              input int period, input int delay);
    codeword_record first;
    codeword_record second;
    plane_record plane;
    plane_record stray;
    logic [10:0] tag;
    logic [31:0] value;
    longint returned;
    longint pulse;
    longint placed;
    longint sent;
    longint stop;
    int entry;
    int admits;
    int dropped;
    int expected;
    int landed;
    bit first_tagged;
    bit second_tagged;
    string outcome;

    entry = holder.entry;
    tag = {3'd0, 8'(entry)};
    admits = model.admits[0];
    dropped = model.host_dropped[0];
    if (model.credits[0] != 0 || !(model.credits[1] && model.credits[2] && model.credits[3]) || !channels[0].idle())
      report_error($sformatf("credit_edge %s: lane 0 holds a credit or is busy, or a lane of 1 to 3 holds none", edge_text(offset)));

    // the first plane placed, the second held until the first is taken
    first = model.new_codeword(0, 1, 0);
    first.hold_status = 1;
    plane = model.new_plane(0, KIND_HOST, 0, first.die, first.row);
    plane.codeword = first;
    channels[0].hold_host = 1;
    second = queue_host(0, 2, 0);
    second.hold_status = 1;
    watched_plane = plane;
    watched_cycle = NEVER;

    returned = origin + period * ((core_cycle + 20 - origin + period - 1) / period);
    placed = returned + delay + offset;
    if (offset > 0)
      channels[0].place(plane, 0, offset);
    else if (placed > core_cycle + 2)
      channels[0].place(plane, placed, 0);
    else
      report_error($sformatf("credit_edge %s: the pulse is expected too soon to place the header", edge_text(offset)));
    if (companion) begin
      stray = model.new_plane(1, KIND_REREAD, 8'h55, 1, 99);
      channels[1].place(stray, placed, 0);
    end
    if (!release_held(tag, returned))
      report_error($sformatf("credit_edge %s: no held status of entry %0d", edge_text(offset), entry));

    // the pulse and the first header
    pulse = NEVER;
    stop = returned + 3000;
    while ((pulse == NEVER || plane.header_cycle == NEVER) && core_cycle < stop) begin
      @(posedge core_clk);
      if (pulse == NEVER && model.admits[0] != admits)
        pulse = channels[0].credit_cycle;
    end
    channels[0].hold_host = 0;
    if (pulse == NEVER || plane.header_cycle == NEVER) begin
      report_error($sformatf("credit_edge %s: %s", edge_text(offset), pulse == NEVER ? "no pulse on channel 0 after the status" : "the first header was not taken"));
      watched_plane = null;
      return;
    end
    landed = int'(plane.header_cycle - pulse);
    if (landed != offset)
      report_error($sformatf("credit_edge %s: the header was taken at %s, %0d cycles after the status with the pulse %0d after it",
                             edge_text(offset), edge_text(landed), plane.header_cycle - returned, pulse - returned));

    // a credited first plane holds the entry, so the second waits for the next credit
    if (landed > 0) begin
      stop = core_cycle + 3000;
      while (!first.dispatch_complete && core_cycle < stop)
        @(posedge core_clk);
      repeat (100) @(posedge core_clk);
      if (model.admits[0] != admits + 1)
        report_error($sformatf("credit_edge %s: %0d pulses on channel 0 with every entry of slice 0 in use", edge_text(offset), model.admits[0] - admits));
      if (!first.dispatch_complete || !release_held(tag, core_cycle + 1))
        report_error($sformatf("credit_edge %s: the credited first plane did not take entry %0d", edge_text(offset), entry));
    end

    // the second plane, or its end on the channel when the block drops it
    sent = NEVER;
    stop = core_cycle + 4000;
    while (!second.dispatch_complete && core_cycle < stop && !(sent != NEVER && core_cycle > sent + 600)) begin
      @(posedge core_clk);
      if (sent == NEVER && second.planes[0] != null && second.planes[0].complete)
        sent = core_cycle;
    end

    first_tagged = watched_cycle != NEVER && watched_tag == tag;
    second_tagged = second.dispatch_complete && second.entry == entry;
    if (watched_cycle != NEVER && !first_tagged)
      outcome = $sformatf("the first plane with tag %s", tag_text(watched_tag));
    else if (first_tagged && second_tagged)
      outcome = "the first plane, then the second";
    else if (first_tagged)
      outcome = "the first plane";
    else if (second_tagged)
      outcome = "the second plane";
    else
      outcome = "neither plane";
    watched_plane = null;

    ahb_read(16'h0208, value);
    expected = (dropped + int'(landed <= 0) + int'(companion)) % 65536;
    $display("credit_edge: header at %s, pulse %0d cycles after the status, tag %s carried %s, HOST_DROPPED %0d (%0d more)",
             edge_text(landed), pulse - returned, tag_text(tag), outcome, value, int'(value) - dropped);
    if (landed <= 0 && !(second_tagged && watched_cycle == NEVER))
      report_error($sformatf("credit_edge %s: tag %s carried %s, expected the second plane alone, because the first header was taken at %s",
                             edge_text(offset), tag_text(tag), outcome, edge_text(landed)));
    if (landed > 0 && !(first_tagged && second_tagged && watched_cycle < second.dispatch_cycle))
      report_error($sformatf("credit_edge %s: tag %s carried %s, expected the first plane, then the second on its own credit",
                             edge_text(offset), tag_text(tag), outcome));
    if (value != expected)
      report_error($sformatf("credit_edge %s: HOST_DROPPED of slice 0 reads %0d, expected %0d", edge_text(offset), value, expected));

    // the block keeps the first plane in the entry: follow it, so that the next trial starts from the same state
    if (landed <= 0 && first_tagged && !second.dispatch_complete) begin
      first.entry = entry;
      first.stage = CW_DISPATCHED;
      first.dispatch_port = watched_port;
      first.dispatch_complete = 1;
      model.live.push_back(first);
      model.entry_owner[0][entry] = first;
      decoders[watched_port].push_status(tag, 1, NEVER, 1);
      model.remove_live(second);
      foreach (model.host_candidates[0][index])
        if (model.host_candidates[0][index] == second) begin
          model.host_candidates[0].delete(index);
          break;
        end
      second.stage = CW_DONE;
      holder = first;
    end
    else begin
      holder = second;
    end
  endtask

  // lane 0 of slice 0 holds back its commands with rr_ready low. three of its rereads wait at the reread
  // generator and a fourth in the command register, and lane 2's multi-sense read is next behind them with
  // triple 0 free. the read cannot issue, so lanes 1 to 3 must still be given credits
  task automatic test_sense_stall();
    localparam int WINDOW_CYCLES = 6000;
    localparam int CREDITS_EXPECTED = 3;
    codeword_record stalled[4];
    codeword_record sensed;
    codeword_record spent[4];
    logic [31:0] value;
    int admits[4];
    int given[4];
    longint stop;
    bit ready;

    // one reread step, and lane 0 takes no command. held statuses must not block the others on their port
    write_control(1, 1);
    wait_drain(8000);
    wait_idle_credits(300);
    channels[0].rr_ready_percent = 0;
    foreach (decoders[port])
      decoders[port].any_order = 1;

    // five host planes dispatched with their statuses held
    for (int index = 0; index < 4; index++) begin
      stalled[index] = queue_host(0, index, 1);
      stalled[index].hold_status = 1;
    end
    sensed = queue_host(2, 1, 2);
    sensed.hold_status = 1;
    stop = core_cycle + 8000;
    do begin
      @(posedge core_clk);
      ready = sensed.dispatch_complete && credits_held(0);
      foreach (stalled[index])
        if (!stalled[index].dispatch_complete)
          ready = 0;
    end while (!ready && core_cycle < stop);
    if (!ready) begin
      report_error("sense_stall: the five held host planes of slice 0 were not all dispatched with a credit back on every lane");
      return;
    end

    // the held credits used up with ENABLE clear
    write_control(1, 0);
    for (int lane = 0; lane < 4; lane++)
      spent[lane] = queue_host(lane, 3, 0);
    stop = core_cycle + 6000;
    do begin
      @(posedge core_clk);
      ready = 1;
      for (int lane = 0; lane < 4; lane++)
        if (spent[lane].stage != CW_DONE)
          ready = 0;
    end while (!ready && core_cycle < stop);
    repeat (200) @(posedge core_clk);
    if (!ready || model.credits[0] + model.credits[1] + model.credits[2] + model.credits[3] != 0) begin
      report_error($sformatf("sense_stall: with ENABLE clear, %0d of the four credited host planes of slice 0 retired and its lanes hold %0d %0d %0d %0d credits",
                             int'(spent[0].stage == CW_DONE) + int'(spent[1].stage == CW_DONE) + int'(spent[2].stage == CW_DONE) + int'(spent[3].stage == CW_DONE),
                             model.credits[0], model.credits[1], model.credits[2], model.credits[3]));
      return;
    end

    // lane 2 fails its hard decode and its reread is dispatched
    if (!release_held({3'd0, 8'(sensed.entry)}, core_cycle + 1))
      report_error($sformatf("sense_stall: no held status of entry %0d", sensed.entry));
    stop = core_cycle + 4000;
    while (!(sensed.stage == CW_DISPATCHED && sensed.attempt == 1 && sensed.dispatch_complete) && core_cycle < stop)
      @(posedge core_clk);
    if (!(sensed.stage == CW_DISPATCHED && sensed.attempt == 1 && sensed.dispatch_complete))
      report_error($sformatf("sense_stall: the reread of channel 2 entry %0d was not dispatched (stage %s, attempt %0d)",
                             sensed.entry, sensed.stage.name(), sensed.attempt));
    repeat (100) @(posedge core_clk);

    // lane 0 fails four hard decodes in turn, and their rereads take buffers 6 down to 3
    foreach (stalled[index]) begin
      stalled[index].hold_status = 0;
      if (!release_held({3'd0, 8'(stalled[index].entry)}, core_cycle + 1))
        report_error($sformatf("sense_stall: no held status of entry %0d", stalled[index].entry));
      repeat (150) @(posedge core_clk);
    end
    foreach (stalled[index]) begin
      ahb_read(16'h2000 + 16'(stalled[index].entry * 8), value);
      if (value[26:24] != 3'(6 - index))
        report_error($sformatf("sense_stall: the reread of channel 0 entry %0d is in buffer %0d, expected %0d",
                               stalled[index].entry, value[26:24], 6 - index));
    end
    if (!rr_valid[0] || rr_cmd[57:50] != 8'(stalled[0].entry))
      report_error($sformatf("sense_stall: rr_valid of channel 0 is %0d with entry %0d, expected the reread of entry %0d waiting",
                             rr_valid[0], rr_cmd[57:50], stalled[0].entry));

    // lane 2 fails its reread, so its multi-sense read is next with triple 0 free
    sensed.hold_status = 0;
    if (!release_held({3'd0, 8'(sensed.entry)}, core_cycle + 1))
      report_error($sformatf("sense_stall: no held reread status of entry %0d", sensed.entry));
    repeat (200) @(posedge core_clk);
    if (sensed.stage != CW_AWAIT_COMMAND || sensed.attempt != 1)
      report_error($sformatf("sense_stall: channel 2 entry %0d is at stage %s after %0d commands, expected to wait for its multi-sense read",
                             sensed.entry, sensed.stage.name(), sensed.attempt));

    // credits with ENABLE set again while lanes 1 to 3 have host planes
    for (int lane = 0; lane < 4; lane++)
      admits[lane] = model.admits[lane];
    for (int lane = 1; lane < 4; lane++)
      void'(queue_host(lane, lane, 0));
    write_control(1, 1);
    stop = core_cycle + WINDOW_CYCLES;
    while (core_cycle < stop) begin
      @(posedge core_clk);
      for (int lane = 1; lane < 4; lane++)
        if (channels[lane].host_queue.size() < 2)
          void'(queue_host(lane, random.range(0, 3), 0));
    end
    for (int lane = 0; lane < 4; lane++)
      given[lane] = model.admits[lane] - admits[lane];
    $display("sense_stall: credits on slice 0 in %0d cycles with rr_ready of channel 0 low: lane 0 %0d, lane 1 %0d, lane 2 %0d, lane 3 %0d",
             WINDOW_CYCLES, given[0], given[1], given[2], given[3]);
    if (given[0] + given[1] + given[2] + given[3] == 0)
      report_error($sformatf("sense_stall: no ch_admit pulse on any lane of slice 0 for %0d cycles while channel 0 held rr_ready low",
                             WINDOW_CYCLES));
    else
      for (int lane = 1; lane < 4; lane++)
        if (given[lane] < CREDITS_EXPECTED)
          report_error($sformatf("sense_stall: lane %0d of slice 0 was given %0d credits in %0d cycles while channel 0 held rr_ready low, expected at least %0d",
                                 lane, given[lane], WINDOW_CYCLES, CREDITS_EXPECTED));
    if (!rr_valid[0] || sensed.stage != CW_AWAIT_COMMAND)
      report_error("sense_stall: the command path of slice 0 was not stalled through the whole check");

    // lane 0 takes its commands, and every codeword of the case retires
    channels[0].rr_ready_percent = 100;
    foreach (stalled[index])
      wait_stage(stalled[index], CW_DONE, 1, 8000, "retirement after one reread with rr_ready released");
    wait_stage(sensed, CW_DONE, 2, 10000, "retirement after the multi-sense read with rr_ready released");
    foreach (stalled[index])
      if (stalled[index].attempt != 1 || stalled[index].is_soft)
        report_error($sformatf("sense_stall: channel 0 entry %0d ended after %0d commands, expected one reread", stalled[index].entry, stalled[index].attempt));
    if (sensed.attempt != 2 || !sensed.is_soft)
      report_error($sformatf("sense_stall: channel 2 entry %0d ended after %0d commands without a soft decode", sensed.entry, sensed.attempt));
    wait_drain(8000);
    foreach (decoders[port])
      decoders[port].any_order = 0;
  endtask

`ifdef UMBER_FINAL
  localparam logic [15:0] ADDRESS_AGE_TICK = 16'h011C;

  int normal_wait_longest;

  // the count restarts when the write reaches the core, which is before its response
  task automatic write_age_tick(input int period);
    longint issued;
    issued = core_cycle;
    ahb_write(ADDRESS_AGE_TICK, period);
    model.set_tick(period & 32'h00FF_FFFF, issued, core_cycle);
  endtask

  task automatic wait_cycle(input longint cycle);
    while (core_cycle < cycle)
      @(posedge core_clk);
  endtask

  // the tick runs until a codeword has aged a number of ticks since its header, and is then stopped
  task automatic age_by(codeword_record codeword, int period, int ticks);
    longint stop;
    stop = core_cycle + 2000;
    while (codeword.header_cycle == NEVER && core_cycle < stop)
      @(posedge core_clk);
    write_age_tick(period);
    stop = core_cycle + (ticks + 2) * period;
    while (model.tick_count(codeword.header_cycle + 1, core_cycle, 0) < ticks && core_cycle < stop)
      @(posedge core_clk);
    write_age_tick(0);
  endtask

  // the tick runs until every codeword given has surely expired, and is then stopped
  task automatic expire_all(codeword_record codewords[$], int period, string what);
    longint stop;
    bit done;
    write_age_tick(period);
    stop = core_cycle + (EXPIRY_TICKS + 3) * period + 200;
    do begin
      @(posedge core_clk);
      done = 1;
      foreach (codewords[index])
        if (model.expiry(codewords[index], core_cycle) != EXPIRED)
          done = 0;
    end while (!done && core_cycle < stop);
    write_age_tick(0);
    if (!done)
      report_error($sformatf("%s: not every codeword had expired by cycle %0d", what, core_cycle));
  endtask

  function automatic logic [10:0] codeword_tag(codeword_record codeword);
    return {codeword.slice[2:0], codeword.entry[7:0]};
  endfunction

  function automatic logic [10:0] rebuilt_tag(rebuild_record rebuild);
    return {SOURCE_REBUILD, rebuild.sequence_number[7:0]};
  endfunction

  function automatic bit tag_held(logic [10:0] tag);
    foreach (decoders[port])
      if (decoders[port].holds_tag(tag))
        return 1;
    return 0;
  endfunction

  task automatic release_tag(logic [10:0] tag, longint cycle);
    bit found;
    found = 0;
    foreach (decoders[port])
      if (!found && decoders[port].release_tag(tag, cycle))
        found = 1;
    if (!found)
      report_error($sformatf("no held status of tag %s to give back", tag_text(tag)));
  endtask

  task automatic release_status(codeword_record codeword, longint cycle);
    codeword.hold_status = 0;
    release_tag(codeword_tag(codeword), cycle);
  endtask

  // the engine runs one rebuild at a time until the status of its rebuilt codeword, so holding that status keeps it busy
  function automatic bit engine_held();
    return model.current_rebuild != null && model.current_rebuild.port_done && tag_held(rebuilt_tag(model.current_rebuild));
  endfunction

  task automatic hold_rebuilt_statuses(bit hold);
    foreach (decoders[port]) begin
      decoders[port].hold_rebuilt = hold;
      if (!hold)
        decoders[port].release_source(SOURCE_REBUILD);
    end
  endtask

  task automatic statuses_in_any_order(bit any_order);
    foreach (decoders[port])
      decoders[port].any_order = any_order;
  endtask

  // rebuilt statuses are given back as they come until the engine has taken every codeword given. it then
  // stays busy with the last of them
  task automatic rebuild_all_but_last(codeword_record codewords[$], int limit, string what);
    longint stop;
    bit all;
    stop = core_cycle + limit;
    do begin
      @(posedge core_clk);
      all = 1;
      foreach (codewords[index])
        if (!codewords[index].handed)
          all = 0;
      if (!all && engine_held())
        release_tag(rebuilt_tag(model.current_rebuild), core_cycle + 1);
    end while (!(all && engine_held()) && core_cycle < stop);
    if (!all)
      report_error($sformatf("%s: the engine did not take every rebuild within %0d cycles", what, limit));
  endtask

  task automatic expect_in_use(int slice, string what);
    ahb_expect(16'h0200 + 16'(slice * 32), model.entries_in_use(slice), $sformatf("ENTRIES_IN_USE of slice %0d %s", slice, what));
  endtask

  // an idle channel of a slice, which holds a credit
  function automatic int free_channel(int slice, ref bit taken[16]);
    for (int lane = 1; lane < 5; lane++)
      if (!taken[4 * slice + lane % 4]) begin
        taken[4 * slice + lane % 4] = 1;
        return 4 * slice + lane % 4;
      end
    return -1;
  endfunction

  // every hard port is held by a codeword of the slices and more hard codewords are staged in every slice when
  // the rebuilt codeword of the failed codeword is ready. one port is then released, and an urgent rebuilt
  // codeword must be the next to start on it. the member plane of one channel is held back until the ports are
  // held, because a slice whose stream is held at a port sends nothing else
  task automatic rebuilt_against_held_ports(codeword_record failed, int held_channel, bit urgent, string what);
    rebuild_record rebuild;
    codeword_record blockers[$];
    codeword_record waiting[$];
    longint stop;
    bit ready;
    int busy;
    int released;
    int finished;
    int held_slice;
    int second;
    bit taken[16];

    held_slice = held_channel / 4;
    foreach (taken[channel])
      taken[channel] = channel == failed.channel || channel == held_channel;
    stop = core_cycle + 10000;
    while (!(model.current_rebuild != null && model.current_rebuild.codeword == failed) && core_cycle < stop)
      @(posedge core_clk);
    if (model.current_rebuild == null || model.current_rebuild.codeword != failed) begin
      report_error($sformatf("%s: the rebuild of slice %0d entry %0d did not start", what, failed.slice, failed.entry));
      channels[held_channel].hold_answers = 0;
      channels[held_channel].hold_kind = -1;
      return;
    end
    rebuild = model.current_rebuild;
    if (rebuild.urgent_expected >= 0 && rebuild.urgent_expected != urgent)
      report_error($sformatf("%s: the reference model expects urgency %0d for this rebuild", what, rebuild.urgent_expected));

    // the other member planes in, and time for the engine to take them
    stop = core_cycle + 6000;
    do begin
      @(posedge core_clk);
      ready = 1;
      for (int channel = 0; channel < 16; channel++)
        if (channel != failed.channel && channel != held_channel)
          if (rebuild.members[channel] == null || !rebuild.members[channel].complete)
            ready = 0;
    end while (!ready && core_cycle < stop);
    repeat (14 * (BEATS_PER_PLANE + 2) + 400) @(posedge core_clk);

    // hard ports held by slices whose members are in, then hard codewords staged in every slice
    for (int port = 0; port < HARD_PORTS; port++)
      decoders[port].hold_first = 1;
    second = -1;
    for (int slice = 0; slice < 4; slice++)
      if (second < 0 && slice != held_slice && slice != failed.slice)
        second = slice;
    for (int slice = 0; slice < 4; slice++)
      if (slice != held_slice) begin
        blockers.push_back(queue_host(free_channel(slice, taken), 1, 0));
        if (slice == second)
          blockers.push_back(queue_host(free_channel(slice, taken), 2, 0));
      end
    stop = core_cycle + 4000;
    do begin
      @(posedge core_clk);
      ready = 1;
      foreach (blockers[index])
        if (blockers[index].ready_cycle == NEVER)
          ready = 0;
      busy = 0;
      for (int port = 0; port < HARD_PORTS; port++)
        busy += decoders[port].busy();
    end while (!(ready && busy >= HARD_PORTS - 1) && core_cycle < stop);
    repeat (100) @(posedge core_clk);
    for (int slice = 0; slice < 4; slice++)
      waiting.push_back(queue_host(free_channel(slice, taken), 3, 0));
    stop = core_cycle + 4000;
    do begin
      @(posedge core_clk);
      ready = 1;
      foreach (waiting[index])
        if (waiting[index].ready_cycle == NEVER)
          ready = 0;
    end while (!ready && core_cycle < stop);
    if (!ready || busy < HARD_PORTS - 1)
      report_error($sformatf("%s: the hard ports were not all held with a codeword staged in every slice (%0d ports busy, staged %0d %0d %0d %0d)", what, busy,
                             waiting[0].ready_cycle != NEVER, waiting[1].ready_cycle != NEVER, waiting[2].ready_cycle != NEVER, waiting[3].ready_cycle != NEVER));

    // the last member plane, and time for the engine to take it
    channels[held_channel].hold_answers = 0;
    channels[held_channel].hold_kind = -1;
    stop = core_cycle + 4000;
    while (rebuild.members_cycle == NEVER && core_cycle < stop)
      @(posedge core_clk);
    repeat (BEATS_PER_PLANE + 400) @(posedge core_clk);
    foreach (waiting[index])
      if (waiting[index].dispatch_port >= 0)
        report_error($sformatf("%s: a waiting codeword of slice %0d reached port %0d while every hard port was held", what, waiting[index].slice,
                               waiting[index].dispatch_port));

    // one port released
    released = -1;
    for (int port = 0; port < HARD_PORTS; port++)
      if (released < 0 && decoders[port].first_valid_seen)
        released = port;
    if (released < 0) begin
      report_error($sformatf("%s: no hard port shows a held codeword", what));
      released = 0;
    end

    // the port is opened until its codeword ends and then held again, because with release_first the decoder
    // model takes only the first beat of a codeword while hold_first stays set
    finished = decoders[released].codewords;
    decoders[released].hold_first = 0;
    stop = core_cycle + 2000;
    while (decoders[released].codewords == finished && core_cycle < stop)
      @(posedge core_clk);
    decoders[released].hold_first = 1;
    while (!decoders[released].first_valid_seen && core_cycle < stop)
      @(posedge core_clk);
    if (!decoders[released].first_valid_seen && urgent)
      report_error($sformatf("%s: nothing started on port %0d after it was released", what, released));
    else if (!decoders[released].first_valid_seen)
      $display("%s: port %0d went to a slice whose link is held", what, released);
    else if (urgent && decoders[released].first_tag != rebuilt_tag(rebuild))
      report_error($sformatf("%s: port %0d took tag %s after it was released, expected the urgent rebuilt codeword %s", what, released,
                             tag_text(decoders[released].first_tag), tag_text(rebuilt_tag(rebuild))));
    else
      $display("%s: port %0d took tag %s after it was released, rebuilt codeword %s", what, released,
               tag_text(decoders[released].first_tag), tag_text(rebuilt_tag(rebuild)));

    for (int port = 0; port < HARD_PORTS; port++) begin
      decoders[port].hold_first = 0;
      decoders[port].release_first = 0;
    end
  endtask
`endif

`ifdef UMBER_FINAL
  task automatic test_rebuild_final();
    statuses_in_any_order(1);
    test_expiry_states();
    test_late_status_sweep();
    test_urgent_at_load();
    statuses_in_any_order(0);
  endtask

  // one codeword expires in each state: a rebuild due while the engine is busy, a hard codeword at a decoder with
  // its status withheld, a reread in flight whose plane the channel holds, a reread waiting on rr_*, a host plane
  // staged while the hard ports are held, and a reread due while the slice's command path is stalled. the last
  // two are aged before the codewords that set up their state arrive, so that they expire well before those
  task automatic test_expiry_states();
    codeword_record pair[2];
    codeword_record due;
    codeword_record at_decoder;
    codeword_record in_flight;
    codeword_record on_pins;
    codeword_record staged;
    codeword_record stalled;
    codeword_record group[$];
    codeword_record single[$];
    codeword_record stacked[$];
    int blocker_channel[4] = '{1, 7, 11, 15};
    int admits_needed;
    longint stop;
    longint blockers_ready;
    bit ready;
    int busy;

    write_control(1, 1);
    hold_rebuilt_statuses(1);
    pair[0] = queue_host(4, 0, 3);
    pair[1] = queue_host(9, 1, 3);
    at_decoder = queue_host(10, 2, 1);
    at_decoder.hold_status = 1;
    channels[14].hold_kind = KIND_REREAD;
    in_flight = queue_host(14, 3, 1);
    stop = core_cycle + 12000;
    do begin
      @(posedge core_clk);
      due = pair[0].handed ? pair[1] : pair[0];
      ready = (pair[0].handed || pair[1].handed) && engine_held() && at_decoder.dispatch_complete
              && in_flight.stage == CW_RECEIVING && in_flight.attempt == 1 && due.stage == CW_AWAIT_REBUILD;
    end while (!ready && core_cycle < stop);

    // the reread waits on rr_* only once the running rebuild's member reads are done
    channels[2].rr_ready_percent = 0;
    on_pins = queue_host(2, 0, 1);
    stop = core_cycle + 3000;
    while (!(on_pins.stage == CW_AWAIT_COMMAND && rr_valid[2]) && core_cycle < stop)
      @(posedge core_clk);
    ready = ready && on_pins.stage == CW_AWAIT_COMMAND && rr_valid[2];
    if (!ready)
      report_error($sformatf("expiry states: the states were not set up (handed %0d %0d, engine held %0d, at decoder %0d, reread %s %0d, due %s, on rr_ %s %0d)",
                             pair[0].handed, pair[1].handed, engine_held(), at_decoder.dispatch_complete, in_flight.stage.name(), in_flight.attempt,
                             due.stage.name(), on_pins.stage.name(), rr_valid[2]));
    group = {due, at_decoder, in_flight, on_pins};
    expire_all(group, 64, "rebuild due, codeword at a decoder, reread in flight and reread on rr_");
    channels[14].hold_kind = -1;
    channels[2].rr_ready_percent = 100;
    release_status(at_decoder, core_cycle + 1);
    rebuild_all_but_last(group, 12000, "expiry states");
    stop = core_cycle + 4000;
    while ((in_flight.stage != CW_REBUILDING && in_flight.stage != CW_DONE || at_decoder.stage != CW_REBUILDING && at_decoder.stage != CW_DONE
            || on_pins.stage != CW_REBUILDING && on_pins.stage != CW_DONE) && core_cycle < stop)
      @(posedge core_clk);

    // a host plane staged while the hard ports are held, and its entry while its request waits on rbq_*, after
    // the engine has taken it and after its late status
    channels[0].valid_percent = 35;
    staged = queue_host(0, 1, 0);
    staged.hold_status = 1;
    age_by(staged, 64, 10);
    blockers_ready = NEVER;
    if (staged.ready_cycle != NEVER)
      report_error("expiry states: the slow host plane was complete before the hard ports were held");
    for (int port = 0; port < HARD_PORTS; port++)
      decoders[port].hold_first = 1;
    group.delete();
    foreach (blocker_channel[slice])
      group.push_back(queue_host(blocker_channel[slice], slice, 0));
    stop = core_cycle + 4000;
    do begin
      @(posedge core_clk);
      busy = 0;
      for (int port = 0; port < HARD_PORTS; port++)
        busy += decoders[port].busy();
      if (busy == HARD_PORTS && blockers_ready == NEVER)
        blockers_ready = core_cycle;
    end while (staged.ready_cycle == NEVER && core_cycle < stop);
    channels[0].valid_percent = 100;
    if (blockers_ready == NEVER || staged.ready_cycle < blockers_ready)
      report_error("expiry states: the host plane was not staged behind four held hard ports");
    single = {staged};
    expire_all(single, 64, "staged host plane");
    repeat (100) @(posedge core_clk);
    expect_in_use(0, "while an expired staged plane's request waits for the engine");
    for (int port = 0; port < HARD_PORTS; port++)
      decoders[port].hold_first = 0;
    stop = core_cycle + 3000;
    while (!staged.dispatch_complete && core_cycle < stop)
      @(posedge core_clk);
    if (engine_held())
      release_tag(rebuilt_tag(model.current_rebuild), core_cycle + 1);
    stop = core_cycle + 3000;
    while (!staged.handed && core_cycle < stop)
      @(posedge core_clk);
    if (!staged.handed || staged.stage != CW_DISPATCHED)
      report_error($sformatf("expiry states: the engine did not take the staged codeword's rebuild before its late status (stage %s)", staged.stage.name()));
    repeat (50) @(posedge core_clk);
    expect_in_use(0, "after the engine took the rebuild of an expired staged plane");
    release_status(staged, core_cycle + 1);
    stop = core_cycle + 1000;
    while (staged.stage == CW_DISPATCHED && core_cycle < stop)
      @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    expect_in_use(0, "after the late status of an expired staged plane");

    // a reread due while four rereads hold the command path of slice 3, as in the reread run
    stalled = queue_host(13, 1, 2);
    stalled.hold_status = 1;
    stop = core_cycle + 3000;
    while (!stalled.dispatch_complete && core_cycle < stop)
      @(posedge core_clk);
    age_by(stalled, 64, 10);
    admits_needed = model.admits[14] + 4 - model.credits[14];
    channels[14].rr_ready_percent = 0;
    for (int count = 0; count < 4; count++)
      stacked.push_back(queue_host(14, count, 1));
    stop = core_cycle + 6000;
    while (model.admits[14] < admits_needed && core_cycle < stop)
      @(posedge core_clk);
    channels[14].hold_host = 1;
    write_control(1, 0);
    channels[14].hold_host = 0;
    stop = core_cycle + 8000;
    do begin
      @(posedge core_clk);
      ready = 1;
      foreach (stacked[index])
        if (stacked[index].stage != CW_AWAIT_COMMAND)
          ready = 0;
    end while (!ready && core_cycle < stop);
    repeat (200) @(posedge core_clk);
    release_status(stalled, core_cycle + 1);
    stop = core_cycle + 1000;
    while (stalled.stage != CW_AWAIT_COMMAND && core_cycle < stop)
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    if (stalled.attempt != 0)
      report_error("expiry states: the reread went out although the command path of slice 3 was held");
    single = {stalled};
    expire_all(single, 64, "reread due behind a held command path");
    repeat (100) @(posedge core_clk);
    channels[14].rr_ready_percent = 100;
    write_control(1, 1);

    hold_rebuilt_statuses(0);
    wait_drain(30000);
    foreach (pair[index])
      if (!pair[index].rebuilt)
        report_error($sformatf("expiry states: slice %0d entry %0d was not rebuilt", pair[index].slice, pair[index].entry));
    if (on_pins.commands != 1)
      report_error($sformatf("expiry states: the reread waiting on rr_* when its codeword expired went out %0d times", on_pins.commands));
    $display("expiry states: %0d rebuilds, %0d late statuses, %0d urgent", model.rebuilds_started, model.late_statuses, model.urgent_rebuilds);
  endtask

  // slice 0 holds a rebuild request on rbq_* and one behind it while the engine's rebuilt codeword awaits its
  // status. an expired entry A of slice 0 waits for the rebuild slot with its failed status withheld. the
  // engine's status at cycle T frees the slot for A, and A's status comes at T + d for d from 0 to 24, so that
  // one of them meets A's rebuild load. A's request then keeps the slot for the next round's subject
  task automatic test_late_status_sweep();
    localparam int SWEEP = 25;
    codeword_record first;
    codeword_record queued[$];
    codeword_record subject[SWEEP];
    int in_use_before;
    longint stop;
    longint given_back;
    bit ready;

    // the rebuild that the engine runs, and the two requests of slice 0, all of expired codewords
    write_control(0, 1);
    wait_idle_credits(300);
    in_use_before = model.entries_in_use(0);
    expect_in_use(0, "before the late-status rounds");
    hold_rebuilt_statuses(1);
    first = queue_host(5, 1, 0);
    first.hold_status = 1;
    stop = core_cycle + 3000;
    while (!first.dispatch_complete && core_cycle < stop)
      @(posedge core_clk);
    queued = {first};
    expire_all(queued, 64, "late-status rounds");
    release_status(first, core_cycle + 1);
    queued = {queue_host(1, 2, 0), queue_host(2, 3, 0)};
    foreach (queued[index])
      queued[index].hold_status = 1;
    stop = core_cycle + 3000;
    while (!(queued[0].dispatch_complete && queued[1].dispatch_complete) && core_cycle < stop)
      @(posedge core_clk);
    expire_all(queued, 64, "late-status rounds");
    foreach (queued[index])
      release_status(queued[index], core_cycle + 1 + index);
    stop = core_cycle + 6000;
    do begin
      @(posedge core_clk);
      ready = engine_held() && model.current_rebuild.codeword == first && queued[0].stage == CW_AWAIT_REBUILD && queued[1].stage == CW_AWAIT_REBUILD;
    end while (!ready && core_cycle < stop);
    if (!ready)
      report_error("late-status rounds: slice 0 did not queue two rebuilds behind a busy engine");

    write_age_tick(64);
    subject[0] = queue_host(3, 0, 1);
    subject[0].hold_status = 1;
    for (int round = 0; round < SWEEP; round++) begin
      stop = core_cycle + 12000;
      do begin
        @(posedge core_clk);
        ready = engine_held() && subject[round].dispatch_complete && model.expiry(subject[round], core_cycle) == EXPIRED;
      end while (!ready && core_cycle < stop);
      if (!ready) begin
        report_error($sformatf("late-status round %0d: the engine's status and the expired subject were not ready", round));
        break;
      end
      given_back = core_cycle + 4;
      release_tag(rebuilt_tag(model.current_rebuild), given_back);
      release_status(subject[round], given_back + round);
      if (round + 1 < SWEEP) begin
        subject[round + 1] = queue_host(3, (round + 1) % 4, 1);
        subject[round + 1].hold_status = 1;
      end
      wait_cycle(given_back + round + 2);
    end
    hold_rebuilt_statuses(0);
    write_age_tick(0);
    wait_drain(12000);
    foreach (subject[round])
      if (subject[round] != null)
        if (!subject[round].rebuilt || subject[round].commands != 0)
          report_error($sformatf("late-status round %0d: entry %0d %s after %0d commands", round, subject[round].entry,
                                 subject[round].rebuilt ? "rebuilt" : "not rebuilt", subject[round].commands));
    wait_idle_credits(300);
    if (model.entries_in_use(0) != in_use_before)
      report_error($sformatf("late-status rounds: slice 0 holds %0d entries, %0d before", model.entries_in_use(0), in_use_before));
    expect_in_use(0, "after the late-status rounds");
  endtask

  // slice 0's entry A fails its soft decode behind another request of slice 0 while the engine is busy, and
  // expires while it waits. its request is loaded only then, so its rebuild is urgent
  task automatic test_urgent_at_load();
    codeword_record first;
    codeword_record pair[2];
    codeword_record ahead;
    codeword_record subject;
    codeword_record single[$];
    longint stop;
    bit ready;

    write_control(0, 1);
    hold_rebuilt_statuses(1);
    first = queue_host(5, 0, 2);
    stop = core_cycle + 8000;
    while (!first.handed && core_cycle < stop)
      @(posedge core_clk);
    pair[0] = queue_host(1, 1, 2);
    repeat (300) @(posedge core_clk);
    pair[1] = queue_host(2, 2, 2);
    stop = core_cycle + 10000;
    do begin
      @(posedge core_clk);
      ready = engine_held() && pair[0].stage == CW_AWAIT_REBUILD && pair[1].stage == CW_AWAIT_REBUILD;
    end while (!ready && core_cycle < stop);
    if (!ready)
      report_error("urgency at the load: slice 0 did not queue two rebuilds behind a busy engine");
    ahead = pair[0].fail_cycle <= pair[1].fail_cycle ? pair[0] : pair[1];
    subject = pair[0].fail_cycle <= pair[1].fail_cycle ? pair[1] : pair[0];
    single = {subject};
    expire_all(single, 64, "urgency at the load");

    // the engine takes the request ahead, then the subject's, whose member plane on channel 8 is held back
    release_tag(rebuilt_tag(model.current_rebuild), core_cycle + 1);
    stop = core_cycle + 4000;
    while (!(ahead.handed && model.current_rebuild != null && model.current_rebuild.members[8] != null && model.current_rebuild.members[8].complete)
           && core_cycle < stop)
      @(posedge core_clk);
    channels[8].hold_answers = 1;
    stop = core_cycle + 6000;
    while (!engine_held() && core_cycle < stop)
      @(posedge core_clk);
    if (model.current_rebuild == null || model.current_rebuild.codeword != ahead)
      report_error("urgency at the load: the engine did not take the request ahead first");
    else
      release_tag(rebuilt_tag(model.current_rebuild), core_cycle + 1);
    rebuilt_against_held_ports(subject, 8, 1, "urgency at the load");
    hold_rebuilt_statuses(0);
    wait_drain(12000);
  endtask
`endif

`ifdef UMBER_FINAL
  // a multi-sense read waits for a triple when its codeword expires. the credits of the idle lanes keep buffer 6
  // and one triple, and a soft codeword of the same slice holds the other at a busy soft port. the waiting
  // codeword is aged before that soft codeword arrives, so that it expires well before it
  task automatic test_sense_expiry();
    codeword_record waiting;
    codeword_record holder;
    codeword_record later[$];
    codeword_record single[$];
    logic [31:0] value;
    longint stop;
    int held_triple;
    int taken;

    statuses_in_any_order(1);
    write_control(0, 1);
    wait_idle_credits(300);
    waiting = queue_host(9, 1, 1);
    waiting.hold_status = 1;
    stop = core_cycle + 3000;
    while (!waiting.dispatch_complete && core_cycle < stop)
      @(posedge core_clk);
    age_by(waiting, 64, 10);

    decoders[4].hold_first = 1;
    decoders[5].hold_first = 1;
    holder = queue_host(10, 2, 1);
    stop = core_cycle + 8000;
    while (!(holder.attempt == 1 && holder.ready_cycle != NEVER && decoders[4].busy()) && core_cycle < stop)
      @(posedge core_clk);
    if (!decoders[4].busy())
      report_error("multi-sense expiry: the soft codeword did not reach the held soft port");
    ahb_read(16'h2000 + 16'(2 * 16'h800 + holder.entry * 8), value);
    held_triple = value[26:24] < 3 ? 0 : 1;
    repeat (100) @(posedge core_clk);
    release_status(waiting, core_cycle + 1);
    stop = core_cycle + 1000;
    while (waiting.stage != CW_AWAIT_COMMAND && core_cycle < stop)
      @(posedge core_clk);
    waiting.command_forbidden_from = waiting.hard_fail_cycle;
    repeat (200) @(posedge core_clk);
    single = {waiting};
    expire_all(single, 64, "multi-sense read waiting for a triple");
    repeat (200) @(posedge core_clk);
    decoders[4].hold_first = 0;
    decoders[5].hold_first = 0;
    stop = core_cycle + 8000;
    while (!waiting.rebuilt && core_cycle < stop)
      @(posedge core_clk);
    if (!waiting.rebuilt)
      report_error("multi-sense expiry: the expired codeword was not rebuilt");
    wait_drain(6000);

    // host planes on every lane of the slice then take buffers of the triple that the read held
    for (int round = 0; round < 3; round++)
      for (int lane = 0; lane < 4; lane++) begin
        later.push_back(queue_host(8 + lane, round, 0));
        later[later.size() - 1].hold_status = 1;
      end
    stop = core_cycle + 8000;
    foreach (later[index])
      while (!later[index].dispatch_complete && core_cycle < stop)
        @(posedge core_clk);
    taken = 0;
    foreach (later[index]) begin
      ahb_read(16'h2000 + 16'(2 * 16'h800 + later[index].entry * 8), value);
      if (value[26:24] / 3 == held_triple && value[26:24] != 6)
        taken++;
    end
    foreach (later[index])
      release_status(later[index], core_cycle + 1 + index);
    $display("multi-sense expiry: triple %0d was held, and %0d of %0d later host planes took a buffer of it", held_triple, taken, later.size());
    if (taken == 0)
      report_error($sformatf("multi-sense expiry: no host plane took a buffer of triple %0d after the waiting read's codeword expired", held_triple));
    wait_drain(6000);
    statuses_in_any_order(0);
  endtask

  task automatic test_soft_busy_final();
    statuses_in_any_order(1);
    urgency_checks(1);
    urgency_checks(0);
    test_urgent_traffic();
    test_every_codeword_expires();
    statuses_in_any_order(0);
  endtask

  // one rebuild of a codeword of slice 0, urgent or normal, with the member planes of channels 8 and 15 held
  // back. slice 3 first has a stream held at port 0 and a second granted behind it, and then a hard codeword and
  // its member plane staged. when port 0 is released, the slice sends an urgent member plane ahead of the hard
  // codeword and a normal one after it. the rebuilt codeword then meets the held hard ports, where an urgent one
  // must win and a normal one may lose to a slice
  task automatic urgency_checks(bit urgent);
    codeword_record subject;
    codeword_record first;
    codeword_record second;
    codeword_record hard;
    codeword_record single[$];
    rebuild_record rebuild;
    longint stop;
    bit ready;
    int gap;
    string what;

    what = urgent ? "urgent rebuild" : "normal rebuild";
    write_control(0, 1);
    channels[8].hold_kind = KIND_MEMBER;
    channels[15].hold_kind = KIND_MEMBER;
    if (urgent) begin
      subject = queue_host(1, 0, 0);
      subject.hold_status = 1;
      stop = core_cycle + 3000;
      while (!subject.dispatch_complete && core_cycle < stop)
        @(posedge core_clk);
      single = {subject};
      expire_all(single, 64, what);
    end
    else begin
      subject = queue_host(1, 0, 2);
    end
    stop = core_cycle + 10000;
    while (!(model.current_rebuild != null && model.current_rebuild.codeword == subject) && core_cycle < stop)
      @(posedge core_clk);
    if (model.current_rebuild == null || model.current_rebuild.codeword != subject) begin
      report_error($sformatf("%s: the rebuild did not start", what));
      channels[8].hold_kind = -1;
      channels[15].hold_kind = -1;
      return;
    end
    rebuild = model.current_rebuild;

    // the other member planes in and taken by the engine
    stop = core_cycle + 6000;
    do begin
      @(posedge core_clk);
      ready = 1;
      for (int channel = 0; channel < 15; channel++)
        if (channel != subject.channel && channel != 8 && (rebuild.members[channel] == null || !rebuild.members[channel].complete))
          ready = 0;
    end while (!ready && core_cycle < stop);
    repeat (12 * (BEATS_PER_PLANE + 2) + 400) @(posedge core_clk);

    // two streams of slice 3 outstanding, then its hard codeword and its member plane staged behind them
    decoders[0].hold_first = 1;
    first = queue_host(12, 1, 0);
    second = queue_host(13, 2, 0);
    stop = core_cycle + 3000;
    while (!(decoders[0].first_valid_seen && second.ready_cycle != NEVER) && core_cycle < stop)
      @(posedge core_clk);
    repeat (50) @(posedge core_clk);
    hard = queue_host(14, 3, 0);
    stop = core_cycle + 3000;
    while (hard.ready_cycle == NEVER && core_cycle < stop)
      @(posedge core_clk);
    channels[15].hold_kind = -1;
    stop = core_cycle + 3000;
    while (!(rebuild.members[15] != null && rebuild.members[15].complete) && core_cycle < stop)
      @(posedge core_clk);
    repeat (50) @(posedge core_clk);
    if (hard.ready_cycle == NEVER || rebuild.members[15] == null || !rebuild.members[15].complete || hard.dispatch_port >= 0 || first.dispatch_port >= 0
        || second.dispatch_port >= 0)
      report_error($sformatf("%s: slice 3 did not hold a hard codeword and a member plane behind two streams", what));

    decoders[0].hold_first = 0;
    stop = core_cycle + 3000;
    while (hard.dispatch_port < 0 && core_cycle < stop)
      @(posedge core_clk);
    gap = int'(hard.dispatch_cycle - (first.dispatch_cycle > second.dispatch_cycle ? first.dispatch_cycle : second.dispatch_cycle)) - BEATS_PER_PLANE;
    $display("%s: slice 3 sent its hard codeword %0d cycles after the stream ahead of it ended", what, gap);
    if (hard.dispatch_port < 0)
      report_error($sformatf("%s: the hard codeword of slice 3 did not leave", what));
    else if (urgent && gap < BEATS_PER_PLANE)
      report_error($sformatf("%s: slice 3 sent its hard codeword %0d cycles after the stream ahead of it, before the urgent member plane", what, gap));
    else if (!urgent && gap >= BEATS_PER_PLANE)
      report_error($sformatf("%s: slice 3 sent its hard codeword %0d cycles after the stream ahead of it, behind a normal member plane", what, gap));

    rebuilt_against_held_ports(subject, 8, urgent, what);
    if (urgent)
      release_status(subject, core_cycle + 1);
    wait_drain(8000);
  endtask

  // urgent rebuilds under steady host reads on two lanes of every slice. codewords held at their decoders expire
  // and are rebuilt while the others retire
  task automatic test_urgent_traffic();
    localparam int TRAFFIC_LIMIT = 6000;
    codeword_record subjects[$];
    codeword_record normal[$];
    longint stop;
    int longest;
    bit done;

    write_control(0, 1);
    for (int slice = 0; slice < 4; slice += 2) begin
      subjects.push_back(queue_host(4 * slice + slice % 4, slice, 0));
      subjects[subjects.size() - 1].hold_status = 1;
    end
    write_age_tick(150);
    stop = core_cycle + 20000;
    do begin
      for (int slice = 0; slice < 4; slice++)
        for (int lane = 1; lane < 3; lane++)
          if (channels[4 * slice + (slice + lane) % 4].host_queue.size() < 2)
            normal.push_back(queue_host(4 * slice + (slice + lane) % 4, random.range(0, 3), 0));
      foreach (subjects[index])
        if (subjects[index].hold_status && model.expiry(subjects[index], core_cycle) == EXPIRED)
          release_status(subjects[index], core_cycle + 1);
      @(posedge core_clk);
      done = 1;
      foreach (subjects[index])
        if (!subjects[index].rebuilt)
          done = 0;
    end while (!done && core_cycle < stop);
    cancel_queued();
    write_age_tick(0);
    wait_drain(20000);
    longest = 0;
    foreach (normal[index])
      if (normal[index].dispatch_port >= 0 && normal[index].dispatch_cycle - normal[index].ready_cycle > longest)
        longest = int'(normal[index].dispatch_cycle - normal[index].ready_cycle);
    $display("urgent rebuilds under steady host reads: %0d rebuilds, %0d urgent, %0d host codewords, longest wait for a port %0d cycles",
             model.rebuilds_started, model.urgent_rebuilds, normal.size(), longest);
    if (!done)
      report_error("urgent rebuilds under steady host reads did not all finish");
    if (longest > TRAFFIC_LIMIT)
      report_error($sformatf("a host codeword waited %0d cycles for a hard port under urgent rebuilds, more than %0d", longest, TRAFFIC_LIMIT));
    normal_wait_longest = longest;
    $display("FIGURE urgent_rebuild_wait_cycles %0d", model.urgent_wait_longest);
  endtask

  // with a period of one cycle every codeword expires, and the hard and soft codewords already under way must
  // still reach their ports while the urgent rebuilds run
  task automatic test_every_codeword_expires();
    codeword_record soft_ones[$];
    codeword_record host[$];
    codeword_record all[$];
    longint stop;
    int longest;
    bit expired;

    write_control(0, 1);
    soft_ones.push_back(queue_host(3, 0, 1));
    soft_ones.push_back(queue_host(14, 1, 1));
    stop = core_cycle + 4000;
    while (!(soft_ones[0].attempt == 1 && soft_ones[1].attempt == 1) && core_cycle < stop)
      @(posedge core_clk);
    write_age_tick(1);
    for (int slice = 0; slice < 4; slice++)
      host.push_back(queue_host(4 * slice, slice, 0));
    repeat (1200) @(posedge core_clk);
    all = {soft_ones, host};
    stop = core_cycle + 4000;
    do begin
      @(posedge core_clk);
      expired = 1;
      foreach (all[index])
        if (model.expiry(all[index], core_cycle) != EXPIRED)
          expired = 0;
    end while (!expired && core_cycle < stop);
    write_age_tick(0);
    wait_drain(all.size() * 3500);
    longest = normal_wait_longest;
    foreach (all[index]) begin
      if (all[index].dispatch_port < 0 || !all[index].rebuilt)
        report_error($sformatf("channel %0d: codeword %s with the tick at one cycle", all[index].channel,
                               all[index].dispatch_port < 0 ? "never reached a port" : "was not rebuilt"));
      else if (all[index].dispatch_cycle - all[index].ready_cycle > longest)
        longest = int'(all[index].dispatch_cycle - all[index].ready_cycle);
    end
    $display("FIGURE normal_wait_under_urgent_cycles %0d", longest);
  endtask
`endif

`ifdef UMBER_FINAL
  // statuses returned at offsets from 64 cycles before to 64 after the predicted tick that expires each
  // codeword, failed ones and successful ones. after a failed status at most one command follows, and none
  // after one that comes more than 48 cycles after the tick. a codeword that retires is not rebuilt. every
  // expired codeword costs a rebuild, so the offsets are denser near the tick
  task automatic test_reread_final();
    localparam int OFFSETS = 11;
    int offset[OFFSETS] = '{-64, -56, -32, -16, -8, 0, 8, 16, 32, 56, 64};
    codeword_record failing[OFFSETS];
    codeword_record passing[OFFSETS];
    longint expiring;
    longint stop;
    bit done;
    string outcome;

    statuses_in_any_order(1);
    write_control(1, 1);
    for (int index = 0; index < OFFSETS; index++) begin
      failing[index] = queue_host(index % 16, index % 4, 15);
      failing[index].hold_status = 1;
      passing[index] = queue_host((index + 8) % 16, (index + 1) % 4, 0);
      passing[index].hold_status = 1;
    end
    stop = core_cycle + 10000;
    do begin
      @(posedge core_clk);
      done = 1;
      for (int index = 0; index < OFFSETS; index++)
        if (!failing[index].dispatch_complete || !passing[index].dispatch_complete)
          done = 0;
    end while (!done && core_cycle < stop);
    if (!done)
      report_error("statuses around the expiring tick: the codewords did not all reach their decoders");
    repeat (100) @(posedge core_clk);

    write_age_tick(64);
    expiring = model.expiry_tick(failing[0]);
    for (int index = 0; index < OFFSETS; index++) begin
      if (model.expiry_tick(failing[index]) != expiring || model.expiry_tick(passing[index]) != expiring)
        report_error("statuses around the expiring tick: the codewords do not share their expiring tick");
      release_status(failing[index], expiring + offset[index]);
      release_status(passing[index], expiring + offset[index]);
    end
    wait_cycle(expiring + 64 + 200);
    write_age_tick(0);
    wait_drain(60000);

    outcome = "";
    for (int index = 0; index < OFFSETS; index++) begin
      outcome = {outcome, $sformatf(" %0d:%0d/%s", offset[index], failing[index].commands, passing[index].handed ? "rebuilt" : "retired")};
      if (!failing[index].rebuilt)
        report_error($sformatf("failed status at offset %0d from the expiring tick: slice %0d entry %0d was not rebuilt", offset[index],
                               failing[index].slice, failing[index].entry));
      if (offset[index] < -PHASE_MARGIN && passing[index].handed)
        report_error($sformatf("successful status at offset %0d from the expiring tick: slice %0d entry %0d was rebuilt", offset[index],
                               passing[index].slice, passing[index].entry));
      if (offset[index] > PHASE_MARGIN && !passing[index].rebuilt)
        report_error($sformatf("successful status at offset %0d from the expiring tick: slice %0d entry %0d was not rebuilt", offset[index],
                               passing[index].slice, passing[index].entry));
    end
    $display("statuses around the expiring tick (offset:commands/successful outcome):%s", outcome);
    statuses_in_any_order(0);
  endtask

  // late statuses, successful and failed, change neither RETIRED nor SLICE_STRAY, and free their entries
  // themselves rather than at the engine's acceptance. statuses for entries beyond the table are stray
  task automatic test_status_edge_final();
    codeword_record late[$];
    codeword_record current;
    longint stop;
    bit done[2];

    statuses_in_any_order(1);
    write_control(0, 1);
    late.push_back(queue_host(4, 0, 0));
    late.push_back(queue_host(5, 1, 1));
    foreach (late[index])
      late[index].hold_status = 1;
    stop = core_cycle + 3000;
    while (!(late[0].dispatch_complete && late[1].dispatch_complete) && core_cycle < stop)
      @(posedge core_clk);
    expire_all(late, 64, "late statuses");
    done = '{0, 0};
    for (int round = 0; round < 2; round++) begin
      current = null;
      stop = core_cycle + 8000;
      while (current == null && core_cycle < stop) begin
        @(posedge core_clk);
        foreach (late[index])
          if (!done[index] && late[index].handed && current == null) begin
            current = late[index];
            done[index] = 1;
          end
      end
      if (current == null) begin
        report_error("late statuses: the engine did not take the expired codewords");
        break;
      end
      repeat (50) @(posedge core_clk);
      expect_in_use(1, "after the engine took an expired codeword whose status is outstanding");
      ahb_expect(16'h0224, model.slice_stray[1], "SLICE_STRAY of slice 1 before a late status");
      ahb_expect(16'h022C, model.retired[1], "RETIRED of slice 1 before a late status");
      release_status(current, core_cycle + 1);
      stop = core_cycle + 500;
      while (current.stage == CW_DISPATCHED && core_cycle < stop)
        @(posedge core_clk);
      repeat (20) @(posedge core_clk);
      expect_in_use(1, $sformatf("after a late %s status", current.fails == 0 ? "successful" : "failed"));
      ahb_expect(16'h0224, model.slice_stray[1], "SLICE_STRAY of slice 1 after a late status");
      ahb_expect(16'h022C, model.retired[1], "RETIRED of slice 1 after a late status");
    end

    for (int slice = 0; slice < 4; slice++)
      for (int entry = TRACKED_CODEWORDS; entry < 112; entry++)
        decoders[entry % DECODER_PORTS].push_status({slice[2:0], entry[7:0]}, entry % 2, core_cycle + 4 + slice);
    wait_drain(8000);
    for (int slice = 0; slice < 4; slice++)
      ahb_expect(16'h0204 + 16'(slice * 32), model.slice_stray[slice], $sformatf("SLICE_STRAY of slice %0d after statuses beyond its entries", slice));
    statuses_in_any_order(0);
  endtask

  // one codeword of each pair gets its successful status just before the tick that expires it, and retires. the
  // other gets it just after, and is rebuilt
  task automatic expiry_pair(codeword_record pair[2], string what);
    longint retire_at;
    longint expire_at;
    retire_at = model.last_unexpired_cycle(pair[0]) - 8;
    expire_at = model.sure_expiry_cycle(pair[1]);
    if (expire_at != NEVER)
      expire_at += 8;
    $display("%s: expiring ticks at cycles %0d and %0d, statuses at %0d and %0d", what, model.expiry_tick(pair[0]), model.expiry_tick(pair[1]),
             retire_at, expire_at);
    if (retire_at <= core_cycle || expire_at == NEVER)
      report_error($sformatf("%s: the statuses cannot be placed around the expiring tick", what));
    release_status(pair[0], retire_at > core_cycle ? retire_at : core_cycle + 1);
    release_status(pair[1], expire_at != NEVER ? expire_at : core_cycle + 1);
  endtask

  // ticks at changing periods, stopped for a while, and 1,000 ticks on an idle block
  task automatic test_tick_changes();
    codeword_record early[2];
    codeword_record stopped[2];
    codeword_record later[2];
    longint written;
    longint stop;

    statuses_in_any_order(1);
    write_control(2, 1);
    early[0] = queue_host(0, 0, 0);
    early[1] = queue_host(4, 1, 0);
    foreach (early[index])
      early[index].hold_status = 1;
    stop = core_cycle + 3000;
    while (!(early[0].dispatch_complete && early[1].dispatch_complete) && core_cycle < stop)
      @(posedge core_clk);
    write_age_tick(60);
    written = core_cycle;
    while (model.tick_count(written + 1, core_cycle, 0) < 5)
      @(posedge core_clk);
    write_age_tick(0);
    repeat (400) @(posedge core_clk);
    stopped[0] = queue_host(8, 2, 0);
    stopped[1] = queue_host(12, 3, 0);
    foreach (stopped[index])
      stopped[index].hold_status = 1;
    stop = core_cycle + 3000;
    while (!(stopped[0].dispatch_complete && stopped[1].dispatch_complete) && core_cycle < stop)
      @(posedge core_clk);
    write_age_tick(90);
    written = core_cycle;
    while (model.tick_count(written + 1, core_cycle, 0) < 4)
      @(posedge core_clk);
    write_age_tick(40);
    expiry_pair(early, "tick at 60, stopped, at 90 and at 40");
    expiry_pair(stopped, "tick at 90 and at 40");
    stop = core_cycle + 3000;
    while ((early[1].stage == CW_DISPATCHED || stopped[1].stage == CW_DISPATCHED) && core_cycle < stop)
      @(posedge core_clk);
    write_age_tick(0);
    wait_drain(12000);
    foreach (early[index])
      if (early[index].handed != index || stopped[index].handed != index)
        report_error($sformatf("tick changes: the codeword with its status %s the expiring tick was %s", index ? "after" : "before",
                               index ? "not rebuilt" : "rebuilt"));

    wait_idle_credits(300);
    write_age_tick(1);
    repeat (1000) @(posedge core_clk);
    write_age_tick(80);
    later[0] = queue_host(3, 2, 0);
    later[1] = queue_host(7, 3, 0);
    foreach (later[index])
      later[index].hold_status = 1;
    stop = core_cycle + 3000;
    while (!(later[0].dispatch_complete && later[1].dispatch_complete) && core_cycle < stop)
      @(posedge core_clk);
    expiry_pair(later, "after 1,000 ticks on an idle block");
    stop = core_cycle + 3000;
    while (later[1].stage == CW_DISPATCHED && core_cycle < stop)
      @(posedge core_clk);
    write_age_tick(0);
    wait_drain(8000);
    if (later[0].handed || !later[1].handed)
      report_error("after 1,000 ticks on an idle block: a host read did not expire at its 14th tick");
    statuses_in_any_order(0);
  endtask

  // while every other entry of slice 0 is held, the next host read of the slice takes the one free entry
  task automatic take_free_entry(int entry, int die, int fails, bit hold, output codeword_record taker);
    longint stop;
    int channel;
    taker = null;
    channel = -1;
    stop = core_cycle + 2000;
    while (channel < 0 && core_cycle < stop) begin
      @(posedge core_clk);
      for (int lane = 0; lane < 4; lane++)
        if (channel < 0 && model.credits[lane] != 0)
          channel = lane;
    end
    if (channel < 0) begin
      report_error($sformatf("full table: no credit came for the free entry %0d", entry));
      return;
    end
    taker = queue_host(channel, die, fails);
    taker.hold_status = hold;
    stop = core_cycle + 3000;
    while (taker.entry < 0 && core_cycle < stop)
      @(posedge core_clk);
    if (taker.entry != entry)
      report_error($sformatf("full table: the host read took entry %0d, expected the free entry %0d", taker.entry, entry));
  endtask

  // slice 0's table is filled with hard codewords whose statuses are held. every entry then ages ten ticks,
  // short of the earliest expiry, and two entries of group 0 are given to codewords that fail through to a
  // rebuild. the second expires while its normal request waits on rbq_*, so the acceptance frees it at age 14
  task automatic test_table_full_final();
    full_table_round(6, 7);
    full_table_round(6, 2);
  endtask

  task automatic full_table_round(int first_entry, int second_entry);
    codeword_record filling[$];
    codeword_record by_entry[TRACKED_CODEWORDS];
    codeword_record lower;
    codeword_record upper;
    codeword_record single[$];
    int rebuilds_before;
    longint stop;
    bit ready;

    write_control(0, 1);
    statuses_in_any_order(1);
    hold_rebuilt_statuses(1);
    wait_idle_credits(300);
    for (int count = 0; count < TRACKED_CODEWORDS; count++) begin
      filling.push_back(queue_host(count % 4, (count / 4) % 4, 0));
      filling[count].hold_status = 1;
    end
    stop = core_cycle + 20000;
    do begin
      repeat (32) @(posedge core_clk);
      ready = 1;
      foreach (filling[index])
        if (!filling[index].dispatch_complete)
          ready = 0;
    end while (!ready && core_cycle < stop);
    if (!ready || model.entries_in_use(0) != TRACKED_CODEWORDS)
      report_error($sformatf("full table: slice 0 did not fill with held codewords (%0d entries in use)", model.entries_in_use(0)));
    foreach (filling[index])
      if (filling[index].entry >= 0 && filling[index].entry < TRACKED_CODEWORDS)
        by_entry[filling[index].entry] = filling[index];
    foreach (by_entry[entry])
      if (by_entry[entry] == null) begin
        report_error($sformatf("full table: no held codeword in entry %0d of slice 0", entry));
        hold_rebuilt_statuses(0);
        return;
      end
    expect_in_use(0, "with its table full");

    // ten ticks on every entry
    rebuilds_before = model.rebuilds_started;
    age_by(filling[TRACKED_CODEWORDS - 1], 64, 10);
    repeat (600) @(posedge core_clk);
    if (model.rebuilds_started != rebuilds_before)
      report_error($sformatf("full table: %0d rebuilds began after ten ticks, before any codeword can expire", model.rebuilds_started - rebuilds_before));

    // a rebuild from the first entry while the rest of the table is held
    release_status(by_entry[first_entry], core_cycle + 1);
    take_free_entry(first_entry, (by_entry[first_entry].die + 1) % 4, 2, 0, lower);
    if (lower == null) begin
      hold_rebuilt_statuses(0);
      return;
    end
    stop = core_cycle + 8000;
    while (!lower.handed && core_cycle < stop)
      @(posedge core_clk);
    if (!lower.handed)
      report_error($sformatf("full table: the engine did not take the rebuild of entry %0d (stage %s)", lower.entry, lower.stage.name()));

    // the first entry held again, then a normal request from the second that expires on rbq_*
    take_free_entry(first_entry, 0, 0, 1, by_entry[first_entry]);
    if (by_entry[first_entry] != null)
      filling.push_back(by_entry[first_entry]);
    release_status(by_entry[second_entry], core_cycle + 1);
    take_free_entry(second_entry, (by_entry[second_entry].die + 1) % 4, 2, 0, upper);
    foreach (filling[index])
      if (filling[index].hold_status)
        release_status(filling[index], core_cycle + 1);
    if (upper == null) begin
      hold_rebuilt_statuses(0);
      return;
    end
    stop = core_cycle + 8000;
    do begin
      @(posedge core_clk);
      ready = upper.stage == CW_AWAIT_REBUILD && engine_held();
      foreach (filling[index])
        if (filling[index].stage != CW_DONE)
          ready = 0;
    end while (!ready && core_cycle < stop);
    if (!ready)
      report_error($sformatf("full table: entry %0d did not wait for the busy engine (stage %s, engine held %0d)", upper.entry, upper.stage.name(), engine_held()));
    repeat (200) @(posedge core_clk);
    single = {upper};
    expire_all(single, 64, "full table");
    if (engine_held())
      release_tag(rebuilt_tag(model.current_rebuild), core_cycle + 1);
    else
      report_error($sformatf("full table: the engine was not held by the rebuild of entry %0d when entry %0d expired", first_entry, second_entry));
    stop = core_cycle + 3000;
    while (!upper.handed && core_cycle < stop)
      @(posedge core_clk);
    if (!upper.handed)
      report_error($sformatf("full table: the engine did not take the expired request of entry %0d", upper.entry));
    hold_rebuilt_statuses(0);
    wait_drain(12000);
    if (model.rebuilds_started != rebuilds_before + 2)
      report_error($sformatf("full table: %0d rebuilds ran for the codewords of entries %0d and %0d, expected 2", model.rebuilds_started - rebuilds_before,
                             first_entry, second_entry));
    if (!lower.rebuilt || !upper.rebuilt)
      report_error($sformatf("full table: entry %0d %s, entry %0d %s", first_entry, lower.rebuilt ? "rebuilt" : "not rebuilt", second_entry,
                             upper.rebuilt ? "rebuilt" : "not rebuilt"));
    wait_idle_credits(300);
    expect_in_use(0, "after the full-table rebuilds");
    statuses_in_any_order(0);
  endtask

  // a core reset while codewords age stops the tick
  task automatic test_core_reset_final();
    codeword_record held[$];
    logic [31:0] value;
    bit error;
    bit aborted;
    longint stop;

    write_age_tick(64);
    run_traffic(1500, 3);
    core_reset_pulse(40);
    cancel_queued();
    hclk_step();
    ahb_transfer(0, ADDRESS_AGE_TICK, 0, 3'd2, 1, value, error, aborted);
    if (!error)
      report_error("AGE_TICK read in the first cycle after core_rst_n rose was not answered ERROR");
    wait_core_ready();
    ahb_expect(ADDRESS_AGE_TICK, 0, "AGE_TICK after a core reset");

    // no codeword expires, however long its status is withheld
    statuses_in_any_order(1);
    wait_credits(200);
    for (int channel = 0; channel < 16; channel += 2) begin
      held.push_back(queue_host(channel, channel % 4, 0));
      held[held.size() - 1].hold_status = 1;
    end
    stop = core_cycle + 4000;
    foreach (held[index])
      while (!held[index].dispatch_complete && core_cycle < stop)
        @(posedge core_clk);
    repeat (EXPIRY_TICKS * 64 + 400) @(posedge core_clk);
    foreach (held[index])
      release_status(held[index], core_cycle + 1 + index);
    wait_drain(6000);
    foreach (held[index])
      if (held[index].handed)
        report_error($sformatf("channel %0d: a codeword was rebuilt after the core reset stopped the tick", held[index].channel));
    statuses_in_any_order(0);
  endtask

  // a fabric reset alone while codewords age leaves the tick running, and AGE_TICK is read in the first cycle
  // after it. the period lets the other host reads retire long before they would expire
  task automatic test_ahb_reset_final();
    codeword_record pair[2];
    logic [31:0] value;
    bit error;
    bit aborted;
    longint stop;

    statuses_in_any_order(1);
    write_control(1, 1);
    pair[0] = queue_host(2, 0, 0);
    pair[1] = queue_host(6, 1, 0);
    foreach (pair[index])
      pair[index].hold_status = 1;
    stop = core_cycle + 3000;
    while (!(pair[0].dispatch_complete && pair[1].dispatch_complete) && core_cycle < stop)
      @(posedge core_clk);
    write_age_tick(400);
    expiry_pair(pair, "tick across a fabric reset");
    fork
      run_traffic(3000, 0, 1);
      begin
        repeat (400) @(posedge core_clk);
        hclk_step();
        hresetn = 0;
        repeat (5) @(posedge hclk);
        #0.4;
        hresetn = 1;
        hclk_step();
        ahb_transfer(0, ADDRESS_AGE_TICK, 0, 3'd2, 1, value, error, aborted);
        if (error || aborted)
          report_error("AGE_TICK read in the first cycle after hresetn rose did not complete normally");
        else if (value !== 32'd400)
          report_error($sformatf("AGE_TICK reads %08h after a fabric reset, expected 00000190", value));
      end
    join
    cancel_queued();
    stop = core_cycle + 6000;
    while (pair[1].stage == CW_DISPATCHED && core_cycle < stop)
      @(posedge core_clk);
    write_age_tick(0);
    wait_drain(escalation_limit(700, 3000, 3800) + 6000);
    if (pair[0].handed || !pair[1].handed)
      report_error("tick across a fabric reset: a codeword did not expire at its 14th tick");
    statuses_in_any_order(0);
  endtask

  task automatic test_ahb_final();
    logic [31:0] value;
    write_age_tick(32'hFFFF_FFFF);
    ahb_expect(ADDRESS_AGE_TICK, 32'h00FF_FFFF, "AGE_TICK after writing all ones");
    write_age_tick(32'h5A12_3456);
    ahb_expect(ADDRESS_AGE_TICK, 32'h0012_3456, "AGE_TICK");
    write_age_tick(0);
    ahb_expect(ADDRESS_AGE_TICK, 0, "AGE_TICK stopped");
    for (int slice = 0; slice < 4; slice++) begin
      ahb_read(16'h2000 + 16'(slice * 16'h800 + (TRACKED_CODEWORDS - 1) * 8), value);
      ahb_read(16'h2004 + 16'(slice * 16'h800 + (TRACKED_CODEWORDS - 1) * 8), value);
      if (value[31])
        report_error($sformatf("CONTEXT of slice %0d entry %0d shows the free entry in use", slice, TRACKED_CODEWORDS - 1));
      for (int entry = TRACKED_CODEWORDS; entry < 128; entry += 15) begin
        ahb_read(16'h2000 + 16'(slice * 16'h800 + entry * 8), value, 1);
        ahb_read(16'h2004 + 16'(slice * 16'h800 + entry * 8), value, 1);
      end
    end
  endtask
`endif

  // a run takes one test or several in turn, separated by commas
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "hard": test_hard();
      "reread": test_reread();
      "soft": test_soft();
      "rebuild": test_rebuild();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "ahb": test_ahb();
      "soft_busy": test_soft_busy();
      "table_full": test_table_full();
      "status_edge": test_status_edge();
      "credit_edge": test_credit_edge();
      "sense_stall": test_sense_stall();
      default: report_error($sformatf("unknown test %s", name));
    endcase

    // the final revision's scenarios follow the base part of their test
`ifdef UMBER_FINAL
    case (name)
      "hard": test_tick_changes();
      "reread": test_reread_final();
      "soft": test_sense_expiry();
      "rebuild": test_rebuild_final();
      "core_reset": test_core_reset_final();
      "ahb_reset": test_ahb_reset_final();
      "ahb": test_ahb_final();
      "soft_busy": test_soft_busy_final();
      "status_edge": test_status_edge_final();
      "table_full": test_table_full_final();
      default: ;
    endcase
`endif
  endtask

  // run selection
  initial begin
    int seed;
    int name_start;
    bench_reset_state();
    core_rst_n = 0;
    hresetn = 0;
    ch_data = 0;
    ch_sop = 0;
    ch_valid = 0;
    rr_ready = 0;
    dec_ready = 0;
    dec_sts_valid = 0;
    dec_sts_tag = 0;
    dec_sts_ok = 0;
    rb_ready = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 0;
    ahb_hwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    models_running = 0;
    in_core_reset = 0;
    reset_fall_cycle = 0;
    reset_rise_cycle = 0;
    checks_armed = 0;
    hreset_cycles = 0;
    turnaround_max = 0;
    turnaround_samples = 0;
    soft_span_max = 0;
    soft_span_samples = 0;
    link_probe = 0;
    link_probe_checks = 0;
    link_gap_cycles = 0;
    rebuild_skew_reported = 0;
    ahb_wait_states = 0;
`ifdef UMBER_FINAL
    normal_wait_longest = 0;
`endif
    foreach (first_source[port])
      first_source[port] = -1;
    clear_monitors();

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed));
    model = new();
    model.trace = $test$plusargs("trace");
    foreach (channels[channel])
      channels[channel] = new(channel);
    foreach (decoders[port])
      decoders[port] = new(port);
    host_buffer = new();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, core clock %0.3f ns", test_name, core_period);
    name_start = 0;

    bench_start();
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == ",") begin
        run_test(test_name.substr(name_start, index - 1));
        name_start = index + 1;
      end
    bench_end();
  end

  // simulation time limit, in case the core clock process itself hangs
  initial begin
    #(CYCLE_LIMIT * 2.0 * 1.2);
    $display("ERROR: simulation time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
