module out_link (
  input  logic clk,
  input  logic rst_n,
  input  logic keep_rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // frame reads from the frame buffer
  input  logic link_ready,
  output logic link_start,
  output logic link_read,
  input  logic [31:0] link_data,
  output logic link_done,
  input  logic link_flush,

  // output pins
  output logic [11:0] out_data,
  output logic out_clk,

  // scan chain outputs, muxed onto out_data in test mode
  input  logic [11:0] scan_out,

  // events
  output logic ev_out_aborted
);

  localparam int QUEUE_DEPTH = 8;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  localparam logic [1:0] FETCH_IDLE = 2'd0;
  localparam logic [1:0] FETCH_READ = 2'd1;
  localparam logic [1:0] FETCH_DONE = 2'd2;

  // fetch: words 0 to 2 are read before the length in word 1 is known, since every frame has at least three
  logic [1:0] fetch_state;
  logic [8:0] fetch_index;
  logic [8:0] fetch_length;
  logic length_known;
  logic [1:0] received;
  logic [1:0] flight;
  logic [COUNT_BITS-1:0] flight_count;
  logic more_words;
  logic issue;
  logic pending_valid;

  // word queue
  logic [31:0] queue_word [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] queue_write_ptr;
  logic [POINTER_BITS-1:0] queue_read_ptr;
  logic [COUNT_BITS-1:0] queue_count;
  logic queue_push;
  logic queue_pop;
  logic queue_clear;
  logic flush_pending;

  // gearbox
  logic sending;
  logic aborting;
  logic [1:0] header_left;
  logic in_header;
  logic cut;
  logic [8:0] words_left;
  logic [47:0] gear_bits;
  logic [5:0] gear_fill;
  logic need_word;
  logic [31:0] word_in;
  logic [47:0] merged;
  logic [5:0] merged_fill;
  logic frame_begin;
  logic [23:0] symbol;
  logic [11:0] symbol_low;

  // reads in flight: link_read, then two cycles until link_data
  assign flight_count = COUNT_BITS'(link_read) + COUNT_BITS'(flight[0]) + COUNT_BITS'(flight[1]);
  assign more_words = length_known ? (fetch_index < fetch_length) : (fetch_index < 9'd3);
  assign issue = (fetch_state == FETCH_READ) & ~link_flush & more_words
               & ((queue_count + flight_count) < COUNT_BITS'(QUEUE_DEPTH));
  assign queue_push = flight[1] & ~link_flush & ~flush_pending;

  // fetch and gearbox registers hold between frames
  logic fetch_clk;
  logic gear_clk;

  clock_gate u_fetch_gate (
    .clk(clk),
    .en((fetch_state != FETCH_IDLE) | link_ready | link_flush | link_start | link_done | link_read
        | (flight != 2'd0) | queue_push | frame_begin),
    .test_en(scan_en),
    .gclk(fetch_clk)
  );

  clock_gate u_gear_gate (
    .clk(clk),
    .en(frame_begin | sending | ev_out_aborted),
    .test_en(scan_en),
    .gclk(gear_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_index <= '0;
      fetch_length <= '0;
      length_known <= 1'b0;
      received <= '0;
      pending_valid <= 1'b0;
      link_start <= 1'b0;
      link_read <= 1'b0;
      link_done <= 1'b0;
      flight <= '0;
    end else begin
      link_start <= 1'b0;
      link_done <= 1'b0;
      link_read <= issue;
      flight <= {flight[0], link_read};

      case (fetch_state)
        FETCH_IDLE: begin
          if (link_ready && !link_flush && !flush_pending && !pending_valid) begin
            link_start <= 1'b1;
            fetch_index <= '0;
            length_known <= 1'b0;
            received <= '0;
            fetch_state <= FETCH_READ;
          end
        end
        FETCH_READ: begin
          if (issue) begin
            fetch_index <= fetch_index + 9'd1;
          end
          if (length_known && !more_words) begin
            link_done <= 1'b1;
            fetch_state <= FETCH_DONE;
          end
        end
        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase

      // word 1 carries the frame length
      if (queue_push && fetch_state == FETCH_READ && received != 2'd2) begin
        received <= received + 2'd1;
      end
      if (queue_push && fetch_state == FETCH_READ && received == 2'd1) begin
        fetch_length <= (link_data[31:23] < 9'd3) ? 9'd3 : link_data[31:23];
        length_known <= 1'b1;
        pending_valid <= 1'b1;
      end
      if (frame_begin) begin
        pending_valid <= 1'b0;
      end

      // a buffer reset drops the frame being fetched and the reads in flight
      if (link_flush) begin
        fetch_state <= FETCH_IDLE;
        pending_valid <= 1'b0;
        link_read <= 1'b0;
        flight <= '0;
      end
    end
  end

  // each entry is clocked only when it is written, below one gate for all
  // of them so that the idle link clocks a single gate
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk(clk),
    .en(queue_push),
    .test_en(scan_en),
    .gclk(queue_clk)
  );

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk(queue_clk),
      .en(queue_push & (queue_write_ptr == POINTER_BITS'(i))),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (queue_push && queue_write_ptr == POINTER_BITS'(i)) begin
        word <= link_data;
      end
    end

    assign queue_word[i] = word;
  end

  // after a buffer reset the queue is emptied, but not before the frame being sent has its words 0 and 1
  assign queue_clear = (link_flush | flush_pending) & ~(sending & in_header);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else if (queue_clear) begin
      flush_pending <= 1'b0;
    end else if (link_flush) begin
      flush_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_count <= '0;
    end else if (queue_clear) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write_ptr <= queue_write_ptr + POINTER_BITS'(1);
      end
      if (queue_pop) begin
        queue_read_ptr <= queue_read_ptr + POINTER_BITS'(1);
      end
      queue_count <= queue_count + COUNT_BITS'(queue_push) - COUNT_BITS'(queue_pop);
    end
  end

  // 32 to 24 bit gearbox; a frame starts once three of its words are queued
  assign frame_begin = ~sending & pending_valid & ~link_flush & ~flush_pending & (queue_count >= COUNT_BITS'(3));
  assign need_word = sending & (gear_fill < 6'd24) & (words_left != 9'd0);
  assign in_header = header_left != 2'd0;

  // words not yet sent when the buffer is reset go out as all ones; words 0 and 1 are kept,
  // so the receiver still finds the frame's start and length
  assign cut = (aborting | link_flush) & ~in_header;
  assign queue_pop = need_word & ~cut;
  assign word_in = cut ? 32'hFFFF_FFFF : queue_word[queue_read_ptr];

  always_comb begin
    merged = gear_bits;
    merged_fill = gear_fill;
    if (need_word) begin
      case (gear_fill[4:3])
        2'd0: merged = {word_in, 16'd0};
        2'd1: merged = {gear_bits[47:40], word_in, 8'd0};
        default: merged = {gear_bits[47:32], word_in};
      endcase
      merged_fill = gear_fill + 6'd32;
    end
  end

  always_ff @(posedge gear_clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      aborting <= 1'b0;
      header_left <= '0;
      words_left <= '0;
      gear_bits <= '0;
      gear_fill <= '0;
    end else begin
      if (frame_begin) begin
        sending <= 1'b1;
        header_left <= 2'd2;
        words_left <= fetch_length;
        gear_bits <= '0;
        gear_fill <= '0;
      end else if (sending) begin
        if (need_word) begin
          words_left <= words_left - 9'd1;
        end
        if (need_word && in_header) begin
          header_left <= header_left - 2'd1;
        end
        gear_bits <= merged << 24;
        gear_fill <= (merged_fill > 6'd24) ? merged_fill - 6'd24 : 6'd0;
        if (merged_fill <= 6'd24 && (words_left == 9'd0 || (need_word && words_left == 9'd1))) begin
          sending <= 1'b0;
          aborting <= 1'b0;
        end
        if (link_flush && !aborting && words_left != 9'd0) begin
          aborting <= 1'b1;
        end
      end
    end
  end

  // A cut frame is counted from a register on the keep reset, so one cut at
  // the edge that starts a bunch reset is still counted.
  always_ff @(posedge gear_clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      ev_out_aborted <= 1'b0;
    end else begin
      ev_out_aborted <= ~frame_begin & sending & link_flush & ~aborting & (words_left != 9'd0);
    end
  end

  // symbol, idle between frames
  assign symbol = sending ? merged[47:24] : pda_pkg::OUT_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_low <= pda_pkg::OUT_IDLE[11:0];
    end else begin
      symbol_low <= symbol[11:0];
    end
  end

  // The select delay runs from the cycle before a frame's first symbol until
  // two cycles after its last, and is stopped between frames. The idle symbol's
  // halves are equal, so the pins hold still while the select rests low on the
  // falling-edge half. Reset keeps it running, as before the gate.
  logic [1:0] select_idle;
  logic select_enable;
  logic select_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_idle <= '0;
    end else if (frame_begin || sending) begin
      select_idle <= '0;
    end else if (select_idle != 2'd2) begin
      select_idle <= select_idle + 2'd1;
    end
  end

  assign select_enable = frame_begin | sending | (select_idle != 2'd2);

  clock_gate u_select_gate (
    .clk(clk),
    .en(select_enable),
    .test_en(scan_en),
    .gclk(select_clk)
  );

  // The gate's enable reaches no other register, so a stuck enable would pass
  // scan test. This register captures it for the chains and has no other load.
  (* keep *) logic select_enable_observed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_enable_observed <= 1'b0;
    end else begin
      select_enable_observed <= select_enable;
    end
  end

  // double data rate stage: the data select lags the clock by a designed delay
  logic select;

  ddr_select_delay #(
    .STAGES(15),
    .FALL_TAP(11)
  ) u_select_delay (
    .a(select_clk),
    .x(select)
  );

  ddr_out_bit u_ddr_0 (
    .clk(clk),
    .d_rise(symbol[12]),
    .d_fall(symbol_low[0]),
    .select(select),
    .test_mode(test_mode),
    .scan_in(scan_out[0]),
    .q(out_data[0])
  );

  ddr_out_bit u_ddr_1 (
    .clk(clk),
    .d_rise(symbol[13]),
    .d_fall(symbol_low[1]),
    .select(select),
    .test_mode(test_mode),
    .scan_in(scan_out[1]),
    .q(out_data[1])
  );

  ddr_out_bit u_ddr_2 (
    .clk(clk),
    .d_rise(symbol[14]),
    .d_fall(symbol_low[2]),
    .select(select),
    .test_mode(test_mode),
    .scan_in(scan_out[2]),
    .q(out_data[2])
  );

  ddr_out_bit u_ddr_3 (
    .clk(clk),
    .d_rise(symbol[15]),
    .d_fall(symbol_low[3]),
    .select(select),
    .test_mode(test_mode),
    .scan_in(scan_out[3]),
    .q(out_data[3])
  );

  ddr_out_bit u_ddr_4 (
    .clk(clk),
    .d_rise(symbol[16]),
    .d_fall(symbol_low[4]),
    .select(select),
    .test_mode(test_mode),
    .scan_in(scan_out[4]),
    .q(out_data[4])
  );

  ddr_out_bit u_ddr_5 (
    .clk(clk),
    .d_rise(symbol[17]),
    .d_fall(symbol_low[5]),
    .select(select),
    .test_mode(test_mode),
    .scan_in(scan_out[5]),
    .q(out_data[5])
  );

  ddr_out_bit u_ddr_6 (
    .clk(clk),
    .d_rise(symbol[18]),
    .d_fall(symbol_low[6]),
    .select(select),
    .test_mode(test_mode),
    .scan_in(scan_out[6]),
    .q(out_data[6])
  );

  ddr_out_bit u_ddr_7 (
    .clk(clk),
    .d_rise(symbol[19]),
    .d_fall(symbol_low[7]),
    .select(select),
    .test_mode(test_mode),
    .scan_in(scan_out[7]),
    .q(out_data[7])
  );

  ddr_out_bit u_ddr_8 (
    .clk(clk),
    .d_rise(symbol[20]),
    .d_fall(symbol_low[8]),
    .select(select),
    .test_mode(test_mode),
    .scan_in(scan_out[8]),
    .q(out_data[8])
  );

  ddr_out_bit u_ddr_9 (
    .clk(clk),
    .d_rise(symbol[21]),
    .d_fall(symbol_low[9]),
    .select(select),
    .test_mode(test_mode),
    .scan_in(scan_out[9]),
    .q(out_data[9])
  );

  ddr_out_bit u_ddr_10 (
    .clk(clk),
    .d_rise(symbol[22]),
    .d_fall(symbol_low[10]),
    .select(select),
    .test_mode(test_mode),
    .scan_in(scan_out[10]),
    .q(out_data[10])
  );

  ddr_out_bit u_ddr_11 (
    .clk(clk),
    .d_rise(symbol[23]),
    .d_fall(symbol_low[11]),
    .select(select),
    .test_mode(test_mode),
    .scan_in(scan_out[11]),
    .q(out_data[11])
  );

  // forwarded clock through the same flops and multiplexers, selected by the undelayed clock
  ddr_out_bit u_clk_ddr (
    .clk(clk),
    .d_rise(~test_mode),
    .d_fall(test_mode),
    .select(clk),
    .test_mode(test_mode),
    .scan_in(1'b0),
    .q(out_clk)
  );

`ifndef SYNTHESIS
  // while the gate is closed the select rests on the falling-edge registers,
  // so both halves of every bit must hold the idle symbol
  always_ff @(posedge clk) begin
    if (rst_n && !select_enable) begin
      assert (symbol == pda_pkg::OUT_IDLE && symbol_low == pda_pkg::OUT_IDLE[11:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      assert (queue_count != '0);
    end
    if (queue_push) begin
      assert (queue_count < COUNT_BITS'(QUEUE_DEPTH) || queue_pop);
    end
  end
`endif

endmodule
