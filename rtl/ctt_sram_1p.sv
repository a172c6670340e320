// --------------------------------------------------------------------------
// ctt_sram_1p.sv
// Single-port 64x256 SRAM wrapper
// --------------------------------------------------------------------------

module ctt_sram_1p (
  input  logic         clk,
  input  logic         en,
  input  logic         wr,
  input  logic [5:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (wr),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
