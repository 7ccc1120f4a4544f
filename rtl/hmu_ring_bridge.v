// ============================================================================
// hmu_ring_bridge.v : clk side of the ring register handshake
// ============================================================================

module hmu_ring_bridge (
  input             clk,
  input             rst_n,

  // ring_clk side, held while a request is open
  input             request_toggle,
  input             ring_down,
  input             request_write,
  input      [7:0]  request_address,
  input      [31:0] request_data,

  // answer to the ring_clk side
  output reg        ack_toggle,
  output reg        ack_down,
  output reg        ack_error,
  output reg [31:0] ack_data,
  output            clk_down,

  // register block
  output            reg_valid,
  output reg        reg_write,
  output reg [7:0]  reg_addr,
  output reg [31:0] reg_wdata,
  input      [31:0] reg_rdata,
  input             reg_error
);

  wire request_seen;
  wire ring_down_seen;

  reg  [3:0] settle;
  reg        issue;
  reg        written;

  // synchronizers
  hmu_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  hmu_sync #(.RESET_VALUE(1'b1)) u_ring_down_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_down),
    .q     (ring_down_seen)
  );

  // reset flag to the ring side
  // The flag stays up four cycles after reset, so the request synchronizer
  // holds the ring's true toggle before the acknowledge is aligned to it.
  always @(posedge clk) begin
    if (!rst_n) begin
      settle <= 4'b1111;
    end else begin
      settle <= {settle[2:0], 1'b0};
    end
  end

  assign clk_down = settle[3];

  // handshake
  // While either domain is down the acknowledge follows the request, so no
  // request is replayed and an open one is answered with the reset status.
  // A write is answered one cycle later, with the value that the register
  // holds once the write has taken effect.
  wire track = settle[3] | ring_down_seen;
  wire start = (request_seen ^ ack_toggle) & ~track & ~issue & ~written;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue      <= 1'b0;
      written    <= 1'b0;
      ack_toggle <= 1'b0;
      ack_down   <= 1'b1;
      ack_error  <= 1'b0;
    end else if (issue) begin
      issue      <= 1'b0;
      written    <= reg_write;
      ack_toggle <= reg_write ? ack_toggle : ~ack_toggle;
      ack_down   <= 1'b0;
      ack_error  <= reg_error;
    end else if (written) begin
      written    <= 1'b0;
      ack_toggle <= ~ack_toggle;
    end else if (track) begin
      ack_toggle <= request_seen;
      ack_down   <= 1'b1;
    end else if (start) begin
      issue      <= 1'b1;
    end
  end

  // request capture
  always @(posedge clk) begin
    if (start) begin
      reg_write <= request_write;
      reg_addr  <= request_address;
      reg_wdata <= request_data;
    end
  end

  assign reg_valid = issue;

  // read data capture
  always @(posedge clk) begin
    if ((issue & ~reg_write) | written) begin
      ack_data <= reg_rdata;
    end
  end

endmodule
