// ============================================================================
// rkb_hold.sv -- hold buffer, TLP records, key and drain fences
// ============================================================================

module rkb_hold (
  input  logic         clk,
  input  logic         rst,
  input  logic         abort,

  // descriptor from the parser
  input  logic         push_valid,
  input  logic [3:0]   push_seq,
  input  logic         push_skip,
  input  logic         push_aborted,
  input  logic [3:0]   push_reason,
  input  logic [3:0]   push_ks,
  input  logic [51:6]  push_line,
  input  logic [3:0]   push_beats,
  input  logic [3:0]   push_domain,
  input  logic         parse_active,
  input  logic [3:0]   parse_ks,
  output logic [7:0]   hold_base,
  output logic         room_ok,

  // decision and decryption progress
  input  logic         decide_valid,
  input  logic [3:0]   decide_seq,
  input  logic         decide_commit,
  input  logic         line_done,
  input  logic [3:0]   line_done_seq,
  input  logic         decrypt_done,
  input  logic [3:0]   decrypt_done_seq,
  output logic [15:0]  abandon,

  // plaintext writes
  input  logic         hw_valid,
  output logic         hw_ready,
  input  logic [7:0]   hw_slot,
  input  logic         hw_half,
  input  logic [255:0] hw_data,

  // committed lines to XTS
  output logic         x_valid,
  output logic [7:0]   x_slot,
  output logic [51:6]  x_line,
  output logic [3:0]   x_domain,
  output logic [3:0]   x_seq,
  input  logic         x_take,
  input  logic         xr_valid,
  input  logic [7:0]   xr_slot,
  output logic [511:0] xr_data,
  input  logic         sent_valid,
  input  logic [3:0]   sent_seq,

  // fences
  output logic [15:0]  set_in_use,
  output logic [15:0]  domain_in_use,
  input  logic         table_written,
  output logic         drain_pending
);

  localparam logic [8:0] ROOM_LINES = 9'd4;

  logic [15:0]  rec_valid;
  logic [15:0]  rec_uses_set;
  logic [15:0]  rec_uses_domain;
  logic [15:0]  rec_decided;
  logic [15:0]  rec_committed;
  logic [15:0]  rec_aborted;
  logic [15:0]  rec_decrypted;
  logic [15:0]  decide_now;
  logic [3:0]   rec_ks         [16];
  logic [3:0]   rec_domain     [16];
  logic [51:6]  rec_line       [16];
  logic [2:0]   rec_lines      [16];
  logic [7:0]   rec_base       [16];
  logic [2:0]   rec_lines_done [16];
  logic [2:0]   rec_lines_sent [16];

  logic [3:0]   head;
  logic [4:0]   record_count;
  logic [8:0]   alloc_ptr;
  logic [8:0]   free_ptr;
  logic         retire;
  logic         push_uses_domain;
  logic [2:0]   push_lines;

  logic [3:0]   xts_seq;
  logic [2:0]   xts_line;
  logic         xts_skip;

  logic [7:0]   drain_count;

  assign push_uses_domain = ~push_skip & ~push_aborted & ~abort & (push_reason == 4'd0);
  assign push_lines       = push_uses_domain ? push_beats[3:1] : 3'd0;
  assign hold_base        = alloc_ptr[7:0];

  // ==========================================================================
  // Records
  // ==========================================================================

  // A decision that lands with an abort wins: the record is decided in that
  // edge, so it must not also be aborted.
  assign decide_now = decide_valid ? (16'd1 << decide_seq) : 16'd0;

  assign retire = rec_valid[head] & rec_decided[head] & rec_decrypted[head] &
                  (~rec_committed[head] | (rec_lines_sent[head] == rec_lines[head]));

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid    <= '0;
      head         <= 4'd0;
      record_count <= 5'd0;
      alloc_ptr    <= 9'd0;
      free_ptr     <= 9'd0;
    end
    else begin
      if (push_valid) begin
        rec_valid[push_seq]       <= 1'b1;
        rec_uses_set[push_seq]    <= ~push_skip;
        rec_uses_domain[push_seq] <= push_uses_domain;
        rec_decided[push_seq]     <= 1'b0;
        rec_committed[push_seq]   <= 1'b0;
        rec_aborted[push_seq]     <= push_aborted | abort;
        rec_decrypted[push_seq]   <= 1'b0;
        rec_lines_done[push_seq]  <= 3'd0;
        rec_lines_sent[push_seq]  <= 3'd0;
        alloc_ptr                 <= alloc_ptr + {6'd0, push_lines};
      end
      if (retire) begin
        rec_valid[head] <= 1'b0;
        head            <= head + 4'd1;
        free_ptr        <= free_ptr + {6'd0, rec_lines[head]};
      end
      record_count <= record_count + {4'd0, push_valid} - {4'd0, retire};

      if (abort)
        rec_aborted <= rec_aborted | (rec_valid & ~rec_decided & ~decide_now);
      if (decide_valid) begin
        rec_decided[decide_seq]   <= 1'b1;
        rec_committed[decide_seq] <= decide_commit;
      end
      if (decrypt_done)
        rec_decrypted[decrypt_done_seq] <= 1'b1;
      if (line_done)
        rec_lines_done[line_done_seq] <= rec_lines_done[line_done_seq] + 3'd1;
      if (sent_valid)
        rec_lines_sent[sent_seq] <= rec_lines_sent[sent_seq] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      rec_ks[push_seq]     <= push_ks;
      rec_domain[push_seq] <= push_domain;
      rec_line[push_seq]   <= push_line;
      rec_lines[push_seq]  <= push_lines;
      rec_base[push_seq]   <= alloc_ptr[7:0];
    end
  end

  assign abandon = rec_valid & ((rec_decided & ~rec_committed) | rec_aborted);

  // From the present count: a push in the previous edge is already seen, so
  // a token is never granted on a record that has just been taken.
  assign room_ok = ~rst & (record_count < 5'd16) &
                   ((9'd256 - (alloc_ptr - free_ptr)) >= ROOM_LINES);

  // ==========================================================================
  // Committed lines to XTS, in record order
  // ==========================================================================

  assign x_valid  = rec_valid[xts_seq] & rec_decided[xts_seq] & rec_committed[xts_seq] &
                    (rec_lines_done[xts_seq] > xts_line);
  assign x_slot   = rec_base[xts_seq] + {5'd0, xts_line};
  assign x_line   = rec_line[xts_seq] + {43'd0, xts_line};
  assign x_domain = rec_domain[xts_seq];
  assign x_seq    = xts_seq;
  assign xts_skip = rec_valid[xts_seq] & rec_decided[xts_seq] & ~rec_committed[xts_seq];

  always_ff @(posedge clk) begin
    if (rst) begin
      xts_seq  <= 4'd0;
      xts_line <= 3'd0;
    end
    else if (xts_skip)
      xts_seq <= xts_seq + 4'd1;
    else if (x_take) begin
      if (xts_line == rec_lines[xts_seq] - 3'd1) begin
        xts_seq  <= xts_seq + 4'd1;
        xts_line <= 3'd0;
      end
      else
        xts_line <= xts_line + 3'd1;
    end
  end

  // ==========================================================================
  // Banks: bank j holds block j of a line; XTS reads have priority
  // ==========================================================================

  assign hw_ready = ~xr_valid;

  for (genvar j = 0; j < 4; j++) begin : g_bank
    logic write_bank;

    assign write_bank = hw_valid & ~xr_valid & (hw_half == j[1]);

    rkb_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (xr_valid | write_bank),
      .we    (write_bank),
      .addr  (xr_valid ? xr_slot : hw_slot),
      .wdata (hw_data[128*j[0] +: 128]),
      .rdata (xr_data[128*j +: 128])
    );
  end

  // ==========================================================================
  // Fences
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      set_in_use    <= '0;
      domain_in_use <= '0;
    end
    else begin
      for (int k = 0; k < 16; k++) begin
        logic set_busy;
        logic domain_busy;
        set_busy    = parse_active & (parse_ks == 4'(k));
        domain_busy = push_valid & push_uses_domain & (push_domain == 4'(k));
        for (int r = 0; r < 16; r++) begin
          if (rec_valid[r] & rec_uses_set[r] & (rec_ks[r] == 4'(k)) &
              ~(rec_decided[r] & rec_decrypted[r]))
            set_busy = 1'b1;
          if (rec_valid[r] & rec_uses_domain[r] & (rec_domain[r] == 4'(k)) &
              ~(rec_decided[r] & ~rec_committed[r]) &
              ~(rec_decided[r] & (rec_lines_sent[r] == rec_lines[r])))
            domain_busy = 1'b1;
        end
        set_in_use[k]    <= set_busy;
        domain_in_use[k] <= domain_busy;
      end
    end
  end

  // TLPs parsed before the last table write, retired in order
  always_ff @(posedge clk) begin
    if (rst)
      drain_count <= 8'd0;
    else if (table_written)
      drain_count <= {3'd0, record_count} + {7'd0, parse_active} - {7'd0, retire};
    else if (retire & (drain_count != 8'd0))
      drain_count <= drain_count - 8'd1;
  end

  assign drain_pending = drain_count != 8'd0;

endmodule
