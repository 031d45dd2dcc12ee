// Sequencer of the grid partition for clearing, accumulation and the blanking update.
module ltm_grid_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_update,
  input  logic        busy,
  input  logic        pass_done,
  input  logic        filter_done,
  output logic        read_slot,
  output logic        accumulate,
  output logic        accept,
  output logic        clear,
  output logic [7:0]  clear_address,
  output logic        capture,
  output logic        start_y,
  output logic        start_x,
  output logic        start_z,
  output logic        filtering,
  output logic        sts_idle,
  output logic        sts_update_done
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    BLUR_Y,
    BLUR_X,
    FILTER
  } state_t;

  state_t state;
  state_t state_next;
  logic   pending;                               // update asked for, queues still draining
  logic   pending_next;
  logic   after_update;
  logic   phase;
  logic   running;
  logic   idle_n;                                // port flops, inverted
  logic   update_done_n;

  // SLOTS
  // Reads enter the macros in even cycles and writes in odd ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign read_slot = !phase;

  // NEXT STATE
  // An update that is asked for while one runs is ignored.
  assign running = state == BLUR_Y || state == BLUR_X || state == FILTER;

  always_comb begin
    state_next = state;
    pending_next = pending || (cfg_update && !running);
    start_y = 1'b0;
    start_x = 1'b0;
    start_z = 1'b0;
    case (state)
      CLEAR: begin
        if (clear_address == 8'hff) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (pending && !busy) begin
          state_next = BLUR_Y;
          pending_next = 1'b0;
          start_y = 1'b1;
        end
      end
      BLUR_Y: begin
        if (pass_done) begin
          state_next = BLUR_X;
          start_x = 1'b1;
        end
      end
      BLUR_X: begin
        if (pass_done) begin
          state_next = FILTER;
          start_z = 1'b1;
        end
      end
      FILTER: begin
        if (filter_done) begin
          state_next = CLEAR;
        end
      end
      default: begin
        state_next = CLEAR;
      end
    endcase
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      pending <= 1'b0;
      after_update <= 1'b0;
      clear_address <= '0;
      idle_n <= 1'b1;
      update_done_n <= 1'b1;
    end else begin
      state <= state_next;
      pending <= pending_next;
      if (state == FILTER) begin
        after_update <= 1'b1;
      end else if (state == IDLE) begin
        after_update <= 1'b0;
      end
      clear_address <= (state == CLEAR) ? clear_address + 1'b1 : '0;
      idle_n <= !(state_next == IDLE && !pending_next);
      update_done_n <= !(state == CLEAR && state_next == IDLE && after_update);
    end
  end

  // STATUS PORTS
  // The flops hold the inverse, because the scan flop has only a QN output.
  assign sts_idle = !idle_n;
  assign sts_update_done = !update_done_n;

  assign capture = cfg_update && !running;
  assign clear = state == CLEAR;
  assign accumulate = state == IDLE;
  assign accept = state == IDLE && !pending;
  assign filtering = state == FILTER;

endmodule
