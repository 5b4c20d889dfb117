// Carry merge of a prefix adder

(* keep_hierarchy *)
module azc_part_prefix (
  input  logic upper_generate,
  input  logic upper_propagate,
  input  logic lower_generate,
  input  logic lower_propagate,
  output logic merged_generate,
  output logic merged_propagate
);

  assign merged_generate = upper_generate | (upper_propagate & lower_generate);
  assign merged_propagate = upper_propagate & lower_propagate;

endmodule
