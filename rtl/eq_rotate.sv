// Symbol rotation

module eq_rotate (
  input  logic [11:0] plain_i,
  input  logic [11:0] plain_q,
  input  logic [12:0] turned_i,
  input  logic [12:0] turned_q,
  input  logic [2:0]  symbol,
  output logic [12:0] rot_i,
  output logic [12:0] rot_q,
  output logic        carry_i,
  output logic        carry_q
);

  logic [12:0] base_i;
  logic [12:0] base_q;
  logic [12:0] swap_i;
  logic [12:0] swap_q;
  logic        negate_i;
  logic        negate_q;

  // take the 45 degree turned tap for odd symbols
  assign base_i = symbol[0] ? turned_i : {plain_i[11], plain_i};
  assign base_q = symbol[0] ? turned_q : {plain_q[11], plain_q};

  // swap components on a quarter turn
  assign swap_i = symbol[1] ? base_q : base_i;
  assign swap_q = symbol[1] ? base_i : base_q;

  // A negated component leaves here inverted, with its +1 as a carry, so
  // that the adders that follow absorb the increment. The rotated value is
  // rot + carry.
  assign negate_i = symbol[2] ^ symbol[1];
  assign negate_q = symbol[2];
  assign rot_i = swap_i ^ {13{negate_i}};
  assign rot_q = swap_q ^ {13{negate_q}};
  assign carry_i = negate_i;
  assign carry_q = negate_q;

endmodule
