`timescale 1ns / 1ps

module gsic_out_fmt_tb;

  localparam int MAX_VECTORS = 8192;
  localparam int DEPTH = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fmt_valid = 1'b0;
  logic [3:0]  fmt_user = '0;
  logic        fmt_first = 1'b0;
  logic [3:0]  fmt_shift = '0;
  logic [17:0] fmt_i = '0;
  logic [17:0] fmt_q = '0;
  logic [15:0] so_tdata;
  logic        so_tvalid;
  logic        so_tready = 1'b0;
  logic [3:0]  so_tdest;
  logic        so_tuser;
  logic        out_pop;

  gsic_out_fmt dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .fmt_valid (fmt_valid),
    .fmt_user  (fmt_user),
    .fmt_first (fmt_first),
    .fmt_shift (fmt_shift),
    .fmt_i     (fmt_i),
    .fmt_q     (fmt_q),
    .so_tdata  (so_tdata),
    .so_tvalid (so_tvalid),
    .so_tready (so_tready),
    .so_tdest  (so_tdest),
    .so_tuser  (so_tuser),
    .out_pop   (out_pop)
  );

  always #5 clk = ~clk;

  logic [63:0] vectors [MAX_VECTORS];
  int          count;
  int          sent;
  int          received;
  int          credits;
  int          errors;
  int          pops;
  int          cycle;
  int          mode;
  logic        held_valid;
  logic [20:0] held_payload;
  string       path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/gsic_out_fmt.hex";
    end
    // bit 55 is never set in a vector, so it marks the end of the file
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = 64'h0080_0000_0000_0000;
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < MAX_VECTORS && !vectors[count][55]) begin
      count++;
    end
    if (count == 0) begin
      $display("BENCH FAIL no vectors in %s", path);
      $finish;
    end
  end

  // source: credits as the scheduler keeps them
  always @(posedge clk) begin
    if (!rst_n) begin
      sent <= 0;
      credits <= DEPTH;
      fmt_valid <= 1'b0;
    end else begin
      automatic logic push = sent < count && credits > 0 && ($urandom % 100) < (mode == 2 ? 95 : 60);
      credits <= credits - int'(push) + int'(out_pop);
      fmt_valid <= push;
      if (push) begin
        {fmt_shift, fmt_user} <= vectors[sent][63:56];
        fmt_first <= vectors[sent][52];
        fmt_i <= vectors[sent][51:34];
        fmt_q <= vectors[sent][33:16];
        sent <= sent + 1;
      end else begin
        fmt_i <= 18'($urandom);
        fmt_q <= 18'($urandom);
      end
    end
  end

  // sink: stretches of full speed, random stalls and long stalls
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle % 2000 == 0) begin
      mode <= (mode + 1) % 3;
    end
    case (mode)
      0: so_tready <= 1'b1;
      1: so_tready <= ($urandom % 100) < 50;
      default: so_tready <= ($urandom % 100) < 8;
    endcase
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !(so_tvalid && {so_tuser, so_tdest, so_tdata} == held_payload)) begin
        $display("BENCH FAIL beat changed before it moved at cycle %0d", cycle);
        errors++;
      end
      held_valid <= so_tvalid && !so_tready;
      held_payload <= {so_tuser, so_tdest, so_tdata};
      if (out_pop) begin
        pops++;
      end
      if (so_tvalid && so_tready) begin
        automatic logic [63:0] want = vectors[received];
        if (received >= count || so_tdata != want[15:0] || so_tdest != want[59:56] || so_tuser != want[52]) begin
          if (errors < 10) begin
            $display("mismatch at beat %0d: got %h/%h/%b want %h/%h/%b", received, so_tdata, so_tdest, so_tuser,
                     want[15:0], want[59:56], want[52]);
          end
          errors++;
        end
        received++;
      end
    end
  end

  initial begin
    #1;
    cycle = 0;
    mode = 0;
    errors = 0;
    received = 0;
    pops = 0;
    held_valid = 1'b0;
    repeat (3) @(posedge clk);
    if (so_tvalid !== 1'b0) begin
      $display("BENCH FAIL so_tvalid high in reset");
      errors++;
    end
    rst_n = 1'b1;
    fork
      wait (received == count);
      begin
        repeat (200 * MAX_VECTORS) @(posedge clk);
        $display("BENCH FAIL watchdog, %0d of %0d beats", received, count);
        errors++;
      end
    join_any
    repeat (4) @(posedge clk);
    if (pops != received) begin
      $display("BENCH FAIL %0d pops for %0d beats", pops, received);
      errors++;
    end
    $display("%0d beats checked, %0d errors", received, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
