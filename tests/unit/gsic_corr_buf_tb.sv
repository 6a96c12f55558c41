`timescale 1ns / 1ps

module gsic_corr_buf_tb;

  localparam int LANES    = 2;
  localparam int NREAD    = LANES + 1;
  localparam int WORDS    = 392;
  localparam int MAX_BEATS = 200000;
  localparam int MAX_KEPT = 1000;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic [63:0]          cr_tdata;
  logic                 cr_tvalid;
  logic                 cr_tready;
  logic                 cr_tlast;
  logic [8:0]           cr_tuser;
  logic                 cr_at_start;
  logic [7:0]           cr_slot_number;
  logic                 pair_go;
  logic                 cr_drop;
  logic [7:0]           slot_count;
  logic [6:0]           cr_done_ptr;
  logic                 cr_error;
  logic                 cr_missing_start;
  logic                 cr_discard;
  logic [6:0]           rewind_ptr;
  logic [6:0]           corr_free_ptr;
  logic [NREAD-1:0]     rd_req;
  logic [NREAD*7-1:0]   rd_symbol;
  logic [NREAD*9-1:0]   rd_word;
  logic [NREAD-1:0]     rd_gnt;
  logic [NREAD-1:0]     rd_valid;
  logic [NREAD*32-1:0]  rd_data;

  always #5 clk = ~clk;

  gsic_corr_buf #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cr_tdata         (cr_tdata),
    .cr_tvalid        (cr_tvalid),
    .cr_tready        (cr_tready),
    .cr_tlast         (cr_tlast),
    .cr_tuser         (cr_tuser),
    .cr_at_start      (cr_at_start),
    .cr_slot_number   (cr_slot_number),
    .pair_go          (pair_go),
    .cr_drop          (cr_drop),
    .slot_count       (slot_count),
    .cr_done_ptr      (cr_done_ptr),
    .cr_error         (cr_error),
    .cr_missing_start (cr_missing_start),
    .cr_discard       (cr_discard),
    .rewind_ptr       (rewind_ptr),
    .corr_free_ptr    (corr_free_ptr),
    .rd_req           (rd_req),
    .rd_symbol        (rd_symbol),
    .rd_word          (rd_word),
    .rd_gnt           (rd_gnt),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data)
  );

  logic [73:0] beats [MAX_BEATS];
  logic [63:0] script [256];
  logic [31:0] expect_words [MAX_KEPT*WORDS];
  logic [15:0] events [256];
  logic [31:0] sizes [4];

  int     errors = 0;
  longint cycle = 0;
  int     verified = 0;
  int     verify_limit = 1 << 30;
  int     event_count = 0;
  int     reads = 0;
  int     busy_percent = 80;
  int     streak = 0;
  int     streak_max = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $display("BENCH ERROR at cycle %0d: %s", cycle, what);
  endtask

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  function automatic int distance(input int to, input int from);
    return (to - from + 80) % 80;
  endfunction

  // stream source with random gaps
  initial begin
    int position;
    logic accepted;
    cr_tvalid = 1'b0;
    cr_tdata  = '0;
    cr_tlast  = 1'b0;
    cr_tuser  = '0;
    if (!$value$plusargs("busy=%d", busy_percent)) busy_percent = 80;
    wait (rst_n === 1'b1);
    position = 0;
    while (position < int'(sizes[0])) begin
      if ($urandom_range(0, 99) < busy_percent) begin
        {cr_tuser, cr_tlast, cr_tdata} = beats[position];
        cr_tvalid = 1'b1;
        do begin
          @(negedge clk);
          accepted = cr_tready;
          tick();
        end while (!accepted);
        position++;
        cr_tvalid = 1'b0;
      end else begin
        tick();
      end
    end
  end

  // no transfer while in reset, and the pointer stays inside the free window
  always @(negedge clk) begin
    streak = (cr_tvalid && cr_tready) ? streak + 1 : 0;
    if (streak > streak_max) streak_max = streak;
    if (!rst_n && cr_tready !== 1'b0) fail("ready in reset");
    if (rst_n && distance(int'(cr_done_ptr), int'(corr_free_ptr)) > 5) fail("write pointer past the free window");
    if (rst_n && ((cr_error === 1'b1) || (cr_missing_start === 1'b1))) begin
      if (event_count >= int'(sizes[3])) begin
        fail("unexpected framing event");
      end else begin
        if (events[event_count] !== {6'd0, cr_missing_start, cr_error, 1'b0, cr_done_ptr}) begin
          fail($sformatf("event %0d is %b%b at %0d, expected %h", event_count, cr_missing_start, cr_error,
                         cr_done_ptr, events[event_count]));
        end
        event_count++;
      end
    end
  end

  // pairing side
  initial begin
    int first;
    pair_go    = 1'b0;
    cr_drop    = 1'b0;
    slot_count = 8'd0;
    cr_discard = 1'b0;
    rewind_ptr = 7'd0;
    wait (rst_n === 1'b1);
    for (int f = 0; f < int'(sizes[1]); f++) begin
      while (cr_at_start !== 1'b1) tick();
      if (cr_slot_number !== script[f][7:0]) fail($sformatf("fragment %0d number %h", f, cr_slot_number));
      repeat ($urandom_range(0, 3)) begin
        tick();
        if (cr_at_start !== 1'b1) fail("start beat left without pairing");
      end
      if (script[f][8]) begin
        cr_drop = 1'b1;
        tick();
        cr_drop = 1'b0;
      end else begin
        first = int'(cr_done_ptr);
        slot_count = script[f][23:16];
        if (script[f][24]) verify_limit = verified + distance(first, verified % 80) + int'(script[f][39:32]);
        pair_go = 1'b1;
        tick();
        pair_go = 1'b0;
        slot_count = 8'hxx;
        if (cr_at_start !== 1'b0) fail("still at start after pairing");
        if (script[f][24]) begin
          while (distance(int'(cr_done_ptr), first) < int'(script[f][47:40])) tick();
          repeat ($urandom_range(0, 150)) tick();
          cr_discard = 1'b1;
          rewind_ptr = 7'((first + int'(script[f][39:32])) % 80);
          tick();
          cr_discard = 1'b0;
          verify_limit = 1 << 30;
        end
      end
    end
  end

  // readers: every word of every kept symbol, on random requesters
  int          pending_symbol [NREAD];
  int          pending_word [NREAD];
  logic [NREAD-1:0] want;
  int          flight_word [NREAD][3];
  int          flight_symbol [NREAD][3];
  logic [NREAD-1:0] flight [3];

  task automatic read_symbol(input int index);
    int next_word;
    int done_words;
    int symbol;
    bit [WORDS-1:0] seen;
    symbol = index % 80;
    next_word = 0;
    done_words = 0;
    seen = '0;
    for (int r = 0; r < NREAD; r++) want[r] = 1'b0;
    while (done_words < WORDS) begin
      // new requests
      for (int r = 0; r < NREAD; r++) begin
        if (!want[r] && next_word < WORDS && $urandom_range(0, 3) != 0) begin
          want[r] = 1'b1;
          pending_word[r] = next_word;
          pending_symbol[r] = symbol;
          next_word++;
        end
        rd_req[r] = want[r];
        rd_symbol[r*7 +: 7] = 7'(pending_symbol[r]);
        rd_word[r*9 +: 9] = 9'(pending_word[r]);
      end
      #1;
      // grant rule: lowest requester first on each bank
      for (int r = 0; r < NREAD; r++) begin
        logic expected;
        expected = want[r];
        for (int q = 0; q < r; q++) begin
          if (want[q] && (pending_word[q] % 4 == pending_word[r] % 4)) expected = 1'b0;
        end
        if (rd_gnt[r] !== expected) fail($sformatf("grant %0d is %b", r, rd_gnt[r]));
      end
      flight[0] = rd_gnt & want;
      for (int r = 0; r < NREAD; r++) begin
        flight_word[r][0] = pending_word[r];
        flight_symbol[r][0] = index;
        if (rd_gnt[r]) want[r] = 1'b0;
      end
      tick();
      // data of the grant two cycles back
      for (int r = 0; r < NREAD; r++) begin
        if (rd_valid[r] !== flight[1][r]) fail($sformatf("rd_valid %0d is %b", r, rd_valid[r]));
        if (flight[1][r]) begin
          if (rd_data[r*32 +: 32] !== expect_words[flight_symbol[r][1] * WORDS + flight_word[r][1]]) begin
            fail($sformatf("symbol %0d word %0d on reader %0d is %h expected %h", flight_symbol[r][1],
                           flight_word[r][1], r, rd_data[r*32 +: 32],
                           expect_words[flight_symbol[r][1] * WORDS + flight_word[r][1]]));
          end
          done_words++;
          reads++;
        end
      end
      flight[1] = flight[0];
      for (int r = 0; r < NREAD; r++) begin
        flight_word[r][1] = flight_word[r][0];
        flight_symbol[r][1] = flight_symbol[r][0];
      end
    end
    rd_req = '0;
  endtask

  // scheduler side: read each symbol once it is written, then free it
  initial begin
    corr_free_ptr = 7'd0;
    rd_req = '0;
    rd_symbol = '0;
    rd_word = '0;
    flight[0] = '0;
    flight[1] = '0;
    flight[2] = '0;
    wait (rst_n === 1'b1);
    while (verified < int'(sizes[2])) begin
      if (verified < verify_limit && distance(int'(cr_done_ptr), verified % 80) > 0 &&
          distance(int'(cr_done_ptr), verified % 80) <= 5) begin
        read_symbol(verified);
        verified++;
        if (verified % 37 == 0) repeat ($urandom_range(200, 3000)) tick();
        corr_free_ptr = 7'(verified % 80);
      end else begin
        tick();
      end
    end
  end

  initial begin
    $readmemh("build/inputs/corr_sizes.hex", sizes);
    $readmemh("build/inputs/corr_beats.hex", beats, 0, int'(sizes[0]) - 1);
    $readmemh("build/inputs/corr_script.hex", script, 0, int'(sizes[1]) - 1);
    $readmemh("build/inputs/corr_expect.hex", expect_words, 0, int'(sizes[2]) * WORDS - 1);
    if (sizes[3] != 0) $readmemh("build/inputs/corr_events.hex", events, 0, int'(sizes[3]) - 1);
    rst_n = 1'b0;
    repeat (3) tick();
    rst_n = 1'b1;
    while (verified < int'(sizes[2])) tick();
    for (int wait_cycles = 0; wait_cycles < 20000 && event_count < int'(sizes[3]); wait_cycles++) tick();
    repeat (50) tick();
    if (event_count != int'(sizes[3])) fail($sformatf("%0d framing events of %0d", event_count, sizes[3]));
    $display("FIGURE corr_symbols %0d", verified);
    $display("FIGURE corr_reads %0d", reads);
    $display("FIGURE corr_events %0d", event_count);
    $display("FIGURE corr_longest_burst_beats %0d", streak_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL errors %0d", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog, verified %0d", verified);
    $finish;
  end

endmodule
