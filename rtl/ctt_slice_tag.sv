// --------------------------------------------------------------------------
// ctt_slice_tag.sv
// Tag lookup stage S1 with write forwarding
// --------------------------------------------------------------------------

module ctt_slice_tag
  import ctt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  // Stage S1 event
  input  logic             s1_valid,
  input  logic             s1_timeout,
  input  logic             s1_host,
  input  logic [1:0]       s1_kind,
  input  logic [6:0]       s1_queue,
  input  logic [15:0]      s1_cid,
  input  logic [31:0]      s1_body,
  input  logic [6:0]       s1_row0,
  input  logic [6:0]       s1_row1,
  // Tag read data, bank by bank
  input  logic [3:0][63:0] tag_rd_data,
  // Tag write of stage S2
  input  logic             tag_wr_en,
  input  logic [1:0]       tag_wr_bank,
  input  logic [6:0]       tag_wr_row,
  input  logic             tag_wr_half,
  input  logic [31:0]      tag_wr_data,
  // Outcome of stage S2
  input  logic             s2_open,
  input  logic             s2_release,
  input  logic             s2_context_valid,
  input  logic [7:0]       free_head,
  // Context and segment read
  output logic             context_rd_en,
  output logic [6:0]       context_rd_row,
  // Stage S2 registers
  output logic             s2_valid,
  output logic             s2_timeout,
  output logic             s2_host,
  output logic             s2_invalid,
  output logic [1:0]       s2_kind,
  output logic [6:0]       s2_queue,
  output logic [15:0]      s2_cid,
  output logic [31:0]      s2_body,
  output logic [6:0]       s2_row0,
  output logic [6:0]       s2_row1,
  output logic             s2_order_bad,
  output logic             s2_live_hit,
  output logic             s2_finished_hit,
  output logic             s2_free_found,
  output logic             s2_capsule_free,
  output logic [2:0]       s2_free_index,
  output logic [2:0]       s2_hit_index,
  output logic [7:0]       s2_context,
  output logic             s2_view_forward,
  output logic             s2_view_even,
  output logic             s2_view_odd
);

  // Tag entry fields
  localparam int VALID    = 31;
  localparam int FINISHED = 30;

  logic        s1_invalid;
  logic        s1_lookup;
  logic        forward_valid;
  logic [1:0]  forward_bank;
  logic [6:0]  forward_row;
  logic        forward_half;
  logic        forward_entry_valid;
  logic        forward_entry_finished;
  logic [15:0] forward_cid;
  logic [7:0]  forward_context;
  logic        forward_row_match0;
  logic        forward_row_match1;
  logic        forward_cid_match;
  logic        forward_context_match;
  logic        open_row_match0;
  logic        open_row_match1;
  logic        open_cid_match;
  logic [7:0]  candidate_valid;
  logic [7:0]  candidate_valid_early;
  logic [7:0]  candidate_finished;
  logic [7:0]  candidate_cid_match;
  logic [7:0]  candidate_hit;
  logic [7:0]  candidate_free;
  logic [7:0]  candidate_context [8];
  logic [7:0]  candidate_forward;
  logic [7:0]  candidate_head;
  logic        forward_index_match;
  logic        forward_head_match;
  logic        timeout_index_match;
  logic        timeout_head_match;
  logic        live_hit;
  logic        finished_hit;
  logic        free_found;
  logic [2:0]  free_index;
  logic [2:0]  hit_index;
  logic [7:0]  hit_context;
  logic [7:0]  context_address;
  logic        view_forward;

  // Event class
  assign s1_invalid = !s1_timeout && ((s1_kind == KIND_RESERVED) || (s1_host && s1_kind != KIND_SEGMENT));
  assign s1_lookup  = s1_valid && !s1_timeout && !s1_invalid;

  // Copy of the previous tag write, which the read missed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= tag_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    forward_bank <= tag_wr_bank;
    forward_row  <= tag_wr_row;
    forward_half <= tag_wr_half;
    forward_entry_valid    <= tag_wr_data[VALID];
    forward_entry_finished <= tag_wr_data[FINISHED];
    forward_cid            <= tag_wr_data[23:8];
    forward_context        <= tag_wr_data[7:0];
  end

  // Compares of registered values, ahead of the read data
  assign forward_row_match0    = (forward_row == s1_row0);
  assign forward_row_match1    = (forward_row == s1_row1);
  assign forward_cid_match     = (forward_cid == s1_cid);
  assign forward_context_match = forward_entry_valid && (forward_context == s2_context);
  assign forward_index_match   = (forward_context == s2_context);
  assign forward_head_match    = (forward_context == free_head);
  assign timeout_index_match   = (s1_body[13:6] == s2_context);
  assign timeout_head_match    = (s1_body[13:6] == free_head);
  assign open_row_match0       = (s2_row0 == s1_row0);
  assign open_row_match1       = (s2_row1 == s1_row1);
  assign open_cid_match        = (s2_cid == s1_cid);

  // Eight candidates. The event in S2 changes at most one of them: a capsule
  // that opens writes its free entry, and a finish or an abort clears the
  // valid entry that points at its context. The latter is found by context
  // rather than by position, because an abort learns its tag position from
  // the context read late in S2. Only valid and finished wait for the late
  // release, so the context address does not depend on it.
  always_comb begin
    for (int candidate = 0; candidate < 8; candidate++) begin
      logic [31:0] raw;
      logic        row_forward;
      logic        row_open;
      logic        at_forward;
      logic        at_open;
      logic        kill;
      logic        valid_seen;
      logic        finished_seen;
      logic        cid_seen;
      logic        context_seen;
      logic [7:0]  context_value;

      raw         = tag_rd_data[candidate / 2][(candidate % 2) * 32 +: 32];
      row_forward = (candidate < 4) ? forward_row_match0 : forward_row_match1;
      row_open    = (candidate < 4) ? open_row_match0 : open_row_match1;
      at_forward  = forward_valid && (forward_bank == 2'(candidate / 2)) && (forward_half == 1'(candidate % 2)) && row_forward;
      at_open     = s2_open && (s2_free_index == 3'(candidate)) && row_open;

      valid_seen    = at_forward ? forward_entry_valid : raw[VALID];
      finished_seen = at_forward ? forward_entry_finished : raw[FINISHED];
      cid_seen      = at_forward ? forward_cid_match : (raw[23:8] == s1_cid);
      context_seen  = at_forward ? forward_context_match : (raw[VALID] && raw[7:0] == s2_context);
      context_value = at_forward ? forward_context : raw[7:0];
      kill          = context_seen && s2_release;

      // Same context as the write in S2, which is the popped head for a
      // capsule that opens and the event's own context otherwise. An entry
      // that the capsule opens holds the head by construction.
      candidate_forward[candidate] = at_forward ? forward_index_match : (raw[7:0] == s2_context);
      candidate_head[candidate]    = at_open || (at_forward ? forward_head_match : (raw[7:0] == free_head));

      candidate_valid_early[candidate]   = at_open || valid_seen;
      candidate_valid[candidate]         = at_open || (valid_seen && !kill);
      candidate_finished[candidate]      = !at_open && (kill ? !s2_timeout : finished_seen);
      candidate_cid_match[candidate]     = at_open ? open_cid_match : cid_seen;
      candidate_context[candidate]       = at_open ? free_head : context_value;
    end
  end

  // Hit, finished entry and first free entry
  assign candidate_hit  = candidate_valid_early & candidate_cid_match;
  assign candidate_free = ~candidate_valid;
  assign live_hit       = s1_lookup && |(candidate_valid & candidate_cid_match);
  assign finished_hit   = s1_lookup && |(candidate_free & candidate_finished & candidate_cid_match);
  assign free_found     = |candidate_free;

  always_comb begin
    free_index = '0;
    for (int candidate = 7; candidate >= 0; candidate--) begin
      if (candidate_free[candidate]) begin
        free_index = 3'(candidate);
      end
    end
  end

  // At most one valid entry matches the key, so the hit is one-hot
  always_comb begin
    hit_index   = '0;
    hit_context = '0;
    for (int candidate = 0; candidate < 8; candidate++) begin
      hit_index   = hit_index | (3'(candidate) & {3{candidate_hit[candidate]}});
      hit_context = hit_context | (candidate_context[candidate] & {8{candidate_hit[candidate]}});
    end
  end

  // Context and segment read
  assign context_address = s1_timeout ? s1_body[13:6] : hit_context;
  assign context_rd_en   = s1_valid && (s1_timeout || (s1_lookup && s1_kind != KIND_CAPSULE));
  assign context_rd_row  = context_address[7:1];

  // The forward select is taken per candidate, beside the address mux, and
  // the open decision of S2 comes in last
  assign view_forward = s2_open ? (s1_timeout ? timeout_head_match : |(candidate_hit & candidate_head)) :
                        s2_context_valid && (s1_timeout ? timeout_index_match : |(candidate_hit & candidate_forward));

  // Stage S2 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_timeout      <= s1_timeout;
    s2_host         <= s1_host;
    s2_invalid      <= s1_invalid;
    s2_kind         <= s1_kind;
    s2_queue        <= s1_queue;
    s2_cid          <= s1_cid;
    s2_body         <= s1_body;
    s2_row0         <= s1_row0;
    s2_row1         <= s1_row1;
    s2_order_bad    <= (s1_body[15:0] <= s1_body[31:16]);
    s2_live_hit     <= live_hit;
    s2_finished_hit <= finished_hit;
    s2_free_found   <= free_found;
    s2_capsule_free <= s1_lookup && (s1_kind == KIND_CAPSULE) && !live_hit && free_found;
    s2_free_index   <= free_index;
    s2_hit_index    <= hit_index;
    s2_context      <= context_address;
    s2_view_forward <= view_forward;
    s2_view_even    <= !view_forward && !context_address[0];
    s2_view_odd     <= !view_forward && context_address[0];
  end

endmodule
