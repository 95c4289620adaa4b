// Butare-PS top-level testbench

module butare_ps_tb;

  localparam int USERS = 15;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_OPS = 256;
  localparam int MAX_EVENTS = 64;
  localparam int MAX_EXPECTED = 4096;
  localparam int MAX_LISTS = 1024;
  localparam int INFO_WORDS = 26;
  localparam int NEVER = 32'h7FFF_FFFF;
  localparam int TRIALS_MAX = 64;
  localparam real DRIVE_NS = 1.0;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS = 7.37;
  localparam real TCK_PERIOD_NS = 20.0;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] DWELL = 16'h0008;
  localparam logic [15:0] CFAR = 16'h000C;
  localparam logic [15:0] ESHIFT = 16'h0010;
  localparam logic [15:0] SMP_DROPS = 16'h0014;
  localparam logic [15:0] RPT_DROPS = 16'h0018;
  localparam logic [15:0] FRAME_ERRORS = 16'h001C;
  localparam logic [15:0] PARTIALS = 16'h0020;
  localparam logic [15:0] BIST = 16'h0024;
  localparam logic [15:0] HALF_CHIP = 16'h0028;
  localparam logic [31:0] ID_VALUE = 32'h4250_0100;
  localparam int FRAME_HALF_CHIPS = 76800;

  localparam logic [31:0] MAGIC = 32'hB7A5_E001;
  localparam int FLAG_DROPS = 1;
  localparam int FLAG_RANDOM_READY = 2;

  function automatic logic [15:0] user_ctrl(int user);
    return 16'h0100 + 16'(16 * user);
  endfunction

  function automatic logic [15:0] user_code(int user);
    return 16'h0104 + 16'(16 * user);
  endfunction

  function automatic logic [15:0] user_offset(int user);
    return 16'h0108 + 16'(16 * user);
  endfunction

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_frame = 1'b0;
  logic [15:0] smp_data = '0;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        rpt_ready = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        tdr_tck = 1'b0;
  logic        tdr_trst_n = 1'b0;
  logic        tdr_sel = 1'b0;
  logic        tdr_capture = 1'b0;
  logic        tdr_shift = 1'b0;
  logic        tdr_update = 1'b0;
  logic        tdr_tdi = 1'b0;
  logic        tdr_tdo;

  butare_ps dut (.*);

  // clocks
  real clk_period = 8.68;
  bit  tck_running = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // reg_clk starts 7.37 ns in, so its edges drift through every clk phase
  initial begin
    #REG_PHASE_NS;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    #3.1;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (tck_running || tdr_tck) tdr_tck = ~tdr_tck;
    end
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // failures
  string test = "workload";
  string case_name = "workload";
  int    errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0.1f ns)", test, text, cycle, $realtime);
    if (errors >= 25) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test, errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%s %0.1f us] %s", test, $realtime / 1000.0, text);
  endfunction

  // case files
  logic [31:0]  info     [0:INFO_WORDS-1];
  logic [16:0]  samples  [0:MAX_WORDS-1];
  logic [71:0]  writes   [0:MAX_OPS-1];
  logic [111:0] reads    [0:MAX_OPS-1];
  logic [63:0]  events   [0:MAX_EVENTS-1];
  logic [31:0]  gaps     [0:MAX_WORDS-1];
  logic [31:0]  expected [0:MAX_EXPECTED-1];

  int n_words, n_writes, n_reads, n_expected, n_lists, n_gaps, n_events;
  int lead, drain_cycles, flags, watchdog_cycles;
  int param [0:7];

  function automatic logic [31:0] checksum(logic [127:0] value);
    logic [31:0] sum = '0;
    for (int i = 0; i < 4; i++) sum += value[32*i +: 32];
    return sum;
  endfunction

  task automatic load_case();
    string base = {"tests/cases/", case_name, "/"};
    logic [31:0] sum;

    foreach (info[i]) info[i] = '0;
    $readmemh({base, "info.hex"}, info);
    if (info[0] !== MAGIC) begin
      fail({"no case files in ", base});
      return;
    end
    n_words = info[1];
    n_writes = info[2];
    n_reads = info[3];
    n_expected = info[4];
    n_lists = info[5];
    n_gaps = info[6];
    n_events = info[7];
    lead = info[8];
    drain_cycles = info[9];
    flags = info[10];
    watchdog_cycles = info[11];
    for (int i = 0; i < 8; i++) param[i] = info[12 + i];
    if (n_words > MAX_WORDS || n_writes > MAX_OPS || n_reads > MAX_OPS
        || n_events > MAX_EVENTS || n_gaps > MAX_WORDS
        || n_expected > MAX_EXPECTED || n_lists > MAX_LISTS) begin
      fail("case larger than the bench arrays");
      return;
    end

    // load each file and compare its checksum with info.hex
    if (n_words > 0) $readmemh({base, "samples.hex"}, samples);
    if (n_writes > 0) $readmemh({base, "writes.hex"}, writes);
    if (n_reads > 0) $readmemh({base, "reads.hex"}, reads);
    if (n_events > 0) $readmemh({base, "events.hex"}, events);
    if (n_gaps > 0) $readmemh({base, "gaps.hex"}, gaps);
    if (n_expected > 0) $readmemh({base, "expected.hex"}, expected);
    sum = '0;
    for (int i = 0; i < n_words; i++) sum += checksum(128'(samples[i]));
    if (sum !== info[20]) fail("samples.hex checksum");
    sum = '0;
    for (int i = 0; i < n_writes; i++) sum += checksum(128'(writes[i]));
    if (sum !== info[21]) fail("writes.hex checksum");
    sum = '0;
    for (int i = 0; i < n_reads; i++) sum += checksum(128'(reads[i]));
    if (sum !== info[22]) fail("reads.hex checksum");
    sum = '0;
    for (int i = 0; i < n_events; i++) sum += checksum(128'(events[i]));
    if (sum !== info[23]) fail("events.hex checksum");
    sum = '0;
    for (int i = 0; i < n_gaps; i++) sum += checksum(128'(gaps[i]));
    if (sum !== info[24]) fail("gaps.hex checksum");
    sum = '0;
    for (int i = 0; i < n_expected; i++) sum += checksum(128'(expected[i]));
    if (sum !== info[25]) fail("expected.hex checksum");
    note($sformatf("case: %0d words, %0d writes, %0d reads, %0d lists (%0d words)",
                   n_words, n_writes, n_reads, n_lists, n_expected));
  endtask

  // expected lists, grouped by user
  int list_start [0:MAX_LISTS-1];
  int list_size  [0:MAX_LISTS-1];
  int user_first [0:USERS-1];
  int user_lists [0:USERS-1];
  int user_taken [0:USERS-1];
  int user_skipped [0:USERS-1];

  task automatic index_expected();
    int position = 0;
    int lists = 0;
    int previous = -1;

    for (int u = 0; u < USERS; u++) begin
      user_first[u] = 0;
      user_lists[u] = 0;
      user_taken[u] = 0;
      user_skipped[u] = 0;
    end
    while (position < n_expected) begin
      int start = position;
      int user = expected[start][31:28];
      while (position < n_expected && expected[position][27:25] != 3'd7) position++;
      if (position >= n_expected || user >= USERS) begin
        fail("expected.hex has an unterminated list or a bad user");
        return;
      end
      position++;
      for (int i = start; i < position; i++)
        if (expected[i][31:28] != user) fail("expected.hex mixes users in a list");
      if (user != previous && user_lists[user] != 0) fail("expected.hex is not grouped by user");
      if (user_lists[user] == 0) user_first[user] = lists;
      user_lists[user]++;
      list_start[lists] = start;
      list_size[lists] = position - start;
      lists++;
      previous = user;
    end
    if (lists != n_lists) fail($sformatf("expected.hex holds %0d lists, info says %0d", lists, n_lists));
  endtask

  // report monitor
  bit          monitor_on = 1'b0;
  bit          trial_mode = 1'b0;
  logic [31:0] current [0:7];
  int          current_length = 0;
  int          lists_received = 0;
  int          list_misses = 0;
  int          words_received = 0;
  int          trial_lists [0:USERS-1];
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [31:0] last_data = '0;
  realtime     core_change = -1.0e9;

  function automatic string list_text(logic [31:0] words [0:7], int length);
    string text = "";
    for (int i = 0; i < length; i++) text = {text, $sformatf(" %08h", words[i])};
    return text;
  endfunction

  function automatic string expected_text(int list);
    string text = "";
    for (int i = 0; i < list_size[list]; i++)
      text = {text, $sformatf(" %08h", expected[list_start[list] + i])};
    return text;
  endfunction

  function automatic bit list_matches(int list);
    if (list_size[list] != current_length) return 1'b0;
    for (int i = 0; i < current_length; i++)
      if (expected[list_start[list] + i] !== current[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_list();
    int user = current[0][31:28];
    int found = -1;

    lists_received++;

    // run-specific checks on every list
    if (case_name == "delays" && user == param[0]) begin
      if (current_length < 3
          || !((current[0][24:18] == 7'(param[1]) && current[1][24:18] == 7'(param[2]))
               || (current[0][24:18] == 7'(param[2]) && current[1][24:18] == 7'(param[1]))))
        fail($sformatf("user %0d ranks 0 and 1 not at delays %0d and %0d:%s", user,
                       param[1], param[2], list_text(current, current_length)));
    end
    if (case_name == "dwell" && user == param[0] && current[current_length-1][24:18] != 0)
      fail($sformatf("noise-only user %0d reports paths:%s", user, list_text(current, current_length)));

    if (trial_mode) begin
      trial_lists[user]++;
      if (user_lists[user] == 0 || !list_matches(user_first[user])) begin
        list_misses++;
        fail($sformatf("user %0d trial list differs\n  seen    %s\n  expected%s", user,
                       list_text(current, current_length),
                       user_lists[user] ? expected_text(user_first[user]) : " none"));
      end
      return;
    end

    // find the list among the user's remaining ones
    for (int k = user_taken[user]; k < user_lists[user]; k++) begin
      if (list_matches(user_first[user] + k)) begin
        found = k;
        break;
      end
      if (!(flags & FLAG_DROPS)) break;
    end
    if (found < 0) begin
      list_misses++;
      if (user_taken[user] < user_lists[user])
        fail($sformatf("user %0d list %0d differs\n  seen    %s\n  expected%s", user,
                       user_taken[user], list_text(current, current_length),
                       expected_text(user_first[user] + user_taken[user])));
      else
        fail($sformatf("user %0d sends an unexpected list:%s", user, list_text(current, current_length)));
      if (user_taken[user] < user_lists[user]) user_taken[user]++;
      return;
    end
    user_skipped[user] += found - user_taken[user];
    user_taken[user] = found + 1;
  endfunction

  function automatic void take_word(logic [31:0] word);
    int user = word[31:28];
    int rank = word[27:25];

    words_received++;
    if (user >= USERS) fail($sformatf("report for user %0d: %08h", user, word));
    if (current_length > 0 && word[31:28] != current[0][31:28])
      fail($sformatf("list of user %0d interleaved with a word of user %0d", current[0][31:28], user));
    if (rank == 7) begin
      current[current_length] = word;
      current_length++;
      if (word[24:18] != 7'(current_length - 1))
        fail($sformatf("summary of user %0d counts %0d paths after %0d", user, word[24:18], current_length - 1));
      check_list();
      current_length = 0;
    end else begin
      if (rank != current_length || rank > 5)
        fail($sformatf("user %0d rank %0d after %0d words", user, rank, current_length));
      if (current_length < 7) begin
        current[current_length] = word;
        current_length++;
      end
    end
  endfunction

  always @(negedge rst_n) begin
    if (monitor_on && current_length > 0) fail("a list was cut by a core reset");
    current_length = 0;
  end

  always @(posedge clk) begin
    if (monitor_on) begin
      if (!rst_n && rpt_valid) fail("rpt_valid is 1 while rst_n is 0");
      if (rst_n && $realtime - core_change > clk_period && last_valid && !last_ready
          && (!rpt_valid || rpt_data !== last_data))
        fail($sformatf("report %08h withdrawn or changed before it was taken", last_data));
      if (rst_n && rpt_valid && rpt_ready) take_word(rpt_data);
    end
    last_valid <= rpt_valid && rst_n;
    last_ready <= rpt_ready;
    last_data <= rpt_data;
  end

  // finger manager
  bit     random_ready = 1'b0;
  longint stall_until = 0;
  int     stall_left = 0;

  always @(posedge clk) begin
    if (cycle < stall_until) begin
      rpt_ready <= 1'b0;
    end else if (random_ready) begin
      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
        rpt_ready <= 1'b0;
      end else if ($urandom_range(0, 399) == 0) begin
        stall_left <= $urandom_range(20, 300);
        rpt_ready <= 1'b0;
      end else begin
        rpt_ready <= $urandom_range(0, 3) != 0;
      end
    end else begin
      rpt_ready <= 1'b1;
    end
  end

  // resets
  realtime last_reset_change = -1.0e9;
  realtime core_release = 0.0;
  realtime reg_release = 0.0;

  // Drops reg_req while reg_rst_n is low, as a master in the same reset would.
  bit master_abort = 1'b0;

  task automatic pulse(int which, real start_ns, real length_ns);
    #(start_ns);
    case (which)
      0: begin rst_n = 1'b0; core_change = $realtime; end
      1: begin reg_rst_n = 1'b0; master_abort = 1'b1; end
      default: tdr_trst_n = 1'b0;
    endcase
    if (which < 2) last_reset_change = $realtime;
    #(length_ns);
    case (which)
      0: begin rst_n = 1'b1; core_change = $realtime; core_release = $realtime; end
      1: begin reg_rst_n = 1'b1; master_abort = 1'b0; reg_release = $realtime; end
      default: tdr_trst_n = 1'b1;
    endcase
    if (which < 2) last_reset_change = $realtime;
  endtask

  // Pulses the selected resets (bit 0 rst_n, 1 reg_rst_n, 2 tdr_trst_n) at
  // their minimum lengths, each starting up to skew_ns late.
  task automatic pulse_resets(logic [2:0] which, real skew_ns);
    real start [0:2];
    for (int i = 0; i < 3; i++) start[i] = skew_ns * real'($urandom_range(0, 1000)) / 1000.0;
    fork
      if (which[0]) pulse(0, start[0], 60.0);
      if (which[1]) pulse(1, start[1], 60.0);
      if (which[2]) pulse(2, start[2], 40.0);
    join
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tdr_trst_n = 1'b0;
    #(95.0 + real'($urandom_range(0, 400)) / 10.0);
    tdr_trst_n = 1'b1;
    #13.3;
    rst_n = 1'b1;
    core_release = $realtime;
    #7.9;
    reg_rst_n = 1'b1;
    reg_release = $realtime;
    last_reset_change = $realtime;
    repeat (8) @(posedge reg_clk);
    monitor_on = 1'b1;
  endtask

  // register port monitor
  bit          request_acked = 1'b0;
  logic        ack_before = 1'b0;
  logic [31:0] rdata_before = '0;

  // a request still up when reg_rst_n falls counts as a new one after it
  always @(posedge reg_req) request_acked = 1'b0;
  always @(negedge reg_rst_n) request_acked = 1'b0;

  always @(posedge reg_ack) begin
    if (monitor_on) begin
      if (!rst_n || !reg_rst_n) fail("reg_ack rose while a reset is asserted");
      if (!reg_req) fail("reg_ack rose without a request");
      if (request_acked) fail("second acknowledge for one request");
    end
    request_acked = 1'b1;
  end

  always @(negedge reg_ack)
    if (monitor_on && reg_req && reg_rst_n) fail("reg_ack fell while reg_req is 1");

  always @(posedge reg_clk) begin
    if (monitor_on && reg_rst_n && $realtime - last_reset_change > 100.0
        && reg_rdata !== rdata_before && !(reg_ack && !ack_before))
      fail($sformatf("reg_rdata changed from %08h to %08h without an acknowledge", rdata_before, reg_rdata));
    ack_before <= reg_ack;
    rdata_before <= reg_rdata;
  end

  // register master, four-phase
  int accesses = 0;

  // done stays 0 when the access is abandoned under reg_rst_n
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done);
    realtime start;
    int edges;

    done = 1'b0;
    rdata = '0;
    @(posedge reg_clk);
    while (reg_ack === 1'b1 || master_abort) @(posedge reg_clk);
    #DRIVE_NS;
    reg_addr = addr;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    start = $realtime;
    accesses++;

    // the next edge samples reg_req at 1; reg_ack must rise within 10 cycles of it
    @(posedge reg_clk);
    edges = 0;
    forever begin
      @(negedge reg_clk);
      edges++;
      if (master_abort) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) break;
      if (edges == 11 && last_reset_change < start - 100.0 && rst_n && reg_rst_n)
        fail($sformatf("no acknowledge within 10 reg_clk cycles (addr %04h)", addr));
      if (edges == 400) begin
        fail($sformatf("register access to %04h hangs", addr));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    if (write && rdata !== '0) fail($sformatf("reg_rdata %08h after a write, not 0", rdata));
    reg_req = 1'b0;
    done = 1'b1;

    // reg_ack must fall within 2 cycles of the edge that samples reg_req at 0
    start = $realtime;
    @(posedge reg_clk);
    edges = 0;
    while (reg_ack === 1'b1) begin
      @(negedge reg_clk);
      edges++;
      if (edges == 3 && last_reset_change < start - 100.0 && reg_rst_n)
        fail($sformatf("reg_ack still 1 two cycles after reg_req fell (addr %04h)", addr));
      if (edges == 400) begin
        fail("reg_ack never falls");
        return;
      end
    end
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, addr, data, unused, done);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, '0, data, done);
  endtask

  task automatic expect_read(logic [15:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s: %04h reads %08h, expected %08h", what, addr, data, value));
  endtask

  // sample driver
  int words_sent = 0;
  int edges_since_word = 1000;
  int next_op_index = NEVER;
  bit stream_done = 1'b0;

  task automatic tick();
    @(posedge clk);
    edges_since_word++;
  endtask

  // Call just after a clk edge; the word is transferred at the next one.
  task automatic present(logic [16:0] word);
    #DRIVE_NS;
    smp_valid = 1'b1;
    smp_frame = word[16];
    smp_data = word[15:0];
    @(posedge clk);
    edges_since_word = 0;
    words_sent++;
    #DRIVE_NS;
    smp_valid = 1'b0;
    smp_frame = 1'($urandom);
    smp_data = 16'($urandom);
  endtask

  // Starts resets a random 1 to 4 cycles after the last word, so that the
  // next word still meets the third clk edge after rst_n rises.
  task automatic stream_reset(logic [2:0] which, int index);
    note($sformatf("resets %03b before word %0d", which, index));
    #(clk_period * (1.0 + real'($urandom_range(0, 30)) / 10.0));
    pulse_resets(which, which == 3'b111 ? 10.0 : 0.0);
    tick();
    tick();
  endtask

  // scheduled accesses

  // PARTIALS counts at the energy stage, so it may trail the model's count,
  // which advances at the sample, by up to four sample periods of pipeline.
  localparam int PARTIALS_LAG = 4 * 30;

  int op_count = 0;
  int op_kind [0:2*MAX_OPS-1];
  int op_entry [0:2*MAX_OPS-1];
  int op_index [0:2*MAX_OPS-1];
  logic [31:0] partials_value [0:1];
  longint partials_cycle [0:1];
  realtime partials_time [0:1];
  int partials_marks = 0;
  int ops_finished = 0;

  task automatic merge_ops();
    int w = 0;
    int r = 0;
    op_count = 0;
    while (w < n_writes || r < n_reads) begin
      if (r >= n_reads || (w < n_writes && writes[w][71:48] <= reads[r][111:88])) begin
        op_kind[op_count] = 0;
        op_entry[op_count] = w;
        op_index[op_count] = writes[w][71:48];
        w++;
      end else begin
        op_kind[op_count] = 1;
        op_entry[op_count] = r;
        op_index[op_count] = reads[r][111:88];
        r++;
      end
      op_count++;
    end
    next_op_index = op_count > 0 ? op_index[0] : NEVER;
  endtask

  task automatic perform_read(logic [111:0] entry);
    logic [15:0] addr = entry[87:72];
    logic [31:0] mask = entry[71:40];
    logic [31:0] value = entry[39:8];
    logic [7:0]  kind = entry[7:0];
    logic [31:0] data;

    case (kind)
      8'd0: begin
        reg_read(addr, data);
        if ((data & mask) !== value)
          fail($sformatf("read of %04h before word %0d: %08h, expected %08h under mask %08h",
                         addr, entry[111:88], data, value, mask));
        else if (mask !== 32'hFFFF_FFFF)
          note($sformatf("%04h reads %08h before word %0d, bits %08h checked", addr, data,
                         entry[111:88], mask));
      end
      8'd1: begin
        int tries = 0;
        do begin
          reg_read(addr, data);
          tries++;
        end while ((data & mask) !== value && tries < 50);
        if ((data & mask) !== value)
          fail($sformatf("poll of %04h never gives %08h under mask %08h", addr, value, mask));
      end
      default: begin
        reg_read(addr, data);
        if (partials_marks < 2) begin
          partials_value[partials_marks] = data;
          partials_cycle[partials_marks] = cycle;
          partials_time[partials_marks] = $realtime;
          partials_marks++;
        end
        if (longint'(data) < longint'(mask) - PARTIALS_LAG || longint'(data) > longint'(value) + 30)
          fail($sformatf("PARTIALS %0d before word %0d, model gives %0d to %0d", data,
                         entry[111:88], mask, value));
      end
    endcase
  endtask

  task automatic run_ops();
    for (int k = 0; k < op_count; k++) begin
      int index = op_index[k];
      while (words_sent < index - lead && !stream_done) @(posedge clk);
      if (op_kind[k] == 0)
        reg_write(writes[op_entry[k]][47:32], writes[op_entry[k]][31:0]);
      else
        perform_read(reads[op_entry[k]]);
      if (words_sent > index && index < n_words)
        fail($sformatf("access for word %0d finished after word %0d", index, words_sent - 1));
      next_op_index = k + 1 < op_count ? op_index[k + 1] : NEVER;
      ops_finished++;
    end
  endtask

  function automatic bit all_lists_taken();
    for (int u = 0; u < USERS; u++)
      if (user_taken[u] < user_lists[u]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_stream();
    int gap_pointer = 0;
    int event_pointer = 0;
    longint start_cycle;
    logic [31:0] data;

    merge_ops();
    index_expected();
    random_ready = (flags & FLAG_RANDOM_READY) != 0;
    words_sent = 0;
    stream_done = 1'b0;
    ops_finished = 0;
    lists_received = 0;
    fork
      run_ops();
    join_none
    tick();
    start_cycle = cycle;

    for (int i = 0; i < n_words; i++) begin
      int gap = 15;

      if (gap_pointer < n_gaps && gaps[gap_pointer][31:8] == 24'(i)) begin
        gap = gaps[gap_pointer][7:0];
        gap_pointer++;
      end

      while (event_pointer < n_events && events[event_pointer][63:40] == 24'(i)) begin
        logic [7:0] kind = events[event_pointer][39:32];
        logic [31:0] arg = events[event_pointer][31:0];
        if (kind == 8'd1) stream_reset(arg[2:0], i);
        else if (kind == 8'd2) begin
          note($sformatf("rpt_ready held low for %0d cycles from word %0d", arg, i));
          stall_until = cycle + longint'(arg);
        end
        event_pointer++;
      end

      // accesses due before this word must be done
      if (next_op_index <= i) begin
        if (i > 0) fail($sformatf("word %0d waits for a register access", i));
        while (next_op_index <= i) tick();
      end

      while (edges_since_word < gap - 1) tick();
      present(samples[i]);
      if (i % 500 == 499)
        note($sformatf("word %0d of %0d, %0d lists received", i + 1, n_words, lists_received));
    end
    stream_done = 1'b1;
    note($sformatf("stream done after %0d cycles, draining", cycle - start_cycle));

    // drain
    wait (ops_finished == op_count);
    for (int c = 0; c < drain_cycles && !((flags & FLAG_DROPS) == 0 && all_lists_taken()); c++)
      @(posedge clk);
    repeat (600) @(posedge clk);

    // every list accounted for
    if (current_length != 0) fail("a list is still incomplete");
    if (flags & FLAG_DROPS) begin
      int dropped = 0;
      for (int u = 0; u < USERS; u++) dropped += user_skipped[u] + user_lists[u] - user_taken[u];
      reg_read(RPT_DROPS, data);
      note($sformatf("%0d lists received, %0d dropped, RPT_DROPS %0d", lists_received, dropped, data));
      if (data != 32'(dropped)) fail($sformatf("RPT_DROPS reads %0d, %0d lists were dropped", data, dropped));
      if (dropped == 0) fail("the stall dropped no list");
      reg_write(RPT_DROPS, 32'hFFFF_FFFF);
      expect_read(RPT_DROPS, 0, "RPT_DROPS after the clearing write");
    end else begin
      for (int u = 0; u < USERS; u++)
        if (user_taken[u] != user_lists[u])
          fail($sformatf("user %0d sent %0d of %0d lists", u, user_taken[u], user_lists[u]));
      note($sformatf("%0d lists received", lists_received));
    end

    if (partials_marks == 2) begin
      longint delta = longint'(partials_value[1] - partials_value[0]);
      longint cycles = partials_cycle[1] - partials_cycle[0];
      longint rate = (delta * 1000 + cycles / 2) / cycles;
      note($sformatf("PARTIALS advanced %0d in %0d cycles", delta, cycles));
      $display("FIGURE partials_per_kcycle %0d", rate);
      $display("FIGURE load_start_ns %0d", longint'(partials_time[0]));
      $display("FIGURE load_end_ns %0d", longint'(partials_time[1]));
    end
  endtask

  // rst_n, then one marked word at clk edge 1, 2 or 3 after the release
  task automatic run_first_edges();
    logic [31:0] data;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      @(posedge clk);
      pulse(0, DRIVE_NS + 2.0, 60.0);
      if (edge_number > 1) begin
        repeat (edge_number - 1) @(posedge clk);
        #DRIVE_NS;
      end
      smp_valid = 1'b1;
      smp_frame = 1'b1;
      smp_data = 16'h1234;
      @(posedge clk);
      #DRIVE_NS;
      smp_valid = 1'b0;
      smp_frame = 1'b0;
      repeat (40) @(posedge clk);
      reg_read(HALF_CHIP, data);
      note($sformatf("marked word at clk edge %0d after rst_n: HALF_CHIP %08h", edge_number, data));
      if (data !== (edge_number == 3 ? 32'h8000_0000 : 32'h0))
        fail($sformatf("word at clk edge %0d after rst_n rises: HALF_CHIP %08h", edge_number, data));
      expect_read(SMP_DROPS, 0, "words after rst_n");
    end
    @(posedge clk);
    pulse(0, DRIVE_NS, 60.0);
    repeat (4) @(posedge reg_clk);
  endtask

  // rst_n in each cycle of a sample period, then words at clk edges 3, 4 and 5
  // The reset clears the slot counter, so the first word is taken at once,
  // the second waits in the holding register and the third is dropped.
  task automatic run_reset_mid_period();
    for (int k = 0; k < 16; k++) begin
      @(posedge clk);
      present({1'b0, 16'h0});
      repeat (k) @(posedge clk);
      pulse(0, DRIVE_NS + 2.0, 60.0);
      repeat (2) @(posedge clk);
      present({1'b1, 16'h1111});
      present({1'b0, 16'h2222});
      present({1'b1, 16'h3333});
      repeat (40) @(posedge clk);
      expect_read(SMP_DROPS, 1, $sformatf("words after rst_n %0d cycles into a period", k));
      expect_read(HALF_CHIP, 32'h8000_0001, $sformatf("words after rst_n %0d cycles into a period", k));
      expect_read(FRAME_ERRORS, 0, $sformatf("words after rst_n %0d cycles into a period", k));
    end
    @(posedge clk);
    pulse(0, DRIVE_NS, 60.0);
    repeat (4) @(posedge reg_clk);
  endtask

  // enable written in each of the cycles around a frame boundary
  localparam int TRIAL_SHIFT = -6;
  int trial_user [0:2] = '{0, 7, 14};
  bit trial_started [0:2][0:TRIALS_MAX-1];

  // Picks a reg_clk edge at least lead_ns ahead whose phase lies 3 to 5.6 ns
  // after a clk edge, so every trial has the same crossing latency.
  function automatic real aligned_reg_edge(real lead_ns, output real clk_edge);
    real time_ns = REG_PHASE_NS + REG_PERIOD_NS * $ceil(($realtime + lead_ns - REG_PHASE_NS) / REG_PERIOD_NS);
    forever begin
      real phase = time_ns - clk_period / 2.0
                   - clk_period * $floor((time_ns - clk_period / 2.0) / clk_period);
      if (phase >= 3.0 && phase < 5.6) begin
        clk_edge = time_ns - phase;
        return time_ns;
      end
      time_ns += REG_PERIOD_NS;
    end
  endfunction

  task automatic trial_accesses(int base, int status_index, int disable_index, int trial);
    logic [31:0] data;
    while (words_sent < base + status_index) @(posedge clk);
    for (int k = 0; k < 3; k++) begin
      reg_read(user_ctrl(trial_user[k]), data);
      trial_started[k][trial] = data[1];
      if (data[0] !== 1'b1) fail($sformatf("user %0d enable reads %08h", trial_user[k], data));
    end
    while (words_sent < base + disable_index) @(posedge clk);
    reg_write(CTRL, 0);
  endtask

  task automatic run_trials();
    int pre_roll = param[0];
    int trial_length = param[1];
    int boundary_word = param[2];
    int trials = param[3];
    int status_index = param[4];
    int disable_index = param[5];

    index_expected();
    trial_mode = 1'b1;
    for (int i = 0; i < n_writes; i++) reg_write(writes[i][47:32], writes[i][31:0]);

    tick();
    for (int i = 0; i < pre_roll; i++) begin
      while (edges_since_word < 14) tick();
      present(samples[i]);
    end

    for (int t = 0; t < trials && t < TRIALS_MAX; t++) begin
      int offset = trials / 2 - 1 - t + TRIAL_SHIFT;
      int base = words_sent;
      real clk_edge;
      real reg_edge = aligned_reg_edge(800.0, clk_edge);
      real boundary_time = clk_edge + clk_period * offset;
      real marked_time = boundary_time - clk_period * 15 * boundary_word;

      for (int u = 0; u < USERS; u++) trial_lists[u] = 0;
      fork
        begin
          #(reg_edge - REG_PERIOD_NS - 2.0 - $realtime);
          reg_write(CTRL, 1);
        end
        trial_accesses(base, status_index, disable_index, t);

        // marked word at marked_time, the rest every 15 cycles
        begin
          while ($realtime + clk_period < marked_time - clk_period / 2.0) tick();
          for (int i = 0; i < trial_length; i++) begin
            while (edges_since_word < 14) tick();
            present(samples[pre_roll + i]);
          end
        end
      join

      for (int k = 0; k < 3; k++) begin
        int u = trial_user[k];
        if (trial_started[k][t] && trial_lists[u] != 1)
          fail($sformatf("trial %0d: user %0d started and sent %0d lists", t, u, trial_lists[u]));
        if (!trial_started[k][t] && trial_lists[u] != 0)
          fail($sformatf("trial %0d: user %0d waits but sent %0d lists", t, u, trial_lists[u]));
      end
      note($sformatf("trial %0d, boundary word %0d cycles after the enable request: started %0d%0d%0d",
                     t, offset, trial_started[0][t], trial_started[1][t], trial_started[2][t]));
    end

    // a user starts for every early enable and waits for every late one
    for (int k = 0; k < 3; k++) begin
      int first_wait = trials;
      for (int t = 0; t < trials; t++)
        if (!trial_started[k][t] && first_wait == trials) first_wait = t;
      for (int t = first_wait; t < trials; t++)
        if (trial_started[k][t])
          fail($sformatf("user %0d starts in trial %0d after waiting in trial %0d", trial_user[k], t, first_wait));
      if (first_wait == 0 || first_wait == trials)
        fail($sformatf("user %0d shows one outcome only; the sweep misses its boundary", trial_user[k]));
      else
        note($sformatf("user %0d: last start in trial %0d", trial_user[k], first_wait - 1));
    end
  endtask

  // register port against resets
  task automatic settle_reg_port();
    repeat (3) @(posedge reg_clk);
    while (reg_ack === 1'b1) @(posedge reg_clk);
  endtask

  // Raises reg_req so that the third reg_clk edge after the later reset
  // release samples it; reg_ack must follow within 10 cycles.
  task automatic access_at_third_edge(string what);
    logic [31:0] data;
    bit done;
    realtime released = core_release > reg_release ? core_release : reg_release;
    int edges = 0;

    while (edges < 2) begin
      @(posedge reg_clk);
      if ($realtime > released) edges++;
    end
    #DRIVE_NS;
    reg_addr = ID;
    reg_we = 1'b0;
    reg_req = 1'b1;
    @(posedge reg_clk);
    edges = 0;
    while (reg_ack !== 1'b1 && edges < 40) begin
      @(negedge reg_clk);
      edges++;
    end
    if (edges > 11) fail($sformatf("%s: access at the third edge acknowledged after %0d cycles", what, edges - 1));
    if (reg_rdata !== ID_VALUE) fail($sformatf("%s: ID reads %08h", what, reg_rdata));
    reg_req = 1'b0;
    settle_reg_port();
  endtask

  task automatic run_regreset();
    logic [31:0] data;
    bit done;

    // rst_n in each clk cycle of a write or a read
    note("rst_n swept over register transfers");
    for (int k = 0; k < 48; k++) begin
      bit write = (k % 2) == 0;
      reg_write(CFAR, 32'h5A);
      fork
        reg_access(write, CFAR, 32'hA5, data, done);
        begin
          @(posedge reg_req);
          repeat (k / 2) @(posedge clk);
          #(DRIVE_NS + 1.5);
          pulse(0, 0.0, 60.0);
        end
      join
      if (!write && data !== 32'h5A && data !== 32'h40)
        fail($sformatf("read of CFAR during rst_n gives %08h", data));
      access_at_third_edge("rst_n");
      reg_read(CFAR, data);
      if (write && data !== 32'hA5 && data !== 32'h40)
        fail($sformatf("CFAR written during rst_n reads %08h", data));
      if (!write && data !== 32'h40) fail($sformatf("CFAR after rst_n reads %08h", data));
    end

    // reg_rst_n in each reg_clk cycle of a write: whole or not at all
    note("reg_rst_n swept over register writes");
    for (int k = 0; k < 16; k++) begin
      reg_write(user_code(5), 32'h3C3C3C);
      reg_write(user_offset(5), 32'h0A5A5);
      fork
        reg_access(1'b1, user_code(5), 32'hE15A5A, data, done);
        begin
          @(posedge reg_req);
          repeat (k) @(posedge reg_clk);
          #(DRIVE_NS + 2.5);
          pulse(1, 0.0, 60.0);
        end
      join
      access_at_third_edge("reg_rst_n");
      reg_read(user_code(5), data);
      if (data !== 32'h3C3C3C && data !== 32'hE15A5A)
        fail($sformatf("USER_CODE(5) written during reg_rst_n reads %08h", data));
      expect_read(user_ctrl(5), 0, "neighbour of the write under reg_rst_n");
      expect_read(user_offset(5), 32'h0A5A5, "neighbour of the write under reg_rst_n");
      expect_read(16'h015C, 0, "neighbour of the write under reg_rst_n");
    end

    // both resets from random starts in the transfer
    note("rst_n and reg_rst_n together");
    for (int k = 0; k < 16; k++) begin
      reg_write(user_offset(5), 32'h0A5A5);
      fork
        reg_access(1'b1, user_code(5), 32'hE15A5A, data, done);
        begin
          @(posedge reg_req);
          #(real'($urandom_range(0, 2400)) / 10.0);
          fork
            pulse(0, real'($urandom_range(0, 400)) / 10.0, 60.0);
            pulse(1, real'($urandom_range(0, 400)) / 10.0, 60.0);
          join
        end
      join
      access_at_third_edge("both resets");
      reg_read(user_code(5), data);
      if (data !== 32'h0 && data !== 32'hE15A5A)
        fail($sformatf("USER_CODE(5) written during both resets reads %08h", data));
      expect_read(user_offset(5), 0, "USER_OFFSET(5) after rst_n");
      expect_read(user_ctrl(5), 0, "USER_CTRL(5) after rst_n");
    end

    // slow master: reg_req held through rst_n gets one acknowledge
    note("slow master through rst_n");
    for (int k = 0; k < 8; k++) begin
      fork
        begin
          @(posedge reg_clk);
          #DRIVE_NS;
          reg_addr = DWELL;
          reg_we = 1'b1;
          reg_wdata = 32'(k + 3);
          reg_req = 1'b1;
          repeat (44) @(posedge reg_clk);
          if (reg_ack !== 1'b1) fail("slow master never acknowledged");
          #DRIVE_NS;
          reg_req = 1'b0;
          repeat (3) @(posedge reg_clk);
          @(negedge reg_clk);
          if (reg_ack !== 1'b0) fail("reg_ack stays 1 after the slow master lowered reg_req");
        end
        begin
          @(posedge reg_req);
          repeat (3 * k) @(posedge reg_clk);
          #(DRIVE_NS + 3.3);
          pulse(0, 0.0, 60.0);
        end
      join
      settle_reg_port();
      reg_read(DWELL, data);
      if (data !== 32'(k + 3) && data !== 32'd150)
        fail($sformatf("DWELL after a slow write through rst_n reads %0d", data));
    end

    // reg_req held through reg_rst_n after reg_ack rose
    note("reg_rst_n under an acknowledged request");
    for (int k = 0; k < 8; k++) begin
      int edges;
      reg_write(CFAR, 32'(8'h30 + k));
      @(posedge reg_clk);
      #DRIVE_NS;
      reg_addr = CFAR;
      reg_we = 1'b0;
      reg_req = 1'b1;
      edges = 0;
      while (reg_ack !== 1'b1 && edges < 40) begin
        @(posedge reg_clk);
        edges++;
      end
      if (reg_rdata !== 32'(8'h30 + k)) fail($sformatf("CFAR reads %08h before reg_rst_n", reg_rdata));

      // assert reg_rst_n k cycles after the acknowledge, between reg_clk edges
      repeat (k) @(posedge reg_clk);
      #(DRIVE_NS + 2.5);
      fork
        pulse(1, 0.0, 60.0);
        begin
          // Check before the next reg_clk edge, because the reset is asserted
          // asynchronously.
          #1.0;
          if (reg_ack !== 1'b0) fail($sformatf("reg_ack still 1 after reg_rst_n fell (%0d cycles after it rose)", k));
          while (reg_rst_n !== 1'b1) begin
            @(posedge reg_clk or posedge reg_rst_n);
            if (reg_ack !== 1'b0) fail("reg_ack is 1 while reg_rst_n is 0");
          end
        end
      join

      // the held request is taken again, at the third edge after the release
      edges = 0;
      while (edges < 2) begin
        @(posedge reg_clk);
        if ($realtime > reg_release) edges++;
      end
      @(posedge reg_clk);
      edges = 0;
      while (reg_ack !== 1'b1 && edges < 40) begin
        @(negedge reg_clk);
        edges++;
      end
      if (edges > 11) fail($sformatf("request held through reg_rst_n acknowledged after %0d cycles", edges - 1));
      if (reg_rdata !== 32'(8'h30 + k))
        fail($sformatf("request held through reg_rst_n reads CFAR %08h, expected %08h", reg_rdata, 8'h30 + k));
      #DRIVE_NS;
      reg_req = 1'b0;
      settle_reg_port();
    end

    // access at the third edge after each kind of reset, no access in flight
    note("accesses at the third reg_clk edge after resets");
    for (int k = 0; k < 12; k++) begin
      case (k % 3)
        0: pulse_resets(3'b001, 0.0);
        1: pulse_resets(3'b010, 0.0);
        default: pulse_resets(3'b011, 30.0);
      endcase
      access_at_third_edge($sformatf("reset set %0d", k % 3 + 1));
      #(real'($urandom_range(0, 200)) / 10.0);
    end
    note($sformatf("%0d register accesses", accesses));
  endtask

  // test data register, driven as the chip's TAP does
  task automatic dr_scan(input logic [14:0] data_in, output logic [14:0] data_out);
    @(posedge tdr_tck);
    #DRIVE_NS;
    tdr_sel = 1'b1;
    tdr_capture = 1'b1;
    @(posedge tdr_tck);
    #DRIVE_NS;
    tdr_capture = 1'b0;
    tdr_shift = 1'b1;
    for (int i = 0; i < 15; i++) begin
      @(negedge tdr_tck);
      data_out[i] = tdr_tdo;
      tdr_tdi = data_in[i];
      @(posedge tdr_tck);
      #DRIVE_NS;
      if (i == 14) tdr_shift = 1'b0;
    end
    @(posedge tdr_tck);
    #DRIVE_NS;
    tdr_update = 1'b1;
    @(posedge tdr_tck);
    #DRIVE_NS;
    tdr_update = 1'b0;
  endtask

  task automatic run_bist();
    logic [14:0] captured;
    logic [31:0] data;
    bit seen_running = 1'b0;
    int polls = 0;

    expect_read(BIST, 0, "BIST after reset");
    tck_running = 1'b1;
    repeat (4) @(posedge tdr_tck);

    // start BIST: bist_run 1, test_mode 0
    note("BIST started through the test data register");
    dr_scan(15'b10, captured);
    if (captured[1:0] !== 2'b00) fail($sformatf("first capture %015b", captured));
    while (polls < 100) begin
      #2000.0;
      reg_read(BIST, data);
      polls++;
      if (data[17]) seen_running = 1'b1;
      if (data[16]) break;
    end
    note($sformatf("BIST register %08h after %0d polls", data, polls));
    if (!seen_running) fail("BIST never reads running");
    if (data !== 32'h0001_0000) fail($sformatf("BIST register %08h at the end, expected done and no fail", data));

    // capture: done 1, bist_run 1, no fail bit
    dr_scan(15'b10, captured);
    note($sformatf("capture after BIST %015b", captured));
    if (captured !== 15'b000000000000_110) fail($sformatf("capture after BIST %015b", captured));

    // clear the test bits
    dr_scan(15'b00, captured);
    dr_scan(15'b00, captured);
    if (captured[1:0] !== 2'b00) fail($sformatf("bist_run still set after clearing: %015b", captured));
    reg_read(BIST, data);
    if ((data & 32'h0002_0FFF) !== 0) fail($sformatf("BIST register %08h after bist_run falls", data));

    // count two words, so that test mode has a state to keep
    @(posedge clk);
    present({1'b1, 16'h0});
    repeat (14) @(posedge clk);
    present({1'b0, 16'h0});
    repeat (40) @(posedge clk);
    expect_read(HALF_CHIP, 32'h8000_0001, "HALF_CHIP before test mode");

    // test_mode set, then cleared by tdr_trst_n; capture at the third tck edge
    note("test_mode set and cleared by tdr_trst_n");
    dr_scan(15'b01, captured);
    dr_scan(15'b01, captured);
    if (captured[1:0] !== 2'b01) fail($sformatf("test_mode does not read back: %015b", captured));

    // Both roots carry the idle scan_clk now, so neither the words nor the
    // request may reach a register.
    note("samples and a register request during test mode");
    fork
      for (int i = 0; i < 4; i++) begin
        repeat (14) @(posedge clk);
        present({1'b0, 16'h0});
      end
      begin
        @(posedge reg_clk);
        #DRIVE_NS;
        reg_addr = ID;
        reg_we = 1'b0;
        reg_req = 1'b1;
        repeat (30) begin
          @(negedge reg_clk);
          if (reg_ack !== 1'b0) fail("reg_ack rose during test mode");
        end
        reg_req = 1'b0;
      end
    join
    repeat (20) @(posedge clk);

    @(negedge tdr_tck);
    pulse(2, 3.0, 40.0);
    @(posedge tdr_tck);
    dr_scan(15'b00, captured);
    if (captured[1:0] !== 2'b00) fail($sformatf("tdr_trst_n leaves %015b", captured));
    repeat (4) @(posedge reg_clk);
    expect_read(HALF_CHIP, 32'h8000_0001, "HALF_CHIP after words during test mode");
    expect_read(SMP_DROPS, 0, "SMP_DROPS after words during test mode");

    // The release passes two tck flops, so shifts at the first two edges
    // after tdr_trst_n are lost and the one at the third enters bit 14.
    note("shift from the first tck edge after tdr_trst_n");
    @(negedge tdr_tck);
    pulse(2, 3.0, 40.0);
    #DRIVE_NS;
    tdr_sel = 1'b1;
    tdr_shift = 1'b1;
    tdr_tdi = 1'b1;
    for (int edge_number = 1; edge_number <= 17; edge_number++) begin
      @(posedge tdr_tck);
      #DRIVE_NS;
      if (edge_number == 3) tdr_tdi = 1'b0;
      if (edge_number >= 16 && tdr_tdo !== 1'(edge_number == 17))
        fail($sformatf("tdo %b after tck edge %0d; only the shift at the third edge may arrive", tdr_tdo,
                       edge_number));
    end
    tdr_shift = 1'b0;
    tdr_sel = 1'b0;
    tck_running = 1'b0;

    // back to functional mode
    #100.0;
    pulse_resets(3'b011, 0.0);
    repeat (4) @(posedge reg_clk);
    expect_read(ID, ID_VALUE, "ID after test mode");
    expect_read(BIST, 0, "BIST after rst_n");
  endtask

  // register map against its reset values and a register model
  logic [31:0] model_value [0:127];

  function automatic int slot_of(logic [15:0] addr);
    if (addr < 16'h0030) return addr[5:2];
    if (addr >= 16'h0100 && addr < 16'h0100 + 16 * USERS && addr[3:2] != 2'b11)
      return 16 + (addr - 16'h0100) / 16 * 4 + addr[3:2];
    return -1;
  endfunction

  function automatic void model_write(logic [15:0] addr, logic [31:0] data);
    int slot = slot_of({addr[15:2], 2'b00});
    logic [15:0] word = {addr[15:2], 2'b00};
    if (slot < 0) return;
    case (word)
      CTRL: model_value[slot] = data & 32'h1;
      DWELL: model_value[slot] = data & 32'h7FF;
      CFAR: model_value[slot] = data & 32'hFF;
      ESHIFT: model_value[slot] = data & 32'hF;
      SMP_DROPS, RPT_DROPS, FRAME_ERRORS: model_value[slot] = 0;
      default: begin
        if (word >= 16'h0100) begin
          int field = word[3:2];
          int user_slot = slot - field;
          bit enabled = model_value[user_slot][0];
          if (field == 0) model_value[slot] = data & 32'h1;
          else if (field == 1 && !enabled) model_value[slot] = data & 32'hFF_FFFF;
          else if (field == 2 && !enabled && (data & 32'h1_FFFF) < FRAME_HALF_CHIPS)
            model_value[slot] = data & 32'h1_FFFF;
        end
      end
    endcase
  endfunction

  function automatic logic [31:0] model_read(logic [15:0] addr);
    int slot = slot_of({addr[15:2], 2'b00});
    return slot < 0 ? 32'h0 : model_value[slot];
  endfunction

  function automatic logic [15:0] random_address();
    logic [15:0] addr;
    case ($urandom_range(0, 9))
      0, 1: addr = 16'(4 * $urandom_range(0, 11));
      2, 3, 4, 5: addr = 16'h0100 + 16'(16 * $urandom_range(0, USERS - 1) + 4 * $urandom_range(0, 2));
      6: addr = 16'h0100 + 16'(16 * $urandom_range(0, USERS - 1) + 12);
      7: addr = 16'(4 * $urandom_range(12, 63));
      8: addr = 16'h0100 + 16'(4 * $urandom_range(60, 255));
      default: addr = 16'($urandom);
    endcase
    return {addr[15:2], 2'($urandom)};
  endfunction

  function automatic logic [31:0] random_data(logic [15:0] addr);
    logic [31:0] data = $urandom;
    case ($urandom_range(0, 3))
      0: data = data & 32'h1;
      1: data = data & 32'h1_FFFF;
      default: ;
    endcase
    // offsets with bits above 16 are left to the directed checks
    if (addr >= 16'h0100 && addr < 16'h0100 + 16 * USERS && addr[3:2] == 2'b10) data &= 32'h1_FFFF;
    return data;
  endfunction

  task automatic run_register_map();
    logic [31:0] data;
    logic [15:0] addr;
    logic [15:0] unlisted [0:11] = '{16'h002C, 16'h0030, 16'h0040, 16'h00FC, 16'h010C, 16'h01EC,
                                      16'h01F0, 16'h01FC, 16'h0200, 16'h0400, 16'h8000, 16'hFFFC};

    note("register reset values");
    foreach (model_value[i]) model_value[i] = 0;
    model_value[slot_of(ID)] = ID_VALUE;
    model_value[slot_of(DWELL)] = 150;
    model_value[slot_of(CFAR)] = 32'h40;
    for (int a = 0; a < 16'h0030; a += 4) expect_read(16'(a), model_read(16'(a)), "reset value");
    for (int u = 0; u < USERS; u++)
      for (int f = 0; f < 3; f++) expect_read(16'h0100 + 16'(16 * u + 4 * f), 0, "user reset value");
    foreach (unlisted[i]) expect_read(unlisted[i], 0, "unlisted address");
    for (int b = 1; b < 4; b++) expect_read(16'(b), ID_VALUE, "ID with address bits 1:0 set");

    // offset range
    note("USER_OFFSET limits");
    reg_write(user_offset(3), FRAME_HALF_CHIPS - 1);
    expect_read(user_offset(3), FRAME_HALF_CHIPS - 1, "offset 76,799");
    reg_write(user_offset(3), FRAME_HALF_CHIPS);
    expect_read(user_offset(3), FRAME_HALF_CHIPS - 1, "offset 76,800 is ignored");
    reg_write(user_offset(3), 32'h1_FFFF);
    expect_read(user_offset(3), FRAME_HALF_CHIPS - 1, "offset 131,071 is ignored");
    model_value[slot_of(user_offset(3))] = FRAME_HALF_CHIPS - 1;

    // random traffic against the model
    note("random register traffic");
    for (int k = 0; k < 500; k++) begin
      addr = random_address();
      if ($urandom_range(0, 1)) begin
        data = random_data(addr);
        reg_write(addr, data);
        model_write(addr, data);
      end else begin
        reg_read(addr, data);
        if (data !== model_read(addr))
          fail($sformatf("register %04h reads %08h, model %08h", addr, data, model_read(addr)));
      end
    end
    for (int a = 0; a < 16'h0030; a += 4) expect_read(16'(a), model_read(16'(a)), "after random traffic");
    for (int u = 0; u < USERS; u++)
      for (int f = 0; f < 3; f++) begin
        addr = 16'h0100 + 16'(16 * u + 4 * f);
        expect_read(addr, model_read(addr), "user register after random traffic");
      end

    // rst_n returns every register to its reset value
    reg_write(ESHIFT, 32'h9);
    pulse_resets(3'b001, 0.0);
    repeat (4) @(posedge reg_clk);
    expect_read(DWELL, 150, "DWELL after rst_n");
    expect_read(CFAR, 32'h40, "CFAR after rst_n");
    expect_read(ESHIFT, 0, "ESHIFT after rst_n");
    expect_read(CTRL, 0, "CTRL after rst_n");
    for (int u = 0; u < USERS; u++) expect_read(user_code(u), 0, "USER_CODE after rst_n");
    note($sformatf("%0d register accesses", accesses));
  endtask

  // end of each case, where extra monitors bound into the design report
  event case_end;

  task automatic finish_case();
    -> case_end;
    @(posedge clk);
  endtask

  // A profile entry that the next dwell overwrites before the scan's second
  // pass reads it changes the list, and the case puts a reported path at
  // delay 0 of every user, the first entry that the next dwell writes.
  bit deadline_missed = 1'b0;

  task automatic check_scan_deadline(int misses_before);
    if (list_misses != misses_before || !all_lists_taken()) begin
      deadline_missed = 1'b1;
      fail($sformatf("scan deadline: %0d lists of the worst alignment differ from the model's or are missing",
                     list_misses - misses_before));
    end else begin
      note("scan deadline met: every list of the worst alignment matches its finished profile");
    end
  endtask

  // run selection
  longint run_start_cycle;
  longint watchdog_end = 0;

  always @(posedge clk)
    if (watchdog_end > 0 && cycle > watchdog_end) begin
      $display("BENCH FAIL %s: watchdog in case %s after %0d cycles", test, case_name, cycle - run_start_cycle);
      $finish;
    end

  // Starts the next case of a run from a fresh core and port reset. The
  // bench has twelve runs at most, so a case can follow another in one run.
  task automatic next_case(input string name, output bit loaded);
    int errors_before = errors;
    note($sformatf("case %s done, next case %s", case_name, name));
    finish_case();
    case_name = name;
    load_case();
    loaded = errors == errors_before;
    if (!loaded) return;
    watchdog_end = cycle + longint'(watchdog_cycles);
    pulse_resets(3'b011, 0.0);
    repeat (4) @(posedge reg_clk);
  endtask

  initial begin
    int seed = 1;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_name = test;
    note($sformatf("start, clk period %0.2f ns, seed %0d", clk_period, seed));
    load_case();
    if (errors != 0) begin
      $display("BENCH FAIL %s: case files unusable", test);
      $finish;
    end
    watchdog_end = longint'(watchdog_cycles);

    if (errors == 0) initial_reset();
    run_start_cycle = cycle;
    if (errors == 0) case (test)
      "workload", "delays", "ready", "gaps", "frame", "user_ctrl": run_stream();
      "dwell": begin
        int misses_before;
        bit loaded;
        run_stream();
        next_case("scan_deadline", loaded);
        misses_before = list_misses;
        if (loaded) begin
          run_stream();
          check_scan_deadline(misses_before);
        end
      end
      "regreset": run_regreset();
      "boundary": run_trials();
      "resets": begin
        run_first_edges();
        run_reset_mid_period();
        run_stream();
      end
      "bist": run_bist();
      "registers": begin
        run_register_map();
        run_stream();
      end
      default: fail("unknown test");
    endcase

    repeat (20) @(posedge clk);
    $display("FIGURE cycles %0d", cycle - run_start_cycle);
    finish_case();
    if (deadline_missed)
      $error("scan deadline missed: a profile entry overwritten by the next dwell before its scan read changes the list");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  end

endmodule
