// --------------------------------------------------------------------------
// ctt_slice.sv
// Command tag tracker slice
// --------------------------------------------------------------------------

module ctt_slice #(
  parameter int SEGMENTS = 4
) (
  // West
  input  logic        net_in_valid,
  input  logic [95:0] net_in_data,
  input  logic [6:0]  net_in_slot,
  input  logic        host_in_valid,
  input  logic [95:0] host_in_data,
  output logic        net_credit,
  output logic        host_credit,
  output logic        rsp_valid,
  output logic        rsp_host,
  output logic [43:0] rsp_data,
  input  logic        net_rsp_credit,
  input  logic        host_rsp_credit,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  // East
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        res_slot_valid,
  output logic [6:0]  res_slot,
  output logic [1:0]  res_slot_state,
  output logic        res_abort_valid,
  output logic [29:0] res_abort_data,
  output logic        res_arm_valid,
  output logic        res_arm_release,
  output logic [7:0]  res_arm_context,
  output logic [5:0]  res_arm_slot,
  output logic        res_timeout_done,
  input  logic        timeout_valid,
  input  logic [7:0]  timeout_context,
  input  logic [5:0]  timeout_slot,
  input  logic [5:0]  arm_slot,
  // South
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        rst_core_ring_n,
  input  logic        rst_ring_core_n,
  input  logic [1:0]  slice_id,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Clearing and credits after reset
  logic                      clear_active;
  logic [6:0]                clear_row;
  logic                      credit_active;

  // Event FIFOs
  logic                      net_empty;
  logic [56:0]               net_head;
  logic                      net_pop;
  logic                      host_empty;
  logic [56:0]               host_head;
  logic                      host_pop;

  // Stage S1
  logic                      s1_valid;
  logic                      s1_timeout;
  logic                      s1_host;
  logic [1:0]                s1_kind;
  logic [6:0]                s1_queue;
  logic [15:0]               s1_cid;
  logic [31:0]               s1_body;
  logic [6:0]                s1_row0;
  logic [6:0]                s1_row1;

  // Stage S2
  logic                      s2_valid;
  logic                      s2_timeout;
  logic                      s2_host;
  logic                      s2_invalid;
  logic [1:0]                s2_kind;
  logic [6:0]                s2_queue;
  logic [15:0]               s2_cid;
  logic [31:0]               s2_body;
  logic [6:0]                s2_row0;
  logic [6:0]                s2_row1;
  logic                      s2_order_bad;
  logic                      s2_live_hit;
  logic                      s2_finished_hit;
  logic                      s2_free_found;
  logic                      s2_capsule_free;
  logic [2:0]                s2_free_index;
  logic [2:0]                s2_hit_index;
  logic [7:0]                s2_context;
  logic                      s2_view_forward;
  logic                      s2_view_even;
  logic                      s2_view_odd;
  logic                      s2_open;
  logic                      s2_release;
  logic                      s2_context_valid;

  // Free list
  logic                      free_valid;
  logic [7:0]                free_head;
  logic                      free_pop;
  logic                      free_push;
  logic [7:0]                free_push_context;
  logic [8:0]                contexts_in_use;

  // Memories
  logic                      tag_rd_en;
  logic [6:0]                tag_rd_row0;
  logic [6:0]                tag_rd_row1;
  logic [3:0][63:0]          tag_rd_data;
  logic                      tag_wr_en;
  logic [1:0]                tag_wr_bank;
  logic [6:0]                tag_wr_row;
  logic                      tag_wr_half;
  logic [31:0]               tag_wr_data;
  logic [3:0]                tag_bank_wr_en;
  logic [6:0]                tag_bank_wr_addr;
  logic [63:0]               tag_bank_wr_data;
  logic [63:0]               tag_bank_wr_mask;
  logic                      context_rd_en;
  logic [6:0]                context_rd_row;
  logic [3:0][63:0]          context_rd_data;
  logic [3:0]                context_bank_wr_en;
  logic [6:0]                context_bank_wr_addr;
  logic [63:0]               context_low_wr_data;
  logic [63:0]               context_high_wr_data;
  logic [SEGMENTS-1:0][63:0] segment_rd_data;
  logic                      segment_bank_wr_en;
  logic [SEGMENTS-1:0][63:0] segment_bank_wr_data;
  logic [63:0]               segment_bank_wr_mask;

  // Results of stage S2
  logic                      rsp_valid_next;
  logic                      rsp_host_next;
  logic [43:0]               rsp_data_next;
  logic                      net_return_next;
  logic                      host_return_next;
  logic                      net_rsp_return;
  logic                      host_rsp_return;
  logic                      slot_valid_next;
  logic [6:0]                slot_next;
  logic [1:0]                slot_state_next;
  logic                      abort_valid_next;
  logic [29:0]               abort_data_next;
  logic                      arm_valid_next;
  logic                      arm_release_next;
  logic [7:0]                arm_context_next;
  logic [5:0]                arm_slot_next;
  logic                      timeout_done_next;

  // Ring register port
  logic                      reg_valid;
  logic                      reg_write;
  logic [3:0]                reg_addr;
  logic [31:0]               reg_wdata;
  logic [31:0]               reg_rdata;

  // ------------------------------------------------------------------------
  // Reset clearing
  // ------------------------------------------------------------------------

  ctt_slice_init u_init (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .clear_active  (clear_active),
    .clear_row     (clear_row),
    .credit_active (credit_active)
  );

  // ------------------------------------------------------------------------
  // Capture and stage S0
  // ------------------------------------------------------------------------

  ctt_slice_capture u_capture (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .slice_id      (slice_id),
    .net_in_valid  (net_in_valid),
    .net_in_data   (net_in_data),
    .net_in_slot   (net_in_slot),
    .host_in_valid (host_in_valid),
    .host_in_data  (host_in_data),
    .net_pop       (net_pop),
    .host_pop      (host_pop),
    .net_empty     (net_empty),
    .net_head      (net_head),
    .host_empty    (host_empty),
    .host_head     (host_head)
  );

  ctt_slice_arbiter u_arbiter (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .enable          (!clear_active),
    .credit_release  (credit_active),
    .net_empty       (net_empty),
    .net_head        (net_head),
    .host_empty      (host_empty),
    .host_head       (host_head),
    .net_pop         (net_pop),
    .host_pop        (host_pop),
    .timeout_valid   (timeout_valid),
    .timeout_context (timeout_context),
    .timeout_slot    (timeout_slot),
    .net_rsp_credit  (net_rsp_credit),
    .host_rsp_credit (host_rsp_credit),
    .net_rsp_return  (net_rsp_return),
    .host_rsp_return (host_rsp_return),
    .net_credit      (net_credit),
    .host_credit     (host_credit),
    .tag_rd_en       (tag_rd_en),
    .tag_rd_row0     (tag_rd_row0),
    .tag_rd_row1     (tag_rd_row1),
    .s1_valid        (s1_valid),
    .s1_timeout      (s1_timeout),
    .s1_host         (s1_host),
    .s1_kind         (s1_kind),
    .s1_queue        (s1_queue),
    .s1_cid          (s1_cid),
    .s1_body         (s1_body),
    .s1_row0         (s1_row0),
    .s1_row1         (s1_row1)
  );

  // ------------------------------------------------------------------------
  // Stage S1
  // ------------------------------------------------------------------------

  ctt_slice_tag u_tag (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .s1_valid         (s1_valid),
    .s1_timeout       (s1_timeout),
    .s1_host          (s1_host),
    .s1_kind          (s1_kind),
    .s1_queue         (s1_queue),
    .s1_cid           (s1_cid),
    .s1_body          (s1_body),
    .s1_row0          (s1_row0),
    .s1_row1          (s1_row1),
    .tag_rd_data      (tag_rd_data),
    .tag_wr_en        (tag_wr_en),
    .tag_wr_bank      (tag_wr_bank),
    .tag_wr_row       (tag_wr_row),
    .tag_wr_half      (tag_wr_half),
    .tag_wr_data      (tag_wr_data),
    .s2_open          (s2_open),
    .s2_release       (s2_release),
    .s2_context_valid (s2_context_valid),
    .free_head        (free_head),
    .context_rd_en    (context_rd_en),
    .context_rd_row   (context_rd_row),
    .s2_valid         (s2_valid),
    .s2_timeout       (s2_timeout),
    .s2_host          (s2_host),
    .s2_invalid       (s2_invalid),
    .s2_kind          (s2_kind),
    .s2_queue         (s2_queue),
    .s2_cid           (s2_cid),
    .s2_body          (s2_body),
    .s2_row0          (s2_row0),
    .s2_row1          (s2_row1),
    .s2_order_bad     (s2_order_bad),
    .s2_live_hit      (s2_live_hit),
    .s2_finished_hit  (s2_finished_hit),
    .s2_free_found    (s2_free_found),
    .s2_capsule_free  (s2_capsule_free),
    .s2_free_index    (s2_free_index),
    .s2_hit_index     (s2_hit_index),
    .s2_context       (s2_context),
    .s2_view_forward  (s2_view_forward),
    .s2_view_even     (s2_view_even),
    .s2_view_odd      (s2_view_odd)
  );

  // ------------------------------------------------------------------------
  // Stage S2
  // ------------------------------------------------------------------------

  ctt_slice_update #(
    .SEGMENTS (SEGMENTS)
  ) u_update (
    .clk                  (clk_core),
    .slice_id             (slice_id),
    .arm_slot             (arm_slot),
    .clear_active         (clear_active),
    .clear_row            (clear_row),
    .s2_valid             (s2_valid),
    .s2_timeout           (s2_timeout),
    .s2_host              (s2_host),
    .s2_invalid           (s2_invalid),
    .s2_kind              (s2_kind),
    .s2_queue             (s2_queue),
    .s2_cid               (s2_cid),
    .s2_body              (s2_body),
    .s2_row0              (s2_row0),
    .s2_row1              (s2_row1),
    .s2_order_bad         (s2_order_bad),
    .s2_live_hit          (s2_live_hit),
    .s2_finished_hit      (s2_finished_hit),
    .s2_free_found        (s2_free_found),
    .s2_capsule_free      (s2_capsule_free),
    .s2_free_index        (s2_free_index),
    .s2_hit_index         (s2_hit_index),
    .s2_context           (s2_context),
    .s2_view_forward      (s2_view_forward),
    .s2_view_even         (s2_view_even),
    .s2_view_odd          (s2_view_odd),
    .context_rd_data      (context_rd_data),
    .segment_rd_data      (segment_rd_data),
    .free_valid           (free_valid),
    .free_head            (free_head),
    .free_pop             (free_pop),
    .free_push            (free_push),
    .free_push_context    (free_push_context),
    .s2_open              (s2_open),
    .s2_release           (s2_release),
    .s2_context_valid     (s2_context_valid),
    .tag_wr_en            (tag_wr_en),
    .tag_wr_bank          (tag_wr_bank),
    .tag_wr_row           (tag_wr_row),
    .tag_wr_half          (tag_wr_half),
    .tag_wr_data          (tag_wr_data),
    .tag_bank_wr_en       (tag_bank_wr_en),
    .tag_bank_wr_addr     (tag_bank_wr_addr),
    .tag_bank_wr_data     (tag_bank_wr_data),
    .tag_bank_wr_mask     (tag_bank_wr_mask),
    .context_bank_wr_en   (context_bank_wr_en),
    .context_bank_wr_addr (context_bank_wr_addr),
    .context_low_wr_data  (context_low_wr_data),
    .context_high_wr_data (context_high_wr_data),
    .segment_bank_wr_en   (segment_bank_wr_en),
    .segment_bank_wr_data (segment_bank_wr_data),
    .segment_bank_wr_mask (segment_bank_wr_mask),
    .rsp_valid            (rsp_valid_next),
    .rsp_host             (rsp_host_next),
    .rsp_data             (rsp_data_next),
    .net_return           (net_return_next),
    .host_return          (host_return_next),
    .slot_valid           (slot_valid_next),
    .slot                 (slot_next),
    .slot_state           (slot_state_next),
    .abort_valid          (abort_valid_next),
    .abort_data           (abort_data_next),
    .arm_valid            (arm_valid_next),
    .arm_release          (arm_release_next),
    .arm_context          (arm_context_next),
    .arm_wheel_slot       (arm_slot_next),
    .timeout_done         (timeout_done_next)
  );

  ctt_slice_free_list u_free_list (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .pop          (free_pop),
    .push         (free_push),
    .push_context (free_push_context),
    .head_valid   (free_valid),
    .head         (free_head),
    .in_use       (contexts_in_use)
  );

  // ------------------------------------------------------------------------
  // Memories
  // ------------------------------------------------------------------------

  // Tag banks 0 and 1 are read at the first hash row, 2 and 3 at the second
  ctt_sram_2p u_tag_bank0 (
    .clk     (clk_core),
    .rd_en   (tag_rd_en),
    .rd_addr (tag_rd_row0),
    .rd_data (tag_rd_data[0]),
    .wr_en   (tag_bank_wr_en[0]),
    .wr_addr (tag_bank_wr_addr),
    .wr_data (tag_bank_wr_data),
    .wr_mask (tag_bank_wr_mask)
  );

  ctt_sram_2p u_tag_bank1 (
    .clk     (clk_core),
    .rd_en   (tag_rd_en),
    .rd_addr (tag_rd_row0),
    .rd_data (tag_rd_data[1]),
    .wr_en   (tag_bank_wr_en[1]),
    .wr_addr (tag_bank_wr_addr),
    .wr_data (tag_bank_wr_data),
    .wr_mask (tag_bank_wr_mask)
  );

  ctt_sram_2p u_tag_bank2 (
    .clk     (clk_core),
    .rd_en   (tag_rd_en),
    .rd_addr (tag_rd_row1),
    .rd_data (tag_rd_data[2]),
    .wr_en   (tag_bank_wr_en[2]),
    .wr_addr (tag_bank_wr_addr),
    .wr_data (tag_bank_wr_data),
    .wr_mask (tag_bank_wr_mask)
  );

  ctt_sram_2p u_tag_bank3 (
    .clk     (clk_core),
    .rd_en   (tag_rd_en),
    .rd_addr (tag_rd_row1),
    .rd_data (tag_rd_data[3]),
    .wr_en   (tag_bank_wr_en[3]),
    .wr_addr (tag_bank_wr_addr),
    .wr_data (tag_bank_wr_data),
    .wr_mask (tag_bank_wr_mask)
  );

  // Context banks 0 and 1 hold even contexts, 2 and 3 odd ones
  ctt_sram_2p u_context_bank0 (
    .clk     (clk_core),
    .rd_en   (context_rd_en),
    .rd_addr (context_rd_row),
    .rd_data (context_rd_data[0]),
    .wr_en   (context_bank_wr_en[0]),
    .wr_addr (context_bank_wr_addr),
    .wr_data (context_low_wr_data),
    .wr_mask ({64{1'b1}})
  );

  ctt_sram_2p u_context_bank1 (
    .clk     (clk_core),
    .rd_en   (context_rd_en),
    .rd_addr (context_rd_row),
    .rd_data (context_rd_data[1]),
    .wr_en   (context_bank_wr_en[1]),
    .wr_addr (context_bank_wr_addr),
    .wr_data (context_high_wr_data),
    .wr_mask ({64{1'b1}})
  );

  ctt_sram_2p u_context_bank2 (
    .clk     (clk_core),
    .rd_en   (context_rd_en),
    .rd_addr (context_rd_row),
    .rd_data (context_rd_data[2]),
    .wr_en   (context_bank_wr_en[2]),
    .wr_addr (context_bank_wr_addr),
    .wr_data (context_low_wr_data),
    .wr_mask ({64{1'b1}})
  );

  ctt_sram_2p u_context_bank3 (
    .clk     (clk_core),
    .rd_en   (context_rd_en),
    .rd_addr (context_rd_row),
    .rd_data (context_rd_data[3]),
    .wr_en   (context_bank_wr_en[3]),
    .wr_addr (context_bank_wr_addr),
    .wr_data (context_high_wr_data),
    .wr_mask ({64{1'b1}})
  );

  // Held slot k of every context in segment bank k
  for (genvar bank = 0; bank < SEGMENTS; bank++) begin : g_segment_bank
    ctt_sram_2p u_segment_bank (
      .clk     (clk_core),
      .rd_en   (context_rd_en),
      .rd_addr (context_rd_row),
      .rd_data (segment_rd_data[bank]),
      .wr_en   (segment_bank_wr_en),
      .wr_addr (context_bank_wr_addr),
      .wr_data (segment_bank_wr_data[bank]),
      .wr_mask (segment_bank_wr_mask)
    );
  end

  // ------------------------------------------------------------------------
  // Stage S3
  // ------------------------------------------------------------------------

  ctt_slice_result u_result (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .rsp_valid_next    (rsp_valid_next),
    .rsp_host_next     (rsp_host_next),
    .rsp_data_next     (rsp_data_next),
    .net_return_next   (net_return_next),
    .host_return_next  (host_return_next),
    .slot_valid_next   (slot_valid_next),
    .slot_next         (slot_next),
    .slot_state_next   (slot_state_next),
    .abort_valid_next  (abort_valid_next),
    .abort_data_next   (abort_data_next),
    .arm_valid_next    (arm_valid_next),
    .arm_release_next  (arm_release_next),
    .arm_context_next  (arm_context_next),
    .arm_slot_next     (arm_slot_next),
    .timeout_done_next (timeout_done_next),
    .rsp_valid         (rsp_valid),
    .rsp_host          (rsp_host),
    .rsp_data          (rsp_data),
    .net_rsp_return    (net_rsp_return),
    .host_rsp_return   (host_rsp_return),
    .res_slot_valid    (res_slot_valid),
    .res_slot          (res_slot),
    .res_slot_state    (res_slot_state),
    .res_abort_valid   (res_abort_valid),
    .res_abort_data    (res_abort_data),
    .res_arm_valid     (res_arm_valid),
    .res_arm_release   (res_arm_release),
    .res_arm_context   (res_arm_context),
    .res_arm_slot      (res_arm_slot),
    .res_timeout_done  (res_timeout_done)
  );

  // ------------------------------------------------------------------------
  // Control ring
  // ------------------------------------------------------------------------

  ctt_ring_node u_ring_node (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .rst_core_ring_n (rst_core_ring_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_ring_core_n (rst_ring_core_n),
    .node_id         (3'(slice_id) + 3'd1),
    .id_value        (32'h43540001 + 32'(slice_id)),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata)
  );

  ctt_slice_regs u_regs (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .reg_valid (reg_valid),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .contexts  (contexts_in_use),
    // DUPLICATES counts the responses as they leave the result register
    .rsp_valid  (rsp_valid),
    .rsp_status (rsp_data[43:41])
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------

  // Chains are stitched in layout, which connects scan_in and scan_out
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^{scan_mode, scan_in};

endmodule
