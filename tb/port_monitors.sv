// Accumulator and profile port monitors

package port_monitor_state;

  int     acc_bound = 0;
  longint acc_reads = 0;
  int     profile_bound = 0;
  int     scans = 0;
  int     missed = 0;
  longint worst_late = 0;
  longint margin = 64'h7FFF_FFFF;
  int     margin_user = -1;
  int     margin_delay = -1;

endpackage

// Accumulator read-after-write monitor

module acc_hazard_check #(
  parameter int WINDOW = 15
) (
  input logic       clk,
  input logic       rst_n,
  input logic       wr_en,
  input logic [8:0] wr_addr,
  input logic       rd_en,
  input logic [8:0] rd_addr
);

  longint read_cycle [512];
  bit     cleared = 1'b0;
  string  where;

  initial begin
    where = $sformatf("%m");
    port_monitor_state::acc_bound++;
  end

  // A read is in flight until the write-back of its address, and for WINDOW
  // cycles at most, because the last partial of a symbol is not written
  // back. The specification writes back 3 cycles after the read, and the
  // same user and delay come back only 1,920 cycles later.
  function automatic bit in_flight(logic [8:0] addr, longint now);
    return read_cycle[addr] >= 0 && now - read_cycle[addr] <= WINDOW;
  endfunction

  always @(posedge clk) begin
    longint now;

    now = butare_ps_tb.cycle;
    if (!rst_n || !butare_ps_tb.monitor_on) begin
      if (!cleared) foreach (read_cycle[a]) read_cycle[a] = -1;
      cleared = 1'b1;
    end else begin
      cleared = 1'b0;

      // check the read against the one in flight, then retire the write-back
      if (rd_en && in_flight(rd_addr, now)) begin
        butare_ps_tb.fail($sformatf("%s: address %03h read again %0d cycles after a read that is not written back",
                                    where, rd_addr, now - read_cycle[rd_addr]));
        $error("%s: accumulator address %03h read while its write-back is in flight", where, rd_addr);
      end
      if (wr_en) begin
        if (!in_flight(wr_addr, now)) begin
          butare_ps_tb.fail($sformatf("%s: address %03h written back with no read of it in the last %0d cycles",
                                      where, wr_addr, WINDOW));
          $error("%s: accumulator write-back of %03h with no read in flight", where, wr_addr);
        end
        read_cycle[wr_addr] = -1;
      end
      if (rd_en) begin
        read_cycle[rd_addr] = now;
        port_monitor_state::acc_reads++;
      end
    end
  end

endmodule

bind sram_2p acc_hazard_check u_hazard_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .wr_en  (wr_en),
  .wr_addr(wr_addr),
  .rd_en  (rd_en),
  .rd_addr(rd_addr)
);

// Dwell-end scan deadline monitor

module scan_deadline_check (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_request,
  input logic [3:0]  scan_user,
  input logic [3:0]  bank_en,
  input logic [3:0]  bank_write,
  input logic [35:0] bank_addr
);

  import port_monitor_state::*;

  localparam int DELAYS = 128;
  localparam int USERS = 15;

  // Each entry of a finished profile owes two reads, one per pass. The first
  // write after the dwell end belongs to the next dwell and must find none owed.
  int     owed [4][512];
  bit     armed [4][512];
  longint last_read [4][512];
  longint overwritten [4][512];
  bit     reported [16];
  bit     cleared = 1'b0;

  initial profile_bound++;

  function automatic void clear();
    foreach (owed[b, a]) begin
      owed[b][a] = 0;
      armed[b][a] = 1'b0;
      overwritten[b][a] = -1;
    end
  endfunction

  function automatic void note_miss(int user, int delay, string what);
    missed++;
    if (!reported[user]) begin
      reported[user] = 1'b1;
      butare_ps_tb.fail($sformatf("scan deadline: user %0d delay %0d %s", user, delay, what));
    end
  endfunction

  always @(posedge clk) begin
    longint     now;
    logic [8:0] a;
    int         user;

    now = butare_ps_tb.cycle;
    if (!rst_n || !butare_ps_tb.monitor_on) begin
      if (!cleared) clear();
      cleared = 1'b1;
    end else begin
      cleared = 1'b0;

      // bank accesses of this cycle
      for (int b = 0; b < 4; b++) begin
        a = bank_addr[9*b +: 9];
        user = {a[8:7], 2'(b)};
        if (!bank_en[b]) continue;
        if (bank_write[b] && armed[b][a]) begin
          armed[b][a] = 1'b0;
          if (owed[b][a] > 0) begin
            overwritten[b][a] = now;
            note_miss(user, a[6:0], $sformatf("overwritten by the next dwell with %0d scan reads still owed",
                                              owed[b][a]));
          end else if (now - last_read[b][a] < margin) begin
            margin = now - last_read[b][a];
            margin_user = user;
            margin_delay = a[6:0];
          end
        end else if (!bank_write[b] && owed[b][a] > 0) begin
          owed[b][a]--;
          last_read[b][a] = now;
          if (owed[b][a] == 0 && overwritten[b][a] >= 0 && now - overwritten[b][a] > worst_late)
            worst_late = now - overwritten[b][a];
        end
      end

      // the finished profile owes both passes
      if (scan_request) begin
        reported[scan_user] = 1'b0;
        for (int d = 0; d < DELAYS; d++) begin
          a = {scan_user[3:2], 7'(d)};
          if (owed[scan_user[1:0]][a] > 0) note_miss(scan_user, d, "not yet scanned when the next dwell ended");
          owed[scan_user[1:0]][a] = 2;
          armed[scan_user[1:0]][a] = 1'b1;
          overwritten[scan_user[1:0]][a] = -1;
        end
        scans++;
      end
    end
  end

  // report at the end of each case of the run
  longint reads_before = 0;
  int     scans_before = 0;
  int     missed_before = 0;

  always @(butare_ps_tb.case_end) begin
    string name;

    name = butare_ps_tb.case_name;
    if (acc_bound != 8 || profile_bound != 1)
      butare_ps_tb.fail($sformatf("%0d accumulator and %0d profile monitors bound, expected 8 and 1",
                                  acc_bound, profile_bound));
    if (butare_ps_tb.n_lists > 0 && acc_reads == reads_before)
      butare_ps_tb.fail($sformatf("the accumulator monitor saw no read in case %s", name));
    butare_ps_tb.note($sformatf("port monitors, case %s: %0d accumulator reads, %0d scans, %0d profile entries overwritten before their scan read",
                                name, acc_reads - reads_before, scans - scans_before, missed - missed_before));
    if (name == "scan_deadline") begin
      if (scans - scans_before < USERS)
        butare_ps_tb.fail($sformatf("the scan deadline monitor saw %0d scans, expected %0d", scans - scans_before, USERS));
      if (margin_user < 0)
        butare_ps_tb.fail("no profile entry was written by a next dwell, so the deadline went unchecked");
      else
        butare_ps_tb.note($sformatf("scan deadline: tightest entry user %0d delay %0d, read %0d cycles before the next dwell wrote it (derivation %0d)",
                                    margin_user, margin_delay, margin, butare_ps_tb.param[0]));
    end
    if (missed != missed_before)
      $error("scan deadline missed in case %s: %0d profile entries overwritten by the next dwell before the scan read them, the last read up to %0d cycles late",
             name, missed - missed_before, worst_late);
    reads_before = acc_reads;
    scans_before = scans;
    missed_before = missed;
    margin = 64'h7FFF_FFFF;
    margin_user = -1;
  end

endmodule

bind delay_profile scan_deadline_check u_deadline_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_request(scan_request),
  .scan_user   (scan_user),
  .bank_en     ({u_prof_b3.en, u_prof_b2.en, u_prof_b1.en, u_prof_b0.en}),
  .bank_write  ({u_prof_b3.write, u_prof_b2.write, u_prof_b1.write, u_prof_b0.write}),
  .bank_addr   ({u_prof_b3.addr, u_prof_b2.addr, u_prof_b1.addr, u_prof_b0.addr})
);
