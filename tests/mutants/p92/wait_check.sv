// Checks that the rotation coefficients of a sweep pair are ready when the sequencer reaches WAIT with dots to come.
module wait_check (
  input logic pairs,
  input logic waiting,
  input logic more_dots,
  input logic coefficient_ready
);
  always_comb assert (!(pairs && waiting && more_dots && !coefficient_ready));
endmodule

bind chan_sequencer wait_check u_wait_check (.pairs(phase == PAIRS && jacobi), .waiting(step == WAIT),
  .more_dots(more_dots), .coefficient_ready(coefficient_ready));
