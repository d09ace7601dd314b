// ============================================================================
// rkb_link.sv -- reset handshake between two clock domains
// ============================================================================

module rkb_link (
  input  logic clk,
  input  logic rst,
  input  logic partner_req,
  input  logic partner_ack,
  input  logic flush_done,
  output logic req,
  output logic ack,
  output logic link_up,
  output logic partner_active,
  output logic partner_acked,
  output logic realign
);

  logic own_reset_seen;

  rkb_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .d   ({partner_req, partner_ack}),
    .q   ({partner_active, partner_acked})
  );

  // request after own reset, acknowledge once the own side is flushed
  always_ff @(posedge clk) begin
    if (rst) begin
      req            <= 1'b0;
      ack            <= 1'b0;
      link_up        <= 1'b0;
      own_reset_seen <= 1'b1;
    end
    else begin
      req     <= 1'b1;
      ack     <= partner_active & (ack | flush_done);
      link_up <= req & ack & partner_active & partner_acked;
      if (link_up)
        own_reset_seen <= 1'b0;
    end
  end

  // Shared pointers are reloaded only after the partner has dropped its
  // acknowledge, so it has frozen its copies before anything moves.
  assign realign = own_reset_seen & ~link_up & ~partner_acked;

endmodule
