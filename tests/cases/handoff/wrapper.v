// --------------------------------------------------------------------------
// wrapper.v
// One tracker instance with its ports brought out
// --------------------------------------------------------------------------

module ctt_handoff_wrapper (
  // West edge
  input          net_valid,
  input  [95:0]  net_data,
  output         net_ready,
  input          host_valid,
  input  [95:0]  host_data,
  output         host_ready,
  output         net_rsp_valid,
  output [43:0]  net_rsp_data,
  output         host_rsp_valid,
  output [43:0]  host_rsp_data,

  // East edge
  output         cpl_valid,
  output [127:0] cpl_data,
  input          cpl_ready,
  output         abort_valid,
  output [31:0]  abort_data,
  input          abort_ready,

  // North edge
  input  [7:0]   ring_in_data,
  input          ring_in_frame,
  output [7:0]   ring_out_data,
  output         ring_out_frame,

  // South edge
  input          clk_core,
  input          clk_ring,
  input          rst_core_n,
  input          rst_ring_n,
  input          scan_en,
  input          scan_mode,
  input  [19:0]  scan_in,
  output [19:0]  scan_out
);

  ctt_top u_tracker (
    .net_valid      (net_valid),
    .net_data       (net_data),
    .net_ready      (net_ready),
    .host_valid     (host_valid),
    .host_data      (host_data),
    .host_ready     (host_ready),
    .net_rsp_valid  (net_rsp_valid),
    .net_rsp_data   (net_rsp_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_data  (host_rsp_data),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_ready      (cpl_ready),
    .abort_valid    (abort_valid),
    .abort_data     (abort_data),
    .abort_ready    (abort_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
