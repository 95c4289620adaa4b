// Sample window and sample-period scheduler

module sample_window
  import butare_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [3:0]                    scan_phase,

  input  logic                          smp_valid,
  input  logic                          smp_frame,
  input  logic [15:0]                   smp_data,

  output logic                          slot_issue,
  output logic [3:0]                    slot_user,
  output logic [HALF_CHIP_BITS-1:0]     half_chip,
  output logic                          aligned,
  output logic                          frame_error,
  output logic                          smp_drop,
  output logic [WINDOW_SAMPLES*8-1:0]   window_a0,
  output logic [WINDOW_SAMPLES*8-1:0]   window_a1
);

  localparam int WINDOW_BITS = WINDOW_SAMPLES * 8;
  localparam logic [3:0] IDLE = 4'd15;

  logic                      free_clk;
  logic                      hold_clk;
  logic                      take_clk;
  logic                      a0_clk;
  logic                      a1_clk;

  logic                      in_valid;
  logic                      in_frame;
  logic [15:0]               in_data;

  logic                      hold_full;
  logic                      hold_frame;
  logic [15:0]               hold_data;
  logic                      hold_load;

  logic                      last_slot;
  logic                      take;
  logic                      wrap;
  logic [HALF_CHIP_BITS-1:0] next_count;
  logic [15:0]               period_word;
  logic [CODE_LATENCY-1:0]   shift_delay;
  logic                      window_shift;

  // clock gates
  clock_gate #(.GROUP(GROUP_WINDOW)) u_gate_free (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (free_clk)
  );

  clock_gate #(.GROUP(GROUP_WINDOW)) u_gate_hold (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (hold_clk)
  );

  clock_gate #(.GROUP(GROUP_WINDOW)) u_gate_take (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (take_clk)
  );

  clock_gate #(.GROUP(GROUP_WINDOW_A0)) u_gate_a0 (
    .clk       (clk),
    .enable    (window_shift),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (a0_clk)
  );

  clock_gate #(.GROUP(GROUP_WINDOW_A1)) u_gate_a1 (
    .clk       (clk),
    .enable    (window_shift),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (a1_clk)
  );

  // pin registers
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid;
    end
  end

  always_ff @(posedge free_clk) begin
    in_frame <= smp_frame;
    in_data <= smp_data;
  end

  // start a period once the last slot is out and a word is held
  assign slot_issue = slot_user != IDLE;
  assign last_slot = slot_user == 4'(SLOTS - 1);
  assign take = hold_full & (~slot_issue | last_slot);

  // holding register, freed in the cycle its word is taken
  assign hold_load = in_valid & (~hold_full | take);

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      smp_drop <= 1'b0;
    end else begin
      hold_full <= hold_load | (hold_full & ~take);
      smp_drop <= in_valid & ~hold_load;
    end
  end

  always_ff @(posedge hold_clk) begin
    hold_frame <= in_frame;
    hold_data <= in_data;
  end

  // slot counter, parked on IDLE between periods
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_user <= IDLE;
    end else if (take) begin
      slot_user <= 4'd0;
    end else if (slot_issue) begin
      slot_user <= slot_user + 4'd1;
    end
  end

  // half-chip count and frame check
  assign wrap = half_chip == HALF_CHIP_BITS'(FRAME_HALF_CHIPS - 1);
  assign next_count = wrap ? '0 : half_chip + 1'b1;

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_chip <= '0;
      aligned <= 1'b0;
    end else begin
      half_chip <= hold_frame ? '0 : next_count;
      aligned <= aligned | hold_frame;
    end
  end

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= take & aligned & (hold_frame ^ wrap);
    end
  end

  always_ff @(posedge take_clk) begin
    period_word <= hold_data;
  end

  // shift the windows when slot 0 of the period leaves the code unit
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_delay <= '0;
    end else begin
      shift_delay <= CODE_LATENCY'({shift_delay, take});
    end
  end

  assign window_shift = shift_delay[CODE_LATENCY-1];

  always_ff @(posedge a0_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_a0 <= '0;
    end else begin
      window_a0 <= {window_a0[WINDOW_BITS-9:0], period_word[7:0]};
    end
  end

  always_ff @(posedge a1_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_a1 <= '0;
    end else begin
      window_a1 <= {window_a1[WINDOW_BITS-9:0], period_word[15:8]};
    end
  end

endmodule
