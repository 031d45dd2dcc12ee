`timescale 1ps / 1ps

module ltm_lane_tb;

  import ltm_pkg::*;
  import ltm_tb_scoreboard::*;
  import ltm_tb_stimulus::*;

  localparam int RST_CYCLES = 16;
  localparam int CLEAR_CYCLES = 128;     // one accumulator word per cycle through its one write port
  localparam int FIRST_REFILLS = 8;
  localparam int FRAME_LIMIT = 60_000;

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
  logic [LANE_CHAINS-1:0] scan_in = '0;
  logic [LANE_CHAINS-1:0] scan_out;
  logic [1:0] lane_index = '0;
  logic pix_in_valid = 0;
  logic pix_in_ready;
  logic [PIXEL_BITS-1:0] pix_in_data = '0;
  logic pix_in_sof = 0;
  logic pix_in_eol = 0;
  logic pix_out_valid;
  logic pix_out_ready = 0;
  logic [PIXEL_BITS-1:0] pix_out_data;
  logic pix_out_sof;
  logic pix_out_eol;
  logic refill_req_valid;
  logic [COL_BITS-1:0] refill_req_col;
  logic [ROW_BITS-1:0] refill_req_row;
  logic [2:0] refill_req_slot;
  logic refill_rsp_valid = 0;
  logic [2:0] refill_rsp_slot = '0;
  logic [COLUMN_BITS-1:0] refill_rsp_data = '0;
  logic acc_valid;
  logic acc_ready = 0;
  logic [COL_BITS-1:0] acc_col;
  logic [ROW_BITS-1:0] acc_row;
  logic [BIN_BITS-1:0] acc_bin;
  logic [COUNT_BITS-1:0] acc_count;
  logic [SUM_BITS-1:0] acc_sum;
  logic [10:0] cfg_width = 11'd1936;
  logic [12:0] cfg_height = 13'd4320;
  logic [8:0] cfg_cell_w = 9'd480;
  logic [9:0] cfg_cell_h = 10'd480;
  logic [23:0] cfg_recip_w = 24'd34952;
  logic [23:0] cfg_recip_h = 24'd34952;
  logic [8:0] cfg_blend = 9'd128;
  logic cfg_gcurve_we = 0;
  logic [5:0] cfg_gcurve_addr = '0;
  logic [GAIN_BITS-1:0] cfg_gcurve_data = GAIN_BITS'(GAIN_ONE);
  logic cfg_start = 0;
  logic cfg_frame_go = 0;
  logic cfg_discard = 0;
  logic sts_idle;
  logic sts_sof_held;
  logic sts_swept;
  logic sts_short_line;
  logic sts_long_line;
  logic sts_short_frame;
  logic sts_long_frame;

  ltm_lane dut (.*);

  // RESULTS
  string test_name = "frames";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  int lane = 0;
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
    $fatal(1, "lane test %s failed", test_name);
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

  // EXPECTED LANE
  // The engine of the top scoreboard holds the gain grid that the refills serve, and its lane process gives
  // the output pixels and the counts and sums that the evictions must add up to.
  Engine engine = new();
  Config settings = new();
  longint evicted_counts[];
  longint evicted_sums[];
  bit [3:0] flags_seen;                  // long frame, short frame, long line, short line
  bit stalls = 0;                        // input gaps and output backpressure
  bit slow_drain = 0;                    // acc_ready at the partition's slowest rate

  // STREAMS
  bit [37:0] source[$];                  // {eol, sof, data} still to send
  bit [37:0] accepted[$];
  bit [37:0] produced[$];
  bit holding = 0;
  bit [37:0] current;
  bit out_pending = 0;
  bit [37:0] out_last;
  bit acc_pending = 0;
  bit [COL_BITS+ROW_BITS+BIN_BITS+COUNT_BITS+SUM_BITS-1:0] acc_last;
  int acc_waited = 0;
  int reset_edges = 0;

  // INPUT READY RULE
  // The lane may take pixels only once it hunts: after cfg_start and its eight first-cell requests, until the
  // frame's last input pixel. Ready comes from a flop, so it may still be high in the cycle after that pixel.
  // With output stalls the skid buffer may take pixels after the frame, so those frames close at sts_swept.
  bit ready_closed = 1;
  int start_requests = 0;
  int frame_entries = 0;                 // input transfers of the frame as queued
  int flush_age = -1;                    // cycles since the frame's last input transfer

  // REFILL RESPONDER
  typedef struct {
    longint due;
    int col;
    int row;
    bit [2:0] slot;
  } refill_t;

  refill_t refills[$];
  int responses = 0;

  // CURVE BUS
  typedef struct {
    bit [5:0] address;
    bit [GAIN_BITS-1:0] data;
  } curve_write_t;

  curve_write_t curve_writes[$];

  function automatic bit [COLUMN_BITS-1:0] gain_column(int col, int row);
    bit [COLUMN_BITS-1:0] column;
    for (int b = 0; b < LUMA_BINS; b++) column[GAIN_BITS*b +: GAIN_BITS] = GAIN_BITS'(engine.gains[vertex(col, row, b)]);
    return column;
  endfunction

  always @(posedge clk) begin
    bit [37:0] output_entry;
    bit [COL_BITS+ROW_BITS+BIN_BITS+COUNT_BITS+SUM_BITS-1:0] acc_entry;

    cycle <= cycle + 1;
    reset_edges = rst_n ? 0 : reset_edges + 1;
    output_entry = {pix_out_eol, pix_out_sof, pix_out_data};
    acc_entry = {acc_col, acc_row, acc_bin, acc_count, acc_sum};

    // The lane registers its reset pin, so its outputs show the reset from the third edge.
    if (reset_edges >= 3) begin
      if (pix_in_ready) fail("pix_in_ready high while the lane is in reset");
      if (pix_out_valid) fail("pix_out_valid high while the lane is in reset");
      if (acc_valid) fail("acc_valid high while the lane is in reset");
      if (refill_req_valid) fail("refill request while the lane is in reset");
    end

    // Input ready rule
    if (flush_age >= 0) flush_age++;
    if (flush_age >= 2) begin
      ready_closed = 1;
      flush_age = -1;
    end
    if (rst_n && ready_closed && pix_in_ready) begin
      fail($sformatf("pix_in_ready high while the lane may not hunt (sts_idle %b, sts_swept %b, %0d first-cell requests)",
                     sts_idle, sts_swept, start_requests));
    end
    if (!rst_n || sts_swept) ready_closed = 1;
    if (rst_n && cfg_start) start_requests = 0;
    if (rst_n && refill_req_valid && start_requests < FIRST_REFILLS) begin
      start_requests++;
      if (start_requests == FIRST_REFILLS) ready_closed = 0;
    end

    // Input
    if (pix_in_valid && pix_in_ready) begin
      accepted.push_back(current);
      holding = 0;
      if (accepted.size() == frame_entries && !stalls) flush_age = 0;
    end
    if (!holding && source.size() > 0 && (!stalls || below(4) != 0)) begin
      current = source.pop_front();
      holding = 1;
    end
    pix_in_valid <= holding;
    pix_in_data <= current[35:0];
    pix_in_sof <= holding && current[36];
    pix_in_eol <= holding && current[37];

    // Output, held while stalled
    if (rst_n && out_pending && (!pix_out_valid || output_entry != out_last)) fail("output changed while stalled");
    out_pending = pix_out_valid && !pix_out_ready;
    out_last = output_entry;
    if (pix_out_valid && pix_out_ready) produced.push_back(output_entry);
    pix_out_ready <= !stalls || below(3) != 0;

    // Evictions, at least one taken in any 8 cycles with acc_valid high
    if (rst_n && acc_pending && (!acc_valid || acc_entry != acc_last)) fail("eviction changed before acc_ready");
    acc_pending = acc_valid && !acc_ready;
    acc_last = acc_entry;
    if (acc_valid && acc_ready) begin
      int col = int'(acc_col);
      if (col < LANES * lane || col > LANES * lane + 4 || int'(acc_row) >= GRID_ROWS || int'(acc_bin) >= LUMA_BINS) begin
        fail($sformatf("eviction of vertex (%0d, %0d, %0d)", acc_col, acc_row, acc_bin));
      end else begin
        evicted_counts[vertex(col, int'(acc_row), int'(acc_bin))] += longint'(acc_count);
        evicted_sums[vertex(col, int'(acc_row), int'(acc_bin))] += longint'(acc_sum);
      end
      acc_waited = 0;
    end else if (acc_valid) begin
      acc_waited++;
    end
    if (acc_waited >= 7) acc_ready <= 1;
    else acc_ready <= slow_drain ? below(16) == 0 : below(2) == 0;

    // Refills, answered in request order 5 or 6 cycles after the request
    if (rst_n && refill_req_valid) begin
      refill_t request;
      if (int'(refill_req_col) > GRID_COLS - 1 || int'(refill_req_row) > GRID_ROWS - 1) begin
        fail($sformatf("refill request of vertex (%0d, %0d)", refill_req_col, refill_req_row));
      end else begin
        if (refills.size() >= 8) fail("more than 8 refill requests outstanding");
        request.due = cycle + 5 + longint'(below(2));
        if (refills.size() > 0 && request.due <= refills[$].due) request.due = refills[$].due + 1;
        request.col = int'(refill_req_col);
        request.row = int'(refill_req_row);
        request.slot = refill_req_slot;
        refills.push_back(request);
      end
    end
    if (refills.size() > 0 && refills[0].due <= cycle + 1) begin
      refill_t response;
      response = refills.pop_front();
      refill_rsp_valid <= 1;
      refill_rsp_slot <= response.slot;
      refill_rsp_data <= gain_column(response.col, response.row);
      responses++;
    end else begin
      refill_rsp_valid <= 0;
      refill_rsp_slot <= 3'(below(8));
      refill_rsp_data <= random_column();
    end

    // Curve bus, which carries random addresses and data between the writes
    if (curve_writes.size() > 0 && below(3) != 0) begin
      curve_write_t write;
      write = curve_writes.pop_front();
      cfg_gcurve_we <= 1;
      cfg_gcurve_addr <= write.address;
      cfg_gcurve_data <= write.data;
    end else begin
      cfg_gcurve_we <= 0;
      cfg_gcurve_addr <= 6'(below(64));
      cfg_gcurve_data <= GAIN_BITS'(random());
    end

    if (rst_n) flags_seen |= {sts_long_frame, sts_short_frame, sts_long_line, sts_short_line};
  end

  // STEPS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_start();
    @(negedge clk);
    cfg_start = 1;
    @(negedge clk);
    cfg_start = 0;
  endtask

  task automatic pulse_frame_go();
    @(negedge clk);
    cfg_frame_go = 1;
    @(negedge clk);
    cfg_frame_go = 0;
  endtask

  task automatic reset();
    @(negedge clk);
    rst_n = 0;
    cycles(RST_CYCLES);
    @(negedge clk);
    rst_n = 1;
    refills.delete();
  endtask

  // The start-up clears every accumulator word, so sts_idle cannot rise before CLEAR_CYCLES have passed.
  task automatic wait_idle();
    int waited = 0;
    while (!sts_idle) begin
      if (waited++ > 1000) begin
        fail("sts_idle not seen after the reset");
        finish_run();
      end
      @(posedge clk);
    end
    if (waited < CLEAR_CYCLES) fail($sformatf("sts_idle %0d cycles after the reset, before the accumulator clear", waited));
  endtask

  task automatic load_curve(int kind);
    for (int i = 0; i < CURVE_POINTS; i++) begin
      curve_write_t write;
      case (kind)
        0: settings.gcurve[i] = (i % 16 == 7) ? int'(below(65536)) : 1024 + int'(below(11264));
        1: settings.gcurve[i] = 6144 - 48 * i;
        default: settings.gcurve[i] = 2048 + int'(below(8192));
      endcase
      write.address = 6'(i);
      write.data = GAIN_BITS'(settings.gcurve[i]);
      curve_writes.push_back(write);
    end
    while (curve_writes.size() > 0) @(posedge clk);
    cycles(2);
  endtask

  // Gains mostly between 0.25 and 3, with some at the extremes
  task automatic new_gains();
    for (int i = 0; i < engine.gains.size(); i++) begin
      case (below(16))
        0: engine.gains[i] = 0;
        1: engine.gains[i] = 65535;
        default: engine.gains[i] = 1024 + longint'(below(11264));
      endcase
    end
  endtask

  task automatic set_geometry(int cell_w, int cell_h, int height, int blend);
    settings.width = 4 * cell_w + 2 * OVERLAP;
    settings.height = height;
    settings.cell_w = cell_w;
    settings.cell_h = cell_h;
    settings.recip_w = (1 << 24) / cell_w;
    settings.recip_h = (1 << 24) / cell_h;
    settings.blend = blend;
    @(negedge clk);
    cfg_width = 11'(settings.width);
    cfg_height = 13'(settings.height);
    cfg_cell_w = 9'(cell_w);
    cfg_cell_h = 10'(cell_h);
    cfg_recip_w = 24'(settings.recip_w);
    cfg_recip_h = 24'(settings.recip_h);
    cfg_blend = 9'(blend);
  endtask

  // One frame as sent, with an optional short or long line
  function automatic void queue_frame(int frame, string edit, int line);
    frame_entries = 0;
    for (int y = 0; y < settings.height; y++) begin
      int count = settings.width;
      if (edit == "short_line" && y == line) count = settings.width - 37;
      if (edit == "long_line" && y == line) count = settings.width + 23;
      for (int x = 0; x < count; x++) begin
        source.push_back({x == count - 1, x == 0 && y == 0, mixed_pixel(seed, frame, lane, x, y)});
        frame_entries++;
      end
    end
  endfunction

  // Start the lane as the top does: cfg_start, the first-cell refills, then cfg_frame_go once a sof is held.
  task automatic start_frame(int frame, string edit = "none", int line = 0);
    int waited = 0;
    responses = 0;
    flags_seen = '0;
    accepted.delete();
    produced.delete();
    foreach (evicted_counts[i]) begin
      evicted_counts[i] = 0;
      evicted_sums[i] = 0;
      engine.counts[i] = 0;
      engine.sums[i] = 0;
    end
    pulse_start();
    queue_frame(frame, edit, line);
    while (!(sts_sof_held && responses >= FIRST_REFILLS)) begin
      if (waited++ > 1000) begin
        fail("no sof held after the first-cell refills");
        finish_run();
      end
      @(posedge clk);
    end
    pulse_frame_go();
  endtask

  task automatic run_frame(int frame, string edit = "none", int line = 0);
    int size = settings.width * settings.height;
    int waited = 0;
    int mismatches = 0;
    Normalized expected;
    bit [37:0] entries[$];
    bit [3:0] flags_expected;

    start_frame(frame, edit, line);
    while (!sts_swept) begin
      if (waited++ > FRAME_LIMIT) begin
        fail($sformatf("frame %0d not swept within %0d cycles (accepted %0d, produced %0d)", frame, FRAME_LIMIT,
                       accepted.size(), produced.size()));
        finish_run();
      end
      @(posedge clk);
    end

    // Output image
    entries = accepted;
    expected = normalize(settings, entries);
    engine.images[lane] = expected.pixels;
    engine.process_lane(settings, lane);
    if (produced.size() != size) fail($sformatf("frame %0d: %0d output pixels, expected %0d", frame, produced.size(), size));
    for (int i = 0; i < size && i < produced.size(); i++) begin
      bit [37:0] want = {i % settings.width == settings.width - 1, i == 0, engine.outputs[lane][i]};
      if (produced[i] != want) mismatches++;
      if (produced[i] != want && mismatches <= 4) begin
        fail($sformatf("frame %0d pixel (%0d, %0d): got eol %b sof %b %09h, expected eol %b sof %b %09h", frame,
                       i % settings.width, i / settings.width, produced[i][37], produced[i][36], produced[i][35:0],
                       want[37], want[36], want[35:0]));
      end
    end

    // Evictions of the frame against the splat
    mismatches = 0;
    for (int i = 0; i < engine.counts.size(); i++) begin
      if (evicted_counts[i] != engine.counts[i] || evicted_sums[i] != engine.sums[i]) mismatches++;
      if ((evicted_counts[i] != engine.counts[i] || evicted_sums[i] != engine.sums[i]) && mismatches <= 4) begin
        fail($sformatf("frame %0d vertex (%0d, %0d, %0d): evicted count %0d sum %0d, expected %0d and %0d", frame,
                       i / (GRID_ROWS * LUMA_BINS), (i / LUMA_BINS) % GRID_ROWS, i % LUMA_BINS, evicted_counts[i],
                       evicted_sums[i], engine.counts[i], engine.sums[i]));
      end
    end

    flags_expected = {expected.long_frame, expected.short_frame, expected.long_line, expected.short_line};
    if (flags_seen != flags_expected) fail($sformatf("frame %0d: status events %b, expected %b", frame, flags_seen,
                                                    flags_expected));
    $display("frame %0d checked at cycle %0d", frame, cycle);
  endtask

  // TESTS
  // frames: start as soon as sts_idle rises, three frames with new gains, curves and blend between them.
  task automatic test_frames();
    set_geometry(16 * LUMA_BINS, 3, 6, 160);
    reset();
    wait_idle();
    load_curve(0);
    new_gains();
    run_frame(0);
    new_gains();
    load_curve(1);
    set_geometry(16 * LUMA_BINS, 3, 6, 256);
    stalls = 1;
    run_frame(1, "short_line", 2);
    new_gains();
    set_geometry(16 * LUMA_BINS, 3, 6, 0);
    stalls = 0;
    run_frame(2);
  endtask

  // drain: wider cells and short cell rows, evictions taken at the slowest rate the partition allows, a long
  // line, and a reset in mid-frame.
  task automatic test_drain();
    set_geometry(16 * LUMA_BINS + 8, 2, 8, 200);
    reset();
    wait_idle();
    load_curve(2);
    new_gains();
    slow_drain = 1;
    run_frame(0, "long_line", 3);
    start_frame(1);
    cycles(3000);
    reset();
    source.delete();
    holding = 0;
    wait_idle();
    load_curve(1);
    new_gains();
    stalls = 1;
    run_frame(2);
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
    void'($value$plusargs("lane=%d", lane));
    random_state = seed * 32'h9E3779B1 + 1;
    lane_index = 2'(lane);
    evicted_counts = new[engine.counts.size()];
    evicted_sums = new[engine.counts.size()];
    $display("lane test %s, lane %0d, seed %0d", test_name, lane, seed);
    case (test_name)
      "frames": test_frames();
      "drain": test_drain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    finish_run();
  end

endmodule
