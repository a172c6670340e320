// --------------------------------------------------------------------------
// ctt_reset_sync.sv
// Reset synchronizer, asynchronous assertion
// --------------------------------------------------------------------------

module ctt_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  // Test mode takes the resets from the scan chains
  assign rst_sync_n = second | test_mode;

endmodule
