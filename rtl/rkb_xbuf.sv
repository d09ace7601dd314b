// ============================================================================
// rkb_xbuf.sv -- crossing buffer, 128 x 256 two-clock FIFO
// ============================================================================

module rkb_xbuf (
  // lclk side
  input  logic         lclk,
  input  logic         lclk_rst,
  input  logic         lclk_link_up,
  input  logic         lclk_partner_active,
  input  logic         lclk_realign,
  input  logic         wr_en,
  input  logic [255:0] wr_data,
  output logic [7:0]   wr_room,

  // cclk side
  input  logic         cclk,
  input  logic         cclk_rst,
  input  logic         cclk_link_up,
  input  logic         cclk_partner_active,
  input  logic         cclk_realign,
  output logic [7:0]   wr_ptr,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [255:0] rd_data,
  input  logic [7:0]   auth_pos,
  input  logic [7:0]   decr_pos
);

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic [7:0] write_ptr;
  logic [7:0] write_gray;
  logic [7:0] seen_gray_lclk;
  logic [7:0] free_gray_lclk;
  logic [7:0] free_copy;
  logic [7:0] write_gray_cclk;
  logic [7:0] seen_ptr;
  logic [7:0] seen_gray;
  logic [7:0] free_ptr;
  logic [7:0] free_gray;

  // ==========================================================================
  // Macros, macro m holds bits [64m+63:64m]
  // ==========================================================================

  for (genvar m = 0; m < 4; m++) begin : g_macro
    rkb_sram_128x64_2clk u_sram (
      .wclk  (lclk),
      .we    (wr_en),
      .waddr (write_ptr[6:0]),
      .wdata (wr_data[64*m +: 64]),
      .rclk  (cclk),
      .re    (rd_en),
      .raddr (rd_addr),
      .rdata (rd_data[64*m +: 64])
    );
  end

  // ==========================================================================
  // lclk side
  // ==========================================================================

  rkb_sync #(
    .WIDTH (16)
  ) u_sync_lclk (
    .clk (lclk),
    .d   ({seen_gray, free_gray}),
    .q   ({seen_gray_lclk, free_gray_lclk})
  );

  // write pointer, reloaded from the cclk copy after an lclk reset
  always_ff @(posedge lclk) begin
    if (lclk_realign) begin
      write_ptr  <= from_gray(seen_gray_lclk);
      write_gray <= seen_gray_lclk;
    end
    else if (wr_en) begin
      write_ptr  <= write_ptr + 8'd1;
      write_gray <= to_gray(write_ptr + 8'd1);
    end
  end

  // free pointer copy, frozen while the partner is down
  always_ff @(posedge lclk) begin
    if (lclk_rst & ~lclk_partner_active)
      free_copy <= 8'd0;
    else if (lclk_rst | lclk_link_up)
      free_copy <= from_gray(free_gray_lclk);
  end

  always_ff @(posedge lclk) begin
    wr_room <= 8'd128 - (write_ptr - free_copy);
  end

  // ==========================================================================
  // cclk side
  // ==========================================================================

  rkb_sync #(
    .WIDTH (8)
  ) u_sync_cclk (
    .clk (cclk),
    .d   (write_gray),
    .q   (write_gray_cclk)
  );

  always_ff @(posedge cclk) begin
    if (cclk_rst & ~cclk_partner_active) begin
      seen_ptr  <= 8'd0;
      seen_gray <= 8'd0;
    end
    else if (cclk_rst | cclk_link_up) begin
      seen_ptr  <= from_gray(write_gray_cclk);
      seen_gray <= write_gray_cclk;
    end
  end

  // The readers compare against the registered binary pointer, which costs a
  // cycle of header latency but keeps the Gray decode out of the read port
  // arbitration.
  assign wr_ptr = seen_ptr;

  // free pointer, one entry a cycle so its Gray code changes one bit an edge
  always_ff @(posedge cclk) begin
    if (cclk_realign) begin
      free_ptr  <= seen_ptr;
      free_gray <= seen_gray;
    end
    else if (~cclk_rst & (auth_pos != free_ptr) & (decr_pos != free_ptr)) begin
      free_ptr  <= free_ptr + 8'd1;
      free_gray <= to_gray(free_ptr + 8'd1);
    end
  end

endmodule
