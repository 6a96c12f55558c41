`timescale 1ns / 1ps

module gsic_recip_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pivot_valid = 1'b0;
  logic [16:0] pivot = '0;
  logic [15:0] q;
  logic [4:0]  lz;

  gsic_recip dut (
    .clk, .free_clk(clk), .run(1'b1), .rst_n, .scan_en(1'b0), .pivot_valid, .pivot, .q, .lz
  );

  real period_ns = 12.66;
  always #(period_ns / 2.0) clk = ~clk;

  logic [20:0] expected [1:131071];
  int          sent [$];
  logic [5:0]  valid_pipe = '0;
  int          errors = 0;
  int          checked = 0;
  int          last_checked = 1;

  // the result of a pivot shows five cycles later and holds until the next
  always @(posedge clk) begin
    valid_pipe <= {valid_pipe[4:0], pivot_valid};
  end

  always @(negedge clk) begin
    if (valid_pipe[4]) begin
      int p;
      p = sent.pop_front();
      checked++;
      last_checked = p;
      if ({q, lz} !== expected[p]) begin
        errors++;
        if (errors < 10) $display("BENCH FAIL pivot %0d: q %0d lz %0d, expected q %0d lz %0d",
                                  p, q, lz, expected[p][20:5], expected[p][4:0]);
      end
    end else if (checked > 0 && {q, lz} !== expected[last_checked]) begin
      errors++;
      if (errors < 10) $display("BENCH FAIL result of pivot %0d not held", last_checked);
    end
  end

  initial begin
    $readmemh("build/solver/vectors/recip.hex", expected);
    if (expected[1] === 'x || expected[1] == '0) begin
      $display("BENCH FAIL no vectors in build/solver/vectors/recip.hex");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    repeat (2) @(posedge clk);
    rst_n = 1'b1;

    // every pivot back to back
    @(negedge clk);
    for (int p = 1; p <= 131071; p++) begin
      pivot_valid <= 1'b1;
      pivot <= 17'(p);
      sent.push_back(p);
      @(negedge clk);
    end
    pivot_valid <= 1'b0;
    pivot <= 17'($urandom);
    repeat (8) @(negedge clk);

    // spaced pivots, random pivot inputs between them
    for (int n = 0; n < 2000; n++) begin
      int p;
      p = $urandom_range(131071, 1);
      pivot_valid <= 1'b1;
      pivot <= 17'(p);
      sent.push_back(p);
      @(negedge clk);
      pivot_valid <= 1'b0;
      repeat ($urandom_range(9)) begin
        pivot <= 17'($urandom);
        @(negedge clk);
      end
    end
    repeat (8) @(negedge clk);

    $display("gsic_recip: %0d results checked, %0d errors", checked, errors);
    if (errors == 0 && checked == 133071) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
