// ============================================================================
// four_state_tb.sv : unknown-value watch on the top ports from power-up
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam int  RESET_RING_CYCLES = 20;
  localparam int  RESET_EFFECT      = 4;
  localparam int  RECORDS_PER_HEAD  = 6;
  localparam int  WATCHDOG_CYCLES   = 12000;
  localparam int  TAIL_CYCLES       = 300;
  localparam real DRIVE             = 0.1;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    clk = 1'b0;
    forever #(0.5) clk = ~clk;
  end

  // ring_clk edges never meet those of clk
  initial begin
    ring_clk = 1'b0;
    #(0.37);
    forever #(4.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [3:0]  head_valid;
  logic [47:0] head_rec [4];
  wire  [3:0]  head_credit;
  wire  [3:0]  head_active;
  wire         mig_valid;
  wire  [63:0] mig_data;
  wire         mig_last;
  logic        mig_ready;
  wire         mig_active;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  logic        scan_en;
  logic [27:0] scan_in;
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
    .mig_ready      (mig_ready),
    .mig_active     (mig_active),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failure
  // ==========================================================================

  int clk_cycle;
  int ring_cycle;
  bit failed;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0t] clk cycle %0d: %s", $time, clk_cycle, message);
      $display("FOUR_STATE FAIL");
    end
    $finish;
  endtask

  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value))
      fail($sformatf("%s is unknown (%0h)", name, value));
  endtask

  // ==========================================================================
  // Port watch
  // ==========================================================================

  // Reset takes effect within RESET_EFFECT edges of each clock after power-up.
  // Ports are sampled in the middle of the cycle, away from any edge.
  bit clk_watch;
  bit ring_watch;

  always @(posedge clk) begin
    clk_cycle++;
    if (clk_cycle >= RESET_EFFECT)
      clk_watch = 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_cycle >= RESET_EFFECT)
      ring_watch = 1'b1;
  end

  always @(negedge clk) begin
    if (clk_watch) begin
      expect_known("head0_credit", head_credit[0]);
      expect_known("head1_credit", head_credit[1]);
      expect_known("head2_credit", head_credit[2]);
      expect_known("head3_credit", head_credit[3]);
      expect_known("head0_active", head_active[0]);
      expect_known("head1_active", head_active[1]);
      expect_known("head2_active", head_active[2]);
      expect_known("head3_active", head_active[3]);
      expect_known("mig_valid", mig_valid);
      expect_known("mig_last", mig_last);
      expect_known("mig_active", mig_active);
      expect_known("scan_out", scan_out);
      if (mig_valid === 1'b1)
        expect_known("mig_data", mig_data);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watch) begin
      expect_known("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1)
        expect_known("ring_out_data", ring_out_data);
    end
  end

  // ==========================================================================
  // Head credits and migration port
  // ==========================================================================

  int credits [4];
  int report_words;
  int reports_done;

  always @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (head_active[h] !== 1'b1)
        credits[h] = 0;
      else if (head_credit[h] === 1'b1)
        credits[h]++;
    end
    if (mig_valid === 1'b1 && mig_ready === 1'b1) begin
      report_words++;
      if (mig_last === 1'b1)
        reports_done++;
    end
  end

  // back-pressure in a fixed pattern
  always @(posedge clk) begin
    #(DRIVE);
    if (rst_n === 1'b1)
      mig_ready = (clk_cycle % 7) != 3;
  end

  task automatic send_record(input int h, input logic [1:0] host, input logic [29:0] page);
    while (credits[h] == 0)
      @(posedge clk);
    credits[h]--;
    #(DRIVE);
    head_valid[h] = 1'b1;
    head_rec[h] = {host, 1'b0, 3'b000, page, 12'h000};
    @(posedge clk);
    #(DRIVE);
    head_valid[h] = 1'b0;
    head_rec[h] = 48'd0;
  endtask

  // ==========================================================================
  // Ring master
  // ==========================================================================

  logic [7:0] response [6];
  int         response_bytes;
  bit         response_done;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (response_bytes < 6)
        response[response_bytes] = ring_out_data;
      response_bytes++;
    end else if (response_bytes != 0) begin
      response_done = (response_bytes == 6);
      response_bytes = 0;
    end
  end

  task automatic ring_access(input logic [2:0] node, input bit write, input logic [7:0] address,
                             input logic [31:0] data);
    logic [7:0] frame [6];
    int         waited;

    frame[0] = {1'b1, write, node, 3'b000};
    frame[1] = address;
    for (int i = 0; i < 4; i++)
      frame[2 + i] = data[8 * i +: 8];

    response_done = 1'b0;
    for (int i = 0; i < 6; i++) begin
      @(posedge ring_clk);
      #(DRIVE);
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
    end
    @(posedge ring_clk);
    #(DRIVE);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;

    waited = 0;
    while (!response_done) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 200)
        fail($sformatf("no ring response from node %0d register %02h", node, address));
    end
    $display("[%0t] ring %s node %0d register %02h: status %0d data %02h%02h%02h%02h", $time,
             write ? "write" : "read", node, address, response[0][2:0],
             response[5], response[4], response[3], response[2]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int watchdog;

    $timeformat(-9, 1, " ns", 0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    head_valid = 4'b0000;
    for (int h = 0; h < 4; h++)
      head_rec[h] = 48'd0;
    mig_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    scan_en = 1'b0;
    scan_in = 28'd0;

    // release each reset just after an edge of its own clock
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #(DRIVE);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
    $display("[%0t] resets released at clk cycle %0d", $time, clk_cycle);

    // epoch length to the minimum, so a report follows soon after the first one
    repeat (12) @(posedge ring_clk);
    ring_access(3'd0, 1'b1, 8'h01, 32'd1024);

    // records on every head, one page repeated to exercise the filter hit
    for (int n = 0; n < RECORDS_PER_HEAD; n++) begin
      for (int h = 0; h < 4; h++) begin
        logic [29:0] page;
        page = (n == 1) ? 30'h0000_1234 + h : 30'h0ABC_0000 + (h << 12) + n * 30'h0000_0145;
        send_record(h, 2'(h + n), page);
      end
    end

    ring_access(3'd1, 1'b0, 8'h01, 32'd0);
    ring_access(3'd6, 1'b0, 8'h05, 32'd0);

    // run through the first report and past the start of the second epoch
    watchdog = 0;
    while (reports_done == 0) begin
      @(posedge clk);
      watchdog++;
      if (watchdog > WATCHDOG_CYCLES)
        fail("no complete report on the migration port");
    end
    send_record(0, 2'd3, 30'h0155_5555);
    ring_access(3'd0, 1'b0, 8'h02, 32'd0);
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("[%0t] %0d clk cycles and %0d ring cycles watched, %0d report words taken", $time,
             clk_cycle - RESET_EFFECT, ring_cycle - RESET_EFFECT, report_words);
    $display("FOUR_STATE PASS");
    $finish;
  end

endmodule
