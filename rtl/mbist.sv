// March C- memory BIST controller

module mbist
  import butare_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               scan_phase,

  input  logic                     bist_run,

  output logic                     bist_en,
  output logic                     bist_write,
  output logic                     bist_read,
  output logic [RAM_ADDR_BITS-1:0] bist_addr,
  output logic [1:0]               bist_pattern,
  output logic                     bist_compare,
  output logic [1:0]               bist_expect_pattern,
  output logic                     bist_clear,
  output logic                     bist_done,
  output logic                     bist_running
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    MARCH,
    GAP,
    DRAIN,
    EXIT
  } state_t;

  localparam logic [RAM_ADDR_BITS-1:0] LAST_ADDRESS = '1;

  state_t                   state;
  logic                     run_sync;
  logic                     run_seen;
  logic                     start;
  logic                     seen_clk;
  logic                     march_clk;
  logic [2:0]               element;
  logic                     background;
  logic [RAM_ADDR_BITS-1:0] count;
  logic                     step;
  logic                     single_op;
  logic                     descending;
  logic                     invert;
  logic                     element_end;
  logic                     even_bit;
  logic                     odd_bit;
  logic [1:0]               compare_pipe;
  logic [1:0]               expect_even;
  logic [1:0]               expect_odd;
  logic                     drain_second;

  // bring bist_run into clk
  sync_2ff #(.GROUP(GROUP_BIST)) u_run_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .d         (bist_run),
    .q         (run_sync)
  );

  // detect the rising edge of bist_run
  clock_gate #(.GROUP(GROUP_BIST)) u_seen_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (seen_clk)
  );

  always_ff @(posedge seen_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
    end else begin
      run_seen <= run_sync;
    end
  end

  assign start = run_sync & ~run_seen;

  // decode the current March element
  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0) and up(r0), with 0 and 1 taken relative to the background.
  assign single_op = element == 3'd0 || element == 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign invert = (element == 3'd1 || element == 3'd3) ? step : (element == 3'd2 || element == 3'd4) & ~step;
  assign element_end = (single_op || step) && count == LAST_ADDRESS;

  assign even_bit = background ^ invert;
  assign odd_bit = invert;

  // drive the row stages
  assign bist_en = state == CLEAR || state == MARCH || state == GAP || state == DRAIN;
  assign bist_write = state == MARCH && (element == 3'd0 || (element != 3'd5 && step));
  assign bist_read = state == MARCH && (element == 3'd5 || (element != 3'd0 && !step));
  assign bist_addr = descending ? ~count : count;
  assign bist_pattern = {odd_bit, even_bit};
  assign bist_clear = state == CLEAR;
  assign bist_running = state != IDLE;

  // compare two cycles after the read
  // The row stages delay every control by one cycle, so the wrappers see
  // read and compare in the same relation.
  assign bist_compare = compare_pipe[1];
  assign bist_expect_pattern = {expect_odd[1], expect_even[1]};

  // step through the March
  // The gate is open in reset too, because simulation applies the
  // asynchronous reset only on its edge and the reset can start low.
  clock_gate #(.GROUP(GROUP_BIST)) u_march_gate (
    .clk       (clk),
    .enable    (start | bist_running | ~rst_n),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (march_clk)
  );

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      background <= 1'b0;
      count <= '0;
      step <= 1'b0;
      bist_done <= 1'b0;
      compare_pipe <= 2'b00;
      expect_even <= 2'b00;
      expect_odd <= 2'b00;
      drain_second <= 1'b0;
    end else if (start) begin
      state <= CLEAR;
      element <= 3'd0;
      background <= 1'b0;
      count <= '0;
      step <= 1'b0;
      bist_done <= 1'b0;
      compare_pipe <= 2'b00;
      drain_second <= 1'b0;
    end else begin
      compare_pipe <= {compare_pipe[0], bist_read};
      expect_even <= {expect_even[0], even_bit};
      expect_odd <= {expect_odd[0], odd_bit};

      case (state)
        CLEAR: begin
          state <= MARCH;
        end

        MARCH: begin
          step <= ~single_op & ~step;
          if (single_op || step) begin
            count <= count + 1'b1;
          end
          if (element_end) begin
            if (element != 3'd5) begin
              element <= element + 3'd1;
              state <= GAP;
            end else if (!background) begin
              element <= 3'd0;
              background <= 1'b1;
              state <= GAP;
            end else begin
              state <= DRAIN;
            end
          end
        end

        GAP: begin
          state <= MARCH;
        end

        // Stay two cycles, one of them for the row stages, so that the last
        // compare has reached every fail bit when done rises.
        DRAIN: begin
          drain_second <= 1'b1;
          if (drain_second) begin
            state <= EXIT;
          end
        end

        EXIT: begin
          state <= IDLE;
          bist_done <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
