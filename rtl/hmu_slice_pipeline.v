// ============================================================================
// hmu_slice_pipeline.v : count table and update pipeline
// ============================================================================

module hmu_slice_pipeline (
  input              clk,
  input              rst_n,
  input              scan_en,

  // issue
  input              clearing,
  input      [6:0]   clear_address,
  input              issue_update,
  input              issue_sweep,
  input      [7:0]   sweep_set,
  input              sweep_last,
  input      [37:0]  queue_head,

  // quotas
  input              quota_load,
  input      [43:0]  quota_value,

  // status
  output     [43:0]  occupancy,
  output reg         event_update,
  output reg         event_decay,
  output reg         event_noway,
  output reg [39:0]  epoch_demand,

  // sweep offers, bit 4h+w for host h and way w
  output reg [15:0]  offer_valid,
  output reg [39:0]  offer_key,
  output reg [79:0]  offer_tag,
  output reg [7:0]   offer_set,
  output reg         offer_last
);

  // Table entry in each 32-bit half of a word: tag 31:12, host 11:10,
  // count 9:0. Set 2k is held in bits 31:0 and set 2k+1 in bits 63:32.

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  // input register
  reg         input_update;
  reg         input_sweep;
  reg         input_last;
  reg [1:0]   input_host;
  reg [19:0]  input_tag;
  reg [7:0]   input_set;
  reg [7:0]   input_increment;

  // read stage
  reg         access_update;
  reg         access_sweep;
  reg         access_last;
  reg [3:0]   access_take;
  reg [1:0]   access_host;
  reg [19:0]  access_tag;
  reg [7:0]   access_set;
  reg [7:0]   access_increment;

  // read-data register
  reg         stage_update;
  reg         stage_sweep;
  reg         stage_last;
  reg         stage_forward;
  reg [1:0]   stage_host;
  reg [19:0]  stage_tag;
  reg [7:0]   stage_set;
  reg [7:0]   stage_increment;
  reg [127:0] stage_data;
  reg [21:0]  stage_flags;
  reg [11:0]  stage_free;

  // write register and retired result
  reg         write_valid;
  reg [3:0]   write_way;
  reg [11:0]  write_flags;
  reg [7:0]   write_set;
  reg [127:0] write_data;
  reg [127:0] retired_data;

  wire input_valid  = input_update | input_sweep;
  wire access_valid = access_update | access_sweep;
  wire stage_valid  = stage_update | stage_sweep;

  // ==========================================================================
  // Input register
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      input_update <= 1'b0;
      input_sweep  <= 1'b0;
      input_last   <= 1'b0;
    end else begin
      input_update <= issue_update;
      input_sweep  <= issue_sweep;
      input_last   <= issue_sweep & sweep_last;
    end
  end

  always @(posedge clk) begin
    input_host      <= queue_head[37:36];
    input_tag       <= queue_head[35:16];
    input_set       <= issue_sweep ? sweep_set : queue_head[15:8];
    input_increment <= queue_head[7:0];
  end

  // ==========================================================================
  // Table
  // ==========================================================================

  wire [255:0] read_word;
  wire [63:0]  half_mask     = clearing ? {64{1'b1}} : (write_set[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}});
  wire [6:0]   write_address = clearing ? clear_address : write_set[7:1];

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_table
      wire [31:0] write_entry = write_data[32*w +: 32] & {32{~clearing}};

      hmu_sram_128x64 u_way (
        .clk           (clk),
        .read_enable   (input_valid),
        .read_address  (input_set[7:1]),
        .read_data     (read_word[64*w +: 64]),
        .write_enable  (write_way[w] | clearing),
        .write_address (write_address),
        .write_data    ({write_entry, write_entry}),
        .write_mask    (half_mask)
      );
    end
  endgenerate

  // ==========================================================================
  // Read stage
  // ==========================================================================

  // Forwarding is decided while the read is issued: by the time the data
  // returns, the update now in the stage has moved to the write register
  // and the one in the write register has retired, and the read saw
  // neither write. The source of each returned set is kept one-hot
  // (write, retired, upper half, lower half) to keep the merge shallow.
  wire take_write   = stage_valid & (input_set == stage_set);
  wire take_retired = ~take_write & write_valid & (input_set == write_set);
  wire take_memory  = ~take_write & ~take_retired;

  always @(posedge clk) begin
    if (!rst_n) begin
      access_update <= 1'b0;
      access_sweep  <= 1'b0;
      access_last   <= 1'b0;
      access_take   <= 4'd0;
    end else begin
      access_update <= input_update;
      access_sweep  <= input_sweep;
      access_last   <= input_last;
      access_take   <= {take_write, take_retired, take_memory & input_set[0], take_memory & ~input_set[0]};
    end
  end

  always @(posedge clk) begin
    access_host      <= input_host;
    access_tag       <= input_tag;
    access_set       <= input_set;
    access_increment <= input_increment;
  end

  // set data with the two newest results merged in
  wire [127:0] merged;

  generate
    for (w = 0; w < 4; w = w + 1) begin : g_merge
      assign merged[32*w +: 32] = ({32{access_take[3]}} & write_data[32*w +: 32])
                                | ({32{access_take[2]}} & retired_data[32*w +: 32])
                                | ({32{access_take[1]}} & read_word[64*w+32 +: 32])
                                | ({32{access_take[0]}} & read_word[64*w +: 32]);
    end
  endgenerate

  // compare flags for the update stage
  wire [21:0] read_flags;

  hmu_slice_match u_read_match (
    .entries    (merged),
    .host       (access_host),
    .tag        (access_tag),
    .increment  (access_increment),
    .filled     (read_flags[3:0]),
    .hit        (read_flags[7:4]),
    .own        (read_flags[11:8]),
    .low_enough (read_flags[15:12]),
    .order      (read_flags[21:16])
  );

  // entries the sweep frees (count 1), per host
  wire [11:0] free_count;

  genvar h;
  generate
    for (h = 0; h < 4; h = h + 1) begin : g_free
      wire [3:0] ends;

      for (w = 0; w < 4; w = w + 1) begin : g_way
        assign ends[w] = (merged[32*w +: 10] == 10'd1) & (merged[32*w+10 +: 2] == h);
      end

      assign free_count[3*h+2] = &ends;
      assign free_count[3*h+1] = ((ends[0] ^ ends[1]) & (ends[2] ^ ends[3])) | ((ends[0] & ends[1]) ^ (ends[2] & ends[3]));
      assign free_count[3*h]   = ^ends;
    end
  endgenerate

  // ==========================================================================
  // Read-data register
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_update  <= 1'b0;
      stage_sweep   <= 1'b0;
      stage_last    <= 1'b0;
      stage_forward <= 1'b0;
    end else begin
      stage_update  <= access_update;
      stage_sweep   <= access_sweep;
      stage_last    <= access_last;
      stage_forward <= access_valid & stage_valid & (access_set == stage_set);
    end
  end

  always @(posedge clk) begin
    stage_host      <= access_host;
    stage_tag       <= access_tag;
    stage_set       <= access_set;
    stage_increment <= access_increment;
    stage_data      <= merged;
    stage_flags     <= read_flags;
    stage_free      <= free_count;
  end

  // ==========================================================================
  // Update stage
  // ==========================================================================

  wire [3:0]   under;
  wire [127:0] result;
  wire [3:0]   result_way;
  wire [11:0]  result_flags;
  wire         miss;
  wire         gain;
  wire [3:0]   loss;
  wire         drop_decay;
  wire         drop_noway;

  hmu_slice_update u_update (
    .update       (stage_update),
    .sweep        (stage_sweep),
    .host         (stage_host),
    .tag          (stage_tag),
    .increment    (stage_increment),
    .forward      (stage_forward),
    .stage_data   (stage_data),
    .stage_flags  (stage_flags),
    .write_data   (write_data),
    .write_flags  (write_flags),
    .under        (under),
    .next_host    (access_host),
    .next_tag     (access_tag),
    .result       (result),
    .write_way    (result_way),
    .result_flags (result_flags),
    .miss         (miss),
    .gain         (gain),
    .loss         (loss),
    .drop_decay   (drop_decay),
    .drop_noway   (drop_noway)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_way   <= 4'd0;
    end else begin
      write_valid <= stage_valid;
      write_way   <= result_way;
    end
  end

  always @(posedge clk) begin
    write_set    <= stage_set;
    write_data   <= result;
    write_flags  <= result_flags;
    retired_data <= write_data;
  end

  // ==========================================================================
  // Quotas and occupancy
  // ==========================================================================

  reg  [43:0] quota;
  wire        quota_enable = ~rst_n | quota_load;
  wire        quota_clk;

  hmu_clock_gate u_gate_quota (
    .clk         (clk),
    .enable      (quota_enable),
    .test_enable (scan_en),
    .gated_clk   (quota_clk)
  );

  always @(posedge quota_clk) begin
    if (!rst_n) begin
      quota <= {4{11'd256}};
    end else begin
      quota <= quota_value;
    end
  end

  // The occupancy register runs one update behind: the change of the
  // update in the stage is registered and added in the next cycle, so the
  // update's late decision only reaches a flop. The quota flag for each
  // kind of change that can be pending is formed a cycle ahead from one
  // subtract of registers, and the pending change picks one at the start
  // of the next update. A new quota takes effect two cycles after its
  // boundary register.
  generate
    for (h = 0; h < 4; h = h + 1) begin : g_occupancy
      reg         [10:0] count;
      reg                pending_none;
      reg                pending_plus;
      reg                pending_minus;
      reg                pending_sweep;
      reg         [2:0]  pending_free;
      reg         [3:0]  fits;
      wire        [10:0] plus     = count + 11'd1;
      wire        [10:0] minus    = count - 11'd1;
      wire        [10:0] swept    = count - {8'd0, pending_free};
      wire signed [11:0] margin   = {1'b0, quota[11*h +: 11]} - {1'b0, count};
      wire        [2:0]  freeing  = stage_free[3*h +: 3];
      wire               increase = gain & (stage_host == h);
      wire               decrease = loss[h];
      wire        [10:0] above;
      reg         [5:0]  window;
      reg                fits_swept;

      // above bit i: count + i - 8 is below the quota
      genvar i;
      for (i = 0; i < 11; i = i + 1) begin : g_above
        assign above[i] = (margin > i - 8);
      end

      // window bit k: the count after the pending change, plus k - 4, is below the quota
      always @(*) begin
        window = ({6{pending_none}} & above[9:4]) | ({6{pending_plus}} & above[10:5]) | ({6{pending_minus}} & above[8:3]);
        case (pending_free)
          3'd0:    window = window | ({6{pending_sweep}} & above[9:4]);
          3'd1:    window = window | ({6{pending_sweep}} & above[8:3]);
          3'd2:    window = window | ({6{pending_sweep}} & above[7:2]);
          3'd3:    window = window | ({6{pending_sweep}} & above[6:1]);
          default: window = window | ({6{pending_sweep}} & above[5:0]);
        endcase
        case (freeing)
          3'd0:    fits_swept = window[4];
          3'd1:    fits_swept = window[3];
          3'd2:    fits_swept = window[2];
          3'd3:    fits_swept = window[1];
          default: fits_swept = window[0];
        endcase
      end

      assign under[h] = (pending_none & fits[0]) | (pending_plus & fits[1]) | (pending_minus & fits[2]) | (pending_sweep & fits[3]);

      always @(posedge clk) begin
        if (!rst_n) begin
          count         <= 11'd0;
          fits          <= 4'b1111;
          pending_none  <= 1'b1;
          pending_plus  <= 1'b0;
          pending_minus <= 1'b0;
          pending_sweep <= 1'b0;
          pending_free  <= 3'd0;
        end else begin
          count         <= ({11{pending_none}} & count) | ({11{pending_plus}} & plus) | ({11{pending_minus}} & minus) | ({11{pending_sweep}} & swept);
          fits          <= {fits_swept, window[3], window[5], window[4]};
          pending_none  <= ~stage_sweep & ~(increase ^ decrease);
          pending_plus  <= ~stage_sweep & increase & ~decrease;
          pending_minus <= ~stage_sweep & decrease & ~increase;
          pending_sweep <= stage_sweep;
          pending_free  <= freeing;
        end
      end

      assign occupancy[11*h +: 11] = count;
    end
  endgenerate

  // ==========================================================================
  // Demand and counter events
  // ==========================================================================

  // demand of the epoch, restarted by the first sweep step
  wire [39:0] demand;
  wire        epoch_turn = stage_sweep & (stage_set == 8'd0);

  generate
    for (h = 0; h < 4; h = h + 1) begin : g_demand
      reg [9:0] misses;

      always @(posedge clk) begin
        if (!rst_n) begin
          misses <= 10'd0;
        end else if (epoch_turn) begin
          misses <= 10'd0;
        end else if (miss & (stage_host == h) & (misses != 10'd1023)) begin
          misses <= misses + 10'd1;
        end
      end

      assign demand[10*h +: 10] = misses;
    end
  endgenerate

  wire demand_load = ~rst_n | epoch_turn;
  wire demand_clk;

  hmu_clock_gate u_gate_demand (
    .clk         (clk),
    .enable      (demand_load),
    .test_enable (scan_en),
    .gated_clk   (demand_clk)
  );

  always @(posedge demand_clk) begin
    if (!rst_n) begin
      epoch_demand <= 40'd0;
    end else begin
      epoch_demand <= demand;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      event_update <= 1'b0;
      event_decay  <= 1'b0;
      event_noway  <= 1'b0;
    end else begin
      event_update <= stage_update;
      event_decay  <= drop_decay;
      event_noway  <= drop_noway;
    end
  end

  // ==========================================================================
  // Sweep offers
  // ==========================================================================

  // Sweep steps never take the forward path (distinct sets, and a gap
  // ahead of the first), so the offers come straight from the stage data.
  wire [15:0] offer_next;

  generate
    for (h = 0; h < 4; h = h + 1) begin : g_offer_host
      for (w = 0; w < 4; w = w + 1) begin : g_offer_way
        assign offer_next[4*h+w] = stage_sweep & stage_flags[w] & (stage_data[32*w+10 +: 2] == h);
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 16'd0;
      offer_last  <= 1'b0;
    end else begin
      offer_valid <= offer_next;
      offer_last  <= stage_sweep & stage_last;
    end
  end

  always @(posedge clk) begin
    offer_key <= {stage_data[105:96], stage_data[73:64], stage_data[41:32], stage_data[9:0]};
    offer_tag <= {stage_data[127:108], stage_data[95:76], stage_data[63:44], stage_data[31:12]};
    offer_set <= stage_set;
  end

endmodule
