// Wrangel-RTE sizing
package rte_pkg;

  // Elements per tile, 1 to 3
  localparam int ELEMENTS = 2;

endpackage
