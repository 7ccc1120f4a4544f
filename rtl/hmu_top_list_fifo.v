// ============================================================================
// hmu_top_list_fifo.v : list stream receive buffer with credit return
// ============================================================================

module hmu_top_list_fifo (
  input         clk,
  input         rst_n,
  input         lst_valid,
  input  [40:0] lst_data,
  output reg    lst_credit,
  input         pop,
  input         scan_en,
  output        head_valid,
  output [40:0] head_data
);

  // Port register
  reg        in_valid;
  reg [40:0] in_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lst_valid;
    end
  end

  always @(posedge clk) begin
    in_data <= lst_data;
  end

  // Four entries in a ring; a pop only moves the read pointer, which keeps
  // the merge decision off the entry registers
  reg [163:0] entry;
  reg [2:0]   write_pointer;
  reg [2:0]   read_pointer;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // One gate for the four entries. The entry selects stay as enables,
  // because a gate per entry would cost more than the list traffic saves.
  wire entry_clk;

  hmu_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      always @(posedge entry_clk) begin
        if (write_pointer[1:0] == i) begin
          entry[41*i+40:41*i] <= in_data;
        end
      end
    end
  endgenerate

  reg [40:0] head;

  always @(*) begin
    case (read_pointer[1:0])
      2'd0:    head = entry[40:0];
      2'd1:    head = entry[81:41];
      2'd2:    head = entry[122:82];
      default: head = entry[163:123];
    endcase
  end

  assign head_valid = (read_pointer != write_pointer);
  assign head_data  = head;

  // Credit return: four at reset, then one per word taken
  reg [2:0] owed;

  wire owing = (owed != 3'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      owed       <= 3'd4;
      lst_credit <= 1'b0;
    end else begin
      lst_credit <= owing | pop;
      if (owing & ~pop) begin
        owed <= owed - 3'd1;
      end
    end
  end

endmodule
