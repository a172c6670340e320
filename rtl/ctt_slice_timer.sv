// --------------------------------------------------------------------------
// ctt_slice_timer.sv
// Timeout port capture and armed-slot filter
// --------------------------------------------------------------------------

module ctt_slice_timer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  // Timeout port
  input  logic       timeout_valid,
  input  logic [7:0] timeout_context,
  input  logic [5:0] timeout_slot,
  // Arms and releases of stage S2
  input  logic       arm_valid,
  input  logic       arm_release,
  input  logic [7:0] arm_context,
  input  logic [5:0] arm_slot,
  // Stale timeouts answered by stage S2
  input  logic       s2_timeout_done,
  // Timeouts for the arbiter
  output logic       live_valid,
  output logic [7:0] live_context,
  output logic [5:0] live_slot,
  // Done answers for the result bus
  output logic       timeout_done
);

  logic         port_valid;
  logic [7:0]   port_context;
  logic [5:0]   port_slot;
  logic [255:0] armed;
  logic [5:0]   armed_slot [256];
  logic         in_slot;
  logic         dropped;
  logic [3:0]   done_count;

  // Port capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= timeout_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_context <= timeout_context;
    port_slot    <= timeout_slot;
  end

  // Armed flag per context, cleared by reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= '0;
    end else if (arm_valid) begin
      armed[arm_context] <= !arm_release;
    end
  end

  // Armed slot per context, one clock gate per entry
  for (genvar entry = 0; entry < 256; entry++) begin : g_entry
    logic       entry_clock;
    logic       entry_load;
    logic [5:0] entry_value;

    assign entry_load = arm_valid && !arm_release && (arm_context == 8'(entry));

    ctt_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= arm_slot;
    end

    assign armed_slot[entry] = entry_value;
  end

  // A timeout whose context holds no arm in its slot can only be stale. It
  // is answered here and never takes an issue cycle.
  assign in_slot = armed[port_context] && (armed_slot[port_context] == port_slot);
  assign dropped = port_valid && !in_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_valid <= 1'b0;
    end else begin
      live_valid <= port_valid && in_slot;
    end
  end

  always_ff @(posedge clk) begin
    live_context <= port_context;
    live_slot    <= port_slot;
  end

  // Done answers wait for a cycle in which stage S2 sends none
  assign timeout_done = s2_timeout_done || (done_count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= 4'd0;
    end else begin
      done_count <= done_count + 4'(dropped) - 4'(!s2_timeout_done && (done_count != 4'd0));
    end
  end

endmodule
