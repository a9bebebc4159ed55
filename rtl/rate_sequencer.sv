module rate_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic ccu_rate_req,
  input  logic ccu_fabric_rate,
  input  logic a_on,
  input  logic b_on,
  input  logic init_done,
  output logic sel_b,
  output logic rate_ack,
  output logic ports_open,
  output logic die_reset
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    HOLD,
    SWITCH
  } state_t;

  state_t state;
  logic   rate_req;
  logic   fabric_rate;
  logic   a_on_seen;
  logic   b_on_seen;
  logic   new_clock_alone;

  // rate mux enables, from the clk_a and clk_b domains
  sync_2ff #(
    .WIDTH       (2),
    .RESET_VALUE (2'b10)
  ) u_on_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({a_on, b_on}),
    .q     ({a_on_seen, b_on_seen})
  );

  assign new_clock_alone = b_on_seen == sel_b && a_on_seen != sel_b;

  // switch sequence
  // DRAIN and HOLD give the flits sent before ready fell two cycles to reach
  // the skid buffers before clk_core stops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_req <= 1'b0;
      fabric_rate <= 1'b0;
      state <= IDLE;
      sel_b <= 1'b0;
      rate_ack <= 1'b0;
      ports_open <= 1'b0;
      die_reset <= 1'b1;
    end else begin
      rate_req <= ccu_rate_req;
      fabric_rate <= ccu_fabric_rate;

      case (state)
        IDLE: begin
          if (rate_req != rate_ack) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          state <= HOLD;
        end
        HOLD: begin
          sel_b <= rate_req;
          state <= SWITCH;
        end
        default: begin
          if (new_clock_alone) begin
            rate_ack <= sel_b;
            state <= IDLE;
          end
        end
      endcase

      ports_open <= init_done && state == IDLE && rate_req == rate_ack && fabric_rate == rate_ack;

      if (init_done) begin
        die_reset <= 1'b0;
      end
    end
  end

endmodule
