// ============================================================================
// rkb_egress.sv -- line assembly, post-whitening and mesh port
// ============================================================================

module rkb_egress (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // XTS data results, one a cycle
  input  logic           res_valid,
  input  logic [2:0]     res_kind,
  input  logic [5:0]     res_tag,
  input  logic [127:0]   res_data,

  // line buffers shared with XTS
  input  logic [4*46-1:0]  lb_line,
  input  logic [15:0]      lb_seq,
  input  logic [4*128-1:0] lb_tweak,
  output logic             lb_free,
  output logic             sent_valid,
  output logic [3:0]       sent_seq,

  // mesh port
  output logic           mesh_req_valid,
  output logic           mesh_req_last,
  output logic [51:6]    mesh_req_addr,
  output logic [255:0]   mesh_req_data,
  output logic [31:0]    mesh_req_parity,
  input  logic           mesh_credit_return,
  output logic           mesh_active
);

  function automatic logic [127:0] byte_swap(input logic [127:0] value);
    logic [127:0] swapped;
    for (int k = 0; k < 16; k++)
      swapped[127-8*k -: 8] = value[8*k +: 8];
    return swapped;
  endfunction

  function automatic logic [127:0] times_alpha(input logic [127:0] value);
    return {value[126:0], 1'b0} ^ (value[127] ? 128'h87 : 128'h0);
  endfunction

  logic [15:0]  block_valid;
  logic [127:0] block_data [16];
  logic [127:0] line_select [4];
  logic [127:0] tweak_select [4];
  logic [127:0] line_block [4];
  logic [127:0] tweak_block [4];
  logic         line_full;
  logic [45:0]  line_addr [4];
  logic [3:0]   line_seq [4];
  logic [127:0] tweak_line [4];

  logic         reset_q;
  logic [1:0]   out_ptr;
  logic         second_beat;
  logic         credit_in;
  logic [7:0]   credits;
  logic         send_start;
  logic [255:0] beat;

  // The unit's own copy of the reset, a cycle later and placed among its
  // registers: the block-wide reset tree took 280 ps ahead of the send
  // enable of the mesh port registers.
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // ==========================================================================
  // Line buffers: four lines of four blocks, one clock gate per block
  // ==========================================================================

  for (genvar s = 0; s < 16; s++) begin : g_block
    logic         hit;
    logic         block_clk;
    logic [127:0] block_q;

    assign hit = res_valid & (res_kind == 3'd4) & (res_tag[3:0] == 4'(s));

    rkb_clock_gate u_gate (
      .clk     (clk),
      .enable  (hit),
      .scan_en (scan_en),
      .gclk    (block_clk)
    );

    always_ff @(posedge block_clk) begin
      block_q <= res_data;
    end

    assign block_data[s] = block_q;

    always_ff @(posedge clk) begin
      if (reset_q)
        block_valid[s] <= 1'b0;
      else if (hit)
        block_valid[s] <= 1'b1;
      else if (lb_free & (out_ptr == 2'(s / 4)))
        block_valid[s] <= 1'b0;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_line
    assign line_addr[b]  = lb_line[46*b +: 46];
    assign line_seq[b]   = lb_seq[4*b +: 4];
    assign tweak_line[b] = lb_tweak[128*b +: 128];
  end

  // ==========================================================================
  // Post-whitening on the way out: block j XOR T_j
  // ==========================================================================

  always_comb begin
    logic [127:0] tweak;
    tweak = tweak_line[out_ptr];
    for (int j = 0; j < 4; j++) begin
      tweak_select[j] = tweak;
      tweak           = times_alpha(tweak);
    end
    case (out_ptr)
      2'd1:    for (int j = 0; j < 4; j++) line_select[j] = block_data[4 + j];
      2'd2:    for (int j = 0; j < 4; j++) line_select[j] = block_data[8 + j];
      2'd3:    for (int j = 0; j < 4; j++) line_select[j] = block_data[12 + j];
      default: for (int j = 0; j < 4; j++) line_select[j] = block_data[j];
    endcase
  end

  // The line at out_ptr is copied every cycle, so the wide multiplexer ends
  // in a register rather than at the port registers. The copy is one cycle
  // behind out_ptr and the block buffers, and line_full tells when it holds
  // the whole line.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      line_block[j]  <= line_select[j];
      tweak_block[j] <= tweak_select[j];
    end
    if (reset_q)
      line_full <= 1'b0;
    else
      line_full <= (block_valid[4*out_ptr +: 4] == 4'hF) & ~second_beat;
  end

  always_comb begin
    if (second_beat)
      beat = {byte_swap(line_block[3]) ^ tweak_block[3], byte_swap(line_block[2]) ^ tweak_block[2]};
    else
      beat = {byte_swap(line_block[1]) ^ tweak_block[1], byte_swap(line_block[0]) ^ tweak_block[0]};
  end

  // ==========================================================================
  // Mesh port: two beats a line, one credit a line
  // ==========================================================================

  assign send_start = ~reset_q & ~second_beat & (credits != 8'd0) & line_full;

  assign lb_free    = second_beat;
  assign sent_valid = second_beat;
  assign sent_seq   = line_seq[out_ptr];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_ptr        <= 2'd0;
      second_beat    <= 1'b0;
      credit_in      <= 1'b0;
      credits        <= 8'd0;
      mesh_active    <= 1'b0;
      mesh_req_valid <= 1'b0;
      mesh_req_last  <= 1'b0;
    end
    else begin
      mesh_active    <= 1'b1;
      credit_in      <= mesh_credit_return & mesh_active;
      credits        <= credits + {7'd0, credit_in} - {7'd0, send_start};
      second_beat    <= send_start;
      if (second_beat)
        out_ptr <= out_ptr + 2'd1;
      mesh_req_valid <= send_start | second_beat;
      mesh_req_last  <= second_beat;
    end
  end

  // data, address and parity hold their last value between writes
  always_ff @(posedge clk) begin
    if (send_start | second_beat) begin
      mesh_req_data <= beat;
      mesh_req_addr <= line_addr[out_ptr];
      for (int i = 0; i < 32; i++)
        mesh_req_parity[i] <= ^beat[8*i +: 8];
    end
  end

endmodule
