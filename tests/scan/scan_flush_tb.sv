// ============================================================================
// scan_flush_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam CHAINS   = 28;
  localparam PATTERN  = 320;
  localparam MAX_BITS = 8192;

  reg clk;
  reg ring_clk;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Shift mode throughout, functional inputs idle
  murrelet_hmu dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .head0_valid    (1'b0),
    .head0_rec      (48'd0),
    .head0_credit   (),
    .head0_active   (),
    .head1_valid    (1'b0),
    .head1_rec      (48'd0),
    .head1_credit   (),
    .head1_active   (),
    .head2_valid    (1'b0),
    .head2_rec      (48'd0),
    .head2_credit   (),
    .head2_active   (),
    .head3_valid    (1'b0),
    .head3_rec      (48'd0),
    .head3_credit   (),
    .head3_active   (),
    .mig_valid      (),
    .mig_data       (),
    .mig_last       (),
    .mig_ready      (1'b0),
    .mig_active     (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at 5 ns, in phase
  initial begin
    clk      = 1'b0;
    ring_clk = 1'b0;
  end

  always #2.5 begin
    clk      = ~clk;
    ring_clk = ~ring_clk;
  end

  // Chain table: length and inversions of each chain, scan_in to scan_out
  reg [31:0] table_words [0:2*CHAINS-1];
  integer length    [0:CHAINS-1];
  integer inverted  [0:CHAINS-1];
  integer checked   [0:CHAINS-1];
  integer errors    [0:CHAINS-1];
  integer opposite  [0:CHAINS-1];
  reg     stimulus  [0:CHAINS-1][0:MAX_BITS-1];

  string  table_file;
  integer longest;
  integer bits;
  integer chain;
  integer cycle;
  integer index;
  integer seed;
  integer failures;
  reg     expected;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan_flush: no +chains=FILE");
      $fatal(1);
    end
    for (index = 0; index < 2 * CHAINS; index = index + 1) begin
      table_words[index] = 32'hffffffff;
    end
    $readmemh(table_file, table_words);

    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain]   = table_words[2 * chain];
      inverted[chain] = table_words[2 * chain + 1] & 1;
      if (table_words[2 * chain] == 32'hffffffff || length[chain] < 1) begin
        $display("scan_flush: chain %0d missing from %s", chain, table_file);
        $fatal(1);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    bits = longest + PATTERN;
    if (bits > MAX_BITS) begin
      $display("scan_flush: %0d bits exceed the stimulus store", bits);
      $fatal(1);
    end

    // A lone 1 in zeros, a lone 0 in ones, then random bits
    seed = 7;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (index = 0; index < bits; index = index + 1) begin
        if (index < 32) begin
          stimulus[chain][index] = (index == 3 + chain % 8);
        end else if (index < 64) begin
          stimulus[chain][index] = (index != 35 + chain % 8);
        end else begin
          stimulus[chain][index] = $random(seed) & 1;
        end
      end
      checked[chain]  = 0;
      errors[chain]   = 0;
      opposite[chain] = 0;
    end

    // Shift: bit k enters before edge k and leaves after edge k + length - 1
    scan_in = '0;
    @(negedge clk);
    for (cycle = 0; cycle < bits + longest; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = cycle < bits ? stimulus[chain][cycle] : 1'b0;
      end
      @(posedge clk);
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        index = cycle - length[chain] + 1;
        if (index >= 0 && index < bits) begin
          expected = stimulus[chain][index] ^ inverted[chain][0];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan_flush: chain %0d bit %0d: scan_out %b, expected %b",
                       chain, index, scan_out[chain], expected);
            end
            errors[chain] = errors[chain] + 1;
          end
          if (scan_out[chain] === ~expected) begin
            opposite[chain] = opposite[chain] + 1;
          end
        end
      end
      @(negedge clk);
    end

    // Verdict
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %2d  length %4d  inversions %s  checked %4d  mismatches %4d",
               chain, length[chain], inverted[chain] ? "odd " : "even", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < bits) begin
        failures = failures + 1;
        if (opposite[chain] == checked[chain]) begin
          $display("scan_flush: chain %0d returns the complement, one inversion off", chain);
        end
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failures, failures);
    if (failures != 0) begin
      $display("SCAN_FLUSH FAIL");
      $fatal(1);
    end
    $display("SCAN_FLUSH PASS");
    $finish;
  end

endmodule
