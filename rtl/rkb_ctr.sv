// ============================================================================
// rkb_ctr.sv -- GCM counter blocks, keystream window and decryption
// ============================================================================

module rkb_ctr (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // descriptor from the parser
  input  logic                   push_valid,
  input  logic [3:0]             push_seq,
  input  logic                   push_skip,
  input  logic                   push_aborted,
  input  logic [3:0]             push_reason,
  input  logic [3:0]             push_ks,
  input  logic [63:0]            push_count,
  input  logic [3:0]             push_beats,
  input  logic [7:0]             push_start,
  input  logic [7:0]             push_hold_base,
  output logic                   queue_room,

  // engine pool
  output logic                   mask_valid,
  input  logic                   mask_ready,
  output logic [3:0]             mask_set,
  output logic [127:0]           mask_block,
  output logic [3:0]             mask_tag,
  output logic                   ctr_valid,
  input  logic                   ctr_ready,
  output logic [3:0]             ctr_set,
  output logic [127:0]           ctr_block,
  output logic [5:0]             ctr_tag,
  input  logic                   res_valid,
  input  logic [2:0]             res_kind,
  input  logic [5:0]             res_tag,
  input  logic [127:0]           res_data,

  // crossing buffer, decryption cursor
  input  logic [7:0]             wr_ptr,
  input  logic [7:0]             hdr_ptr,
  output logic                   decr_re,
  output logic [6:0]             decr_addr,
  input  logic                   decr_grant,
  input  logic [255:0]           rd_data,
  output logic [7:0]             decr_pos,

  // hold buffer
  input  logic [15:0]            abandon,
  output logic                   hw_valid,
  input  logic                   hw_ready,
  output logic [7:0]             hw_slot,
  output logic                   hw_half,
  output logic [255:0]           hw_data,
  output logic                   line_done,
  output logic [3:0]             line_done_seq,
  output logic                   decrypt_done,
  output logic [3:0]             decrypt_done_seq
);

  localparam int DEPTH  = 4;
  localparam int WINDOW = 16;

  function automatic logic [127:0] block_of(input logic [255:0] beat, input logic half);
    logic [127:0] bytes;
    logic [127:0] block;
    bytes = half ? beat[255:128] : beat[127:0];
    for (int k = 0; k < 16; k++)
      block[127-8*k -: 8] = bytes[8*k +: 8];
    return block;
  endfunction

  // queue of TLPs
  logic [3:0]   q_seq     [DEPTH];
  logic         q_decrypt [DEPTH];
  logic         q_mask    [DEPTH];
  logic [3:0]   q_ks      [DEPTH];
  logic [63:0]  q_count   [DEPTH];
  logic [3:0]   q_beats   [DEPTH];
  logic [7:0]   q_start   [DEPTH];
  logic [7:0]   q_base    [DEPTH];
  logic [4:0]   q_issued  [DEPTH];

  logic [2:0]   tail;
  logic [2:0]   mask_ptr;
  logic [2:0]   issue_ptr;
  logic [2:0]   head;

  // issue and consume state
  logic [4:0]   issue_block;
  logic [7:0]   issue_count;
  logic [7:0]   consume_count;
  logic [4:0]   consume_block;
  logic         issue_active;
  logic         issue_stop;
  logic         issue_window_room;

  // keystream window
  logic [WINDOW-1:0] window_valid;
  logic [127:0]      window_data [WINDOW];

  logic         head_valid;
  logic [1:0]   head_index;
  logic         head_abandon;
  logic         head_issue_final;
  logic [4:0]   head_issued;
  logic [4:0]   head_blocks;
  logic [3:0]   window_index;
  logic [3:0]   window_next;
  logic         pair_ready;
  logic [7:0]   beat_pos;
  logic         beat_available;
  logic         read_pending;
  logic         write_pending;
  logic [255:0] plain_q;
  logic         drop_block;
  logic         head_finish;

  assign queue_room = (tail - head) < 3'(DEPTH);

  // ==========================================================================
  // Queue
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (push_valid) begin
      q_seq[tail[1:0]]     <= push_seq;
      q_decrypt[tail[1:0]] <= ~push_skip & ~push_aborted & (push_reason == 4'd0);
      q_mask[tail[1:0]]    <= ~push_skip;
      q_ks[tail[1:0]]      <= push_ks;
      q_count[tail[1:0]]   <= push_count;
      q_beats[tail[1:0]]   <= push_beats;
      q_start[tail[1:0]]   <= push_start;
      q_base[tail[1:0]]    <= push_hold_base;
    end
  end

  // ==========================================================================
  // Tag-mask job E(K, J0)
  // ==========================================================================

  always_comb begin
    mask_valid = (mask_ptr != tail) & q_mask[mask_ptr[1:0]];
    mask_set   = q_ks[mask_ptr[1:0]];
    mask_block = {29'd0, q_ks[mask_ptr[1:0]][3:1], q_count[mask_ptr[1:0]], 32'd1};
    mask_tag   = q_seq[mask_ptr[1:0]];
  end

  // ==========================================================================
  // Counter blocks
  // ==========================================================================

  assign issue_active      = issue_ptr != tail;
  assign issue_window_room = (issue_count - consume_count) < 8'(WINDOW);
  assign issue_stop        = ~q_decrypt[issue_ptr[1:0]] | abandon[q_seq[issue_ptr[1:0]]] |
                             (issue_block == {q_beats[issue_ptr[1:0]], 1'b0});

  always_comb begin
    ctr_valid = issue_active & ~issue_stop & issue_window_room;
    ctr_set   = q_ks[issue_ptr[1:0]];
    ctr_block = {29'd0, q_ks[issue_ptr[1:0]][3:1], q_count[issue_ptr[1:0]], 27'd0, issue_block + 5'd2};
    ctr_tag   = {2'd0, issue_count[3:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail        <= 3'd0;
      mask_ptr    <= 3'd0;
      issue_ptr   <= 3'd0;
      issue_block <= 5'd0;
      issue_count <= 8'd0;
    end
    else begin
      if (push_valid)
        tail <= tail + 3'd1;

      if ((mask_ptr != tail) & (~q_mask[mask_ptr[1:0]] | mask_ready))
        mask_ptr <= mask_ptr + 3'd1;

      if (issue_active & issue_stop) begin
        q_issued[issue_ptr[1:0]] <= issue_block;
        issue_ptr                <= issue_ptr + 3'd1;
        issue_block              <= 5'd0;
      end
      else if (ctr_valid & ctr_ready) begin
        issue_block <= issue_block + 5'd1;
        issue_count <= issue_count + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Keystream window, one clock gate per entry
  // ==========================================================================

  for (genvar w = 0; w < WINDOW; w++) begin : g_window
    logic         hit;
    logic         entry_clk;
    logic [127:0] entry_q;

    assign hit   = res_valid & (res_kind == 3'd2) & (res_tag[3:0] == 4'(w));

    rkb_clock_gate u_gate (
      .clk     (clk),
      .enable  (hit),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= res_data;
    end

    assign window_data[w] = entry_q;

    always_ff @(posedge clk) begin
      if (rst)
        window_valid[w] <= 1'b0;
      else if (hit)
        window_valid[w] <= 1'b1;
      else if ((drop_block & (window_index == 4'(w))) |
               (decr_re & decr_grant & ((window_index == 4'(w)) | (window_next == 4'(w)))))
        window_valid[w] <= 1'b0;
    end
  end

  // ==========================================================================
  // Decryption of the head TLP, one beat at a time
  // ==========================================================================

  assign head_valid       = head != tail;
  assign head_index       = head[1:0];
  assign head_abandon     = abandon[q_seq[head_index]] | ~q_decrypt[head_index];
  assign head_issue_final = issue_ptr != head;
  assign head_issued      = head_issue_final ? q_issued[head_index] : issue_block;
  assign head_blocks      = {q_beats[head_index], 1'b0};
  assign window_index     = consume_count[3:0];
  assign window_next      = consume_count[3:0] + 4'd1;
  assign pair_ready       = window_valid[window_index] & window_valid[window_next];
  assign beat_pos         = q_start[head_index] + 8'd1 + {4'd0, consume_block[4:1]};
  assign beat_available   = (wr_ptr - beat_pos - 8'd1) < 8'd128;

  assign decr_re   = head_valid & ~head_abandon & ~read_pending & ~write_pending &
                     (consume_block != head_blocks) & pair_ready & beat_available;
  assign decr_addr = beat_pos[6:0];

  // an abandoned TLP still drains the keystream of the blocks it issued
  assign drop_block  = head_valid & head_abandon & ~read_pending & ~write_pending &
                       (consume_block < head_issued) & window_valid[window_index];
  assign head_finish = head_valid & ~read_pending & ~write_pending & head_issue_final &
                       (mask_ptr != head) &
                       (head_abandon ? (consume_block >= head_issued) : (consume_block == head_blocks));

  always_ff @(posedge clk) begin
    if (rst) begin
      head          <= 3'd0;
      consume_count <= 8'd0;
      consume_block <= 5'd0;
      read_pending  <= 1'b0;
      write_pending <= 1'b0;
    end
    else begin
      read_pending <= decr_re & decr_grant;

      if (decr_re & decr_grant) begin
        consume_count <= consume_count + 8'd2;
        consume_block <= consume_block + 5'd2;
      end
      else if (drop_block) begin
        consume_count <= consume_count + 8'd1;
        consume_block <= consume_block + 5'd1;
      end
      else if (head_finish) begin
        head          <= head + 3'd1;
        consume_block <= 5'd0;
      end

      if (read_pending)
        write_pending <= 1'b1;
      else if (hw_ready)
        write_pending <= 1'b0;
    end
  end

  // Keystream pair first, then XOR with the ciphertext beat in place. The
  // pair is loaded in every idle cycle rather than on the read grant, so the
  // wide load enable depends on registered terms only.
  always_ff @(posedge clk) begin
    if (~read_pending & ~write_pending) begin
      plain_q <= {window_data[window_next], window_data[window_index]};
      hw_slot <= q_base[head_index] + {5'd0, consume_block[4:2]};
      hw_half <= consume_block[1];
    end
    else if (read_pending)
      plain_q <= plain_q ^ {block_of(rd_data, 1'b1), block_of(rd_data, 1'b0)};
  end

  assign hw_valid = write_pending;
  assign hw_data  = plain_q;

  assign line_done        = hw_valid & hw_ready & hw_half;
  assign line_done_seq    = q_seq[head_index];
  assign decrypt_done     = head_finish;
  assign decrypt_done_seq = q_seq[head_index];

  // ==========================================================================
  // Oldest crossing-buffer entry still to be decrypted
  // ==========================================================================

  always_comb begin
    if (~head_valid)
      decr_pos = hdr_ptr;
    else if (head_abandon)
      decr_pos = q_start[head_index];
    else
      decr_pos = beat_pos;
  end

endmodule
