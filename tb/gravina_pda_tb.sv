`timescale 1ns / 1ps

module gravina_pda_tb;

  localparam real CORE_FIRST = 1.3;
  localparam real BUNCH_FIRST = 5.7;
  localparam real RING_FIRST = 11.9;
  localparam real BUNCH_PERIOD = 25.0;
  localparam real RING_PERIOD = 100.0;
  localparam real LANE_DRIVE = 6.1;
  localparam real RING_DRIVE = 30.0;
  localparam int RING_GAP = 16;

  localparam int STIM_SIZE = 131072;
  localparam int OPS_SIZE = 8192;
  localparam int FRAMES_SIZE = 131072;
  localparam logic [31:0] IDLE_WORD = 32'hBC5A3C0F;
  localparam logic [23:0] IDLE_SYMBOL = 24'h3C33C3;

  localparam int OP_END = 0;
  localparam int OP_WAIT_CYCLE = 1;
  localparam int OP_RING_WRITE = 2;
  localparam int OP_RING_READ = 3;
  localparam int OP_RST_N = 4;
  localparam int OP_WAIT_NS = 5;
  localparam int OP_WINDOW = 6;
  localparam int OP_WAIT_FRAME_START = 7;
  localparam int OP_RING_POLL = 8;
  localparam int OP_MEASURE = 9;
  localparam int OP_CHECK_STATUS = 10;
  localparam int OP_RING_CHAIN = 11;
  localparam int OP_CHIP_ID = 12;
  localparam int OP_LANE_PHASE = 13;
  localparam int OP_MARK = 14;
  localparam int OP_TIMEOUT = 16;
  localparam int OP_STIM = 17;
  localparam int OP_PRELUDE = 18;
  localparam int OP_CHIP_INFO = 19;
  localparam int OP_CHECK_SUM = 20;

  localparam int READ_MODEL = 0;
  localparam int READ_BENCH_CUT = 1;
  localparam int READ_IGNORE = 2;
  localparam int READ_SUM = 3;

  localparam int WINDOW_CORE_CUT = 1;
  localparam int WINDOW_LINK_RESET = 2;

  // pins

  logic core_clk = 1'b0;
  logic bunch_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic [3:0] lane0_data = 4'h0;
  logic [3:0] lane1_data = 4'h0;
  logic [3:0] lane2_data = 4'h0;
  logic [3:0] lane3_data = 4'h0;
  logic trigger = 1'b0;
  logic ring_in = 1'b0;
  logic ring_sel = 1'b0;
  logic [2:0] chip_id = 3'd0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire [11:0] out_data;
  wire out_clk;
  wire ring_out;
  wire status;

  gravina_pda dut (
    .core_clk(core_clk),
    .bunch_clk(bunch_clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .lane0_data(lane0_data),
    .lane1_data(lane1_data),
    .lane2_data(lane2_data),
    .lane3_data(lane3_data),
    .trigger(trigger),
    .out_data(out_data),
    .out_clk(out_clk),
    .ring_in(ring_in),
    .ring_sel(ring_sel),
    .ring_out(ring_out),
    .status(status),
    .chip_id(chip_id),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // run files

  string test_name = "workload";
  real core_period = 8.695;
  logic [20:0] stim [0:STIM_SIZE-1];
  logic [31:0] ops [0:OPS_SIZE-1];
  logic [31:0] frames [0:FRAMES_SIZE-1];
  int stim_length = 0;
  int lane_phase [0:3];

  // bench state

  int errors = 0;
  int bunch_index = -1;
  int ring_index = -1;
  int ring_free = 0;
  bit prelude = 1'b0;
  bit reset_seen = 1'b0;
  bit monitor_on = 1'b0;
  int window_flags = 0;
  int measure_first = -1;
  int measure_last = -1;
  int measure_kind = 0;
  int load_slots = 0;
  int load_busy = 0;
  int good_frames = 0;
  int cut_frames = 0;
  int broken_frames = 0;
  int frames_seen = 0;
  int watchdog_us = 2000;
  bit verbose = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t ns: %s", $time, message);
    if (errors == 200) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // clocks

  initial begin
    int index;
    index = 0;
    forever begin
      #(CORE_FIRST + index * core_period - $realtime);
      core_clk = 1'b1;
      #(CORE_FIRST + (index + 0.5) * core_period - $realtime);
      core_clk = 1'b0;
      index++;
    end
  end

  initial begin
    forever begin
      #(BUNCH_FIRST + (bunch_index + 1) * BUNCH_PERIOD - $realtime);
      bunch_index++;
      bunch_clk = 1'b1;
      #(BUNCH_PERIOD / 2.0);
      bunch_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(RING_FIRST + (ring_index + 1) * RING_PERIOD - $realtime);
      ring_index++;
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
    end
  end

  // lane and trigger stimulus

  function automatic logic [3:0] idle_nibble(input int cycle, input int phase);
    int position;
    position = ((cycle - phase) % 8 + 8) % 8;
    return IDLE_WORD[28 - 4 * position +: 4];
  endfunction

  always @(posedge bunch_clk) begin : drive
    int cycle;
    logic [20:0] value;
    cycle = bunch_index;
    #(LANE_DRIVE);
    if (prelude) begin
      value = 21'($urandom);
      value[16] = ($urandom % 16) == 0;
    end else if (cycle < stim_length) begin
      value = stim[cycle];
    end else begin
      value = '0;
      value[3:0] = idle_nibble(cycle, lane_phase[0]);
      value[7:4] = idle_nibble(cycle, lane_phase[1]);
      value[11:8] = idle_nibble(cycle, lane_phase[2]);
      value[15:12] = idle_nibble(cycle, lane_phase[3]);
    end
    lane0_data = value[3:0];
    lane1_data = value[7:4];
    lane2_data = value[11:8];
    lane3_data = value[15:12];
    trigger = value[16];
    if (cycle >= measure_first && cycle < measure_last) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (measure_kind == 0 || lane == 0) begin
          load_slots++;
          if (value[17 + lane])
            load_busy++;
        end
      end
    end
  end

  // CRC-16, polynomial 0x1021, start 0xFFFF

  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [31:0] word);
    logic feedback;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ word[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // output link receiver

  logic [31:0] frame_words [0:255];
  logic [31:0] expect_words [0:255];
  logic [11:0] first_half = '0;
  bit first_valid = 1'b0;
  bit in_frame = 1'b0;
  int frame_bits = 0;
  int frame_length = 0;
  int frame_start_cycle = 0;
  int idle_run = 0;
  bit frame_ended = 1'b0;
  logic [23:0] last_symbol = '0;
  int started_id = -1;

  int entry = 0;
  bit offset_known = 1'b0;
  int bunch_offset = 0;

  function automatic logic frame_bit(input int position);
    return frame_words[2 + position / 32][31 - position % 32];
  endfunction

  // checks the structure of a received frame; returns the number of regions, or -1
  function automatic int parse_body(input int length, output string problem);
    int position;
    int total;
    int regions;
    int last_address;
    int address;
    int stack_base [0:15];
    int stack_size [0:15];
    int depth;
    int base;
    int size;
    logic low;
    logic high;
    total = (length - 3) * 32;
    regions = 0;
    position = 0;
    last_address = -1;
    problem = "";
    while (regions < frame_words[1][22:14]) begin
      if (position + 8 > total) begin
        problem = "region entries run past the body";
        return -1;
      end
      address = 0;
      for (int i = 0; i < 8; i++)
        address = (address << 1) | frame_bit(position + i);
      position += 8;
      if (address <= last_address) begin
        problem = $sformatf("region 0x%02x after 0x%02x", address, last_address);
        return -1;
      end
      last_address = address;
      depth = 1;
      stack_base[0] = 0;
      stack_size[0] = 64;
      while (depth > 0) begin
        depth--;
        base = stack_base[depth];
        size = stack_size[depth];
        if (position + 2 > total) begin
          problem = "tree code runs past the body";
          return -1;
        end
        low = frame_bit(position);
        high = frame_bit(position + 1);
        position += 2;
        if (!low && !high) begin
          problem = $sformatf("node code 00 in region 0x%02x", address);
          return -1;
        end
        if (size > 2) begin
          if (high) begin
            stack_base[depth] = base + size / 2;
            stack_size[depth] = size / 2;
            depth++;
          end
          if (low) begin
            stack_base[depth] = base;
            stack_size[depth] = size / 2;
            depth++;
          end
        end
      end
      regions++;
    end
    if ((position + 31) / 32 != length - 3) begin
      problem = $sformatf("body of %0d words for %0d bits", length - 3, position);
      return -1;
    end
    for (int i = position; i < total; i++) begin
      if (frame_bit(i)) begin
        problem = "body fill bits not zero";
        return -1;
      end
    end
    return regions;
  endfunction

  task automatic skip_segment(input string reason);
    logic [31:0] control;
    forever begin
      control = frames[entry];
      if (control[31:24] != 8'hA5) begin
        fail($sformatf("expected frame list damaged at %0d", entry));
        return;
      end
      if (control[21])
        return;
      if (control[20]) begin
        entry += 3;
        return;
      end
      if (!control[16])
        fail($sformatf("frame of trigger %0d never received (%s)", frames[entry + 3][19:12], reason));
      entry += 3 + control[8:0];
    end
  endtask

  task automatic check_frame(input int length, input bit cut, input int cut_at);
    logic [31:0] control;
    logic [31:0] masks;
    logic [15:0] must;
    logic [13:0] dont_care;
    int expect_length;
    int trigger_id;
    int offset;
    int regions;
    string problem;
    logic [15:0] crc;
    bit exact;
    int position;
    int skipped;
    frames_seen++;
    trigger_id = frame_words[0][19:12];
    if (verbose)
      $display("frame of trigger %0d from cycle %0d: %0d words, flags 0x%04x%s", trigger_id, frame_start_cycle, length,
               frame_words[1][13:0], cut ? ", cut" : "");

    // structure
    if (frame_words[0][31:24] != 8'hF5 || frame_words[0][20] != 1'b0)
      fail($sformatf("frame word 0 0x%08x", frame_words[0]));
    if (frame_words[0][23:21] != chip_id)
      fail($sformatf("frame chip_id %0d", frame_words[0][23:21]));
    if (!cut) begin
      crc = 16'hFFFF;
      for (int i = 2; i < length - 1; i++)
        crc = crc_word(crc, frame_words[i]);
      crc = crc_word(crc, frame_words[0]);
      crc = crc_word(crc, frame_words[1]);
      if (frame_words[length - 1] != {16'h0, crc})
        fail($sformatf("frame of trigger %0d: CRC word 0x%08x, computed 0x%04x", trigger_id, frame_words[length - 1], crc));
      regions = parse_body(length, problem);
      if (regions < 0)
        fail($sformatf("frame of trigger %0d: %s", trigger_id, problem));
    end

    // find the expected frame; a frame further on in the list means that the ones
    // before it were lost
    position = entry;
    skipped = 0;
    forever begin
      control = frames[position];
      if (control[31:24] != 8'hA5 || control[21] || control[20] || skipped > 64) begin
        fail($sformatf("unexpected frame of trigger %0d", trigger_id));
        return;
      end
      if (frames[position + 3][19:12] == trigger_id)
        break;
      if (!control[16])
        skipped++;
      position += 3 + control[8:0];
    end
    while (entry != position) begin
      control = frames[entry];
      if (!control[16])
        fail($sformatf("frame of trigger %0d not received before trigger %0d", frames[entry + 3][19:12], trigger_id));
      entry += 3 + control[8:0];
    end
    control = frames[entry];
    masks = frames[entry + 1];
    expect_length = control[8:0];
    for (int i = 0; i < expect_length; i++)
      expect_words[i] = frames[entry + 3 + i];
    if (frames[entry + 2] != 0 && frame_start_cycle > frames[entry + 2])
      fail($sformatf("frame of trigger %0d started at cycle %0d, latest %0d", trigger_id, frame_start_cycle, frames[entry + 2]));
    entry += 3 + expect_length;
    dont_care = masks[13:0];
    must = masks[29:16];

    if (cut && !control[19])
      fail($sformatf("frame of trigger %0d cut on the link", trigger_id));
    if (cut && (window_flags & WINDOW_CORE_CUT) == 0)
      fail($sformatf("frame of trigger %0d cut outside a core reset", trigger_id));

    // bunch ID against the model, with the release cycle of rst_n learnt once
    offset = (int'(frame_words[0][11:0]) - int'(expect_words[0][11:0]) + 4096) % 4096;
    if (offset > 2048)
      offset -= 4096;
    if (!offset_known) begin
      offset_known = 1'b1;
      bunch_offset = offset;
      if (offset < -3 || offset > 3)
        fail($sformatf("bunch ID %0d for trigger %0d, %0d expected", frame_words[0][11:0], trigger_id, expect_words[0][11:0]));
    end else if (offset != bunch_offset) begin
      fail($sformatf("bunch ID %0d for trigger %0d, %0d expected", frame_words[0][11:0], trigger_id, (expect_words[0][11:0] + bunch_offset) % 4096));
    end
    if (frame_words[0][31:12] != expect_words[0][31:12])
      fail($sformatf("frame word 0 0x%08x, 0x%08x expected", frame_words[0], expect_words[0]));

    if (cut) begin
      for (int i = 1; i < cut_at && i < expect_length - 1; i++)
        if (frame_words[i] != expect_words[i])
          fail($sformatf("cut frame of trigger %0d: word %0d 0x%08x, 0x%08x expected", trigger_id, i, frame_words[i], expect_words[i]));
      return;
    end

    if ((frame_words[1][13:0] & ~dont_care) != (must & ~dont_care))
      fail($sformatf("frame of trigger %0d: flags 0x%04x, 0x%04x expected", trigger_id, frame_words[1][13:0], must));
    exact = 1'b1;
    if (!control[17]) begin
      if (length != expect_length || frame_words[1][31:14] != expect_words[1][31:14]) begin
        fail($sformatf("frame of trigger %0d: word 1 0x%08x, 0x%08x expected", trigger_id, frame_words[1], expect_words[1]));
        exact = 1'b0;
      end else begin
        for (int i = 2; i < length - 1; i++) begin
          if (frame_words[i] != expect_words[i]) begin
            fail($sformatf("frame of trigger %0d: word %0d 0x%08x, 0x%08x expected", trigger_id, i, frame_words[i], expect_words[i]));
            exact = 1'b0;
            break;
          end
        end
        if (exact && offset == 0 && dont_care == 0 && frame_words[length - 1] != expect_words[length - 1])
          fail($sformatf("frame of trigger %0d: CRC 0x%08x, 0x%08x expected", trigger_id, frame_words[length - 1], expect_words[length - 1]));
      end
    end
    if (control[18] && exact && !control[17] && frame_words[1][13:0] == 14'h0)
      good_frames++;
  endtask

  task automatic abandon_frame(input string reason);
    if (in_frame) begin
      broken_frames++;
      if ((window_flags & (WINDOW_LINK_RESET | WINDOW_CORE_CUT)) == 0 && reset_seen)
        fail($sformatf("frame of trigger %0d broken off (%s)", started_id, reason));
    end
    in_frame = 1'b0;
    frame_ended = 1'b1;
    frame_bits = 0;
  endtask

  task automatic take_symbol(input logic [23:0] symbol);
    int cut_at;
    bit cut;
    if (!in_frame) begin
      if (symbol == IDLE_SYMBOL)
        return;
      if (symbol[23:16] != 8'hF5) begin
        if ((window_flags & (WINDOW_LINK_RESET | WINDOW_CORE_CUT)) == 0)
          fail($sformatf("symbol 0x%06x outside a frame", symbol));
        return;
      end
      in_frame = 1'b1;
      frame_bits = 0;
      frame_length = 0;
      idle_run = 0;
      frame_start_cycle = bunch_index;
      for (int i = 0; i < 256; i++)
        frame_words[i] = '0;
    end
    for (int i = 23; i >= 0; i--) begin
      if (frame_length == 0 || frame_bits < 32 * frame_length)
        frame_words[frame_bits / 32][31 - frame_bits % 32] = symbol[i];
      else if (symbol[i])
        fail("fill bits of the last symbol not zero");
      frame_bits++;
      if (frame_bits == 64) begin
        frame_length = frame_words[1][31:23];
        started_id = frame_words[0][19:12];
        if (frame_length < 3 || frame_length > 256) begin
          if ((window_flags & (WINDOW_LINK_RESET | WINDOW_CORE_CUT)) == 0)
            fail($sformatf("frame length field %0d", frame_length));
          frame_length = 256;
        end
      end
    end
    if (symbol == IDLE_SYMBOL)
      idle_run++;
    else
      idle_run = 0;
    if (idle_run >= 4 && (window_flags & (WINDOW_LINK_RESET | WINDOW_CORE_CUT)) != 0) begin
      abandon_frame("link reset");
      return;
    end
    if (frame_length != 0 && frame_bits >= 32 * frame_length) begin
      // a frame that ends in idle symbols during a link reset was broken off by it
      if (idle_run > 0 && (window_flags & WINDOW_LINK_RESET) != 0 && frame_words[frame_length - 1][31:16] != 16'h0) begin
        abandon_frame("link reset");
        return;
      end
      in_frame = 1'b0;
      frame_ended = 1'b1;
      cut = frame_words[frame_length - 1] == 32'hFFFFFFFF;
      cut_at = frame_length - 1;
      if (cut) begin
        while (cut_at > 1 && frame_words[cut_at - 1] == 32'hFFFFFFFF)
          cut_at--;
        cut_frames++;
      end
      check_frame(frame_length, cut, cut_at);
    end
  endtask

  // pin hold check

  // Every bit of out_data may change once in a half symbol, and only where the
  // two samples around it differ. Between frames it may not change at all. The
  // changes of one time step count as one, because a simulation without delays
  // can pass through other values within it.
  logic [11:0] pins_settled = '0;
  logic [11:0] pins_latest = '0;
  realtime pins_time = 0.0;
  int pin_moves [0:11] = '{default: 0};
  bit pins_armed = 1'b0;
  realtime out_clk_time = 0.0;

  function automatic void settle_pins();
    for (int bit_index = 0; bit_index < 12; bit_index++)
      if (pins_latest[bit_index] !== pins_settled[bit_index])
        pin_moves[bit_index]++;
    pins_settled = pins_latest;
  endfunction

  initial forever begin
    @(out_data);
    if ($realtime != pins_time)
      settle_pins();
    pins_time = $realtime;
    pins_latest = out_data;
  end

  // runs at each sample point, after first_half is taken and before the
  // symbol is passed to the receiver
  task automatic check_pins(input bit second_half);
    logic [11:0] twice;
    logic [11:0] moved;
    bit quiet;
    if (pins_time < $realtime)
      settle_pins();
    twice = '0;
    moved = '0;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      twice[bit_index] = pin_moves[bit_index] > 1;
      moved[bit_index] = pin_moves[bit_index] > 0;
      pin_moves[bit_index] = 0;
    end
    if (!monitor_on) begin
      pins_armed = 1'b0;
      return;
    end
    quiet = !in_frame && !frame_ended && first_half[11:4] != 8'hF5
            && (window_flags & (WINDOW_LINK_RESET | WINDOW_CORE_CUT)) == 0;
    if (pins_armed && quiet && moved != 0)
      fail($sformatf("out_data changed between frames (bits 0x%03x, now 0x%03x)", moved, out_data));
    else if (pins_armed && twice != 0)
      fail($sformatf("out_data bits 0x%03x changed more than once in a half symbol", twice));
    if (!second_half)
      frame_ended = 1'b0;
    pins_armed = 1'b1;
  endtask

  initial forever begin
    @(out_clk);
    out_clk_time = $realtime;
  end

  always @(posedge bunch_clk)
    if (monitor_on && $realtime - out_clk_time > BUNCH_PERIOD)
      fail("out_clk stopped");

  // each half is sampled a quarter period after the edge that launches it, the
  // middle of its eye when the design has no delays
  always @(posedge out_clk) begin
    #(BUNCH_PERIOD / 4.0);
    first_half = out_data;
    first_valid = monitor_on;
    check_pins(1'b0);
  end

  always @(negedge out_clk) begin
    #(BUNCH_PERIOD / 4.0);
    check_pins(1'b1);
    if (monitor_on && first_valid) begin
      if ($isunknown({first_half, out_data}))
        fail("out_data unknown after reset");
      else
        take_symbol({first_half, out_data});
    end
    first_valid = 1'b0;
  end

  // register ring

  logic [39:0] ring_expect = '0;
  logic [31:0] ring_mask = '0;
  logic [31:0] ring_low = '0;
  logic [31:0] ring_high = '0;
  int ring_source = READ_IGNORE;
  bit ring_known = 1'b0;
  bit ring_read = 1'b0;
  logic [31:0] last_read = '0;
  logic [7:0] last_command = '0;
  int read_sum = 0;

  task automatic ring_shift(input logic [79:0] bits_in, input int cycles, output logic [79:0] bits_out);
    @(posedge ring_clk);
    while (ring_index + 1 < ring_free)
      @(posedge ring_clk);
    ring_free = ring_index + 1 + cycles + RING_GAP;
    #(RING_DRIVE);
    bits_out = '0;
    for (int i = cycles - 1; i >= 0; i--) begin
      ring_sel = 1'b1;
      ring_in = bits_in[i];
      bits_out[i] = ring_out;
      @(posedge ring_clk);
      #(RING_DRIVE);
    end
    ring_sel = 1'b0;
    ring_in = 1'b0;
  endtask

  // one access: checks what the previous access left and sets up what this one leaves
  task automatic ring_access(input logic [1:0] command, input logic [5:0] address, input logic [31:0] data,
                             input logic [31:0] mask, input logic [31:0] low, input logic [31:0] high,
                             input int source);
    logic [79:0] bits_out;
    ring_shift({40'h0, command, address, data}, 40, bits_out);
    check_ring_out(bits_out[39:0]);
    ring_expect = {command, address, data};
    ring_read = command == 2'b10;
    ring_mask = mask;
    ring_low = low;
    ring_high = high;
    ring_source = source;
    ring_known = 1'b1;
  endtask

  task automatic check_ring_out(input logic [39:0] word);
    logic [31:0] value;
    last_read = word[31:0];
    last_command = word[39:32];
    if (!ring_known)
      return;
    if ($isunknown(word)) begin
      fail($sformatf("ring_out unknown: %b", word));
      return;
    end
    if (word[39:32] != ring_expect[39:32]) begin
      fail($sformatf("ring_out command and address 0x%02x, 0x%02x expected", word[39:32], ring_expect[39:32]));
      return;
    end
    if (!ring_read) begin
      if (word[31:0] != ring_expect[31:0])
        fail($sformatf("ring_out data 0x%08x after a write, 0x%08x expected", word[31:0], ring_expect[31:0]));
      return;
    end
    if (verbose)
      $display("register 0x%02x read 0x%08x", ring_expect[37:32], word[31:0]);
    value = word[31:0] & ring_mask;
    if ((ring_source == READ_MODEL || ring_source == READ_SUM) && (value < ring_low || value > ring_high))
      fail($sformatf("register 0x%02x reads 0x%08x, 0x%08x to 0x%08x expected", ring_expect[37:32], word[31:0], ring_low, ring_high));
    if (ring_source == READ_SUM)
      read_sum += value;
    if (ring_source == READ_BENCH_CUT && (value != cut_frames || value < ring_low || value > ring_high))
      fail($sformatf("register 0x%02x reads %0d, %0d frames cut on the link", ring_expect[37:32], value, cut_frames));
  endtask

  // operations

  task automatic apply_rst_n(input int delay_ps, input int length_ps);
    #(delay_ps / 1000.0);
    monitor_on = 1'b0;
    abandon_frame("rst_n");
    rst_n = 1'b0;
    skip_segment("rst_n");
    #(length_ps / 1000.0);
    rst_n = 1'b1;
    $asserton(0, dut);
    reset_seen = 1'b1;
    ring_known = 1'b0;
    offset_known = 1'b0;
    if (ring_free < ring_index + 3)
      ring_free = ring_index + 3;
    fork
      begin
        #(4 * BUNCH_PERIOD);
        monitor_on = 1'b1;
      end
    join_none
  endtask

  task automatic run_ops();
    int index;
    int code;
    logic [31:0] parameter_word [0:4];
    logic [79:0] bits_out;
    int tries;
    bit done;
    index = 0;
    forever begin
      code = ops[index];
      for (int i = 0; i < 5; i++)
        parameter_word[i] = ops[index + 1 + i];
      index += 6;
      case (code)
        OP_END: return;
        OP_STIM: stim_length = parameter_word[0];
        OP_CHIP_ID: chip_id = parameter_word[0][2:0];
        OP_LANE_PHASE: lane_phase[parameter_word[0]] = parameter_word[1];
        OP_TIMEOUT: watchdog_us = parameter_word[0];
        // The design runs from an unknown state until its first rst_n, so its
        // assertions are off until then.
        OP_PRELUDE: begin
          $assertoff(0, dut);
          prelude = 1'b1;
          rst_n = 1'b1;
          while ($realtime < parameter_word[0]) begin
            ring_sel = 1'($urandom % 2);
            ring_in = 1'($urandom % 2);
            #(RING_PERIOD);
          end
          ring_sel = 1'b0;
          ring_in = 1'b0;
          prelude = 1'b0;
        end
        OP_WAIT_CYCLE: wait (bunch_index >= int'(parameter_word[0]));
        OP_WAIT_NS: #(parameter_word[0] * 1.0);
        OP_RST_N: apply_rst_n(parameter_word[0], parameter_word[1]);
        OP_WINDOW: window_flags = parameter_word[0];
        OP_RING_WRITE:
          ring_access(2'b01, parameter_word[0][5:0], parameter_word[1], '0, '0, '0, READ_IGNORE);
        OP_RING_READ:
          ring_access(2'b10, parameter_word[0][5:0], 32'h0, parameter_word[1], parameter_word[2], parameter_word[3],
                      parameter_word[4]);
        OP_RING_CHAIN: begin
          ring_shift({parameter_word[0][7:0], parameter_word[1], parameter_word[2][7:0], parameter_word[3]}, 80, bits_out);
          check_ring_out(bits_out[79:40]);
          if (bits_out[39:0] != {parameter_word[0][7:0], parameter_word[1]})
            fail($sformatf("ring_out 0x%010x in the second half of a chained access", bits_out[39:0]));
          ring_expect = {parameter_word[2][7:0], parameter_word[3]};
          ring_read = parameter_word[2][7:6] == 2'b10;
          ring_mask = '1;
          ring_low = parameter_word[4];
          ring_high = parameter_word[4];
          ring_source = READ_MODEL;
          ring_known = 1'b1;
        end
        // a no-operation access returns the last read, then the reads since the
        // previous check are summed
        OP_CHECK_SUM: begin
          ring_access(2'b00, 6'h0, 32'h0, '0, '0, '0, READ_IGNORE);
          if (read_sum < parameter_word[0] || read_sum > parameter_word[1])
            fail($sformatf("counters sum to %0d, %0d to %0d expected", read_sum, parameter_word[0], parameter_word[1]));
          read_sum = 0;
        end
        OP_RING_POLL: begin
          done = 1'b0;
          ring_access(2'b10, parameter_word[0][5:0], 32'h0, '0, '0, '0, READ_IGNORE);
          for (tries = 0; tries < parameter_word[3] && !done; tries++) begin
            repeat (parameter_word[4]) @(posedge bunch_clk);
            ring_access(2'b10, parameter_word[0][5:0], 32'h0, '0, '0, '0, READ_IGNORE);
            done = (last_read & parameter_word[1]) == parameter_word[2];
          end
          if (!done)
            fail($sformatf("register 0x%02x never read 0x%08x under mask 0x%08x", parameter_word[0], parameter_word[2], parameter_word[1]));
        end
        OP_WAIT_FRAME_START: wait (in_frame && started_id == int'(parameter_word[0]));
        OP_MEASURE: begin
          measure_first = parameter_word[0];
          measure_last = parameter_word[1];
          measure_kind = parameter_word[2];
        end
        OP_CHECK_STATUS:
          if (status !== parameter_word[0][0])
            fail($sformatf("status %b, %0d expected", status, parameter_word[0][0]));
        // the fields of the CHIP_INFO value that the last access returned
        OP_CHIP_INFO:
          if (last_command !== 8'h80 || $isunknown(last_read))
            fail($sformatf("no CHIP_INFO value to report, last access returned 0x%02x_%08x", last_command, last_read));
          else
            $display("CHIP_INFO: version 0x%02x, SLOTS %0d, chip_id %0d, METAL_REV %0d", last_read[31:24],
                     last_read[20:16], last_read[2:0], last_read[23:21]);
        OP_MARK:
          if (parameter_word[0] == 1)
            $display("FIGURE window_from_ns %0d", $rtoi($realtime));
          else
            $display("FIGURE window_to_ns %0d", $rtoi($realtime));
        default: fail($sformatf("unknown operation %0d", code));
      endcase
    end
  endtask

  task automatic check_expected_crc();
    int position;
    logic [31:0] control;
    logic [15:0] crc;
    int length;
    position = 0;
    forever begin
      control = frames[position];
      if (control[31:24] != 8'hA5) begin
        fail($sformatf("expected frame list damaged at %0d", position));
        return;
      end
      if (control[21])
        return;
      if (control[20]) begin
        position += 3;
        continue;
      end
      length = control[8:0];
      crc = 16'hFFFF;
      for (int i = 2; i < length - 1; i++)
        crc = crc_word(crc, frames[position + 3 + i]);
      crc = crc_word(crc, frames[position + 3]);
      crc = crc_word(crc, frames[position + 4]);
      if (frames[position + 2 + length] != {16'h0, crc})
        fail($sformatf("expected frame at %0d: model CRC 0x%08x, bench CRC 0x%04x", position, frames[position + 2 + length], crc));
      position += 3 + length;
    end
  endtask

  task automatic finish_run();
    int wait_cycles;
    real window_ns;

    // a read still outstanding is returned by one more access
    if (ring_known && ring_read)
      ring_access(2'b00, 6'h0, 32'h0, '0, '0, '0, READ_IGNORE);

    wait_cycles = 0;
    while ((in_frame || frames[entry][21] == 1'b0) && wait_cycles < 4000) begin
      if (!in_frame && frames[entry][16] && !frames[entry][20] && wait_cycles > 2000)
        break;
      @(posedge bunch_clk);
      wait_cycles++;
    end
    if (in_frame)
      fail("frame still being received at the end");
    while (frames[entry][31:24] == 8'hA5 && frames[entry][21] != 1'b1)
      skip_segment("end of run");
    if (measure_first >= 0) begin
      window_ns = (measure_last - measure_first) * BUNCH_PERIOD;
      if (measure_kind == 0) begin
        $display("FIGURE trigger_rate_khz %0d", $rtoi(good_frames * 1.0e6 / window_ns + 0.5));
        $display("FIGURE lane_load_pct %0d", $rtoi(100.0 * load_busy / load_slots));
      end else begin
        $display("FIGURE partial_trigger_rate_khz %0d", $rtoi(good_frames * 1.0e6 / window_ns + 0.5));
        $display("FIGURE partial_lane_load_pct %0d", $rtoi(100.0 * load_busy / load_slots));
      end
    end
    $display("frames %0d, cut %0d, broken %0d", frames_seen, cut_frames, broken_frames);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  endtask

  initial begin
    string path;
    for (int lane = 0; lane < 4; lane++)
      lane_phase[lane] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    verbose = $test$plusargs("verbose");
    path = {"tests/cases/", test_name, ".ops.hex"};
    $readmemh(path, ops);
    path = {"tests/cases/", test_name, ".stim.hex"};
    $readmemh(path, stim);
    path = {"tests/cases/", test_name, ".frames.hex"};
    $readmemh(path, frames);
    if (ops[0] !== OP_STIM || $isunknown(frames[0])) begin
      $display("BENCH FAIL: no case files for test %s", test_name);
      $finish;
    end
    $display("test %s, core_clk %0.3f ns", test_name, core_period);
    check_expected_crc();
    rst_n = 1'b0;
    for (int i = 0; i < OPS_SIZE && ops[i] != OP_RST_N && ops[i] != OP_END; i += 6)
      if (ops[i] == OP_PRELUDE)
        rst_n = 1'b1;
    fork
      begin
        while ($realtime < watchdog_us * 1000.0)
          #(1000.0);
        $display("BENCH FAIL: watchdog after %0d us", watchdog_us);
        $finish;
      end
    join_none
    run_ops();
    finish_run();
  end

endmodule
