// Shared sizes and encodings of the decoder.
package scd_pkg;

  // LATTICE AND WINDOW
  localparam int CHECKS      = 84;              // detectors of one basis a round
  localparam int SLOTS       = 85;              // checks and the boundary vertex
  localparam int BOUNDARY_SLOT = 84;
  localparam int WINDOW      = 24;              // rounds held
  localparam int QUBITS      = 169;
  localparam int BANKS       = 8;
  localparam int REGIONS     = 256;

  // MICROARCHITECTURE
  localparam int LANES       = 4;

  // VERTEX ADDRESS {bank, row} AND POINTER CODES
  localparam int VADDR_W     = 11;
  localparam logic [10:0] PTR_NONE     = 11'h7FF;
  localparam logic [10:0] PTR_BOUNDARY = 11'h6FF;
  localparam logic [10:0] PTR_SEAM     = 11'h5FF;

  // TILE LINKS
  localparam int LINK_W      = 64;
  localparam int ROUND_W     = 16;

endpackage
