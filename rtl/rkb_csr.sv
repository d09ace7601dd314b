// ============================================================================
// rkb_csr.sv -- register map in cclk
// ============================================================================

module rkb_csr (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold_rst,

  // request from hclk, held stable while the pulse crosses
  input  logic         req_pulse,
  input  logic [15:0]  req_addr,
  input  logic         req_write,
  input  logic [31:0]  req_wdata,
  output logic         ack_pulse,
  output logic [31:0]  ack_rdata,
  output logic         receipt_toggle,

  // keys
  output logic         key_cmd_valid,
  output logic         key_cmd_kind,
  output logic [3:0]   key_cmd_index,
  output logic [255:0] key_cmd_key,
  input  logic         key_busy,
  input  logic         key_done,
  input  logic [15:0]  set_valid,
  input  logic [15:0]  domain_valid,

  // streams
  input  logic [7:0]   insecure,
  output logic [7:0]   insecure_clear,

  // ownership tables
  output logic         rmap_we,
  output logic [4:0]   rmap_index,
  output logic [31:0]  rmap_wdata,
  input  logic [31:0]  rmap_rdata,
  output logic         tc_op_valid,
  output logic         tc_op_write,
  output logic [7:0]   tc_op_index,
  output logic [127:0] tc_op_wdata,
  input  logic         tc_op_done,
  input  logic [127:0] tc_op_rdata,
  input  logic         sweep_done,
  input  logic         drain_pending,

  // log and counters
  output logic         log_pop,
  output logic [9:0]   log_addr,
  input  logic [31:0]  log_rdata,
  input  logic         log_written,
  input  logic         log_lost,

  output logic         irq
);

  localparam logic [31:0] ID_VALUE = 32'h524B_0001;

  localparam logic [1:0] S_IDLE    = 2'd0;
  localparam logic [1:0] S_EXECUTE = 2'd1;
  localparam logic [1:0] S_TABLE   = 2'd2;

  logic [1:0]   state;
  logic [15:0]  addr;
  logic         write;
  logic [31:0]  wdata;
  logic         write_now;

  logic [2:0]   irq_status;
  logic [2:0]   irq_enable;
  logic [7:0]   tc_index;
  logic [31:0]  tc_data [4];
  logic [31:0]  read_value;
  logic         tc_command;

  // ==========================================================================
  // Request sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (req_pulse) begin
      addr  <= req_addr;
      write <= req_write;
      wdata <= req_wdata;
    end
  end

  // table commands wait for the power-up sweep and for the table port
  assign tc_command = write & (addr == 16'h0054) & (wdata[1:0] != 2'd0);
  assign write_now  = (state == S_EXECUTE) & write;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= S_IDLE;
      ack_pulse   <= 1'b0;
      tc_op_valid <= 1'b0;
    end
    else begin
      ack_pulse <= 1'b0;
      case (state)
        S_IDLE: begin
          if (req_pulse)
            state <= S_EXECUTE;
        end
        S_EXECUTE: begin
          if (tc_command) begin
            if (sweep_done) begin
              state       <= S_TABLE;
              tc_op_valid <= 1'b1;
            end
          end
          else begin
            state     <= S_IDLE;
            ack_pulse <= 1'b1;
          end
        end
        default: begin
          if (tc_op_done) begin
            state       <= S_IDLE;
            tc_op_valid <= 1'b0;
            ack_pulse   <= 1'b1;
          end
        end
      endcase
    end
  end

  // Read data and the receipt toggle are cleared only once hclk has dropped
  // its acknowledge (hold_rst), not at the first edge of a cclk reset: until
  // then hclk can still take the data on a toggle sent before the reset, and
  // it reads the receipt to tell a request taken here from one lost in the
  // reset.
  always_ff @(posedge clk) begin
    if (hold_rst)
      ack_rdata <= 32'd0;
    else if (~rst & (state == S_EXECUTE) & ~tc_command)
      ack_rdata <= write ? 32'd0 : read_value;
    else if (~rst & (state == S_TABLE) & tc_op_done)
      ack_rdata <= 32'd0;
  end

  always_ff @(posedge clk) begin
    if (hold_rst)
      receipt_toggle <= 1'b0;
    else if (~rst & req_pulse)
      receipt_toggle <= ~receipt_toggle;
  end

  assign tc_op_write = wdata[0];
  assign tc_op_index = tc_index;
  assign tc_op_wdata = {tc_data[3], tc_data[2], tc_data[1], tc_data[0]};

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      tc_index   <= 8'd0;
    end
    else begin
      irq_status <= (irq_status & ~((write_now & (addr == 16'h0008)) ? wdata[2:0] : 3'd0)) |
                    {key_done, log_lost, log_written};
      if (write_now & (addr == 16'h000C))
        irq_enable <= wdata[2:0];
      if (write_now & (addr == 16'h0050))
        tc_index <= wdata[7:0];
    end
  end

  // key material and table data are wide, so they are clock gated
  for (genvar w = 0; w < 8; w++) begin : g_key
    logic        key_clk;
    logic [31:0] key_q;

    rkb_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst | (write_now & (addr == 16'(16'h0020 + 4 * w)))),
      .scan_en (scan_en),
      .gclk    (key_clk)
    );

    // cleared by reset, so no key material outlives a cclk reset
    always_ff @(posedge key_clk) begin
      if (rst)
        key_q <= 32'd0;
      else
        key_q <= wdata;
    end

    assign key_cmd_key[32*w +: 32] = key_q;
  end

  for (genvar w = 0; w < 4; w++) begin : g_table_data
    logic table_write;
    logic table_read;
    logic        table_clk;
    logic [31:0] table_q;

    assign table_write = write_now & (addr == 16'(16'h0060 + 4 * w));
    assign table_read  = (state == S_TABLE) & tc_op_done & ~wdata[0];

    rkb_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst | table_write | table_read),
      .scan_en (scan_en),
      .gclk    (table_clk)
    );

    always_ff @(posedge table_clk) begin
      if (rst)
        table_q <= 32'd0;
      else
        table_q <= table_read ? tc_op_rdata[32*w +: 32] : wdata;
    end

    assign tc_data[w] = table_q;
  end

  assign key_cmd_valid  = write_now & (addr == 16'h0040) & ~key_busy;
  assign key_cmd_kind   = wdata[4];
  assign key_cmd_index  = wdata[3:0];
  assign insecure_clear = (write_now & (addr == 16'h0014)) ? wdata[7:0] : 8'd0;
  assign rmap_we        = write_now & (addr[15:7] == 9'h004);
  assign rmap_index     = addr[6:2];
  assign rmap_wdata     = wdata;
  assign log_pop        = write_now & (addr == 16'h0090);
  assign log_addr       = addr[9:0];

  always_ff @(posedge clk) begin
    if (rst)
      irq <= 1'b0;
    else
      irq <= (irq_status & irq_enable) != 3'd0;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_value = 32'd0;
    case (addr)
      16'h0000: read_value = ID_VALUE;
      16'h0004: read_value = {28'd0, (state == S_TABLE) | ~sweep_done, drain_pending, key_busy, sweep_done};
      16'h0008: read_value = {29'd0, irq_status};
      16'h000C: read_value = {29'd0, irq_enable};
      16'h0010: read_value = {24'd0, insecure};
      16'h0018: read_value = {domain_valid, set_valid};
      16'h0050: read_value = {24'd0, tc_index};
      16'h0060: read_value = tc_data[0];
      16'h0064: read_value = tc_data[1];
      16'h0068: read_value = tc_data[2];
      16'h006C: read_value = tc_data[3];
      default: begin
        if (addr[15:7] == 9'h004)
          read_value = rmap_rdata;
        else if ((addr >= 16'h0080) & (addr <= 16'h014C))
          read_value = log_rdata;
      end
    endcase
  end

endmodule
