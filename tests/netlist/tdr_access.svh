// Test data register access

localparam int TDR_BITS = 15;
localparam real TDR_DRIVE_NS = 1.0;

// Runs one capture, shift and update as the chip's TAP does. data_in[0]
// is shifted first and ends in bit 0 (test_mode).
task automatic dr_scan(input logic [TDR_BITS-1:0] data_in, output logic [TDR_BITS-1:0] data_out);
  @(posedge tdr_tck);
  #TDR_DRIVE_NS;
  tdr_sel = 1'b1;
  tdr_capture = 1'b1;
  @(posedge tdr_tck);
  #TDR_DRIVE_NS;
  tdr_capture = 1'b0;
  tdr_shift = 1'b1;
  for (int i = 0; i < TDR_BITS; i++) begin
    @(negedge tdr_tck);
    data_out[i] = tdr_tdo;
    tdr_tdi = data_in[i];
    @(posedge tdr_tck);
    #TDR_DRIVE_NS;
    if (i == TDR_BITS - 1) tdr_shift = 1'b0;
  end
  @(posedge tdr_tck);
  #TDR_DRIVE_NS;
  tdr_update = 1'b1;
  @(posedge tdr_tck);
  #TDR_DRIVE_NS;
  tdr_update = 1'b0;
  tdr_sel = 1'b0;
endtask
