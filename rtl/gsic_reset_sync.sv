module gsic_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_cross_n,
  output logic in_reset
);

  logic [1:0] stage;
  logic       edge_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // reset of the flops that the other clock reads. It falls at the first edge after the pin
  // and rises with stage[1], so that it changes on clock edges only.
  always_ff @(posedge clk) begin
    edge_stage <= stage[0];
  end

  // bypass in test so that scan controls the reset from the pin
  assign rst_sync_n  = test_mode ? rst_n : stage[1];
  assign rst_cross_n = test_mode ? rst_n : edge_stage;

  always_ff @(posedge clk) begin
    in_reset <= !rst_cross_n;
  end

endmodule
