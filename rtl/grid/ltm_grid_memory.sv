// Count and sum macros of the grid, with their port register and read data selection.
module ltm_grid_memory
  import ltm_pkg::*;
#(
  parameter int INDEX_BITS = 12,
  parameter int WORD_BITS = GRID_SUM_BITS + GRID_COUNT_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic [7:0]             clear_address,
  input  logic                   request_valid,
  input  logic                   request_write,
  input  logic [INDEX_BITS-1:0]  request_index,
  input  logic [WORD_BITS-1:0]   request_data,
  output logic [WORD_BITS-1:0]   read_word
);

  logic [GRID_MACROS-1:0]  port_enable;
  logic                    port_write;
  logic [7:0]              port_address;
  logic [GRID_MACROS-1:0]  read_select;
  logic [WORD_BITS-1:0]    write_data;
  logic [63:0]             macro_data [GRID_MACROS];

  // PORT REGISTER
  // Clearing writes the same address of every macro at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= '0;
      port_write <= 1'b0;
      read_select <= '0;
    end else begin
      for (int m = 0; m < GRID_MACROS; m++) begin
        port_enable[m] <= clear || (request_valid && request_index[INDEX_BITS-1:8] == (INDEX_BITS-8)'(m));
      end
      port_write <= clear || (request_valid && request_write);
      read_select <= port_write ? '0 : port_enable;
    end
  end

  always_ff @(posedge clk) begin
    port_address <= clear ? clear_address : request_index[7:0];
  end

  // Write data is loaded on every cycle without an enable, because the macros take it only with a write.
  always_ff @(posedge clk) begin
    write_data <= clear ? '0 : request_data;
  end

  // MACROS
  for (genvar m = 0; m < GRID_MACROS; m++) begin : g_macro
    ltm_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (port_enable[m]),
      .write      (port_write),
      .address    (port_address),
      .write_data ({{(64 - WORD_BITS){1'b0}}, write_data}),
      .read_data  (macro_data[m])
    );
  end

  // READ DATA
  logic [WORD_BITS-1:0] selected_data;

  always_comb begin
    selected_data = '0;
    for (int m = 0; m < GRID_MACROS; m++) begin
      selected_data = selected_data | (macro_data[m][WORD_BITS-1:0] & {WORD_BITS{read_select[m]}});
    end
  end

  always_ff @(posedge clk) begin
    read_word <= selected_data;
  end

endmodule
