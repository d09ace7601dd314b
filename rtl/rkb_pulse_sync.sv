// ============================================================================
// rkb_pulse_sync.sv -- toggle pulse synchronizer with reference reload
// ============================================================================

module rkb_pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_hold,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_toggle;
  logic dst_reference;

  // source toggle
  always_ff @(posedge src_clk) begin
    if (src_rst)
      src_toggle <= 1'b0;
    else if (src_pulse)
      src_toggle <= ~src_toggle;
  end

  rkb_sync u_sync (
    .clk (dst_clk),
    .d   (src_toggle),
    .q   (dst_toggle)
  );

  // While either side is in reset or flushing, dst_hold reloads the
  // reference, so a toggle cleared by a source reset is never seen as an event.
  always_ff @(posedge dst_clk) begin
    dst_reference <= dst_toggle;
  end

  assign dst_pulse = ~dst_hold & (dst_toggle ^ dst_reference);

endmodule
