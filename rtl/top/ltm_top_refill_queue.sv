// Request pin register and queue of one lane's refill requests, bypassed when empty.
module ltm_top_refill_queue #(
  parameter int WIDTH = 12,
  parameter int POINTER_BITS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request_valid,
  input  logic [WIDTH-1:0] request,
  input  logic             grant,
  output logic             candidate_valid,
  output logic [WIDTH-1:0] candidate
);

  localparam int DEPTH = 2 ** POINTER_BITS;

  // PIN REGISTER
  logic             pin_valid;
  logic [WIDTH-1:0] pin_request;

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
  logic [POINTER_BITS:0]       count;
  logic                        empty;
  logic                        push;
  logic                        pop;

  assign empty = count == '0;
  assign push = pin_valid && (!empty || !grant);
  assign pop = grant && !empty;

  assign candidate_valid = pin_valid || !empty;
  assign candidate = empty ? pin_request : entries[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= pin_request;
    end
  end

endmodule
