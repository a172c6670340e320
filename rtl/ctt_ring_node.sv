// --------------------------------------------------------------------------
// ctt_ring_node.sv
// Control ring stop with core register handshake
// --------------------------------------------------------------------------

module ctt_ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        rst_core_ring_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_ring_core_n,
  input  logic [2:0]  node_id,
  input  logic [31:0] id_value,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [3:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  import ctt_pkg::*;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_SEND
  } access_t;

  // Ring side
  logic        settled;
  logic [2:0]  in_byte;
  logic        taking;
  logic        frame_start;
  logic        own_start;
  logic        own_last;
  logic        forward;
  logic        data_byte;
  logic [1:0]  byte_index;
  logic        load_id;
  logic        load_read;
  logic [7:0]  command;
  logic [31:0] data;
  logic [7:0]  status;
  access_t     access;
  logic [2:0]  out_byte;
  logic [7:0]  send_byte;
  logic        ring_hs_rst_n;
  logic        req_toggle;
  logic        ack_sync;
  logic        ack_seen;
  logic        ack_event;
  logic        core_access;

  // Core side
  logic        core_hs_rst_n;
  logic        req_sync;
  logic        req_seen;
  logic        ack_toggle;
  logic [31:0] read_hold;

  // Frame parsing
  assign frame_start = settled && ring_in_frame && (in_byte == 3'd0);
  assign own_start   = frame_start && (ring_in_data[7:5] == node_id);
  assign own_last    = taking && ring_in_frame && (in_byte == 3'd5);
  assign forward     = settled && ring_in_frame && !own_start && !taking;
  assign core_access = (command[3:0] != 4'd0);

  // A frame already running when the ring reset ends is skipped up to its
  // first idle cycle, so it is discarded whole.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      settled <= 1'b0;
      in_byte <= 3'd0;
      taking  <= 1'b0;
    end else begin
      if (!ring_in_frame) begin
        settled <= 1'b1;
      end

      if (!settled || !ring_in_frame || in_byte == 3'd5) begin
        in_byte <= 3'd0;
      end else begin
        in_byte <= in_byte + 3'd1;
      end

      if (own_start) begin
        taking <= 1'b1;
      end else if (!ring_in_frame || in_byte == 3'd5) begin
        taking <= 1'b0;
      end
    end
  end

  // Access sequence
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      access   <= ACCESS_IDLE;
      out_byte <= 3'd0;
      status   <= RING_STATUS_NONE;
    end else begin
      case (access)
        ACCESS_IDLE: begin
          if (own_last) begin
            if (!core_access) begin
              status <= RING_STATUS_DONE;
              access <= ACCESS_SEND;
            end else if (!rst_core_ring_n) begin
              status <= RING_STATUS_NOT_READY;
              access <= ACCESS_SEND;
            end else begin
              access <= ACCESS_WAIT;
            end
          end
        end

        ACCESS_WAIT: begin
          if (!rst_core_ring_n) begin
            status <= RING_STATUS_NOT_READY;
            access <= ACCESS_SEND;
          end else if (ack_event) begin
            status <= RING_STATUS_DONE;
            access <= ACCESS_SEND;
          end
        end

        default: begin
          if (out_byte == 3'd5) begin
            out_byte <= 3'd0;
            access   <= ACCESS_IDLE;
          end else begin
            out_byte <= out_byte + 3'd1;
          end
        end
      endcase
    end
  end

  // Command and data bytes
  assign data_byte  = taking && ring_in_frame && (in_byte != 3'd0) && (in_byte != 3'd5);
  assign byte_index = in_byte[1:0] - 2'd1;
  assign load_id    = (access == ACCESS_IDLE) && own_last && !core_access && !command[4];
  assign load_read  = (access == ACCESS_WAIT) && rst_core_ring_n && ack_event && !command[4];

  always_ff @(posedge clk_ring) begin
    if (own_start) begin
      command <= ring_in_data;
    end

    if (data_byte) begin
      case (byte_index)
        2'd0:    data[7:0]   <= ring_in_data;
        2'd1:    data[15:8]  <= ring_in_data;
        2'd2:    data[23:16] <= ring_in_data;
        default: data[31:24] <= ring_in_data;
      endcase
    end else if (load_id) begin
      data <= id_value;
    end else if (load_read) begin
      data <= read_hold;
    end
  end

  // Ring output
  always_comb begin
    case (out_byte)
      3'd0:    send_byte = command;
      3'd1:    send_byte = data[7:0];
      3'd2:    send_byte = data[15:8];
      3'd3:    send_byte = data[23:16];
      3'd4:    send_byte = data[31:24];
      default: send_byte = status;
    endcase
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'd0;
    end else if (access == ACCESS_SEND) begin
      ring_out_frame <= 1'b1;
      ring_out_data  <= send_byte;
    end else begin
      ring_out_frame <= forward;
      ring_out_data  <= forward ? ring_in_data : 8'd0;
    end
  end

  // Ring side of the handshake. Either reset clears both sides. Given the
  // minimum reset width, the side that leaves reset first finds the toggle of
  // the other side already cleared, so a reset never shows a false toggle.
  assign ring_hs_rst_n = rst_ring_n && rst_core_ring_n;
  assign ack_event     = (ack_sync != ack_seen);

  always_ff @(posedge clk_ring) begin
    if (!ring_hs_rst_n) begin
      req_toggle <= 1'b0;
      ack_seen   <= 1'b0;
    end else begin
      if (access == ACCESS_IDLE && own_last && core_access) begin
        req_toggle <= ~req_toggle;
      end
      ack_seen <= ack_sync;
    end
  end

  ctt_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk_ring),
    .rst_n (ring_hs_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // Core side of the handshake
  assign core_hs_rst_n = rst_core_n && rst_ring_core_n;

  ctt_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk_core),
    .rst_n (core_hs_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign reg_valid = (req_sync != req_seen);
  assign reg_write = command[4];
  assign reg_addr  = command[3:0];
  assign reg_wdata = data;

  always_ff @(posedge clk_core) begin
    if (!core_hs_rst_n) begin
      req_seen   <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (reg_valid) begin
      req_seen   <= req_sync;
      ack_toggle <= ~ack_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reg_valid) begin
      read_hold <= reg_rdata;
    end
  end

endmodule
