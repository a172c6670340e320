// --------------------------------------------------------------------------
// ctt_slice_arbiter.sv
// Issue stage S0 with arbitration and credits
// --------------------------------------------------------------------------

module ctt_slice_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        credit_release,
  // Event FIFO heads
  input  logic        net_empty,
  input  logic [56:0] net_head,
  input  logic        host_empty,
  input  logic [56:0] host_head,
  output logic        net_pop,
  output logic        host_pop,
  // Timeouts
  input  logic        timeout_valid,
  input  logic [7:0]  timeout_context,
  input  logic [5:0]  timeout_slot,
  // Credits
  input  logic        net_rsp_credit,
  input  logic        host_rsp_credit,
  input  logic        net_rsp_return,
  input  logic        host_rsp_return,
  output logic        net_credit,
  output logic        host_credit,
  // Tag read
  output logic        tag_rd_en,
  output logic [6:0]  tag_rd_row0,
  output logic [6:0]  tag_rd_row1,
  // Stage S1
  output logic        s1_valid,
  output logic        s1_timeout,
  output logic        s1_host,
  output logic [1:0]  s1_kind,
  output logic [6:0]  s1_queue,
  output logic [15:0] s1_cid,
  output logic [31:0] s1_body,
  output logic [6:0]  s1_row0,
  output logic [6:0]  s1_row1
);

  logic        timeout_valid_q;
  logic [7:0]  timeout_context_q;
  logic [5:0]  timeout_slot_q;
  logic        net_rsp_credit_q;
  logic        host_rsp_credit_q;
  logic [3:0]  net_rsp_credits;
  logic [3:0]  host_rsp_credits;
  logic        host_turn;
  logic        net_request;
  logic        host_request;
  logic        grant_timeout;
  logic        grant_net;
  logic        grant_host;
  logic [6:0]  net_row0;
  logic [6:0]  net_row1;
  logic [6:0]  host_row0;
  logic [6:0]  host_row1;

  // Port capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_valid_q   <= 1'b0;
      net_rsp_credit_q  <= 1'b0;
      host_rsp_credit_q <= 1'b0;
    end else begin
      timeout_valid_q   <= timeout_valid;
      net_rsp_credit_q  <= net_rsp_credit;
      host_rsp_credit_q <= host_rsp_credit;
    end
  end

  always_ff @(posedge clk) begin
    timeout_context_q <= timeout_context;
    timeout_slot_q    <= timeout_slot;
  end

  // Arbitration: timeout first, then alternate between the streams
  assign net_request   = enable && !net_empty && (net_rsp_credits != '0);
  assign host_request  = enable && !host_empty && (host_rsp_credits != '0);
  assign grant_timeout = enable && timeout_valid_q;
  assign grant_net     = !grant_timeout && net_request && !(host_request && host_turn);
  assign grant_host    = !grant_timeout && host_request && !(net_request && !host_turn);
  assign net_pop       = grant_net;
  assign host_pop      = grant_host;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_turn <= 1'b0;
    end else if (grant_net) begin
      host_turn <= 1'b1;
    end else if (grant_host) begin
      host_turn <= 1'b0;
    end
  end

  // Response credits, taken at issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_rsp_credits  <= 4'd8;
      host_rsp_credits <= 4'd8;
    end else begin
      net_rsp_credits  <= net_rsp_credits + 4'(net_rsp_credit_q) + 4'(net_rsp_return) - 4'(grant_net);
      host_rsp_credits <= host_rsp_credits + 4'(host_rsp_credit_q) + 4'(host_rsp_return) - 4'(grant_host);
    end
  end

  // FIFO credits, one per pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_credit  <= 1'b0;
      host_credit <= 1'b0;
    end else begin
      net_credit  <= grant_net || credit_release;
      host_credit <= grant_host || credit_release;
    end
  end

  // Row hashes of both heads
  ctt_slice_hash u_net_hash (
    .queue (net_head[54:48]),
    .cid   (net_head[47:32]),
    .row0  (net_row0),
    .row1  (net_row1)
  );

  ctt_slice_hash u_host_hash (
    .queue (host_head[54:48]),
    .cid   (host_head[47:32]),
    .row0  (host_row0),
    .row1  (host_row1)
  );

  assign tag_rd_en   = grant_net || grant_host;
  assign tag_rd_row0 = grant_host ? host_row0 : net_row0;
  assign tag_rd_row1 = grant_host ? host_row1 : net_row1;

  // Stage S1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= grant_timeout || grant_net || grant_host;
    end
  end

  always_ff @(posedge clk) begin
    s1_timeout <= grant_timeout;
    s1_host    <= grant_host;
    s1_row0    <= tag_rd_row0;
    s1_row1    <= tag_rd_row1;
    if (grant_timeout) begin
      s1_kind  <= '0;
      s1_queue <= '0;
      s1_cid   <= '0;
      s1_body  <= {18'b0, timeout_context_q, timeout_slot_q};
    end else if (grant_host) begin
      s1_kind  <= host_head[56:55];
      s1_queue <= host_head[54:48];
      s1_cid   <= host_head[47:32];
      s1_body  <= host_head[31:0];
    end else begin
      s1_kind  <= net_head[56:55];
      s1_queue <= net_head[54:48];
      s1_cid   <= net_head[47:32];
      s1_body  <= net_head[31:0];
    end
  end

endmodule
