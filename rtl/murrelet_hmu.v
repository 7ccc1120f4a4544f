// ============================================================================
// murrelet_hmu.v : Murrelet-HMU top level
// ============================================================================

module murrelet_hmu (
  input         clk,
  input         rst_n,
  input         ring_clk,
  input         ring_rst_n,
  input         head0_valid,
  input  [47:0] head0_rec,
  output        head0_credit,
  output        head0_active,
  input         head1_valid,
  input  [47:0] head1_rec,
  output        head1_credit,
  output        head1_active,
  input         head2_valid,
  input  [47:0] head2_rec,
  output        head2_credit,
  output        head2_active,
  input         head3_valid,
  input  [47:0] head3_rec,
  output        head3_credit,
  output        head3_active,
  output        mig_valid,
  output [63:0] mig_data,
  output        mig_last,
  input         mig_ready,
  output        mig_active,
  input         ring_in_valid,
  input  [7:0]  ring_in_data,
  output        ring_out_valid,
  output [7:0]  ring_out_data,
  input         scan_en,
  input  [27:0] scan_in,
  output [27:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire clk_rst_sync_n;
  wire ring_rst_sync_n;

  hmu_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (clk_rst_sync_n)
  );

  hmu_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .rst_sync_n (ring_rst_sync_n)
  );

  // The partitions register their reset once more, so the top's own logic
  // takes one extra stage to leave reset in the same cycle
  reg partition_rst_n;
  reg top_rst_n;
  reg partition_ring_rst_n;
  reg top_ring_rst_n;

  always @(posedge clk) begin
    partition_rst_n <= clk_rst_sync_n;
    top_rst_n       <= partition_rst_n;
  end

  always @(posedge ring_clk) begin
    partition_ring_rst_n <= ring_rst_sync_n;
    top_ring_rst_n       <= partition_ring_rst_n;
  end

  // ==========================================================================
  // Register ring node and registers
  // ==========================================================================

  wire        node_ring_valid;
  wire [7:0]  node_ring_data;
  wire        reg_valid;
  wire        reg_write;
  wire [7:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire        reg_error;

  hmu_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (top_ring_rst_n),
    .node_id        (3'd0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (node_ring_valid),
    .ring_out_data  (node_ring_data),
    .clk            (clk),
    .rst_n          (top_rst_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  wire [19:0] epoch_cycles;
  wire [31:0] epoch_count;
  wire [31:0] reports_dropped;
  wire        quota_fixed_mode;
  wire [43:0] quota_fixed;
  wire        quota_valid;
  wire [43:0] quota_data;

  hmu_top_regs u_regs (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .epoch_count      (epoch_count),
    .reports_dropped  (reports_dropped),
    .quota_in_force   (quota_data),
    .epoch_cycles     (epoch_cycles),
    .quota_fixed_mode (quota_fixed_mode),
    .quota_fixed      (quota_fixed)
  );

  // ==========================================================================
  // Epoch timer
  // ==========================================================================

  wire epoch_end;

  hmu_top_epoch u_epoch (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .epoch_cycles (epoch_cycles),
    .epoch_end    (epoch_end),
    .epoch_count  (epoch_count)
  );

  // ==========================================================================
  // List streams and merge
  // ==========================================================================

  wire        lst0_valid;
  wire [40:0] lst0_data;
  wire        lst0_credit;
  wire        lst1_valid;
  wire [40:0] lst1_data;
  wire        lst1_credit;
  wire        lst2_valid;
  wire [40:0] lst2_data;
  wire        lst2_credit;
  wire        lst3_valid;
  wire [40:0] lst3_data;
  wire        lst3_credit;

  wire [3:0]  head_valid;
  wire [40:0] head0_data;
  wire [40:0] head1_data;
  wire [40:0] head2_data;
  wire [40:0] head3_data;
  wire [3:0]  head_pop;

  hmu_top_list_fifo u_list0 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .lst_valid  (lst0_valid),
    .lst_data   (lst0_data),
    .lst_credit (lst0_credit),
    .pop        (head_pop[0]),
    .scan_en    (scan_en),
    .head_valid (head_valid[0]),
    .head_data  (head0_data)
  );

  hmu_top_list_fifo u_list1 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .lst_valid  (lst1_valid),
    .lst_data   (lst1_data),
    .lst_credit (lst1_credit),
    .pop        (head_pop[1]),
    .scan_en    (scan_en),
    .head_valid (head_valid[1]),
    .head_data  (head1_data)
  );

  hmu_top_list_fifo u_list2 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .lst_valid  (lst2_valid),
    .lst_data   (lst2_data),
    .lst_credit (lst2_credit),
    .pop        (head_pop[2]),
    .scan_en    (scan_en),
    .head_valid (head_valid[2]),
    .head_data  (head2_data)
  );

  hmu_top_list_fifo u_list3 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .lst_valid  (lst3_valid),
    .lst_data   (lst3_data),
    .lst_credit (lst3_credit),
    .pop        (head_pop[3]),
    .scan_en    (scan_en),
    .head_valid (head_valid[3]),
    .head_data  (head3_data)
  );

  wire        merge_enable;
  wire        any_head;
  wire        merge_end_now;
  wire        entry_valid;
  wire [1:0]  entry_slice;
  wire [39:0] entry_word;
  wire        merge_end;

  hmu_top_merge u_merge (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .enable      (merge_enable),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head0_data  (head0_data),
    .head1_data  (head1_data),
    .head2_data  (head2_data),
    .head3_data  (head3_data),
    .pop         (head_pop),
    .any_head    (any_head),
    .end_now     (merge_end_now),
    .entry_valid (entry_valid),
    .entry_slice (entry_slice),
    .entry_word  (entry_word),
    .end_valid   (merge_end)
  );

  // ==========================================================================
  // Quotas
  // ==========================================================================

  hmu_top_quota u_quota (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .epoch_end    (epoch_end),
    .fixed_mode   (quota_fixed_mode),
    .fixed_quota  (quota_fixed),
    .demand_valid (merge_end_now),
    .demand0      (head0_data[39:0]),
    .demand1      (head1_data[39:0]),
    .demand2      (head2_data[39:0]),
    .demand3      (head3_data[39:0]),
    .quota_valid  (quota_valid),
    .quota_data   (quota_data)
  );

  // ==========================================================================
  // Report writer, banks and migration port
  // ==========================================================================

  wire        write_valid;
  wire        write_bank;
  wire [7:0]  write_address;
  wire [63:0] write_data;
  wire        pending_valid;
  wire        pending_bank;
  wire        report_take;
  wire        read_busy;
  wire        read_bank;
  wire        read_enable;
  wire [7:0]  read_address;
  wire [63:0] bank0_read_data;
  wire [63:0] bank1_read_data;

  hmu_top_report_writer u_writer (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .any_head        (any_head),
    .entry_valid     (entry_valid),
    .entry_slice     (entry_slice),
    .entry_word      (entry_word),
    .end_valid       (merge_end),
    .read_busy       (read_busy),
    .read_bank       (read_bank),
    .report_take     (report_take),
    .merge_enable    (merge_enable),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .pending_valid   (pending_valid),
    .pending_bank    (pending_bank),
    .reports_dropped (reports_dropped)
  );

  hmu_top_migration_reader u_reader (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .pending_valid   (pending_valid),
    .pending_bank    (pending_bank),
    .report_take     (report_take),
    .read_busy       (read_busy),
    .read_bank       (read_bank),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .bank0_read_data (bank0_read_data),
    .bank1_read_data (bank1_read_data),
    .mig_valid       (mig_valid),
    .mig_data        (mig_data),
    .mig_last        (mig_last),
    .mig_ready       (mig_ready),
    .mig_active      (mig_active)
  );

  // The writer and the reader never use the same bank in one cycle
  wire bank0_write = write_valid & ~write_bank;
  wire bank1_write = write_valid & write_bank;
  wire bank0_read  = read_enable & ~read_bank;
  wire bank1_read  = read_enable & read_bank;

  hmu_sram_256x64 u_bank0 (
    .clk          (clk),
    .enable       (bank0_write | bank0_read),
    .write_enable (bank0_write),
    .address      (bank0_write ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (bank0_read_data)
  );

  hmu_sram_256x64 u_bank1 (
    .clk          (clk),
    .enable       (bank1_write | bank1_read),
    .write_enable (bank1_write),
    .address      (bank1_write ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (bank1_read_data)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  wire        upd0_valid;
  wire [38:0] upd0_data;
  wire        upd0_credit;
  wire        upd1_valid;
  wire [38:0] upd1_data;
  wire        upd1_credit;
  wire        upd2_valid;
  wire [38:0] upd2_data;
  wire        upd2_credit;
  wire        upd3_valid;
  wire [38:0] upd3_data;
  wire        upd3_credit;

  wire        ingress_ring_valid;
  wire [7:0]  ingress_ring_data;
  wire        slice0_ring_valid;
  wire [7:0]  slice0_ring_data;
  wire        slice1_ring_valid;
  wire [7:0]  slice1_ring_data;
  wire        slice2_ring_valid;
  wire [7:0]  slice2_ring_data;
  wire        slice3_ring_valid;
  wire [7:0]  slice3_ring_data;

  hmu_ingress u_ingress (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (partition_ring_rst_n),
    .head0_valid    (head0_valid),
    .head0_rec      (head0_rec),
    .head0_credit   (head0_credit),
    .head0_active   (head0_active),
    .head1_valid    (head1_valid),
    .head1_rec      (head1_rec),
    .head1_credit   (head1_credit),
    .head1_active   (head1_active),
    .head2_valid    (head2_valid),
    .head2_rec      (head2_rec),
    .head2_credit   (head2_credit),
    .head2_active   (head2_active),
    .head3_valid    (head3_valid),
    .head3_rec      (head3_rec),
    .head3_credit   (head3_credit),
    .head3_active   (head3_active),
    .epoch_end      (epoch_end),
    .upd0_valid     (upd0_valid),
    .upd0_data      (upd0_data),
    .upd0_credit    (upd0_credit),
    .upd1_valid     (upd1_valid),
    .upd1_data      (upd1_data),
    .upd1_credit    (upd1_credit),
    .upd2_valid     (upd2_valid),
    .upd2_data      (upd2_data),
    .upd2_credit    (upd2_credit),
    .upd3_valid     (upd3_valid),
    .upd3_data      (upd3_data),
    .upd3_credit    (upd3_credit),
    .ring_in_valid  (node_ring_valid),
    .ring_in_data   (node_ring_data),
    .ring_out_valid (ingress_ring_valid),
    .ring_out_data  (ingress_ring_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:4]),
    .scan_out       (scan_out[11:4])
  );

  // Ring order: ingress, slice 0, slice 1, slice 3, slice 2
  hmu_slice u_slice0 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (partition_ring_rst_n),
    .slice_id       (2'd0),
    .upd_valid      (upd0_valid),
    .upd_data       (upd0_data),
    .upd_credit     (upd0_credit),
    .lst_valid      (lst0_valid),
    .lst_data       (lst0_data),
    .lst_credit     (lst0_credit),
    .quota_valid    (quota_valid),
    .quota_data     (quota_data),
    .ring_in_valid  (ingress_ring_valid),
    .ring_in_data   (ingress_ring_data),
    .ring_out_valid (slice0_ring_valid),
    .ring_out_data  (slice0_ring_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  hmu_slice u_slice1 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (partition_ring_rst_n),
    .slice_id       (2'd1),
    .upd_valid      (upd1_valid),
    .upd_data       (upd1_data),
    .upd_credit     (upd1_credit),
    .lst_valid      (lst1_valid),
    .lst_data       (lst1_data),
    .lst_credit     (lst1_credit),
    .quota_valid    (quota_valid),
    .quota_data     (quota_data),
    .ring_in_valid  (slice0_ring_valid),
    .ring_in_data   (slice0_ring_data),
    .ring_out_valid (slice1_ring_valid),
    .ring_out_data  (slice1_ring_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  hmu_slice u_slice2 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (partition_ring_rst_n),
    .slice_id       (2'd2),
    .upd_valid      (upd2_valid),
    .upd_data       (upd2_data),
    .upd_credit     (upd2_credit),
    .lst_valid      (lst2_valid),
    .lst_data       (lst2_data),
    .lst_credit     (lst2_credit),
    .quota_valid    (quota_valid),
    .quota_data     (quota_data),
    .ring_in_valid  (slice3_ring_valid),
    .ring_in_data   (slice3_ring_data),
    .ring_out_valid (slice2_ring_valid),
    .ring_out_data  (slice2_ring_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  hmu_slice u_slice3 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (partition_ring_rst_n),
    .slice_id       (2'd3),
    .upd_valid      (upd3_valid),
    .upd_data       (upd3_data),
    .upd_credit     (upd3_credit),
    .lst_valid      (lst3_valid),
    .lst_data       (lst3_data),
    .lst_credit     (lst3_credit),
    .quota_valid    (quota_valid),
    .quota_data     (quota_data),
    .ring_in_valid  (slice1_ring_valid),
    .ring_in_data   (slice1_ring_data),
    .ring_out_valid (slice3_ring_valid),
    .ring_out_data  (slice3_ring_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  // ==========================================================================
  // Ring exit and scan
  // ==========================================================================

  reg       ring_exit_valid;
  reg [7:0] ring_exit_data;

  // Reset straight from the synchronizer, so the pins go quiet on the first
  // ring_clk edge after ring_rst_n falls
  always @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_exit_valid <= 1'b0;
    end else begin
      ring_exit_valid <= slice2_ring_valid;
    end
  end

  always @(posedge ring_clk) begin
    ring_exit_data <= slice2_ring_data;
  end

  assign ring_out_valid = ring_exit_valid;
  assign ring_out_data  = ring_exit_data;

  // Own chains are stitched in the layout flow
  assign scan_out[3:0] = 4'b0000;

endmodule
