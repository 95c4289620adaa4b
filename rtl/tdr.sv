// Test data register

module tdr
  import butare_pkg::*;
(
  input  logic            tck,
  input  logic            trst_n,
  input  logic            sel,
  input  logic            capture,
  input  logic            shift,
  input  logic            update,
  input  logic            tdi,
  output logic            tdo,

  input  logic            bist_done,
  input  logic [RAMS-1:0] bist_fail,
  output logic            test_mode,
  output logic            bist_run
);

  logic        reset_stage;
  logic        released;
  logic        tck_rst_n;
  logic        done_stage;
  logic        done_sync;
  logic [14:0] shift_stage;

  // assert at once, release after two tck edges
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      reset_stage <= 1'b0;
      released <= 1'b0;
    end else begin
      reset_stage <= 1'b1;
      released <= reset_stage;
    end
  end

  assign tck_rst_n = released;

  // bring BIST done into tck
  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      done_stage <= 1'b0;
      done_sync <= 1'b0;
    end else begin
      done_stage <= bist_done;
      done_sync <= done_stage;
    end
  end

  // capture and shift
  // The fail bits are captured without a synchronizer. They are stable
  // from before done rises until the next run starts, and done arrives
  // here two tck edges late, so a capture that sees done sees settled bits.
  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      shift_stage <= 15'd0;
    end else if (sel && capture) begin
      shift_stage <= {bist_fail, done_sync, bist_run, test_mode};
    end else if (sel && shift) begin
      shift_stage <= {tdi, shift_stage[14:1]};
    end
  end

  assign tdo = shift_stage[0];

  // load the update stage on the falling edge
  always_ff @(negedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      test_mode <= 1'b0;
      bist_run <= 1'b0;
    end else if (sel && update) begin
      test_mode <= shift_stage[0];
      bist_run <= shift_stage[1];
    end
  end

endmodule
