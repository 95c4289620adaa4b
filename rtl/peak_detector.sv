// Peak detector and report port

module peak_detector
  import butare_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [3:0]                        scan_phase,

  input  logic                              scan_request,
  input  logic [3:0]                        scan_user,

  output logic                              pd_read,
  output logic [1:0]                        pd_bank,
  output logic [RAM_ADDR_BITS-1:0]          pd_addr,
  input  logic                              pd_grant,
  input  logic                              pd_data_valid,
  input  logic [ENERGY_BITS-1:0]            pd_data,

  input  logic [7:0]                        cfar_mult,

  output logic                              rpt_valid,
  output logic [31:0]                       rpt_data,
  input  logic                              rpt_ready,
  output logic                              rpt_drop
);

  localparam int CANDIDATES = 6;
  localparam int FIFO_WORDS = 16;
  localparam int PRODUCT_BITS = 32;

  logic control_clk;
  logic pipeline_clk;

  clock_gate #(.GROUP(GROUP_PEAK)) u_control_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (control_clk)
  );

  clock_gate #(.GROUP(GROUP_PEAK)) u_pipeline_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (pipeline_clk)
  );

  // read side

  logic [USERS-1:0] pending;
  logic [USERS-1:0] pending_set;
  logic [USERS-1:0] pending_clear;
  logic             any_pending;
  logic [3:0]       next_user;
  logic             read_busy;
  logic [3:0]       read_user;
  logic             read_second;
  logic [6:0]       read_delay;
  logic             last_read;
  logic             scan_start;

  // pick the lowest pending user
  always_comb begin
    next_user = '0;
    for (int u = USERS - 1; u >= 0; u--) begin
      if (pending[u]) begin
        next_user = 4'(u);
      end
    end
  end

  // start the next user in the cycle of the last grant, so scans run back to back
  assign any_pending = |pending;
  assign last_read = pd_grant & read_second & (&read_delay);
  assign scan_start = any_pending & (~read_busy | last_read);
  assign pending_set = scan_request ? USERS'(1) << scan_user : '0;
  assign pending_clear = scan_start ? USERS'(1) << next_user : '0;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      read_busy <= 1'b0;
      read_user <= '0;
      read_second <= 1'b0;
      read_delay <= '0;
    end else begin
      pending <= (pending & ~pending_clear) | pending_set;
      read_busy <= scan_start | (read_busy & ~last_read);
      if (scan_start) begin
        read_user <= next_user;
        read_second <= 1'b0;
        read_delay <= '0;
      end else if (pd_grant) begin
        read_second <= read_second | (&read_delay);
        read_delay <= read_delay + 7'd1;
      end
    end
  end

  assign pd_read = read_busy;
  assign pd_bank = read_user[1:0];
  assign pd_addr = {read_user[3:2], read_delay};

  // returned entries

  logic                   data_valid;
  logic [ENERGY_BITS-1:0] data_energy;
  logic [6:0]             data_entry;
  logic                   data_second;
  logic                   first_data;
  logic                   second_data;

  // count returned entries, which come back in read order
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_entry <= '0;
      data_second <= 1'b0;
    end else begin
      data_valid <= pd_data_valid;
      if (data_valid) begin
        data_entry <= data_entry + 7'd1;
        data_second <= data_second ^ (&data_entry);
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    data_energy <= pd_data;
  end

  assign first_data = data_valid & ~data_second;
  assign second_data = data_valid & data_second;

  // pass 1: sum and mean

  logic        sum_clk;
  logic        sum_restart;
  logic [15:0] sum_low;
  logic [14:0] sum_high;
  logic        sum_carry;
  logic [16:0] low_total;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] high_total;
  // verilator lint_on UNUSEDSIGNAL

  clock_gate #(.GROUP(GROUP_PEAK)) u_sum_gate (
    .clk       (clk),
    .enable    (first_data),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (sum_clk)
  );

  // split the 31-bit sum at bit 16 and carry into the upper half one entry later
  assign sum_restart = data_entry == 7'd0;
  assign low_total = {1'b0, sum_restart ? 16'd0 : sum_low} + {1'b0, data_energy[15:0]};
  assign high_total = {sum_restart ? 15'd0 : sum_high, 1'b1} + {7'd0, data_energy[23:16], ~sum_restart & sum_carry};

  always_ff @(posedge sum_clk) begin
    sum_low <= low_total[15:0];
    sum_carry <= low_total[16];
    sum_high <= high_total[15:1];
  end

  // threshold

  logic [2:0]              mean_step;
  logic                    mean_clk;
  logic [23:0]             mean_partial;
  logic [PRODUCT_BITS-1:0] partial [9];
  logic [PRODUCT_BITS-1:0] level1_sum [3];
  logic [PRODUCT_BITS-1:0] level1_carry [3];
  logic [PRODUCT_BITS-1:0] level2_sum [2];
  logic [PRODUCT_BITS-1:0] level2_carry [2];
  logic [PRODUCT_BITS-1:0] level3_sum;
  logic [PRODUCT_BITS-1:0] level3_carry;
  logic [PRODUCT_BITS-1:0] level4_sum;
  logic [PRODUCT_BITS-1:0] level4_carry;
  logic [PRODUCT_BITS-1:0] product_sum;
  logic [PRODUCT_BITS-1:0] product_carry;
  logic [14:0]             mean_high;
  logic [17:0]             mean_report;
  logic [3:0]              report_user;

  // step the threshold pipeline after the last entry of pass 1
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_step <= '0;
    end else begin
      mean_step <= {mean_step[1:0], first_data & (&data_entry)};
    end
  end

  clock_gate #(.GROUP(GROUP_PEAK)) u_mean_gate (
    .clk       (clk),
    .enable    (mean_step[0]),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (mean_clk)
  );

  // The upper sum half still lacks the last carry here. The mean is
  // mean_partial + (sum_carry << 9), so the carry enters the product as
  // a ninth partial product instead of costing a cycle.
  assign mean_partial = {sum_high, sum_low[15:7]};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      partial[j] = cfar_mult[j] ? PRODUCT_BITS'(mean_partial) << j : '0;
    end
    partial[8] = sum_carry ? PRODUCT_BITS'(cfar_mult) << 9 : '0;
  end

  // reduce the nine partial products to two with 3:2 compressors
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      level1_sum[k] = partial[3*k] ^ partial[3*k+1] ^ partial[3*k+2];
      level1_carry[k] = majority(partial[3*k], partial[3*k+1], partial[3*k+2]) << 1;
    end
    level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    level2_carry[0] = majority(level1_sum[0], level1_carry[0], level1_sum[1]) << 1;
    level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
    level2_carry[1] = majority(level1_carry[1], level1_sum[2], level1_carry[2]) << 1;
    level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    level3_carry = majority(level2_sum[0], level2_carry[0], level2_sum[1]) << 1;
    level4_sum = level3_sum ^ level3_carry ^ level2_carry[1];
    level4_carry = majority(level3_sum, level3_carry, level2_carry[1]) << 1;
  end

  assign mean_high = sum_high + 15'(sum_carry);

  always_ff @(posedge mean_clk) begin
    product_sum <= level4_sum;
    product_carry <= level4_carry;
    mean_report <= {mean_high, sum_low[15:13]};
    report_user <= read_user;
  end

  // add the two product vectors in halves of 16 bits
  logic        product_low_clk;
  logic        product_high_clk;
  // verilator lint_off UNUSEDSIGNAL
  logic [16:0] product_low_total;
  logic [16:0] product_high_total;
  // verilator lint_on UNUSEDSIGNAL
  logic [11:0] product_low;
  logic        product_low_carry;
  logic [11:0] threshold_high;
  logic        threshold_over;
  logic [23:0] threshold;

  clock_gate #(.GROUP(GROUP_PEAK)) u_product_low_gate (
    .clk       (clk),
    .enable    (mean_step[1]),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (product_low_clk)
  );

  clock_gate #(.GROUP(GROUP_PEAK)) u_product_high_gate (
    .clk       (clk),
    .enable    (mean_step[2]),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (product_high_clk)
  );

  assign product_low_total = {1'b0, product_sum[15:0]} + {1'b0, product_carry[15:0]};
  assign product_high_total = {product_sum[31:16], 1'b1} + {product_carry[31:16], product_low_carry};

  always_ff @(posedge product_low_clk) begin
    product_low <= product_low_total[15:4];
    product_low_carry <= product_low_total[16];
  end

  always_ff @(posedge product_high_clk) begin
    threshold_high <= product_high_total[12:1];
    threshold_over <= |product_high_total[16:13];
  end

  // fold bits 27:24 into one flag, because any of them puts the threshold above every entry
  assign threshold = {threshold_high, product_low};

  // pass 2: window and path rule

  logic                   window_clk;
  logic                   window_step;
  logic [1:0]             flush;
  logic [ENERGY_BITS-1:0] window [1:4];
  logic                   judge;
  logic [6:0]             judge_delay;
  logic                   left_ok;
  logic                   left_far_ok;
  logic                   right_ok;
  logic                   right_far_ok;
  logic                   judge_peak;
  logic                   judge_last;
  logic [ENERGY_BITS-1:0] judge_energy;
  logic [6:0]             judge_delay_q;

  // judge delays 126 and 127 in the two cycles after entry 127 of pass 2
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= '0;
    end else begin
      flush <= {flush[0], second_data & (&data_entry)};
    end
  end

  assign window_step = second_data | (|flush);

  clock_gate #(.GROUP(GROUP_PEAK)) u_window_gate (
    .clk       (clk),
    .enable    (window_step),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (window_clk)
  );

  // window[n] holds the entry n places before the one in data_energy
  always_ff @(posedge window_clk) begin
    window[1] <= data_energy;
    window[2] <= window[1];
    window[3] <= window[2];
    window[4] <= window[3];
  end

  // judge window[2] once the entry two places after it is in data_energy
  assign judge = (second_data & (data_entry >= 7'd2)) | (|flush);

  always_comb begin
    if (flush[1]) begin
      judge_delay = 7'd127;
    end else if (flush[0]) begin
      judge_delay = 7'd126;
    end else begin
      judge_delay = data_entry - 7'd2;
    end
  end

  // leave neighbours outside 0 to 127 out of the compare
  assign left_ok = (judge_delay == 7'd0) | (window[2] > window[3]);
  assign left_far_ok = (judge_delay[6:1] == 6'd0) | (window[2] > window[4]);
  assign right_ok = flush[1] | (window[2] >= window[1]);
  assign right_far_ok = (|flush) | (window[2] >= data_energy);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_peak <= 1'b0;
      judge_last <= 1'b0;
    end else begin
      judge_peak <= judge & left_ok & left_far_ok & right_ok & right_far_ok;
      judge_last <= flush[1];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    judge_energy <= window[2];
    judge_delay_q <= judge_delay;
  end

  // compare with the threshold in a stage of its own
  logic                   candidate_path;
  logic                   candidate_last;
  logic [ENERGY_BITS-1:0] candidate_energy;
  logic [6:0]             candidate_delay;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_path <= 1'b0;
      candidate_last <= 1'b0;
    end else begin
      candidate_path <= judge_peak & ~threshold_over & (judge_energy > threshold);
      candidate_last <= judge_last;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    candidate_energy <= judge_energy;
    candidate_delay <= judge_delay_q;
  end

  // sorted insert

  logic [CANDIDATES-1:0]  list_valid;
  logic [ENERGY_BITS-1:0] list_energy [CANDIDATES];
  logic [6:0]             list_delay [CANDIDATES];
  logic [ENERGY_BITS-1:0] above_energy [CANDIDATES];
  logic [6:0]             above_delay [CANDIDATES];
  logic [CANDIDATES-1:0]  take;
  logic [CANDIDATES-1:0]  take_above;
  logic [CANDIDATES-1:0]  list_load;
  logic                   list_clear;
  logic                   list_done;

  // The list is sorted and its valid bits are a prefix, so take is a
  // thermometer code. The first slot taken gets the path and every taken
  // slot below it gets its upper neighbour, which is the priority select
  // without a priority chain. An equal energy is not taken, so the earlier
  // delay stays ahead.
  always_comb begin
    above_energy[0] = candidate_energy;
    above_delay[0] = candidate_delay;
    for (int i = 1; i < CANDIDATES; i++) begin
      above_energy[i] = list_energy[i-1];
      above_delay[i] = list_delay[i-1];
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      take[i] = ~list_valid[i] | (candidate_energy > list_energy[i]);
    end
  end

  assign take_above = {take[CANDIDATES-2:0], 1'b0};
  assign list_load = take & {CANDIDATES{candidate_path}};

  for (genvar i = 0; i < CANDIDATES; i++) begin : gen_candidate
    logic                   entry_clk;
    logic [ENERGY_BITS-1:0] entry_energy;
    logic [6:0]             entry_delay;

    clock_gate #(.GROUP(GROUP_PEAK)) u_entry_gate (
      .clk       (clk),
      .enable    (list_load[i]),
      .scan_en   (scan_en),
      .scan_phase(scan_phase),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_energy <= take_above[i] ? above_energy[i] : candidate_energy;
      entry_delay <= take_above[i] ? above_delay[i] : candidate_delay;
    end

    assign list_energy[i] = entry_energy;
    assign list_delay[i] = entry_delay;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
      list_done <= 1'b0;
    end else begin
      list_done <= candidate_last;
      if (list_clear) begin
        list_valid <= '0;
      end else if (candidate_path) begin
        list_valid <= {list_valid[CANDIDATES-2:0], 1'b1};
      end
    end
  end

  // list to FIFO

  logic [2:0]  list_count;
  logic [4:0]  fifo_count;
  logic        room;
  logic        push_start;
  logic        list_drop;
  logic        push_active;
  logic [2:0]  push_rank;
  logic        push_last;
  logic [6:0]  rank_delay;
  logic [17:0] rank_energy;
  logic [31:0] push_word;

  always_comb begin
    list_count = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (list_valid[i]) begin
        list_count = 3'(i + 1);
      end
    end
  end

  // take the list only if all of it and the summary fit now
  assign room = ({1'b0, fifo_count} + 6'(list_count)) < 6'(FIFO_WORDS);
  assign push_start = list_done & room;
  assign list_drop = list_done & ~room;
  assign push_last = push_active & (push_rank == list_count);
  assign list_clear = list_drop | push_last;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_active <= 1'b0;
      push_rank <= '0;
      rpt_drop <= 1'b0;
    end else begin
      push_active <= push_start | (push_active & ~push_last);
      push_rank <= push_active ? push_rank + 3'd1 : 3'd0;
      rpt_drop <= list_drop;
    end
  end

  always_comb begin
    rank_delay = list_delay[0];
    rank_energy = list_energy[0][23:6];
    for (int i = 1; i < CANDIDATES; i++) begin
      if (push_rank == 3'(i)) begin
        rank_delay = list_delay[i];
        rank_energy = list_energy[i][23:6];
      end
    end
  end

  assign push_word = push_last ? {report_user, 3'd7, 4'd0, list_count, mean_report} : {report_user, push_rank, rank_delay, rank_energy};

  // report FIFO and output register

  logic [31:0] fifo_word [FIFO_WORDS];
  logic [3:0]  fifo_write_pointer;
  logic [3:0]  fifo_read_pointer;
  logic        fifo_filled;
  logic        output_load;
  logic        output_clk;

  for (genvar w = 0; w < FIFO_WORDS; w++) begin : gen_fifo
    logic        word_clk;
    logic [31:0] word;

    clock_gate #(.GROUP(GROUP_PEAK)) u_word_gate (
      .clk       (clk),
      .enable    (push_active & (fifo_write_pointer == 4'(w))),
      .scan_en   (scan_en),
      .scan_phase(scan_phase),
      .gclk      (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= push_word;
    end

    assign fifo_word[w] = word;
  end

  // pop straight from rpt_ready, loading the output register when it empties
  assign fifo_filled = fifo_count != 5'd0;
  assign output_load = fifo_filled & (~rpt_valid | rpt_ready);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      rpt_valid <= 1'b0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + 4'(push_active);
      fifo_read_pointer <= fifo_read_pointer + 4'(output_load);
      fifo_count <= fifo_count + 5'(push_active) - 5'(output_load);
      rpt_valid <= fifo_filled | (rpt_valid & ~rpt_ready);
    end
  end

  clock_gate #(.GROUP(GROUP_PEAK)) u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .scan_phase(scan_phase),
    .gclk      (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rpt_data <= fifo_word[fifo_read_pointer];
  end

  function automatic logic [PRODUCT_BITS-1:0] majority(
    input logic [PRODUCT_BITS-1:0] a,
    input logic [PRODUCT_BITS-1:0] b,
    input logic [PRODUCT_BITS-1:0] c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

endmodule
