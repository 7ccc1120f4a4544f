// ============================================================================
// hmu_slice.v : count slice with update pipeline and sweep
// ============================================================================

module hmu_slice #(
  parameter LIST_DEPTH = 24
) (
  input         clk,
  input         rst_n,
  input         ring_clk,
  input         ring_rst_n,
  input  [1:0]  slice_id,
  input         upd_valid,
  input  [38:0] upd_data,
  output        upd_credit,
  output        lst_valid,
  output [40:0] lst_data,
  input         lst_credit,
  input         quota_valid,
  input  [43:0] quota_data,
  input         ring_in_valid,
  input  [7:0]  ring_in_data,
  output        ring_out_valid,
  output [7:0]  ring_out_data,
  input         scan_en,
  input  [3:0]  scan_in,
  output [3:0]  scan_out
);

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  reg        reset_n;
  reg        ring_reset_n;
  reg        update_valid;
  reg [38:0] update_word;
  reg        list_credit;
  reg        quota_update;
  reg [43:0] quota_word;
  reg        ring_valid;
  reg [7:0]  ring_byte;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  always @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
      list_credit  <= 1'b0;
      quota_update <= 1'b0;
    end else begin
      update_valid <= upd_valid;
      list_credit  <= lst_credit;
      quota_update <= quota_valid;
    end
  end

  always @(posedge clk) begin
    update_word <= upd_data;
    quota_word  <= quota_data;
  end

  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_valid <= 1'b0;
    end else begin
      ring_valid <= ring_in_valid;
    end
  end

  always @(posedge ring_clk) begin
    ring_byte <= ring_in_data;
  end

  // ==========================================================================
  // Update queue and control
  // ==========================================================================

  wire [38:0] queue_head;
  wire        queue_empty;
  wire        queue_pop;
  wire        stream_end;
  wire        clearing;
  wire [6:0]  clear_address;
  wire        issue_update;
  wire        issue_sweep;
  wire [7:0]  sweep_set;
  wire        sweep_last;

  hmu_slice_fifo #(.ADDRESS_BITS(3), .WIDTH(39)) u_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (update_valid),
    .push_data (update_word),
    .pop       (queue_pop),
    .head      (queue_head),
    .empty     (queue_empty)
  );

  hmu_slice_control #(.QUEUE_DEPTH(8)) u_control (
    .clk           (clk),
    .rst_n         (reset_n),
    .queue_empty   (queue_empty),
    .queue_marker  (queue_head[38]),
    .stream_end    (stream_end),
    .queue_pop     (queue_pop),
    .clearing      (clearing),
    .clear_address (clear_address),
    .issue_update  (issue_update),
    .issue_sweep   (issue_sweep),
    .sweep_set     (sweep_set),
    .sweep_last    (sweep_last),
    .upd_credit    (upd_credit)
  );

  // ==========================================================================
  // Count table
  // ==========================================================================

  wire [43:0] occupancy;
  wire        event_update;
  wire        event_decay;
  wire        event_noway;
  wire [39:0] epoch_demand;
  wire [15:0] offer_valid;
  wire [39:0] offer_key;
  wire [79:0] offer_tag;
  wire [7:0]  offer_set;
  wire        offer_last;

  hmu_slice_pipeline u_pipeline (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .clearing      (clearing),
    .clear_address (clear_address),
    .issue_update  (issue_update),
    .issue_sweep   (issue_sweep),
    .sweep_set     (sweep_set),
    .sweep_last    (sweep_last),
    .queue_head    (queue_head[37:0]),
    .quota_load    (quota_update),
    .quota_value   (quota_word),
    .occupancy     (occupancy),
    .event_update  (event_update),
    .event_decay   (event_decay),
    .event_noway   (event_noway),
    .epoch_demand  (epoch_demand),
    .offer_valid   (offer_valid),
    .offer_key     (offer_key),
    .offer_tag     (offer_tag),
    .offer_set     (offer_set),
    .offer_last    (offer_last)
  );

  // ==========================================================================
  // Lists and stream
  // ==========================================================================

  hmu_slice_stream #(.LIST_DEPTH(LIST_DEPTH)) u_stream (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .offer_valid  (offer_valid),
    .offer_key    (offer_key),
    .offer_tag    (offer_tag),
    .offer_set    (offer_set),
    .offer_last   (offer_last),
    .epoch_demand (epoch_demand),
    .credit       (list_credit),
    .stream_end   (stream_end),
    .lst_valid    (lst_valid),
    .lst_data     (lst_data)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  wire        reg_write;
  wire [7:0]  reg_addr;
  wire [31:0] reg_rdata;
  wire        reg_error;

  hmu_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .node_id        ({1'b1, slice_id}),
    .ring_in_valid  (ring_valid),
    .ring_in_data   (ring_byte),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (reset_n),
    .reg_valid      (),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  hmu_slice_registers u_registers (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .event_update (event_update),
    .event_decay  (event_decay),
    .event_noway  (event_noway),
    .occupancy    (occupancy),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error)
  );

  // scan chains are stitched in the layout flow
  assign scan_out = 4'b0000;

endmodule
