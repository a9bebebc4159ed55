`timescale 1ns/1ps

package bistre_sc_tb_pkg;

  localparam int NUM_DIES = 8;
  localparam int NUM_BANKS = 4;
  localparam int NUM_IDS = 512;
  localparam int LINE_BOUND = 108;
  localparam int HOME_BUFFER = 64;

  localparam int STATE_I = 0;
  localparam int STATE_S = 1;
  localparam int STATE_E = 2;
  localparam int STATE_O = 3;
  localparam int STATE_M = 4;

  localparam int REC_IDLE = 0;
  localparam int REC_OPEN = 1;
  localparam int REC_DONE = 2;

  typedef struct {
    logic [127:0] data;
    bit idle;
  } flit_t;

  // flits waiting at each die, where an idle entry holds valid low for a cycle
  flit_t die_queue[NUM_DIES][$];

  // run state
  bit bench_started;
  int error_count;
  realtime core_period = 1.0;
  realtime xs_period = 0.8889;
  int gap_percent;
  int stalled_cycles;
  bit core_reset_pending;

  // egress FIFO writes, filled only where a build binds the write probe
  bit fifo_probe_bound;
  realtime fifo_write_times[$];

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= 30) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic int popcount8(int value);
    int count = 0;
    for (int i = 0; i < 8; i++) begin
      count += (value >> i) & 1;
    end
    return count;
  endfunction

  function automatic int queued_flits();
    int total = 0;
    for (int port = 0; port < NUM_DIES; port++) begin
      total += die_queue[port].size();
    end
    return total;
  endfunction

  function automatic void flush_queue(int port);
    die_queue[port].delete();
  endfunction

  typedef struct {
    bit busy;
    int epoch;
    int requester;
    int mask;
    logic [23:0] states;
    int line_die;
    logic [511:0] line;
  } snoop_t;

  // stimulus and the global home's view of each snoop ID
  class bench_home;

    // xorshift, so that every simulator draws the same stimulus
    longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

    function void seed_random(int seed);
      rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0001_0000_01b3);
      if (rng_state == 0) begin
        rng_state = 1;
      end
    endfunction

    function int unsigned rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[47:16];
    endfunction

    function int rand_range(int low, int high);
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return rand_range(0, 99) < percent;
    endfunction

    function logic [127:0] rand128();
      return {rand32(), rand32(), rand32(), rand32()};
    endfunction

    // flit builders
    function logic [127:0] partial_header(int epoch, int id, int requester, int mask, int state,
                                          bit line);
      logic [127:0] header = rand128();
      header[3:0] = 4'd1;
      header[7:4] = epoch[3:0];
      header[16:8] = id[8:0];
      header[39:24] = requester[15:0];
      header[47:40] = mask[7:0];
      header[50:48] = state[2:0];
      header[51] = line;
      return header;
    endfunction

    function logic [127:0] config_write_header(int address, int value);
      logic [127:0] header = rand128();
      header[3:0] = 4'd2;
      header[15:8] = address[7:0];
      header[63:32] = value;
      return header;
    endfunction

    function logic [127:0] config_read_header(int address, int tag);
      logic [127:0] header = rand128();
      header[3:0] = 4'd3;
      header[15:8] = address[7:0];
      header[31:16] = tag[15:0];
      return header;
    endfunction

    function void push_flit(int port, logic [127:0] data);
      flit_t flit;
      if (gap_percent > 0 && chance(gap_percent)) begin
        flit.idle = 1;
        flit.data = '0;
        repeat (rand_range(1, 3)) die_queue[port].push_back(flit);
      end
      flit.idle = 0;
      flit.data = data;
      die_queue[port].push_back(flit);
    endfunction

    function void push_idle(int port, int cycles);
      flit_t flit;
      flit.idle = 1;
      flit.data = '0;
      repeat (cycles) die_queue[port].push_back(flit);
    endfunction

    function void push_partial(int port, int epoch, int id, int requester, int mask, int state,
                               bit line, logic [511:0] line_data);
      push_flit(port, partial_header(epoch, id, requester, mask, state, line));
      if (line) begin
        for (int beat = 0; beat < 4; beat++) begin
          push_flit(port, line_data[128*beat +: 128]);
        end
      end
    endfunction

    snoop_t home_snoop[NUM_IDS];
    int line_snoops_outstanding;
    int snoops_issued = 0;
    int snoops_retried = 0;

    function void reset_home(int first_epoch_seed);
      for (int id = 0; id < NUM_IDS; id++) begin
        home_snoop[id].busy = 0;
        home_snoop[id].epoch = (id * 7 + first_epoch_seed) % 16;
        home_snoop[id].line_die = -1;
      end
      line_snoops_outstanding = 0;
    endfunction

    function int state_of(int id, int die);
      return int'(home_snoop[id].states[3*die +: 3]);
    endfunction

    function bit id_free(int id);
      return !home_snoop[id].busy;
    endfunction

    function int pick_free_id(int bank);
      int start = rand_range(0, 127);
      for (int i = 0; i < 128; i++) begin
        int id = (((start + i) % 128) << 2) | bank;
        if (id_free(id)) begin
          return id;
        end
      end
      return -1;
    endfunction

    // new snoop in the next epoch, nothing sent yet
    function void open_snoop(int id, int mask, logic [23:0] states, int line_die);
      home_snoop[id].busy = 1;
      home_snoop[id].epoch = (home_snoop[id].epoch + 1) % 16;
      home_snoop[id].requester = int'(rand32() & 32'hffff);
      home_snoop[id].mask = mask;
      home_snoop[id].states = states;
      home_snoop[id].line_die = line_die;
      home_snoop[id].line = {rand128(), rand128(), rand128(), rand128()};
      if (line_die >= 0) begin
        line_snoops_outstanding++;
      end
      snoops_issued++;
    endfunction

    function void send_partials(int id, int dies);
      for (int die = 0; die < NUM_DIES; die++) begin
        if ((dies >> die) & 1) begin
          push_partial(die, home_snoop[id].epoch, id, home_snoop[id].requester, home_snoop[id].mask,
                       state_of(id, die), die == home_snoop[id].line_die, home_snoop[id].line);
        end
      end
    endfunction

    // retry in the next epoch, with the dirty owner's line and state sent again
    function void retry_snoop(int id);
      home_snoop[id].epoch = (home_snoop[id].epoch + 1) % 16;
      snoops_retried++;
      send_partials(id, home_snoop[id].mask);
    endfunction

    function void retry_all_outstanding();
      for (int id = 0; id < NUM_IDS; id++) begin
        if (home_snoop[id].busy) begin
          retry_snoop(id);
        end
      end
    endfunction

    function int outstanding_snoops();
      int total = 0;
      for (int id = 0; id < NUM_IDS; id++) begin
        total += home_snoop[id].busy;
      end
      return total;
    endfunction

    function void home_summary_received(int id, int epoch);
      if (home_snoop[id].busy && home_snoop[id].epoch == epoch) begin
        home_snoop[id].busy = 0;
        if (home_snoop[id].line_die >= 0) begin
          line_snoops_outstanding--;
        end
      end
    endfunction

    // random snoops, at most one dirty owner each
    function logic [23:0] random_states(int mask, int line_die);
      logic [23:0] states = '0;
      for (int die = 0; die < NUM_DIES; die++) begin
        if (die == line_die) begin
          states[3*die +: 3] = chance(50) ? 3'(STATE_M) : 3'(STATE_O);
        end else begin
          states[3*die +: 3] = 3'(rand_range(STATE_I, STATE_E));
        end
      end
      return states;
    endfunction

    function int random_mask(int max_dies);
      int mask = 0;
      int dies = rand_range(1, max_dies);
      while (popcount8(mask) < dies) begin
        mask |= 1 << rand_range(0, 7);
      end
      return mask;
    endfunction

    function int random_die_in(int mask);
      int die;
      do begin
        die = rand_range(0, 7);
      end while (((mask >> die) & 1) == 0);
      return die;
    endfunction

    // one random snoop, if an ID is free and the line bound allows
    function bit issue_random_snoop(int line_percent, int max_dies, int bank);
      int id = pick_free_id(bank < 0 ? rand_range(0, 3) : bank);
      int mask = random_mask(max_dies);
      int line_die = -1;
      if (id < 0) begin
        return 0;
      end
      if (chance(line_percent) && line_snoops_outstanding < LINE_BOUND) begin
        line_die = random_die_in(mask);
      end
      open_snoop(id, mask, random_states(mask, line_die), line_die);
      send_partials(id, mask);
      return 1;
    endfunction

  endclass

  bench_home home;

endpackage
