// ============================================================================
// rkb_result_merge.sv -- engine results merged into one stream
// ============================================================================

module rkb_result_merge #(
  parameter int ENGINES = 3
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [ENGINES-1:0]     res_valid,
  input  logic [ENGINES*3-1:0]   res_kind,
  input  logic [ENGINES*6-1:0]   res_tag,
  input  logic [ENGINES*128-1:0] res_data,

  output logic                   out_valid,
  output logic [2:0]             out_kind,
  output logic [5:0]             out_tag,
  output logic [127:0]           out_data
);

  // An engine finishes at most two blocks, one per slot on consecutive
  // cycles, in every 2 x 10 cycles, so two entries per engine and one
  // result a cycle out never overflow.
  logic [1:0]   fifo_count [ENGINES];
  logic [136:0] fifo_entry [ENGINES][2];
  logic [ENGINES-1:0] fifo_ready;
  logic [ENGINES-1:0] grant;
  logic [$clog2(ENGINES+1)-1:0] last;

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      fifo_ready[e] = fifo_count[e] != 2'd0;
  end

  // round robin from the engine after the last one served
  always_comb begin
    grant = '0;
    for (int k = 1; k <= ENGINES; k++) begin
      int e;
      e = (int'(last) + k) % ENGINES;
      if (fifo_ready[e] & (grant == '0))
        grant[e] = 1'b1;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_fifo
    always_ff @(posedge clk) begin
      if (rst)
        fifo_count[e] <= 2'd0;
      else
        fifo_count[e] <= fifo_count[e] + {1'b0, res_valid[e]} - {1'b0, grant[e]};
    end

    always_ff @(posedge clk) begin
      if (grant[e])
        fifo_entry[e][0] <= fifo_entry[e][1];
      if (res_valid[e]) begin
        if ((fifo_count[e] == 2'd0) | ((fifo_count[e] == 2'd1) & grant[e]))
          fifo_entry[e][0] <= {res_kind[3*e +: 3], res_tag[6*e +: 6], res_data[128*e +: 128]};
        else
          fifo_entry[e][1] <= {res_kind[3*e +: 3], res_tag[6*e +: 6], res_data[128*e +: 128]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last      <= '0;
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= grant != '0;
      for (int e = 0; e < ENGINES; e++) begin
        if (grant[e]) begin
          last     <= ($clog2(ENGINES+1))'(e);
          out_kind <= fifo_entry[e][0][136:134];
          out_tag  <= fifo_entry[e][0][133:128];
          out_data <= fifo_entry[e][0][127:0];
        end
      end
    end
  end

endmodule
