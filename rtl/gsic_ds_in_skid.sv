module gsic_ds_in_skid #(
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             pin_valid,
  output logic             pin_ready,
  input  logic [WIDTH-1:0] pin_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop
);

  logic             pin_valid_q;
  logic             ready_sent;
  logic [WIDTH-1:0] pin_data_q;
  logic             captured;
  logic [1:0]       count;
  logic [1:0]       kept;
  logic [1:0]       count_next;
  logic [2:0]       load;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic [WIDTH-1:0] entry2;
  logic [2:0]       entry_clk;

  // pin registers, a beat counts only if ready was high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sent <= 1'b0;
    end else begin
      ready_sent <= pin_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_valid_q <= pin_valid;
    pin_data_q  <= pin_data;
  end

  assign captured = pin_valid_q & ready_sent;

  // three entries, head at entry0
  assign kept       = count - {1'b0, head_pop};
  assign count_next = kept + {1'b0, captured};

  assign load[0] = (captured & (kept == 2'd0)) | (head_pop & (count > 2'd1));
  assign load[1] = (captured & (kept == 2'd1)) | (head_pop & (count > 2'd2));
  assign load[2] = captured & (kept == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // a beat may already sit in the pin register and one more may be taken
  // at this edge, so ready stays high only while both would still fit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= ({1'b0, count_next} + {2'b00, pin_ready}) <= 3'd2;
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_gate
    gsic_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );
  end

  always_ff @(posedge entry_clk[0]) begin
    entry0 <= (captured & (kept == 2'd0)) ? pin_data_q : entry1;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1 <= (captured & (kept == 2'd1)) ? pin_data_q : entry2;
  end

  always_ff @(posedge entry_clk[2]) begin
    entry2 <= pin_data_q;
  end

  assign head_valid = count != 2'd0;
  assign head_data  = entry0;

endmodule
