// Reorder buffer that joins each chunk's fingerprint, results and index reply and releases descriptors in order.
module dcr_rob
  import dcr_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            port_rst,       // copy of rst for the handshake outputs
  input  logic            test_mode,
  input  logic            core_run,
  input  logic            epoch,

  // Allocation from I1
  input  logic            i1_valid_next,
  input  logic            i1_valid,
  input  logic            i1_first,

  // Fingerprint port
  input  logic [255:0]    fp_data,
  input  logic            fp_valid,
  output logic            fp_ready,

  // Sketch
  output logic            lookup_pending,
  input  logic            lookup_taken,   // the sketch read the pending fingerprint at the last edge
  output logic [63:0]     lookup_tag,
  output logic [3:0][7:0] lookup_index,
  output logic [1:0]      lookup_way,
  input  logic            sketch_result_valid,
  input  logic            sketch_result_hit,

  // Results
  input  logic            res_valid,
  input  logic [5:0]      res_entry,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]     res_word0,      // [63:59] and [63:29] are zero
  input  logic [63:0]     res_word1,
  /* verilator lint_on UNUSEDSIGNAL */

  // Index channel
  output logic            idx_req_valid,
  input  logic            idx_req_ready,
  output logic [6:0]      idx_req_tag,
  output logic [255:0]    idx_req_fp,
  input  logic            idx_rsp_valid,
  output logic            idx_rsp_ready,
  input  logic [6:0]      idx_rsp_tag,
  input  logic            idx_rsp_hit,
  input  logic [47:0]     idx_rsp_ref,
  output logic            idx_flush_req,
  input  logic            idx_flush_ack,

  // Descriptors
  output logic [127:0]    desc_data,
  output logic            desc_valid,
  input  logic            desc_ready,
  output logic            rob_release,

  // Counters
  output logic [31:0]     cnt_desc,
  output logic [31:0]     cnt_dedupe,
  output logic [31:0]     cnt_sketch_hit,
  output logic [31:0]     cnt_index_hit,
  output logic [31:0]     cnt_stale,

  // BIST: bit 0 fingerprints, bit 1 metadata
  input  logic            bist_active,
  input  logic            bist_start,
  output logic [1:0]      bist_busy,
  output logic [1:0]      bist_fail
);

  typedef enum logic [1:0] {
    RELEASE_IDLE,
    RELEASE_WORD1,
    RELEASE_LOAD,
    RELEASE_OUT
  } release_state_t;

  logic gated_clk;
  logic root_enable_q;

  // POINTERS
  logic [6:0] alloc_count_q;
  logic [6:0] fp_count_q;
  logic [6:0] sketch_count_q;
  logic [6:0] request_count_q;
  logic [7:0] release_count_q;      // bits [7:0] are the descriptor sequence field
  logic       in_use;

  // ENTRY FLAGS
  logic [ROB_ENTRIES-1:0] sketch_hit_q;
  logic [ROB_ENTRIES-1:0] outstanding_q;
  logic [ROB_ENTRIES-1:0] reply_done_q;
  logic [ROB_ENTRIES-1:0] index_hit_q;
  logic [ROB_ENTRIES-1:0] result_done_q;
  logic [ROB_ENTRIES-1:0] sketch_hit_next;
  logic [ROB_ENTRIES-1:0] outstanding_next;
  logic [ROB_ENTRIES-1:0] reply_done_next;
  logic [ROB_ENTRIES-1:0] index_hit_next;
  logic [ROB_ENTRIES-1:0] result_done_next;
  logic [ROB_ENTRIES-1:0] entry_event;     // the entry's flags may change at the next edge

  // FINGERPRINT PORT
  logic         fp_ready_q;
  logic         fp_ready_port_q;
  logic         fp_held_q;
  logic [255:0] fp_data_q;
  logic         fp_take;
  logic         fp_held_next;
  logic         fp_ready_next;
  logic [6:0]   fp_count_next;

  // REQUESTS
  logic         request_view_q;
  logic         request_view_hit_q;
  logic         request_read_q;
  logic [5:0]   request_entry_q;
  logic         request_valid_q;
  logic         request_valid_port_q;
  logic [6:0]   request_tag_q;
  logic [255:0] request_fp_q;
  logic         request_sent_q;
  logic         request_skip;
  logic         request_issue;
  logic         request_load;
  logic         request_send;
  logic         request_valid_next;
  logic [5:0]   request_entry;

  // REPLIES
  logic         reply_ready_q;
  logic         reply_ready_port_q;
  logic         reply_full_q;       // a reply waits for its check
  logic         reply_hold_q;       // an accepted hit waits for its metadata write
  logic [6:0]   reply_tag_q;
  logic         reply_hit_q;
  logic [47:0]  reply_ref_q;
  logic         reply_take;
  logic         reply_check;
  logic         reply_accept;
  logic         reply_write;
  logic         reply_full_next;
  logic         reply_hold_next;
  logic         reply_ready_next;
  logic [5:0]   reply_entry;

  // RESULT BUFFER
  logic         result_pending_q;
  logic         result_second_q;    // the next write is word1
  logic         result_skip_q;
  logic [5:0]   result_entry_q;
  logic [58:0]  result_word0_q;
  logic [28:0]  result_word1_q;
  logic         result_skip;

  // RELEASE
  release_state_t release_state_q;
  logic           release_ready_q;
  logic           release_word0_read_q;   // word 0 is on the macro output
  logic [58:0]    release_word0_q;
  logic           restart_q;
  logic           release_read;
  logic           release_load;
  logic           release_done;
  logic [5:0]     release_entry;
  logic           release_complete;
  logic [47:0]    release_tail;

  // DESCRIPTOR
  logic           desc_valid_q;
  logic           desc_valid_port_q;
  logic           desc_taken_q;
  logic           desc_send;
  logic           desc_valid_next;
  logic [1:0]     desc_route_q;
  logic           desc_restart_q;
  logic           desc_sketch_hit_q;
  logic           desc_index_hit_q;
  logic [7:0]     desc_seq_q;
  logic [16:0]    desc_length_q;
  logic [14:0]    desc_samples_q;
  logic [24:0]    desc_entropy_q;
  logic [47:0]    desc_tail_q;      // reference, or near and far counts

  // COUNT EVENTS
  logic count_index_hit_q;
  logic count_stale_q;

  // FLUSH HANDSHAKE
  logic flush_req_q;
  logic flush_req_port_q;
  logic flush_open_q;
  logic flush_ack_q;

  // MEMORY PORTS
  logic         fp_mem_en;
  logic [5:0]   fp_mem_addr;
  logic [255:0] fp_mem_rd_data;
  logic         meta_mem_en;
  logic         meta_mem_we;
  logic [6:0]   meta_mem_addr;
  logic [63:0]  meta_mem_wr_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  meta_mem_rd_data;   // [63:59] never written
  /* verilator lint_on UNUSEDSIGNAL */

  assign in_use = alloc_count_q != release_count_q[6:0];

  // ROOT CLOCK GATE
  // Fingerprints, requests, results and releases all belong to allocated entries, so the entry count covers them.
  // A reply can arrive with no entry in use, so a waiting reply opens the gate as well.
  always_ff @(posedge clk) begin
    root_enable_q <= rst || bist_active || i1_valid_next || i1_valid || in_use || reply_full_q;
  end

  dcr_clock_gate u_root_gate (
    .clk_in      (clk),
    .enable      (root_enable_q),
    .test_enable (test_mode),
    .clk_out     (gated_clk)
  );

  // ALLOCATION
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      alloc_count_q <= '0;
    end else if (i1_valid && i1_first) begin
      alloc_count_q <= alloc_count_q + 7'd1;
    end
  end

  // FINGERPRINT CAPTURE
  // fp_data_q loads only on a transfer, so fp_valid reaches its leaf gates besides the three flops below. The port
  // copy of ready drives the pin alone and can be placed beside it.
  assign fp_ready      = fp_ready_port_q && !port_rst;
  assign fp_take       = fp_valid && fp_ready_q && !port_rst;
  assign fp_held_next  = fp_take || (fp_held_q && !lookup_taken);
  assign fp_count_next = lookup_taken ? fp_count_q + 7'd1 : fp_count_q;
  assign fp_ready_next = core_run && !fp_held_next && fp_count_next != alloc_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fp_held_q       <= 1'b0;
      fp_ready_q      <= 1'b0;
      fp_ready_port_q <= 1'b0;
    end else begin
      fp_held_q       <= fp_held_next;
      fp_ready_q      <= fp_ready_next;
      fp_ready_port_q <= fp_ready_next;
    end
    if (fp_take) begin
      fp_data_q <= fp_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fp_count_q <= '0;
    end else begin
      fp_count_q <= fp_count_next;
    end
  end

  // SKETCH LOOKUP
  // The sketch issues the lookup itself and answers with a flop, so no path crosses to the sketch and back in one
  // cycle. The fingerprint stays in fp_data_q until lookup_taken and is written to its memory at that edge.
  assign lookup_pending = fp_held_q;
  assign lookup_tag     = fp_data_q[127:64];
  assign lookup_index   = fp_data_q[31:0];
  assign lookup_way     = fp_data_q[33:32];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sketch_count_q <= '0;
    end else if (sketch_result_valid) begin
      sketch_count_q <= sketch_count_q + 7'd1;
    end
  end

  // REQUEST POINTER
  // The view of the entry under the pointer is registered and cleared for one cycle after each step.
  assign request_entry = request_count_q[5:0];
  assign request_skip  = request_view_q && !request_view_hit_q;
  assign request_issue = request_view_q && request_view_hit_q && !flush_open_q && !request_valid_q
                         && !request_read_q && !lookup_taken;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      request_count_q    <= '0;
      request_view_q     <= 1'b0;
      request_view_hit_q <= 1'b0;
    end else begin
      if (request_skip || request_issue) begin
        request_count_q <= request_count_q + 7'd1;
      end
      request_view_q     <= request_count_q != sketch_count_q && !request_skip && !request_issue;
      request_view_hit_q <= sketch_hit_q[request_entry];
    end
    if (request_issue) begin
      request_entry_q <= request_entry;
    end
  end

  // FINGERPRINT MEMORY
  // Fingerprint writes take the port first, so a request read waits for a cycle without one.
  assign fp_mem_en   = lookup_taken || request_issue;
  assign fp_mem_addr = lookup_taken ? fp_count_q[5:0] : request_entry;

  dcr_mem_1p #(
    .DEPTH (ROB_ENTRIES),
    .WIDTH (256)
  ) u_fp_mem (
    .clk        (gated_clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .en         (fp_mem_en),
    .we         (lookup_taken),
    .addr       (fp_mem_addr),
    .wr_data    (fp_data_q),
    .rd_data    (fp_mem_rd_data),
    .bist_start (bist_start),
    .bist_busy  (bist_busy[0]),
    .bist_fail  (bist_fail[0])
  );

  // REQUEST OUTPUT
  assign request_load       = request_read_q;
  assign request_send       = request_valid_q && idx_req_ready && !port_rst;
  assign request_valid_next = request_load || (request_valid_q && !request_send);
  assign idx_req_valid      = request_valid_port_q && !port_rst;
  assign idx_req_tag        = request_tag_q;
  assign idx_req_fp         = request_fp_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_read_q       <= 1'b0;
      request_valid_q      <= 1'b0;
      request_valid_port_q <= 1'b0;
      request_sent_q       <= 1'b0;
    end else begin
      request_read_q       <= request_issue;
      request_valid_q      <= request_valid_next;
      request_valid_port_q <= request_valid_next;
      request_sent_q       <= request_send;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (request_load) begin
      request_tag_q <= {epoch, request_entry_q};
      request_fp_q  <= fp_mem_rd_data;
    end
  end

  // REPLY CAPTURE
  // The capture register also holds an accepted hit until its reference is written, and the port stays closed
  // meanwhile. Like the fingerprint, the reply loads only on a transfer.
  assign idx_rsp_ready    = reply_ready_port_q && !port_rst;
  assign reply_take       = idx_rsp_valid && reply_ready_q && !port_rst;
  assign reply_entry      = reply_tag_q[5:0];
  assign reply_check      = reply_full_q && root_enable_q;
  assign reply_accept     = reply_tag_q[6] == epoch && outstanding_q[reply_entry];
  assign reply_write      = reply_hold_q && !result_pending_q;
  assign reply_full_next  = reply_take || (reply_full_q && !reply_check);
  assign reply_hold_next  = (reply_check && reply_accept && reply_hit_q) || (reply_hold_q && !reply_write);
  assign reply_ready_next = core_run && !reply_full_next && !reply_hold_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_ready_q      <= 1'b0;
      reply_ready_port_q <= 1'b0;
      reply_full_q       <= 1'b0;
      reply_hold_q       <= 1'b0;
    end else begin
      reply_ready_q      <= reply_ready_next;
      reply_ready_port_q <= reply_ready_next;
      reply_full_q       <= reply_full_next;
      reply_hold_q       <= reply_hold_next;
    end
    if (reply_take) begin
      reply_tag_q <= idx_rsp_tag;
      reply_hit_q <= idx_rsp_hit;
      reply_ref_q <= idx_rsp_ref;
    end
  end

  // RESULT BUFFER
  // Word 1 is skipped when the entry already has an index hit. The flag is sampled at the word 0 write, because a
  // reply taken later is written after word 1 anyway, and this keeps the entry lookup off the macro enable.
  assign result_skip = result_second_q && result_skip_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      result_pending_q <= 1'b0;
      result_second_q  <= 1'b0;
    end else if (res_valid) begin
      result_pending_q <= 1'b1;
      result_second_q  <= 1'b0;
    end else if (result_pending_q) begin
      result_pending_q <= !result_second_q;
      result_second_q  <= !result_second_q;
    end
    if (result_pending_q && !result_second_q) begin
      result_skip_q <= index_hit_q[result_entry_q];
    end
    if (res_valid) begin
      result_entry_q <= res_entry;
      result_word0_q <= res_word0[58:0];
      result_word1_q <= res_word1[28:0];
    end
  end

  // METADATA MEMORY
  // Result writes come first, then a held reply, then the release reads.
  assign release_entry = release_count_q[5:0];
  assign release_read  = !result_pending_q && !reply_hold_q
                         && ((release_state_q == RELEASE_IDLE && release_ready_q) || release_state_q == RELEASE_WORD1);

  always_comb begin
    meta_mem_en      = 1'b0;
    meta_mem_we      = 1'b0;
    meta_mem_addr    = {release_entry, release_state_q == RELEASE_WORD1};
    meta_mem_wr_data = {16'd0, reply_ref_q};
    if (result_pending_q) begin
      meta_mem_en      = !result_skip;
      meta_mem_we      = 1'b1;
      meta_mem_addr    = {result_entry_q, result_second_q};
      meta_mem_wr_data = result_second_q ? {35'd0, result_word1_q} : {5'd0, result_word0_q};
    end else if (reply_hold_q) begin
      meta_mem_en   = 1'b1;
      meta_mem_we   = 1'b1;
      meta_mem_addr = {reply_entry, 1'b1};
    end else if (release_read) begin
      meta_mem_en = 1'b1;
    end
  end

  dcr_mem_1p #(
    .DEPTH (2 * ROB_ENTRIES),
    .WIDTH (64)
  ) u_meta_mem (
    .clk        (gated_clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .en         (meta_mem_en),
    .we         (meta_mem_we),
    .addr       (meta_mem_addr),
    .wr_data    (meta_mem_wr_data),
    .rd_data    (meta_mem_rd_data),
    .bist_start (bist_start),
    .bist_busy  (bist_busy[1]),
    .bist_fail  (bist_fail[1])
  );

  // ENTRY FLAGS
  // A hit reply counts as in only once its reference is written, because a result write may hold the port before it.
  always_comb begin
    sketch_hit_next  = sketch_hit_q;
    outstanding_next = outstanding_q;
    reply_done_next  = reply_done_q;
    index_hit_next   = index_hit_q;
    result_done_next = result_done_q;
    if (release_done) begin
      sketch_hit_next[release_entry]  = 1'b0;
      reply_done_next[release_entry]  = 1'b0;
      index_hit_next[release_entry]   = 1'b0;
      result_done_next[release_entry] = 1'b0;
    end
    if (sketch_result_valid) begin
      sketch_hit_next[sketch_count_q[5:0]] = sketch_result_hit;
    end
    // No request is issued before the previous one is sent, so request_entry_q still names the sent entry. This
    // leaves request_tag_q to the port.
    if (request_sent_q) begin
      outstanding_next[request_entry_q] = 1'b1;
    end
    if (reply_check && reply_accept) begin
      outstanding_next[reply_entry] = 1'b0;
      if (reply_hit_q) begin
        index_hit_next[reply_entry] = 1'b1;
      end else begin
        reply_done_next[reply_entry] = 1'b1;
      end
    end
    if (reply_write) begin
      reply_done_next[reply_entry] = 1'b1;
    end
    if (result_pending_q && result_second_q) begin
      result_done_next[result_entry_q] = 1'b1;
    end
  end

  // Each entry's flags load only in a cycle that names the entry, so that the five of them can share a leaf gate.
  for (genvar entry = 0; entry < ROB_ENTRIES; entry++) begin : g_entry
    assign entry_event[entry] = (release_done && release_entry == 6'(entry))
                                || (sketch_result_valid && sketch_count_q[5:0] == 6'(entry))
                                || (request_sent_q && request_entry_q == 6'(entry))
                                || ((reply_check || reply_write) && reply_entry == 6'(entry))
                                || (result_pending_q && result_second_q && result_entry_q == 6'(entry));

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        sketch_hit_q[entry]  <= 1'b0;
        outstanding_q[entry] <= 1'b0;
        reply_done_q[entry]  <= 1'b0;
        index_hit_q[entry]   <= 1'b0;
        result_done_q[entry] <= 1'b0;
      end else if (entry_event[entry]) begin
        sketch_hit_q[entry]  <= sketch_hit_next[entry];
        outstanding_q[entry] <= outstanding_next[entry];
        reply_done_q[entry]  <= reply_done_next[entry];
        index_hit_q[entry]   <= index_hit_next[entry];
        result_done_q[entry] <= result_done_next[entry];
      end
    end
  end

  // RELEASE
  // An entry is released only after the request pointer has passed it, so that pointer never reads the flags of a
  // later chunk in the same entry.
  assign release_complete = request_count_q != release_count_q[6:0] && result_done_q[release_entry]
                            && (!sketch_hit_q[release_entry] || reply_done_q[release_entry]);
  assign release_load     = release_state_q == RELEASE_LOAD;
  assign release_done     = desc_taken_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      release_state_q      <= RELEASE_IDLE;
      release_ready_q      <= 1'b0;
      release_word0_read_q <= 1'b0;
      release_count_q      <= '0;
      restart_q            <= 1'b1;
    end else begin
      release_ready_q      <= release_complete && !release_done;
      release_word0_read_q <= release_state_q == RELEASE_IDLE && release_read;
      case (release_state_q)
        RELEASE_IDLE:  if (release_read) release_state_q <= RELEASE_WORD1;
        RELEASE_WORD1: if (release_read) release_state_q <= RELEASE_LOAD;
        RELEASE_LOAD:  release_state_q <= RELEASE_OUT;
        RELEASE_OUT:   if (release_done) release_state_q <= RELEASE_IDLE;
      endcase
      if (release_done) begin
        release_count_q <= release_count_q + 8'd1;
        restart_q       <= 1'b0;
      end
    end
  end

  // Word 0 is taken in the cycle right after its read. A result or reply write can use the port before word 1 is
  // read, and the macro output changes on every enabled edge.
  always_ff @(posedge gated_clk) begin
    if (release_word0_read_q) begin
      release_word0_q <= meta_mem_rd_data[58:0];
    end
  end

  // Word 1 is on the macro output during RELEASE_LOAD. It holds the reference after an index hit, otherwise the near
  // and far counts.
  always_comb begin
    release_tail = '0;
    if (index_hit_q[release_entry]) begin
      release_tail = meta_mem_rd_data[47:0];
    end else begin
      release_tail[DESC_NEAR_LSB - DESC_REF_LSB +: 15] = meta_mem_rd_data[14:0];
      release_tail[DESC_FAR_LSB - DESC_REF_LSB +: 14]  = meta_mem_rd_data[28:15];
    end
  end

  // DESCRIPTOR
  always_ff @(posedge gated_clk) begin
    if (release_load) begin
      desc_route_q      <= index_hit_q[release_entry] ? ROUTE_DEDUPE : release_word0_q[58:57];
      desc_restart_q    <= restart_q;
      desc_sketch_hit_q <= sketch_hit_q[release_entry];
      desc_index_hit_q  <= index_hit_q[release_entry];
      desc_seq_q        <= release_count_q;
      desc_length_q     <= release_word0_q[16:0];
      desc_samples_q    <= release_word0_q[31:17];
      desc_entropy_q    <= release_word0_q[56:32];
      desc_tail_q       <= release_tail;
    end
  end

  assign desc_send       = desc_valid_q && desc_ready && !port_rst;
  assign desc_valid_next = release_load || (desc_valid_q && !desc_send);

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid_q      <= 1'b0;
      desc_valid_port_q <= 1'b0;
      desc_taken_q      <= 1'b0;
    end else begin
      desc_valid_q      <= desc_valid_next;
      desc_valid_port_q <= desc_valid_next;
      desc_taken_q      <= desc_send;
    end
  end

  assign desc_valid  = desc_valid_port_q && !port_rst;
  assign rob_release = desc_taken_q;

  always_comb begin
    desc_data = '0;
    desc_data[DESC_ROUTE_LSB +: 2]    = desc_route_q;
    desc_data[DESC_RESTART]           = desc_restart_q;
    desc_data[DESC_SKETCH_HIT]        = desc_sketch_hit_q;
    desc_data[DESC_INDEX_HIT]         = desc_index_hit_q;
    desc_data[DESC_SEQ_LSB +: 8]      = desc_seq_q;
    desc_data[DESC_LENGTH_LSB +: 17]  = desc_length_q;
    desc_data[DESC_SAMPLES_LSB +: 15] = desc_samples_q;
    desc_data[DESC_ENTROPY_LSB +: 25] = desc_entropy_q;
    desc_data[DESC_REF_LSB +: 48]     = desc_tail_q;
  end

  // FLUSH HANDSHAKE
  always_ff @(posedge clk) begin
    flush_ack_q <= idx_flush_ack;
    if (rst) begin
      flush_req_q      <= 1'b1;
      flush_req_port_q <= 1'b1;
      flush_open_q     <= 1'b1;
    end else begin
      if (flush_ack_q) begin
        flush_req_q      <= 1'b0;
        flush_req_port_q <= 1'b0;
      end
      if (!flush_req_q && !flush_ack_q) begin
        flush_open_q <= 1'b0;
      end
    end
  end

  assign idx_flush_req = flush_req_port_q;

  // COUNTERS
  // Reply events are counted one cycle late to keep the entry lookup off the counter adders.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count_index_hit_q <= 1'b0;
      count_stale_q     <= 1'b0;
      cnt_desc          <= '0;
      cnt_dedupe        <= '0;
      cnt_sketch_hit    <= '0;
      cnt_index_hit     <= '0;
      cnt_stale         <= '0;
    end else begin
      count_index_hit_q <= reply_check && reply_accept && reply_hit_q;
      count_stale_q     <= reply_check && !reply_accept;
      if (release_done) begin
        cnt_desc <= cnt_desc + 32'd1;
      end
      if (release_done && index_hit_q[release_entry]) begin
        cnt_dedupe <= cnt_dedupe + 32'd1;
      end
      if (sketch_result_valid && sketch_result_hit) begin
        cnt_sketch_hit <= cnt_sketch_hit + 32'd1;
      end
      if (count_index_hit_q) begin
        cnt_index_hit <= cnt_index_hit + 32'd1;
      end
      if (count_stale_q) begin
        cnt_stale <= cnt_stale + 32'd1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_gate_open: assert (root_enable_q || !(lookup_taken || sketch_result_valid || res_valid || (i1_valid && i1_first)
                                              || request_read_q || request_sent_q || desc_taken_q || reply_hold_q
                                              || release_state_q != RELEASE_IDLE))
        else $error("reorder buffer work on a closed root gate");
      a_result_free: assert (!(res_valid && result_pending_q))
        else $error("result while the previous one is still being written");
      a_entry_free: assert (!(i1_valid && i1_first && alloc_count_q == release_count_q[6:0] + 7'd64))
        else $error("allocation with every entry in use");
      a_taken_held: assert (!lookup_taken || fp_held_q)
        else $error("sketch took a fingerprint that was not pending");
    end
  end

  a_fp_hold: assert property (@(posedge clk) disable iff (rst !== 1'b0) !fp_take |=> fp_data_q === $past(fp_data_q))
    else $error("fingerprint capture loaded without a transfer");

  a_flags_hold: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                 1'b1 |=> (({sketch_hit_q, outstanding_q, reply_done_q, index_hit_q, result_done_q}
                                            ^ $past({sketch_hit_q, outstanding_q, reply_done_q, index_hit_q, result_done_q}))
                                           & ~{5{$past(entry_event)}}) === '0)
    else $error("entry flags changed in a cycle that named no entry of theirs");

  a_reply_hold: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                 !reply_take |=> {reply_tag_q, reply_hit_q, reply_ref_q}
                                                 === $past({reply_tag_q, reply_hit_q, reply_ref_q}))
    else $error("reply capture loaded without a transfer");

endmodule
