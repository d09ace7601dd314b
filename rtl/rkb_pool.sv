// ============================================================================
// rkb_pool.sv -- AES job scheduler and round engines
// ============================================================================

module rkb_pool #(
  parameter int ENGINES = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // tag-mask jobs, AES-256
  input  logic                   mask_valid,
  output logic                   mask_ready,
  input  logic [3:0]             mask_set,
  input  logic [127:0]           mask_block,
  input  logic [3:0]             mask_tag,

  // counter-block jobs, AES-256
  input  logic                   ctr_valid,
  output logic                   ctr_ready,
  input  logic [3:0]             ctr_set,
  input  logic [127:0]           ctr_block,
  input  logic [5:0]             ctr_tag,

  // XTS tweak jobs, AES-128 under the tweak key
  input  logic                   twk_valid,
  output logic                   twk_ready,
  input  logic [3:0]             twk_domain,
  input  logic [127:0]           twk_block,
  input  logic [5:0]             twk_tag,

  // XTS data jobs, AES-128 under the data key
  input  logic                   xd_valid,
  output logic                   xd_ready,
  input  logic [3:0]             xd_domain,
  input  logic [127:0]           xd_block,
  input  logic [5:0]             xd_tag,

  // hash-subkey jobs
  input  logic                   hk_valid,
  output logic                   hk_ready,
  input  logic [3:0]             hk_set,
  output logic                   hk_res_valid,
  output logic [127:0]           hk_res_data,

  // key-store writes to every engine
  input  logic                   ksw_valid,
  output logic                   ksw_ready,
  input  logic [1:0]             ksw_macro,
  input  logic [7:0]             ksw_row,
  input  logic [127:0]           ksw_data,

  // hash-subkey reads from engine 0
  input  logic                   hf_valid,
  output logic                   hf_ready,
  input  logic [3:0]             hf_set,
  output logic                   hf_data_valid,
  output logic [127:0]           hf_data,

  // results
  output logic [ENGINES-1:0]     res_valid,
  output logic [ENGINES*3-1:0]   res_kind,
  output logic [ENGINES*6-1:0]   res_tag,
  output logic [ENGINES*128-1:0] res_data,

  // status
  output logic                   idle,
  output logic                   slot_wait,
  output logic                   slot_empty_wait
);

  localparam int SLOTS       = 2 * ENGINES;
  localparam int ENGINE_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  // job kinds
  localparam logic [2:0] KIND_HKEY  = 3'd0;
  localparam logic [2:0] KIND_MASK  = 3'd1;
  localparam logic [2:0] KIND_CTR   = 3'd2;
  localparam logic [2:0] KIND_TWEAK = 3'd3;
  localparam logic [2:0] KIND_DATA  = 3'd4;

  // engine-side signals
  logic [SLOTS-1:0]       slot_free;
  logic [SLOTS-1:0]       slot_active;
  logic [ENGINES-1:0]     engine_write_done;
  logic [ENGINES-1:0]     engine_result_valid;
  logic [ENGINES*3-1:0]   engine_result_kind;
  logic [ENGINES*6-1:0]   engine_result_tag;
  logic [ENGINES*128-1:0] engine_result_data;
  logic [ENGINES-1:0]     engine_idle;
  logic [ENGINES-1:0]     engine_wait_fetch;
  logic [ENGINES-1:0]     engine_wait_empty;
  logic [ENGINES-1:0]     engine_hkey_valid;
  logic [ENGINES*128-1:0] engine_hkey_data;

  // ==========================================================================
  // Job intake
  // ==========================================================================

  // Jobs pass through one staging register, so the source buses and the
  // next-block registers of the engines each get a whole cycle of wire.
  logic         staged_valid;
  logic [2:0]   staged_kind;
  logic [5:0]   staged_tag;
  logic [3:0]   staged_index;
  logic [127:0] staged_block;
  logic         staged_gclk;

  logic         intake_open;
  logic [2:0]   fair_valid;
  logic [1:0]   turn;
  logic [2:0]   fair_grant;
  logic         grant_hkey;
  logic         grant_mask;
  logic         grant_any;

  logic [2:0]   intake_kind;
  logic [5:0]   intake_tag;
  logic [3:0]   intake_index;
  logic [127:0] intake_block;

  logic [SLOTS-1:0]       idle_free;
  logic                   any_free;
  logic [SLOTS-1:0]       preferred;
  logic                   target_found;
  logic [ENGINE_BITS-1:0] target_engine;
  logic                   target_slot;
  logic                   assign_job;

  assign assign_job  = staged_valid & any_free;
  assign intake_open = ~staged_valid | any_free;

  // hash-subkey job, then tag mask, then the others in turn
  assign fair_valid = {xd_valid, twk_valid, ctr_valid};

  always_comb begin
    fair_grant = 3'b000;
    for (int k = 0; k < 3; k++) begin
      if (fair_valid[(int'(turn) + k) % 3] && fair_grant == 3'b000)
        fair_grant[(int'(turn) + k) % 3] = 1'b1;
    end
    if (!intake_open || hk_valid || mask_valid)
      fair_grant = 3'b000;
  end

  assign grant_hkey = intake_open & hk_valid;
  assign grant_mask = intake_open & ~hk_valid & mask_valid;
  assign grant_any  = grant_hkey | grant_mask | (|fair_grant);

  assign hk_ready   = grant_hkey;
  assign mask_ready = grant_mask;
  assign ctr_ready  = fair_grant[0];
  assign twk_ready  = fair_grant[1];
  assign xd_ready   = fair_grant[2];

  always_ff @(posedge clk) begin
    if (rst)
      turn <= 2'd0;
    else if (fair_grant[0])
      turn <= 2'd1;
    else if (fair_grant[1])
      turn <= 2'd2;
    else if (fair_grant[2])
      turn <= 2'd0;
  end

  always_comb begin
    intake_kind  = KIND_HKEY;
    intake_tag   = 6'd0;
    intake_index = hk_set;
    intake_block = 128'd0;
    if (grant_mask) begin
      intake_kind  = KIND_MASK;
      intake_tag   = {2'b00, mask_tag};
      intake_index = mask_set;
      intake_block = mask_block;
    end
    else if (fair_grant[0]) begin
      intake_kind  = KIND_CTR;
      intake_tag   = ctr_tag;
      intake_index = ctr_set;
      intake_block = ctr_block;
    end
    else if (fair_grant[1]) begin
      intake_kind  = KIND_TWEAK;
      intake_tag   = twk_tag;
      intake_index = twk_domain;
      intake_block = twk_block;
    end
    else if (fair_grant[2]) begin
      intake_kind  = KIND_DATA;
      intake_tag   = xd_tag;
      intake_index = xd_domain;
      intake_block = xd_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      staged_valid <= 1'b0;
    else
      staged_valid <= grant_any | (staged_valid & ~any_free);
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      staged_kind  <= intake_kind;
      staged_tag   <= intake_tag;
      staged_index <= intake_index;
    end
  end

  rkb_clock_gate u_gate_staged (
    .clk     (clk),
    .enable  (grant_any),
    .scan_en (scan_en),
    .gclk    (staged_gclk)
  );

  always_ff @(posedge staged_gclk) begin
    staged_block <= intake_block;
  end

  // ==========================================================================
  // Job assignment
  // ==========================================================================

  // A free next-block register whose slot is idle starts at once. Slot 0 of
  // every engine is tried before slot 1, so light traffic spreads over the
  // engines.
  assign idle_free = slot_free & ~slot_active;
  assign any_free  = |slot_free;
  assign preferred = (|idle_free) ? idle_free : slot_free;

  always_comb begin
    target_found  = 1'b0;
    target_engine = '0;
    target_slot   = 1'b0;
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (preferred[2*e + s] && !target_found) begin
          target_found  = 1'b1;
          target_engine = ENGINE_BITS'(e);
          target_slot   = 1'(s);
        end
      end
    end
  end

  // ==========================================================================
  // Key-store write broadcast
  // ==========================================================================

  logic [ENGINES-1:0] write_pending;
  logic [1:0]         write_macro;
  logic [7:0]         write_row;
  logic [127:0]       write_data;
  logic               write_take;
  logic               write_gclk;

  assign ksw_ready  = ~|write_pending;
  assign write_take = ksw_valid & ksw_ready;

  always_ff @(posedge clk) begin
    if (rst)
      write_pending <= '0;
    else if (write_take)
      write_pending <= '1;
    else
      write_pending <= write_pending & ~engine_write_done;
  end

  rkb_clock_gate u_gate_write (
    .clk     (clk),
    .enable  (write_take),
    .scan_en (scan_en),
    .gclk    (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    write_macro <= ksw_macro;
    write_row   <= ksw_row;
    write_data  <= ksw_data;
  end

  // ==========================================================================
  // Hash-subkey read
  // ==========================================================================

  // Engine 0 always has one of the two copies free, so a request is never
  // refused and is issued to the key store in the next cycle.
  logic       hkey_request;
  logic [3:0] hkey_request_set;

  assign hf_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (rst)
      hkey_request <= 1'b0;
    else
      hkey_request <= hf_valid;
  end

  always_ff @(posedge clk) begin
    if (hf_valid)
      hkey_request_set <= hf_set;
  end

  // only engine 0 is asked, so the others answer with zero
  always_comb begin
    hf_data_valid = 1'b0;
    hf_data       = 128'd0;
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_hkey_valid[e]) begin
        hf_data_valid = 1'b1;
        hf_data       = hf_data | engine_hkey_data[128*e +: 128];
      end
    end
  end

  // ==========================================================================
  // Engines
  // ==========================================================================

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic job_valid;
    logic hkey_valid;

    assign job_valid  = assign_job && target_engine == ENGINE_BITS'(e);
    assign hkey_valid = (e == 0) && hkey_request;

    rkb_engine u_engine (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .job_valid       (job_valid),
      .job_slot        (target_slot),
      .job_kind        (staged_kind),
      .job_tag         (staged_tag),
      .job_index       (staged_index),
      .job_block       (staged_block),
      .next_free       (slot_free[2*e +: 2]),
      .slot_active     (slot_active[2*e +: 2]),
      .write_valid     (write_pending[e]),
      .write_macro     (write_macro),
      .write_row       (write_row),
      .write_data      (write_data),
      .write_done      (engine_write_done[e]),
      .hkey_valid      (hkey_valid),
      .hkey_set        (hkey_request_set),
      .hkey_data_valid (engine_hkey_valid[e]),
      .hkey_data       (engine_hkey_data[128*e +: 128]),
      .result_valid    (engine_result_valid[e]),
      .result_kind     (engine_result_kind[3*e +: 3]),
      .result_tag      (engine_result_tag[6*e +: 6]),
      .result_data     (engine_result_data[128*e +: 128]),
      .idle            (engine_idle[e]),
      .wait_fetch      (engine_wait_fetch[e]),
      .wait_empty      (engine_wait_empty[e])
    );

    assign res_valid[e] = engine_result_valid[e] && engine_result_kind[3*e +: 3] != KIND_HKEY;
  end

  assign res_kind = engine_result_kind;
  assign res_tag  = engine_result_tag;
  assign res_data = engine_result_data;

  // hash-subkey result, one job at a time
  always_comb begin
    hk_res_valid = 1'b0;
    hk_res_data  = 128'd0;
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_result_valid[e] && engine_result_kind[3*e +: 3] == KIND_HKEY) begin
        hk_res_valid = 1'b1;
        hk_res_data  = hk_res_data | engine_result_data[128*e +: 128];
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic work_queued;

  assign work_queued = staged_valid | hk_valid | mask_valid | ctr_valid | twk_valid | xd_valid;
  assign idle        = ~staged_valid & (&engine_idle);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_wait       <= 1'b0;
      slot_empty_wait <= 1'b0;
    end
    else begin
      slot_wait       <= |engine_wait_fetch;
      slot_empty_wait <= (|engine_wait_empty) & work_queued;
    end
  end

endmodule
