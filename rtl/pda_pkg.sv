package pda_pkg;

  // lane symbols
  localparam logic [31:0] LANE_IDLE = 32'hBC5A3C0F;
  localparam logic [7:0] HEADER_MARK = 8'hE5;

  // fifo control words: bit 32 set
  localparam logic [32:0] FIFO_ABORT = {1'b1, 32'h0000_0000};

  // frames
  localparam logic [7:0] FRAME_MARK = 8'hF5;
  localparam logic [23:0] OUT_IDLE = 24'h3C33C3;
  localparam int FRAME_MAX_WORDS = 256;
  localparam int BODY_MAX_WORDS = 253;

  // slots
  localparam int SLOT_WORDS = 64;

  // frame flag bits
  localparam int FLAG_MISSING = 0;
  localparam int FLAG_TRUNCATED = 4;
  localparam int FLAG_NO_SLOT = 8;
  localparam int FLAG_LATE = 9;
  localparam int FLAG_MISMATCHED = 10;
  localparam int FLAG_FRAME_TRUNCATED = 11;
  localparam int FLAG_ABORTED = 12;
  localparam int FLAG_TRIGGER_LOST = 13;

  // trigger record from the trigger unit: {mask, bunch id, trigger id}
  localparam int TRIG_BITS = 24;

  // frame information: {flags[13:0], bunch id[11:0], trigger id[7:0]}
  localparam int INFO_BITS = 34;

  // ring registers
  localparam logic [5:0] REG_CHIP_INFO = 6'h00;
  localparam logic [5:0] REG_CONTROL = 6'h01;
  localparam logic [5:0] REG_TOT_THRESHOLD = 6'h02;
  localparam logic [5:0] REG_TIMEOUT = 6'h03;
  localparam logic [5:0] REG_STATUS_MASK = 6'h04;
  localparam logic [5:0] REG_BIST_CONTROL = 6'h05;
  localparam logic [5:0] REG_BIST_STATUS = 6'h06;
  localparam logic [5:0] REG_COUNTER_CLEAR = 6'h07;
  localparam logic [5:0] REG_COUNTERS = 6'h10;

  // 270 x 8 core cycles of 7.407 ns, the same 16.0 us as 230 at 8.695 ns
  localparam logic [11:0] TIMEOUT_DEFAULT = 12'd270;

endpackage
