// Matched filter

module matched_filter
  import butare_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [3:0]                        scan_phase,

  input  logic [WINDOW_SAMPLES*8-1:0]       window,
  input  logic [2*FILTER_CHIPS-1:0]         code,
  input  slot_t                             slot_in,

  output logic signed [PARTIAL_BITS-1:0]    partial_i,
  output logic signed [PARTIAL_BITS-1:0]    partial_q,
  output slot_t                             slot_out
);

  localparam int TAPS = FILTER_CHIPS;
  localparam int LEVELS = $clog2(TAPS);
  localparam int TERM_BITS = SAMPLE_BITS + 1;
  localparam int ROOT_BITS = TERM_BITS + LEVELS;

  // Tree levels up to CUT_FIRST are added before the first register and up
  // to CUT_SECOND before the second. The last level and the offset removal
  // fill the third stage. Keep CUT_FIRST at 2, because a third level in the
  // first stage still meets timing but makes the ABC run of the synthesis
  // take tens of minutes instead of seconds.
  localparam int CUT_FIRST = 2;
  localparam int CUT_SECOND = LEVELS - 1;

  logic  stage1_clk;
  logic  stage2_clk;
  logic  stage3_clk;
  slot_t slot_stage1;
  slot_t slot_stage2;

  // gate the three pipeline stages
  clock_gate #(.GROUP(GROUP)) u_stage1_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (stage1_clk)
  );

  clock_gate #(.GROUP(GROUP)) u_stage2_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (stage2_clk)
  );

  clock_gate #(.GROUP(GROUP)) u_stage3_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (stage3_clk)
  );

  // Every tap term is kept in ones' complement with its sign bit inverted,
  // so the tree adds unsigned numbers. Each negated Q sign still owes the +1
  // of its two's complement. Tree node n of level L takes that bit of tap
  // n * 2^L + 2^(L-1) as its carry in, which covers every tap except tap 0.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = TAPS >> level;
    localparam int WIDTH = TERM_BITS + level;
    localparam int STAGE = (level <= CUT_FIRST) ? 0 : (level <= CUT_SECOND) ? 1 : 2;

    logic [WIDTH-1:0] sum_i [NODES];
    logic [WIDTH-1:0] sum_q [NODES];
    logic [WIDTH-1:0] node_i [NODES];
    logic [WIDTH-1:0] node_q [NODES];

    if (level == 0) begin : g_taps
      for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
        localparam int POSITION = 2 * TAPS - 2 - 2 * tap;

        logic [SAMPLE_BITS-1:0] sample_i;
        logic [SAMPLE_BITS-1:0] sample_q;
        logic                   sign_a;
        logic                   sign_b;
        logic [SAMPLE_BITS-1:0] a_i;
        logic [SAMPLE_BITS-1:0] a_q;
        logic [SAMPLE_BITS-1:0] b_q;
        logic [SAMPLE_BITS-1:0] minus_b_i;

        assign sample_i = window[8*POSITION +: SAMPLE_BITS];
        assign sample_q = window[8*POSITION+4 +: SAMPLE_BITS];
        assign sign_a = code[2*tap];
        assign sign_b = code[2*tap+1];

        // flip the samples by the chip signs, then bias them by 8
        assign a_i = {~(sample_i[3] ^ sign_a), sample_i[2:0] ^ {3{sign_a}}};
        assign a_q = {~(sample_q[3] ^ sign_a), sample_q[2:0] ^ {3{sign_a}}};
        assign b_q = {~(sample_q[3] ^ sign_b), sample_q[2:0] ^ {3{sign_b}}};
        assign minus_b_i = {sample_i[3] ^ sign_b, ~(sample_i[2:0] ^ {3{sign_b}})};

        // add the pair, with the +1 owed by the a sign as carry in
        assign sum_i[tap] = TERM_BITS'(a_i) + TERM_BITS'(b_q) + TERM_BITS'(sign_a);
        assign sum_q[tap] = TERM_BITS'(a_q) + TERM_BITS'(minus_b_i) + TERM_BITS'(sign_a);
      end
    end else begin : g_nodes
      logic [NODES-1:0] owed;
      logic [NODES-1:0] owed_late;
      logic [NODES-1:0] owed_late_q;

      for (genvar node = 0; node < NODES; node++) begin : g_owed
        assign owed[node] = code[2*(node*(1 << level) + (1 << (level - 1))) + 1];
      end

      // carry the owed bits along to the stage of their level
      if (STAGE == 0) begin : g_owed_now
        assign owed_late = owed;
      end else if (STAGE == 1) begin : g_owed_stage1
        always_ff @(posedge stage1_clk) begin
          owed_late <= owed;
        end
      end else begin : g_owed_stage2
        logic [NODES-1:0] owed_stage1;

        always_ff @(posedge stage1_clk) begin
          owed_stage1 <= owed;
        end

        always_ff @(posedge stage2_clk) begin
          owed_late <= owed_stage1;
        end
      end

      assign owed_late_q = ~owed_late;

      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign sum_i[node] = WIDTH'(g_level[level-1].node_i[2*node]) + WIDTH'(g_level[level-1].node_i[2*node+1]) + WIDTH'(owed_late[node]);
        assign sum_q[node] = WIDTH'(g_level[level-1].node_q[2*node]) + WIDTH'(g_level[level-1].node_q[2*node+1]) + WIDTH'(owed_late_q[node]);
      end
    end

    // register the level sums at the stage cuts
    if (level == CUT_FIRST) begin : g_cut_first
      always_ff @(posedge stage1_clk) begin
        node_i <= sum_i;
        node_q <= sum_q;
      end
    end else if (level == CUT_SECOND) begin : g_cut_second
      always_ff @(posedge stage2_clk) begin
        node_i <= sum_i;
        node_q <= sum_q;
      end
    end else begin : g_pass
      assign node_i = sum_i;
      assign node_q = sum_q;
    end
  end

  logic                           owed_tap0_stage1;
  logic                           owed_tap0;
  logic                           owed_tap0_q;
  logic [ROOT_BITS-1:0]           root_i;
  logic [ROOT_BITS-1:0]           root_q;
  logic signed [PARTIAL_BITS-1:0] centred_i;
  logic signed [PARTIAL_BITS-1:0] centred_q;

  // delay the owed bit of tap 0 to the last stage
  always_ff @(posedge stage1_clk) begin
    owed_tap0_stage1 <= code[1];
  end

  always_ff @(posedge stage2_clk) begin
    owed_tap0 <= owed_tap0_stage1;
  end

  // remove the bias of 16 per tap and settle the last owed bit
  assign root_i = g_level[LEVELS].node_i[0];
  assign root_q = g_level[LEVELS].node_q[0];
  assign centred_i = {{(PARTIAL_BITS-ROOT_BITS+1){~root_i[ROOT_BITS-1]}}, root_i[ROOT_BITS-2:0]};
  assign centred_q = {{(PARTIAL_BITS-ROOT_BITS+1){~root_q[ROOT_BITS-1]}}, root_q[ROOT_BITS-2:0]};

  assign owed_tap0_q = ~owed_tap0;

  always_ff @(posedge stage3_clk) begin
    partial_i <= centred_i + PARTIAL_BITS'(owed_tap0);
    partial_q <= centred_q + PARTIAL_BITS'(owed_tap0_q);
  end

  // carry the slot along
  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_stage1 <= '0;
    end else begin
      slot_stage1 <= slot_in;
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_stage2 <= '0;
    end else begin
      slot_stage2 <= slot_stage1;
    end
  end

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_out <= '0;
    end else begin
      slot_out <= slot_stage2;
    end
  end

endmodule
