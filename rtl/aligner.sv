module aligner #(
  parameter int SLOTS = 16
) (
  // core clock, with the ungated root clock for the prescaler's gate, reset
  // and test
  input  logic clk,
  input  logic root_clk,
  input  logic rst_n,
  input  logic keep_rst_n,
  input  logic scan_en,

  // configuration, core shadow
  input  logic [3:0] cfg_lane_enable,
  input  logic [11:0] cfg_timeout,

  // trigger records from the trigger unit: {mask, bunch id, trigger id}
  input  logic trig_valid,
  output logic trig_ready,
  input  logic [23:0] trig_data,
  input  logic trig_lost_fifo,

  // header lookups from the lane decoders, lane i in bit i or byte i
  input  logic [3:0] dec_hdr_req,
  input  logic [31:0] dec_hdr_id,
  output logic [3:0] dec_hdr_ack,
  output logic dec_hdr_accept,
  output logic [3:0] dec_hdr_slot,
  input  logic [3:0] dec_hdr_stop,

  // fragment closures towards the lane decoders
  output logic [3:0] dec_close_valid,
  output logic [3:0] dec_close_slot,

  // abandoned fragments, the lane decoders' ev_aborted, and those that hold a
  // slot lane with the decoders' slots
  input  logic [3:0] dec_aborted,
  input  logic [3:0] dec_frag_aborted,
  input  logic [15:0] dec_slot,

  // fragment ends from the fragment queues, lane i in bit i or nibble i
  input  logic [3:0] fq_end_valid,
  input  logic [15:0] fq_end_slot,
  input  logic [3:0] fq_end_ok,

  // fragment queue read ports, lane i in bit i or in bits 64*i+63:64*i
  output logic [3:0] fq_rd_en,
  output logic [8:0] fq_rd_addr,
  input  logic [255:0] fq_rd_data,

  // slot information from the fragment queues, lane i in bits 7*i+6:7*i
  output logic [3:0] fq_info_slot,
  input  logic [27:0] fq_info_count,
  input  logic [3:0] fq_info_trunc,

  // stream to the merger
  output logic stream_valid,
  input  logic stream_ready,
  output logic stream_end,
  output logic [7:0] stream_addr,
  output logic [63:0] stream_map,
  output logic [33:0] stream_info,

  // events, core domain
  output logic ev_trigger,
  output logic ev_no_slot,
  output logic ev_trigger_lost,
  output logic [3:0] ev_missing,
  output logic [3:0] ev_late,
  output logic [3:0] ev_mismatched,
  output logic [3:0] ev_unslotted,

  // the unit gate's enable, for the core root gate
  output logic clock_request
);

  localparam int DEPTH = 2 * SLOTS;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int ROWS_AHEAD = 5;

  localparam logic [1:0] LANE_WAIT = 2'd0;
  localparam logic [1:0] LANE_RECEIVE = 2'd1;
  localparam logic [1:0] LANE_DONE = 2'd2;
  localparam logic [1:0] LANE_DEAD = 2'd3;

  typedef enum logic [2:0] {
    LOOKUP_IDLE,
    LOOKUP_MATCH,
    LOOKUP_PICK,
    LOOKUP_READ,
    LOOKUP_COMMIT,
    LOOKUP_TAIL
  } lookup_state_t;

  typedef enum logic [1:0] {
    STREAM_IDLE,
    STREAM_RUN,
    STREAM_CLOSE,
    STREAM_POP
  } stream_state_t;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    next_index = index + 1'b1;
    if (32'(index) == DEPTH - 1) begin
      next_index = '0;
    end
  endfunction

  function automatic logic [2:0] next_row(input logic [2:0] index);
    next_row = index + 3'd1;
    if (32'(index) == ROWS_AHEAD - 1) begin
      next_row = '0;
    end
  endfunction

  // order queue
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_timed_out;
  logic [DEPTH-1:0] entry_slotted;
  logic [7:0] entry_id [DEPTH];
  logic [11:0] entry_bunch [DEPTH];
  logic [3:0] entry_mask [DEPTH];
  logic [3:0] entry_slot [DEPTH];
  logic [12:0] entry_time [DEPTH];
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS:0] count;
  logic [INDEX_BITS:0] count_next;

  // slot table: owner flag and one state per lane
  logic [SLOTS-1:0] slot_owned;
  logic [7:0] slot_lanes [SLOTS];
  logic [SLOTS-1:0] slot_free;
  logic free_found;
  logic [3:0] free_index;
  logic free_valid;
  logic [3:0] free_slot;

  // arrivals
  logic frozen;
  logic arrive;
  logic arrive_block;
  logic push;
  logic pop;
  logic [7:0] arrive_id;
  logic [7:0] expected_id;
  logic id_skipped;
  logic [DEPTH-1:0] id_match;
  logic id_held;
  logic held_fresh;

  // timeouts
  logic [2:0] prescale;
  logic [12:0] now;
  logic [INDEX_BITS-1:0] timeout_ptr;
  logic [12:0] timeout_time;
  logic [11:0] timeout_limit;
  logic [1:0] timeout_age;
  logic timeout_due;
  logic expire;

  // head entry, loaded every cycle
  logic head_fresh;
  logic head_valid;
  logic head_timed_out;
  logic head_slotted;
  logic [7:0] head_id;
  logic [11:0] head_bunch;
  logic [3:0] head_mask;
  logic [3:0] head_slot;
  logic [7:0] head_lanes;
  logic [3:0] head_done;
  logic [3:0] head_finished;
  logic [3:0] head_receiving;
  logic head_ready;
  logic decide;

  // lookup
  lookup_state_t lookup_state;
  logic [1:0] lookup_pick;
  logic [1:0] lookup_turn;
  logic [1:0] lookup_lane;
  logic [7:0] lookup_id;
  logic [DEPTH-1:0] lookup_match;
  logic lookup_hit;
  logic match_found;
  logic [INDEX_BITS-1:0] match_index;
  logic [INDEX_BITS-1:0] lookup_index;
  logic [7:0] late_distance;
  logic lookup_left;
  logic lookup_slotted;
  logic [3:0] lookup_slot;
  logic lookup_in_mask;
  logic [1:0] lookup_lane_state;
  logic lookup_timed_out;
  logic lookup_streaming;
  logic lookup_accept;
  logic commit;

  // closures counted late, and fragments abandoned before their end reached the slot table
  logic late_check;
  logic [3:0] late_lanes;
  logic [3:0] abort_open;
  logic [3:0] abort_slot [4];
  logic [3:0] lane_abandoned;

  // frame
  stream_state_t stream_state;
  logic [3:0] close_pending;
  logic [3:0] frame_missing;
  logic [3:0] frame_truncated;
  logic frame_no_slot;
  logic [7:0] frame_id;
  logic [11:0] frame_bunch;
  logic [3:0] frame_slot;
  logic sticky_late;
  logic sticky_mismatched;
  logic sticky_aborted;
  logic sticky_lost;
  logic [4:0] info_flags;
  logic set_late;
  logic set_mismatched;
  logic end_accepted;

  // row reads
  logic [5:0] lane_rows [4];
  logic [3:0] lane_odd;
  logic [1:0] issue_lane;
  logic [5:0] issue_row;
  logic issue_done;
  logic issue_lane_end;
  logic issue;
  logic [2:0] rows_in_flight;
  logic [2:0] pipe_valid;
  logic [1:0] pipe_lane [3];
  logic [2:0] pipe_single;
  logic [2:0] pipe_last;

  // row queue and parser
  logic [63:0] row_data [ROWS_AHEAD];
  logic [1:0] row_lane [ROWS_AHEAD];
  logic [ROWS_AHEAD-1:0] row_single;
  logic [ROWS_AHEAD-1:0] row_last;
  logic [2:0] row_head;
  logic [2:0] row_second;
  logic [2:0] row_tail;
  logic [2:0] row_count;
  logic [1:0] row_pop;
  logic offset;
  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;
  logic [31:0] first_word;
  logic dense;
  logic dense_ready;
  logic dense_broken;
  logic parse_ready;
  logic parse;
  logic out_free;
  logic load_end;
  logic [63:0] sparse_map;
  logic [63:0] dense_map;

  // clock gates
  logic pulses;
  logic busy;
  logic activity;
  logic settle;
  logic [3:0] lane_waiting;
  logic lane_dropped;
  logic ticking;
  logic unit_en;
  logic unit_clk;
  logic gclk;
  logic timer_clk;
  logic now_clk;
  logic timeout_clk;
  logic entry_clk;
  logic slot_clk;
  logic lookup_clk;
  logic frame_clk;
  logic stream_clk;
  logic row_clk;

  assign pulses = ev_trigger | ev_no_slot | ev_trigger_lost | (|ev_missing) | (|ev_late)
                | (|ev_mismatched) | (|ev_unslotted) | (|dec_hdr_ack);
  assign busy = trig_valid | (|dec_hdr_req) | (|fq_end_valid) | (|dec_aborted)
              | (lookup_state != LOOKUP_IDLE) | (stream_state != STREAM_IDLE) | (|close_pending)
              | stream_valid | held_fresh | late_check | trig_lost_fifo | pulses;

  // The aligner's gates take the clock of one gate on the root clock, which
  // is closed at idle. Outstanding triggers alone open it only for the tick
  // of the time base and the timeout compare after it, two cycles in eight.
  assign ticking = (count != '0) & ((prescale == 3'd7) | (prescale == 3'd0));
  assign unit_en = busy | activity | settle | ticking | push | pop | expire | (timeout_age != 2'd2)
                 | (timeout_limit != cfg_timeout) | commit | lane_dropped;
  assign clock_request = unit_en;

  clock_gate u_unit_gate (
    .clk(clk),
    .en(unit_en),
    .test_en(scan_en),
    .gclk(unit_clk)
  );

  // control registers, open one cycle longer than any activity so that the
  // head entry and the free slot pick follow a change of the queue or slot table
  assign activity = busy | (|dec_frag_aborted) | expire | decide;

  clock_gate u_clock_gate (
    .clk(unit_clk),
    .en(activity | settle),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // The prescaler counts whenever the control registers did before they were
  // split, so that time stamps and timeouts keep their cycle. Its gate is on
  // the root clock, so that the unit's gate can stay closed between ticks.
  clock_gate u_timer_gate (
    .clk(root_clk),
    .en(busy | (count != '0)),
    .test_en(scan_en),
    .gclk(timer_clk)
  );

  clock_gate u_now_gate (
    .clk(unit_clk),
    .en((busy | (count != '0)) & (prescale == 3'd7)),
    .test_en(scan_en),
    .gclk(now_clk)
  );

  // timeout walk: after a queue change until the pointer's entry is compared,
  // in the cycle after each tick of the time base and when TIMEOUT is written
  clock_gate u_timeout_gate (
    .clk(unit_clk),
    .en(push | pop | expire | (timeout_age != 2'd2) | ((count != '0) & (prescale == 3'd0))
        | (timeout_limit != cfg_timeout)),
    .test_en(scan_en),
    .gclk(timeout_clk)
  );

  clock_gate u_entry_gate (
    .clk(unit_clk),
    .en(push),
    .test_en(scan_en),
    .gclk(entry_clk)
  );

  // a lane disabled while a slot still waits for it must reach LANE_DEAD
  always_comb begin
    lane_waiting = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < 4; l++) begin
        if (slot_lanes[s][2*l +: 2] == LANE_WAIT) begin
          lane_waiting[l] = 1'b1;
        end
      end
    end
  end

  assign lane_dropped = |(lane_waiting & ~cfg_lane_enable);

  clock_gate u_slot_gate (
    .clk(unit_clk),
    .en(push | pop | commit | (|fq_end_valid) | lane_dropped),
    .test_en(scan_en),
    .gclk(slot_clk)
  );

  clock_gate u_lookup_gate (
    .clk(unit_clk),
    .en((lookup_state != LOOKUP_IDLE) | (|dec_hdr_req)),
    .test_en(scan_en),
    .gclk(lookup_clk)
  );

  clock_gate u_frame_gate (
    .clk(unit_clk),
    .en(decide),
    .test_en(scan_en),
    .gclk(frame_clk)
  );

  clock_gate u_stream_gate (
    .clk(unit_clk),
    .en((stream_state != STREAM_IDLE) | stream_valid | decide),
    .test_en(scan_en),
    .gclk(stream_clk)
  );

  clock_gate u_row_gate (
    .clk(unit_clk),
    .en(pipe_valid[2]),
    .test_en(scan_en),
    .gclk(row_clk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 1'b0;
    end else begin
      settle <= activity;
    end
  end

  // arrivals: one every other cycle, none while a lookup holds the queue
  assign frozen = lookup_state != LOOKUP_IDLE;
  assign trig_ready = ~frozen & ~arrive_block & held_fresh;
  assign arrive = trig_valid & trig_ready;
  assign push = arrive & (32'(count) != DEPTH) & ~id_held;
  assign pop = (stream_state == STREAM_POP) & ~frozen;
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end
  assign arrive_id = trig_data[7:0];
  assign id_skipped = arrive & (arrive_id != expected_id);

  // A trigger whose ID is still in the queue is lost, so that a header never
  // matches two entries. The compare runs a cycle ahead on the fifo's head and
  // counts only if neither the head nor the queue changed since.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      id_match[i] = entry_valid[i] & (entry_id[i] == arrive_id);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      held_fresh <= 1'b0;
    end else begin
      held_fresh <= trig_valid & ~arrive & ~pop;
    end
  end

  always_ff @(posedge gclk) begin
    id_held <= |id_match;
  end

  // free slot, picked a cycle ahead; arrivals are spaced so that the pick is fresh
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_free[s] = ~slot_owned[s];
      for (int l = 0; l < 4; l++) begin
        if (slot_lanes[s][2*l +: 2] == LANE_RECEIVE) begin
          slot_free[s] = 1'b0;
        end
      end
    end
  end

  lane_first_set #(
    .WIDTH(SLOTS),
    .INDEX_BITS(4)
  ) u_free_pick (
    .bits(slot_free),
    .found(free_found),
    .index(free_index)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b1;
      free_slot <= '0;
    end else begin
      free_valid <= free_found;
      free_slot <= free_index;
    end
  end

  // timeouts expire in arrival order, so one pointer walks the queue: the
  // entry's time is read in one cycle, compared in the next and applied in the
  // third, unless the pointer or the entry changed in between. The time stamps
  // have one bit more than TIMEOUT, so an entry that the pointer reaches late
  // is still seen as due, also at the largest TIMEOUT.
  assign expire = timeout_due & (timeout_age == 2'd2) & entry_valid[timeout_ptr];

  always_ff @(posedge timeout_clk) begin
    timeout_time <= entry_time[timeout_ptr];
    timeout_due <= (timeout_age != 2'd0) & ((now - timeout_time) >= {1'b0, cfg_timeout});
  end

  // queue control
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      entry_valid <= '0;
      entry_timed_out <= '0;
      arrive_block <= 1'b0;
    end else begin
      arrive_block <= arrive;
      count <= count_next;

      if (push) begin
        entry_valid[tail] <= 1'b1;
        entry_timed_out[tail] <= 1'b0;
        tail <= next_index(tail);
      end

      if (pop) begin
        entry_valid[head] <= 1'b0;
        head <= next_index(head);
      end

      if (expire) begin
        entry_timed_out[timeout_ptr] <= 1'b1;
      end
    end
  end

  // time base
  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 3'd1;
    end
  end

  always_ff @(posedge now_clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 13'd1;
    end
  end

  // timeout pointer
  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_ptr <= '0;
      timeout_age <= '0;
      timeout_limit <= '0;
    end else begin
      timeout_limit <= cfg_timeout;
      if (expire || (pop && timeout_ptr == head)) begin
        timeout_ptr <= next_index(timeout_ptr);
      end
      if (expire || (pop && timeout_ptr == head) || (push && timeout_ptr == tail)) begin
        timeout_age <= '0;
      end else if (timeout_age != 2'd2) begin
        timeout_age <= timeout_age + 2'd1;
      end
    end
  end

  always_ff @(posedge entry_clk) begin
    if (push) begin
      entry_id[tail] <= arrive_id;
      entry_bunch[tail] <= trig_data[19:8];
      entry_mask[tail] <= trig_data[23:20];
      entry_slotted[tail] <= free_valid;
      entry_slot[tail] <= free_slot;
      entry_time[tail] <= now;
    end
  end

  // the next trigger ID runs on across a core soft reset, which keeps the
  // trigger IDs, and starts at 0 with them after rst_n
  always_ff @(posedge gclk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      expected_id <= '0;
    end else if (arrive) begin
      expected_id <= arrive_id + 8'd1;
    end
  end

  // head entry
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      head_fresh <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      head_fresh <= ~(pop | (push & (count == '0)));
      head_valid <= entry_valid[head];
    end
  end

  always_ff @(posedge gclk) begin
    head_timed_out <= entry_timed_out[head];
    head_slotted <= entry_slotted[head];
    head_id <= entry_id[head];
    head_bunch <= entry_bunch[head];
    head_mask <= entry_mask[head];
    head_slot <= entry_slot[head];
  end

  // the oldest trigger is ready once every lane of its mask is done or dead;
  // one without a slot is ready at once
  assign head_lanes = slot_lanes[head_slot];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      head_done[l] = head_slotted & (head_lanes[2*l +: 2] == LANE_DONE);
      head_receiving[l] = head_slotted & (head_lanes[2*l +: 2] == LANE_RECEIVE);
      head_finished[l] = ~head_slotted | head_lanes[2*l + 1];
    end
  end

  assign head_ready = head_timed_out | ((head_mask & ~head_finished) == 4'd0);
  assign decide = (stream_state == STREAM_IDLE) & head_fresh & head_valid & ~frozen
                & (close_pending == 4'd0) & head_ready;

  // header lookups, one at a time, with the queue held still
  always_comb begin
    lookup_pick = lookup_turn;
    for (int k = 3; k >= 0; k--) begin
      if (dec_hdr_req[2'(lookup_turn + 2'(k))]) begin
        lookup_pick = 2'(lookup_turn + 2'(k));
      end
    end
  end

  assign commit = lookup_state == LOOKUP_COMMIT;
  assign late_distance = expected_id - lookup_id;
  assign lookup_timed_out = entry_timed_out[lookup_index] | (expire & (timeout_ptr == lookup_index));
  assign lookup_streaming = (stream_state != STREAM_IDLE) & (lookup_index == head);
  assign lookup_accept = lookup_hit & lookup_slotted & ~lookup_timed_out & ~lookup_streaming
                       & lookup_in_mask & (lookup_lane_state == LANE_WAIT);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_state <= LOOKUP_IDLE;
      lookup_turn <= '0;
      dec_hdr_ack <= '0;
    end else begin
      dec_hdr_ack <= '0;

      case (lookup_state)
        LOOKUP_IDLE: begin
          if (dec_hdr_req != 4'd0) begin
            lookup_state <= LOOKUP_MATCH;
            lookup_turn <= lookup_pick + 2'd1;
          end
        end
        LOOKUP_MATCH: begin
          lookup_state <= LOOKUP_PICK;
        end
        LOOKUP_PICK: begin
          lookup_state <= LOOKUP_READ;
        end
        LOOKUP_READ: begin
          lookup_state <= LOOKUP_COMMIT;
        end
        LOOKUP_COMMIT: begin
          lookup_state <= LOOKUP_TAIL;
          dec_hdr_ack[lookup_lane] <= 1'b1;
        end
        default: begin
          lookup_state <= LOOKUP_IDLE;
        end
      endcase
    end
  end

  // Counted events are cleared by the keep reset alone. One set at the edge
  // that starts a core reset must still reach its counter a cycle later, and
  // its own condition is low in reset, so it lasts one cycle.
  always_ff @(posedge gclk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      ev_trigger <= 1'b0;
      ev_no_slot <= 1'b0;
      ev_trigger_lost <= 1'b0;
      ev_late <= '0;
      ev_mismatched <= '0;
      ev_unslotted <= '0;
    end else begin
      ev_trigger <= push;
      ev_no_slot <= push & ~free_valid;
      ev_trigger_lost <= arrive & ~push;
      ev_late <= '0;
      ev_mismatched <= '0;
      ev_unslotted <= '0;

      // a header whose lookup met the lane's stop is counted by its decoder as aborted
      if (commit && !dec_hdr_stop[lookup_lane]) begin
        if (!lookup_hit) begin
          ev_late[lookup_lane] <= lookup_left;
          ev_mismatched[lookup_lane] <= ~lookup_left;
        end else if (!lookup_slotted) begin
          ev_unslotted[lookup_lane] <= 1'b1;
        end else if (lookup_timed_out) begin
          ev_late[lookup_lane] <= 1'b1;
        end else if (!lookup_accept) begin
          ev_mismatched[lookup_lane] <= 1'b1;
        end
      end

      // lanes still receiving when their trigger is streamed are closed and
      // late, unless their decoder has abandoned the fragment and counted it
      if (late_check) begin
        ev_late <= late_lanes & ~lane_abandoned;
      end
    end
  end

  lane_first_set #(
    .WIDTH(DEPTH),
    .INDEX_BITS(INDEX_BITS)
  ) u_match_pick (
    .bits(lookup_match),
    .found(match_found),
    .index(match_index)
  );

  always_ff @(posedge lookup_clk) begin
    if (lookup_state == LOOKUP_IDLE) begin
      lookup_lane <= lookup_pick;
      lookup_id <= dec_hdr_id[8*lookup_pick +: 8];
    end

    for (int i = 0; i < DEPTH; i++) begin
      lookup_match[i] <= entry_valid[i] & (entry_id[i] == lookup_id);
    end

    lookup_hit <= match_found;
    lookup_index <= match_index;
    lookup_left <= (late_distance != 8'd0) & (late_distance <= 8'd128);

    lookup_slotted <= entry_slotted[lookup_index];
    lookup_slot <= entry_slot[lookup_index];
    lookup_in_mask <= entry_mask[lookup_index][lookup_lane];
    lookup_lane_state <= slot_lanes[entry_slot[lookup_index]][2*lookup_lane +: 2];

    if (commit) begin
      dec_hdr_accept <= lookup_accept;
      dec_hdr_slot <= lookup_slot;
    end
  end

  // slot table
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_owned <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_lanes[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (push && free_valid && free_slot == 4'(s)) begin
          slot_owned[s] <= 1'b1;
          for (int l = 0; l < 4; l++) begin
            slot_lanes[s][2*l +: 2] <= cfg_lane_enable[l] ? LANE_WAIT : LANE_DEAD;
          end
        end
        if (pop && !frame_no_slot && frame_slot == 4'(s)) begin
          slot_owned[s] <= 1'b0;
        end
        for (int l = 0; l < 4; l++) begin
          // a disabled lane is no longer waited for, and a later header for
          // these triggers is mismatched
          if (!cfg_lane_enable[l] && slot_lanes[s][2*l +: 2] == LANE_WAIT) begin
            slot_lanes[s][2*l +: 2] <= LANE_DEAD;
          end
          if (commit && lookup_accept && lookup_lane == 2'(l) && lookup_slot == 4'(s)) begin
            slot_lanes[s][2*l +: 2] <= LANE_RECEIVE;
          end
          if (fq_end_valid[l] && fq_end_slot[4*l +: 4] == 4'(s) && slot_lanes[s][2*l +: 2] == LANE_RECEIVE) begin
            slot_lanes[s][2*l +: 2] <= fq_end_ok[l] ? LANE_DONE : LANE_DEAD;
          end
        end
      end
    end
  end

  // late decision, one cycle after the trigger is streamed
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      late_check <= 1'b0;
      abort_open <= '0;
    end else begin
      late_check <= decide;
      for (int l = 0; l < 4; l++) begin
        if (dec_frag_aborted[l]) begin
          abort_open[l] <= 1'b1;
        end else if (fq_end_valid[l] && fq_end_slot[4*l +: 4] == abort_slot[l]) begin
          abort_open[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge frame_clk) begin
    if (decide) begin
      late_lanes <= head_receiving;
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 4; l++) begin
      if (dec_frag_aborted[l]) begin
        abort_slot[l] <= dec_slot[4*l +: 4];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_abandoned[l] = (abort_open[l] & (abort_slot[l] == frame_slot))
                        | (dec_frag_aborted[l] & (dec_slot[4*l +: 4] == frame_slot));
    end
  end

  // frame decision and flags
  assign end_accepted = stream_valid & stream_ready & stream_end;
  assign set_late = (|ev_late);
  assign set_mismatched = (|ev_mismatched);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stream_state <= STREAM_IDLE;
      close_pending <= '0;
      sticky_late <= 1'b0;
      sticky_mismatched <= 1'b0;
      sticky_aborted <= 1'b0;
      sticky_lost <= 1'b0;
    end else begin
      case (stream_state)
        STREAM_IDLE: begin
          if (decide) begin
            stream_state <= STREAM_RUN;
            close_pending <= head_receiving;
          end
        end
        STREAM_RUN: begin
          if (load_end) begin
            stream_state <= STREAM_CLOSE;
          end
        end
        STREAM_CLOSE: begin
          if (end_accepted) begin
            stream_state <= STREAM_POP;
          end
        end
        default: begin
          if (pop) begin
            stream_state <= STREAM_IDLE;
          end
        end
      endcase

      if (!decide) begin
        for (int l = 0; l < 4; l++) begin
          if (slot_lanes[frame_slot][2*l +: 2] != LANE_RECEIVE) begin
            close_pending[l] <= 1'b0;
          end
        end
      end

      // flags of the next frame, taken over by the closing beat when it is loaded
      sticky_late <= (sticky_late & ~load_end) | set_late;
      sticky_mismatched <= (sticky_mismatched & ~load_end) | set_mismatched;
      sticky_aborted <= (sticky_aborted & ~load_end) | (|dec_aborted);
      sticky_lost <= (sticky_lost & ~load_end) | id_skipped | (arrive & ~push) | trig_lost_fifo;
    end
  end

  always_ff @(posedge gclk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      ev_missing <= '0;
    end else begin
      ev_missing <= decide ? head_mask & ~head_done : 4'd0;
    end
  end

  always_ff @(posedge frame_clk) begin
    if (decide) begin
      frame_missing <= head_mask & ~head_done;
      frame_truncated <= head_done & fq_info_trunc;
      frame_no_slot <= ~head_slotted;
      frame_id <= head_id;
      frame_bunch <= head_bunch;
      frame_slot <= head_slot;
      for (int l = 0; l < 4; l++) begin
        lane_rows[l] <= head_done[l] ? 6'((fq_info_count[7*l +: 7] + 7'd1) >> 1) : 6'd0;
        lane_odd[l] <= fq_info_count[7*l];
      end
    end
  end

  assign fq_info_slot = head_slot;
  assign dec_close_valid = close_pending;
  assign dec_close_slot = frame_slot;

  // row reads of the streamed lanes, at most ROWS_AHEAD rows queued or in flight
  assign rows_in_flight = 3'(pipe_valid[0]) + 3'(pipe_valid[1]) + 3'(pipe_valid[2]);
  assign issue_lane_end = issue_row == lane_rows[issue_lane];
  assign issue = (stream_state == STREAM_RUN) & ~issue_done & ~issue_lane_end
               & ((row_count + rows_in_flight) < 3'(ROWS_AHEAD));

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_lane <= '0;
      issue_row <= '0;
      issue_done <= 1'b0;
      pipe_valid <= '0;
      fq_rd_en <= '0;
    end else begin
      if (decide) begin
        issue_lane <= '0;
        issue_row <= '0;
        issue_done <= 1'b0;
      end else if (stream_state == STREAM_RUN && !issue_done && issue_lane_end) begin
        issue_lane <= issue_lane + 2'd1;
        issue_row <= '0;
        issue_done <= issue_lane == 2'd3;
      end else if (issue) begin
        issue_row <= issue_row + 6'd1;
      end
      pipe_valid <= {pipe_valid[1:0], issue};
      fq_rd_en <= '0;
      if (issue) begin
        fq_rd_en[issue_lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge stream_clk) begin
    if (issue) begin
      fq_rd_addr <= {frame_slot, issue_row[4:0]};
    end
    pipe_lane[0] <= issue_lane;
    pipe_single[0] <= (issue_row == lane_rows[issue_lane] - 6'd1) & lane_odd[issue_lane];
    pipe_last[0] <= issue_row == lane_rows[issue_lane] - 6'd1;
    for (int p = 1; p < 3; p++) begin
      pipe_lane[p] <= pipe_lane[p-1];
      pipe_single[p] <= pipe_single[p-1];
      pipe_last[p] <= pipe_last[p-1];
    end
  end

  // landing: read data is registered here before any logic uses it
  always_ff @(posedge row_clk) begin
    if (pipe_valid[2]) begin
      row_data[row_tail] <= fq_rd_data[64*pipe_lane[2] +: 64];
      row_lane[row_tail] <= pipe_lane[2];
      row_single[row_tail] <= pipe_single[2];
      row_last[row_tail] <= pipe_last[2];
    end
  end

  // parser: a record starts at word offset 0 or 1 of the oldest row
  assign row_second = next_row(row_head);
  assign word0 = row_data[row_head][31:0];
  assign word1 = row_data[row_head][63:32];
  assign word2 = row_data[row_second][31:0];
  assign word3 = row_data[row_second][63:32];
  assign first_word = offset ? word1 : word0;
  assign dense = first_word[31:30] == 2'b01;
  assign dense_broken = row_last[row_head] | ((row_count >= 3'd2) & offset & row_single[row_second]);
  assign dense_ready = (row_count >= 3'd2) & ~dense_broken;
  assign parse_ready = (row_count != 3'd0) & (~dense | dense_ready | dense_broken);
  assign out_free = ~stream_valid | stream_ready;
  assign parse = (stream_state == STREAM_RUN) & parse_ready & out_free;
  assign load_end = (stream_state == STREAM_RUN) & issue_done & (pipe_valid == 3'd0) & (row_count == 3'd0)
                  & out_free;

  always_comb begin
    sparse_map = '0;
    for (int p = 0; p < 4; p++) begin
      sparse_map[first_word[6*p +: 6]] = 1'b1;
    end
  end

  assign dense_map = offset ? {word2, word3} : {word1, word2};

  // consumed rows
  always_comb begin
    row_pop = 2'd0;
    if (parse) begin
      if (!dense) begin
        row_pop = (offset | row_single[row_head]) ? 2'd1 : 2'd0;
      end else if (dense_broken) begin
        row_pop = 2'd1;
      end else begin
        row_pop = (offset | row_single[row_second]) ? 2'd2 : 2'd1;
      end
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_head <= '0;
      row_tail <= '0;
      row_count <= '0;
      offset <= 1'b0;
    end else begin
      if (pipe_valid[2]) begin
        row_tail <= next_row(row_tail);
      end
      if (row_pop == 2'd1) begin
        row_head <= row_second;
      end else if (row_pop == 2'd2) begin
        row_head <= next_row(row_second);
      end
      row_count <= row_count + 3'(pipe_valid[2]) - 3'(row_pop);
      if (parse) begin
        if (!dense) begin
          offset <= ~offset & ~row_single[row_head];
        end else if (dense_broken) begin
          offset <= 1'b0;
        end else begin
          offset <= ~offset & ~row_single[row_second];
        end
      end
    end
  end

  // stream register
  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_end <= 1'b0;
    end else begin
      if (stream_valid && stream_ready) begin
        stream_valid <= 1'b0;
      end
      if (parse && first_word[31] == 1'b0 && !(dense && dense_broken)) begin
        stream_valid <= 1'b1;
        stream_end <= 1'b0;
      end
      if (load_end) begin
        stream_valid <= 1'b1;
        stream_end <= 1'b1;
      end
    end
  end

  always_ff @(posedge stream_clk) begin
    if (parse) begin
      stream_addr <= {row_lane[row_head], first_word[29:24]};
      stream_map <= dense ? dense_map : sparse_map;
    end
    if (load_end) begin
      info_flags <= {sticky_lost, sticky_aborted, 1'b0, sticky_mismatched, sticky_late};
    end
  end

  assign stream_info = {info_flags, frame_no_slot, frame_truncated, frame_missing, frame_bunch, frame_id};

`ifndef SYNTHESIS
  logic end_held;
  logic [33:0] info_held;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      end_held <= 1'b0;
    end else begin
      end_held <= stream_valid & stream_end & ~stream_ready;
    end
  end

  always_ff @(posedge gclk) begin
    info_held <= stream_info;
  end

  always_ff @(posedge gclk) begin
    if (pipe_valid[2]) begin
      assert (row_count != 3'(ROWS_AHEAD) || row_pop != 2'd0);
    end
    if (stream_valid && !stream_ready) begin
      assert (!parse && !load_end);
    end
    if (end_held) begin
      assert (stream_valid && stream_end && stream_info == info_held);
    end
    assert (32'(count) <= DEPTH);
  end
`endif

endmodule
