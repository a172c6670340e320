// --------------------------------------------------------------------------
// ctt_reorder.sv
// East strip: completion reorder buffer
// --------------------------------------------------------------------------

module ctt_reorder (
  input  logic             clk,
  input  logic             rst_stage_n,

  // Network bus past slice 3
  input  logic             net_in_valid,
  input  logic [95:0]      net_in_data,
  input  logic [6:0]       net_in_slot,

  // Slice results
  input  logic [3:0]       res_slot_valid,
  input  logic [3:0][6:0]  res_slot,
  input  logic [3:0][1:0]  res_slot_state,

  // Egress
  input  logic [1:0]       cpl_count,
  output logic             cpl_push,
  output logic [127:0]     cpl_entry,

  // Freed slots to the ingress
  output logic             slot_free_valid,
  output logic [6:0]       slot_free
);

  import ctt_pkg::*;

  localparam int ENTRIES = 128;

  // Entry states; aborted and dropped entries both leave without output
  localparam logic [1:0] ENTRY_FREE    = 2'd0;
  localparam logic [1:0] ENTRY_PENDING = 2'd1;
  localparam logic [1:0] ENTRY_READY   = 2'd2;
  localparam logic [1:0] ENTRY_SKIP    = 2'd3;

  // Completion capture
  logic                    link_valid;
  logic [SLOT_WIDTH-1:0]   link_slot;
  logic [8:0]              link_queue;
  logic [15:0]             link_cid;
  logic [31:0]             link_dw0;
  logic [15:0]             link_sqhd;
  logic [14:0]             link_status;
  logic [ENTRIES-1:0]      tail_match;
  logic                    link_has_prev;
  logic [6:0]              link_prev;

  // Entries
  logic [ENTRIES-1:0][1:0] state;
  logic [ENTRIES-1:0]      live;
  logic [ENTRIES-1:0][8:0] queue;
  logic [ENTRIES-1:0]      tail;
  logic [ENTRIES-1:0]      has_prev;
  logic [ENTRIES-1:0][6:0] prev;

  // Results
  logic [3:0]              result_valid_q;
  logic [3:0][6:0]         result_slot_q;
  logic [3:0][1:0]         result_state_q;
  logic [ENTRIES-1:0]      result_hit;
  logic [ENTRIES-1:0]      result_ready;

  // Release
  logic [ENTRIES-1:0]      released_match;
  logic [ENTRIES-1:0]      with_output;
  logic [ENTRIES-1:0]      resolved_head;
  logic [ENTRIES-1:0]      skip_head;
  logic [ENTRIES-1:0]      above;
  logic [ENTRIES-1:0]      any_grant;
  logic [ENTRIES-1:0]      skip_grant;
  logic [SLOT_WIDTH-1:0]   any_slot;
  logic [SLOT_WIDTH-1:0]   skip_slot;
  logic                    any_output;
  logic [ENTRIES-1:0]      grant;
  logic                    grant_any;
  logic [SLOT_WIDTH-1:0]   grant_slot;
  logic                    read_any;
  logic [SLOT_WIDTH-1:0]   read_slot;
  logic                    grant_output;
  logic                    room;
  logic                    read_pending;
  logic [63:0]             read_low;
  logic [63:0]             read_high;
  logic [5:0]              unused_event_bits;
  logic [32:0]             unused_read_bits;
  logic                    rst_n;

  // Lowest set bit of 128, found per group of eight. Each bit is tested
  // against the OR of the bits below it, which maps to shallow trees where
  // the usual x & -x would become a carry chain.
  function automatic logic [ENTRIES-1:0] first_one(input logic [ENTRIES-1:0] bits);
    logic [15:0]        group_any;
    logic [15:0]        group_first;
    logic [7:0]         group_bits;
    logic [ENTRIES-1:0] result;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = (bits[g*8 +: 8] != 8'd0);
    end
    for (int g = 0; g < 16; g++) begin
      group_first[g] = group_any[g] && ((group_any & ((16'd1 << g) - 16'd1)) == 16'd0);
    end
    for (int g = 0; g < 16; g++) begin
      group_bits = bits[g*8 +: 8];
      for (int b = 0; b < 8; b++) begin
        result[g*8 + b] = group_first[g] && group_bits[b]
                       && ((group_bits & ((8'd1 << b) - 8'd1)) == 8'd0);
      end
    end
    return result;
  endfunction

  // Slot of the lowest set bit, encoded by group and by bit within the
  // group side by side rather than from the one-hot result
  function automatic logic [SLOT_WIDTH-1:0] first_slot(input logic [ENTRIES-1:0] bits);
    logic [15:0]           group_any;
    logic [15:0]           group_first;
    logic [7:0]            group_bits;
    logic [15:0][2:0]      group_index;
    logic [SLOT_WIDTH-1:0] slot;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = (bits[g*8 +: 8] != 8'd0);
    end
    for (int g = 0; g < 16; g++) begin
      group_first[g] = group_any[g] && ((group_any & ((16'd1 << g) - 16'd1)) == 16'd0);
      group_bits     = bits[g*8 +: 8];
      group_index[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (group_bits[b]) begin
          group_index[g] = 3'(b);
        end
      end
    end
    slot = '0;
    for (int g = 0; g < 16; g++) begin
      slot = slot | ({SLOT_WIDTH{group_first[g]}} & {4'(g), group_index[g]});
    end
    return slot;
  endfunction

  function automatic logic [ENTRIES-1:0] round_robin(input logic [ENTRIES-1:0] request,
                                                     input logic [ENTRIES-1:0] above_mask);
    logic [ENTRIES-1:0] late;
    late = request & above_mask;
    return (late != '0) ? first_one(late) : first_one(request);
  endfunction

  function automatic logic [SLOT_WIDTH-1:0] round_robin_slot(input logic [ENTRIES-1:0] request,
                                                          input logic [ENTRIES-1:0] above_mask);
    logic [ENTRIES-1:0] late;
    late = request & above_mask;
    return (late != '0) ? first_slot(late) : first_slot(request);
  endfunction

  // Own reset stage
  always_ff @(posedge clk) begin
    rst_n <= rst_stage_n;
  end

  // ------------------------------------------------------------------------
  // Completion fields and linking
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= net_in_valid && (net_in_data[95:94] == KIND_COMPLETION);
    end
  end

  always_ff @(posedge clk) begin
    link_slot   <= net_in_slot;
    link_queue  <= net_in_data[93:85];
    link_cid    <= net_in_data[84:69];
    link_dw0    <= net_in_data[68:37];
    link_sqhd   <= net_in_data[36:21];
    link_status <= net_in_data[20:6];
  end

  // The new entry goes behind the live tail of its queue
  always_comb begin
    link_prev = 7'd0;
    for (int j = 0; j < ENTRIES; j++) begin
      tail_match[j] = link_valid && live[j] && tail[j] && (queue[j] == link_queue);
      link_prev     = link_prev | ({7{tail_match[j]}} & 7'(j));
    end
    link_has_prev = (tail_match != '0);
  end

  ctt_sram_2p u_reorder_bank0 (
    .clk     (clk),
    .rd_en   (read_any),
    .rd_addr (read_slot),
    .rd_data (read_low),
    .wr_en   (link_valid),
    .wr_addr (link_slot),
    .wr_data ({32'd0, link_dw0}),
    .wr_mask ({64{1'b1}})
  );

  ctt_sram_2p u_reorder_bank1 (
    .clk     (clk),
    .rd_en   (read_any),
    .rd_addr (read_slot),
    .rd_data (read_high),
    .wr_en   (link_valid),
    .wr_addr (link_slot),
    .wr_data ({link_status, 1'b0, link_cid, 7'd0, link_queue, link_sqhd}),
    .wr_mask ({64{1'b1}})
  );

  // ------------------------------------------------------------------------
  // Slice results
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 4'd0;
    end else begin
      result_valid_q <= res_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_slot_q  <= res_slot;
    result_state_q <= res_slot_state;
  end

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      result_hit[j]   = 1'b0;
      result_ready[j] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (result_valid_q[k] && result_slot_q[k] == 7'(j)) begin
          result_hit[j]   = 1'b1;
          result_ready[j] = result_ready[j] || (result_state_q[k] == SLOT_READY);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Release: one resolved queue head per cycle, round robin over the slots
  // ------------------------------------------------------------------------

  // The successor of a released entry becomes a head one cycle later, which
  // keeps the compare with the released slot off the selection path.
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      released_match[j] = slot_free_valid && (prev[j] == slot_free);
      live[j]           = (state[j] != ENTRY_FREE);
      with_output[j]    = (state[j] == ENTRY_READY);
      resolved_head[j]  = state[j][1] && !has_prev[j];
      skip_head[j]      = (state[j] == ENTRY_SKIP) && !has_prev[j];
    end
  end

  // Two choices are made side by side, one among every resolved head and
  // one among the heads that leave without output, and the egress room
  // picks between them at the end. The round-robin mask is kept in flops
  // and follows the last grant one cycle late, off the selection path;
  // the order between queues is free, so the late mask costs nothing.
  assign any_grant    = round_robin(resolved_head, above);
  assign skip_grant   = round_robin(skip_head, above);
  assign any_slot     = round_robin_slot(resolved_head, above);
  assign skip_slot    = round_robin_slot(skip_head, above);
  assign any_output   = ((any_grant & with_output) != '0);

  // Three egress places: the words held plus the read in flight
  assign room         = ({1'b0, cpl_count} + {1'b0, read_pending}) < 3'd3;
  assign grant        = room ? any_grant : skip_grant;
  assign grant_slot   = room ? any_slot : skip_slot;

  // The banks read at the choice among every resolved head whether or not
  // the room takes it, so the read address does not wait for cpl_count; a
  // read that is not taken is never pushed to the egress.
  assign read_any     = (resolved_head != '0);
  assign read_slot    = any_slot;
  assign grant_any    = room ? (resolved_head != '0) : (skip_head != '0);
  assign grant_output = room && any_output;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free_valid <= 1'b0;
      read_pending    <= 1'b0;
      above           <= '0;
    end else begin
      slot_free_valid <= grant_any;
      read_pending    <= grant_output;
      if (slot_free_valid) begin
        for (int j = 0; j < ENTRIES; j++) begin
          above[j] <= (7'(j) > slot_free);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_free <= grant_slot;
  end

  // ------------------------------------------------------------------------
  // Entry state
  // ------------------------------------------------------------------------

  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[j] <= ENTRY_FREE;
      end else if (link_valid && link_slot == 7'(j)) begin
        state[j] <= ENTRY_PENDING;
      end else if (grant[j]) begin
        state[j] <= ENTRY_FREE;
      end else if (state[j] == ENTRY_PENDING && result_hit[j]) begin
        state[j] <= result_ready[j] ? ENTRY_READY : ENTRY_SKIP;
      end
    end

    always_ff @(posedge clk) begin
      if (link_valid && link_slot == 7'(j)) begin
        queue[j]    <= link_queue;
        tail[j]     <= 1'b1;
        has_prev[j] <= link_has_prev;
        prev[j]     <= link_prev;
      end else begin
        if (tail_match[j]) begin
          tail[j] <= 1'b0;
        end
        if (released_match[j]) begin
          has_prev[j] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Completion entry to the egress
  // ------------------------------------------------------------------------

  // Zero fields of the entry come back as constants
  assign unused_event_bits = net_in_data[5:0];
  assign unused_read_bits  = {read_low[63:32], read_high[48]};
  assign cpl_push          = read_pending;
  assign cpl_entry         = {read_high[63:49], 1'b0, read_high[47:0], 32'd0, read_low[31:0]};

endmodule
