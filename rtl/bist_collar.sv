module bist_collar #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 32,
  parameter bit READ_CHECK = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // sequencer
  input  logic bist_mode,
  input  logic bist_start,
  output logic bist_done,
  output logic bist_fail,
  output logic busy,

  // macro self-test pins, registered
  output logic macro_bist_en,
  output logic macro_men,
  output logic macro_wen,
  output logic macro_ren,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic [DATA_BITS-1:0] macro_din,

  // read register of the wrapper, two cycles after macro_ren
  input  logic [DATA_BITS-1:0] read_data,

  // read port check on the other clock, toggles out and back
  output logic check_toggle,
  output logic check_invert,
  input  logic check_done_toggle,
  input  logic check_fail
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ENTER = 3'd1;
  localparam logic [2:0] MARCH = 3'd2;
  localparam logic [2:0] PATTERN = 3'd3;
  localparam logic [2:0] CHECK = 3'd4;
  localparam logic [2:0] DRAIN = 3'd5;
  localparam logic [2:0] LEAVE = 3'd6;
  localparam logic [2:0] DONE = 3'd7;

  // idle cycles around each change of macro_bist_en, with the read pipeline
  // drained before it falls
  localparam logic [1:0] GUARD_CYCLES = 2'd3;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0] state;
  logic [1:0] guard;
  logic [2:0] element;
  logic phase;
  logic [ADDR_BITS-1:0] count;
  logic last_address;

  // March C- elements
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  logic single_op;
  logic op_write;
  logic op_value;
  logic descending;
  logic element_end;

  assign last_address = &count;
  assign single_op = (element == 3'd0) | (element == LAST_ELEMENT);
  assign op_write = (element == 3'd0) | (~single_op & phase);
  assign op_value = single_op ? 1'b0 : (((element == 3'd2) | (element == 3'd4)) ^ phase);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign element_end = last_address & (single_op | phase);

  // address-dependent pattern for the read port check
  logic [DATA_BITS-1:0] pattern;

  assign pattern = DATA_BITS'({(DATA_BITS + ADDR_BITS - 1) / ADDR_BITS{count}}) ^ {DATA_BITS{check_invert}};

  // read port check handshake
  logic done_sync;
  logic fail_sync;

  if (READ_CHECK) begin : g_check_sync
    sync_2ff #(.WIDTH(2)) u_check_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d({check_done_toggle, check_fail}),
      .q({done_sync, fail_sync})
    );
  end else begin : g_no_check
    logic unused_check;

    assign unused_check = check_done_toggle | check_fail;
    assign done_sync = check_toggle;
    assign fail_sync = 1'b0;
  end

  // collar clock runs only for the self-test, and in reset
  logic collar_clk;

  assign busy = state != IDLE;

  clock_gate u_gate (
    .clk(clk),
    .en(bist_mode | busy | ~rst_n),
    .test_en(scan_en),
    .gclk(collar_clk)
  );

  // sequence
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      guard <= '0;
      element <= '0;
      phase <= 1'b0;
      count <= '0;
      macro_bist_en <= 1'b0;
      check_toggle <= 1'b0;
      check_invert <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_mode && bist_start) begin
            state <= ENTER;
            guard <= GUARD_CYCLES;
            element <= '0;
            phase <= 1'b0;
            count <= '0;
            macro_bist_en <= 1'b1;
            check_invert <= 1'b0;
          end
        end
        ENTER: begin
          if (!bist_mode) begin
            state <= DRAIN;
            guard <= GUARD_CYCLES;
          end else if (guard != 2'd0) begin
            guard <= guard - 2'd1;
          end else begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (!bist_mode) begin
            state <= DRAIN;
            guard <= GUARD_CYCLES;
          end else if (single_op || phase) begin
            phase <= 1'b0;
            count <= count + 1'b1;
            if (element_end) begin
              if (element != LAST_ELEMENT) begin
                element <= element + 3'd1;
              end else if (READ_CHECK) begin
                state <= PATTERN;
              end else begin
                state <= DRAIN;
                guard <= GUARD_CYCLES;
              end
            end
          end else begin
            phase <= 1'b1;
          end
        end
        PATTERN: begin
          if (!bist_mode) begin
            state <= DRAIN;
            guard <= GUARD_CYCLES;
          end else begin
            count <= count + 1'b1;
            if (last_address) begin
              state <= CHECK;
              check_toggle <= ~check_toggle;
            end
          end
        end
        CHECK: begin
          if (!bist_mode) begin
            state <= DRAIN;
            guard <= GUARD_CYCLES;
          end else if (done_sync == check_toggle) begin
            if (check_invert) begin
              state <= DRAIN;
              guard <= GUARD_CYCLES;
            end else begin
              state <= PATTERN;
              check_invert <= 1'b1;
            end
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
        LEAVE: begin
          if (guard != 2'd0) begin
            guard <= guard - 2'd1;
          end else begin
            state <= DONE;
          end
        end
        default: begin
          if (!bist_mode) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign bist_done = state == DONE;

  // operations
  logic read_expect;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men <= 1'b0;
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
      macro_addr <= '0;
      macro_din <= '0;
      read_expect <= 1'b0;
    end else if (bist_mode && state == MARCH) begin
      macro_men <= 1'b1;
      macro_wen <= op_write;
      macro_ren <= ~op_write;
      macro_addr <= descending ? ~count : count;
      macro_din <= {DATA_BITS{op_value}};
      read_expect <= op_value;
    end else if (bist_mode && state == PATTERN) begin
      macro_men <= 1'b1;
      macro_wen <= 1'b1;
      macro_ren <= 1'b0;
      macro_addr <= count;
      macro_din <= pattern;
    end else begin
      macro_men <= 1'b0;
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
    end
  end

  // compare, two cycles after the read
  logic [1:0] compare_valid;
  logic [1:0] compare_expect;
  logic mismatch;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= '0;
      compare_expect <= '0;
      mismatch <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      compare_valid <= {compare_valid[0], macro_men & macro_ren};
      compare_expect <= {compare_expect[0], read_expect};
      mismatch <= compare_valid[1] & (compare_expect[1] ? ~&read_data : |read_data);
      if (state == IDLE && bist_mode && bist_start) begin
        bist_fail <= 1'b0;
      end else if (mismatch || (state == CHECK && done_sync == check_toggle && fail_sync)) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
