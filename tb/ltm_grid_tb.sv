`timescale 1ps / 1ps

module ltm_grid_tb;

  import ltm_pkg::*;
  import ltm_tb_scoreboard::*;
  import ltm_tb_stimulus::xorshift32;

  localparam int RST_CYCLES = 16;
  localparam int CLEAR_LIMIT = 400;      // cycles from reset release to sts_idle
  localparam int UPDATE_LIMIT = 32_768;  // cycles from cfg_update to sts_update_done
  localparam int MAX_COUNT = 2000;

  // CLOCK
  logic clk = 0;
  real period_ns = 0.941;
  int period_ps = 941;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = int'(period_ns * 1000.0);
    forever begin
      #(period_ps / 2) clk = 1;
      #(period_ps - period_ps / 2) clk = 0;
    end
  end

  // DUT
  logic rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [GRID_CHAINS-1:0] scan_in = '0;
  logic [GRID_CHAINS-1:0] scan_out;
  logic acc0_valid = 0;
  logic acc0_ready;
  logic [COL_BITS-1:0] acc0_col = '0;
  logic [ROW_BITS-1:0] acc0_row = '0;
  logic [BIN_BITS-1:0] acc0_bin = '0;
  logic [COUNT_BITS-1:0] acc0_count = '0;
  logic [SUM_BITS-1:0] acc0_sum = '0;
  logic acc1_valid = 0;
  logic acc1_ready;
  logic [COL_BITS-1:0] acc1_col = '0;
  logic [ROW_BITS-1:0] acc1_row = '0;
  logic [BIN_BITS-1:0] acc1_bin = '0;
  logic [COUNT_BITS-1:0] acc1_count = '0;
  logic [SUM_BITS-1:0] acc1_sum = '0;
  logic acc2_valid = 0;
  logic acc2_ready;
  logic [COL_BITS-1:0] acc2_col = '0;
  logic [ROW_BITS-1:0] acc2_row = '0;
  logic [BIN_BITS-1:0] acc2_bin = '0;
  logic [COUNT_BITS-1:0] acc2_count = '0;
  logic [SUM_BITS-1:0] acc2_sum = '0;
  logic acc3_valid = 0;
  logic acc3_ready;
  logic [COL_BITS-1:0] acc3_col = '0;
  logic [ROW_BITS-1:0] acc3_row = '0;
  logic [BIN_BITS-1:0] acc3_bin = '0;
  logic [COUNT_BITS-1:0] acc3_count = '0;
  logic [SUM_BITS-1:0] acc3_sum = '0;
  logic gain_rd_valid;
  logic gain_rd_ready = 0;
  logic [COL_BITS-1:0] gain_rd_col;
  logic [ROW_BITS-1:0] gain_rd_row;
  logic gain_rd_rsp_valid = 0;
  logic [COLUMN_BITS-1:0] gain_rd_rsp_data = '0;
  logic gain_wr_valid;
  logic gain_wr_ready = 0;
  logic [COL_BITS-1:0] gain_wr_col;
  logic [ROW_BITS-1:0] gain_wr_row;
  logic [COLUMN_BITS-1:0] gain_wr_data;
  logic cfg_lcurve_we = 0;
  logic [5:0] cfg_lcurve_addr = '0;
  logic [GAIN_BITS-1:0] cfg_lcurve_data = '0;
  logic [8:0] cfg_filter_k = 9'd64;
  logic cfg_update = 0;
  logic sts_idle;
  logic sts_update_done;

  ltm_grid dut (.*);

  // RESULTS
  string test_name = "traffic";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  int errors = 0;
  bit finished = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 20) finish_run();
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL (%0d errors)", errors);
    $fatal(1, "grid test %s failed", test_name);
  endfunction

  function automatic int unsigned random();
    random_state = xorshift32(random_state);
    return random_state;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return random() % limit;
  endfunction

  function automatic bit [COLUMN_BITS-1:0] random_column();
    bit [COLUMN_BITS-1:0] column;
    for (int i = 0; i < COLUMN_BITS / 32; i++) column[32*i +: 32] = random();
    return column;
  endfunction

  // EXPECTED GRID
  // The engine of the top scoreboard holds the old gains, counts and sums, and its update gives the new gains.
  Engine engine = new();
  Config settings = new();
  bit [COLUMN_BITS-1:0] bank[GRID_COLS][GRID_ROWS];
  int written[GRID_COLS][GRID_ROWS];
  longint expected[];                    // new gains of the running update
  bit update_running = 0;
  int updates_checked = 0;
  longint update_start;

  // EVICTION SOURCES
  typedef struct packed {
    bit [COL_BITS-1:0] col;
    bit [ROW_BITS-1:0] row;
    bit [BIN_BITS-1:0] bin;
    bit [COUNT_BITS-1:0] count;
    bit [SUM_BITS-1:0] sum;
  } eviction_t;

  eviction_t source[LANES][$];
  bit offered[LANES];                    // valid is up and its entry waits for ready
  eviction_t offer[LANES];
  int gap[LANES];
  int valid_run[LANES];                  // cycles with valid high and no transfer while the partition is idle
  int transfers = 0;
  bit back_to_back = 0;                  // evictions without gaps

  // The partition registers its reset pin, so its flops take the reset on the second edge with rst_n low and
  // its outputs show it from the third.
  int reset_edges = 0;

  function automatic bit [LANES-1:0] ready_vector();
    return {acc3_ready, acc2_ready, acc1_ready, acc0_ready};
  endfunction

  function automatic bit [LANES-1:0] valid_vector();
    return {acc3_valid, acc2_valid, acc1_valid, acc0_valid};
  endfunction

  task automatic drive_lane(int lane, bit valid, eviction_t entry);
    case (lane)
      0: begin
        acc0_valid <= valid;
        {acc0_col, acc0_row, acc0_bin, acc0_count, acc0_sum} <= entry;
      end
      1: begin
        acc1_valid <= valid;
        {acc1_col, acc1_row, acc1_bin, acc1_count, acc1_sum} <= entry;
      end
      2: begin
        acc2_valid <= valid;
        {acc2_col, acc2_row, acc2_bin, acc2_count, acc2_sum} <= entry;
      end
      default: begin
        acc3_valid <= valid;
        {acc3_col, acc3_row, acc3_bin, acc3_count, acc3_sum} <= entry;
      end
    endcase
  endtask

  function automatic void add_eviction(eviction_t entry);
    int word = vertex(int'(entry.col), int'(entry.row), int'(entry.bin));
    engine.counts[word] += longint'(entry.count);
    engine.sums[word] += longint'(entry.sum);
    transfers++;
  endfunction

  // Evictions, port rules and the reset rule
  always @(posedge clk) begin
    bit [LANES-1:0] ready;
    bit [LANES-1:0] valid;
    ready = ready_vector();
    valid = valid_vector();
    cycle <= cycle + 1;
    reset_edges = rst_n ? 0 : reset_edges + 1;

    if (reset_edges >= 3) begin
      if (ready != '0) fail($sformatf("acc ready %b while the partition is in reset", ready));
      if (gain_rd_valid || gain_wr_valid) fail("gain request while the partition is in reset");
    end

    for (int s = 0; s < LANES; s++) begin
      if (valid[s] && ready[s]) begin
        add_eviction(offer[s]);
        offered[s] = 0;
      end

      // At least one transfer in any 8 cycles with valid high while the partition is idle
      if (valid[s] && !ready[s] && sts_idle && rst_n) valid_run[s]++;
      else valid_run[s] = 0;
      if (valid_run[s] >= 8) begin
        fail($sformatf("lane %0d eviction waited 8 cycles while the partition was idle", s));
        valid_run[s] = 0;
      end

      if (!offered[s] && source[s].size() > 0) begin
        if (gap[s] > 0) begin
          gap[s]--;
        end else begin
          offer[s] = source[s].pop_front();
          offered[s] = 1;
          gap[s] = back_to_back ? 0 : int'(below(4) == 0 ? below(6) : 0);
        end
      end
      drive_lane(s, offered[s], offer[s]);
    end
  end

  // GAIN BANKS
  // One old-gain read is answered after 1 to 8 cycles, and the ready inputs follow a random stream.
  typedef struct {
    longint due;
    int col;
    int row;
  } read_t;

  read_t reads[$];
  bit rd_pending = 0;
  bit wr_pending = 0;
  bit [COL_BITS+ROW_BITS-1:0] rd_last;
  bit [COL_BITS+ROW_BITS+COLUMN_BITS-1:0] wr_last;
  int reads_seen = 0;

  always @(posedge clk) begin
    // Request stability until ready
    if (rst_n && rd_pending && (!gain_rd_valid || {gain_rd_col, gain_rd_row} != rd_last))
      fail("gain_rd request changed before ready");
    if (rst_n && wr_pending && (!gain_wr_valid || {gain_wr_col, gain_wr_row, gain_wr_data} != wr_last))
      fail("gain_wr request changed before ready");
    rd_pending = rst_n && gain_rd_valid && !gain_rd_ready;
    wr_pending = rst_n && gain_wr_valid && !gain_wr_ready;
    rd_last = {gain_rd_col, gain_rd_row};
    wr_last = {gain_wr_col, gain_wr_row, gain_wr_data};

    if (rst_n && gain_rd_valid && gain_rd_ready) begin
      read_t entry;
      if (!update_running) fail("old-gain read outside an update");
      if (int'(gain_rd_col) >= GRID_COLS || int'(gain_rd_row) >= GRID_ROWS) begin
        fail($sformatf("old-gain read of vertex (%0d, %0d)", gain_rd_col, gain_rd_row));
      end else begin
        entry.due = cycle + 1 + longint'(below(8));
        if (reads.size() > 0 && entry.due <= reads[$].due) entry.due = reads[$].due + 1;
        entry.col = int'(gain_rd_col);
        entry.row = int'(gain_rd_row);
        if (entry.col * GRID_ROWS + entry.row != reads_seen)
          fail($sformatf("old-gain read %0d asks for vertex (%0d, %0d)", reads_seen, entry.col, entry.row));
        reads_seen++;
        reads.push_back(entry);
      end
    end

    if (rst_n && gain_wr_valid && gain_wr_ready) check_write(int'(gain_wr_col), int'(gain_wr_row), gain_wr_data);

    if (reads.size() > 0 && reads[0].due <= cycle + 1) begin
      read_t entry;
      entry = reads.pop_front();
      gain_rd_rsp_valid <= 1;
      gain_rd_rsp_data <= bank[entry.col][entry.row];
    end else begin
      gain_rd_rsp_valid <= 0;
      gain_rd_rsp_data <= random_column();
    end
    gain_rd_ready <= below(3) != 0;
    gain_wr_ready <= below(3) != 0;
  end

  function automatic void check_write(int col, int row, bit [COLUMN_BITS-1:0] data);
    if (!update_running) begin
      fail("gain write outside an update");
      return;
    end
    if (col >= GRID_COLS || row >= GRID_ROWS) begin
      fail($sformatf("gain write to vertex (%0d, %0d)", col, row));
      return;
    end
    if (written[col][row] > 0) fail($sformatf("vertex (%0d, %0d) written twice in one update", col, row));
    written[col][row]++;
    for (int b = 0; b < LUMA_BINS; b++) begin
      longint want = expected[vertex(col, row, b)] & 16'hFFFF;
      longint got = longint'(data[GAIN_BITS*b +: GAIN_BITS]);
      if (got != want) fail($sformatf("update %0d vertex (%0d, %0d) bin %0d: gain %0d, expected %0d", updates_checked,
                                      col, row, b, got, want));
    end
    bank[col][row] = data;
  endfunction

  // STEPS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // The partition clears its words after a reset, so every eviction taken before the reset is lost, also one
  // taken in the two cycles before the registered reset pin acts.
  task automatic reset(int length = RST_CYCLES);
    @(negedge clk);
    rst_n = 0;
    cycles(length);
    for (int i = 0; i < engine.counts.size(); i++) begin
      engine.counts[i] = 0;
      engine.sums[i] = 0;
    end
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic wait_idle();
    int waited = 0;
    while (!sts_idle) begin
      if (waited++ > CLEAR_LIMIT) begin
        fail("sts_idle not seen after the clear");
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  // Local curve over the load port, with bus traffic between the writes that must not load anything
  task automatic load_curve(int kind);
    for (int i = 0; i < CURVE_POINTS; i++) begin
      case (kind)
        0: settings.lcurve[i] = int'(below(65536));
        1: settings.lcurve[i] = 8192 - 120 * i;
        default: settings.lcurve[i] = (i % 2 == 0) ? 6000 : 2000;
      endcase
    end
    foreach (settings.lcurve[i]) begin
      repeat (below(3)) begin
        @(negedge clk);
        cfg_lcurve_we = 0;
        cfg_lcurve_addr = 6'(below(64));
        cfg_lcurve_data = 16'(random());
      end
      @(negedge clk);
      cfg_lcurve_we = 1;
      cfg_lcurve_addr = 6'(i);
      cfg_lcurve_data = 16'(settings.lcurve[i]);
    end
    @(negedge clk);
    cfg_lcurve_we = 0;
    cfg_lcurve_addr = 6'(below(64));
    cfg_lcurve_data = 16'(random());
  endtask

  function automatic eviction_t random_eviction(int lane);
    eviction_t entry;
    int count = 1 + int'(below(MAX_COUNT));
    int level = int'(below(4096));
    entry.col = COL_BITS'(LANES * lane + int'(below(5)));
    entry.row = ROW_BITS'(below(GRID_ROWS));
    entry.bin = BIN_BITS'(below(LUMA_BINS));
    entry.count = COUNT_BITS'(count);
    entry.sum = SUM_BITS'(count * level + ((level < 4095) ? int'(below(count)) : 0));
    return entry;
  endfunction

  // Each lane sends its own columns, and some words of the shared columns 4, 8 and 12 come from two lanes
  // back to back, so that the second update must be forwarded from the first.
  task automatic queue_frame(int per_lane, bit heavy);
    for (int n = 0; n < per_lane; n++) begin
      for (int s = 0; s < LANES; s++) source[s].push_back(random_eviction(s));
      if (below(6) == 0) begin
        int s = 1 + int'(below(LANES - 1));
        eviction_t entry = random_eviction(s);
        entry.col = COL_BITS'(LANES * s);
        source[s].push_back(entry);
        entry.count = COUNT_BITS'(1 + below(50));
        entry.sum = SUM_BITS'(int'(entry.count) * 2000);
        source[s - 1].push_back(entry);
      end
    end
    if (heavy) begin
      eviction_t entry;
      entry.col = COL_BITS'(6);
      entry.row = ROW_BITS'(5);
      entry.bin = BIN_BITS'(LUMA_BINS - 1);
      entry.count = COUNT_BITS'(250_000);
      entry.sum = SUM_BITS'(250_000 * 4000);
      source[1].push_back(entry);
    end
  endtask

  function automatic bit sources_empty();
    for (int s = 0; s < LANES; s++) begin
      if (source[s].size() > 0 || offered[s]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_sent();
    for (int waited = 0; !sources_empty(); waited++) begin
      if (waited > 100_000) begin
        fail("evictions not taken");
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  // The weight in use is the one present with cfg_update, and it is changed while the update runs.
  task automatic start_update(int filter_k, int changed_k);
    @(negedge clk);
    cfg_filter_k = 9'(filter_k);
    settings.filter_k = filter_k;
    @(negedge clk);
    cfg_update = 1;
    foreach (bank[c, r]) begin
      written[c][r] = 0;
      for (int b = 0; b < LUMA_BINS; b++) engine.gains[vertex(c, r, b)] = longint'(bank[c][r][GAIN_BITS*b +: GAIN_BITS]);
    end
    engine.update(settings);
    expected = engine.gains;
    update_running = 1;
    update_start = cycle;
    reads_seen = 0;
    @(negedge clk);
    cfg_update = 0;
    cfg_filter_k = 9'(changed_k);
  endtask

  task automatic finish_update();
    int waited = 0;
    cycles(int'(below(3000)));
    @(negedge clk);
    cfg_filter_k = 9'(below(257));
    while (!sts_update_done) begin
      if (waited++ > UPDATE_LIMIT) begin
        fail($sformatf("no sts_update_done within %0d cycles of cfg_update", UPDATE_LIMIT));
        finish_run();
      end
      @(posedge clk);
    end
    update_running = 0;
    $display("update %0d done %0d cycles after cfg_update", updates_checked, cycle - update_start);
    if (reads_seen != GRID_COLS * GRID_ROWS) fail($sformatf("%0d old-gain reads in the update", reads_seen));
    foreach (written[c, r]) begin
      if (written[c][r] != 1) fail($sformatf("vertex (%0d, %0d) written %0d times", c, r, written[c][r]));
    end
    updates_checked++;
    wait_idle();
  endtask

  task automatic run_update(int filter_k, int changed_k);
    start_update(filter_k, changed_k);
    finish_update();
  endtask

  // TESTS
  // traffic: evictions offered through the reset and in its first cycle, two updates with the weight changed
  // while each runs.
  task automatic test_traffic();
    queue_frame(10, 0);
    for (int s = 0; s < LANES; s++) gap[s] = 0;
    cycles(4);
    reset();
    wait_idle();
    load_curve(0);
    queue_frame(300, 1);
    wait_sent();
    run_update(200, 17);
    load_curve(1);
    queue_frame(200, 0);
    wait_sent();
    run_update(256, 0);
  endtask

  // resets: a reset in mid-traffic drops the evictions before it, and a reset in mid-update leaves the banks
  // part written and the partition ready for the next update.
  task automatic test_resets();
    reset();
    wait_idle();
    load_curve(2);
    back_to_back = 1;
    queue_frame(200, 0);
    cycles(300);
    reset(RST_CYCLES + int'(below(8)));
    wait_sent();
    back_to_back = 0;
    queue_frame(100, 0);
    wait_sent();
    run_update(96, 255);

    queue_frame(100, 0);
    wait_sent();
    start_update(160, 160);
    cycles(6000 + int'(below(8000)));
    reset();
    update_running = 0;
    wait_idle();
    load_curve(0);
    queue_frame(100, 1);
    wait_sent();
    run_update(1, 128);
  endtask

  // WATCHDOG
  initial begin
    longint limit_ns = 200_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1000);
    fail($sformatf("watchdog after %0d ns", limit_ns));
    finish_run();
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9E3779B1 + 1;
    foreach (bank[c, r]) begin
      for (int b = 0; b < LUMA_BINS; b++) bank[c][r][GAIN_BITS*b +: GAIN_BITS] = 16'(random());
    end
    foreach (offered[s]) begin
      offered[s] = 0;
      gap[s] = 0;
      valid_run[s] = 0;
    end
    $display("grid test %s, seed %0d", test_name, seed);
    case (test_name)
      "traffic": test_traffic();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d evictions taken, %0d updates checked", transfers, updates_checked);
    if (updates_checked == 0) fail("no update checked");
    cycles(20);
    finish_run();
  end

endmodule
