// --------------------------------------------------------------------------
// ctt_slice_regs.sv
// Core-side registers of the slice ring node
// --------------------------------------------------------------------------

module ctt_slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic [8:0]  contexts
);

  localparam logic [3:0] ADDR_CONTEXTS = 4'd1;
  localparam logic [3:0] ADDR_SCRATCH  = 4'd3;

  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (reg_valid && reg_write && reg_addr == ADDR_SCRATCH) begin
      scratch <= reg_wdata;
    end
  end

  always_comb begin
    case (reg_addr)
      ADDR_CONTEXTS: reg_rdata = {23'b0, contexts};
      ADDR_SCRATCH:  reg_rdata = scratch;
      default:       reg_rdata = '0;
    endcase
  end

endmodule
