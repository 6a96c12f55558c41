`timescale 1ns / 1ps

module gsic_inputs_tb;

  localparam int LANES     = 2;
  localparam int NREAD     = LANES + 1;
  localparam int WORDS     = 392;
  localparam int MAX_DS    = 40000;
  localparam int MAX_CR    = 200000;
  localparam int MAX_KEPT  = 1000;
  localparam int SET_LINES = 36;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic [31:0]  ds_tdata;
  logic         ds_tvalid;
  logic         ds_tready;
  logic         ds_tlast;
  logic [8:0]   ds_tuser;
  logic [63:0]  cr_tdata;
  logic         cr_tvalid;
  logic         cr_tready;
  logic         cr_tlast;
  logic [8:0]   cr_tuser;

  logic         in_wr_valid;
  logic         in_wr_ready;
  logic [7:0]   in_wr_addr;
  logic [31:0]  in_wr_i;
  logic [31:0]  in_wr_q;
  logic         hdr_start;
  logic         hdr_set;
  logic [15:0]  hdr_noise;
  logic         hdr_power_valid;
  logic [3:0]   hdr_power_user;
  logic [15:0]  hdr_power;
  logic         hdr_done;
  logic         hdr_abort;
  logic [1:0]   set_free;
  logic         cr_at_start;
  logic [7:0]   cr_slot_number;
  logic         pair_go;
  logic         cr_drop;
  logic [7:0]   slot_count;
  logic [6:0]   cr_done_ptr;
  logic         cr_error;
  logic         cr_missing_start;
  logic         cr_discard;
  logic [6:0]   rewind_ptr;
  logic [6:0]   avail_ptr;
  logic         slot_valid;
  logic         slot_set;
  logic [6:0]   slot_first;
  logic         slot_final;
  logic         end_valid;
  logic [6:0]   end_ptr;
  logic [6:0]   res_free_ptr;
  logic [6:0]   corr_free_ptr;
  logic [2:0]   status;
  logic [2:0]   status_clear;
  logic         cfg_req;
  logic         cfg_ack;
  logic [8:0]   cfg_committed;
  logic [8:0]   applied;
  logic [1:0]   set_ready;
  logic [127:0] set_users;
  logic [5:0]   set_size;
  logic [511:0] set_loading;
  logic [7:0]   set_shift;
  logic [1:0]   set_cancel;
  logic [1:0]   set_release;
  logic [NREAD-1:0]    rd_req;
  logic [NREAD*7-1:0]  rd_symbol;
  logic [NREAD*9-1:0]  rd_word;
  logic [NREAD-1:0]    rd_gnt;
  logic [NREAD-1:0]    rd_valid;
  logic [NREAD*32-1:0] rd_data;

  always #5 clk = ~clk;

  gsic_ds_in u_ds_in (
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

  gsic_corr_buf #(
    .LANES (LANES)
  ) u_corr_buf (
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

  gsic_order u_order (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_cross_n     (rst_n),
    .scan_en         (1'b0),
    .hdr_start       (hdr_start),
    .hdr_set         (hdr_set),
    .hdr_noise       (hdr_noise),
    .hdr_power_valid (hdr_power_valid),
    .hdr_power_user  (hdr_power_user),
    .hdr_power       (hdr_power),
    .hdr_done        (hdr_done),
    .hdr_abort       (hdr_abort),
    .set_free        (set_free),
    .cfg_req         (cfg_req),
    .cfg_ack         (cfg_ack),
    .cfg_committed   (cfg_committed),
    .applied         (applied),
    .set_ready       (set_ready),
    .set_users       (set_users),
    .set_size        (set_size),
    .set_loading     (set_loading),
    .set_shift       (set_shift),
    .set_cancel      (set_cancel),
    .set_release     (set_release)
  );

  // scenario
  logic [41:0] ds_beats [MAX_DS];
  logic [73:0] cr_beats [MAX_CR];
  logic [23:0] events [256];
  logic [31:0] ds_values [MAX_KEPT*16];
  logic [31:0] cr_words [MAX_KEPT*WORDS];
  logic [63:0] sets [256*SET_LINES];
  logic [31:0] sizes [8];
  logic [8:0]  configs [7];

  int     errors = 0;
  longint cycle = 0;
  int     busy_percent = 85;
  bit     vary_speed = 1'b1;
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
    $readmemh({"build/inputs/", prefix, "cr_beats.hex"}, cr_beats, 0, int'(sizes[1]) - 1);
    $readmemh({"build/inputs/", prefix, "events.hex"}, events, 0, int'(sizes[3]) - 1);
    $readmemh({"build/inputs/", prefix, "ds_values.hex"}, ds_values, 0, int'(sizes[4]) * 16 - 1);
    $readmemh({"build/inputs/", prefix, "cr_words.hex"}, cr_words, 0, int'(sizes[4]) * WORDS - 1);
    $readmemh({"build/inputs/", prefix, "sets.hex"}, sets, 0, int'(sizes[5]) * SET_LINES - 1);
  endtask

  function automatic int pick_speed();
    case ($urandom_range(0, 3))
      0: return 15;
      1: return 50;
      2: return 85;
      default: return 100;
    endcase
  endfunction

  // stream sources, restarted by each phase
  initial begin
    int   position;
    int   busy;
    logic accepted;
    ds_tvalid = 1'b0;
    ds_tdata  = '0;
    ds_tlast  = 1'b0;
    ds_tuser  = '0;
    forever begin
      wait (stream_run === 1'b1);
      position = 0;
      busy = busy_percent;
      while (stream_run && position < int'(sizes[0])) begin
        if (position % 300 == 0 && vary_speed) busy = pick_speed();
        if ($urandom_range(0, 99) < busy) begin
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

  initial begin
    int   position;
    int   busy;
    logic accepted;
    cr_tvalid = 1'b0;
    cr_tdata  = '0;
    cr_tlast  = 1'b0;
    cr_tuser  = '0;
    forever begin
      wait (stream_run === 1'b1);
      position = 0;
      busy = busy_percent;
      while (stream_run && position < int'(sizes[1])) begin
        if (position % 2000 == 0 && vary_speed) busy = pick_speed();
        if ($urandom_range(0, 99) < busy) begin
          {cr_tuser, cr_tlast, cr_tdata} = cr_beats[position];
          cr_tvalid = 1'b1;
          do begin
            @(negedge clk);
            accepted = cr_tready;
            tick();
          end while (!accepted && stream_run);
          position++;
          cr_tvalid = 1'b0;
        end else begin
          tick();
        end
      end
      wait (stream_run === 1'b0);
    end
  end

  // residual banks
  logic [63:0] ring [256];

  always @(posedge clk) begin
    in_wr_ready <= $urandom_range(0, 99) < 70;
    if (rst_n && in_wr_valid && in_wr_ready) begin
      ring[in_wr_addr] <= {in_wr_q, in_wr_i};
    end
  end

  // register side: a new configuration after every slot
  int   commit_state;
  int   slots_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      commit_state <= 0;
      cfg_req <= 1'b0;
    end else begin
      case (commit_state)
        0: begin
          if (slot_valid) begin
            cfg_committed <= configs[(slots_seen + 1) % 7];
            commit_state <= 1;
          end else if ($urandom_range(0, 999) == 0) begin
            // as after a register port reset: no request, so the core keeps its set
            cfg_committed <= 9'($urandom);
          end
        end
        1: begin
          cfg_req <= 1'b1;
          commit_state <= 2;
        end
        2: begin
          if (cfg_ack) begin
            if (applied !== cfg_committed) fail("applied after commit");
            cfg_req <= 1'b0;
            commit_state <= 3;
          end
        end
        default: begin
          if (!cfg_ack) commit_state <= 0;
        end
      endcase
    end
  end

  // scheduler: events in order, ring and correlation contents once available, then free
  int          event_index;
  int          verified;
  int          avail_abs;
  logic [6:0]  avail_seen;
  int          slot_sets [$];
  int          slot_indices [$];
  int          slot_bounds [$];
  int          hold;
  int          ends_seen;
  int          reading;
  int          next_word;
  int          words_done;
  int          flight_word [NREAD][2];
  logic        flight_valid [NREAD][2];
  int          reads = 0;
  int          sets_checked = 0;
  int          release_wait = 0;

  task automatic check_set(input int s, input int index);
    int          base;
    logic [8:0]  config_value;
    base = index * SET_LINES;
    config_value = sets[base][8:0];
    if (set_size[s*3 +: 3] !== 3'(int'(config_value[1:0]) + 1)) fail($sformatf("slot %0d size", index));
    if (set_shift[s*4 +: 4] !== config_value[7:4]) fail($sformatf("slot %0d shift", index));
    if (set_cancel[s] !== config_value[8]) fail($sformatf("slot %0d cancel", index));
    for (int slot = 0; slot < 16; slot++) begin
      if (sets[base + 1][slot] && set_users[s*64 + slot*4 +: 4] !== sets[base + 2][slot*4 +: 4]) begin
        fail($sformatf("slot %0d position %0d user %0d", index, slot, set_users[s*64 + slot*4 +: 4]));
      end
    end
    for (int user = 0; user < 16; user++) begin
      if (set_loading[s*256 + user*16 +: 16] !== sets[base + 3 + user][15:0]) begin
        fail($sformatf("slot %0d loading %0d", index, user));
      end
    end
    sets_checked++;
  endtask

  always @(posedge clk) begin
    int first_abs;
    logic [NREAD-1:0] request;
    if (!rst_n) begin
      event_index   <= 0;
      verified      <= 0;
      avail_abs     <= 0;
      avail_seen    <= 7'd0;
      res_free_ptr  <= 7'd0;
      corr_free_ptr <= 7'd0;
      set_release   <= 2'b00;
      hold          <= 0;
      slots_seen    <= 0;
      ends_seen     <= 0;
      reading       <= 0;
      rd_req        <= '0;
      for (int r = 0; r < NREAD; r++) begin
        flight_valid[r][0] <= 1'b0;
        flight_valid[r][1] <= 1'b0;
      end
      slot_sets.delete();
      slot_indices.delete();
      slot_bounds.delete();
    end else begin
      set_release <= 2'b00;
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
        slot_indices.push_back(slots_seen);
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

      // correlation reads of the symbol under check, data two cycles after the grant
      for (int r = 0; r < NREAD; r++) begin
        if (rd_valid[r] !== flight_valid[r][1]) fail($sformatf("rd_valid %0d", r));
        if (flight_valid[r][1] && rd_data[r*32 +: 32] !== cr_words[verified * WORDS + flight_word[r][1]]) begin
          fail($sformatf("symbol %0d word %0d is %h expected %h", verified, flight_word[r][1], rd_data[r*32 +: 32],
                         cr_words[verified * WORDS + flight_word[r][1]]));
        end
        flight_valid[r][1] <= flight_valid[r][0];
        flight_word[r][1]  <= flight_word[r][0];
        flight_valid[r][0] <= rd_req[r] && rd_gnt[r];
        flight_word[r][0]  <= int'(rd_word[r*9 +: 9]);
      end
      if (reading == 1) begin
        int words;
        int issued;
        words = words_done;
        issued = next_word;
        for (int r = 0; r < NREAD; r++) begin
          if (flight_valid[r][1]) words++;
          request[r] = rd_req[r] && !rd_gnt[r];
          if (!request[r] && issued < WORDS && $urandom_range(0, 3) != 0) begin
            request[r] = 1'b1;
            rd_word[r*9 +: 9] <= 9'(issued);
            rd_symbol[r*7 +: 7] <= 7'(verified % 80);
            issued++;
          end
        end
        rd_req <= request;
        next_word <= issued;
        words_done <= words;
        if (words == WORDS) begin
          reads <= reads + WORDS;
          reading <= 0;
          verified <= verified + 1;
          res_free_ptr  <= 7'((verified + 1) % 80);
          corr_free_ptr <= 7'((verified + 1) % 80);
          hold <= ($urandom_range(0, 40) == 0) ? $urandom_range(300, 3000) : $urandom_range(0, 30);
        end
      end else if (hold > 0) begin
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
        reading <= 1;
        next_word <= 0;
        words_done <= 0;
      end

      // a set is given back once its slot is fully detected
      if (release_wait > 0) release_wait <= release_wait - 1;
      if (slot_sets.size() > 0 && slot_bounds[0] >= 0 && verified >= slot_bounds[0] && set_ready[slot_sets[0]] &&
          release_wait == 0) begin
        release_wait <= ($urandom_range(0, 3) == 0) ? $urandom_range(0, 3000) : 0;
        check_set(slot_sets[0], slot_indices[0]);
        set_release[slot_sets[0]] <= 1'b1;
        void'(slot_sets.pop_front());
        void'(slot_indices.pop_front());
        void'(slot_bounds.pop_front());
      end
    end
  end

  // header aborts and port rules
  int aborts;

  always @(posedge clk) begin
    if (!rst_n) aborts <= 0;
    else if (hdr_abort) aborts <= aborts + 1;
  end

  always @(negedge clk) begin
    if (!rst_n && (ds_tready !== 1'b0 || cr_tready !== 1'b0)) fail("ready in reset");
    if (rst_n && distance(int'(cr_done_ptr), int'(corr_free_ptr)) > 5) fail("correlation window");
    if (rst_n && (status & ~sizes[6][2:0]) != 3'd0) fail($sformatf("status %b not expected", status));
  end

  task automatic start_phase(input string prefix);
    stream_run = 1'b0;
    tick();
    load(prefix);
    rst_n = 1'b0;
    cfg_committed = configs[0];
    repeat (2) tick();
    if (status !== 3'd0 || ds_tready !== 1'b0 || cr_tready !== 1'b0 || slot_valid !== 1'b0 || end_valid !== 1'b0 ||
        set_ready !== 2'b00 || applied !== 9'h103) begin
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
    while (idle < 100000 && !(verified == int'(sizes[4]) && event_index == int'(sizes[3]) && sets_checked == int'(sizes[5]))) begin
      tick();
      idle = (verified + event_index + sets_checked != progress) ? 0 : idle + 1;
      progress = verified + event_index + sets_checked;
    end
    repeat (2000) tick();
    if (verified != int'(sizes[4])) fail($sformatf("%s: %0d of %0d symbols", name, verified, sizes[4]));
    if (event_index != int'(sizes[3])) fail($sformatf("%s: %0d of %0d events", name, event_index, sizes[3]));
    if (sets_checked != int'(sizes[5])) fail($sformatf("%s: %0d of %0d sets", name, sets_checked, sizes[5]));
    if (aborts != int'(sizes[7])) fail($sformatf("%s: %0d header aborts, expected %0d", name, aborts, sizes[7]));
    if (status !== sizes[6][2:0]) fail($sformatf("%s: status %b expected %b", name, status, sizes[6][2:0]));
    $display("FIGURE %s_symbols %0d", name, verified);
    $display("FIGURE %s_slots %0d", name, slots_seen);
    $display("FIGURE %s_ends %0d", name, ends_seen);
    $display("FIGURE %s_sets %0d", name, sets_checked);
    status_clear = 3'b111;
    tick();
    status_clear = 3'b000;
    tick();
    if (status !== 3'd0) fail("status not cleared");
  endtask

  initial begin
    $readmemh("build/inputs/inputs_configs.hex", configs);
    if ($value$plusargs("busy=%d", busy_percent)) vary_speed = 1'b0;
    status_clear = 3'b000;
    cfg_committed = configs[0];

    start_phase("inputs_a_");
    finish_phase("a");
    sets_checked = 0;

    // a core reset in mid traffic, then the other stream pair from its start
    start_phase("inputs_b_");
    while (verified < 40) tick();
    repeat ($urandom_range(0, 300)) tick();
    start_phase("inputs_b_");
    sets_checked = 0;
    finish_phase("b");
    sets_checked = 0;

    start_phase("inputs_c_");
    finish_phase("c");
    sets_checked = 0;

    start_phase("inputs_d_");
    finish_phase("d");

    $display("FIGURE inputs_reads %0d", reads);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL errors %0d", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
