// Scan shift and test mode testbench

`timescale 1ns/10ps

module scan_tb;

  `include "srams.svh"
  `include "clock_gates.svh"

  localparam real CLK_PERIOD_NS = 8.68;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real SCAN_PERIOD_NS = 20.0;
  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int MAX_CHAIN = 4096;
  localparam int ENABLE_PINS = 3 * RAM_COUNT + 3 * TWO_PORT_RAMS;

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

  `include "tdr_access.svh"

  // functional clocks run until test mode is entered
  bit functional_clocks = 1'b1;

  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      if (functional_clocks || clk) clk = ~clk;
    end
  end

  initial begin
    #7.37;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      if (functional_clocks || reg_clk) reg_clk = ~reg_clk;
    end
  end

  initial begin
    #3.1;
    forever #(TCK_PERIOD_NS / 2.0) tdr_tck = ~tdr_tck;
  end

  // failures
  int errors = 0;
  int seed = 1;

  function automatic void note(string text);
    $display("scan_tb: %s", text);
    $fflush();
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("scan_tb: FAIL %s (%0.3f us)", text, $realtime / 1000.0);
    $fflush();
  endfunction

  // macro enables: every one must stay 0 in test mode
  wire [ENABLE_PINS-1:0] enables = {
    `RAMS_2P(B_BIST_EN), `RAMS_2P(B_BIST_MEN), `RAMS_2P(B_MEN),
    `RAMS_ALL(A_BIST_EN), `RAMS_ALL(A_BIST_MEN), `RAMS_ALL(A_MEN)
  };

  function automatic string enable_name(int index);
    string pins [0:5] = '{"A_MEN", "A_BIST_MEN", "A_BIST_EN", "B_MEN", "B_BIST_MEN", "B_BIST_EN"};
    if (index < 3 * RAM_COUNT) return $sformatf("macro %0d %s", index % RAM_COUNT, pins[index / RAM_COUNT]);
    index -= 3 * RAM_COUNT;
    return $sformatf("macro %0d %s", index % TWO_PORT_RAMS, pins[3 + index / TWO_PORT_RAMS]);
  endfunction

  bit enables_armed = 1'b0;
  int enable_samples = 0;
  int enable_changes = 0;
  int enable_faults = 0;

  task automatic judge_enables(string when);
    if (enables !== '0) begin
      enable_faults++;
      for (int pin = 0; pin < ENABLE_PINS; pin++) begin
        if (enables[pin] !== 1'b0) fail($sformatf("%s is %b %s", enable_name(pin), enables[pin], when));
      end
    end
  endtask

  always @(enables) begin
    if (enables_armed) begin
      enable_changes++;
      judge_enables("after a change");
    end
  end

  always @(scan_clk or tdr_tck) begin
    if (enables_armed) begin
      enable_samples++;
      judge_enables("at a clock edge");
    end
  end

  // ungated requests, to show that the logic behind the gating moves
  wire [RAM_COUNT+TWO_PORT_RAMS-1:0] requests = {`RAMS_2P(B_REN), `RAMS_ALL(A_WEN)};
  int request_changes = 0;

  always @(requests) begin
    if (enables_armed) request_changes++;
  end

  // clock gates: each fires on the edges of one shift phase only
  wire [`CLOCK_GATE_COUNT-1:0] gate_clocks = `CLOCK_GATE_CLOCKS;
  logic [`CLOCK_GATE_COUNT-1:0] fired = '0;
  int gate_phase [`CLOCK_GATE_COUNT];
  int gate_pulses [`CLOCK_GATE_COUNT];
  int phase_edges [GROUPS];
  int gate_faults = 0;

  for (genvar gate = 0; gate < `CLOCK_GATE_COUNT; gate++) begin : gate_watch
    always @(posedge gate_clocks[gate]) fired[gate] = 1'b1;
  end

  // per chain results
  int chain_length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown_out [CHAINS];
  int stagger_faults [CHAINS];

  // one scan_clk cycle: inputs set, rising edge, outputs read before the next cycle
  int edge_in_shift = -1;

  task automatic scan_cycle(input logic enable, input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] after);
    logic [CHAINS-1:0] previous;
    int phase;
    previous = scan_out;
    scan_en = enable;
    scan_in = data;
    edge_in_shift = enable ? edge_in_shift + 1 : -1;
    fired = '0;
    #(SCAN_PERIOD_NS / 2.0);
    scan_clk = 1'b1;
    #(SCAN_PERIOD_NS / 2.0);
    scan_clk = 1'b0;
    after = scan_out;
    if (!enable) return;

    // check the gates and the chains against the phase of this edge
    phase = edge_in_shift % GROUPS;
    phase_edges[phase]++;
    for (int gate = 0; gate < `CLOCK_GATE_COUNT; gate++) begin
      if (fired[gate] !== 1'b1) continue;
      gate_pulses[gate]++;
      if (gate_phase[gate] < 0) begin
        gate_phase[gate] = phase;
      end else if (gate_phase[gate] != phase) begin
        gate_faults++;
        if (gate_faults <= 5) fail($sformatf("clock gate %0d fired at phases %0d and %0d", gate, gate_phase[gate], phase));
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain / GROUPS != phase && after[chain] !== previous[chain]) begin
        stagger_faults[chain]++;
      end
    end
  endtask

  // one shift of every chain: four edges, group g on edge g
  // Chains that are not clocked on an edge see random data, so a chain that
  // moves on another group's edge takes wrong bits.
  task automatic shift_all(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] result);
    logic [CHAINS-1:0] after;
    logic [CHAINS-1:0] mask;
    for (int group = 0; group < GROUPS; group++) begin
      mask = CHAINS'(4'hF) << (GROUPS * group);
      scan_cycle(1'b1, (data & mask) | (CHAINS'($random(seed)) & ~mask), after);
      result = (result & ~mask) | (after & mask);
    end
  endtask

  // capture edges with random functional inputs
  task automatic capture(int edges);
    logic [CHAINS-1:0] after;
    for (int count = 0; count < edges; count++) begin
      smp_valid = $random(seed);
      smp_frame = $random(seed);
      smp_data = $random(seed);
      rpt_ready = $random(seed);
      reg_req = $random(seed);
      reg_we = $random(seed);
      reg_addr = $random(seed);
      reg_wdata = $random(seed);
      scan_cycle(1'b0, CHAINS'($random(seed)), after);
    end
  endtask

  // find each chain's length: flush zeros, then time a single one
  task automatic measure_lengths(int max_length);
    logic [CHAINS-1:0] result;
    logic [CHAINS-1:0] found;
    for (int shift = 0; shift < max_length; shift++) shift_all('0, result);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (result[chain] !== 1'b0) note($sformatf("chain %0d reads %b after %0d zeros", chain, result[chain], max_length));
    end
    found = '0;
    for (int shift = 0; shift < max_length && found !== '1; shift++) begin
      shift_all(shift == 0 ? '1 : '0, result);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!found[chain] && result[chain] === 1'b1) begin
          found[chain] = 1'b1;
          chain_length[chain] = shift + 1;
        end
      end
      if (shift % 256 == 255) note($sformatf("marker shift %0d, %0d chains found", shift + 1, $countones(found)));
    end
  endtask

  // shift a random pattern through, twice the longest chain, and compare
  logic [CHAINS-1:0] sent [2 * MAX_CHAIN];

  task automatic compare_pattern(int longest);
    logic [CHAINS-1:0] result;
    int index;
    for (int shift = 0; shift < 2 * longest; shift++) begin
      sent[shift] = CHAINS'($random(seed));
      shift_all(sent[shift], result);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_length[chain] <= 0) continue;
        index = shift - chain_length[chain] + 1;
        if (index < 0) continue;
        compared[chain]++;
        if ($isunknown(result[chain])) unknown_out[chain]++;
        if (result[chain] !== sent[index][chain]) mismatches[chain]++;
      end
      if (shift % 256 == 255) note($sformatf("pattern shift %0d of %0d", shift + 1, 2 * longest));
    end
  endtask

  initial begin
    logic [TDR_BITS-1:0] captured;
    logic [CHAINS-1:0] result;
    bit macros_only;
    int given_length;
    int max_length;
    int patterns;
    int load_shifts;
    int longest;
    int chains_passed;
    int by_phase [GROUPS];
    string line;
    string phase_file;
    int handle;

    macros_only = $test$plusargs("macros_only");
    longest = 0;
    given_length = 0;
    max_length = 1024;
    patterns = 3;
    load_shifts = 600;
    void'($value$plusargs("chain_length=%d", given_length));
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("load_shifts=%d", load_shifts));
    void'($value$plusargs("seed=%d", seed));
    if (given_length > MAX_CHAIN || max_length > MAX_CHAIN) begin
      fail($sformatf("chain length above %0d", MAX_CHAIN));
      max_length = MAX_CHAIN;
      given_length = 0;
    end
    for (int gate = 0; gate < `CLOCK_GATE_COUNT; gate++) begin
      gate_phase[gate] = -1;
      gate_pulses[gate] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = given_length;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown_out[chain] = 0;
      stagger_faults[chain] = 0;
    end
    for (int phase = 0; phase < GROUPS; phase++) phase_edges[phase] = 0;
    note($sformatf("%0d clock gates watched, seed %0d", `CLOCK_GATE_COUNT, seed));

    // functional resets, then stop the functional clocks
    #40.0;
    tdr_trst_n = 1'b1;
    #20.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    functional_clocks = 1'b0;
    #40.0;

    // test_mode 1 with scan_clk low
    dr_scan(15'b01, captured);
    dr_scan(15'b01, captured);
    if (captured[1:0] !== 2'b01) fail($sformatf("test_mode does not read back: %015b", captured));
    enables_armed = 1'b1;
    judge_enables("on entering test mode");
    note("test mode entered through the test data register, macro enables watched");

    if (!macros_only) begin
      // chain lengths from the argument or by flushing
      if (given_length == 0) begin
        note($sformatf("measuring chain lengths, at most %0d", max_length));
        measure_lengths(max_length);
      end else begin
        note($sformatf("chain length %0d given", given_length));
      end
      longest = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_length[chain] > longest) longest = chain_length[chain];
      end

      // pattern through every chain
      if (longest > 0) begin
        compare_pattern(longest);
      end else begin
        note("no chain has a length, pattern skipped");
      end
      scan_cycle(1'b0, '0, result);
    end

    // loads and captures with random data
    if (longest > 0) load_shifts = longest;
    for (int pattern = 0; pattern < patterns; pattern++) begin
      for (int shift = 0; shift < load_shifts; shift++) shift_all(CHAINS'($random(seed)), result);
      capture(1 + pattern % 2);
      note($sformatf("pattern %0d of %0d loaded (%0d shifts) and captured", pattern + 1, patterns, load_shifts));
    end
    scan_en = 1'b0;
    #(SCAN_PERIOD_NS);

    // leave test mode, where the functional enables return
    enables_armed = 1'b0;
    dr_scan(15'b00, captured);

    // clock gate summary
    for (int phase = 0; phase < GROUPS; phase++) by_phase[phase] = 0;
    for (int gate = 0; gate < `CLOCK_GATE_COUNT; gate++) begin
      if (gate_phase[gate] < 0) begin
        gate_faults++;
        fail($sformatf("clock gate %0d never fired in shift", gate));
      end else begin
        by_phase[gate_phase[gate]]++;
        if (gate_pulses[gate] != phase_edges[gate_phase[gate]]) begin
          gate_faults++;
          fail($sformatf("clock gate %0d fired %0d times on %0d edges of phase %0d", gate, gate_pulses[gate],
            phase_edges[gate_phase[gate]], gate_phase[gate]));
        end
      end
    end
    if ($value$plusargs("phase_file=%s", phase_file)) begin
      handle = $fopen(phase_file, "w");
      for (int gate = 0; gate < `CLOCK_GATE_COUNT; gate++) $fdisplay(handle, "%0d %0d", gate, gate_phase[gate]);
      $fclose(handle);
      note($sformatf("clock gate phases written to %s", phase_file));
    end
    note($sformatf("clock gates by shift phase 0 to 3: %0d %0d %0d %0d, %0d faults, shift edges %0d",
      by_phase[0], by_phase[1], by_phase[2], by_phase[3], gate_faults,
      phase_edges[0] + phase_edges[1] + phase_edges[2] + phase_edges[3]));

    // macro enable summary
    note($sformatf("macro enables: %0d pins, %0d edges sampled, %0d changes, %0d faults",
      ENABLE_PINS, enable_samples, enable_changes, enable_faults));
    note($sformatf("ungated A_WEN and B_REN pins changed %0d times meanwhile", request_changes));

    // chain summary
    if (!macros_only) begin
      chains_passed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        line = $sformatf("chain %0d (group %0d):", chain, chain / GROUPS);
        if (chain_length[chain] <= 0) begin
          line = {line, $sformatf(" no marker within %0d shifts", max_length)};
        end else begin
          line = {line, $sformatf(" length %0d, %0d bits compared, %0d mismatches, %0d unknown",
            chain_length[chain], compared[chain], mismatches[chain], unknown_out[chain])};
        end
        line = {line, $sformatf(", %0d changes on other groups' edges", stagger_faults[chain])};
        if (chain_length[chain] > 0 && compared[chain] >= chain_length[chain] && mismatches[chain] == 0
            && stagger_faults[chain] == 0) begin
          chains_passed++;
          note({line, ": pass"});
        end else begin
          fail(line);
        end
      end
      note($sformatf("chains: %0d of %0d pass", chains_passed, CHAINS));
    end

    if (errors == 0) begin
      note("PASS");
    end else begin
      note($sformatf("FAIL (%0d errors)", errors));
    end
    $finish;
  end

endmodule
