module gsic_solver_booth #(
  parameter int COEF_WIDTH  = 18,
  parameter int VALUE_WIDTH = 18,
  parameter int WIDTH       = 36,
  parameter bit EXACT       = 1'b1
) (
  input  logic                         clk,
  input  logic [COEF_WIDTH-1:0]        coef,
  input  logic                         negate,
  input  logic [VALUE_WIDTH-1:0]       value,
  input  logic [VALUE_WIDTH:0]         value_neg,
  output logic [((COEF_WIDTH+1)/2+(EXACT ? 0 : 1))*WIDTH-1:0] rows
);

  // Radix-4 rows of coef * value. The coefficient is encoded one cycle
  // ahead of the value. With EXACT, value_neg must be -value; otherwise it
  // is ~value and an extra row adds the +1 of each negative digit. Each row
  // carries its own sign-extension constant, so the rows sum to the product
  // modulo 2^WIDTH.

  localparam int DIGITS = (COEF_WIDTH + 1) / 2;
  localparam int PART   = VALUE_WIDTH + 2;
  localparam int SIGN   = PART - 1;

  // ones from the top of the last row up
  function automatic logic [WIDTH-1:0] top_ones();
    logic [WIDTH-1:0] ones;
    ones = '0;
    for (int b = SIGN + 2 * DIGITS; b < WIDTH; b++) begin
      ones[b] = 1'b1;
    end
    return ones;
  endfunction

  localparam logic [WIDTH-1:0] TOP_ONES = top_ones();

  logic [2*DIGITS:0] coef_ext;
  logic [DIGITS-1:0] one_next;
  logic [DIGITS-1:0] two_next;
  logic [DIGITS-1:0] neg_next;
  logic [DIGITS-1:0] plus_one;
  logic [DIGITS-1:0] minus_one;
  logic [DIGITS-1:0] plus_two;
  logic [DIGITS-1:0] minus_two;

  // encode
  assign coef_ext = {{(2*DIGITS-COEF_WIDTH){coef[COEF_WIDTH-1]}}, coef, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_encode
    logic [2:0] bits;
    assign bits = coef_ext[2*k +: 3];
    assign one_next[k] = bits[1] ^ bits[0];
    assign two_next[k] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign neg_next[k] = (bits[2] ^ negate) & (one_next[k] | two_next[k]);
  end

  always_ff @(posedge clk) begin
    plus_one <= one_next & ~neg_next;
    minus_one <= one_next & neg_next;
    plus_two <= two_next & ~neg_next;
    minus_two <= two_next & neg_next;
  end

  // partial products
  logic [PART-1:0] single;
  logic [PART-1:0] single_neg;
  logic [PART-1:0] double;
  logic [PART-1:0] double_neg;

  assign single = {{(PART-VALUE_WIDTH){value[VALUE_WIDTH-1]}}, value};
  assign single_neg = {value_neg[VALUE_WIDTH], value_neg};
  assign double = {value[VALUE_WIDTH-1], value, 1'b0};
  assign double_neg = {value_neg, ~EXACT};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [PART-1:0] part;

    assign part = ({PART{plus_one[k]}} & single)
                | ({PART{minus_one[k]}} & single_neg)
                | ({PART{plus_two[k]}} & double)
                | ({PART{minus_two[k]}} & double_neg);

    if (k == 0) begin : g_first
      assign rows[WIDTH-1:0] = WIDTH'({~part[SIGN], part[SIGN], part[SIGN], part[SIGN-1:0]}) | TOP_ONES;
    end else if (EXACT) begin : g_exact
      assign rows[k*WIDTH +: WIDTH] = WIDTH'({1'b1, ~part[SIGN], part[SIGN-1:0]}) << (2 * k);
    end else begin : g_ones
      assign rows[k*WIDTH +: WIDTH] = (WIDTH'({1'b1, ~part[SIGN], part[SIGN-1:0]}) << (2 * k)) | (WIDTH'(minus_one[k-1] | minus_two[k-1]) << (2 * k - 2));
    end
  end

  // +1 of the top digit
  if (!EXACT) begin : g_correction
    assign rows[DIGITS*WIDTH +: WIDTH] = WIDTH'(minus_one[DIGITS-1] | minus_two[DIGITS-1]) << (2 * DIGITS - 2);
  end

endmodule
