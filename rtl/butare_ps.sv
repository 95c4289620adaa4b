// Butare-PS uplink path searcher

module butare_ps
  import butare_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic [15:0] smp_data,
  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  input  logic        rpt_ready,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        tdr_tck,
  input  logic        tdr_trst_n,
  input  logic        tdr_sel,
  input  logic        tdr_capture,
  input  logic        tdr_shift,
  input  logic        tdr_update,
  input  logic        tdr_tdi,
  output logic        tdr_tdo
);

  // clocks, resets and test set-up
  logic                              core_clk;
  logic                              port_clk;
  logic                              core_rst_n;
  logic                              port_rst_n;
  logic                              port_core_rst_n;
  logic [3:0]                        scan_phase;
  logic                              test_mode;
  logic                              bist_run;

  // sample window to code unit and filters
  logic                              slot_issue;
  logic [3:0]                        slot_user;
  logic [HALF_CHIP_BITS-1:0]         half_chip;
  logic                              aligned;
  logic                              frame_error;
  logic                              smp_drop;
  logic [WINDOW_SAMPLES*8-1:0]       window_a0;
  logic [WINDOW_SAMPLES*8-1:0]       window_a1;

  // code unit to filters
  slot_t                             code_slot;
  logic [2*FILTER_CHIPS-1:0]         code;
  logic [USERS-1:0]                  user_active;

  // filters to accumulator
  logic signed [PARTIAL_BITS-1:0]    a0_i;
  logic signed [PARTIAL_BITS-1:0]    a0_q;
  logic signed [PARTIAL_BITS-1:0]    a1_i;
  logic signed [PARTIAL_BITS-1:0]    a1_q;
  slot_t                             filter_slot;
  slot_t                             unused_filter_slot;

  // accumulator, profile and peak detector
  slot_t                             energy_slot;
  logic [ENERGY_BITS-1:0]            energy;
  logic                              partial_done;
  logic                              scan_request;
  logic [3:0]                        scan_user;
  logic                              pd_read;
  logic [1:0]                        pd_bank;
  logic [RAM_ADDR_BITS-1:0]          pd_addr;
  logic                              pd_grant;
  logic                              pd_data_valid;
  logic [ENERGY_BITS-1:0]            pd_data;
  logic                              rpt_drop;

  // register access and settings
  logic                              access;
  logic                              access_write;
  logic [13:0]                       access_addr;
  logic [31:0]                       access_wdata;
  logic [31:0]                       access_rdata;
  logic                              global_enable;
  logic [USERS-1:0]                  user_enable;
  logic [USERS*CODE_NUMBER_BITS-1:0] user_code;
  logic [USERS*HALF_CHIP_BITS-1:0]   user_offset;
  logic [DWELL_BITS-1:0]             dwell_len;
  logic [7:0]                        cfar_mult;
  logic [3:0]                        energy_shift;

  // memory BIST
  logic                              bist_en;
  logic                              bist_write;
  logic                              bist_read;
  logic [RAM_ADDR_BITS-1:0]          bist_addr;
  logic [1:0]                        bist_pattern;
  logic                              bist_compare;
  logic [1:0]                        bist_expect_pattern;
  logic                              bist_clear;
  logic                              bist_done;
  logic                              bist_running;
  logic [RAMS-1:0]                   bist_fail;

  // BIST stages to the SRAM rows
  logic [RAM_ROWS-1:0]                    row_bist_en;
  logic [RAM_ROWS-1:0]                    row_bist_write;
  logic [RAM_ROWS-1:0]                    row_bist_read;
  logic [RAM_ROWS-1:0][RAM_ADDR_BITS-1:0] row_bist_addr;
  logic [RAM_ROWS-1:0][RAM_DATA_BITS-1:0] row_bist_data;
  logic [RAM_ROWS-1:0]                    row_bist_compare;
  logic [RAM_ROWS-1:0][RAM_DATA_BITS-1:0] row_bist_expect;
  logic [RAM_ROWS-1:0]                    row_bist_clear;

  // leave the chains to scan insertion
  assign scan_out = '0;

  test_ctrl u_test_ctrl (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .core_clk       (core_clk),
    .port_clk       (port_clk),
    .core_rst_n     (core_rst_n),
    .port_rst_n     (port_rst_n),
    .port_core_rst_n(port_core_rst_n),
    .scan_phase     (scan_phase)
  );

  tdr u_tdr (
    .tck      (tdr_tck),
    .trst_n   (tdr_trst_n),
    .sel      (tdr_sel),
    .capture  (tdr_capture),
    .shift    (tdr_shift),
    .update   (tdr_update),
    .tdi      (tdr_tdi),
    .tdo      (tdr_tdo),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .test_mode(test_mode),
    .bist_run (bist_run)
  );

  // data path
  sample_window u_sample_window (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_phase (scan_phase),
    .smp_valid  (smp_valid),
    .smp_frame  (smp_frame),
    .smp_data   (smp_data),
    .slot_issue (slot_issue),
    .slot_user  (slot_user),
    .half_chip  (half_chip),
    .aligned    (aligned),
    .frame_error(frame_error),
    .smp_drop   (smp_drop),
    .window_a0  (window_a0),
    .window_a1  (window_a1)
  );

  code_unit u_code_unit (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_phase   (scan_phase),
    .slot_issue   (slot_issue),
    .slot_user    (slot_user),
    .half_chip    (half_chip),
    .aligned      (aligned),
    .frame_error  (frame_error),
    .global_enable(global_enable),
    .user_enable  (user_enable),
    .user_code    (user_code),
    .user_offset  (user_offset),
    .dwell_len    (dwell_len),
    .slot         (code_slot),
    .code         (code),
    .user_active  (user_active)
  );

  matched_filter #(.GROUP(GROUP_FILTER0)) u_filter_a0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .window    (window_a0),
    .code      (code),
    .slot_in   (code_slot),
    .partial_i (a0_i),
    .partial_q (a0_q),
    .slot_out  (filter_slot)
  );

  matched_filter #(.GROUP(GROUP_FILTER1)) u_filter_a1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .window    (window_a1),
    .code      (code),
    .slot_in   (code_slot),
    .partial_i (a1_i),
    .partial_q (a1_q),
    .slot_out  (unused_filter_slot)
  );

  coherent_acc u_acc (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_phase  (scan_phase),
    .slot_in     (filter_slot),
    .a0_i        (a0_i),
    .a0_q        (a0_q),
    .a1_i        (a1_i),
    .a1_q        (a1_q),
    .energy_shift(energy_shift),
    .energy_slot (energy_slot),
    .energy      (energy),
    .partial_done(partial_done),
    .bist_en     (row_bist_en),
    .bist_write  (row_bist_write),
    .bist_read   (row_bist_read),
    .bist_addr   (row_bist_addr),
    .bist_data   (row_bist_data),
    .bist_compare(row_bist_compare),
    .bist_expect (row_bist_expect),
    .bist_clear  (row_bist_clear),
    .bist_fail   (bist_fail[7:0])
  );

  delay_profile u_profile (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_phase   (scan_phase),
    .energy_slot  (energy_slot),
    .energy       (energy),
    .scan_request (scan_request),
    .scan_user    (scan_user),
    .pd_read      (pd_read),
    .pd_bank      (pd_bank),
    .pd_addr      (pd_addr),
    .pd_grant     (pd_grant),
    .pd_data_valid(pd_data_valid),
    .pd_data      (pd_data),
    .bist_en      (row_bist_en),
    .bist_write   (row_bist_write),
    .bist_read    (row_bist_read),
    .bist_addr    (row_bist_addr),
    .bist_data    (row_bist_data),
    .bist_compare (row_bist_compare),
    .bist_expect  (row_bist_expect),
    .bist_clear   (row_bist_clear),
    .bist_fail    (bist_fail[11:8])
  );

  peak_detector u_peak (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_phase   (scan_phase),
    .scan_request (scan_request),
    .scan_user    (scan_user),
    .pd_read      (pd_read),
    .pd_bank      (pd_bank),
    .pd_addr      (pd_addr),
    .pd_grant     (pd_grant),
    .pd_data_valid(pd_data_valid),
    .pd_data      (pd_data),
    .cfar_mult    (cfar_mult),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready),
    .rpt_drop     (rpt_drop)
  );

  // register port
  reg_port u_reg_port (
    .port_clk       (port_clk),
    .port_rst_n     (port_rst_n),
    .port_core_rst_n(port_core_rst_n),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_phase     (scan_phase),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  reg_file u_reg_file (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_phase   (scan_phase),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .global_enable(global_enable),
    .user_enable  (user_enable),
    .user_code    (user_code),
    .user_offset  (user_offset),
    .dwell_len    (dwell_len),
    .cfar_mult    (cfar_mult),
    .energy_shift (energy_shift),
    .user_active  (user_active),
    .smp_drop     (smp_drop),
    .frame_error  (frame_error),
    .half_chip    (half_chip),
    .aligned      (aligned),
    .partial_done (partial_done),
    .rpt_drop     (rpt_drop),
    .bist_fail    (bist_fail),
    .bist_done    (bist_done),
    .bist_running (bist_running)
  );

  // memory BIST
  mbist u_mbist (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_phase         (scan_phase),
    .bist_run           (bist_run),
    .bist_en            (bist_en),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_compare       (bist_compare),
    .bist_expect_pattern(bist_expect_pattern),
    .bist_clear         (bist_clear),
    .bist_done          (bist_done),
    .bist_running       (bist_running)
  );

  // register the March controls once per SRAM row
  // No path then runs from the controller to all 12 wrappers in one cycle.
  // Every control gains one cycle, which the controller's drain covers.
  for (genvar row = 0; row < RAM_ROWS; row++) begin : g_bist_row
    bist_stage #(.GROUP(GROUP_BIST_ROW[row])) u_stage (
      .clk                (core_clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .scan_phase         (scan_phase),
      .bist_en            (bist_en),
      .bist_write         (bist_write),
      .bist_read          (bist_read),
      .bist_addr          (bist_addr),
      .bist_pattern       (bist_pattern),
      .bist_compare       (bist_compare),
      .bist_expect_pattern(bist_expect_pattern),
      .bist_clear         (bist_clear),
      .row_en             (row_bist_en[row]),
      .row_write          (row_bist_write[row]),
      .row_read           (row_bist_read[row]),
      .row_addr           (row_bist_addr[row]),
      .row_data           (row_bist_data[row]),
      .row_compare        (row_bist_compare[row]),
      .row_expect         (row_bist_expect[row]),
      .row_clear          (row_bist_clear[row])
    );
  end

endmodule
