// Clock roots, resets and scan stagger

module test_ctrl
  import butare_pkg::*;
(
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       scan_clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  input  logic       scan_en,
  input  logic       test_mode,

  output logic       core_clk,
  output logic       port_clk,
  output logic       core_rst_n,
  output logic       port_rst_n,
  output logic       port_core_rst_n,
  output logic [3:0] scan_phase
);

  logic [1:0] stagger;

  // switch both roots to the scan clock in test mode
  clock_mux u_clk_mux (
    .func_clk   (clk),
    .test_clk   (scan_clk),
    .select_test(test_mode),
    .clk_out    (core_clk)
  );

  clock_mux u_reg_clk_mux (
    .func_clk   (reg_clk),
    .test_clk   (scan_clk),
    .select_test(test_mode),
    .clk_out    (port_clk)
  );

  // release each reset on its own clock
  reset_sync #(.GROUP(GROUP_REG)) u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .rst_out_n (core_rst_n)
  );

  reset_sync #(.GROUP(GROUP_REG)) u_port_reset (
    .clk       (port_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .rst_out_n (port_rst_n)
  );

  // bring the core reset to the reg_clk half of the register port
  reset_sync #(.GROUP(GROUP_REG)) u_port_core_reset (
    .clk       (port_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .rst_out_n (port_core_rst_n)
  );

  // count scan edges while shifting
  // The clear is asynchronous so that the first edge after scan_en rises
  // always clocks group 0, with or without capture edges before it. The
  // counter runs on the muxed core root, which is scan_clk in test mode, so
  // in functional mode it sits cleared on clk instead of on an idle clock.
  always_ff @(posedge core_clk or negedge scan_en) begin
    if (!scan_en) begin
      stagger <= 2'd0;
    end else begin
      stagger <= stagger + 2'd1;
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      scan_phase[group] = stagger == 2'(group);
    end
  end

endmodule
