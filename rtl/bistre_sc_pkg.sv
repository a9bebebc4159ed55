package bistre_sc_pkg;

  localparam int NUM_PORTS = 8;
  localparam int NUM_BANKS = 4;
  localparam int NUM_LINES = 128;
  localparam int PTR_W = 7;
  localparam int INDEX_W = 7;
  localparam int FLIT_W = 128;
  localparam int WORD_W = 256;

  // header types
  localparam logic [3:0] TYPE_PARTIAL = 4'd1;
  localparam logic [3:0] TYPE_CFG_WRITE = 4'd2;
  localparam logic [3:0] TYPE_CFG_READ = 4'd3;

  // egress word kinds
  localparam logic [3:0] KIND_SUMMARY = 4'd1;
  localparam logic [3:0] KIND_RESPONSE = 4'd2;

  // coherence states, ordered by strength
  localparam logic [2:0] STATE_I = 3'd0;
  localparam logic [2:0] STATE_S = 3'd1;
  localparam logic [2:0] STATE_E = 3'd2;
  localparam logic [2:0] STATE_O = 3'd3;
  localparam logic [2:0] STATE_M = 3'd4;

  // record status
  localparam logic [1:0] REC_IDLE = 2'd0;
  localparam logic [1:0] REC_OPEN = 2'd1;
  localparam logic [1:0] REC_DONE = 2'd2;

  // register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_DROPPED = 8'h0C;
  localparam logic [7:0] ADDR_BANK_BASE = 8'h10;
  localparam logic [7:0] ADDR_DROP_PORTS = 8'h50;

  // partial as it travels from a port head to a bank
  typedef struct packed {
    logic [3:0] epoch;
    logic [INDEX_W-1:0] index;
    logic [15:0] requester;
    logic [7:0] expected;
    logic [2:0] state;
    logic [2:0] die;
    logic line;
    logic [PTR_W-1:0] ptr;
  } partial_t;

  // completed record as it leaves a bank
  typedef struct packed {
    logic [3:0] epoch;
    logic [8:0] snoop_id;
    logic [15:0] requester;
    logic [7:0] received;
    logic [2:0] state;
    logic line;
    logic [PTR_W-1:0] ptr;
    logic [3:0] ack_count;
  } summary_t;

  // record as stored in a bank SRAM row (64 bits)
  typedef struct packed {
    logic [14:0] unused;
    logic line;
    logic [PTR_W-1:0] ptr;
    logic [2:0] state;
    logic [7:0] received;
    logic [7:0] expected;
    logic [15:0] requester;
    logic [3:0] epoch;
    logic [1:0] status;
  } record_t;

  // configuration access from port 0
  typedef struct packed {
    logic write;
    logic [7:0] addr;
    logic [31:0] wdata;
    logic [15:0] tag;
  } cfg_req_t;

  // register read response toward the egress
  typedef struct packed {
    logic [7:0] addr;
    logic [15:0] tag;
    logic [31:0] data;
  } cfg_resp_t;

endpackage
