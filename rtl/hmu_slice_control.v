// ============================================================================
// hmu_slice_control.v : table clear, update issue, sweep and credits
// ============================================================================

module hmu_slice_control #(
  parameter QUEUE_DEPTH = 8
) (
  input            clk,
  input            rst_n,
  input            queue_empty,
  input            queue_marker,
  input            stream_end,
  output           queue_pop,
  output           clearing,
  output reg [6:0] clear_address,
  output           issue_update,
  output           issue_sweep,
  output reg [7:0] sweep_set,
  output           sweep_last,
  output reg       upd_credit
);

  localparam [1:0] ST_CLEAR = 2'd0;
  localparam [1:0] ST_RUN   = 2'd1;
  localparam [1:0] ST_SWEEP = 2'd2;

  localparam [3:0] CREDITS = QUEUE_DEPTH;

  reg [1:0] state;
  reg       list_busy;
  reg [3:0] owed;

  wire head_ready   = (state == ST_RUN) & ~queue_empty;
  wire sweep_begin  = head_ready & queue_marker & ~list_busy;
  wire grant        = (state != ST_CLEAR) & (owed != 4'd0);

  assign clearing     = (state == ST_CLEAR);
  assign issue_update = head_ready & ~queue_marker;
  assign issue_sweep  = (state == ST_SWEEP);
  assign sweep_last   = (sweep_set == 8'd255);
  assign queue_pop    = issue_update | (issue_sweep & sweep_last);

  // sequence
  // The cycle that finds the end marker issues nothing, so the first sweep
  // read never needs the update stage's own forwarding path.
  always @(posedge clk) begin
    if (!rst_n) begin
      state         <= ST_CLEAR;
      clear_address <= 7'd0;
      sweep_set     <= 8'd0;
    end else begin
      case (state)
        ST_CLEAR: begin
          clear_address <= clear_address + 7'd1;
          if (clear_address == 7'd127) begin
            state <= ST_RUN;
          end
        end
        ST_RUN: begin
          if (sweep_begin) begin
            state <= ST_SWEEP;
          end
        end
        default: begin
          sweep_set <= sweep_set + 8'd1;
          if (sweep_last) begin
            state <= ST_RUN;
          end
        end
      endcase
    end
  end

  // list in use from sweep start to stream end
  always @(posedge clk) begin
    if (!rst_n) begin
      list_busy <= 1'b0;
    end else if (sweep_begin) begin
      list_busy <= 1'b1;
    end else if (stream_end) begin
      list_busy <= 1'b0;
    end
  end

  // credits
  always @(posedge clk) begin
    if (!rst_n) begin
      owed       <= CREDITS;
      upd_credit <= 1'b0;
    end else begin
      owed       <= owed + {3'd0, queue_pop} - {3'd0, grant};
      upd_credit <= grant;
    end
  end

endmodule
