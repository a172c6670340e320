// --------------------------------------------------------------------------
// ctt_top_regs.sv
// Core registers of the top ring node
// --------------------------------------------------------------------------

module ctt_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic [7:0]  free_slots,
  output logic [5:0]  timeout_ticks,
  output logic [15:0] tick_period
);

  localparam logic [3:0] ADDR_TIMEOUT     = 4'd1;
  localparam logic [3:0] ADDR_TICK_PERIOD = 4'd2;
  localparam logic [3:0] ADDR_SCRATCH     = 4'd3;
  localparam logic [3:0] ADDR_FREE_SLOTS  = 4'd4;

  logic [31:0] scratch;
  logic        write;

  assign write = reg_valid && reg_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_ticks <= 6'd8;
      tick_period   <= 16'd256;
      scratch       <= 32'd0;
    end else if (write) begin
      case (reg_addr)
        ADDR_TIMEOUT:     timeout_ticks <= reg_wdata[5:0];
        ADDR_TICK_PERIOD: tick_period   <= reg_wdata[15:0];
        ADDR_SCRATCH:     scratch       <= reg_wdata;
        default:          scratch       <= scratch;
      endcase
    end
  end

  always_comb begin
    case (reg_addr)
      ADDR_TIMEOUT:     reg_rdata = {26'd0, timeout_ticks};
      ADDR_TICK_PERIOD: reg_rdata = {16'd0, tick_period};
      ADDR_SCRATCH:     reg_rdata = scratch;
      ADDR_FREE_SLOTS:  reg_rdata = {24'd0, free_slots};
      default:          reg_rdata = 32'd0;
    endcase
  end

endmodule
