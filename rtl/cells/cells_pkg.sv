// ===========================================================================
// cells_pkg.sv : shared state of the cell models
// ===========================================================================

package cells_pkg;

  // Counts same-edge read-during-write events in every SRAM model. A
  // testbench checks it at the end because the models keep running.
  int unsigned sram_errors;

endpackage
