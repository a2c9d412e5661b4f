// Shared sizes of the Catskill-VSI datapath.
package vsi_pkg;

  // Multiplier lanes per partition, chosen from the first synthesis
  parameter int LANES = 4;

  // Frame geometry
  parameter int CELLS = 64;
  parameter int ROWS = 64;
  parameter int CHANNELS = 4;
  parameter int PIXELS = 1024;

endpackage
