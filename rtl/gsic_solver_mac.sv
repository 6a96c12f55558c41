module gsic_solver_mac (
  input  logic        clk,

  // issue cycle minus one
  input  logic [17:0] coef_a,
  input  logic [17:0] coef_b,
  input  logic        negate_a,
  input  logic        negate_b,

  // issue cycle
  input  logic [17:0] value_a,
  input  logic [17:0] value_b,
  input  logic [18:0] value_neg_a,
  input  logic [18:0] value_neg_b,
  input  logic [39:0] base,
  input  logic [4:0]  shift,

  // two cycles after issue
  output logic [25:0] sum,
  output logic [17:0] sat
);

  // The rows add each product, negated where its negate is set, to base.
  // With base = acc 2^14 + 2^13 - 1 and t the sum of the negated products,
  // sum = floor((acc 2^14 + 2^13 - 1 - t) / 2^14) = acc - rnd(t, 14), so
  // the rounding and the subtraction share one adder. With base = 2^(s-1),
  // shift s and no negation, sat is sat(rnd(p, s), 18) for the plain sum p
  // of the products.

  localparam int WIDTH = 40;
  localparam int DIGITS = 9;

  logic [DIGITS*WIDTH-1:0] rows_a;
  logic [DIGITS*WIDTH-1:0] rows_b;
  logic [WIDTH-1:0]        tree_sum;
  logic [WIDTH-1:0]        tree_carry;
  logic [WIDTH-1:0]        stage_sum;
  logic [WIDTH-1:0]        stage_carry;
  logic [4:0]              stage_shift;
  logic [WIDTH-1:2]        added;
  logic [WIDTH-1:2]        total;
  logic [4:0]              total_shift;
  logic signed [WIDTH-1:0] total_full;
  logic signed [WIDTH-1:0] shifted;

  gsic_solver_booth #(.COEF_WIDTH(18), .VALUE_WIDTH(18), .WIDTH(WIDTH)) u_a (
    .clk       (clk),
    .coef      (coef_a),
    .negate    (negate_a),
    .value     (value_a),
    .value_neg (value_neg_a),
    .rows      (rows_a)
  );

  gsic_solver_booth #(.COEF_WIDTH(18), .VALUE_WIDTH(18), .WIDTH(WIDTH)) u_b (
    .clk       (clk),
    .coef      (coef_b),
    .negate    (negate_b),
    .value     (value_b),
    .value_neg (value_neg_b),
    .rows      (rows_b)
  );

  gsic_solver_csa #(.WIDTH(WIDTH), .ROWS(2*DIGITS+1)) u_tree (
    .rows  ({base, rows_b, rows_a}),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    stage_sum <= tree_sum;
    stage_carry <= tree_carry;
    stage_shift <= shift;
  end

  // carry propagate
  gsic_solver_add #(.WIDTH(WIDTH), .LOW(2)) u_add (
    .propagate   (stage_sum ^ stage_carry),
    .generate_in (stage_sum & stage_carry),
    .sum         (added)
  );

  always_ff @(posedge clk) begin
    total <= added;
    total_shift <= stage_shift;
  end

  assign sum = total[WIDTH-1:14];

  // shift and saturate to 18 bits
  assign total_full = {total, 2'b00};
  assign shifted = total_full >>> total_shift;

  always_comb begin
    sat = shifted[17:0];
    if (shifted[WIDTH-1:17] != {(WIDTH-17){shifted[WIDTH-1]}}) begin
      sat = {shifted[WIDTH-1], {17{~shifted[WIDTH-1]}}};
    end
  end

endmodule
