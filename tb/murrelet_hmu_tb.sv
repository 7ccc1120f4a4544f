// ============================================================================
// murrelet_hmu_tb.sv : self-checking top-level testbench of Murrelet-HMU
// ============================================================================

`timescale 1ns/1ps

module murrelet_hmu_tb;

  // --------------------------------------------------------------------------
  // Script operations
  // --------------------------------------------------------------------------

  localparam logic [7:0] OP_END      = 8'h00;
  localparam logic [7:0] OP_REC      = 8'h01;
  localparam logic [7:0] OP_AT       = 8'h02;
  localparam logic [7:0] OP_DRAIN    = 8'h03;
  localparam logic [7:0] OP_RD       = 8'h04;
  localparam logic [7:0] OP_WR       = 8'h05;
  localparam logic [7:0] OP_REPORTS  = 8'h06;
  localparam logic [7:0] OP_READY    = 8'h07;
  localparam logic [7:0] OP_WAIT     = 8'h08;
  localparam logic [7:0] OP_RST      = 8'h09;
  localparam logic [7:0] OP_WORDS    = 8'h0B;
  localparam logic [7:0] OP_TRAFFIC  = 8'h0C;
  localparam logic [7:0] OP_RINGCUT  = 8'h0D;
  localparam logic [7:0] OP_RINGFIRST = 8'h0E;
  localparam logic [7:0] OP_ABSENT   = 8'h0F;
  localparam logic [7:0] OP_SPACING  = 8'h10;
  localparam logic [7:0] OP_PHASE    = 8'h11;
  localparam logic [7:0] OP_CONFIG   = 8'h12;
  localparam logic [7:0] OP_RSTREAD  = 8'h13;
  localparam logic [7:0] OP_BUDGET   = 8'h14;

  localparam int SCRIPT_DEPTH = 32768;
  localparam int REPORT_DEPTH = 64 * 194;
  localparam int FIFO_DEPTH   = 4096;
  localparam int REPORT_WORDS = 193;
  localparam logic [31:0] NO_DEADLINE = 32'hFFFF_FFFF;
  localparam longint      NO_BUDGET   = 64'h7FFF_FFFF_FFFF_FFFF;

  // Inputs change a little after the edge that samples them, so that a
  // clock that reaches the flops a delta later still sees the old value.
  localparam realtime DRIVE = 0.1;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  real  clk_half;
  real  ring_half;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    clk_half = period / 2.0;
    ring_half = 4.0;
    clk = 1'b0;
    forever #(clk_half) clk = ~clk;
  end

  // ring_clk is offset so that its edges never meet those of clk
  initial begin
    ring_clk = 1'b0;
    #(0.37);
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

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
    .scan_en        (1'b0),
    .scan_in        (28'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Common state
  // --------------------------------------------------------------------------

  string       test_name;
  logic [127:0] script [SCRIPT_DEPTH];
  logic [63:0] expected [REPORT_DEPTH];
  int          expected_count;

  int          cycle;
  longint      total_cycles;
  longint      watchdog_cycles;
  bit          judging;
  bit          clk_reset;
  int          deadline_slack;
  int          reset_edges;
  int          release_edges;

  // --------------------------------------------------------------------------
  // Failure and hash helpers
  // --------------------------------------------------------------------------

  bit failed;

  // $finish takes effect only after the current time step, so later
  // failures of the same step are kept quiet.
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0t] cycle %0d: %s", $time, cycle, message);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic logic [1:0] tfold(input logic [1:0] bits);
    return {bits[1] ^ bits[0], bits[1]};
  endfunction

  function automatic logic [1:0] slice_of(input logic [29:0] page);
    logic [1:0] s;
    s = 2'd0;
    for (int i = 0; i < 5; i++)
      s ^= page[2 * i +: 2];
    for (int i = 5; i < 15; i++)
      s ^= tfold(page[2 * i +: 2]);
    return s;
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

  // random pages: a bijection of {head, index}, so pages never repeat
  function automatic logic [29:0] scramble(input logic [29:0] x);
    logic [29:0] y;
    y = x * 30'h2545F491;
    y = y ^ (y >> 13);
    y = y * 30'h1B873593;
    y = y ^ (y >> 15);
    return y;
  endfunction

  // --------------------------------------------------------------------------
  // Head drivers (CXL controller side)
  // --------------------------------------------------------------------------

  logic [48:0] fifo [4][FIFO_DEPTH];
  int          fifo_write [4];
  int          fifo_read [4];
  int          credits [4];
  longint      accepted [4];
  longint      tally_head [4];
  longint      tally_slice [4];
  bit          flagged [4];
  int          rise_edge [4];
  int          credits_since_rise [4];
  logic [3:0]  active_last;

  int          traffic_mode;
  int          traffic_figure;
  int          measure_start;
  int          measure_stop;
  longint      measured;
  longint      generated [4];
  longint      budget [4];
  bit          sent_pages [bit [31:0]];

  logic [3:0]  next_valid;
  logic [47:0] next_rec [4];
  logic        next_ready;

  always @(posedge clk) begin
    #(DRIVE);
    head_valid = next_valid;
    for (int h = 0; h < 4; h++)
      head_rec[h] = next_rec[h];
    mig_ready = next_ready;
  end

  function automatic int fifo_level(input int h);
    return fifo_write[h] - fifo_read[h];
  endfunction

  task automatic push_record(input int h, input logic [48:0] entry);
    if (fifo_level(h) >= FIFO_DEPTH)
      fail($sformatf("head %0d queue of the bench overflowed", h));
    fifo[h][fifo_write[h] % FIFO_DEPTH] = entry;
    fifo_write[h]++;
  endtask

  task automatic generate_record(input int h);
    logic [29:0] page;
    logic [27:0] k;
    k = 28'(generated[h]);
    if (traffic_mode == 1)
      page = page_from({h[1:0], k[27:10]}, k[9:2], 2'(h + k));
    else
      page = scramble({h[1:0], k});
    generated[h]++;
    sent_pages[{h[1:0], page}] = 1'b1;
    push_record(h, {1'b1, h[1:0], 1'b0, 3'd0, page, 12'h000});
  endtask

  always @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (traffic_mode != 0 && head_active[h])
        while (fifo_level(h) < 4 && generated[h] < budget[h])
          generate_record(h);

      if (!head_active[h]) begin
        credits[h] = 0;
        next_valid[h] = 1'b0;
        if (judging && head_credit[h] && reset_edges == 0)
          fail($sformatf("head %0d sent a credit while head%0d_active is 0", h, h));
      end else begin
        if (head_valid[h]) begin
          credits[h]--;
          accepted[h]++;
          if (cycle >= measure_start && cycle < measure_stop)
            measured++;
          if (flagged[h]) begin
            tally_head[h]++;
            tally_slice[slice_of(head_rec[h][41:12])]++;
          end
        end
        if (head_credit[h]) begin
          credits[h]++;
          credits_since_rise[h]++;
        end
        if (credits[h] > 8)
          fail($sformatf("head %0d holds %0d credits, more than 8", h, credits[h]));
        if (credits[h] > 0 && fifo_level(h) > 0) begin
          logic [48:0] entry;
          entry = fifo[h][fifo_read[h] % FIFO_DEPTH];
          fifo_read[h]++;
          next_valid[h] = 1'b1;
          next_rec[h] = entry[47:0];
          flagged[h] = entry[48];
        end else begin
          next_valid[h] = 1'b0;
        end
      end

      // credit grant after the rise of headN_active
      if (head_active[h] && !active_last[h]) begin
        rise_edge[h] = 0;
        credits_since_rise[h] = head_credit[h] ? 1 : 0;
      end else if (head_active[h] && rise_edge[h] >= 0) begin
        rise_edge[h]++;
        if (rise_edge[h] == 17) begin
          if (judging && credits_since_rise[h] < 8)
            fail($sformatf("head %0d got %0d credits in the 16 cycles after its rise", h,
                           credits_since_rise[h]));
          rise_edge[h] = -1;
        end
      end
    end
    active_last <= head_active;

    if (traffic_figure != 0 && cycle == measure_stop) begin
      longint per_k;
      per_k = (measured * 1000 + (measure_stop - measure_start) / 2) / (measure_stop - measure_start);
      $display("measured %0d records in cycles %0d to %0d", measured, measure_start, measure_stop);
      if (traffic_figure == 1)
        $display("FIGURE records_per_kcycle %0d", per_k);
      else
        $display("FIGURE random_records_per_kcycle %0d", per_k);
      traffic_figure = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle counts, watchdog and clk reset checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    total_cycles++;
    if (total_cycles > watchdog_cycles)
      fail($sformatf("watchdog: %0d cycles without reaching the end of the script", watchdog_cycles));
    if (!rst_n) begin
      cycle <= 0;
      reset_edges++;
      release_edges = 0;
      if (reset_edges >= 8)
        judging = 1'b1;
      if (judging && reset_edges >= 5) begin
        if (head_active != 4'd0)
          fail($sformatf("headN_active %b still high %0d cycles into rst_n", head_active, reset_edges));
        if (head_credit != 4'd0)
          fail("credit sent while rst_n is low");
        if (mig_active || mig_valid)
          fail("mig_active or mig_valid high while rst_n is low");
      end
    end else begin
      cycle <= cycle + 1;
      reset_edges = 0;
      release_edges++;
      // rst_n rises before edge 1, so outputs due within 8 cycles are seen at edge 9
      if (judging && release_edges == 9 && !mig_active)
        fail("mig_active did not rise within 8 cycles of the release of rst_n");
      if (judging && release_edges == 9)
        for (int h = 0; h < 4; h++)
          if (!head_active[h])
            fail($sformatf("head%0d_active did not rise within 8 cycles of the release of rst_n", h));
      if (judging && release_edges > 9 && !mig_active)
        fail("mig_active fell without a reset");
      if (judging && release_edges > 9 && head_active != 4'hF)
        fail("headN_active fell without a reset");
    end
  end

  // --------------------------------------------------------------------------
  // Migration engine
  // --------------------------------------------------------------------------

  int          ready_mode;
  int          ready_percent;
  logic [15:0] lfsr;
  logic [63:0] report [REPORT_WORDS];
  int          word_index;
  int          report_pointer;
  int          received;
  int          presented;
  longint      present_time [256];
  bit          stalled;
  logic [63:0] held_data;
  logic        held_last;

  function automatic string region_name(input int index);
    if (index == 0)
      return "header";
    if (index <= 128)
      return $sformatf("host %0d slot %0d", (index - 1) / 32, (index - 1) % 32);
    return $sformatf("global slot %0d", index - 129);
  endfunction

  task automatic check_exact(input int base);
    int errors;
    errors = 0;
    for (int i = 0; i < REPORT_WORDS; i++)
      if (report[i] !== expected[base + 1 + i]) begin
        errors++;
        if (errors <= 8)
          $display("  report %0d word %0d (%s): expected %016h, got %016h", received, i,
                   region_name(i), expected[base + 1 + i], report[i]);
      end
    if (errors != 0)
      fail($sformatf("report %0d (epoch %0d) differs from the model in %0d words", received,
                     expected[base + 1][63:48], errors));
  endtask

  task automatic check_free(input int base);
    logic [63:0] header;
    logic [63:0] w;
    int          count;
    int          per_slice;
    header = expected[base + 1];
    per_slice = int'(expected[base][15:8]);
    if (report[0] !== header)
      fail($sformatf("report %0d header: expected %016h, got %016h", received, header, report[0]));
    for (int r = 0; r < 4; r++) begin
      count = header[8 * r +: 8];
      for (int j = 0; j < 32; j++) begin
        w = report[1 + 32 * r + j];
        if (j < count) begin
          if (w[63:62] != 2'(r) || w[31:10] != 22'd0 || w[9:0] != 10'd1)
            fail($sformatf("report %0d %s: bad entry %016h", received, region_name(1 + 32 * r + j), w));
          if (!sent_pages.exists({w[63:62], w[61:32]}))
            fail($sformatf("report %0d %s: page %h was never sent by host %0d", received,
                           region_name(1 + 32 * r + j), w[61:32], r));
          if (slice_of(w[61:32]) != 2'(j / per_slice))
            fail($sformatf("report %0d %s: page %h of slice %0d out of merge order", received,
                           region_name(1 + 32 * r + j), w[61:32], slice_of(w[61:32])));
        end else if (w != 64'd0) begin
          fail($sformatf("report %0d %s: unfilled slot holds %016h", received,
                         region_name(1 + 32 * r + j), w));
        end
      end
    end
    count = header[39:32];
    for (int g = 0; g < 64; g++) begin
      w = report[129 + g];
      if (g < count) begin
        logic [63:0] source;
        source = report[1 + 32 * ((g % (4 * per_slice)) / per_slice) + per_slice * (g / (4 * per_slice)) +
                        g % per_slice];
        if (w !== source)
          fail($sformatf("report %0d %s: expected %016h from the host regions, got %016h", received,
                         region_name(129 + g), source, w));
      end else if (w != 64'd0) begin
        fail($sformatf("report %0d %s: unfilled slot holds %016h", received, region_name(129 + g), w));
      end
    end
  endtask

  task automatic report_done();
    int base;
    if (report_pointer >= expected_count)
      fail($sformatf("report %0d (epoch %0d) arrived, but only %0d are expected", received,
                     report[0][63:48], expected_count));
    base = report_pointer * 194;
    case (expected[base][1:0])
      2'd1: check_exact(base);
      default: check_free(base);
    endcase
    if (failed)
      return;
    $display("[%0t] cycle %0d: report %0d epoch %0d dropped %0d counts %0d/%0d/%0d/%0d/%0d checked",
             $time, cycle, received, report[0][63:48], report[0][47:40], report[0][7:0], report[0][15:8],
             report[0][23:16], report[0][31:24], report[0][39:32]);
    report_pointer++;
    received++;
  endtask

  always @(posedge clk) begin
    if (judging && rst_n) begin
      if (!mig_active) begin
        if (mig_valid)
          fail("mig_valid high while mig_active is low");
        if (word_index != 0)
          $display("[%0t] cycle %0d: report cut after %0d words by the fall of mig_active", $time, cycle,
                   word_index);
        word_index = 0;
        stalled = 1'b0;
      end else begin
        if (stalled && (!mig_valid || mig_data !== held_data || mig_last !== held_last))
          fail($sformatf("migration word %0d changed while mig_ready was 0", word_index));
        if (mig_valid && !stalled && word_index == 0) begin
          present_time[presented % 256] = total_cycles;
          presented++;
        end
        if (mig_valid && mig_ready) begin
          report[word_index] = mig_data;
          if (mig_last !== (word_index == REPORT_WORDS - 1))
            fail($sformatf("mig_last is %b on word %0d", mig_last, word_index));
          word_index++;
          if (word_index == REPORT_WORDS) begin
            report_done();
            word_index = 0;
          end
        end
        stalled = mig_valid && !mig_ready;
        held_data = mig_data;
        held_last = mig_last;
      end
    end else if (!rst_n) begin
      if (word_index != 0)
        $display("[%0t] cycle %0d: report cut after %0d words by rst_n", $time, cycle, word_index);
      word_index = 0;
      stalled = 1'b0;
    end

    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    case (ready_mode)
      0: next_ready = 1'b1;
      1: next_ready = 1'b0;
      default: next_ready = (int'(lfsr[6:0]) * 100 / 128) < ready_percent;
    endcase
  end

  // --------------------------------------------------------------------------
  // Register ring master
  // --------------------------------------------------------------------------

  logic [7:0] frame [16];
  logic [7:0] last_frame [16];
  int         frame_bytes;
  int         last_bytes;
  int         frames;
  bit         ring_tolerant;
  bit         ring_judging;
  int         ring_reset_edges;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges >= 2)
        ring_judging = 1'b1;
      if (ring_judging && ring_reset_edges >= 4 && ring_out_valid)
        fail("ring_out_valid high while ring_rst_n is low");
    end else begin
      ring_reset_edges = 0;
    end
    if (ring_judging && ring_out_valid) begin
      if (frame_bytes < 16)
        frame[frame_bytes] = ring_out_data;
      frame_bytes++;
    end else if (frame_bytes != 0) begin
      if (frame_bytes != 6 && !ring_tolerant)
        fail($sformatf("ring frame of %0d bytes", frame_bytes));
      for (int i = 0; i < 16; i++)
        last_frame[i] = frame[i];
      last_bytes = frame_bytes;
      frames++;
      frame_bytes = 0;
    end
  end

  task automatic ring_send(input logic [7:0] bytes [6]);
    for (int i = 0; i < 6; i++) begin
      @(posedge ring_clk);
      #(DRIVE);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(posedge ring_clk);
    #(DRIVE);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  endtask

  task automatic ring_frame(input logic [2:0] node, input bit write, input logic [7:0] addr,
                            input logic [31:0] data, output logic [7:0] bytes [6]);
    bytes[0] = {1'b1, write, node, 3'd0};
    bytes[1] = addr;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
  endtask

  // one request, then its response; got is 0 after timeout ring cycles
  task automatic ring_access(input logic [2:0] node, input bit write, input logic [7:0] addr,
                             input logic [31:0] data, input int timeout, input bit may_lose,
                             output logic [1:0] status, output logic [31:0] rdata, output bit got);
    logic [7:0] bytes [6];
    int start;
    int waited;
    ring_frame(node, write, addr, data, bytes);
    start = frames;
    ring_send(bytes);
    waited = 0;
    while (frames == start && waited < timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    got = frames != start;
    status = 2'd0;
    rdata = 32'd0;
    if (!got) begin
      if (!may_lose)
        fail($sformatf("no ring response to %s of node %0d register %02h", write ? "write" : "read",
                       node, addr));
      return;
    end
    if (last_bytes != 6 || last_frame[0][7] || last_frame[0][6] != write || last_frame[0][5:3] != node ||
        last_frame[1] != addr)
      fail($sformatf("ring response %02h %02h (%0d bytes) to %s of node %0d register %02h",
                     last_frame[0], last_frame[1], last_bytes, write ? "write" : "read", node, addr));
    if (last_frame[0][2:0] > 3'd2)
      fail($sformatf("ring status %0d", last_frame[0][2:0]));
    status = last_frame[0][1:0];
    rdata = {last_frame[5], last_frame[4], last_frame[3], last_frame[2]};
  endtask

  // --------------------------------------------------------------------------
  // Script
  // --------------------------------------------------------------------------

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // a ring access flagged so starts in the first ring cycle with every head active
  task automatic wait_active(input bit enable);
    if (enable) begin
      while (head_active != 4'hF)
        @(posedge clk);
      $display("[%0t] cycle %0d: heads active, ring access starts", $time, cycle);
    end
  endtask

  // Each register access takes longer when a synchronizer resolves late,
  // so runs with such a model widen the quiet windows by deadline_slack.
  task automatic check_deadline(input logic [31:0] deadline, input string what);
    if (deadline != NO_DEADLINE && cycle > int'(deadline) + deadline_slack)
      fail($sformatf("%s ended at cycle %0d, after the quiet window that closed at %0d", what, cycle,
                     deadline));
  endtask

  function automatic longint tally(input logic [7:0] select);
    case (select[7:4])
      4'h1: return tally_head[select[1:0]];
      4'h2: return tally_slice[select[1:0]];
      default: return 0;
    endcase
  endfunction

  task automatic op_read(input logic [127:0] w);
    logic [2:0]  node;
    logic [7:0]  addr;
    logic [1:0]  status;
    logic [31:0] value;
    logic [31:0] want;
    bit          got;
    string       what;
    node = w[114:112];
    addr = w[111:104];
    what = $sformatf("read of node %0d register %02h", node, addr);
    wait_active(w[99]);
    ring_access(node, 1'b0, addr, 32'd0, 400, 1'b0, status, value, got);
    if (status != w[97:96])
      fail($sformatf("%s: status %0d, expected %0d", what, status, w[97:96]));
    want = w[31:0] + 32'(tally(w[63:56]));
    case (w[102:100])
      3'd0:
        if (value != want)
          fail($sformatf("%s: %0d (%08h), expected %0d (%08h)", what, value, value, want, want));
      3'd1:
        if (value > want)
          fail($sformatf("%s: %0d, expected at most %0d", what, value, want));
      3'd3:
        if (value < 32'(received) || value > 32'(received + 1))
          fail($sformatf("%s: %0d epochs ended, but %0d reports were received", what, value, received));
      default: ;
    endcase
    check_deadline(w[95:64], what);
  endtask

  task automatic op_write(input logic [127:0] w);
    logic [2:0]  node;
    logic [7:0]  addr;
    logic [1:0]  status;
    logic [31:0] value;
    bit          got;
    string       what;
    node = w[114:112];
    addr = w[111:104];
    what = $sformatf("write of %08h to node %0d register %02h", w[31:0], node, addr);
    wait_active(w[99]);
    ring_access(node, 1'b1, addr, w[31:0], 400, 1'b0, status, value, got);
    if (status != w[97:96])
      fail($sformatf("%s: status %0d, expected %0d", what, status, w[97:96]));
    if (w[103] && value != w[63:32])
      fail($sformatf("%s: response carries %08h, the register holds %08h", what, value, w[63:32]));
    check_deadline(w[95:64], what);
  endtask

  // ring_rst_n pulse in the middle of a request frame, or a set number of
  // ring cycles after its first byte while the request is on its way
  task automatic op_ringcut(input logic [127:0] w);
    logic [7:0] bytes [6];
    int         cut;
    int         hold;
    int         start;
    ring_frame(w[114:112], 1'b1, w[111:104], w[31:0], bytes);
    cut = int'(w[71:64]);
    hold = int'(w[79:72]);
    ring_tolerant = 1'b1;
    start = frames;
    for (int i = 0; i < 6 + hold + 2 || i <= cut + hold; i++) begin
      @(posedge ring_clk);
      #(DRIVE);
      ring_in_valid = i < 6;
      ring_in_data = i < 6 ? bytes[i] : 8'd0;
      if (i == cut) begin
        #(1.0);
        ring_rst_n = 1'b0;
      end
      if (i == cut + hold) begin
        #(ring_half - DRIVE);
        ring_rst_n = 1'b1;
      end
    end
    repeat (100) @(posedge ring_clk);
    $display("[%0t] cycle %0d: frame cut by ring_rst_n, %0d frames seen after it", $time, cycle,
             frames - start);
    ring_tolerant = 1'b0;
  endtask

  // A write whose first byte follows the release of ring_rst_n by a set
  // number of idle ring cycles. From 8 cycles on it must be served, earlier
  // it may be lost, and then SCRATCH keeps its reset value.
  task automatic op_ringfirst(input logic [127:0] w);
    logic [7:0]  bytes [6];
    logic [2:0]  node;
    logic [7:0]  addr;
    logic [31:0] held;
    logic [1:0]  status;
    logic [31:0] value;
    bit          got;
    bit          answered;
    int          start;
    int          waited;
    node = w[114:112];
    addr = w[111:104];
    held = w[63:32];
    ring_frame(node, 1'b1, addr, w[31:0], bytes);
    @(negedge ring_clk);
    #(1.3);
    ring_rst_n = 1'b0;
    repeat (int'(w[79:72])) @(posedge ring_clk);
    #(DRIVE);
    start = frames;
    ring_rst_n = 1'b1;
    repeat (int'(w[87:80])) begin
      @(posedge ring_clk);
      #(DRIVE);
    end
    for (int i = 0; i < 6; i++) begin
      if (i != 0) begin
        @(posedge ring_clk);
        #(DRIVE);
      end
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(posedge ring_clk);
    #(DRIVE);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    waited = 0;
    while (frames == start && waited < 100) begin
      @(posedge ring_clk);
      waited++;
    end
    answered = frames != start;
    if (answered) begin
      if (last_bytes != 6 || last_frame[0] != {2'b01, node, 3'd0} || last_frame[1] != addr ||
          {last_frame[5], last_frame[4], last_frame[3], last_frame[2]} != held)
        fail($sformatf("write %0d ring cycles after ring_rst_n answered with %02h %02h %02h%02h%02h%02h",
                       w[87:80], last_frame[0], last_frame[1], last_frame[5], last_frame[4], last_frame[3],
                       last_frame[2]));
      $display("[%0t] cycle %0d: write %0d ring cycles after ring_rst_n completed", $time, cycle, w[87:80]);
    end else if (w[88]) begin
      fail($sformatf("write to node %0d register %02h %0d ring cycles after ring_rst_n was not served",
                     node, addr, w[87:80]));
    end else begin
      $display("[%0t] cycle %0d: write %0d ring cycles after ring_rst_n was ignored", $time, cycle,
               w[87:80]);
    end
    repeat (2) @(posedge ring_clk);
    ring_access(node, 1'b0, addr, 32'd0, 400, 1'b0, status, value, got);
    if (status != 2'd0 || !(value == held || (!answered && value == 32'd0)))
      fail($sformatf("after the write, node %0d register %02h reads %08h status %0d", node, addr,
                     value, status));
  endtask

  // A read of a clk register with rst_n falling a set number of ring cycles
  // after its first byte. It must complete, done or with status 1.
  task automatic op_reset_read(input logic [127:0] w);
    logic [2:0]  node;
    logic [7:0]  addr;
    logic [1:0]  status;
    logic [31:0] value;
    bit          got;
    node = w[114:112];
    addr = w[111:104];
    fork
      ring_access(node, 1'b0, addr, 32'd0, 400, 1'b0, status, value, got);
      begin
        repeat (int'(w[79:72])) @(posedge ring_clk);
        #(1.3);
        assert_reset(w[63:32]);
      end
    join
    if (status > 2'd1)
      fail($sformatf("read of node %0d register %02h cut by rst_n: status %0d", node, addr, status));
    $display("[%0t] cycle %0d: read of node %0d register %02h cut by rst_n: status %0d", $time, cycle, node,
             addr, status);
  endtask

  // a request for a node that does not exist comes back unchanged
  task automatic op_absent(input logic [127:0] w);
    logic [7:0] bytes [6];
    int         start;
    int         waited;
    ring_frame(w[114:112], 1'b0, w[111:104], 32'd0, bytes);
    start = frames;
    ring_send(bytes);
    waited = 0;
    while (frames == start && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    if (frames == start)
      fail($sformatf("request for absent node %0d was lost", w[114:112]));
    for (int i = 0; i < 6; i++)
      if (last_bytes != 6 || last_frame[i] != bytes[i])
        fail($sformatf("request for absent node %0d came back changed in byte %0d (%02h)", w[114:112], i,
                       last_frame[i]));
  endtask

  task automatic assert_reset(input logic [31:0] pointer);
    rst_n = 1'b0;
    for (int h = 0; h < 4; h++)
      fifo_read[h] = fifo_write[h];
    if (pointer != NO_DEADLINE)
      report_pointer = int'(pointer);
    $display("[%0t] cycle %0d: rst_n asserted", $time, cycle);
  endtask

  task automatic op_reset(input logic [127:0] w);
    if (!w[0]) begin
      @(negedge clk);
      #(clk_half * 0.4);
      assert_reset(w[63:32]);
    end else begin
      @(negedge clk);
      rst_n = 1'b1;
      $display("[%0t] rst_n released", $time);
    end
  endtask

  // Runs
  //   workload    even full-rate traffic, throughput
  //   random      strided pages, random-page throughput, counter carry
  //   filter      folding, replaced slots, saturation in every slot, demand
  //   quota       decay, own lowest, no way, fallback, wide occupancy
  //   backtoback  same-set distances 1 to 4, after sweep, list order
  //   report      back-pressure, dropped report, idle host
  //   reset       rst_n in mid-traffic, mid-report and mid-access
  //   ringreset   ring_rst_n in mid-frame, mid-traffic and at each node's decode, first frames
  //   registers   every register, clamp, unused bits, quotas, in reset
  //   mixed       hot and cold pages of four hosts

  task automatic run_script();
    logic [127:0] w;
    int pc;
    longint limit;
    pc = 0;
    forever begin
      w = script[pc];
      pc++;
      case (w[127:120])
        OP_END: begin
          if (received < int'(w[31:0]))
            fail($sformatf("%0d reports received, %0d expected", received, w[31:0]));
          return;
        end
        OP_REC:
          for (int i = 0; i < int'(w[95:80]); i++)
            push_record(int'(w[113:112]), {1'b0, w[47:0]});
        OP_AT:
          while (cycle < int'(w[31:0]))
            @(negedge clk);
        OP_DRAIN: begin
          limit = total_cycles + 200000;
          while (fifo_level(0) + fifo_level(1) + fifo_level(2) + fifo_level(3) != 0 || head_valid != 4'd0) begin
            @(negedge clk);
            if (total_cycles > limit)
              fail("heads never drained: credits are not coming back");
          end
          check_deadline(w[31:0], "traffic");
          wait_clk(int'(w[63:32]));
        end
        OP_RD:
          op_read(w);
        OP_WR:
          op_write(w);
        OP_REPORTS: begin
          while (received < int'(w[31:0])) begin
            @(negedge clk);
            if (w[63:32] != NO_DEADLINE && cycle > int'(w[63:32]))
              fail($sformatf("only %0d of %0d reports by cycle %0d", received, w[31:0], w[63:32]));
          end
        end
        OP_READY: begin
          ready_mode = int'(w[1:0]);
          ready_percent = int'(w[15:8]);
        end
        OP_WAIT:
          wait_clk(int'(w[31:0]));
        OP_RST:
          op_reset(w);
        OP_WORDS: begin
          while (word_index < int'(w[31:0])) begin
            @(negedge clk);
            if (cycle > int'(w[63:32]))
              fail($sformatf("report words did not reach %0d by cycle %0d", w[31:0], w[63:32]));
          end
        end
        OP_TRAFFIC: begin
          traffic_mode = int'(w[97:96]);
          if (traffic_mode != 0) begin
            traffic_figure = int'(w[87:80]);
            measure_start = int'(w[63:32]);
            measure_stop = int'(w[31:0]);
            measured = 0;
          end
        end
        OP_RINGCUT:
          op_ringcut(w);
        OP_RINGFIRST:
          op_ringfirst(w);
        OP_ABSENT:
          op_absent(w);
        OP_SPACING: begin
          int index;
          longint gap;
          index = int'(w[31:0]);
          while (presented < index + 2)
            @(negedge clk);
          gap = present_time[(index + 1) % 256] - present_time[index % 256];
          if (gap < longint'(w[63:32]) - longint'(w[71:64]) || gap > longint'(w[63:32]) + longint'(w[71:64]))
            fail($sformatf("reports %0d and %0d began %0d cycles apart, expected %0d", index, index + 1, gap,
                           w[63:32]));
          $display("[%0t] cycle %0d: reports %0d and %0d began %0d cycles apart", $time, cycle, index,
                   index + 1, gap);
        end
        OP_PHASE:
          $display("[%0t] cycle %0d: phase %0d", $time, cycle, w[31:0]);
        OP_CONFIG:
          watchdog_cycles = longint'(w[31:0]);
        OP_RSTREAD:
          op_reset_read(w);
        // A budget caps the records generated on a head since the start of
        // the run, so that a counter can be brought to a chosen value. A
        // budget of 0 lifts the cap.
        OP_BUDGET:
          for (int h = 0; h < 4; h++) begin
            budget[h] = w[24 * h +: 24] == 24'd0 ? NO_BUDGET : longint'(w[24 * h +: 24]);
            if (budget[h] < generated[h])
              fail($sformatf("head %0d budget of %0d records, but %0d are generated already", h, budget[h],
                             generated[h]));
          end
        default:
          fail($sformatf("unknown script operation %02h at %0d", w[127:120], pc - 1));
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    int lines;
    failed = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    head_valid = 4'd0;
    next_valid = 4'd0;
    next_ready = 1'b0;
    for (int h = 0; h < 4; h++) begin
      head_rec[h] = 48'd0;
      next_rec[h] = 48'd0;
      fifo_write[h] = 0;
      fifo_read[h] = 0;
      credits[h] = 0;
      accepted[h] = 0;
      tally_head[h] = 0;
      tally_slice[h] = 0;
      flagged[h] = 1'b0;
      rise_edge[h] = -1;
      credits_since_rise[h] = 0;
      generated[h] = 0;
      budget[h] = NO_BUDGET;
    end
    active_last = 4'd0;
    mig_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    cycle = 0;
    total_cycles = 0;
    watchdog_cycles = 100000;
    judging = 1'b0;
    reset_edges = 0;
    release_edges = 0;
    traffic_mode = 0;
    traffic_figure = 0;
    measure_start = 0;
    measure_stop = 0;
    measured = 0;
    ready_mode = 0;
    ready_percent = 100;
    lfsr = 16'hACE1;
    word_index = 0;
    report_pointer = 0;
    received = 0;
    presented = 0;
    stalled = 1'b0;
    held_data = 64'd0;
    held_last = 1'b0;
    frame_bytes = 0;
    last_bytes = 0;
    frames = 0;
    ring_tolerant = 1'b0;
    ring_judging = 1'b0;
    ring_reset_edges = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("deadline_slack=%d", deadline_slack))
      deadline_slack = 0;
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script[i] = {8'hFF, 120'd0};
    for (int i = 0; i < REPORT_DEPTH; i++)
      expected[i] = 64'hDEAD_DEAD_DEAD_DEAD;
    $readmemh({"tests/cases/", test_name, "_script.hex"}, script);
    $readmemh({"tests/cases/", test_name, "_reports.hex"}, expected);
    expected_count = 0;
    while (expected_count < REPORT_DEPTH / 194 && expected[expected_count * 194] != 64'hDEAD_DEAD_DEAD_DEAD)
      expected_count++;
    $display("test %s: %0d reports expected", test_name, expected_count);
    if (script[0][127:120] != OP_CONFIG)
      fail($sformatf("no script for test %s in tests/cases", test_name));

    // power-on reset of both domains
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    run_script();
    $display("test %s: %0d reports checked, %0d records accepted in %0d cycles", test_name, received,
             accepted[0] + accepted[1] + accepted[2] + accepted[3], total_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
