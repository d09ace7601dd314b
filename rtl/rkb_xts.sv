// ============================================================================
// rkb_xts.sv -- XTS tweak jobs, tweak buffer and pre-whitening
// ============================================================================

module rkb_xts (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // committed lines from the hold buffer
  input  logic                   x_valid,
  input  logic [7:0]             x_slot,
  input  logic [51:6]            x_line,
  input  logic [3:0]             x_domain,
  input  logic [3:0]             x_seq,
  output logic                   x_take,
  output logic                   xr_valid,
  output logic [7:0]             xr_slot,
  input  logic [511:0]           xr_data,

  // engine pool
  output logic                   twk_valid,
  input  logic                   twk_ready,
  output logic [3:0]             twk_domain,
  output logic [127:0]           twk_block,
  output logic [5:0]             twk_tag,
  output logic                   xd_valid,
  input  logic                   xd_ready,
  output logic [3:0]             xd_domain,
  output logic [127:0]           xd_block,
  output logic [5:0]             xd_tag,
  input  logic                   res_valid,
  input  logic [2:0]             res_kind,
  input  logic [5:0]             res_tag,
  input  logic [127:0]           res_data,

  // line buffers shared with egress
  output logic [4*46-1:0]        lb_line,
  output logic [15:0]            lb_seq,
  output logic [4*128-1:0]       lb_tweak,
  input  logic                   lb_free
);

  function automatic logic [127:0] byte_swap(input logic [127:0] value);
    logic [127:0] swapped;
    for (int k = 0; k < 16; k++)
      swapped[127-8*k -: 8] = value[8*k +: 8];
    return swapped;
  endfunction

  // IEEE 1619 multiply by alpha on the little-endian value
  function automatic logic [127:0] times_alpha(input logic [127:0] value);
    return {value[126:0], 1'b0} ^ (value[127] ? 128'h87 : 128'h0);
  endfunction

  logic [51:6]  buf_line   [4];
  logic [3:0]   buf_seq    [4];
  logic [3:0]   buf_domain [4];
  logic [7:0]   buf_slot   [4];
  logic [127:0] buf_tweak  [4];
  logic [3:0]   buf_tweak_valid;

  logic [2:0]   alloc_ptr;
  logic [2:0]   tweak_ptr;
  logic [2:0]   data_ptr;
  logic [2:0]   free_ptr;

  logic         read_pending;
  logic         stage_valid;
  logic [1:0]   stage_block;
  logic [127:0] stage_data [4];
  logic [127:0] tweak_power [4];

  // ==========================================================================
  // Line intake and tweak jobs
  // ==========================================================================

  assign x_take = x_valid & ((alloc_ptr - free_ptr) < 3'd4);

  always_ff @(posedge clk) begin
    if (x_take) begin
      buf_line[alloc_ptr[1:0]]   <= x_line;
      buf_seq[alloc_ptr[1:0]]    <= x_seq;
      buf_domain[alloc_ptr[1:0]] <= x_domain;
      buf_slot[alloc_ptr[1:0]]   <= x_slot;
    end
  end

  assign twk_valid  = tweak_ptr != alloc_ptr;
  assign twk_domain = buf_domain[tweak_ptr[1:0]];
  assign twk_block  = byte_swap({82'd0, buf_line[tweak_ptr[1:0]]});
  assign twk_tag    = {4'd0, tweak_ptr[1:0]};

  for (genvar b = 0; b < 4; b++) begin : g_tweak
    logic         hit;
    logic         tweak_clk;
    logic [127:0] tweak_q;

    assign hit   = res_valid & (res_kind == 3'd3) & (res_tag[1:0] == 2'(b));

    rkb_clock_gate u_gate (
      .clk     (clk),
      .enable  (hit),
      .scan_en (scan_en),
      .gclk    (tweak_clk)
    );

    always_ff @(posedge tweak_clk) begin
      tweak_q <= byte_swap(res_data);
    end

    assign buf_tweak[b] = tweak_q;

    always_ff @(posedge clk) begin
      if (rst)
        buf_tweak_valid[b] <= 1'b0;
      else if (hit)
        buf_tweak_valid[b] <= 1'b1;
      else if (lb_free & (free_ptr[1:0] == 2'(b)))
        buf_tweak_valid[b] <= 1'b0;
    end

    assign lb_line[46*b +: 46]   = buf_line[b];
    assign lb_seq[4*b +: 4]      = buf_seq[b];
    assign lb_tweak[128*b +: 128] = buf_tweak[b];
  end

  // ==========================================================================
  // Data jobs: read the line, whiten with T_j, issue four blocks
  // ==========================================================================

  always_comb begin
    tweak_power[0] = buf_tweak[data_ptr[1:0]];
    for (int j = 1; j < 4; j++)
      tweak_power[j] = times_alpha(tweak_power[j-1]);
  end

  assign xr_valid = (data_ptr != tweak_ptr) & buf_tweak_valid[data_ptr[1:0]] &
                    ~read_pending & ~stage_valid;
  assign xr_slot  = buf_slot[data_ptr[1:0]];

  always_ff @(posedge clk) begin
    if (read_pending) begin
      for (int j = 0; j < 4; j++)
        stage_data[j] <= xr_data[128*j +: 128] ^ byte_swap(tweak_power[j]);
    end
  end

  assign xd_valid  = stage_valid;
  assign xd_domain = buf_domain[data_ptr[1:0]];
  assign xd_block  = stage_data[stage_block];
  assign xd_tag    = {2'd0, data_ptr[1:0], stage_block};

  // ==========================================================================
  // Pointers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr    <= 3'd0;
      tweak_ptr    <= 3'd0;
      data_ptr     <= 3'd0;
      free_ptr     <= 3'd0;
      read_pending <= 1'b0;
      stage_valid  <= 1'b0;
      stage_block  <= 2'd0;
    end
    else begin
      if (x_take)
        alloc_ptr <= alloc_ptr + 3'd1;
      if (twk_valid & twk_ready)
        tweak_ptr <= tweak_ptr + 3'd1;
      if (lb_free)
        free_ptr <= free_ptr + 3'd1;

      read_pending <= xr_valid;
      if (read_pending)
        stage_valid <= 1'b1;
      else if (xd_valid & xd_ready & (stage_block == 2'd3))
        stage_valid <= 1'b0;

      if (xd_valid & xd_ready) begin
        stage_block <= stage_block + 2'd1;
        if (stage_block == 2'd3)
          data_ptr <= data_ptr + 3'd1;
      end
    end
  end

endmodule
