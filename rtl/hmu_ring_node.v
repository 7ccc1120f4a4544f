// ============================================================================
// hmu_ring_node.v : register ring node with clk-domain handshake
// ============================================================================

module hmu_ring_node (
  input         ring_clk,
  input         ring_rst_n,
  input  [2:0]  node_id,
  input         ring_in_valid,
  input  [7:0]  ring_in_data,
  output        ring_out_valid,
  output [7:0]  ring_out_data,
  input         clk,
  input         rst_n,
  output        reg_valid,
  output        reg_write,
  output [7:0]  reg_addr,
  output [31:0] reg_wdata,
  input  [31:0] reg_rdata,
  input         reg_error
);

  localparam [2:0] ST_IDLE    = 3'd0;
  localparam [2:0] ST_RECEIVE = 3'd1;
  localparam [2:0] ST_DECODE  = 3'd2;
  localparam [2:0] ST_WAIT    = 3'd3;
  localparam [2:0] ST_SEND    = 3'd4;

  localparam [7:0] ADDR_ID      = 8'h00;
  localparam [7:0] ADDR_SCRATCH = 8'h10;

  reg  [2:0]  state;
  reg  [2:0]  count;
  reg         previous_valid;
  reg         passing;
  reg         out_valid;
  reg  [7:0]  out_data;
  reg         frame_write;
  reg  [7:0]  frame_address;
  reg  [31:0] frame_data;
  reg  [1:0]  status;
  reg  [31:0] scratch;
  reg         request_toggle;
  reg         reset_seen;
  reg         ring_down;

  wire        ack_toggle;
  wire        ack_down;
  wire        ack_error;
  wire [31:0] ack_data;
  wire        clk_down;
  wire        ack_seen;
  wire        clk_down_seen;

  // reset of the handshake
  // The request toggle is cleared one cycle after ring_down rises and
  // ring_down falls one cycle after that, so the clk side always tracks
  // the cleared toggle instead of taking it for a new request.
  always @(posedge ring_clk) begin
    reset_seen <= ~ring_rst_n;
    ring_down  <= ~ring_rst_n | reset_seen;
  end

  // frame boundaries
  // previous_valid resets to 1, so bytes of a frame cut by the reset are
  // dropped until an idle cycle is seen.
  wire frame_start = ring_in_valid & ~previous_valid;
  wire for_node    = ring_in_data[7] & (ring_in_data[5:3] == node_id);
  wire take        = frame_start & for_node & (state == ST_IDLE);
  wire forward     = ring_in_valid & (frame_start ? ~for_node : passing);

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      previous_valid <= 1'b1;
      passing        <= 1'b0;
    end else begin
      previous_valid <= ring_in_valid;
      passing        <= forward;
    end
  end

  // response bytes
  wire gap  = ~out_valid & ~ring_in_valid;
  wire send = (state == ST_SEND) & ((count != 3'd0) | gap);

  reg [7:0] send_byte;

  always @(*) begin
    case (count)
      3'd0:    send_byte = {1'b0, frame_write, node_id, 1'b0, status};
      3'd1:    send_byte = frame_address;
      3'd2:    send_byte = frame_data[7:0];
      3'd3:    send_byte = frame_data[15:8];
      3'd4:    send_byte = frame_data[23:16];
      default: send_byte = frame_data[31:24];
    endcase
  end

  // output register
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 8'h00;
    end else if (send) begin
      out_valid <= 1'b1;
      out_data  <= send_byte;
    end else begin
      out_valid <= forward;
      out_data  <= ring_in_data;
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data  = out_data;

  // access decode
  wire is_id      = (frame_address == ADDR_ID);
  wire is_scratch = (frame_address == ADDR_SCRATCH);
  wire settled    = (ack_seen == request_toggle);
  wire launch     = ring_rst_n & (state == ST_DECODE) & ~is_id & ~is_scratch & ~clk_down_seen & settled;

  // node state
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= ST_IDLE;
      count <= 3'd0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (take) begin
            state <= ST_RECEIVE;
            count <= 3'd1;
          end
        end
        ST_RECEIVE: begin
          if (!ring_in_valid) begin
            state <= ST_IDLE;
            count <= 3'd0;
          end else if (count == 3'd5) begin
            state <= ST_DECODE;
            count <= 3'd0;
          end else begin
            count <= count + 3'd1;
          end
        end
        ST_DECODE: begin
          if (is_id | is_scratch | clk_down_seen) begin
            state <= ST_SEND;
          end else if (settled) begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (settled | clk_down_seen) begin
            state <= ST_SEND;
          end
        end
        default: begin
          if (send) begin
            if (count == 3'd5) begin
              state <= ST_IDLE;
              count <= 3'd0;
            end else begin
              count <= count + 3'd1;
            end
          end
        end
      endcase
    end
  end

  // frame fields
  // These hold while a request is open and are never reset, so a ring reset
  // cannot change them under a clk-side capture.
  always @(posedge ring_clk) begin
    if (take) begin
      frame_write <= ring_in_data[6];
    end
    if ((state == ST_RECEIVE) && (count == 3'd1)) begin
      frame_address <= ring_in_data;
    end
  end

  always @(posedge ring_clk) begin
    if ((state == ST_RECEIVE) && (count != 3'd1)) begin
      frame_data <= {ring_in_data, frame_data[31:8]};
    end else if ((state == ST_DECODE) && is_id) begin
      frame_data <= {24'h484D55, 5'b00000, node_id};
    end else if ((state == ST_DECODE) && !frame_write && is_scratch) begin
      frame_data <= scratch;
    end else if ((state == ST_DECODE) && !frame_write && clk_down_seen) begin
      frame_data <= 32'h0000_0000;
    end else if ((state == ST_WAIT) && settled) begin
      frame_data <= ack_data;
    end else if ((state == ST_WAIT) && !frame_write && clk_down_seen) begin
      frame_data <= 32'h0000_0000;
    end
  end

  // response status
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status <= 2'd0;
    end else if (state == ST_DECODE) begin
      if (is_id) begin
        status <= frame_write ? 2'd2 : 2'd0;
      end else if (is_scratch) begin
        status <= 2'd0;
      end else begin
        status <= 2'd1;
      end
    end else if ((state == ST_WAIT) && settled) begin
      status <= ack_down ? 2'd1 : (ack_error ? 2'd2 : 2'd0);
    end
  end

  // scratch register
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scratch <= 32'h0000_0000;
    end else if ((state == ST_DECODE) && frame_write && is_scratch) begin
      scratch <= frame_data;
    end
  end

  // request toggle
  always @(posedge ring_clk) begin
    if (reset_seen) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= ~request_toggle;
    end
  end

  // clk side
  hmu_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  hmu_sync #(.RESET_VALUE(1'b1)) u_clk_down_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (clk_down),
    .q     (clk_down_seen)
  );

  hmu_ring_bridge u_bridge (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_toggle  (request_toggle),
    .ring_down       (ring_down),
    .request_write   (frame_write),
    .request_address (frame_address),
    .request_data    (frame_data),
    .ack_toggle      (ack_toggle),
    .ack_down        (ack_down),
    .ack_error       (ack_error),
    .ack_data        (ack_data),
    .clk_down        (clk_down),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

endmodule
