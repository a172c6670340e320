// --------------------------------------------------------------------------
// ctt_slice_merge.sv
// Merge of a counted segment into a context
// --------------------------------------------------------------------------

module ctt_slice_merge #(
  parameter int SEGMENTS = 4
) (
  input  logic [15:0]               segment_start,
  input  logic [15:0]               segment_end,
  input  logic [15:0]               prefix,
  input  logic [15:0]               length,
  input  logic [SEGMENTS-1:0][31:0] held,
  output logic                      covered,
  output logic                      advances,
  output logic                      no_slot,
  output logic                      complete,
  output logic [15:0]               new_prefix,
  output logic [SEGMENTS-1:0][31:0] new_held
);

  // Held segments never touch each other or the prefix, so at most one of
  // them contains segment_end (spans_end) and at most one contains
  // segment_start (spans_start). The joined bounds are then one-hot picks
  // instead of a search for the largest end and smallest start.
  logic [SEGMENTS-1:0] used;
  logic [SEGMENTS-1:0] absorbed;
  logic [SEGMENTS-1:0] spans_end;
  logic [SEGMENTS-1:0] spans_start;
  logic [SEGMENTS-1:0] touches;
  logic [SEGMENTS-1:0] ends_at_length;
  logic [SEGMENTS-1:0] first_touch;
  logic [SEGMENTS-1:0] first_free;
  logic [SEGMENTS-1:0] target;
  logic                beyond;
  logic                any_touch;
  logic                any_free;
  logic                any_spans_end;
  logic                any_spans_start;
  logic                record;
  logic [15:0]         spanned_end;
  logic [15:0]         spanned_start;
  logic [15:0]         joined_start;
  logic [15:0]         joined_end;

  // Position against the prefix
  assign covered = (segment_end <= prefix);
  assign beyond  = (segment_start > prefix);
  assign advances = !covered && !beyond;

  // Held slot compares, all in parallel
  always_comb begin
    for (int slot = 0; slot < SEGMENTS; slot++) begin
      used[slot]           = (held[slot][15:0] != '0);
      absorbed[slot]       = used[slot] && (held[slot][31:16] <= segment_end);
      spans_end[slot]      = absorbed[slot] && (held[slot][15:0] > segment_end);
      touches[slot]        = absorbed[slot] && (held[slot][15:0] >= segment_start);
      spans_start[slot]    = used[slot] && (held[slot][31:16] < segment_start) && (held[slot][15:0] >= segment_start);
      ends_at_length[slot] = (held[slot][15:0] == length);
    end
  end

  // Lowest touching and lowest free slot
  always_comb begin
    logic seen_touch;
    logic seen_free;
    seen_touch = 1'b0;
    seen_free  = 1'b0;
    for (int slot = 0; slot < SEGMENTS; slot++) begin
      first_touch[slot] = touches[slot] && !seen_touch;
      first_free[slot]  = !used[slot] && !seen_free;
      seen_touch        = seen_touch || touches[slot];
      seen_free         = seen_free || !used[slot];
    end
  end

  assign any_touch       = |touches;
  assign any_free        = |(~used);
  assign any_spans_end   = |spans_end;
  assign any_spans_start = |spans_start;
  assign target          = any_touch ? first_touch : first_free;
  assign no_slot         = beyond && !any_touch && !any_free;
  assign record          = beyond && (any_touch || any_free);

  // Joined bounds
  always_comb begin
    spanned_end   = '0;
    spanned_start = '0;
    for (int slot = 0; slot < SEGMENTS; slot++) begin
      spanned_end   = spanned_end | (held[slot][15:0] & {16{spans_end[slot]}});
      spanned_start = spanned_start | (held[slot][31:16] & {16{spans_start[slot]}});
    end
  end

  assign joined_end   = any_spans_end ? spanned_end : segment_end;
  assign joined_start = any_spans_start ? spanned_start : segment_start;
  assign new_prefix   = joined_end;
  assign complete     = advances && (any_spans_end ? |(spans_end & ends_at_length) : (segment_end == length));

  // New held slots
  always_comb begin
    for (int slot = 0; slot < SEGMENTS; slot++) begin
      if (advances && absorbed[slot]) begin
        new_held[slot] = '0;
      end else if (record && target[slot]) begin
        new_held[slot] = {joined_start, joined_end};
      end else if (record && touches[slot]) begin
        new_held[slot] = '0;
      end else begin
        new_held[slot] = held[slot];
      end
    end
  end

endmodule
