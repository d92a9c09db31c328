package cre_pkg;

  // request opcodes
  localparam logic [3:0] REQ_HOST_READ = 4'd1;
  localparam logic [3:0] REQ_CFG_WRITE = 4'd2;
  localparam logic [3:0] REQ_CFG_READ = 4'd3;

  // command opcodes
  localparam logic [2:0] CMD_UNIT_READ = 3'd0;
  localparam logic [2:0] CMD_SOFT_READ = 3'd1;
  localparam logic [2:0] CMD_MEMBER_READ = 3'd2;
  localparam logic [2:0] CMD_FLUSH = 3'd3;

  // flush tags are {FLUSH_PREFIX, sequence}, above every unit and member tag
  localparam logic [3:0] FLUSH_PREFIX = 4'hF;

  // sideband bits
  localparam int SB_VALID = 0;
  localparam int SB_FIRST = 1;
  localparam int SB_LAST = 2;
  localparam int SB_ERROR = 3;
  localparam int SB_FLUSH = 4;
  localparam int SB_TAG_LSB = 5;

  // return tag bits
  localparam int RET_UNIT_LAST = 12;
  localparam int RET_READ_LAST = 13;
  localparam int RET_ERROR = 14;
  localparam int RET_ACK = 15;

  // unit kinds
  localparam logic [1:0] KIND_HEALTHY = 2'd0;
  localparam logic [1:0] KIND_PLAIN = 2'd1;
  localparam logic [1:0] KIND_SOFT = 2'd2;
  localparam logic [1:0] KIND_REBUILD = 2'd3;

  // configuration registers
  localparam logic [7:0] CFG_ID = 8'h00;
  localparam logic [7:0] CFG_STRIPE = 8'h01;
  localparam logic [7:0] CFG_MEMBER_LIMIT = 8'h02;
  localparam logic [7:0] CFG_STATUS = 8'h03;
  localparam logic [7:0] CFG_LANE_FAILED = 8'h04;
  localparam logic [7:0] CFG_LANE_DROPPED = 8'h05;
  localparam logic [7:0] CFG_FAILED_BASE = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h43524501;

  localparam int BLOCKS = 128;
  localparam int SLOTS = 4;
  localparam int FAILED_ENTRIES = 8;

endpackage
