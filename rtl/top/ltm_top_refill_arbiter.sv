// Refill arbiter: bank sets of the requested vertex columns, rotating-priority grants, and the bank address stage.
module ltm_top_refill_arbiter
  import ltm_pkg::*;
#(
  parameter int REQUESTERS = LANES + 2,     // lanes, grid read, grid write (last)
  parameter int READERS = LANES + 1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // CANDIDATES
  input  logic [REQUESTERS-1:0]                request,
  input  logic [REQUESTERS-1:0][COL_BITS-1:0]  column,
  input  logic [REQUESTERS-1:0][ROW_BITS-1:0]  row,
  input  logic [REQUESTERS-1:0][2:0]           bank,            // bank of each column's first word
  input  logic [REQUESTERS-1:0][7:0]           bank_set,        // every bank each column occupies
  input  logic [READERS-1:0][2:0]              tag,
  output logic [REQUESTERS-1:0]                grant,

  // START-UP CLEAR
  input  logic                                 clear,
  input  logic [6:0]                           clear_address,

  // BANK ADDRESS STAGE
  output logic [7:0]                           bank_enable,
  output logic [7:0]                           bank_write,
  output logic [7:0][6:0]                      bank_address,
  output logic [7:0][2:0]                      bank_word,       // word of the write held for each bank
  output logic                                 bank_clear,

  // READ SLOTS, ALIGNED WITH THE BANK ADDRESS STAGE
  output logic [1:0]                           slot_valid,
  output logic [1:0][READERS-1:0]              slot_owner,
  output logic [1:0][2:0]                      slot_base,
  output logic [1:0][2:0]                      slot_tag
);

  localparam int BANKS = 8;
  localparam int WRITER = REQUESTERS - 1;

  // BANK SETS
  // Word w of vertex v = 17*row + col sits in bank (v*W + w) mod 8 at address (v*W + w) div 8, so a column
  // that wraps past bank 7 reads its wrapped words one address higher. The requesters register the first
  // bank and the bank set, which follow from the low part of v*W, so only the address is derived here.
  logic [BANKS-1:0][REQUESTERS-1:0][2:0]   word_in_bank;
  logic [BANKS-1:0][REQUESTERS-1:0][6:0]   address_in_bank;

  for (genvar i = 0; i < REQUESTERS; i++) begin : g_set
    logic [6:0] base_address;

    assign base_address = 7'(((10'(row[i]) * 10'd17 + 10'(column[i])) * 10'(GAIN_WORDS)) >> 3);

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic wrapped;

      assign word_in_bank[b][i] = 3'(b) - bank[i];
      assign wrapped = 4'(bank[i]) + 4'(word_in_bank[b][i]) > 4'd7;
      assign address_in_bank[b][i] = base_address + 7'(wrapped);
    end
  end

  // PRIORITY
  // The pointer to the requester served first is kept as a thermometer, so that the order of a pair is one
  // comparison of two flops.
  logic [REQUESTERS-1:0]                   after_pointer;   // after_pointer[k]: k is at or after the pointer
  logic [REQUESTERS-1:0][REQUESTERS-1:0]   ahead;           // ahead[i][j]: j is served before i
  logic [REQUESTERS-1:0][REQUESTERS-1:0]   conflict;

  for (genvar i = 0; i < REQUESTERS; i++) begin : g_pair
    for (genvar j = 0; j < REQUESTERS; j++) begin : g_other
      if (i == j) begin : g_self
        assign ahead[i][j] = 1'b0;
        assign conflict[i][j] = 1'b0;
      end else begin : g_distinct
        assign ahead[i][j] = (after_pointer[j] == after_pointer[i]) ? j < i : after_pointer[j];
        assign conflict[i][j] = |(bank_set[i] & bank_set[j]);
      end
    end
  end

  // GRANTS
  // At least three words per vertex leave room for at most two disjoint bank sets, so the first request in
  // priority order is granted, then the first later one that misses its banks. The start-up clear blocks
  // the grants at the end, where it does not lengthen the path from the requests.
  logic [REQUESTERS-1:0] first;
  logic [REQUESTERS-1:0] eligible;
  logic [REQUESTERS-1:0] second;

  for (genvar i = 0; i < REQUESTERS; i++) begin : g_grant
    assign first[i] = request[i] && !(|(request & ahead[i]));
    assign eligible[i] = request[i] && !first[i] && !(|(first & conflict[i]));
    assign second[i] = eligible[i] && !(|(eligible & ahead[i]));
  end

  assign grant = clear ? '0 : first | second;

  // POINTER
  // The requester after the first grant leads the next cycle.
  logic [REQUESTERS-1:0] next_after_pointer;

  always_comb begin
    next_after_pointer = after_pointer;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (first[i]) begin
        for (int k = 0; k < REQUESTERS; k++) begin
          next_after_pointer[k] = k >= (i + 1) % REQUESTERS;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_pointer <= '1;
    end else if (!clear) begin
      after_pointer <= next_after_pointer;
    end
  end

  // BANK SELECTION
  logic [BANKS-1:0]        enable_next;
  logic [BANKS-1:0]        write_next;
  logic [BANKS-1:0][6:0]   address_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_select
    logic [REQUESTERS-1:0]       owner;
    logic [REQUESTERS:0][6:0]    address_chain;

    assign address_chain[0] = '0;

    for (genvar i = 0; i < REQUESTERS; i++) begin : g_owner
      assign owner[i] = grant[i] && bank_set[i][b];
      assign address_chain[i+1] = address_chain[i] | (owner[i] ? address_in_bank[b][i] : 7'd0);
    end

    assign enable_next[b] = |owner;
    assign write_next[b] = owner[WRITER];
    assign address_next[b] = address_chain[REQUESTERS];
  end

  // SLOT SELECTION
  logic [1:0][REQUESTERS-1:0] slot_select;
  logic [1:0][2:0]            base_next;
  logic [1:0][2:0]            tag_next;

  assign slot_select[0] = first;
  assign slot_select[1] = second;

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic [READERS:0][2:0] base_chain;
    logic [READERS:0][2:0] tag_chain;

    assign base_chain[0] = '0;
    assign tag_chain[0] = '0;

    for (genvar i = 0; i < READERS; i++) begin : g_reader
      assign base_chain[i+1] = base_chain[i] | (slot_select[k][i] ? bank[i] : 3'd0);
      assign tag_chain[i+1] = tag_chain[i] | (slot_select[k][i] ? tag[i] : 3'd0);
    end

    assign base_next[k] = base_chain[READERS];
    assign tag_next[k] = tag_chain[READERS];
  end

  // ADDRESS STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_clear <= 1'b0;
      slot_valid <= '0;
    end else begin
      bank_enable <= clear ? '1 : enable_next;
      bank_write <= clear ? '1 : write_next;
      bank_clear <= clear;
      slot_valid[0] <= !clear && |first[READERS-1:0];
      slot_valid[1] <= !clear && |second[READERS-1:0];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_address
    always_ff @(posedge clk) begin
      bank_address[b] <= clear ? clear_address : address_next[b];
      bank_word[b] <= word_in_bank[b][WRITER];
    end
  end

  always_ff @(posedge clk) begin
    slot_owner[0] <= first[READERS-1:0];
    slot_owner[1] <= second[READERS-1:0];
    slot_base <= base_next;
    slot_tag <= tag_next;
  end

endmodule
