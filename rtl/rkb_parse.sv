// ============================================================================
// rkb_parse.sv -- header parse, authentication cursor and GHASH feed
// ============================================================================

module rkb_parse (
  input  logic         clk,
  input  logic         rst,
  input  logic         link_up,
  input  logic         sweep_done,
  input  logic         room_ok,
  output logic         token_grant,

  // crossing buffer
  input  logic [7:0]   wr_ptr,
  output logic         auth_re,
  output logic [6:0]   auth_addr,
  input  logic [255:0] rd_data,
  output logic [7:0]   auth_pos,
  output logic [7:0]   hdr_ptr,

  // key and ownership checks
  input  logic [15:0]  set_valid,
  input  logic [15:0]  domain_valid,
  output logic         lookup_valid,
  output logic [15:0]  lookup_requester,
  output logic [51:12] lookup_addr,
  input  logic         result_valid,
  input  logic [3:0]   result_reason,
  input  logic [3:0]   result_domain,
  input  logic [7:0]   hold_base,

  // descriptor of a parsed TLP
  output logic         push_valid,
  output logic [3:0]   push_seq,
  output logic         push_skip,
  output logic         push_aborted,
  output logic [3:0]   push_reason,
  output logic [3:0]   push_ks,
  output logic [63:0]  push_count,
  output logic [15:0]  push_requester,
  output logic [51:6]  push_line,
  output logic [3:0]   push_beats,
  output logic [7:0]   push_start,
  output logic [7:0]   push_hold_base,
  output logic [3:0]   push_domain,
  output logic         parse_active,
  output logic [3:0]   parse_ks,

  // GHASH
  output logic         start_valid,
  input  logic         start_ready,
  output logic [3:0]   start_set,
  output logic [4:0]   start_blocks,
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [127:0] blk_data,
  input  logic [7:0]   cycles_left,

  // MAC beat to the decision
  output logic         tag_valid,
  output logic [3:0]   tag_seq,
  output logic [127:0] tag_data,
  output logic         tag_flag
);

  localparam logic [2:0] S_IDLE   = 3'd0;
  localparam logic [2:0] S_HEADER = 3'd1;
  localparam logic [2:0] S_DECODE = 3'd2;
  localparam logic [2:0] S_OWNER  = 3'd3;
  localparam logic [2:0] S_FEED   = 3'd4;

  localparam logic [7:0] TOKEN_LEAD = 8'd8;

  localparam logic [3:0] REASON_MALFORMED     = 4'd1;
  localparam logic [3:0] REASON_NO_KEY        = 4'd2;
  localparam logic [3:0] REASON_NO_DOMAIN_KEY = 4'd10;

  function automatic logic [127:0] block_of(input logic [255:0] beat, input logic half);
    logic [127:0] bytes;
    logic [127:0] block;
    bytes = half ? beat[255:128] : beat[127:0];
    for (int k = 0; k < 16; k++)
      block[127-8*k -: 8] = bytes[8*k +: 8];
    return block;
  endfunction

  logic [2:0]   state;
  logic [255:0] beat_q;
  logic [127:0] aad_q;
  logic [3:0]   seq_next;
  logic         aborted;
  logic         token_outstanding;

  // descriptor registers
  logic         desc_skip;
  logic [3:0]   desc_reason;
  logic [3:0]   desc_ks;
  logic [63:0]  desc_count;
  logic [15:0]  desc_requester;
  logic [51:6]  desc_line;
  logic [3:0]   desc_beats;
  logic [7:0]   desc_start;
  logic [3:0]   desc_seq;

  // header fields
  logic [9:0]   length;
  logic [3:0]   beats;
  logic [63:0]  address;
  logic [2:0]   lines;
  logic         malformed;
  logic [3:0]   key_set;
  logic         no_key;

  // feed state
  logic         start_pending;
  logic         start_done;
  logic [4:0]   feed_block;
  logic [4:0]   last_block;
  logic [3:0]   read_index;
  logic         read_pending;
  logic         read_mac;
  logic [1:0]   beat_blocks;
  logic         mac_done;
  logic [7:0]   read_pos;
  logic [7:0]   read_pos_next;
  logic         read_available;
  logic         read_advance;
  logic         header_available;
  logic         header_read;
  logic         feed_read;
  logic         feed_finish;
  logic [127:0] length_block;

  // ==========================================================================
  // Header fields
  // ==========================================================================

  assign length = {beat_q[17:16], beat_q[31:24]};

  always_comb begin
    case (length)
      10'd16:  beats = 4'd2;
      10'd32:  beats = 4'd4;
      10'd48:  beats = 4'd6;
      10'd64:  beats = 4'd8;
      default: beats = 4'd0;
    endcase
  end

  for (genvar b = 0; b < 8; b++) begin : g_address
    assign address[63-8*b -: 8] = beat_q[64+8*b +: 8];
  end

  assign lines     = beats[3:1];
  assign key_set   = {beat_q[194:192], beat_q[195]};
  assign no_key    = ~set_valid[key_set];
  assign malformed = (beat_q[7:0] != 8'h60) |
                     (beats == 4'd0) |
                     (beat_q[63:56] != 8'hFF) |
                     (address[5:2] != 4'd0) |
                     (address[63:52] != 12'd0) |
                     ({1'b0, address[11:6]} + {4'd0, lines} > 7'd64);

  // ==========================================================================
  // Header sequence
  // ==========================================================================

  assign auth_pos = (state == S_IDLE) ? hdr_ptr : read_pos;

  // The read request and address steer the crossing buffer's read port, so
  // every term but the header test comes from registers. The address follows
  // the state alone, since the read port ignores it while auth_re is low.
  assign header_available = (wr_ptr - hdr_ptr - 8'd1) < 8'd128;
  assign header_read      = (state == S_IDLE) & ~rst & link_up & header_available;
  assign feed_read        = (state == S_FEED) & ~rst & link_up & read_available &
                            ~read_pending & ~aborted & ~mac_done & (read_mac | (beat_blocks == 2'd0));
  assign auth_re          = header_read | feed_read;
  assign auth_addr        = auth_pos[6:0];

  assign lookup_valid     = state == S_DECODE;
  assign lookup_requester = {beat_q[39:32], beat_q[47:40]};
  assign lookup_addr      = address[51:12];

  assign parse_active = (state == S_DECODE) | (state == S_OWNER);
  assign parse_ks     = (state == S_DECODE) ? key_set : desc_ks;

  // descriptor out, pushed when the ownership result arrives
  always_comb begin
    push_valid     = (state == S_OWNER) & result_valid;
    push_seq       = desc_seq;
    push_skip      = desc_skip;
    push_aborted   = aborted | ~link_up;
    push_ks        = desc_ks;
    push_count     = desc_count;
    push_requester = desc_requester;
    push_line      = desc_line;
    push_beats     = desc_beats;
    push_start     = desc_start;
    push_hold_base = hold_base;
    push_domain    = result_domain;
    if (desc_reason != 4'd0)
      push_reason = desc_reason;
    else if (result_reason != 4'd0)
      push_reason = result_reason;
    else if (~domain_valid[result_domain])
      push_reason = REASON_NO_DOMAIN_KEY;
    else
      push_reason = 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= S_IDLE;
      seq_next <= 4'd0;
      aborted  <= 1'b0;
    end
    else begin
      case (state)
        S_IDLE: begin
          aborted <= 1'b0;
          if (auth_re)
            state <= S_HEADER;
        end
        S_HEADER: begin
          state <= S_DECODE;
        end
        S_DECODE: begin
          state <= S_OWNER;
        end
        S_OWNER: begin
          if (result_valid) begin
            seq_next <= seq_next + 4'd1;
            state    <= desc_skip ? S_IDLE : S_FEED;
          end
        end
        default: begin
          if (feed_finish)
            state <= S_IDLE;
        end
      endcase
      if (~link_up & (state != S_IDLE))
        aborted <= 1'b1;
    end
  end

  // header beat, then the payload beats of the feed
  always_ff @(posedge clk) begin
    if (state == S_HEADER) begin
      beat_q <= rd_data;
      aad_q  <= block_of(rd_data, 1'b0);
    end
    else if (read_pending & ~read_mac)
      beat_q <= rd_data;
    else if (state == S_FEED & aborted & ~read_mac & (beat_blocks == 2'd0) & ~mac_done)
      beat_q <= '0;
  end

  always_ff @(posedge clk) begin
    if (state == S_DECODE) begin
      desc_skip      <= malformed | no_key;
      desc_reason    <= malformed ? REASON_MALFORMED : (no_key ? REASON_NO_KEY : 4'd0);
      desc_ks        <= key_set;
      desc_count     <= beat_q[191:128];
      desc_requester <= {beat_q[39:32], beat_q[47:40]};
      desc_line      <= address[51:6];
      desc_beats     <= beats;
    end
    if (auth_re & (state == S_IDLE)) begin
      desc_start <= hdr_ptr;
      desc_seq   <= seq_next;
    end
  end

  // next header position; while the link is down it follows the write view
  always_ff @(posedge clk) begin
    if (~link_up)
      hdr_ptr <= wr_ptr;
    else if (push_valid & desc_skip & ~aborted)
      hdr_ptr <= desc_start + 8'd2 + {4'd0, desc_beats};
    else if (feed_finish & ~aborted)
      hdr_ptr <= desc_start + 8'd2 + {4'd0, desc_beats};
  end

  // ==========================================================================
  // Authentication cursor
  // ==========================================================================

  assign read_advance = (read_pending & ~read_mac) |
                        ((state == S_FEED) & aborted & ~read_mac & (beat_blocks == 2'd0) & ~mac_done);

  // read position, kept equal to the header position plus one plus the index
  always_comb begin
    read_pos_next = read_pos;
    if (header_read)
      read_pos_next = hdr_ptr + 8'd1 + {4'd0, read_index};
    else if (rst | (state == S_DECODE))
      read_pos_next = desc_start + 8'd1;
    else if (read_advance)
      read_pos_next = read_pos + 8'd1;
  end

  // The read test runs a cycle ahead on the current write pointer, so a beat
  // that has just arrived is read a cycle later.
  always_ff @(posedge clk) begin
    read_pos       <= read_pos_next;
    read_available <= (wr_ptr - read_pos_next - 8'd1) < 8'd128;
  end

  // MAC beat reached, kept equal to the index matching the beat count
  always_ff @(posedge clk) begin
    if (state == S_DECODE)
      read_mac <= beats == 4'd0;
    else if (rst)
      read_mac <= desc_beats == 4'd0;
    else if (read_advance)
      read_mac <= (read_index + 4'd1) == desc_beats;
  end

  // ==========================================================================
  // GHASH feed: AAD, ciphertext blocks, lengths
  // ==========================================================================

  // the start leaves in the decode cycle to save a cycle of commit latency
  assign start_valid  = start_pending | ((state == S_DECODE) & ~(malformed | no_key));
  assign start_set    = start_pending ? desc_ks : key_set;
  assign start_blocks = {(start_pending ? desc_beats : beats), 1'b0} + 5'd2;
  assign last_block   = {desc_beats, 1'b0} + 5'd1;
  assign length_block = {64'd128, 52'd0, desc_beats, 8'd0};

  // The lengths block waits for the MAC beat, because the feed ends only as
  // GHASH takes it. A MAC beat delayed past the lengths block would otherwise
  // leave the feed open.
  always_comb begin
    blk_valid = 1'b0;
    blk_data  = length_block;
    if ((state == S_FEED) & start_done) begin
      if (feed_block == 5'd0) begin
        blk_valid = 1'b1;
        blk_data  = aad_q;
      end
      else if ((feed_block == last_block) & mac_done) begin
        blk_valid = 1'b1;
      end
      else if ((feed_block <= {desc_beats, 1'b0}) & (beat_blocks != 2'd0)) begin
        blk_valid = 1'b1;
        blk_data  = block_of(beat_q, beat_blocks == 2'd1);
      end
    end
  end

  assign feed_finish = (state == S_FEED) & mac_done & (feed_block == last_block) & blk_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
      start_done    <= 1'b0;
      feed_block    <= 5'd0;
      read_index    <= 4'd0;
      read_pending  <= 1'b0;
      beat_blocks   <= 2'd0;
      mac_done      <= 1'b0;
    end
    else begin
      if ((state == S_DECODE) & ~(malformed | no_key) & ~start_ready)
        start_pending <= 1'b1;
      else if (start_ready)
        start_pending <= 1'b0;

      if (state == S_DECODE) begin
        start_done   <= start_valid & start_ready;
        feed_block   <= 5'd0;
        read_index   <= 4'd0;
        read_pending <= 1'b0;
        beat_blocks  <= 2'd0;
        mac_done     <= 1'b0;
      end
      else begin
        if (start_valid & start_ready)
          start_done <= 1'b1;

        if (blk_valid & blk_ready)
          feed_block <= feed_block + 5'd1;

        // beat buffer: two blocks per payload beat, zeros after an abort
        if (read_pending & ~read_mac)
          beat_blocks <= 2'd2;
        else if ((state == S_FEED) & aborted & ~read_mac & (beat_blocks == 2'd0) & ~mac_done)
          beat_blocks <= 2'd2;
        else if (blk_valid & blk_ready & (feed_block != 5'd0) & (feed_block != last_block))
          beat_blocks <= beat_blocks - 2'd1;

        read_pending <= feed_read;
        if (read_advance)
          read_index <= read_index + 4'd1;

        if ((read_pending | ((state == S_FEED) & aborted)) & read_mac)
          mac_done <= 1'b1;
      end
    end
  end

  // MAC beat: tag and framing flag to the decision
  assign tag_valid = (state == S_FEED) & read_mac & ~mac_done & (read_pending | aborted);
  assign tag_seq   = desc_seq;
  assign tag_data  = block_of(rd_data, 1'b0);
  assign tag_flag  = rd_data[128] | aborted;

  // ==========================================================================
  // Admission tokens
  // ==========================================================================

  assign token_grant = link_up & sweep_done & room_ok & ~token_outstanding &
                       (state != S_HEADER) & ~parse_active & ~start_pending & (cycles_left <= TOKEN_LEAD);

  always_ff @(posedge clk) begin
    if (rst | ~link_up)
      token_outstanding <= 1'b0;
    else if (token_grant)
      token_outstanding <= 1'b1;
    else if ((state == S_IDLE) & auth_re)
      token_outstanding <= 1'b0;
  end

endmodule
