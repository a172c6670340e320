// --------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.sv
// Behavioural model of the kit clock-gate cell
// --------------------------------------------------------------------------
`timescale 1ns/1ps

module ICGx1_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  // transparent while the clock is low, so the enable is stable over the
  // high phase
  always_latch begin
    if (!CLK)
      enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
