`timescale 1ns/1ps

module home_agent
  import bistre_sc_tb_pkg::*;
  import bistre_sc_scoreboard_pkg::*;
(
  input  logic         clk_xs,
  input  logic         egr_valid,
  input  logic [255:0] egr_data,
  input  logic         egr_reset,
  output logic         egr_credit
);

  // credit return, held or one every trickle cycles, and at most credit_budget credits unless it is negative
  bit hold;
  int trickle;
  int credit_budget;

  bit in_reset;
  int credits;
  int to_return;
  int trickle_count;
  int words_seen;
  int words_in_reset;
  int resets_seen;
  int records_cut;
  realtime last_rise;
  realtime header_rise;
  logic [255:0] header;
  logic [255:0] first_half;
  int halves_left;

  initial begin
    egr_credit = 1'b0;
    hold = 0;
    trickle = 1;
    credit_budget = -1;
    in_reset = 1;
    credits = 0;
    to_return = 0;
    trickle_count = 0;
    words_seen = 0;
    words_in_reset = 0;
    resets_seen = 0;
    records_cut = 0;
    halves_left = 0;
  end

  always @(posedge clk_xs) begin
    last_rise = $realtime;
  end

  // egr_valid and egr_reset are registered on clk_xs and sampled at the falling edge
  always @(negedge clk_xs) begin
    if (!bench_started) begin
      egr_credit = 1'b0;
    end else if (egr_reset !== 1'b0) begin
      if (!in_reset) begin
        in_reset = 1;
        resets_seen++;
        records_cut += halves_left != 0;
        scoreboard.egress_reset();
      end
      if (egr_valid !== 1'b0) begin
        words_in_reset++;
        bench_error("egr_valid is high while egr_reset is high");
      end
      credits = 0;
      to_return = 0;
      halves_left = 0;
      egr_credit = 1'b0;
    end else begin
      // the home's buffer is empty here, so every entry earns a credit again
      if (in_reset) begin
        in_reset = 0;
        // after a core reset nothing sent before it may arrive, not even from the completion queues
        if (core_reset_pending) begin
          core_reset_pending = 0;
          scoreboard.drop_optional();
        end
        to_return = HOME_BUFFER;
        trickle_count = 0;
      end
      if (egr_valid === 1'b1) begin
        words_seen++;
        if (credits <= 0) begin
          bench_error("egress word sent without a credit");
        end
        credits--;
        to_return++;
        take_word(egr_data);
      end else if (egr_valid !== 1'b0) begin
        bench_error("egr_valid is unknown");
      end
      egr_credit = 1'b0;
      if (to_return > 0 && !hold && credit_budget != 0) begin
        trickle_count++;
        if (trickle_count >= trickle) begin
          trickle_count = 0;
          egr_credit = 1'b1;
          to_return--;
          credits++;
          if (credit_budget > 0) credit_budget--;
        end
      end
    end
  end

  task automatic take_word(logic [255:0] word);
    if (halves_left == 2) begin
      first_half = word;
      halves_left = 1;
    end else if (halves_left == 1) begin
      halves_left = 0;
      scoreboard.egress_record(header, first_half, word, header_rise);
    end else begin
      header = word;
      header_rise = last_rise;
      if (word[3:0] == 4'd1 && word[51]) begin
        halves_left = 2;
      end else begin
        scoreboard.egress_record(word, '0, '0, last_rise);
      end
    end
  endtask

endmodule
