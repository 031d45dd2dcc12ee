`timescale 1ps / 1ps

module ltm_tb;

  import ltm_pkg::*;
  import ltm_tb_scoreboard::*;
  import ltm_tb_stimulus::*;

  localparam int RST_CYCLES = 64;        // minimum rst_n length in clk cycles
  localparam int PRESET_CYCLES = 8;      // minimum presetn length in pclk cycles
  localparam int PCLK_PS = 5000;
  localparam int SOF_WINDOW = 2048;
  localparam int LONG_GAP_PS = 10_000_000;
  localparam int COPY_CYCLES = 4;        // pclk cycles after COMMIT that can still meet the copy

  // APB REGISTERS
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_FLAGS = 12'h00C;
  localparam bit [11:0] REG_WIDTH = 12'h010;
  localparam bit [11:0] REG_HEIGHT = 12'h014;
  localparam bit [11:0] REG_CELL_W = 12'h018;
  localparam bit [11:0] REG_CELL_H = 12'h01C;
  localparam bit [11:0] REG_RECIP_W = 12'h020;
  localparam bit [11:0] REG_RECIP_H = 12'h024;
  localparam bit [11:0] REG_BLEND = 12'h028;
  localparam bit [11:0] REG_FILTER_K = 12'h02C;
  localparam bit [11:0] REG_LCURVE = 12'h100;
  localparam bit [11:0] REG_GCURVE = 12'h200;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  real period_ns = 0.941;
  int period_ps = 941;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = int'(period_ns * 1000.0);
    forever begin
      #(period_ps / 2) clk = 1;
      #(period_ps - period_ps / 2) clk = 0;
    end
  end

  // pclk starts at an odd phase so that its edges drift against clk.
  initial begin
    #(1234);
    forever begin
      #(PCLK_PS / 2) pclk = 1;
      #(PCLK_PS / 2) pclk = 0;
    end
  end

  // DUT
  logic [ALL_CHAINS-1:0] scan_in = '0;
  logic [ALL_CHAINS-1:0] scan_out;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [LANES-1:0] pix_in_valid = '0;
  logic [LANES-1:0] pix_in_ready;
  logic [LANES*PIXEL_BITS-1:0] pix_in_data = '0;
  logic [LANES-1:0] pix_in_sof = '0;
  logic [LANES-1:0] pix_in_eol = '0;
  logic [LANES-1:0] pix_out_valid;
  logic [LANES-1:0] pix_out_ready = '1;
  logic [LANES*PIXEL_BITS-1:0] pix_out_data;
  logic [LANES-1:0] pix_out_sof;
  logic [LANES-1:0] pix_out_eol;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  ltm_top dut (.*);

  // RESULTS
  string test_name = "workload";
  int errors = 0;
  int frames_checked = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
    if (errors >= 20) finish_run();
  endfunction

  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // STREAM SOURCES AND SINKS
  bit [37:0] source[LANES][$];           // {eol, sof, data} still to send
  bit [37:0] accepted[LANES][$];         // input transfers not yet matched to a frame
  bit [37:0] produced[LANES][$];         // output transfers not yet checked
  longint accept_time[LANES][$];
  int sof_count[LANES];
  bit holding[LANES];
  bit [37:0] current[LANES];
  bit stall_mode = 0;
  int unsigned stall_state[2*LANES];
  int ready_hold[LANES];
  int skip_frames[LANES];
  bit measure = 0;
  bit [LANES-1:0] out_pending = '0;
  bit [37:0] out_last[LANES];
  int queued[LANES];                     // entries given to each source
  int taken[LANES];                      // entries the source has offered
  int gap_at[LANES][$];                  // entry count at which an input gap starts
  int gap_length[LANES][$];
  int pause[LANES];                      // cycles left in the current gap
  longint transfers[LANES];              // input transfers since the start of the run
  longint sof_cycle[LANES];              // cycle of the last input sof transfer
  longint out_sof_cycle[LANES];          // cycle of the last output sof transfer
  longint watch_entry[LANES];            // transfer number to time, -1 for none
  longint watch_time[LANES];
  longint watch_cycle[LANES];
  bit watched[LANES];

  // Input position of each lane's frame, counted by the rules of normalize(). After the input transfer that
  // completes a frame's last line, the lane generates its flush line and runs the update before it takes the
  // next frame, so pix_in_ready must be low until the frame's last output pixel. The ready flop may still be
  // high in the cycle after that transfer, when the skid buffer can take one more pixel. The rule holds
  // without output stalls, and not after a padded last line, whose padding the skid buffer also overlaps.
  int in_x[LANES];
  int in_y[LANES];
  bit in_dropping[LANES];
  bit in_frame[LANES];
  int out_count[LANES];
  bit flushing[LANES];
  int flush_age[LANES];

  // Latency and throughput of the workload
  longint latency_min = 64'h7FFFFFFFFFFFFFFF;
  longint latency_max = 0;
  longint frame_second_time[LANES];
  longint frame_last_time[LANES];
  int frame_accepts[LANES];
  real throughput_min = 1.0e9;

  function automatic int unsigned stall_next(int index);
    stall_state[index] = xorshift32(stall_state[index]);
    return stall_state[index];
  endfunction

  function automatic void track_input(int lane, bit [37:0] entry);
    if (entry[36]) begin
      in_frame[lane] = 1;
      in_x[lane] = 0;
      in_y[lane] = 0;
      in_dropping[lane] = 0;
    end
    if (!in_frame[lane]) return;
    if (in_dropping[lane]) begin
      in_dropping[lane] = !entry[37];
      return;
    end
    in_x[lane]++;
    if (entry[37] || in_x[lane] == active.width) begin
      bit full_line = in_x[lane] == active.width;
      in_dropping[lane] = !entry[37] && full_line;
      in_x[lane] = 0;
      in_y[lane]++;
      if (in_y[lane] == active.height) begin
        in_frame[lane] = 0;
        flushing[lane] = !stall_mode && full_line && out_count[lane] > 0;
        flush_age[lane] = 0;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int s = 0; s < LANES; s++) begin
      bit [37:0] output_entry;
      int unsigned draw;
      longint latency;

      output_entry = {pix_out_eol[s], pix_out_sof[s], pix_out_data[PIXEL_BITS*s +: PIXEL_BITS]};

      // Input transfer
      if (flushing[s]) flush_age[s]++;
      if (flushing[s] && flush_age[s] >= 2 && pix_in_ready[s]) begin
        fail($sformatf("lane %0d pix_in_ready high during the flush line, %0d cycles after the last input pixel",
                       s, flush_age[s]));
        flushing[s] = 0;
      end
      if (pix_in_valid[s] && pix_in_ready[s]) begin
        if (transfers[s] == watch_entry[s]) begin
          watch_time[s] = $time;
          watch_cycle[s] = cycle;
          watched[s] = 1;
        end
        transfers[s]++;
        if (current[s][36]) sof_cycle[s] = cycle;
        track_input(s, current[s]);
        accepted[s].push_back(current[s]);
        accept_time[s].push_back(cycle);
        if (current[s][36]) begin
          sof_count[s]++;
          frame_accepts[s] = 0;
        end
        frame_accepts[s]++;
        if (frame_accepts[s] == 2) frame_second_time[s] = cycle;
        frame_last_time[s] = cycle;
        holding[s] = 0;
      end

      // Output transfer and stability under backpressure
      if (rst_n && out_pending[s]) begin
        if (!pix_out_valid[s]) fail($sformatf("lane %0d dropped pix_out_valid before ready", s));
        else if (output_entry != out_last[s]) fail($sformatf("lane %0d changed output data while stalled", s));
      end
      out_pending[s] = pix_out_valid[s] && !pix_out_ready[s];
      out_last[s] = output_entry;
      if (pix_out_valid[s] && pix_out_ready[s]) begin
        if (output_entry[36]) out_sof_cycle[s] = cycle;
        produced[s].push_back(output_entry);
        out_count[s] = output_entry[36] ? 1 : out_count[s] + 1;
        if (out_count[s] == active.width * active.height) begin
          out_count[s] = 0;
          flushing[s] = 0;
        end
        // The sof pixel waits at the input for the frame start, so it is left out.
        if (measure && accept_time[s].size() > 0) begin
          latency = cycle - accept_time[s].pop_front();
          if (!output_entry[36]) begin
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
          end
        end
      end

      // Next input
      if (!holding[s] && source[s].size() > 0) begin
        if (pause[s] == 0 && gap_at[s].size() > 0 && gap_at[s][0] == taken[s]) begin
          void'(gap_at[s].pop_front());
          pause[s] = gap_length[s].pop_front();
        end
        if (pause[s] > 0) begin
          pause[s]--;
        end else if (!stall_mode || (stall_next(s) & 3) != 0) begin
          current[s] = source[s].pop_front();
          holding[s] = 1;
          taken[s]++;
        end
      end
      pix_in_valid[s] <= holding[s];
      pix_in_data[PIXEL_BITS*s +: PIXEL_BITS] <= current[s][35:0];
      pix_in_sof[s] <= holding[s] && current[s][36];
      pix_in_eol[s] <= holding[s] && current[s][37];

      // Output backpressure, with occasional long holds
      if (stall_mode) begin
        draw = stall_next(LANES + s);
        if (ready_hold[s] > 0) ready_hold[s]--;
        else if ((draw & 511) == 0) ready_hold[s] = 64 + int'((draw >> 9) & 255);
        pix_out_ready[s] <= ready_hold[s] == 0 && (draw >> 20) % 3 != 0;
      end else begin
        pix_out_ready[s] <= 1;
      end
    end
    check_frames();
  end

  // RESET ASSERTIONS
  int rst_low = 0;
  always @(posedge clk) begin
    rst_low <= rst_n ? 0 : rst_low + 1;
    if (rst_low >= 4) begin
      assert (pix_in_ready == '0) else $error("pix_in_ready high while rst_n is asserted");
      assert (pix_out_valid == '0) else $error("pix_out_valid high while rst_n is asserted");
    end
  end

  // RESET EDGES
  // Edge n is the n-th rising clk edge after rst_n falls. A lane may take or give its last pixel on edge 3,
  // and none from edge 4 until pix_in_ready rises after the release. The power-on reset has no falling edge
  // and is not counted.
  bit rst_seen_high = 0;
  bit reset_counting = 0;
  int reset_edge = 0;
  bit reset_reported = 0;
  bit expect_streaming = 0;              // the next reset comes while every lane streams in and out
  bit [LANES-1:0] took_at[1:4];
  bit [LANES-1:0] gave_at[1:4];
  int startups = 0;                      // start-ups ended after a counted reset
  longint startup_end_time = 0;

  always @(posedge clk) begin
    bit [LANES-1:0] took;
    bit [LANES-1:0] gave;
    took = pix_in_valid & pix_in_ready;
    gave = pix_out_valid & pix_out_ready;
    if (!rst_n && rst_seen_high && !reset_counting) begin
      reset_counting = 1;
      reset_edge = 0;
      reset_reported = 0;
      for (int n = 1; n <= 4; n++) begin
        took_at[n] = '0;
        gave_at[n] = '0;
      end
    end
    if (reset_counting) begin
      reset_edge++;
      if (rst_n && pix_in_ready != '0) begin
        reset_counting = 0;
        startups++;
        startup_end_time = $time;
      end
    end
    if (reset_counting && reset_edge <= 4) begin
      took_at[reset_edge] = took;
      gave_at[reset_edge] = gave;
    end
    if (reset_counting && reset_edge >= 4 && (took | gave) != '0 && !reset_reported) begin
      fail($sformatf("clk edge %0d after rst_n fell: lanes %04b took and %04b gave a pixel", reset_edge, took, gave));
      reset_reported = 1;
    end
    if (reset_counting && reset_edge == 4 && expect_streaming) begin
      if ((took_at[1] & took_at[2] & gave_at[1] & gave_at[2]) != '1) begin
        fail($sformatf("streams not running at rst_n: taken on edges 1 and 2 by lanes %04b and %04b, given %04b and %04b",
                       took_at[1], took_at[2], gave_at[1], gave_at[2]));
      end
      $display("rst_n in mid-frame: lanes %04b took and %04b gave a pixel on edge 3, %04b and %04b on edge 4",
               took_at[3], gave_at[3], took_at[4], gave_at[4]);
      expect_streaming = 0;
    end
    if (rst_n) rst_seen_high = 1;
  end

  // SCOREBOARD
  Engine engine = new();
  Config active;                         // the engine's copy as the bench expects it
  Config pending;                        // committed, copied at the next frame boundary
  bit pending_either = 0;                // either the old or the new setting may have been copied
  int copies_old = 0;
  int copies_new = 0;

  function automatic bit frame_ready(int size);
    for (int s = 0; s < LANES; s++) begin
      if (produced[s].size() < size) return 0;
    end
    return 1;
  endfunction

  function automatic int compare(Engine candidate, int width, int height, bit report);
    int mismatches = 0;
    for (int s = 0; s < LANES; s++) begin
      for (int i = 0; i < width * height; i++) begin
        bit [37:0] expected = {i % width == width - 1, i == 0, candidate.outputs[s][i]};
        if (produced[s][i] != expected) begin
          mismatches++;
          if (report && mismatches <= 4) begin
            fail($sformatf("frame %0d lane %0d pixel (%0d, %0d): got eol %b sof %b %09h, expected eol %b sof %b %09h",
                           frames_checked, s, i % width, i / width, produced[s][i][37], produced[s][i][36],
                           produced[s][i][35:0], expected[37], expected[36], expected[35:0]));
          end
        end
      end
    end
    if (report && mismatches > 4) fail($sformatf("frame %0d: %0d pixels differ in all", frames_checked, mismatches));
    return mismatches;
  endfunction

  function automatic void check_frames();
    int width = active.width;
    int height = active.height;
    Engine result;

    if (!frame_ready(width * height)) return;

    // Input segment of every lane
    for (int s = 0; s < LANES; s++) begin
      bit [37:0] segment[$];
      Normalized frame;
      while (skip_frames[s] > 0) begin
        while (accepted[s].size() > 0 && !accepted[s][0][36]) void'(accepted[s].pop_front());
        if (accepted[s].size() > 0) void'(accepted[s].pop_front());
        while (accepted[s].size() > 0 && !accepted[s][0][36]) void'(accepted[s].pop_front());
        skip_frames[s]--;
      end
      while (accepted[s].size() > 0 && !accepted[s][0][36]) void'(accepted[s].pop_front());
      if (accepted[s].size() == 0) begin
        fail($sformatf("lane %0d sent a frame without accepting a sof", s));
        engine.images[s] = new[width * height];
      end else begin
        segment.push_back(accepted[s].pop_front());
        while (accepted[s].size() > 0 && !accepted[s][0][36]) segment.push_back(accepted[s].pop_front());
        frame = normalize(active, segment);
        engine.images[s] = frame.pixels;
      end
    end

    // Pixel setting, the old one or, after an interrupted commit, possibly the new one
    result = engine.clone();
    result.process(active);
    if (pending != null && pending_either && compare(result, width, height, 0) != 0) begin
      Engine other = engine.clone();
      other.process(pending);
      if (compare(other, width, height, 0) == 0) begin
        result = other;
        active = pending;
        copies_new++;
      end else begin
        void'(compare(result, width, height, 1));
        fail("output matches neither the old nor the new setting");
      end
      pending = null;
    end else if (pending_either) begin
      copies_old++;
      void'(compare(result, width, height, 1));
      pending = null;
    end else begin
      void'(compare(result, width, height, 1));
    end
    pending_either = 0;

    // Commit copied at the frame boundary, before the grid update
    if (pending != null) begin
      active = pending;
      pending = null;
    end
    result.update(active);
    engine = result;

    for (int s = 0; s < LANES; s++) begin
      repeat (width * height) void'(produced[s].pop_front());
    end
    frames_checked++;
    $display("frame %0d checked at cycle %0d", frames_checked - 1, cycle);
  endfunction

  // Called when rst_n ends: the engine restarts from its defaults.
  function automatic void scoreboard_reset();
    engine = new();
    active = new();
    pending = null;
    pending_either = 0;
    for (int s = 0; s < LANES; s++) begin
      accepted[s].delete();
      produced[s].delete();
      accept_time[s].delete();
      skip_frames[s] = 0;
      in_frame[s] = 0;
      out_count[s] = 0;
      flushing[s] = 0;
    end
  endfunction

  // MODEL CHECK OF THE SCOREBOARD
  bit [31:0] expected_words[0:63];

  task automatic reference_check(Scenario scenario);
    Engine model_engine = new();
    int unsigned flags = 0;
    int index = 1;
    int mismatches = 0;

    foreach (expected_words[i]) expected_words[i] = '0;
    $readmemh({"tests/cases/", scenario.name, ".hex"}, expected_words);
    if (expected_words[0] != scenario.plan.size()) begin
      fail($sformatf("tests/cases/%s.hex holds %0d frames, the scenario %0d", scenario.name, expected_words[0],
                     scenario.plan.size()));
      return;
    end
    foreach (scenario.plan[p]) begin
      step_t step = scenario.plan[p];
      if (step.reset) model_engine.reset();
      for (int s = 0; s < LANES; s++) begin
        bit [37:0] entries[$];
        Normalized frame;
        scenario.lane_stream(step.frame, s, entries);
        frame = normalize(scenario.a, entries);
        model_engine.images[s] = frame.pixels;
        flags |= {frame.long_frame, frame.short_frame, frame.long_line, frame.short_line} << (4 * s);
      end
      model_engine.process(step.pixel_b ? scenario.b : scenario.a);
      for (int s = 0; s < LANES; s++) begin
        if (model_engine.output_checksum(s) != expected_words[index]) begin
          mismatches++;
          fail($sformatf("scoreboard and model differ: frame %0d lane %0d output checksum %08h, model %08h",
                         step.frame, s, model_engine.output_checksum(s), expected_words[index]));
        end
        index++;
      end
      model_engine.update(step.update_b ? scenario.b : scenario.a);
      if (model_engine.gain_checksum() != expected_words[index]) begin
        mismatches++;
        fail($sformatf("scoreboard and model differ: gains after frame %0d %08h, model %08h", step.frame,
                       model_engine.gain_checksum(), expected_words[index]));
      end
      index++;
    end
    if (flags != expected_words[index]) begin
      mismatches++;
      fail($sformatf("scoreboard and model differ on the stream flags: %08h, model %08h", flags, expected_words[index]));
    end
    if (mismatches == 0) $display("scoreboard agrees with the model on %0d frames of %s", scenario.plan.size(), scenario.name);
  endtask

  // APB
  int preset_high = 0;                   // pclk edges since presetn rose

  int preset_low = 0;
  bit pready_reported = 0;
  bit check_apb_reset = 0;               // the resets test also holds the APB port to its reset rule

  always @(posedge pclk) begin
    preset_high <= presetn ? preset_high + 1 : 0;
    preset_low <= presetn ? 0 : preset_low + 1;
    if (check_apb_reset && preset_low >= 3 && apb_pready && !pready_reported) begin
      fail("apb_pready high while presetn is asserted");
      pready_reported = 1;
    end
    if (presetn) pready_reported = 0;
  end

  // The bench drives the APB inputs on the falling pclk edge and samples the slave's outputs there, half a
  // cycle away from the rising edge on which the slave samples and updates. Driving and reading right at the
  // rising edge raced with the slave's flops, and Verilator resolved that race differently once line
  // coverage was compiled in.
  bit [31:0] prdata_seen;
  bit pready_seen;
  bit pslverr_seen;

  always @(negedge pclk) begin
    prdata_seen = apb_prdata;
    pready_seen = apb_pready;
    pslverr_seen = apb_pslverr;
  end

  longint pclk_first_rise = -1;

  always @(posedge pclk) begin
    if (pclk_first_rise < 0) pclk_first_rise = $time;
  end

  int curve_points = CURVE_POINTS;       // a variable bound keeps the write loop rolled

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe, output bit [31:0] read_data,
                            output bit error);
    int wait_cycles = 0;
    @(posedge pclk);
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? strobe : 4'h0;
    apb_psel = 1;
    apb_penable = 0;
    @(negedge pclk);
    apb_penable = 1;
    @(posedge pclk);
    while (!pready_seen) begin
      wait_cycles++;
      if (wait_cycles == 1 && preset_high >= 3) fail("apb_pready low in an access phase outside reset");
      if (wait_cycles > 32) begin
        fail("apb_pready stuck low");
        break;
      end
      @(posedge pclk);
    end
    read_data = prdata_seen;
    error = pslverr_seen;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 0, bit [3:0] strobe = 4'hF);
    bit [31:0] unused;
    bit error;
    apb_access(1, address, data, strobe, unused, error);
    if (error != expect_error) fail($sformatf("APB write %03h = %08h: pslverr %b, expected %b", address, data, error,
                                              expect_error));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 0);
    bit error;
    apb_access(0, address, 32'h0, 4'h0, data, error);
    if (error != expect_error) fail($sformatf("APB read %03h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFFFFFF);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask)) fail($sformatf("APB read %03h = %08h, expected %08h", address, data, expected));
  endtask

  task automatic write_settings(Config settings);
    apb_write(REG_WIDTH, settings.width);
    apb_write(REG_HEIGHT, settings.height);
    apb_write(REG_CELL_W, settings.cell_w);
    apb_write(REG_CELL_H, settings.cell_h);
    apb_write(REG_RECIP_W, settings.recip_w);
    apb_write(REG_RECIP_H, settings.recip_h);
    apb_write(REG_BLEND, settings.blend);
    apb_write(REG_FILTER_K, settings.filter_k);
    for (int i = 0; i < curve_points; i++) begin
      apb_write(REG_LCURVE + 12'(4 * i), settings.lcurve[i]);
      apb_write(REG_GCURVE + 12'(4 * i), settings.gcurve[i]);
    end
  endtask

  task automatic wait_commit_done();
    bit [31:0] status;
    for (int polls = 0; polls < 2000; polls++) begin
      apb_read(REG_STATUS, status);
      if (!status[0]) return;
    end
    fail("commit still pending after 2000 STATUS reads");
    finish_run();
  endtask

  task automatic wait_idle();
    bit [31:0] status;
    for (int polls = 0; polls < 20000; polls++) begin
      apb_read(REG_STATUS, status);
      if (!status[1]) return;
    end
    fail("STATUS shows a frame in progress for 20000 reads");
    finish_run();
  endtask

  // Commit while no frame is in progress: the copy is made at once.
  task automatic commit_now(Config settings);
    bit [31:0] data;
    bit error;
    write_settings(settings);
    apb_access(1, REG_CTRL, 1, 4'hF, data, error);
    if (error) begin
      fail("COMMIT of a legal setting refused");
      finish_run();
    end
    wait_commit_done();
    active = settings.copy();
  endtask

  // FRAMES
  // keep >= 0 sends only the first keep entries, so that the next sof cuts the frame.
  task automatic send_frame(Scenario scenario, int frame, int lane, int keep = -1);
    bit [37:0] entries[$];
    scenario.lane_stream(frame, lane, entries);
    if (keep >= 0) entries = entries[0:keep-1];
    if (scenario.lag > 0 && lane > 0) begin
      gap_at[lane].push_back(queued[lane] + scenario.a.width);
      gap_length[lane].push_back(scenario.lag * lane);
    end
    foreach (entries[i]) source[lane].push_back(entries[i]);
    queued[lane] += entries.size();
  endtask

  task automatic send_all(Scenario scenario, int frame);
    for (int s = 0; s < LANES; s++) send_frame(scenario, frame, s);
  endtask

  // Lane s at luma 960 + 1024 s in the active geometry
  task automatic send_flat();
    for (int s = 0; s < LANES; s++) begin
      for (int y = 0; y < active.height; y++) begin
        for (int x = 0; x < active.width; x++) begin
          source[s].push_back({x == active.width - 1, x == 0 && y == 0, gray(960 + 1024 * s)});
        end
      end
      queued[s] += active.width * active.height;
    end
  endtask

  task automatic wait_frames(int count, int limit = 150_000);
    int target = frames_checked + count;
    for (int waited = 0; frames_checked < target; waited++) begin
      if (waited >= limit) begin
        fail($sformatf("no complete output frame %0d within %0d cycles (accepted %0d %0d %0d %0d, produced %0d %0d %0d %0d)",
                       frames_checked, limit, accepted[0].size(), accepted[1].size(), accepted[2].size(),
                       accepted[3].size(), produced[0].size(), produced[1].size(), produced[2].size(),
                       produced[3].size()));
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  // Waits for the next frame check and, unlike wait_frames, lets the run go on after a miss.
  task automatic expect_frame(string what, int limit);
    int target = frames_checked + 1;
    for (int waited = 0; frames_checked < target; waited++) begin
      if (waited >= limit) begin
        fail($sformatf("%s: no complete output frame within %0d cycles of the last frame sent", what, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  function automatic bit sources_empty();
    for (int s = 0; s < LANES; s++) begin
      if (source[s].size() > 0 || holding[s]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_sent(int limit = 400_000);
    for (int waited = 0; waited < limit; waited++) begin
      if (sources_empty()) return;
      @(posedge clk);
    end
    fail("pixel sources not drained");
    finish_run();
  endtask

  task automatic wait_sof(int lane, int count, int limit = 400_000);
    for (int waited = 0; sof_count[lane] < count; waited++) begin
      if (waited >= limit) begin
        fail($sformatf("lane %0d accepted no sof", lane));
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  // RESETS
  task automatic clk_reset(int cycles = RST_CYCLES);
    @(negedge clk);
    hold_clk_reset(cycles);
  endtask

  // Called on a falling clk edge
  task automatic hold_clk_reset(int cycles = RST_CYCLES);
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    scoreboard_reset();
  endtask

  task automatic apb_reset(int cycles = PRESET_CYCLES);
    @(negedge pclk);
    presetn = 0;
    repeat (cycles) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
  endtask

  task automatic start_engine(Config settings);
    fork
      clk_reset();
      apb_reset();
    join
    commit_now(settings);
  endtask

  task automatic wait_ready(int limit = 1_000);
    bit [LANES-1:0] seen = '0;
    for (int waited = 0; seen != '1; waited++) begin
      if (waited >= limit) begin
        fail($sformatf("pix_in_ready not seen high on every lane %0d cycles after rst_n", limit));
        finish_run();
      end
      @(posedge clk);
      seen |= pix_in_ready;
    end
  endtask

  // Commit after rst_n, which returns the active setting to its defaults. The APB registers keep the
  // scenario's setting, so only the fields that differ from it are written.
  task automatic restart(Config settings);
    clk_reset();
    wait_ready();
    wait_sent();
    apb_write(REG_HEIGHT, settings.height);
    apb_write(REG_BLEND, settings.blend);
    apb_write(REG_CTRL, 1);
    wait_commit_done();
    active = settings.copy();
  endtask

  // TIMED ENTRIES
  // Entry index of the next push to a lane whose transfer is timed
  function automatic void watch(int lane, int index);
    watch_entry[lane] = queued[lane] + index;
    watched[lane] = 0;
  endfunction

  // Returns on a falling clk edge, the first after the transfer when called before it
  task automatic wait_watched(int lane, int limit, string what);
    for (int waited = 0; !watched[lane]; waited++) begin
      if (waited >= limit) begin
        fail($sformatf("%s: lane %0d did not take the pixel within %0d cycles", what, lane, limit));
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  task automatic push(int lane, const ref bit [37:0] entries[$]);
    foreach (entries[i]) source[lane].push_back(entries[i]);
    queued[lane] += entries.size();
  endtask

  // Entries not yet offered are taken back, so that they are never sent.
  function automatic void withdraw();
    for (int s = 0; s < LANES; s++) begin
      queued[s] -= source[s].size();
      source[s].delete();
    end
  endfunction

  // One frame of the active geometry, entries {eol, sof, data}
  function automatic void plain_frame(Scenario scenario, int frame, int lane, ref bit [37:0] entries[$]);
    for (int y = 0; y < active.height; y++) begin
      for (int x = 0; x < active.width; x++) begin
        entries.push_back({x == active.width - 1, x == 0 && y == 0, scenario.pixel(frame, lane, x, y)});
      end
    end
  endfunction

  task automatic send_plain(Scenario scenario, int frame, int lane);
    bit [37:0] entries[$];
    plain_frame(scenario, frame, lane, entries);
    push(lane, entries);
  endtask

  // The first pixels of a frame that the sof window discards
  localparam int HEAD_PIXELS = 8;

  task automatic send_head(Scenario scenario, int frame, int lane);
    bit [37:0] entries[$];
    plain_frame(scenario, frame, lane, entries);
    entries = entries[0:HEAD_PIXELS-1];
    push(lane, entries);
  endtask

  // The n-th rising pclk edge after time t
  function automatic longint pclk_edge_after(longint t, int n);
    return pclk_first_rise + ((t - pclk_first_rise) / PCLK_PS + n) * PCLK_PS;
  endfunction

  // An access samples its register as it stands after the first rising pclk edge that follows its call, so
  // the call is placed half a cycle before that edge. A read that cannot start in time samples later.
  task automatic apb_read_at(longint moment, bit [11:0] address, output bit [31:0] data, output longint sampled);
    if ($time < moment - PCLK_PS / 2) #(moment - PCLK_PS / 2 - $time);
    sampled = pclk_edge_after($time, 1);
    apb_read(address, data);
  endtask

  task automatic flags_at(longint moment, output bit [31:0] flags);
    longint sampled;
    apb_read_at(moment, REG_FLAGS, flags, sampled);
    if (sampled != moment) fail($sformatf("FLAGS read at %0d ps instead of %0d ps", sampled, moment));
  endtask

  // TESTS
  task automatic test_workload(Scenario scenario);
    start_engine(scenario.a);
    measure = 1;
    foreach (scenario.plan[p]) begin
      int f = scenario.plan[p].frame;
      real nanoseconds;
      longint first = 64'h7FFFFFFFFFFFFFFF;
      longint last = 0;
      int pixels = 0;
      send_all(scenario, f);
      wait_frames(1);
      for (int s = 0; s < LANES; s++) begin
        if (frame_second_time[s] < first) first = frame_second_time[s];
        if (frame_last_time[s] > last) last = frame_last_time[s];
        pixels += frame_accepts[s] - 1;
      end
      nanoseconds = real'(last - first + 1) * period_ns;
      if (real'(pixels) / nanoseconds < throughput_min) throughput_min = real'(pixels) / nanoseconds;
    end
    $display("FIGURE throughput_gpix_s %0.4f", throughput_min);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    if (latency_max > MAX_WIDTH + 24) fail($sformatf("latency %0d cycles above %0d", latency_max, MAX_WIDTH + 24));
    if (latency_max != latency_min) fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
  endtask

  task automatic test_frames(Scenario scenario, bit stalls);
    start_engine(scenario.a);
    stall_mode = stalls;
    foreach (scenario.plan[p]) send_all(scenario, scenario.plan[p].frame);
    wait_frames(scenario.plan.size());
  endtask

  // In the stream run the last planned frame is cut on lane 3 in its second line, and one more frame follows
  // to complete it, so that lane 3 also pads a frame. Its short line and short frame add to the model's flags.
  task automatic test_stream(Scenario scenario);
    bit extended = scenario.name == "stream";
    int last = scenario.plan.size() - 1;
    bit [31:0] flags = expected_words[1 + 5 * scenario.plan.size()];
    start_engine(scenario.a);
    foreach (scenario.plan[p]) begin
      for (int s = 0; s < LANES; s++) begin
        send_frame(scenario, scenario.plan[p].frame, s,
                   (extended && p == last && s == LANES - 1) ? scenario.a.width + 300 : -1);
      end
    end
    if (extended) begin
      send_all(scenario, scenario.plan[last].frame + 1);
      flags |= 32'h00005000;
    end
    wait_frames(scenario.plan.size() + int'(extended));
    wait_sent();
    repeat (200) @(posedge clk);
    apb_expect(REG_FLAGS, flags, 32'h0000FFFF);
    apb_write(REG_FLAGS, 32'h0001FFFF);
    apb_expect(REG_FLAGS, 0, 32'h0000FFFF);
    if (extended) long_lines(scenario);
  endtask

  // Lines without eol at x = W-1 in one frame: line 0 of lane 1 with the next sof at once, line 1 of lane 2
  // with its excess after a pause, and the last line of lane 3 with the next sof at once. The long-line bit
  // of each lane must be set 20 pclk cycles after the pixel at x = W-1.
  task automatic long_lines(Scenario scenario);
    int width = scenario.a.width;
    int ends[LANES] = '{0, width - 1, 2 * width - 1, scenario.a.height * width - 1};
    restart(scenario.a);
    for (int s = 0; s < LANES; s++) begin
      bit [37:0] entries[$];
      plain_frame(scenario, 8, s, entries);
      if (s > 0) entries[ends[s]][37] = 0;
      if (s == 1) entries = entries[0:width-1];
      if (s == 2) begin
        for (int i = 0; i < 16; i++) entries.insert(2 * width + i, {i == 15, 1'b0, gray(256 * i)});
        gap_at[s].push_back(queued[s] + 2 * width);
        gap_length[s].push_back(200);
      end
      plain_frame(scenario, 9, s, entries);
      if (s > 0) watch(s, ends[s]);
      push(s, entries);
    end
    for (int s = 1; s < LANES; s++) begin
      bit [31:0] flags;
      wait_watched(s, 10_000, "pixel at x = W-1");
      flags_at(pclk_edge_after(watch_time[s], 20), flags);
      if (!flags[4 * s + 1]) begin
        fail($sformatf("FLAGS %05h 20 pclk cycles after lane %0d ended a line at x = W-1 without eol, long line not set",
                       flags, s));
      end
    end
    expect_frame("lines without eol at x = W-1", 20_000);
    apb_expect(REG_FLAGS, 32'h00002260);
  endtask

  task automatic test_resets(Scenario scenario);
    bit [31:0] data;
    check_apb_reset = 1;
    start_engine(scenario.a);

    // rst_n alone in mid-frame, valid held high
    send_all(scenario, 1);
    wait_sof(0, 1);
    repeat (scenario.a.width + 300) @(posedge clk);
    expect_streaming = 1;
    clk_reset();
    wait_ready();
    apb_expect(REG_BLEND, scenario.a.blend);
    apb_write(REG_CTRL, 1);
    wait_commit_done();
    active = scenario.a.copy();
    wait_sent();

    // presetn alone in mid-frame, during APB traffic
    send_all(scenario, 2);
    wait_sof(0, 2);
    repeat (scenario.a.width) @(posedge clk);
    fork
      begin
        bit [31:0] data;
        bit error;
        repeat (3) apb_access(0, REG_ID, 0, 0, data, error);
      end
      begin
        repeat (4) @(posedge pclk);
        apb_reset();
      end
    join
    apb_write(REG_BLEND, 77);
    apb_expect(REG_BLEND, 77);
    apb_expect(REG_WIDTH, 1936);
    wait_frames(1);

    // Both together in mid-frame
    write_settings(scenario.a);
    send_all(scenario, 3);
    wait_sof(0, 3);
    repeat (scenario.a.width / 2) @(posedge clk);
    fork
      clk_reset();
      apb_reset();
    join
    apb_expect(REG_HEIGHT, 4320);
    wait_sent();
    commit_now(scenario.a);
    send_all(scenario, 4);
    wait_frames(1);

    // rst_n released long before presetn
    fork
      begin
        @(negedge clk);
        rst_n = 0;
      end
      begin
        @(negedge pclk);
        presetn = 0;
      end
    join
    repeat (RST_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    scoreboard_reset();
    wait_ready();
    #(LONG_GAP_PS);
    @(negedge pclk);
    presetn = 1;
    commit_now(scenario.a);
    send_all(scenario, 5);
    wait_frames(1);

    // presetn released long before rst_n
    fork
      begin
        @(negedge clk);
        rst_n = 0;
      end
      begin
        @(negedge pclk);
        presetn = 0;
      end
    join
    repeat (PRESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
    apb_write(REG_CELL_H, 3);
    apb_expect(REG_CELL_H, 3);
    #(LONG_GAP_PS);
    @(negedge clk);
    rst_n = 1;
    scoreboard_reset();
    apb_read(REG_STATUS, data);
    commit_now(scenario.a);
    send_all(scenario, 6);
    wait_frames(1);

    // Flag events through rst_n alone, at the default geometry
    clk_reset();
    wait_ready();
    foreach (RESET_DELAYS[i]) flag_through_reset(scenario, RESET_DELAYS[i], i % LANES);
  endtask

  // Cycles from a short line's eol transfer to the fall of rst_n
  localparam int RESET_DELAYS[16] = '{0, 3, 5, 6, 11, 17, 19, 23, 27, 31, 35, 39, 42, 51, 60, 120};

  bit trial_fell = 0;
  bit trial_ready = 0;
  longint trial_fall_time = 0;
  longint trial_ready_time = 0;

  // Line 0 of the lane ends with eol at x = 10, and rst_n falls the given number of cycles after that
  // transfer. Its short-line bit must be in FLAGS 20 pclk cycles after the transfer and still be there
  // after the start-up, and STATUS bit 2 must be 0 from 20 pclk cycles after the fall until the start-up
  // has ended and 1 after it.
  task automatic flag_through_reset(Scenario scenario, int delay, int lane);
    bit [31:0] expected = 32'd1 << (4 * lane);
    bit [31:0] data;
    int starts;
    longint sampled;
    wait_sent();
    apb_write(REG_FLAGS, 32'h1FFFF);
    for (int s = 0; s < LANES; s++) begin
      bit [37:0] entries[$];
      for (int n = 0; n < 12 + delay; n++) begin
        bit first_line = s != lane || n <= 10;
        entries.push_back({s == lane && n == 10, n == 0, scenario.pixel(0, s, first_line ? n : n - 11, first_line ? 0 : 1)});
      end
      if (s == lane) watch(s, 10);
      push(s, entries);
    end
    wait_watched(lane, 2_000, "short line before rst_n");
    starts = startups;
    trial_fell = 0;
    trial_ready = 0;
    fork
      begin
        while (cycle < watch_cycle[lane] + 1 + delay) @(negedge clk);
        if (cycle != watch_cycle[lane] + 1 + delay) fail($sformatf("rst_n %0d cycles late", cycle - watch_cycle[lane] - 1 - delay));
        trial_fall_time = $time;
        trial_fell = 1;
        hold_clk_reset();
        wait_ready();
        trial_ready_time = $time;
        trial_ready = 1;
      end
      begin
        flags_at(pclk_edge_after(watch_time[lane], 20), data);
        if (data != expected) begin
          fail($sformatf("rst_n %0d cycles after a short line on lane %0d: FLAGS %05h 20 pclk cycles after it, expected %05h",
                         delay, lane, data, expected));
        end
        wait (trial_fell);
        for (longint moment = pclk_edge_after(trial_fall_time, 20); !trial_ready; moment = pclk_edge_after($time, 1)) begin
          apb_read_at(moment, REG_STATUS, data, sampled);
          if ((startups == starts || sampled < startup_end_time) && data[2]) begin
            fail($sformatf("rst_n %0d cycles after a short line: STATUS %08h before the start-up has ended", delay, data));
          end
        end
        apb_read_at(pclk_edge_after(trial_ready_time, 20), REG_STATUS, data, sampled);
        if (data[2:0] != 3'b100) begin
          fail($sformatf("rst_n %0d cycles after a short line: STATUS %08h 20 pclk cycles after the start-up", delay, data));
        end
      end
    join
    apb_read(REG_FLAGS, data);
    if (data != expected) begin
      fail($sformatf("rst_n %0d cycles after a short line on lane %0d: FLAGS %05h after the start-up, expected %05h", delay,
                     lane, data, expected));
    end
  endtask

  task automatic test_commit(Scenario scenario);
    bit [31:0] status;
    int duration = 0;
    Config next;
    start_engine(scenario.a);

    // Commit in active video: copied after the lanes sweep, before the update
    send_all(scenario, 0);
    wait_sof(0, 1);
    write_settings(scenario.b);
    apb_write(REG_CTRL, 1);
    pending = scenario.b.copy();
    apb_read(REG_STATUS, status);
    if (!status[0]) fail("STATUS shows no commit pending during a frame");
    apb_write(REG_BLEND, 3, 1);
    apb_write(REG_CTRL, 1, 1);
    apb_expect(REG_BLEND, scenario.b.blend);
    wait_frames(1);
    wait_commit_done();

    // Commit in blanking: copied when the update has ended
    send_all(scenario, 1);
    write_settings(scenario.a);
    wait_frames(1);
    repeat (1500) @(posedge clk);
    apb_write(REG_CTRL, 1);
    wait_commit_done();
    active = scenario.a.copy();
    send_all(scenario, 2);
    wait_frames(1);

    // presetn in each pclk cycle of a commit
    write_settings(scenario.b);
    wait_idle();
    apb_write(REG_CTRL, 1);
    for (duration = 0; duration < 64; duration++) begin
      apb_read(REG_STATUS, status);
      if (!status[0]) break;
    end
    if (duration == 64) fail("commit while idle still pending after 64 STATUS reads");
    active = scenario.b.copy();
    duration = 3 * duration + 4;
    void'($value$plusargs("commit_cycles=%d", duration));
    $display("commit completes within %0d pclk cycles", duration);
    for (int k = 1; k <= duration; k++) begin
      next = (active.blend == scenario.a.blend) ? scenario.b : scenario.a;
      write_settings(next);
      wait_idle();
      fork
        begin
          bit [31:0] data;
          bit error;
          apb_access(1, REG_CTRL, 1, 4'hF, data, error);
        end
        begin
          repeat (k) @(posedge pclk);
          apb_reset();
        end
      join
      repeat (200) @(posedge clk);
      apb_expect(REG_WIDTH, 1936);
      apb_expect(REG_BLEND, 128);

      // Past the copy only the handshake is at risk, so a frame is run for the last cycle alone.
      if (k <= COPY_CYCLES || k == duration) begin
        pending = next.copy();
        pending_either = 1;
        send_all(scenario, 4 + k);
        wait_frames(1);
      end else begin
        active = next.copy();
      end
    end
    $display("commits interrupted by presetn: %0d kept the old setting, %0d took the new one", copies_old, copies_new);
  endtask

  task automatic illegal_commit(string rule, bit [11:0] first, bit [31:0] first_value, bit [11:0] second = 12'hFFF,
                                bit [31:0] second_value = 0);
    bit [31:0] data;
    bit error;
    apb_write(first, first_value);
    if (second != 12'hFFF) apb_write(second, second_value);
    apb_access(1, REG_CTRL, 1, 4'hF, data, error);
    if (!error) fail($sformatf("commit with %s accepted", rule));
    apb_read(REG_STATUS, data);
    if (data[0]) fail($sformatf("commit with %s left a commit pending", rule));
    apb_expect(first, first_value);
  endtask

  task automatic legal_commit(int width, int height, int cell_w, int cell_h, int blend, int filter_k);
    apb_write(REG_WIDTH, width);
    apb_write(REG_HEIGHT, height);
    apb_write(REG_CELL_W, cell_w);
    apb_write(REG_CELL_H, cell_h);
    apb_write(REG_BLEND, blend);
    apb_write(REG_FILTER_K, filter_k);
    apb_write(REG_CTRL, 1);
    wait_commit_done();
  endtask

  task automatic test_geometry(Scenario scenario);
    Config settings = scenario.a;
    bit [31:0] data;
    int minimum_cell = 16 * LUMA_BINS;
    start_engine(scenario.a);

    // Register block
    apb_expect(REG_ID, 32'h4C544D00 | LUMA_BINS);
    apb_write(REG_ID, 32'h12345678, 1);
    apb_write(REG_STATUS, 32'hFFFFFFFF, 1);
    apb_expect(REG_ID, 32'h4C544D00 | LUMA_BINS);
    apb_read(12'h030, data, 1);
    if (data != 0) fail("unmapped read returned data");
    apb_read(12'h0FC, data, 1);
    apb_read(12'h300, data, 1);
    apb_read(12'hFFC, data, 1);
    apb_write(12'h034, 32'h1, 1);
    apb_write(REG_BLEND, 32'hFFFFFFFF);
    apb_expect(REG_BLEND, 32'h1FF);
    apb_write(REG_RECIP_W, 32'hA5A5A5A5, 0, 4'b0101);
    apb_expect(REG_RECIP_W, (settings.recip_w & 32'hFF00FF00) | 32'h00A500A5);
    apb_write(REG_LCURVE + 12'd8, 32'hFFFF1234, 0, 4'b0010);
    apb_expect(REG_LCURVE + 12'd8, (settings.lcurve[2] & 32'h00FF) | 32'h1200);
    write_settings(settings);

    // Legal extremes
    legal_commit(4 * minimum_cell + 16, 2, minimum_cell, 2, 0, 256);
    legal_commit(1936, 4320, 480, 546, 256, 0);
    legal_commit(4 * minimum_cell + 16, 4320, minimum_cell, 1023, 256, 256);
    legal_commit(1936, 18, 480, 2, 0, 0);
    commit_now(settings);

    // Each illegal combination alone
    illegal_commit("width above 4 cells", REG_WIDTH, settings.width + 1);
    apb_write(REG_WIDTH, settings.width);
    illegal_commit("width below 4 cells", REG_WIDTH, settings.width - 4);
    apb_write(REG_WIDTH, settings.width);
    illegal_commit("cells wider than the stripe", REG_CELL_W, settings.cell_w + 1);
    apb_write(REG_CELL_W, settings.cell_w);
    illegal_commit("half cell under 8 bins", REG_CELL_W, minimum_cell - 1, REG_WIDTH, 4 * (minimum_cell - 1) + 16);
    write_settings(settings);
    illegal_commit("stripe above 1936", REG_CELL_W, 481, REG_WIDTH, 1940);
    write_settings(settings);
    illegal_commit("cell height 1", REG_CELL_H, 1, REG_HEIGHT, 2);
    write_settings(settings);
    illegal_commit("height 1", REG_HEIGHT, 1);
    apb_write(REG_HEIGHT, settings.height);
    illegal_commit("height above 9 cells", REG_HEIGHT, 9 * settings.cell_h + 1);
    apb_write(REG_HEIGHT, settings.height);
    illegal_commit("height above 4320", REG_CELL_H, 481, REG_HEIGHT, 4321);
    write_settings(settings);
    apb_write(REG_WIDTH, 1936);
    apb_write(REG_CELL_W, 480);
    illegal_commit("cell area above 2^18 - 1", REG_CELL_H, 547, REG_HEIGHT, 4320);
    write_settings(settings);
    illegal_commit("blend above 256", REG_BLEND, 257);
    apb_write(REG_BLEND, settings.blend);
    illegal_commit("filter weight above 256", REG_FILTER_K, 257);
    apb_write(REG_FILTER_K, settings.filter_k);

    // A write while a commit is pending
    send_all(scenario, 0);
    wait_sof(0, 1);
    repeat (100) @(posedge clk);
    apb_write(REG_CTRL, 1);
    apb_read(REG_STATUS, data);
    if (data[1:0] != 2'b11) fail($sformatf("STATUS %08h during a frame with a commit pending", data));
    apb_write(REG_FILTER_K, 5, 1);
    apb_write(REG_LCURVE, 5, 1);
    apb_write(REG_CTRL, 1, 1);
    apb_expect(REG_FILTER_K, settings.filter_k);
    apb_expect(REG_LCURVE, settings.lcurve[0]);
    wait_frames(1);
    wait_commit_done();
  endtask

  // The run ends within about 40,000 cycles, so a stopped grid update fails it here rather than at the
  // general limits, which would outlast the time that a mutant run allows.
  localparam int SKEW_LIMIT = 100_000;

  task automatic test_sof_skew(Scenario scenario);
    start_engine(scenario.a);

    // Skew inside the window
    send_frame(scenario, 0, 0);
    wait_sof(0, 1, SKEW_LIMIT);
    for (int s = 1; s < LANES; s++) begin
      repeat (500) @(posedge clk);
      send_frame(scenario, 0, s);
    end
    wait_frames(1, SKEW_LIMIT);
    wait_sent(SKEW_LIMIT);

    // Skew past the window: the frame is dropped on every lane
    send_frame(scenario, 1, 0);
    send_frame(scenario, 1, 1);
    send_frame(scenario, 1, 3);
    wait_sof(0, 2, SKEW_LIMIT);
    repeat (SOF_WINDOW + 1000) @(posedge clk);
    send_frame(scenario, 1, 2);
    for (int s = 0; s < LANES; s++) skip_frames[s]++;
    wait_sent(SKEW_LIMIT);

    send_all(scenario, 2);
    wait_frames(1, SKEW_LIMIT);
    apb_expect(REG_FLAGS, 32'h00010000, 32'h00010000);
    apb_write(REG_FLAGS, 32'h00010000);
    apb_expect(REG_FLAGS, 32'h0, 32'h00010000);

    lost_frame(scenario);
    reset_between_sofs(scenario);
    discard_race(scenario);
  endtask

  // Stripe 3 without frame 0. Each frame is sent once every source has sent the last one, so that the sofs
  // of a frame are offered on the same cycle. Lanes 0 to 2 drop frames 0 and 1 at the two discards and
  // lane 3 drops frame 1 as it is armed by the first, so frame 2 must start on all lanes. Lane 3 has
  // dropped frame 1 and hunts when the second discard comes. The discarded frames are cut to their first
  // pixels to keep the run short.
  task automatic lost_frame(Scenario scenario);
    Config settings = scenario.a.copy();
    settings.height = 2;
    restart(settings);
    apb_write(REG_FLAGS, 32'h1FFFF);
    for (int f = 0; f < 3; f++) begin
      wait_sent(SKEW_LIMIT);
      for (int s = 0; s < LANES; s++) begin
        if (f == 2) send_plain(scenario, f, s);
        else if (f > 0 || s < 3) send_head(scenario, f, s);
      end
    end
    skip_frames = '{2, 2, 2, 1};
    expect_frame("stripe 3 without frame 0", 10_000);
    apb_expect(REG_FLAGS, 32'h00010000);
  endtask

  // rst_n between the sof transfers of lane 0 and lanes 1 to 3, which offer theirs through the reset. At
  // HEIGHT 4 a frame outlasts the window. Lane 0 drops the rest of frame 0, and then frame 1 as it is armed
  // by the first discard, and is still dropping it at the second. Lanes 1 to 3 drop frames 0 and 1 at the
  // two discards, and frame 2 must start on all lanes.
  task automatic reset_between_sofs(Scenario scenario);
    restart(scenario.a);
    apb_write(REG_FLAGS, 32'h1FFFF);
    watch(0, 0);
    @(posedge clk);
    send_plain(scenario, 0, 0);
    wait_watched(0, 1_000, "sof of lane 0 before rst_n");
    repeat (100) @(posedge clk);
    fork
      clk_reset();
      begin
        repeat (8) @(posedge clk);
        for (int s = 1; s < LANES; s++) send_head(scenario, 0, s);
      end
    join
    wait_ready();
    apb_write(REG_CTRL, 1);
    wait_commit_done();
    active = scenario.a.copy();
    skip_frames = '{1, 2, 2, 2};
    for (int f = 1; f < 3; f++) begin
      wait_sent(SKEW_LIMIT);
      for (int s = 0; s < LANES; s++) begin
        if (f == 2 || s == 0) send_plain(scenario, f, s);
        else send_head(scenario, f, s);
      end
    end
    expect_frame("rst_n between the sof transfers of two lanes", 12_000);
    apb_expect(REG_FLAGS, 32'h00010000);
  endtask

  // Lane 0 takes the sof of frame 0 on cycle t and lane s on t + 2,048 + k, with k = 3 j + s in trial j, so
  // that for some k it reaches its lane with the discard. Frame 0 is cut to its first pixels, and frame 1
  // follows it at once. Flat frames with R = 100 (f + 1) + j at BLEND 256 pass unchanged through the unity
  // gains after rst_n, so the first output pixel of each lane names its frame.
  task automatic discard_race(Scenario scenario);
    Config settings = scenario.a.copy();
    settings.height = 2;
    settings.blend = 256;
    for (int j = 0; j < 3; j++) begin
      bit [37:0] frames[$];
      bit [35:0] expected = rgb(200 + j, 1000, 2000);
      longint pushed;
      longint lag;
      for (int n = 0; n < HEAD_PIXELS; n++) frames.push_back({1'b0, n == 0, rgb(100 + j, 1000, 2000)});
      for (int n = 0; n < settings.width * settings.height; n++) begin
        frames.push_back({n % settings.width == settings.width - 1, n == 0, expected});
      end
      withdraw();
      restart(settings);
      for (int s = 0; s < LANES; s++) watch(s, 0);
      @(posedge clk);
      pushed = cycle;
      push(0, frames);
      wait_watched(0, 1_000, "sof of lane 0");

      // Each push keeps the delay measured on lane 0 between push and transfer.
      lag = sof_cycle[0] - pushed;
      for (int s = 1; s < LANES; s++) begin
        while (cycle < sof_cycle[0] + SOF_WINDOW + 3 * j + s - lag) @(posedge clk);
        push(s, frames);
      end
      for (int s = 1; s < LANES; s++) begin
        wait_watched(s, 1_000, "late sof");
        if (sof_cycle[s] - sof_cycle[0] != SOF_WINDOW + 3 * j + s) begin
          fail($sformatf("lane %0d took its sof %0d cycles after lane 0, not %0d", s, sof_cycle[s] - sof_cycle[0],
                         SOF_WINDOW + 3 * j + s));
        end
      end

      // Frame 1 on every lane, from the same cycle
      for (int waited = 0; !frame_ready(1); waited++) begin
        if (waited >= 10_000) begin
          fail($sformatf("sofs 2,048 + %0d to %0d cycles late: no output from lanes %0d %0d %0d %0d", 3 * j + 1, 3 * j + 3,
                         produced[0].size(), produced[1].size(), produced[2].size(), produced[3].size()));
          break;
        end
        @(posedge clk);
      end
      for (int s = 0; s < LANES && frame_ready(1); s++) begin
        int wrong = 0;
        foreach (produced[s][i]) wrong += int'(produced[s][i][35:0] != expected);
        if (!produced[s][0][36] || wrong > 0) begin
          fail($sformatf("sof 2,048 + %0d cycles late: lane %0d starts with R = %0d and %0d of %0d pixels not from frame 1 (R = %0d)",
                         3 * j + s, s, produced[s][0][35:24], wrong, produced[s].size(), 200 + j));
        end
        if (out_sof_cycle[s] != out_sof_cycle[0]) begin
          fail($sformatf("sof 2,048 + %0d cycles late: lane %0d starts its output on cycle %0d, lane 0 on %0d", 3 * j + s, s,
                         out_sof_cycle[s], out_sof_cycle[0]));
        end
      end
    end
  endtask

  // Register table of the registers test: address, reset value, writable bits and bits compared
  task automatic register_table(ref bit [11:0] address[$], ref bit [31:0] reset_value[$], ref bit [31:0] writable[$],
                                ref bit [31:0] compared[$]);
    bit [11:0] fixed[4] = '{REG_ID, REG_CTRL, REG_STATUS, REG_FLAGS};
    bit [31:0] fixed_value[4] = '{32'h4C544D00 | LUMA_BINS, 0, 0, 0};
    bit [31:0] fixed_compared[4] = '{32'hFFFFFFFF, 32'hFFFFFFFF, 32'h1, 32'hFFFFFFFF};
    int bits[8] = '{11, 13, 9, 10, 24, 24, 9, 9};
    int defaults[8] = '{1936, 4320, 480, 480, 34952, 34952, 128, 64};
    foreach (fixed[i]) begin
      address.push_back(fixed[i]);
      reset_value.push_back(fixed_value[i]);
      writable.push_back(0);
      compared.push_back(fixed_compared[i]);
    end
    foreach (bits[i]) begin
      address.push_back(REG_WIDTH + 12'(4 * i));
      reset_value.push_back(defaults[i]);
      writable.push_back((32'd1 << bits[i]) - 1);
      compared.push_back(32'hFFFFFFFF);
    end
    for (int i = 0; i < 2 * curve_points; i++) begin
      address.push_back((i % 2 == 0 ? REG_LCURVE : REG_GCURVE) + 12'(4 * (i / 2)));
      reset_value.push_back(GAIN_ONE);
      writable.push_back(32'hFFFF);
      compared.push_back(32'hFFFFFFFF);
    end
  endtask

  // The steps read every register at its reset value, write random data and read it back through each
  // register's width, assert presetn alone and read the reset values again, and then write and read the
  // complement, so that every stored bit holds both values. Each access has a single call site to keep the
  // bench's compiled size down.
  task automatic test_registers(Scenario scenario);
    bit [11:0] address[$];
    bit [31:0] reset_value[$];
    bit [31:0] writable[$];
    bit [31:0] compared[$];
    bit [31:0] status;
    Config local_only;

    register_table(address, reset_value, writable, compared);
    fork
      clk_reset();
      apb_reset();
    join
    wait_ready();
    repeat (40) @(posedge pclk);
    apb_read(REG_STATUS, status);
    if (status[2:0] != 3'b100) fail($sformatf("STATUS %08h after the start-up, expected engine ready alone", status));

    for (int step = 0; step < 4; step++) begin
      if (step == 2) apb_reset();
      foreach (address[i]) begin
        bit [31:0] random = mix(scenario.seed, 7, 0, address[i], 0);
        bit [31:0] value = (step == 3) ? ~random : random;
        if (step % 2 == 1 && writable[i] != 0) apb_write(address[i], value);
      end
      foreach (address[i]) begin
        bit [31:0] random = mix(scenario.seed, 7, 0, address[i], 0);
        bit [31:0] value = (step == 3) ? ~random : random;
        bit [31:0] expected = (step % 2 == 1 && writable[i] != 0) ? value & writable[i] : reset_value[i];
        apb_expect(address[i], expected, compared[i]);
      end
    end

    // A flat frame, lane s at luma 960 + 1024 s, shows four points of the random global curve at BLEND 0. Its
    // update maps the mean of every vertex column that sees lane s alone to the first point of local curve
    // segment 15 + 16 s, which no mean of the mixed frame reaches, and FILTER_K 256 takes those points as the new
    // gains. The local curve is the complement of the random one, masked so that these gains do not saturate the
    // flat levels.
    local_only = scenario.a.copy();
    for (int i = 0; i < curve_points; i++) begin
      local_only.lcurve[i] = ~scenario.a.lcurve[i] & ((i < 16) ? 16'h3FFF : (i < 32) ? 16'h1FFF : 16'h0FFF);
    end
    local_only.filter_k = 256;
    commit_now(local_only);
    send_flat();
    wait_frames(1);

    // The mixed frame then runs at BLEND 128, so that both random curves show in its output.
    apb_write(REG_BLEND, 128);
    apb_write(REG_CTRL, 1);
    wait_commit_done();
    active = local_only.copy();
    active.blend = 128;
    send_all(scenario, 0);
    wait_frames(1);
  endtask

  // WATCHDOG
  initial begin
    longint limit_ns = 1_000_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1000);
    fail($sformatf("watchdog after %0d ns", limit_ns));
    finish_run();
  end

  // MAIN
  initial begin
    Scenario scenario;
    int unsigned seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    scenario = ltm_tb_stimulus::scenario(test_name);
    if (scenario == null) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    foreach (stall_state[i]) stall_state[i] = seed * 32'h9E3779B1 + i + 1;
    foreach (sof_count[s]) begin
      sof_count[s] = 0;
      transfers[s] = 0;
      watch_entry[s] = -1;
      watched[s] = 0;
      holding[s] = 0;
      skip_frames[s] = 0;
      ready_hold[s] = 0;
      queued[s] = 0;
      taken[s] = 0;
      pause[s] = 0;
      in_frame[s] = 0;
      out_count[s] = 0;
      flushing[s] = 0;
    end
    active = new();
    $display("test %s, clk period %0d ps", test_name, period_ps);

    reference_check(scenario);
    case (test_name)
      "workload": test_workload(scenario);
      "stalls": test_frames(scenario, 1);
      "evict_burst": test_frames(scenario, 0);
      "blur", "banks": test_frames(scenario, 0);
      "stream", "counts": test_stream(scenario);
      "resets": test_resets(scenario);
      "commit": test_commit(scenario);
      "geometry": test_geometry(scenario);
      "sof_skew": test_sof_skew(scenario);
      "registers": test_registers(scenario);
      default: ;
    endcase
    repeat (100) @(posedge clk);
    finish_run();
  end

endmodule
