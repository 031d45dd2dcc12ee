// Frame sequencer on clk: start-up, first-cell refill, sof alignment, frame end and grid update.
module ltm_top_sequencer
  import ltm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // LANE STATUS
  input  logic [LANES-1:0] lane_idle,
  input  logic [LANES-1:0] lane_sof_held,
  input  logic [LANES-1:0] lane_swept,
  input  logic [LANES-1:0] lane_short_line,
  input  logic [LANES-1:0] lane_long_line,
  input  logic [LANES-1:0] lane_short_frame,
  input  logic [LANES-1:0] lane_long_frame,
  input  logic [LANES-1:0] lane_refilled,       // one refill response delivered

  // GRID STATUS
  input  logic             grid_idle,
  input  logic             grid_update_done,

  // LANE AND GRID CONTROL
  output logic             cfg_start,
  output logic             cfg_frame_go,
  output logic             cfg_discard,
  output logic             cfg_update,

  // GAIN BANKS
  output logic             bank_clear,
  output logic [6:0]       bank_clear_address,
  input  logic             write_pending,

  // CONFIGURATION
  output logic             copy_allowed,
  input  logic             copy_wanted,
  input  logic             broadcast_busy,

  // STATUS
  output logic [16:0]      flag_events,
  output logic             frame_in_progress,
  output logic             engine_ready
);

  localparam int SOF_WINDOW = 2048;
  localparam int DISCARD_GUARD = 8;
  localparam int FIRST_REFILLS = 8;

  // STATUS PIN REGISTERS
  logic [LANES-1:0] idle_q;
  logic [LANES-1:0] sof_held_q;
  logic [LANES-1:0] swept_q;
  logic             grid_idle_q;
  logic             update_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= '0;
      sof_held_q <= '0;
      swept_q <= '0;
      grid_idle_q <= 1'b0;
      update_done_q <= 1'b0;
    end else begin
      idle_q <= lane_idle;
      sof_held_q <= lane_sof_held;
      swept_q <= lane_swept;
      grid_idle_q <= grid_idle;
      update_done_q <= grid_update_done;
    end
  end

  // STATE
  typedef enum logic [3:0] {
    CLEAR,
    WAIT_IDLE,
    START,
    REFILL,
    HUNT,
    DISCARD,
    FRAME,
    BOUNDARY,
    UPDATE,
    DRAIN
  } state_t;

  state_t       state;
  state_t       next_state;
  logic [11:0]  window;
  logic [6:0]   clear_count;
  logic         refills_done;
  logic         frame_go;
  logic         window_expired;

  assign frame_go = state == HUNT && (&sof_held_q) && !copy_wanted && window != 12'(SOF_WINDOW);
  assign window_expired = state == HUNT && window == 12'(SOF_WINDOW);

  always_comb begin
    next_state = state;
    case (state)
      CLEAR: begin
        if (clear_count == 7'd127) begin
          next_state = WAIT_IDLE;
        end
      end
      WAIT_IDLE: begin
        if ((&idle_q) && grid_idle_q && !broadcast_busy) begin
          next_state = START;
        end
      end
      START: begin
        next_state = REFILL;
      end
      REFILL: begin
        if (refills_done) begin
          next_state = HUNT;
        end
      end
      HUNT: begin
        if (frame_go) begin
          next_state = FRAME;
        end else if (window_expired) begin
          next_state = DISCARD;
        end
      end
      DISCARD: begin
        if (window == 12'(DISCARD_GUARD - 1)) begin
          next_state = HUNT;
        end
      end
      FRAME: begin
        if (&swept_q) begin
          next_state = BOUNDARY;
        end
      end
      BOUNDARY: begin
        if (!copy_wanted) begin
          next_state = UPDATE;
        end
      end
      UPDATE: begin
        if (update_done_q) begin
          next_state = DRAIN;
        end
      end
      DRAIN: begin
        if (!write_pending) begin
          next_state = START;
        end
      end
      default: begin
        next_state = CLEAR;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
    end else begin
      state <= next_state;
    end
  end

  // BANK CLEAR
  // The clear flag is a copy of state == CLEAR in a flop of its own, because it blocks every refill request
  // in the arbiter and a state decode there would lengthen the grant path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_clear <= 1'b1;
    end else begin
      bank_clear <= next_state == CLEAR;
    end
  end

  assign bank_clear_address = clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (bank_clear) begin
      clear_count <= clear_count + 7'd1;
    end
  end

  // SOF WINDOW
  // The same counter times the guard after a discard, so that the lanes' sof_held has fallen before the
  // next window opens.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
    end else if (state != next_state) begin
      window <= '0;
    end else if ((state == HUNT && (|sof_held_q)) || state == DISCARD) begin
      window <= window + 12'd1;
    end
  end

  // FIRST-CELL REFILL
  logic [LANES-1:0][3:0] refill_count;
  logic [LANES-1:0]      lane_refills_done;

  for (genvar s = 0; s < LANES; s++) begin : g_refill
    assign lane_refills_done[s] = refill_count[s] == 4'(FIRST_REFILLS);

    always_ff @(posedge clk) begin
      if (!rst_n || state == START) begin
        refill_count[s] <= '0;
      end else if (state == REFILL && lane_refilled[s] && !lane_refills_done[s]) begin
        refill_count[s] <= refill_count[s] + 4'd1;
      end
    end
  end

  assign refills_done = &lane_refills_done;

  // CONTROL PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_start <= 1'b0;
      cfg_frame_go <= 1'b0;
      cfg_discard <= 1'b0;
      cfg_update <= 1'b0;
    end else begin
      cfg_start <= next_state == START;
      cfg_frame_go <= frame_go;
      cfg_discard <= window_expired;
      cfg_update <= state == BOUNDARY && next_state == UPDATE;
    end
  end

  assign copy_allowed = state == HUNT || state == BOUNDARY;

  // STATUS
  logic [LANES-1:0][3:0] lane_events;

  for (genvar s = 0; s < LANES; s++) begin : g_events
    assign lane_events[s] = {lane_long_frame[s], lane_short_frame[s], lane_long_line[s], lane_short_line[s]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_events <= '0;
      frame_in_progress <= 1'b0;
      engine_ready <= 1'b0;
    end else begin
      flag_events <= {window_expired, lane_events};
      if (frame_go) begin
        frame_in_progress <= 1'b1;
      end else if (state == REFILL && refills_done) begin
        frame_in_progress <= 1'b0;
      end
      if (state == REFILL && refills_done) begin
        engine_ready <= 1'b1;
      end
    end
  end

endmodule
