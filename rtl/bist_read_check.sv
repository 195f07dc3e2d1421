module bist_read_check #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // request from the write side, toggles and a steady polarity
  input  logic check_toggle,
  input  logic check_invert,
  output logic done_toggle,
  output logic fail,
  output logic busy,

  // macro self-test pins of the read port, registered
  output logic macro_bist_en,
  output logic macro_men,
  output logic macro_ren,
  output logic [ADDR_BITS-1:0] macro_addr,

  // read register of the wrapper, two cycles after macro_ren
  input  logic [DATA_BITS-1:0] read_data
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ENTER = 3'd1;
  localparam logic [2:0] READ = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] LEAVE = 3'd4;

  localparam logic [1:0] GUARD_CYCLES = 2'd3;

  logic [2:0] state;
  logic [1:0] guard;
  logic [ADDR_BITS-1:0] count;
  logic invert;
  logic toggle_sync;
  logic invert_sync;
  logic request;
  logic check_clk;

  sync_2ff #(.WIDTH(2)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({check_toggle, check_invert}),
    .q({toggle_sync, invert_sync})
  );

  assign request = toggle_sync ^ done_toggle;
  assign busy = state != IDLE;

  clock_gate u_gate (
    .clk(clk),
    .en(request | busy | ~rst_n),
    .test_en(scan_en),
    .gclk(check_clk)
  );

  // sequence
  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      guard <= '0;
      count <= '0;
      invert <= 1'b0;
      macro_bist_en <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= ENTER;
            guard <= GUARD_CYCLES;
            count <= '0;
            invert <= invert_sync;
            macro_bist_en <= 1'b1;
          end
        end
        ENTER: begin
          if (guard != 2'd0) begin
            guard <= guard - 2'd1;
          end else begin
            state <= READ;
          end
        end
        READ: begin
          count <= count + 1'b1;
          if (&count) begin
            state <= DRAIN;
            guard <= GUARD_CYCLES;
          end
        end
        DRAIN: begin
          if (guard != 2'd0) begin
            guard <= guard - 2'd1;
          end else begin
            state <= LEAVE;
            guard <= GUARD_CYCLES;
            macro_bist_en <= 1'b0;
          end
        end
        default: begin
          if (guard != 2'd0) begin
            guard <= guard - 2'd1;
          end else begin
            state <= IDLE;
            done_toggle <= ~done_toggle;
          end
        end
      endcase
    end
  end

  // reads
  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men <= 1'b0;
      macro_ren <= 1'b0;
      macro_addr <= '0;
    end else begin
      macro_men <= state == READ;
      macro_ren <= state == READ;
      if (state == READ) begin
        macro_addr <= count;
      end
    end
  end

  // compare with the pattern that the write side wrote, two cycles after the read
  logic [1:0] compare_valid;
  logic [DATA_BITS-1:0] expected [2];
  logic mismatch;

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= '0;
      expected[0] <= '0;
      expected[1] <= '0;
      mismatch <= 1'b0;
      fail <= 1'b0;
    end else begin
      compare_valid <= {compare_valid[0], macro_men & macro_ren};
      expected[0] <= DATA_BITS'({(DATA_BITS + ADDR_BITS - 1) / ADDR_BITS{macro_addr}}) ^ {DATA_BITS{invert}};
      expected[1] <= expected[0];
      mismatch <= compare_valid[1] & (read_data != expected[1]);
      if (state == IDLE && request) begin
        fail <= 1'b0;
      end else if (mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
