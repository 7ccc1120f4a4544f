// ============================================================================
// hmu_top_regs.v : top register block, clk domain
// ============================================================================

module hmu_top_regs (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             reg_valid,
  input             reg_write,
  input      [7:0]  reg_addr,
  input      [31:0] reg_wdata,
  output reg [31:0] reg_rdata,
  output reg        reg_error,
  input      [31:0] epoch_count,
  input      [31:0] reports_dropped,
  input      [43:0] quota_in_force,
  output reg [19:0] epoch_cycles,
  output reg        quota_fixed_mode,
  output     [43:0] quota_fixed
);

  localparam [7:0] EPOCH_CYCLES    = 8'h01;
  localparam [7:0] EPOCH_COUNT     = 8'h02;
  localparam [7:0] REPORTS_DROPPED = 8'h03;
  localparam [7:0] QUOTA_CTRL      = 8'h04;
  localparam [7:0] QUOTA_FIXED0    = 8'h05;
  localparam [7:0] QUOTA_FIXED1    = 8'h06;
  localparam [7:0] QUOTA_FIXED2    = 8'h07;
  localparam [7:0] QUOTA_FIXED3    = 8'h08;
  localparam [7:0] QUOTA0          = 8'h09;
  localparam [7:0] QUOTA1          = 8'h0A;
  localparam [7:0] QUOTA2          = 8'h0B;
  localparam [7:0] QUOTA3          = 8'h0C;

  reg [10:0] quota_fixed0;
  reg [10:0] quota_fixed1;
  reg [10:0] quota_fixed2;
  reg [10:0] quota_fixed3;

  assign quota_fixed = {quota_fixed3, quota_fixed2, quota_fixed1, quota_fixed0};

  wire write = reg_valid & reg_write;

  // Epoch lengths below 1024 are raised to 1024
  wire        epoch_cycles_short = (reg_wdata[19:10] == 10'd0);
  wire [19:0] epoch_cycles_new   = epoch_cycles_short ? 20'd1024 : reg_wdata[19:0];

  // One gate on the write, the address decode kept as enables
  wire settings_clk;

  hmu_clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (~rst_n | write),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always @(posedge settings_clk) begin
    if (!rst_n) begin
      epoch_cycles     <= 20'd4096;
      quota_fixed_mode <= 1'b0;
      quota_fixed0     <= 11'd256;
      quota_fixed1     <= 11'd256;
      quota_fixed2     <= 11'd256;
      quota_fixed3     <= 11'd256;
    end else begin
      case (reg_addr)
        EPOCH_CYCLES: epoch_cycles     <= epoch_cycles_new;
        QUOTA_CTRL:   quota_fixed_mode <= reg_wdata[0];
        QUOTA_FIXED0: quota_fixed0     <= reg_wdata[10:0];
        QUOTA_FIXED1: quota_fixed1     <= reg_wdata[10:0];
        QUOTA_FIXED2: quota_fixed2     <= reg_wdata[10:0];
        QUOTA_FIXED3: quota_fixed3     <= reg_wdata[10:0];
        default: ;
      endcase
    end
  end

  // Read data and status, answered in the cycle of the access
  always @(*) begin
    reg_rdata = 32'd0;
    reg_error = 1'b0;
    case (reg_addr)
      EPOCH_CYCLES:    reg_rdata = {12'd0, epoch_cycles};
      EPOCH_COUNT: begin
        reg_rdata = epoch_count;
        reg_error = reg_write;
      end
      REPORTS_DROPPED: begin
        reg_rdata = reports_dropped;
        reg_error = reg_write;
      end
      QUOTA_CTRL:      reg_rdata = {31'd0, quota_fixed_mode};
      QUOTA_FIXED0:    reg_rdata = {21'd0, quota_fixed0};
      QUOTA_FIXED1:    reg_rdata = {21'd0, quota_fixed1};
      QUOTA_FIXED2:    reg_rdata = {21'd0, quota_fixed2};
      QUOTA_FIXED3:    reg_rdata = {21'd0, quota_fixed3};
      QUOTA0: begin
        reg_rdata = {21'd0, quota_in_force[10:0]};
        reg_error = reg_write;
      end
      QUOTA1: begin
        reg_rdata = {21'd0, quota_in_force[21:11]};
        reg_error = reg_write;
      end
      QUOTA2: begin
        reg_rdata = {21'd0, quota_in_force[32:22]};
        reg_error = reg_write;
      end
      QUOTA3: begin
        reg_rdata = {21'd0, quota_in_force[43:33]};
        reg_error = reg_write;
      end
      default: begin
        reg_error = 1'b1;
      end
    endcase
  end

endmodule
