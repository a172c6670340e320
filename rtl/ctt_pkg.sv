// --------------------------------------------------------------------------
// ctt_pkg.sv
// Shared event, response and result codes
// --------------------------------------------------------------------------

package ctt_pkg;

  // Event kinds
  localparam logic [1:0] KIND_CAPSULE    = 2'd0;
  localparam logic [1:0] KIND_SEGMENT    = 2'd1;
  localparam logic [1:0] KIND_COMPLETION = 2'd2;
  localparam logic [1:0] KIND_RESERVED   = 2'd3;

  // Response status codes
  localparam logic [2:0] STATUS_DUP_CAPSULE      = 3'd1;
  localparam logic [2:0] STATUS_DUP_COMPLETION   = 3'd2;
  localparam logic [2:0] STATUS_UNKNOWN          = 3'd3;
  localparam logic [2:0] STATUS_TABLE_FULL       = 3'd4;
  localparam logic [2:0] STATUS_RETRY_SEGMENT    = 3'd5;
  localparam logic [2:0] STATUS_RETRY_COMPLETION = 3'd6;
  localparam logic [2:0] STATUS_INVALID          = 3'd7;

  // Reorder entry states set by the slices
  localparam logic [1:0] SLOT_READY   = 2'd1;
  localparam logic [1:0] SLOT_ABORTED = 2'd2;
  localparam logic [1:0] SLOT_DROPPED = 2'd3;

  // Widths
  localparam int EVENT_WIDTH    = 96;
  localparam int RESPONSE_WIDTH = 44;
  localparam int SLOT_WIDTH     = 7;
  localparam int WHEEL_WIDTH    = 6;
  localparam int CONTEXT_WIDTH  = 8;

  // Ring frame status bytes
  localparam logic [7:0] RING_STATUS_NONE      = 8'h00;
  localparam logic [7:0] RING_STATUS_DONE      = 8'h01;
  localparam logic [7:0] RING_STATUS_NOT_READY = 8'h02;

endpackage
