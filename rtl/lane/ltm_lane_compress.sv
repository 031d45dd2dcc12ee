// Carry-save reduction of a set of addends to a sum and a carry row by layers of full adders.
module ltm_lane_compress #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Each layer turns every group of three rows into two and passes the rest on.
  function automatic int rows_after(int layer);
    int count;
    count = ROWS;
    for (int step = 0; step < layer; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int layer_count();
    int layer;
    layer = 0;
    while (rows_after(layer) > 2) begin
      layer++;
    end
    return layer;
  endfunction

  localparam int LAYERS = layer_count();

  for (genvar layer = 0; layer <= LAYERS; layer++) begin : g_layer
    localparam int COUNT = rows_after(layer);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (layer == 0) begin : g_input
      assign row = rows;
    end else begin : g_adders
      localparam int ABOVE = rows_after(layer - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_layer[layer - 1].row[3 * group];
        assign b = g_layer[layer - 1].row[3 * group + 1];
        assign c = g_layer[layer - 1].row[3 * group + 2];
        assign row[2 * group] = a ^ b ^ c;
        assign row[2 * group + 1] = {((a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0])), 1'b0};
      end

      for (genvar rest = 3 * GROUPS; rest < ABOVE; rest++) begin : g_pass
        assign row[rest - GROUPS] = g_layer[layer - 1].row[rest];
      end
    end
  end

  if (ROWS == 1) begin : g_single
    assign sum = g_layer[LAYERS].row[0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = g_layer[LAYERS].row[0];
    assign carry = g_layer[LAYERS].row[1];
  end

endmodule
