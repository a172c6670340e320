// --------------------------------------------------------------------------
// ctt_timer_wheel.sv
// East strip: timer wheel, scanner and abort queues
// --------------------------------------------------------------------------

module ctt_timer_wheel (
  input  logic             clk,
  input  logic             rst_stage_n,

  // Core registers
  input  logic [5:0]       timeout_ticks,
  input  logic [15:0]      tick_period,

  // Slice results
  input  logic [3:0]       res_arm_valid,
  input  logic [3:0]       res_arm_release,
  input  logic [3:0][7:0]  res_arm_context,
  input  logic [3:0][5:0]  res_arm_slot,
  input  logic [3:0]       res_abort_valid,
  input  logic [3:0][29:0] res_abort_data,
  input  logic [3:0]       res_timeout_done,

  // Slice timeout ports and arm slot
  output logic [3:0]       timeout_valid,
  output logic [3:0][7:0]  timeout_context,
  output logic [3:0][5:0]  timeout_slot,
  output logic [5:0]       arm_slot,

  // Egress
  input  logic [1:0]       abort_count,
  output logic             abort_push,
  output logic [31:0]      abort_word,

  // Start-up
  output logic             wheel_ready
);

  import ctt_pkg::*;

  // An arm reaches the wheel three cycles after the slot it carries was
  // sent, so the last arm of a slot arrives in cycle 2 of the next tick and
  // the merge writes the row in cycle 3.
  localparam logic [4:0] MERGE_READ  = 5'd2;
  localparam logic [4:0] MERGE_WRITE = 5'd3;

  logic                          rst_n;

  // Tick control
  logic                          clearing;
  logic [5:0]                    clear_row;
  logic [WHEEL_WIDTH-1:0]        tick;
  logic [WHEEL_WIDTH-1:0]        late_slot;
  logic [15:0]                   remain;
  logic [4:0]                    step;
  logic [WHEEL_WIDTH-1:0]        timeout_used;
  logic [15:0]                   period_used;
  logic [WHEEL_WIDTH-1:0]        next_tick;
  logic                          tick_move;
  logic                          merge_read;
  logic                          merge_write;

  // Memories
  logic [3:0]                    mem_en;
  logic [3:0]                    mem_wr;
  logic [3:0][5:0]               mem_addr;
  logic [3:0][255:0]             mem_wr_data;
  logic [3:0][255:0]             mem_rd_data;

  // Arms
  logic [3:0]                    arm_valid_q;
  logic [3:0]                    arm_release_q;
  logic [3:0][CONTEXT_WIDTH-1:0] arm_context_q;
  logic [3:0][WHEEL_WIDTH-1:0]   arm_slot_q;
  logic [WHEEL_WIDTH-1:0]        arm_slot_sent [3];
  logic [3:0][255:0]             arm_row;
  logic [3:0][15:0]              group_armed;

  // Scanner
  logic [3:0]                    scan_active;
  logic [3:0]                    scan_clear;
  logic [3:0]                    row_valid;
  logic [3:0][3:0]               scan_group;
  logic [3:0][3:0]               scan_bit;
  logic [3:0]                    scan_done;
  logic [3:0]                    scan_read;
  logic [3:0]                    clear_write;
  logic [3:0][15:0]              group_word;
  logic [3:0]                    group_found;
  logic [3:0][3:0]               group_index;
  logic [3:0]                    room;
  logic [3:0]                    send;
  logic [3:0][3:0]               in_flight;

  // Aborts
  logic [3:0]                    abort_valid_q;
  logic [3:0][29:0]              abort_data_q;
  logic [3:0]                    done_q;
  logic [3:0][29:0]              abort_head;
  logic [3:0]                    abort_empty;
  logic [3:0][3:0]               abort_fill;
  logic [3:0]                    unused_abort_full;
  logic                          abort_room;
  logic [3:0]                    abort_request;
  logic [3:0]                    abort_choice;
  logic [3:0]                    abort_grant;
  logic [3:0]                    abort_above;
  logic [3:0]                    abort_late;

  function automatic logic [3:0] first_index(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (bits[b]) begin
        index = 4'(b);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] lowest(input logic [3:0] bits);
    return bits & (~bits + 4'd1);
  endfunction

  // Own reset stage
  always_ff @(posedge clk) begin
    rst_n <= rst_stage_n;
  end

  // ------------------------------------------------------------------------
  // Tick count
  // ------------------------------------------------------------------------

  assign timeout_used = (timeout_ticks < 6'd2) ? 6'd2 : timeout_ticks;
  assign period_used  = (tick_period < 16'd32) ? 16'd32 : tick_period;
  assign next_tick    = tick + 6'd1;
  assign tick_move    = clearing ? (clear_row == 6'd63) : ((remain == 16'd0) && (scan_done == 4'hf));
  assign merge_read   = !clearing && (step == MERGE_READ);
  assign merge_write  = !clearing && (step == MERGE_WRITE);

  // The end of the clearing starts tick 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_row   <= 6'd0;
      wheel_ready <= 1'b0;
      tick        <= 6'd63;
      arm_slot    <= 6'd0;
      late_slot   <= 6'd0;
      remain      <= 16'd0;
      step        <= 5'd0;
    end else begin
      if (clearing) begin
        clear_row <= clear_row + 6'd1;
        if (clear_row == 6'd63) begin
          clearing    <= 1'b0;
          wheel_ready <= 1'b1;
        end
      end

      if (tick_move) begin
        tick      <= next_tick;
        arm_slot  <= next_tick + timeout_used;
        late_slot <= arm_slot;
        remain    <= period_used - 16'd1;
        step      <= 5'd0;
      end else begin
        if (remain != 16'd0) begin
          remain <= remain - 16'd1;
        end
        if (step != 5'd31) begin
          step <= step + 5'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Per slice: arms, memory, scanner, abort queue
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_valid_q   <= 4'd0;
      arm_release_q <= 4'd0;
      abort_valid_q <= 4'd0;
      done_q        <= 4'd0;
    end else begin
      arm_valid_q   <= res_arm_valid;
      arm_release_q <= res_arm_release;
      abort_valid_q <= res_abort_valid;
      done_q        <= res_timeout_done;
    end
  end

  always_ff @(posedge clk) begin
    arm_context_q <= res_arm_context;
    arm_slot_q    <= res_arm_slot;
    abort_data_q  <= res_abort_data;
  end

  // Arm slot as the arms now arriving were given it
  always_ff @(posedge clk) begin
    arm_slot_sent[0] <= arm_slot;
    arm_slot_sent[1] <= arm_slot_sent[0];
    arm_slot_sent[2] <= arm_slot_sent[1];
  end

  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic                   new_arm;
    logic                   released;
    logic                   buffered;
    logic                   add;
    logic                   drop;
    logic                   empty_row;
    logic [255:0]           arm_bit;
    logic [WHEEL_WIDTH-1:0] slot_write;
    logic [15:0]            group_select;
    logic [WHEEL_WIDTH-1:0] armed_slot [256];

    assign new_arm  = arm_valid_q[k] && !arm_release_q[k];
    assign released = arm_valid_q[k] && arm_release_q[k];
    assign buffered = (arm_slot_q[k] == arm_slot_sent[2]);
    assign arm_bit  = 256'd1 << arm_context_q[k];

    // Arm buffer of the slot being armed. A released arm that is still
    // buffered never reaches its row.
    assign add       = new_arm && buffered;
    assign drop      = released && buffered;
    assign empty_row = clearing || merge_write;

    always_ff @(posedge clk) begin
      arm_row[k] <= (arm_row[k] & {256{!empty_row}} & ~(arm_bit & {256{drop}})) | (arm_bit & {256{add}});
    end

    // Slot of each context's arm. A release writes the row scanned in the
    // tick before, which was cleared before this tick began and which only
    // an arm of another context or a new arm of this one can reach again,
    // so no bit that a finished command leaves in its rows ever matches.
    assign slot_write = arm_release_q[k] ? (tick - 6'd1) : arm_slot_q[k];

    for (genvar entry = 0; entry < 256; entry++) begin : g_entry
      always_ff @(posedge clk) begin
        if (arm_valid_q[k] && arm_bit[entry]) begin
          armed_slot[entry] <= slot_write;
        end
      end
    end

    // Contexts of the scanned group whose arm is in this row
    assign group_select = 16'd1 << scan_group[k];

    for (genvar i = 0; i < 16; i++) begin : g_group_armed
      logic [WHEEL_WIDTH-1:0] entry_slot;

      always_comb begin
        entry_slot = '0;
        for (int g = 0; g < 16; g++) begin
          entry_slot = entry_slot | (armed_slot[g * 16 + i] & {WHEEL_WIDTH{group_select[g]}});
        end
      end

      assign group_armed[k][i] = (entry_slot == tick);
    end

    // Memory port: clearing, merge, scan read, scan clear
    assign scan_read[k]   = !clearing && !merge_read && !merge_write && scan_active[k] && !row_valid[k];
    assign clear_write[k] = !clearing && !merge_read && !merge_write && scan_clear[k];
    assign mem_en[k]      = clearing || merge_read || merge_write || scan_read[k] || clear_write[k];
    assign mem_wr[k]      = clearing || merge_write || clear_write[k];
    assign mem_addr[k]    = clearing ? clear_row : ((merge_read || merge_write) ? late_slot : tick);
    assign mem_wr_data[k] = {256{merge_write}} & (mem_rd_data[k] | arm_row[k]);

    // Scanner, one group of 16 contexts per cycle
    assign group_word[k]  = mem_rd_data[k][scan_group[k]*16 +: 16] & group_armed[k] & (16'hffff << scan_bit[k]);
    assign group_found[k] = (group_word[k] != 16'd0);
    assign group_index[k] = first_index(group_word[k]);
    assign room[k]        = ({1'b0, abort_fill[k]} + {1'b0, in_flight[k]}) < 5'd8;
    assign send[k]        = scan_active[k] && row_valid[k] && group_found[k] && room[k];
    assign scan_done[k]   = !scan_active[k] && !scan_clear[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        scan_active[k] <= 1'b0;
        scan_clear[k]  <= 1'b0;
        row_valid[k]   <= 1'b0;
        scan_group[k]  <= 4'd0;
        scan_bit[k]    <= 4'd0;
      end else if (tick_move) begin
        scan_active[k] <= 1'b1;
        row_valid[k]   <= 1'b0;
        scan_group[k]  <= 4'd0;
        scan_bit[k]    <= 4'd0;
      end else begin
        if (scan_read[k]) begin
          row_valid[k] <= 1'b1;
        end else if (mem_en[k]) begin
          row_valid[k] <= 1'b0;
        end

        if (clear_write[k]) begin
          scan_clear[k] <= 1'b0;
        end

        if (scan_active[k] && row_valid[k]) begin
          if (!group_found[k] || (send[k] && group_index[k] == 4'd15)) begin
            scan_bit[k] <= 4'd0;
            if (scan_group[k] == 4'd15) begin
              scan_active[k] <= 1'b0;
              scan_clear[k]  <= 1'b1;
            end else begin
              scan_group[k] <= scan_group[k] + 4'd1;
            end
          end else if (send[k]) begin
            scan_bit[k] <= group_index[k] + 4'd1;
          end
        end
      end
    end

    // Timeout port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        timeout_valid[k] <= 1'b0;
        in_flight[k]     <= 4'd0;
      end else begin
        timeout_valid[k] <= send[k];
        in_flight[k]     <= in_flight[k] + {3'd0, send[k]}
                          - {3'd0, abort_valid_q[k]} - {3'd0, done_q[k]};
      end
    end

    always_ff @(posedge clk) begin
      timeout_context[k] <= {scan_group[k], group_index[k]};
      timeout_slot[k]    <= tick;
    end

    // Abort queue, with room for every timeout in flight
    ctt_fifo #(
      .WIDTH (30),
      .DEPTH (8)
    ) u_abort_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (abort_valid_q[k]),
      .push_data (abort_data_q[k]),
      .pop       (abort_grant[k]),
      .head_data (abort_head[k]),
      .empty     (abort_empty[k]),
      .full      (unused_abort_full[k]),
      .count     (abort_fill[k])
    );
  end

  ctt_sram_1p u_wheel_bank0 (
    .clk     (clk),
    .en      (mem_en[0]),
    .wr      (mem_wr[0]),
    .addr    (mem_addr[0]),
    .wr_data (mem_wr_data[0]),
    .rd_data (mem_rd_data[0])
  );

  ctt_sram_1p u_wheel_bank1 (
    .clk     (clk),
    .en      (mem_en[1]),
    .wr      (mem_wr[1]),
    .addr    (mem_addr[1]),
    .wr_data (mem_wr_data[1]),
    .rd_data (mem_rd_data[1])
  );

  ctt_sram_1p u_wheel_bank2 (
    .clk     (clk),
    .en      (mem_en[2]),
    .wr      (mem_wr[2]),
    .addr    (mem_addr[2]),
    .wr_data (mem_wr_data[2]),
    .rd_data (mem_rd_data[2])
  );

  ctt_sram_1p u_wheel_bank3 (
    .clk     (clk),
    .en      (mem_en[3]),
    .wr      (mem_wr[3]),
    .addr    (mem_addr[3]),
    .wr_data (mem_wr_data[3]),
    .rd_data (mem_rd_data[3])
  );

  // ------------------------------------------------------------------------
  // Abort drain, round robin over the slices
  // ------------------------------------------------------------------------

  // The choice and its word come from the queues alone; the egress room
  // only gates the grant at the end, which keeps abort_count short
  assign abort_room    = (abort_count != 2'd3);
  assign abort_request = ~abort_empty;
  assign abort_late    = abort_request & abort_above;
  assign abort_choice  = (abort_late != 4'd0) ? lowest(abort_late) : lowest(abort_request);
  assign abort_grant   = abort_choice & {4{abort_room}};
  assign abort_push    = abort_room && (abort_request != 4'd0);

  always_comb begin
    abort_word = 32'd0;
    for (int k = 0; k < 4; k++) begin
      abort_word = abort_word
                 | ({32{abort_choice[k]}} & {abort_head[k][29:23], 2'(k), abort_head[k][22:0]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_above <= 4'd0;
    end else if (abort_push) begin
      abort_above <= ~((abort_grant << 1) - 4'd1);
    end
  end

endmodule
