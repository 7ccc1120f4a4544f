// ============================================================================
// hmu_top_migration_reader.v : report bank reader and migration port
// ============================================================================

module hmu_top_migration_reader (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             pending_valid,
  input             pending_bank,
  output            report_take,
  output reg        read_busy,
  output reg        read_bank,
  output            read_enable,
  output reg [7:0]  read_address,
  input      [63:0] bank0_read_data,
  input      [63:0] bank1_read_data,
  output reg        mig_valid,
  output reg [63:0] mig_data,
  output reg        mig_last,
  input             mig_ready,
  output reg        mig_active
);

  localparam [7:0] HEADER_ADDRESS = 8'd192;
  localparam [7:0] LAST_ADDRESS   = 8'd191;

  // Port state
  always @(posedge clk) begin
    if (!rst_n) begin
      mig_active <= 1'b0;
    end else begin
      mig_active <= 1'b1;
    end
  end

  // Report selection
  assign report_take = ~read_busy & pending_valid;

  wire sent_last = mig_valid & mig_last & mig_ready;

  // Read issue, limited by free places in the word buffer
  reg       issuing;
  reg [1:0] free;
  reg       popped;
  reg       issued;
  reg       issued_last;

  assign read_enable = issuing & ((free != 2'd0) | popped);

  wire issue_last = (read_address == LAST_ADDRESS);

  always @(posedge clk) begin
    if (!rst_n) begin
      read_busy    <= 1'b0;
      read_bank    <= 1'b0;
      issuing      <= 1'b0;
      read_address <= HEADER_ADDRESS;
      free         <= 2'd3;
      issued       <= 1'b0;
      issued_last  <= 1'b0;
    end else begin
      if (report_take) begin
        read_busy    <= 1'b1;
        read_bank    <= pending_bank;
        issuing      <= 1'b1;
        read_address <= HEADER_ADDRESS;
      end else begin
        if (sent_last) begin
          read_busy <= 1'b0;
        end
        if (read_enable) begin
          if (issue_last) begin
            issuing <= 1'b0;
          end
          if (read_address == HEADER_ADDRESS) begin
            read_address <= 8'd0;
          end else begin
            read_address <= read_address + 8'd1;
          end
        end
      end
      if (read_enable & ~popped) begin
        free <= free - 2'd1;
      end else if (~read_enable & popped) begin
        free <= free + 2'd1;
      end
      issued      <= read_enable;
      issued_last <= read_enable & issue_last;
    end
  end

  // Word buffer, written one cycle after the read is issued. Three places
  // cover the three cycles from a pop to the refilled word.
  reg [194:0] buffer;
  reg [1:0]   write_pointer;
  reg [1:0]   read_pointer;
  reg         write_lap;
  reg         read_lap;

  wire [63:0] read_data = read_bank ? bank1_read_data : bank0_read_data;

  // A gate per place, because the reads are a sizeable share of the cycles
  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : g_buffer
      wire place_clk;

      hmu_clock_gate u_gate_place (
        .clk         (clk),
        .enable      (issued & (write_pointer == i)),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always @(posedge place_clk) begin
        buffer[65*i+64:65*i] <= {issued_last, read_data};
      end
    end
  endgenerate

  reg [64:0] buffer_head;

  always @(*) begin
    case (read_pointer)
      2'd0:    buffer_head = buffer[64:0];
      2'd1:    buffer_head = buffer[129:65];
      default: buffer_head = buffer[194:130];
    endcase
  end

  wire buffer_empty = (read_pointer == write_pointer) & (read_lap == write_lap);

  // Output register. It advances on the mig_ready pin itself, because the
  // word must change in the cycle after a transfer; everything behind it
  // sees the pop one cycle later through the registered copy.
  wire load = ~mig_valid | mig_ready;
  wire pop  = load & ~buffer_empty;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      write_lap     <= 1'b0;
      read_lap      <= 1'b0;
      popped        <= 1'b0;
      mig_valid     <= 1'b0;
      mig_last      <= 1'b0;
    end else begin
      if (issued & (write_pointer == 2'd2)) begin
        write_pointer <= 2'd0;
        write_lap     <= ~write_lap;
      end else if (issued) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop & (read_pointer == 2'd2)) begin
        read_pointer <= 2'd0;
        read_lap     <= ~read_lap;
      end else if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      popped <= pop;
      if (load) begin
        mig_valid <= ~buffer_empty;
      end
      if (pop) begin
        mig_last <= buffer_head[64];
      end
    end
  end

  // Gated on a filled buffer (registers only), the load mux kept for mig_ready
  wire mig_data_clk;

  hmu_clock_gate u_gate_mig_data (
    .clk         (clk),
    .enable      (~buffer_empty),
    .test_enable (scan_en),
    .gated_clk   (mig_data_clk)
  );

  always @(posedge mig_data_clk) begin
    if (load) begin
      mig_data <= buffer_head[63:0];
    end
  end

endmodule
