module gsic_sched_xstore (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        value_write,
  input  logic [3:0]  value_entry,
  input  logic [1:0]  value_position,
  input  logic [17:0] value_i,
  input  logic [17:0] value_q,

  input  logic        info_write,
  input  logic [3:0]  info_entry,
  input  logic [18:0] info_data,

  input  logic [3:0]  read_entry,
  output logic [71:0] read_i,
  output logic [71:0] read_q,
  output logic [18:0] read_info
);

  // entry = {group, symbol mod 4}, one word per position
  logic [35:0] value_word [64];
  logic [18:0] info_word [16];

  for (genvar word = 0; word < 64; word++) begin : g_value
    logic        gated_clk;
    logic [35:0] stored;

    gsic_clock_gate u_gate (
      .clk         (clk),
      .enable      (value_write && {value_entry, value_position} == 6'(word)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= {value_q, value_i};
    end

    assign value_word[word] = stored;
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_info
    logic        gated_clk;
    logic [18:0] stored;

    gsic_clock_gate u_gate (
      .clk         (clk),
      .enable      (info_write && info_entry == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= info_data;
    end

    assign info_word[entry] = stored;
  end

  // read of one group's four positions
  for (genvar position = 0; position < 4; position++) begin : g_read
    logic [35:0] word;

    assign word = value_word[{read_entry, 2'(position)}];
    assign read_i[position*18 +: 18] = word[17:0];
    assign read_q[position*18 +: 18] = word[35:18];
  end

  assign read_info = info_word[read_entry];

endmodule
