// Butare-PS package

package butare_pkg;

  // sizing
  localparam int FILTER_CHIPS = 64;
  localparam int WINDOW_SAMPLES = 2 * FILTER_CHIPS;
  localparam int DELAYS = 2 * FILTER_CHIPS;
  localparam int PARTIALS_PER_SYMBOL = 256 / FILTER_CHIPS;
  localparam int USERS = 15;
  localparam int SLOTS = 15;
  localparam int FRAME_HALF_CHIPS = 76800;
  localparam int SYMBOL_HALF_CHIPS = 512;

  // widths
  localparam int SAMPLE_BITS = 4;
  localparam int PARTIAL_BITS = 12;
  localparam int SUM_BITS = 16;
  localparam int ENERGY_BITS = 24;
  localparam int CODE_NUMBER_BITS = 24;
  localparam int HALF_CHIP_BITS = 17;
  localparam int DWELL_BITS = 11;

  // memories
  localparam int RAM_ADDR_BITS = 9;
  localparam int RAM_DATA_BITS = 32;
  localparam int RAMS = 12;

  // SRAM rows, index 0 to 3 from north to south
  localparam int RAM_ROWS = 4;

  // pipeline latencies in clk cycles
  localparam int CODE_LATENCY = 2;
  localparam int FILTER_LATENCY = 3;

  // scan shift groups of the clock gates
  // Each group must hold a quarter of the scanned flops within 2%. The code
  // ring alone holds a third of them, so its entries are spread over groups
  // 0 to 2, and the last user's code and offset registers even out group 1.
  // The accumulator's input registers of each antenna go with that
  // antenna's filter, and the BIST stage of SRAM row index 3 (south) also
  // goes to group 1.
  localparam int GROUP_WINDOW = 0;
  localparam int GROUP_WINDOW_A0 = 0;
  localparam int GROUP_WINDOW_A1 = 1;
  localparam int GROUP_FILTER0 = 0;
  localparam int GROUP_FILTER1 = 1;
  localparam int GROUP_CODE = 1;
  localparam int GROUP_CODE_ENTRY [USERS] = '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 2, 2, 2};
  localparam int GROUP_ACC = 3;
  localparam int GROUP_ACC_TAKE_A0 = 0;
  localparam int GROUP_ACC_TAKE_A1 = 1;
  localparam int GROUP_PROFILE = 3;
  localparam int GROUP_PEAK = 3;
  localparam int GROUP_REG = 2;
  localparam int GROUP_REG_LAST_USER = 1;
  localparam int GROUP_BIST = 2;
  localparam int GROUP_BIST_ROW [RAM_ROWS] = '{2, 2, 2, 1};

  // one slot of the data path: what every unit needs to know of the user in this cycle
  typedef struct packed {
    logic       valid;
    logic [3:0] user;
    logic [6:0] delay;
    logic       first;
    logic       last;
    logic       dwell_first;
    logic       dwell_end;
  } slot_t;

endpackage
