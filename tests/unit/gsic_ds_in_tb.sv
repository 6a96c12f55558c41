`timescale 1ns / 1ps

module gsic_ds_in_tb;

  localparam int MAX_BEATS = 40000;
  localparam int MAX_KEPT  = 1000;
  localparam int SET_LINES = 36;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] ds_tdata;
  logic        ds_tvalid;
  logic        ds_tready;
  logic        ds_tlast;
  logic [8:0]  ds_tuser;
  logic        in_wr_valid;
  logic        in_wr_ready;
  logic [7:0]  in_wr_addr;
  logic [31:0] in_wr_i;
  logic [31:0] in_wr_q;
  logic        hdr_start;
  logic        hdr_set;
  logic [15:0] hdr_noise;
  logic        hdr_power_valid;
  logic [3:0]  hdr_power_user;
  logic [15:0] hdr_power;
  logic        hdr_done;
  logic        hdr_abort;
  logic [1:0]  set_free;
  logic        cr_at_start;
  logic [7:0]  cr_slot_number;
  logic        pair_go;
  logic        cr_drop;
  logic [7:0]  slot_count;
  logic [6:0]  cr_done_ptr;
  logic        cr_error;
  logic        cr_missing_start;
  logic        cr_discard;
  logic [6:0]  rewind_ptr;
  logic [6:0]  avail_ptr;
  logic        slot_valid;
  logic        slot_set;
  logic [6:0]  slot_first;
  logic        slot_final;
  logic        end_valid;
  logic [6:0]  end_ptr;
  logic [6:0]  res_free_ptr;
  logic [2:0]  status;
  logic [2:0]  status_clear;

  always #5 clk = ~clk;

  gsic_ds_in dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_cross_n      (rst_n),
    .scan_en          (1'b0),
    .ds_tdata         (ds_tdata),
    .ds_tvalid        (ds_tvalid),
    .ds_tready        (ds_tready),
    .ds_tlast         (ds_tlast),
    .ds_tuser         (ds_tuser),
    .in_wr_valid      (in_wr_valid),
    .in_wr_ready      (in_wr_ready),
    .in_wr_addr       (in_wr_addr),
    .in_wr_i          (in_wr_i),
    .in_wr_q          (in_wr_q),
    .hdr_start        (hdr_start),
    .hdr_set          (hdr_set),
    .hdr_noise        (hdr_noise),
    .hdr_power_valid  (hdr_power_valid),
    .hdr_power_user   (hdr_power_user),
    .hdr_power        (hdr_power),
    .hdr_done         (hdr_done),
    .hdr_abort        (hdr_abort),
    .set_free         (set_free),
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
    .avail_ptr        (avail_ptr),
    .slot_valid       (slot_valid),
    .slot_set         (slot_set),
    .slot_first       (slot_first),
    .slot_final       (slot_final),
    .end_valid        (end_valid),
    .end_ptr          (end_ptr),
    .res_free_ptr     (res_free_ptr),
    .status           (status),
    .status_clear     (status_clear)
  );

  // scenario
  logic [41:0] ds_beats [MAX_BEATS];
  logic [31:0] cr_frags [256];
  logic [23:0] events [256];
  logic [31:0] ds_values [MAX_KEPT*16];
  logic [63:0] sets [256*SET_LINES];
  logic [31:0] sizes [8];

  int     errors = 0;
  longint cycle = 0;
  int     busy_percent = 85;
  bit     vary_speed = 1'b1;
  logic   hazard_hold = 1'b0;
  int     hazards = 0;
  logic   stream_run = 1'b0;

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
    return ((to - from) % 80 + 80) % 80;
  endfunction

  task automatic load(input string prefix);
    $readmemh({"build/inputs/", prefix, "sizes.hex"}, sizes);
    $readmemh({"build/inputs/", prefix, "ds_beats.hex"}, ds_beats, 0, int'(sizes[0]) - 1);
    $readmemh({"build/inputs/", prefix, "cr_frags.hex"}, cr_frags, 0, int'(sizes[2]) - 1);
    $readmemh({"build/inputs/", prefix, "events.hex"}, events, 0, int'(sizes[3]) - 1);
    $readmemh({"build/inputs/", prefix, "ds_values.hex"}, ds_values, 0, int'(sizes[4]) * 16 - 1);
    $readmemh({"build/inputs/", prefix, "sets.hex"}, sets, 0, int'(sizes[5]) * SET_LINES - 1);
  endtask

  // despread source, restarted by each phase
  initial begin
    int   position;
    logic accepted;
    ds_tvalid = 1'b0;
    ds_tdata  = '0;
    ds_tlast  = 1'b0;
    ds_tuser  = '0;
    forever begin
      wait (stream_run === 1'b1);
      position = 0;
      while (stream_run && position < int'(sizes[0])) begin
        if (position % 300 == 0 && vary_speed) begin
          case ($urandom_range(0, 3))
            0: busy_percent = 15;
            1: busy_percent = 50;
            2: busy_percent = 85;
            default: busy_percent = 100;
          endcase
        end
        if ($urandom_range(0, 99) < busy_percent) begin
          {ds_tuser, ds_tlast, ds_tdata} = ds_beats[position];
          ds_tvalid = 1'b1;
          do begin
            @(negedge clk);
            accepted = ds_tready;
            tick();
          end while (!accepted && stream_run);
          position++;
          ds_tvalid = 1'b0;
        end else begin
          tick();
        end
      end
      wait (stream_run === 1'b0);
    end
  end

  // correlation input at symbol level
  int          cr_fragment;
  int          cr_state;
  int          cr_remaining;
  int          cr_timer;
  int          cr_written;
  int          cr_speed;
  int          cr_wait_hazard;
  logic        cr_truncated;
  logic [6:0]  corr_free_ptr;
  localparam int CR_SEEK = 0;
  localparam int CR_WAIT = 1;
  localparam int CR_DATA = 2;

  always @(posedge clk) begin
    int state_next;
    int gap;
    int fragment;
    int speed;
    logic [6:0] pointer;
    if (!rst_n) begin
      cr_fragment  <= 0;
      cr_state     <= CR_SEEK;
      cr_done_ptr  <= 7'd0;
      cr_error     <= 1'b0;
      cr_missing_start <= 1'b0;
      cr_timer     <= 0;
      cr_at_start  <= 1'b0;
      hazards      <= 0;
    end else begin
      state_next = cr_state;
      pointer = cr_done_ptr;
      fragment = cr_fragment;
      cr_error <= 1'b0;
      cr_missing_start <= 1'b0;
      case (cr_state)
        CR_SEEK: begin
          if (cr_fragment < int'(sizes[2]) && cr_timer == 0) state_next = CR_WAIT;
          cr_timer <= (cr_timer > 0) ? cr_timer - 1 : 0;
        end
        CR_WAIT: begin
          if (pair_go) begin
            state_next = CR_DATA;
            cr_remaining <= int'(slot_count);
            cr_written <= 0;
            cr_truncated <= 1'b0;
            speed = $urandom_range(0, 3);
            cr_speed <= speed;
            cr_wait_hazard <= (speed != 3) ? 3000 : 0;
            cr_timer <= (cr_frags[fragment][15:8] == 8'd0 || speed == 3) ? 0 : $urandom_range(10, 400);
          end else if (cr_drop) begin
            state_next = CR_SEEK;
            fragment = cr_fragment + 1;
          end
        end
        default: begin
          if (cr_timer > 0) begin
            cr_timer <= cr_timer - 1;
          end else if (distance(int'(cr_done_ptr), int'(corr_free_ptr)) < 5 || cr_frags[cr_fragment][15:8] == 8'd0) begin
            // an error in the first symbol comes at once, so that it meets the header
            if (cr_frags[cr_fragment][17:16] == 2'd1 && cr_written == int'(cr_frags[cr_fragment][15:8]) && !cr_truncated) begin
              // part of the errors wait for a held last write of a symbol
              if (cr_wait_hazard > 0 && cr_written > 0 && !(in_wr_valid && !in_wr_ready && in_wr_addr[3:0] == 4'd15)) begin
                cr_wait_hazard <= cr_wait_hazard - 1;
              end else begin
                if (cr_wait_hazard > 0 && cr_written > 0) hazards <= hazards + 1;
                cr_error <= 1'b1;
                state_next = CR_SEEK;
                fragment = cr_fragment + 1;
              end
            end else begin
              pointer = 7'((int'(cr_done_ptr) + 1) % 80);
              cr_written <= cr_written + 1;
              cr_remaining <= cr_remaining - 1;
              case (cr_speed)
                0: cr_timer <= $urandom_range(0, 2);
                3: cr_timer <= 0;
                1: cr_timer <= $urandom_range(5, 40);
                default: cr_timer <= $urandom_range(150, 250);
              endcase
              if (cr_remaining == 1) begin
                state_next = CR_SEEK;
                fragment = cr_fragment + 1;
                if (!cr_truncated && cr_frags[cr_fragment][17:16] == 2'd2) cr_missing_start <= 1'b1;
              end
            end
          end
        end
      endcase
      if (cr_discard) begin
        gap = distance(int'(rewind_ptr), int'(pointer));
        if (gap >= 40) pointer = rewind_ptr;
        if (state_next == CR_DATA) begin
          if (gap >= 40 || gap == 0) begin
            state_next = CR_SEEK;
            fragment = cr_fragment + 1;
          end else begin
            cr_remaining <= gap;
            cr_truncated <= 1'b1;
          end
        end
      end
      if (state_next == CR_SEEK && cr_state != CR_SEEK) cr_timer <= $urandom_range(0, 30);
      cr_state <= state_next;
      cr_fragment <= fragment;
      cr_done_ptr <= pointer;
      cr_at_start <= state_next == CR_WAIT;
      cr_slot_number <= cr_frags[fragment][7:0];
    end
  end

  // slot sets at header level
  logic [1:0]  owned;
  logic        fill;
  logic [15:0] noise_seen;
  logic [15:0] powers_seen [16];
  int          headers_done = 0;
  int          aborts = 0;
  logic [1:0]  release_set;

  assign set_free = ~owned;

  always @(posedge clk) begin
    if (!rst_n) begin
      owned <= 2'b00;
      aborts <= 0;
      headers_done <= 0;
    end else begin
      if (hdr_start) begin
        if (owned[hdr_set]) fail("header on a set in use");
        owned[hdr_set] <= 1'b1;
        fill <= hdr_set;
        noise_seen <= hdr_noise;
      end
      if (hdr_power_valid) powers_seen[hdr_power_user] <= hdr_power;
      if (hdr_abort) begin
        owned[fill] <= 1'b0;
        aborts <= aborts + 1;
      end
      if (hdr_done) begin
        if (noise_seen !== sets[headers_done * SET_LINES + 19][15:0]) fail("noise");
        for (int u = 0; u < 15; u++) begin
          if (powers_seen[u] !== sets[headers_done * SET_LINES + 20 + u][15:0]) fail($sformatf("power %0d", u));
        end
        if (hdr_power !== sets[headers_done * SET_LINES + 35][15:0] || hdr_power_user !== 4'd15 || !hdr_power_valid) begin
          fail("last power");
        end
        headers_done <= headers_done + 1;
      end
      for (int s = 0; s < 2; s++) begin
        if (release_set[s]) owned[s] <= 1'b0;
      end
    end
  end

  // residual banks
  logic [63:0] ring [256];

  always @(posedge clk) begin
    hazard_hold <= (cr_state == CR_DATA) && (cr_wait_hazard > 0) && (cr_frags[cr_fragment][17:16] == 2'd1) &&
                   (cr_written == int'(cr_frags[cr_fragment][15:8])) && (cr_written > 0) && !cr_truncated;
    if (hazard_hold && in_wr_valid && in_wr_addr[3:0] == 4'd15) in_wr_ready <= 1'b0;
    else in_wr_ready <= $urandom_range(0, 99) < 70;
    if (rst_n && in_wr_valid && in_wr_ready) begin
      ring[in_wr_addr] <= {in_wr_q, in_wr_i};
    end
  end

  // scheduler: events in order, ring contents once available, then free
  int          event_index;
  int          verified;
  int          avail_abs;
  logic [6:0]  avail_seen;
  int          slot_sets [$];
  int          slot_bounds [$];
  int          hold;
  int          slots_seen;
  int          ends_seen;

  always @(posedge clk) begin
    int first_abs;
    if (!rst_n) begin
      event_index   <= 0;
      verified      <= 0;
      avail_abs     <= 0;
      avail_seen    <= 7'd0;
      res_free_ptr  <= 7'd0;
      corr_free_ptr <= 7'd0;
      release_set   <= 2'b00;
      hold          <= 0;
      slots_seen    <= 0;
      ends_seen     <= 0;
      slot_sets.delete();
      slot_bounds.delete();
    end else begin
      release_set <= 2'b00;
      avail_abs  <= avail_abs + distance(int'(avail_ptr), int'(avail_seen));
      avail_seen <= avail_ptr;
      if (distance(int'(avail_ptr), int'(avail_seen)) > 16) fail("available pointer jumped");
      if (slot_valid) begin
        if (event_index >= int'(sizes[3]) || events[event_index][21:20] != 2'd1) begin
          fail("unexpected slot");
        end else if ({slot_final, slot_count, slot_first, slot_set} !== events[event_index][16:0]) begin
          fail($sformatf("slot %h expected %h", {slot_final, slot_count, slot_first, slot_set}, events[event_index][16:0]));
        end
        first_abs = avail_abs + distance(int'(slot_first), avail_abs % 80);
        if (slot_bounds.size() > 0 && slot_bounds[$] < 0) slot_bounds[$] = first_abs;
        slot_sets.push_back(int'(slot_set));
        slot_bounds.push_back(-1);
        event_index <= event_index + 1;
        slots_seen <= slots_seen + 1;
      end
      if (end_valid) begin
        if (event_index >= int'(sizes[3]) || events[event_index][21:20] != 2'd2) begin
          fail("unexpected end");
        end else if (end_ptr !== events[event_index][6:0]) begin
          fail($sformatf("end %0d expected %0d", end_ptr, events[event_index][6:0]));
        end
        if (end_ptr !== avail_ptr) fail("end before its symbols are available");
        if (slot_bounds.size() > 0 && slot_bounds[$] < 0) slot_bounds[$] = avail_abs + distance(int'(end_ptr), avail_abs % 80);
        event_index <= event_index + 1;
        ends_seen <= ends_seen + 1;
      end
      // ring check of the oldest available symbol
      if (hold > 0) begin
        hold <= hold - 1;
      end else if (verified < avail_abs) begin
        for (int u = 0; u < 16; u++) begin
          logic [31:0] value;
          value = ds_values[verified * 16 + u];
          if (ring[{4'(verified % 16), 4'(u)}] !== {value[31:16], 16'd0, value[15:0], 16'd0}) begin
            fail($sformatf("symbol %0d user %0d is %h expected %h", verified, u,
                           ring[{4'(verified % 16), 4'(u)}], value));
          end
        end
        verified <= verified + 1;
        res_free_ptr  <= 7'((verified + 1) % 80);
        corr_free_ptr <= 7'((verified + 1) % 80);
        hold <= ($urandom_range(0, 40) == 0) ? $urandom_range(300, 3000) : $urandom_range(0, 30);
      end
      // a set is given back once its slot is fully detected
      if (slot_sets.size() > 0 && slot_bounds[0] >= 0 && verified >= slot_bounds[0]) begin
        release_set[slot_sets[0]] <= 1'b1;
        void'(slot_sets.pop_front());
        void'(slot_bounds.pop_front());
      end
    end
  end

  // ring window and input rules
  always @(negedge clk) begin
    if (!rst_n && ds_tready !== 1'b0) fail("ready in reset");
    if (rst_n && (status & ~sizes[6][2:0]) != 3'd0) fail($sformatf("status %b not expected", status));
  end

  task automatic start_phase(input string prefix);
    stream_run = 1'b0;
    tick();
    load(prefix);
    rst_n = 1'b0;
    repeat (2) tick();
    if (status !== 3'd0 || ds_tready !== 1'b0 || slot_valid !== 1'b0 || end_valid !== 1'b0 || in_wr_valid !== 1'b0) begin
      fail("values in reset");
    end
    rst_n = 1'b1;
    stream_run = 1'b1;
  endtask

  task automatic finish_phase(input string name);
    int idle;
    int progress;
    idle = 0;
    progress = 0;
    while (idle < 100000 && !(verified == int'(sizes[4]) && event_index == int'(sizes[3]))) begin
      tick();
      idle = (verified + event_index != progress) ? 0 : idle + 1;
      progress = verified + event_index;
    end
    repeat (2000) tick();
    if (verified != int'(sizes[4])) fail($sformatf("%s: %0d of %0d symbols", name, verified, sizes[4]));
    if (event_index != int'(sizes[3])) fail($sformatf("%s: %0d of %0d events", name, event_index, sizes[3]));
    if (aborts != int'(sizes[7])) fail($sformatf("%s: %0d header aborts, expected %0d", name, aborts, sizes[7]));
    if (status !== sizes[6][2:0]) fail($sformatf("%s: status %b expected %b", name, status, sizes[6][2:0]));
    $display("FIGURE %s_symbols %0d", name, verified);
    $display("FIGURE %s_slots %0d", name, slots_seen);
    $display("FIGURE %s_ends %0d", name, ends_seen);
    $display("FIGURE %s_held_write_errors %0d", name, hazards);
    status_clear = 3'b111;
    tick();
    status_clear = 3'b000;
    tick();
    if (status !== 3'd0) fail("status not cleared");
  endtask

  initial begin
    if ($value$plusargs("busy=%d", busy_percent)) vary_speed = 1'b0;
    status_clear = 3'b000;
    start_phase("ds_a_");
    finish_phase("a");

    // a core reset in mid traffic, then the other stream pair from its start
    start_phase("ds_b_");
    while (verified < 40) tick();
    repeat ($urandom_range(0, 300)) tick();
    start_phase("ds_b_");
    finish_phase("b");

    start_phase("ds_c_");
    finish_phase("c");

    start_phase("ds_d_");
    finish_phase("d");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL errors %0d", errors);
    $finish;
  end

  initial begin
    #80ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
