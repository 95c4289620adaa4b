// Two-port 512x32 SRAM wrapper

module sram_2p #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_phase,

  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_data,
  input  logic        bist_compare,
  input  logic [31:0] bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_on;
  logic [31:0] dout;
  logic        read_issued;
  logic        dout_clk;
  logic        status_clk;

  // keep the macro idle in scan shift and capture
  assign macro_on = ~test_mode;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (wr_en & macro_on),
    .A_WEN      (wr_en),
    .A_REN      (1'b0),
    .A_ADDR     (wr_addr),
    .A_DIN      (wr_data),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en & macro_on),
    .A_BIST_MEN (bist_write & macro_on),
    .A_BIST_WEN (bist_write),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_data),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clk),
    .B_MEN      (rd_en & macro_on),
    .B_WEN      (1'b0),
    .B_REN      (rd_en),
    .B_ADDR     (rd_addr),
    .B_DIN      ({32{1'b0}}),
    .B_DLY      (1'b1),
    .B_DOUT     (dout),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_en & macro_on),
    .B_BIST_MEN (bist_read & macro_on),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (bist_read),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN ({32{1'b0}}),
    .B_BIST_BM  ({32{1'b1}})
  );

  // note a read for the output register
  clock_gate #(.GROUP(GROUP)) u_status_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= rd_en | bist_read;
    end
  end

  // register the read data straight at the macro
  clock_gate #(.GROUP(GROUP)) u_dout_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    rd_data <= dout;
  end

  // keep a sticky fail bit
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare && rd_data != bist_expect) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
