module gsic_recip (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        run,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pivot_valid,
  input  logic [16:0] pivot,
  output logic [15:0] q,
  output logic [4:0]  lz
);

  // The pivot enters unregistered and q, lz leave five cycles later, held
  // until the next result. The Newton step is split around the seed T:
  // with normal = 2^16 + idx 2^10 + low,
  //   2^32 - normal T = K[idx] - low T,  K[idx] = 2^32 - T (2^16 + idx 2^10)
  //   delta = floor((2^32 - normal T) / 2^16), error = 2^16 + delta
  //   q = floor(T error / 2^16) = floor((T 2^16 + T delta) / 2^16)
  // delta stays within -508 to 508, and q never exceeds 65532, so the
  // clamp of q to 16 bits is never active.

  logic [15:0] seed_table [64];
  logic [17:0] seed_neg_table [64];
  logic [25:0] k_table [64];

  for (genvar index = 0; index < 64; index++) begin : g_table
    localparam longint SEED = ((64'd1 << 24) / (129 + 2 * index) + 1) >> 1;
    localparam longint K = (64'd1 << 32) - SEED * ((64'd1 << 16) + (index << 10));
    assign seed_table[index] = 16'(SEED);
    assign seed_neg_table[index] = 18'(-SEED);
    assign k_table[index] = 26'(K);
  end

  // normalize
  logic        zero16;
  logic        zero8;
  logic        zero4;
  logic        zero2;
  logic        zero1;
  logic [16:0] shift16;
  logic [16:0] shift8;
  logic [16:0] shift4;
  logic [16:0] shift2;
  logic [15:0] normal;

  assign zero16 = pivot[16:1] == '0;
  assign shift16 = zero16 ? {pivot[0], 16'h0000} : pivot;
  assign zero8 = shift16[16:9] == '0;
  assign shift8 = zero8 ? {shift16[8:0], 8'h00} : shift16;
  assign zero4 = shift8[16:13] == '0;
  assign shift4 = zero4 ? {shift8[12:0], 4'h0} : shift8;
  assign zero2 = shift4[16:15] == '0;
  assign shift2 = zero2 ? {shift4[14:0], 2'b00} : shift4;
  assign zero1 = ~shift2[16];
  assign normal = zero1 ? {shift2[14:0], 1'b0} : shift2[15:0];

  // stage 1: seed and K
  logic [15:0] seed1;
  logic [17:0] seed_neg1;
  logic [25:0] k1;
  logic [4:0]  lz1;

  always_ff @(posedge clk) begin
    seed1 <= seed_table[normal[15:10]];
    seed_neg1 <= seed_neg_table[normal[15:10]];
    k1 <= k_table[normal[15:10]];
    lz1 <= {zero16, zero8, zero4, zero2, zero1};
  end

  // stage 2: K - low T
  logic [6*26-1:0] low_rows;
  logic [25:0]     low_sum;
  logic [25:0]     low_carry;
  logic [25:0]     sum2;
  logic [25:0]     carry2;
  logic [15:0]     seed2;
  logic [17:0]     seed_neg2;
  logic [4:0]      lz2;

  gsic_solver_booth #(.COEF_WIDTH(11), .VALUE_WIDTH(17), .WIDTH(26)) u_low (
    .clk       (clk),
    .coef      ({1'b0, normal[9:0]}),
    .negate    (1'b1),
    .value     ({1'b0, seed1}),
    .value_neg (seed_neg1),
    .rows      (low_rows)
  );

  gsic_solver_csa #(.WIDTH(26), .ROWS(7)) u_low_tree (
    .rows  ({k1, low_rows}),
    .sum   (low_sum),
    .carry (low_carry)
  );

  always_ff @(posedge clk) begin
    sum2 <= low_sum;
    carry2 <= low_carry;
    seed2 <= seed1;
    seed_neg2 <= seed_neg1;
    lz2 <= lz1;
  end

  // stage 3: delta
  logic [25:16] delta;
  logic [15:0] seed3;
  logic [17:0] seed_neg3;
  logic [4:0]  lz3;

  gsic_solver_add #(.WIDTH(26), .LOW(16)) u_error (
    .propagate   (sum2 ^ carry2),
    .generate_in (sum2 & carry2),
    .sum         (delta)
  );

  always_ff @(posedge clk) begin
    seed3 <= seed2;
    seed_neg3 <= seed_neg2;
    lz3 <= lz2;
  end

  // stage 4: T 2^16 + T delta
  logic [5*32-1:0] delta_rows;
  logic [31:0]     delta_sum;
  logic [31:0]     delta_carry;
  logic [31:0]     sum4;
  logic [31:0]     carry4;
  logic [4:0]      lz4;

  gsic_solver_booth #(.COEF_WIDTH(10), .VALUE_WIDTH(17), .WIDTH(32)) u_delta (
    .clk       (clk),
    .coef      (delta),
    .negate    (1'b0),
    .value     ({1'b0, seed3}),
    .value_neg (seed_neg3),
    .rows      (delta_rows)
  );

  gsic_solver_csa #(.WIDTH(32), .ROWS(6)) u_delta_tree (
    .rows  ({seed3, 16'h0000, delta_rows}),
    .sum   (delta_sum),
    .carry (delta_carry)
  );

  always_ff @(posedge clk) begin
    sum4 <= delta_sum;
    carry4 <= delta_carry;
    lz4 <= lz3;
  end

  // stage 5: q, held
  logic [31:16] product;
  logic [3:0]  valid;

  gsic_solver_add #(.WIDTH(32), .LOW(16)) u_product (
    .propagate   (sum4 ^ carry4),
    .generate_in (sum4 & carry4),
    .sum         (product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], pivot_valid};
    end
  end

  // The result register is gated from the free clock with the engine's run
  // enable folded in, so that no clock gate sits behind another one.
  gsic_solver_store #(.WIDTH(21)) u_result (
    .clk     (free_clk),
    .scan_en (scan_en),
    .enable  (valid[3] & run),
    .d       ({product, lz4}),
    .q       ({q, lz})
  );

endmodule
