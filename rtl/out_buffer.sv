module out_buffer (
  // core side, with the read pointer's synchronizer and the space flag on
  // the ungated root clock
  input  logic core_clk,
  input  logic core_root_clk,
  input  logic core_rst_n,
  input  logic fifo_rst_core_n,
  input  logic scan_en,

  // bunch side
  input  logic bunch_clk,
  input  logic bunch_rst_n,
  input  logic fifo_rst_bunch_n,

  // frame writes from the encoder (core)
  output logic frame_space,
  input  logic frame_start,
  input  logic frame_write,
  input  logic [7:0] frame_offset,
  input  logic [31:0] frame_data,
  input  logic frame_done,
  input  logic [8:0] frame_words,
  output logic core_clock_request,

  // buffer write port (core)
  output logic wr_en,
  output logic [8:0] wr_addr,
  output logic [31:0] wr_data,

  // frame reads for the link (bunch)
  output logic link_ready,
  input  logic link_start,
  input  logic link_read,
  output logic [31:0] link_data,
  input  logic link_done,
  output logic link_flush,

  // buffer read port (bunch)
  output logic rd_en,
  output logic [8:0] rd_addr,
  input  logic [31:0] rd_data
);

  localparam logic [9:0] SPACE_LIMIT = 10'd504;

  // core side clock gate
  logic write_gate_en;
  logic write_gclk;
  logic done_q;
  logic [8:0] done_words;
  logic write_stepping;

  assign write_gate_en = frame_start | frame_write | frame_done | wr_en | done_q | write_stepping;
  assign core_clock_request = write_gate_en;

  clock_gate u_write_gate (
    .clk(core_clk),
    .en(write_gate_en),
    .test_en(scan_en),
    .gclk(write_gclk)
  );

  // write port, one register stage
  always_ff @(posedge write_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_en <= 1'b0;
      done_q <= 1'b0;
    end else begin
      wr_en <= frame_write;
      done_q <= frame_done;
    end
  end

  logic [9:0] write_ptr;
  logic [9:0] write_ptr_next;
  logic [9:0] write_shown;
  logic [9:0] write_shown_next;
  logic [9:0] write_gray;
  logic [9:0] write_end;
  logic discard;

  always_ff @(posedge write_gclk) begin
    if (frame_write) begin
      wr_addr <= write_ptr[8:0] + {1'b0, frame_offset};
      wr_data <= frame_data;
    end
    if (frame_done) begin
      done_words <= frame_words;
    end
  end

  // publish a frame once its last word is written; a frame cut by a buffer reset is dropped
  assign write_ptr_next = write_ptr + {1'b0, done_words};

  always_ff @(posedge write_gclk or negedge fifo_rst_core_n) begin
    if (!fifo_rst_core_n) begin
      write_ptr <= '0;
      discard <= 1'b1;
    end else begin
      if (frame_start) begin
        discard <= 1'b0;
      end
      if (done_q && !discard) begin
        write_ptr <= write_ptr_next;
      end
    end
  end

  // The bunch side sees a published frame one word per core cycle, so its
  // Gray pointer changes in one bit at a time like a fifo pointer. The link
  // starts a frame on the first step and reads slower than the steps follow.
  assign write_stepping = write_shown != write_ptr;
  assign write_shown_next = write_shown + 10'd1;

  always_ff @(posedge write_gclk or negedge fifo_rst_core_n) begin
    if (!fifo_rst_core_n) begin
      write_shown <= '0;
      write_gray <= '0;
    end else if (write_stepping) begin
      write_shown <= write_shown_next;
      write_gray <= write_shown_next ^ (write_shown_next >> 1);
    end
  end

  // words written so far, published or not
  always_ff @(posedge write_gclk or negedge fifo_rst_core_n) begin
    if (!fifo_rst_core_n) begin
      write_end <= '0;
    end else if (done_q) begin
      write_end <= (discard ? write_ptr : write_ptr_next) + 10'(frame_write);
    end else if (frame_write) begin
      write_end <= write_end + 10'd1;
    end
  end

  // free space from the synchronized read pointer
  logic [9:0] read_gray;
  logic [9:0] read_gray_core;
  logic [9:0] read_ptr_core;
  logic space_q;

  sync_2ff #(
    .WIDTH(10)
  ) u_read_sync (
    .clk(core_root_clk),
    .rst_n(fifo_rst_core_n),
    .d(read_gray),
    .q(read_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      read_ptr_core[i] = ^(read_gray_core >> i);
    end
  end

  // The encoder writes one word per cycle while frame_space is high and stops
  // within three cycles of its fall. Space is kept for those three words and
  // for words 0 and 1, which are written last, so no write ever reaches an
  // unread word. A frame has at most 256 words and the link drains the
  // published frames without waiting for the encoder, so once they are sent
  // the whole buffer less the frame's own words is free and the encoder
  // always finishes its frame. The flag runs on the root clock, because it
  // wakes the encoder when a sent frame frees space.
  always_ff @(posedge core_root_clk or negedge fifo_rst_core_n) begin
    if (!fifo_rst_core_n) begin
      space_q <= 1'b0;
    end else begin
      space_q <= (write_end - read_ptr_core) <= SPACE_LIMIT;
    end
  end

  assign frame_space = space_q;

  // bunch side clock gate
  logic read_gate_en;
  logic read_gclk;

  assign read_gate_en = link_start | link_read | link_done;

  clock_gate u_read_gate (
    .clk(bunch_clk),
    .en(read_gate_en),
    .test_en(scan_en),
    .gclk(read_gclk)
  );

  // published write pointer
  logic [9:0] write_gray_bunch;
  logic [9:0] write_ptr_bunch;

  sync_2ff #(
    .WIDTH(10)
  ) u_write_sync (
    .clk(bunch_clk),
    .rst_n(fifo_rst_bunch_n),
    .d(write_gray),
    .q(write_gray_bunch)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      write_ptr_bunch[i] = ^(write_gray_bunch >> i);
    end
  end

  // read pointer and frame in progress
  // The core side is given back each word once the link reads the next one,
  // and the last at the frame's end, so its Gray pointer also changes in one
  // bit at a time. A frame cut by a buffer reset gives back nothing.
  logic [9:0] read_ptr;
  logic [9:0] read_count;
  logic taken;

  always_ff @(posedge read_gclk or negedge fifo_rst_bunch_n) begin
    if (!fifo_rst_bunch_n) begin
      read_ptr <= '0;
      read_gray <= '0;
      taken <= 1'b0;
    end else begin
      if (link_start) begin
        taken <= 1'b1;
      end
      if (link_read && taken) begin
        read_gray <= read_count ^ (read_count >> 1);
      end
      if (link_done && taken) begin
        read_ptr <= read_count;
        read_gray <= read_count ^ (read_count >> 1);
        taken <= 1'b0;
      end
    end
  end

  // the read address survives a buffer reset, so a frame being cut still reads its own words
  always_ff @(posedge read_gclk or negedge bunch_rst_n) begin
    if (!bunch_rst_n) begin
      read_count <= '0;
    end else if (link_start) begin
      read_count <= read_ptr;
    end else if (link_read) begin
      read_count <= read_count + 10'd1;
    end
  end

  assign link_ready = write_ptr_bunch != read_ptr;
  assign rd_en = link_read;
  assign rd_addr = read_count[8:0];
  assign link_data = rd_data;

  // buffer reset seen by the link
  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_flush_sync (
    .clk(bunch_clk),
    .rst_n(bunch_rst_n),
    .d(~fifo_rst_bunch_n),
    .q(link_flush)
  );

`ifndef SYNTHESIS
  // no write lands on a word that the link has not read
  always_ff @(posedge write_gclk) begin
    if (frame_write && !discard) begin
      assert (10'(write_ptr + {2'b00, frame_offset} - read_ptr_core) < 10'd512);
    end
    if (done_q && !discard) begin
      assert ((write_ptr_next - read_ptr_core) <= 10'd512);
    end
  end
`endif

endmodule
