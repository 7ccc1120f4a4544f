// ============================================================================
// hmu_ingress_regs.v : record and update counters for the ring
// ============================================================================

module hmu_ingress_regs (
  input             clk,
  input             rst_n,
  input             scan_en,
  input      [3:0]  record_accepted,
  input      [3:0]  update_sent,
  input             reg_write,
  input      [7:0]  reg_addr,
  output reg [31:0] reg_rdata,
  output            reg_error
);

  reg  [3:0]  record_seen;
  reg  [3:0]  update_seen;
  wire [31:0] records [0:3];
  wire [31:0] updates [0:3];

  // event registers
  always @(posedge clk) begin
    if (!rst_n) begin
      record_seen <= 4'b0000;
      update_seen <= 4'b0000;
    end else begin
      record_seen <= record_accepted;
      update_seen <= update_sent;
    end
  end

  // counters
  genvar h;
  generate
    for (h = 0; h < 4; h = h + 1) begin : g_count
      hmu_ingress_counter u_records (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (record_seen[h]),
        .value     (records[h])
      );
      hmu_ingress_counter u_updates (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (update_seen[h]),
        .value     (updates[h])
      );
    end
  endgenerate

  // read decode
  wire known = (reg_addr >= 8'h01) && (reg_addr <= 8'h08);

  assign reg_error = ~known | reg_write;

  always @(*) begin
    case (reg_addr)
      8'h01:   reg_rdata = records[0];
      8'h02:   reg_rdata = records[1];
      8'h03:   reg_rdata = records[2];
      8'h04:   reg_rdata = records[3];
      8'h05:   reg_rdata = updates[0];
      8'h06:   reg_rdata = updates[1];
      8'h07:   reg_rdata = updates[2];
      8'h08:   reg_rdata = updates[3];
      default: reg_rdata = 32'h0000_0000;
    endcase
  end

endmodule
