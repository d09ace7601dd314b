// ============================================================================
// rkb_ghash.sv -- GHASH, 16-bit digit-serial multiply
// ============================================================================

module rkb_ghash (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // one TLP: key set and number of blocks, AAD and length block included
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [3:0]   start_set,
  input  logic [4:0]   start_blocks,

  // hash-subkey read
  output logic         hf_valid,
  input  logic         hf_ready,
  output logic [3:0]   hf_set,
  input  logic         hf_data_valid,
  input  logic [127:0] hf_data,

  // blocks to hash
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [127:0] blk_data,

  // result before the tag mask
  output logic         done_valid,
  output logic [127:0] done_s,
  output logic [7:0]   cycles_left,
  output logic         busy
);

  // Inside this module a 128-bit field element is held in polynomial order:
  // bit p is the coefficient of x^p. The specification's bit order puts the
  // x^0 coefficient in the most significant bit, so ports are bit-reversed.
  function automatic logic [127:0] reverse(input logic [127:0] value);
    logic [127:0] result;
    for (int i = 0; i < 128; i++)
      result[i] = value[127-i];
    return result;
  endfunction

  // x^128 = x^7 + x^2 + x + 1
  function automatic logic [127:0] times_x16(input logic [127:0] value);
    logic [127:0] result;
    result = value << 16;
    for (int i = 0; i < 16; i++) begin
      result[i]     = result[i]     ^ value[112+i];
      result[i + 1] = result[i + 1] ^ value[112+i];
      result[i + 2] = result[i + 2] ^ value[112+i];
      result[i + 7] = result[i + 7] ^ value[112+i];
    end
    return result;
  endfunction

  // 16 partial products summed as a balanced tree, then reduced
  function automatic logic [127:0] digit_times(input logic [15:0] digit, input logic [127:0] h);
    logic [142:0] partial [16];
    logic [142:0] sum8    [8];
    logic [142:0] sum4    [4];
    logic [142:0] sum2    [2];
    logic [142:0] product;
    logic [127:0] result;
    for (int a = 0; a < 16; a++)
      partial[a] = {143{digit[a]}} & (143'(h) << a);
    for (int i = 0; i < 8; i++)
      sum8[i] = partial[2*i] ^ partial[2*i + 1];
    for (int i = 0; i < 4; i++)
      sum4[i] = sum8[2*i] ^ sum8[2*i + 1];
    for (int i = 0; i < 2; i++)
      sum2[i] = sum4[2*i] ^ sum4[2*i + 1];
    product = sum2[0] ^ sum2[1];
    result  = product[127:0];
    for (int p = 128; p < 143; p++) begin
      result[p - 128] = result[p - 128] ^ product[p];
      result[p - 127] = result[p - 127] ^ product[p];
      result[p - 126] = result[p - 126] ^ product[p];
      result[p - 121] = result[p - 121] ^ product[p];
    end
    return result;
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    WAIT_KEY,
    RUN
  } phase_t;

  phase_t       phase;
  logic [3:0]   set_q;
  logic [4:0]   blocks_left;
  logic [4:0]   blocks_to_take;
  logic [2:0]   digit_count;
  logic         pending;
  logic         first_block;
  logic [127:0] h;
  logic [127:0] z;
  logic [127:0] x;

  logic [127:0] x_full;
  logic [15:0]  digit;
  logic [127:0] z_next;
  logic         start_block;
  logic         take_block;
  logic         step;
  logic         last_step;
  logic         h_clock;
  logic         h_gclk;
  logic         x_clock;
  logic         x_gclk;
  logic         z_gclk;

  // ==========================================================================
  // Control
  // ==========================================================================

  assign start_ready = (phase == IDLE);
  assign hf_valid    = (phase == FETCH);
  assign hf_set      = set_q;
  assign busy        = (phase != IDLE);

  // A block is taken into x while the hash subkey is read or while the last
  // digit of the previous block is in use, so blocks follow each other every
  // eight cycles.
  assign start_block = (phase == RUN) && digit_count == 3'd0 && pending;
  assign step        = start_block | ((phase == RUN) && digit_count != 3'd0);
  assign last_step   = (phase == RUN) && digit_count == 3'd7 && blocks_left == 5'd1;
  assign blk_ready   = (phase != IDLE) && blocks_to_take != 5'd0
                     && ((digit_count == 3'd0 && !pending) || digit_count == 3'd7);
  assign take_block  = blk_ready & blk_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= IDLE;
      done_valid  <= 1'b0;
      digit_count <= 3'd0;
      pending     <= 1'b0;
    end
    else begin
      done_valid <= last_step;
      if (take_block)
        pending <= 1'b1;
      else if (start_block)
        pending <= 1'b0;
      if (step)
        digit_count <= digit_count + 3'd1;
      case (phase)
        IDLE: begin
          if (start_valid)
            phase <= FETCH;
        end
        FETCH: begin
          if (hf_ready)
            phase <= WAIT_KEY;
        end
        WAIT_KEY: begin
          if (hf_data_valid)
            phase <= RUN;
        end
        default: begin
          if (last_step)
            phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start_valid) begin
      set_q          <= start_set;
      blocks_left    <= start_blocks;
      blocks_to_take <= start_blocks;
      first_block    <= 1'b1;
    end
    else begin
      if (start_block)
        first_block <= 1'b0;
      if (take_block)
        blocks_to_take <= blocks_to_take - 5'd1;
      if (digit_count == 3'd7)
        blocks_left <= blocks_left - 5'd1;
    end
  end

  // remaining blocks at eight cycles each, plus the key read while fetching
  always_comb begin
    case (phase)
      IDLE:    cycles_left = 8'd0;
      RUN:     cycles_left = {blocks_left, 3'b000} - {5'd0, digit_count};
      default: cycles_left = {blocks_left, 3'b000} + 8'd2;
    endcase
  end

  // ==========================================================================
  // Multiply and accumulate
  // ==========================================================================

  assign h_clock = (phase == WAIT_KEY) & hf_data_valid;

  rkb_clock_gate u_gate_h (
    .clk     (clk),
    .enable  (h_clock),
    .scan_en (scan_en),
    .gclk    (h_gclk)
  );

  always_ff @(posedge h_gclk) begin
    h <= reverse(hf_data);
  end

  // the first digit of a block adds the previous product
  assign x_full = (first_block ? 128'd0 : z) ^ x;
  assign digit  = (digit_count == 3'd0) ? x_full[127:112] : x[127:112];
  assign z_next = ((digit_count == 3'd0) ? 128'd0 : times_x16(z)) ^ digit_times(digit, h);

  assign x_clock = step | take_block;

  rkb_clock_gate u_gate_x (
    .clk     (clk),
    .enable  (x_clock),
    .scan_en (scan_en),
    .gclk    (x_gclk)
  );

  always_ff @(posedge x_gclk) begin
    if (take_block)
      x <= reverse(blk_data);
    else if (digit_count == 3'd0)
      x <= {x_full[111:0], 16'd0};
    else
      x <= {x[111:0], 16'd0};
  end

  rkb_clock_gate u_gate_z (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .gclk    (z_gclk)
  );

  always_ff @(posedge z_gclk) begin
    z <= z_next;
  end

  assign done_s = reverse(z);

endmodule
