// Status sender on clk: gathers flag events and engine state and hands them to the pclk side.
module ltm_top_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_rst_n,          // pclk domain, synchronized here
  input  logic [16:0] flag_events,        // one-cycle pulses
  input  logic        frame_in_progress,
  input  logic        engine_ready,
  output logic        status_request,
  input  logic        status_ack,         // pclk domain
  output logic [18:0] status_data
);

  // SYNCHRONIZERS
  logic ack_sync;
  logic apb_rst_sync_n;

  ltm_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk      (clk),
    .async_in (status_ack),
    .sync_out (ack_sync)
  );

  ltm_sync #(.WIDTH(1)) u_apb_reset_sync (
    .clk      (clk),
    .async_in (apb_rst_n),
    .sync_out (apb_rst_sync_n)
  );

  // EVENT GATHERING
  // Events gathered before or during a reset of one domain are still owed to FLAGS, so only both resets
  // together clear them, which gives the clean start at power-up.
  logic        send;
  logic [16:0] gathered;

  assign send = !status_request && !ack_sync && apb_rst_sync_n;

  always_ff @(posedge clk) begin
    if (!rst_n && !apb_rst_sync_n) begin
      gathered <= '0;
    end else if (send) begin
      gathered <= flag_events;
    end else begin
      gathered <= gathered | flag_events;
    end
  end

  // HANDSHAKE
  // The request cycles without pause, so the levels are refreshed every round. Only the pclk reset drops
  // it, so that the snapshot never changes while the pclk side can still load it.
  always_ff @(posedge clk) begin
    if (!apb_rst_sync_n) begin
      status_request <= 1'b0;
    end else if (send) begin
      status_request <= 1'b1;
    end else if (ack_sync) begin
      status_request <= 1'b0;
    end
  end

  // The snapshot loads only on send, so it is stable from the request until the acknowledge has fallen.
  ltm_top_gated_reg #(.WIDTH(19)) u_snapshot (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (send),
    .d       ({engine_ready, frame_in_progress, gathered}),
    .q       (status_data)
  );

endmodule
