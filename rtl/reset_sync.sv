// Reset synchronizer with test bypass

module reset_sync #(
  parameter int GROUP = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_phase,
  output logic       rst_out_n
);

  logic released;

  // assert at once, release after two edges
  sync_2ff #(.GROUP(GROUP), .RESET_VALUE(1'b0)) u_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .d         (1'b1),
    .q         (released)
  );

  // hand the reset to the tester in test mode
  sg13g2_mux2_2 u_bypass (
    .X (rst_out_n),
    .A0(released),
    .A1(rst_n),
    .S (test_mode)
  );

endmodule
