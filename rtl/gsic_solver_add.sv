module gsic_solver_add #(
  parameter int WIDTH = 40,
  parameter int LOW   = 0
) (
  input  logic [WIDTH-1:0]   propagate,
  input  logic [WIDTH-1:0]   generate_in,
  output logic [WIDTH-1:LOW] sum
);

  // Sklansky carry tree over propagate = a ^ b and generate = a & b, with
  // the sum bits from LOW up. Each level is kept as a net of its own:
  // without that, the area pass of generic synthesis folds the tree into a
  // ripple chain.

  function automatic int level_count();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  (* keep *) logic [WIDTH-1:0] group_g [LEVELS+1];
  (* keep *) logic [WIDTH-1:0] group_p [LEVELS];

  assign group_g[0] = generate_in;
  assign group_p[0] = propagate;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      localparam int SOURCE = ((bit_index >> level) << level) - 1;
      localparam bit MERGE = ((bit_index >> level) & 1) == 1;
      if (MERGE) begin : g_merge
        assign group_g[level+1][bit_index] = group_g[level][bit_index] | (group_p[level][bit_index] & group_g[level][SOURCE]);
      end else begin : g_keep
        assign group_g[level+1][bit_index] = group_g[level][bit_index];
      end
      // the last level needs no propagate
      if (level + 1 < LEVELS && MERGE) begin : g_merge_p
        assign group_p[level+1][bit_index] = group_p[level][bit_index] & group_p[level][SOURCE];
      end else if (level + 1 < LEVELS) begin : g_keep_p
        assign group_p[level+1][bit_index] = group_p[level][bit_index];
      end
    end
  end

  if (LOW == 0) begin : g_full
    assign sum = propagate ^ {group_g[LEVELS][WIDTH-2:0], 1'b0};
  end else begin : g_upper
    assign sum = propagate[WIDTH-1:LOW] ^ group_g[LEVELS][WIDTH-2:LOW-1];
  end

endmodule
