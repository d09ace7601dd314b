// ============================================================================
// rkb_engine.sv -- AES round engine, two blocks in flight
// ============================================================================

module rkb_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // next-block assignment
  input  logic         job_valid,
  input  logic         job_slot,
  input  logic [2:0]   job_kind,
  input  logic [5:0]   job_tag,
  input  logic [3:0]   job_index,
  input  logic [127:0] job_block,
  output logic [1:0]   next_free,
  output logic [1:0]   slot_active,

  // key-store write
  input  logic         write_valid,
  input  logic [1:0]   write_macro,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  output logic         write_done,

  // hash-subkey read
  input  logic         hkey_valid,
  input  logic [3:0]   hkey_set,
  output logic         hkey_data_valid,
  output logic [127:0] hkey_data,

  // result
  output logic         result_valid,
  output logic [2:0]   result_kind,
  output logic [5:0]   result_tag,
  output logic [127:0] result_data,

  // status
  output logic         idle,
  output logic         wait_fetch,
  output logic         wait_empty
);

  // job kinds
  localparam logic [2:0] KIND_TWEAK = 3'd3;
  localparam logic [2:0] KIND_DATA  = 3'd4;

  // key-store macros
  localparam logic [1:0] MACRO_GCM   = 2'd0;
  localparam logic [1:0] MACRO_DATA  = 2'd1;
  localparam logic [1:0] MACRO_TWEAK = 2'd2;

  // second copies of round-0 keys and H
  localparam logic [3:0] COPY_GCM_DATA = 4'hB;
  localparam logic [3:0] COPY_TWEAK_H  = 4'hC;

  // forced write after this many blocked cycles
  localparam logic [1:0] WRITE_PATIENCE = 2'd3;

  // ==========================================================================
  // Next-block registers
  // ==========================================================================

  logic [1:0]   next_valid;
  logic [1:0]   next_whitened;
  logic [2:0]   next_kind    [2];
  logic [5:0]   next_tag     [2];
  logic [3:0]   next_index   [2];
  logic [7:0]   next_base    [2];
  logic [127:0] next_block   [2];

  logic [1:0]   next_macro   [2];
  logic [1:0]   next_copy    [2];
  logic [7:0]   next_copy_row [2];
  logic [1:0]   next_short;

  logic [7:0]   job_base;

  // first round-key row of the job
  always_comb begin
    if (job_kind == KIND_TWEAK || job_kind == KIND_DATA)
      job_base = {job_index, 3'b000} + {3'b000, job_index, 1'b0} + {4'b0000, job_index};
    else
      job_base = {job_index, 4'b0000};
  end

  // key macros and copy rows of each slot's next block
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      case (next_kind[s])
        KIND_TWEAK: begin
          next_macro[s]    = MACRO_TWEAK;
          next_copy[s]     = MACRO_DATA;
          next_copy_row[s] = {COPY_TWEAK_H, next_index[s]};
          next_short[s]    = 1'b1;
        end
        KIND_DATA: begin
          next_macro[s]    = MACRO_DATA;
          next_copy[s]     = MACRO_TWEAK;
          next_copy_row[s] = {COPY_GCM_DATA, next_index[s]};
          next_short[s]    = 1'b1;
        end
        default: begin
          next_macro[s]    = MACRO_GCM;
          next_copy[s]     = MACRO_DATA;
          next_copy_row[s] = {COPY_GCM_DATA, next_index[s]};
          next_short[s]    = 1'b0;
        end
      endcase
    end
  end

  assign next_free = ~next_valid;

  // ==========================================================================
  // Round pipeline registers
  // ==========================================================================

  logic [127:0] state;
  logic [127:0] substituted;
  logic         phase;
  logic         stall;

  logic         stage1_valid;
  logic [2:0]   stage1_kind;
  logic [5:0]   stage1_tag;
  logic [1:0]   stage1_macro;
  logic [7:0]   stage1_row;
  logic [3:0]   stage1_round;
  logic         stage1_short;

  logic         stage2_valid;
  logic [2:0]   stage2_kind;
  logic [5:0]   stage2_tag;
  logic [1:0]   stage2_macro;
  logic [7:0]   stage2_row;
  logic [3:0]   stage2_round;
  logic         stage2_short;
  logic         stage2_final;

  // ==========================================================================
  // Key-store port arbitration
  // ==========================================================================

  logic [127:0] store_rdata  [3];
  logic [2:0]   store_ce;
  logic [2:0]   store_we;
  logic [7:0]   store_addr   [3];

  logic         read_valid;
  logic [1:0]   read_macro;
  logic [7:0]   read_row;
  logic         read_go;
  logic [2:0]   busy_round;
  logic [1:0]   hkey_macro;
  logic [2:0]   busy_hkey;
  logic [2:0]   busy_early;
  logic [1:0]   fetch_want;
  logic [1:0]   fetch_primary;
  logic [1:0]   fetch_copy;
  logic [1:0]   fetch_can;
  logic         fetch_go;
  logic         fetch_slot;
  logic [1:0]   fetch_macro;
  logic [7:0]   fetch_row;
  logic [2:0]   fetch_options;
  logic         write_free;
  logic         write_force;
  logic         skip_read;
  logic [1:0]   write_wait;

  logic         fetch_pending;
  logic         fetch_slot_q;
  logic [1:0]   fetch_macro_q;
  logic [1:0]   round_macro_q;
  logic [1:0]   hkey_macro_q;

  // Round-key read for the block that enters stage 2 next cycle. A stall
  // cycle repeats the skipped read for the block already in stage 2.
  assign read_valid = stall | stage1_valid;
  assign read_macro = stall ? stage2_macro : stage1_macro;
  assign read_row   = stall ? stage2_row : stage1_row;

  always_comb begin
    for (int m = 0; m < 3; m++)
      busy_round[m] = read_valid && read_macro == 2'(m);
  end

  // hash-subkey read from whichever copy is free
  assign hkey_macro = busy_round[MACRO_GCM] ? MACRO_TWEAK : MACRO_GCM;

  always_comb begin
    for (int m = 0; m < 3; m++)
      busy_hkey[m] = hkey_valid && hkey_macro == 2'(m);
  end

  assign busy_early = busy_round | busy_hkey;

  // whitening-key fetch, one slot a cycle
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      fetch_want[s]    = next_valid[s] & ~next_whitened[s] & ~(fetch_pending & fetch_slot_q == 1'(s));
      fetch_primary[s] = ~busy_early[next_macro[s]];
      fetch_copy[s]    = ~busy_early[next_copy[s]];
      fetch_can[s]     = fetch_want[s] & (fetch_primary[s] | fetch_copy[s]);
    end
  end

  assign fetch_go    = |fetch_can;
  assign fetch_slot  = ~fetch_can[0];
  assign fetch_macro = fetch_primary[fetch_slot] ? next_macro[fetch_slot] : next_copy[fetch_slot];
  assign fetch_row   = fetch_primary[fetch_slot] ? next_base[fetch_slot] : next_copy_row[fetch_slot];

  // A write also yields to every macro that a pending whitening fetch could
  // use, which keeps the fetch choice off the write path.
  always_comb begin
    fetch_options = 3'b000;
    for (int s = 0; s < 2; s++) begin
      if (fetch_want[s]) begin
        fetch_options[next_macro[s]] = 1'b1;
        fetch_options[next_copy[s]]  = 1'b1;
      end
    end
  end

  // A write that has waited WRITE_PATIENCE cycles for a macro read every
  // cycle by the rounds takes it anyway; the engine then stalls one cycle
  // and repeats the skipped round-key read.
  assign write_free  = ~busy_early[write_macro] & ~fetch_options[write_macro];
  assign write_force = write_valid & ~stall & stage1_valid & (stage1_macro == write_macro)
                     & (write_wait == WRITE_PATIENCE);
  assign skip_read   = ~write_free & write_force;
  assign write_done  = write_valid & (write_free | write_force);
  assign read_go     = read_valid & ~skip_read;

  always_ff @(posedge clk) begin
    if (rst || write_done || !write_valid)
      write_wait <= 2'd0;
    else if (write_wait != WRITE_PATIENCE)
      write_wait <= write_wait + 2'd1;
  end

  // macro ports
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      store_ce[m]   = 1'b0;
      store_we[m]   = 1'b0;
      store_addr[m] = write_row;
      if (read_go && read_macro == 2'(m)) begin
        store_ce[m]   = 1'b1;
        store_addr[m] = read_row;
      end
      else if (hkey_valid && hkey_macro == 2'(m)) begin
        store_ce[m]   = 1'b1;
        store_addr[m] = (m == 0) ? {hkey_set, 4'hF} : {COPY_TWEAK_H, hkey_set};
      end
      else if (fetch_go && fetch_macro == 2'(m)) begin
        store_ce[m]   = 1'b1;
        store_addr[m] = fetch_row;
      end
      else if (write_done && write_macro == 2'(m)) begin
        store_ce[m]   = 1'b1;
        store_we[m]   = 1'b1;
      end
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_store
    rkb_sram_256x128 u_store (
      .clk   (clk),
      .ce    (store_ce[m]),
      .we    (store_we[m]),
      .addr  (store_addr[m]),
      .wdata (write_data),
      .rdata (store_rdata[m])
    );
  end

  // read-data selects for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending   <= 1'b0;
      hkey_data_valid <= 1'b0;
      stall           <= 1'b0;
    end
    else begin
      fetch_pending   <= fetch_go;
      hkey_data_valid <= hkey_valid;
      stall           <= skip_read;
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot_q  <= fetch_slot;
    fetch_macro_q <= fetch_macro;
    round_macro_q <= read_macro;
    hkey_macro_q  <= hkey_macro;
  end

  assign hkey_data = (hkey_macro_q == MACRO_GCM) ? store_rdata[MACRO_GCM] : store_rdata[MACRO_TWEAK];

  // ==========================================================================
  // Next-block register updates
  // ==========================================================================

  logic [127:0] fetch_key;
  logic [1:0]   next_load;
  logic [1:0]   next_write;
  logic [1:0]   next_whiten;
  logic [1:0]   next_clock;

  assign fetch_key = store_rdata[fetch_macro_q];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      next_write[s]  = job_valid & (job_slot == 1'(s));
      next_whiten[s] = fetch_pending & (fetch_slot_q == 1'(s));
    end
  end

  // Age of a waiting next block. A block that arrived in the last two cycles
  // cannot have its key yet, so only an older one that still lacks it counts
  // as a wait for a key-store port.
  logic [1:0] next_age [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst | next_write[s])
        next_age[s] <= 2'd0;
      else if (next_age[s] != 2'd3)
        next_age[s] <= next_age[s] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) begin
        next_valid[s]    <= 1'b0;
        next_whitened[s] <= 1'b0;
      end
      else if (next_write[s]) begin
        next_valid[s]    <= 1'b1;
        next_whitened[s] <= 1'b0;
      end
      else begin
        if (next_load[s])
          next_valid[s] <= 1'b0;
        if (next_whiten[s])
          next_whitened[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (next_write[s]) begin
        next_kind[s]  <= job_kind;
        next_tag[s]   <= job_tag;
        next_index[s] <= job_index;
        next_base[s]  <= job_base;
      end
    end
  end

  // block banks, clocked only on assignment and on the whitening XOR
  for (genvar s = 0; s < 2; s++) begin : g_next
    logic         gclk;
    logic [127:0] block;

    assign next_clock[s] = next_write[s] | next_whiten[s];

    rkb_clock_gate u_gate (
      .clk     (clk),
      .enable  (next_clock[s]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (next_write[s])
        block <= job_block;
      else
        block <= block ^ fetch_key;
    end

    assign next_block[s] = block;
  end

  // ==========================================================================
  // Stage 1: SubBytes
  // ==========================================================================

  logic [127:0] sbox_out;
  logic         substituted_clock;
  logic         substituted_gclk;

  for (genvar i = 0; i < 16; i++) begin : g_sbox
    rkb_aes_sbox u_sbox (
      .data_in  (state[8*i +: 8]),
      .data_out (sbox_out[8*i +: 8])
    );
  end

  assign substituted_clock = ~stall & stage1_valid;

  rkb_clock_gate u_gate_substituted (
    .clk     (clk),
    .enable  (substituted_clock),
    .scan_en (scan_en),
    .gclk    (substituted_gclk)
  );

  always_ff @(posedge substituted_gclk) begin
    substituted <= sbox_out;
  end

  // ==========================================================================
  // Stage 2: ShiftRows, MixColumns, AddRoundKey
  // ==========================================================================

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ ({8{value[7]}} & 8'h1B);
  endfunction

  // Byte 0 is the most significant byte, and byte 4c+r is row r of column c.
  function automatic logic [127:0] shift_rows(input logic [127:0] value);
    logic [127:0] result;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++)
        result[127 - 8*(4*c + r) -: 8] = value[127 - 8*(4*((c + r) % 4) + r) -: 8];
    end
    return result;
  endfunction

  function automatic logic [127:0] mix_columns(input logic [127:0] value);
    logic [127:0] result;
    logic [7:0]   a [4];
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++)
        a[r] = value[127 - 8*(4*c + r) -: 8];
      for (int r = 0; r < 4; r++)
        result[127 - 8*(4*c + r) -: 8] = xtime(a[r] ^ a[(r + 1) % 4]) ^ a[(r + 1) % 4]
                                       ^ a[(r + 2) % 4] ^ a[(r + 3) % 4];
    end
    return result;
  endfunction

  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] round_key;
  logic [127:0] round_out;
  logic         load;
  logic [127:0] state_next;
  logic         state_clock;
  logic         state_gclk;
  logic         result_clock;
  logic         result_gclk;

  assign shifted = shift_rows(substituted);
  assign mixed   = mix_columns(shifted);

  // Key-store data arrives late in the cycle, so it enters at the last XOR.
  assign round_key = store_rdata[round_macro_q];
  assign round_out = (stage2_final ? shifted : mixed) ^ round_key;

  // next block enters after the last round
  assign load = ~stall & (~stage2_valid | stage2_final) & next_valid[phase] & next_whitened[phase];

  always_comb begin
    for (int s = 0; s < 2; s++)
      next_load[s] = load & (phase == 1'(s));
  end

  assign state_next  = load ? next_block[phase] : round_out;
  assign state_clock = ~stall & (stage2_valid | load);

  rkb_clock_gate u_gate_state (
    .clk     (clk),
    .enable  (state_clock),
    .scan_en (scan_en),
    .gclk    (state_gclk)
  );

  always_ff @(posedge state_gclk) begin
    state <= state_next;
  end

  // ==========================================================================
  // Slot control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      phase        <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end
    else if (!stall) begin
      phase        <= ~phase;
      stage2_valid <= stage1_valid;
      stage1_valid <= load | (stage2_valid & ~stage2_final);
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage2_kind  <= stage1_kind;
      stage2_tag   <= stage1_tag;
      stage2_macro <= stage1_macro;
      stage2_row   <= stage1_row;
      stage2_round <= stage1_round;
      stage2_short <= stage1_short;
      stage2_final <= stage1_round == (stage1_short ? 4'd10 : 4'd14);
      if (load) begin
        stage1_kind  <= next_kind[phase];
        stage1_tag   <= next_tag[phase];
        stage1_macro <= next_macro[phase];
        stage1_row   <= next_base[phase] + 8'd1;
        stage1_round <= 4'd1;
        stage1_short <= next_short[phase];
      end
      else begin
        stage1_kind  <= stage2_kind;
        stage1_tag   <= stage2_tag;
        stage1_macro <= stage2_macro;
        stage1_row   <= stage2_row + 8'd1;
        stage1_round <= stage2_round + 4'd1;
        stage1_short <= stage2_short;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++)
      slot_active[s] = (phase == 1'(s)) ? stage2_valid : stage1_valid;
  end

  // ==========================================================================
  // Result register
  // ==========================================================================

  assign result_clock = ~stall & stage2_valid & stage2_final;

  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= result_clock;
  end

  rkb_clock_gate u_gate_result (
    .clk     (clk),
    .enable  (result_clock),
    .scan_en (scan_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    result_kind <= stage2_kind;
    result_tag  <= stage2_tag;
    result_data <= round_out;
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign idle       = ~stage1_valid & ~stage2_valid & ~|next_valid & ~result_valid;
  assign wait_fetch = result_clock & next_valid[phase] & ~next_whitened[phase] & (next_age[phase] == 2'd3);
  assign wait_empty = result_clock & ~(next_valid[phase] & (next_whitened[phase] | (next_age[phase] == 2'd3)));

endmodule
