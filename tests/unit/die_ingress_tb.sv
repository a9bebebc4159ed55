module ingress_harness
  import bistre_sc_pkg::*;
#(
  parameter int PORT = 0,
  parameter int SKID_DEPTH = 3,
  parameter int unsigned SEED = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  int   cycle,
  input  int unsigned run_seed,
  output int   errors,
  output logic done
);

  localparam int RANDOM_END = 4000;
  localparam int DRAIN_END = 4800;
  localparam int HEADER_RUN_COUNT = 150;

  typedef enum logic [1:0] {
    EXPECT_HEAD,
    EXPECT_BEAT,
    EXPECT_CONFIG,
    EXPECT_DROP
  } expect_kind_e;

  typedef struct packed {
    expect_kind_e kind;
    logic [1:0]   beat;
    logic [127:0] flit;
  } expect_t;

  // stimulus state
  int unsigned       rng;
  logic [127:0]      send_queue[$];
  int                send_beat[$];
  expect_t           expect_queue[$];

  // dut ports
  logic              in_valid;
  logic [127:0]      in_data;
  logic              in_ready;
  logic              ports_open;
  logic              ptr_req;
  logic              ptr_gnt;
  logic [PTR_W-1:0]  ptr_value;
  logic              head_valid;
  logic [1:0]        head_bank;
  partial_t          head_partial;
  logic              head_grant;
  logic              beat_valid;
  logic [PTR_W-1:0]  beat_ptr;
  logic [1:0]        beat_num;
  logic [127:0]      beat_data;
  logic              beat_ready;
  logic              cfg_valid;
  cfg_req_t          cfg_req;
  logic              cfg_ready;
  logic              drop_event;

  // responder willingness, drawn at each edge
  logic grant_willing;
  logic ptr_willing;
  logic beat_willing;
  logic cfg_willing;

  assign head_grant = head_valid & grant_willing;
  assign ptr_gnt = ptr_req & ptr_willing;
  assign beat_ready = beat_willing;
  assign cfg_ready = (PORT == 0) ? cfg_willing : 1'b1;

  die_ingress #(
    .PORT       (PORT),
    .SKID_DEPTH (SKID_DEPTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .ports_open   (ports_open),
    .ptr_req      (ptr_req),
    .ptr_gnt      (ptr_gnt),
    .ptr_value    (ptr_value),
    .head_valid   (head_valid),
    .head_bank    (head_bank),
    .head_partial (head_partial),
    .head_grant   (head_grant),
    .beat_valid   (beat_valid),
    .beat_ptr     (beat_ptr),
    .beat_num     (beat_num),
    .beat_data    (beat_data),
    .beat_ready   (beat_ready),
    .cfg_valid    (cfg_valid),
    .cfg_req      (cfg_req),
    .cfg_ready    (cfg_ready),
    .drop_event   (drop_event)
  );

  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic logic chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [127:0] random_flit();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // packet generator
  task automatic add_packet(input int kind);
    logic [127:0] flit;
    expect_t      entry;
    flit = random_flit();
    entry.beat = '0;
    case (kind)
      0, 1: begin
        flit[3:0] = TYPE_PARTIAL;
        flit[50:48] = 3'(next_random() % 5);
        flit[51] = (kind == 1);
        entry.kind = EXPECT_HEAD;
      end
      2, 3: begin
        flit[3:0] = (kind == 2) ? TYPE_CFG_WRITE : TYPE_CFG_READ;
        entry.kind = (PORT == 0) ? EXPECT_CONFIG : EXPECT_DROP;
      end
      4: begin
        flit[3:0] = chance(50) ? 4'd0 : 4'(4 + next_random() % 12);
        entry.kind = EXPECT_DROP;
      end
      default: begin
        flit[3:0] = TYPE_PARTIAL;
        flit[50:48] = 3'(5 + next_random() % 3);
        entry.kind = EXPECT_DROP;
      end
    endcase
    entry.flit = flit;
    send_queue.push_back(flit);
    send_beat.push_back(-1);
    expect_queue.push_back(entry);
    if (kind == 1) begin
      for (int beat = 0; beat < 4; beat++) begin
        flit = random_flit();
        entry.kind = EXPECT_BEAT;
        entry.beat = 2'(beat);
        entry.flit = flit;
        send_queue.push_back(flit);
        send_beat.push_back(beat);
        expect_queue.push_back(entry);
      end
    end
  endtask

  function automatic int random_kind();
    int draw;
    draw = int'(next_random() % 100);
    if (draw < 45) return 0;
    if (draw < 67) return 1;
    if (draw < 75) return 2;
    if (draw < 82) return 3;
    if (draw < 91) return 4;
    return 5;
  endfunction

  // coverage of the required cases
  int covered_ready_toggle;
  int covered_beat_gap;
  int covered_config;
  int covered_config_drop;
  int covered_type_drop;
  int covered_state_drop;
  int covered_first_after_rise;
  int covered_skid_full;
  int covered_latency;
  int header_run_first;
  int header_run_last;
  int header_run_grants;

  // checker state
  logic [PTR_W-1:0] granted_ptr;
  logic             open_q;
  logic             held_q;
  logic             offer_due;
  logic             ready_q1;
  logic             blocked_q1;
  logic             transfer_q1;
  logic             transfer_q2;
  int               in_flight;
  int               valid_percent;
  int               grant_percent;
  int               closed_left;
  int               run_stage;
  int               beat_streak;
  int               closed_at;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("port %0d depth %0d cycle %0d: %s", PORT, SKID_DEPTH, cycle, what);
    end
  endtask

  initial begin
    rng = SEED;
    errors = 0;
    done = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    ports_open = 1'b0;
    ptr_value = '0;
    grant_willing = 1'b0;
    ptr_willing = 1'b0;
    beat_willing = 1'b0;
    cfg_willing = 1'b0;
    granted_ptr = '0;
    open_q = 1'b0;
    held_q = 1'b0;
    offer_due = 1'b0;
    ready_q1 = 1'b0;
    blocked_q1 = 1'b0;
    transfer_q1 = 1'b0;
    transfer_q2 = 1'b0;
    in_flight = 0;
    valid_percent = 80;
    grant_percent = 70;
    closed_left = 0;
    run_stage = 0;
    beat_streak = 0;
    closed_at = 0;
    covered_ready_toggle = 0;
    covered_beat_gap = 0;
    covered_config = 0;
    covered_config_drop = 0;
    covered_type_drop = 0;
    covered_state_drop = 0;
    covered_first_after_rise = 0;
    covered_skid_full = 0;
    covered_latency = 0;
    header_run_first = -1;
    header_run_last = -1;
    header_run_grants = 0;
  end

  always @(posedge clk) begin
    logic    transfer;
    logic    popped;
    int      offers;
    expect_t front;

    if (cycle == 1) begin
      rng = SEED ^ (run_seed * 32'h9e3779b9);
      if (rng == 0) rng = 1;
    end

    transfer = in_valid & in_ready;
    popped = 1'b0;

    if (rst_n) begin
      // ready rule
      if (!open_q && in_ready) fail("ready high after ports_open was low");
      if (in_ready && !ready_q1 && transfer && (send_beat.size() != 0)) begin
        if (send_beat[0] < 0) covered_first_after_rise++;
      end
      if (transfer && transfer_q2 && blocked_q1) covered_ready_toggle++;
      if (!in_ready && open_q) covered_skid_full++;
      if (!in_valid && (send_beat.size() != 0)) begin
        if (send_beat[0] > 0) covered_beat_gap++;
      end

      if ($isunknown({in_ready, ptr_req, head_valid, beat_valid, cfg_valid, drop_event})) fail("control output unknown");

      // exactly one offer at the head
      offers = int'(head_valid) + int'(ptr_req) + int'(cfg_valid) + int'(drop_event) + int'(beat_valid);
      if (offers > 1) fail("more than one offer at the head");
      if (offer_due) begin
        if (offers != 1) fail("flit captured into an empty port not offered in the next cycle");
        covered_latency++;
      end
      if (held_q && !head_valid) fail("offered header withdrawn before its grant");
      if ((offers != 0) && (expect_queue.size() == 0)) fail("offer with nothing sent");

      if ((offers == 1) && (expect_queue.size() != 0)) begin
        front = expect_queue[0];
        if (drop_event) begin
          if (front.kind != EXPECT_DROP) fail("unexpected drop");
          if (front.flit[3:0] == TYPE_PARTIAL) covered_state_drop++;
          else if ((front.flit[3:0] == TYPE_CFG_WRITE) || (front.flit[3:0] == TYPE_CFG_READ)) covered_config_drop++;
          else covered_type_drop++;
          popped = 1'b1;
        end
        if (cfg_valid) begin
          if (front.kind != EXPECT_CONFIG) fail("unexpected configuration request");
          if (cfg_req.write !== (front.flit[3:0] == TYPE_CFG_WRITE)) fail("cfg write bit");
          if (cfg_req.addr !== front.flit[15:8]) fail("cfg address");
          if (cfg_req.write && (cfg_req.wdata != front.flit[63:32])) fail("cfg write data");
          if (!cfg_req.write && (cfg_req.tag != front.flit[31:16])) fail("cfg tag");
          if (cfg_ready) begin
            covered_config++;
            popped = 1'b1;
          end
        end
        if (ptr_req) begin
          if ((front.kind != EXPECT_HEAD) || !front.flit[51]) fail("pointer request for a header without a line");
          if (ptr_gnt) granted_ptr = ptr_value;
        end
        if (head_valid) begin
          if (front.kind != EXPECT_HEAD) fail("header offered where a beat or drop was due");
          if (head_bank !== front.flit[9:8]) fail("head bank");
          if (head_partial.epoch !== front.flit[7:4]) fail("head epoch");
          if (head_partial.index !== front.flit[16:10]) fail("head index");
          if (head_partial.requester !== front.flit[39:24]) fail("head requester");
          if (head_partial.expected !== front.flit[47:40]) fail("head expected mask");
          if (head_partial.state !== front.flit[50:48]) fail("head state");
          if (head_partial.die !== 3'(PORT)) fail("head die");
          if (head_partial.line !== front.flit[51]) fail("head line flag");
          if (head_partial.ptr !== (front.flit[51] ? granted_ptr : '0)) fail("head pointer");
          if (head_grant) begin
            popped = 1'b1;
            if (run_stage == 1) begin
              if (header_run_first < 0) header_run_first = cycle;
              header_run_last = cycle;
              header_run_grants++;
            end
            if ((run_stage == 2) && head_partial.line) beat_streak = 5;
          end
        end
        if (beat_valid) begin
          if (front.kind != EXPECT_BEAT) fail("beat offered where a header was due");
          if (beat_num !== front.beat) fail("beat number");
          if (beat_ptr !== granted_ptr) fail("beat pointer");
          if (beat_data !== front.flit) fail("beat data");
          if (beat_ready) popped = 1'b1;
        end
        if (popped) void'(expect_queue.pop_front());
      end
      if (beat_streak > 0) begin
        beat_streak--;
        if ((beat_streak < 4) && !(beat_valid && beat_ready)) fail("beats of a line not taken one a cycle");
      end

      // flits taken from the die
      if (transfer) begin
        offer_due = (in_flight - int'(popped) == 0);
        in_flight = in_flight + 1 - int'(popped);
        if (send_queue.size() == 0) begin
          fail("transfer with nothing sent");
        end else begin
          if (in_data !== send_queue[0]) fail("driver out of step");
          void'(send_queue.pop_front());
          void'(send_beat.pop_front());
        end
      end else begin
        offer_due = 1'b0;
        in_flight = in_flight - int'(popped);
      end
      held_q = head_valid & !head_grant;
    end

    // ready history for the coverage counters
    transfer_q2 = transfer_q1;
    transfer_q1 = transfer;
    blocked_q1 = in_valid & !in_ready;
    ready_q1 = in_ready;
    open_q = ports_open;

    // next stimulus
    if (cycle % 97 == 0) begin
      valid_percent = 40 + int'(next_random() % 61);
      grant_percent = 20 + int'(next_random() % 81);
    end

    if (cycle < RANDOM_END) begin
      while (send_queue.size() < 12) add_packet(random_kind());
      grant_willing <= chance(grant_percent);
      ptr_willing <= chance(60);
      beat_willing <= chance(grant_percent);
      cfg_willing <= chance(50);
      if (closed_left > 0) begin
        closed_left--;
      end else if (chance(1)) begin
        closed_left = 1 + int'(next_random() % 8);
      end
      ports_open <= (cycle > 12) && (closed_left == 0);
    end else begin
      grant_willing <= 1'b1;
      ptr_willing <= 1'b1;
      beat_willing <= 1'b1;
      cfg_willing <= 1'b1;
      ports_open <= (run_stage != 3) || (cycle > closed_at + 10);
      if ((send_queue.size() == 0) && (expect_queue.size() == 0) && (in_flight == 0)) begin
        if (run_stage == 0) begin
          for (int header = 0; header < HEADER_RUN_COUNT; header++) add_packet(0);
          run_stage = 1;
        end else if (run_stage == 1) begin
          for (int line = 0; line < 20; line++) add_packet(1);
          run_stage = 2;
        end else if (run_stage == 2) begin
          for (int header = 0; header < 6; header++) add_packet(header % 2);
          ports_open <= 1'b0;
          closed_at = cycle;
          run_stage = 3;
        end
      end
    end

    if (send_queue.size() == 0) begin
      in_valid <= 1'b0;
      in_data <= random_flit();
    end else if (cycle >= RANDOM_END || chance(valid_percent)) begin
      in_valid <= 1'b1;
      in_data <= send_queue[0];
    end else begin
      in_valid <= 1'b0;
      in_data <= random_flit();
    end

    ptr_value <= PTR_W'(next_random());

    if (cycle == DRAIN_END) begin
      if (send_queue.size() != 0) fail($sformatf("%0d flits never accepted", send_queue.size()));
      if (expect_queue.size() != 0) fail($sformatf("%0d events never seen", expect_queue.size()));
      if (!in_ready) fail("ready low at the end");
      if (header_run_grants != HEADER_RUN_COUNT) fail($sformatf("header run granted %0d", header_run_grants));
      else if (header_run_last - header_run_first != HEADER_RUN_COUNT - 1) fail($sformatf("header run took %0d cycles", header_run_last - header_run_first + 1));
      if (covered_ready_toggle == 0) fail("no back-to-back transfers around a ready toggle");
      if (covered_beat_gap == 0) fail("no valid gap between beats");
      if ((PORT == 0) && (covered_config == 0)) fail("no configuration request");
      if ((PORT != 0) && (covered_config_drop == 0)) fail("no configuration drop");
      if (covered_type_drop == 0) fail("no reserved type drop");
      if (covered_state_drop == 0) fail("no reserved state drop");
      if (covered_first_after_rise == 0) fail("no header in the first cycle after ready rose");
      if (covered_skid_full == 0) fail("skid buffer never filled");
      if (run_stage != 3) fail("directed runs not finished");
      $display("port %0d depth %0d: %0d latency checks, %0d ready toggles, %0d beat gaps, %0d first-after-rise, %0d full, header run %0d cycles",
               PORT, SKID_DEPTH, covered_latency, covered_ready_toggle, covered_beat_gap, covered_first_after_rise,
               covered_skid_full, header_run_last - header_run_first + 1);
      done <= 1'b1;
    end
  end

endmodule

module die_ingress_tb;

  logic        clk;
  logic        rst_n;
  int          cycle;
  int unsigned run_seed;
  int          errors[4];
  logic [3:0]  done;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    rst_n = 1'b0;
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= (cycle >= 4);
    if (cycle > 6000) begin
      $display("watchdog expired");
      $display("BENCH FAIL");
      $finish;
    end
  end

  ingress_harness #(.PORT(0), .SKID_DEPTH(2), .SEED(11)) u_port0_depth2 (
    .clk(clk), .rst_n(rst_n), .cycle(cycle), .run_seed(run_seed), .errors(errors[0]), .done(done[0]));
  ingress_harness #(.PORT(0), .SKID_DEPTH(3), .SEED(23)) u_port0_depth3 (
    .clk(clk), .rst_n(rst_n), .cycle(cycle), .run_seed(run_seed), .errors(errors[1]), .done(done[1]));
  ingress_harness #(.PORT(0), .SKID_DEPTH(4), .SEED(37)) u_port0_depth4 (
    .clk(clk), .rst_n(rst_n), .cycle(cycle), .run_seed(run_seed), .errors(errors[2]), .done(done[2]));
  ingress_harness #(.PORT(5), .SKID_DEPTH(3), .SEED(53)) u_port5_depth3 (
    .clk(clk), .rst_n(rst_n), .cycle(cycle), .run_seed(run_seed), .errors(errors[3]), .done(done[3]));

  always @(posedge clk) begin
    if (&done) begin
      if (errors[0] + errors[1] + errors[2] + errors[3] == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  end

endmodule
