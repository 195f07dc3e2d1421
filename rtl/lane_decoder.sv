// SLOTS only bounds the slot numbers in the simulation checks
/* verilator lint_off UNUSEDPARAM */
module lane_decoder #(
  parameter int SLOTS = 16
) (
  // core clock behind the root gate, the ungated root clock, reset and test
  input  logic clk,
  input  logic root_clk,
  input  logic rst_n,
  input  logic keep_rst_n,
  input  logic running,
  input  logic fifo_rst_n,
  input  logic scan_en,

  // lane fifo read side
  input  logic fifo_empty,
  input  logic [32:0] fifo_data,
  output logic fifo_rd_en,

  // configuration, core shadow
  input  logic cfg_lane_enable,
  input  logic [3:0] cfg_tot_threshold,

  // header lookup in the aligner
  output logic hdr_req,
  output logic [7:0] hdr_id,
  output logic hdr_stop,
  input  logic hdr_ack,
  input  logic hdr_accept,
  input  logic [3:0] hdr_slot,

  // closure of a fragment by the aligner
  input  logic close_valid,
  input  logic [3:0] close_slot,

  // writes into the fragment queue
  // wr_end marks the fragment's end entry: wr_word is then the word count,
  // wr_ok is 0 for an abandoned fragment and wr_trunc flags truncation
  output logic wr_valid,
  input  logic wr_ready,
  output logic wr_end,
  output logic wr_ok,
  output logic wr_trunc,
  output logic [3:0] wr_slot,
  output logic [6:0] wr_word,
  output logic [31:0] wr_data,

  // abandoned fragment that holds a slot lane, with ev_aborted; wr_slot is its slot
  output logic frag_aborted,

  // events, core domain
  output logic ev_truncated,
  output logic ev_aborted,

  // the unit's clock gate enable, for the core root gate
  output logic clock_request
);
  /* verilator lint_on UNUSEDPARAM */

  typedef enum logic [3:0] {
    IDLE,
    LOOKUP,
    REGION,
    TREE,
    TOT_HIGH,
    TOT_LOW,
    STORE,
    DRAIN,
    FINISH,
    ABANDON
  } state_t;

  state_t state;

  // fragment
  logic [7:0] records_left;
  logic [7:0] words_left;
  logic [3:0] threshold;
  logic [3:0] slot;
  logic [6:0] used;
  logic truncated;
  logic abandon_pending;

  // bit stream, two bits at a time
  logic [31:0] bits;
  logic [4:0] pairs_left;

  // record
  logic [5:0] region;
  logic [1:0] step;
  logic [2:0] level;
  logic [5:0] prefix;
  logic [5:0] pending;
  logic [63:0] hit_map;
  logic has_hits;
  logic [63:0] unread;
  logic [5:0] hit_index;
  logic [1:0] tot_high;
  logic [2:0] kept_count;
  logic [5:0] kept [4];

  logic fifo_live;
  logic starved;
  logic gate_en;
  logic gclk;

  // the fifo reset is asserted asynchronously, so it is sampled through two stages
  sync_2ff #(
    .WIDTH(1)
  ) u_fifo_reset_sync (
    .clk(root_clk),
    .rst_n(rst_n),
    .d(fifo_rst_n),
    .q(fifo_live)
  );

  assign clock_request = gate_en;

  clock_gate u_clock_gate (
    .clk(clk),
    .en(gate_en),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // pair supply
  logic need_word;
  logic pair_ready;
  logic control_word;
  logic out_of_words;
  logic [1:0] pair;
  logic parsing;
  logic take_pair;

  assign need_word = pairs_left == 5'd0;
  assign pair_ready = ~need_word | ((words_left != 8'd0) & ~fifo_empty & ~fifo_data[32]);
  assign control_word = need_word & (words_left != 8'd0) & ~fifo_empty & fifo_data[32];
  assign out_of_words = need_word & (words_left == 8'd0);
  assign pair = need_word ? fifo_data[31:30] : bits[31:30];
  assign parsing = (state == REGION) | (state == TREE) | (state == TOT_HIGH) | (state == TOT_LOW);

  // abandon conditions
  logic stop;
  logic close_hit;
  logic abandon_now;
  logic abandon_counted;
  logic drain_control;
  logic drain_word;

  assign stop = ~cfg_lane_enable | ~fifo_live;
  assign close_hit = close_valid & (close_slot == slot);
  assign drain_control = (state == DRAIN) & (words_left != 8'd0) & ~fifo_empty & fifo_data[32];
  assign abandon_counted = stop | (parsing & control_word) | drain_control;
  assign abandon_now = ((parsing | (state == STORE) | (state == DRAIN)) & (abandon_counted | close_hit))
                     | ((state == FINISH) & close_hit);
  assign take_pair = parsing & ~abandon_now & pair_ready;

  // a fragment is complete only once its last stated data word has arrived
  assign drain_word = (state == DRAIN) & ~abandon_now & (words_left != 8'd0) & ~fifo_empty;
  assign fifo_rd_en = ((state == IDLE) & ~fifo_empty) | (take_pair & need_word) | drain_word;

  // clock request
  // A decoder that waits inside a fragment for the lane's next word changes
  // nothing until the word arrives, the lane stops or the aligner closes a
  // slot, so its clock is stopped meanwhile.
  assign starved = fifo_empty & (words_left != 8'd0) & ((parsing & need_word) | (state == DRAIN))
                 & ~stop & ~close_valid;
  assign gate_en = ((state != IDLE) & ~starved) | ~fifo_empty | ev_truncated | ev_aborted | frag_aborted;

  // tree walk
  logic node_zero;
  logic node_one;
  logic [2:0] back_level;
  logic back_found;
  logic [5:0] back_prefix;

  assign node_zero = pair[1];
  assign node_one = pair[0];

  always_comb begin
    back_found = 1'b0;
    back_level = '0;
    for (int j = 0; j < 6; j++) begin
      if (pending[j]) begin
        back_found = 1'b1;
        back_level = 3'(j);
      end
    end
  end

  always_comb begin
    back_prefix = '0;
    for (int b = 0; b < 6; b++) begin
      if (b > 5 - int'(back_level)) begin
        back_prefix[b] = prefix[b];
      end else if (b == 5 - int'(back_level)) begin
        back_prefix[b] = 1'b1;
      end
    end
  end

  // hits whose tot is still to come, lowest first
  logic [63:0] others;
  logic [5:0] next_hit;
  logic next_found;
  logic more_hits;

  always_comb begin
    others = unread;
    others[hit_index] = 1'b0;
  end

  lane_first_set #(
    .WIDTH(64)
  ) u_next_hit (
    .bits(unread),
    .found(next_found),
    .index(next_hit)
  );

  assign more_hits = |others;

  // tot check
  logic keep_hit;
  logic [2:0] kept_after;

  assign keep_hit = {tot_high, pair} >= threshold;
  assign kept_after = (kept_count == 3'd5) ? 3'd5 : kept_count + 3'd1;

  // stored form
  logic dense;
  logic [6:0] store_need;
  logic overflow;
  logic last_store;

  assign dense = kept_count > 3'd4;
  assign store_need = dense ? 7'd3 : 7'd1;
  assign overflow = (step == 2'd0) & ({1'b0, used} + {1'b0, store_need} > 8'd64);
  assign last_store = dense ? (step == 2'd2) : 1'b1;

  always_comb begin
    wr_valid = 1'b0;
    wr_end = 1'b0;
    wr_ok = 1'b0;
    wr_trunc = truncated;
    wr_word = used;
    wr_data = {2'b00, region, kept[0], kept[1], kept[2], kept[3]};
    if (dense) begin
      case (step)
        2'd0: wr_data = {2'b01, region, 24'd0};
        2'd1: wr_data = hit_map[63:32];
        default: wr_data = hit_map[31:0];
      endcase
    end
    case (state)
      STORE: begin
        wr_valid = ~abandon_now & ~overflow;
      end
      FINISH: begin
        wr_valid = ~abandon_now;
        wr_end = 1'b1;
        wr_ok = 1'b1;
      end
      ABANDON: begin
        wr_valid = 1'b1;
        wr_end = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign wr_slot = slot;
  assign hdr_req = state == LOOKUP;

  // A stop seen during the lookup makes the header count as aborted here,
  // whatever the lookup finds, and the aligner then counts nothing for it.
  assign hdr_stop = abandon_pending | stop;

  // counted events
  // They are cleared by the keep reset alone and taken only while the core
  // runs, so an event at the edge that starts a core reset still reaches its
  // counter and none is taken while the decoder drains the fifo in reset.
  logic aborted_event;
  logic truncated_event;

  always_comb begin
    aborted_event = 1'b0;
    case (state)
      IDLE: begin
        aborted_event = ~fifo_empty & fifo_data[32] & (fifo_data[31:24] == pda_pkg::HEADER_MARK) & ~cfg_lane_enable;
      end
      LOOKUP: begin
        aborted_event = hdr_ack & (hdr_accept ? (abandon_pending | stop) : abandon_pending);
      end
      FINISH, ABANDON: begin
        aborted_event = 1'b0;
      end
      default: begin
        aborted_event = abandon_now & abandon_counted & ~close_hit;
      end
    endcase
  end

  assign truncated_event = (state == FINISH) & ~abandon_now & wr_ready & truncated;

  always_ff @(posedge gclk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      ev_aborted <= 1'b0;
      ev_truncated <= 1'b0;
    end else begin
      ev_aborted <= running & aborted_event;
      ev_truncated <= running & truncated_event;
    end
  end

  // control
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      frag_aborted <= 1'b0;
      abandon_pending <= 1'b0;
    end else begin
      frag_aborted <= 1'b0;

      case (state)
        IDLE: begin
          // a header on a disabled lane is dropped and counts as aborted
          if (!fifo_empty && fifo_data[32] && fifo_data[31:24] == pda_pkg::HEADER_MARK) begin
            if (cfg_lane_enable) begin
              state <= LOOKUP;
              abandon_pending <= 1'b0;
            end
          end
        end

        LOOKUP: begin
          if (stop) begin
            abandon_pending <= 1'b1;
          end
          if (hdr_ack) begin
            if (!hdr_accept) begin
              state <= IDLE;
            end else if (abandon_pending || stop) begin
              state <= ABANDON;
              frag_aborted <= 1'b1;
            end else if (records_left == 8'd0) begin
              state <= DRAIN;
            end else begin
              state <= REGION;
            end
          end
        end

        FINISH: begin
          if (abandon_now) begin
            state <= ABANDON;
          end else if (wr_ready) begin
            state <= IDLE;
          end
        end

        ABANDON: begin
          if (wr_ready) begin
            state <= IDLE;
          end
        end

        default: begin
          // a fragment closed by the aligner was counted late when its
          // trigger was streamed, so it is not counted again
          if (abandon_now) begin
            state <= ABANDON;
            frag_aborted <= abandon_counted & ~close_hit;
          end else if (state == DRAIN) begin
            if (words_left == 8'd0) begin
              state <= FINISH;
            end
          end else if (parsing && out_of_words) begin
            state <= DRAIN;
          end else if (state == STORE) begin
            if (overflow) begin
              state <= DRAIN;
            end else if (wr_ready && last_store) begin
              state <= (records_left == 8'd1) ? DRAIN : REGION;
            end
          end else if (pair_ready) begin
            case (state)
              REGION: begin
                if (step == 2'd2) begin
                  state <= TREE;
                end
              end
              TREE: begin
                if ((level == 3'd5 || !(node_zero || node_one)) && !back_found) begin
                  if (has_hits || (level == 3'd5 && (node_zero || node_one))) begin
                    state <= TOT_HIGH;
                  end else begin
                    state <= (records_left == 8'd1) ? DRAIN : REGION;
                  end
                end
              end
              TOT_HIGH: begin
                state <= TOT_LOW;
              end
              default: begin
                if (!more_hits) begin
                  state <= STORE;
                  if (!keep_hit && kept_count == 3'd0) begin
                    state <= (records_left == 8'd1) ? DRAIN : REGION;
                  end
                end else begin
                  state <= TOT_HIGH;
                end
              end
            endcase
          end
        end
      endcase
    end
  end

  // banks that load on an enable
  logic header_clk;
  logic hit_clk;
  logic kept_clk;

  clock_gate u_header_gate (
    .clk(gclk),
    .en(((state == IDLE) & ~fifo_empty) | ((state == LOOKUP) & hdr_ack)),
    .test_en(scan_en),
    .gclk(header_clk)
  );

  clock_gate u_hit_gate (
    .clk(gclk),
    .en(take_pair & (((state == REGION) & (step == 2'd2)) | ((state == TREE) & (level == 3'd5))
                     | (state == TOT_LOW))),
    .test_en(scan_en),
    .gclk(hit_clk)
  );

  clock_gate u_kept_gate (
    .clk(gclk),
    .en(take_pair & (state == TOT_LOW) & keep_hit),
    .test_en(scan_en),
    .gclk(kept_clk)
  );

  always_ff @(posedge header_clk) begin
    if (state == IDLE && !fifo_empty) begin
      hdr_id <= fifo_data[23:16];
      threshold <= cfg_tot_threshold;
    end
    if (state == LOOKUP && hdr_ack) begin
      slot <= hdr_slot;
    end
  end

  // hit map and the hits whose tot is still unread
  always_ff @(posedge hit_clk) begin
    if (take_pair) begin
      case (state)
        REGION: begin
          if (step == 2'd2) begin
            hit_map <= '0;
            unread <= '0;
          end
        end
        TREE: begin
          if (level == 3'd5) begin
            if (node_zero) begin
              hit_map[{prefix[5:1], 1'b0}] <= 1'b1;
              unread[{prefix[5:1], 1'b0}] <= 1'b1;
            end
            if (node_one) begin
              hit_map[{prefix[5:1], 1'b1}] <= 1'b1;
              unread[{prefix[5:1], 1'b1}] <= 1'b1;
            end
          end
        end
        TOT_HIGH: begin
        end
        default: begin
          if (!keep_hit) begin
            hit_map[hit_index] <= 1'b0;
          end
          unread[hit_index] <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge kept_clk) begin
    if (take_pair && state == TOT_LOW && keep_hit) begin
      for (int i = 0; i < 4; i++) begin
        if (3'(i) >= kept_count) begin
          kept[i] <= hit_index;
        end
      end
    end
  end

  // data path
  always_ff @(posedge gclk) begin
    if (state == IDLE && !fifo_empty) begin
      records_left <= fifo_data[15:8];
      words_left <= fifo_data[7:0];
      pairs_left <= '0;
      used <= '0;
      truncated <= 1'b0;
      step <= '0;
    end

    // bit stream
    if (take_pair) begin
      if (need_word) begin
        bits <= {fifo_data[29:0], 2'b00};
        pairs_left <= 5'd15;
        words_left <= words_left - 8'd1;
      end else begin
        bits <= {bits[29:0], 2'b00};
        pairs_left <= pairs_left - 5'd1;
      end
    end

    if (drain_word) begin
      words_left <= words_left - 8'd1;
    end

    if (parsing && out_of_words && !abandon_now) begin
      truncated <= 1'b1;
    end

    if (state == STORE && !abandon_now) begin
      if (overflow) begin
        truncated <= 1'b1;
      end else if (wr_ready) begin
        used <= used + 7'd1;
        step <= last_store ? 2'd0 : step + 2'd1;
        if (last_store) begin
          records_left <= records_left - 8'd1;
        end
      end
    end

    if (take_pair) begin
      case (state)
        REGION: begin
          region <= {region[3:0], pair};
          step <= step + 2'd1;
          if (step == 2'd2) begin
            step <= '0;
            level <= '0;
            prefix <= '0;
            pending <= '0;
            has_hits <= 1'b0;
          end
        end

        TREE: begin
          if (level == 3'd5 && (node_zero || node_one)) begin
            has_hits <= 1'b1;
          end
          if (level != 3'd5 && (node_zero || node_one)) begin
            pending[level] <= node_zero & node_one;
            prefix[3'd5 - level] <= ~node_zero;
            level <= level + 3'd1;
          end else if (back_found) begin
            pending[back_level] <= 1'b0;
            prefix <= back_prefix;
            level <= back_level + 3'd1;
          end else begin
            kept_count <= '0;
            if (!has_hits && !(level == 3'd5 && (node_zero || node_one))) begin
              records_left <= records_left - 8'd1;
            end
          end
        end

        TOT_HIGH: begin
          tot_high <= pair;
          hit_index <= next_hit;
        end

        default: begin
          if (keep_hit) begin
            kept_count <= kept_after;
          end
          if (!more_hits && !keep_hit && kept_count == 3'd0) begin
            records_left <= records_left - 8'd1;
          end
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge gclk) begin
    if (state == STORE && wr_valid) begin
      assert (used < 7'd64);
      assert (32'(slot) < SLOTS);
    end
    if (state == TOT_HIGH && take_pair) begin
      assert (next_found);
    end
  end
`endif

endmodule
