// Folded squarer

module squarer
  import butare_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [3:0]                    scan_phase,

  input  logic signed [SUM_BITS-1:0]    value,
  output logic [2*SUM_BITS-2:0]         square
);

  localparam int MAGNITUDE_BITS = SUM_BITS - 1;
  localparam int SQUARE_BITS = 2 * SUM_BITS - 1;
  localparam int ROWS = MAGNITUDE_BITS + 1;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int reduction_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = reduction_levels();

  logic                   square_clk;
  logic                   sign;
  logic [MAGNITUDE_BITS-1:0] magnitude;
  logic [SQUARE_BITS-1:0] partial_sum;
  logic [SQUARE_BITS-1:0] partial_carry;

  clock_gate #(.GROUP(GROUP)) u_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (square_clk)
  );

  // Square the ones' complement m of the value and add sign * (2m + 1),
  // which restores the two's complement square for negative values.
  assign sign = value[SUM_BITS-1];
  assign magnitude = value[MAGNITUDE_BITS-1:0] ^ {MAGNITUDE_BITS{sign}};

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [SQUARE_BITS-1:0] row [COUNT];

    if (level == 0) begin : g_rows
      // fold the partial products, m_i * m_j for i < j once at double weight
      for (genvar index = 0; index < MAGNITUDE_BITS; index++) begin : g_row
        logic [SQUARE_BITS-1:0] upper;
        logic [SQUARE_BITS-1:0] pattern;

        assign upper = SQUARE_BITS'(magnitude[MAGNITUDE_BITS-1:index]);
        assign pattern = ((upper >> 1) << (2 * index + 2)) | (SQUARE_BITS'(1) << (2 * index));
        assign row[index] = magnitude[index] ? pattern : '0;
      end

      assign row[MAGNITUDE_BITS] = sign ? SQUARE_BITS'({magnitude, 1'b1}) : '0;
    end else begin : g_compress
      localparam int INPUTS = rows_after(level - 1);
      localparam int GROUPS = INPUTS / 3;

      // compress three rows into two
      for (genvar group_index = 0; group_index < GROUPS; group_index++) begin : g_group
        logic [SQUARE_BITS-1:0] a;
        logic [SQUARE_BITS-1:0] b;
        logic [SQUARE_BITS-1:0] c;

        assign a = g_level[level-1].row[3*group_index];
        assign b = g_level[level-1].row[3*group_index+1];
        assign c = g_level[level-1].row[3*group_index+2];
        assign row[2*group_index] = a ^ b ^ c;
        assign row[2*group_index+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      // pass the rows left over
      for (genvar index = 3 * GROUPS; index < INPUTS; index++) begin : g_pass
        assign row[index - GROUPS] = g_level[level-1].row[index];
      end
    end
  end

  // register the carry-save pair, then add it up
  always_ff @(posedge square_clk) begin
    partial_sum <= g_level[LEVELS].row[0];
    partial_carry <= g_level[LEVELS].row[1];
  end

  always_ff @(posedge square_clk) begin
    square <= partial_sum + partial_carry;
  end

endmodule
