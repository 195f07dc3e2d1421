module frame_encoder (
  input  logic clk,
  input  logic rst_n,
  input  logic keep_rst_n,
  input  logic scan_en,
  input  logic [2:0] chip_id,

  // drain stream from the merger
  input  logic drain_valid,
  output logic drain_ready,
  input  logic drain_head,
  input  logic drain_end,
  input  logic [7:0] drain_addr,
  input  logic [63:0] drain_map,

  // frame writes into the frame buffer
  input  logic frame_space,
  output logic frame_start,
  output logic frame_write,
  output logic [7:0] frame_offset,
  output logic [31:0] frame_data,
  output logic frame_done,
  output logic [8:0] frame_words,

  // events
  output logic ev_frame,
  output logic ev_frame_truncated,

  // the unit's clock gate enable, for the core root gate
  output logic clock_request
);

  localparam logic [13:0] BODY_MAX_BITS = 14'(pda_pkg::BODY_MAX_WORDS * 32);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_BODY = 3'd1;
  localparam logic [2:0] STATE_DRAIN = 3'd2;
  localparam logic [2:0] STATE_FLUSH = 3'd3;
  localparam logic [2:0] STATE_WORD0 = 3'd4;
  localparam logic [2:0] STATE_WORD1 = 3'd5;
  localparam logic [2:0] STATE_CRC = 3'd6;
  localparam logic [2:0] STATE_DONE = 3'd7;

  // root clock gate
  logic [2:0] state;
  logic busy;
  logic gate_en;
  logic gclk;

  assign gate_en = (drain_valid & (frame_space | (state != STATE_IDLE))) | busy;
  assign clock_request = gate_en;

  clock_gate u_clock_gate (
    .clk(clk),
    .en(gate_en),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // frame state
  logic [33:0] frame_info;
  logic [8:0] region_count;
  logic truncated;
  logic [12:0] body_bits;
  logic [7:0] body_words;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic frame_crc;

  // input and tree pipeline
  logic hold;
  logic take;
  logic head_take;
  logic advance;
  logic tree_valid;
  logic tree_end;
  logic [7:0] tree_addr;
  logic [125:0] tree_code;
  logic [6:0] tree_length;
  logic [13:0] entry_end_bit;
  logic entry_fits;
  logic entry_load;

  // entry and word packing
  logic [133:0] entry_bits;
  logic [7:0] entry_left;
  logic entry_last;
  logic [5:0] chunk_length;
  logic [31:0] packed_bits;
  logic [4:0] packed_fill;
  logic [63:0] combined;
  logic [5:0] combined_fill;
  logic word_ready;
  logic working;

  // header words
  logic [31:0] word0;
  logic [31:0] word1;
  logic [13:0] flags;
  logic [8:0] total_words;

  // input
  assign drain_ready = (state == STATE_IDLE) ? frame_space : ((state == STATE_BODY) & advance);
  assign take = drain_valid & drain_ready;
  assign head_take = take & (state == STATE_IDLE) & drain_head;

  // the tree's registers load only when the pipeline advances
  logic tree_clk;

  clock_gate u_tree_gate (
    .clk(gclk),
    .en(advance),
    .test_en(scan_en),
    .gclk(tree_clk)
  );

  frame_tree u_tree (
    .clk(tree_clk),
    .rst_n(rst_n),
    .advance(advance),
    .in_valid(take & (state == STATE_BODY)),
    .in_end(drain_end),
    .in_addr(drain_addr),
    .in_map(drain_map),
    .out_valid(tree_valid),
    .out_end(tree_end),
    .out_addr(tree_addr),
    .out_code(tree_code),
    .out_length(tree_length)
  );

  // the pipeline moves while the packer can take the next entry; every step
  // that may write a word waits while the frame buffer is full
  assign hold = ~frame_space & (state != STATE_IDLE) & (state != STATE_DONE);
  assign working = ((state == STATE_BODY) | (state == STATE_DRAIN)) & ~hold;
  assign entry_last = entry_left <= 8'd32;
  assign advance = working & (~tree_valid | entry_last);

  // a region that would run past the body limit is left out with all later ones
  assign entry_end_bit = {1'b0, body_bits} + 14'd8 + {7'd0, tree_length};
  assign entry_fits = ~truncated & (entry_end_bit <= BODY_MAX_BITS);
  assign entry_load = advance & tree_valid & ~tree_end & (tree_length != 7'd0) & entry_fits;

  // 32 bits of the entry per cycle into the word packer
  assign chunk_length = entry_last ? entry_left[5:0] : 6'd32;
  assign combined = {packed_bits, 32'd0} | ({entry_bits[133:102], 32'd0} >> packed_fill);
  assign combined_fill = {1'b0, packed_fill} + chunk_length;
  assign word_ready = combined_fill[5];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      entry_left <= '0;
      packed_fill <= '0;
      region_count <= '0;
      truncated <= 1'b0;
      body_bits <= '0;
    end else if (head_take) begin
      entry_left <= '0;
      packed_fill <= '0;
      region_count <= '0;
      truncated <= 1'b0;
      body_bits <= '0;
    end else if (working) begin
      if (entry_load) begin
        entry_left <= 8'd8 + {1'b0, tree_length};
        region_count <= region_count + 9'd1;
        body_bits <= entry_end_bit[12:0];
      end else begin
        entry_left <= entry_left - {2'b00, chunk_length};
      end
      if (advance && tree_valid && !tree_end && tree_length != 7'd0 && !entry_fits) begin
        truncated <= 1'b1;
      end
      packed_fill <= combined_fill[4:0];
    end else if (state == STATE_FLUSH && !hold) begin
      packed_fill <= '0;
    end
  end

  logic entry_clk;

  clock_gate u_entry_gate (
    .clk(gclk),
    .en(head_take | (working & (entry_load | (entry_left != 8'd0)))),
    .test_en(scan_en),
    .gclk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (head_take) begin
      entry_bits <= '0;
    end else if (working) begin
      if (entry_load) begin
        entry_bits <= {tree_addr, tree_code};
      end else if (entry_left != 8'd0) begin
        entry_bits <= entry_bits << 32;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (head_take) begin
      packed_bits <= '0;
    end else if (working) begin
      packed_bits <= word_ready ? combined[31:0] : combined[63:32];
    end else if (state == STATE_FLUSH && !hold) begin
      packed_bits <= '0;
    end
  end

  // header words, written after the body
  assign flags = frame_info[33:20] | (14'(truncated) << pda_pkg::FLAG_FRAME_TRUNCATED);
  assign total_words = {1'b0, body_words} + 9'd3;
  assign word0 = {pda_pkg::FRAME_MARK, chip_id, 1'b0, frame_info[7:0], frame_info[19:8]};
  assign word1 = {total_words, region_count, flags};

  // crc over the body, then word 0 and word 1
  frame_crc16 u_crc (
    .crc(crc),
    .data(frame_data),
    .next(crc_next)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 16'hFFFF;
    end else if (head_take) begin
      crc <= 16'hFFFF;
    end else if (frame_write && frame_crc) begin
      crc <= crc_next;
    end
  end

  // frame information of the head beat
  logic info_clk;

  clock_gate u_info_gate (
    .clk(gclk),
    .en(head_take),
    .test_en(scan_en),
    .gclk(info_clk)
  );

  always_ff @(posedge info_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_info <= '0;
    end else if (head_take) begin
      frame_info <= drain_map[33:0];
    end
  end

  // sequence
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      body_words <= '0;
      frame_start <= 1'b0;
      frame_write <= 1'b0;
      frame_crc <= 1'b0;
      frame_offset <= '0;
      frame_done <= 1'b0;
      frame_words <= '0;
    end else begin
      frame_start <= head_take;
      frame_write <= 1'b0;
      frame_done <= 1'b0;

      if (!hold) case (state)
        STATE_IDLE: begin
          if (head_take) begin
            body_words <= '0;
            state <= STATE_BODY;
          end
        end
        STATE_BODY, STATE_DRAIN: begin
          if (take && drain_end) begin
            state <= STATE_DRAIN;
          end
          if (advance && tree_valid && tree_end) begin
            state <= STATE_FLUSH;
          end
          if (word_ready) begin
            frame_write <= 1'b1;
            frame_crc <= 1'b1;
            frame_offset <= body_words + 8'd2;
            body_words <= body_words + 8'd1;
          end
        end
        STATE_FLUSH: begin
          if (packed_fill != 5'd0) begin
            frame_write <= 1'b1;
            frame_crc <= 1'b1;
            frame_offset <= body_words + 8'd2;
            body_words <= body_words + 8'd1;
          end
          state <= STATE_WORD0;
        end
        STATE_WORD0: begin
          frame_write <= 1'b1;
          frame_crc <= 1'b1;
          frame_offset <= 8'd0;
          state <= STATE_WORD1;
        end
        STATE_WORD1: begin
          frame_write <= 1'b1;
          frame_crc <= 1'b1;
          frame_offset <= 8'd1;
          state <= STATE_CRC;
        end
        STATE_CRC: begin
          frame_write <= 1'b1;
          frame_crc <= 1'b0;
          frame_offset <= body_words + 8'd2;
          state <= STATE_DONE;
        end
        default: begin
          frame_done <= 1'b1;
          frame_words <= total_words;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk(gclk),
    .en(~hold & ((state == STATE_FLUSH) | (state == STATE_WORD0) | (state == STATE_WORD1)
                 | (state == STATE_CRC) | (working & word_ready))),
    .test_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!hold) case (state)
      STATE_FLUSH: frame_data <= packed_bits;
      STATE_WORD0: frame_data <= word0;
      STATE_WORD1: frame_data <= word1;
      STATE_CRC: frame_data <= {16'd0, crc_next};
      default: begin
        if (working && word_ready) begin
          frame_data <= combined[63:32];
        end
      end
    endcase
  end

  // Counted events are cleared by the keep reset alone, so a frame formed at
  // the edge that starts a core reset is still counted.
  always_ff @(posedge gclk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      ev_frame <= 1'b0;
      ev_frame_truncated <= 1'b0;
    end else begin
      ev_frame <= state == STATE_DONE;
      ev_frame_truncated <= (state == STATE_DONE) & truncated;
    end
  end

  // gate enable
  assign busy = (state != STATE_IDLE)
              | frame_start
              | frame_write
              | frame_done
              | ev_frame
              | ev_frame_truncated;

`ifndef SYNTHESIS
  // every region announced in the head beat arrives before the end beat
  logic [8:0] head_regions;
  logic [8:0] regions_seen;

  always_ff @(posedge gclk) begin
    if (head_take) begin
      head_regions <= drain_map[42:34];
      regions_seen <= '0;
    end else if (take && !drain_end) begin
      regions_seen <= regions_seen + 9'd1;
    end
    if (take && state == STATE_BODY) begin
      assert (!drain_head);
    end
    if (take && state == STATE_BODY && drain_end) begin
      assert (regions_seen == head_regions);
    end
    if (take && state == STATE_IDLE) begin
      assert (drain_head);
    end
  end
`endif

endmodule
