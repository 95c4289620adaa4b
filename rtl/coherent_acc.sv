// Coherent accumulator and energy stage

module coherent_acc
  import butare_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,
  input  logic                                   scan_en,
  input  logic [3:0]                             scan_phase,

  input  slot_t                                  slot_in,
  input  logic signed [PARTIAL_BITS-1:0]         a0_i,
  input  logic signed [PARTIAL_BITS-1:0]         a0_q,
  input  logic signed [PARTIAL_BITS-1:0]         a1_i,
  input  logic signed [PARTIAL_BITS-1:0]         a1_q,
  input  logic [3:0]                             energy_shift,

  output slot_t                                  energy_slot,
  output logic [ENERGY_BITS-1:0]                 energy,
  output logic                                   partial_done,

  input  logic [RAM_ROWS-1:0]                    bist_en,
  input  logic [RAM_ROWS-1:0]                    bist_write,
  input  logic [RAM_ROWS-1:0]                    bist_read,
  input  logic [RAM_ROWS-1:0][RAM_ADDR_BITS-1:0] bist_addr,
  input  logic [RAM_ROWS-1:0][RAM_DATA_BITS-1:0] bist_data,
  input  logic [RAM_ROWS-1:0]                    bist_compare,
  input  logic [RAM_ROWS-1:0][RAM_DATA_BITS-1:0] bist_expect,
  input  logic [RAM_ROWS-1:0]                    bist_clear,
  output logic [7:0]                             bist_fail
);

  localparam int BANKS = 4;
  localparam int SQUARE_BITS = 2 * SUM_BITS - 1;
  localparam int TOTAL_BITS = 2 * SUM_BITS + 1;

  // Each antenna has its own copy of the pipeline from the input registers
  // to the write back, with its own clock gates. The banks of the two
  // antennas face channels about 1 mm apart, and one register driving both
  // could not reach them in a cycle.
  logic take_clk_a0;
  logic read_clk_a0;
  logic sum_clk_a0;
  logic take_clk_a1;
  logic read_clk_a1;
  logic sum_clk_a1;
  logic energy_clk;

  // gate the stages of antenna 0
  clock_gate #(.GROUP(GROUP_ACC_TAKE_A0)) u_take_gate_a0 (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (take_clk_a0)
  );

  clock_gate #(.GROUP(GROUP_ACC)) u_read_gate_a0 (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (read_clk_a0)
  );

  clock_gate #(.GROUP(GROUP_ACC)) u_sum_gate_a0 (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (sum_clk_a0)
  );

  // gate the stages of antenna 1
  clock_gate #(.GROUP(GROUP_ACC_TAKE_A1)) u_take_gate_a1 (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (take_clk_a1)
  );

  clock_gate #(.GROUP(GROUP_ACC)) u_read_gate_a1 (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (read_clk_a1)
  );

  clock_gate #(.GROUP(GROUP_ACC)) u_sum_gate_a1 (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (sum_clk_a1)
  );

  // gate the energy stage
  clock_gate #(.GROUP(GROUP_ACC)) u_energy_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (energy_clk)
  );

  // take the slot and the partials on the way to each channel
  slot_t                      slot_take_a0;
  slot_t                      slot_take_a1;
  logic [2*PARTIAL_BITS-1:0]  partials_take_a0;
  logic [2*PARTIAL_BITS-1:0]  partials_take_a1;

  always_ff @(posedge take_clk_a0 or negedge rst_n) begin
    if (!rst_n) begin
      slot_take_a0 <= '0;
    end else begin
      slot_take_a0 <= slot_in;
    end
  end

  always_ff @(posedge take_clk_a0) begin
    partials_take_a0 <= {a0_i, a0_q};
  end

  always_ff @(posedge take_clk_a1 or negedge rst_n) begin
    if (!rst_n) begin
      slot_take_a1 <= '0;
    end else begin
      slot_take_a1 <= slot_in;
    end
  end

  always_ff @(posedge take_clk_a1) begin
    partials_take_a1 <= {a1_i, a1_q};
  end

  // read the sums of the slot
  logic [BANKS-1:0]         read_enable_a0;
  logic [BANKS-1:0]         read_enable_a1;
  logic [RAM_ADDR_BITS-1:0] read_address_a0;
  logic [RAM_ADDR_BITS-1:0] read_address_a1;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read_enable
    assign read_enable_a0[bank] = slot_take_a0.valid && slot_take_a0.user[3:2] == 2'(bank);
    assign read_enable_a1[bank] = slot_take_a1.valid && slot_take_a1.user[3:2] == 2'(bank);
  end

  assign read_address_a0 = {slot_take_a0.user[1:0], slot_take_a0.delay};
  assign read_address_a1 = {slot_take_a1.user[1:0], slot_take_a1.delay};

  // hold slot and partials until the read data arrives
  slot_t                      slot_read1_a0;
  slot_t                      slot_read2_a0;
  slot_t                      slot_read1_a1;
  slot_t                      slot_read2_a1;
  logic [2*PARTIAL_BITS-1:0]  partials_read1_a0;
  logic [2*PARTIAL_BITS-1:0]  partials_read2_a0;
  logic [2*PARTIAL_BITS-1:0]  partials_read1_a1;
  logic [2*PARTIAL_BITS-1:0]  partials_read2_a1;

  always_ff @(posedge read_clk_a0 or negedge rst_n) begin
    if (!rst_n) begin
      slot_read1_a0 <= '0;
      slot_read2_a0 <= '0;
    end else begin
      slot_read1_a0 <= slot_take_a0;
      slot_read2_a0 <= slot_read1_a0;
    end
  end

  always_ff @(posedge read_clk_a0) begin
    partials_read1_a0 <= partials_take_a0;
    partials_read2_a0 <= partials_read1_a0;
  end

  always_ff @(posedge read_clk_a1 or negedge rst_n) begin
    if (!rst_n) begin
      slot_read1_a1 <= '0;
      slot_read2_a1 <= '0;
    end else begin
      slot_read1_a1 <= slot_take_a1;
      slot_read2_a1 <= slot_read1_a1;
    end
  end

  always_ff @(posedge read_clk_a1) begin
    partials_read1_a1 <= partials_take_a1;
    partials_read2_a1 <= partials_read1_a1;
  end

  // add the partials to the stored sums, or load them for the first one
  logic [RAM_DATA_BITS-1:0] read_data_a0 [BANKS];
  logic [RAM_DATA_BITS-1:0] read_data_a1 [BANKS];
  logic [RAM_DATA_BITS-1:0] stored_a0;
  logic [RAM_DATA_BITS-1:0] stored_a1;
  logic [RAM_DATA_BITS-1:0] base_a0;
  logic [RAM_DATA_BITS-1:0] base_a1;
  logic [SUM_BITS-1:0]      next_a0_i;
  logic [SUM_BITS-1:0]      next_a0_q;
  logic [SUM_BITS-1:0]      next_a1_i;
  logic [SUM_BITS-1:0]      next_a1_q;

  assign stored_a0 = read_data_a0[slot_read2_a0.user[3:2]];
  assign stored_a1 = read_data_a1[slot_read2_a1.user[3:2]];
  assign base_a0 = slot_read2_a0.first ? '0 : stored_a0;
  assign base_a1 = slot_read2_a1.first ? '0 : stored_a1;

  assign next_a0_i = base_a0[31:16] + SUM_BITS'($signed(partials_read2_a0[2*PARTIAL_BITS-1 -: PARTIAL_BITS]));
  assign next_a0_q = base_a0[15:0] + SUM_BITS'($signed(partials_read2_a0[PARTIAL_BITS-1 -: PARTIAL_BITS]));
  assign next_a1_i = base_a1[31:16] + SUM_BITS'($signed(partials_read2_a1[2*PARTIAL_BITS-1 -: PARTIAL_BITS]));
  assign next_a1_q = base_a1[15:0] + SUM_BITS'($signed(partials_read2_a1[PARTIAL_BITS-1 -: PARTIAL_BITS]));

  slot_t                    slot_sum_a0;
  // verilator lint_off UNUSEDSIGNAL
  slot_t                    slot_sum_a1;
  // verilator lint_on UNUSEDSIGNAL
  logic [RAM_DATA_BITS-1:0] sum_a0;
  logic [RAM_DATA_BITS-1:0] sum_a1;

  always_ff @(posedge sum_clk_a0 or negedge rst_n) begin
    if (!rst_n) begin
      slot_sum_a0 <= '0;
    end else begin
      slot_sum_a0 <= slot_read2_a0;
    end
  end

  always_ff @(posedge sum_clk_a0) begin
    sum_a0 <= {next_a0_i, next_a0_q};
  end

  always_ff @(posedge sum_clk_a1 or negedge rst_n) begin
    if (!rst_n) begin
      slot_sum_a1 <= '0;
    end else begin
      slot_sum_a1 <= slot_read2_a1;
    end
  end

  always_ff @(posedge sum_clk_a1) begin
    sum_a1 <= {next_a1_i, next_a1_q};
  end

  // The partial count and the energy stage take antenna 0's copy of the
  // slot, which equals antenna 1's.
  assign partial_done = slot_sum_a0.valid;

  // write the sums back unless the symbol ends here
  logic [BANKS-1:0]         write_enable_a0;
  logic [BANKS-1:0]         write_enable_a1;
  logic [RAM_ADDR_BITS-1:0] write_address_a0;
  logic [RAM_ADDR_BITS-1:0] write_address_a1;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_write_enable
    assign write_enable_a0[bank] = slot_sum_a0.valid && !slot_sum_a0.last && slot_sum_a0.user[3:2] == 2'(bank);
    assign write_enable_a1[bank] = slot_sum_a1.valid && !slot_sum_a1.last && slot_sum_a1.user[3:2] == 2'(bank);
  end

  assign write_address_a0 = {slot_sum_a0.user[1:0], slot_sum_a0.delay};
  assign write_address_a1 = {slot_sum_a1.user[1:0], slot_sum_a1.delay};

  // keep the sums of both antennas
  // BIST rows, north to south: a0 banks 0 and 1, a0 banks 2 and 3, a1 banks
  // 2 and 3, a1 banks 0 and 1, each with the profile bank of its row.
  logic [3:0] fail_a0;
  logic [3:0] fail_a1;

  sram_2p #(.GROUP(GROUP_ACC)) u_acc_a0_b0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_phase  (scan_phase),
    .wr_en       (write_enable_a0[0]),
    .wr_addr     (write_address_a0),
    .wr_data     (sum_a0),
    .rd_en       (read_enable_a0[0]),
    .rd_addr     (read_address_a0),
    .rd_data     (read_data_a0[0]),
    .bist_en     (bist_en[0]),
    .bist_write  (bist_write[0]),
    .bist_read   (bist_read[0]),
    .bist_addr   (bist_addr[0]),
    .bist_data   (bist_data[0]),
    .bist_compare(bist_compare[0]),
    .bist_expect (bist_expect[0]),
    .bist_clear  (bist_clear[0]),
    .bist_fail   (fail_a0[0])
  );

  sram_2p #(.GROUP(GROUP_ACC)) u_acc_a0_b1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_phase  (scan_phase),
    .wr_en       (write_enable_a0[1]),
    .wr_addr     (write_address_a0),
    .wr_data     (sum_a0),
    .rd_en       (read_enable_a0[1]),
    .rd_addr     (read_address_a0),
    .rd_data     (read_data_a0[1]),
    .bist_en     (bist_en[0]),
    .bist_write  (bist_write[0]),
    .bist_read   (bist_read[0]),
    .bist_addr   (bist_addr[0]),
    .bist_data   (bist_data[0]),
    .bist_compare(bist_compare[0]),
    .bist_expect (bist_expect[0]),
    .bist_clear  (bist_clear[0]),
    .bist_fail   (fail_a0[1])
  );

  sram_2p #(.GROUP(GROUP_ACC)) u_acc_a0_b2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_phase  (scan_phase),
    .wr_en       (write_enable_a0[2]),
    .wr_addr     (write_address_a0),
    .wr_data     (sum_a0),
    .rd_en       (read_enable_a0[2]),
    .rd_addr     (read_address_a0),
    .rd_data     (read_data_a0[2]),
    .bist_en     (bist_en[1]),
    .bist_write  (bist_write[1]),
    .bist_read   (bist_read[1]),
    .bist_addr   (bist_addr[1]),
    .bist_data   (bist_data[1]),
    .bist_compare(bist_compare[1]),
    .bist_expect (bist_expect[1]),
    .bist_clear  (bist_clear[1]),
    .bist_fail   (fail_a0[2])
  );

  sram_2p #(.GROUP(GROUP_ACC)) u_acc_a0_b3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_phase  (scan_phase),
    .wr_en       (write_enable_a0[3]),
    .wr_addr     (write_address_a0),
    .wr_data     (sum_a0),
    .rd_en       (read_enable_a0[3]),
    .rd_addr     (read_address_a0),
    .rd_data     (read_data_a0[3]),
    .bist_en     (bist_en[1]),
    .bist_write  (bist_write[1]),
    .bist_read   (bist_read[1]),
    .bist_addr   (bist_addr[1]),
    .bist_data   (bist_data[1]),
    .bist_compare(bist_compare[1]),
    .bist_expect (bist_expect[1]),
    .bist_clear  (bist_clear[1]),
    .bist_fail   (fail_a0[3])
  );

  sram_2p #(.GROUP(GROUP_ACC)) u_acc_a1_b0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_phase  (scan_phase),
    .wr_en       (write_enable_a1[0]),
    .wr_addr     (write_address_a1),
    .wr_data     (sum_a1),
    .rd_en       (read_enable_a1[0]),
    .rd_addr     (read_address_a1),
    .rd_data     (read_data_a1[0]),
    .bist_en     (bist_en[3]),
    .bist_write  (bist_write[3]),
    .bist_read   (bist_read[3]),
    .bist_addr   (bist_addr[3]),
    .bist_data   (bist_data[3]),
    .bist_compare(bist_compare[3]),
    .bist_expect (bist_expect[3]),
    .bist_clear  (bist_clear[3]),
    .bist_fail   (fail_a1[0])
  );

  sram_2p #(.GROUP(GROUP_ACC)) u_acc_a1_b1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_phase  (scan_phase),
    .wr_en       (write_enable_a1[1]),
    .wr_addr     (write_address_a1),
    .wr_data     (sum_a1),
    .rd_en       (read_enable_a1[1]),
    .rd_addr     (read_address_a1),
    .rd_data     (read_data_a1[1]),
    .bist_en     (bist_en[3]),
    .bist_write  (bist_write[3]),
    .bist_read   (bist_read[3]),
    .bist_addr   (bist_addr[3]),
    .bist_data   (bist_data[3]),
    .bist_compare(bist_compare[3]),
    .bist_expect (bist_expect[3]),
    .bist_clear  (bist_clear[3]),
    .bist_fail   (fail_a1[1])
  );

  sram_2p #(.GROUP(GROUP_ACC)) u_acc_a1_b2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_phase  (scan_phase),
    .wr_en       (write_enable_a1[2]),
    .wr_addr     (write_address_a1),
    .wr_data     (sum_a1),
    .rd_en       (read_enable_a1[2]),
    .rd_addr     (read_address_a1),
    .rd_data     (read_data_a1[2]),
    .bist_en     (bist_en[2]),
    .bist_write  (bist_write[2]),
    .bist_read   (bist_read[2]),
    .bist_addr   (bist_addr[2]),
    .bist_data   (bist_data[2]),
    .bist_compare(bist_compare[2]),
    .bist_expect (bist_expect[2]),
    .bist_clear  (bist_clear[2]),
    .bist_fail   (fail_a1[2])
  );

  sram_2p #(.GROUP(GROUP_ACC)) u_acc_a1_b3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_phase  (scan_phase),
    .wr_en       (write_enable_a1[3]),
    .wr_addr     (write_address_a1),
    .wr_data     (sum_a1),
    .rd_en       (read_enable_a1[3]),
    .rd_addr     (read_address_a1),
    .rd_data     (read_data_a1[3]),
    .bist_en     (bist_en[2]),
    .bist_write  (bist_write[2]),
    .bist_read   (bist_read[2]),
    .bist_addr   (bist_addr[2]),
    .bist_data   (bist_data[2]),
    .bist_compare(bist_compare[2]),
    .bist_expect (bist_expect[2]),
    .bist_clear  (bist_clear[2]),
    .bist_fail   (fail_a1[3])
  );

  assign bist_fail = {fail_a1, fail_a0};

  // square the finished sums
  logic [SQUARE_BITS-1:0] square_a0_i;
  logic [SQUARE_BITS-1:0] square_a0_q;
  logic [SQUARE_BITS-1:0] square_a1_i;
  logic [SQUARE_BITS-1:0] square_a1_q;

  squarer #(.GROUP(GROUP_ACC)) u_square_a0_i (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .value     (sum_a0[31:16]),
    .square    (square_a0_i)
  );

  squarer #(.GROUP(GROUP_ACC)) u_square_a0_q (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .value     (sum_a0[15:0]),
    .square    (square_a0_q)
  );

  squarer #(.GROUP(GROUP_ACC)) u_square_a1_i (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .value     (sum_a1[31:16]),
    .square    (square_a1_i)
  );

  squarer #(.GROUP(GROUP_ACC)) u_square_a1_q (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .value     (sum_a1[15:0]),
    .square    (square_a1_q)
  );

  // carry the slot along the squarers, valid only where the symbol ends
  slot_t slot_ending;
  slot_t slot_square1;
  slot_t slot_square2;
  slot_t slot_total;

  always_comb begin
    slot_ending = slot_sum_a0;
    slot_ending.valid = slot_sum_a0.valid && slot_sum_a0.last;
  end

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_square1 <= '0;
      slot_square2 <= '0;
      slot_total <= '0;
      energy_slot <= '0;
    end else begin
      slot_square1 <= slot_ending;
      slot_square2 <= slot_square1;
      slot_total <= slot_square2;
      energy_slot <= slot_total;
    end
  end

  // add the four squares
  logic [TOTAL_BITS-1:0] total;

  always_ff @(posedge energy_clk) begin
    total <= TOTAL_BITS'(square_a0_i) + TOTAL_BITS'(square_a0_q) + TOTAL_BITS'(square_a1_i) + TOTAL_BITS'(square_a1_q);
  end

  // scale and saturate
  logic [TOTAL_BITS-1:0] scaled;
  logic                  overflow;

  assign scaled = total >> energy_shift;
  assign overflow = |scaled[TOTAL_BITS-1:ENERGY_BITS];

  always_ff @(posedge energy_clk) begin
    energy <= overflow ? '1 : scaled[ENERGY_BITS-1:0];
  end

endmodule
