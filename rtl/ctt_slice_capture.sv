// --------------------------------------------------------------------------
// ctt_slice_capture.sv
// Broadcast bus capture and event FIFOs
// --------------------------------------------------------------------------

module ctt_slice_capture
  import ctt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_id,
  input  logic        net_in_valid,
  input  logic [95:0] net_in_data,
  input  logic [6:0]  net_in_slot,
  input  logic        host_in_valid,
  input  logic [95:0] host_in_data,
  input  logic        net_pop,
  input  logic        host_pop,
  output logic        net_empty,
  output logic [56:0] net_head,
  output logic        host_empty,
  output logic [56:0] host_head
);

  // A FIFO entry is {kind, local queue, cid, body}. The body is event bits
  // [68:37], except for a completion, which keeps its reorder slot there
  // because the slice has no use for the completion fields.
  logic        net_valid_q;
  logic [1:0]  net_kind_q;
  logic [8:0]  net_queue_q;
  logic [15:0] net_cid_q;
  logic [31:0] net_body_q;
  logic [6:0]  net_slot_q;
  logic        host_valid_q;
  logic [1:0]  host_kind_q;
  logic [8:0]  host_queue_q;
  logic [15:0] host_cid_q;
  logic [31:0] host_body_q;
  logic        net_push;
  logic        host_push;
  logic [31:0] net_body;
  logic        net_full;
  logic        host_full;
  logic [3:0]  net_count;
  logic [3:0]  host_count;

  // Bus capture registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_valid_q  <= 1'b0;
      host_valid_q <= 1'b0;
    end else begin
      net_valid_q  <= net_in_valid;
      host_valid_q <= host_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    net_kind_q   <= net_in_data[95:94];
    net_queue_q  <= net_in_data[93:85];
    net_cid_q    <= net_in_data[84:69];
    net_body_q   <= net_in_data[68:37];
    net_slot_q   <= net_in_slot;
    host_kind_q  <= host_in_data[95:94];
    host_queue_q <= host_in_data[93:85];
    host_cid_q   <= host_in_data[84:69];
    host_body_q  <= host_in_data[68:37];
  end

  // Events of this slice
  assign net_push  = net_valid_q && (net_queue_q[1:0] == slice_id);
  assign host_push = host_valid_q && (host_queue_q[1:0] == slice_id);
  assign net_body  = (net_kind_q == KIND_COMPLETION) ? {25'b0, net_slot_q} : net_body_q;

  ctt_fifo #(
    .WIDTH (57),
    .DEPTH (8)
  ) u_net_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (net_push),
    .push_data ({net_kind_q, net_queue_q[8:2], net_cid_q, net_body}),
    .pop       (net_pop),
    .head_data (net_head),
    .empty     (net_empty),
    .full      (net_full),
    .count     (net_count)
  );

  ctt_fifo #(
    .WIDTH (57),
    .DEPTH (8)
  ) u_host_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (host_push),
    .push_data ({host_kind_q, host_queue_q[8:2], host_cid_q, host_body_q}),
    .pop       (host_pop),
    .head_data (host_head),
    .empty     (host_empty),
    .full      (host_full),
    .count     (host_count)
  );

  // The ingress holds the FIFO credits, so the FIFOs never overflow and
  // their levels are not needed here.
  logic unused_levels;
  assign unused_levels = ^{net_full, host_full, net_count, host_count, net_in_data[36:0], host_in_data[36:0]};

endmodule
