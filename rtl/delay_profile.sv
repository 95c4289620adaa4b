// Delay profile

module delay_profile
  import butare_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,
  input  logic                                   scan_en,
  input  logic [3:0]                             scan_phase,

  // verilator lint_off UNUSEDSIGNAL
  input  slot_t                                  energy_slot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [ENERGY_BITS-1:0]                 energy,

  output logic                                   scan_request,
  output logic [3:0]                             scan_user,

  input  logic                                   pd_read,
  input  logic [1:0]                             pd_bank,
  input  logic [RAM_ADDR_BITS-1:0]               pd_addr,
  output logic                                   pd_grant,
  output logic                                   pd_data_valid,
  output logic [ENERGY_BITS-1:0]                 pd_data,

  input  logic [RAM_ROWS-1:0]                    bist_en,
  input  logic [RAM_ROWS-1:0]                    bist_write,
  input  logic [RAM_ROWS-1:0]                    bist_read,
  input  logic [RAM_ROWS-1:0][RAM_ADDR_BITS-1:0] bist_addr,
  input  logic [RAM_ROWS-1:0][RAM_DATA_BITS-1:0] bist_data,
  input  logic [RAM_ROWS-1:0]                    bist_compare,
  input  logic [RAM_ROWS-1:0][RAM_DATA_BITS-1:0] bist_expect,
  input  logic [RAM_ROWS-1:0]                    bist_clear,
  output logic [3:0]                             bist_fail
);

  logic control_clk;
  logic pipeline_clk;

  clock_gate #(.GROUP(GROUP_PROFILE)) u_control_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (control_clk)
  );

  clock_gate #(.GROUP(GROUP_PROFILE)) u_pipeline_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (pipeline_clk)
  );

  // update pipeline
  logic                   stage1_valid;
  logic                   stage1_first;
  logic                   stage1_end;
  logic [3:0]             stage1_user;
  logic [6:0]             stage1_delay;
  logic [ENERGY_BITS-1:0] stage1_energy;
  logic                   stage2_valid;
  logic                   stage2_first;
  logic                   stage2_end;
  logic [3:0]             stage2_user;
  logic [6:0]             stage2_delay;
  logic [ENERGY_BITS-1:0] stage2_energy;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      scan_request <= 1'b0;
    end else begin
      stage1_valid <= energy_slot.valid;
      stage2_valid <= stage1_valid;
      scan_request <= stage2_valid & stage2_end;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    stage1_first <= energy_slot.dwell_first;
    stage1_end <= energy_slot.dwell_end;
    stage1_user <= energy_slot.user;
    stage1_delay <= energy_slot.delay;
    stage1_energy <= energy;
    stage2_first <= stage1_first;
    stage2_end <= stage1_end;
    stage2_user <= stage1_user;
    stage2_delay <= stage1_delay;
    stage2_energy <= stage1_energy;
    scan_user <= stage2_user;
  end

  // bank accesses of this cycle
  logic [RAM_DATA_BITS-1:0] bank_data [4];
  logic [3:0]               bank_read;
  logic [3:0]               bank_write;
  logic [3:0]               bank_update;
  logic [3:0]               bank_peak;
  logic [3:0]               bank_enable;
  logic [RAM_ADDR_BITS-1:0] bank_addr [4];
  logic                     update_read;
  logic [RAM_ADDR_BITS-1:0] read_addr;
  logic [RAM_ADDR_BITS-1:0] write_addr;
  logic [RAM_DATA_BITS-1:0] write_word;

  // The first symbol of a dwell replaces the entry, so it skips the read and
  // leaves the bank free for the peak detector.
  assign update_read = energy_slot.valid & ~energy_slot.dwell_first;
  assign read_addr = {energy_slot.user[3:2], energy_slot.delay};
  assign write_addr = {stage2_user[3:2], stage2_delay};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = update_read & (energy_slot.user[1:0] == 2'(b));
      bank_write[b] = stage2_valid & (stage2_user[1:0] == 2'(b));
      bank_update[b] = bank_read[b] | bank_write[b];
      bank_peak[b] = pd_read & (pd_bank == 2'(b)) & ~bank_update[b];
      bank_enable[b] = bank_update[b] | bank_peak[b];
      if (bank_write[b]) begin
        bank_addr[b] = write_addr;
      end else if (bank_read[b]) begin
        bank_addr[b] = read_addr;
      end else begin
        bank_addr[b] = pd_addr;
      end
    end
  end

  // updates always win the bank
  assign pd_grant = pd_read & ~bank_update[pd_bank];

  // saturating sum, with the upper half selected by the lower carry
  logic [ENERGY_BITS-1:0] stored_energy;
  logic [ENERGY_BITS-1:0] addend;
  logic [12:0]            low_total;
  logic [12:0]            high_total;
  // verilator lint_off UNUSEDSIGNAL
  logic [13:0]            high_total_carry;
  // verilator lint_on UNUSEDSIGNAL
  logic [12:0]            high_selected;
  logic [ENERGY_BITS-1:0] write_energy;

  assign stored_energy = bank_data[stage2_user[1:0]][ENERGY_BITS-1:0];
  assign addend = stage2_first ? '0 : stored_energy;
  assign low_total = {1'b0, addend[11:0]} + {1'b0, stage2_energy[11:0]};
  assign high_total = {1'b0, addend[23:12]} + {1'b0, stage2_energy[23:12]};
  assign high_total_carry = {1'b0, addend[23:12], 1'b1} + {1'b0, stage2_energy[23:12], 1'b1};
  assign high_selected = low_total[12] ? high_total_carry[13:1] : high_total;
  assign write_energy = high_selected[12] ? '1 : {high_selected[11:0], low_total[11:0]};
  assign write_word = RAM_DATA_BITS'(write_energy);

  // peak detector read data, two cycles after the grant
  logic       grant_stage1;
  logic       grant_stage2;
  logic [1:0] grant_bank1;
  logic [1:0] grant_bank2;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_stage1 <= 1'b0;
      grant_stage2 <= 1'b0;
    end else begin
      grant_stage1 <= pd_grant;
      grant_stage2 <= grant_stage1;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    grant_bank1 <= pd_bank;
    grant_bank2 <= grant_bank1;
  end

  assign pd_data_valid = grant_stage2;
  assign pd_data = bank_data[grant_bank2][ENERGY_BITS-1:0];

  // profile banks, bank r in SRAM row index r (0 to 3, north to south)
  sram_1p #(.GROUP(GROUP_PROFILE)) u_prof_b0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_phase  (scan_phase),
    .en          (bank_enable[0]),
    .write       (bank_write[0]),
    .addr        (bank_addr[0]),
    .wr_data     (write_word),
    .rd_data     (bank_data[0]),
    .bist_en     (bist_en[0]),
    .bist_write  (bist_write[0]),
    .bist_read   (bist_read[0]),
    .bist_addr   (bist_addr[0]),
    .bist_data   (bist_data[0]),
    .bist_compare(bist_compare[0]),
    .bist_expect (bist_expect[0]),
    .bist_clear  (bist_clear[0]),
    .bist_fail   (bist_fail[0])
  );

  sram_1p #(.GROUP(GROUP_PROFILE)) u_prof_b1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_phase  (scan_phase),
    .en          (bank_enable[1]),
    .write       (bank_write[1]),
    .addr        (bank_addr[1]),
    .wr_data     (write_word),
    .rd_data     (bank_data[1]),
    .bist_en     (bist_en[1]),
    .bist_write  (bist_write[1]),
    .bist_read   (bist_read[1]),
    .bist_addr   (bist_addr[1]),
    .bist_data   (bist_data[1]),
    .bist_compare(bist_compare[1]),
    .bist_expect (bist_expect[1]),
    .bist_clear  (bist_clear[1]),
    .bist_fail   (bist_fail[1])
  );

  sram_1p #(.GROUP(GROUP_PROFILE)) u_prof_b2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_phase  (scan_phase),
    .en          (bank_enable[2]),
    .write       (bank_write[2]),
    .addr        (bank_addr[2]),
    .wr_data     (write_word),
    .rd_data     (bank_data[2]),
    .bist_en     (bist_en[2]),
    .bist_write  (bist_write[2]),
    .bist_read   (bist_read[2]),
    .bist_addr   (bist_addr[2]),
    .bist_data   (bist_data[2]),
    .bist_compare(bist_compare[2]),
    .bist_expect (bist_expect[2]),
    .bist_clear  (bist_clear[2]),
    .bist_fail   (bist_fail[2])
  );

  sram_1p #(.GROUP(GROUP_PROFILE)) u_prof_b3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_phase  (scan_phase),
    .en          (bank_enable[3]),
    .write       (bank_write[3]),
    .addr        (bank_addr[3]),
    .wr_data     (write_word),
    .rd_data     (bank_data[3]),
    .bist_en     (bist_en[3]),
    .bist_write  (bist_write[3]),
    .bist_read   (bist_read[3]),
    .bist_addr   (bist_addr[3]),
    .bist_data   (bist_data[3]),
    .bist_compare(bist_compare[3]),
    .bist_expect (bist_expect[3]),
    .bist_clear  (bist_clear[3]),
    .bist_fail   (bist_fail[3])
  );

endmodule
