module lane_rx (
  // bunch clock, reset and test
  input  logic clk,
  input  logic rst_n,
  input  logic keep_rst_n,
  input  logic fifo_rst_n,
  input  logic scan_en,

  // lane pins
  input  logic [3:0] lane_data,

  // configuration, bunch shadow
  input  logic cfg_lane_enable,

  // lane fifo write side
  output logic fifo_wr_en,
  output logic [32:0] fifo_wr_data,
  input  logic fifo_full,

  // events, bunch domain
  output logic ev_lane_error
);

  typedef enum logic [2:0] {
    OFF,
    SEARCH,
    BETWEEN,
    RECEIVE,
    DISCARD
  } state_t;

  state_t state;
  logic [31:0] shift;
  logic [2:0] phase;
  logic [1:0] idle_count;
  logic [7:0] words_left;
  logic abort_pending;

  logic locked;
  logic word_ready;
  logic is_idle;
  logic is_header;
  logic write_word;
  logic write_abort;
  logic gate_en;
  logic gclk;
  logic idle_hold;
  logic idle_hold_next;
  logic [3:0] idle_nibble;
  logic [31:0] idle_window;
  logic shift_clk;

  // root clock gate: the receiver runs while enabled to keep its alignment
  assign gate_en = cfg_lane_enable | (state != OFF) | abort_pending | ev_lane_error;

  clock_gate u_clock_gate (
    .clk(clk),
    .en(gate_en),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // word decode
  assign locked = (state == BETWEEN) | (state == RECEIVE) | (state == DISCARD);
  assign word_ready = locked & (phase == 3'd7);
  assign is_idle = shift == pda_pkg::LANE_IDLE;
  assign is_header = shift[31:24] == pda_pkg::HEADER_MARK;

  // fifo writes
  always_comb begin
    write_word = 1'b0;
    if (cfg_lane_enable && fifo_rst_n && !fifo_full && !abort_pending && word_ready) begin
      if (state == BETWEEN) begin
        write_word = is_header;
      end else if (state == RECEIVE) begin
        write_word = 1'b1;
      end
    end
  end

  assign write_abort = abort_pending & fifo_rst_n & ~fifo_full;
  assign fifo_wr_en = write_word | write_abort;
  assign fifo_wr_data = write_abort ? pda_pkg::FIFO_ABORT : {state == BETWEEN, shift};

  // idle words in place
  // While aligned idle words arrive, the shift register holds LANE_IDLE and
  // gets no clock. Each nibble is compared with the idle word's nibble of its
  // phase instead, so the register holds what shifting would have given
  // whenever it is read, at phase 7. The first other nibble, or a disable,
  // loads the window that shifting would hold by then.
  logic [63:0] idle_twice;

  assign idle_twice = {pda_pkg::LANE_IDLE, pda_pkg::LANE_IDLE};
  assign idle_nibble = pda_pkg::LANE_IDLE[4 * 3'(3'd6 - phase) +: 4];
  assign idle_window = idle_twice[59 - 4 * phase -: 32];
  assign idle_hold_next = (state == BETWEEN) & cfg_lane_enable & (lane_data == idle_nibble)
                        & (idle_hold | (word_ready & is_idle));

  clock_gate u_shift_gate (
    .clk(gclk),
    .en(~idle_hold_next),
    .test_en(scan_en),
    .gclk(shift_clk)
  );

  // symbol capture; cleared by a reset so that alignment starts from new symbols
  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (idle_hold) begin
      shift <= {idle_window[27:0], lane_data};
    end else begin
      shift <= {shift[27:0], lane_data};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      idle_hold <= 1'b0;
    end else begin
      idle_hold <= idle_hold_next;
    end
  end

  // alignment and fragment tracking
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      phase <= '0;
      idle_count <= '0;
      abort_pending <= 1'b0;
    end else begin
      phase <= phase + 3'd1;

      if (!fifo_rst_n || write_abort) begin
        abort_pending <= 1'b0;
      end

      if (!cfg_lane_enable) begin
        state <= OFF;
        if (state == RECEIVE && fifo_rst_n) begin
          abort_pending <= 1'b1;
        end
      end else begin
        case (state)
          OFF: begin
            state <= SEARCH;
            idle_count <= '0;
          end

          // four idle words in a row at one boundary
          SEARCH: begin
            if (is_idle) begin
              phase <= '0;
              if (phase == 3'd7 && idle_count != 2'd0) begin
                idle_count <= idle_count + 2'd1;
                if (idle_count == 2'd3) begin
                  state <= BETWEEN;
                end
              end else begin
                idle_count <= 2'd1;
              end
            end else if (phase == 3'd7) begin
              idle_count <= '0;
            end
          end

          BETWEEN: begin
            if (word_ready) begin
              if (is_header) begin
                if (shift[7:0] != 8'd0) begin
                  state <= write_word ? RECEIVE : DISCARD;
                end
              end else if (!is_idle) begin
                state <= SEARCH;
                idle_count <= '0;
              end
            end
          end

          // inside a fragment, written or dropped
          default: begin
            if (state == RECEIVE && (!fifo_rst_n || (word_ready && !write_word))) begin
              state <= DISCARD;
              if (fifo_rst_n) begin
                abort_pending <= 1'b1;
              end
            end
            if (word_ready) begin
              if (words_left == 8'd1) begin
                state <= BETWEEN;
              end
            end
          end
        endcase
      end
    end
  end

  // A symbol error is cleared by the keep reset alone, so one seen at the
  // edge that starts a bunch reset is still counted.
  always_ff @(posedge gclk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      ev_lane_error <= 1'b0;
    end else begin
      ev_lane_error <= cfg_lane_enable & (state == BETWEEN) & word_ready & ~is_header & ~is_idle;
    end
  end

  // word count of the fragment, loaded from a header and counted down inside it
  logic count_clk;

  clock_gate u_count_gate (
    .clk(gclk),
    .en(word_ready & cfg_lane_enable & (is_header | (state != BETWEEN))),
    .test_en(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
    end else if (state == BETWEEN) begin
      words_left <= shift[7:0];
    end else begin
      words_left <= words_left - 8'd1;
    end
  end

endmodule
