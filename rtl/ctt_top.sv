// --------------------------------------------------------------------------
// ctt_top.sv
// Command-tag tracker top level
// --------------------------------------------------------------------------

module ctt_top (
  // West edge
  input  logic         net_valid,
  input  logic [95:0]  net_data,
  output logic         net_ready,
  input  logic         host_valid,
  input  logic [95:0]  host_data,
  output logic         host_ready,
  output logic         net_rsp_valid,
  output logic [43:0]  net_rsp_data,
  output logic         host_rsp_valid,
  output logic [43:0]  host_rsp_data,

  // East edge
  output logic         cpl_valid,
  output logic [127:0] cpl_data,
  input  logic         cpl_ready,
  output logic         abort_valid,
  output logic [31:0]  abort_data,
  input  logic         abort_ready,

  // North edge
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // South edge
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Resets
  logic [3:0]          slice_rst_core_n;
  logic [3:0]          slice_rst_ring_n;
  logic [3:0]          slice_rst_core_ring_n;
  logic [3:0]          slice_rst_ring_core_n;
  logic                unit_rst_stage_n;
  logic                top_rst_core_n;
  logic                top_rst_ring_n;
  logic                top_rst_core_ring_n;
  logic                top_rst_ring_core_n;

  // Broadcast buses
  logic                net_in_valid;
  logic [95:0]         net_in_data;
  logic [6:0]          net_in_slot;
  logic                host_in_valid;
  logic [95:0]         host_in_data;

  // Slice to ingress
  logic [3:0]          net_credit;
  logic [3:0]          host_credit;
  logic [3:0]          rsp_valid;
  logic [3:0]          rsp_host;
  logic [3:0][43:0]    rsp_data;
  logic [3:0]          net_rsp_credit;
  logic [3:0]          host_rsp_credit;

  // Slice results
  logic [3:0]          res_slot_valid;
  logic [3:0][6:0]     res_slot;
  logic [3:0][1:0]     res_slot_state;
  logic [3:0]          res_abort_valid;
  logic [3:0][29:0]    res_abort_data;
  logic [3:0]          res_arm_valid;
  logic [3:0]          res_arm_release;
  logic [3:0][7:0]     res_arm_context;
  logic [3:0][5:0]     res_arm_slot;
  logic [3:0]          res_timeout_done;

  // Wheel to slices
  logic [3:0]          timeout_valid;
  logic [3:0][7:0]     timeout_context;
  logic [3:0][5:0]     timeout_slot;
  logic [5:0]          arm_slot;

  // East strip
  logic                slot_free_valid;
  logic [6:0]          slot_free;
  logic                wheel_ready;
  logic                cpl_push;
  logic [127:0]        cpl_entry;
  logic [1:0]          cpl_count;
  logic                abort_push;
  logic [31:0]         abort_word;
  logic [1:0]          abort_count;

  // Core registers
  logic [7:0]          free_slots;
  logic [5:0]          timeout_ticks;
  logic [15:0]         tick_period;
  logic                reg_valid;
  logic                reg_write;
  logic [3:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic [31:0]         reg_rdata;

  // Control ring, node 0 to slice 3
  logic [7:0]          ring_in_data_q;
  logic                ring_in_frame_q;
  logic [4:0][7:0]     ring_data;
  logic [4:0]          ring_frame;
  logic [7:0]          ring_return_data;
  logic                ring_return_frame;

  // The top chains are stitched after synthesis
  logic [3:0]          unused_scan_in;

  assign unused_scan_in = scan_in[3:0];
  assign scan_out[3:0]  = 4'd0;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  ctt_reset_dist u_reset_dist (
    .clk_core              (clk_core),
    .clk_ring              (clk_ring),
    .rst_core_n            (rst_core_n),
    .rst_ring_n            (rst_ring_n),
    .scan_mode             (scan_mode),
    .slice_rst_core_n      (slice_rst_core_n),
    .slice_rst_ring_n      (slice_rst_ring_n),
    .slice_rst_core_ring_n (slice_rst_core_ring_n),
    .slice_rst_ring_core_n (slice_rst_ring_core_n),
    .unit_rst_stage_n      (unit_rst_stage_n),
    .top_rst_core_n        (top_rst_core_n),
    .top_rst_ring_n        (top_rst_ring_n),
    .top_rst_core_ring_n   (top_rst_core_ring_n),
    .top_rst_ring_core_n   (top_rst_ring_core_n)
  );

  // ------------------------------------------------------------------------
  // West strip
  // ------------------------------------------------------------------------

  ctt_ingress u_ingress (
    .clk             (clk_core),
    .rst_stage_n     (unit_rst_stage_n),
    .net_valid       (net_valid),
    .net_data        (net_data),
    .net_ready       (net_ready),
    .host_valid      (host_valid),
    .host_data       (host_data),
    .host_ready      (host_ready),
    .net_rsp_valid   (net_rsp_valid),
    .net_rsp_data    (net_rsp_data),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_data   (host_rsp_data),
    .net_in_valid    (net_in_valid),
    .net_in_data     (net_in_data),
    .net_in_slot     (net_in_slot),
    .host_in_valid   (host_in_valid),
    .host_in_data    (host_in_data),
    .net_credit      (net_credit),
    .host_credit     (host_credit),
    .rsp_valid       (rsp_valid),
    .rsp_host        (rsp_host),
    .rsp_data        (rsp_data),
    .net_rsp_credit  (net_rsp_credit),
    .host_rsp_credit (host_rsp_credit),
    .slot_free_valid (slot_free_valid),
    .slot_free       (slot_free),
    .wheel_ready     (wheel_ready),
    .free_slots      (free_slots)
  );

  // ------------------------------------------------------------------------
  // Slices, west to east
  // ------------------------------------------------------------------------

  ctt_slice u_slice0 (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (slice_rst_core_n[0]),
    .rst_ring_n       (slice_rst_ring_n[0]),
    .rst_core_ring_n  (slice_rst_core_ring_n[0]),
    .rst_ring_core_n  (slice_rst_ring_core_n[0]),
    .slice_id         (2'd0),
    .net_in_valid     (net_in_valid),
    .net_in_data      (net_in_data),
    .net_in_slot      (net_in_slot),
    .host_in_valid    (host_in_valid),
    .host_in_data     (host_in_data),
    .net_credit       (net_credit[0]),
    .host_credit      (host_credit[0]),
    .rsp_valid        (rsp_valid[0]),
    .rsp_host         (rsp_host[0]),
    .rsp_data         (rsp_data[0]),
    .net_rsp_credit   (net_rsp_credit[0]),
    .host_rsp_credit  (host_rsp_credit[0]),
    .ring_in_data     (ring_data[0]),
    .ring_in_frame    (ring_frame[0]),
    .ring_out_data    (ring_data[1]),
    .ring_out_frame   (ring_frame[1]),
    .res_slot_valid   (res_slot_valid[0]),
    .res_slot         (res_slot[0]),
    .res_slot_state   (res_slot_state[0]),
    .res_abort_valid  (res_abort_valid[0]),
    .res_abort_data   (res_abort_data[0]),
    .res_arm_valid    (res_arm_valid[0]),
    .res_arm_release  (res_arm_release[0]),
    .res_arm_context  (res_arm_context[0]),
    .res_arm_slot     (res_arm_slot[0]),
    .res_timeout_done (res_timeout_done[0]),
    .timeout_valid    (timeout_valid[0]),
    .timeout_context  (timeout_context[0]),
    .timeout_slot     (timeout_slot[0]),
    .arm_slot         (arm_slot),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  ctt_slice u_slice1 (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (slice_rst_core_n[1]),
    .rst_ring_n       (slice_rst_ring_n[1]),
    .rst_core_ring_n  (slice_rst_core_ring_n[1]),
    .rst_ring_core_n  (slice_rst_ring_core_n[1]),
    .slice_id         (2'd1),
    .net_in_valid     (net_in_valid),
    .net_in_data      (net_in_data),
    .net_in_slot      (net_in_slot),
    .host_in_valid    (host_in_valid),
    .host_in_data     (host_in_data),
    .net_credit       (net_credit[1]),
    .host_credit      (host_credit[1]),
    .rsp_valid        (rsp_valid[1]),
    .rsp_host         (rsp_host[1]),
    .rsp_data         (rsp_data[1]),
    .net_rsp_credit   (net_rsp_credit[1]),
    .host_rsp_credit  (host_rsp_credit[1]),
    .ring_in_data     (ring_data[1]),
    .ring_in_frame    (ring_frame[1]),
    .ring_out_data    (ring_data[2]),
    .ring_out_frame   (ring_frame[2]),
    .res_slot_valid   (res_slot_valid[1]),
    .res_slot         (res_slot[1]),
    .res_slot_state   (res_slot_state[1]),
    .res_abort_valid  (res_abort_valid[1]),
    .res_abort_data   (res_abort_data[1]),
    .res_arm_valid    (res_arm_valid[1]),
    .res_arm_release  (res_arm_release[1]),
    .res_arm_context  (res_arm_context[1]),
    .res_arm_slot     (res_arm_slot[1]),
    .res_timeout_done (res_timeout_done[1]),
    .timeout_valid    (timeout_valid[1]),
    .timeout_context  (timeout_context[1]),
    .timeout_slot     (timeout_slot[1]),
    .arm_slot         (arm_slot),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  ctt_slice u_slice2 (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (slice_rst_core_n[2]),
    .rst_ring_n       (slice_rst_ring_n[2]),
    .rst_core_ring_n  (slice_rst_core_ring_n[2]),
    .rst_ring_core_n  (slice_rst_ring_core_n[2]),
    .slice_id         (2'd2),
    .net_in_valid     (net_in_valid),
    .net_in_data      (net_in_data),
    .net_in_slot      (net_in_slot),
    .host_in_valid    (host_in_valid),
    .host_in_data     (host_in_data),
    .net_credit       (net_credit[2]),
    .host_credit      (host_credit[2]),
    .rsp_valid        (rsp_valid[2]),
    .rsp_host         (rsp_host[2]),
    .rsp_data         (rsp_data[2]),
    .net_rsp_credit   (net_rsp_credit[2]),
    .host_rsp_credit  (host_rsp_credit[2]),
    .ring_in_data     (ring_data[2]),
    .ring_in_frame    (ring_frame[2]),
    .ring_out_data    (ring_data[3]),
    .ring_out_frame   (ring_frame[3]),
    .res_slot_valid   (res_slot_valid[2]),
    .res_slot         (res_slot[2]),
    .res_slot_state   (res_slot_state[2]),
    .res_abort_valid  (res_abort_valid[2]),
    .res_abort_data   (res_abort_data[2]),
    .res_arm_valid    (res_arm_valid[2]),
    .res_arm_release  (res_arm_release[2]),
    .res_arm_context  (res_arm_context[2]),
    .res_arm_slot     (res_arm_slot[2]),
    .res_timeout_done (res_timeout_done[2]),
    .timeout_valid    (timeout_valid[2]),
    .timeout_context  (timeout_context[2]),
    .timeout_slot     (timeout_slot[2]),
    .arm_slot         (arm_slot),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  ctt_slice u_slice3 (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (slice_rst_core_n[3]),
    .rst_ring_n       (slice_rst_ring_n[3]),
    .rst_core_ring_n  (slice_rst_core_ring_n[3]),
    .rst_ring_core_n  (slice_rst_ring_core_n[3]),
    .slice_id         (2'd3),
    .net_in_valid     (net_in_valid),
    .net_in_data      (net_in_data),
    .net_in_slot      (net_in_slot),
    .host_in_valid    (host_in_valid),
    .host_in_data     (host_in_data),
    .net_credit       (net_credit[3]),
    .host_credit      (host_credit[3]),
    .rsp_valid        (rsp_valid[3]),
    .rsp_host         (rsp_host[3]),
    .rsp_data         (rsp_data[3]),
    .net_rsp_credit   (net_rsp_credit[3]),
    .host_rsp_credit  (host_rsp_credit[3]),
    .ring_in_data     (ring_data[3]),
    .ring_in_frame    (ring_frame[3]),
    .ring_out_data    (ring_data[4]),
    .ring_out_frame   (ring_frame[4]),
    .res_slot_valid   (res_slot_valid[3]),
    .res_slot         (res_slot[3]),
    .res_slot_state   (res_slot_state[3]),
    .res_abort_valid  (res_abort_valid[3]),
    .res_abort_data   (res_abort_data[3]),
    .res_arm_valid    (res_arm_valid[3]),
    .res_arm_release  (res_arm_release[3]),
    .res_arm_context  (res_arm_context[3]),
    .res_arm_slot     (res_arm_slot[3]),
    .res_timeout_done (res_timeout_done[3]),
    .timeout_valid    (timeout_valid[3]),
    .timeout_context  (timeout_context[3]),
    .timeout_slot     (timeout_slot[3]),
    .arm_slot         (arm_slot),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16])
  );

  // ------------------------------------------------------------------------
  // East strip
  // ------------------------------------------------------------------------

  ctt_reorder u_reorder (
    .clk             (clk_core),
    .rst_stage_n     (unit_rst_stage_n),
    .net_in_valid    (net_in_valid),
    .net_in_data     (net_in_data),
    .net_in_slot     (net_in_slot),
    .res_slot_valid  (res_slot_valid),
    .res_slot        (res_slot),
    .res_slot_state  (res_slot_state),
    .cpl_count       (cpl_count),
    .cpl_push        (cpl_push),
    .cpl_entry       (cpl_entry),
    .slot_free_valid (slot_free_valid),
    .slot_free       (slot_free)
  );

  ctt_timer_wheel u_timer_wheel (
    .clk              (clk_core),
    .rst_stage_n      (unit_rst_stage_n),
    .timeout_ticks    (timeout_ticks),
    .tick_period      (tick_period),
    .res_arm_valid    (res_arm_valid),
    .res_arm_release  (res_arm_release),
    .res_arm_context  (res_arm_context),
    .res_arm_slot     (res_arm_slot),
    .res_abort_valid  (res_abort_valid),
    .res_abort_data   (res_abort_data),
    .res_timeout_done (res_timeout_done),
    .timeout_valid    (timeout_valid),
    .timeout_context  (timeout_context),
    .timeout_slot     (timeout_slot),
    .arm_slot         (arm_slot),
    .abort_count      (abort_count),
    .abort_push       (abort_push),
    .abort_word       (abort_word),
    .wheel_ready      (wheel_ready)
  );

  ctt_egress u_egress (
    .clk         (clk_core),
    .rst_stage_n (unit_rst_stage_n),
    .cpl_push    (cpl_push),
    .cpl_entry   (cpl_entry),
    .cpl_count   (cpl_count),
    .cpl_valid   (cpl_valid),
    .cpl_data    (cpl_data),
    .cpl_ready   (cpl_ready),
    .abort_push  (abort_push),
    .abort_word  (abort_word),
    .abort_count (abort_count),
    .abort_valid (abort_valid),
    .abort_data  (abort_data),
    .abort_ready (abort_ready)
  );

  // ------------------------------------------------------------------------
  // Control ring and core registers of node 0
  // ------------------------------------------------------------------------

  // The input register has no reset, so node 0 sees a frame that is still
  // running when the ring reset ends and discards it whole.
  always_ff @(posedge clk_ring) begin
    ring_in_frame_q <= ring_in_frame;
    ring_in_data_q  <= ring_in_frame ? ring_in_data : 8'd0;
  end

  // Return register in the north margin and output port register
  always_ff @(posedge clk_ring) begin
    if (!top_rst_ring_n) begin
      ring_return_frame <= 1'b0;
      ring_return_data  <= 8'd0;
      ring_out_frame    <= 1'b0;
      ring_out_data     <= 8'd0;
    end else begin
      ring_return_frame <= ring_frame[4];
      ring_return_data  <= ring_data[4];
      ring_out_frame    <= ring_return_frame;
      ring_out_data     <= ring_return_frame ? ring_return_data : 8'd0;
    end
  end

  ctt_ring_node u_ring_node (
    .clk_ring        (clk_ring),
    .rst_ring_n      (top_rst_ring_n),
    .rst_core_ring_n (top_rst_core_ring_n),
    .clk_core        (clk_core),
    .rst_core_n      (top_rst_core_n),
    .rst_ring_core_n (top_rst_ring_core_n),
    .node_id         (3'd0),
    .id_value        (32'h4354_0000),
    .ring_in_data    (ring_in_data_q),
    .ring_in_frame   (ring_in_frame_q),
    .ring_out_data   (ring_data[0]),
    .ring_out_frame  (ring_frame[0]),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata)
  );

  ctt_top_regs u_top_regs (
    .clk           (clk_core),
    .rst_n         (top_rst_core_n),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .free_slots    (free_slots),
    .timeout_ticks (timeout_ticks),
    .tick_period   (tick_period)
  );

endmodule
