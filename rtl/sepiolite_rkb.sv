// ============================================================================
// sepiolite_rkb.sv -- rekeying bridge slice, top level
// ============================================================================

module sepiolite_rkb #(
  parameter int ENGINES = 3
) (
  input  logic         cclk,
  input  logic         lclk,
  input  logic         hclk,
  input  logic         cclk_rst_n,
  input  logic         lclk_rst_n,
  input  logic         hclk_rst_n,

  // west: root port, lclk
  input  logic         rp_tlp_valid,
  output logic         rp_tlp_ready,
  input  logic         rp_tlp_sop,
  input  logic         rp_tlp_eop,
  input  logic [255:0] rp_tlp_data,
  output logic         rp_done_valid,
  output logic         rp_done_commit,

  // east: mesh stop, cclk
  output logic         mesh_req_valid,
  output logic         mesh_req_last,
  output logic [51:6]  mesh_req_addr,
  output logic [255:0] mesh_req_data,
  output logic [31:0]  mesh_req_parity,
  input  logic         mesh_credit_return,
  output logic         mesh_active,

  // north: AHB-Lite, hclk
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // south: scan
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // ==========================================================================
  // Resets and link handshakes
  // ==========================================================================

  logic c_rst;
  logic l_rst;
  logic h_rst;

  rkb_reset_sync u_cclk_reset (.clk (cclk), .rst_n_pin (cclk_rst_n), .rst (c_rst));
  rkb_reset_sync u_lclk_reset (.clk (lclk), .rst_n_pin (lclk_rst_n), .rst (l_rst));
  rkb_reset_sync u_hclk_reset (.clk (hclk), .rst_n_pin (hclk_rst_n), .rst (h_rst));

  logic l_req;
  logic l_ack;
  logic l_link_up;
  logic l_partner_active;
  logic l_partner_acked;
  logic l_realign;
  logic l_flush_done;
  logic cl_req;
  logic cl_ack;
  logic cl_link_up;
  logic cl_partner_active;
  logic cl_partner_acked;
  logic cl_realign;

  rkb_link u_link_lclk (
    .clk            (lclk),
    .rst            (l_rst),
    .partner_req    (cl_req),
    .partner_ack    (cl_ack),
    .flush_done     (l_flush_done),
    .req            (l_req),
    .ack            (l_ack),
    .link_up        (l_link_up),
    .partner_active (l_partner_active),
    .partner_acked  (l_partner_acked),
    .realign        (l_realign)
  );

  rkb_link u_link_cclk_west (
    .clk            (cclk),
    .rst            (c_rst),
    .partner_req    (l_req),
    .partner_ack    (l_ack),
    .flush_done     (1'b1),
    .req            (cl_req),
    .ack            (cl_ack),
    .link_up        (cl_link_up),
    .partner_active (cl_partner_active),
    .partner_acked  (cl_partner_acked),
    .realign        (cl_realign)
  );

  logic h_req;
  logic h_ack;
  logic h_link_up;
  logic h_partner_acked;
  logic ch_req;
  logic ch_ack;
  logic ch_link_up;
  logic ch_partner_acked;

  rkb_link u_link_hclk (
    .clk            (hclk),
    .rst            (h_rst),
    .partner_req    (ch_req),
    .partner_ack    (ch_ack),
    .flush_done     (1'b1),
    .req            (h_req),
    .ack            (h_ack),
    .link_up        (h_link_up),
    .partner_active (),
    .partner_acked  (h_partner_acked),
    .realign        ()
  );

  rkb_link u_link_cclk_north (
    .clk            (cclk),
    .rst            (c_rst),
    .partner_req    (h_req),
    .partner_ack    (h_ack),
    .flush_done     (1'b1),
    .req            (ch_req),
    .ack            (ch_ack),
    .link_up        (ch_link_up),
    .partner_active (),
    .partner_acked  (ch_partner_acked),
    .realign        ()
  );

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  // crossing buffer
  logic         xb_we;
  logic [255:0] xb_wdata;
  logic [7:0]   xb_room;
  logic [7:0]   xb_wr_ptr;
  logic         xb_re;
  logic [6:0]   xb_raddr;
  logic [255:0] xb_rdata;
  logic [7:0]   auth_pos;
  logic [7:0]   decr_pos;
  logic         auth_re;
  logic [6:0]   auth_addr;
  logic         decr_re;
  logic [6:0]   decr_addr;
  logic [7:0]   hdr_ptr;

  // admission and reports
  logic         token_grant;
  logic         l_token;
  logic         done_push;
  logic         done_commit;
  logic         done_full;

  // parse and descriptor
  logic         lookup_valid;
  logic [15:0]  lookup_requester;
  logic [51:12] lookup_addr;
  logic         result_valid;
  logic [3:0]   result_reason;
  logic [3:0]   result_domain;
  logic [7:0]   hold_base;
  logic         push_valid;
  logic [3:0]   push_seq;
  logic         push_skip;
  logic         push_aborted;
  logic [3:0]   push_reason;
  logic [3:0]   push_ks;
  logic [63:0]  push_count;
  logic [15:0]  push_requester;
  logic [51:6]  push_line;
  logic [3:0]   push_beats;
  logic [7:0]   push_start;
  logic [7:0]   push_hold_base;
  logic [3:0]   push_domain;
  logic         parse_active;
  logic [3:0]   parse_ks;
  logic         room_ok;
  logic         hold_room;
  logic         ctr_room;
  logic         stream_room;

  // GHASH
  logic         gh_start_valid;
  logic         gh_start_ready;
  logic [3:0]   gh_start_set;
  logic [4:0]   gh_start_blocks;
  logic         gh_hf_valid;
  logic         gh_hf_ready;
  logic [3:0]   gh_hf_set;
  logic         gh_hf_data_valid;
  logic [127:0] gh_hf_data;
  logic         gh_blk_valid;
  logic         gh_blk_ready;
  logic [127:0] gh_blk_data;
  logic         gh_done_valid;
  logic [127:0] gh_done_s;
  logic [7:0]   gh_cycles_left;
  logic         tag_valid;
  logic [3:0]   tag_seq;
  logic [127:0] tag_data;
  logic         tag_flag;

  // pool
  logic                   mask_valid;
  logic                   mask_ready;
  logic [3:0]             mask_set;
  logic [127:0]           mask_block;
  logic [3:0]             mask_tag;
  logic                   ctr_valid;
  logic                   ctr_ready;
  logic [3:0]             ctr_set;
  logic [127:0]           ctr_block;
  logic [5:0]             ctr_tag;
  logic                   twk_valid;
  logic                   twk_ready;
  logic [3:0]             twk_domain;
  logic [127:0]           twk_block;
  logic [5:0]             twk_tag;
  logic                   xd_valid;
  logic                   xd_ready;
  logic [3:0]             xd_domain;
  logic [127:0]           xd_block;
  logic [5:0]             xd_tag;
  logic                   hk_valid;
  logic                   hk_ready;
  logic [3:0]             hk_set;
  logic                   hk_res_valid;
  logic [127:0]           hk_res_data;
  logic                   ksw_valid;
  logic                   ksw_ready;
  logic [1:0]             ksw_macro;
  logic [7:0]             ksw_row;
  logic [127:0]           ksw_data;
  logic [ENGINES-1:0]     res_valid;
  logic [ENGINES*3-1:0]   res_kind;
  logic [ENGINES*6-1:0]   res_tag;
  logic [ENGINES*128-1:0] res_data;
  logic                   slot_wait;
  logic                   slot_empty_wait;
  logic                   merged_valid;
  logic [2:0]             merged_kind;
  logic [5:0]             merged_tag;
  logic [127:0]           merged_data;

  // keys
  logic         key_cmd_valid;
  logic         key_cmd_kind;
  logic [3:0]   key_cmd_index;
  logic [255:0] key_cmd_key;
  logic [15:0]  set_valid;
  logic [15:0]  domain_valid;
  logic         key_busy;
  logic         set_loaded_valid;
  logic [3:0]   set_loaded_index;
  logic         key_done;
  logic [15:0]  set_in_use;
  logic [15:0]  domain_in_use;

  // decision
  logic [7:0]   insecure;
  logic [7:0]   insecure_clear;
  logic         decide_valid;
  logic [3:0]   decide_seq;
  logic         decide_commit;
  logic         decide_log;
  logic [3:0]   decide_reason;
  logic [3:0]   decide_ks;
  logic [15:0]  decide_requester;
  logic [51:6]  decide_line;

  // hold buffer, XTS and egress
  logic [15:0]  abandon;
  logic         hw_valid;
  logic         hw_ready;
  logic [7:0]   hw_slot;
  logic         hw_half;
  logic [255:0] hw_data;
  logic         line_done;
  logic [3:0]   line_done_seq;
  logic         decrypt_done;
  logic [3:0]   decrypt_done_seq;
  logic         x_valid;
  logic [7:0]   x_slot;
  logic [51:6]  x_line;
  logic [3:0]   x_domain;
  logic [3:0]   x_seq;
  logic         x_take;
  logic         xr_valid;
  logic [7:0]   xr_slot;
  logic [511:0] xr_data;
  logic [183:0] lb_line;
  logic [15:0]  lb_seq;
  logic [511:0] lb_tweak;
  logic         lb_free;
  logic         sent_valid;
  logic [3:0]   sent_seq;
  logic         drain_pending;
  logic         table_written;

  // registers
  logic         h_req_pulse;
  logic [15:0]  h_req_addr;
  logic         h_req_write;
  logic [31:0]  h_req_wdata;
  logic         c_req_pulse;
  logic         c_ack_pulse;
  logic [31:0]  c_ack_rdata;
  logic         h_ack_pulse;
  logic         c_receipt_toggle;
  logic         h_receipt_toggle;
  logic         rmap_we;
  logic [4:0]   rmap_index;
  logic [31:0]  rmap_wdata;
  logic [31:0]  rmap_rdata;
  logic         tc_op_valid;
  logic         tc_op_write;
  logic [7:0]   tc_op_index;
  logic [127:0] tc_op_wdata;
  logic         tc_op_done;
  logic [127:0] tc_op_rdata;
  logic         sweep_done;
  logic         log_pop;
  logic [9:0]   log_addr;
  logic [31:0]  log_rdata;
  logic         log_written;
  logic         log_lost;
  logic         c_irq;
  logic         h_irq;

  // ==========================================================================
  // West: ingress and crossing buffer
  // ==========================================================================

  rkb_pulse_sync u_token_sync (
    .src_clk   (cclk),
    .src_rst   (c_rst & ~cl_partner_acked),
    .src_pulse (token_grant),
    .dst_clk   (lclk),
    .dst_hold  (~l_link_up),
    .dst_pulse (l_token)
  );

  rkb_ingress u_ingress (
    .clk            (lclk),
    .rst            (l_rst),
    .link_up        (l_link_up),
    .partner_active (l_partner_active),
    .flush_done     (l_flush_done),
    .rp_tlp_valid   (rp_tlp_valid),
    .rp_tlp_ready   (rp_tlp_ready),
    .rp_tlp_sop     (rp_tlp_sop),
    .rp_tlp_eop     (rp_tlp_eop),
    .rp_tlp_data    (rp_tlp_data),
    .rp_done_valid  (rp_done_valid),
    .rp_done_commit (rp_done_commit),
    .token_pulse    (l_token),
    .xb_we          (xb_we),
    .xb_wdata       (xb_wdata),
    .xb_room        (xb_room),
    .cclk           (cclk),
    .cclk_rst       (c_rst),
    .cclk_realign   (cl_realign),
    .done_push      (done_push),
    .done_commit    (done_commit),
    .done_full      (done_full)
  );

  assign xb_re    = auth_re | decr_re;
  assign xb_raddr = auth_re ? auth_addr : decr_addr;

  rkb_xbuf u_xbuf (
    .lclk                (lclk),
    .lclk_rst            (l_rst),
    .lclk_link_up        (l_link_up),
    .lclk_partner_active (l_partner_active),
    .lclk_realign        (l_realign),
    .wr_en               (xb_we),
    .wr_data             (xb_wdata),
    .wr_room             (xb_room),
    .cclk                (cclk),
    .cclk_rst            (c_rst),
    .cclk_link_up        (cl_link_up),
    .cclk_partner_active (cl_partner_active),
    .cclk_realign        (cl_realign),
    .wr_ptr              (xb_wr_ptr),
    .rd_en               (xb_re),
    .rd_addr             (xb_raddr),
    .rd_data             (xb_rdata),
    .auth_pos            (auth_pos),
    .decr_pos            (decr_pos)
  );

  // ==========================================================================
  // Front end: parse, ownership, decision
  // ==========================================================================

  assign room_ok = hold_room & ctr_room & stream_room;

  rkb_parse u_parse (
    .clk              (cclk),
    .rst              (c_rst),
    .link_up          (cl_link_up),
    .sweep_done       (sweep_done),
    .room_ok          (room_ok),
    .token_grant      (token_grant),
    .wr_ptr           (xb_wr_ptr),
    .auth_re          (auth_re),
    .auth_addr        (auth_addr),
    .rd_data          (xb_rdata),
    .auth_pos         (auth_pos),
    .hdr_ptr          (hdr_ptr),
    .set_valid        (set_valid),
    .domain_valid     (domain_valid),
    .lookup_valid     (lookup_valid),
    .lookup_requester (lookup_requester),
    .lookup_addr      (lookup_addr),
    .result_valid     (result_valid),
    .result_reason    (result_reason),
    .result_domain    (result_domain),
    .hold_base        (hold_base),
    .push_valid       (push_valid),
    .push_seq         (push_seq),
    .push_skip        (push_skip),
    .push_aborted     (push_aborted),
    .push_reason      (push_reason),
    .push_ks          (push_ks),
    .push_count       (push_count),
    .push_requester   (push_requester),
    .push_line        (push_line),
    .push_beats       (push_beats),
    .push_start       (push_start),
    .push_hold_base   (push_hold_base),
    .push_domain      (push_domain),
    .parse_active     (parse_active),
    .parse_ks         (parse_ks),
    .start_valid      (gh_start_valid),
    .start_ready      (gh_start_ready),
    .start_set        (gh_start_set),
    .start_blocks     (gh_start_blocks),
    .blk_valid        (gh_blk_valid),
    .blk_ready        (gh_blk_ready),
    .blk_data         (gh_blk_data),
    .cycles_left      (gh_cycles_left),
    .tag_valid        (tag_valid),
    .tag_seq          (tag_seq),
    .tag_data         (tag_data),
    .tag_flag         (tag_flag)
  );

  rkb_owner u_owner (
    .clk              (cclk),
    .rst              (c_rst),
    .scan_en          (scan_en),
    .lookup_valid     (lookup_valid),
    .lookup_requester (lookup_requester),
    .lookup_addr      (lookup_addr),
    .result_valid     (result_valid),
    .result_reason    (result_reason),
    .result_domain    (result_domain),
    .rmap_we          (rmap_we),
    .rmap_index       (rmap_index),
    .rmap_wdata       (rmap_wdata),
    .rmap_rdata       (rmap_rdata),
    .tc_op_valid      (tc_op_valid),
    .tc_op_write      (tc_op_write),
    .tc_op_index      (tc_op_index),
    .tc_op_wdata      (tc_op_wdata),
    .tc_op_done       (tc_op_done),
    .tc_op_rdata      (tc_op_rdata),
    .sweep_done       (sweep_done),
    .table_written    (table_written)
  );

  rkb_ghash u_ghash (
    .clk           (cclk),
    .rst           (c_rst),
    .scan_en       (scan_en),
    .start_valid   (gh_start_valid),
    .start_ready   (gh_start_ready),
    .start_set     (gh_start_set),
    .start_blocks  (gh_start_blocks),
    .hf_valid      (gh_hf_valid),
    .hf_ready      (gh_hf_ready),
    .hf_set        (gh_hf_set),
    .hf_data_valid (gh_hf_data_valid),
    .hf_data       (gh_hf_data),
    .blk_valid     (gh_blk_valid),
    .blk_ready     (gh_blk_ready),
    .blk_data      (gh_blk_data),
    .done_valid    (gh_done_valid),
    .done_s        (gh_done_s),
    .cycles_left   (gh_cycles_left),
    .busy          ()
  );

  rkb_stream u_stream (
    .clk              (cclk),
    .rst              (c_rst),
    .scan_en          (scan_en),
    .abort            (~cl_link_up),
    .push_valid       (push_valid),
    .push_seq         (push_seq),
    .push_skip        (push_skip),
    .push_aborted     (push_aborted),
    .push_reason      (push_reason),
    .push_ks          (push_ks),
    .push_count       (push_count),
    .push_requester   (push_requester),
    .push_line        (push_line),
    .queue_room       (stream_room),
    .tag_valid        (tag_valid),
    .tag_seq          (tag_seq),
    .tag_data         (tag_data),
    .tag_flag         (tag_flag),
    .res_valid        (merged_valid),
    .res_kind         (merged_kind),
    .res_tag          (merged_tag),
    .res_data         (merged_data),
    .ghash_done       (gh_done_valid),
    .ghash_s          (gh_done_s),
    .set_loaded_valid (set_loaded_valid),
    .set_loaded_index (set_loaded_index),
    .insecure_clear   (insecure_clear),
    .insecure         (insecure),
    .done_push        (done_push),
    .done_commit      (done_commit),
    .done_full        (done_full),
    .decide_valid     (decide_valid),
    .decide_seq       (decide_seq),
    .decide_commit    (decide_commit),
    .decide_log       (decide_log),
    .decide_reason    (decide_reason),
    .decide_ks        (decide_ks),
    .decide_requester (decide_requester),
    .decide_line      (decide_line)
  );

  // ==========================================================================
  // Decryption, hold buffer, XTS and egress
  // ==========================================================================

  rkb_ctr u_ctr (
    .clk              (cclk),
    .rst              (c_rst),
    .scan_en          (scan_en),
    .push_valid       (push_valid),
    .push_seq         (push_seq),
    .push_skip        (push_skip),
    .push_aborted     (push_aborted),
    .push_reason      (push_reason),
    .push_ks          (push_ks),
    .push_count       (push_count),
    .push_beats       (push_beats),
    .push_start       (push_start),
    .push_hold_base   (push_hold_base),
    .queue_room       (ctr_room),
    .mask_valid       (mask_valid),
    .mask_ready       (mask_ready),
    .mask_set         (mask_set),
    .mask_block       (mask_block),
    .mask_tag         (mask_tag),
    .ctr_valid        (ctr_valid),
    .ctr_ready        (ctr_ready),
    .ctr_set          (ctr_set),
    .ctr_block        (ctr_block),
    .ctr_tag          (ctr_tag),
    .res_valid        (merged_valid),
    .res_kind         (merged_kind),
    .res_tag          (merged_tag),
    .res_data         (merged_data),
    .wr_ptr           (xb_wr_ptr),
    .hdr_ptr          (hdr_ptr),
    .decr_re          (decr_re),
    .decr_addr        (decr_addr),
    .decr_grant       (~auth_re),
    .rd_data          (xb_rdata),
    .decr_pos         (decr_pos),
    .abandon          (abandon),
    .hw_valid         (hw_valid),
    .hw_ready         (hw_ready),
    .hw_slot          (hw_slot),
    .hw_half          (hw_half),
    .hw_data          (hw_data),
    .line_done        (line_done),
    .line_done_seq    (line_done_seq),
    .decrypt_done     (decrypt_done),
    .decrypt_done_seq (decrypt_done_seq)
  );

  rkb_hold u_hold (
    .clk              (cclk),
    .rst              (c_rst),
    .abort            (~cl_link_up),
    .push_valid       (push_valid),
    .push_seq         (push_seq),
    .push_skip        (push_skip),
    .push_aborted     (push_aborted),
    .push_reason      (push_reason),
    .push_ks          (push_ks),
    .push_line        (push_line),
    .push_beats       (push_beats),
    .push_domain      (push_domain),
    .parse_active     (parse_active),
    .parse_ks         (parse_ks),
    .hold_base        (hold_base),
    .room_ok          (hold_room),
    .decide_valid     (decide_valid),
    .decide_seq       (decide_seq),
    .decide_commit    (decide_commit),
    .line_done        (line_done),
    .line_done_seq    (line_done_seq),
    .decrypt_done     (decrypt_done),
    .decrypt_done_seq (decrypt_done_seq),
    .abandon          (abandon),
    .hw_valid         (hw_valid),
    .hw_ready         (hw_ready),
    .hw_slot          (hw_slot),
    .hw_half          (hw_half),
    .hw_data          (hw_data),
    .x_valid          (x_valid),
    .x_slot           (x_slot),
    .x_line           (x_line),
    .x_domain         (x_domain),
    .x_seq            (x_seq),
    .x_take           (x_take),
    .xr_valid         (xr_valid),
    .xr_slot          (xr_slot),
    .xr_data          (xr_data),
    .sent_valid       (sent_valid),
    .sent_seq         (sent_seq),
    .set_in_use       (set_in_use),
    .domain_in_use    (domain_in_use),
    .table_written    (table_written),
    .drain_pending    (drain_pending)
  );

  rkb_xts u_xts (
    .clk        (cclk),
    .rst        (c_rst),
    .scan_en    (scan_en),
    .x_valid    (x_valid),
    .x_slot     (x_slot),
    .x_line     (x_line),
    .x_domain   (x_domain),
    .x_seq      (x_seq),
    .x_take     (x_take),
    .xr_valid   (xr_valid),
    .xr_slot    (xr_slot),
    .xr_data    (xr_data),
    .twk_valid  (twk_valid),
    .twk_ready  (twk_ready),
    .twk_domain (twk_domain),
    .twk_block  (twk_block),
    .twk_tag    (twk_tag),
    .xd_valid   (xd_valid),
    .xd_ready   (xd_ready),
    .xd_domain  (xd_domain),
    .xd_block   (xd_block),
    .xd_tag     (xd_tag),
    .res_valid  (merged_valid),
    .res_kind   (merged_kind),
    .res_tag    (merged_tag),
    .res_data   (merged_data),
    .lb_line    (lb_line),
    .lb_seq     (lb_seq),
    .lb_tweak   (lb_tweak),
    .lb_free    (lb_free)
  );

  rkb_egress u_egress (
    .clk                (cclk),
    .rst                (c_rst),
    .scan_en            (scan_en),
    .res_valid          (merged_valid),
    .res_kind           (merged_kind),
    .res_tag            (merged_tag),
    .res_data           (merged_data),
    .lb_line            (lb_line),
    .lb_seq             (lb_seq),
    .lb_tweak           (lb_tweak),
    .lb_free            (lb_free),
    .sent_valid         (sent_valid),
    .sent_seq           (sent_seq),
    .mesh_req_valid     (mesh_req_valid),
    .mesh_req_last      (mesh_req_last),
    .mesh_req_addr      (mesh_req_addr),
    .mesh_req_data      (mesh_req_data),
    .mesh_req_parity    (mesh_req_parity),
    .mesh_credit_return (mesh_credit_return),
    .mesh_active        (mesh_active)
  );

  // ==========================================================================
  // Crypto core: engine pool and key expansion
  // ==========================================================================

  rkb_pool #(
    .ENGINES (ENGINES)
  ) u_pool (
    .clk           (cclk),
    .rst           (c_rst),
    .scan_en       (scan_en),
    .mask_valid    (mask_valid),
    .mask_ready    (mask_ready),
    .mask_set      (mask_set),
    .mask_block    (mask_block),
    .mask_tag      (mask_tag),
    .ctr_valid     (ctr_valid),
    .ctr_ready     (ctr_ready),
    .ctr_set       (ctr_set),
    .ctr_block     (ctr_block),
    .ctr_tag       (ctr_tag),
    .twk_valid     (twk_valid),
    .twk_ready     (twk_ready),
    .twk_domain    (twk_domain),
    .twk_block     (twk_block),
    .twk_tag       (twk_tag),
    .xd_valid      (xd_valid),
    .xd_ready      (xd_ready),
    .xd_domain     (xd_domain),
    .xd_block      (xd_block),
    .xd_tag        (xd_tag),
    .hk_valid      (hk_valid),
    .hk_ready      (hk_ready),
    .hk_set        (hk_set),
    .hk_res_valid  (hk_res_valid),
    .hk_res_data   (hk_res_data),
    .ksw_valid     (ksw_valid),
    .ksw_ready     (ksw_ready),
    .ksw_macro     (ksw_macro),
    .ksw_row       (ksw_row),
    .ksw_data      (ksw_data),
    .hf_valid      (gh_hf_valid),
    .hf_ready      (gh_hf_ready),
    .hf_set        (gh_hf_set),
    .hf_data_valid (gh_hf_data_valid),
    .hf_data       (gh_hf_data),
    .res_valid     (res_valid),
    .res_kind      (res_kind),
    .res_tag       (res_tag),
    .res_data      (res_data),
    .idle          (),
    .slot_wait       (slot_wait),
    .slot_empty_wait (slot_empty_wait)
  );

  rkb_result_merge #(
    .ENGINES (ENGINES)
  ) u_result_merge (
    .clk       (cclk),
    .rst       (c_rst),
    .res_valid (res_valid),
    .res_kind  (res_kind),
    .res_tag   (res_tag),
    .res_data  (res_data),
    .out_valid (merged_valid),
    .out_kind  (merged_kind),
    .out_tag   (merged_tag),
    .out_data  (merged_data)
  );

  rkb_keyexp u_keyexp (
    .clk              (cclk),
    .rst              (c_rst),
    .scan_en          (scan_en),
    .cmd_valid        (key_cmd_valid),
    .cmd_kind         (key_cmd_kind),
    .cmd_index        (key_cmd_index),
    .cmd_key          (key_cmd_key),
    .set_in_use       (set_in_use),
    .domain_in_use    (domain_in_use),
    .set_valid        (set_valid),
    .domain_valid     (domain_valid),
    .busy             (key_busy),
    .set_loaded_valid (set_loaded_valid),
    .set_loaded_index (set_loaded_index),
    .key_done         (key_done),
    .ksw_valid        (ksw_valid),
    .ksw_ready        (ksw_ready),
    .ksw_macro        (ksw_macro),
    .ksw_row          (ksw_row),
    .ksw_data         (ksw_data),
    .hk_valid         (hk_valid),
    .hk_ready         (hk_ready),
    .hk_set           (hk_set),
    .hk_res_valid     (hk_res_valid),
    .hk_res_data      (hk_res_data)
  );

  // ==========================================================================
  // North: AHB-Lite slave and registers
  // ==========================================================================

  rkb_ahb u_ahb (
    .clk            (hclk),
    .rst            (h_rst),
    .hold_rst       (h_rst & ~h_partner_acked),
    .link_up        (h_link_up),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .req_pulse      (h_req_pulse),
    .req_addr       (h_req_addr),
    .req_write      (h_req_write),
    .req_wdata      (h_req_wdata),
    .ack_pulse      (h_ack_pulse),
    .ack_rdata      (c_ack_rdata),
    .receipt_toggle (h_receipt_toggle)
  );

  rkb_pulse_sync u_request_sync (
    .src_clk   (hclk),
    .src_rst   (h_rst & ~h_partner_acked),
    .src_pulse (h_req_pulse),
    .dst_clk   (cclk),
    .dst_hold  (~ch_link_up),
    .dst_pulse (c_req_pulse)
  );

  rkb_pulse_sync u_acknowledge_sync (
    .src_clk   (cclk),
    .src_rst   (c_rst & ~ch_partner_acked),
    .src_pulse (c_ack_pulse),
    .dst_clk   (hclk),
    .dst_hold  (~h_link_up),
    .dst_pulse (h_ack_pulse)
  );

  rkb_sync u_receipt_sync (
    .clk (hclk),
    .d   (c_receipt_toggle),
    .q   (h_receipt_toggle)
  );

  rkb_csr u_csr (
    .clk            (cclk),
    .rst            (c_rst),
    .scan_en        (scan_en),
    .hold_rst       (c_rst & ~ch_partner_acked),
    .req_pulse      (c_req_pulse),
    .req_addr       (h_req_addr),
    .req_write      (h_req_write),
    .req_wdata      (h_req_wdata),
    .ack_pulse      (c_ack_pulse),
    .ack_rdata      (c_ack_rdata),
    .receipt_toggle (c_receipt_toggle),
    .key_cmd_valid  (key_cmd_valid),
    .key_cmd_kind   (key_cmd_kind),
    .key_cmd_index  (key_cmd_index),
    .key_cmd_key    (key_cmd_key),
    .key_busy       (key_busy),
    .key_done       (key_done),
    .set_valid      (set_valid),
    .domain_valid   (domain_valid),
    .insecure       (insecure),
    .insecure_clear (insecure_clear),
    .rmap_we        (rmap_we),
    .rmap_index     (rmap_index),
    .rmap_wdata     (rmap_wdata),
    .rmap_rdata     (rmap_rdata),
    .tc_op_valid    (tc_op_valid),
    .tc_op_write    (tc_op_write),
    .tc_op_index    (tc_op_index),
    .tc_op_wdata    (tc_op_wdata),
    .tc_op_done     (tc_op_done),
    .tc_op_rdata    (tc_op_rdata),
    .sweep_done     (sweep_done),
    .drain_pending  (drain_pending),
    .log_pop        (log_pop),
    .log_addr       (log_addr),
    .log_rdata      (log_rdata),
    .log_written    (log_written),
    .log_lost       (log_lost),
    .irq            (c_irq)
  );

  rkb_log u_log (
    .clk              (cclk),
    .rst              (c_rst),
    .scan_en          (scan_en),
    .decide_valid     (decide_valid),
    .decide_commit    (decide_commit),
    .decide_log       (decide_log),
    .decide_reason    (decide_reason),
    .decide_ks        (decide_ks),
    .decide_requester (decide_requester),
    .decide_line      (decide_line),
    .line_sent        (sent_valid),
    .slot_wait        (slot_wait),
    .slot_empty_wait  (slot_empty_wait),
    .pop              (log_pop),
    .read_addr        (log_addr),
    .read_data        (log_rdata),
    .entry_written    (log_written),
    .entry_lost       (log_lost)
  );

  rkb_sync u_irq_sync (
    .clk (hclk),
    .d   (c_irq),
    .q   (h_irq)
  );

  always_ff @(posedge hclk) begin
    if (h_rst)
      ahb_irq <= 1'b0;
    else
      ahb_irq <= h_irq;
  end

  // ==========================================================================
  // Scan: chains are stitched at insertion
  // ==========================================================================

  assign scan_out = 10'd0;

endmodule
