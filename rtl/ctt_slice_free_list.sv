// --------------------------------------------------------------------------
// ctt_slice_free_list.sv
// Free context list in first-in first-out order
// --------------------------------------------------------------------------

module ctt_slice_free_list (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       pop,
  input  logic       push,
  input  logic [7:0] push_context,
  output logic       head_valid,
  output logic [7:0] head,
  output logic [8:0] in_use
);

  // The list is the head register, then the contexts never handed out since
  // reset (counted by fresh), then the store of freed contexts. Counting the
  // fresh ones saves loading 256 values into the store at reset.
  logic [8:0] fresh;
  logic [8:0] read_pointer;
  logic [8:0] write_pointer;
  logic [7:0] store [256];
  logic [7:0] store_head;
  logic       fresh_left;
  logic       store_empty;
  logic       pending;
  logic [7:0] pending_pointer;
  logic [7:0] pending_context;
  logic       pop_q;
  logic       push_q;

  assign fresh_left  = !fresh[8];
  assign store_empty = (read_pointer == write_pointer) && !pending;

  // A push arrives late in the cycle, so the store entry and the write
  // pointer follow one cycle later from registers. A refill in that cycle
  // takes the pending value instead of the entry.
  assign store_head = (pending && pending_pointer == read_pointer[7:0]) ? pending_context : store[read_pointer[7:0]];

  // Head, fresh count and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b1;
      head          <= '0;
      fresh         <= 9'd1;
      read_pointer  <= '0;
    end else if (pop) begin
      if (fresh_left) begin
        head  <= fresh[7:0];
        fresh <= fresh + 1'b1;
      end else if (!store_empty) begin
        head         <= store_head;
        read_pointer <= read_pointer + 1'b1;
      end else begin
        head_valid <= 1'b0;
      end
    end else if (push && !head_valid) begin
      head       <= push_context;
      head_valid <= 1'b1;
    end
  end

  // Store write, one cycle after the push
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      write_pointer <= '0;
    end else begin
      pending <= push && head_valid;
      if (pending) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_pointer <= write_pointer[7:0] + 8'(pending);
    pending_context <= push_context;
  end

  // Contexts in use, counted a cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q  <= 1'b0;
      push_q <= 1'b0;
      in_use <= '0;
    end else begin
      pop_q  <= pop;
      push_q <= push;
      if (pop_q && !push_q) begin
        in_use <= in_use + 1'b1;
      end else if (push_q && !pop_q) begin
        in_use <= in_use - 1'b1;
      end
    end
  end

  // Store, one clock gate per entry
  for (genvar entry = 0; entry < 256; entry++) begin : g_entry
    logic       entry_clock;
    logic       entry_load;
    logic [7:0] entry_value;

    assign entry_load = pending && (pending_pointer == 8'(entry));

    ctt_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= pending_context;
    end

    assign store[entry] = entry_value;
  end

endmodule
