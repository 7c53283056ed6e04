// Toggle handshake between clock domains

module lcs_handshake (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_link,
  input  logic src_send,
  output logic src_busy,

  input  logic dst_clk,
  input  logic dst_rst_n,
  input  logic dst_link,
  input  logic dst_accept,
  output logic dst_pending
);

  logic request;
  logic request_sync;
  logic request_late;
  logic acknowledge;
  logic acknowledge_sync;
  logic acknowledge_late;

  // Toggle the request, parked low while either end is down. It parks on the
  // link alone, which falls with the source's up flag, so that a source reset
  // parks it no earlier than the edge that drops up, whatever the reset's skew.
  always_ff @(posedge src_clk) begin
    if (!src_link) begin
      request <= 1'b0;
    end else if (src_send) begin
      request <= ~request;
    end
  end

  lcs_sync u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Delay the request one stage beyond the link state, so that the link is
  // seen down before a request parked by a source reset can look like an event.
  // This stage clears on the link, not on the reset, so that a reset of the
  // destination never clears it before the edge that drops the up flag.
  always_ff @(posedge dst_clk) begin
    if (!dst_link) begin
      request_late <= 1'b0;
    end else begin
      request_late <= request_sync;
    end
  end

  // Acknowledge, parked low on the link alone like the request
  always_ff @(posedge dst_clk) begin
    if (!dst_link) begin
      acknowledge <= 1'b0;
    end else if (dst_accept) begin
      acknowledge <= ~acknowledge;
    end
  end

  assign dst_pending = dst_link && (request_late != acknowledge);

  lcs_sync u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Delay the acknowledge the same way, so that an acknowledge parked by a
  // reset of the far end never looks like the answer to a new request
  always_ff @(posedge src_clk) begin
    if (!src_link) begin
      acknowledge_late <= 1'b0;
    end else begin
      acknowledge_late <= acknowledge_sync;
    end
  end

  // Send the next toggle only after the far end has answered the last one
  assign src_busy = !src_link || (request != acknowledge_late);

endmodule
