// Tone mapping engine top: four stripe lanes, the grid partition, gain banks, refill crossbar and APB registers.
module ltm_top
  import ltm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pclk,
  input  logic                          presetn,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [ALL_CHAINS-1:0]         scan_in,
  output logic [ALL_CHAINS-1:0]         scan_out,

  // PIXEL INPUT, LANE s IN BITS [36s+35:36s]
  input  logic [LANES-1:0]              pix_in_valid,
  output logic [LANES-1:0]              pix_in_ready,
  input  logic [LANES*PIXEL_BITS-1:0]   pix_in_data,
  input  logic [LANES-1:0]              pix_in_sof,
  input  logic [LANES-1:0]              pix_in_eol,

  // PIXEL OUTPUT
  output logic [LANES-1:0]              pix_out_valid,
  input  logic [LANES-1:0]              pix_out_ready,
  output logic [LANES*PIXEL_BITS-1:0]   pix_out_data,
  output logic [LANES-1:0]              pix_out_sof,
  output logic [LANES-1:0]              pix_out_eol,

  // APB
  input  logic [11:0]                   apb_paddr,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [31:0]                   apb_pwdata,
  input  logic [3:0]                    apb_pstrb,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr
);

endmodule
