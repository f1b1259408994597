// Behavioural model of the library AND-OR cell, for simulations that do not load the kit's models.
module AO21x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B,
  output logic Y
);

  assign Y = (A1 & A2) | B;

endmodule
