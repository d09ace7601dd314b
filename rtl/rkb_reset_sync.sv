// ============================================================================
// rkb_reset_sync.sv -- reset pin synchronizer, three stages
// ============================================================================

module rkb_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic [2:0] stage;

  // plain flops: the pin is sampled, never used as an asynchronous reset
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], ~rst_n_pin};
  end

  assign rst = stage[2];

endmodule
