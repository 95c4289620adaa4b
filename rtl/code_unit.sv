// Code unit

module code_unit
  import butare_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [3:0]                         scan_phase,

  input  logic                               slot_issue,
  input  logic [3:0]                         slot_user,
  input  logic [HALF_CHIP_BITS-1:0]          half_chip,
  input  logic                               aligned,
  input  logic                               frame_error,

  input  logic                               global_enable,
  input  logic [USERS-1:0]                   user_enable,
  input  logic [USERS*CODE_NUMBER_BITS-1:0]  user_code,
  input  logic [USERS*HALF_CHIP_BITS-1:0]    user_offset,
  input  logic [DWELL_BITS-1:0]              dwell_len,

  output slot_t                              slot,
  output logic [2*FILTER_CHIPS-1:0]          code,
  output logic [USERS-1:0]                   user_active
);

  localparam int SEGMENT_HALF_CHIPS = 2 * FILTER_CHIPS;
  localparam int PHASE_SHIFT = SEGMENT_HALF_CHIPS - 2;
  localparam int DIFF_BITS = HALF_CHIP_BITS + 1;
  localparam int SYMBOL_BITS = 9;

  typedef struct packed {
    logic [2*FILTER_CHIPS-1:0] code;
    logic [24:0]               x;
    logic [24:0]               y;
    logic [DWELL_BITS-1:0]     count;
    logic [DWELL_BITS-1:0]     length;
  } user_state_t;

  logic                        free_clk;
  logic                        issue_clk;
  logic                        slot_clk;
  logic [USERS-1:0]            entry_clk;

  logic [USERS-1:0]            user_select;
  logic [HALF_CHIP_BITS-1:0]   offset;
  logic [CODE_NUMBER_BITS-1:0] code_number;
  logic [DIFF_BITS-1:0]        count_a;
  logic [DIFF_BITS-1:0]        count_b;
  logic                        frame_start;
  logic                        slot_error;
  logic                        keep;
  logic                        was_active;
  logic                        period_error;

  logic                        s1_issue;
  logic [3:0]                  s1_user;
  logic [SYMBOL_BITS-1:0]      s1_phase;
  logic                        s1_boundary;
  logic                        s1_start;
  logic                        s1_keep;
  logic                        s1_active;
  logic [CODE_NUMBER_BITS-1:0] s1_code_number;

  user_state_t [USERS-1:0]     ring;
  user_state_t [USERS-1:0]     ring_next;
  user_state_t                 head;
  user_state_t                 processed;
  logic [24:0]                 x_start;
  logic [24:0]                 y_start;
  logic [2*FILTER_CHIPS-1:0]   segment_code;
  logic [24:0]                 x_next;
  logic [24:0]                 y_next;

  logic [USERS-1:0]            s1_select;
  logic                        new_active;
  logic [6:0]                  delay;
  logic                        segment_start;
  logic                        symbol_first;
  logic                        symbol_end;
  logic [DWELL_BITS-1:0]       count;
  logic [DWELL_BITS-1:0]       length;
  logic [DWELL_BITS:0]         count_plus;
  logic                        dwell_done;

  logic                        slot_valid;
  logic [3:0]                  slot_user_q;
  logic [6:0]                  slot_delay;
  logic                        slot_first;
  logic                        slot_last;
  logic                        slot_dwell_first;
  logic                        slot_dwell_end;

  // clock gates
  clock_gate #(.GROUP(GROUP_CODE)) u_gate_free (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (free_clk)
  );

  clock_gate #(.GROUP(GROUP_CODE)) u_gate_issue (
    .clk       (clk),
    .enable    (slot_issue),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (issue_clk)
  );

  clock_gate #(.GROUP(GROUP_CODE)) u_gate_slot (
    .clk       (clk),
    .enable    (s1_issue),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (slot_clk)
  );

  // select the settings of the issued user
  for (genvar u = 0; u < USERS; u++) begin : g_select
    assign user_select[u] = slot_user == 4'(u);
    assign s1_select[u] = s1_user == 4'(u);
  end

  always_comb begin
    offset = '0;
    code_number = '0;
    for (int u = 0; u < USERS; u++) begin
      offset = offset | (user_offset[u*HALF_CHIP_BITS +: HALF_CHIP_BITS] & {HALF_CHIP_BITS{user_select[u]}});
      code_number = code_number | (user_code[u*CODE_NUMBER_BITS +: CODE_NUMBER_BITS] & {CODE_NUMBER_BITS{user_select[u]}});
    end
  end

  // test a + b == k without a carry chain: every bit must receive exactly the carry that k asks for
  function automatic logic sum_equals(input logic [DIFF_BITS-1:0] a, input logic [DIFF_BITS-1:0] b,
                                      input logic [DIFF_BITS-1:0] k);
    logic [DIFF_BITS-1:0] sum;
    logic [DIFF_BITS-1:0] carry;
    sum = a ^ b ^ k;
    carry = (a & b) | ((a ^ b) & ~k);
    return sum == (carry << 1);
  endfunction

  // p == 0 where hc - offset is 2F - 2 or 2F - 2 - 76,800, tested as hc + ~offset == that - 1
  assign count_a = {1'b0, half_chip};
  assign count_b = ~{1'b0, offset};
  assign frame_start = sum_equals(count_a, count_b, DIFF_BITS'(PHASE_SHIFT - 1))
                     | sum_equals(count_a, count_b, DIFF_BITS'(PHASE_SHIFT - FRAME_HALF_CHIPS - 1));

  // frame_error comes with slot 0 and stops the whole period
  assign slot_error = (slot_user == 4'd0) ? frame_error : period_error;

  assign keep = global_enable & |(user_enable & user_select) & ~slot_error;
  assign was_active = |(user_active & user_select);

  // register stage 1
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_issue <= 1'b0;
    end else begin
      s1_issue <= slot_issue;
    end
  end

  always_ff @(posedge issue_clk) begin
    period_error <= slot_error;
    s1_user <= slot_user;
    s1_phase <= half_chip[SYMBOL_BITS-1:0] - offset[SYMBOL_BITS-1:0] - SYMBOL_BITS'(PHASE_SHIFT);
    s1_boundary <= frame_start & aligned;
    s1_start <= frame_start & ~was_active;
    s1_keep <= keep;
    s1_active <= was_active;
    s1_code_number <= code_number;
  end

  // decide start and stop
  assign new_active = s1_keep & (s1_active | s1_boundary);

  // decode the slot fields
  assign delay = 7'(s1_phase & SYMBOL_BITS'(SEGMENT_HALF_CHIPS - 1));
  assign segment_start = delay == 7'd0;
  assign symbol_first = s1_phase == '0;
  assign symbol_end = s1_phase == SYMBOL_BITS'(SYMBOL_HALF_CHIPS - 1);

  // entry 1 holds the user of stage 1 because the ring rotates once per slot
  assign head = ring[1];

  // reload the LFSRs at the frame boundary
  assign x_start = s1_boundary ? {1'b1, s1_code_number} : head.x;
  assign y_start = s1_boundary ? '1 : head.y;

  segment_generator u_generator (
    .x_state(x_start),
    .y_state(y_start),
    .code   (segment_code),
    .x_next (x_next),
    .y_next (y_next)
  );

  // count symbols, taking the length in the first slot of each dwell
  // s1_start also clears the count of a user that stays idle at its boundary, which is harmless
  assign count = s1_start ? '0 : head.count;
  assign length = (count == '0 && symbol_first) ? dwell_len : head.length;
  assign count_plus = {1'b0, count} + 1'b1;
  assign dwell_done = count_plus >= {1'b0, length};

  always_comb begin
    processed.code = segment_start ? segment_code : head.code;
    processed.x = segment_start ? x_next : head.x;
    processed.y = segment_start ? y_next : head.y;
    processed.count = symbol_end ? (dwell_done ? '0 : count_plus[DWELL_BITS-1:0]) : count;
    processed.length = length;
  end

  // rotate the ring
  // Every entry has a gate of its own, all with the same enable, because the
  // ring is too large for one scan shift group.
  assign ring_next = {ring[0], ring[USERS-1:2], processed};

  for (genvar entry = 0; entry < USERS; entry++) begin : g_entry
    clock_gate #(.GROUP(GROUP_CODE_ENTRY[entry])) u_gate (
      .clk       (clk),
      .enable    (s1_issue),
      .scan_en   (scan_en),
      .scan_phase(scan_phase),
      .gclk      (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      ring[entry] <= ring_next[entry];
    end
  end

  // register the slot
  always_ff @(posedge slot_clk) begin
    slot_user_q <= s1_user;
    slot_delay <= delay;
    slot_first <= s1_phase < SYMBOL_BITS'(SEGMENT_HALF_CHIPS);
    slot_last <= s1_phase >= SYMBOL_BITS'(SYMBOL_HALF_CHIPS - SEGMENT_HALF_CHIPS);
    slot_dwell_first <= count == '0;
    slot_dwell_end <= symbol_end & dwell_done;
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      user_active <= '0;
    end else begin
      user_active <= (user_active & ~s1_select) | ({USERS{new_active}} & s1_select);
    end
  end

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= s1_issue & new_active;
    end
  end

  assign code = ring[0].code;

  always_comb begin
    slot.valid = slot_valid;
    slot.user = slot_user_q;
    slot.delay = slot_delay;
    slot.first = slot_first;
    slot.last = slot_last;
    slot.dwell_first = slot_dwell_first;
    slot.dwell_end = slot_dwell_end;
  end

endmodule
