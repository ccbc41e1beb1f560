// Probe lane histogram: byte counts in two ping-pong contexts, read and cleared by the scan.
module dcr_lane (
  input  logic             clk,          // free-running, valid flops
  input  logic             lane_clk,     // root-gated, data flops and macros
  input  logic             rst,
  input  logic             test_mode,
  input  logic             sample_valid,
  input  logic [7:0]       sample_byte,
  input  logic             sample_ctx,
  input  logic             scan_read,
  input  logic             scan_ctx,
  input  logic [5:0]       scan_word,
  input  logic             init_active,
  input  logic [7:0]       init_addr,
  input  logic             bist_start,
  output logic [1:0]       bist_busy,
  output logic [1:0]       bist_fail,
  output logic [3:0][14:0] scan_bins,
  output logic             pending       // a valid flop of the lane is set after the next edge
);

  logic                  clear_request;
  logic [1:0]            count_request;
  logic [1:0]            scan_request;
  logic [1:0]            request;

  // stage 0, request
  logic [1:0]            op0_valid;
  logic                  op0_scan;     // a scan read is in stage 0
  logic [1:0]            op0_count;
  logic [1:0]            op0_clear;
  logic                  op0_scan_ctx;
  logic [1:0][5:0]       op0_addr;
  logic [1:0][1:0]       op0_field;

  // stage 1, macro read
  logic [1:0]            op1_valid;
  logic                  op1_scan;
  logic [1:0]            op1_count;
  logic                  op1_scan_ctx;
  logic [1:0][5:0]       op1_addr;
  logic [1:0][1:0]       op1_field;
  logic [1:0][63:0]      rd_data;
  logic [1:0][3:0]       newest_match;
  logic [1:0][3:0]       older_match;
  logic [1:0][3:0]       newest_select;
  logic [1:0][3:0]       older_select;

  // stage 2, patch and write
  logic [1:0]            op2_valid;
  logic                  op2_scan;
  logic [1:0]            op2_count;
  logic                  op2_scan_ctx;
  logic [1:0][5:0]       op2_addr;
  logic [1:0][1:0]       op2_field;
  logic [1:0][63:0]      rd_q;
  logic [1:0][3:0]       newest_hit;
  logic [1:0][3:0]       older_hit;
  logic [1:0][5:0]       count_pick;   // one-hot: read bins 3..0, older write, newest write
  logic [1:0][3:0][14:0] patched;
  logic [1:0][15:0]      count_old;
  logic [1:0][15:0]      count_value;

  logic [1:0]            wr_en;
  logic [1:0][5:0]       wr_addr;
  logic [1:0][3:0]       wr_fields;
  logic [1:0][63:0]      wr_data;
  logic [1:0][63:0]      wr_mask;

  // last two writes of each context
  logic [1:0]            newest_valid;
  logic [1:0][5:0]       newest_addr;
  logic [1:0][3:0]       newest_fields;
  logic [1:0][15:0]      newest_value;
  logic [1:0][15:0]      older_value;

  // CLEAR AT INIT
  // Words are cleared while init_addr runs from 64 to 127. The root enable follows
  // init_active a cycle late, so the lane clock is not yet running in the first init cycle.
  assign clear_request = init_active && init_addr[7:6] == 2'd1;

  // SCAN MARKERS
  always_ff @(posedge clk) begin
    if (rst) begin
      op0_scan <= 1'b0;
      op1_scan <= 1'b0;
      op2_scan <= 1'b0;
    end else begin
      op0_scan <= scan_read;
      op1_scan <= op0_scan;
      op2_scan <= op1_scan;
    end
  end

  for (genvar ctx = 0; ctx < 2; ctx++) begin : g_context

    // REQUESTS
    assign count_request[ctx] = sample_valid && sample_ctx == 1'(ctx);
    assign scan_request[ctx]  = scan_read && scan_ctx == 1'(ctx);
    assign request[ctx]       = count_request[ctx] || scan_request[ctx] || clear_request;

    always_ff @(posedge clk) begin
      if (rst) begin
        op0_valid[ctx] <= 1'b0;
      end else begin
        op0_valid[ctx] <= request[ctx];
      end
    end

    always_ff @(posedge lane_clk) begin
      if (request[ctx]) begin
        op0_count[ctx] <= count_request[ctx];
        op0_clear[ctx] <= clear_request;
        op0_field[ctx] <= sample_byte[1:0];
        if (count_request[ctx]) begin
          op0_addr[ctx] <= sample_byte[7:2];
        end else if (scan_request[ctx]) begin
          op0_addr[ctx] <= scan_word;
        end else begin
          op0_addr[ctx] <= init_addr[5:0];
        end
      end
    end

    // HISTOGRAM MACRO
    dcr_mem_2clk #(
      .DEPTH (64)
    ) u_hist (
      .clk        (lane_clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .rd_en      (op0_valid[ctx] && !op0_clear[ctx]),
      .rd_addr    (op0_addr[ctx]),
      .rd_data    (rd_data[ctx]),
      .wr_en      (wr_en[ctx]),
      .wr_addr    (wr_addr[ctx]),
      .wr_data    (wr_data[ctx]),
      .wr_mask    (wr_mask[ctx]),
      .bist_start (bist_start),
      .bist_busy  (bist_busy[ctx]),
      .bist_fail  (bist_fail[ctx])
    );

    // READ DATA AND BYPASS SELECT
    // A read misses the write that lands at its own edge and the one that lands an edge
    // later. At stage 1 these are the newest recorded write and the write on the port.
    // Each bin is matched against both here and patched at stage 2.
    always_ff @(posedge clk) begin
      if (rst) begin
        op1_valid[ctx] <= 1'b0;
        op2_valid[ctx] <= 1'b0;
      end else begin
        op1_valid[ctx] <= op0_valid[ctx];
        op2_valid[ctx] <= op1_valid[ctx];
      end
    end

    // The history loads only on a write, so a recorded write that matches is still the
    // newest one at stage 2 unless the port writes in this cycle. A write before the read
    // edge is in the macro, and then newest_valid is low or the history holds a later one.
    always_comb begin
      for (int bin = 0; bin < 4; bin++) begin
        newest_match[ctx][bin] = wr_en[ctx] && wr_addr[ctx] == op1_addr[ctx] && wr_fields[ctx][bin];
        older_match[ctx][bin]  = newest_valid[ctx] && newest_addr[ctx] == op1_addr[ctx] && newest_fields[ctx][bin];
      end
      newest_select[ctx] = newest_match[ctx] | (older_match[ctx] & ~{4{wr_en[ctx]}});
      older_select[ctx]  = older_match[ctx] & {4{wr_en[ctx]}};
    end

    always_ff @(posedge lane_clk) begin
      if (op0_valid[ctx]) begin
        op1_count[ctx] <= op0_count[ctx];
        op1_addr[ctx]  <= op0_addr[ctx];
        op1_field[ctx] <= op0_field[ctx];
      end
      if (op1_valid[ctx]) begin
        op2_count[ctx]  <= op1_count[ctx];
        op2_addr[ctx]   <= op1_addr[ctx];
        op2_field[ctx]  <= op1_field[ctx];
        rd_q[ctx]       <= rd_data[ctx];
        newest_hit[ctx] <= newest_select[ctx];
        older_hit[ctx]  <= older_select[ctx];
        if (newest_select[ctx][op1_field[ctx]]) begin
          count_pick[ctx] <= 6'b000001;
        end else if (older_select[ctx][op1_field[ctx]]) begin
          count_pick[ctx] <= 6'b000010;
        end else begin
          count_pick[ctx] <= {4'b0001 << op1_field[ctx], 2'b00};
        end
      end
    end

    // PATCH AND INCREMENT
    always_comb begin
      for (int bin = 0; bin < 4; bin++) begin
        if (newest_hit[ctx][bin]) begin
          patched[ctx][bin] = newest_value[ctx][14:0];
        end else if (older_hit[ctx][bin]) begin
          patched[ctx][bin] = older_value[ctx][14:0];
        end else begin
          patched[ctx][bin] = rd_q[ctx][16*bin +: 15];
        end
      end
    end

    // The counted bin is picked by a flat AND-OR with one-hot selects made at stage 1,
    // because the increment and the macro data setup take the rest of the cycle.
    always_comb begin
      count_old[ctx] = ({16{count_pick[ctx][0]}} & newest_value[ctx]) | ({16{count_pick[ctx][1]}} & older_value[ctx]);
      for (int bin = 0; bin < 4; bin++) begin
        count_old[ctx] = count_old[ctx] | ({16{count_pick[ctx][bin+2]}} & rd_q[ctx][16*bin +: 16]);
      end
    end

    assign count_value[ctx] = count_old[ctx] + 16'd1;

    // WRITE PORT
    assign wr_en[ctx]     = op2_valid[ctx];
    assign wr_addr[ctx]   = op2_addr[ctx];
    assign wr_fields[ctx] = op2_count[ctx] ? 4'b0001 << op2_field[ctx] : 4'b1111;
    assign wr_data[ctx]   = op2_count[ctx] ? {4{count_value[ctx]}} : 64'd0;

    for (genvar bin = 0; bin < 4; bin++) begin : g_mask
      assign wr_mask[ctx][16*bin +: 16] = {16{wr_fields[ctx][bin]}};
    end

    // WRITE HISTORY
    always_ff @(posedge clk) begin
      if (rst) begin
        newest_valid[ctx] <= 1'b0;
      end else begin
        newest_valid[ctx] <= wr_en[ctx];
      end
    end

    always_ff @(posedge lane_clk) begin
      if (wr_en[ctx]) begin
        newest_addr[ctx]   <= wr_addr[ctx];
        newest_fields[ctx] <= wr_fields[ctx];
        newest_value[ctx]  <= wr_data[ctx][15:0];
        older_value[ctx]   <= newest_value[ctx];
      end
    end

    // ONE REQUEST A CONTEXT
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(count_request[ctx] && scan_request[ctx]))
      else $error("lane context %0d: count and scan requested in one cycle", ctx);

    // STAGE ENABLES
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     !request[ctx] |=> {op0_count[ctx], op0_clear[ctx], op0_field[ctx], op0_addr[ctx]}
                                       === $past({op0_count[ctx], op0_clear[ctx], op0_field[ctx], op0_addr[ctx]}))
      else $error("lane context %0d: stage 0 loaded without a request", ctx);

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     !op0_valid[ctx] |=> {op1_count[ctx], op1_field[ctx], op1_addr[ctx]}
                                         === $past({op1_count[ctx], op1_field[ctx], op1_addr[ctx]}))
      else $error("lane context %0d: stage 1 loaded without an operation", ctx);

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     !op1_valid[ctx] |=> {op2_count[ctx], op2_field[ctx], op2_addr[ctx], rd_q[ctx], newest_hit[ctx],
                                          older_hit[ctx], count_pick[ctx]}
                                         === $past({op2_count[ctx], op2_field[ctx], op2_addr[ctx], rd_q[ctx],
                                                    newest_hit[ctx], older_hit[ctx], count_pick[ctx]}))
      else $error("lane context %0d: stage 2 loaded without an operation", ctx);

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     !wr_en[ctx] |=> {newest_addr[ctx], newest_fields[ctx], newest_value[ctx], older_value[ctx]}
                                     === $past({newest_addr[ctx], newest_fields[ctx], newest_value[ctx], older_value[ctx]}))
      else $error("lane context %0d: write history moved without a write", ctx);

  end

  // SCAN DATA
  always_ff @(posedge lane_clk) begin
    if (scan_read) begin
      op0_scan_ctx <= scan_ctx;
    end
    if (op0_scan) begin
      op1_scan_ctx <= op0_scan_ctx;
    end
    if (op1_scan) begin
      op2_scan_ctx <= op1_scan_ctx;
    end
    if (op2_scan) begin
      for (int bin = 0; bin < 4; bin++) begin
        scan_bins[bin] <= patched[op2_scan_ctx][bin];
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !op2_scan |=> scan_bins === $past(scan_bins))
    else $error("lane: scan bins loaded without a scan read");

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !(scan_read || op0_scan || op1_scan) |=> {op0_scan_ctx, op1_scan_ctx, op2_scan_ctx}
                                                           === $past({op0_scan_ctx, op1_scan_ctx, op2_scan_ctx}))
    else $error("lane: scan context moved without a scan read");

  // ROOT ENABLE TERM
  assign pending = |{count_request, scan_request, clear_request, op0_valid, op1_valid, op2_valid, newest_valid};

endmodule
