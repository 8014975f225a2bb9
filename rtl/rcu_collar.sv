// MBIST collar gates

module rcu_collar #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] functional,
  input  logic [WIDTH-1:0] test,
  output logic [WIDTH-1:0] macro
);

  logic select_n;

  assign select_n = ~select;

  // Place one AO22 per macro pin
  // The gate is instantiated so that synthesis can neither share it across a
  // word nor merge it with the logic in front, which keeps each macro input at
  // exactly one gate from its register.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AO22x1_ASAP7_75t_R u_gate (
      .A1 (functional[i]),
      .A2 (select_n),
      .B1 (test[i]),
      .B2 (select),
      .Y  (macro[i])
    );
  end

endmodule
