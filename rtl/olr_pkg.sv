// ============================================================================
// olr_pkg.sv
// Receiver sizes and shared constants
// ============================================================================

package olr_pkg;

  // Landers
  parameter int LANDERS         = 3;
  parameter int LANDER_BITS     = 3;

  // Coefficient schedule
  parameter int SETS            = 32;
  parameter int SET_WORDS       = 8;
  parameter int SETS_PER_LANDER = SETS / LANDERS;
  parameter logic [7:0] SET_VALID_MARK = 8'hA5;

  // Model update is applied this many lander advances after its block ends
  parameter int UPDATE_DELAY    = 140;

  // Snapshot store, 512 or 2,048 words
`ifdef OLR_STORE_WORDS
  parameter int STORE_WORDS     = `OLR_STORE_WORDS;
`else
  parameter int STORE_WORDS     = 512;
`endif
  parameter int STORE_BITS      = $clog2(STORE_WORDS);
  parameter int SNAP_ADDR_BITS  = STORE_BITS - 1;

  // Register ring
  parameter logic [7:0] NODE_ADDRESS = 8'h01;
  parameter logic [31:0] BLOCK_ID    = (STORE_WORDS == 2048) ? 32'h4F4C_5203 : 32'h4F4C_5202;

endpackage
