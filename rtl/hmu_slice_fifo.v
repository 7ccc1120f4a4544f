// ============================================================================
// hmu_slice_fifo.v : update input queue
// ============================================================================

module hmu_slice_fifo #(
  parameter ADDRESS_BITS = 3,
  parameter WIDTH        = 39
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output [WIDTH-1:0] head,
  output             empty
);

  localparam DEPTH = 1 << ADDRESS_BITS;

  reg  [ADDRESS_BITS-1:0] write_pointer;
  reg  [ADDRESS_BITS-1:0] read_pointer;
  reg  [ADDRESS_BITS:0]   fill;
  wire [WIDTH-1:0]        stored [0:DEPTH-1];

  // storage, one clock gate an entry
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      reg  [WIDTH-1:0] entry;
      wire             entry_load = push & (write_pointer == i);
      wire             entry_clk;

      hmu_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= push_data;
      end

      assign stored[i] = entry;
    end
  endgenerate

  // pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {ADDRESS_BITS{1'b0}};
      read_pointer  <= {ADDRESS_BITS{1'b0}};
      fill          <= {(ADDRESS_BITS+1){1'b0}};
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push & ~pop) begin
        fill <= fill + 1'b1;
      end else if (pop & ~push) begin
        fill <= fill - 1'b1;
      end
    end
  end

  assign head  = stored[read_pointer];
  assign empty = (fill == {(ADDRESS_BITS+1){1'b0}});

endmodule
