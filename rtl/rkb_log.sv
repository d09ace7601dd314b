// ============================================================================
// rkb_log.sv -- discard log and event counters
// ============================================================================

module rkb_log (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        decide_valid,
  input  logic        decide_commit,
  input  logic        decide_log,
  input  logic [3:0]  decide_reason,
  input  logic [3:0]  decide_ks,
  input  logic [15:0] decide_requester,
  input  logic [51:6] decide_line,
  input  logic        line_sent,
  input  logic        slot_wait,
  input  logic        slot_empty_wait,

  input  logic        pop,
  input  logic [9:0]  read_addr,
  output logic [31:0] read_data,
  output logic        entry_written,
  output logic        entry_lost
);

  localparam int ENTRY_BITS = 70;
  localparam int COUNTERS   = 14;

  logic [ENTRY_BITS-1:0] entry [16];
  logic [3:0]            head;
  logic [3:0]            tail;
  logic [4:0]            count;
  logic                  overflow;
  logic [ENTRY_BITS-1:0] oldest;
  logic                  push;
  logic                  pop_now;

  // counters: 1..10 discard reasons, then commits, lines, slot waits
  logic [31:0]           counter [COUNTERS];
  logic [COUNTERS-1:0]   counter_event;

  assign push          = decide_valid & decide_log;
  assign pop_now       = pop & (count != 5'd0);
  assign entry_written = push & ((count != 5'd16) | pop_now);
  assign entry_lost    = push & (count == 5'd16) & ~pop_now;

  // ==========================================================================
  // Log FIFO, one clock gate per entry
  // ==========================================================================

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    rkb_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_written & (tail == 4'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {decide_line, decide_requester, decide_ks, decide_reason};
    end

    assign entry[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head     <= 4'd0;
      tail     <= 4'd0;
      count    <= 5'd0;
      overflow <= 1'b0;
    end
    else begin
      if (entry_written)
        tail <= tail + 4'd1;
      if (pop_now)
        head <= head + 4'd1;
      count <= count + {4'd0, entry_written} - {4'd0, pop_now};
      if (entry_lost)
        overflow <= 1'b1;
      else if (pop)
        overflow <= 1'b0;
    end
  end

  assign oldest = (count == 5'd0) ? '0 : entry[head];

  // ==========================================================================
  // Counters, one clock gate each
  // ==========================================================================

  always_comb begin
    counter_event = '0;
    for (int r = 1; r <= 10; r++)
      counter_event[r-1] = decide_valid & ~decide_commit & decide_log & (decide_reason == 4'(r));
    counter_event[10] = decide_valid & decide_commit;
    counter_event[11] = line_sent;
    counter_event[12] = slot_wait;
    counter_event[13] = slot_empty_wait;
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] counter_q;

    rkb_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst | counter_event[c]),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst)
        counter_q <= 32'd0;
      else
        counter_q <= counter_q + 32'd1;
    end

    assign counter[c] = counter_q;
  end

  // ==========================================================================
  // Register reads, byte offsets 0x080 to 0x14C
  // ==========================================================================

  always_comb begin
    read_data = 32'd0;
    case (read_addr)
      10'h080: read_data = {23'd0, overflow, 3'd0, count};
      10'h084: read_data = {8'd0, oldest[23:8], oldest[4], oldest[7:5], oldest[3:0]};
      10'h088: read_data = oldest[55:24];
      10'h08C: read_data = {18'd0, oldest[69:56]};
      10'h140: read_data = counter[10];
      10'h144: read_data = counter[11];
      10'h148: read_data = counter[13];
      10'h14C: read_data = counter[12];
      default: begin
        for (int r = 1; r <= 10; r++) begin
          if (read_addr == 10'(10'h100 + 4 * r))
            read_data = counter[r-1];
        end
      end
    endcase
  end

endmodule
