`timescale 1ns/1ps

package bistre_sc_scoreboard_pkg;

  import bistre_sc_tb_pkg::*;

  typedef struct {
    int status;
    int epoch;
    int requester;
    int expected;
    int received;
    int state;
    int line;
  } record_t;

  typedef struct {
    int port;
    int epoch;
    int id;
    int requester;
    int mask;
    int state;
    int line;
  } partial_t;

  typedef struct {
    int repeats;
    int stale;
    int freed;
    int protocol;
    bit unclear;
  } counts_t;

  typedef struct {
    bit valid;
    int id;
    int epoch;
    int requester;
    int mask;
    int state;
    int line;
  } summary_t;

  typedef struct {
    summary_t summary;
    bit optional;
    realtime header_time;
  } expect_t;

  typedef struct {
    realtime time_stamp;
    partial_t partial;
    record_t earlier;
    bit merged;
  } history_t;

  class bench_scoreboard;

    // record model, applied in port transfer order
    record_t records[NUM_IDS];
    history_t history[NUM_IDS][$];
    realtime hazard_window = 100.0;

    // registers and counters
    int repeats[NUM_BANKS];
    int stale[NUM_BANKS];
    int freed[NUM_BANKS];
    int protocol[NUM_BANKS];
    int dropped;
    int drop_ports;
    int ctrl;
    int scratch;
    int rate_in_effect;

    // ingress decode of each port
    int beats_left[NUM_DIES];
    int beat_line[NUM_DIES];

    // transfer times of the last drop and the last clearing write of each DROP_PORTS bit, and the
    // DROP_PORTS reads transferred in the current cycle
    realtime drop_time[NUM_DIES];
    realtime clear_time[NUM_DIES];
    realtime drop_read_time = -1.0;
    int drop_read_tags[$];

    // lines as the dies sent them
    logic [511:0] line_data[int];
    int line_beats[int];
    realtime line_done[int];
    int next_line = 1;

    // expected egress records
    expect_t expected[int][$];
    logic [255:0] expected_read[int];
    bit read_optional[int];

    // statistics
    int partials_sent = 0;
    int lines_sent = 0;
    int config_sent = 0;
    int summaries_seen = 0;
    int line_summaries_seen = 0;
    int responses_seen = 0;
    int summaries_lost = 0;
    bit check_latency = 0;
    realtime worst_dataless = 0.0;
    realtime worst_line = 0.0;
    realtime last_reference = 0.0;
    bit last_with_line = 0;

    // summary headers seen for each snoop and epoch, the order of matched ones, and while logging the
    // model's completions with the port of each completing partial
    int arrivals[int];
    bit log_order = 0;
    int arrival_order[$];
    int completion_order[$];
    int completion_port[$];

    function void reset_model();
      for (int id = 0; id < NUM_IDS; id++) begin
        records[id] = '{REC_IDLE, 0, 0, 0, 0, 0, 0};
        history[id].delete();
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        repeats[bank] = 0;
        stale[bank] = 0;
        freed[bank] = 0;
        protocol[bank] = 0;
      end
      for (int port = 0; port < NUM_DIES; port++) begin
        beats_left[port] = 0;
        beat_line[port] = 0;
        drop_time[port] = -1.0;
        clear_time[port] = -1.0;
      end
      drop_read_tags.delete();
      dropped = 0;
      drop_ports = 0;
      ctrl = 1;
      scratch = 0;
      rate_in_effect = 0;
    endfunction

    // merge rules of the interface specification
    function void merge(input record_t earlier, input partial_t partial, output record_t later,
                        output counts_t counts, output summary_t summary);
      int die_bit = 1 << partial.port;
      int difference = (partial.epoch - earlier.epoch) & 15;
      bit opens = 0;
      bit drop = 0;
      later = earlier;
      counts = '{0, 0, 0, 0, 0};
      summary = '{0, 0, 0, 0, 0, 0, 0};
      if (earlier.status == REC_IDLE || (difference >= 1 && difference <= 7)) begin
        if ((partial.mask & die_bit) == 0) begin
          counts.protocol++;
          drop = 1;
        end else begin
          if (earlier.status == REC_OPEN && earlier.line != 0) begin
            counts.freed++;
          end
          opens = 1;
        end
      end else if (difference == 0) begin
        if ((earlier.expected & die_bit) == 0) begin
          counts.protocol++;
          drop = 1;
        end else if ((earlier.received & die_bit) != 0) begin
          counts.repeats++;
          drop = 1;
        end else begin
          later.received = earlier.received | die_bit;
          if (partial.state > earlier.state) begin
            later.state = partial.state;
          end
          if (partial.line != 0) begin
            if (earlier.line != 0) begin
              counts.protocol++;
              counts.freed++;
            end else begin
              later.line = partial.line;
            end
          end
          if (partial.mask != earlier.expected) begin
            counts.unclear |= counts.protocol != 0;
            counts.protocol++;
          end
        end
      end else begin
        // a stale partial from a die outside the record's mask fits two rows of the table
        counts.unclear = (earlier.expected & die_bit) == 0;
        counts.stale++;
        drop = 1;
      end
      if (drop && partial.line != 0) begin
        counts.freed++;
      end
      if (opens) begin
        later.status = REC_OPEN;
        later.epoch = partial.epoch;
        later.requester = partial.requester;
        later.expected = partial.mask;
        later.received = die_bit;
        later.state = partial.state;
        later.line = partial.line;
      end
      if (later.status == REC_OPEN && later.received == later.expected) begin
        summary = '{1, partial.id, later.epoch, later.requester, later.received, later.state, later.line};
        later.status = REC_DONE;
        later.line = 0;
      end
    endfunction

    function bit same_record(record_t left, record_t right);
      return left.status == right.status && left.epoch == right.epoch && left.requester == right.requester &&
             left.expected == right.expected && left.received == right.received && left.state == right.state &&
             left.line == right.line;
    endfunction

    function bit same_summary(summary_t left, summary_t right);
      return left.valid == right.valid && left.epoch == right.epoch && left.requester == right.requester &&
             left.mask == right.mask && left.state == right.state && left.line == right.line;
    endfunction

    // final record, counts and summaries after a sequence of partials
    function void run_sequence(input record_t start, input partial_t order[$], output record_t final_record,
                               output counts_t total, output summary_t summaries[$]);
      record_t current = start;
      record_t next;
      counts_t counts;
      summary_t summary;
      total = '{0, 0, 0, 0, 0};
      summaries.delete();
      foreach (order[i]) begin
        merge(current, order[i], next, counts, summary);
        total.repeats += counts.repeats;
        total.stale += counts.stale;
        total.freed += counts.freed;
        total.protocol += counts.protocol;
        if (summary.valid) begin
          summaries.push_back(summary);
        end
        current = next;
      end
      final_record = current;
    endfunction

    function bit same_outcome(record_t record_a, counts_t counts_a, summary_t summaries_a[$],
                              record_t record_b, counts_t counts_b, summary_t summaries_b[$]);
      bit used[$];
      if (!same_record(record_a, record_b) || counts_a.repeats != counts_b.repeats ||
          counts_a.stale != counts_b.stale ||
          counts_a.freed != counts_b.freed || counts_a.protocol != counts_b.protocol ||
          summaries_a.size() != summaries_b.size()) begin
        return 0;
      end
      foreach (summaries_b[j]) used.push_back(0);
      foreach (summaries_a[i]) begin
        bit found = 0;
        foreach (summaries_b[j]) begin
          if (!found && !used[j] && same_summary(summaries_a[i], summaries_b[j])) begin
            used[j] = 1;
            found = 1;
          end
        end
        if (!found) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Partials of different ports to one record may be judged in either order. The prediction
    // holds only if moving the new partial ahead of each recent one from another port gives the
    // same outcome, so a stimulus that breaks this is reported as a bench fault.
    function void check_order_free(partial_t partial, realtime now);
      while (history[partial.id].size() > 0 && now - history[partial.id][0].time_stamp > hazard_window) begin
        void'(history[partial.id].pop_front());
      end
      for (int i = 0; i < history[partial.id].size(); i++) begin
        if (history[partial.id][i].partial.port != partial.port) begin
          partial_t in_order[$];
          partial_t moved[$];
          record_t record_a;
          record_t record_b;
          counts_t counts_a;
          counts_t counts_b;
          summary_t summaries_a[$];
          summary_t summaries_b[$];
          moved.push_back(partial);
          for (int j = i; j < history[partial.id].size(); j++) begin
            in_order.push_back(history[partial.id][j].partial);
            moved.push_back(history[partial.id][j].partial);
          end
          in_order.push_back(partial);
          run_sequence(history[partial.id][i].earlier, in_order, record_a, counts_a, summaries_a);
          run_sequence(history[partial.id][i].earlier, moved, record_b, counts_b, summaries_b);
          if (!same_outcome(record_a, counts_a, summaries_a, record_b, counts_b, summaries_b)) begin
            bench_error($sformatf("stimulus: partials to snoop %0d from ports %0d and %0d have no defined order",
                                  partial.id, history[partial.id][i].partial.port, partial.port));
          end
        end
      end
    endfunction

    function void apply_partial(partial_t partial, realtime now);
      record_t later;
      counts_t counts;
      summary_t summary;
      int bank = partial.id % NUM_BANKS;
      history_t entry;
      check_order_free(partial, now);
      merge(records[partial.id], partial, later, counts, summary);
      if (counts.unclear) begin
        bench_error($sformatf("stimulus: partial to snoop %0d from port %0d has no defined outcome",
                              partial.id, partial.port));
      end
      entry.time_stamp = now;
      entry.partial = partial;
      entry.earlier = records[partial.id];
      entry.merged = !same_record(records[partial.id], later);
      history[partial.id].push_back(entry);
      records[partial.id] = later;
      repeats[bank] += counts.repeats;
      stale[bank] += counts.stale;
      freed[bank] += counts.freed;
      protocol[bank] += counts.protocol;
      if (summary.valid) begin
        expect_t item;
        item.summary = summary;
        item.optional = 0;
        item.header_time = now;
        expected[summary.id * 16 + summary.epoch].push_back(item);
        if (log_order) begin
          completion_order.push_back(summary.id * 16 + summary.epoch);
          completion_port.push_back(partial.port);
        end
      end
    endfunction

    function int register_value(int address);
      int bank = (address - 'h10) >> 4;
      case (address)
        'h00: return ctrl;
        'h04: return scratch;
        'h08: return rate_in_effect;
        'h0c: return dropped;
        'h50: return drop_ports;
        default: ;
      endcase
      if (address < 'h10 || address >= 'h50) begin
        return 0;
      end
      case (address & 'hc)
        'h0: return repeats[bank];
        'h4: return stale[bank];
        'h8: return freed[bank];
        default: return protocol[bank];
      endcase
    endfunction

    // A drop and a clearing write reach their port heads in the cycle after their transfer, and the
    // write clears in the cycle after that. The write therefore clears the drops transferred up to its
    // own cycle, and a drop transferred one cycle later meets the clear and keeps its bit.
    function void clear_drop_ports(int mask, realtime now);
      for (int port = 0; port < NUM_DIES; port++) begin
        if ((mask >> port) & 1) begin
          drop_ports &= ~(1 << port);
          clear_time[port] = now;
        end
      end
    endfunction

    // A read sees the drops transferred in its own cycle. The simulator may hand over the read
    // before such a drop, which then sets its bit in the expected response too.
    function void note_drop(int port, realtime now);
      drop_time[port] = now;
      if (clear_time[port] != now) begin
        drop_ports |= 1 << port;
      end
      if (drop_read_time == now) begin
        foreach (drop_read_tags[i]) begin
          if (expected_read.exists(drop_read_tags[i])) begin
            expected_read[drop_read_tags[i]][32 + port] = 1'b1;
          end
        end
      end
    endfunction

    // every flit that a port transfers, in order
    function void port_transfer(int port, logic [127:0] data, realtime now);
      int kind = int'(data[3:0]);
      if (beats_left[port] > 0) begin
        int line = beat_line[port];
        int beat = 4 - beats_left[port];
        line_data[line][128*beat +: 128] = data;
        line_beats[line]++;
        beats_left[port]--;
        if (beats_left[port] == 0) begin
          line_done[line] = now;
        end
        return;
      end
      if (kind == 1 && data[50:48] <= 3'(STATE_M)) begin
        partial_t partial;
        partial.port = port;
        partial.epoch = int'(data[7:4]);
        partial.id = int'(data[16:8]);
        partial.requester = int'(data[39:24]);
        partial.mask = int'(data[47:40]);
        partial.state = int'(data[50:48]);
        partial.line = 0;
        if (data[51]) begin
          partial.line = next_line++;
          line_data[partial.line] = '0;
          line_beats[partial.line] = 0;
          beats_left[port] = 4;
          beat_line[port] = partial.line;
          lines_sent++;
        end
        partials_sent++;
        apply_partial(partial, now);
      end else if (port == 0 && kind == 2) begin
        int address = int'(data[15:8]) & 'hfc;
        config_sent++;
        if (address == 'h00) begin
          ctrl = int'(data[63:32]);
        end else if (address == 'h04) begin
          scratch = int'(data[63:32]);
        end else if (address == 'h50) begin
          clear_drop_ports(int'(data[63:32]), now);
        end
      end else if (port == 0 && kind == 3) begin
        logic [255:0] word = '0;
        int address = int'(data[15:8]);
        int tag = int'(data[31:16]);
        config_sent++;
        word[3:0] = 4'd2;
        word[15:8] = data[15:8];
        word[31:16] = data[31:16];
        word[63:32] = register_value(address & 'hfc);
        if (expected_read.exists(tag)) begin
          bench_error($sformatf("stimulus: read tag %0d is still in use", tag));
        end
        expected_read[tag] = word;
        read_optional[tag] = 0;
        if ((address & 'hfc) == 'h50) begin
          if (drop_read_time != now) begin
            drop_read_tags.delete();
            drop_read_time = now;
          end
          drop_read_tags.push_back(tag);
        end
      end else begin
        dropped++;
        note_drop(port, now);
      end
    endfunction

    function logic [255:0] summary_word(summary_t summary);
      logic [255:0] word = '0;
      word[3:0] = 4'd1;
      word[7:4] = summary.epoch[3:0];
      word[16:8] = summary.id[8:0];
      word[39:24] = summary.requester[15:0];
      word[47:40] = summary.mask[7:0];
      word[50:48] = summary.state[2:0];
      word[51] = summary.line != 0;
      word[55:52] = 4'(popcount8(summary.mask));
      return word;
    endfunction

    // summaries and responses as the home takes them
    function void egress_record(logic [255:0] header, logic [255:0] first, logic [255:0] second,
                                realtime arrival);
      int kind = int'(header[3:0]);
      if (kind == 2) begin
        int tag = int'(header[31:16]);
        responses_seen++;
        if (!expected_read.exists(tag)) begin
          bench_error($sformatf("unexpected read response %h", header[63:0]));
        end else begin
          if (header !== expected_read[tag]) begin
            bench_error($sformatf("read of 0x%02h (tag %0d) returned %h, expected %h", expected_read[tag][15:8], tag,
                                  header[63:32], expected_read[tag][63:32]));
          end
          expected_read.delete(tag);
          read_optional.delete(tag);
        end
      end else if (kind == 1) begin
        int id = int'(header[16:8]);
        int epoch = int'(header[7:4]);
        int key = id * 16 + epoch;
        int match = -1;
        summaries_seen++;
        if (arrivals.exists(key)) begin
          arrivals[key]++;
        end else begin
          arrivals[key] = 1;
        end
        if (expected.exists(key)) begin
          for (int i = 0; i < expected[key].size(); i++) begin
            if (match < 0 && summary_word(expected[key][i].summary) === header) begin
              match = i;
            end
          end
        end
        if (match < 0) begin
          if (expected.exists(key) && expected[key].size() > 0) begin
            logic [255:0] wanted = summary_word(expected[key][0].summary);
            bench_error($sformatf("wrong summary for snoop %0d epoch %0d: %h, expected %h", id, epoch, header[63:0],
                                  wanted[63:0]));
            expected[key].delete(0);
          end else begin
            bench_error($sformatf("unexpected summary for snoop %0d epoch %0d: %h", id, epoch, header[63:0]));
          end
        end else begin
          expect_t item = expected[key][match];
          realtime reference = item.header_time;
          int line = item.summary.line;
          expected[key].delete(match);
          if (log_order) begin
            arrival_order.push_back(key);
          end
          if (line != 0) begin
            line_summaries_seen++;
            if (line_beats[line] != 4) begin
              bench_error($sformatf("summary for snoop %0d left earlier its line was whole", id));
            end else if ({second, first} !== line_data[line]) begin
              bench_error($sformatf("line data of snoop %0d epoch %0d differs from the line sent", id, epoch));
            end
            if (line_done[line] > reference) begin
              reference = line_done[line];
            end
          end
          last_reference = reference;
          last_with_line = line != 0;
          if (check_latency && !item.optional) begin
            realtime latency = arrival - reference;
            if (line == 0 && latency > worst_dataless) worst_dataless = latency;
            if (line != 0 && latency > worst_line) worst_line = latency;
            if (latency > 9.0 * core_period + 5.0 * xs_period + 0.001) begin
              bench_error($sformatf("summary for snoop %0d took %0.3f ns, over the bound of %0.3f ns", id, latency,
                                    9.0 * core_period + 5.0 * xs_period));
            end
          end
          // the older epoch of a retried snoop leaves ahead of the retry, or not at all
          if (!item.optional) begin
            for (int other = 0; other < 16; other++) begin
              int stale_key = id * 16 + other;
              if (expected.exists(stale_key)) begin
                for (int i = expected[stale_key].size() - 1; i >= 0; i--) begin
                  if (expected[stale_key][i].optional) begin
                    expected[stale_key].delete(i);
                    summaries_lost++;
                  end
                end
              end
            end
          end
          // the summary shows that every partial merged into it has been judged
          for (int i = history[id].size() - 1; i >= 0; i--) begin
            if (history[id][i].merged && history[id][i].partial.epoch == epoch) begin
              history[id].delete(i);
            end
          end
          home.home_summary_received(id, epoch);
        end
      end else begin
        bench_error($sformatf("egress word of unknown kind %0d: %h", kind, header[63:0]));
      end
    endfunction

    // anything not yet taken when egr_reset rises may be lost
    function void egress_reset();
      foreach (expected[k]) begin
        for (int i = 0; i < expected[k].size(); i++) expected[k][i].optional = 1;
      end
      foreach (read_optional[tag]) read_optional[tag] = 1;
    endfunction

    // a core reset empties every queue, so nothing sent before it may arrive afterwards
    function void drop_optional();
      int lost_tags[$];
      foreach (expected[k]) begin
        for (int i = expected[k].size() - 1; i >= 0; i--) begin
          if (expected[k][i].optional) begin
            expected[k].delete(i);
            summaries_lost++;
          end
        end
      end
      foreach (read_optional[tag]) begin
        if (read_optional[tag]) begin
          lost_tags.push_back(tag);
        end
      end
      foreach (lost_tags[i]) begin
        expected_read.delete(lost_tags[i]);
        read_optional.delete(lost_tags[i]);
      end
    endfunction

    function int arrived(int key);
      return arrivals.exists(key) ? arrivals[key] : 0;
    endfunction

    function int expected_count(int key);
      return expected.exists(key) ? expected[key].size() : 0;
    endfunction

    function bit may_be_lost(int key);
      return expected.exists(key) && expected[key].size() > 0 && expected[key][0].optional;
    endfunction

    function void report(string test);
      $display("RUN %s: partials %0d lines %0d config %0d summaries %0d with lines %0d responses %0d",
               test, partials_sent, lines_sent, config_sent, summaries_seen, line_summaries_seen, responses_seen);
      $display("RUN %s: lost %0d dropped %0d", test, summaries_lost, dropped);
      $display("RUN %s: repeats %0d %0d %0d %0d stale %0d %0d %0d %0d freed %0d %0d %0d %0d protocol %0d %0d %0d %0d",
               test, repeats[0], repeats[1], repeats[2], repeats[3], stale[0], stale[1], stale[2], stale[3],
               freed[0], freed[1], freed[2], freed[3], protocol[0], protocol[1], protocol[2], protocol[3]);
    endfunction

    function int outstanding_required();
      int total = 0;
      foreach (expected[k]) begin
        for (int i = 0; i < expected[k].size(); i++) total += !expected[k][i].optional;
      end
      foreach (read_optional[tag]) total += !read_optional[tag];
      return total;
    endfunction

    function void report_missing();
      int shown = 0;
      foreach (expected[k]) begin
        for (int i = 0; i < expected[k].size(); i++) begin
          if (!expected[k][i].optional) begin
            shown++;
            if (shown <= 8) begin
              bench_error($sformatf("missing summary for snoop %0d epoch %0d", k / 16, k % 16));
            end
          end
        end
      end
      foreach (expected_read[tag]) begin
        bench_error($sformatf("missing read response, tag %0d", tag));
      end
      if (shown > 8) begin
        bench_error($sformatf("%0d summaries missing in all", shown));
      end
    endfunction

  endclass

  bench_scoreboard scoreboard;

endpackage
