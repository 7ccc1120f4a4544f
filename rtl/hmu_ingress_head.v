// ============================================================================
// hmu_ingress_head.v : head path from input register to queues
// ============================================================================

module hmu_ingress_head (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         epoch_end,
  input         record_valid,
  input  [1:0]  record_host,
  input  [29:0] record_page,
  output        credit,
  input  [3:0]  queue_full,
  output [3:0]  queue_may_push,
  output [3:0]  queue_push,
  output [38:0] queue_word,
  output        update_sent
);

  wire [31:0] record_key;
  wire        source_valid;
  wire [31:0] source_key;
  wire [3:0]  source_count;
  wire        take;

  hmu_ingress_hash u_hash (
    .host (record_host),
    .page (record_page),
    .key  (record_key)
  );

  hmu_ingress_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_key   (record_key),
    .take         (take),
    .source_valid (source_valid),
    .source_key   (source_key),
    .source_count (source_count),
    .credit       (credit)
  );

  hmu_ingress_filter u_filter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .epoch_end      (epoch_end),
    .source_valid   (source_valid),
    .source_key     (source_key),
    .source_count   (source_count),
    .take           (take),
    .queue_full     (queue_full),
    .queue_may_push (queue_may_push),
    .queue_push     (queue_push),
    .queue_word     (queue_word),
    .update_sent    (update_sent)
  );

endmodule
