module gsic_tb;

  localparam int USERS = 16;
  localparam int MAX_DS = 8192;
  localparam int MAX_CR = 65536;
  localparam int MAX_SLOTS = 64;
  localparam int MAX_BURSTS = 64;
  localparam int MAX_EXPECT = 8192;
  localparam int QUEUE_DEPTH = 2048;
  localparam int MAX_SYMBOLS = 1024;
  localparam int PERIOD_CYCLES = 329;
  localparam int TURNAROUND_LIMIT = 72;
  localparam int ERRORS_SHOWN = 40;
  localparam int NONE = -1;

  // beats of a slot that an input may take into its port registers while it waits at the start beat
  localparam int PORT_BEATS = 3;

  // symbols that the correlation banks hold
  localparam int BANK_SYMBOLS = 5;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h04;
  localparam logic [5:0] ADDR_GROUP_SIZE = 6'h08;
  localparam logic [5:0] ADDR_OUTPUT = 6'h0C;
  localparam logic [5:0] ADDR_STATUS = 6'h10;
  localparam logic [5:0] ADDR_TURNAROUND = 6'h14;
  localparam logic [5:0] ADDR_SLOTS = 6'h18;
  localparam logic [5:0] ADDR_APPLIED = 6'h1C;

  localparam logic [31:0] ID_VALUE = 32'h4753_4943;
  localparam logic [31:0] APPLIED_RESET = 32'h0000_0103;
  localparam logic [31:0] OUTPUT_RESET = 32'h0000_0100;
  localparam logic [31:0] APPLIED_MASK = 32'h0000_01F3;
  localparam logic [31:0] CORE_RESET_BIT = 32'h0000_0100;

  // configurations that no case uses, for writes that must not take effect
  localparam logic [31:0] CONFIG_OTHER = 32'h0000_0071;
  localparam logic [31:0] CONFIG_PENDING = 32'h0000_0140;

  // ports

  logic        clk_core;
  logic        clk_cfg;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic [31:0] ds_tdata;
  logic        ds_tvalid;
  logic        ds_tready;
  logic        ds_tlast;
  logic [8:0]  ds_tuser;

  logic [63:0] cr_tdata;
  logic        cr_tvalid;
  logic        cr_tready;
  logic        cr_tlast;
  logic [8:0]  cr_tuser;

  logic [15:0] so_tdata;
  logic        so_tvalid;
  logic        so_tready;
  logic [3:0]  so_tdest;
  logic        so_tuser;

  logic [5:0]  cfg_awaddr;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [5:0]  cfg_araddr;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready;

  gsic dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ds_tdata    (ds_tdata),
    .ds_tvalid   (ds_tvalid),
    .ds_tready   (ds_tready),
    .ds_tlast    (ds_tlast),
    .ds_tuser    (ds_tuser),
    .cr_tdata    (cr_tdata),
    .cr_tvalid   (cr_tvalid),
    .cr_tready   (cr_tready),
    .cr_tlast    (cr_tlast),
    .cr_tuser    (cr_tuser),
    .so_tdata    (so_tdata),
    .so_tvalid   (so_tvalid),
    .so_tready   (so_tready),
    .so_tdest    (so_tdest),
    .so_tuser    (so_tuser),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready)
  );

  // run settings

  string test_list = "workload";
  string test_name = "workload";
  string tests [$];
  longint unsigned test_start = 0;
  int test_errors = 0;
  string case_name = "workload";
  string variant = "slots";
  int unsigned seed = 1;
  real period_ns = 12.66;
  real hold_ns = 1.0;
  real core_reset_ns = 25.4;
  real cfg_reset_ns = 50.7;
  string phase = "start";
  int errors = 0;
  longint unsigned budget_cycles = 200000;

  // case data

  logic [41:0] ds_mem [MAX_DS];
  logic [73:0] cr_mem [MAX_CR];
  logic [95:0] slot_mem [MAX_SLOTS];
  logic [31:0] info_mem [8];
  logic [63:0] burst_mem [MAX_BURSTS + 1];
  logic [39:0] expect_mem [MAX_EXPECT];

  int ds_count = 0;
  int cr_count = 0;
  int slot_count = 0;
  int burst_count = 0;
  int expect_count = 0;
  logic [2:0] end_status = '0;
  int reset_first = 0;
  int reset_last = 0;

  int ds_entry_at [MAX_DS];
  int ds_symbol_at [MAX_DS];
  int ds_release_at [MAX_DS];
  int cr_symbol_at [MAX_CR];
  int slot_offset [256];
  int total_symbols = 0;
  bit gate_closed [MAX_SLOTS];

  // sources and sink

  bit ds_running = 0;
  bit cr_running = 0;
  int ds_index = 0;
  int cr_index = 0;
  int ds_at_gate = NONE;
  bit paced = 0;
  longint unsigned pace_start = 0;
  int ready_mode = 0;

  // monitors

  longint unsigned cycle = 0;
  longint unsigned cfg_cycle = 0;
  bit ds_fire = 0;
  bit cr_fire = 0;
  bit aw_fire = 0;
  bit w_fire = 0;
  bit b_fire = 0;
  bit ar_fire = 0;
  bit r_fire = 0;
  logic [31:0] read_data = '0;
  longint unsigned aw_accept_cycle = 0;
  longint unsigned ar_accept_cycle = 0;
  int aw_accepts = 0;
  int core_edges_after_release = 0;
  int cfg_edges_after_release = 0;
  bit so_held = 0;
  logic [20:0] so_held_payload = '0;
  bit b_held = 0;
  bit r_held = 0;
  logic [31:0] r_held_data = '0;
  int core_resets = 0;
  int cfg_resets = 0;
  int offered_after_release = 0;

  // scoreboard

  logic [39:0] user_items [USERS][QUEUE_DEPTH];
  int user_head [USERS];
  int user_tail [USERS];
  int expected_slots = 0;
  int matched = 0;
  int received = 0;
  longint unsigned symbol_done [MAX_SYMBOLS];

  // start beats, and the start beat of the other input that settles each
  bit pairing_watched = 0;
  int ds_starts [MAX_SLOTS];
  int cr_starts [MAX_SLOTS];
  int ds_partner [MAX_SLOTS];
  int cr_partner [MAX_SLOTS];
  bit ds_early [MAX_SLOTS];
  bit cr_early [MAX_SLOTS];
  int ds_start_count = 0;
  int cr_start_count = 0;

  // a despread header cut short, and the correlation input at that moment
  int cut_beat = NONE;
  int cut_partner = NONE;
  bit cut_seen = 0;
  bit cut_stalled = 0;
  int cut_cr_taken = 0;
  bit cut_cr_ready = 0;

  // AXI4-Lite master state

  bit write_busy = 0;
  bit read_busy = 0;
  int response_delay_max = 0;

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic real random_unit();
    return real'(random_word() % 1_000_000) / 1.0e6;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors - test_errors <= ERRORS_SHOWN) begin
      $display("ERROR %s t=%0.2f ns cycle %0d: %s", test_name, $realtime, cycle, text);
    end
    if (errors - test_errors == ERRORS_SHOWN) begin
      $display("ERROR %s: further errors are counted but not shown", test_name);
    end
  endfunction

  // case loading

  function automatic logic [7:0] slot_number(int entry);
    return slot_mem[entry][95:88];
  endfunction

  function automatic int slot_symbols(int entry);
    return int'(slot_mem[entry][87:80]);
  endfunction

  function automatic bit slot_gated(int entry);
    return slot_mem[entry][76];
  endfunction

  function automatic bit slot_in_ds(int entry);
    return slot_mem[entry][77];
  endfunction

  function automatic bit slot_in_cr(int entry);
    return slot_mem[entry][78];
  endfunction

  function automatic bit slot_held(int entry);
    return slot_mem[entry][79];
  endfunction

  function automatic logic [2:0] slot_gate_status(int entry);
    return slot_mem[entry][74:72];
  endfunction

  function automatic int slot_ds_start(int entry);
    return int'(slot_mem[entry][71:52]);
  endfunction

  function automatic int slot_cr_start(int entry);
    return int'(slot_mem[entry][51:32]);
  endfunction

  function automatic logic [31:0] slot_config(int entry);
    return slot_mem[entry][31:0];
  endfunction

  task automatic load_case();
    string folder;
    int symbol;
    int start;
    int ds_end;
    int cr_end;

    folder = {"tests/cases/", case_name};
    $readmemh({folder, "/info.hex"}, info_mem);
    ds_count = int'(info_mem[0]);
    cr_count = int'(info_mem[1]);
    slot_count = int'(info_mem[2]);
    end_status = info_mem[3][2:0];
    reset_first = int'(info_mem[4]);
    reset_last = int'(info_mem[5]);
    if (ds_count > MAX_DS || cr_count > MAX_CR || slot_count > MAX_SLOTS || slot_count < 1) begin
      fail($sformatf("case %s does not fit the bench's arrays", case_name));
      ds_count = 0;
      cr_count = 0;
      slot_count = 0;
    end
    $readmemh({folder, "/ds.hex"}, ds_mem);
    $readmemh({folder, "/cr.hex"}, cr_mem);
    $readmemh({folder, "/slots.hex"}, slot_mem);
    $readmemh({folder, "/bursts_", variant, ".hex"}, burst_mem);
    $readmemh({folder, "/expect_", variant, ".hex"}, expect_mem);
    burst_count = int'(burst_mem[0][63:32]);
    expect_count = int'(burst_mem[0][31:0]);
    if (burst_count > MAX_BURSTS || expect_count > MAX_EXPECT) begin
      fail($sformatf("expectations of case %s do not fit the bench's arrays", case_name));
      burst_count = 0;
    end

    // where slots and symbols start in each stream
    for (int index = 0; index < MAX_DS; index++) begin
      ds_entry_at[index] = NONE;
      ds_symbol_at[index] = NONE;
      ds_release_at[index] = 0;
    end
    for (int index = 0; index < MAX_CR; index++) begin
      cr_symbol_at[index] = NONE;
    end
    for (int number = 0; number < 256; number++) begin
      slot_offset[number] = 0;
    end
    symbol = 0;
    for (int entry = 0; entry < slot_count; entry++) begin
      gate_closed[entry] = slot_gated(entry);
      slot_offset[slot_number(entry)] = symbol;
      if (slot_in_ds(entry)) begin
        start = slot_ds_start(entry);
        ds_entry_at[start] = entry;
        for (int index = 0; index < slot_symbols(entry); index++) begin
          if (start + 17 + 16 * index < MAX_DS) begin
            ds_symbol_at[start + 17 + 16 * index] = symbol + index;
          end
        end
      end
      if (slot_in_cr(entry)) begin
        start = slot_cr_start(entry);
        for (int index = 0; index < slot_symbols(entry); index++) begin
          if (start + 196 * index < MAX_CR) begin
            cr_symbol_at[start + 196 * index] = symbol + index;
          end
        end
      end
      symbol += slot_symbols(entry);
    end
    total_symbols = symbol;
    for (int entry = slot_count; entry < MAX_SLOTS; entry++) begin
      gate_closed[entry] = 0;
    end

    // a held slot keeps its despread beats after the first until the correlation input has left the slot
    // or filled its banks
    for (int entry = 0; entry < slot_count; entry++) begin
      if (slot_held(entry) && slot_in_ds(entry)) begin
        ds_end = ds_count;
        cr_end = cr_count;
        for (int other = slot_count - 1; other > entry; other--) begin
          if (slot_in_ds(other)) begin
            ds_end = slot_ds_start(other);
          end
          if (slot_in_cr(other)) begin
            cr_end = slot_cr_start(other);
          end
        end
        if (slot_in_cr(entry) && slot_cr_start(entry) + 196 * BANK_SYMBOLS < cr_end) begin
          cr_end = slot_cr_start(entry) + 196 * BANK_SYMBOLS;
        end
        for (int index = slot_ds_start(entry) + 1; index < ds_end && index < MAX_DS; index++) begin
          ds_release_at[index] = cr_end;
        end
      end
    end
  endtask

  // expectations

  function automatic void clear_expectations();
    for (int user = 0; user < USERS; user++) begin
      user_head[user] = 0;
      user_tail[user] = 0;
    end
    expected_slots = 0;
  endfunction

  function automatic void load_chain(int burst);
    logic [63:0] word;
    logic [39:0] item;
    int first;
    int count;
    int user;

    while (burst >= 0 && burst < burst_count) begin
      word = burst_mem[burst + 1];
      first = int'(word[38:20]);
      count = int'(word[19:0]);
      for (int index = first; index < first + count; index++) begin
        item = expect_mem[index];
        user = int'(item[23:20]);
        if (user_tail[user] < QUEUE_DEPTH) begin
          user_items[user][user_tail[user]] = item;
          user_tail[user]++;
        end else begin
          fail($sformatf("expectation queue of user %0d is full", user));
        end
      end
      expected_slots += int'(word[47:40]);
      burst = word[55:48] == 8'hFF ? NONE : int'(word[55:48]);
    end
  endfunction

  function automatic int head_burst(logic [7:0] number);
    for (int burst = 0; burst < burst_count; burst++) begin
      if (burst_mem[burst + 1][39] && burst_mem[burst + 1][63:56] == number) begin
        return burst;
      end
    end
    return NONE;
  endfunction

  function automatic int pending_items();
    int count = 0;
    for (int user = 0; user < USERS; user++) begin
      count += user_tail[user] - user_head[user];
    end
    return count;
  endfunction

  // slot pairing as the inputs see it after a reset

  function automatic int next_start(bit correlation, int index);
    if (correlation) begin
      for (int beat = index; beat < cr_count; beat++) begin
        if (cr_mem[beat][65]) begin
          return beat;
        end
      end
    end else begin
      for (int beat = index; beat < ds_count; beat++) begin
        if (ds_mem[beat][33]) begin
          return beat;
        end
      end
    end
    return NONE;
  endfunction

  function automatic int resume_slot();
    int ds_beat;
    int cr_beat;
    logic [7:0] ds_number;
    logic [7:0] cr_number;
    logic [7:0] distance;

    ds_beat = next_start(0, ds_index);
    cr_beat = next_start(1, cr_index);
    while (ds_beat != NONE && cr_beat != NONE) begin
      ds_number = ds_mem[ds_beat][41:34];
      cr_number = cr_mem[cr_beat][73:66];
      if (ds_number == cr_number) begin
        return int'(ds_number);
      end
      distance = cr_number - ds_number;
      if (distance >= 1 && distance <= 127) begin
        ds_beat = next_start(0, ds_beat + 1);
      end else begin
        cr_beat = next_start(1, cr_beat + 1);
      end
    end
    return NONE;
  endfunction

  function automatic void expect_from_sources();
    int number;
    int burst;

    clear_expectations();
    number = resume_slot();
    if (number == NONE) begin
      return;
    end
    burst = head_burst(number[7:0]);
    if (burst == NONE) begin
      fail($sformatf("no expectation for a burst from slot %0d", number));
      return;
    end
    load_chain(burst);
  endfunction

  function automatic int entry_of(bit correlation, int index);
    int found = NONE;
    for (int entry = 0; entry < slot_count; entry++) begin
      if (correlation ? slot_in_cr(entry) && slot_cr_start(entry) <= index : slot_in_ds(entry) && slot_ds_start(entry) <= index) begin
        found = entry;
      end
    end
    return found;
  endfunction

  // start beats paired by the comparison rule, and the first header that ends early
  function automatic void plan_pairing();
    int ds_at = 0;
    int cr_at = 0;
    logic [7:0] distance;

    ds_start_count = 0;
    cr_start_count = 0;
    for (int beat = 0; beat < ds_count; beat++) begin
      if (ds_mem[beat][33] && ds_start_count < MAX_SLOTS) begin
        ds_starts[ds_start_count++] = beat;
      end
    end
    for (int beat = 0; beat < cr_count; beat++) begin
      if (cr_mem[beat][65] && cr_start_count < MAX_SLOTS) begin
        cr_starts[cr_start_count++] = beat;
      end
    end
    for (int index = 0; index < MAX_SLOTS; index++) begin
      ds_partner[index] = NONE;
      cr_partner[index] = NONE;
      ds_early[index] = 0;
      cr_early[index] = 0;
    end
    while (ds_at < ds_start_count && cr_at < cr_start_count) begin
      ds_partner[ds_at] = cr_starts[cr_at];
      cr_partner[cr_at] = ds_starts[ds_at];
      distance = cr_mem[cr_starts[cr_at]][73:66] - ds_mem[ds_starts[ds_at]][41:34];
      if (distance == 0) begin
        ds_at++;
        cr_at++;
      end else if (distance <= 127) begin
        ds_at++;
      end else begin
        cr_at++;
      end
    end

    cut_beat = NONE;
    cut_partner = NONE;
    cut_seen = 0;
    cut_stalled = 0;
    for (int index = 0; index < ds_start_count && cut_beat == NONE; index++) begin
      for (int beat = ds_starts[index]; beat < ds_starts[index] + 16 && beat < ds_count; beat++) begin
        if (ds_mem[beat][32]) begin
          cut_beat = beat;
          cut_partner = ds_partner[index];
          break;
        end
      end
    end
  endfunction

  // neither input gets past its port registers into a slot before the other has taken its start beat
  function automatic void check_pairing();
    int ds_taken = ds_index + int'(ds_fire);
    int cr_taken = cr_index + int'(cr_fire);

    for (int index = 0; index < ds_start_count; index++) begin
      if (!ds_early[index] && ds_partner[index] != NONE && cr_taken <= ds_partner[index]
          && ds_taken - ds_starts[index] > PORT_BEATS) begin
        ds_early[index] = 1;
        fail($sformatf("despread input took beat %0d of slot %0d before the correlation input took its start beat %0d",
                       ds_taken - ds_starts[index] - 1, ds_mem[ds_starts[index]][41:34], ds_partner[index]));
      end
    end
    for (int index = 0; index < cr_start_count; index++) begin
      if (!cr_early[index] && cr_partner[index] != NONE && ds_taken <= cr_partner[index]
          && cr_taken - cr_starts[index] > PORT_BEATS) begin
        cr_early[index] = 1;
        fail($sformatf("correlation input took beat %0d of slot %0d before the despread input took its start beat %0d",
                       cr_taken - cr_starts[index] - 1, cr_mem[cr_starts[index]][73:66], cr_partner[index]));
      end
    end

    if (ds_fire && ds_index == cut_beat) begin
      cut_seen = 1;
      cut_cr_taken = cr_taken - cut_partner;
      cut_cr_ready = cr_tready;
      cut_stalled = cut_cr_taken >= 1 && cut_cr_taken <= PORT_BEATS && cr_tvalid && !cr_tready;
    end
  endfunction

  // the source skips ahead by one slot, at the same place inside it
  function automatic int skipped_index(bit correlation, int index);
    int entry;
    int next;
    int after;
    int start;
    int length;

    entry = entry_of(correlation, index);
    next = NONE;
    after = NONE;
    for (int other = slot_count - 1; other > entry; other--) begin
      if (correlation ? slot_in_cr(other) : slot_in_ds(other)) begin
        after = next;
        next = other;
      end
    end
    if (entry == NONE || next == NONE) begin
      return index;
    end
    start = correlation ? slot_cr_start(next) : slot_ds_start(next);
    if (after == NONE) begin
      length = (correlation ? cr_count : ds_count) - start;
    end else begin
      length = (correlation ? slot_cr_start(after) : slot_ds_start(after)) - start;
    end
    return start + ((index - (correlation ? slot_cr_start(entry) : slot_ds_start(entry))) % length);
  endfunction

  // clocks

  task automatic run_clocks();
    clk_core = 0;
    clk_cfg = 0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  endtask

  // core side monitor

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    ds_fire = ds_tvalid && ds_tready;
    cr_fire = cr_tvalid && cr_tready;

    // from a random start, a flop whose reset was already low at power-on clears on the first edge only
    if (!rst_core_n && cycle == 1) begin
      ds_fire = 0;
      cr_fire = 0;
    end else if (!rst_core_n) begin
      core_edges_after_release = 0;
      if (ds_tready || cr_tready) begin
        fail($sformatf("input ready while the core is in reset (ds_tready %b, cr_tready %b)", ds_tready, cr_tready));
      end
      if (so_tvalid) begin
        fail("so_tvalid while the core is in reset");
      end
      ds_fire = 0;
      cr_fire = 0;
      so_held = 0;
    end else begin
      if (core_edges_after_release < 2) begin
        if (ds_tready || cr_tready) begin
          fail($sformatf("input ready at rising edge %0d after the core reset ends (ds_tready %b, cr_tready %b)",
                         core_edges_after_release + 1, ds_tready, cr_tready));
        end
        if (core_edges_after_release == 0 && ds_tvalid && cr_tvalid) begin
          offered_after_release++;
        end
        core_edges_after_release++;
      end

      if (so_held && (!so_tvalid || {so_tdata, so_tdest, so_tuser} != so_held_payload)) begin
        fail($sformatf("soft symbol changed before it was taken: held user %0d data %h first %b, now valid %b user %0d data %h first %b",
                       so_held_payload[4:1], so_held_payload[20:5], so_held_payload[0], so_tvalid, so_tdest, so_tdata, so_tuser));
      end
      so_held = so_tvalid && !so_tready;
      so_held_payload = {so_tdata, so_tdest, so_tuser};

      if (so_tvalid && so_tready) begin
        score(so_tdest, so_tdata, so_tuser);
      end
      if (pairing_watched) begin
        check_pairing();
      end
    end
  end

  function automatic void score(logic [3:0] user, logic [15:0] data, logic first);
    logic [39:0] item;
    int symbol;

    received++;
    if (user_head[user] == user_tail[user]) begin
      fail($sformatf("unexpected soft symbol: user %0d data %h first %b", user, data, first));
      return;
    end
    item = user_items[user][user_head[user]];
    user_head[user]++;
    if (item[15:0] != data || item[16] != first) begin
      fail($sformatf("user %0d slot %0d symbol %0d group %0d: expected data %h first %b, got data %h first %b",
                     user, item[39:32], item[31:24], item[19:17], item[15:0], item[16], data, first));
      return;
    end
    matched++;
    symbol = slot_offset[item[39:32]] + int'(item[31:24]);
    if (symbol < MAX_SYMBOLS) begin
      symbol_done[symbol] = cycle;
    end
  endfunction

  // register side monitor

  always @(posedge clk_cfg) begin
    cfg_cycle = cfg_cycle + 1;
    aw_fire = cfg_awvalid && cfg_awready;
    w_fire = cfg_wvalid && cfg_wready;
    b_fire = cfg_bvalid && cfg_bready;
    ar_fire = cfg_arvalid && cfg_arready;
    r_fire = cfg_rvalid && cfg_rready;

    if (!rst_cfg_n && cfg_cycle == 1) begin
      aw_fire = 0;
      w_fire = 0;
      b_fire = 0;
      ar_fire = 0;
      r_fire = 0;
    end else if (!rst_cfg_n) begin
      cfg_edges_after_release = 0;
      if (cfg_awready || cfg_wready || cfg_arready) begin
        fail($sformatf("register port ready while in reset (awready %b, wready %b, arready %b)", cfg_awready, cfg_wready, cfg_arready));
      end
      if (cfg_bvalid || cfg_rvalid) begin
        fail("register port response while in reset");
      end
      aw_fire = 0;
      w_fire = 0;
      b_fire = 0;
      ar_fire = 0;
      r_fire = 0;
      b_held = 0;
      r_held = 0;
    end else begin
      if (cfg_edges_after_release < 2) begin
        if (cfg_awready || cfg_wready || cfg_arready) begin
          fail($sformatf("register port ready at rising edge %0d after its reset ends (awready %b, wready %b, arready %b)",
                         cfg_edges_after_release + 1, cfg_awready, cfg_wready, cfg_arready));
        end
        cfg_edges_after_release++;
      end
      if (cfg_awvalid && cfg_wvalid && cfg_awready != cfg_wready) begin
        fail("write address and data not accepted together");
      end
      if (b_held && !cfg_bvalid) begin
        fail("cfg_bvalid fell before the response was taken");
      end
      if (r_held && (!cfg_rvalid || cfg_rdata != r_held_data)) begin
        fail("read response changed before it was taken");
      end
      b_held = cfg_bvalid && !cfg_bready;
      r_held = cfg_rvalid && !cfg_rready;
      r_held_data = cfg_rdata;
      if (aw_fire) begin
        aw_accept_cycle = cfg_cycle;
        aw_accepts++;
      end
      if (ar_fire) begin
        ar_accept_cycle = cfg_cycle;
      end
      if (b_fire && cfg_bresp != 2'b00) begin
        fail($sformatf("write response %0d, not OKAY", cfg_bresp));
      end
      if (r_fire) begin
        read_data = cfg_rdata;
        if (cfg_rresp != 2'b00) begin
          fail($sformatf("read response %0d, not OKAY", cfg_rresp));
        end
      end
    end
  end

  // input sources

  function automatic bit ds_may_offer();
    int entry;
    if (!ds_running || ds_index >= ds_count) begin
      return 0;
    end
    entry = ds_entry_at[ds_index];
    if (entry != NONE && gate_closed[entry]) begin
      ds_at_gate = entry;
      return 0;
    end
    if (cr_index < ds_release_at[ds_index]) begin
      return 0;
    end
    if (paced && ds_symbol_at[ds_index] != NONE && cycle < pace_start + PERIOD_CYCLES * longint'(ds_symbol_at[ds_index])) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic bit cr_may_offer();
    if (!cr_running || cr_index >= cr_count) begin
      return 0;
    end
    if (paced && cr_symbol_at[cr_index] != NONE && cycle < pace_start + PERIOD_CYCLES * longint'(cr_symbol_at[cr_index])) begin
      return 0;
    end
    return 1;
  endfunction

  task automatic ds_source();
    forever begin
      @(posedge clk_core);
      #(hold_ns);
      if (ds_fire) begin
        ds_index++;
        ds_tvalid = 0;
      end
      if (!ds_tvalid && ds_may_offer()) begin
        {ds_tuser, ds_tlast, ds_tdata} = ds_mem[ds_index];
        ds_tvalid = 1;
      end
    end
  endtask

  task automatic cr_source();
    forever begin
      @(posedge clk_core);
      #(hold_ns);
      if (cr_fire) begin
        cr_index++;
        cr_tvalid = 0;
      end
      if (!cr_tvalid && cr_may_offer()) begin
        {cr_tuser, cr_tlast, cr_tdata} = cr_mem[cr_index];
        cr_tvalid = 1;
      end
    end
  endtask

  // soft-symbol sink: 0 always ready, 1 long and random stalls

  task automatic output_sink();
    int left = 0;
    int kind = 0;
    forever begin
      @(posedge clk_core);
      #(hold_ns);
      if (ready_mode == 0) begin
        so_tready = 1;
      end else begin
        if (left == 0) begin
          kind = random_below(3);
          left = kind == 0 ? 300 + random_below(2200) : kind == 1 ? 20 + random_below(400) : 200 + random_below(1000);
        end
        left--;
        so_tready = kind == 0 ? 1'b0 : kind == 1 ? 1'b1 : random_below(10) < 3;
      end
    end
  endtask

  // register port

  task automatic response_wait(output bit ready);
    repeat (random_below(response_delay_max + 1)) begin
      @(posedge clk_cfg);
      #(hold_ns);
    end
    ready = 1;
  endtask

  task automatic axi_write(input logic [5:0] address, input logic [31:0] data, input bit immediate = 0,
                           input logic [3:0] strobe = 4'hF);
    bit address_done = 0;
    bit data_done = 0;
    bit ready = 0;
    int waited = 0;
    int resets_before;

    wait (!write_busy);
    write_busy = 1;
    if (!immediate) begin
      @(posedge clk_cfg);
      #(hold_ns);
    end
    resets_before = cfg_resets;
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    cfg_awvalid = 1;
    cfg_wvalid = 1;
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg);
      #(hold_ns);
      if (aw_fire) begin
        address_done = 1;
        cfg_awvalid = 0;
      end
      if (w_fire) begin
        data_done = 1;
        cfg_wvalid = 0;
      end
      if (cfg_resets != resets_before) begin
        cfg_awvalid = 0;
        cfg_wvalid = 0;
        write_busy = 0;
        return;
      end
      if (++waited > 200) begin
        fail($sformatf("write to %h not accepted", address));
        cfg_awvalid = 0;
        cfg_wvalid = 0;
        write_busy = 0;
        return;
      end
    end
    response_wait(ready);
    cfg_bready = ready;
    waited = 0;
    while (1) begin
      @(posedge clk_cfg);
      #(hold_ns);
      if (b_fire) begin
        break;
      end
      if (cfg_resets != resets_before) begin
        break;
      end
      if (++waited > 200) begin
        fail($sformatf("no write response from %h", address));
        break;
      end
    end
    cfg_bready = 0;
    write_busy = 0;
  endtask

  task automatic axi_read(input logic [5:0] address, output logic [31:0] data, input bit immediate = 0);
    bit ready = 0;
    int waited = 0;
    int resets_before;

    data = 'x;
    wait (!read_busy);
    read_busy = 1;
    if (!immediate) begin
      @(posedge clk_cfg);
      #(hold_ns);
    end
    resets_before = cfg_resets;
    cfg_araddr = address;
    cfg_arvalid = 1;
    while (1) begin
      @(posedge clk_cfg);
      #(hold_ns);
      if (ar_fire) begin
        cfg_arvalid = 0;
        break;
      end
      if (cfg_resets != resets_before) begin
        cfg_arvalid = 0;
        read_busy = 0;
        return;
      end
      if (++waited > 200) begin
        fail($sformatf("read of %h not accepted", address));
        cfg_arvalid = 0;
        read_busy = 0;
        return;
      end
    end
    response_wait(ready);
    cfg_rready = ready;
    waited = 0;
    while (1) begin
      @(posedge clk_cfg);
      #(hold_ns);
      if (r_fire) begin
        data = read_data;
        break;
      end
      if (cfg_resets != resets_before) begin
        break;
      end
      if (++waited > 200) begin
        fail($sformatf("no read response from %h", address));
        break;
      end
    end
    cfg_rready = 0;
    read_busy = 0;
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h) during %s", address, value, expected, mask, phase));
    end
  endtask

  function automatic logic [31:0] output_word(logic [31:0] config_word);
    return {23'd0, config_word[8], 4'd0, config_word[7:4]};
  endfunction

  task automatic write_config(input logic [31:0] config_word);
    axi_write(ADDR_GROUP_SIZE, {30'd0, config_word[1:0]});
    axi_write(ADDR_OUTPUT, output_word(config_word));
  endtask

  task automatic wait_commit_done();
    logic [31:0] value;
    for (int poll = 0; poll < 100; poll++) begin
      axi_read(ADDR_CONTROL, value);
      if (value[0] === 1'b0) begin
        return;
      end
    end
    fail($sformatf("COMMIT still reads 1 after 100 polls during %s", phase));
  endtask

  task automatic commit_config(input logic [31:0] config_word);
    write_config(config_word);
    axi_write(ADDR_CONTROL, 32'h1);
    wait_commit_done();
    expect_register(ADDR_APPLIED, config_word, APPLIED_MASK);
  endtask

  // resets

  task automatic core_phase();
    @(posedge clk_core);
    #(period_ns * (0.25 + 0.5 * random_unit()));
  endtask

  task automatic cfg_phase();
    @(posedge clk_cfg);
    #(period_ns * (random_below(2) + 0.25 + 0.5 * random_unit()));
  endtask

  // a core reset drops the burst in flight and resumes at the next paired slot
  task automatic core_reset_start(input int skip_ds = 0, input int skip_cr = 0);
    rst_core_n = 0;
    core_resets++;
    if (skip_ds != 0) begin
      ds_index = skipped_index(0, ds_index);
      ds_tvalid = 0;
    end
    if (skip_cr != 0) begin
      cr_index = skipped_index(1, cr_index);
      cr_tvalid = 0;
    end
    expect_from_sources();
    $display("%s: core reset at despread beat %0d, correlation beat %0d, resuming at slot %0d", test_name, ds_index, cr_index, resume_slot());
  endtask

  task automatic core_reset_pulse(input real length_ns, input int skip_ds = 0, input int skip_cr = 0);
    core_reset_start(skip_ds, skip_cr);
    #(length_ns);
    rst_core_n = 1;
  endtask

  task automatic cfg_reset_pulse(input real length_ns);
    rst_cfg_n = 0;
    cfg_resets++;
    #(length_ns);
    rst_cfg_n = 1;
  endtask

  // the register port must answer in the first cycle after a reset ends
  task automatic access_after_release(input bit write_too);
    logic [31:0] value;
    logic [31:0] written;
    written = random_word() & 32'h10F;
    fork
      begin
        axi_read(ADDR_ID, value, 1);
        if (value !== ID_VALUE) begin
          fail($sformatf("ID reads %h in the first access after a reset", value));
        end
      end
      begin
        if (write_too) begin
          axi_write(ADDR_OUTPUT, written, 1);
        end
      end
    join
    if (write_too) begin
      expect_register(ADDR_OUTPUT, written);
    end
  endtask

  // even pulses reset at a correlation beat, odd ones at a despread beat inside a symbol
  function automatic int reset_target(int entry, int pulse);
    if (pulse % 2 == 1) begin
      return slot_ds_start(entry) + 17 + 16 * random_below(slot_symbols(entry) - 1) + random_below(16);
    end
    return slot_cr_start(entry) + 196 * random_below(slot_symbols(entry)) + random_below(196);
  endfunction

  task automatic wait_target(input int target, input int pulse);
    longint unsigned moved = cycle;
    int last = cr_index + ds_index;
    while ((pulse % 2 == 1 ? ds_index : cr_index) < target) begin
      @(posedge clk_core);
      if (cr_index + ds_index != last) begin
        last = cr_index + ds_index;
        moved = cycle;
      end
      if (cycle > moved + 20000) begin
        fail($sformatf("inputs stalled at correlation beat %0d, despread beat %0d, during %s", cr_index, ds_index, phase));
        return;
      end
    end
    if (pulse % 2 == 0) begin
      repeat (random_below(4)) begin
        @(posedge clk_core);
      end
    end
  endtask

  // both resets fall after time 0, so that a random start state sees an edge on them
  task automatic start_up(input bit commit, input logic [31:0] config_word);
    #(hold_ns);
    rst_core_n = 0;
    rst_cfg_n = 0;
    repeat (2 + random_below(6)) begin
      @(posedge clk_cfg);
    end
    #(period_ns * (0.25 + 0.5 * random_unit()));
    rst_cfg_n = 1;
    rst_core_n = 1;
    repeat (4) begin
      @(posedge clk_cfg);
    end
    #(hold_ns);
    if (commit) begin
      phase = "first commit";
      commit_config(config_word);
    end
    expect_from_sources();
  endtask

  task automatic start_sources();
    @(posedge clk_core);
    #(hold_ns);
    pace_start = cycle + 1;
    ds_running = 1;
    cr_running = 1;
  endtask

  // gates hold the despread input before a header

  task automatic serve_gates(input bit commit_each);
    logic [31:0] status;
    for (int entry = 0; entry < slot_count; entry++) begin
      if (gate_closed[entry]) begin
        phase = $sformatf("gate before slot %0d", slot_number(entry));
        wait (ds_at_gate == entry);
        repeat (8) begin
          @(posedge clk_cfg);
        end
        #(hold_ns);
        axi_read(ADDR_STATUS, status);
        if (status[2:0] !== slot_gate_status(entry) || status[8] !== 1'b0) begin
          fail($sformatf("STATUS reads %h before slot %0d, expected %h", status, slot_number(entry), slot_gate_status(entry)));
        end
        if (status[2:0] != 0) begin
          axi_write(ADDR_STATUS, {29'd0, ~status[2:0]} | CORE_RESET_BIT);
          expect_register(ADDR_STATUS, {29'd0, status[2:0]}, 32'h107);
          axi_write(ADDR_STATUS, 32'h7);
          expect_register(ADDR_STATUS, 32'h0, 32'h107);
        end
        if (commit_each) begin
          commit_config(slot_config(entry));
        end
        gate_closed[entry] = 0;
        ds_at_gate = NONE;
      end
    end
  endtask

  // end of a run

  task automatic drain(input longint unsigned limit_cycles);
    longint unsigned start = cycle;
    phase = "drain";
    while (pending_items() != 0 && cycle < start + limit_cycles) begin
      @(posedge clk_core);
    end
    if (pending_items() != 0) begin
      for (int user = 0; user < USERS; user++) begin
        if (user_head[user] != user_tail[user]) begin
          fail($sformatf("user %0d: %0d soft symbols missing, first slot %0d symbol %0d", user, user_tail[user] - user_head[user],
                         user_items[user][user_head[user]][39:32], user_items[user][user_head[user]][31:24]));
        end
      end
    end
    repeat (3000) begin
      @(posedge clk_core);
    end
    if (ds_index != ds_count || cr_index != cr_count) begin
      fail($sformatf("inputs stalled: despread beat %0d of %0d, correlation beat %0d of %0d", ds_index, ds_count, cr_index, cr_count));
    end
    #(hold_ns);
  endtask

  task automatic check_turnaround();
    logic [31:0] value;
    axi_read(ADDR_TURNAROUND, value);
    if (test_start == 0) begin
      $display("FIGURE group_turnaround_cycles %0d", value);
    end else begin
      $display("%s: group turnaround %0d cycles", test_name, value);
    end
    if (value == 0 || value > TURNAROUND_LIMIT) begin
      fail($sformatf("TURNAROUND reads %0d, expected 1 to %0d", value, TURNAROUND_LIMIT));
    end
  endtask

  task automatic check_end(input bit check_status);
    phase = "end of run";
    check_turnaround();
    expect_register(ADDR_SLOTS, expected_slots, 32'hFFFF);
    if (check_status) begin
      expect_register(ADDR_STATUS, {29'd0, end_status}, 32'h107);
    end
  endtask

  task automatic report_test();
    $display("%s: %0d cycles, %0d soft symbols checked, %0d received, %0d core resets, %0d register port resets, %0d offers at a core release, %0d errors",
             test_name, cycle - test_start, matched, received, core_resets, cfg_resets, offered_after_release, errors - test_errors);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_list, errors);
    end
    $finish;
  endtask

  task automatic watchdog();
    while (cycle < budget_cycles) begin
      #(period_ns * 1000);
    end
    $display("ERROR %s: watchdog after %0d cycles during %s, %0d soft symbols outstanding", test_name, cycle, phase, pending_items());
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  endtask

  // the next test of a run starts from both resets with its own case
  task automatic restart_bench();
    ds_running = 0;
    cr_running = 0;
    @(posedge clk_core);
    #(2.0 * hold_ns);
    rst_core_n = 0;
    rst_cfg_n = 0;
    repeat (2) begin
      @(posedge clk_core);
    end
    #(2.0 * hold_ns);
    ds_tvalid = 0;
    cr_tvalid = 0;
    ds_index = 0;
    cr_index = 0;
    ds_at_gate = NONE;
    paced = 0;
    ready_mode = 0;
    response_delay_max = 0;
    matched = 0;
    received = 0;
    core_resets = 0;
    cfg_resets = 0;
    offered_after_release = 0;
    test_start = cycle;
    test_errors = errors;
  endtask

  function automatic bit select_case();
    variant = "slots";
    case (test_name)
      "workload", "paced": case_name = "workload";
      "config", "backpressure": case_name = "config";
      "core_reset", "cfg_reset": case_name = "reset";
      "both_resets": begin
        case_name = "reset";
        variant = "default";
      end
      "malformed": case_name = "malformed";
      "slot_numbers": case_name = "slot_numbers";
      "registers": case_name = "registers";
      "empty_slot": case_name = "empty_slot";
      "stalled_start": case_name = "stalled_start";
      "correlation_ahead": case_name = "correlation_ahead";
      default: return 0;
    endcase
    return 1;
  endfunction

  // tests

  task automatic test_stream(input bit with_gates, input bit commit_each);
    start_up(1, slot_config(0));
    start_sources();
    if (with_gates) begin
      serve_gates(commit_each);
    end
    phase = "traffic";
    drain(400000);
    check_end(1);
  endtask

  task automatic measure_symbol_rate();
    int first = 8;
    int last = total_symbols - 9;
    real interval;
    if (last <= first || last >= MAX_SYMBOLS) begin
      fail("too few symbols to measure the symbol interval");
      return;
    end
    interval = real'(symbol_done[last] - symbol_done[first]) / real'(last - first);
    $display("FIGURE cycles_per_symbol %0.1f", interval);
  endtask

  task automatic test_core_reset();
    logic [31:0] committed = slot_config(0);
    int entry;
    int target;
    start_up(1, committed);
    start_sources();
    entry = reset_first + random_below(2);
    for (int pulse = 0; pulse < 4 && entry <= reset_last; pulse++) begin
      phase = $sformatf("core reset %0d", pulse);
      target = reset_target(entry, pulse);
      if (pulse == 1) begin
        write_config(CONFIG_OTHER);
      end
      wait_target(target, pulse);
      if (pulse == 2) begin
        fork
          axi_write(ADDR_CONTROL, 32'h1);
        join_none
        repeat (random_below(6)) begin
          @(posedge clk_cfg);
        end
      end
      core_phase();
      core_reset_pulse(core_reset_ns);
      access_after_release(0);
      repeat (300) begin
        @(posedge clk_core);
      end
      #(hold_ns);
      wait_commit_done();
      expect_register(ADDR_APPLIED, committed, APPLIED_MASK);
      expect_register(ADDR_STATUS, 32'h0, 32'h107);
      if (pulse == 1) begin
        write_config(committed);
      end
      entry += 3 + random_below(2);
    end
    phase = "traffic";
    drain(200000);
    check_end(1);
  endtask

  task automatic test_cfg_reset();
    logic [31:0] committed = slot_config(0);
    logic [31:0] applied;
    int entry;
    int gate;
    int took_new = 0;
    int kept_old = 0;
    int accepts_before;
    start_up(1, committed);
    start_sources();

    // mid-traffic, the core keeps running with its applied set
    entry = reset_first + random_below(2);
    for (int pulse = 0; pulse < 3; pulse++) begin
      phase = $sformatf("register port reset %0d", pulse);
      wait_target(reset_target(entry, pulse), pulse);
      cfg_phase();
      cfg_reset_pulse(cfg_reset_ns);
      access_after_release(1);
      expect_register(ADDR_GROUP_SIZE, 32'h3);
      expect_register(ADDR_CONTROL, 32'h0);
      expect_register(ADDR_APPLIED, committed, APPLIED_MASK);
      entry += 2;
    end

    // a reset in each cycle of the commit handshake, between two headers
    gate = entry_of(0, ds_index) + 2;
    if (gate >= slot_count - 1) begin
      fail("no slot left for the commit handshake trials");
    end else begin
      gate_closed[gate] = 1;
      phase = "commit handshake trials";
      wait (ds_at_gate == gate);
      // offset -1 resets the port while the COMMIT write is still offered
      for (int offset = -1; offset < 12; offset++) begin
        for (int half = 0; half < 2; half++) begin
          write_config(CONFIG_OTHER);
          accepts_before = aw_accepts;
          fork
            axi_write(ADDR_CONTROL, 32'h1);
            begin
              if (offset < 0) begin
                wait (cfg_awvalid);
                #(period_ns * (half + 0.3) - hold_ns);
              end else begin
                wait (aw_accepts != accepts_before);
                repeat (offset) begin
                  @(posedge clk_cfg);
                end
                #(period_ns * (half + 0.5));
              end
              cfg_reset_pulse(cfg_reset_ns);
            end
          join
          repeat (12) begin
            @(posedge clk_cfg);
          end
          #(hold_ns);
          expect_register(ADDR_CONTROL, 32'h0);
          expect_register(ADDR_GROUP_SIZE, 32'h3);
          expect_register(ADDR_OUTPUT, OUTPUT_RESET);
          axi_read(ADDR_APPLIED, applied);
          if ((applied & APPLIED_MASK) == CONFIG_OTHER) begin
            took_new++;
          end else if ((applied & APPLIED_MASK) == committed) begin
            kept_old++;
          end else begin
            fail($sformatf("APPLIED reads %h after a reset %0d cycles into the handshake, expected %h or %h",
                           applied, offset, committed, CONFIG_OTHER));
          end
          commit_config(committed);
        end
      end
      $display("%s: commit handshake trials: %0d took the new set, %0d kept the old one", test_name, took_new, kept_old);
      gate_closed[gate] = 0;
      ds_at_gate = NONE;
    end
    phase = "traffic";
    drain(200000);
    check_end(1);
  endtask

  task automatic test_both_resets();
    int entry;
    real core_length;
    start_up(0, APPLIED_RESET);
    start_sources();
    entry = reset_first + random_below(2);
    for (int pulse = 0; pulse < 4 && entry <= reset_last; pulse++) begin
      phase = $sformatf("both resets %0d", pulse);
      wait_target(reset_target(entry, pulse), pulse);
      core_phase();
      rst_cfg_n = 0;
      cfg_resets++;
      core_reset_start();

      // the core is released first, or last on odd pulses
      core_length = pulse % 2 == 0 ? core_reset_ns : cfg_reset_ns + core_reset_ns;
      fork
        begin
          #(core_length);
          rst_core_n = 1;
        end
        begin
          #(cfg_reset_ns);
          rst_cfg_n = 1;
          access_after_release(1);
        end
      join
      repeat (300) begin
        @(posedge clk_core);
      end
      #(hold_ns);
      expect_register(ADDR_APPLIED, APPLIED_RESET, APPLIED_MASK);
      expect_register(ADDR_CONTROL, 32'h0);
      expect_register(ADDR_GROUP_SIZE, 32'h3);
      expect_register(ADDR_STATUS, 32'h0, 32'h107);
      entry += 3 + random_below(2);
    end
    phase = "traffic";
    drain(200000);
    check_end(1);
  endtask

  task automatic test_slot_numbers();
    int entry;
    start_up(1, slot_config(0));
    start_sources();
    serve_gates(0);

    // after a core reset with one source a slot ahead, the older slot is dropped
    entry = reset_first + 1;
    for (int pulse = 0; pulse < 3 && entry <= reset_last; pulse++) begin
      phase = $sformatf("core reset %0d with %0s", pulse, pulse == 0 ? "the despread input a slot ahead" : pulse == 1 ? "the correlation input a slot ahead" : "no skip");
      wait_target(reset_target(entry, 0), 0);
      core_phase();
      core_reset_pulse(core_reset_ns, int'(pulse == 0), int'(pulse == 1));
      repeat (600) begin
        @(posedge clk_core);
      end
      #(hold_ns);
      expect_register(ADDR_STATUS, 32'h0, 32'h107);
      entry += 3;
    end
    phase = "traffic";
    drain(200000);
    check_end(1);
  endtask

  // framing faults
  // The malformed case is left out of the pairing check, because its missing and early start flags move the start beats.
  task automatic test_framing();
    bit watched = test_name != "malformed";
    bit with_cut = test_name == "stalled_start";
    if (watched) begin
      plan_pairing();
      pairing_watched = 1;
    end
    if (with_cut && cut_beat == NONE) begin
      fail("the case has no despread header that ends early");
    end
    test_stream(!with_cut, test_name == "empty_slot");
    pairing_watched = 0;
    if (!with_cut) begin
      return;
    end
    if (!cut_seen) begin
      fail($sformatf("despread beat %0d, which ends a header early, was never taken", cut_beat));
    end else if (!cut_stalled) begin
      fail($sformatf("the header ended early with %0d beats of the correlation slot taken and cr_tready %b, not with the correlation input held at its start beat",
                     cut_cr_taken, cut_cr_ready));
    end else begin
      $display("%s: header ended early at despread beat %0d with the correlation input held at its start beat (%0d beats taken)",
               test_name, cut_beat, cut_cr_taken);
    end
  endtask

  task automatic test_registers();
    logic [31:0] expected [16];
    logic [31:0] value;
    logic [31:0] cleared;
    logic [31:0] pending_set = slot_config(0);
    int gate = slot_count - 1;
    longint unsigned read_cycle;
    longint unsigned write_cycle;
    bit same_cycle = 0;

    response_delay_max = 3;
    start_up(0, APPLIED_RESET);

    // reset values, and writes to read-only and unmapped addresses
    phase = "reset values";
    for (int index = 0; index < 16; index++) begin
      expected[index] = 0;
    end
    expected[0] = ID_VALUE;
    expected[2] = 32'h3;
    expected[3] = OUTPUT_RESET;
    expected[7] = APPLIED_RESET;
    for (int index = 0; index < 16; index++) begin
      expect_register(6'(index * 4), expected[index]);
    end
    for (int index = 0; index < 16; index++) begin
      if (index != 1 && index != 2 && index != 3) begin
        axi_write(6'(index * 4), 32'hFFFF_FFFF);
      end
    end
    for (int index = 0; index < 16; index++) begin
      expect_register(6'(index * 4), expected[index]);
    end

    // read-write fields and the ignored strobes
    phase = "read-write fields";
    axi_write(ADDR_GROUP_SIZE, 32'hFFFF_FFFF);
    expect_register(ADDR_GROUP_SIZE, 32'h3);
    axi_write(ADDR_GROUP_SIZE, 32'hFFFF_FFFC);
    expect_register(ADDR_GROUP_SIZE, 32'h0);
    axi_write(ADDR_GROUP_SIZE, 32'h1, 0, 4'h0);
    expect_register(ADDR_GROUP_SIZE, 32'h1);
    axi_write(ADDR_OUTPUT, 32'hFFFF_FFFF);
    expect_register(ADDR_OUTPUT, 32'h10F);
    axi_write(ADDR_OUTPUT, 32'hFFFF_FEF0);
    expect_register(ADDR_OUTPUT, 32'h0);
    axi_write(ADDR_OUTPUT, 32'h5, 0, 4'h2);
    expect_register(ADDR_OUTPUT, 32'h5);
    expect_register(ADDR_APPLIED, APPLIED_RESET);

    // one register read and written in the same cycle
    phase = "read and write in one cycle";
    @(posedge clk_cfg);
    #(hold_ns);
    fork
      axi_write(ADDR_GROUP_SIZE, 32'h2, 1);
      axi_read(ADDR_GROUP_SIZE, value, 1);
    join
    read_cycle = ar_accept_cycle;
    write_cycle = aw_accept_cycle;
    same_cycle = read_cycle == write_cycle;
    if (value !== (read_cycle <= write_cycle ? 32'h1 : 32'h2)) begin
      fail($sformatf("GROUP_SIZE read beside a write returns %h (read accepted in cycle %0d, write in %0d)", value, read_cycle, write_cycle));
    end
    expect_register(ADDR_GROUP_SIZE, 32'h2);

    // COMMIT held pending while the core is in reset
    phase = "commit while pending";
    core_phase();
    rst_core_n = 0;
    core_resets++;
    repeat (20) begin
      @(posedge clk_cfg);
    end
    #(hold_ns);
    expect_register(ADDR_STATUS, CORE_RESET_BIT, 32'h107);
    write_config(pending_set);
    axi_write(ADDR_CONTROL, 32'h1);
    expect_register(ADDR_CONTROL, 32'h1);
    write_config(CONFIG_PENDING);
    axi_write(ADDR_CONTROL, 32'h1);
    expect_register(ADDR_CONTROL, 32'h1);
    expect_register(ADDR_GROUP_SIZE, {30'd0, CONFIG_PENDING[1:0]});
    expect_register(ADDR_OUTPUT, output_word(CONFIG_PENDING));
    gate_closed[gate] = 1;
    start_sources();
    core_phase();
    rst_core_n = 1;
    wait_commit_done();
    expect_register(ADDR_APPLIED, pending_set, APPLIED_MASK);
    expect_register(ADDR_STATUS, 32'h0, 32'h100);

    // a CONTROL write with COMMIT clear, before the last header
    phase = "control write of 0";
    wait (ds_at_gate == gate);
    write_config(CONFIG_OTHER);
    axi_write(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_APPLIED, pending_set, APPLIED_MASK);
    gate_closed[gate] = 0;
    ds_at_gate = NONE;

    // traffic with the set that the pending request took
    phase = "traffic";
    drain(100000);
    check_end(1);

    // clear-on-write fields
    phase = "write-to-clear fields";
    axi_write(ADDR_STATUS, 32'h3);
    expect_register(ADDR_STATUS, {29'd0, end_status}, 32'h107);
    @(posedge clk_cfg);
    #(hold_ns);
    fork
      axi_write(ADDR_STATUS, 32'h7, 1);
      axi_read(ADDR_STATUS, value, 1);
    join
    same_cycle |= ar_accept_cycle == aw_accept_cycle;
    if (ar_accept_cycle <= aw_accept_cycle && value[2:0] !== end_status) begin
      fail($sformatf("STATUS read beside its clearing write returns %h", value));
    end
    expect_register(ADDR_STATUS, 32'h0, 32'h107);
    axi_read(ADDR_TURNAROUND, value);
    @(posedge clk_cfg);
    #(hold_ns);
    fork
      axi_write(ADDR_TURNAROUND, 32'h0, 1);
      axi_read(ADDR_TURNAROUND, cleared, 1);
    join
    if (ar_accept_cycle <= aw_accept_cycle && cleared !== value) begin
      fail($sformatf("TURNAROUND read beside its clearing write returns %h, expected %h", cleared, value));
    end
    expect_register(ADDR_TURNAROUND, 32'h0);
    axi_write(ADDR_SLOTS, 32'h0);
    expect_register(ADDR_SLOTS, expected_slots);

    // an ordinary commit
    phase = "commit";
    commit_config(CONFIG_PENDING);
    if (!same_cycle) begin
      $display("%s: note: the register port never accepted a read and a write in one cycle", test_name);
    end
  endtask

  initial begin
    clk_core = 0;
    clk_cfg = 0;
    rst_core_n = 1;
    rst_cfg_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    ds_tdata = '0;
    ds_tvalid = 0;
    ds_tlast = 0;
    ds_tuser = '0;
    cr_tdata = '0;
    cr_tvalid = 0;
    cr_tlast = 0;
    cr_tuser = '0;
    so_tready = 1;
    cfg_awaddr = '0;
    cfg_awvalid = 0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_wvalid = 0;
    cfg_bready = 0;
    cfg_araddr = '0;
    cfg_arvalid = 0;
    cfg_rready = 0;

    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h5;
    void'(random_word());
    hold_ns = period_ns / 10.0;
    core_reset_ns = $ceil(20.0 * period_ns) / 10.0;
    cfg_reset_ns = $ceil(40.0 * period_ns) / 10.0;

    // a run may name several tests, separated by commas, which follow each other
    begin
      int from = 0;
      for (int index = 0; index <= test_list.len(); index++) begin
        if (index == test_list.len() || test_list[index] == ",") begin
          tests.push_back(test_list.substr(from, index - 1));
          from = index + 1;
        end
      end
    end
    foreach (tests[position]) begin
      test_name = tests[position];
      if (!select_case()) begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    end

    fork
      run_clocks();
      ds_source();
      cr_source();
      output_sink();
      watchdog();
    join_none

    foreach (tests[position]) begin
      test_name = tests[position];
      void'(select_case());
      if (position > 0) begin
        restart_bench();
      end
      load_case();
      clear_expectations();
      budget_cycles = cycle + (test_name == "workload" || test_name == "paced" ? 400000 : 250000);
      run_test();
      report_test();
    end
    finish_run();
  end

  task automatic run_test();
    case (test_name)
      "workload": begin
        test_stream(0, 0);
        measure_symbol_rate();
      end
      "paced": begin
        paced = 1;
        test_stream(0, 0);
      end
      "config": test_stream(1, 1);
      "backpressure": begin
        ready_mode = 1;
        test_stream(1, 1);
      end
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "both_resets": test_both_resets();
      "malformed", "empty_slot", "stalled_start", "correlation_ahead": test_framing();
      "slot_numbers": test_slot_numbers();
      "registers": test_registers();
      default: ;
    endcase
  endtask

endmodule
