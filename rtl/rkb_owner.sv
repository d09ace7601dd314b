// ============================================================================
// rkb_owner.sv -- requester map and page-owner table cache
// ============================================================================

module rkb_owner (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // lookup at parse, result two cycles later
  input  logic         lookup_valid,
  input  logic [15:0]  lookup_requester,
  input  logic [51:12] lookup_addr,
  output logic         result_valid,
  output logic [3:0]   result_reason,
  output logic [3:0]   result_domain,

  // requester map access
  input  logic         rmap_we,
  input  logic [4:0]   rmap_index,
  input  logic [31:0]  rmap_wdata,
  output logic [31:0]  rmap_rdata,

  // table-cache access from the registers
  input  logic         tc_op_valid,
  input  logic         tc_op_write,
  input  logic [7:0]   tc_op_index,
  input  logic [127:0] tc_op_wdata,
  output logic         tc_op_done,
  output logic [127:0] tc_op_rdata,

  output logic         sweep_done,
  output logic         table_written
);

  localparam logic [3:0] REASON_UNMAPPED       = 4'd6;
  localparam logic [3:0] REASON_TC_MISS        = 4'd7;
  localparam logic [3:0] REASON_NOT_OWNED      = 4'd8;
  localparam logic [3:0] REASON_OWNER_MISMATCH = 4'd9;

  logic [31:0]  map_valid;
  logic [15:0]  map_requester [32];
  logic [3:0]   map_domain [32];

  logic [7:0]   sweep_index;
  logic         tc_ce;
  logic         tc_we;
  logic [7:0]   tc_addr;
  logic [127:0] tc_wdata;
  logic [127:0] tc_rdata;

  logic         op_issue;
  logic         op_read_pending;

  logic [31:0]  match_q;
  logic         lookup_q;
  logic [2:0]   page_q;
  logic [51:23] tag_q;

  logic         any_match;
  logic [3:0]   map_hit_domain;
  logic         entry_valid;
  logic         entry_tag_hit;
  logic         page_owned;
  logic [3:0]   page_owner;

  // ==========================================================================
  // Requester map, one clock gate per entry
  // ==========================================================================

  for (genvar i = 0; i < 32; i++) begin : g_map
    logic        entry_write;
    logic        entry_clk;
    logic        entry_valid_q;
    logic [15:0] entry_requester_q;
    logic [3:0]  entry_domain_q;

    assign entry_write = rmap_we & (rmap_index == 5'(i));

    rkb_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst | entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_valid_q     <= 1'b0;
        entry_requester_q <= 16'd0;
        entry_domain_q    <= 4'd0;
      end
      else begin
        entry_valid_q     <= rmap_wdata[31];
        entry_requester_q <= rmap_wdata[15:0];
        entry_domain_q    <= rmap_wdata[19:16];
      end
    end

    assign map_valid[i]     = entry_valid_q;
    assign map_requester[i] = entry_requester_q;
    assign map_domain[i]    = entry_domain_q;
  end

  assign rmap_rdata = {map_valid[rmap_index], 11'd0, map_domain[rmap_index], map_requester[rmap_index]};

  // ==========================================================================
  // Table-cache port: sweep, then lookup, then register access
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_index <= 8'd0;
      sweep_done  <= 1'b0;
    end
    else if (~sweep_done) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'd255)
        sweep_done <= 1'b1;
    end
  end

  assign op_issue = sweep_done & ~lookup_valid & tc_op_valid & ~op_read_pending & ~tc_op_done;

  always_comb begin
    tc_ce    = 1'b0;
    tc_we    = 1'b0;
    tc_addr  = tc_op_index;
    tc_wdata = tc_op_wdata;
    if (~sweep_done) begin
      tc_ce    = ~rst;
      tc_we    = 1'b1;
      tc_addr  = sweep_index;
      tc_wdata = '0;
    end
    else if (lookup_valid) begin
      tc_ce   = 1'b1;
      tc_addr = lookup_addr[22:15];
    end
    else if (op_issue) begin
      tc_ce = 1'b1;
      tc_we = tc_op_write;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_table
    rkb_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (tc_ce),
      .we    (tc_we),
      .addr  (tc_addr),
      .wdata (tc_wdata[64*m +: 64]),
      .rdata (tc_rdata[64*m +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_read_pending <= 1'b0;
      tc_op_done      <= 1'b0;
    end
    else begin
      op_read_pending <= op_issue & ~tc_op_write;
      tc_op_done      <= (op_issue & tc_op_write) | op_read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (op_read_pending)
      tc_op_rdata <= tc_rdata;
  end

  assign table_written = (op_issue & tc_op_write) | rmap_we;

  // ==========================================================================
  // Lookup
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      lookup_q <= 1'b0;
    else
      lookup_q <= lookup_valid;
    if (lookup_valid) begin
      for (int i = 0; i < 32; i++)
        match_q[i] <= map_valid[i] & (map_requester[i] == lookup_requester);
      page_q <= lookup_addr[14:12];
      tag_q  <= lookup_addr[51:23];
    end
  end

  // lowest-numbered matching entry wins
  always_comb begin
    any_match      = 1'b0;
    map_hit_domain = 4'd0;
    for (int i = 31; i >= 0; i--) begin
      if (match_q[i]) begin
        any_match      = 1'b1;
        map_hit_domain = map_domain[i];
      end
    end
  end

  assign entry_valid   = tc_rdata[0];
  assign entry_tag_hit = tc_rdata[29:1] == tag_q;
  assign page_owned    = tc_rdata[30 + 5*page_q];
  assign page_owner    = tc_rdata[31 + 5*page_q +: 4];

  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= lookup_q;
    result_domain <= map_hit_domain;
    if (~any_match)
      result_reason <= REASON_UNMAPPED;
    else if (~entry_valid | ~entry_tag_hit)
      result_reason <= REASON_TC_MISS;
    else if (~page_owned)
      result_reason <= REASON_NOT_OWNED;
    else if (page_owner != map_hit_domain)
      result_reason <= REASON_OWNER_MISMATCH;
    else
      result_reason <= 4'd0;
  end

endmodule
