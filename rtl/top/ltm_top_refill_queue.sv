// Request pin register and queue of one lane's refill requests, bypassed when empty.
module ltm_top_refill_queue
  import ltm_pkg::*;
#(
  parameter int POINTER_BITS = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                request_valid,
  input  logic [COL_BITS-1:0] request_col,
  input  logic [ROW_BITS-1:0] request_row,
  input  logic [2:0]          request_tag,
  input  logic                grant,
  output logic                candidate_valid,
  output logic [COL_BITS-1:0] candidate_col,
  output logic [ROW_BITS-1:0] candidate_row,
  output logic [2:0]          candidate_tag,
  output logic [2:0]          candidate_bank,     // bank of the column's first word
  output logic [7:0]          candidate_banks     // every bank the column occupies
);

  localparam int DEPTH = 2 ** POINTER_BITS;
  localparam int WIDTH = COL_BITS + ROW_BITS + 3;
  localparam int COLUMN_LOW = ROW_BITS + 3;       // field offsets in a stored request
  localparam int ROW_LOW = 3;

  // Vertex v = 17*row + col starts in bank (v*W) mod 8. As 17 is 1 mod 8, the low three bits of row and
  // column are enough, so the bank is found before the request reaches the arbiter.
  function automatic logic [2:0] first_bank(input logic [2:0] column_low, input logic [2:0] row_low);
    logic [2:0] vertex;
    vertex = column_low + row_low;
    return 3'(vertex * 3'(GAIN_WORDS));
  endfunction

  function automatic logic [7:0] column_banks(input logic [2:0] first);
    logic [2:0] word;
    for (int b = 0; b < 8; b++) begin
      word = 3'(b) - first;
      column_banks[b] = 4'(word) < 4'(GAIN_WORDS);
    end
  endfunction

  // PIN REGISTER
  logic             pin_valid;
  logic [WIDTH-1:0] pin_request;
  logic [WIDTH-1:0] request;
  logic [2:0]       request_bank;

  assign request = {request_col, request_row, request_tag};
  assign request_bank = first_bank(request_col[2:0], request_row[2:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      pin_request <= request;
    end
  end

  // QUEUE
  // A lane never has more than DEPTH requests outstanding, so the queue cannot overflow and has no
  // backpressure.
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     next_read_pointer;
  logic [POINTER_BITS:0]       count;
  logic                        empty;
  logic [POINTER_BITS:0]       count_if_granted;
  logic [POINTER_BITS:0]       count_if_waiting;

  // A grant pops the head, or takes the pin request when the queue is empty. Without a grant the pin
  // request is pushed. The updates for both outcomes are prepared, and the grant picks one.
  assign empty = count == '0;
  assign next_read_pointer = read_pointer + 1'b1;
  assign count_if_granted = empty ? count : count - 1'b1 + (POINTER_BITS + 1)'(pin_valid);
  assign count_if_waiting = count + (POINTER_BITS + 1)'(pin_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (pin_valid && (!empty || !grant)) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (grant && !empty) begin
        read_pointer <= next_read_pointer;
      end
      count <= grant ? count_if_granted : count_if_waiting;
    end
  end

  // Every pin request is written at the tail, so the grant never reaches the entries. One taken straight
  // from the pin does not move the write pointer, and the next request overwrites it.
  always_ff @(posedge clk) begin
    if (pin_valid) begin
      entries[write_pointer] <= pin_request;
    end
  end

  // CANDIDATE
  // The candidate is a register of its own, loaded with the next head of the queue or, when the queue will
  // be empty, with the request arriving at the pin. The arbiter then starts from flops and not from the
  // entry multiplexer. Both outcomes of the grant are prepared, and the grant, which arrives late, picks one.
  logic [WIDTH-1:0] candidate;
  logic [WIDTH-1:0] next_entry;
  logic [WIDTH-1:0] following;
  logic [2:0]       following_bank;
  logic             following_written;
  logic             empty_if_granted;
  logic             empty_if_waiting;
  logic [WIDTH-1:0] granted;
  logic [2:0]       granted_bank;
  logic [WIDTH-1:0] waiting;
  logic [2:0]       waiting_bank;
  logic [7:0]       waiting_banks;

  assign next_entry = entries[next_read_pointer];
  assign following_written = pin_valid && write_pointer == next_read_pointer;
  assign following = following_written ? pin_request : next_entry;
  assign following_bank = first_bank(following[COLUMN_LOW +: 3], following[ROW_LOW +: 3]);

  assign empty_if_granted = empty || (count == 1 && !pin_valid);
  assign empty_if_waiting = empty && !pin_valid;
  assign granted = empty_if_granted ? request : following;
  assign granted_bank = empty_if_granted ? request_bank : following_bank;
  assign waiting = empty_if_waiting ? request : candidate;
  assign waiting_bank = empty_if_waiting ? request_bank : candidate_bank;
  assign waiting_banks = empty_if_waiting ? column_banks(request_bank) : candidate_banks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= request_valid || !(grant ? empty_if_granted : empty_if_waiting);
    end
  end

  always_ff @(posedge clk) begin
    candidate <= grant ? granted : waiting;
    candidate_bank <= grant ? granted_bank : waiting_bank;
    candidate_banks <= grant ? column_banks(granted_bank) : waiting_banks;
  end

  assign {candidate_col, candidate_row, candidate_tag} = candidate;

endmodule
