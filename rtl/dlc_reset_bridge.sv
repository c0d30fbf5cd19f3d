// Carries a reset of either side of a dual-clock unit to the other side.
// A reset raises a request that the far side synchronizes and answers with a
// flush, which it sends back as the acknowledge. The request is held until
// that acknowledge, so even a reset shorter than a far-side cycle is seen, and
// the far side never sees a foreign reset assert asynchronously. Each side
// opens only when its own handshake is done and the far side reports the same.
// a_far_reset and b_far_reset show the synchronized far request one cycle
// before the side closes, for state that crosses with only two stages.
module dlc_reset_bridge (
  input  logic a_clk,
  input  logic a_rst_n,
  input  logic b_clk,
  input  logic b_rst_n,
  output logic a_open,
  output logic a_flush,
  output logic a_far_reset,
  output logic b_open,
  output logic b_flush,
  output logic b_far_reset
);

  // A side that is reset again during its handshake may take the far side's
  // flush from the first round as its acknowledge, and the far side may then
  // flush once more. That is harmless, because the far side cannot open
  // before this side reports done, so its state is still clear. For the same
  // reason an open side closes only on a far request, never on a late
  // acknowledge or a drop of the far side's done.

  logic a_request;
  logic a_done;
  logic a_acknowledge;
  logic a_far_request;
  logic a_far_done;
  logic b_request;
  logic b_done;
  logic b_acknowledge;
  logic b_far_request;
  logic b_far_done;

  // Side a
  dlc_sync u_a_acknowledge (
    .clk(a_clk),
    .rst_n(a_rst_n),
    .d(b_flush),
    .q(a_acknowledge)
  );

  dlc_sync u_a_far_request (
    .clk(a_clk),
    .rst_n(a_rst_n),
    .d(b_request),
    .q(a_far_request)
  );

  dlc_sync u_a_far_done (
    .clk(a_clk),
    .rst_n(a_rst_n),
    .d(b_done),
    .q(a_far_done)
  );

  always_ff @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_request <= 1'b1;
      a_done <= 1'b0;
      a_flush <= 1'b0;
      a_open <= 1'b0;
    end else begin
      a_request <= a_request & ~a_acknowledge;
      a_done <= ~a_request & ~a_acknowledge;
      a_flush <= a_far_request;
      a_open <= ~a_far_request & (a_open | (~a_request & ~a_acknowledge & a_far_done));
    end
  end

  assign a_far_reset = a_far_request;

  // Side b
  dlc_sync u_b_acknowledge (
    .clk(b_clk),
    .rst_n(b_rst_n),
    .d(a_flush),
    .q(b_acknowledge)
  );

  dlc_sync u_b_far_request (
    .clk(b_clk),
    .rst_n(b_rst_n),
    .d(a_request),
    .q(b_far_request)
  );

  dlc_sync u_b_far_done (
    .clk(b_clk),
    .rst_n(b_rst_n),
    .d(a_done),
    .q(b_far_done)
  );

  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_request <= 1'b1;
      b_done <= 1'b0;
      b_flush <= 1'b0;
      b_open <= 1'b0;
    end else begin
      b_request <= b_request & ~b_acknowledge;
      b_done <= ~b_request & ~b_acknowledge;
      b_flush <= b_far_request;
      b_open <= ~b_far_request & (b_open | (~b_request & ~b_acknowledge & b_far_done));
    end
  end

  assign b_far_reset = b_far_request;

endmodule
