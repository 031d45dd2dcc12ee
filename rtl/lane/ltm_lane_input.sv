// Input skid buffer, frame locking and pixel stepping of a stripe lane.
module ltm_lane_input
  import ltm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,     // one edge ahead of rst_n

  // PIXEL INPUT
  input  logic                  pix_in_valid,
  output logic                  pix_in_ready,
  input  logic [PIXEL_BITS-1:0] pix_in_data,
  input  logic                  pix_in_sof,
  input  logic                  pix_in_eol,

  // GEOMETRY
  input  logic [10:0]           width_last,     // W - 1
  input  logic [10:0]           owned_last,     // W - 9
  input  logic [10:0]           flush_last,     // W + 4
  input  logic [9:0]            word_wrap,      // W / 2 - 2
  input  logic [12:0]           height_last,    // H - 1

  // FRAME CONTROL
  input  logic                  frame_start,
  input  logic                  frame_go,
  input  logic                  frame_discard,
  input  logic                  clear_done,
  input  logic                  refill_done,
  input  logic                  sweep_idle,
  input  logic                  pipe_empty,
  output logic                  refill_start,
  output logic                  sweep_start,

  // STEP
  input  logic                  advance,
  output logic                  step,
  output logic [PIXEL_BITS-1:0] step_rgb,
  output logic [1:0]            step_x_low,
  output logic                  step_mem_read,
  output logic                  step_mem_write,
  output logic [9:0]            step_word,
  output logic                  step_generated,
  output logic                  step_line0,
  output logic                  step_flush,
  output logic                  step_out_valid,
  output logic                  step_out_line0,
  output logic                  step_first,
  output logic                  step_last,
  output logic                  step_past8,
  output logic                  step_owned,

  // STATUS
  output logic                  sts_idle,
  output logic                  sts_sof_held,
  output logic                  sts_swept,
  output logic                  sts_short_line,
  output logic                  sts_long_line,
  output logic                  sts_short_frame,
  output logic                  sts_long_frame
);

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    START,
    HUNT,
    HELD,
    RUN,
    FLUSH,
    SWEEP,
    SWEPT
  } state_t;

  state_t state;
  state_t state_next;

  // SKID BUFFER
  logic                  head_valid;
  logic [PIXEL_BITS-1:0] head_data;
  logic                  head_sof;
  logic                  head_eol;
  logic                  tail_valid;
  logic [PIXEL_BITS-1:0] tail_data;
  logic                  tail_sof;
  logic                  tail_eol;
  logic                  transfer;
  logic                  pop;
  logic                  head_valid_next;
  logic                  head_sof_next;
  logic                  tail_valid_next;
  logic                  tail_sof_next;
  logic                  accept_next;
  logic                  ready_next;

  assign transfer = pix_in_valid & pix_in_ready;

  always_comb begin
    head_valid_next = head_valid;
    head_sof_next = head_sof;
    tail_valid_next = tail_valid;
    tail_sof_next = tail_sof;
    if (pop) begin
      if (tail_valid) begin
        head_valid_next = 1'b1;
        head_sof_next = tail_sof;
        tail_valid_next = transfer;
        tail_sof_next = pix_in_sof;
      end else begin
        head_valid_next = transfer;
        head_sof_next = pix_in_sof;
      end
    end else if (!head_valid) begin
      head_valid_next = transfer;
      head_sof_next = pix_in_sof;
    end else if (transfer) begin
      tail_valid_next = 1'b1;
      tail_sof_next = pix_in_sof;
    end
  end

  // Ready drops for as long as a sof waits in the buffer, so that a held sof is the last pixel taken.
  assign accept_next = (state_next == HUNT) | (state_next == RUN);
  assign ready_next = accept_next & ~tail_valid_next & ~(head_valid_next & head_sof_next) & ~(tail_valid_next & tail_sof_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  // Ready falls one edge before the lane takes its reset, so that no pixel is taken on that edge.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      pix_in_ready <= 1'b0;
    end else begin
      pix_in_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    head_sof <= head_sof_next;
    tail_sof <= tail_sof_next;
    if (pop & tail_valid) begin
      head_data <= tail_data;
      head_eol <= tail_eol;
    end else if ((pop | ~head_valid) & transfer) begin
      head_data <= pix_in_data;
      head_eol <= pix_in_eol;
    end
    if (transfer & head_valid & ~(pop & ~tail_valid)) begin
      tail_data <= pix_in_data;
      tail_eol <= pix_in_eol;
    end
  end

  // FRAME STATE
  logic [10:0]           x;
  logic [12:0]           y;
  logic [10:0]           x_next;
  logic [12:0]           y_next;
  logic                  first;
  logic                  first_next;
  logic                  pad_line;
  logic                  pad_line_next;
  logic                  pad_frame;
  logic                  pad_frame_next;
  logic                  drop_line;
  logic                  drop_line_next;
  logic                  skip_sof;
  logic                  skip_sof_next;
  logic                  skipping;       // dropping the frame of a skipped sof
  logic                  skipping_next;
  logic                  arm;
  logic                  frame_complete;
  logic                  frame_complete_next;
  logic [PIXEL_BITS-1:0] last_rgb;
  logic                  take_pixel;
  logic                  line_end;
  logic                  sof_ends_frame;
  logic                  short_line;
  logic                  long_line;
  logic                  short_frame;
  logic                  long_frame;

  assign line_end = (x == width_last);
  assign sof_ends_frame = head_valid & head_sof & ~first;

  // A discard arms every lane that holds no sof, except one that is still dropping the frame whose sof it
  // skipped after an earlier discard: that lane's next sof belongs to the frame the others take next.
  assign arm = frame_discard & (state != HELD) & ~skipping;

  always_comb begin
    state_next = state;
    x_next = x;
    y_next = y;
    first_next = first;
    pad_line_next = pad_line;
    pad_frame_next = pad_frame;
    drop_line_next = drop_line;
    skip_sof_next = skip_sof;
    skipping_next = skipping;
    frame_complete_next = frame_complete;
    pop = 1'b0;
    step = 1'b0;
    take_pixel = 1'b0;
    step_generated = 1'b0;
    refill_start = 1'b0;
    sweep_start = 1'b0;
    short_line = 1'b0;
    long_line = 1'b0;
    short_frame = 1'b0;
    long_frame = 1'b0;

    if (arm) begin
      skip_sof_next = 1'b1;
    end

    case (state)
      CLEAR: begin
        if (clear_done) begin
          state_next = IDLE;
        end
      end

      IDLE, SWEPT: begin
        if (frame_start) begin
          refill_start = 1'b1;
          state_next = START;
        end
      end

      START: begin
        if (refill_done) begin
          state_next = HUNT;
        end
      end

      HUNT: begin
        if (head_valid & advance) begin
          if (head_sof) begin
            drop_line_next = 1'b0;
            frame_complete_next = 1'b0;
            // A sof that meets the discard is skipped like one that comes after it.
            if (skip_sof | arm) begin
              pop = 1'b1;
              skip_sof_next = 1'b0;
              skipping_next = 1'b1;
            end else begin
              state_next = HELD;
              skipping_next = 1'b0;
            end
          end else begin
            pop = 1'b1;
            if (drop_line) begin
              long_line = 1'b1;
              drop_line_next = ~head_eol;
            end else begin
              long_frame = frame_complete;
            end
          end
        end
      end

      HELD: begin
        if (frame_go) begin
          state_next = RUN;
          x_next = '0;
          y_next = '0;
          first_next = 1'b1;
          pad_line_next = 1'b0;
          pad_frame_next = 1'b0;
          drop_line_next = 1'b0;
        end else if (frame_discard) begin
          pop = 1'b1;
          state_next = HUNT;
        end
      end

      RUN: begin
        if (advance) begin
          if (pad_line) begin
            step = 1'b1;
          end else if (pad_frame) begin
            step = 1'b1;
            step_generated = 1'b1;
          end else if (sof_ends_frame) begin
            short_line = (x != '0);
            short_frame = ~((y == height_last) & (x != '0));
            pad_line_next = (x != '0);
            pad_frame_next = 1'b1;
          end else if (head_valid & drop_line) begin
            pop = 1'b1;
            long_line = 1'b1;
            drop_line_next = ~head_eol;
          end else if (head_valid) begin
            pop = 1'b1;
            step = 1'b1;
            take_pixel = 1'b1;
            first_next = 1'b0;
            if (head_eol & ~line_end) begin
              short_line = 1'b1;
              pad_line_next = 1'b1;
            end
            if (line_end & ~head_eol) begin
              long_line = 1'b1;
              drop_line_next = 1'b1;
            end
          end
          if (step) begin
            x_next = x + 11'd1;
            if (line_end) begin
              x_next = '0;
              y_next = y + 13'd1;
              pad_line_next = 1'b0;
              if (y == height_last) begin
                state_next = FLUSH;
                frame_complete_next = 1'b1;
              end
            end
          end
        end
      end

      // One replicated line and five drain steps push the last line out at the normal latency.
      FLUSH: begin
        if (advance) begin
          step = 1'b1;
          step_generated = 1'b1;
          x_next = x + 11'd1;
          if (x == flush_last) begin
            state_next = SWEEP;
            sweep_start = 1'b1;
          end
        end
      end

      SWEEP: begin
        if (sweep_idle & pipe_empty) begin
          state_next = SWEPT;
        end
      end

      default: begin
        state_next = CLEAR;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      first <= 1'b0;
      pad_line <= 1'b0;
      pad_frame <= 1'b0;
      drop_line <= 1'b0;
      skip_sof <= 1'b0;
      skipping <= 1'b0;
      frame_complete <= 1'b0;
    end else begin
      state <= state_next;
      first <= first_next;
      pad_line <= pad_line_next;
      pad_frame <= pad_frame_next;
      drop_line <= drop_line_next;
      skip_sof <= skip_sof_next;
      skipping <= skipping_next;
      frame_complete <= frame_complete_next;
    end
  end

  always_ff @(posedge clk) begin
    x <= x_next;
    y <= y_next;
    if (take_pixel) begin
      last_rgb <= head_data;
    end
  end

  // STEP FIELDS
  logic       kill;
  logic [9:0] half_x;

  assign kill = (state == FLUSH) & (x > width_last);
  assign half_x = x[10:1];

  assign step_rgb = take_pixel ? head_data : last_rgb;
  assign step_x_low = x[1:0];
  assign step_mem_read = ~kill & ~x[0];
  assign step_mem_write = ~kill & x[0];
  // An odd step writes back the word two words behind, which lets the write data settle a step ahead.
  assign step_word = ~x[0] ? half_x : (half_x >= 10'd2) ? half_x - 10'd2 : half_x + word_wrap;
  assign step_line0 = (y == '0);
  assign step_flush = (state == FLUSH);
  assign step_out_valid = ~kill & (y != '0);
  assign step_out_line0 = (y == 13'd1);
  assign step_first = (x == '0);
  assign step_last = line_end;
  assign step_past8 = (x > 11'd8);
  assign step_owned = (x >= 11'd8) & (x <= owned_last);

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
      sts_sof_held <= 1'b0;
      sts_swept <= 1'b0;
      sts_short_line <= 1'b0;
      sts_long_line <= 1'b0;
      sts_short_frame <= 1'b0;
      sts_long_frame <= 1'b0;
    end else begin
      sts_idle <= (state_next == IDLE);
      sts_sof_held <= (state_next == HELD);
      sts_swept <= (state_next == SWEPT);
      sts_short_line <= short_line;
      sts_long_line <= long_line;
      sts_short_frame <= short_frame;
      sts_long_frame <= long_frame;
    end
  end

endmodule
