// --------------------------------------------------------------------------
// ctt_egress.sv
// East edge completion and abort output registers
// --------------------------------------------------------------------------

module ctt_egress (
  input  logic         clk,
  input  logic         rst_stage_n,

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

  logic                      rst_n;

  logic [CPL_WIDTH-1:0]      cpl_in;
  logic [32:0]               unused_zero_fields;
  logic [CPL_WIDTH-1:0]      cpl_head;
  logic [1:0][CPL_WIDTH-1:0] cpl_spare;
  logic                      cpl_write_slot;
  logic                      cpl_read_slot;
  logic                      cpl_pop;
  logic                      cpl_spare_push;
  logic                      cpl_spare_pop;
  logic [CPL_WIDTH-1:0]      cpl_pop_value;
  logic [CPL_WIDTH-1:0]      cpl_hold_value;

  logic [31:0]               abort_head;
  logic [1:0][31:0]          abort_spare;
  logic                      abort_write_slot;
  logic                      abort_read_slot;
  logic                      abort_pop;
  logic                      abort_spare_push;
  logic                      abort_spare_pop;
  logic [31:0]               abort_pop_value;
  logic [31:0]               abort_hold_value;

  // Own reset stage
  always_ff @(posedge clk) begin
    rst_n <= rst_stage_n;
  end

  // ------------------------------------------------------------------------
  // Completions: output register and two spare places behind it
  // ------------------------------------------------------------------------

  // A word pushed while the head is busy is written into the free spare
  // place at once, whether or not the head pops in the same cycle, so the
  // wide write enables never wait for cpl_ready. Only the pointers and the
  // final head select follow the pop.
  assign unused_zero_fields = {cpl_entry[112], cpl_entry[63:32]};
  assign cpl_in         = {cpl_entry[127:113], cpl_entry[111:64], cpl_entry[31:0]};
  assign cpl_pop        = cpl_valid && cpl_ready;
  assign cpl_spare_push = cpl_push && (cpl_count != 2'd0) && !(cpl_count == 2'd1 && cpl_pop);
  assign cpl_spare_pop  = cpl_pop && cpl_count[1];
  assign cpl_pop_value  = cpl_count[1] ? cpl_spare[cpl_read_slot] : (cpl_push ? cpl_in : '0);
  assign cpl_hold_value = (cpl_count == 2'd0 && cpl_push) ? cpl_in : cpl_head;
  assign cpl_data       = {cpl_head[94:80], 1'b0, cpl_head[79:32], 32'd0, cpl_head[31:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_count      <= 2'd0;
      cpl_valid      <= 1'b0;
      cpl_head       <= '0;
      cpl_write_slot <= 1'b0;
      cpl_read_slot  <= 1'b0;
    end else begin
      cpl_count <= cpl_count - {1'b0, cpl_pop} + {1'b0, cpl_push};
      cpl_valid <= (cpl_count - {1'b0, cpl_pop} + {1'b0, cpl_push}) != 2'd0;
      cpl_head  <= cpl_pop ? cpl_pop_value : cpl_hold_value;
      if (cpl_spare_push) begin
        cpl_write_slot <= !cpl_write_slot;
      end
      if (cpl_spare_pop) begin
        cpl_read_slot <= !cpl_read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_push && cpl_count != 2'd0) begin
      cpl_spare[cpl_write_slot] <= cpl_in;
    end
  end

  // ------------------------------------------------------------------------
  // Aborts: the same arrangement
  // ------------------------------------------------------------------------

  assign abort_pop        = abort_valid && abort_ready;
  assign abort_spare_push = abort_push && (abort_count != 2'd0) && !(abort_count == 2'd1 && abort_pop);
  assign abort_spare_pop  = abort_pop && abort_count[1];
  assign abort_pop_value  = abort_count[1] ? abort_spare[abort_read_slot] : (abort_push ? abort_word : '0);
  assign abort_hold_value = (abort_count == 2'd0 && abort_push) ? abort_word : abort_head;
  assign abort_data       = abort_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_count      <= 2'd0;
      abort_valid      <= 1'b0;
      abort_head       <= '0;
      abort_write_slot <= 1'b0;
      abort_read_slot  <= 1'b0;
    end else begin
      abort_count <= abort_count - {1'b0, abort_pop} + {1'b0, abort_push};
      abort_valid <= (abort_count - {1'b0, abort_pop} + {1'b0, abort_push}) != 2'd0;
      abort_head  <= abort_pop ? abort_pop_value : abort_hold_value;
      if (abort_spare_push) begin
        abort_write_slot <= !abort_write_slot;
      end
      if (abort_spare_pop) begin
        abort_read_slot <= !abort_read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (abort_push && abort_count != 2'd0) begin
      abort_spare[abort_write_slot] <= abort_word;
    end
  end

endmodule
