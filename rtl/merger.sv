module merger (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // aligner stream
  input  logic stream_valid,
  output logic stream_ready,
  input  logic stream_end,
  input  logic [7:0] stream_addr,
  input  logic [63:0] stream_map,
  input  logic [33:0] stream_info,

  // merge bank 0
  output logic bank0_en,
  output logic bank0_we,
  output logic [7:0] bank0_addr,
  output logic [63:0] bank0_wdata,
  input  logic [63:0] bank0_rdata,

  // merge bank 1
  output logic bank1_en,
  output logic bank1_we,
  output logic [7:0] bank1_addr,
  output logic [63:0] bank1_wdata,
  input  logic [63:0] bank1_rdata,

  // drain stream to the frame encoder
  // head beat: drain_map[42:34] region count, drain_map[33:0] info
  output logic drain_valid,
  input  logic drain_ready,
  output logic drain_head,
  output logic drain_end,
  output logic [7:0] drain_addr,
  output logic [63:0] drain_map,

  // the unit's clock gate enable, for the core root gate
  output logic clock_request
);

  localparam logic [1:0] OP_REGION = 2'd0;
  localparam logic [1:0] OP_HEAD = 2'd1;
  localparam logic [1:0] OP_END = 2'd2;

  localparam logic [1:0] DRAIN_IDLE = 2'd0;
  localparam logic [1:0] DRAIN_HEAD = 2'd1;
  localparam logic [1:0] DRAIN_BODY = 2'd2;

  localparam int QUEUE_DEPTH = 4;

  // root clock gate
  logic busy;
  logic gate_en;
  logic gclk;

  assign gate_en = stream_valid | busy;
  assign clock_request = gate_en;

  clock_gate u_clock_gate (
    .clk(clk),
    .en(gate_en),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // register banks that load on an enable; none of them is clocked in reset
  logic fill_clk;
  logic drain_clk;
  logic slot_clk;
  logic wdata_clk;
  logic flight_clk;
  logic queue_clk;

  // bank roles and occupancy
  logic fill_bank;
  logic [255:0] fill_occupied;
  logic [255:0] drain_occupied;
  logic [8:0] fill_count;
  logic [33:0] head_info;
  logic [8:0] head_count;

  // fill pipeline
  logic running;
  logic phase;
  logic take_map;
  logic take_end;
  logic swap_ok;
  logic map_occupied;
  logic slot_select;
  logic [7:0] slot_addr [2];
  logic [63:0] slot_map [2];
  logic [2:0] stage_valid;
  logic [2:0] stage_slot;
  logic [2:0] stage_read;
  logic last_valid;
  logic [7:0] last_addr;

  // merge stage
  logic [7:0] merge_addr;
  logic [63:0] merge_map;
  logic [63:0] fill_rdata;
  logic [63:0] last_wdata;
  logic bypass;
  logic [63:0] merge_old;
  logic [63:0] merged;

  // fill requests
  logic fill_en;
  logic fill_we;
  logic [7:0] fill_addr;

  // drain engine
  logic [1:0] drain_state;
  logic [15:0] group_any;
  logic [3:0] group_pick;
  logic [15:0] group_bits;
  logic next_valid;
  logic [3:0] next_group;
  logic [15:0] next_bits;
  logic [3:0] current_group;
  logic [15:0] current_bits;
  logic [15:0] current_lowest;
  logic [3:0] current_index;
  logic current_last;
  logic current_load;
  logic next_load;
  logic drain_empty;
  logic credit;
  logic issue;
  logic [1:0] issue_op;
  logic issue_region;
  logic drain_read;
  logic [7:0] drain_read_addr;

  // read delay line: bank read data arrives three cycles after the issue
  logic [2:0] flight_valid;
  logic [1:0] flight_op [3];
  logic [7:0] flight_addr [3];
  logic [63:0] drain_rdata;

  // drain queue
  logic [1:0] queue_op [QUEUE_DEPTH];
  logic [7:0] queue_addr [QUEUE_DEPTH];
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [1:0] queue_write_ptr;
  logic [1:0] queue_read_ptr;
  logic [2:0] queue_count;
  logic queue_push;
  logic queue_pop;
  logic [63:0] queue_push_data;
  logic [2:0] flight_count;

  // accept
  assign swap_ok = (stage_valid == 3'b000) & (drain_state == DRAIN_IDLE) & (flight_valid == 3'b000);
  assign stream_ready = running & (stream_end ? swap_ok : ~phase);
  assign take_map = stream_valid & ~stream_end & ~phase & running;
  assign take_end = stream_valid & stream_end & swap_ok & running;
  assign map_occupied = fill_occupied[stream_addr];

  // no beat is taken in reset or in the first cycle after it
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= 1'b0;
    end else begin
      running <= 1'b1;
      phase <= ~phase;
    end
  end

  // occupancy, region count and swap
  clock_gate u_fill_gate (
    .clk(gclk),
    .en(take_map | take_end),
    .test_en(scan_en),
    .gclk(fill_clk)
  );

  clock_gate u_drain_gate (
    .clk(gclk),
    .en(next_load | take_end),
    .test_en(scan_en),
    .gclk(drain_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      fill_occupied <= '0;
      fill_count <= '0;
    end else begin
      if (take_end) begin
        fill_bank <= ~fill_bank;
        fill_occupied <= '0;
        fill_count <= '0;
      end else begin
        if (take_map) begin
          fill_occupied[stream_addr] <= 1'b1;
        end
        if (take_map && !map_occupied) begin
          fill_count <= fill_count + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_occupied <= '0;
      head_info <= '0;
      head_count <= '0;
    end else begin
      if (take_end) begin
        drain_occupied <= fill_occupied;
        head_info <= stream_info;
        head_count <= fill_count;
      end else if (next_load) begin
        drain_occupied[group_pick*16 +: 16] <= 16'd0;
      end
    end
  end

  // map slots, used alternately
  clock_gate u_slot_gate (
    .clk(gclk),
    .en(take_map),
    .test_en(scan_en),
    .gclk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (take_map) begin
      slot_addr[slot_select] <= stream_addr;
      slot_map[slot_select] <= stream_map;
    end
  end

  // fill stages: address, read, merge
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_select <= 1'b0;
      stage_valid <= '0;
      stage_slot <= '0;
      stage_read <= '0;
      last_valid <= 1'b0;
      last_addr <= '0;
    end else begin
      if (take_map) begin
        slot_select <= ~slot_select;
      end
      stage_valid <= {stage_valid[1:0], take_map};
      stage_slot <= {stage_slot[1:0], slot_select};
      stage_read <= {stage_read[1:0], map_occupied};
      if (take_end) begin
        last_valid <= 1'b0;
      end else if (stage_valid[2]) begin
        last_valid <= 1'b1;
        last_addr <= merge_addr;
      end
    end
  end

  // merge with the bank word, or with the write still in flight
  assign merge_addr = slot_addr[stage_slot[2]];
  assign merge_map = slot_map[stage_slot[2]];
  assign fill_rdata = fill_bank ? bank1_rdata : bank0_rdata;
  assign last_wdata = fill_bank ? bank1_wdata : bank0_wdata;
  assign bypass = last_valid & (last_addr == merge_addr);
  assign merge_old = bypass ? last_wdata : (stage_read[2] ? fill_rdata : 64'd0);
  assign merged = merge_map | merge_old;

  assign fill_en = (take_map & map_occupied) | stage_valid[2];
  assign fill_we = stage_valid[2];
  assign fill_addr = stage_valid[2] ? merge_addr : stream_addr;

  // bank ports
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_en <= 1'b0;
      bank0_we <= 1'b0;
      bank0_addr <= '0;
      bank1_en <= 1'b0;
      bank1_we <= 1'b0;
      bank1_addr <= '0;
    end else begin
      bank0_en <= fill_bank ? drain_read : fill_en;
      bank0_we <= fill_bank ? 1'b0 : fill_we;
      bank1_en <= fill_bank ? fill_en : drain_read;
      bank1_we <= fill_bank ? fill_we : 1'b0;
      if (fill_bank ? drain_read : fill_en) begin
        bank0_addr <= fill_bank ? drain_read_addr : fill_addr;
      end
      if (fill_bank ? fill_en : drain_read) begin
        bank1_addr <= fill_bank ? fill_addr : drain_read_addr;
      end
    end
  end

  clock_gate u_wdata_gate (
    .clk(gclk),
    .en(fill_we),
    .test_en(scan_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (!fill_bank && fill_we) begin
      bank0_wdata <= merged;
    end
    if (fill_bank && fill_we) begin
      bank1_wdata <= merged;
    end
  end

  // drain group search
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |drain_occupied[g*16 +: 16];
    end
  end

  always_comb begin
    group_pick = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group_pick = 4'(g);
      end
    end
  end

  assign group_bits = drain_occupied[group_pick*16 +: 16];

  // lowest occupied region of the current group
  assign current_lowest = current_bits & (~current_bits + 16'd1);

  always_comb begin
    current_index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (current_lowest[i]) begin
        current_index = 4'(i);
      end
    end
  end

  assign current_last = (current_bits & (current_bits - 16'd1)) == 16'd0;
  assign drain_empty = (current_bits == 16'd0) & ~next_valid & (group_any == 16'd0);

  // issue one operation per cycle while the queue has room
  assign flight_count = {2'b00, flight_valid[0]} + {2'b00, flight_valid[1]} + {2'b00, flight_valid[2]};
  assign credit = (queue_count + flight_count) < 3'(QUEUE_DEPTH);
  assign issue_region = (drain_state == DRAIN_BODY) & credit & (current_bits != 16'd0);

  always_comb begin
    issue = 1'b0;
    issue_op = OP_REGION;
    if (drain_state == DRAIN_HEAD) begin
      issue = credit;
      issue_op = OP_HEAD;
    end else if (drain_state == DRAIN_BODY) begin
      if (current_bits != 16'd0) begin
        issue = credit;
      end else if (drain_empty) begin
        issue = credit;
        issue_op = OP_END;
      end
    end
  end

  assign drain_read = issue_region;
  assign drain_read_addr = {current_group, current_index};

  assign current_load = (current_bits == 16'd0) | (issue_region & current_last);
  assign next_load = (~next_valid | current_load) & (group_any != 16'd0);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      next_valid <= 1'b0;
      next_group <= '0;
      next_bits <= '0;
      current_group <= '0;
      current_bits <= '0;
    end else begin
      case (drain_state)
        DRAIN_IDLE: begin
          if (take_end) begin
            drain_state <= DRAIN_HEAD;
          end
        end
        DRAIN_HEAD: begin
          if (issue) begin
            drain_state <= DRAIN_BODY;
          end
        end
        default: begin
          if (issue && issue_op == OP_END) begin
            drain_state <= DRAIN_IDLE;
          end
        end
      endcase

      if (current_load) begin
        current_bits <= next_valid ? next_bits : 16'd0;
        current_group <= next_group;
      end else if (issue_region) begin
        current_bits <= current_bits & ~current_lowest;
      end

      if (next_load) begin
        next_valid <= 1'b1;
        next_group <= group_pick;
        next_bits <= group_bits;
      end else if (current_load) begin
        next_valid <= 1'b0;
      end
    end
  end

  // read delay line
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], issue};
    end
  end

  // an operation's stage is loaded only while the operation moves through it
  clock_gate u_flight_gate (
    .clk(gclk),
    .en(issue | flight_valid[0] | flight_valid[1]),
    .test_en(scan_en),
    .gclk(flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight_op[0] <= issue_op;
    flight_addr[0] <= drain_read_addr;
    flight_op[1] <= flight_op[0];
    flight_addr[1] <= flight_addr[0];
    flight_op[2] <= flight_op[1];
    flight_addr[2] <= flight_addr[1];
  end

  // bank read data goes straight into the queue; no swap while reads are in flight
  assign drain_rdata = fill_bank ? bank0_rdata : bank1_rdata;
  assign queue_push = flight_valid[2];
  assign queue_push_data = (flight_op[2] == OP_HEAD) ? {21'd0, head_count, head_info} : drain_rdata;
  assign queue_pop = drain_valid & drain_ready;

  clock_gate u_queue_gate (
    .clk(gclk),
    .en(queue_push),
    .test_en(scan_en),
    .gclk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (queue_push) begin
      queue_op[queue_write_ptr] <= flight_op[2];
      queue_addr[queue_write_ptr] <= flight_addr[2];
      queue_data[queue_write_ptr] <= queue_push_data;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write_ptr <= queue_write_ptr + 2'd1;
      end
      if (queue_pop) begin
        queue_read_ptr <= queue_read_ptr + 2'd1;
      end
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  assign drain_valid = queue_count != 3'd0;
  assign drain_head = queue_op[queue_read_ptr] == OP_HEAD;
  assign drain_end = queue_op[queue_read_ptr] == OP_END;
  assign drain_addr = queue_addr[queue_read_ptr];
  assign drain_map = queue_data[queue_read_ptr];

  // gate enable
  assign busy = ~running
              | (stage_valid != 3'b000)
              | (drain_state != DRAIN_IDLE)
              | (flight_valid != 3'b000)
              | (queue_count != 3'd0)
              | bank0_en
              | bank1_en;

`ifndef SYNTHESIS
  // the merged word must equal the or of every map written to the region since the swap
  logic [63:0] expected [256];
  logic [255:0] expected_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      expected_valid <= '0;
    end else if (take_end) begin
      expected_valid <= '0;
    end else if (stage_valid[2]) begin
      expected_valid[merge_addr] <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_valid[2]) begin
      expected[merge_addr] <= merged;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_valid[2]) begin
      assert (merged == (merge_map | (expected_valid[merge_addr] ? expected[merge_addr] : 64'd0)));
    end
    if (take_end) begin
      assert (drain_occupied == 256'd0);
    end
    if (queue_push) begin
      assert (queue_count < 3'(QUEUE_DEPTH) || queue_pop);
    end
  end
`endif

endmodule
