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
  input  logic [8:0]  contexts,
  input  logic        rsp_valid,
  input  logic [2:0]  rsp_status
);

  import ctt_pkg::*;

  localparam logic [3:0] ADDR_CONTEXTS   = 4'd1;
  localparam logic [3:0] ADDR_DUPLICATES = 4'd2;
  localparam logic [3:0] ADDR_SCRATCH    = 4'd3;

  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (reg_valid && reg_write && reg_addr == ADDR_SCRATCH) begin
      scratch <= reg_wdata;
    end
  end

  // DUPLICATES: responses sent with DUP_CAPSULE in bits [15:0] and with
  // DUP_COMPLETION in bits [31:16], each stopping at 0xFFFF. A write clears
  // bits [15:0] when write-data bit 0 is 1 and bits [31:16] when bit 16 is
  // 1; a write with both bits 0 clears both. The clear of a half wins over
  // a response counted in that half in the same cycle.
  logic        dup_write;
  logic        dup_clear_capsules;
  logic        dup_clear_completions;
  logic        dup_capsule_seen;
  logic        dup_completion_seen;
  logic [15:0] dup_capsules;
  logic [15:0] dup_completions;

  assign dup_write             = reg_valid && reg_write && reg_addr == ADDR_DUPLICATES;
  assign dup_clear_capsules    = dup_write && (reg_wdata[0] || !reg_wdata[16]);
  assign dup_clear_completions = dup_write && (reg_wdata[16] || !reg_wdata[0]);
  assign dup_capsule_seen    = rsp_valid && rsp_status == STATUS_DUP_CAPSULE;
  assign dup_completion_seen = rsp_valid && rsp_status == STATUS_DUP_COMPLETION;

  always_ff @(posedge clk) begin
    if (!rst_n || dup_clear_capsules) begin
      dup_capsules <= '0;
    end else if (dup_capsule_seen && dup_capsules != 16'hFFFF) begin
      dup_capsules <= dup_capsules + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || dup_clear_completions) begin
      dup_completions <= '0;
    end else if (dup_completion_seen && dup_completions != 16'hFFFF) begin
      dup_completions <= dup_completions + 16'd1;
    end
  end

  always_comb begin
    case (reg_addr)
      ADDR_CONTEXTS:   reg_rdata = {23'b0, contexts};
      ADDR_DUPLICATES: reg_rdata = {dup_completions, dup_capsules};
      ADDR_SCRATCH:    reg_rdata = scratch;
      default:         reg_rdata = '0;
    endcase
  end

endmodule
