// Register with a load enable, for the copies of a value that drives many loads: each copy serves its
// own loads. The module keeps its boundary in synthesis, which stops Yosys merging equal copies.
(* keep_hierarchy *)
module prf_copy_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk)
    if (load)
      q <= d;

endmodule
