// ===========================================================================
// register_ring.sv : register ring node and crossing into clk
// ===========================================================================

module register_ring #(
  parameter logic [7:0] NODE_ID = 8'h5A
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        req_valid,
  output logic        req_write,
  output logic [4:0]  req_index,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  // Crossing signals, each launched from a flop in its own domain
  logic        request;
  logic        answer;
  logic [31:0] answer_data;
  logic        core_reset_flag;
  logic        core_reset_ack;

  // =========================================================================
  // ring_clk side
  // =========================================================================

  // -------------------------------------------------------------------------
  // Core reset window
  // -------------------------------------------------------------------------

  logic       core_reset_seen;
  logic       answer_seen;
  logic [1:0] settle_count;
  logic       refusing;

  // Starting as if the core were in reset costs nothing, because no packet can
  // complete within the window after a ring reset.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (core_reset_flag),
    .sync_out (core_reset_seen)
  );

  sync_2ff u_answer_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (answer),
    .sync_out (answer_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      settle_count   <= 2'd3;
      core_reset_ack <= 1'b0;
    end else begin
      core_reset_ack <= core_reset_seen;
      if (core_reset_seen) begin
        settle_count <= 2'd3;
      end else if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end
    end
  end

  assign refusing = core_reset_seen | (settle_count != 2'd0);

  // -------------------------------------------------------------------------
  // Node state
  // -------------------------------------------------------------------------

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_RECEIVE,
    NODE_DECIDE,
    NODE_REQUEST,
    NODE_SEND
  } node_state_t;

  node_state_t state;
  logic [47:0] packet;
  logic [2:0]  byte_count;
  logic        in_valid_last;
  logic        packet_start;
  logic        for_this_node;
  logic        refuse;
  logic        answered;

  assign packet_start  = (state == NODE_IDLE) & ring_in_valid & ~in_valid_last;
  assign for_this_node = (packet[7:0] == NODE_ID) & ~packet[14];
  assign refuse        = ((state == NODE_DECIDE) & for_this_node & refusing) |
                         ((state == NODE_REQUEST) & core_reset_seen);
  assign answered      = (state == NODE_REQUEST) & ~core_reset_seen & request & answer_seen;

  // ring_in_valid is sampled during reset too. The tail of a packet cut by a
  // reset is then never taken for a new packet, while a packet may start in
  // the first cycle after the reset if ring_in_valid was low before.
  always_ff @(posedge ring_clk) begin
    in_valid_last <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state      <= NODE_IDLE;
      byte_count <= '0;
      request    <= 1'b0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (packet_start) begin
            state      <= NODE_RECEIVE;
            byte_count <= 3'd1;
          end
        end

        NODE_RECEIVE: begin
          if (!ring_in_valid) begin
            state <= NODE_IDLE;
          end else if (byte_count == 3'd5) begin
            state <= NODE_DECIDE;
          end else begin
            byte_count <= byte_count + 3'd1;
          end
        end

        NODE_DECIDE: begin
          byte_count <= '0;
          if (for_this_node && !refusing) begin
            state <= NODE_REQUEST;
          end else begin
            state <= NODE_SEND;
          end
        end

        // The request rises only once the previous answer has fallen, which
        // keeps the four phases in order after a reset of either side.
        NODE_REQUEST: begin
          if (core_reset_seen || answered) begin
            request <= 1'b0;
            state   <= NODE_SEND;
          end else if (!answer_seen) begin
            request <= 1'b1;
          end
        end

        NODE_SEND: begin
          if (byte_count == 3'd5) begin
            state <= NODE_IDLE;
          end else begin
            byte_count <= byte_count + 3'd1;
          end
        end

        default: begin
          state <= NODE_IDLE;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Packet store
  // -------------------------------------------------------------------------

  // One shift register takes the bytes in and sends them out.
  logic packet_shift;

  assign packet_shift = packet_start |
                        ((state == NODE_RECEIVE) & ring_in_valid) |
                        (state == NODE_SEND);

  always_ff @(posedge ring_clk) begin
    if (packet_shift) begin
      packet <= {ring_in_data, packet[47:8]};
    end else if (refuse) begin
      packet[14] <= 1'b1;
      packet[13] <= 1'b1;
    end else if (answered) begin
      packet[14]    <= 1'b1;
      packet[13]    <= 1'b0;
      packet[47:16] <= answer_data;
    end
  end

  assign ring_out_valid = (state == NODE_SEND);
  assign ring_out_data  = packet[7:0] & {8{state == NODE_SEND}};

  assign req_write = packet[15];
  assign req_index = packet[12:8];
  assign req_wdata = packet[47:16];

  // =========================================================================
  // clk side
  // =========================================================================

  logic request_seen;
  logic reset_ack_seen;
  logic armed;
  logic pending;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (request),
    .sync_out (request_seen)
  );

  sync_2ff u_reset_ack_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (core_reset_ack),
    .sync_out (reset_ack_seen)
  );

  // The reset flag is held until the node acknowledges it, so even a reset of
  // two cycles reaches the ring side. Requests are then ignored until the
  // request has been seen low, so none raised before the reset is replayed.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_reset_flag <= 1'b1;
      armed           <= 1'b0;
      pending         <= 1'b0;
      answer          <= 1'b0;
    end else begin
      if (reset_ack_seen) begin
        core_reset_flag <= 1'b0;
      end

      if (!core_reset_flag && !request_seen) begin
        armed <= 1'b1;
      end

      if (req_valid) begin
        pending <= 1'b1;
      end else if (ack) begin
        pending <= 1'b0;
      end

      if (ack) begin
        answer <= 1'b1;
      end else if (!request_seen) begin
        answer <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ack) begin
      answer_data <= ack_rdata;
    end
  end

  assign req_valid = armed & request_seen & ~pending & ~answer;

  one_access_per_request : assert property (@(posedge clk) disable iff (rst !== 1'b0) req_valid |=> !req_valid);

endmodule
