// --------------------------------------------------------------------------
// ctt_egress.sv
// East edge completion and abort output registers
// --------------------------------------------------------------------------

module ctt_egress (
  input  logic         clk,
  input  logic         rst_n,

  // Completion entries from the reorder buffer
  input  logic         cpl_push,
  input  logic [127:0] cpl_entry,
  output logic [1:0]   cpl_count,
  output logic         cpl_valid,
  output logic [127:0] cpl_data,
  input  logic         cpl_ready,

  // Abort words from the wheel
  input  logic         abort_push,
  input  logic [31:0]  abort_word,
  output logic [1:0]   abort_count,
  output logic         abort_valid,
  output logic [31:0]  abort_data,
  input  logic         abort_ready
);

  // DW1 and the phase tag are always zero, so they are not stored
  localparam int CPL_WIDTH = 95;

  logic [CPL_WIDTH-1:0] cpl_in;
  logic [32:0]          unused_zero_fields;
  logic [CPL_WIDTH-1:0] cpl_head;
  logic [CPL_WIDTH-1:0] cpl_second;
  logic [CPL_WIDTH-1:0] cpl_third;
  logic                 cpl_pop;
  logic [1:0]           cpl_place;
  logic [1:0]           cpl_next;

  logic [31:0]          abort_head;
  logic [31:0]          abort_second;
  logic [31:0]          abort_third;
  logic                 abort_pop;
  logic [1:0]           abort_place;
  logic [1:0]           abort_next;

  // ------------------------------------------------------------------------
  // Completions: output register and two places behind it
  // ------------------------------------------------------------------------

  assign unused_zero_fields = {cpl_entry[112], cpl_entry[63:32]};
  assign cpl_in    = {cpl_entry[127:113], cpl_entry[111:64], cpl_entry[31:0]};
  assign cpl_pop   = cpl_valid && cpl_ready;
  assign cpl_place = cpl_count - {1'b0, cpl_pop};
  assign cpl_next  = cpl_place + {1'b0, cpl_push};
  assign cpl_data  = {cpl_head[94:80], 1'b0, cpl_head[79:32], 32'd0, cpl_head[31:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_count <= 2'd0;
      cpl_valid <= 1'b0;
      cpl_head  <= '0;
    end else begin
      cpl_count <= cpl_next;
      cpl_valid <= (cpl_next != 2'd0);
      if (cpl_push && cpl_place == 2'd0) begin
        cpl_head <= cpl_in;
      end else if (cpl_pop) begin
        cpl_head <= (cpl_count == 2'd1) ? '0 : cpl_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_push && cpl_place == 2'd1) begin
      cpl_second <= cpl_in;
    end else if (cpl_pop) begin
      cpl_second <= cpl_third;
    end

    if (cpl_push && cpl_place == 2'd2) begin
      cpl_third <= cpl_in;
    end
  end

  // ------------------------------------------------------------------------
  // Aborts: the same arrangement
  // ------------------------------------------------------------------------

  assign abort_pop   = abort_valid && abort_ready;
  assign abort_place = abort_count - {1'b0, abort_pop};
  assign abort_next  = abort_place + {1'b0, abort_push};
  assign abort_data  = abort_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_count <= 2'd0;
      abort_valid <= 1'b0;
      abort_head  <= '0;
    end else begin
      abort_count <= abort_next;
      abort_valid <= (abort_next != 2'd0);
      if (abort_push && abort_place == 2'd0) begin
        abort_head <= abort_word;
      end else if (abort_pop) begin
        abort_head <= (abort_count == 2'd1) ? '0 : abort_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (abort_push && abort_place == 2'd1) begin
      abort_second <= abort_word;
    end else if (abort_pop) begin
      abort_second <= abort_third;
    end

    if (abort_push && abort_place == 2'd2) begin
      abort_third <= abort_word;
    end
  end

endmodule
