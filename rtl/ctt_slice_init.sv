// --------------------------------------------------------------------------
// ctt_slice_init.sv
// Memory clearing and credit return after reset
// --------------------------------------------------------------------------

module ctt_slice_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clear_active,
  output logic [6:0] clear_row,
  output logic       credit_active
);

  logic [2:0] credit_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active  <= 1'b1;
      clear_row     <= '0;
      credit_active <= 1'b0;
      credit_count  <= '0;
    end else begin
      // One row of every memory per cycle
      if (clear_active) begin
        clear_row <= clear_row + 1'b1;
        if (clear_row == 7'd127) begin
          clear_active  <= 1'b0;
          credit_active <= 1'b1;
        end
      end

      // Eight FIFO credits per stream
      if (credit_active) begin
        credit_count <= credit_count + 1'b1;
        if (credit_count == 3'd7) begin
          credit_active <= 1'b0;
        end
      end
    end
  end

endmodule
