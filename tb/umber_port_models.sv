package umber_port_models_pkg;

  import umber_pkg::*;
  import umber_tb_pkg::*;
  import umber_reference_model_pkg::*;

  class channel_model;
    int channel;
    prng random;

    // pins driven into the block
    logic [31:0] data;
    bit sop;
    bit valid;
    bit rr_ready;

    // test controls
    int valid_percent;
    int rr_ready_percent;
    bit hold_answers;
    int hold_kind;
    bit hold_host;
    int host_delay_max;
    int latency_min;
    int latency_max;
    bit completion_order;
    int host_latency_min;
    int host_latency_max;

    codeword_record host_queue[$];
    plane_record stray_queue[$];
    plane_record answers[$];
    longint answer_time[$];
    bit host_issued;
    int issue_serial;
    int overtaken[6];
    int overtaking[6];
    plane_record current;
    int word_index;
    bit current_with_credit;
    bit current_stray;
    longint command_presented;
    bit previous_rr_valid;
    bit plane_presented;
    int hold_run;
    int hold_longest_early;
    int hold_longest_late;
    int late_hold_cycles;
    logic [15:0] valid_history;
    logic [15:0] ready_history;
    int planes_sent;
    longint credit_cycle;
    int host_delay;

    // a plane whose header is to be taken at a chosen edge, credit or not
    plane_record placed;
    longint placed_cycle;
    int placed_after_admit;
    bit current_placed;

    function new(int index);
      channel = index;
      random = new(64'(index) * 64'h1234_5678_9abc + 17);
      valid_percent = 100;
      rr_ready_percent = 100;
      latency_min = 20;
      latency_max = 120;
      completion_order = 1;
      host_latency_min = 20;
      host_latency_max = 120;
      foreach (overtaken[kind]) begin
        overtaken[kind] = 0;
        overtaking[kind] = 0;
      end
      hold_answers = 0;
      hold_kind = -1;
      hold_host = 0;
      host_delay_max = 0;
      hold_longest_early = 0;
      hold_longest_late = 0;
      late_hold_cycles = 0;
      reset();
    endfunction

    function void reset();
      data = 0;
      sop = 0;
      valid = 0;
      rr_ready = 0;
      host_queue.delete();
      stray_queue.delete();
      answers.delete();
      answer_time.delete();
      current = null;
      word_index = 0;
      current_with_credit = 0;
      current_stray = 0;
      command_presented = 0;
      previous_rr_valid = 0;
      plane_presented = 0;
      hold_run = 0;
      valid_history = 0;
      ready_history = 0;
      planes_sent = 0;
      credit_cycle = 0;
      host_delay = 0;
      host_issued = 0;
      issue_serial = 0;
      placed = null;
      placed_cycle = NEVER;
      placed_after_admit = 0;
      current_placed = 0;
    endfunction

    function bit idle();
      return current == null && answers.size() == 0 && host_queue.size() == 0 && stray_queue.size() == 0;
    endfunction

    // one rising edge: what the block did with last cycle's pins, then this cycle's pins
    function void clock(bit ready, bit admit, bit command_valid, logic [63:0] command);
      plane_record new_answers[$];
      int slot;

      // command handshake
      if (command_valid && !previous_rr_valid)
        command_presented = core_cycle;
      if (command_valid && rr_ready) begin
        model.command(channel, command, command_presented, new_answers);
        foreach (new_answers[index]) begin
          new_answers[index].issue_serial = issue_serial++;
          if (completion_order) begin
            add_completion(new_answers[index], core_cycle + random.range(latency_min, latency_max));
          end
          else begin
            slot = random.range(0, answers.size());
            answers.insert(slot, new_answers[index]);
            answer_time.insert(slot, core_cycle + random.range(latency_min, latency_max));
          end
        end
        command_presented = core_cycle + 1;
        note_progress();
      end
      previous_rr_valid = command_valid && !rr_ready;
      if (command_valid && !rr_ready)
        model.command_held_cycle[channel] = core_cycle;

      valid_history = {valid_history[14:0], valid};
      ready_history = {ready_history[14:0], ready};

      // word handshake
      if (valid && ready) begin
        note_progress();
        if (word_index == 0) begin
          current.header_cycle = core_cycle;
          if (current_stray)
            model.stray_header(current);
          else if (current_placed && current.kind == KIND_HOST && model.credits[channel] == 0)
            drop_placed();
          else if (current.kind == KIND_HOST) begin
            model.credits[channel]--;
            host_issued = 0;
            model.host_header(current);
          end
          else
            model.answer_header(current);
        end
        else begin
          model.word_accepted(current);
        end
        word_index++;
        if (word_index > WORDS_PER_PLANE) begin
          current = null;
          current_placed = 0;
          planes_sent++;
        end
      end

      // hold bounds, counted in cycles of ch_ready low from the header on, whether or not valid is high
      if (ready || current == null || !plane_presented) begin
        hold_run = 0;
      end
      else begin
        hold_run++;
        if (word_index <= 4) begin
          if (hold_run > hold_longest_early)
            hold_longest_early = hold_run;
          if (hold_run == 17)
            report_error($sformatf("channel %0d ch_ready low for 17 cycles in a row at %s, more than 16 (last 16 cycles, oldest first: ch_valid %016b ch_ready %016b)",
                                   channel, word_index == 0 ? "the header" : $sformatf("data word %0d", word_index - 1), valid_history, ready_history));
        end
        else begin
          late_hold_cycles++;
          if (hold_run > hold_longest_late)
            hold_longest_late = hold_run;
          if (hold_run == 9)
            report_error($sformatf("channel %0d ch_ready low for 9 cycles in a row at data word %0d, more than 8 (last 16 cycles, oldest first: ch_valid %016b ch_ready %016b)",
                                   channel, word_index - 1, valid_history, ready_history));
        end
      end

      // credits
      if (admit) begin
        model.credits[channel]++;
        model.admits[channel]++;
        credit_cycle = core_cycle;
        host_delay = host_delay_max != 0 ? random.range(0, host_delay_max) : 0;
        if (model.credits[channel] > 1)
          report_error($sformatf("channel %0d given a second credit before its first was used", channel));
        if (!model.enable && core_cycle > model.control_cycle + 64)
          report_error($sformatf("channel %0d given a credit while ENABLE is clear", channel));
        if (placed != null && placed_after_admit > 0)
          placed_cycle = core_cycle + placed_after_admit;
      end

      // next plane
      if (placed != null && current == null && core_cycle + 1 >= placed_cycle) begin
        current = placed;
        placed = null;
        current_stray = current.kind != KIND_HOST;
        current_placed = 1;
        word_index = 0;
        plane_presented = 0;
        hold_run = 0;
      end
      if (completion_order)
        issue_host();
      if (current == null)
        start_plane();

      // pins for the coming cycle; valid is held once raised
      if (current != null) begin
        if (!valid || ready)
          valid = random.chance(valid_percent);
        else
          valid = 1;
        if (valid)
          plane_presented = 1;
        sop = word_index == 0;
        data = word_index == 0 ? current.header() : current.word(word_index - 1);
      end
      else begin
        valid = 0;
        sop = 0;
        data = 0;
      end
      rr_ready = random.chance(rr_ready_percent);
    endfunction

    function void start_plane();
      bit answer_ready;
      bit host_ready;
      codeword_record codeword;
      if (completion_order) begin
        start_completed_plane();
        return;
      end
      answer_ready = !hold_answers && answers.size() != 0 && answer_time[0] <= core_cycle;
      host_ready = !hold_host && host_queue.size() != 0 && model.credits[channel] > 0 && core_cycle >= credit_cycle + host_delay;
      if (stray_queue.size() != 0 && (stray_queue[0].kind != KIND_HOST || model.credits[channel] == 0)) begin
        current = stray_queue[0];
        stray_queue.delete(0);
        current_stray = 1;
      end
      else if (answer_ready && (!host_ready || random.chance(50))) begin
        current = answers[0];
        answers.delete(0);
        answer_time.delete(0);
        current_stray = 0;
      end
      else if (host_ready) begin
        codeword = host_queue[0];
        host_queue.delete(0);
        current = model.new_plane(channel, KIND_HOST, 0, codeword.die, codeword.row);
        current.codeword = codeword;
        current_stray = 0;
      end
      word_index = 0;
      plane_presented = 0;
      hold_run = 0;
    endfunction

    // planes wait in order of completion, whatever the order of their commands
    function void add_completion(plane_record plane, longint done);
      int slot;
      slot = answers.size();
      while (slot > 0 && answer_time[slot - 1] > done)
        slot--;
      answers.insert(slot, plane);
      answer_time.insert(slot, done);
    endfunction

    // a host read goes to its die once a credit is held, so that its plane can complete before older rereads
    function void issue_host();
      codeword_record codeword;
      plane_record plane;
      if (hold_host || host_issued || host_queue.size() == 0 || model.credits[channel] == 0 || core_cycle < credit_cycle + host_delay)
        return;
      codeword = host_queue[0];
      host_queue.delete(0);
      plane = model.new_plane(channel, KIND_HOST, 0, codeword.die, codeword.row);
      plane.codeword = codeword;
      plane.issue_serial = issue_serial++;
      add_completion(plane, core_cycle + random.range(host_latency_min, host_latency_max));
      host_issued = 1;
    endfunction

    function void start_completed_plane();
      int chosen;
      if (stray_queue.size() != 0 && (stray_queue[0].kind != KIND_HOST || model.credits[channel] == 0)) begin
        current = stray_queue[0];
        stray_queue.delete(0);
        current_stray = 1;
      end
      else begin
        chosen = -1;
        foreach (answers[index])
          if (answer_time[index] <= core_cycle && !(answers[index].kind == KIND_HOST ? hold_host : hold_answers || answers[index].kind == hold_kind)) begin
            chosen = index;
            break;
          end
        if (chosen >= 0) begin
          current = answers[chosen];
          answers.delete(chosen);
          answer_time.delete(chosen);
          current_stray = 0;
          note_order(current);
        end
      end
      word_index = 0;
      plane_presented = 0;
      hold_run = 0;
    endfunction

    // count planes sent ahead of an older command, by kind
    function void note_order(plane_record plane);
      bit ahead;
      ahead = 0;
      foreach (answers[index])
        if (answers[index].issue_serial < plane.issue_serial) begin
          ahead = 1;
          if (!answers[index].overtaken) begin
            answers[index].overtaken = 1;
            overtaken[answers[index].kind]++;
          end
        end
      if (ahead)
        overtaking[plane.kind]++;
    endfunction

    function void add_host(codeword_record codeword);
      host_queue.push_back(codeword);
    endfunction

    // the header is offered in the cycle before the given edge, or before the edge after_admit cycles past
    // the next pulse
    function void place(plane_record plane, longint cycle, int after_admit);
      placed = plane;
      placed_cycle = after_admit > 0 ? NEVER : cycle;
      placed_after_admit = after_admit;
    endfunction

    // a host header taken at or before the edge of the pulse was sent without that credit
    function void drop_placed();
      model.stray_header(current);
      if (current.codeword != null) begin
        current.codeword.planes[0] = current;
        current.codeword.header_cycle = core_cycle;
        current.codeword.stage = CW_DONE;
        model.remove_live(current.codeword);
      end
    endfunction

    function void add_stray(int kind, int field);
      plane_record plane;
      plane = model.new_plane(channel, kind, field, 1, 99);
      stray_queue.push_back(plane);
    endfunction
  endclass

  typedef struct {
    logic [10:0] tag;
    bit ok;
    longint release_cycle;
    bit held;
  } status_entry_t;

  class decoder_model;
    int port;
    prng random;

    bit ready;
    bit status_valid;
    logic [10:0] status_tag;
    bit status_ok;

    // test controls
    int ready_percent;
    bit hold_first;
    bit release_first;
    int stall_sources;
    bit hold_status;
    int status_delay_min;
    int status_delay_max;
    bit hold_rebuilt;
    bit any_order;

    dispatch_record current;
    dispatch_record finished[$];
    status_entry_t statuses[$];
    longint first_valid_cycle;
    bit first_valid_seen;
    logic [10:0] first_tag;
    bit ready_high_since_first;
    longint last_accept_cycle;
    longint idle_since;
    int codewords;
    int presented;

    function new(int index);
      port = index;
      random = new(64'(index) * 64'h7777_1111 + 5);
      ready_percent = 100;
      hold_first = 0;
      release_first = 0;
      stall_sources = 0;
      hold_status = 0;
      status_delay_min = 8;
      status_delay_max = 60;
      hold_rebuilt = 0;
      any_order = 0;
      reset();
    endfunction

    function void reset();
      ready = 0;
      status_valid = 0;
      status_tag = 0;
      status_ok = 0;
      current = null;
      finished.delete();
      statuses.delete();
      first_valid_seen = 0;
      ready_high_since_first = 0;
      last_accept_cycle = 0;
      idle_since = core_cycle;
      codewords = 0;
      presented = 0;
    endfunction

    function bit busy();
      return current != null || first_valid_seen;
    endfunction

    function void push_status(logic [10:0] tag, bit ok, longint release_cycle, bit held = 0);
      status_entry_t entry;
      entry.tag = tag;
      entry.ok = ok;
      entry.release_cycle = release_cycle;
      entry.held = hold_status || held;
      statuses.push_back(entry);
    endfunction

    // a held status of one tag, given back at a cycle
    function bit release_tag(logic [10:0] tag, longint release_cycle);
      foreach (statuses[index])
        if (statuses[index].held && statuses[index].tag == tag) begin
          statuses[index].held = 0;
          statuses[index].release_cycle = release_cycle;
          return 1;
        end
      return 0;
    endfunction

    function void release_source(int source);
      foreach (statuses[index])
        if (statuses[index].tag[10:8] == source)
          statuses[index].held = 0;
    endfunction

    function bit holds_tag(logic [10:0] tag);
      foreach (statuses[index])
        if (statuses[index].held && statuses[index].tag == tag)
          return 1;
      return 0;
    endfunction

    function void release_statuses(bit only_failed);
      foreach (statuses[index])
        if (!only_failed || !statuses[index].ok)
          statuses[index].held = 0;
    endfunction

    function void release_oldest();
      foreach (statuses[index])
        if (statuses[index].held) begin
          statuses[index].held = 0;
          return;
        end
    endfunction

    function int held_count();
      int count;
      count = 0;
      foreach (statuses[index])
        if (statuses[index].held)
          count++;
      return count;
    endfunction

    // one rising edge
    function void clock(bit beat_valid, logic [127:0] beat, logic [10:0] tag, bit last, bit status_ready);
      bit accepted;
      dispatch_record done;

      // status handshake
      if (status_valid && status_ready) begin
        model.status(port, status_tag, status_ok);
        statuses.delete(presented);
        note_progress();
      end

      // beat handshake
      if (beat_valid && current == null && !first_valid_seen) begin
        first_valid_seen = 1;
        first_valid_cycle = core_cycle;
        first_tag = tag;
        ready_high_since_first = ready;
      end
      if (first_valid_seen && !ready)
        ready_high_since_first = 0;
      accepted = beat_valid && ready;
      if (accepted) begin
        note_progress();
        last_accept_cycle = core_cycle;
        if (current == null) begin
          current = model.dispatch_start(port, tag, beat);
          current.first_valid_cycle = first_valid_cycle;
          release_first = 0;
        end
        model.dispatch_beat(current, beat, tag, last);
        if (current.beats == current.beats_total || (!current.known && last)) begin
          done = current;
          done.ready_held = ready_high_since_first;
          finished.push_back(done);
          if (done.known)
            push_status(tag, done.ok, core_cycle + random.range(status_delay_min, status_delay_max),
                        done.codeword != null ? done.codeword.hold_status : hold_rebuilt);
          current = null;
          first_valid_seen = 0;
          idle_since = core_cycle;
          codewords++;
        end
      end

      // ready for the coming cycle
      if (current == null && !first_valid_seen)
        ready = hold_first ? release_first : (stall_sources == 0 && random.chance(ready_percent));
      else if (current == null && first_valid_seen && (hold_first || stall_sources != 0))
        ready = hold_first ? release_first : !stall_sources[tag[10:8]];
      else if (current == null)
        ready = random.chance(ready_percent);
      else if (stall_sources[current.tag[10:8]])
        ready = 0;
      else
        ready = random.chance(ready_percent);

      // status for the coming cycle, held until taken. in any order, the first one due goes
      if (!status_valid || status_ready) begin
        status_valid = 0;
        presented = 0;
        if (any_order)
          foreach (statuses[index])
            if (!statuses[index].held && statuses[index].release_cycle <= core_cycle) begin
              presented = index;
              break;
            end
        if (statuses.size() != 0 && !statuses[presented].held && statuses[presented].release_cycle <= core_cycle) begin
          status_valid = 1;
          status_tag = statuses[presented].tag;
          status_ok = statuses[presented].ok;
        end
      end
    endfunction
  endclass

  class host_buffer_model;
    prng random;
    bit ready;
    int ready_percent;
    int beats;

    function new();
      random = new(64'h4242);
      ready_percent = 100;
      reset();
    endfunction

    function void reset();
      ready = 0;
      beats = 0;
    endfunction

    function void clock(bit beat_valid, logic [127:0] beat, logic [10:0] tag, bit last);
      if (beat_valid && ready) begin
        model.rb_beat(beat, tag, last);
        beats++;
        note_progress();
      end
      ready = random.chance(ready_percent);
    endfunction
  endclass

endpackage
