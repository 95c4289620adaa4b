// Clock gate with scan stagger

module clock_gate #(
  parameter int GROUP = 0
) (
  input  logic       clk,
  input  logic       enable,
  input  logic       scan_en,
  input  logic [3:0] scan_phase,
  output logic       gclk
);

  logic functional_enable;
  logic test_enable;

  // mask the functional enable in shift, so each group moves only on its own scan edge
  assign functional_enable = enable & ~scan_en;
  assign test_enable = scan_en & scan_phase[GROUP];

  sg13g2_slgcp_1 u_cell (
    .GCLK(gclk),
    .GATE(functional_enable),
    .CLK (clk),
    .SCE (test_enable)
  );

endmodule
