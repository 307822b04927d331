// Shared widths, codes and the fields of the remote access cache.
package rac_pkg;

  // ADDRESSES AND IDENTIFIERS
  localparam int VA_BITS     = 48;
  localparam int PA_BITS     = 52;
  localparam int PID_BITS    = 12;
  localparam int KEY_BITS    = 8;
  localparam int GROUP_BITS  = 2;
  localparam int REQTAG_BITS = 8;
  localparam int PPN_BITS    = 40;          // PA[51:12]
  localparam int VPN_BITS    = 36;          // VA[47:12]
  localparam int EPOCH_BITS  = 2;
  localparam int ID_BITS     = 4;           // request slots between the west strip and the bank reports

  // LINES AND BANKS
  localparam int LINE_BITS   = 512;
  localparam int BANKS       = 4;
  localparam int WAYS        = 4;
  localparam int SETS        = 64;
  localparam int TAG_BITS    = 34;          // VA[47:14]
  localparam int LVA_BITS    = 40;          // VA[47:8], a line address less its bank bits

  // RESPONSE STATUS
  localparam logic [1:0] STATUS_OK           = 2'd0;
  localparam logic [1:0] STATUS_REGION_FAULT = 2'd1;
  localparam logic [1:0] STATUS_XLAT_FAULT   = 2'd2;

  // CLOCK GATING
  localparam int GATE_MIN_BITS = 8;         // narrowest register group behind a clock gate of its own

  // SCAN
  localparam int TOP_SCAN_CHAINS  = 9;      // eight core chains through the banks, one for apb_clk
  localparam int BANK_SCAN_CHAINS = 2;

  // DIAGNOSTIC MACRO SELECT IN A BANK
  localparam logic [2:0] DIAG_TAG   = 3'd0;
  localparam logic [2:0] DIAG_DATA0 = 3'd1;
  localparam logic [2:0] DIAG_DATA1 = 3'd2;
  localparam logic [2:0] DIAG_DATA2 = 3'd3;
  localparam logic [2:0] DIAG_DATA3 = 3'd4;
  localparam logic [2:0] DIAG_CHECK = 3'd5;

endpackage
