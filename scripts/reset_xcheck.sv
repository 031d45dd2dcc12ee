`timescale 1ps / 1ps

module reset_xcheck_tb;

  import ltm_pkg::*;

  localparam int CLK_PS = 941;
  localparam int PCLK_PS = 5000;
  localparam int RST_CYCLES = 64;        // minimum rst_n length in clk cycles
  localparam int PRESET_CYCLES = 8;      // minimum presetn length in pclk cycles
  localparam int WATCH_CYCLES = 2000;    // clk cycles watched after both releases
  localparam int LATE_GAP_PS = 10_000_000;

  // CLOCKS
  logic clk = 0;
  logic pclk = 0;

  always #(CLK_PS / 2) clk = ~clk;

  initial begin
    #(1234);
    forever #(PCLK_PS / 2) pclk = ~pclk;
  end

  // DUT
  logic                         rst_n = 0;
  logic                         presetn = 0;
  logic                         scan_en = 0;
  logic                         test_mode = 0;
  logic [ALL_CHAINS-1:0]        scan_in = '0;
  logic [ALL_CHAINS-1:0]        scan_out;
  logic [LANES-1:0]             pix_in_valid = '0;
  logic [LANES-1:0]             pix_in_ready;
  logic [LANES*PIXEL_BITS-1:0]  pix_in_data = '0;
  logic [LANES-1:0]             pix_in_sof = '0;
  logic [LANES-1:0]             pix_in_eol = '0;
  logic [LANES-1:0]             pix_out_valid;
  logic [LANES-1:0]             pix_out_ready = '1;
  logic [LANES*PIXEL_BITS-1:0]  pix_out_data;
  logic [LANES-1:0]             pix_out_sof;
  logic [LANES-1:0]             pix_out_eol;
  logic [11:0]                  apb_paddr = '0;
  logic                         apb_psel = 0;
  logic                         apb_penable = 0;
  logic                         apb_pwrite = 0;
  logic [31:0]                  apb_pwdata = '0;
  logic [3:0]                   apb_pstrb = '0;
  logic [31:0]                  apb_prdata;
  logic                         apb_pready;
  logic                         apb_pslverr;

  ltm_top dut (.*);

  // WATCHED OUTPUTS
  // pix_out_data is left out: it carries pipeline and line buffer contents that no reset clears, and it means
  // nothing while pix_out_valid is low. Every other output is watched.
  logic clk_watch = 0;
  logic apb_watch = 0;
  int   errors = 0;
  int   clk_samples = 0;
  int   apb_samples = 0;
  int   ready_cycle = -1;
  int   release_cycle = -1;
  int   clk_cycle = 0;

  localparam int OUTPUTS = 8;
  string names[OUTPUTS] = '{"pix_in_ready", "pix_out_valid", "pix_out_sof", "pix_out_eol", "scan_out",
                            "apb_pready", "apb_pslverr", "apb_prdata"};
  int    unknown_count[OUTPUTS];
  int    unknown_last[OUTPUTS];
  string unknown_value[OUTPUTS];

  task automatic note(int index, logic unknown, string value);
    if (unknown) begin
      errors++;
      if (unknown_count[index] == 0) begin
        $display("unknown output %s = %s at %0t ps", names[index], value, $time);
      end
      unknown_count[index]++;
      unknown_last[index] = clk_cycle;
      unknown_value[index] = value;
    end
  endtask

  always @(negedge clk) begin
    if (clk_watch) begin
      clk_cycle++;
      clk_samples++;
      note(0, $isunknown(pix_in_ready), $sformatf("%b", pix_in_ready));
      note(1, $isunknown(pix_out_valid), $sformatf("%b", pix_out_valid));
      note(2, $isunknown(pix_out_sof), $sformatf("%b", pix_out_sof));
      note(3, $isunknown(pix_out_eol), $sformatf("%b", pix_out_eol));
      note(4, $isunknown(scan_out), $sformatf("%b", scan_out));
      if (ready_cycle < 0 && release_cycle >= 0 && pix_in_ready == '1) ready_cycle = clk_cycle - release_cycle;
    end
  end

  // apb_prdata is defined as 0 outside an access, so it is watched like the control outputs.
  always @(negedge pclk) begin
    if (apb_watch) begin
      apb_samples++;
      note(5, $isunknown(apb_pready), $sformatf("%b", apb_pready));
      note(6, $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
      note(7, $isunknown(apb_prdata), $sformatf("%h", apb_prdata));
    end
  end

  // RESETS
  // Both pins are low from time zero with every register unknown. The watch of each domain starts once its
  // pin has been low for the minimum length. The pins are then released together, or presetn 10 us after
  // rst_n, or rst_n 10 us after presetn.
  string order = "together";

  initial begin
    repeat (RST_CYCLES) @(posedge clk);
    clk_watch = 1;
  end

  initial begin
    repeat (PRESET_CYCLES) @(posedge pclk);
    apb_watch = 1;
  end

  task automatic release_clk();
    wait (clk_watch);
    @(negedge clk);
    rst_n = 1;
    release_cycle = clk_cycle;
  endtask

  task automatic release_apb();
    wait (apb_watch);
    @(negedge pclk);
    presetn = 1;
  endtask

  task automatic apb_read(logic [11:0] address);
    @(posedge pclk);
    apb_paddr <= address;
    apb_psel <= 1;
    @(posedge pclk);
    apb_penable <= 1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) @(posedge pclk);
    $display("read %03h = %08h, pslverr %b", address, apb_prdata, apb_pslverr);
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  initial begin
    void'($value$plusargs("order=%s", order));
    if (order == "together") begin
      fork
        release_clk();
        release_apb();
      join
    end else if (order == "apb_late") begin
      release_clk();
      #(LATE_GAP_PS);
      release_apb();
    end else if (order == "clk_late") begin
      release_apb();
      #(LATE_GAP_PS);
      release_clk();
    end else begin
      $display("RESULT FAIL unknown order %s", order);
      $finish;
    end

    repeat (WATCH_CYCLES / 2) @(posedge clk);
    apb_read(12'h008);
    apb_read(12'h000);
    repeat (WATCH_CYCLES / 2) @(posedge clk);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0) begin
        $display("output %s unknown in %0d samples, last in clk cycle %0d of the watch (%s)", names[index],
                 unknown_count[index], unknown_last[index], unknown_value[index]);
      end
    end
    if (clk_samples == 0 || apb_samples == 0) $display("RESULT FAIL no sample taken");
    else if (errors > 0) $display("RESULT FAIL %0d unknown samples", errors);
    else $display("RESULT PASS %0d clk and %0d pclk samples, pix_in_ready high on all lanes %0d cycles after the rst_n release",
                  clk_samples, apb_samples, ready_cycle);
    $finish;
  end

endmodule
