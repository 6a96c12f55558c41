module gsic_solver_scale (
  input  logic        clk,

  // issue cycle minus one
  input  logic [17:0] coef_re,
  input  logic [17:0] coef_im,

  // issue cycle
  input  logic [17:0] value_re,
  input  logic [17:0] value_im,
  input  logic [4:0]  lz,

  // two cycles after issue
  output logic [17:0] result_re,
  output logic [17:0] result_im
);

  // result = sat(rnd(coef * value, 18 - lz), 18) for each part

  localparam int WIDTH = 36;
  localparam int DIGITS = 9;

  logic [(DIGITS+1)*WIDTH-1:0] rows_re;
  logic [(DIGITS+1)*WIDTH-1:0] rows_im;
  logic [WIDTH-1:0]            round_row;
  logic [WIDTH-1:0]            tree_sum_re;
  logic [WIDTH-1:0]            tree_carry_re;
  logic [WIDTH-1:0]            tree_sum_im;
  logic [WIDTH-1:0]            tree_carry_im;
  logic [WIDTH-1:0]            stage_sum_re;
  logic [WIDTH-1:0]            stage_carry_re;
  logic [WIDTH-1:0]            stage_sum_im;
  logic [WIDTH-1:0]            stage_carry_im;
  logic [WIDTH-1:0]            add_re;
  logic [WIDTH-1:0]            add_im;
  logic [4:0]                  stage_shift;
  logic [WIDTH-1:0]            stage_mask;
  logic signed [WIDTH-1:0]     total_re;
  logic signed [WIDTH-1:0]     total_im;
  logic [4:0]                  total_shift;
  logic [WIDTH-1:0]            total_mask;

  gsic_solver_booth #(.COEF_WIDTH(18), .VALUE_WIDTH(18), .WIDTH(WIDTH), .EXACT(1'b0)) u_re (
    .clk       (clk),
    .coef      (coef_re),
    .negate    (1'b0),
    .value     (value_re),
    .value_neg (~{value_re[17], value_re}),
    .rows      (rows_re)
  );

  gsic_solver_booth #(.COEF_WIDTH(18), .VALUE_WIDTH(18), .WIDTH(WIDTH), .EXACT(1'b0)) u_im (
    .clk       (clk),
    .coef      (coef_im),
    .negate    (1'b0),
    .value     (value_im),
    .value_neg (~{value_im[17], value_im}),
    .rows      (rows_im)
  );

  assign round_row = WIDTH'(1) << (5'd17 - lz);

  gsic_solver_csa #(.WIDTH(WIDTH), .ROWS(DIGITS+2)) u_tree_re (
    .rows  ({round_row, rows_re}),
    .sum   (tree_sum_re),
    .carry (tree_carry_re)
  );

  gsic_solver_csa #(.WIDTH(WIDTH), .ROWS(DIGITS+2)) u_tree_im (
    .rows  ({round_row, rows_im}),
    .sum   (tree_sum_im),
    .carry (tree_carry_im)
  );

  always_ff @(posedge clk) begin
    stage_sum_re <= tree_sum_re;
    stage_carry_re <= tree_carry_re;
    stage_sum_im <= tree_sum_im;
    stage_carry_im <= tree_carry_im;
    stage_shift <= 5'd18 - lz;
    stage_mask <= {WIDTH{1'b1}} << (6'd35 - {1'b0, lz});
  end

  // carry propagate
  gsic_solver_add #(.WIDTH(WIDTH)) u_add_re (
    .propagate   (stage_sum_re ^ stage_carry_re),
    .generate_in (stage_sum_re & stage_carry_re),
    .sum         (add_re)
  );

  gsic_solver_add #(.WIDTH(WIDTH)) u_add_im (
    .propagate   (stage_sum_im ^ stage_carry_im),
    .generate_in (stage_sum_im & stage_carry_im),
    .sum         (add_im)
  );

  always_ff @(posedge clk) begin
    total_re <= add_re;
    total_im <= add_im;
    total_shift <= stage_shift;
    total_mask <= stage_mask;
  end

  // shift by 18 - lz and saturate, the overflow found beside the shifter
  logic                    over_re;
  logic                    over_im;

  assign over_re = |((total_re ^ {WIDTH{total_re[WIDTH-1]}}) & total_mask);
  assign over_im = |((total_im ^ {WIDTH{total_im[WIDTH-1]}}) & total_mask);
  assign result_re = over_re ? {total_re[WIDTH-1], {17{~total_re[WIDTH-1]}}} : 18'(total_re >>> total_shift);
  assign result_im = over_im ? {total_im[WIDTH-1], {17{~total_im[WIDTH-1]}}} : 18'(total_im >>> total_shift);

endmodule
