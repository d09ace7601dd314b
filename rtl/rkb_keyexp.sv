// ============================================================================
// rkb_keyexp.sv -- key load sequencer and AES key expansion
// ============================================================================

module rkb_keyexp (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // load command
  input  logic         cmd_valid,
  input  logic         cmd_kind,
  input  logic [3:0]   cmd_index,
  input  logic [255:0] cmd_key,

  // fences
  input  logic [15:0]  set_in_use,
  input  logic [15:0]  domain_in_use,

  // status
  output logic [15:0]  set_valid,
  output logic [15:0]  domain_valid,
  output logic         busy,
  output logic         set_loaded_valid,
  output logic [3:0]   set_loaded_index,
  output logic         key_done,

  // key-store writes
  output logic         ksw_valid,
  input  logic         ksw_ready,
  output logic [1:0]   ksw_macro,
  output logic [7:0]   ksw_row,
  output logic [127:0] ksw_data,

  // hash-subkey job
  output logic         hk_valid,
  input  logic         hk_ready,
  output logic [3:0]   hk_set,
  input  logic         hk_res_valid,
  input  logic [127:0] hk_res_data
);

  // key-store macros
  localparam logic [1:0] MACRO_GCM   = 2'd0;
  localparam logic [1:0] MACRO_DATA  = 2'd1;
  localparam logic [1:0] MACRO_TWEAK = 2'd2;

  // second copies of round-0 keys and H
  localparam logic [3:0] COPY_GCM_DATA = 4'hB;
  localparam logic [3:0] COPY_TWEAK_H  = 4'hC;

  // A TLP parsed just before the valid bit fell reaches the in-use inputs
  // within this many cycles, so the fence is sampled only after it.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  typedef enum logic [3:0] {
    IDLE,
    SETTLE,
    FENCE,
    WRITE,
    LOAD_WORD,
    SUBSTITUTE,
    ADVANCE,
    HKEY_DRAIN,
    HKEY_JOB,
    HKEY_WAIT,
    HKEY_WRITE,
    DRAIN,
    FINISH
  } phase_t;

  phase_t       phase;
  logic         kind_q;
  logic [3:0]   index_q;
  logic [7:0]   base_row;
  logic [3:0]   round;
  logic         tweak_pass;
  logic         copy_step;
  logic [2:0]   count;
  logic [7:0]   rcon;
  logic [127:0] key_a;
  logic [127:0] key_b;
  logic [31:0]  word;

  logic         in_use;
  logic         last_round;
  logic         rotate;
  logic [7:0]   sbox_out;
  logic [31:0]  temp;
  logic [31:0]  last_word;
  logic [31:0]  w0;
  logic [31:0]  w1;
  logic [31:0]  w2;
  logic [31:0]  w3;
  logic         write_take;
  logic         pass_change;
  logic [127:0] key_a_next;
  logic [127:0] key_b_next;
  logic         key_a_clock;
  logic         key_a_gclk;
  logic         key_b_clock;
  logic         key_b_gclk;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  assign busy       = (phase != IDLE);
  assign in_use     = kind_q ? domain_in_use[index_q] : set_in_use[index_q];
  assign last_round = round == (kind_q ? 4'd10 : 4'd14);
  assign write_take = ksw_valid & ksw_ready;

  // AES-256 rotates and adds Rcon only for even round keys. The key being
  // computed is round + 1, because round has already moved past the key
  // written.
  assign rotate = kind_q | round[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      phase            <= IDLE;
      set_valid        <= 16'd0;
      domain_valid     <= 16'd0;
      set_loaded_valid <= 1'b0;
      key_done         <= 1'b0;
    end
    else begin
      set_loaded_valid <= 1'b0;
      key_done         <= 1'b0;
      case (phase)
        IDLE: begin
          if (cmd_valid) begin
            phase <= SETTLE;
            if (cmd_kind)
              domain_valid[cmd_index] <= 1'b0;
            else
              set_valid[cmd_index] <= 1'b0;
          end
        end
        SETTLE: begin
          if (count == SETTLE_CYCLES)
            phase <= FENCE;
        end
        FENCE: begin
          if (!in_use)
            phase <= WRITE;
        end
        WRITE: begin
          if (write_take && (round != 4'd0 || copy_step)) begin
            if (!last_round)
              phase <= LOAD_WORD;
            else if (kind_q && !tweak_pass)
              phase <= WRITE;
            else if (kind_q)
              phase <= DRAIN;
            else
              phase <= HKEY_DRAIN;
          end
        end
        LOAD_WORD: begin
          phase <= SUBSTITUTE;
        end
        SUBSTITUTE: begin
          if (count == 3'd3)
            phase <= ADVANCE;
        end
        ADVANCE: begin
          phase <= WRITE;
        end
        HKEY_DRAIN: begin
          if (ksw_ready)
            phase <= HKEY_JOB;
        end
        HKEY_JOB: begin
          if (hk_ready)
            phase <= HKEY_WAIT;
        end
        HKEY_WAIT: begin
          if (hk_res_valid)
            phase <= HKEY_WRITE;
        end
        HKEY_WRITE: begin
          if (write_take && copy_step)
            phase <= DRAIN;
        end
        DRAIN: begin
          if (ksw_ready)
            phase <= FINISH;
        end
        default: begin
          phase    <= IDLE;
          key_done <= 1'b1;
          if (kind_q) begin
            domain_valid[index_q] <= 1'b1;
          end
          else begin
            set_valid[index_q] <= 1'b1;
            set_loaded_valid   <= 1'b1;
          end
        end
      endcase
    end
  end

  assign set_loaded_index = index_q;

  // command fields
  always_ff @(posedge clk) begin
    if (phase == IDLE && cmd_valid) begin
      kind_q  <= cmd_kind;
      index_q <= cmd_index;
      if (cmd_kind)
        base_row <= {cmd_index, 3'b000} + {3'b000, cmd_index, 1'b0} + {4'b0000, cmd_index};
      else
        base_row <= {cmd_index, 4'b0000};
    end
  end

  // settle and byte counter
  always_ff @(posedge clk) begin
    if (phase == SETTLE || phase == SUBSTITUTE)
      count <= count + 3'd1;
    else
      count <= 3'd0;
  end

  // round, pass and copy step
  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      round      <= 4'd0;
      tweak_pass <= 1'b0;
      copy_step  <= 1'b0;
      rcon       <= 8'h01;
    end
    else if (phase == WRITE && write_take) begin
      if (round == 4'd0 && !copy_step) begin
        copy_step <= 1'b1;
      end
      else if (last_round) begin
        round      <= 4'd0;
        tweak_pass <= 1'b1;
        copy_step  <= 1'b0;
        rcon       <= 8'h01;
      end
      else begin
        round     <= round + 4'd1;
        copy_step <= 1'b0;
      end
    end
    else if (phase == HKEY_WAIT) begin
      copy_step <= 1'b0;
    end
    else if (phase == HKEY_WRITE && write_take) begin
      copy_step <= 1'b1;
    end
    else if (phase == ADVANCE && rotate) begin
      rcon <= {rcon[6:0], 1'b0} ^ ({8{rcon[7]}} & 8'h1B);
    end
  end

  // ==========================================================================
  // Key-store writes
  // ==========================================================================

  // GCM round keys and the hash subkey go to KSe.0, and XTS data and tweak
  // keys to KSe.1 and KSe.2. Every round-0 key and H has a copy in another
  // macro.
  always_comb begin
    ksw_valid = (phase == WRITE) || (phase == HKEY_WRITE);
    if (phase == HKEY_WRITE) begin
      ksw_macro = copy_step ? MACRO_TWEAK : MACRO_GCM;
      ksw_row   = copy_step ? {COPY_TWEAK_H, index_q} : {index_q, 4'hF};
    end
    else if (!kind_q) begin
      ksw_macro = copy_step ? MACRO_DATA : MACRO_GCM;
      ksw_row   = copy_step ? {COPY_GCM_DATA, index_q} : base_row + {4'd0, round};
    end
    else if (!tweak_pass) begin
      ksw_macro = copy_step ? MACRO_TWEAK : MACRO_DATA;
      ksw_row   = copy_step ? {COPY_GCM_DATA, index_q} : base_row + {4'd0, round};
    end
    else begin
      ksw_macro = copy_step ? MACRO_DATA : MACRO_TWEAK;
      ksw_row   = copy_step ? {COPY_TWEAK_H, index_q} : base_row + {4'd0, round};
    end
  end

  assign ksw_data = key_a;

  assign hk_valid = (phase == HKEY_JOB);
  assign hk_set   = index_q;

  // ==========================================================================
  // Expansion
  // ==========================================================================

  // SubWord runs one byte a cycle through a single S-box. After four
  // rotations the bytes are back in order.
  rkb_aes_sbox u_sbox (
    .data_in  (word[31:24]),
    .data_out (sbox_out)
  );

  assign last_word = kind_q ? key_a[31:0] : key_b[31:0];

  always_ff @(posedge clk) begin
    if (phase == LOAD_WORD)
      word <= rotate ? {last_word[23:0], last_word[31:24]} : last_word;
    else if (phase == SUBSTITUTE)
      word <= {word[23:0], sbox_out};
  end

  // AES-256 steps from the last two round keys and AES-128 from the last
  // one. The key written next is always in key_a.
  assign temp = word ^ (rotate ? {rcon, 24'd0} : 32'd0);
  assign w0   = key_a[127:96] ^ temp;
  assign w1   = key_a[95:64] ^ w0;
  assign w2   = key_a[63:32] ^ w1;
  assign w3   = key_a[31:0] ^ w2;

  // The tweak key waits in key_b while the data key expands in key_a.
  assign pass_change = (phase == WRITE) && write_take && kind_q && last_round && !tweak_pass;
  assign key_a_clock = (phase == IDLE && cmd_valid) || phase == ADVANCE || pass_change
                    || (phase == HKEY_WAIT && hk_res_valid);
  assign key_b_clock = (phase == IDLE && cmd_valid) || (phase == ADVANCE && !kind_q);

  always_comb begin
    if (phase == IDLE)
      key_a_next = cmd_key[255:128];
    else if (phase == HKEY_WAIT)
      key_a_next = hk_res_data;
    else if (pass_change || !kind_q)
      key_a_next = key_b;
    else
      key_a_next = {w0, w1, w2, w3};
  end

  assign key_b_next = (phase == IDLE) ? cmd_key[127:0] : {w0, w1, w2, w3};

  rkb_clock_gate u_gate_key_a (
    .clk     (clk),
    .enable  (key_a_clock),
    .scan_en (scan_en),
    .gclk    (key_a_gclk)
  );

  rkb_clock_gate u_gate_key_b (
    .clk     (clk),
    .enable  (key_b_clock),
    .scan_en (scan_en),
    .gclk    (key_b_gclk)
  );

  always_ff @(posedge key_a_gclk) begin
    key_a <= key_a_next;
  end

  always_ff @(posedge key_b_gclk) begin
    key_b <= key_b_next;
  end

endmodule
