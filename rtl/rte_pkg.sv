// Wrangel-RTE sizing
package rte_pkg;

  // Elements per tile, built at 2 only
  localparam int ELEMENTS = 2;

endpackage
