// Splat accumulator of a stripe lane with row tags, eviction queue and end-of-frame sweep.
module ltm_lane_splat
  import ltm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            lane_index,
  input  logic                  advance,

  // PIXEL
  input  logic                  b1_valid,
  input  logic                  b1_owned,
  input  logic [11:0]           b1_guide,
  input  logic [2:0]            b1_vertex_col,
  input  logic [ROW_BITS-1:0]   b1_vertex_row,
  input  logic [BIN_BITS-1:0]   b1_vertex_bin,

  // CONTROL
  input  logic                  sweep_start,
  output logic                  clear_done,
  output logic                  sweep_idle,

  // EVICTIONS
  output logic                  acc_valid,
  input  logic                  acc_ready,
  output logic [COL_BITS-1:0]   acc_col,
  output logic [ROW_BITS-1:0]   acc_row,
  output logic [BIN_BITS-1:0]   acc_bin,
  output logic [COUNT_BITS-1:0] acc_count,
  output logic [SUM_BITS-1:0]   acc_sum
);

  localparam int DEPTH = 2 * LUMA_BINS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = COL_BITS + ROW_BITS + BIN_BITS + COUNT_BITS + SUM_BITS;
  localparam int WORD_BITS = 1 + ROW_BITS + COUNT_BITS + SUM_BITS;

  // ACCUMULATOR WORD
  typedef struct packed {
    logic                  valid;
    logic [ROW_BITS-1:0]   row;
    logic [COUNT_BITS-1:0] count;
    logic [SUM_BITS-1:0]   sum;
  } word_t;

  typedef struct packed {
    logic                  sweep;
    logic [6:0]            address;
    logic [2:0]            col;
    logic [BIN_BITS-1:0]   bin;
    logic [ROW_BITS-1:0]   row;
    logic [11:0]           guide;
  } item_t;

  typedef struct packed {
    logic [6:0] address;
    word_t      data;
  } write_t;

  // SWEEP AND CLEAR
  logic                clearing;
  logic [6:0]          clear_address;
  logic                sweeping;
  logic [6:0]          sweep_address;
  logic [2:0]          sweep_col;
  logic [BIN_BITS-1:0] sweep_bin;
  logic                sweep_issue;
  logic [POINTER_BITS:0] fifo_count;
  logic [1:0]          in_flight;

  logic   r_valid;
  logic   q_valid;
  logic   e_valid;
  logic   write1_valid;
  logic   write2_valid;
  item_t  r_item;
  item_t  q_item;
  item_t  e_item;
  word_t  e_read;
  logic   e_forward1;
  logic   e_forward2;
  logic   e_forward3;
  write_t write1;
  write_t write2;
  word_t  write3_data;

  assign in_flight = {1'b0, r_valid} + {1'b0, q_valid} + {1'b0, e_valid};
  assign sweep_issue = sweeping & ({1'b0, fifo_count} + {{POINTER_BITS{1'b0}}, in_flight} < (POINTER_BITS + 2)'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      sweeping <= 1'b0;
      sweep_address <= '0;
      sweep_col <= '0;
      sweep_bin <= '0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 7'd1;
        if (clear_address == 7'd127) begin
          clearing <= 1'b0;
        end
      end
      if (sweep_start) begin
        sweeping <= 1'b1;
        sweep_address <= '0;
        sweep_col <= '0;
        sweep_bin <= '0;
      end else if (sweep_issue) begin
        sweep_address <= sweep_address + 7'd1;
        if (sweep_bin == BIN_BITS'(LUMA_BINS - 1)) begin
          sweep_bin <= '0;
          sweep_col <= sweep_col + 3'd1;
        end else begin
          sweep_bin <= sweep_bin + 1'b1;
        end
        if (sweep_address == 7'd127) begin
          sweeping <= 1'b0;
        end
      end
    end
  end

  assign clear_done = ~clearing;

  // READ
  logic [6:0]          pixel_address;
  logic [63:0]         read_data;

  assign pixel_address = 7'(b1_vertex_col * 7'(LUMA_BINS)) + {2'd0, b1_vertex_bin};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= (advance & b1_valid & b1_owned) | sweep_issue;
    end
  end

  always_ff @(posedge clk) begin
    r_item.sweep <= sweep_issue;
    if (sweep_issue) begin
      r_item.address <= sweep_address;
      r_item.col <= sweep_col;
      r_item.bin <= sweep_bin;
    end else begin
      r_item.address <= pixel_address;
      r_item.col <= b1_vertex_col;
      r_item.bin <= b1_vertex_bin;
    end
    r_item.row <= b1_vertex_row;
    r_item.guide <= b1_guide;
  end

  ltm_rf_128x64 u_accumulator (
    .clk           (clk),
    .read_enable   (r_valid),
    .read_address  (r_item.address),
    .read_data     (read_data),
    .write_enable  (write1_valid),
    .write_address (write1.address),
    .write_data    ({{(64 - WORD_BITS){1'b0}}, write1.data})
  );

  // FORWARDING
  // A read misses the three writes issued after it was sampled, so those are compared here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      q_valid <= r_valid;
      e_valid <= q_valid;
    end
  end

  always_ff @(posedge clk) begin
    q_item <= r_item;
    e_item <= q_item;
    e_read <= word_t'(read_data[WORD_BITS-1:0]);
    e_forward1 <= e_valid & (e_item.address == q_item.address);
    e_forward2 <= write1_valid & (write1.address == q_item.address);
    e_forward3 <= write2_valid & (write2.address == q_item.address);
  end

  // UPDATE
  word_t  current;
  word_t  updated;
  logic   hit;
  logic   evict;

  always_comb begin
    if (e_forward1) begin
      current = write1.data;
    end else if (e_forward2) begin
      current = write2.data;
    end else if (e_forward3) begin
      current = write3_data;
    end else begin
      current = e_read;
    end
  end

  assign hit = current.valid & (current.row == e_item.row);
  assign evict = e_valid & current.valid & (e_item.sweep | ~hit);

  always_comb begin
    updated.valid = ~e_item.sweep;
    updated.row = e_item.sweep ? '0 : e_item.row;
    if (e_item.sweep) begin
      updated.count = '0;
      updated.sum = '0;
    end else if (hit) begin
      updated.count = current.count + 1'b1;
      updated.sum = current.sum + SUM_BITS'(e_item.guide);
    end else begin
      updated.count = COUNT_BITS'(1);
      updated.sum = SUM_BITS'(e_item.guide);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write1_valid <= 1'b0;
      write2_valid <= 1'b0;
    end else begin
      write1_valid <= e_valid | clearing;
      write2_valid <= write1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      write1.address <= clear_address;
      write1.data <= '0;
    end else begin
      write1.address <= e_item.address;
      write1.data <= updated;
    end
    write2.address <= write1.address;
    write2.data <= write1.data;
    write3_data <= write2.data;
  end

  // EVICTION QUEUE
  logic [ENTRY_BITS-1:0]   entry [DEPTH];
  logic [ENTRY_BITS-1:0]   push_data;
  logic [ENTRY_BITS-1:0]   head_data;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    fifo_push;
  logic                    fifo_pop;

  assign fifo_push = evict;
  assign fifo_pop = (fifo_count != '0) & (~acc_valid | acc_ready);
  assign push_data = {COL_BITS'({lane_index, 2'b00}) + COL_BITS'(e_item.col), current.row, e_item.bin, current.count, current.sum};
  assign head_data = entry[read_pointer];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic clk_entry;
    logic enable_entry;
    assign enable_entry = (fifo_push & (write_pointer == POINTER_BITS'(index))) | ~rst_n;

    ltm_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (enable_entry),
      .scan_en   (scan_en),
      .gated_clk (clk_entry)
    );

    logic [ENTRY_BITS-1:0] data;

    always_ff @(posedge clk_entry) begin
      data <= push_data;
    end

    assign entry[index] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      acc_valid <= 1'b0;
    end else begin
      if (fifo_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + (POINTER_BITS + 1)'(fifo_push) - (POINTER_BITS + 1)'(fifo_pop);
      if (fifo_pop) begin
        acc_valid <= 1'b1;
      end else if (acc_ready) begin
        acc_valid <= 1'b0;
      end
    end
  end

  // The port register is clock gated so that acc_ready, which arrives late from the pins, drives one gate
  // enable and not the load of every bit.
  logic clk_port;

  ltm_clock_gate u_gate_port (
    .clk       (clk),
    .enable    (fifo_pop | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_port)
  );

  always_ff @(posedge clk_port) begin
    {acc_col, acc_row, acc_bin, acc_count, acc_sum} <= head_data;
  end

  // The geometry check at commit bounds the queue below its depth during a frame.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fifo_push & (fifo_count == (POINTER_BITS + 1)'(DEPTH)) & ~fifo_pop));
    end
  end

  // The input controller reads this only in its sweep state, where sweep_start is low, so sweep_start is left
  // out. That keeps advance off the path to pix_in_ready.
  assign sweep_idle = ~sweeping & ~r_valid & ~q_valid & ~e_valid & ~write1_valid & (fifo_count == '0) & ~acc_valid;

endmodule
