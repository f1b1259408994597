// Behavioural model of the library two-input AND, for simulations that do not load the kit's models.
module AND2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

endmodule
