// ============================================================================
// xcheck_tb.sv -- four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/100fs

module xcheck_tb;

  localparam realtime CCLK_HALF    = 0.4445ns;
  localparam realtime LCLK_HALF    = 0.5ns;
  localparam realtime HCLK_HALF    = 2.0ns;
  localparam realtime RESET_LENGTH = 40ns;
  localparam realtime SETTLE       = 80ns;
  localparam realtime IDLE_CHECK   = 2000ns;
  localparam realtime ALONE_CHECK  = 1000ns;
  localparam int      OUTPUTS      = 8;

  logic cclk = 1'b0;
  logic lclk = 1'b0;
  logic hclk = 1'b0;

  logic         cclk_rst_n = 1'bx;
  logic         lclk_rst_n = 1'bx;
  logic         hclk_rst_n = 1'bx;
  logic         rp_tlp_valid = 1'bx;
  logic         rp_tlp_sop = 1'bx;
  logic         rp_tlp_eop = 1'bx;
  logic [255:0] rp_tlp_data = 'x;
  logic         mesh_credit_return = 1'bx;
  logic         ahb_hsel = 1'bx;
  logic [15:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 'x;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready = 1'bx;
  logic         scan_en = 1'bx;
  logic [9:0]   scan_in = 'x;

  logic         rp_tlp_ready;
  logic         rp_done_valid;
  logic         rp_done_commit;
  logic         mesh_req_valid;
  logic         mesh_req_last;
  logic [51:6]  mesh_req_addr;
  logic [255:0] mesh_req_data;
  logic [31:0]  mesh_req_parity;
  logic         mesh_active;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [9:0]   scan_out;

  sepiolite_rkb dut (
    .cclk               (cclk),
    .lclk               (lclk),
    .hclk               (hclk),
    .cclk_rst_n         (cclk_rst_n),
    .lclk_rst_n         (lclk_rst_n),
    .hclk_rst_n         (hclk_rst_n),
    .rp_tlp_valid       (rp_tlp_valid),
    .rp_tlp_ready       (rp_tlp_ready),
    .rp_tlp_sop         (rp_tlp_sop),
    .rp_tlp_eop         (rp_tlp_eop),
    .rp_tlp_data        (rp_tlp_data),
    .rp_done_valid      (rp_done_valid),
    .rp_done_commit     (rp_done_commit),
    .mesh_req_valid     (mesh_req_valid),
    .mesh_req_last      (mesh_req_last),
    .mesh_req_addr      (mesh_req_addr),
    .mesh_req_data      (mesh_req_data),
    .mesh_req_parity    (mesh_req_parity),
    .mesh_credit_return (mesh_credit_return),
    .mesh_active        (mesh_active),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  always #(CCLK_HALF) cclk = ~cclk;
  always #(LCLK_HALF) lclk = ~lclk;
  always #(HCLK_HALF) hclk = ~hclk;

  // --------------------------------------------------------------------------
  // Control outputs, sampled mid-cycle in their own clock
  // --------------------------------------------------------------------------

  // Data outputs (rp_done_commit, mesh_req_addr, mesh_req_data,
  // mesh_req_parity, ahb_hrdata) may stay unknown until their first
  // transfer, and scan_out is a data output of the chains.
  string   names [OUTPUTS] = '{"rp_tlp_ready", "rp_done_valid", "mesh_req_valid", "mesh_req_last",
                               "mesh_active", "ahb_hreadyout", "ahb_hresp", "ahb_irq"};
  bit      checking;
  bit      seen_unknown  [OUTPUTS];
  int      samples       [OUTPUTS];
  int      unknowns      [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown  [OUTPUTS];
  logic    last_value    [OUTPUTS];

  task automatic sample(input int index, input logic value);
    last_value[index] = value;
    if ($isunknown(value)) begin
      seen_unknown[index] = 1'b1;
      last_unknown[index] = $realtime;
    end
    if (checking) begin
      samples[index]++;
      if ($isunknown(value)) begin
        if (unknowns[index] == 0)
          first_unknown[index] = $realtime;
        unknowns[index]++;
      end
    end
  endtask

  always @(negedge lclk) begin
    sample(0, rp_tlp_ready);
    sample(1, rp_done_valid);
  end

  always @(negedge cclk) begin
    sample(2, mesh_req_valid);
    sample(3, mesh_req_last);
    sample(4, mesh_active);
  end

  always @(negedge hclk) begin
    sample(5, ahb_hreadyout);
    sample(6, ahb_hresp);
    sample(7, ahb_irq);
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  string reset_names [3] = '{"cclk_rst_n", "lclk_rst_n", "hclk_rst_n"};

  task automatic reset_alone(input int domain);
    case (domain)
      0:       cclk_rst_n = 1'b0;
      1:       lclk_rst_n = 1'b0;
      default: hclk_rst_n = 1'b0;
    endcase
    $display("%0.1f ns: %s alone", $realtime, reset_names[domain]);
    #(RESET_LENGTH);
    cclk_rst_n = 1'b1;
    lclk_rst_n = 1'b1;
    hclk_rst_n = 1'b1;
    #(ALONE_CHECK);
  endtask

  initial begin
    bit failed;

    // every input unknown, clocks running
    #(10ns);

    // idle controls, data inputs stay unknown
    scan_en            = 1'b0;
    rp_tlp_valid       = 1'b0;
    mesh_credit_return = 1'b0;
    ahb_hsel           = 1'b0;
    ahb_hready         = 1'b1;
    cclk_rst_n         = 1'b0;
    lclk_rst_n         = 1'b0;
    hclk_rst_n         = 1'b0;
    #(RESET_LENGTH);
    cclk_rst_n = 1'b1;
    lclk_rst_n = 1'b1;
    hclk_rst_n = 1'b1;
    $display("%0.1f ns: all resets released", $realtime);

    #(SETTLE);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (seen_unknown[index])
        $display("%-14s %b, last unknown at %0.1f ns", names[index], last_value[index], last_unknown[index]);
      else
        $display("%-14s %b, never unknown", names[index], last_value[index]);
    end
    checking = 1'b1;
    #(IDLE_CHECK);

    // each reset alone, its edges clear of the clock edges
    #(0.3ns);
    reset_alone(0);
    #(0.7ns);
    reset_alone(1);
    #(1.1ns);
    reset_alone(2);

    failed = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        $display("%-14s never sampled", names[index]);
        failed = 1'b1;
      end
      else if (unknowns[index] != 0) begin
        $display("%-14s unknown in %0d of %0d samples, first at %0.1f ns",
                 names[index], unknowns[index], samples[index], first_unknown[index]);
        failed = 1'b1;
      end
      else
        $display("%-14s known in all %0d samples, last %b", names[index], samples[index], last_value[index]);
    end
    if (failed)
      $display("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish(0);
  end

endmodule
