// Memory BIST testbench

`timescale 1ns/10ps

module bist_tb;

  `include "srams.svh"

  localparam real CLK_PERIOD_NS = 8.68;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real POLL_NS = 1000.0;
  localparam logic [14:0] RUN = 15'b000_0000_0000_0010;
  localparam logic [14:0] STOP = 15'b000_0000_0000_0000;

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

  // clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #7.37;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    #3.1;
    forever #(TCK_PERIOD_NS / 2.0) tdr_tck = ~tdr_tck;
  end

  // settings
  int fault_ram = -1;
  string fault_pin = "";
  int seed = 1;
  real timeout_us = 200.0;
  int errors = 0;

  function automatic void note(string text);
    $display("bist_tb: %s", text);
    $fflush();
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("bist_tb: FAIL %s (%0.3f us)", text, $realtime / 1000.0);
    $fflush();
  endfunction

  function automatic string bits_of(logic [RAM_COUNT-1:0] fail_bits);
    string text = "";
    for (int ram = 0; ram < RAM_COUNT; ram++) begin
      if (fail_bits[ram] !== 1'b0) text = {text, $sformatf(" %0d=%b", ram, fail_bits[ram])};
    end
    if (text == "") text = " none";
    return text;
  endfunction

  // fill every array with random words, as after power-up
  task automatic fill_arrays();
    for (int address = 0; address < RAM_WORDS; address++) begin
      `RAM_0(`CORE_2P.`ARRAY_2P[address]) = $random(seed);
      `RAM_1(`CORE_2P.`ARRAY_2P[address]) = $random(seed);
      `RAM_2(`CORE_2P.`ARRAY_2P[address]) = $random(seed);
      `RAM_3(`CORE_2P.`ARRAY_2P[address]) = $random(seed);
      `RAM_4(`CORE_2P.`ARRAY_2P[address]) = $random(seed);
      `RAM_5(`CORE_2P.`ARRAY_2P[address]) = $random(seed);
      `RAM_6(`CORE_2P.`ARRAY_2P[address]) = $random(seed);
      `RAM_7(`CORE_2P.`ARRAY_2P[address]) = $random(seed);
      `RAM_8(`CORE_1P.`ARRAY_1P[address]) = $random(seed);
      `RAM_9(`CORE_1P.`ARRAY_1P[address]) = $random(seed);
      `RAM_10(`CORE_1P.`ARRAY_1P[address]) = $random(seed);
      `RAM_11(`CORE_1P.`ARRAY_1P[address]) = $random(seed);
    end
  endtask

  // hold one BIST pin of one macro low
  // Icarus merges a port with the net outside it, and the netlist shares
  // these nets between macros, so a force on the pin would hold every macro
  // on the net. The force goes on the model's own select behind the pin
  // instead, which passes the BIST pin for the whole run (BIST_EN is 1).
  task automatic inject_fault();
    if (fault_pin == "A_BIST_WEN") begin
      case (fault_ram)
        0: force `RAM_0(`CORE_2P.A_WEN_MUX) = 1'b0;
        1: force `RAM_1(`CORE_2P.A_WEN_MUX) = 1'b0;
        2: force `RAM_2(`CORE_2P.A_WEN_MUX) = 1'b0;
        3: force `RAM_3(`CORE_2P.A_WEN_MUX) = 1'b0;
        4: force `RAM_4(`CORE_2P.A_WEN_MUX) = 1'b0;
        5: force `RAM_5(`CORE_2P.A_WEN_MUX) = 1'b0;
        6: force `RAM_6(`CORE_2P.A_WEN_MUX) = 1'b0;
        7: force `RAM_7(`CORE_2P.A_WEN_MUX) = 1'b0;
        8: force `RAM_8(`CORE_1P.WEN_MUX) = 1'b0;
        9: force `RAM_9(`CORE_1P.WEN_MUX) = 1'b0;
        10: force `RAM_10(`CORE_1P.WEN_MUX) = 1'b0;
        11: force `RAM_11(`CORE_1P.WEN_MUX) = 1'b0;
        default: fail($sformatf("no macro %0d", fault_ram));
      endcase
    end else if (fault_pin == "B_BIST_ADDR0") begin
      case (fault_ram)
        0: force `RAM_0(`CORE_2P.B_ADDR_MUX[0]) = 1'b0;
        1: force `RAM_1(`CORE_2P.B_ADDR_MUX[0]) = 1'b0;
        2: force `RAM_2(`CORE_2P.B_ADDR_MUX[0]) = 1'b0;
        3: force `RAM_3(`CORE_2P.B_ADDR_MUX[0]) = 1'b0;
        4: force `RAM_4(`CORE_2P.B_ADDR_MUX[0]) = 1'b0;
        5: force `RAM_5(`CORE_2P.B_ADDR_MUX[0]) = 1'b0;
        6: force `RAM_6(`CORE_2P.B_ADDR_MUX[0]) = 1'b0;
        7: force `RAM_7(`CORE_2P.B_ADDR_MUX[0]) = 1'b0;
        default: fail($sformatf("macro %0d has no port B", fault_ram));
      endcase
    end else if (fault_pin == "A_BIST_ADDR0") begin
      case (fault_ram)
        0: force `RAM_0(`CORE_2P.A_ADDR_MUX[0]) = 1'b0;
        1: force `RAM_1(`CORE_2P.A_ADDR_MUX[0]) = 1'b0;
        2: force `RAM_2(`CORE_2P.A_ADDR_MUX[0]) = 1'b0;
        3: force `RAM_3(`CORE_2P.A_ADDR_MUX[0]) = 1'b0;
        4: force `RAM_4(`CORE_2P.A_ADDR_MUX[0]) = 1'b0;
        5: force `RAM_5(`CORE_2P.A_ADDR_MUX[0]) = 1'b0;
        6: force `RAM_6(`CORE_2P.A_ADDR_MUX[0]) = 1'b0;
        7: force `RAM_7(`CORE_2P.A_ADDR_MUX[0]) = 1'b0;
        8: force `RAM_8(`CORE_1P.ADDR_MUX[0]) = 1'b0;
        9: force `RAM_9(`CORE_1P.ADDR_MUX[0]) = 1'b0;
        10: force `RAM_10(`CORE_1P.ADDR_MUX[0]) = 1'b0;
        11: force `RAM_11(`CORE_1P.ADDR_MUX[0]) = 1'b0;
        default: fail($sformatf("no macro %0d", fault_ram));
      endcase
    end else begin
      fail($sformatf("unknown fault pin '%s'", fault_pin));
    end
    note($sformatf("%s of macro %0d held low", fault_pin, fault_ram));
  endtask

  // check one capture against the expected bits
  function automatic void check_capture(string when, logic [14:0] captured, logic [14:0] expected);
    if ($isunknown(captured)) fail($sformatf("%s: capture %015b has unknown bits", when, captured));
    if (captured !== expected) begin
      fail($sformatf("%s: capture %015b, expected %015b (fail bits set:%s)", when, captured, expected,
        bits_of(captured[14:3])));
    end
  endfunction

  initial begin
    logic [14:0] captured;
    logic [14:0] expected;
    logic [RAM_COUNT-1:0] expected_fail;
    realtime started;
    realtime finished;
    int polls;

    void'($value$plusargs("fault_ram=%d", fault_ram));
    void'($value$plusargs("fault_pin=%s", fault_pin));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    polls = 0;
    expected_fail = fault_ram >= 0 ? RAM_COUNT'(1) << fault_ram : '0;

    // power-up contents and the fault
    note($sformatf("arrays filled with random words (seed %0d)", seed));
    fill_arrays();
    if (fault_ram >= 0) inject_fault();

    // resets at their minimum lengths
    #40.0;
    tdr_trst_n = 1'b1;
    #20.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge tdr_tck);
    repeat (4) @(posedge clk);
    note("resets released");

    // start: bist_run 1, test_mode 0
    dr_scan(RUN, captured);
    started = $realtime;
    check_capture("before the run", captured, '0);
    note("bist_run set through the test data register");

    // poll done through the capture
    do begin
      #POLL_NS;
      dr_scan(RUN, captured);
      polls++;
      if ($isunknown(captured)) begin
        fail($sformatf("poll %0d: capture %015b has unknown bits", polls, captured));
        break;
      end
      if (polls % 20 == 0) note($sformatf("running, %0.1f us", ($realtime - started) / 1000.0));
    end while (!captured[2] && $realtime - started < timeout_us * 1000.0);
    finished = $realtime;

    if (captured[2] !== 1'b1) begin
      fail($sformatf("no done within %0.1f us", timeout_us));
    end else begin
      note($sformatf("done after %0.1f us (%0d clk cycles, poll resolution %0.0f ns)",
        (finished - started) / 1000.0, int'((finished - started) / CLK_PERIOD_NS), POLL_NS));
    end

    // fail bits with bist_run still set
    expected = {expected_fail, 3'b110};
    check_capture("after done", captured, expected);
    note($sformatf("fail bits set:%s, expected:%s", bits_of(captured[14:3]), bits_of(expected_fail)));

    // clear bist_run; done and fail bits hold
    dr_scan(STOP, captured);
    dr_scan(STOP, captured);
    expected = {expected_fail, 3'b100};
    check_capture("after bist_run falls", captured, expected);

    if (errors == 0) begin
      note("PASS");
    end else begin
      note($sformatf("FAIL (%0d errors)", errors));
    end
    $finish;
  end

endmodule
