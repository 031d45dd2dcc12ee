// Refill crossbar: rotates the bank words of each read slot into bin order and registers them at the readers' pins.
module ltm_top_refill_crossbar
  import ltm_pkg::*;
#(
  parameter int READERS = LANES + 1
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // READ SLOTS, ALIGNED WITH THE BANK ADDRESS STAGE
  input  logic [1:0]                              slot_valid,
  input  logic [1:0][READERS-1:0]                 slot_owner,
  input  logic [1:0][2:0]                         slot_base,
  input  logic [1:0][2:0]                         slot_tag,

  // BANK READ DATA
  input  logic [7:0][63:0]                        bank_data,

  // READER PINS
  output logic [READERS-1:0]                      response_valid,
  output logic [READERS-1:0][2:0]                 response_tag,
  output logic [READERS-1:0][COLUMN_BITS-1:0]     response_data
);

  // READ STAGE
  logic [1:0]               read_valid;
  logic [1:0][READERS-1:0]  read_owner;
  logic [1:0][2:0]          read_base;
  logic [1:0][2:0]          read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_owner <= slot_owner;
    read_base <= slot_base;
    read_tag <= slot_tag;
  end

  // CROSSBAR STAGE
  logic [1:0]                     crossbar_valid;
  logic [1:0][READERS-1:0]        crossbar_owner;
  logic [1:0][2:0]                crossbar_tag;
  logic [1:0][COLUMN_BITS-1:0]    crossbar_inverted;     // complement of the slot data

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossbar_valid <= '0;
    end else begin
      crossbar_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    crossbar_owner <= read_owner;
    crossbar_tag <= read_tag;
  end

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic [GAIN_WORDS-1:0][63:0] rotated;

    always_comb begin
      for (int w = 0; w < GAIN_WORDS; w++) begin
        rotated[w] = bank_data[3'(read_base[k] + 3'(w))];
      end
    end

    ltm_top_gated_reg #(.WIDTH(COLUMN_BITS), .COMPLEMENT(1'b1)) u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (read_valid[k] || !rst_n),
      .d       (COLUMN_BITS'(rotated)),
      .q       (crossbar_inverted[k])
    );
  end

  // PIN STAGE
  for (genvar r = 0; r < READERS; r++) begin : g_reader
    logic hit_first;
    logic hit_second;

    assign hit_first = crossbar_valid[0] && crossbar_owner[0][r];
    assign hit_second = crossbar_valid[1] && crossbar_owner[1][r];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        response_valid[r] <= 1'b0;
      end else begin
        response_valid[r] <= hit_first || hit_second;
      end
    end

    always_ff @(posedge clk) begin
      response_tag[r] <= hit_first ? crossbar_tag[0] : crossbar_tag[1];
    end

    // The pin register complements again, so the inverted slot data needs no inverter.
    ltm_top_gated_reg #(.WIDTH(COLUMN_BITS), .COMPLEMENT(1'b1)) u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (hit_first || hit_second || !rst_n),
      .d       (hit_first ? crossbar_inverted[0] : crossbar_inverted[1]),
      .q       (response_data[r])
    );
  end

endmodule
