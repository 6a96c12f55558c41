module gsic_ds_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_cross_n,
  input  logic        scan_en,

  input  logic [31:0] ds_tdata,
  input  logic        ds_tvalid,
  output logic        ds_tready,
  input  logic        ds_tlast,
  input  logic [8:0]  ds_tuser,

  output logic        in_wr_valid,
  input  logic        in_wr_ready,
  output logic [7:0]  in_wr_addr,
  output logic [31:0] in_wr_i,
  output logic [31:0] in_wr_q,

  output logic        hdr_start,
  output logic        hdr_set,
  output logic [15:0] hdr_noise,
  output logic        hdr_power_valid,
  output logic [3:0]  hdr_power_user,
  output logic [15:0] hdr_power,
  output logic        hdr_done,
  output logic        hdr_abort,
  input  logic [1:0]  set_free,

  input  logic        cr_at_start,
  input  logic [7:0]  cr_slot_number,
  output logic        pair_go,
  output logic        cr_drop,
  output logic [7:0]  slot_count,
  input  logic [6:0]  cr_done_ptr,
  input  logic        cr_error,
  input  logic        cr_missing_start,
  output logic        cr_discard,
  output logic [6:0]  rewind_ptr,

  output logic [6:0]  avail_ptr,
  output logic        slot_valid,
  output logic        slot_set,
  output logic [6:0]  slot_first,
  output logic        slot_final,
  output logic        end_valid,
  output logic [6:0]  end_ptr,
  input  logic [6:0]  res_free_ptr,

  output logic [2:0]  status,
  input  logic [2:0]  status_clear
);

  typedef enum logic [2:0] {
    SEEK,
    NEXT,
    PAIR,
    HEADER,
    DATA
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

  logic        head_valid;
  logic [41:0] head;
  logic        pop;
  logic        head_last;
  logic        head_start;
  logic [7:0]  head_number;
  logic [7:0]  head_count;

  state_t      state;
  state_t      state_next;
  logic [6:0]  symbol;
  logic [6:0]  symbol_next;
  logic [6:0]  symbol_step;
  logic [6:0]  written;
  logic [6:0]  written_next;
  logic [3:0]  beat;
  logic [3:0]  beat_next;
  logic [7:0]  remaining;
  logic [7:0]  remaining_next;
  logic        truncated;
  logic        truncated_next;
  logic        stale;
  logic        stale_next;
  logic        next_set;
  logic        slot_complete;
  logic        burst_open;
  logic        end_pending;

  logic        write_free;
  logic        write_load;
  logic        write_next;
  logic        flow_ok;
  logic        count_bad;
  logic [7:0]  number_gap;
  logic        enter_pair;
  logic        pair_error;
  logic        header_error;
  logic        data_error;
  logic        start_missing;
  logic        mismatch;
  logic        complete;
  logic        done_raw;
  logic        cr_event;
  logic        in_slot;
  logic [6:0]  cr_gap;
  logic        cr_abort;
  logic        any_event;
  logic        end_fire;
  logic        granted;

  logic        setup_clk;
  logic        write_clk;
  logic [15:0] write_i;
  logic [15:0] write_q;

  // pin registers and skid buffer
  gsic_ds_in_skid #(
    .WIDTH (42)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pin_valid  (ds_tvalid),
    .pin_ready  (ds_tready),
    .pin_data   ({ds_tuser, ds_tlast, ds_tdata}),
    .head_valid (head_valid),
    .head_data  (head),
    .head_pop   (pop)
  );

  assign head_last   = head[32];
  assign head_start  = head[33];
  assign head_number = head[41:34];
  assign head_count  = head[7:0];

  // a beat is taken only into an empty write register, so in_wr_ready stays off the parsing path
  assign write_free = !in_wr_valid;
  assign count_bad  = (head_count < 8'd4) || (head_count > 8'd160);
  assign number_gap = cr_slot_number - head_number;
  assign cr_event   = cr_error || cr_missing_start;
  assign end_fire   = end_pending && (state != HEADER) && (state != DATA) && (avail_ptr == symbol);

  // stream parsing
  always_comb begin
    state_next     = state;
    symbol_next    = symbol;
    beat_next      = beat;
    remaining_next = remaining;
    truncated_next = truncated;
    pop            = 1'b0;
    write_load     = 1'b0;
    enter_pair     = 1'b0;
    pair_error     = 1'b0;
    header_error   = 1'b0;
    data_error     = 1'b0;
    start_missing  = 1'b0;
    mismatch       = 1'b0;
    complete       = 1'b0;
    done_raw       = 1'b0;
    hdr_start      = 1'b0;
    hdr_power_valid = 1'b0;
    pair_go        = 1'b0;
    cr_drop        = 1'b0;

    case (state)
      NEXT: begin
        if (head_valid) begin
          if (head_start) begin
            state_next = PAIR;
            enter_pair = 1'b1;
          end else begin
            start_missing = 1'b1;
            state_next    = SEEK;
          end
        end
      end

      PAIR: begin
        if (cr_at_start) begin
          if (number_gap == 8'd0) begin
            if (count_bad || head_last) begin
              pair_error = 1'b1;
              pop        = 1'b1;
              cr_drop    = 1'b1;
              state_next = SEEK;
            end else if (!end_pending && set_free[next_set]) begin
              pop            = 1'b1;
              pair_go        = 1'b1;
              hdr_start      = 1'b1;
              state_next     = HEADER;
              beat_next      = 4'd0;
              remaining_next = head_count;
              truncated_next = 1'b0;
            end
          end else if (!number_gap[7]) begin
            mismatch   = 1'b1;
            pop        = 1'b1;
            state_next = SEEK;
          end else begin
            mismatch = 1'b1;
            cr_drop  = 1'b1;
          end
        end
      end

      HEADER: begin
        if (head_valid) begin
          if (head_start || (head_last != (beat == 4'd15))) begin
            header_error = 1'b1;
            state_next   = SEEK;
          end else begin
            pop             = 1'b1;
            hdr_power_valid = 1'b1;
            beat_next       = beat + 4'd1;
            if (beat == 4'd15) begin
              done_raw   = 1'b1;
              state_next = DATA;
            end
          end
        end
      end

      DATA: begin
        if (head_valid && flow_ok && write_free) begin
          if (head_start || (head_last != (beat == 4'd15))) begin
            data_error = 1'b1;
            state_next = SEEK;
          end else begin
            pop        = 1'b1;
            write_load = 1'b1;
            beat_next  = beat + 4'd1;
            if (beat == 4'd15) begin
              symbol_next    = next_symbol(symbol);
              remaining_next = remaining - 8'd1;
              if (remaining == 8'd1) begin
                complete   = !truncated;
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

      default: begin
        if (head_valid) begin
          if (head_start) begin
            state_next = PAIR;
            enter_pair = 1'b1;
          end else begin
            pop = 1'b1;
          end
        end
      end
    endcase

    symbol_step = symbol_next;

    // correlation framing error: the slot ends before cr_done_ptr
    cr_gap   = distance(cr_done_ptr, symbol_next);
    in_slot  = (state_next == HEADER) || (state_next == DATA);
    if (cr_event) begin
      if (cr_gap >= 7'd40) begin
        symbol_next = cr_done_ptr;
      end
      if (in_slot) begin
        if ((cr_gap >= 7'd40) || (cr_gap == 7'd0)) begin
          state_next = SEEK;
        end else begin
          remaining_next = {1'b0, cr_gap};
          truncated_next = 1'b1;
        end
      end
    end
  end

  // the symbol does not move inside a header
  assign cr_abort  = cr_event && (state == HEADER) && (cr_done_ptr == symbol);
  assign hdr_done  = done_raw && !cr_abort;
  assign hdr_abort = header_error || cr_abort;
  assign any_event = pair_error || header_error || data_error || start_missing || mismatch || cr_event;

  // residual ring writes
  assign granted    = in_wr_valid && in_wr_ready;
  assign write_next = write_load || (in_wr_valid && !in_wr_ready);

  // a write still held for a symbol that is rewound must not move the pointer
  always_comb begin
    written_next = written;
    stale_next   = stale && !granted;
    if (granted && (in_wr_addr[3:0] == 4'd15) && !stale) begin
      written_next = next_symbol(written);
    end
    if (cr_event && (distance(written, cr_done_ptr) < 7'd40)) begin
      written_next = cr_done_ptr;
      stale_next   = write_next;
    end
  end

  gsic_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    in_wr_addr <= {symbol[3:0], beat};
    write_i    <= head[15:0];
    write_q    <= head[31:16];
  end

  assign in_wr_i = {write_i, 16'd0};
  assign in_wr_q = {write_q, 16'd0};

  // ring window, checked before any rewind and against the free pointer of the cycle before, both on the safe side
  always_ff @(posedge clk) begin
    flow_ok <= distance(symbol_step, res_free_ptr) < 7'd16;
  end

  // control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= SEEK;
      symbol        <= 7'd0;
      written       <= 7'd0;
      beat          <= 4'd0;
      remaining     <= 8'd0;
      stale         <= 1'b0;
      in_wr_valid   <= 1'b0;
      next_set      <= 1'b0;
      slot_complete <= 1'b0;
      burst_open    <= 1'b0;
      end_pending   <= 1'b0;
    end else begin
      state         <= state_next;
      symbol        <= symbol_next;
      written       <= written_next;
      beat          <= beat_next;
      remaining     <= remaining_next;
      stale         <= stale_next;
      in_wr_valid   <= write_next;
      next_set      <= next_set ^ hdr_done;
      slot_complete <= (slot_complete || complete) && !any_event;
      burst_open    <= (burst_open || hdr_done) && !end_fire;
      end_pending   <= (end_pending || (any_event && burst_open) || (hdr_done && (slot_final || truncated_next))) && !end_fire;
    end
  end

  // only read inside a slot, so it needs no reset
  always_ff @(posedge clk) begin
    truncated <= truncated_next;
  end

  // slot registers, count and final taken while the start beat waits
  gsic_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (enter_pair),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    slot_count <= head_count;
    slot_final <= head[8];
  end

  always_ff @(posedge clk) begin
    if (pair_go) begin
      slot_first <= symbol;
      slot_set   <= next_set;
    end
  end

  // events to the correlation input and the scheduler
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_discard <= 1'b0;
      rewind_ptr <= 7'd0;
      slot_valid <= 1'b0;
      end_valid  <= 1'b0;
      end_ptr    <= 7'd0;
      avail_ptr  <= 7'd0;
    end else begin
      cr_discard <= header_error || data_error;
      rewind_ptr <= symbol;
      slot_valid <= hdr_done;
      end_valid  <= end_fire;
      if (end_fire) begin
        end_ptr <= symbol;
      end
      avail_ptr <= (distance(cr_done_ptr, written) < 7'd40) ? written : cr_done_ptr;
    end
  end

  // sticky status, read from clk_cfg
  // The events come from flops that the reset clears at once, so they pass one more register
  // before the status flops, which take the reset on a clock edge only.
  logic [2:0] events;

  always_ff @(posedge clk) begin
    if (!rst_cross_n) begin
      events <= 3'd0;
      status <= 3'd0;
    end else begin
      events <= {mismatch && slot_complete, cr_event, pair_error || header_error || data_error || start_missing};
      status <= events | (status & ~status_clear);
    end
  end

  assign hdr_set        = next_set;
  assign hdr_noise      = head[31:16];
  assign hdr_power      = head[15:0];
  assign hdr_power_user = beat;

endmodule
