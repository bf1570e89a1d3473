(* keep_hierarchy *)
module vfe_score_compare (
  input  logic [7:0] centre,
  input  logic [7:0] neighbour,
  output logic       greater
);

  // Kept as its own net because greater-or-equal differs only here
  // (centre[0] | ~neighbour[0]), so that change stays a single small cone.
  (* keep *) logic least_term;
  logic [7:0] chain;

  assign least_term = centre[0] & ~neighbour[0];
  assign chain[0] = least_term;

  // most significant bit decides first
  for (genvar i = 1; i < 8; i++) begin : g_chain
    assign chain[i] = centre[i] & ~neighbour[i] | (centre[i] ~^ neighbour[i]) & chain[i-1];
  end

  assign greater = chain[7];

endmodule
