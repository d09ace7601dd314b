// ============================================================================
// rkb_stream.sv -- stream table and in-order commit decision
// ============================================================================

module rkb_stream (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   abort,

  // descriptor from the parser
  input  logic                   push_valid,
  input  logic [3:0]             push_seq,
  input  logic                   push_skip,
  input  logic                   push_aborted,
  input  logic [3:0]             push_reason,
  input  logic [3:0]             push_ks,
  input  logic [63:0]            push_count,
  input  logic [15:0]            push_requester,
  input  logic [51:6]            push_line,
  output logic                   queue_room,

  // tag, tag mask and GHASH value
  input  logic                   tag_valid,
  input  logic [3:0]             tag_seq,
  input  logic [127:0]           tag_data,
  input  logic                   tag_flag,
  input  logic                   res_valid,
  input  logic [2:0]             res_kind,
  input  logic [5:0]             res_tag,
  input  logic [127:0]           res_data,
  input  logic                   ghash_done,
  input  logic [127:0]           ghash_s,

  // key loads and stream enables
  input  logic                   set_loaded_valid,
  input  logic [3:0]             set_loaded_index,
  input  logic [7:0]             insecure_clear,
  output logic [7:0]             insecure,

  // report FIFO
  output logic                   done_push,
  output logic                   done_commit,
  input  logic                   done_full,

  // registered decision
  output logic                   decide_valid,
  output logic [3:0]             decide_seq,
  output logic                   decide_commit,
  output logic                   decide_log,
  output logic [3:0]             decide_reason,
  output logic [3:0]             decide_ks,
  output logic [15:0]            decide_requester,
  output logic [51:6]            decide_line
);

  localparam int DEPTH = 4;

  localparam logic [3:0] REASON_MALFORMED = 4'd1;
  localparam logic [3:0] REASON_INSECURE  = 4'd3;
  localparam logic [3:0] REASON_STALE     = 4'd4;
  localparam logic [3:0] REASON_TAG_FAIL  = 4'd5;

  // queue entries, indexed by the low sequence bits
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_skip;
  logic [DEPTH-1:0] entry_aborted;
  logic [DEPTH-1:0] entry_tag_valid;
  logic [DEPTH-1:0] entry_mask_valid;
  logic [DEPTH-1:0] entry_flag;
  logic [3:0]       entry_reason    [DEPTH];
  logic [3:0]       entry_ks        [DEPTH];
  logic [63:0]      entry_count     [DEPTH];
  logic [15:0]      entry_requester [DEPTH];
  logic [51:6]      entry_line      [DEPTH];
  logic [127:0]     entry_expect    [DEPTH];

  logic [15:0]      set_clear;
  logic [3:0]       head_seq;
  logic [1:0]       head;
  logic [2:0]       queue_count;

  // GHASH values arrive in the order of the TLPs that ran GHASH
  logic [1:0]       hash_order [DEPTH];
  logic [1:0]       hash_write;
  logic [1:0]       hash_read;
  logic             s_held_valid;
  logic [1:0]       s_held_index;
  logic [127:0]     s_held;
  logic             s_now_valid;
  logic [1:0]       s_now_index;
  logic [127:0]     s_now;
  logic             s_consumed;

  logic [63:0]      last_count [16];
  logic             head_tag_hit;
  logic             head_mask_hit;
  logic [127:0]     head_expect;
  logic [3:0]       head_ks;
  logic [63:0]      head_count;
  logic             head_insecure;
  logic             head_stale;
  logic [1:0]       settle;
  logic             head_set_event;

  logic             head_aborted;
  logic             head_ready;
  logic             tag_match;
  logic             decide_now;
  logic             commit_now;
  logic [3:0]       reason_now;
  logic             report_now;

  assign head       = head_seq[1:0];
  assign queue_room = queue_count < 3'(DEPTH);

  // ==========================================================================
  // Queue
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid   <= '0;
      head_seq      <= 4'd0;
      queue_count   <= 3'd0;
      entry_aborted <= '0;
    end
    else begin
      if (push_valid)
        entry_valid[push_seq[1:0]] <= 1'b1;
      if (decide_now) begin
        entry_valid[head] <= 1'b0;
        head_seq          <= head_seq + 4'd1;
      end
      queue_count <= queue_count + {2'd0, push_valid} - {2'd0, decide_now};
      if (abort)
        entry_aborted <= entry_valid | entry_aborted;
      if (push_valid)
        entry_aborted[push_seq[1:0]] <= push_aborted | abort;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry_skip[push_seq[1:0]]      <= push_skip;
      entry_reason[push_seq[1:0]]    <= push_reason;
      entry_ks[push_seq[1:0]]        <= push_ks;
      entry_count[push_seq[1:0]]     <= push_count;
      entry_requester[push_seq[1:0]] <= push_requester;
      entry_line[push_seq[1:0]]      <= push_line;
    end
  end

  // expected GHASH value: tag XOR tag mask, built as both arrive
  for (genvar q = 0; q < DEPTH; q++) begin : g_expect
    logic         mask_hit;
    logic         tag_hit;

    assign mask_hit = res_valid & (res_kind == 3'd1) & (res_tag[1:0] == 2'(q));

    assign tag_hit = tag_valid & (tag_seq[1:0] == 2'(q));

    always_ff @(posedge clk) begin
      if (push_valid & (push_seq[1:0] == 2'(q))) begin
        entry_expect[q]     <= '0;
        entry_tag_valid[q]  <= 1'b0;
        entry_mask_valid[q] <= 1'b0;
      end
      else begin
        entry_expect[q] <= entry_expect[q] ^ (tag_hit ? tag_data : '0) ^ (mask_hit ? res_data : '0);
        if (tag_hit) begin
          entry_tag_valid[q] <= 1'b1;
          entry_flag[q]      <= tag_flag;
        end
        if (mask_hit)
          entry_mask_valid[q] <= 1'b1;
      end
    end
  end

  // Copies of the head entry, loaded every cycle. After the head moves they
  // are one cycle behind, and the settle count holds the next decision for
  // longer than that, so the tag compare starts from a flop.
  assign head_tag_hit  = tag_valid & (tag_seq[1:0] == head);
  assign head_mask_hit = res_valid & (res_kind == 3'd1) & (res_tag[1:0] == head);

  always_ff @(posedge clk) begin
    if (push_valid & (push_seq[1:0] == head)) begin
      head_expect <= '0;
      head_ks     <= push_ks;
      head_count  <= push_count;
    end
    else begin
      head_expect <= entry_expect[head] ^ (head_tag_hit ? tag_data : '0) ^ (head_mask_hit ? res_data : '0);
      head_ks     <= entry_ks[head];
      head_count  <= entry_count[head];
    end
  end

  // ==========================================================================
  // GHASH value, used in its arrival cycle or held for one decision
  // ==========================================================================

  assign s_now_valid = s_held_valid | ghash_done;
  assign s_now_index = s_held_valid ? s_held_index : hash_order[hash_read];
  assign s_now       = s_held_valid ? s_held : ghash_s;
  assign s_consumed  = decide_now & ~entry_skip[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_write   <= 2'd0;
      hash_read    <= 2'd0;
      s_held_valid <= 1'b0;
    end
    else begin
      if (push_valid & ~push_skip) begin
        hash_order[hash_write] <= push_seq[1:0];
        hash_write             <= hash_write + 2'd1;
      end
      if (ghash_done)
        hash_read <= hash_read + 2'd1;
      if (ghash_done & (s_held_valid | ~s_consumed)) begin
        s_held_valid <= 1'b1;
        s_held_index <= hash_order[hash_read];
        s_held       <= ghash_s;
      end
      else if (s_consumed)
        s_held_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Stream table
  // ==========================================================================

  // A set load clears the set's count a cycle after the key unit reports it:
  // the decoded load is registered here, so that the count gates' enables
  // start from flops beside them. Their gates take the clock ahead of their
  // registers, and the key unit's index register lies across the core.
  always_ff @(posedge clk) begin
    if (rst)
      set_clear <= 16'd0;
    else
      set_clear <= set_loaded_valid ? (16'd1 << set_loaded_index) : 16'd0;
  end

  for (genvar k = 0; k < 16; k++) begin : g_count
    logic        count_write;
    logic        count_clk;
    logic [63:0] count_q;

    assign count_write = set_clear[k] |
                         (decide_valid & decide_commit & (decide_ks == 4'(k)));

    rkb_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst | count_write),
      .scan_en (scan_en),
      .gclk    (count_clk)
    );

    // a key load in the same cycle as a commit wins: the count restarts
    always_ff @(posedge count_clk) begin
      if (rst | set_clear[k])
        count_q <= 64'd0;
      else
        count_q <= entry_count[decide_seq[1:0]];
    end

    assign last_count[k] = count_q;
  end

  always_ff @(posedge clk) begin
    if (rst)
      insecure <= 8'd0;
    else
      insecure <= (insecure | ((decide_valid & decide_log & (decide_reason == REASON_TAG_FAIL)) ?
                               (8'd1 << decide_ks[3:1]) : 8'd0)) & ~insecure_clear;
  end

  // Only a load of the head's set restarts the settle count. head_ks lags a
  // cycle after the head moves, while the count is restarted by the decision
  // anyway, so the entry's own set is matched too. A STREAM_ENABLE write
  // needs no restart, because its clear is applied to head_insecure in the
  // same edge as to the flag.
  assign head_set_event =
    (set_loaded_valid & ((set_loaded_index == head_ks) | (set_loaded_index == entry_ks[head]))) |
    set_clear[head_ks] | set_clear[entry_ks[head]];

  // stream checks of the head, registered, valid once the head has settled
  always_ff @(posedge clk) begin
    head_insecure <= insecure[head_ks[3:1]] & ~insecure_clear[head_ks[3:1]];
    head_stale    <= head_count <= last_count[head_ks];
    if (rst | decide_now | decide_valid | head_set_event)
      settle <= 2'd2;
    else if (settle != 2'd0)
      settle <= settle - 2'd1;
  end

  // ==========================================================================
  // Decision in acceptance order
  // ==========================================================================

  assign tag_match = (s_now ^ head_expect) == '0;

  // The hold unit marks every undecided record aborted in the edge that ends
  // the abort's first cycle, so a head decided in that cycle is aborted too.
  assign head_aborted = entry_aborted[head] | abort;

  always_comb begin
    head_ready = entry_valid[head] & (settle == 2'd0);
    if (~entry_skip[head])
      head_ready = head_ready & s_now_valid & (s_now_index == head) &
                   (head_aborted | (entry_tag_valid[head] & entry_mask_valid[head]));

    reason_now = 4'd0;
    if (entry_skip[head])
      reason_now = entry_reason[head];
    else if (entry_flag[head])
      reason_now = REASON_MALFORMED;
    else if (head_insecure)
      reason_now = REASON_INSECURE;
    else if (head_stale)
      reason_now = REASON_STALE;
    else if (~tag_match)
      reason_now = REASON_TAG_FAIL;
    else
      reason_now = entry_reason[head];

    commit_now = (reason_now == 4'd0) & ~head_aborted;
    report_now = ~head_aborted;
    decide_now = head_ready & ~rst & ~(report_now & done_full);
  end

  // The report stage takes the push now and the commit bit from the decision
  // register a cycle later, when it writes its storage: the tag compare then
  // ends in a register of this unit, not at the storage across the core.
  assign done_push   = decide_now & report_now;
  assign done_commit = decide_commit;

  always_ff @(posedge clk) begin
    if (rst)
      decide_valid <= 1'b0;
    else
      decide_valid <= decide_now;
    if (decide_now) begin
      decide_seq       <= head_seq;
      decide_commit    <= commit_now;
      decide_log       <= ~commit_now & ~head_aborted;
      decide_reason    <= reason_now;
      decide_ks        <= entry_ks[head];
      decide_requester <= entry_requester[head];
      decide_line      <= entry_line[head];
    end
  end

endmodule
