// Two-flop synchronizer

module sync_2ff #(
  parameter int GROUP = 0,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [3:0] scan_phase,
  input  logic       d,
  output logic       q
);

  logic gclk;
  logic stage1;

  clock_gate #(.GROUP(GROUP)) u_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      stage1 <= d;
      q <= stage1;
    end
  end

endmodule
