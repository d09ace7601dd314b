// ============================================================================
// scan_shift_tb.sv -- shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int MAX_PATTERN = 1 << 16;
  localparam realtime HALF_PERIOD = 2.5ns;

  logic         cclk = 1'b0;
  logic         lclk = 1'b0;
  logic         hclk = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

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

  // All three clock pins run at the 200 MHz shift rate, in phase. Resets
  // stay asserted, which a shift ignores.
  sepiolite_rkb dut (
    .cclk               (cclk),
    .lclk               (lclk),
    .hclk               (hclk),
    .cclk_rst_n         (1'b0),
    .lclk_rst_n         (1'b0),
    .hclk_rst_n         (1'b0),
    .rp_tlp_valid       (1'b0),
    .rp_tlp_ready       (rp_tlp_ready),
    .rp_tlp_sop         (1'b0),
    .rp_tlp_eop         (1'b0),
    .rp_tlp_data        ('0),
    .rp_done_valid      (rp_done_valid),
    .rp_done_commit     (rp_done_commit),
    .mesh_req_valid     (mesh_req_valid),
    .mesh_req_last      (mesh_req_last),
    .mesh_req_addr      (mesh_req_addr),
    .mesh_req_data      (mesh_req_data),
    .mesh_req_parity    (mesh_req_parity),
    .mesh_credit_return (1'b0),
    .mesh_active        (mesh_active),
    .ahb_hsel           (1'b0),
    .ahb_haddr          ('0),
    .ahb_htrans         ('0),
    .ahb_hwrite         (1'b0),
    .ahb_hsize          ('0),
    .ahb_hwdata         ('0),
    .ahb_hready         (1'b1),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  always #(HALF_PERIOD) begin
    cclk = ~cclk;
    lclk = ~lclk;
    hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Patterns and check
  // --------------------------------------------------------------------------

  int unsigned seed;
  int          length     [CHAINS];
  int          invert     [CHAINS];
  bit          pattern    [CHAINS][MAX_PATTERN];
  int          size       [CHAINS];
  int          checked    [CHAINS];
  int          mismatches [CHAINS];
  int          first      [CHAINS];
  int          cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // 0011 and 0101 four times each, then a random run longer than the chain
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "chain %0d has no length", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "chain %0d has no parity", chain);
      size[chain] = length[chain] + 96;
      if (size[chain] > MAX_PATTERN)
        $fatal(1, "chain %0d is longer than the bench allows", chain);
      for (int index = 0; index < size[chain]; index++) begin
        if (index < 16)
          pattern[chain][index] = index[1];
        else if (index < 32)
          pattern[chain][index] = index[0];
        else
          pattern[chain][index] = 1'($urandom);
      end
      if (length[chain] + size[chain] > cycles)
        cycles = length[chain] + size[chain];
    end

    // Sample each output after the edge that moved it, then set the input
    // for the next edge. Bit k of the pattern leaves after length edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge cclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;

        index = cycle - length[chain];
        if (index >= 0 && index < size[chain]) begin
          expected = pattern[chain][index] ^ invert[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              first[chain] = cycle;
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < size[chain] ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0)
        $display("chain %0d checked %0d mismatches %0d first cycle %0d",
                 chain, checked[chain], mismatches[chain], first[chain]);
      else
        $display("chain %0d checked %0d mismatches 0", chain, checked[chain]);
    end
    $finish;
  end

endmodule
