module bistre_sc
  import bistre_sc_pkg::*;
#(
  parameter int SKID_DEPTH = 4
) (
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         clk_xs,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_xs_n,

  input  logic         die0_valid,
  input  logic [127:0] die0_data,
  output logic         die0_ready,
  input  logic         die1_valid,
  input  logic [127:0] die1_data,
  output logic         die1_ready,
  input  logic         die2_valid,
  input  logic [127:0] die2_data,
  output logic         die2_ready,
  input  logic         die3_valid,
  input  logic [127:0] die3_data,
  output logic         die3_ready,
  input  logic         die4_valid,
  input  logic [127:0] die4_data,
  output logic         die4_ready,
  input  logic         die5_valid,
  input  logic [127:0] die5_data,
  output logic         die5_ready,
  input  logic         die6_valid,
  input  logic [127:0] die6_data,
  output logic         die6_ready,
  input  logic         die7_valid,
  input  logic [127:0] die7_data,
  output logic         die7_ready,
  output logic         die_reset,

  output logic         egr_valid,
  output logic [255:0] egr_data,
  input  logic         egr_credit,
  output logic         egr_reset,

  input  logic         ccu_rate_req,
  output logic         ccu_rate_ack,
  input  logic         ccu_fabric_rate,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic clk_core;
  logic clk_xs_tree;
  logic a_rst_n;
  logic b_rst_n;
  logic core_rst_n;
  logic egr_wr_rst_n;
  logic egr_rd_rst_n;
  logic a_on;
  logic b_on;
  logic sel_b;

  reset_ctrl u_reset_ctrl (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .clk_core     (clk_core),
    .clk_xs       (clk_xs_tree),
    .rst_core_n   (rst_core_n),
    .rst_xs_n     (rst_xs_n),
    .a_rst_n      (a_rst_n),
    .b_rst_n      (b_rst_n),
    .core_rst_n   (core_rst_n),
    .egr_wr_rst_n (egr_wr_rst_n),
    .egr_rd_rst_n (egr_rd_rst_n)
  );

  clock_rate_mux u_rate_mux (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .clk_scan    (clk_scan),
    .clk_xs      (clk_xs),
    .scan_mode   (scan_mode),
    .a_rst_n     (a_rst_n),
    .b_rst_n     (b_rst_n),
    .sel_b       (sel_b),
    .clk_core    (clk_core),
    .clk_xs_tree (clk_xs_tree),
    .a_on        (a_on),
    .b_on        (b_on)
  );

  // rate switch and port opening
  logic init_done;
  logic ports_open;
  logic die_reset_q;
  logic rate_ack;

  rate_sequencer u_rate_seq (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .ccu_rate_req    (ccu_rate_req),
    .ccu_fabric_rate (ccu_fabric_rate),
    .a_on            (a_on),
    .b_on            (b_on),
    .init_done       (init_done),
    .sel_b           (sel_b),
    .rate_ack        (rate_ack),
    .ports_open      (ports_open),
    .die_reset       (die_reset_q)
  );

  assign ccu_rate_ack = rate_ack;
  assign die_reset = die_reset_q | ~core_rst_n;

  // die ports
  logic [NUM_PORTS-1:0]             in_valid;
  logic [NUM_PORTS-1:0][FLIT_W-1:0] in_data;
  logic [NUM_PORTS-1:0]             in_ready;

  assign in_valid[0] = die0_valid;
  assign in_data[0] = die0_data;
  assign die0_ready = in_ready[0] & core_rst_n;
  assign in_valid[1] = die1_valid;
  assign in_data[1] = die1_data;
  assign die1_ready = in_ready[1] & core_rst_n;
  assign in_valid[2] = die2_valid;
  assign in_data[2] = die2_data;
  assign die2_ready = in_ready[2] & core_rst_n;
  assign in_valid[3] = die3_valid;
  assign in_data[3] = die3_data;
  assign die3_ready = in_ready[3] & core_rst_n;
  assign in_valid[4] = die4_valid;
  assign in_data[4] = die4_data;
  assign die4_ready = in_ready[4] & core_rst_n;
  assign in_valid[5] = die5_valid;
  assign in_data[5] = die5_data;
  assign die5_ready = in_ready[5] & core_rst_n;
  assign in_valid[6] = die6_valid;
  assign in_data[6] = die6_data;
  assign die6_ready = in_ready[6] & core_rst_n;
  assign in_valid[7] = die7_valid;
  assign in_data[7] = die7_data;
  assign die7_ready = in_ready[7] & core_rst_n;

  logic [NUM_PORTS-1:0]                ptr_req;
  logic [NUM_PORTS-1:0]                ptr_gnt;
  logic [PTR_W-1:0]                    ptr_value;
  logic [NUM_PORTS-1:0]                head_valid;
  logic [NUM_PORTS-1:0][1:0]           head_bank;
  partial_t [NUM_PORTS-1:0]            head_partial;
  logic [NUM_PORTS-1:0]                head_grant;
  logic [NUM_PORTS-1:0]                beat_valid;
  logic [NUM_PORTS-1:0][PTR_W-1:0]     beat_ptr;
  logic [NUM_PORTS-1:0][1:0]           beat_num;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]    beat_data;
  logic [NUM_PORTS-1:0]                beat_ready;
  logic [NUM_PORTS-1:0]                drop_event;
  logic [NUM_PORTS-1:0]                cfg_valid;
  cfg_req_t [NUM_PORTS-1:0]            cfg_req;
  logic                                cfg_ready;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    die_ingress #(
      .PORT       (port),
      .SKID_DEPTH (SKID_DEPTH)
    ) u_ingress (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .in_valid     (in_valid[port]),
      .in_data      (in_data[port]),
      .in_ready     (in_ready[port]),
      .ports_open   (ports_open),
      .ptr_req      (ptr_req[port]),
      .ptr_gnt      (ptr_gnt[port]),
      .ptr_value    (ptr_value),
      .head_valid   (head_valid[port]),
      .head_bank    (head_bank[port]),
      .head_partial (head_partial[port]),
      .head_grant   (head_grant[port]),
      .beat_valid   (beat_valid[port]),
      .beat_ptr     (beat_ptr[port]),
      .beat_num     (beat_num[port]),
      .beat_data    (beat_data[port]),
      .beat_ready   (beat_ready[port]),
      .cfg_valid    (cfg_valid[port]),
      .cfg_req      (cfg_req[port]),
      .cfg_ready    (port == 0 ? cfg_ready : 1'b1),
      .drop_event   (drop_event[port])
    );
  end

  // allocator and crossbar
  logic                            enable;
  logic [NUM_BANKS-1:0]            bank_valid;
  partial_t [NUM_BANKS-1:0]        bank_partial;
  logic [NUM_BANKS-1:0]            bank_ready;

  partial_xbar u_xbar (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .enable       (enable),
    .head_valid   (head_valid),
    .head_bank    (head_bank),
    .head_partial (head_partial),
    .head_grant   (head_grant),
    .bank_valid   (bank_valid),
    .bank_partial (bank_partial),
    .bank_ready   (bank_ready)
  );

  // record banks
  logic [NUM_BANKS-1:0]             cq_valid;
  summary_t [NUM_BANKS-1:0]         cq_summary;
  logic [NUM_BANKS-1:0]             cq_pop;
  logic [NUM_BANKS-1:0]             release_valid;
  logic [NUM_BANKS-1:0][PTR_W-1:0]  release_ptr;
  logic [NUM_BANKS-1:0]             ev_repeat;
  logic [NUM_BANKS-1:0]             ev_stale;
  logic [NUM_BANKS-1:0]             ev_freed;
  logic [NUM_BANKS-1:0]             ev_proto;
  logic [NUM_BANKS-1:0]             bank_init_done;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    record_bank #(
      .BANK (bank)
    ) u_bank (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .in_valid      (bank_valid[bank]),
      .in_partial    (bank_partial[bank]),
      .in_ready      (bank_ready[bank]),
      .cq_valid      (cq_valid[bank]),
      .cq_summary    (cq_summary[bank]),
      .cq_pop        (cq_pop[bank]),
      .release_valid (release_valid[bank]),
      .release_ptr   (release_ptr[bank]),
      .ev_repeat     (ev_repeat[bank]),
      .ev_stale      (ev_stale[bank]),
      .ev_freed      (ev_freed[bank]),
      .ev_proto      (ev_proto[bank]),
      .init_done     (bank_init_done[bank])
    );
  end

  assign init_done = &bank_init_done;

  // dirty buffer
  logic [NUM_LINES-1:0]  line_whole;
  logic                  rd_valid;
  logic [PTR_W-1:0]      rd_ptr;
  logic                  rd_half;
  logic [WORD_W-1:0]     rd_data;
  logic                  egress_free_valid;
  logic [PTR_W-1:0]      egress_free_ptr;

  dirty_buffer u_dirty (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .ptr_req           (ptr_req),
    .ptr_gnt           (ptr_gnt),
    .ptr_value         (ptr_value),
    .beat_valid        (beat_valid),
    .beat_ptr          (beat_ptr),
    .beat_num          (beat_num),
    .beat_data         (beat_data),
    .beat_ready        (beat_ready),
    .release_valid     (release_valid),
    .release_ptr       (release_ptr),
    .line_whole        (line_whole),
    .rd_valid          (rd_valid),
    .rd_ptr            (rd_ptr),
    .rd_half           (rd_half),
    .rd_data           (rd_data),
    .egress_free_valid (egress_free_valid),
    .egress_free_ptr   (egress_free_ptr)
  );

  // registers
  logic      resp_valid;
  cfg_resp_t resp;
  logic      resp_pop;

  config_regs u_regs (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .cfg_valid  (cfg_valid[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_ready  (cfg_ready),
    .ev_repeat  (ev_repeat),
    .ev_stale   (ev_stale),
    .ev_freed   (ev_freed),
    .ev_proto   (ev_proto),
    .ev_drop    (drop_event),
    .rate       (rate_ack),
    .enable     (enable),
    .resp_valid (resp_valid),
    .resp       (resp),
    .resp_pop   (resp_pop)
  );

  // egress
  logic              fifo_wr_valid;
  logic [WORD_W-1:0] fifo_wr_data;
  logic              fifo_wr_room;

  egress_arbiter u_arbiter (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .wr_rst_n      (egr_wr_rst_n),
    .cq_valid      (cq_valid),
    .cq_summary    (cq_summary),
    .cq_pop        (cq_pop),
    .line_whole    (line_whole),
    .rd_valid      (rd_valid),
    .rd_ptr        (rd_ptr),
    .rd_half       (rd_half),
    .rd_data       (rd_data),
    .free_valid    (egress_free_valid),
    .free_ptr      (egress_free_ptr),
    .resp_valid    (resp_valid),
    .resp          (resp),
    .resp_pop      (resp_pop),
    .fifo_wr_valid (fifo_wr_valid),
    .fifo_wr_data  (fifo_wr_data),
    .fifo_wr_room  (fifo_wr_room)
  );

  egress_fifo u_fifo (
    .clk_core   (clk_core),
    .clk_xs     (clk_xs_tree),
    .wr_rst_n   (egr_wr_rst_n),
    .rd_rst_n   (egr_rd_rst_n),
    .wr_valid   (fifo_wr_valid),
    .wr_data    (fifo_wr_data),
    .wr_room    (fifo_wr_room),
    .egr_valid  (egr_valid),
    .egr_data   (egr_data),
    .egr_credit (egr_credit),
    .egr_reset  (egr_reset)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
