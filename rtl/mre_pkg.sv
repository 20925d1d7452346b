package mre_pkg;

  // sizing
  localparam int ACTIVE_ENTRIES = 24;
  localparam int CREDIT_DEPTH = 8;
  localparam int UP_CREDIT_DEPTH = 8;
  localparam int CHANNEL_DEPTH = 4;
  // the token channel's credit loop is seven cycles long, so it needs eight words
  localparam int TOKEN_CHANNEL_DEPTH = 8;
  localparam int RESPONSE_SLOTS = 4;

  localparam int PORTS = 64;
  localparam int SLICES = 4;
  localparam int GROUPS = 512;
  localparam int BARRIERS = 1024;

  // descriptor
  localparam int DESC_WIDTH = 64;
  localparam int COPY_WIDTH = 70;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_TOKEN = 2'd1;
  localparam logic [1:0] KIND_RELEASE = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;

  localparam int DESC_KIND_LSB = 62;
  localparam int DESC_PORT_LSB = 56;
  localparam int DESC_GROUP_LSB = 47;
  localparam int DESC_EPOCH_LSB = 41;

  // group entry
  localparam int ENTRY_WIDTH = 128;
  localparam int ENTRY_PARENT_LSB = 64;
  localparam int ENTRY_ROLE_LSB = 70;
  localparam int ENTRY_BARRIER_LSB = 72;
  localparam int ENTRY_VALID_BIT = 82;
  localparam int ENTRY_PRUNE_BIT = 83;

  localparam logic [1:0] ROLE_DISABLED = 2'd0;
  localparam logic [1:0] ROLE_ROOT = 2'd1;
  localparam logic [1:0] ROLE_INTERIOR = 2'd2;

  // arrival record
  localparam int RECORD_WIDTH = 32;
  localparam int RECORD_COUNT_LSB = 0;
  localparam int RECORD_EXPECTED_LSB = 7;
  localparam int RECORD_GROUP_LSB = 14;
  localparam int RECORD_EPOCH_LSB = 24;
  localparam int RECORD_STATE_LSB = 30;

  localparam logic [1:0] STATE_COUNT = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_OWED_UP = 2'd2;
  localparam logic [1:0] STATE_OWED_REL = 2'd3;

  // configuration packet
  localparam int CFG_OP_LSB = 52;
  localparam int CFG_ADDR_LSB = 42;
  localparam int CFG_WORD_LSB = 40;
  localparam int CFG_SLICE_LSB = 38;

  localparam logic [3:0] OP_STAGE = 4'd0;
  localparam logic [3:0] OP_GROUP_WRITE = 4'd1;
  localparam logic [3:0] OP_GROUP_READ = 4'd2;
  localparam logic [3:0] OP_RECORD_WRITE = 4'd3;
  localparam logic [3:0] OP_RECORD_READ = 4'd4;
  localparam logic [3:0] OP_CHILD_WRITE = 4'd5;
  localparam logic [3:0] OP_CHILD_READ = 4'd6;
  localparam logic [3:0] OP_ERROR_READ = 4'd7;

  // partition channels
  // tok_data: {release, index[9:0], group[8:0], epoch[5:0], role[1:0], parent[5:0]}
  localparam int TOK_WIDTH = 34;
  // rel_data: {group[8:0], epoch[5:0], bitmap[63:0]}
  localparam int REL_WIDTH = 79;

  // reset sweep of the arrival records
  localparam int SWEEP_WORDS = 128;

endpackage
