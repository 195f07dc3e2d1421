module reset_ctrl (
  input  logic rst_n,
  input  logic test_mode,

  input  logic core_clk,
  input  logic bunch_clk,
  input  logic ring_clk,

  // soft reset requests, ring domain, stretched by ring_ctrl
  input  logic core_reset_request,
  input  logic bunch_reset_request,

  // core domain
  output logic core_keep_rst_n,
  output logic core_rst_n,
  output logic fifo_rst_core_n,
  output logic core_running,

  // bunch domain
  output logic bunch_keep_rst_n,
  output logic id_rst_n,
  output logic bunch_rst_n,
  output logic fifo_rst_bunch_n,
  output logic bunch_running,

  // ring domain
  output logic ring_rst_n
);

  // rst_n release per domain
  reset_sync u_core_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_keep_rst_n)
  );

  reset_sync u_bunch_sync (
    .clk(bunch_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(bunch_keep_rst_n)
  );

  reset_sync u_ring_sync (
    .clk(ring_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_n)
  );

  assign id_rst_n = bunch_keep_rst_n;

  // either soft reset resets both sides of every two-clock fifo
  logic fifo_request;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      fifo_request <= 1'b0;
    end else begin
      fifo_request <= core_reset_request | bunch_reset_request;
    end
  end

  // requests into each domain
  logic core_request_sync;
  logic core_fifo_request_sync;
  logic bunch_request_sync;
  logic bunch_fifo_request_sync;

  sync_2ff #(.WIDTH(2)) u_core_request_sync (
    .clk(core_clk),
    .rst_n(core_keep_rst_n),
    .d({core_reset_request, fifo_request}),
    .q({core_request_sync, core_fifo_request_sync})
  );

  sync_2ff #(.WIDTH(2)) u_bunch_request_sync (
    .clk(bunch_clk),
    .rst_n(bunch_keep_rst_n),
    .d({bunch_reset_request, fifo_request}),
    .q({bunch_request_sync, bunch_fifo_request_sync})
  );

  // fifo reset handshake
  // Each side flips its toggle when it enters reset and leaves only once the
  // other side's toggle matches, so neither side runs before both have been in
  // reset. The ring stretches every request to at least 16 ring cycles, so both
  // sides always see it and the toggles stay in step.
  logic core_fifo_reset;
  logic core_toggle;
  logic bunch_fifo_reset;
  logic bunch_toggle;
  logic core_sees_bunch_toggle;
  logic bunch_sees_core_toggle;

  sync_2ff #(.WIDTH(1)) u_bunch_toggle_sync (
    .clk(core_clk),
    .rst_n(core_keep_rst_n),
    .d(bunch_toggle),
    .q(core_sees_bunch_toggle)
  );

  sync_2ff #(.WIDTH(1)) u_core_toggle_sync (
    .clk(bunch_clk),
    .rst_n(bunch_keep_rst_n),
    .d(core_toggle),
    .q(bunch_sees_core_toggle)
  );

  always_ff @(posedge core_clk or negedge core_keep_rst_n) begin
    if (!core_keep_rst_n) begin
      core_fifo_reset <= 1'b1;
      core_toggle <= 1'b0;
    end else if (!core_fifo_reset) begin
      if (core_fifo_request_sync) begin
        core_fifo_reset <= 1'b1;
        core_toggle <= ~core_toggle;
      end
    end else if (!core_fifo_request_sync && core_sees_bunch_toggle == core_toggle) begin
      core_fifo_reset <= 1'b0;
    end
  end

  always_ff @(posedge bunch_clk or negedge bunch_keep_rst_n) begin
    if (!bunch_keep_rst_n) begin
      bunch_fifo_reset <= 1'b1;
      bunch_toggle <= 1'b0;
    end else if (!bunch_fifo_reset) begin
      if (bunch_fifo_request_sync) begin
        bunch_fifo_reset <= 1'b1;
        bunch_toggle <= ~bunch_toggle;
      end
    end else if (!bunch_fifo_request_sync && bunch_sees_core_toggle == bunch_toggle) begin
      bunch_fifo_reset <= 1'b0;
    end
  end

  // data path resets hold until the fifo side of their domain is released
  logic core_reset;
  logic bunch_reset;

  always_ff @(posedge core_clk or negedge core_keep_rst_n) begin
    if (!core_keep_rst_n) begin
      core_reset <= 1'b1;
    end else begin
      core_reset <= core_request_sync | (core_reset & core_fifo_reset);
    end
  end

  always_ff @(posedge bunch_clk or negedge bunch_keep_rst_n) begin
    if (!bunch_keep_rst_n) begin
      bunch_reset <= 1'b1;
    end else begin
      bunch_reset <= bunch_request_sync | (bunch_reset & bunch_fifo_reset);
    end
  end

  // data path state as a synchronous signal, for logic that acts when a reset ends
  assign core_running = ~core_reset;
  assign bunch_running = ~bunch_reset;

  // in test mode the pin drives every reset, so shifting never resets a chain
  reset_mux u_core_bypass (
    .rst_n_func(~core_reset),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_mux u_core_fifo_bypass (
    .rst_n_func(~core_fifo_reset),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .rst_n_out(fifo_rst_core_n)
  );

  reset_mux u_bunch_bypass (
    .rst_n_func(~bunch_reset),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .rst_n_out(bunch_rst_n)
  );

  reset_mux u_bunch_fifo_bypass (
    .rst_n_func(~bunch_fifo_reset),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .rst_n_out(fifo_rst_bunch_n)
  );

endmodule
