// Near-match density: lane windows against the last 128 bytes of the chunk.
module dcr_near #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  input  logic                   i1_valid,
  input  logic                   i1_first,
  input  logic                   i1_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]             i1_bytes,    // window valid bits already cover it
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]           i1_data,
  input  logic [15:0]            i1_seq,
  input  logic [LANES-1:0][31:0] i1_lane_window,
  input  logic [LANES-1:0]       i1_lane_window_valid,
  output logic                   near_done,
  output logic [15:0]            near_seq,
  output logic [14:0]            near_count,
  output logic [14:0]            near_windows
);

  localparam int WEST       = LANES / 2;
  localparam int EAST       = LANES - WEST;
  localparam int POSITIONS  = 128;
  localparam int COPIES     = 2;                    // window registers per lane
  localparam int SPAN       = POSITIONS / COPIES;   // positions served by one copy
  localparam int COUNT_BITS = $clog2(LANES + 1);

  logic [5:0]                        stage_enable;
  logic                              s1_clk;
  logic                              s2_clk;
  logic                              s3_clk;
  logic                              s4_clk;
  logic                              s5_clk;
  logic                              total_clk;

  logic                              s1_valid;
  logic                              s2_valid;
  logic                              s3_valid;
  logic                              s4_valid;
  logic                              s5_valid;
  logic                              s1_first;
  logic                              s2_first;
  logic                              s3_first;
  logic                              s4_first;
  logic                              s5_first;
  logic                              s1_last;
  logic                              s2_last;
  logic                              s3_last;
  logic                              s4_last;
  logic                              s5_last;
  logic [15:0]                       s1_seq;
  logic [15:0]                       s2_seq;
  logic [15:0]                       s3_seq;
  logic [15:0]                       s4_seq;
  logic [15:0]                       s5_seq;
  logic [LANES-1:0]                  s1_window_valid;
  logic [LANES-1:0]                  s2_window_valid;
  logic [LANES-1:0]                  s3_window_valid;
  logic [LANES-1:0]                  s4_window_valid;

  logic [255:0]                      west_current;
  logic [3:0][255:0]                 west_history;       // oldest beat in [0]
  logic [3:0]                        west_history_valid;
  logic [COPIES-1:0][WEST-1:0][31:0] west_window;
  logic [3:0][255:0]                 east_history;
  logic [23:0]                       east_head;          // bytes 0..2 of the compared beat
  logic [3:0]                        east_history_valid;
  logic [3:0]                        east_history_valid_d;
  logic [EAST-1:0][31:0]             east_window_early;
  logic [COPIES-1:0][EAST-1:0][31:0] east_window;

  logic [1047:0]                     west_string;
  logic [1047:0]                     east_string;
  logic [WEST-1:0][POSITIONS-1:0]    west_match;
  logic [EAST-1:0][POSITIONS-1:0]    east_match;
  logic [WEST-1:0]                   west_hit;
  logic [WEST-1:0]                   west_hit_d;
  logic [EAST-1:0]                   east_hit;

  logic [COUNT_BITS-1:0]             hit_total;
  logic [COUNT_BITS-1:0]             window_total;
  logic [14:0]                       count_acc;
  logic [14:0]                       window_acc;
  logic [14:0]                       count_sum;
  logic [14:0]                       window_sum;

  // STAGE CLOCK GATES
  // Each stage's registers are clocked only at the edge that loads them. The enables are
  // valid flops, and all gates stay open in reset for the registers with a reset.
  assign stage_enable = {6{rst}} | {s5_valid, s4_valid, s3_valid, s2_valid, s1_valid, i1_valid};

  dcr_clock_gate u_s1_gate (
    .clk_in      (clk),
    .enable      (stage_enable[0]),
    .test_enable (test_mode),
    .clk_out     (s1_clk)
  );

  dcr_clock_gate u_s2_gate (
    .clk_in      (clk),
    .enable      (stage_enable[1]),
    .test_enable (test_mode),
    .clk_out     (s2_clk)
  );

  dcr_clock_gate u_s3_gate (
    .clk_in      (clk),
    .enable      (stage_enable[2]),
    .test_enable (test_mode),
    .clk_out     (s3_clk)
  );

  dcr_clock_gate u_s4_gate (
    .clk_in      (clk),
    .enable      (stage_enable[3]),
    .test_enable (test_mode),
    .clk_out     (s4_clk)
  );

  dcr_clock_gate u_s5_gate (
    .clk_in      (clk),
    .enable      (stage_enable[4]),
    .test_enable (test_mode),
    .clk_out     (s5_clk)
  );

  dcr_clock_gate u_total_gate (
    .clk_in      (clk),
    .enable      (stage_enable[5]),
    .test_enable (test_mode),
    .clk_out     (total_clk)
  );

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid  <= 1'b0;
      s2_valid  <= 1'b0;
      s3_valid  <= 1'b0;
      s4_valid  <= 1'b0;
      s5_valid  <= 1'b0;
      near_done <= 1'b0;
    end else begin
      s1_valid  <= i1_valid;
      s2_valid  <= s1_valid;
      s3_valid  <= s2_valid;
      s4_valid  <= s3_valid;
      s5_valid  <= s4_valid;
      near_done <= s5_valid && s5_last;
    end
  end

  // BEAT CONTROL PIPELINE
  always_ff @(posedge s1_clk) begin
    if (i1_valid) begin
      s1_first        <= i1_first;
      s1_last         <= i1_last;
      s1_seq          <= i1_seq;
      s1_window_valid <= i1_lane_window_valid;
    end
  end

  always_ff @(posedge s2_clk) begin
    if (s1_valid) begin
      s2_first        <= s1_first;
      s2_last         <= s1_last;
      s2_seq          <= s1_seq;
      s2_window_valid <= s1_window_valid;
    end
  end

  always_ff @(posedge s3_clk) begin
    if (s2_valid) begin
      s3_first        <= s2_first;
      s3_last         <= s2_last;
      s3_seq          <= s2_seq;
      s3_window_valid <= s2_window_valid;
    end
  end

  always_ff @(posedge s4_clk) begin
    if (s3_valid) begin
      s4_first        <= s3_first;
      s4_last         <= s3_last;
      s4_seq          <= s3_seq;
      s4_window_valid <= s3_window_valid;
    end
  end

  always_ff @(posedge s5_clk) begin
    if (s4_valid) begin
      s5_first        <= s4_first;
      s5_last         <= s4_last;
      s5_seq          <= s4_seq;
    end
  end

  // HISTORY COPY W
  // The beat itself waits one cycle in west_current, so that the history
  // holds the four beats before it while its windows are compared.
  always_ff @(posedge s1_clk) begin
    if (i1_valid) begin
      west_current <= i1_data;
      west_history <= {west_current, west_history[3:1]};
    end
  end

  always_ff @(posedge s1_clk) begin
    if (rst) begin
      west_history_valid <= '0;
    end else if (i1_valid) begin
      west_history_valid <= i1_first ? 4'b0000 : {1'b1, west_history_valid[3:1]};
    end
  end

  // HISTORY COPY E
  always_ff @(posedge s2_clk) begin
    if (s1_valid) begin
      east_history <= west_history;
      east_head    <= west_current[23:0];
    end
  end

  always_ff @(posedge s2_clk) begin
    if (rst) begin
      east_history_valid <= '0;
    end else if (s1_valid) begin
      east_history_valid <= west_history_valid;
    end
  end

  always_ff @(posedge s3_clk) begin
    if (rst) begin
      east_history_valid_d <= '0;
    end else if (s2_valid) begin
      east_history_valid_d <= east_history_valid;
    end
  end

  // WINDOW COPIES
  // Each window bit feeds 128 comparators. Every lane keeps one register per
  // 64 positions, so each half of the array has its own buffer tree.
  always_ff @(posedge s1_clk) begin
    if (i1_valid) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        west_window[copy] <= i1_lane_window[WEST-1:0];
      end
      east_window_early <= i1_lane_window[LANES-1:WEST];
    end
  end

  always_ff @(posedge s2_clk) begin
    if (s1_valid) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        east_window[copy] <= east_window_early;
      end
    end
  end

  // COMPARATORS
  // String p starts at history byte p; the last three run into the compared beat.
  assign west_string = {west_current[23:0], west_history};
  assign east_string = {east_head, east_history};

  always_ff @(posedge s2_clk) begin
    if (s1_valid) begin
      for (int lane = 0; lane < WEST; lane++) begin
        for (int position = 0; position < POSITIONS; position++) begin
          west_match[lane][position] <= west_string[8*position +: 32] == west_window[position/SPAN][lane];
        end
      end
    end
  end

  always_ff @(posedge s3_clk) begin
    if (s2_valid) begin
      for (int lane = 0; lane < EAST; lane++) begin
        for (int position = 0; position < POSITIONS; position++) begin
          east_match[lane][position] <= east_string[8*position +: 32] == east_window[position/SPAN][lane];
        end
      end
    end
  end

  // HIT PER LANE
  // East history valid bits in S2 are the ones that copy W had at its compare.
  always_ff @(posedge s3_clk) begin
    if (s2_valid) begin
      for (int lane = 0; lane < WEST; lane++) begin
        west_hit[lane] <= s2_window_valid[lane] && beat_hit(west_match[lane], east_history_valid);
      end
    end
  end

  always_ff @(posedge s4_clk) begin
    if (s3_valid) begin
      west_hit_d <= west_hit;
      for (int lane = 0; lane < EAST; lane++) begin
        east_hit[lane] <= s3_window_valid[WEST+lane] && beat_hit(east_match[lane], east_history_valid_d);
      end
    end
  end

  // BEAT TOTALS
  always_ff @(posedge s5_clk) begin
    if (s4_valid) begin
      hit_total    <= ones({east_hit, west_hit_d});
      window_total <= ones(s4_window_valid);
    end
  end

  // CHUNK TOTALS
  assign count_sum  = (s5_first ? 15'd0 : count_acc) + 15'(hit_total);
  assign window_sum = (s5_first ? 15'd0 : window_acc) + 15'(window_total);

  always_ff @(posedge total_clk) begin
    if (s5_valid) begin
      count_acc  <= count_sum;
      window_acc <= window_sum;
      if (s5_last) begin
        near_seq     <= s5_seq;
        near_count   <= count_sum;
        near_windows <= window_sum;
      end
    end
  end

  // A position hits when its match bit is set and its history beat is in the chunk.
  function automatic logic beat_hit(input logic [POSITIONS-1:0] match, input logic [3:0] beat_valid);
    logic hit;
    hit = 1'b0;
    for (int beat = 0; beat < 4; beat++) begin
      hit = hit || (beat_valid[beat] && (|match[32*beat +: 32]));
    end
    return hit;
  endfunction

  function automatic logic [COUNT_BITS-1:0] ones(input logic [LANES-1:0] bits);
    logic [COUNT_BITS-1:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + COUNT_BITS'(bits[lane]);
    end
    return total;
  endfunction

endmodule
