// Radix-4 Booth partial product

module xpic_booth_row #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] multiplicand,
  input  logic [2:0]       digit,
  input  logic             negate,
  output logic [WIDTH:0]   row,
  output logic             increment
);

  logic             one;
  logic             two;
  logic [WIDTH:0]   selected;
  logic [WIDTH:0]   product;

  // recode multiplier bits
  assign one = digit[1] ^ digit[0];
  assign two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
  assign increment = digit[2] ^ negate;

  // select and complement
  assign selected = ({(WIDTH+1){one}} & {multiplicand[WIDTH-1], multiplicand}) | ({(WIDTH+1){two}} & {multiplicand, 1'b0});
  assign product = selected ^ {(WIDTH+1){increment}};

  // The sign is inverted so that the row needs no sign extension. The value
  // of the row is therefore row - 2**WIDTH + increment, and the caller adds
  // the constant -2**WIDTH once for all rows.
  assign row = {~product[WIDTH], product[WIDTH-1:0]};

endmodule
