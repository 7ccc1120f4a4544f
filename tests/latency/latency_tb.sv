// ============================================================================
// latency_tb.sv : filter pass-through latency from head pin to table
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  localparam int  RESET_CYCLES   = 16;
  localparam int  IDLE_CYCLES    = 8;
  localparam int  WRITE_TIMEOUT  = 100;
  localparam int  SETTLE_TIMEOUT = 1000;
  localparam real DRIVE          = 0.1;

  // ==========================================================================
  // Clocks and device under test
  // ==========================================================================

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    clk = 1'b0;
    forever #(0.5) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(0.37);
    forever #(4.0) ring_clk = ~ring_clk;
  end

  logic [3:0]  head_valid;
  logic [47:0] head_rec [4];
  wire  [3:0]  head_credit;
  wire  [3:0]  head_active;
  wire         mig_valid;
  wire  [63:0] mig_data;
  wire         mig_last;
  wire         mig_active;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [27:0] scan_out;

  murrelet_hmu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .head0_valid    (head_valid[0]),
    .head0_rec      (head_rec[0]),
    .head0_credit   (head_credit[0]),
    .head0_active   (head_active[0]),
    .head1_valid    (head_valid[1]),
    .head1_rec      (head_rec[1]),
    .head1_credit   (head_credit[1]),
    .head1_active   (head_active[1]),
    .head2_valid    (head_valid[2]),
    .head2_rec      (head_rec[2]),
    .head2_credit   (head_credit[2]),
    .head2_active   (head_active[2]),
    .head3_valid    (head_valid[3]),
    .head3_rec      (head_rec[3]),
    .head3_credit   (head_credit[3]),
    .head3_active   (head_active[3]),
    .mig_valid      (mig_valid),
    .mig_data       (mig_data),
    .mig_last       (mig_last),
    .mig_ready      (1'b1),
    .mig_active     (mig_active),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (28'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Count table taps
  // ==========================================================================

  // {write_enable, write_address, write_mask, write_data} of way w of slice s
  wire [135:0] tap [4][4];
  wire [3:0]   clearing;

  genvar w;

  generate
    for (w = 0; w < 4; w = w + 1) begin : g_tap
      assign tap[0][w] = {dut.u_slice0.u_pipeline.g_table[w].u_way.write_enable,
                          dut.u_slice0.u_pipeline.g_table[w].u_way.write_address,
                          dut.u_slice0.u_pipeline.g_table[w].u_way.write_mask,
                          dut.u_slice0.u_pipeline.g_table[w].u_way.write_data};
      assign tap[1][w] = {dut.u_slice1.u_pipeline.g_table[w].u_way.write_enable,
                          dut.u_slice1.u_pipeline.g_table[w].u_way.write_address,
                          dut.u_slice1.u_pipeline.g_table[w].u_way.write_mask,
                          dut.u_slice1.u_pipeline.g_table[w].u_way.write_data};
      assign tap[2][w] = {dut.u_slice2.u_pipeline.g_table[w].u_way.write_enable,
                          dut.u_slice2.u_pipeline.g_table[w].u_way.write_address,
                          dut.u_slice2.u_pipeline.g_table[w].u_way.write_mask,
                          dut.u_slice2.u_pipeline.g_table[w].u_way.write_data};
      assign tap[3][w] = {dut.u_slice3.u_pipeline.g_table[w].u_way.write_enable,
                          dut.u_slice3.u_pipeline.g_table[w].u_way.write_address,
                          dut.u_slice3.u_pipeline.g_table[w].u_way.write_mask,
                          dut.u_slice3.u_pipeline.g_table[w].u_way.write_data};
    end
  endgenerate

  assign clearing = {dut.u_slice3.clearing, dut.u_slice2.clearing, dut.u_slice1.clearing, dut.u_slice0.clearing};

  // ==========================================================================
  // Hash, Murrelet-HMU Interface section 4.1
  // ==========================================================================

  function automatic logic [1:0] tfold(input logic [1:0] bits);
    return {bits[1] ^ bits[0], bits[1]};
  endfunction

  function automatic logic [29:0] page_from(input logic [19:0] tag, input logic [7:0] set_index,
                                            input logic [1:0] slice_index);
    logic [29:0] page;
    logic [1:0]  low;
    page = {tag, set_index ^ tag[7:0] ^ tag[15:8] ^ {4'd0, tag[19:16]}, 2'd0};
    low = slice_index;
    for (int i = 1; i < 5; i++)
      low ^= page[2 * i +: 2];
    for (int i = 5; i < 15; i++)
      low ^= tfold(page[2 * i +: 2]);
    page[1:0] = low;
    return page;
  endfunction

  // ==========================================================================
  // Edge count, credits and write watch
  // ==========================================================================

  int edge_count;
  int credits [4];

  always @(posedge clk) begin
    edge_count++;
    for (int h = 0; h < 4; h++) begin
      if (head_active[h] !== 1'b1)
        credits[h] = 0;
      else if (head_credit[h] === 1'b1)
        credits[h]++;
    end
  end

  // The taps are read in the middle of the cycle, so a write seen here
  // happens on the next rising edge.
  bit          watching;
  int          watch_slice;
  logic [7:0]  watch_set;
  logic [31:0] watch_entry;
  int          write_edge;
  int          write_way;

  always @(negedge clk) begin
    if (watching && write_edge < 0) begin
      for (int v = 0; v < 4; v++) begin
        logic        enable;
        logic [6:0]  address;
        logic [63:0] mask;
        logic [63:0] data;
        logic [31:0] half_mask;
        logic [31:0] half_data;
        {enable, address, mask, data} = tap[watch_slice][v];
        half_mask = watch_set[0] ? mask[63:32] : mask[31:0];
        half_data = watch_set[0] ? data[63:32] : data[31:0];
        if (enable === 1'b1 && address === watch_set[7:1] && half_mask === 32'hFFFF_FFFF
            && half_data === watch_entry && write_edge < 0) begin
          write_edge = edge_count + 1;
          write_way = v;
        end
      end
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  int limit;
  int worst;
  int cases;
  bit failed;

  task automatic run_case(input int head, input int slice_index, input logic [1:0] host,
                          input logic [19:0] tag, input logic [7:0] set_index);
    logic [29:0] page;
    int          sample_edge;
    int          waited;

    page = page_from(tag, set_index, slice_index);

    // reset, then wait for active, a credit and the end of every table clear
    @(posedge clk);
    #(DRIVE);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
    waited = 0;
    while (head_active[head] !== 1'b1 || credits[head] == 0 || clearing !== 4'b0000) begin
      @(posedge clk);
      waited++;
      if (waited > SETTLE_TIMEOUT) begin
        $display("head %0d slice %0d: no credit or table clear after reset", head, slice_index);
        failed = 1'b1;
        return;
      end
    end
    repeat (IDLE_CYCLES) @(posedge clk);

    // one record, sampled on the next edge
    watch_slice = slice_index;
    watch_set = set_index;
    watch_entry = {tag, host, 10'd1};
    write_edge = -1;
    watching = 1'b1;
    #(DRIVE);
    sample_edge = edge_count + 1;
    head_valid[head] = 1'b1;
    head_rec[head] = {host, 1'b0, 3'b000, page, 12'h000};
    @(posedge clk);
    #(DRIVE);
    head_valid[head] = 1'b0;
    head_rec[head] = 48'd0;

    waited = 0;
    while (write_edge < 0 && waited < WRITE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    watching = 1'b0;
    cases++;

    if (write_edge < 0) begin
      $display("head %0d slice %0d host %0d set %02h: no table write within %0d cycles", head,
               slice_index, host, set_index, WRITE_TIMEOUT);
      failed = 1'b1;
      return;
    end
    $display("head %0d slice %0d host %0d set %02h way %0d: latency_cycles %0d", head, slice_index, host,
             set_index, write_way, write_edge - sample_edge);
    if (write_edge - sample_edge > worst)
      worst = write_edge - sample_edge;
    if (write_edge - sample_edge > limit) begin
      $display("head %0d slice %0d: latency %0d cycles is above %0d", head, slice_index,
               write_edge - sample_edge, limit);
      failed = 1'b1;
    end
  endtask

  initial begin
    if (!$value$plusargs("limit=%d", limit))
      limit = 12;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    head_valid = 4'b0000;
    for (int h = 0; h < 4; h++)
      head_rec[h] = 48'd0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    ring_rst_n = 1'b1;

    // every head to every slice, sets of both halves of a table word
    for (int h = 0; h < 4; h++) begin
      for (int s = 0; s < 4; s++) begin
        run_case(h, s, 2'(h + s), 20'h5A000 + 20'h01111 * (4 * h + s), 8'(37 * (4 * h + s) + 5));
      end
    end

    $display("latency_cycles_max %0d (limit %0d, %0d cases)", worst, limit, cases);
    if (failed)
      $display("LATENCY FAIL");
    else
      $display("LATENCY PASS");
    $finish;
  end

endmodule
