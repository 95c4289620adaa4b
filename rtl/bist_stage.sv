// BIST stage of one SRAM row

module bist_stage
  import butare_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               scan_phase,

  input  logic                     bist_en,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [RAM_ADDR_BITS-1:0] bist_addr,
  input  logic [1:0]               bist_pattern,
  input  logic                     bist_compare,
  input  logic [1:0]               bist_expect_pattern,
  input  logic                     bist_clear,

  output logic                     row_en,
  output logic                     row_write,
  output logic                     row_read,
  output logic [RAM_ADDR_BITS-1:0] row_addr,
  output logic [RAM_DATA_BITS-1:0] row_data,
  output logic                     row_compare,
  output logic [RAM_DATA_BITS-1:0] row_expect,
  output logic                     row_clear
);

  logic       stage_clk;
  logic [1:0] data_pattern;
  logic [1:0] expect_pattern;

  clock_gate #(.GROUP(GROUP)) u_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (stage_clk)
  );

  // register the controls
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_en <= 1'b0;
      row_write <= 1'b0;
      row_read <= 1'b0;
      row_compare <= 1'b0;
      row_clear <= 1'b0;
    end else begin
      row_en <= bist_en;
      row_write <= bist_write;
      row_read <= bist_read;
      row_compare <= bist_compare;
      row_clear <= bist_clear;
    end
  end

  // register the address and the two pattern bits
  always_ff @(posedge stage_clk) begin
    row_addr <= bist_addr;
    data_pattern <= bist_pattern;
    expect_pattern <= bist_expect_pattern;
  end

  // repeat the patterns over the word
  assign row_data = {(RAM_DATA_BITS / 2){data_pattern}};
  assign row_expect = {(RAM_DATA_BITS / 2){expect_pattern}};

endmodule
