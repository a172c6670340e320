// --------------------------------------------------------------------------
// ctt_slice_result.sv
// Result and response registers of stage S3
// --------------------------------------------------------------------------

module ctt_slice_result (
  input  logic        clk,
  input  logic        rst_n,
  // From stage S2
  input  logic        rsp_valid_next,
  input  logic        rsp_host_next,
  input  logic [43:0] rsp_data_next,
  input  logic        net_return_next,
  input  logic        host_return_next,
  input  logic        slot_valid_next,
  input  logic [6:0]  slot_next,
  input  logic [1:0]  slot_state_next,
  input  logic        abort_valid_next,
  input  logic [29:0] abort_data_next,
  input  logic        arm_valid_next,
  input  logic        arm_release_next,
  input  logic [7:0]  arm_context_next,
  input  logic [5:0]  arm_slot_next,
  input  logic        timeout_done_next,
  // Buses
  output logic        rsp_valid,
  output logic        rsp_host,
  output logic [43:0] rsp_data,
  output logic        net_rsp_return,
  output logic        host_rsp_return,
  output logic        res_slot_valid,
  output logic [6:0]  res_slot,
  output logic [1:0]  res_slot_state,
  output logic        res_abort_valid,
  output logic [29:0] res_abort_data,
  output logic        res_arm_valid,
  output logic        res_arm_release,
  output logic [7:0]  res_arm_context,
  output logic [5:0]  res_arm_slot,
  output logic        res_timeout_done
);

  // Data is held at zero while its valid is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid        <= 1'b0;
      rsp_host         <= 1'b0;
      rsp_data         <= '0;
      net_rsp_return   <= 1'b0;
      host_rsp_return  <= 1'b0;
      res_slot_valid   <= 1'b0;
      res_slot         <= '0;
      res_slot_state   <= '0;
      res_abort_valid  <= 1'b0;
      res_abort_data   <= '0;
      res_arm_valid    <= 1'b0;
      res_arm_release  <= 1'b0;
      res_arm_context  <= '0;
      res_arm_slot     <= '0;
      res_timeout_done <= 1'b0;
    end else begin
      rsp_valid        <= rsp_valid_next;
      rsp_host         <= rsp_valid_next && rsp_host_next;
      rsp_data         <= rsp_data_next & {44{rsp_valid_next}};
      net_rsp_return   <= net_return_next;
      host_rsp_return  <= host_return_next;
      res_slot_valid   <= slot_valid_next;
      res_slot         <= slot_next & {7{slot_valid_next}};
      res_slot_state   <= slot_state_next & {2{slot_valid_next}};
      res_abort_valid  <= abort_valid_next;
      res_abort_data   <= abort_data_next & {30{abort_valid_next}};
      res_arm_valid    <= arm_valid_next;
      res_arm_release  <= arm_valid_next && arm_release_next;
      res_arm_context  <= arm_context_next & {8{arm_valid_next}};
      res_arm_slot     <= arm_slot_next & {6{arm_valid_next}};
      res_timeout_done <= timeout_done_next;
    end
  end

endmodule
