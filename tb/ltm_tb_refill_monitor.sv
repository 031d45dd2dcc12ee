// Passive log of the refill and gain-bank traffic of ltm_top, bound into the top and enabled by +refill_log=FILE.
module ltm_tb_refill_monitor
  import ltm_pkg::*;
(
  input logic                               clk,
  input logic                               rst_n,
  input logic [LANES-1:0]                   refill_req_valid,
  input logic [LANES-1:0][COL_BITS-1:0]     refill_req_col,
  input logic [LANES-1:0][ROW_BITS-1:0]     refill_req_row,
  input logic [LANES-1:0][2:0]              refill_req_slot,
  input logic [LANES-1:0]                   refill_rsp_valid,
  input logic [LANES-1:0][2:0]              refill_rsp_slot,
  input logic                               gain_rd_valid,
  input logic                               gain_rd_ready,
  input logic                               gain_rd_rsp_valid,
  input logic                               gain_wr_valid,
  input logic                               gain_wr_ready
);

  int     log_file = 0;
  string  log_name;
  longint cycle = 0;
  logic   write_waiting = 1'b0;
  logic   in_reset = 1'b0;

  initial begin
    if ($value$plusargs("refill_log=%s", log_name)) begin
      log_file = $fopen(log_name, "w");
      if (log_file == 0) $fatal(1, "refill monitor: cannot open %s", log_name);
      $fdisplay(log_file, "bins %0d lanes %0d", LUMA_BINS, LANES);
    end
  end

  // Each record is taken at the clock edge that samples it, counted in clk cycles from time zero.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (log_file != 0) begin
      if (rst_n !== 1'b1 && !in_reset) begin
        $fdisplay(log_file, "reset %0d", cycle);
      end
      if (rst_n === 1'b1 && in_reset) begin
        $fdisplay(log_file, "release %0d", cycle);
      end
      in_reset <= rst_n !== 1'b1;
      for (int s = 0; s < LANES; s++) begin
        if (refill_req_valid[s]) begin
          $fdisplay(log_file, "req %0d %0d %0d %0d %0d", cycle, s, refill_req_col[s], refill_req_row[s],
                    refill_req_slot[s]);
        end
        if (refill_rsp_valid[s]) begin
          $fdisplay(log_file, "rsp %0d %0d %0d", cycle, s, refill_rsp_slot[s]);
        end
      end
      if (gain_rd_valid && gain_rd_ready) begin
        $fdisplay(log_file, "grid_read %0d", cycle);
      end
      if (gain_rd_rsp_valid) begin
        $fdisplay(log_file, "grid_read_rsp %0d", cycle);
      end

      // A grid write holds the banks from its acceptance until the write buffer is free again.
      if (gain_wr_valid && gain_wr_ready) begin
        $fdisplay(log_file, "grid_write %0d", cycle);
        write_waiting <= 1'b1;
      end else if (write_waiting && gain_wr_ready) begin
        $fdisplay(log_file, "grid_write_free %0d", cycle);
        write_waiting <= 1'b0;
      end
    end
  end

  final begin
    if (log_file != 0) begin
      $fdisplay(log_file, "end %0d", cycle);
      $fclose(log_file);
    end
  end

endmodule

bind ltm_top ltm_tb_refill_monitor u_refill_monitor (
  .clk               (clk),
  .rst_n             (clk_rst_n),
  .refill_req_valid  (refill_req_valid),
  .refill_req_col    (refill_req_col),
  .refill_req_row    (refill_req_row),
  .refill_req_slot   (refill_req_slot),
  .refill_rsp_valid  (refill_rsp_valid),
  .refill_rsp_slot   (refill_rsp_slot),
  .gain_rd_valid     (gain_rd_valid),
  .gain_rd_ready     (gain_rd_ready),
  .gain_rd_rsp_valid (gain_rd_rsp_valid),
  .gain_wr_valid     (gain_wr_valid),
  .gain_wr_ready     (gain_wr_ready)
);
