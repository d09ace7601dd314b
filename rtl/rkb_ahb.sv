// ============================================================================
// rkb_ahb.sv -- AHB-Lite slave with register request crossing
// ============================================================================

module rkb_ahb (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold_rst,
  input  logic        link_up,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // request to cclk, held until acknowledged
  output logic        req_pulse,
  output logic [15:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_pulse,
  input  logic [31:0] ack_rdata,
  input  logic        receipt_toggle
);

  localparam logic [2:0] S_IDLE  = 3'd0;
  localparam logic [2:0] S_DATA  = 3'd1;
  localparam logic [2:0] S_WAIT  = 3'd2;
  localparam logic [2:0] S_LOST  = 3'd3;
  localparam logic [2:0] S_ERROR = 3'd4;
  localparam logic [2:0] S_LAST  = 3'd5;

  logic [2:0] state;
  logic       address_phase;
  logic       receipt_sent;

  assign address_phase = ((state == S_IDLE) | (state == S_LAST)) &
                         ahb_hsel & ahb_hready & ahb_htrans[1];

  // the request leaves in the first data-phase cycle with the link up
  assign req_pulse = (state == S_DATA) & link_up;

  always_ff @(posedge clk) begin
    // Low in reset, unlike the usual AHB-Lite reset value: no transfer may be
    // taken while the slave or its cclk partner is in reset.
    if (rst) begin
      state         <= S_IDLE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
    end
    else begin
      case (state)
        S_DATA: begin
          if (link_up)
            state <= S_WAIT;
        end
        S_WAIT: begin
          if (ack_pulse) begin
            state         <= S_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata    <= req_write ? 32'd0 : ack_rdata;
          end
          else if (~link_up)
            state <= (receipt_toggle != receipt_sent) ? S_LOST : S_DATA;
        end
        // the cclk side was reset after taking the request: end it empty
        S_LOST: begin
          if (link_up) begin
            state         <= S_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata    <= 32'd0;
          end
        end
        S_ERROR: begin
          state         <= S_LAST;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          ahb_hresp     <= 1'b0;
          ahb_hreadyout <= link_up;
          if (address_phase) begin
            ahb_hreadyout <= 1'b0;
            if (ahb_hsize != 3'd2) begin
              state     <= S_ERROR;
              ahb_hresp <= 1'b1;
            end
            else
              state <= S_DATA;
          end
          else
            state <= S_IDLE;
        end
      endcase
    end
  end

  // A request lost in a cclk reset leaves the receipt toggle as it was when
  // sent, and is sent again once the link is up. The cclk side toggles the
  // receipt no later than it drops its link request, so the toggle has
  // passed its synchronizer by the cycle in which link_up is seen low.
  always_ff @(posedge clk) begin
    if (rst)
      receipt_sent <= 1'b0;
    else if (req_pulse)
      receipt_sent <= receipt_toggle;
  end

  // Held address and data are cleared only with the request toggle
  // (hold_rst), once cclk has dropped its acknowledge and can no longer take
  // them on a toggle sent before an hclk reset.
  always_ff @(posedge clk) begin
    if (hold_rst) begin
      req_addr  <= 16'd0;
      req_write <= 1'b0;
      req_wdata <= 32'd0;
    end
    else if (~rst) begin
      if (address_phase & (ahb_hsize == 3'd2)) begin
        req_addr  <= ahb_haddr;
        req_write <= ahb_hwrite;
      end
      if ((state == S_DATA) & req_write)
        req_wdata <= ahb_hwdata;
    end
  end

endmodule
