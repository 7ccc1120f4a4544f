// ============================================================================
// hmu_top_report_writer.v : report bank writes, bank choice and drops
// ============================================================================

module hmu_top_report_writer (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             any_head,
  input             entry_valid,
  input      [1:0]  entry_slice,
  input      [39:0] entry_word,
  input             end_valid,
  input             read_busy,
  input             read_bank,
  input             report_take,
  output            merge_enable,
  output reg        write_valid,
  output reg        write_bank,
  output reg [7:0]  write_address,
  output reg [63:0] write_data,
  output reg        pending_valid,
  output reg        pending_bank,
  output     [31:0] reports_dropped
);

  // Bank word addresses: host h slot c at {0,h,c}, global slot g at 128+g,
  // header at 192. The reader sends 192 first and then 0 to 191.
  localparam [7:0] HEADER_ADDRESS = 8'd192;

  localparam [1:0] IDLE   = 2'd0;
  localparam [1:0] MERGE  = 2'd1;
  localparam [1:0] FILL   = 2'd2;
  localparam [1:0] HEADER = 2'd3;

  reg [1:0] state;

  assign merge_enable = (state == MERGE);

  wire start = (state == IDLE) & any_head;
  wire drop  = start & read_busy & pending_valid;

  // Entry fields
  wire [1:0]  host = entry_word[39:38];
  wire [19:0] tag  = entry_word[37:18];
  wire [7:0]  set  = entry_word[17:10];
  wire [9:0]  key  = entry_word[9:0];

  // Inverse hash. T is linear, so the T() terms of the tag groups fold into
  // T() of their sum.
  wire [7:0] page_mid = set ^ tag[7:0] ^ tag[15:8] ^ {4'b0000, tag[19:16]};

  wire [1:0] tag_groups = tag[1:0] ^ tag[3:2] ^ tag[5:4] ^ tag[7:6] ^ tag[9:8]
                        ^ tag[11:10] ^ tag[13:12] ^ tag[15:14] ^ tag[17:16] ^ tag[19:18];

  wire [1:0] tag_fold = {tag_groups[1] ^ tag_groups[0], tag_groups[1]};

  wire [1:0] page_low = entry_slice ^ page_mid[1:0] ^ page_mid[3:2] ^ page_mid[5:4] ^ page_mid[7:6] ^ tag_fold;

  wire [63:0] report_entry = {host, tag, page_mid, page_low, 22'd0, key};

  // Region fill levels
  reg [5:0] host_count0;
  reg [5:0] host_count1;
  reg [5:0] host_count2;
  reg [5:0] host_count3;
  reg [6:0] global_count;

  reg [5:0] host_count_selected;

  always @(*) begin
    case (host)
      2'd0:    host_count_selected = host_count0;
      2'd1:    host_count_selected = host_count1;
      2'd2:    host_count_selected = host_count2;
      default: host_count_selected = host_count3;
    endcase
  end

  wire host_open   = ~host_count_selected[5];
  wire global_open = ~global_count[6];

  wire [7:0] host_address   = {1'b0, host, host_count_selected[4:0]};
  wire [7:0] global_address = {2'b10, global_count[5:0]};

  wire write_host   = entry_valid & host_open;
  wire write_global = entry_valid & ~host_open & global_open;

  // An entry needing both regions writes the host slot first and the global
  // slot next cycle. Entries come at most every second cycle, so the second
  // write never meets the next entry.
  reg       second_valid;
  reg [5:0] second_slot;

  // Zero fill of unused slots, region 4 is the global region
  reg [2:0] fill_region;
  reg [6:0] fill_slot;

  wire fill_region_done = fill_region[2] ? fill_slot[6] : fill_slot[5];
  wire fill_write       = (state == FILL) & ~fill_region_done;

  wire [7:0] fill_address = fill_region[2] ? {2'b10, fill_slot[5:0]} : {1'b0, fill_region[1:0], fill_slot[4:0]};

  reg [6:0] next_region_count;

  always @(*) begin
    case (fill_region)
      3'd0:    next_region_count = {1'b0, host_count1};
      3'd1:    next_region_count = {1'b0, host_count2};
      3'd2:    next_region_count = {1'b0, host_count3};
      default: next_region_count = global_count;
    endcase
  end

  // Header
  reg  [15:0] report_epoch;
  reg  [7:0]  dropped_saturated;

  wire [63:0] header = {report_epoch, dropped_saturated, 1'b0, global_count,
                        2'b00, host_count3, 2'b00, host_count2, 2'b00, host_count1, 2'b00, host_count0};

  // Report sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      fill_region <= 3'd0;
      fill_slot   <= 7'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= MERGE;
          end
        end
        MERGE: begin
          if (end_valid) begin
            state       <= FILL;
            fill_region <= 3'd0;
            fill_slot   <= {1'b0, host_count0};
          end
        end
        FILL: begin
          if (~fill_region_done) begin
            fill_slot <= fill_slot + 7'd1;
          end else if (fill_region[2]) begin
            state <= HEADER;
          end else begin
            fill_region <= fill_region + 3'd1;
            fill_slot   <= next_region_count;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Region counts, cleared when a report starts
  always @(posedge clk) begin
    if (!rst_n | start) begin
      host_count0  <= 6'd0;
      host_count1  <= 6'd0;
      host_count2  <= 6'd0;
      host_count3  <= 6'd0;
      global_count <= 7'd0;
    end else if (entry_valid) begin
      if (host_open & (host == 2'd0)) begin
        host_count0 <= host_count0 + 6'd1;
      end
      if (host_open & (host == 2'd1)) begin
        host_count1 <= host_count1 + 6'd1;
      end
      if (host_open & (host == 2'd2)) begin
        host_count2 <= host_count2 + 6'd1;
      end
      if (host_open & (host == 2'd3)) begin
        host_count3 <= host_count3 + 6'd1;
      end
      if (global_open) begin
        global_count <= global_count + 7'd1;
      end
    end
  end

  // Write port
  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      write_valid  <= write_host | write_global | second_valid | fill_write | (state == HEADER);
      second_valid <= write_host & global_open;
    end
  end

  always @(posedge clk) begin
    if (write_host) begin
      second_slot <= global_count[5:0];
    end
  end

  always @(posedge clk) begin
    if (write_host) begin
      write_address <= host_address;
    end else if (write_global) begin
      write_address <= global_address;
    end else if (second_valid) begin
      write_address <= {2'b10, second_slot};
    end else if (fill_write) begin
      write_address <= fill_address;
    end else if (state == HEADER) begin
      write_address <= HEADER_ADDRESS;
    end
  end

  // Write data, held through the second write of an entry
  wire entry_write     = write_host | write_global;
  wire write_data_load = entry_write | (~second_valid & (fill_write | (state == HEADER)));
  wire write_data_clk;

  hmu_clock_gate u_gate_write_data (
    .clk         (clk),
    .enable      (write_data_load),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always @(posedge write_data_clk) begin
    if (entry_write) begin
      write_data <= report_entry;
    end else if (fill_write) begin
      write_data <= 64'd0;
    end else begin
      write_data <= header;
    end
  end

  // Bank choice: never the bank being read, and over the unsent report when
  // the other bank is being read
  always @(posedge clk) begin
    if (!rst_n) begin
      write_bank    <= 1'b0;
      pending_valid <= 1'b0;
      pending_bank  <= 1'b0;
    end else begin
      if (start) begin
        write_bank <= (~read_busy & pending_valid) ? ~pending_bank : ~read_bank;
      end
      if (state == HEADER) begin
        pending_valid <= 1'b1;
        pending_bank  <= write_bank;
      end else if (drop | report_take) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // Report number and drop counts
  always @(posedge clk) begin
    if (!rst_n) begin
      report_epoch      <= 16'd0;
      dropped_saturated <= 8'd0;
    end else begin
      if (state == HEADER) begin
        report_epoch <= report_epoch + 16'd1;
      end
      if (drop & (dropped_saturated != 8'hFF)) begin
        dropped_saturated <= dropped_saturated + 8'd1;
      end
    end
  end

  hmu_top_count32 u_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (drop),
    .value     (reports_dropped)
  );

endmodule
