// Script opcodes, register map and sizes shared by the testbench
package rcd_tb_pkg;

  // script opcodes, as model/gen_vectors.py writes them
  localparam logic [7:0] OP_END             = 8'h00;
  localparam logic [7:0] OP_SEND            = 8'h01;
  localparam logic [7:0] OP_STORE           = 8'h02;
  localparam logic [7:0] OP_RESULT          = 8'h03;
  localparam logic [7:0] OP_RAW_RESULT      = 8'h04;
  localparam logic [7:0] OP_WAIT_SEEN       = 8'h05;
  localparam logic [7:0] OP_WAIT_DONE       = 8'h06;
  localparam logic [7:0] OP_WAIT_IDLE       = 8'h07;
  localparam logic [7:0] OP_WAIT_CYCLES     = 8'h08;
  localparam logic [7:0] OP_AHB_WRITE       = 8'h09;
  localparam logic [7:0] OP_AHB_READ        = 8'h0A;
  localparam logic [7:0] OP_AHB_READ_EITHER = 8'h0B;
  localparam logic [7:0] OP_AHB_ERROR       = 8'h0D;
  localparam logic [7:0] OP_LLR_READY       = 8'h0E;
  localparam logic [7:0] OP_JUNK            = 8'h0F;
  localparam logic [7:0] OP_CORE_RESET      = 8'h10;
  localparam logic [7:0] OP_FABRIC_RESET    = 8'h11;
  localparam logic [7:0] OP_TIMEOUT         = 8'h12;
  localparam logic [7:0] OP_AHB_NOT_TAKEN   = 8'h14;
  localparam logic [7:0] OP_FIGURE          = 8'h15;
  localparam logic [7:0] OP_NOTE            = 8'h16;
  localparam logic [7:0] OP_TABLE_RACE      = 8'h17;

  // burst modes
  localparam int MODE_NORMAL     = 0;
  localparam int MODE_GAPS       = 1;
  localparam int MODE_NO_LAST    = 2;
  localparam int MODE_EARLY_LAST = 3;
  localparam int MODE_CUT        = 4;

  // result flags
  localparam int RES_PASS       = 1;
  localparam int RES_MEASURE    = 2;
  localparam int RES_LIMIT      = 4;
  localparam int RES_AFTER_PAIR = 8;
  localparam int RES_LATE       = 16;
  localparam int RES_EARLY      = 32;
  localparam int RES_EXACT      = 64;

  // LLR ready modes
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  // registers
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_LLR_SHIFT      = 12'h008;
  localparam logic [11:0] REG_CORR_GATE      = 12'h00C;
  localparam logic [11:0] REG_RESULT_TIMEOUT = 12'h010;
  localparam logic [31:0] ID_VALUE           = 32'h5243_4431;

  // sizes
  localparam int BURST_BEATS   = 137;
  localparam int REPLICA_WORDS = 136;
  localparam int JOB_BEATS     = 128;
  localparam int MAX_OPS       = 4096;
  localparam int MAX_JOBS      = 1024;
  localparam int MAX_REPLICAS  = 64;
  localparam int MAX_LLR_JOBS  = 256;

  // the specification's combine time, in cycles
  localparam int COMBINE_LIMIT = 299;

  // an isolated two-replica, different-bank combine as the design plan counts it
  localparam int COMBINE_CYCLES = 287;

  // Edges from the AHB address phase to the core's register file, and from
  // the descriptor beat to its REPLICA_TABLE write: the slave raises its
  // request on the second hclk edge after the address phase, the core takes
  // it on the third clk edge after that, and the table word is written on
  // the third clk edge after the descriptor beat is taken.
  localparam int REQUEST_EDGES = 2;
  localparam int TAKE_EDGES    = 3;
  localparam int WRITE_EDGES   = 3;

  // cycles kept between a result and a descriptor or last beat, so that the
  // block sees them in the order the model assumes
  localparam int EVENT_GAP = 24;

endpackage
