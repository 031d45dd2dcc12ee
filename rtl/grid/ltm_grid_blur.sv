// Blur passes of the blanking update, in y and x in place and in z on the way to the divider.
module ltm_grid_blur
  import ltm_pkg::*;
#(
  parameter int INDEX_BITS = 12,
  parameter int WORD_BITS = GRID_SUM_BITS + GRID_COUNT_BITS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start_y,
  input  logic                        start_x,
  input  logic                        start_z,
  input  logic                        read_slot,
  input  logic                        vertex_go,
  output logic                        request_valid,
  output logic                        request_write,
  output logic [INDEX_BITS-1:0]       request_index,
  output logic [WORD_BITS-1:0]        request_data,
  input  logic [WORD_BITS-1:0]        read_word,
  output logic                        pass_done,
  output logic                        blur_valid,
  output logic [GRID_COUNT_BITS-1:0]  blur_count,
  output logic [GRID_SUM_BITS-1:0]    blur_sum
);

  // PASS STATE
  logic                 pass_y;
  logic                 pass_x;
  logic                 pass_z;
  logic                 generating;
  logic                 waiting;                  // z pass, before each vertex column
  logic                 flush_next;               // next item closes a line
  logic                 final_next;               // and the pass
  logic                 led;                      // line start read once
  logic [COL_BITS-1:0]  col;
  logic [ROW_BITS-1:0]  row;
  logic [BIN_BITS-1:0]  bin;
  logic                 last_col;
  logic                 last_row;
  logic                 last_bin;
  logic                 first;
  logic                 lead;
  logic                 line_end;
  logic [7:0]           vertex;

  // ITEMS
  logic                   item_valid;
  logic                   item_first;
  logic                   item_last;
  logic [INDEX_BITS-1:0]  item_index;
  logic                   issue;
  logic                   advance;
  logic                   step;                   // item that moves to the next word

  assign last_col = col == COL_BITS'(GRID_COLS - 1);
  assign last_row = row == ROW_BITS'(GRID_ROWS - 1);
  assign last_bin = bin == BIN_BITS'(LUMA_BINS - 1);
  assign vertex = 8'(col) * 8'(GRID_ROWS) + 8'(row);
  assign first = pass_y ? row == '0 : pass_x ? col == '0 : bin == '0;
  assign line_end = pass_y ? last_row : pass_x ? last_col : last_bin;
  assign lead = first && !led;

  // The y and x passes issue one read every two cycles, leaving the other cycle for the write back.
  assign issue = item_valid && (pass_z || read_slot);
  assign advance = generating && !waiting && (!item_valid || issue);
  assign step = advance && !flush_next && !lead;

  // SEQUENCE
  // The y pass runs rows innermost, the x pass columns and the z pass bins. Every line starts
  // with a lead item that reads its first word twice and ends with a flush item that reads its
  // last word again. The edges are then replicated by the reads themselves, and the window
  // needs no select in front of its adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generating <= 1'b0;
      waiting <= 1'b0;
      flush_next <= 1'b0;
      final_next <= 1'b0;
      led <= 1'b0;
      pass_y <= 1'b0;
      pass_x <= 1'b0;
      pass_z <= 1'b0;
    end else if (start_y || start_x || start_z) begin
      generating <= 1'b1;
      waiting <= start_z;
      flush_next <= 1'b0;
      final_next <= 1'b0;
      led <= 1'b0;
      pass_y <= start_y;
      pass_x <= start_x;
      pass_z <= start_z;
    end else if (waiting) begin
      waiting <= !vertex_go;
    end else if (advance) begin
      if (flush_next) begin
        flush_next <= 1'b0;
        generating <= !final_next;
        waiting <= pass_z && !final_next;
      end else if (lead) begin
        led <= 1'b1;
      end else begin
        led <= 1'b0;
        flush_next <= line_end;
        final_next <= last_col && last_row && last_bin;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_y || start_x || start_z) begin
      col <= '0;
      row <= '0;
      bin <= '0;
    end else if (advance && flush_next) begin
      if (pass_z) begin
        row <= last_row ? '0 : row + 1'b1;
        col <= last_row ? col + 1'b1 : col;
      end
    end else if (step && pass_y) begin
      row <= last_row ? '0 : row + 1'b1;
      if (last_row) begin
        bin <= last_bin ? '0 : bin + 1'b1;
        col <= last_bin ? col + 1'b1 : col;
      end
    end else if (step && pass_x) begin
      col <= last_col ? '0 : col + 1'b1;
      if (last_col) begin
        bin <= last_bin ? '0 : bin + 1'b1;
        row <= last_bin ? row + 1'b1 : row;
      end
    end else if (step) begin
      bin <= last_bin ? '0 : bin + 1'b1;
    end
  end

  // ITEM REGISTER
  // A flush item keeps the index of the item before it. The lead item and the first word
  // both count as first and emit nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (advance) begin
      item_valid <= 1'b1;
    end else if (issue) begin
      item_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      item_first <= !flush_next && first;
      item_last <= flush_next && final_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && !flush_next) begin
      item_index <= INDEX_BITS'(vertex) * INDEX_BITS'(LUMA_BINS) + INDEX_BITS'(bin);
    end
  end

  // PIPELINE
  // Stage 0 holds the read in the macro, stage 1 the read data and stage 2 the window.
  logic [2:0]                  stage_valid;
  logic [2:0]                  stage_first;
  logic [2:0]                  stage_last;
  logic [2:0][INDEX_BITS-1:0]  stage_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[1:0], item_first};
    stage_last <= {stage_last[1:0], item_last};
    stage_index <= {stage_index[1:0], item_index};
  end

  // WINDOW
  // The partial sum holds the two older words of the window, the older one once and the
  // newer one twice.
  logic [WORD_BITS-1:0]        current;
  logic [GRID_COUNT_BITS-1:0]  partial_count;
  logic [GRID_SUM_BITS-1:0]    partial_sum;
  logic [INDEX_BITS-1:0]       current_index;
  logic                        emit;
  logic [GRID_COUNT_BITS-1:0]  window_count;
  logic [GRID_SUM_BITS-1:0]    window_sum;

  assign emit = stage_valid[2] && !stage_first[2];
  assign window_count = partial_count + read_word[GRID_COUNT_BITS-1:0];
  assign window_sum = partial_sum + read_word[WORD_BITS-1:GRID_COUNT_BITS];

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      partial_count <= current[GRID_COUNT_BITS-1:0] + {read_word[GRID_COUNT_BITS-2:0], 1'b0};
      partial_sum <= current[WORD_BITS-1:GRID_COUNT_BITS] + {read_word[WORD_BITS-2:GRID_COUNT_BITS], 1'b0};
      current <= read_word;
      current_index <= stage_index[2];
    end
  end

  // MEMORY REQUEST
  logic write_back;

  assign write_back = emit && !pass_z;
  assign request_valid = issue || write_back;
  assign request_write = write_back;
  assign request_index = write_back ? current_index : item_index;
  assign request_data = {window_sum, window_count};
  assign pass_done = stage_valid[2] && stage_last[2] && !pass_z;

  // Z PASS OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blur_valid <= 1'b0;
    end else begin
      blur_valid <= emit && pass_z;
    end
  end

  always_ff @(posedge clk) begin
    blur_count <= window_count;
    blur_sum <= window_sum;
  end

endmodule
