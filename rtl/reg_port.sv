// Register port handshake

module reg_port
  import butare_pkg::*;
(
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        port_core_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_phase,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access,
  output logic        access_write,
  output logic [13:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        take;
  logic        request;
  logic        held_write;
  logic [13:0] held_addr;
  logic [31:0] held_wdata;
  logic        answer;
  logic        ack_rst_n;
  logic        ack_sync;
  logic        request_sync;
  logic        acknowledge;
  logic [31:0] rdata_hold;
  logic        hold_clk;
  logic        control_clk;
  logic        rdata_clk;
  logic        core_control_clk;
  logic        core_rdata_clk;

  // take a request only with both resets released and the last one retired
  assign take = reg_req & ~reg_ack & ~request & ~ack_sync & port_core_rst_n;
  assign answer = request & ack_sync;

  // hold the access for the core
  // No reset here: reg_rst_n must leave an access that the core has already
  // started with stable address and data.
  clock_gate #(.GROUP(GROUP_REG)) u_hold_gate (
    .clk       (port_clk),
    .enable    (take),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_write <= reg_we;
    held_addr <= reg_addr[15:2];
    held_wdata <= reg_wdata;
  end

  // raise the request and the acknowledge
  clock_gate #(.GROUP(GROUP_REG)) u_control_gate (
    .clk       (port_clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (control_clk)
  );

  always_ff @(posedge control_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (answer) begin
        request <= 1'b0;
      end

      if (answer) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // load the read data with the acknowledge
  // The gate is open in reset too, because simulation applies the
  // asynchronous reset only on its edge and the reset can start low.
  clock_gate #(.GROUP(GROUP_REG)) u_rdata_gate (
    .clk       (port_clk),
    .enable    (answer | ~port_rst_n),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= held_write ? '0 : rdata_hold;
    end
  end

  // bring the core acknowledge into reg_clk
  // The core reset clears this synchronizer but never reg_ack, so an
  // acknowledged access stays acknowledged until reg_req falls.
  assign ack_rst_n = port_rst_n & port_core_rst_n;

  sync_2ff #(.GROUP(GROUP_REG)) u_ack_sync (
    .clk       (port_clk),
    .rst_n     (ack_rst_n),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .d         (acknowledge),
    .q         (ack_sync)
  );

  // bring the request into clk
  sync_2ff #(.GROUP(GROUP_REG)) u_request_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .d         (request),
    .q         (request_sync)
  );

  // perform exactly one access per request
  // The held address and data cross as a static bus, qualified by the
  // synchronized request.
  assign access = request_sync & ~acknowledge;
  assign access_write = held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

  clock_gate #(.GROUP(GROUP_REG)) u_core_control_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (core_control_clk)
  );

  always_ff @(posedge core_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  clock_gate #(.GROUP(GROUP_REG)) u_core_rdata_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    rdata_hold <= access_rdata;
  end

endmodule
