// Far-match density: four windows a beat against the hashed position tables.
module dcr_far (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             i1_valid,
  input  logic             i1_first,
  input  logic             i1_last,
  input  logic [15:0]      i1_seq,
  input  logic [3:0][31:0] i1_far_window,
  input  logic [3:0]       i1_far_window_valid,
  input  logic             init_active,
  input  logic [7:0]       init_addr,
  input  logic             bist_start,
  output logic [3:0]       bist_busy,
  output logic [3:0]       bist_fail,
  output logic             far_done,
  output logic [15:0]      far_seq,
  output logic [13:0]      far_count,
  output logic [13:0]      far_windows
);

  import dcr_pkg::*;

  logic [3:0]             stage_enable;
  logic                   f1_clk;
  logic                   f2_clk;
  logic                   f3_clk;
  logic                   total_clk;

  logic                   clear;
  logic                   clear_q;
  logic [3:0]             lookup_q;
  logic                   f1_valid;
  logic                   f2_valid;
  logic                   f3_valid;
  logic                   f1_first;
  logic                   f2_first;
  logic                   f3_first;
  logic                   f1_last;
  logic                   f2_last;
  logic                   f3_last;
  logic [15:0]            f1_seq;
  logic [15:0]            f2_seq;
  logic [15:0]            f3_seq;
  logic [3:0][6:0]        f1_index;
  logic [3:0][31:0]       f1_window;
  logic [3:0][31:0]       f2_window;
  logic [3:0]             f2_lookup;
  logic [3:0]             f3_lookup;
  logic [3:0]             f3_hit;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][63:0]       entry;        // bits 63:49 are always zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]             hit;

  logic [13:0]            count_acc;
  logic [13:0]            window_acc;
  logic [13:0]            count_sum;
  logic [13:0]            window_sum;

  // TABLE CLEAR
  // Entries are cleared in the upper half of the init count, when init_addr bit 7 is set.
  assign clear = init_active && init_addr[7];

  // STAGE CLOCK GATES
  // Each stage's registers are clocked only at the edge that loads them, and every gate is
  // open in reset.
  assign stage_enable = {4{rst}} | {f3_valid, f2_valid, f1_valid, i1_valid || clear};

  dcr_clock_gate u_f1_gate (
    .clk_in      (clk),
    .enable      (stage_enable[0]),
    .test_enable (test_mode),
    .clk_out     (f1_clk)
  );

  dcr_clock_gate u_f2_gate (
    .clk_in      (clk),
    .enable      (stage_enable[1]),
    .test_enable (test_mode),
    .clk_out     (f2_clk)
  );

  dcr_clock_gate u_f3_gate (
    .clk_in      (clk),
    .enable      (stage_enable[2]),
    .test_enable (test_mode),
    .clk_out     (f3_clk)
  );

  dcr_clock_gate u_total_gate (
    .clk_in      (clk),
    .enable      (stage_enable[3]),
    .test_enable (test_mode),
    .clk_out     (total_clk)
  );

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_q  <= 1'b0;
      lookup_q <= '0;
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      far_done <= 1'b0;
    end else begin
      clear_q  <= clear;
      lookup_q <= i1_valid ? i1_far_window_valid : 4'b0000;
      f1_valid <= i1_valid;
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
      far_done <= f3_valid && f3_last;
    end
  end

  // HASH AND TABLE ADDRESS
  always_ff @(posedge f1_clk) begin
    if (i1_valid || clear) begin
      for (int slot = 0; slot < 4; slot++) begin
        f1_index[slot]  <= clear ? init_addr[6:0] : far_hash(i1_far_window[slot]);
        f1_window[slot] <= clear ? 32'd0 : i1_far_window[slot];
      end
      f1_seq <= clear ? 16'd0 : i1_seq;
    end
    if (i1_valid) begin
      f1_first <= i1_first;
      f1_last  <= i1_last;
    end
  end

  // POSITION TABLES
  // Each lookup reads and rewrites its entry at the same edge. The read
  // returns the old word, and every earlier beat has already written, so no
  // bypass is needed.
  // The tables take the free clock, because their macro clocks have gates of
  // their own and the March engines need the clock throughout BIST.
  for (genvar slot = 0; slot < FAR_TABLES; slot++) begin : g_table
    dcr_mem_2clk #(
      .DEPTH (FAR_ENTRIES)
    ) u_table (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .rd_en      (lookup_q[slot]),
      .rd_addr    (f1_index[slot]),
      .rd_data    (entry[slot]),
      .wr_en      (lookup_q[slot] || clear_q),
      .wr_addr    (f1_index[slot]),
      .wr_data    ({15'd0, lookup_q[slot], f1_seq, f1_window[slot]}),
      .wr_mask    ({64{1'b1}}),
      .bist_start (bist_start),
      .bist_busy  (bist_busy[slot]),
      .bist_fail  (bist_fail[slot])
    );
  end

  // TAG COMPARE
  always_ff @(posedge f2_clk) begin
    if (f1_valid) begin
      f2_first  <= f1_first;
      f2_last   <= f1_last;
      f2_seq    <= f1_seq;
      f2_window <= f1_window;
      f2_lookup <= lookup_q;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_hit
    assign hit[slot] = f2_lookup[slot] && entry[slot][48] && entry[slot][47:32] == f2_seq && entry[slot][31:0] == f2_window[slot];
  end

  always_ff @(posedge f3_clk) begin
    if (f2_valid) begin
      f3_first  <= f2_first;
      f3_last   <= f2_last;
      f3_seq    <= f2_seq;
      f3_hit    <= hit;
      f3_lookup <= f2_lookup;
    end
  end

  // CHUNK TOTALS
  assign count_sum  = (f3_first ? 14'd0 : count_acc) + 14'(ones(f3_hit));
  assign window_sum = (f3_first ? 14'd0 : window_acc) + 14'(ones(f3_lookup));

  always_ff @(posedge total_clk) begin
    if (f3_valid) begin
      count_acc  <= count_sum;
      window_acc <= window_sum;
      if (f3_last) begin
        far_seq     <= f3_seq;
        far_count   <= count_sum;
        far_windows <= window_sum;
      end
    end
  end

  function automatic logic [2:0] ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

endmodule
