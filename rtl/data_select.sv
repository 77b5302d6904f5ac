// Two-way data select on the kit's AND-OR-invert cell, taking its select in both polarities.
module data_select (
  input  logic select,    // picks a
  input  logic select_n,  // picks b, the complement of select
  input  logic a_n,       // complement of a
  input  logic b_n,       // complement of b
  output logic y
);

  // The inverting cell is one stage from select to y, where an AND-OR cell is two. Its data
  // inputs come inverted, which a register's QN gives for free.
  AOI22x1_ASAP7_75t_L u_select (
    .A1 (select),
    .A2 (a_n),
    .B1 (select_n),
    .B2 (b_n),
    .Y  (y)
  );

endmodule
