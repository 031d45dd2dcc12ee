// Gain banks with the refill path: lane queues, grid read and write buffers, arbiter and crossbar.
module ltm_top_refill
  import ltm_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // LANE REFILL
  input  logic [LANES-1:0]                       refill_req_valid,
  input  logic [LANES-1:0][COL_BITS-1:0]         refill_req_col,
  input  logic [LANES-1:0][ROW_BITS-1:0]         refill_req_row,
  input  logic [LANES-1:0][2:0]                  refill_req_slot,
  output logic [LANES-1:0]                       refill_rsp_valid,
  output logic [LANES-1:0][2:0]                  refill_rsp_slot,
  output logic [LANES-1:0][COLUMN_BITS-1:0]      refill_rsp_data,

  // GRID READ
  input  logic                                   gain_rd_valid,
  output logic                                   gain_rd_ready,
  input  logic [COL_BITS-1:0]                    gain_rd_col,
  input  logic [ROW_BITS-1:0]                    gain_rd_row,
  output logic                                   gain_rd_rsp_valid,
  output logic [COLUMN_BITS-1:0]                 gain_rd_rsp_data,

  // GRID WRITE
  input  logic                                   gain_wr_valid,
  output logic                                   gain_wr_ready,
  input  logic [COL_BITS-1:0]                    gain_wr_col,
  input  logic [ROW_BITS-1:0]                    gain_wr_row,
  input  logic [COLUMN_BITS-1:0]                 gain_wr_data,
  output logic                                   write_pending,

  // START-UP CLEAR
  input  logic                                   clear,
  input  logic [6:0]                             clear_address
);

  localparam int REQUESTERS = LANES + 2;
  localparam int READERS = LANES + 1;
  localparam int GRID_READER = LANES;
  localparam int WRITER = LANES + 1;

  logic [REQUESTERS-1:0]                 request;
  logic [REQUESTERS-1:0][COL_BITS-1:0]   column;
  logic [REQUESTERS-1:0][ROW_BITS-1:0]   row;
  logic [REQUESTERS-1:0][2:0]            bank;
  logic [REQUESTERS-1:0][7:0]            bank_set;
  logic [READERS-1:0][2:0]               tag;
  logic [REQUESTERS-1:0]                 grant;

  // Vertex v = 17*row + col starts in bank (v*W) mod 8, taken from the low three bits of row and column
  // because 17 is 1 mod 8.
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

  // LANE QUEUES
  for (genvar s = 0; s < LANES; s++) begin : g_lane
    ltm_top_refill_queue u_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .request_valid   (refill_req_valid[s]),
      .request_col     (refill_req_col[s]),
      .request_row     (refill_req_row[s]),
      .request_tag     (refill_req_slot[s]),
      .grant           (grant[s]),
      .candidate_valid (request[s]),
      .candidate_col   (column[s]),
      .candidate_row   (row[s]),
      .candidate_tag   (tag[s]),
      .candidate_bank  (bank[s]),
      .candidate_banks (bank_set[s])
    );
  end

  // GRID READ BUFFER
  logic                read_full;
  logic [COL_BITS-1:0] read_column;
  logic [ROW_BITS-1:0] read_row;
  logic [2:0]          read_bank;
  logic [7:0]          read_banks;
  logic [2:0]          read_first;

  assign gain_rd_ready = !read_full && rst_n;
  assign request[GRID_READER] = read_full;
  assign column[GRID_READER] = read_column;
  assign row[GRID_READER] = read_row;
  assign bank[GRID_READER] = read_bank;
  assign bank_set[GRID_READER] = read_banks;
  assign read_first = first_bank(gain_rd_col[2:0], gain_rd_row[2:0]);
  assign tag[GRID_READER] = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_full <= 1'b0;
    end else if (gain_rd_valid && gain_rd_ready) begin
      read_full <= 1'b1;
    end else if (grant[GRID_READER]) begin
      read_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gain_rd_valid && gain_rd_ready) begin
      read_column <= gain_rd_col;
      read_row <= gain_rd_row;
      read_bank <= read_first;
      read_banks <= column_banks(read_first);
    end
  end

  // GRID WRITE BUFFER
  // The write data feeds the banks straight from this buffer, so the buffer is freed only after the cycle in
  // which the banks take the write.
  logic                              write_full;
  logic                              write_issued;
  logic                              write_request;       // write_full && !write_issued
  logic [COL_BITS-1:0]               write_column;
  logic [ROW_BITS-1:0]               write_row;
  logic [2:0]                        write_bank;
  logic [7:0]                        write_banks;
  logic [2:0]                        write_first;
  logic [GAIN_WORDS*64-1:0]          write_inverted;      // complement of the write data

  assign gain_wr_ready = !write_full && rst_n;
  assign request[WRITER] = write_request;
  assign column[WRITER] = write_column;
  assign row[WRITER] = write_row;
  assign bank[WRITER] = write_bank;
  assign bank_set[WRITER] = write_banks;
  assign write_first = first_bank(gain_wr_col[2:0], gain_wr_row[2:0]);
  assign write_pending = write_full;

  // The request to the arbiter has a flop of its own, apart from write_full, which also drives the grid's
  // ready and the sequencer, so that it can be placed beside the arbiter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_full <= 1'b0;
      write_issued <= 1'b0;
      write_request <= 1'b0;
    end else if (write_issued) begin
      write_full <= 1'b0;
      write_issued <= 1'b0;
      write_request <= 1'b0;
    end else if (gain_wr_valid && gain_wr_ready) begin
      write_full <= 1'b1;
      write_request <= 1'b1;
    end else if (grant[WRITER]) begin
      write_issued <= 1'b1;
      write_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gain_wr_valid && gain_wr_ready) begin
      write_column <= gain_wr_col;
      write_row <= gain_wr_row;
      write_bank <= write_first;
      write_banks <= column_banks(write_first);
    end
  end

  ltm_top_gated_reg #(.WIDTH(GAIN_WORDS*64), .COMPLEMENT(1'b1)) u_write_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ((gain_wr_valid && gain_wr_ready) || !rst_n),
    .d       ((GAIN_WORDS*64)'(gain_wr_data)),
    .q       (write_inverted)
  );

  // ARBITER
  logic [7:0]               bank_enable;
  logic [7:0]               bank_write;
  logic [7:0][6:0]          bank_address;
  logic [7:0][2:0]          bank_word;
  logic                     bank_clear;
  logic [1:0]               slot_valid;
  logic [1:0][READERS-1:0]  slot_owner;
  logic [1:0][2:0]          slot_base;
  logic [1:0][2:0]          slot_tag;

  ltm_top_refill_arbiter #(
    .REQUESTERS (REQUESTERS),
    .READERS    (READERS)
  ) u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (request),
    .column        (column),
    .row           (row),
    .bank          (bank),
    .bank_set      (bank_set),
    .tag           (tag),
    .grant         (grant),
    .clear         (clear),
    .clear_address (clear_address),
    .bank_enable   (bank_enable),
    .bank_write    (bank_write),
    .bank_address  (bank_address),
    .bank_word     (bank_word),
    .bank_clear    (bank_clear),
    .slot_valid    (slot_valid),
    .slot_owner    (slot_owner),
    .slot_base     (slot_base),
    .slot_tag      (slot_tag)
  );

  // GAIN BANKS
  logic [7:0][63:0] bank_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [63:0] bank_write_data;

    always_comb begin
      bank_write_data = ~write_inverted[64 * (GAIN_WORDS - 1) +: 64];
      for (int w = 0; w < GAIN_WORDS - 1; w++) begin
        if (bank_word[b] == 3'(w)) begin
          bank_write_data = ~write_inverted[64 * w +: 64];
        end
      end
      if (bank_clear) begin
        bank_write_data = {4{16'(GAIN_ONE)}};
      end
    end

    ltm_sram_128x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data),
      .read_data  (bank_data[b])
    );
  end

  // CROSSBAR
  logic [READERS-1:0]                   response_valid;
  logic [READERS-1:0][2:0]              response_tag;
  logic [READERS-1:0][COLUMN_BITS-1:0]  response_data;

  ltm_top_refill_crossbar #(
    .READERS (READERS)
  ) u_crossbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slot_valid     (slot_valid),
    .slot_owner     (slot_owner),
    .slot_base      (slot_base),
    .slot_tag       (slot_tag),
    .bank_data      (bank_data),
    .response_valid (response_valid),
    .response_tag   (response_tag),
    .response_data  (response_data)
  );

  for (genvar s = 0; s < LANES; s++) begin : g_response
    assign refill_rsp_valid[s] = response_valid[s];
    assign refill_rsp_slot[s] = response_tag[s];
    assign refill_rsp_data[s] = response_data[s];
  end

  assign gain_rd_rsp_valid = response_valid[GRID_READER];
  assign gain_rd_rsp_data = response_data[GRID_READER];

endmodule
