// Register file

module reg_file
  import butare_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [3:0]                         scan_phase,

  input  logic                               access,
  input  logic                               access_write,
  input  logic [13:0]                        access_addr,
  input  logic [31:0]                        access_wdata,
  output logic [31:0]                        access_rdata,

  output logic                               global_enable,
  output logic [USERS-1:0]                   user_enable,
  output logic [USERS*CODE_NUMBER_BITS-1:0]  user_code,
  output logic [USERS*HALF_CHIP_BITS-1:0]    user_offset,
  output logic [DWELL_BITS-1:0]              dwell_len,
  output logic [7:0]                         cfar_mult,
  output logic [3:0]                         energy_shift,

  input  logic [USERS-1:0]                   user_active,
  input  logic                               smp_drop,
  input  logic                               frame_error,
  input  logic [HALF_CHIP_BITS-1:0]          half_chip,
  input  logic                               aligned,
  input  logic                               partial_done,
  input  logic                               rpt_drop,
  input  logic [RAMS-1:0]                    bist_fail,
  input  logic                               bist_done,
  input  logic                               bist_running
);

  localparam logic [31:0] BLOCK_ID = 32'h4250_0100;

  // word addresses
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CTRL = 14'h0001;
  localparam logic [13:0] ADDR_DWELL = 14'h0002;
  localparam logic [13:0] ADDR_CFAR = 14'h0003;
  localparam logic [13:0] ADDR_ESHIFT = 14'h0004;
  localparam logic [13:0] ADDR_SMP_DROPS = 14'h0005;
  localparam logic [13:0] ADDR_RPT_DROPS = 14'h0006;
  localparam logic [13:0] ADDR_FRAME_ERRORS = 14'h0007;
  localparam logic [13:0] ADDR_PARTIALS = 14'h0008;
  localparam logic [13:0] ADDR_BIST = 14'h0009;
  localparam logic [13:0] ADDR_HALF_CHIP = 14'h000A;
  localparam logic [7:0] USER_PAGE = 8'h01;

  localparam logic [HALF_CHIP_BITS-1:0] OFFSET_LIMIT = HALF_CHIP_BITS'(FRAME_HALF_CHIPS);

  logic                            write;
  logic                            in_reset;
  logic                            user_page;
  logic [3:0]                      user_index;
  logic [1:0]                      user_field;
  logic                            user_hit;
  logic [USERS-1:0]                ctrl_write;
  logic [USERS-1:0]                code_write;
  logic [USERS-1:0]                offset_write;
  logic                            settings_clk;
  logic [USERS-1:0]                code_clk;
  logic [USERS-1:0]                offset_clk;
  logic                            count_clk;
  logic                            partials_clk;
  logic [15:0]                     smp_drops;
  logic [15:0]                     rpt_drops;
  logic [15:0]                     frame_errors;
  logic [30:0]                     partials;
  logic                            smp_drops_clear;
  logic                            rpt_drops_clear;
  logic                            frame_errors_clear;
  logic [31:0]                     user_rdata;

  // decode the access
  assign write = access & access_write;
  assign user_page = access_addr[13:6] == USER_PAGE;
  assign user_index = access_addr[5:2];
  assign user_field = access_addr[1:0];
  assign user_hit = user_page && user_index != 4'd15;

  always_comb begin
    for (int user = 0; user < USERS; user++) begin
      ctrl_write[user] = write && user_hit && user_index == 4'(user) && user_field == 2'd0;
      code_write[user] = write && user_hit && user_index == 4'(user) && user_field == 2'd1
                         && !user_enable[user] && !user_active[user];
      offset_write[user] = write && user_hit && user_index == 4'(user) && user_field == 2'd2
                           && !user_enable[user] && !user_active[user]
                           && access_wdata[HALF_CHIP_BITS-1:0] < OFFSET_LIMIT;
    end
  end

  // hold the settings
  // Every gate here is also open in reset. Simulation applies an asynchronous
  // reset only on its falling edge, and the synchronized reset can start low
  // without one, so a closed gate would keep the start value.
  assign in_reset = ~rst_n;

  clock_gate #(.GROUP(GROUP_REG)) u_settings_gate (
    .clk       (clk),
    .enable    (write | in_reset),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      global_enable <= 1'b0;
      dwell_len <= DWELL_BITS'(150);
      cfar_mult <= 8'h40;
      energy_shift <= 4'd0;
      user_enable <= '0;
    end else begin
      if (access_addr == ADDR_CTRL) begin
        global_enable <= access_wdata[0];
      end
      if (access_addr == ADDR_DWELL) begin
        dwell_len <= access_wdata[DWELL_BITS-1:0];
      end
      if (access_addr == ADDR_CFAR) begin
        cfar_mult <= access_wdata[7:0];
      end
      if (access_addr == ADDR_ESHIFT) begin
        energy_shift <= access_wdata[3:0];
      end

      // take enable 0 always, enable 1 only once the user has stopped
      for (int user = 0; user < USERS; user++) begin
        if (ctrl_write[user] && !(access_wdata[0] && user_active[user])) begin
          user_enable[user] <= access_wdata[0];
        end
      end
    end
  end

  // hold each user's code and offset
  for (genvar user = 0; user < USERS; user++) begin : g_user
    logic [CODE_NUMBER_BITS-1:0] code;
    logic [HALF_CHIP_BITS-1:0]   offset;

    clock_gate #(.GROUP(user == USERS - 1 ? GROUP_REG_LAST_USER : GROUP_REG)) u_code_gate (
      .clk       (clk),
      .enable    (code_write[user] | in_reset),
      .scan_en   (scan_en),
      .scan_phase(scan_phase),
      .gclk      (code_clk[user])
    );

    always_ff @(posedge code_clk[user] or negedge rst_n) begin
      if (!rst_n) begin
        code <= '0;
      end else begin
        code <= access_wdata[CODE_NUMBER_BITS-1:0];
      end
    end

    clock_gate #(.GROUP(user == USERS - 1 ? GROUP_REG_LAST_USER : GROUP_REG)) u_offset_gate (
      .clk       (clk),
      .enable    (offset_write[user] | in_reset),
      .scan_en   (scan_en),
      .scan_phase(scan_phase),
      .gclk      (offset_clk[user])
    );

    always_ff @(posedge offset_clk[user] or negedge rst_n) begin
      if (!rst_n) begin
        offset <= '0;
      end else begin
        offset <= access_wdata[HALF_CHIP_BITS-1:0];
      end
    end

    assign user_code[user*CODE_NUMBER_BITS +: CODE_NUMBER_BITS] = code;
    assign user_offset[user*HALF_CHIP_BITS +: HALF_CHIP_BITS] = offset;
  end

  // count events, a write clearing and winning over the count
  assign smp_drops_clear = write && access_addr == ADDR_SMP_DROPS;
  assign rpt_drops_clear = write && access_addr == ADDR_RPT_DROPS;
  assign frame_errors_clear = write && access_addr == ADDR_FRAME_ERRORS;

  clock_gate #(.GROUP(GROUP_REG)) u_count_gate (
    .clk       (clk),
    .enable    (write | smp_drop | rpt_drop | frame_error | in_reset),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_drops <= '0;
      rpt_drops <= '0;
      frame_errors <= '0;
    end else begin
      if (smp_drops_clear) begin
        smp_drops <= '0;
      end else if (smp_drop && smp_drops != '1) begin
        smp_drops <= smp_drops + 16'd1;
      end

      if (rpt_drops_clear) begin
        rpt_drops <= '0;
      end else if (rpt_drop && rpt_drops != '1) begin
        rpt_drops <= rpt_drops + 16'd1;
      end

      if (frame_errors_clear) begin
        frame_errors <= '0;
      end else if (frame_error && frame_errors != '1) begin
        frame_errors <= frame_errors + 16'd1;
      end
    end
  end

  // count partials in pairs
  // Each pulse stands for one partial of each filter. Bit 0 of PARTIALS is
  // always 0 and is not stored.
  clock_gate #(.GROUP(GROUP_REG)) u_partials_gate (
    .clk       (clk),
    .enable    (partial_done | in_reset),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (partials_clk)
  );

  always_ff @(posedge partials_clk or negedge rst_n) begin
    if (!rst_n) begin
      partials <= '0;
    end else begin
      partials <= partials + 31'd1;
    end
  end

  // read back
  always_comb begin
    user_rdata = '0;
    for (int user = 0; user < USERS; user++) begin
      if (user_index == 4'(user)) begin
        case (user_field)
          2'd0: user_rdata = {30'd0, user_active[user], user_enable[user]};
          2'd1: user_rdata = {8'd0, user_code[user*CODE_NUMBER_BITS +: CODE_NUMBER_BITS]};
          2'd2: user_rdata = {15'd0, user_offset[user*HALF_CHIP_BITS +: HALF_CHIP_BITS]};
          default: user_rdata = '0;
        endcase
      end
    end
  end

  always_comb begin
    access_rdata = '0;
    if (user_page) begin
      access_rdata = user_rdata;
    end else begin
      case (access_addr)
        ADDR_ID: access_rdata = BLOCK_ID;
        ADDR_CTRL: access_rdata = {31'd0, global_enable};
        ADDR_DWELL: access_rdata = {21'd0, dwell_len};
        ADDR_CFAR: access_rdata = {24'd0, cfar_mult};
        ADDR_ESHIFT: access_rdata = {28'd0, energy_shift};
        ADDR_SMP_DROPS: access_rdata = {16'd0, smp_drops};
        ADDR_RPT_DROPS: access_rdata = {16'd0, rpt_drops};
        ADDR_FRAME_ERRORS: access_rdata = {16'd0, frame_errors};
        ADDR_PARTIALS: access_rdata = {partials, 1'b0};
        ADDR_BIST: access_rdata = {14'd0, bist_running, bist_done, 4'd0, bist_fail};
        ADDR_HALF_CHIP: access_rdata = {aligned, 14'd0, half_chip};
        default: access_rdata = '0;
      endcase
    end
  end

endmodule
