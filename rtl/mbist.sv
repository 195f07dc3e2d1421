module mbist #(
  parameter int MEMORIES = 11,
  // queue bank 0 of every lane and both merge banks, then the rest
  parameter logic [MEMORIES-1:0] FIRST_GROUP = MEMORIES'(11'b011_0101_0101)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // core shadows of BIST_CONTROL.START and the soft reset bits
  input  logic start,
  input  logic core_reset,
  input  logic bunch_reset,

  // collars
  output logic [MEMORIES-1:0] bist_mode,
  output logic [MEMORIES-1:0] bist_start,
  input  logic [MEMORIES-1:0] bist_done,
  input  logic [MEMORIES-1:0] bist_fail,

  // BIST_STATUS: 0 done, 1 pass, 2 refused, 14:4 fail
  output logic [14:0] status,

  // the sequencer's gate enable, for the core root gate
  output logic clock_request
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] RUN = 2'd2;

  logic [1:0] state;
  logic start_seen;
  logic second_group;
  logic done;
  logic pass;
  logic refused;
  logic [MEMORIES-1:0] fail;
  logic [MEMORIES-1:0] group_fail;
  logic group_done;
  logic sequencer_clk;

  assign group_done = &(bist_done | ~bist_mode);
  assign group_fail = fail | (bist_fail & bist_mode);

  assign clock_request = (start ^ start_seen) | (state != IDLE) | ~rst_n;

  clock_gate u_gate (
    .clk(clk),
    .en(clock_request),
    .test_en(scan_en),
    .gclk(sequencer_clk)
  );

  // The macros' enables are held low by bist_mode from the cycle before
  // bist_start, and each group's gates open only while the group runs.
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      start_seen <= 1'b0;
      second_group <= 1'b0;
      bist_mode <= '0;
      bist_start <= '0;
      done <= 1'b0;
      pass <= 1'b0;
      refused <= 1'b0;
      fail <= '0;
    end else begin
      start_seen <= start;
      bist_start <= '0;
      if (!start) begin
        state <= IDLE;
        bist_mode <= '0;
        done <= 1'b0;
        pass <= 1'b0;
        refused <= 1'b0;
        fail <= '0;
      end else begin
        case (state)
          IDLE: begin
            if (!start_seen) begin
              if (core_reset && bunch_reset) begin
                state <= OPEN;
                second_group <= 1'b0;
                bist_mode <= FIRST_GROUP;
              end else begin
                done <= 1'b1;
                refused <= 1'b1;
              end
            end
          end
          OPEN: begin
            state <= RUN;
            bist_start <= bist_mode;
          end
          default: begin
            if (group_done) begin
              fail <= group_fail;
              if (!second_group) begin
                state <= OPEN;
                second_group <= 1'b1;
                bist_mode <= ~FIRST_GROUP;
              end else begin
                state <= IDLE;
                bist_mode <= '0;
                done <= 1'b1;
                pass <= group_fail == '0;
              end
            end
          end
        endcase
      end
    end
  end

  assign status = {fail, 1'b0, refused, pass, done};

endmodule
