// --------------------------------------------------------------------------
// ctt_ingress.sv
// West strip: input, steering, slots and responses
// --------------------------------------------------------------------------

module ctt_ingress (
  input  logic             clk,
  input  logic             rst_stage_n,

  // West ports
  input  logic             net_valid,
  input  logic [95:0]      net_data,
  output logic             net_ready,
  input  logic             host_valid,
  input  logic [95:0]      host_data,
  output logic             host_ready,
  output logic             net_rsp_valid,
  output logic [43:0]      net_rsp_data,
  output logic             host_rsp_valid,
  output logic [43:0]      host_rsp_data,

  // Broadcast buses
  output logic             net_in_valid,
  output logic [95:0]      net_in_data,
  output logic [6:0]       net_in_slot,
  output logic             host_in_valid,
  output logic [95:0]      host_in_data,

  // Slice returns
  input  logic [3:0]       net_credit,
  input  logic [3:0]       host_credit,
  input  logic [3:0]       rsp_valid,
  input  logic [3:0]       rsp_host,
  input  logic [3:0][43:0] rsp_data,
  output logic [3:0]       net_rsp_credit,
  output logic [3:0]       host_rsp_credit,

  // Reorder slots and start-up
  input  logic             slot_free_valid,
  input  logic [6:0]       slot_free,
  input  logic             wheel_ready,
  output logic [7:0]       free_slots
);

  import ctt_pkg::*;

  localparam int NET  = 0;
  localparam int HOST = 1;

  logic                        rst_n;

  // Input and skid registers
  logic [1:0]                  in_valid;
  logic [1:0][EVENT_WIDTH-1:0] in_data;
  logic [1:0]                  ready_q;
  logic [1:0]                  accept;
  logic [1:0]                  hold_valid;
  logic [1:0][EVENT_WIDTH-1:0] hold_data;
  logic [1:0]                  hold_load;
  logic [1:0]                  skid_valid;
  logic [1:0][EVENT_WIDTH-1:0] skid_data;
  logic [1:0]                  skid_next;
  logic [1:0]                  advance;
  logic                        init_done;

  // Steering and credits
  logic [1:0][1:0]             hold_slice;
  logic [1:0]                  has_credit;
  logic [1:0]                  launch;
  logic [1:0][3:0]             credit_in_q;
  logic [1:0][3:0][3:0]        credit_count;
  logic                        credits_full;
  logic                        net_completion;
  logic                        net_retry;

  // Reorder slots
  logic                        filling;
  logic [SLOT_WIDTH-1:0]       fill_slot;
  logic                        return_valid_q;
  logic [6:0]                  return_slot_q;
  logic                        slot_pop;
  logic [6:0]                  slot_head;
  logic                        slot_empty;
  logic [7:0]                  slot_count;
  logic                        wheel_ready_q;
  logic                        unused_slot_full;

  // Responses
  logic [RESPONSE_WIDTH-1:0]   retry_word;
  logic                        retry_push;
  logic [43:0]                 retry_head;
  logic                        retry_empty;
  logic                        retry_full;
  logic [2:0]                  unused_retry_count;
  logic [3:0]                  rsp_valid_q;
  logic [3:0]                  rsp_host_q;
  logic [3:0][43:0]            rsp_data_q;
  logic [3:0][43:0]            net_head;
  logic [3:0][43:0]            host_head;
  logic [3:0]                  net_empty;
  logic [3:0]                  host_empty;
  logic [3:0]                  unused_net_full;
  logic [3:0]                  unused_host_full;
  logic [3:0][3:0]             unused_net_count;
  logic [3:0][3:0]             unused_host_count;
  logic [7:0]                  net_request;
  logic [7:0]                  host_request;
  logic [7:0]                  net_grant;
  logic [7:0]                  host_grant;
  logic [7:0]                  net_above;
  logic [7:0]                  host_above;
  logic [43:0]                 net_word;
  logic [43:0]                 host_word;

  function automatic logic [7:0] lowest(input logic [7:0] bits);
    return bits & (~bits + 8'd1);
  endfunction

  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [7:0] above);
    logic [7:0] late;
    late = request & above;
    return (late != 8'd0) ? lowest(late) : lowest(request);
  endfunction

  function automatic logic [7:0] above_grant(input logic [7:0] grant, input logic [7:0] above);
    return (grant != 8'd0) ? ~((grant << 1) - 8'd1) : above;
  endfunction

  // Own reset stage
  always_ff @(posedge clk) begin
    rst_n <= rst_stage_n;
  end

  // ------------------------------------------------------------------------
  // Input stage
  // ------------------------------------------------------------------------

  assign in_valid[NET]  = net_valid;
  assign in_valid[HOST] = host_valid;
  assign in_data[NET]   = net_data;
  assign in_data[HOST]  = host_data;
  assign net_ready      = ready_q[NET];
  assign host_ready     = ready_q[HOST];

  // The ready outputs come from registers, so a word can arrive while the
  // input register is stuck, and the skid register takes it.
  for (genvar s = 0; s < 2; s++) begin : g_stream
    assign accept[s]     = in_valid[s] && ready_q[s];
    assign hold_load[s]  = advance[s] || !hold_valid[s];
    assign skid_next[s]  = skid_valid[s] ? !hold_load[s] : (accept[s] && !hold_load[s]);
    assign hold_slice[s] = hold_data[s][86:85];
    assign has_credit[s] = (credit_count[s][hold_slice[s]] != 4'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[s] <= 1'b0;
        skid_valid[s] <= 1'b0;
        ready_q[s]    <= 1'b0;
      end else begin
        if (hold_load[s]) begin
          hold_valid[s] <= skid_valid[s] || accept[s];
        end
        skid_valid[s] <= skid_next[s];
        ready_q[s]    <= init_done && !skid_next[s];
      end
    end

    always_ff @(posedge clk) begin
      if (hold_load[s]) begin
        hold_data[s] <= skid_valid[s] ? skid_data[s] : in_data[s];
      end
      if (!skid_valid[s]) begin
        skid_data[s] <= in_data[s];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Steering and launch
  // ------------------------------------------------------------------------

  assign net_completion = (hold_data[NET][95:94] == KIND_COMPLETION);
  assign net_retry      = hold_valid[NET] && net_completion && slot_empty;
  assign launch[NET]    = hold_valid[NET] && !net_retry && has_credit[NET];
  assign launch[HOST]   = hold_valid[HOST] && has_credit[HOST];
  assign advance[NET]   = launch[NET] || (net_retry && !retry_full);
  assign advance[HOST]  = launch[HOST];
  assign slot_pop       = launch[NET] && net_completion;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_in_valid  <= 1'b0;
      host_in_valid <= 1'b0;
    end else begin
      net_in_valid  <= launch[NET];
      host_in_valid <= launch[HOST];
    end
  end

  always_ff @(posedge clk) begin
    net_in_data  <= hold_data[NET];
    net_in_slot  <= slot_head;
    host_in_data <= hold_data[HOST];
  end

  // FIFO credits per slice and stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q  <= '0;
      credit_count <= '0;
    end else begin
      credit_in_q[NET]  <= net_credit;
      credit_in_q[HOST] <= host_credit;
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 4; k++) begin
          credit_count[s][k] <= credit_count[s][k]
                              + {3'd0, credit_in_q[s][k]}
                              - {3'd0, launch[s] && (hold_slice[s] == k[1:0])};
        end
      end
    end
  end

  // Start-up: every credit back and the wheel cleared
  always_comb begin
    credits_full = 1'b1;
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 4; k++) begin
        credits_full = credits_full && (credit_count[s][k] == 4'd8);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wheel_ready_q <= 1'b0;
      init_done     <= 1'b0;
    end else begin
      wheel_ready_q <= wheel_ready;
      if (!filling && wheel_ready_q && credits_full) begin
        init_done <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Free reorder slots
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling        <= 1'b1;
      fill_slot      <= 7'd0;
      return_valid_q <= 1'b0;
      free_slots     <= 8'd128;
    end else begin
      if (filling) begin
        fill_slot <= fill_slot + 7'd1;
        if (fill_slot == 7'd127) begin
          filling <= 1'b0;
        end
      end
      return_valid_q <= slot_free_valid;
      free_slots     <= filling ? 8'd128 : slot_count;
    end
  end

  always_ff @(posedge clk) begin
    return_slot_q <= slot_free;
  end

  ctt_fifo #(
    .WIDTH (7),
    .DEPTH (128)
  ) u_free_slots (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (filling || return_valid_q),
    .push_data (filling ? fill_slot : return_slot_q),
    .pop       (slot_pop),
    .head_data (slot_head),
    .empty     (slot_empty),
    .full      (unused_slot_full),
    .count     (slot_count)
  );

  // ------------------------------------------------------------------------
  // Responses
  // ------------------------------------------------------------------------

  assign retry_word = {STATUS_RETRY_COMPLETION, hold_data[NET][93:85], hold_data[NET][84:69], 16'd0};
  assign retry_push = net_retry && !retry_full;

  ctt_fifo #(
    .WIDTH (44),
    .DEPTH (4)
  ) u_retry_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (retry_push),
    .push_data (retry_word),
    .pop       (net_grant[4]),
    .head_data (retry_head),
    .empty     (retry_empty),
    .full      (retry_full),
    .count     (unused_retry_count)
  );

  // Slice responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 4'd0;
    end else begin
      rsp_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_host_q <= rsp_host;
    rsp_data_q <= rsp_data;
  end

  for (genvar k = 0; k < 4; k++) begin : g_slice
    ctt_fifo #(
      .WIDTH (44),
      .DEPTH (8)
    ) u_net_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (rsp_valid_q[k] && !rsp_host_q[k]),
      .push_data (rsp_data_q[k]),
      .pop       (net_grant[k]),
      .head_data (net_head[k]),
      .empty     (net_empty[k]),
      .full      (unused_net_full[k]),
      .count     (unused_net_count[k])
    );

    ctt_fifo #(
      .WIDTH (44),
      .DEPTH (8)
    ) u_host_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (rsp_valid_q[k] && rsp_host_q[k]),
      .push_data (rsp_data_q[k]),
      .pop       (host_grant[k]),
      .head_data (host_head[k]),
      .empty     (host_empty[k]),
      .full      (unused_host_full[k]),
      .count     (unused_host_count[k])
    );
  end

  // Round-robin drain
  assign net_request  = {3'd0, !retry_empty, ~net_empty};
  assign host_request = {4'd0, ~host_empty};
  assign net_grant    = round_robin(net_request, net_above);
  assign host_grant   = round_robin(host_request, host_above);

  always_comb begin
    net_word  = net_grant[4] ? retry_head : 44'd0;
    host_word = 44'd0;
    for (int k = 0; k < 4; k++) begin
      net_word  = net_word | ({44{net_grant[k]}} & net_head[k]);
      host_word = host_word | ({44{host_grant[k]}} & host_head[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_above       <= 8'd0;
      host_above      <= 8'd0;
      net_rsp_valid   <= 1'b0;
      net_rsp_data    <= 44'd0;
      host_rsp_valid  <= 1'b0;
      host_rsp_data   <= 44'd0;
      net_rsp_credit  <= 4'd0;
      host_rsp_credit <= 4'd0;
    end else begin
      net_above       <= above_grant(net_grant, net_above);
      host_above      <= above_grant(host_grant, host_above);
      net_rsp_valid   <= (net_grant != 8'd0);
      net_rsp_data    <= net_word;
      host_rsp_valid  <= (host_grant != 8'd0);
      host_rsp_data   <= host_word;
      net_rsp_credit  <= net_grant[3:0];
      host_rsp_credit <= host_grant[3:0];
    end
  end

endmodule
