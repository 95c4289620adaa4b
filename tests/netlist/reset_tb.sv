// Four-state reset testbench

`timescale 1ns/10ps

module reset_tb;

  localparam real CLK_PERIOD_NS = 8.68;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real CORE_RESET_NS = 60.0;
  localparam real PORT_RESET_NS = 60.0;
  localparam real TEST_RESET_NS = 40.0;
  localparam real SETTLE_NS = 1.0;
  localparam real SPACING_NS = 2000.0;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_frame = 1'b0;
  logic [15:0] smp_data = '0;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        rpt_ready = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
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
  logic        tdr_trst_n = 1'b1;
  logic        tdr_sel = 1'b0;
  logic        tdr_capture = 1'b0;
  logic        tdr_shift = 1'b0;
  logic        tdr_update = 1'b0;
  logic        tdr_tdi = 1'b0;
  logic        tdr_tdo;

  butare_ps dut (.*);

  // clocks, running from the start
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #7.37;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    #3.1;
    forever #(TCK_PERIOD_NS / 2.0) tdr_tck = ~tdr_tck;
  end

  // failures
  int errors = 0;
  int reports = 0;

  function automatic void note(string text);
    $display("reset_tb: %s", text);
    $fflush();
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("reset_tb: FAIL %s (%0.3f us)", text, $realtime / 1000.0);
    $fflush();
  endfunction

  // control outputs, each checked once its own reset has acted
  bit rpt_valid_armed = 1'b0;
  bit reg_ack_armed = 1'b0;
  bit tdr_tdo_armed = 1'b0;
  int rpt_valid_events = 0;
  int reg_ack_events = 0;
  int tdr_tdo_events = 0;

  function automatic void judge(string name, logic value);
    if (value === 1'bx || value === 1'bz) begin
      fail($sformatf("%s is %b", name, value));
    end else if (value !== 1'b0) begin
      fail($sformatf("%s is 1 with idle inputs", name));
    end
  endfunction

  always @(rpt_valid or rpt_valid_armed) begin
    if (rpt_valid_armed) begin
      rpt_valid_events++;
      judge("rpt_valid", rpt_valid);
    end
  end

  always @(reg_ack or reg_ack_armed) begin
    if (reg_ack_armed) begin
      reg_ack_events++;
      judge("reg_ack", reg_ack);
    end
  end

  always @(tdr_tdo or tdr_tdo_armed) begin
    if (tdr_tdo_armed) begin
      tdr_tdo_events++;
      judge("tdr_tdo", tdr_tdo);
    end
  end

  // sample at every clock edge as well
  int samples = 0;

  always @(clk or reg_clk or tdr_tck) begin
    samples++;
    if (rpt_valid_armed) judge("rpt_valid", rpt_valid);
    if (reg_ack_armed) judge("reg_ack", reg_ack);
    if (tdr_tdo_armed) judge("tdr_tdo", tdr_tdo);
  end

  // one reset pulse at its minimum length
  task automatic pulse(string which);
    if (which == "core") begin
      rst_n = 1'b0;
      #SETTLE_NS rpt_valid_armed = 1'b1;
      #(CORE_RESET_NS - SETTLE_NS) rst_n = 1'b1;
    end else if (which == "port") begin
      reg_rst_n = 1'b0;
      #SETTLE_NS reg_ack_armed = 1'b1;
      #(PORT_RESET_NS - SETTLE_NS) reg_rst_n = 1'b1;
    end else begin
      tdr_trst_n = 1'b0;
      #SETTLE_NS tdr_tdo_armed = 1'b1;
      #(TEST_RESET_NS - SETTLE_NS) tdr_trst_n = 1'b1;
    end
    note($sformatf("%s reset pulsed", which));
  endtask

  function automatic int unknown_bits(logic [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++) count += $isunknown(value[i]) ? 1 : 0;
    return count;
  endfunction

  initial begin
    string order;
    real idle_us;

    order = "together";
    idle_us = 20.0;
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("idle_us=%f", idle_us));
    note($sformatf("every flop and array starts unknown, resets in the order '%s'", order));
    #50.0;
    note($sformatf("before the resets: rpt_valid %b, reg_ack %b, tdr_tdo %b", rpt_valid, reg_ack, tdr_tdo));

    // first reset from the unknown state
    if (order == "together") begin
      fork
        pulse("core");
        pulse("port");
        pulse("test");
      join
    end else if (order == "tdr_first") begin
      pulse("test");
      #200.0 pulse("port");
      #200.0 pulse("core");
    end else if (order == "core_first") begin
      pulse("core");
      #200.0 pulse("port");
      #200.0 pulse("test");
    end else begin
      fail($sformatf("unknown order '%s'", order));
    end

    // then each reset alone while the clocks run
    #SPACING_NS pulse("core");
    #SPACING_NS pulse("port");
    #SPACING_NS pulse("test");

    // idle run
    #(idle_us * 1000.0);
    note($sformatf("idle for %0.1f us, %0d clock edges sampled", idle_us, samples));
    note($sformatf("changes seen: rpt_valid %0d, reg_ack %0d, tdr_tdo %0d",
      rpt_valid_events, reg_ack_events, tdr_tdo_events));
    note($sformatf("unknown bits at the end: rpt_data %0d, reg_rdata %0d, scan_out %0d",
      unknown_bits(rpt_data), unknown_bits(reg_rdata), unknown_bits({16'h0, scan_out})));
    if (!(rpt_valid_armed && reg_ack_armed && tdr_tdo_armed)) fail("a control output was never checked");

    if (errors == 0) begin
      note("PASS");
    end else begin
      note($sformatf("FAIL (%0d errors)", errors));
    end
    $finish;
  end

endmodule
