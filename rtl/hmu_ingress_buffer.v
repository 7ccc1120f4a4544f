// ============================================================================
// hmu_ingress_buffer.v : head input buffer and credit return
// ============================================================================

module hmu_ingress_buffer (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         record_valid,
  input  [31:0] record_key,
  input         take,
  output        source_valid,
  output [31:0] source_key,
  output [3:0]  source_count,
  output        credit
);

  localparam DEPTH   = 8;
  localparam CREDITS = 4'd8;

  reg [DEPTH-1:0] write_slot;
  reg [DEPTH-1:0] read_slot;
  reg [3:0]       level;
  reg [3:0]       owed;
  reg             credit_pulse;

  wire [32*DEPTH-1:0] slot_keys;

  integer i;

  // bypass while empty
  wire stored = (level != 4'd0);
  wire full   = level[3];
  wire write  = record_valid & ~full & (stored | ~take);
  wire pop    = take & stored;

  reg [31:0] stored_key;

  always @(*) begin
    stored_key = 32'h0000_0000;
    for (i = 0; i < DEPTH; i = i + 1) begin
      stored_key = stored_key | ({32{read_slot[i]}} & slot_keys[32*i +: 32]);
    end
  end

  assign source_valid = stored | record_valid;
  assign source_key   = stored ? stored_key : record_key;
  assign source_count = level + {3'b000, record_valid};

  // storage, one clock gate per slot
  genvar s;

  generate
    for (s = 0; s < DEPTH; s = s + 1) begin : g_slot
      wire       slot_load = write_slot[s] & record_valid & ~full;
      wire       slot_clk;
      reg [31:0] slot_key;

      hmu_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_key <= record_key;
      end

      assign slot_keys[32*s +: 32] = slot_key;
    end
  endgenerate

  // pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_slot  <= {{(DEPTH-1){1'b0}}, 1'b1};
      level      <= 4'd0;
    end else begin
      if (write) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      level <= level + {3'b000, write} - {3'b000, pop};
    end
  end

  // credits
  // The initial grant and the return of each record share one counter,
  // so a return that meets a grant pulse is sent a cycle later.
  wire send_credit = (owed != 4'd0) | take;

  always @(posedge clk) begin
    if (!rst_n) begin
      owed         <= CREDITS;
      credit_pulse <= 1'b0;
    end else begin
      owed         <= owed + {3'b000, take} - {3'b000, send_credit};
      credit_pulse <= send_credit;
    end
  end

  assign credit = credit_pulse;

endmodule
