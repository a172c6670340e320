// --------------------------------------------------------------------------
// ctt_reset_dist.sv
// Reset synchronizers and distribution stages
// --------------------------------------------------------------------------

module ctt_reset_dist (
  input  logic       clk_core,
  input  logic       clk_ring,
  input  logic       rst_core_n,
  input  logic       rst_ring_n,
  input  logic       scan_mode,
  output logic [3:0] slice_rst_core_n,
  output logic [3:0] slice_rst_ring_n,
  output logic [3:0] slice_rst_core_ring_n,
  output logic [3:0] slice_rst_ring_core_n,
  output logic       unit_rst_stage_n,
  output logic       top_rst_core_n,
  output logic       top_rst_ring_n,
  output logic       top_rst_core_ring_n,
  output logic       top_rst_ring_core_n
);

  logic sync_core_n;
  logic sync_ring_n;
  logic sync_core_ring_n;
  logic sync_ring_core_n;
  logic stage_core_n;
  logic stage_ring_n;
  logic stage_core_ring_n;
  logic stage_ring_core_n;

  // Synchronizers, one per reset and domain
  ctt_reset_sync u_sync_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (scan_mode),
    .rst_sync_n  (sync_core_n)
  );

  ctt_reset_sync u_sync_ring_core (
    .clk         (clk_core),
    .rst_async_n (rst_ring_n),
    .test_mode   (scan_mode),
    .rst_sync_n  (sync_ring_core_n)
  );

  ctt_reset_sync u_sync_ring (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_n),
    .test_mode   (scan_mode),
    .rst_sync_n  (sync_ring_n)
  );

  ctt_reset_sync u_sync_core_ring (
    .clk         (clk_ring),
    .rst_async_n (rst_core_n),
    .test_mode   (scan_mode),
    .rst_sync_n  (sync_core_ring_n)
  );

  // Core clock distribution. The large units of both strips take the first
  // stage and hold the second themselves, next to their own registers, so
  // they leave reset in the same cycle as the slices.
  assign unit_rst_stage_n = stage_core_n;

  always_ff @(posedge clk_core) begin
    stage_core_n          <= sync_core_n;
    stage_ring_core_n     <= sync_ring_core_n;
    slice_rst_core_n      <= {4{stage_core_n}};
    slice_rst_ring_core_n <= {4{stage_ring_core_n}};
    top_rst_core_n        <= stage_core_n;
    top_rst_ring_core_n   <= stage_ring_core_n;
  end

  // Ring clock distribution
  always_ff @(posedge clk_ring) begin
    stage_ring_n          <= sync_ring_n;
    stage_core_ring_n     <= sync_core_ring_n;
    slice_rst_ring_n      <= {4{stage_ring_n}};
    slice_rst_core_ring_n <= {4{stage_core_ring_n}};
    top_rst_ring_n        <= stage_ring_n;
    top_rst_core_ring_n   <= stage_core_ring_n;
  end

endmodule
