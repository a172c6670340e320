// --------------------------------------------------------------------------
// ctt_slice_update.sv
// Update stage S2 with context forwarding and write back
// --------------------------------------------------------------------------

module ctt_slice_update
  import ctt_pkg::*;
#(
  parameter int SEGMENTS = 4
) (
  input  logic                      clk,
  input  logic [1:0]                slice_id,
  input  logic [5:0]                arm_slot,
  // Clearing after reset
  input  logic                      clear_active,
  input  logic [6:0]                clear_row,
  // Stage S2 registers
  input  logic                      s2_valid,
  input  logic                      s2_timeout,
  input  logic                      s2_host,
  input  logic                      s2_invalid,
  input  logic [1:0]                s2_kind,
  input  logic [6:0]                s2_queue,
  input  logic [15:0]               s2_cid,
  input  logic [31:0]               s2_body,
  input  logic [6:0]                s2_row0,
  input  logic [6:0]                s2_row1,
  input  logic                      s2_order_bad,
  input  logic                      s2_live_hit,
  input  logic                      s2_finished_hit,
  input  logic                      s2_free_found,
  input  logic                      s2_capsule_free,
  input  logic [2:0]                s2_free_index,
  input  logic [2:0]                s2_hit_index,
  input  logic [7:0]                s2_context,
  input  logic                      s2_view_forward,
  input  logic                      s2_view_even,
  input  logic                      s2_view_odd,
  // Read data
  input  logic [3:0][63:0]          context_rd_data,
  input  logic [SEGMENTS-1:0][63:0] segment_rd_data,
  // Free list
  input  logic                      free_valid,
  input  logic [7:0]                free_head,
  output logic                      free_pop,
  output logic                      free_push,
  output logic [7:0]                free_push_context,
  // Outcome for stage S1
  output logic                      s2_open,
  output logic                      s2_release,
  output logic                      s2_context_valid,
  // Tag write of the event
  output logic                      tag_wr_en,
  output logic [1:0]                tag_wr_bank,
  output logic [6:0]                tag_wr_row,
  output logic                      tag_wr_half,
  output logic [31:0]               tag_wr_data,
  // Memory write ports
  output logic [3:0]                tag_bank_wr_en,
  output logic [6:0]                tag_bank_wr_addr,
  output logic [63:0]               tag_bank_wr_data,
  output logic [63:0]               tag_bank_wr_mask,
  output logic [3:0]                context_bank_wr_en,
  output logic [6:0]                context_bank_wr_addr,
  output logic [63:0]               context_low_wr_data,
  output logic [63:0]               context_high_wr_data,
  output logic                      segment_bank_wr_en,
  output logic [SEGMENTS-1:0][63:0] segment_bank_wr_data,
  output logic [63:0]               segment_bank_wr_mask,
  // Results for stage S3
  output logic                      rsp_valid,
  output logic                      rsp_host,
  output logic [43:0]               rsp_data,
  output logic                      net_return,
  output logic                      host_return,
  output logic                      slot_valid,
  output logic [6:0]                slot,
  output logic [1:0]                slot_state,
  output logic                      abort_valid,
  output logic [29:0]               abort_data,
  output logic                      arm_valid,
  output logic                      arm_release,
  output logic [7:0]                arm_context,
  output logic [5:0]                arm_wheel_slot,
  output logic                      timeout_done
);

  localparam int CONTEXT_BITS = 81;

  logic [5:0]                      arm_slot_q;
  logic [CONTEXT_BITS-1:0]         forward_context;
  logic [SEGMENTS-1:0][31:0]       forward_held;
  logic [127:0]                    view;
  logic [SEGMENTS-1:0][31:0]       held;

  // Context fields
  logic        context_live;
  logic        context_read;
  logic        context_completed;
  logic [6:0]  context_slot;
  logic [5:0]  context_armed;
  logic [15:0] context_length;
  logic [15:0] context_prefix;
  logic [6:0]  context_queue;
  logic [15:0] context_cid;
  logic [1:0]  context_tag_bank;
  logic [6:0]  context_tag_row;
  logic        context_tag_half;

  // Event fields
  logic        capsule_read;
  logic [15:0] capsule_length;
  logic [15:0] segment_start;
  logic [15:0] segment_end;
  logic [6:0]  completion_slot;
  logic [5:0]  timeout_slot;

  // Outcome
  logic        is_capsule;
  logic        is_segment;
  logic        is_completion;
  logic        is_timeout;
  logic        is_invalid;
  logic        capsule_duplicate;
  logic        capsule_full;
  logic        open;
  logic        segment_live;
  logic        segment_unknown;
  logic        segment_out_of_range;
  logic        segment_counted;
  logic        segment_retry;
  logic        segment_finish;
  logic        completion_first;
  logic        completion_duplicate;
  logic        completion_unknown;
  logic        completion_finish;
  logic        abort;
  logic        finish;
  logic        release_context;
  logic        context_write;
  logic        held_write;

  // Merge
  logic                      merge_covered;
  logic                      merge_advances;
  logic                      merge_no_slot;
  logic                      merge_complete;
  logic [15:0]               merge_prefix;
  logic [SEGMENTS-1:0][31:0] merge_held;

  // New state
  logic [7:0]                write_index;
  logic [CONTEXT_BITS-1:0]   new_context;
  logic [SEGMENTS-1:0][31:0] new_held;
  logic [15:0]               new_prefix;
  logic [2:0]                tag_index;
  logic [2:0]                status;

  always_ff @(posedge clk) begin
    arm_slot_q <= arm_slot;
  end

  // Context view: even or odd bank pair, or the write of the previous event,
  // which the read missed. The selects come one-hot from S1.
  assign view[63:0]   = (context_rd_data[0] & {64{s2_view_even}}) |
                        (context_rd_data[2] & {64{s2_view_odd}}) |
                        (forward_context[63:0] & {64{s2_view_forward}});
  assign view[127:64] = (context_rd_data[1] & {64{s2_view_even}}) |
                        (context_rd_data[3] & {64{s2_view_odd}}) |
                        ({47'b0, forward_context[80:64]} & {64{s2_view_forward}});

  for (genvar bank = 0; bank < SEGMENTS; bank++) begin : g_held_view
    assign held[bank] = (segment_rd_data[bank][31:0] & {32{s2_view_even}}) |
                        (segment_rd_data[bank][63:32] & {32{s2_view_odd}}) |
                        (forward_held[bank] & {32{s2_view_forward}});
  end

  assign context_live      = view[0];
  assign context_read      = view[1];
  assign context_completed = view[2];
  assign context_slot      = view[9:3];
  assign context_armed     = view[15:10];
  assign context_length    = view[31:16];
  assign context_prefix    = view[47:32];
  assign context_queue     = view[54:48];
  assign context_cid       = view[70:55];
  assign context_tag_bank  = view[72:71];
  assign context_tag_row   = view[79:73];
  assign context_tag_half  = view[80];

  assign capsule_read    = s2_body[31];
  assign capsule_length  = s2_body[30:15];
  assign segment_start   = s2_body[31:16];
  assign segment_end     = s2_body[15:0];
  assign completion_slot = s2_body[6:0];
  assign timeout_slot    = s2_body[5:0];

  // Event class
  assign is_timeout    = s2_valid && s2_timeout;
  assign is_invalid    = s2_valid && !s2_timeout && s2_invalid;
  assign is_capsule    = s2_valid && !s2_timeout && !s2_invalid && (s2_kind == KIND_CAPSULE);
  assign is_segment    = s2_valid && !s2_timeout && !s2_invalid && (s2_kind == KIND_SEGMENT);
  assign is_completion = s2_valid && !s2_timeout && !s2_invalid && (s2_kind == KIND_COMPLETION);

  // Capsule
  assign capsule_duplicate = is_capsule && s2_live_hit;
  assign capsule_full      = is_capsule && !s2_live_hit && !(s2_free_found && free_valid);
  assign open              = s2_valid && s2_capsule_free && free_valid;

  // Segment
  ctt_slice_merge #(
    .SEGMENTS (SEGMENTS)
  ) u_merge (
    .segment_start (segment_start),
    .segment_end   (segment_end),
    .prefix        (context_prefix),
    .length        (context_length),
    .held          (held),
    .covered       (merge_covered),
    .advances      (merge_advances),
    .no_slot       (merge_no_slot),
    .complete      (merge_complete),
    .new_prefix    (merge_prefix),
    .new_held      (merge_held)
  );

  assign segment_live         = is_segment && s2_live_hit;
  assign segment_unknown      = is_segment && !s2_live_hit;
  assign segment_out_of_range = s2_order_bad || (segment_end > context_length);
  assign segment_counted      = segment_live && !segment_out_of_range && (s2_host == context_read);
  assign segment_retry        = segment_counted && merge_no_slot;
  assign segment_finish       = segment_counted && merge_complete && context_completed;

  // Completion
  assign completion_first     = is_completion && s2_live_hit && !context_completed;
  assign completion_duplicate = is_completion && (s2_live_hit ? context_completed : s2_finished_hit);
  assign completion_unknown   = is_completion && !s2_live_hit && !s2_finished_hit;
  assign completion_finish    = completion_first && (context_prefix == context_length);

  // Timeout
  assign abort = is_timeout && context_live && (context_armed == timeout_slot);

  assign finish          = segment_finish || completion_finish;
  assign release_context = finish || abort;
  assign held_write      = open || (segment_counted && !merge_covered && !merge_no_slot);
  assign context_write   = held_write || completion_first || abort;

  // New context and held slots
  assign write_index = open ? free_head : s2_context;
  assign new_prefix  = (segment_counted && merge_advances) ? merge_prefix : context_prefix;

  always_comb begin
    if (open) begin
      new_context = {s2_free_index[0], (s2_free_index[2] ? s2_row1 : s2_row0), s2_free_index[2:1],
                     s2_cid, s2_queue, 16'b0, capsule_length, arm_slot_q, 7'b0, 1'b0, capsule_read, 1'b1};
    end else begin
      new_context = {context_tag_half, context_tag_row, context_tag_bank,
                     context_cid, context_queue, new_prefix, context_length, context_armed,
                     (completion_first ? completion_slot : context_slot),
                     (context_completed || completion_first), context_read, (context_live && !release_context)};
    end
  end

  for (genvar bank = 0; bank < SEGMENTS; bank++) begin : g_new_held
    assign new_held[bank] = open ? '0 : (segment_counted ? merge_held[bank] : held[bank]);
  end

  // Write of the previous event, forwarded to the next one
  always_ff @(posedge clk) begin
    forward_context <= new_context;
    forward_held    <= new_held;
  end

  // Free list
  assign free_pop          = open;
  assign free_push         = release_context;
  assign free_push_context = s2_context;

  // Outcome for stage S1
  assign s2_open          = open;
  assign s2_release       = release_context;
  assign s2_context_valid = is_timeout || ((is_segment || is_completion) && s2_live_hit);

  // Tag write: open, finished, or cleared by an abort at the position that
  // the context holds
  assign tag_index   = open ? s2_free_index : s2_hit_index;
  assign tag_wr_en   = open || finish || abort;
  assign tag_wr_bank = s2_timeout ? context_tag_bank : tag_index[2:1];
  assign tag_wr_half = s2_timeout ? context_tag_half : tag_index[0];
  assign tag_wr_row  = s2_timeout ? context_tag_row : (tag_index[2] ? s2_row1 : s2_row0);
  assign tag_wr_data = s2_timeout ? '0 : {open, !open, 6'b0, s2_cid, write_index};

  // Memory write ports, cleared row by row after reset
  for (genvar bank = 0; bank < 4; bank++) begin : g_tag_write
    assign tag_bank_wr_en[bank] = clear_active || (tag_wr_en && tag_wr_bank == 2'(bank));
  end

  assign tag_bank_wr_addr = clear_active ? clear_row : tag_wr_row;
  assign tag_bank_wr_data = clear_active ? '0 : {tag_wr_data, tag_wr_data};
  assign tag_bank_wr_mask = clear_active ? '1 : (tag_wr_half ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}});

  assign context_bank_wr_en[0] = clear_active || (context_write && !write_index[0]);
  assign context_bank_wr_en[1] = clear_active || (context_write && !write_index[0]);
  assign context_bank_wr_en[2] = clear_active || (context_write && write_index[0]);
  assign context_bank_wr_en[3] = clear_active || (context_write && write_index[0]);
  assign context_bank_wr_addr  = clear_active ? clear_row : write_index[7:1];
  assign context_low_wr_data   = clear_active ? '0 : new_context[63:0];
  assign context_high_wr_data  = clear_active ? '0 : {47'b0, new_context[80:64]};

  assign segment_bank_wr_en   = clear_active || held_write;
  assign segment_bank_wr_mask = clear_active ? '1 : (write_index[0] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}});

  for (genvar bank = 0; bank < SEGMENTS; bank++) begin : g_segment_write
    assign segment_bank_wr_data[bank] = clear_active ? '0 : {new_held[bank], new_held[bank]};
  end

  // Response
  always_comb begin
    if (is_invalid || (segment_live && segment_out_of_range)) begin
      status = STATUS_INVALID;
    end else if (capsule_duplicate) begin
      status = STATUS_DUP_CAPSULE;
    end else if (capsule_full) begin
      status = STATUS_TABLE_FULL;
    end else if (segment_unknown || completion_unknown) begin
      status = STATUS_UNKNOWN;
    end else if (segment_retry) begin
      status = STATUS_RETRY_SEGMENT;
    end else if (completion_duplicate) begin
      status = STATUS_DUP_COMPLETION;
    end else begin
      status = '0;
    end
  end

  assign rsp_valid   = (status != '0);
  assign rsp_host    = s2_host;
  assign rsp_data    = {status, s2_queue, slice_id, s2_cid, ((s2_kind == KIND_SEGMENT) ? segment_start : 16'b0)};
  assign net_return  = s2_valid && !s2_timeout && !s2_host && !rsp_valid;
  assign host_return = s2_valid && s2_host && !rsp_valid;

  // Reorder slot state
  assign slot_valid = finish || (abort && context_completed) || completion_duplicate || completion_unknown;
  assign slot       = is_completion ? completion_slot : context_slot;
  assign slot_state = finish ? SLOT_READY : (abort ? SLOT_ABORTED : SLOT_DROPPED);

  // Abort and stale timeout
  assign abort_valid  = abort;
  assign abort_data   = {context_queue, context_cid, context_completed, timeout_slot};
  assign timeout_done = is_timeout && !abort;

  // Arm of an opened command, or release of the arm that a finished or
  // aborted command leaves in its slot
  assign arm_valid      = open || release_context;
  assign arm_release    = !open;
  assign arm_context    = open ? free_head : s2_context;
  assign arm_wheel_slot = open ? arm_slot_q : context_armed;

  // Context bits [127:81] are always zero
  logic unused_view;
  assign unused_view = ^view[127:81];

endmodule
