module gsic_corr_buf #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [63:0]            cr_tdata,
  input  logic                   cr_tvalid,
  output logic                   cr_tready,
  input  logic                   cr_tlast,
  input  logic [8:0]             cr_tuser,

  output logic                   cr_at_start,
  output logic [7:0]             cr_slot_number,
  input  logic                   pair_go,
  input  logic                   cr_drop,
  input  logic [7:0]             slot_count,
  output logic [6:0]             cr_done_ptr,
  output logic                   cr_error,
  output logic                   cr_missing_start,
  input  logic                   cr_discard,
  input  logic [6:0]             rewind_ptr,

  input  logic [6:0]             corr_free_ptr,

  input  logic [LANES:0]         rd_req,
  input  logic [(LANES+1)*7-1:0] rd_symbol,
  input  logic [(LANES+1)*9-1:0] rd_word,
  output logic [LANES:0]         rd_gnt,
  output logic [LANES:0]         rd_valid,
  output logic [(LANES+1)*32-1:0] rd_data
);

  localparam int NREAD = LANES + 1;

  typedef enum logic [1:0] {
    SEEK,
    WAIT,
    DATA,
    NEXT
  } state_t;

  function automatic logic [6:0] next_symbol(input logic [6:0] symbol);
    return (symbol == 7'd79) ? 7'd0 : symbol + 7'd1;
  endfunction

  // (to - from) mod 80
  function automatic logic [6:0] distance(input logic [6:0] to, input logic [6:0] from);
    logic [7:0] raw;
    raw = {1'b0, to} - {1'b0, from};
    return raw[7] ? raw[6:0] + 7'd80 : raw[6:0];
  endfunction

  // first address of the symbol's correlation slot, 98 (symbol mod 5)
  function automatic logic [8:0] slot_base(input logic [6:0] symbol);
    logic [4:0] folded;
    logic [4:0] reduced;
    // 16 = 1 mod 5
    folded  = {2'b00, symbol[6:4]} + {1'b0, symbol[3:0]};
    reduced = (folded >= 5'd15) ? folded - 5'd15 :
              (folded >= 5'd10) ? folded - 5'd10 :
              (folded >= 5'd5)  ? folded - 5'd5  : folded;
    return (reduced == 5'd4) ? 9'd392 :
           (reduced == 5'd3) ? 9'd294 :
           (reduced == 5'd2) ? 9'd196 :
           (reduced == 5'd1) ? 9'd98  : 9'd0;
  endfunction

  logic        head_valid;
  logic [73:0] head;
  logic        pop;
  logic        head_last;
  logic        head_start;

  state_t      state;
  state_t      state_next;
  logic [6:0]  symbol;
  logic [6:0]  symbol_next;
  logic [6:0]  symbol_step;
  logic [7:0]  beat;
  logic [7:0]  beat_next;
  logic [7:0]  remaining;
  logic [7:0]  remaining_next;
  logic        truncated;
  logic        truncated_next;
  logic        first_beat;
  logic        first_beat_next;
  logic        write;
  logic        frame_error;
  logic        start_missing;
  logic        flow_ok;
  logic [6:0]  rewind_gap;
  logic [8:0]  write_addr;
  logic [8:0]  write_base;
  logic [8:0]  base_next;

  // pin registers and skid buffer
  gsic_ds_in_skid #(
    .WIDTH (74)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pin_valid  (cr_tvalid),
    .pin_ready  (cr_tready),
    .pin_data   ({cr_tuser, cr_tlast, cr_tdata}),
    .head_valid (head_valid),
    .head_data  (head),
    .head_pop   (pop)
  );

  assign head_last  = head[64];
  assign head_start = head[65];

  // stream parsing
  always_comb begin
    state_next      = state;
    symbol_next     = symbol;
    beat_next       = beat;
    remaining_next  = remaining;
    truncated_next  = truncated;
    first_beat_next = first_beat;
    pop             = 1'b0;
    write           = 1'b0;
    frame_error     = 1'b0;
    start_missing   = 1'b0;

    case (state)
      WAIT: begin
        if (pair_go) begin
          state_next      = DATA;
          beat_next       = 8'd0;
          remaining_next  = slot_count;
          truncated_next  = 1'b0;
          first_beat_next = 1'b1;
        end else if (cr_drop) begin
          pop        = 1'b1;
          state_next = SEEK;
        end
      end

      DATA: begin
        if (head_valid && flow_ok) begin
          if ((head_start && !first_beat) || (head_last != (beat == 8'd195))) begin
            frame_error = 1'b1;
            state_next  = SEEK;
          end else begin
            pop             = 1'b1;
            write           = 1'b1;
            first_beat_next = 1'b0;
            beat_next       = beat + 8'd1;
            if (beat == 8'd195) begin
              beat_next      = 8'd0;
              symbol_next    = next_symbol(symbol);
              remaining_next = remaining - 8'd1;
              if (remaining == 8'd1) begin
                if (truncated) begin
                  state_next = SEEK;
                end else begin
                  state_next = NEXT;
                end
              end
            end
          end
        end
      end

      NEXT: begin
        if (head_valid) begin
          if (head_start) begin
            state_next = WAIT;
          end else begin
            start_missing = 1'b1;
            state_next    = SEEK;
          end
        end
      end

      default: begin
        if (head_valid) begin
          if (head_start) begin
            state_next = WAIT;
          end else begin
            pop = 1'b1;
          end
        end
      end
    endcase

    symbol_step = symbol_next;

    // the despread input ended the slot before rewind_ptr
    rewind_gap = distance(rewind_ptr, symbol_next);
    if (cr_discard) begin
      if (rewind_gap >= 7'd40) begin
        symbol_next = rewind_ptr;
      end
      if (state_next == DATA) begin
        if ((rewind_gap >= 7'd40) || (rewind_gap == 7'd0)) begin
          state_next = SEEK;
        end else begin
          remaining_next = {1'b0, rewind_gap};
          truncated_next = 1'b1;
        end
      end
    end

    // a start beat not yet taken would start the next slot in SEEK
    if (state == DATA && state_next == SEEK && first_beat_next && head_valid) begin
      pop = 1'b1;
    end
  end

  // bank window, checked before any rewind and against the free pointer of the cycle before, both on the safe side
  always_ff @(posedge clk) begin
    flow_ok <= distance(symbol_step, corr_free_ptr) < 7'd5;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= SEEK;
      symbol           <= 7'd0;
      beat             <= 8'd0;
      remaining        <= 8'd0;
      first_beat       <= 1'b0;
      cr_error         <= 1'b0;
      cr_missing_start <= 1'b0;
    end else begin
      state            <= state_next;
      symbol           <= symbol_next;
      beat             <= beat_next;
      remaining        <= remaining_next;
      first_beat       <= first_beat_next;
      cr_error         <= frame_error;
      cr_missing_start <= start_missing;
    end
  end

  // only read inside a slot, so it needs no reset
  always_ff @(posedge clk) begin
    truncated <= truncated_next;
  end

  assign cr_at_start    = state == WAIT;
  assign cr_slot_number = head[73:66];
  assign cr_done_ptr    = symbol;

  // bank writes, words 2b and 2b+1 of beat b, from a base kept beside the symbol number
  always_comb begin
    base_next = write_base;
    if (symbol_step != symbol) begin
      base_next = (write_base == 9'd392) ? 9'd0 : write_base + 9'd98;
    end
    if (symbol_next != symbol_step) begin
      base_next = slot_base(rewind_ptr);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_base <= 9'd0;
    end else begin
      write_base <= base_next;
    end
  end

  assign write_addr = write_base + {2'b00, beat[7:1]};

  // read arbitration, lowest requester first on each bank
  logic [3:0]       bank_read;
  logic [3:0][8:0]  bank_addr;
  logic [3:0][31:0] bank_data;
  logic [NREAD-1:0] grant_d1;
  logic [NREAD-1:0] grant_d2;
  logic [NREAD-1:0][1:0] bank_d1;
  logic [NREAD-1:0][1:0] bank_d2;

  always_comb begin
    for (int r = 0; r < NREAD; r++) begin
      rd_gnt[r] = rd_req[r];
      for (int q = 0; q < NREAD; q++) begin
        if ((q < r) && rd_req[q] && (rd_word[q*9 +: 2] == rd_word[r*9 +: 2])) begin
          rd_gnt[r] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    bank_read = 4'd0;
    bank_addr = '0;
    for (int r = 0; r < NREAD; r++) begin
      if (rd_gnt[r]) begin
        bank_read[rd_word[r*9 +: 2]] = 1'b1;
        bank_addr[rd_word[r*9 +: 2]] = slot_base(rd_symbol[r*7 +: 7]) + {2'b00, rd_word[r*9+2 +: 7]};
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    gsic_sram_512x32 u_sram (
      .clk     (clk),
      .wr_en   (write && (beat[0] == b[1])),
      .wr_addr (write_addr),
      .wr_data (b[0] ? head[63:32] : head[31:0]),
      .rd_en   (bank_read[b]),
      .rd_addr (bank_addr[b]),
      .rd_data (bank_data[b])
    );
  end

  // read data two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_d1 <= '0;
      grant_d2 <= '0;
    end else begin
      grant_d1 <= rd_gnt;
      grant_d2 <= grant_d1;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < NREAD; r++) begin
      bank_d1[r] <= rd_word[r*9 +: 2];
    end
    bank_d2 <= bank_d1;
  end

  always_comb begin
    for (int r = 0; r < NREAD; r++) begin
      rd_data[r*32 +: 32] = bank_data[bank_d2[r]];
    end
  end

  assign rd_valid = grant_d2;

endmodule
