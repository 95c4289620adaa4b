// Long scrambling code segment generator

module segment_generator
  import butare_pkg::*;
(
  input  logic [24:0]               x_state,
  input  logic [24:0]               y_state,
  output logic [2*FILTER_CHIPS-1:0] code,
  output logic [24:0]               x_next,
  output logic [24:0]               y_next
);

  localparam int SPAN = FILTER_CHIPS + 25;

  logic [SPAN-1:0] x;
  logic [SPAN-1:0] y;

  // unroll x(i+25) = x(i+3) + x(i)
  function automatic logic [SPAN-1:0] run_x(input logic [24:0] state);
    logic [SPAN-1:0] bits;
    bits = SPAN'(state);
    for (int i = 25; i < SPAN; i++) begin
      bits[i] = bits[i-22] ^ bits[i-25];
    end
    return bits;
  endfunction

  // unroll y(i+25) = y(i+3) + y(i+2) + y(i+1) + y(i)
  function automatic logic [SPAN-1:0] run_y(input logic [24:0] state);
    logic [SPAN-1:0] bits;
    bits = SPAN'(state);
    for (int i = 25; i < SPAN; i++) begin
      bits[i] = bits[i-22] ^ bits[i-23] ^ bits[i-24] ^ bits[i-25];
    end
    return bits;
  endfunction

  assign x = run_x(x_state);
  assign y = run_y(y_state);

  assign x_next = x[FILTER_CHIPS +: 25];
  assign y_next = y[FILTER_CHIPS +: 25];

  // I and Q signs of each chip, c2 taken at the even chip of the pair
  for (genvar c = 0; c < FILTER_CHIPS; c++) begin : g_chip
    localparam int PAIR = c - c % 2;

    logic c1;
    logic c2;

    assign c1 = x[c] ^ y[c];
    assign c2 = x[PAIR+4] ^ x[PAIR+7] ^ x[PAIR+18] ^ y[PAIR+4] ^ y[PAIR+6] ^ y[PAIR+17];

    assign code[2*c] = c1;
    assign code[2*c+1] = c1 ^ c2 ^ 1'(c % 2);
  end

endmodule
