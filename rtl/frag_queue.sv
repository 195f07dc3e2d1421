module frag_queue #(
  parameter int SLOTS = 16
) (
  // core clock, reset and test
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // writes from the lane decoder, through the write buffer
  input  logic wr_valid,
  output logic wr_ready,
  input  logic wr_end,
  input  logic wr_ok,
  input  logic wr_trunc,
  input  logic [3:0] wr_slot,
  input  logic [6:0] wr_word,
  input  logic [31:0] wr_data,

  // fragment end, once its words are in the banks
  output logic end_valid,
  output logic [3:0] end_slot,
  output logic end_ok,

  // aligner read port: both banks at rd_addr, data two cycles after rd_en
  input  logic rd_en,
  input  logic [8:0] rd_addr,
  output logic [63:0] rd_data,

  // slot information for the aligner
  input  logic [3:0] info_slot,
  output logic [6:0] info_count,
  output logic info_trunc,

  // bank 0, even words
  output logic bank0_en,
  output logic bank0_we,
  output logic [8:0] bank0_addr,
  output logic [31:0] bank0_wdata,
  input  logic [31:0] bank0_rdata,

  // bank 1, odd words
  output logic bank1_en,
  output logic bank1_we,
  output logic [8:0] bank1_addr,
  output logic [31:0] bank1_wdata,
  input  logic [31:0] bank1_rdata,

  // the unit's clock gate enable, for the core root gate
  output logic clock_request
);

  localparam int BUFFER_DEPTH = 4;

  // write buffer
  logic buffer_end [BUFFER_DEPTH];
  logic buffer_ok [BUFFER_DEPTH];
  logic buffer_trunc [BUFFER_DEPTH];
  logic [3:0] buffer_slot [BUFFER_DEPTH];
  logic [6:0] buffer_word [BUFFER_DEPTH];
  logic [31:0] buffer_data [BUFFER_DEPTH];
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] buffer_count;
  logic push;
  logic pop;

  // buffer head
  logic head_valid;
  logic head_end;
  logic [3:0] head_slot;
  logic [6:0] head_word;
  logic [8:0] head_addr;
  logic write_bank0;
  logic write_bank1;

  // slot state
  logic [6:0] slot_count [SLOTS];
  logic slot_trunc [SLOTS];

  logic gate_en;
  logic gclk;

  assign gate_en = wr_valid | (buffer_count != 3'd0) | end_valid;
  assign clock_request = gate_en;

  clock_gate u_clock_gate (
    .clk(clk),
    .en(gate_en),
    .test_en(scan_en),
    .gclk(gclk)
  );

  assign wr_ready = buffer_count != 3'(BUFFER_DEPTH);
  assign push = wr_valid & wr_ready;

  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk(gclk),
    .en(push),
    .test_en(scan_en),
    .gclk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (push) begin
      buffer_end[write_ptr] <= wr_end;
      buffer_ok[write_ptr] <= wr_ok;
      buffer_trunc[write_ptr] <= wr_trunc;
      buffer_slot[write_ptr] <= wr_slot;
      buffer_word[write_ptr] <= wr_word;
      buffer_data[write_ptr] <= wr_data;
    end
  end

  // a data word goes to its bank in a cycle without an aligner read
  assign head_valid = buffer_count != 3'd0;
  assign head_end = buffer_end[read_ptr];
  assign head_slot = buffer_slot[read_ptr];
  assign head_word = buffer_word[read_ptr];
  assign head_addr = {head_slot, head_word[5:1]};
  assign write_bank0 = head_valid & ~head_end & ~head_word[0] & ~rd_en;
  assign write_bank1 = head_valid & ~head_end & head_word[0] & ~rd_en;
  assign pop = head_valid & (head_end | ~rd_en);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      buffer_count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      buffer_count <= buffer_count + {2'b00, push} - {2'b00, pop};
    end
  end

  // bank ports
  assign bank0_en = rd_en | write_bank0;
  assign bank0_we = write_bank0;
  assign bank0_addr = rd_en ? rd_addr : head_addr;
  assign bank0_wdata = buffer_data[read_ptr];
  assign bank1_en = rd_en | write_bank1;
  assign bank1_we = write_bank1;
  assign bank1_addr = rd_en ? rd_addr : head_addr;
  assign bank1_wdata = buffer_data[read_ptr];
  assign rd_data = {bank1_rdata, bank0_rdata};

  // fragment end: record the slot's word count and report it
  logic slot_clk;

  clock_gate u_slot_gate (
    .clk(gclk),
    .en(pop & head_end & buffer_ok[read_ptr]),
    .test_en(scan_en),
    .gclk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (pop && head_end && buffer_ok[read_ptr]) begin
      slot_count[head_slot] <= head_word;
      slot_trunc[head_slot] <= buffer_trunc[read_ptr];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_slot <= '0;
      end_ok <= 1'b0;
    end else begin
      end_valid <= pop & head_end;
      if (pop && head_end) begin
        end_slot <= head_slot;
        end_ok <= buffer_ok[read_ptr];
      end
    end
  end

  assign info_count = slot_count[info_slot];
  assign info_trunc = slot_trunc[info_slot];

`ifndef SYNTHESIS
  always_ff @(posedge gclk) begin
    if (push) begin
      assert (32'(wr_slot) < SLOTS);
      assert (wr_end || wr_word < 7'd64);
    end
  end
`endif

endmodule
