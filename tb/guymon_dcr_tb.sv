`timescale 1ns/1ps
module guymon_dcr_tb;

  import dcr_ref_model::*;
  import dcr_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_THR_RAW     = 12'h010;
  localparam logic [11:0] ADDR_THR_FAST    = 12'h014;
  localparam logic [11:0] ADDR_NEAR_DEN    = 12'h018;
  localparam logic [11:0] ADDR_FAR_DEN     = 12'h01C;
  localparam logic [11:0] ADDR_DESC_COUNT  = 12'h020;
  localparam logic [11:0] ADDR_DEDUPE      = 12'h024;
  localparam logic [11:0] ADDR_SKETCH_HITS = 12'h028;
  localparam logic [11:0] ADDR_INDEX_HITS  = 12'h02C;
  localparam logic [11:0] ADDR_STALE_RSP   = 12'h030;
  localparam logic [11:0] ADDR_CONFIG      = 12'h034;
  localparam logic [11:0] ADDR_SCRATCH     = 12'h03C;

  localparam logic [31:0] ID_VALUE     = 32'h4443_5201;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DC0_1001;
  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_MBIST     = 4'b1000;
  localparam logic [3:0]  IR_BYPASS    = 4'b1111;

  // PORT TIMING RULES
  localparam int  RESET_TAKES_EFFECT = 3;    // first edge after rst_n falls with the ports quiet
  localparam int  READY_HOLD_CYCLES  = 260;  // readies stay low this long after rst_n rises
  localparam real THRESHOLD_SETTLE_HCLK = 8.0;
  localparam int  MBIST_RUN_CYCLES   = 2570; // from the start reaching the core to the end of a run
  localparam int  MBIST_END_MARGIN   = 100;  // crossings and STATUS polling
  localparam int  RESULT_EDGES       = 85;   // end beat transfer to its result, 84 cycles after the beat is in I1
  localparam int  FP_ENTRY_EDGES     = 4;    // first beat taken to the edge its fingerprint must be taken by
  localparam int  LOOKUP_EDGES       = 4;    // fingerprint to fingerprint, the rate of a run of sketch misses
  localparam int  CHUNK_BEATS_MIN    = 64;
  // Full load gave at most 9 cycles from the last input of a descriptor to its presentation (workload run, seeds 1
  // to 9). The specification states no figure, so loads of 2 KiB chunks are held to that plus one quarter-load
  // beat spacing.
  localparam int  DESC_LATENCY_LIMIT = 9 + 4;

  // TRAFFIC PATTERNS
  localparam int PATTERN_OFF     = 0;
  localparam int PATTERN_EVERY   = 1;
  localparam int PATTERN_QUARTER = 2;
  localparam int PATTERN_RANDOM  = 3;
  localparam int PATTERN_SPACED  = 4;   // ingest only: spacing_min to spacing_max cycles from beat to beat

  // CLOCKS AND RESETS
  real clk_period_ns  = 0.68;
  real hclk_period_ns = 2.724;
  real tck_period_ns  = 20.0;

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic tck     = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.21;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  initial begin
    #3.0;
    forever #(tck_period_ns / 2.0) tck = ~tck;
  end

  // PORTS
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;
  logic [255:0] ing_tdata  = '0;
  logic         ing_tvalid = 1'b0;
  logic         ing_tready;
  logic [17:0]  ing_tuser  = '0;
  logic [255:0] fp_data    = '0;
  logic         fp_valid   = 1'b0;
  logic         fp_ready;
  logic [127:0] desc_data;
  logic         desc_valid;
  logic         desc_ready = 1'b0;
  logic         idx_req_valid;
  logic         idx_req_ready;
  logic [6:0]   idx_req_tag;
  logic [255:0] idx_req_fp;
  logic         idx_rsp_valid;
  logic         idx_rsp_ready;
  logic [6:0]   idx_rsp_tag;
  logic         idx_rsp_hit;
  logic [47:0]  idx_rsp_ref;
  logic         idx_flush_req;
  logic         idx_flush_ack;
  logic         thru_in_valid = 1'b0;
  logic [511:0] thru_in_data  = '0;
  logic         thru_out_valid;
  logic [511:0] thru_out_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  guymon_dcr dut (.*);

  dcr_ahb_master u_ahb (.*);

  dcr_tap_driver u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  dcr_index_engine u_index (
    .clk           (clk),
    .idx_req_valid (idx_req_valid),
    .idx_req_ready (idx_req_ready),
    .idx_req_tag   (idx_req_tag),
    .idx_req_fp    (idx_req_fp),
    .idx_rsp_valid (idx_rsp_valid),
    .idx_rsp_ready (idx_rsp_ready),
    .idx_rsp_tag   (idx_rsp_tag),
    .idx_rsp_hit   (idx_rsp_hit),
    .idx_rsp_ref   (idx_rsp_ref),
    .idx_flush_req (idx_flush_req),
    .idx_flush_ack (idx_flush_ack)
  );

  // CHUNK RECORDS
  typedef struct {
    longint         first_cycle;
    longint         end_cycle;
    int             beats;
    bit             waited;       // the first beat waited for a reorder entry
    bit             complete;
    realtime        end_time;
    chunk_figures_t figures;
    bit             fp_seen;
    logic [255:0]   fingerprint;
    bit             sketch_hit;
    longint         fp_cycle;
    bit             replied;
    longint         reply_cycle;
    bit             index_hit;
    logic [47:0]    ref_value;
  } chunk_t;

  typedef struct {
    logic [255:0] data;
    logic [17:0]  user;
  } beat_t;

  typedef struct {
    logic [255:0] fingerprint;
    int           delay;
  } fp_plan_t;

  typedef enum int {FLUSH_WAIT_REQ, FLUSH_WAIT_ACK, FLUSH_ACKED, FLUSH_DONE} flush_phase_t;

  string        test_name = "workload";
  router_model  model;
  int           lanes = 8;
  longint       cycle = 0;

  chunk_t       chunks[$];
  int           desc_count = 0;
  int           fp_seen_count = 0;
  bit           chunk_open = 1'b0;
  int           open_beats = 0;
  logic [7:0]   assembling[$];
  int           request_order[$];
  bit           outstanding_valid[64];
  int           outstanding_chunk[64];

  // ingest driver
  stimulus      traffic;
  chunk_plan    plan_queue[$];
  beat_t        beat_queue[$];
  beat_t        current_beat;
  bit           beat_on_port = 1'b0;
  bit           beat_taken = 1'b0;
  int           ingest_pattern = PATTERN_EVERY;
  int           ingest_percent = 100;
  bit           ingest_junk = 1'b0;
  int           ingest_idle = 0;
  int           spacing_min = 1;
  int           spacing_max = 1;
  int           spacing = 1;
  longint       last_beat_cycle = 0;
  bit           offer_now = 1'b0;      // a beat and a through-bus word at the next falling edge, whatever the pattern

  // fingerprint driver
  fp_plan_t     fp_plan[$];
  int           fp_next = 0;
  bit           fp_on_port = 1'b0;
  bit           fp_taken = 1'b0;
  bit           fp_early = 1'b0;
  int           fp_percent = 100;

  // descriptor and through-bus drivers
  int           desc_ready_percent = 100;
  int           thru_pattern = PATTERN_EVERY;
  int           thru_percent = 100;

  // resets
  bit           core_alive = 1'b0;
  bit           powered_up = 1'b0;
  int           reset_edges = 0;
  int           reset_check_edge = 8;
  int           since_release = READY_HOLD_CYCLES;
  bit           readies_seen_after_reset = 1'b1;
  longint       readies_rise_cycle = 0;
  flush_phase_t flush_phase = FLUSH_WAIT_REQ;
  logic         register_epoch = 1'b0;
  logic         core_epoch = 1'b0;

  // register shadow
  thresholds_t  thr_shadow = DEFAULT_THRESHOLDS;
  realtime      thr_time[$];
  thresholds_t  thr_value[$];
  logic [31:0]  scratch_shadow = '0;

  // counters as the core should hold them
  int           count_desc = 0;
  int           count_dedupe = 0;
  int           count_sketch_hits = 0;
  int           count_index_hits = 0;
  int           count_stale = 0;

  // reorder-buffer wait
  int           waiting_chunk = -1;
  int           beats_after_wait = 0;
  int           reorder_waits = 0;

  // throughput window
  int           measure_first_chunk = -1;
  int           measure_end_chunk = -1;
  int           measure_beats = 0;
  bit           require_full_rate = 1'b0;
  longint       measure_start_cycle = 0;
  longint       measure_last_cycle = 0;
  realtime      measure_start_time = 0;
  realtime      measure_end_time = 0;

  // port history
  bit           previous_alive = 1'b0;
  bit           reply_taken_before = 1'b0;
  bit           reply_taken_earlier = 1'b0;
  logic         previous_desc_valid = 1'b0;
  logic         previous_desc_ready = 1'b0;
  logic [127:0] previous_desc_data = '0;
  logic         previous_req_valid = 1'b0;
  logic         previous_req_ready = 1'b0;
  logic [6:0]   previous_req_tag = '0;
  logic [255:0] previous_req_fp = '0;
  logic         thru_history_valid [2];
  logic [511:0] thru_history_data [2];
  int           thru_history_count = 0;
  int           thru_beats_checked = 0;
  logic [6:0]   middle_controls = '0;
  logic [127:0] middle_desc = '0;
  bit           middle_sampled = 1'b0;

  // descriptor latency and first-cycle acceptance
  int           latency_limit = 0;     // 0 leaves the latency unchecked
  int           latency_worst = 0;
  bit           desc_presented = 1'b0;
  longint       desc_transfer_cycle = 0;
  longint       fp_take_cycle = 0;
  longint       first_reply_cycle = -1;   // first reply taken since the last core reset
  bit           flush_open_at_rise = 1'b0;
  bit           steady_ingest = 1'b0;  // chunks of 64 beats or more only, so ing_tready stays high

  // arrival patterns at the fingerprint and reply ports
  typedef struct {
    bit     valid_before;
    bit     transfer_before;
    bit     after_transfer;
    longint offer_cycle;
    int     after_gap;      // taken in the first cycle offered, after an idle cycle
    int     back_to_back;   // offered in the cycle after the previous transfer
  } arrival_t;

  arrival_t     fp_arrivals;
  arrival_t     reply_arrivals;

  // TRAFFIC QUEUEING
  function automatic void queue_chunk(chunk_plan plan);
    plan_queue.push_back(plan);
    fp_plan.push_back('{fingerprint: plan.fingerprint, delay: plan.fp_delay});
  endfunction

  // Beats of the next planned chunk, with random bytes past its length unless the plan asks for zeros.
  function automatic void expand_plan(chunk_plan plan);
    int beats;
    beat_t beat;
    beats = beats_of(plan.length);
    ingest_idle = plan.idle_before;
    for (int b = 0; b < beats; b++) begin
      for (int i = 0; i < 32; i++) begin
        int position;
        position = 32 * b + i;
        beat.data[8 * i +: 8] = position < int'(plan.length) ? plan.data[position] : plan.pad_zero ? 8'h00 : 8'($urandom);
      end
      beat.user[0] = b == beats - 1;
      beat.user[17:1] = (b == beats - 1) ? 17'(plan.length) : (ingest_junk ? 17'($urandom) : 17'h0);
      beat_queue.push_back(beat);
    end
  endfunction

  // Drop the stream, as the chunker and hash engine do on a core reset.
  function automatic void restart_streams();
    plan_queue.delete();
    beat_queue.delete();
    beat_on_port = 1'b0;
    beat_taken = 1'b0;
    ingest_idle = 0;
    fp_plan.delete();
    fp_next = 0;
    fp_on_port = 1'b0;
    fp_taken = 1'b0;
  endfunction

  // DRIVERS
  function automatic bit slot_open(int pattern, int percent);
    case (pattern)
      PATTERN_EVERY:   return 1'b1;
      PATTERN_QUARTER: return cycle % 4 == 0;
      PATTERN_RANDOM:  return chance(percent);
      PATTERN_SPACED:  return cycle - last_beat_cycle >= spacing - 1;
      default:         return 1'b0;
    endcase
  endfunction

  function automatic bit fingerprint_eligible(int k);
    if (fp_early) return 1'b1;
    if (rst_n !== 1'b1 || k >= chunks.size()) return 1'b0;
    return cycle >= chunks[k].first_cycle + fp_plan[k].delay;
  endfunction

  always @(negedge clk) begin
    // ingest
    if (beat_taken) begin
      beat_on_port = 1'b0;
      beat_taken = 1'b0;
      if (ingest_pattern == PATTERN_SPACED) spacing = random_range(spacing_min, spacing_max);
    end
    if (beat_queue.size() == 0 && plan_queue.size() > 0) expand_plan(plan_queue.pop_front());
    if (!beat_on_port && ingest_idle > 0) begin
      ingest_idle--;
    end else if (!beat_on_port && beat_queue.size() > 0 && (offer_now || slot_open(ingest_pattern, ingest_percent))) begin
      current_beat = beat_queue.pop_front();
      beat_on_port = 1'b1;
    end
    ing_tvalid = beat_on_port;
    if (beat_on_port) begin
      ing_tdata = current_beat.data;
      ing_tuser = current_beat.user;
    end else if (ingest_junk) begin
      ing_tdata = random_256();
      ing_tuser = 18'($urandom);
    end

    // fingerprints
    if (fp_taken) begin
      fp_on_port = 1'b0;
      fp_taken = 1'b0;
      fp_next++;
    end
    if (!fp_on_port && fp_next < fp_plan.size() && fingerprint_eligible(fp_next) && chance(fp_percent))
      fp_on_port = 1'b1;
    fp_valid = fp_on_port;
    if (fp_on_port) fp_data = fp_plan[fp_next].fingerprint;

    // descriptors
    desc_ready = chance(desc_ready_percent);

    // through bus
    thru_in_valid = offer_now || slot_open(thru_pattern, thru_percent);
    if (thru_in_valid) begin
      for (int k = 0; k < 16; k++) thru_in_data[32 * k +: 32] = $urandom;
    end
    offer_now = 1'b0;
  end

  // Mid-cycle copy of the outputs, to show that they change only at clock edges.
  always @(negedge clk) begin
    #(clk_period_ns / 8.0);
    middle_controls = {ing_tready, fp_ready, desc_valid, idx_req_valid, idx_rsp_ready, idx_flush_req, thru_out_valid};
    middle_desc = desc_data;
    middle_sampled = 1'b1;
  end

  // CORE RESET BOOKKEEPING
  function automatic void reset_begin(int check_edge);
    reset_edges = 0;
    reset_check_edge = check_edge;
    flush_phase = FLUSH_WAIT_REQ;
    chunk_open = 1'b0;
    open_beats = 0;
    assembling.delete();
    request_order.delete();
    foreach (outstanding_valid[i]) outstanding_valid[i] = 1'b0;
    waiting_chunk = -1;
    readies_seen_after_reset = 1'b0;
    desc_presented = 1'b0;
    first_reply_cycle = -1;
  endfunction

  function automatic void reset_end();
    powered_up = 1'b1;
    chunks.delete();
    desc_count = 0;
    fp_seen_count = 0;
    since_release = 0;
    count_desc = 0;
    count_dedupe = 0;
    count_sketch_hits = 0;
    count_index_hits = 0;
    count_stale = 0;
    register_epoch = ~register_epoch;
    core_epoch = register_epoch;
    u_index.epoch = core_epoch;
    u_index.epoch_known = 1'b1;
    if (model != null) model.core_reset();
  endfunction

  always @(negedge rst_n) if ($realtime > 0) reset_begin(RESET_TAKES_EFFECT);

  always @(posedge rst_n) reset_end();

  always @(negedge hresetn) register_epoch = 1'b0;

  // ACCEPTED TRANSFERS
  // Chunks that surely hold a reorder entry: a presented descriptor may have freed its entry already.
  function automatic int entries_held(int chunk_count);
    return chunk_count - desc_count - (desc_valid === 1'b1 ? 1 : 0);
  endfunction

  function automatic bit reorder_wait_on();
    return waiting_chunk >= 0 && entries_held(waiting_chunk) >= ROB_ENTRIES;
  endfunction

  function automatic void accept_beat();
    int k;
    if (reorder_wait_on()) begin
      beats_after_wait++;
      if (beats_after_wait > 1)
        report_error($sformatf("ingest: %0d beats accepted while chunk %0d waits for a reorder entry",
                               beats_after_wait, waiting_chunk));
    end
    if (!chunk_open) begin
      chunk_t record;
      record = '{first_cycle: cycle, end_cycle: 0, beats: 0, waited: 1'b0, complete: 1'b0, end_time: 0,
                 figures: '{default: 0}, fp_seen: 1'b0, fingerprint: '0, sketch_hit: 1'b0, fp_cycle: 0,
                 replied: 1'b0, reply_cycle: 0, index_hit: 1'b0, ref_value: '0};
      if (!reorder_wait_on() && entries_held(chunks.size()) >= ROB_ENTRIES) begin
        waiting_chunk = chunks.size();
        beats_after_wait = 0;
        reorder_waits++;
        record.waited = 1'b1;
      end
      chunks.push_back(record);
      chunk_open = 1'b1;
      open_beats = 0;
      assembling.delete();
    end

    k = chunks.size() - 1;
    for (int i = 0; i < 32; i++) assembling.push_back(ing_tdata[8 * i +: 8]);
    open_beats++;

    if (k >= measure_first_chunk && k < measure_end_chunk && measure_first_chunk >= 0) begin
      if (measure_beats == 0) begin
        measure_start_cycle = cycle;
        measure_start_time = $realtime;
      end
      measure_beats++;
      measure_last_cycle = cycle;
      measure_end_time = $realtime;
    end

    if (ing_tuser[0]) begin
      int unsigned length;
      logic [7:0] data[];
      length = ing_tuser[17:1];
      if (beats_of(length) != open_beats)
        report_error($sformatf("bench: chunk %0d has %0d beats for length %0d", k, open_beats, length));
      data = new[length];
      foreach (data[i]) data[i] = assembling[i];
      chunks[k].figures = model.add_chunk(data, length);
      chunks[k].complete = 1'b1;
      chunks[k].end_time = $realtime;
      chunks[k].end_cycle = cycle;
      chunks[k].beats = open_beats;
      chunk_open = 1'b0;
    end
  endfunction

  function automatic void accept_fingerprint();
    int k;
    k = fp_seen_count;
    fp_seen_count++;
    if (k >= chunks.size() || chunks[k].first_cycle >= cycle) begin
      report_error($sformatf("fingerprint %0d accepted before its chunk's first beat", k));
      return;
    end
    if (fp_seen_count - desc_count - (desc_valid === 1'b1 ? 1 : 0) > ROB_ENTRIES)
      report_error($sformatf("fingerprint %0d accepted with %0d chunks in the pipeline", k, fp_seen_count - 1 - desc_count));
    chunks[k].fp_seen = 1'b1;
    chunks[k].fp_cycle = cycle;
    chunks[k].fingerprint = fp_data;
    chunks[k].sketch_hit = model.sketch_lookup(fp_data);
    if (chunks[k].sketch_hit) begin
      count_sketch_hits++;
      request_order.push_back(k);
    end
  endfunction

  function automatic void accept_request();
    int k;
    logic [5:0] entry;
    entry = idx_req_tag[5:0];
    if (flush_phase != FLUSH_DONE)
      report_error($sformatf("index request (tag 0x%02h) before the flush handshake ended", idx_req_tag));
    if (idx_req_tag[6] !== core_epoch)
      report_error($sformatf("index request tag 0x%02h carries epoch %0d, core epoch is %0d",
                             idx_req_tag, idx_req_tag[6], core_epoch));
    if (request_order.size() == 0) begin
      report_error($sformatf("index request tag 0x%02h with no sketch hit waiting", idx_req_tag));
      return;
    end
    k = request_order.pop_front();
    if (entry != 6'(k))
      report_error($sformatf("index request for entry %0d, expected chunk %0d (entry %0d)", entry, k, k % 64));
    if (idx_req_fp !== chunks[k].fingerprint)
      report_error($sformatf("index request for chunk %0d carries fingerprint %h, expected %h",
                             k, idx_req_fp, chunks[k].fingerprint));
    if (outstanding_valid[entry])
      report_error($sformatf("second outstanding index request on entry %0d", entry));
    outstanding_valid[entry] = 1'b1;
    outstanding_chunk[entry] = k;
  endfunction

  function automatic void accept_reply();
    logic [5:0] entry;
    int k;
    entry = idx_rsp_tag[5:0];
    if (flush_phase == FLUSH_DONE && idx_rsp_tag[6] == core_epoch && outstanding_valid[entry]) begin
      k = outstanding_chunk[entry];
      outstanding_valid[entry] = 1'b0;
      chunks[k].replied = 1'b1;
      chunks[k].reply_cycle = cycle;
      chunks[k].index_hit = idx_rsp_hit;
      chunks[k].ref_value = idx_rsp_ref;
      if (idx_rsp_hit) count_index_hits++;
    end else begin
      count_stale++;
    end
  endfunction

  // Classes a chunk may get: the threshold set in force when its end beat was taken, and any written since.
  function automatic logic [3:0] allowed_classes(chunk_figures_t figures, realtime end_time);
    logic [3:0] mask;
    int first;
    first = 0;
    for (int i = 0; i < thr_time.size(); i++)
      if (thr_time[i] <= end_time - THRESHOLD_SETTLE_HCLK * hclk_period_ns) first = i;
    mask = '0;
    for (int i = first; i < thr_time.size(); i++) mask[rules::chunk_class(figures, thr_value[i])] = 1'b1;
    return mask;
  endfunction

  function automatic string describe(logic [127:0] descriptor);
    return $sformatf("route %0d restart %0d sketch %0d index %0d seq %0d length %0d N %0d E %0d upper %h",
                     descriptor[1:0], descriptor[2], descriptor[3], descriptor[4], descriptor[15:8],
                     descriptor[32:16], descriptor[47:33], descriptor[72:48], descriptor[127:80]);
  endfunction

  function automatic void check_descriptor();
    logic [127:0] seen;
    logic [127:0] expected;
    logic [3:0]   classes;
    chunk_t       record;
    int           k;
    seen = desc_data;
    k = desc_count;
    desc_count++;
    count_desc++;
    if (seen[1:0] == ROUTE_DEDUPE) count_dedupe++;

    if (k >= chunks.size() || !chunks[k].complete) begin
      report_error($sformatf("descriptor %0d before its chunk's end beat: %s", k, describe(seen)));
      return;
    end
    record = chunks[k];
    if (!record.fp_seen) begin
      report_error($sformatf("descriptor %0d before its fingerprint: %s", k, describe(seen)));
      return;
    end
    if (record.sketch_hit && !record.replied) begin
      report_error($sformatf("descriptor %0d before its index reply: %s", k, describe(seen)));
      return;
    end

    classes = allowed_classes(record.figures, record.end_time);
    expected = rules::make_descriptor(record.figures, 16'(k), k == 0, record.sketch_hit, record.index_hit,
                               record.ref_value, ROUTE_RAW);
    if (seen[127:2] !== expected[127:2] ||
        (record.index_hit ? seen[1:0] !== ROUTE_DEDUPE : !classes[seen[1:0]])) begin
      report_error($sformatf("descriptor %0d (chunk length %0d) mismatch\n  seen     %s\n  expected %s routes %b near %0d/%0d far %0d/%0d",
                             k, record.figures.length, describe(seen), describe(expected), classes,
                             record.figures.near_count, record.figures.near_windows,
                             record.figures.far_count, record.figures.far_windows));
    end
  endfunction

  // DESCRIPTOR LATENCY
  // Cycles from the last input of a descriptor to its presentation. The inputs are the result, the fingerprint, the
  // reply of a sketch hit and the transfer of the previous descriptor.
  function automatic void check_latency();
    int k;
    longint inputs_in;
    int latency;
    k = desc_count;
    if (k >= chunks.size() || !chunks[k].complete || !chunks[k].fp_seen) return;
    inputs_in = chunks[k].end_cycle + RESULT_EDGES;
    if (chunks[k].fp_cycle > inputs_in) inputs_in = chunks[k].fp_cycle;
    if (chunks[k].sketch_hit && chunks[k].replied && chunks[k].reply_cycle > inputs_in) inputs_in = chunks[k].reply_cycle;
    if (k > 0 && desc_transfer_cycle > inputs_in) inputs_in = desc_transfer_cycle;
    latency = int'(cycle - inputs_in);
    if (latency > latency_worst) latency_worst = latency;
    if (latency_limit > 0 && latency > latency_limit)
      report_error($sformatf("descriptor %0d presented %0d cycles after its last input, limit %0d",
                             k, latency, latency_limit));
  endfunction

  // FIRST-CYCLE ACCEPTANCE
  // A fingerprint must be taken in the first cycle offered once its chunk has entered the pipeline and the sketch
  // has finished the previous lookup. A first beat enters late only when it waits for a reorder entry or, after a
  // short chunk, for its histogram context, so those chunks are left out.
  function automatic bit fingerprint_due();
    int k;
    k = fp_seen_count;
    if (!core_alive || !readies_seen_after_reset || k >= chunks.size() || chunks[k].waited) return 1'b0;
    if (cycle < chunks[k].first_cycle + FP_ENTRY_EDGES) return 1'b0;
    for (int j = k - 2; j < k; j++)
      if (j >= 0 && chunks[j].beats < CHUNK_BEATS_MIN) return 1'b0;
    if (k > 0 && cycle < fp_take_cycle + LOOKUP_EDGES) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void note_arrival(inout arrival_t port, input logic valid, input logic ready);
    bit transfer;
    transfer = valid === 1'b1 && ready === 1'b1;
    if (valid === 1'b1 && (!port.valid_before || port.transfer_before)) begin
      port.offer_cycle = cycle;
      port.after_transfer = port.transfer_before;
    end
    if (transfer && port.after_transfer) port.back_to_back++;
    else if (transfer && port.offer_cycle == cycle) port.after_gap++;
    port.valid_before = valid === 1'b1;
    port.transfer_before = transfer;
  endfunction

  // PORT MONITOR
  always @(posedge clk) begin
    cycle++;
    core_alive = rst_n === 1'b1;

    // core reset windows
    if (!core_alive) begin
      reset_edges++;
      if (reset_edges >= reset_check_edge) begin
        if (ing_tready !== 1'b0 || fp_ready !== 1'b0 || idx_rsp_ready !== 1'b0 ||
            desc_valid !== 1'b0 || idx_req_valid !== 1'b0)
          report_error($sformatf("edge %0d of a core reset: ing_tready %b fp_ready %b idx_rsp_ready %b desc_valid %b idx_req_valid %b",
                                 reset_edges, ing_tready, fp_ready, idx_rsp_ready, desc_valid, idx_req_valid));
        if (reset_edges > reset_check_edge && idx_flush_req !== 1'b1)
          report_error($sformatf("edge %0d of a core reset: idx_flush_req is %b", reset_edges, idx_flush_req));
      end
    end else if (since_release < READY_HOLD_CYCLES) begin
      since_release++;
      if (ing_tready !== 1'b0 || fp_ready !== 1'b0 || idx_rsp_ready !== 1'b0)
        report_error($sformatf("a ready is not low %0d cycles after rst_n rose (ing %b fp %b idx_rsp %b)",
                               since_release, ing_tready, fp_ready, idx_rsp_ready));
    end
    if (core_alive && !readies_seen_after_reset && ing_tready === 1'b1) begin
      readies_seen_after_reset = 1'b1;
      readies_rise_cycle = cycle;
      flush_open_at_rise = flush_phase != FLUSH_DONE;
      if (flush_phase == FLUSH_WAIT_REQ) report_error("idx_flush_req did not rise during the core reset");
    end

    // no unknown control output once the power-up reset has acted
    if (cycle > 40 && $isunknown({ing_tready, fp_ready, desc_valid, idx_req_valid, idx_rsp_ready, idx_flush_req,
                                  thru_out_valid, ahb_hreadyout, ahb_hresp}))
      report_error($sformatf("unknown control output: ing_tready %b fp_ready %b desc_valid %b idx_req_valid %b idx_rsp_ready %b idx_flush_req %b thru_out_valid %b hreadyout %b hresp %b",
                             ing_tready, fp_ready, desc_valid, idx_req_valid, idx_rsp_ready, idx_flush_req,
                             thru_out_valid, ahb_hreadyout, ahb_hresp));

    // flush handshake
    case (flush_phase)
      FLUSH_WAIT_REQ: if (idx_flush_req === 1'b1) flush_phase = FLUSH_WAIT_ACK;
      FLUSH_WAIT_ACK: begin
        if (core_alive && idx_flush_req !== 1'b1) report_error("idx_flush_req fell before idx_flush_ack was high");
        if (idx_flush_ack === 1'b1) flush_phase = FLUSH_ACKED;
      end
      FLUSH_ACKED: if (idx_flush_req === 1'b0 && idx_flush_ack === 1'b0) flush_phase = FLUSH_DONE;
      default: if (core_alive && idx_flush_req !== 1'b0) report_error("idx_flush_req rose outside a core reset");
    endcase
    if (core_alive && flush_phase != FLUSH_DONE && idx_req_valid === 1'b1)
      report_error("idx_req_valid high before the flush handshake ended");
    // The reply port opens one cycle after ing_tready and closes for one or two cycles after each reply.
    if (core_alive && readies_seen_after_reset && cycle > readies_rise_cycle && flush_phase != FLUSH_DONE &&
        !reply_taken_before && !reply_taken_earlier && idx_rsp_ready !== 1'b1)
      report_error("idx_rsp_ready low while the flush handshake is open");
    reply_taken_earlier = reply_taken_before;
    reply_taken_before = idx_rsp_valid === 1'b1 && idx_rsp_ready === 1'b1;

    // first-cycle acceptance
    if (steady_ingest && core_alive && readies_seen_after_reset && ing_tready !== 1'b1)
      report_error($sformatf("ing_tready low in cycle %0d of a stream of chunks of 64 beats or more", cycle));
    if (fp_valid === 1'b1 && fp_ready !== 1'b1 && fingerprint_due())
      report_error($sformatf("fingerprint %0d not taken in cycle %0d, %0d cycles after its chunk's first beat",
                             fp_seen_count, cycle, cycle - chunks[fp_seen_count].first_cycle));
    note_arrival(fp_arrivals, fp_valid, fp_ready);
    note_arrival(reply_arrivals, idx_rsp_valid, idx_rsp_ready);

    // descriptor latency
    if (core_alive && desc_valid === 1'b1 && !desc_presented) begin
      desc_presented = 1'b1;
      check_latency();
    end

    // transfers
    if (ing_tvalid === 1'b1 && ing_tready === 1'b1 && core_alive) begin
      beat_taken = 1'b1;
      last_beat_cycle = cycle;
      accept_beat();
    end
    if (fp_valid === 1'b1 && fp_ready === 1'b1 && core_alive) begin
      fp_taken = 1'b1;
      accept_fingerprint();
      fp_take_cycle = cycle;
    end
    if (idx_req_valid === 1'b1 && idx_req_ready === 1'b1 && core_alive) accept_request();
    if (idx_rsp_valid === 1'b1 && idx_rsp_ready === 1'b1 && core_alive) begin
      if (first_reply_cycle < 0) first_reply_cycle = cycle;
      accept_reply();
    end
    if (desc_valid === 1'b1 && desc_ready === 1'b1 && powered_up) begin
      check_descriptor();
      desc_presented = 1'b0;
      desc_transfer_cycle = cycle;
    end
    if (waiting_chunk >= 0 && !reorder_wait_on()) waiting_chunk = -1;
    if (require_full_rate && measure_beats > 0 && chunks.size() <= measure_end_chunk && ing_tready !== 1'b1 &&
        !(chunks.size() == measure_end_chunk && !chunk_open))
      report_error($sformatf("ing_tready low in cycle %0d of a stream of 2 KiB chunks", cycle - measure_start_cycle));

    // presented outputs hold until taken
    if (core_alive && previous_alive) begin
      if (previous_desc_valid === 1'b1 && previous_desc_ready !== 1'b1 &&
          (desc_valid !== 1'b1 || desc_data !== previous_desc_data))
        report_error("desc_valid fell or desc_data changed before the transfer");
      if (previous_req_valid === 1'b1 && previous_req_ready !== 1'b1 &&
          (idx_req_valid !== 1'b1 || idx_req_tag !== previous_req_tag || idx_req_fp !== previous_req_fp))
        report_error("idx_req_valid fell or the request changed before the transfer");
    end
    previous_alive      = core_alive;
    previous_desc_valid = desc_valid;
    previous_desc_ready = desc_ready;
    previous_desc_data  = desc_data;
    previous_req_valid  = idx_req_valid;
    previous_req_ready  = idx_req_ready;
    previous_req_tag    = idx_req_tag;
    previous_req_fp     = idx_req_fp;

    // through bus, two edges
    if (thru_history_count >= 2) begin
      if (thru_out_valid !== thru_history_valid[1])
        report_error($sformatf("thru_out_valid is %b, thru_in_valid was %b two edges earlier",
                               thru_out_valid, thru_history_valid[1]));
      else if (thru_history_valid[1] && thru_out_data !== thru_history_data[1])
        report_error("thru_out_data differs from thru_in_data two edges earlier");
      else if (thru_history_valid[1])
        thru_beats_checked++;
    end
    thru_history_valid[1] = thru_history_valid[0];
    thru_history_data[1]  = thru_history_data[0];
    thru_history_valid[0] = thru_in_valid;
    thru_history_data[0]  = thru_in_data;
    thru_history_count++;

    // outputs change only at clock edges
    if (middle_sampled && cycle > 8) begin
      if ({ing_tready, fp_ready, desc_valid, idx_req_valid, idx_rsp_ready, idx_flush_req, thru_out_valid} !== middle_controls ||
          desc_data !== middle_desc)
        report_error($sformatf("core outputs changed between clock edges (mid-cycle %b, at the edge %b)", middle_controls,
                               {ing_tready, fp_ready, desc_valid, idx_req_valid, idx_rsp_ready, idx_flush_req, thru_out_valid}));
    end
    middle_sampled = 1'b0;
  end

  // WAITS
  // One process does the waiting, so the tests stay small after elaboration.
  typedef enum int {WAIT_NONE, WAIT_DRAINED, WAIT_RUNNING, WAIT_CYCLES} wait_kind_t;

  wait_kind_t wait_kind = WAIT_NONE;
  int         wait_limit = 0;
  int         wait_count = 0;
  string      wait_where = "";

  function automatic bit drained();
    return plan_queue.size() == 0 && beat_queue.size() == 0 && !beat_on_port && fp_next >= fp_plan.size() &&
           !fp_on_port && chunks.size() == fp_plan.size() && desc_count == fp_plan.size() && !chunk_open;
  endfunction

  function automatic bit running();
    return core_alive && readies_seen_after_reset && flush_phase == FLUSH_DONE;
  endfunction

  always @(posedge clk) begin
    if (wait_kind != WAIT_NONE) begin
      wait_count++;
      if (wait_kind == WAIT_DRAINED && drained() || wait_kind == WAIT_RUNNING && running() ||
          wait_kind == WAIT_CYCLES && wait_count >= wait_limit) begin
        wait_kind = WAIT_NONE;
      end else if (wait_count > wait_limit) begin
        if (wait_kind == WAIT_DRAINED)
          report_error($sformatf("%s: traffic not drained after %0d cycles (plans %0d, beats %0d, fingerprints %0d/%0d, chunks %0d, descriptors %0d, requests waiting %0d, engine holds %0d)",
                                 wait_where, wait_limit, plan_queue.size(), beat_queue.size(), fp_next, fp_plan.size(),
                                 chunks.size(), desc_count, request_order.size(), u_index.outstanding()));
        else
          report_error($sformatf("%s: core not running after %0d cycles (ready seen %0d, flush phase %0d)",
                                 wait_where, wait_limit, readies_seen_after_reset, flush_phase));
        wait_kind = WAIT_NONE;
      end
    end
  end

  task automatic wait_for(input wait_kind_t kind, input int limit, input string where);
    wait_limit = limit;
    wait_count = 0;
    wait_where = where;
    wait_kind = kind;
    wait (wait_kind == WAIT_NONE);
  endtask

  task automatic wait_cycles(input int count);
    wait_for(WAIT_CYCLES, count, "");
  endtask

  task automatic wait_drained(input int limit, input string where);
    wait_for(WAIT_DRAINED, limit, where);
  endtask

  // REGISTER ACCESS
  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    u_ahb.write(address, value);
    case (address)
      ADDR_THR_RAW:  thr_shadow.thr_raw  = value[9:0];
      ADDR_THR_FAST: thr_shadow.thr_fast = value[9:0];
      ADDR_NEAR_DEN: thr_shadow.near_den = value[7:0];
      ADDR_FAR_DEN:  thr_shadow.far_den  = value[7:0];
      ADDR_SCRATCH:  scratch_shadow = value;
      default: ;
    endcase
    if (address inside {ADDR_THR_RAW, ADDR_THR_FAST, ADDR_NEAR_DEN, ADDR_FAR_DEN}) begin
      thr_time.push_back($realtime);
      thr_value.push_back(thr_shadow);
    end
  endtask

  task automatic check_snapshot(input string where);
    logic [31:0] status;
    int polls;
    u_index.stale_percent = 0;
    wait_cycles(8);
    while (u_index.presenting) wait_cycles(1);
    wait_cycles(4);
    u_ahb.write(ADDR_CTRL, 32'h1);
    polls = 0;
    do begin
      u_ahb.read(ADDR_STATUS, status);
      polls++;
    end while (status[1] && polls < 50);
    if (status[1]) report_error($sformatf("%s: SNAPSHOT_PENDING stays set", where));
    u_ahb.expect_read(ADDR_DESC_COUNT,  32'(count_desc),        '1, "DESC_COUNT");
    u_ahb.expect_read(ADDR_DEDUPE,      32'(count_dedupe),      '1, "DEDUPE");
    u_ahb.expect_read(ADDR_SKETCH_HITS, 32'(count_sketch_hits), '1, "SKETCH_HITS");
    u_ahb.expect_read(ADDR_INDEX_HITS,  32'(count_index_hits),  '1, "INDEX_HITS");
    u_ahb.expect_read(ADDR_STALE_RSP,   32'(count_stale),       '1, "STALE_RSP");
    u_ahb.expect_read(ADDR_CTRL,        32'h0,                  '1, "CTRL");
  endtask

  // RESETS
  // rst_n falls a little before a clock edge and rises mid-cycle.
  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    #(clk_period_ns / 2.0 - 0.1);
    rst_n = 1'b0;
    restart_streams();
    repeat (cycles) @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic power_up();
    logic [31:0] config_value;
    reset_begin(8);
    thr_time.push_back(0);
    thr_value.push_back(DEFAULT_THRESHOLDS);
    traffic = new;
    repeat (6) @(posedge hclk);
    #0.4;
    hresetn = 1'b1;
    trst_n = 1'b1;
    repeat (24) @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
    u_ahb.read(ADDR_CONFIG, config_value);
    lanes = config_value[3:0];
    if (lanes < 4 || lanes > 9) begin
      report_error($sformatf("CONFIG reads 0x%08h: LANES out of range", config_value));
      lanes = 8;
    end
    if (config_value !== {16'h0, 8'(2 * lanes + 10), 4'h0, 4'(lanes)})
      report_error($sformatf("CONFIG reads 0x%08h for %0d lanes", config_value, lanes));
    model = new(lanes);
    traffic.lanes = lanes;
    wait_for(WAIT_RUNNING, 2000, "power-up");
  endtask

  task automatic finish_test();
    $display("FIGURE cycles %0d", cycle);
    $display("NOTE %s: %0d chunks since the last core reset, %0d through-bus beats checked, %0d errors",
             test_name, chunks.size(), thru_beats_checked, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // FULL AND QUARTER LOAD
  task automatic test_workload(input bit quarter);
    int warm;
    int measured;
    warm = quarter ? 16 : 32;
    measured = quarter ? 24 : 96;
    u_index.delay_min = 8;
    u_index.delay_max = 160;
    steady_ingest = quarter;
    latency_limit = DESC_LATENCY_LIMIT;

    for (int n = 0; n < warm; n++) begin
      traffic.pool.push_back(traffic.slotted_fingerprint(n));
      queue_chunk(traffic.chunk(2048, STYLE_RANDOM, 0, traffic.pool[n], 60));
    end
    wait_drained(warm * 64 + 2000, "warm-up");
    if (count_sketch_hits != 0) report_error("bench: warm-up fingerprints hit the sketch");

    if (quarter) begin
      ingest_pattern = PATTERN_QUARTER;
      thru_pattern = PATTERN_QUARTER;
    end
    measure_first_chunk = chunks.size();
    measure_end_chunk = chunks.size() + measured;
    require_full_rate = !quarter;
    for (int n = 0; n < measured; n++)
      queue_chunk(traffic.chunk(2048, STYLE_RANDOM, 0, traffic.pool[n % warm], quarter ? 240 : 60));
    wait_drained(measured * 64 * (quarter ? 4 : 1) + 3000, "measured window");
    if (count_sketch_hits != measured)
      report_error($sformatf("bench: %0d of %0d measured lookups hit the sketch", count_sketch_hits, measured));

    $display("FIGURE descriptor_latency_max %0d", latency_worst);
    $display("FIGURE ingest_beats %0d", measure_beats);
    $display("FIGURE ingest_cycles %0d", measure_last_cycle - measure_start_cycle + 1);
    $display("FIGURE window_start_ns %0.3f", measure_start_time);
    $display("FIGURE window_end_ns %0.3f", measure_end_time);
  endtask

  // IDLE
  task automatic test_idle();
    logic [1023:0] first_outputs;
    logic [1023:0] outputs;
    realtime start_time;
    thru_pattern = PATTERN_OFF;
    wait_cycles(200);
    start_time = $realtime;
    first_outputs = {scan_out, ing_tready, fp_ready, desc_data, desc_valid, idx_req_valid, idx_req_tag, idx_req_fp,
                     idx_rsp_ready, idx_flush_req, thru_out_valid, thru_out_data, ahb_hreadyout, ahb_hresp,
                     ahb_hrdata, tdo};
    for (int n = 0; n < 2000; n++) begin
      @(posedge clk);
      outputs = {scan_out, ing_tready, fp_ready, desc_data, desc_valid, idx_req_valid, idx_req_tag, idx_req_fp,
                 idx_rsp_ready, idx_flush_req, thru_out_valid, thru_out_data, ahb_hreadyout, ahb_hresp,
                 ahb_hrdata, tdo};
      if (outputs !== first_outputs) begin
        report_error($sformatf("idle: an output moved %0d cycles into the idle window", n));
        first_outputs = outputs;
      end
    end
    if (thru_out_valid !== 1'b0) report_error("idle: thru_out_valid is not low");
    if (ing_tready !== 1'b1) report_error("idle: ing_tready is not high");
    $display("FIGURE window_start_ns %0.3f", start_time);
    $display("FIGURE window_end_ns %0.3f", $realtime);
  endtask

  // CHUNK LENGTHS
  task automatic test_lengths();
    int unsigned long_lengths[11] = '{2048, 65536, 2049, 2079, 2100, 4095, 3, 4, 5, 31, 33};
    int unsigned short_lengths[10] = '{2048, 640, 32, 2016, 2048, 2048, 1, 2047, 96, 2048};
    int style;
    chunk_plan plan;
    thru_pattern = PATTERN_RANDOM;
    thru_percent = 50;
    u_index.delay_max = 80;

    foreach (long_lengths[i]) begin
      style = i % 5;
      queue_chunk(traffic.chunk(long_lengths[i], style, style == STYLE_ALPHABET ? 6 : style == STYLE_PERIODIC ? 200 : 60,
                            traffic.pick_fingerprint(40), random_range(0, 100)));
    end
    wait_drained(12000, "long chunks");

    // 64, 20, 1, 63 and 64 beats back to back, then more short ones.
    foreach (short_lengths[i])
      queue_chunk(traffic.chunk(short_lengths[i], i % 2 ? STYLE_TEXT : STYLE_RANDOM, 50, traffic.pick_fingerprint(50), 0));
    wait_drained(6000, "short chunks");

    for (int n = 0; n < 12; n++) queue_chunk(traffic.mixed_chunk(50));
    wait_drained(20000, "mixed lengths");

    // Back-to-back fingerprints: one repeated, then two tags on one sketch slot.
    begin
      logic [255:0] first;
      logic [255:0] second;
      first = traffic.fresh_fingerprint();
      second = traffic.fresh_fingerprint();
      second[33:32] = first[33:32];
      for (int way = 0; way < 4; way++) second[8 * way +: 8] = first[8 * way +: 8];
      queue_chunk(traffic.chunk(2048, STYLE_RANDOM, 0, traffic.fresh_fingerprint(), 600));
      queue_chunk(traffic.chunk(64, STYLE_RANDOM, 0, first, 0));
      queue_chunk(traffic.chunk(64, STYLE_RANDOM, 0, first, 0));
      queue_chunk(traffic.chunk(64, STYLE_RANDOM, 0, second, 0));
      queue_chunk(traffic.chunk(64, STYLE_RANDOM, 0, first, 0));
      queue_chunk(traffic.chunk(64, STYLE_RANDOM, 0, second, 0));
      queue_chunk(traffic.chunk(64, STYLE_RANDOM, 0, second, 0));
      wait_drained(4000, "back-to-back fingerprints");
    end

    // End beats of every byte count in every lane phase. The data and the bytes past the length are zero, so
    // every valid window from the second beat on has a near match and each cut window shows in the counts.
    for (int phase = 0; phase < 4; phase++) begin
      for (int bytes = 1; bytes <= 32; bytes++) begin
        plan = traffic.chunk(32 * (4 + phase) + bytes, STYLE_ZERO, 0, traffic.fresh_fingerprint(), 0);
        plan.pad_zero = 1'b1;
        queue_chunk(plan);
      end
    end
    wait_drained(20000, "end beats of every size");

    // A repetitive chunk with a near count from 4096 to 8191.
    queue_chunk(traffic.chunk(40000, STYLE_PERIODIC, 100, traffic.fresh_fingerprint(), 0));
    wait_drained(3000, "long repetitive chunk");
    if (!(chunks[chunks.size() - 1].figures.near_count inside {[4096:8191]}))
      report_error($sformatf("bench: the repetitive chunk has a near count of %0d",
                             chunks[chunks.size() - 1].figures.near_count));

    // One-beat chunks that end while the scan of the chunk before reads its last words, and so wait for it.
    for (int gap = 56; gap <= 68; gap++) begin
      plan = traffic.chunk(64, STYLE_RANDOM, 0, traffic.fresh_fingerprint(), 0);
      plan.idle_before = 100;
      queue_chunk(plan);
      plan = traffic.chunk(random_range(1, 32), STYLE_TEXT, 50, traffic.fresh_fingerprint(), 0);
      plan.idle_before = gap;
      queue_chunk(plan);
    end
    wait_drained(6000, "chunks that wait for the scan");

    // Every beat spacing from 1 to 6 cycles, then random ones.
    sweep_spacings();
  endtask

  // BEAT SPACINGS
  // The bytes of a chunk come from one histogram word (1 or 4 values) or two (8 values), so that each lane counts one
  // word in consecutive operations at every spacing. A late fingerprint followed by short chunks puts fingerprints
  // back to back, and replies held until three requests are out come back to back.
  task automatic sweep_spacings();
    logic [255:0] first;
    logic [255:0] second;
    int gap_fps;
    int adjacent_fps;
    int gap_replies;
    int adjacent_replies;

    gap_fps = fp_arrivals.after_gap;
    adjacent_fps = fp_arrivals.back_to_back;
    gap_replies = reply_arrivals.after_gap;
    adjacent_replies = reply_arrivals.back_to_back;
    thru_pattern = PATTERN_RANDOM;
    thru_percent = 50;
    u_index.delay_min = 1;
    u_index.delay_max = 12;
    ingest_pattern = PATTERN_SPACED;

    for (int step = 1; step <= 8; step++) begin
      spacing_min = step <= 6 ? step : 1;
      spacing_max = step <= 6 ? step : 8;
      spacing = spacing_min;
      first = traffic.fresh_fingerprint();
      second = traffic.fresh_fingerprint();
      queue_chunk(traffic.word_chunk(2048, 1, first, random_range(4, 12)));
      queue_chunk(traffic.word_chunk(2048, 4, first, 64 * spacing_max + random_range(0, 12)));
      queue_chunk(traffic.word_chunk(random_range(1, 96), 8, second, 0));
      queue_chunk(traffic.word_chunk(random_range(1, 96), 4, first, 0));
      queue_chunk(traffic.word_chunk(random_range(1, 64), 1, second, 0));
      queue_chunk(traffic.word_chunk(random_range(100, 2100), 4, traffic.fresh_fingerprint(), random_range(4, 40)));
      queue_chunk(traffic.chunk(2048, STYLE_TEXT, 50, second, random_range(0, 8)));
      u_index.hold_all = 1'b1;
      for (int n = 0; n < 4000 && u_index.outstanding() < 3; n++) @(posedge clk);
      u_index.hold_all = 1'b0;
      wait_drained(3000 + 200 * spacing_max, $sformatf("beats %0d to %0d cycles apart", spacing_min, spacing_max));
    end
    ingest_pattern = PATTERN_EVERY;

    gap_fps = fp_arrivals.after_gap - gap_fps;
    adjacent_fps = fp_arrivals.back_to_back - adjacent_fps;
    gap_replies = reply_arrivals.after_gap - gap_replies;
    adjacent_replies = reply_arrivals.back_to_back - adjacent_replies;
    if (gap_fps < 8 || adjacent_fps < 8 || gap_replies < 8 || adjacent_replies < 4)
      report_error($sformatf("bench: beat spacings gave %0d and %0d fingerprints and %0d and %0d replies after a gap and back to back",
                             gap_fps, adjacent_fps, gap_replies, adjacent_replies));
  endtask

  // Hold the reply of the next request, whose fingerprint repeats one of this stream.
  task automatic hold_a_reply(input string where);
    u_index.hold_next = 1'b1;
    for (int n = 0; n < 6; n++)
      queue_chunk(traffic.chunk(2048, STYLE_RANDOM, 0, fp_plan[fp_plan.size() - 1 - 2 * n].fingerprint, 0));
    for (int n = 0; n < 2000 && !u_index.held_seen; n++) @(posedge clk);
    if (!u_index.held_seen) report_error($sformatf("bench: no index request to hold %s", where));
  endtask

  // After resets that bring the epoch back, a new request takes the held tag; the held reply then comes
  // in while the flush handshake is open and must be dropped.
  task automatic release_held_reply(input string where);
    logic [255:0] shared_fp;
    int filler;
    shared_fp = traffic.fresh_fingerprint();
    filler = u_index.held_tag[5:0] == 0 ? 64 : u_index.held_tag[5:0];
    for (int n = 0; n <= filler; n++)
      queue_chunk(traffic.chunk(n < 2 ? 2048 : 32, STYLE_RANDOM, 0,
                            (n == 0 || n == filler) ? shared_fp : traffic.fresh_fingerprint(), 0));
    for (int n = 0; n < 2000 && !readies_seen_after_reset; n++) @(posedge clk);
    if (u_index.held_tag[6] !== core_epoch) report_error($sformatf("bench: the held reply's epoch differs %s", where));
    if (flush_phase == FLUSH_DONE) report_error($sformatf("%s: flush handshake ended with a reply held", where));
    wait_cycles(50);
    u_index.release_held();
    u_index.held_seen = 1'b0;
    wait_drained(12000, where);
  endtask

  // CORE RESET
  task automatic test_core_reset();
    thresholds_t programmed;
    thresholds_t raw_only;
    logic [31:0] status;
    int zero_chunk;
    logic [255:0] shared_fp;
    int counted[5];
    logic [31:0] seen[5];
    logic [11:0] snapshot_addresses[5] = '{ADDR_DESC_COUNT, ADDR_DEDUPE, ADDR_SKETCH_HITS, ADDR_INDEX_HITS, ADDR_STALE_RSP};
    int polls;
    bit done_in_reset;

    u_index.delay_min = 20;
    u_index.delay_max = 120;

    // Warm the sketch, then repeat fingerprints so that requests go out.
    for (int n = 0; n < 12; n++) begin
      traffic.pool.push_back(traffic.slotted_fingerprint(n));
      queue_chunk(traffic.chunk(2048, STYLE_RANDOM, 0, traffic.pool[n], 40));
    end
    wait_drained(4000, "core reset warm-up");

    // Mid-traffic threshold write before the reset, and every reply held from here on.
    u_index.hold_all = 1'b1;
    zero_chunk = chunks.size() + 10;
    for (int n = 0; n < 10; n++) queue_chunk(traffic.chunk(2048, STYLE_RANDOM, 0, traffic.pool[n], 10));
    queue_chunk(traffic.chunk(2048, STYLE_ZERO, 0, traffic.fresh_fingerprint(), 0));
    queue_chunk(traffic.chunk(2048, STYLE_RANDOM, 0, traffic.fresh_fingerprint(), 0));
    wait_cycles(200);
    write_register(ADDR_THR_RAW, 32'd400);
    fp_early = 1'b1;

    // rst_n at beat 40 of the all-zero chunk, with the replies held and every valid high.
    while (!(chunks.size() == zero_chunk + 1 && open_beats >= 40) && error_count == 0) begin
      @(posedge clk);
      if (chunks.size() > zero_chunk + 1) report_error("bench: missed beat 40 of the all-zero chunk");
    end
    if (u_index.outstanding() < 8)
      report_error($sformatf("bench: only %0d requests outstanding at the core reset", u_index.outstanding()));
    u_index.force_stale = 1'b1;
    @(negedge clk);
    #(clk_period_ns / 2.0 - 0.1);
    if (!(ing_tvalid && fp_valid && idx_rsp_valid && desc_ready && idx_req_ready && thru_in_valid))
      report_error("bench: not every valid and ready is high at the reset edge");
    rst_n = 1'b0;
    restart_streams();

    // The first chunk after the reset tells THR_RAW 480 from 400, the second THR_FAST 192 from 260.
    programmed = thr_shadow;
    programmed.thr_fast = 260;
    raw_only = DEFAULT_THRESHOLDS;
    raw_only.thr_raw = 400;
    queue_chunk(traffic.sensitive_chunk(128, programmed, DEFAULT_THRESHOLDS));
    queue_chunk(traffic.sensitive_chunk(12, programmed, raw_only));
    for (int n = 0; n < 14; n++)
      queue_chunk(traffic.chunk(2048, n % 3 == 0 ? STYLE_TEXT : STYLE_RANDOM, 40,
                            n < 7 ? traffic.slotted_fingerprint(n) : fp_plan[n - 5].fingerprint, 0));

    write_register(ADDR_THR_FAST, 32'd260);
    if (rst_n !== 1'b0) report_error("bench: the threshold write did not end inside the core reset");
    while (reset_edges < 16) @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
    u_index.hold_all = 1'b0;

    // Status and a snapshot request while the core clears its memories.
    u_ahb.read(ADDR_STATUS, status);
    if (status[0] !== 1'b0) report_error("STATUS.CORE_RUN is set while the core clears its memories");
    u_ahb.write(ADDR_CTRL, 32'h1);
    u_ahb.read(ADDR_STATUS, status);
    if (status[1] !== 1'b1) report_error("STATUS.SNAPSHOT_PENDING is clear before the core runs");

    // First beat in the first cycle that ing_tready is high.
    wait_for(WAIT_RUNNING, 2000, "after the core reset");
    if (chunks.size() == 0 || chunks[0].first_cycle != readies_rise_cycle)
      report_error($sformatf("first beat after the reset not taken when the readies rose (cycle %0d)", readies_rise_cycle));
    u_ahb.read(ADDR_STATUS, status);
    if (status[1:0] !== 2'b01) report_error($sformatf("STATUS reads 0x%08h once the core runs", status));
    u_ahb.expect_read(ADDR_DESC_COUNT, 32'h0, '1, "DESC_COUNT snapshot asked for before the core ran");
    fp_early = 1'b0;
    wait_drained(8000, "after the core reset");
    check_snapshot("after the core reset");

    // Two resets within one reply latency.
    hold_a_reply("before two resets");
    pulse_core_reset(8);
    wait_cycles(300);
    pulse_core_reset(10);
    release_held_reply("after two resets");
    check_snapshot("after two resets");

    // A snapshot asked for just before a core reset. The core copies its counters only while it runs, so if
    // SNAPSHOT_PENDING falls before the readies rise again, the copy holds the counts from before the reset.
    // The delays from the request to the reset step through the crossing of the request and its acknowledge.
    for (int delay = 2; delay <= 14; delay += 3) begin
      shared_fp = traffic.fresh_fingerprint();
      queue_chunk(traffic.chunk(2048, STYLE_RANDOM, 0, shared_fp, 0));
      queue_chunk(traffic.chunk(2048, STYLE_TEXT, 40, shared_fp, 0));
      wait_drained(4000, "before a snapshot and a core reset");
      u_index.stale_percent = 0;
      while (u_index.presenting) wait_cycles(1);
      wait_cycles(4);
      counted = '{count_desc, count_dedupe, count_sketch_hits, count_index_hits, count_stale};

      u_ahb.write(ADDR_CTRL, 32'h1);
      wait_cycles(delay);
      fork
        pulse_core_reset(16);
      join_none
      polls = 0;
      do begin
        u_ahb.read(ADDR_STATUS, status);
        polls++;
      end while (status[1] && polls < 400);
      done_in_reset = !readies_seen_after_reset;
      if (status[1]) report_error("snapshot before a core reset: SNAPSHOT_PENDING stays set");
      foreach (snapshot_addresses[i]) begin
        u_ahb.read(snapshot_addresses[i], seen[i]);
        if (seen[i] !== 32'(counted[i]) && (done_in_reset || seen[i] !== 32'(current_count(i))))
          report_error($sformatf("snapshot %0d cycles before a core reset: register 0x%03h reads %0d, counted %0d before the reset%s",
                                 delay, snapshot_addresses[i], seen[i], counted[i],
                                 done_in_reset ? " and the snapshot ended before the core ran" : ""));
      end
      wait_for(WAIT_RUNNING, 2000, "after a snapshot and a core reset");
    end

    quarter_load_resets();
  endtask

  // CORE RESETS AT QUARTER LOAD
  // rst_n falls in the middle of a chunk, in the first cycle after a beat or in the idle gap before the next one,
  // while a reply is held so that the flush handshake is still open when the readies rise. Every port is offered a
  // transfer in the first cycle after rst_n rises.
  task automatic quarter_load_resets();
    logic [255:0] repeated;
    int words_before;
    int first;

    ingest_pattern = PATTERN_QUARTER;
    thru_pattern = PATTERN_QUARTER;
    desc_ready_percent = 100;
    u_index.req_ready_percent = 100;
    steady_ingest = 1'b1;
    latency_limit = DESC_LATENCY_LIMIT;
    for (int gap = 1; gap <= 3; gap++) begin
      repeated = traffic.fresh_fingerprint();
      first = chunks.size();
      queue_chunk(traffic.chunk(2048, STYLE_RANDOM, 0, repeated, 20));
      queue_chunk(traffic.chunk(2048, STYLE_TEXT, 40, repeated, 20));
      queue_chunk(traffic.chunk(2048, STYLE_RANDOM, 0, traffic.fresh_fingerprint(), 20));
      u_index.hold_all = 1'b1;
      while (!(chunks.size() == first + 3 && chunk_open && open_beats >= 20) && error_count == 0) @(negedge clk);
      if (u_index.outstanding() == 0) report_error("bench: no index request outstanding at a quarter-load reset");

      // Edge e takes a beat, and rst_n falls before edge e + gap.
      do @(negedge clk); while (last_beat_cycle != cycle);
      repeat (gap - 1) @(negedge clk);
      #(clk_period_ns / 2.0 - 0.1);
      rst_n = 1'b0;
      restart_streams();
      words_before = thru_beats_checked;
      repeat (16) @(posedge clk);
      #(clk_period_ns * 0.3);
      rst_n = 1'b1;

      u_index.hold_all = 1'b0;
      fp_early = 1'b1;
      offer_now = 1'b1;
      for (int n = 0; n < 3; n++)
        queue_chunk(traffic.chunk(2048, n == 1 ? STYLE_TEXT : STYLE_RANDOM, 40, n == 2 ? repeated : traffic.fresh_fingerprint(), 0));
      wait_for(WAIT_RUNNING, 2000, $sformatf("after a quarter-load reset %0d cycles after a beat", gap));
      if (chunks.size() == 0 || chunks[0].first_cycle != readies_rise_cycle)
        report_error($sformatf("quarter-load reset %0d cycles after a beat: the first beat offered was not taken when ing_tready rose", gap));
      if (!flush_open_at_rise) report_error("bench: the flush handshake ended before the readies rose");
      if (first_reply_cycle < readies_rise_cycle || first_reply_cycle > readies_rise_cycle + 1)
        report_error($sformatf("quarter-load reset %0d cycles after a beat: the first reply was taken %0d cycles after ing_tready rose",
                               gap, first_reply_cycle - readies_rise_cycle));
      if (thru_beats_checked - words_before < 16)
        report_error("bench: too few through-bus words crossed a quarter-load reset");
      fp_early = 1'b0;
      wait_drained(4000, $sformatf("after a quarter-load reset %0d cycles after a beat", gap));
      check_snapshot($sformatf("quarter-load reset %0d cycles after a beat", gap));
    end
    steady_ingest = 1'b0;
    latency_limit = 0;
  endtask

  function automatic int current_count(int index);
    case (index)
      0:       return count_desc;
      1:       return count_dedupe;
      2:       return count_sketch_hits;
      3:       return count_index_hits;
      default: return count_stale;
    endcase
  endfunction

  // FABRIC RESET
  task automatic test_fabric_reset();
    thresholds_t programmed;
    u_index.delay_max = 200;

    write_register(ADDR_THR_FAST, 32'd260);
    write_register(ADDR_NEAR_DEN, 32'd100);
    write_register(ADDR_FAR_DEN, 32'd50);
    write_register(ADDR_SCRATCH, 32'h1234_5678);
    programmed = thr_shadow;

    for (int n = 0; n < 30; n++)
      queue_chunk(traffic.chunk(2048, n % 4 == 1 ? STYLE_TEXT : STYLE_RANDOM, 60, traffic.pick_fingerprint(60),
                            random_range(30, 90)));
    wait_cycles(700);

    // hresetn alone, with a write offered while it is low and another in the first cycle after it.
    u_ahb.paused = 1'b1;
    @(negedge hclk);
    hresetn = 1'b0;
    u_ahb.drive_address(1'b1, ADDR_SCRATCH, 3'b010);
    u_ahb.ahb_hwdata = 32'hDEAD_BEEF;
    repeat (5) @(negedge hclk);
    #0.2;
    hresetn = 1'b1;
    thr_shadow = DEFAULT_THRESHOLDS;
    thr_time.push_back($realtime);
    thr_value.push_back(thr_shadow);
    scratch_shadow = '0;
    u_ahb.drive_address(1'b1, ADDR_THR_RAW, 3'b010);
    u_ahb.complete_transfer(1'b1, 32'd400);
    if (u_ahb.last_error) report_error("the write in the first cycle after hresetn got ERROR");
    thr_shadow.thr_raw = 400;
    thr_time.push_back($realtime);
    thr_value.push_back(thr_shadow);
    u_ahb.paused = 1'b0;

    u_ahb.expect_read(ADDR_THR_RAW,    32'd400,  '1, "THR_RAW written in the first cycle after hresetn");
    u_ahb.expect_read(ADDR_THR_FAST,   32'd192,  '1, "THR_FAST after hresetn");
    u_ahb.expect_read(ADDR_NEAR_DEN,   32'd64,   '1, "NEAR_DEN after hresetn");
    u_ahb.expect_read(ADDR_FAR_DEN,    32'd32,   '1, "FAR_DEN after hresetn");
    u_ahb.expect_read(ADDR_SCRATCH,    32'h0,    '1, "SCRATCH after a write offered during hresetn");
    u_ahb.expect_read(ADDR_CTRL,       32'h0,    '1, "CTRL after hresetn");
    u_ahb.expect_read(ADDR_STATUS,     32'h1,    32'h3F, "STATUS after hresetn");
    u_ahb.expect_read(ADDR_DESC_COUNT, 32'h0,    '1, "DESC_COUNT after hresetn");
    u_ahb.expect_read(ADDR_ID,         ID_VALUE, '1, "ID after hresetn");

    // Chunks that show the core took the reset values and then the new THR_RAW.
    queue_chunk(traffic.sensitive_chunk(12, programmed, thr_shadow));
    queue_chunk(traffic.sensitive_chunk(128, thr_shadow, DEFAULT_THRESHOLDS));
    for (int n = 0; n < 6; n++) queue_chunk(traffic.chunk(2048, STYLE_RANDOM, 0, traffic.pick_fingerprint(60), 20));
    wait_drained(8000, "fabric reset");
    check_snapshot("after hresetn");

    // Two joint resets within one reply latency leave the epoch where it was.
    hold_a_reply("before two joint resets");
    joint_reset();
    wait_cycles(300);
    joint_reset();
    release_held_reply("after two joint resets");
    check_snapshot("after two joint resets");

    quarter_load_side_resets();
  endtask

  // FABRIC AND TAP RESETS AT QUARTER LOAD
  // hresetn alone and trst_n alone in the middle of chunks. The data path must not notice: ing_tready stays high,
  // descriptors keep their sequence and latency, and no flush starts.
  task automatic quarter_load_side_resets();
    int first;
    ingest_pattern = PATTERN_QUARTER;
    thru_pattern = PATTERN_QUARTER;
    desc_ready_percent = 100;
    u_index.req_ready_percent = 100;
    steady_ingest = 1'b1;
    latency_limit = DESC_LATENCY_LIMIT;
    first = chunks.size();
    for (int n = 0; n < 6; n++)
      queue_chunk(traffic.chunk(2048, n % 2 ? STYLE_TEXT : STYLE_RANDOM, 40, traffic.pick_fingerprint(60), 60));

    while (!(chunks.size() == first + 2 && chunk_open && open_beats >= 10) && error_count == 0) @(negedge clk);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (5) @(negedge hclk);
    #0.2;
    hresetn = 1'b1;
    thr_shadow = DEFAULT_THRESHOLDS;
    thr_time.push_back($realtime);
    thr_value.push_back(thr_shadow);
    scratch_shadow = '0;

    while (!(chunks.size() == first + 4 && chunk_open && open_beats >= 10) && error_count == 0) @(negedge clk);
    @(negedge tck);
    u_tap.tms = 1'b1;
    #4.0;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    #2.0;
    trst_n = 1'b1;

    wait_drained(8000, "hresetn and trst_n at quarter load");
    steady_ingest = 1'b0;
    latency_limit = 0;
    check_snapshot("after hresetn and trst_n at quarter load");
  endtask

  task automatic joint_reset();
    @(negedge clk);
    #(clk_period_ns / 2.0 - 0.1);
    rst_n = 1'b0;
    hresetn = 1'b0;
    restart_streams();
    repeat (16) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    thr_shadow = DEFAULT_THRESHOLDS;
    thr_time.push_back($realtime);
    thr_value.push_back(thr_shadow);
    scratch_shadow = '0;
    repeat (4) @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // TAP
  task automatic tap_expect_bypass(input string where);
    logic [63:0] captured;
    logic [16:0] pattern;
    pattern = 17'($urandom);
    u_tap.shift_dr({47'h0, pattern}, 17, captured);
    if (captured[16:0] !== {pattern[15:0], 1'b0})
      report_error($sformatf("TAP %s: shifted 0x%05h through BYPASS, saw 0x%05h", where, pattern, captured[16:0]));
  endtask

  task automatic test_tap();
    logic [3:0]  unknown_codes[5] = '{4'b0000, 4'b0101, 4'b0110, 4'b1110, 4'b0011};
    logic [3:0]  ir_captured;
    logic [63:0] captured;

    for (int n = 0; n < 40; n++)
      queue_chunk(traffic.chunk(2048, n % 3 == 0 ? STYLE_TEXT : STYLE_RANDOM, 40, traffic.pick_fingerprint(50),
                            random_range(10, 80)));

    // IDCODE after power-up, then BYPASS left selected inside Shift-DR.
    u_tap.reset_by_tms();
    u_tap.shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE) report_error($sformatf("TAP: IDCODE 0x%08h", captured[31:0]));
    u_tap.shift_ir(IR_BYPASS, ir_captured);
    if (ir_captured !== 4'b0001) report_error($sformatf("TAP: IR captures %b", ir_captured));
    tap_expect_bypass("BYPASS");
    u_tap.walk(1'b1);
    u_tap.walk(1'b0);
    u_tap.walk(1'b0);
    u_tap.walk(1'b0);

    // trst_n alone mid-traffic, released with TMS high, then straight to Shift-DR.
    @(negedge tck);
    u_tap.tms = 1'b1;
    #4.0;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    #2.0;
    trst_n = 1'b1;
    #3.0;
    u_tap.tms = 1'b0;
    @(posedge tck);
    u_tap.walk(1'b1);
    u_tap.walk(1'b0);
    u_tap.walk(1'b0);
    u_tap.shift_bits(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      report_error($sformatf("TAP: IDCODE right after trst_n reads 0x%08h", captured[31:0]));

    u_tap.shift_ir(IR_BYPASS, ir_captured);
    tap_expect_bypass("BYPASS after trst_n");
    foreach (unknown_codes[i]) begin
      u_tap.shift_ir(unknown_codes[i], ir_captured);
      if (ir_captured !== 4'b0001) report_error($sformatf("TAP: IR captures %b", ir_captured));
      tap_expect_bypass($sformatf("code %b", unknown_codes[i]));
    end
    u_tap.shift_ir(IR_IDCODE, ir_captured);
    u_tap.shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE) report_error($sformatf("TAP: IDCODE 0x%08h", captured[31:0]));

    // IR load of BYPASS in two halves around Pause-IR, then TLR from Select-IR.
    u_tap.tms_path({2'b01, 2'b10, 4'b0100, 2'b10, 4'b0011}, {2'b00, 2'b11, 4'b0000, 2'b11, 4'b0000}, 14, captured);
    if ({captured[11:10], captured[5:4]} !== 4'b0001)
      report_error($sformatf("TAP: IR captures %b in a paused scan", {captured[11:10], captured[5:4]}));
    tap_expect_bypass("BYPASS loaded through Pause-IR");
    u_tap.tms_path(64'b0111, 64'h0, 4, captured);
    u_tap.shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      report_error($sformatf("TAP: IDCODE after Select-IR to Test-Logic-Reset reads 0x%08h", captured[31:0]));

    // Capture straight to Exit1 in both paths; the IR then holds its captured 0001.
    u_tap.shift_ir(IR_BYPASS, ir_captured);
    u_tap.tms_path(64'b01101, 64'h0, 5, captured);
    tap_expect_bypass("BYPASS after an empty DR scan");
    u_tap.tms_path(64'b011011, 64'h0, 6, captured);
    u_tap.shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      report_error($sformatf("TAP: IDCODE after an empty IR scan reads 0x%08h", captured[31:0]));

    // IDCODE read in two halves around Pause-DR.
    u_tap.tms_path({2'b01, 16'h8000, 4'b0100, 16'h8000, 3'b001}, 64'h0, 41, captured);
    if ({captured[38:23], captured[18:3]} !== IDCODE_VALUE)
      report_error($sformatf("TAP: IDCODE through Pause-DR reads 0x%08h", {captured[38:23], captured[18:3]}));
    wait_drained(20000, "TAP run");
  endtask

  // REORDER BUFFER
  task automatic test_rob();
    ingest_pattern = PATTERN_RANDOM;
    ingest_percent = 70;
    ingest_junk = 1'b1;
    fp_percent = 70;
    desc_ready_percent = 60;
    thru_pattern = PATTERN_RANDOM;
    thru_percent = 40;
    u_index.req_ready_percent = 50;
    u_index.rsp_valid_percent = 70;
    u_index.delay_min = 1;
    u_index.delay_max = 300;
    u_index.stale_percent = 4;

    for (int n = 0; n < 30; n++) queue_chunk(traffic.mixed_chunk(50));
    wait_drained(40000, "mixed traffic");

    // Warm 64 one-beat chunks, then hold every reply until all 64 entries wait.
    traffic.pool.delete();
    for (int n = 0; n < 64; n++) begin
      traffic.pool.push_back(traffic.slotted_fingerprint(n + 64));
      queue_chunk(traffic.chunk(32, STYLE_RANDOM, 0, traffic.pool[n], 0));
    end
    wait_drained(8000, "one-beat warm-up");
    ingest_pattern = PATTERN_EVERY;
    fp_percent = 100;
    u_index.hold_all = 1'b1;
    reorder_waits = 0;
    for (int n = 0; n < 80; n++)
      queue_chunk(traffic.chunk(n % 2 ? 32 : 1 + $urandom % 32, STYLE_RANDOM, 0, traffic.pool[$urandom % 64], 0));
    for (int n = 0; n < 12000 && !(reorder_waits > 0 && cycle % 512 == 0); n++) @(posedge clk);
    wait_cycles(200);
    if (reorder_waits == 0) report_error("reorder buffer: no first beat waited with 64 entries in use");
    if (fp_seen_count - desc_count != ROB_ENTRIES)
      report_error($sformatf("reorder buffer: %0d chunks in the pipeline while every reply is held",
                             fp_seen_count - desc_count));
    u_index.hold_all = 1'b0;
    wait_drained(20000, "reorder release");

    for (int n = 0; n < 20; n++) queue_chunk(traffic.mixed_chunk(60));
    wait_drained(40000, "reorder tail");
    check_snapshot("reorder run");
  endtask

  // REGISTERS
  task automatic test_regs();
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h0000_0155, 32'hA5A5_5A5A, 32'h0};
    logic [11:0] threshold_addresses[4] = '{ADDR_THR_RAW, ADDR_THR_FAST, ADDR_NEAR_DEN, ADDR_FAR_DEN};
    logic [31:0] threshold_defaults[4] = '{32'd480, 32'd192, 32'd64, 32'd32};
    logic [11:0] read_only[8] = '{ADDR_ID, ADDR_STATUS, ADDR_DESC_COUNT, ADDR_DEDUPE, ADDR_SKETCH_HITS,
                                  ADDR_INDEX_HITS, ADDR_STALE_RSP, ADDR_CONFIG};
    logic [2:0]  sizes[5] = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b111};
    logic [11:0] unmapped[$] = '{12'h00C, 12'h038, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC, 12'h002,
                                 12'h011, 12'h03D};
    logic [31:0] value;
    logic [31:0] previous_value;
    logic [31:0] unused;
    bit          error;
    int          excesses[9] = '{0, 1, 2, 4, 8, 16, 32, 64, 128};
    int unsigned density;
    chunk_plan   plan;

    // Reset values.
    u_ahb.expect_read(ADDR_ID,          ID_VALUE, '1, "ID");
    u_ahb.expect_read(ADDR_CTRL,        32'h0,    '1, "CTRL");
    u_ahb.expect_read(ADDR_STATUS,      {26'h0, 3'b000, core_epoch, 2'b01}, '1, "STATUS");
    u_ahb.expect_read(ADDR_THR_RAW,     32'd480,  '1, "THR_RAW");
    u_ahb.expect_read(ADDR_THR_FAST,    32'd192,  '1, "THR_FAST");
    u_ahb.expect_read(ADDR_NEAR_DEN,    32'd64,   '1, "NEAR_DEN");
    u_ahb.expect_read(ADDR_FAR_DEN,     32'd32,   '1, "FAR_DEN");
    u_ahb.expect_read(ADDR_DESC_COUNT,  32'h0,    '1, "DESC_COUNT");
    u_ahb.expect_read(ADDR_DEDUPE,      32'h0,    '1, "DEDUPE");
    u_ahb.expect_read(ADDR_SKETCH_HITS, 32'h0,    '1, "SKETCH_HITS");
    u_ahb.expect_read(ADDR_INDEX_HITS,  32'h0,    '1, "INDEX_HITS");
    u_ahb.expect_read(ADDR_STALE_RSP,   32'h0,    '1, "STALE_RSP");
    u_ahb.expect_read(ADDR_SCRATCH,     32'h0,    '1, "SCRATCH");
    if (core_epoch !== 1'b1) report_error("bench: the core epoch after power-up is not 1");

    // Read-write fields; bits outside them read 0.
    foreach (patterns[i]) begin
      u_ahb.write(ADDR_THR_RAW, patterns[i]);
      u_ahb.expect_read(ADDR_THR_RAW, {22'h0, patterns[i][9:0]}, '1, "THR_RAW");
      u_ahb.write(ADDR_THR_FAST, ~patterns[i]);
      u_ahb.expect_read(ADDR_THR_FAST, {22'h0, ~patterns[i][9:0]}, '1, "THR_FAST");
      u_ahb.write(ADDR_NEAR_DEN, patterns[i]);
      u_ahb.expect_read(ADDR_NEAR_DEN, {24'h0, patterns[i][7:0]}, '1, "NEAR_DEN");
      u_ahb.write(ADDR_FAR_DEN, ~patterns[i]);
      u_ahb.expect_read(ADDR_FAR_DEN, {24'h0, ~patterns[i][7:0]}, '1, "FAR_DEN");
      u_ahb.write(ADDR_SCRATCH, patterns[i] ^ 32'h0F0F_0F0F);
      u_ahb.expect_read(ADDR_SCRATCH, patterns[i] ^ 32'h0F0F_0F0F, '1, "SCRATCH");
      u_ahb.write(ADDR_CTRL, patterns[i] & 32'hFFFF_FFFE);
      u_ahb.expect_read(ADDR_CTRL, 32'h0, '1, "CTRL");
    end
    foreach (threshold_addresses[i]) write_register(threshold_addresses[i], threshold_defaults[i]);
    write_register(ADDR_SCRATCH, 32'hC0DE_0001);

    // Read-only registers ignore writes.
    foreach (read_only[i]) begin
      u_ahb.read(read_only[i], previous_value);
      u_ahb.write(read_only[i], ~previous_value);
      u_ahb.expect_read(read_only[i], previous_value, '1, $sformatf("read-only 0x%03h after a write", read_only[i]));
    end

    // ERROR on unmapped addresses and on other sizes, with nothing written.
    for (int n = 0; n < 6; n++) begin
      value = 32'($urandom) & 32'hFFC;
      if (!(value[11:0] inside {[12'h000:12'h008], [12'h010:12'h034], 12'h03C})) unmapped.push_back(value[11:0]);
    end
    foreach (unmapped[i]) begin
      u_ahb.transfer(1'b1, unmapped[i], 3'b010, 32'hBAD0_0000 | i, unused, error);
      if (!error) report_error($sformatf("write to unmapped 0x%03h got OKAY", unmapped[i]));
      u_ahb.transfer(1'b0, unmapped[i], 3'b010, 32'h0, unused, error);
      if (!error) report_error($sformatf("read of unmapped 0x%03h got OKAY", unmapped[i]));
    end
    foreach (sizes[i]) begin
      u_ahb.transfer(1'b1, ADDR_SCRATCH, sizes[i], 32'hBAD1_0000 | i, unused, error);
      if (!error) report_error($sformatf("write of HSIZE %b to SCRATCH got OKAY", sizes[i]));
      u_ahb.transfer(1'b1, ADDR_THR_RAW, sizes[i], 32'h0, unused, error);
      if (!error) report_error($sformatf("write of HSIZE %b to THR_RAW got OKAY", sizes[i]));
      u_ahb.transfer(1'b0, ADDR_SCRATCH, sizes[i], 32'h0, unused, error);
      if (!error) report_error($sformatf("read of HSIZE %b got OKAY", sizes[i]));
    end
    u_ahb.expect_read(ADDR_SCRATCH, 32'hC0DE_0001, '1, "SCRATCH after refused writes");

    // IDLE and BUSY are not transfers; SEQ is.
    u_ahb.transfer(1'b1, ADDR_SCRATCH, 3'b010, 32'hBAD2_0000, unused, error, 2'b00);
    if (error) report_error("IDLE got ERROR");
    u_ahb.transfer(1'b1, ADDR_SCRATCH, 3'b010, 32'hBAD3_0000, unused, error, 2'b01);
    if (error) report_error("BUSY got ERROR");
    u_ahb.expect_read(ADDR_SCRATCH, 32'hC0DE_0001, '1, "SCRATCH after IDLE and BUSY");
    u_ahb.transfer(1'b1, ADDR_SCRATCH, 3'b010, 32'hC0DE_0002, unused, error, 2'b11);
    u_ahb.expect_read(ADDR_SCRATCH, 32'hC0DE_0002, '1, "SCRATCH after a SEQ write");
    u_ahb.expect_read(ADDR_THR_RAW, 32'd480, '1, "THR_RAW after refused writes");

    // Density tests on their boundaries, exactly on it and past it by each power of two below 256. With THR_RAW
    // at 1023 and THR_FAST at 0 the near test alone chooses between fast and strong LZ, and with THR_RAW at 0 the
    // far test alone chooses between raw and the others.
    write_register(ADDR_THR_RAW, 32'd1023);
    write_register(ADDR_THR_FAST, 32'd0);
    for (int far = 0; far < 2; far++) begin
      if (far == 1) write_register(ADDR_THR_RAW, 32'd0);
      foreach (excesses[i]) begin
        plan = traffic.density_chunk(far == 1, excesses[i], density);
        write_register(far == 1 ? ADDR_FAR_DEN : ADDR_NEAR_DEN, 32'(density));
        wait_cycles(40);
        queue_chunk(plan);
        wait_drained(2000, far == 1 ? "far density boundary" : "near density boundary");
      end
    end
    foreach (threshold_addresses[i]) write_register(threshold_addresses[i], threshold_defaults[i]);

    // Counters against the model, twice.
    u_index.stale_percent = 3;
    u_index.delay_max = 120;
    thru_pattern = PATTERN_RANDOM;
    for (int n = 0; n < 16; n++) begin
      traffic.pool.push_back(traffic.slotted_fingerprint(n));
      queue_chunk(traffic.chunk(2048, STYLE_RANDOM, 0, traffic.pool[n], 30));
    end
    for (int n = 0; n < 16; n++) queue_chunk(traffic.chunk(2048, STYLE_TEXT, 40, traffic.pick_fingerprint(70), 30));
    wait_drained(12000, "register traffic");
    u_ahb.expect_read(ADDR_DESC_COUNT, 32'h0, '1, "DESC_COUNT before any snapshot");
    check_snapshot("first snapshot");
    u_index.stale_percent = 5;
    for (int n = 0; n < 10; n++) queue_chunk(traffic.mixed_chunk(70));
    wait_drained(30000, "more register traffic");
    check_snapshot("second snapshot");
  endtask

  // MBIST
  // Instance path of macro k, in the order of the MBIST fail bits.
  function automatic string macro_path(int k);
    if (k < 2 * lanes)
      return $sformatf("u_entropy.g_lane[%0d].u_lane.g_context[%0d].u_hist.g_64.u_macro", k / 2, k % 2);
    if (k < 2 * lanes + 4) return $sformatf("u_far.g_table[%0d].u_table.g_128.u_macro", k - 2 * lanes);
    if (k < 2 * lanes + 8) return $sformatf("u_sketch.g_way[%0d].u_mem.g_256x64.u_macro", k - 2 * lanes - 4);
    if (k == 2 * lanes + 8) return "u_rob.u_fp_mem.g_64x256.u_macro";
    return "u_rob.u_meta_mem.g_128x64.u_macro";
  endfunction

  // Separators and brackets compare equal, so that a netlist's flattened names match too.
  function automatic string plain_name(string name);
    string result;
    result = name;
    for (int i = 0; i < result.len(); i++)
      if (result[i] inside {".", "[", "]", "/", "\\"}) result.putc(i, "_");
    return result;
  endfunction

  function automatic bit macro_path_matches(string pattern, int k);
    string path;
    string key;
    path = plain_name(macro_path(k));
    key = plain_name(pattern);
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_mbist(input bit planted);
    logic [3:0]  ir_captured;
    logic [63:0] captured;
    logic [31:0] status;
    logic [31:0] expected_fail_bits;
    logic [31:0] register_status;
    string       pattern;
    int          polls;
    realtime     first_start;
    realtime     first_end;
    logic [255:0] zero_tag;

    // Start through the TAP. A second start during the run is ignored, so the run ends as if started once,
    // and a start after the end begins a new run.
    u_tap.reset_by_tms();
    u_tap.shift_ir(IR_MBIST, ir_captured);
    u_tap.shift_dr(64'h1, 32, captured);
    if (!planted) begin
      first_start = $realtime;
      u_tap.idle(40);
      u_tap.shift_dr(64'h1, 32, captured);
      if (captured[2:0] !== 3'b100) report_error($sformatf("MBIST: status 0x%08h during the run", captured[31:0]));
      polls = 0;
      do begin
        u_ahb.read(ADDR_STATUS, register_status);
        polls++;
      end while (register_status[5] !== 1'b1 && polls < 2000);
      first_end = $realtime;
      if (register_status[5:3] !== 3'b100)
        report_error($sformatf("STATUS after the first MBIST run reads 0x%08h", register_status));
      if (first_end - first_start > (MBIST_RUN_CYCLES + MBIST_END_MARGIN) * clk_period_ns)
        report_error($sformatf("MBIST: the run ended %0.1f ns after the first start, so the start during it was not ignored",
                               first_end - first_start));
      u_tap.shift_dr(64'h1, 32, captured);
      if (captured[2:0] !== 3'b001) report_error($sformatf("MBIST: status 0x%08h after the first run", captured[31:0]));
    end
    polls = 0;
    do begin
      u_ahb.read(ADDR_STATUS, register_status);
      polls++;
    end while (register_status[3] !== 1'b1 && polls < 40);
    if (register_status[5:3] !== 3'b001) report_error($sformatf("STATUS during MBIST reads 0x%08h", register_status));
    polls = 0;
    do begin
      u_tap.idle(20);
      u_tap.shift_dr(64'h0, 32, captured);
      polls++;
      if (polls == 1 && (captured[0] !== 1'b0 || captured[2] !== 1'b1))
        report_error($sformatf("MBIST: first capture after the last start reads 0x%08h", captured[31:0]));
    end while (captured[0] !== 1'b1 && polls < 20);
    status = captured[31:0];
    if (status[0] !== 1'b1) report_error($sformatf("MBIST: no end after %0d polls (0x%08h)", polls, status));
    if (status[2] !== 1'b0) report_error("MBIST: running and done together");

    expected_fail_bits = '0;
    if (planted) begin
      if (!$value$plusargs("mem_stuck=%s", pattern)) report_error("mbist_fail: no +mem_stuck given");
      for (int k = 0; k < 2 * lanes + 10; k++)
        if (macro_path_matches(pattern, k)) expected_fail_bits[3 + k] = 1'b1;
      if (expected_fail_bits == '0) report_error($sformatf("mbist_fail: +mem_stuck=%s names no macro", pattern));
    end
    if (status[31:3] !== expected_fail_bits[31:3] || status[1] !== (expected_fail_bits != '0))
      report_error($sformatf("MBIST status 0x%08h, expected fail bits 0x%08h", status, expected_fail_bits));
    u_ahb.read(ADDR_STATUS, register_status);
    if (register_status[5:3] !== {1'b1, expected_fail_bits != '0, 1'b0})
      report_error($sformatf("STATUS after MBIST reads 0x%08h", register_status));

    // A core reset stops a run and clears its status.
    if (!planted) begin
      u_tap.shift_dr(64'h1, 32, captured);
      u_tap.idle(10);
      pulse_core_reset(16);
      u_tap.idle(10);
      u_tap.shift_dr(64'h0, 32, captured);
      if (captured[31:0] !== 32'h0) report_error($sformatf("MBIST status after a core reset in a run: 0x%08h", captured[31:0]));
    end

    // A core reset after the run, then traffic as usual on good macros.
    if (!planted) begin
      pulse_core_reset(16);
      wait_for(WAIT_RUNNING, 2000, "after MBIST");
      for (int n = 0; n < 6; n++) queue_chunk(traffic.chunk(2048, STYLE_TEXT, 50, traffic.pick_fingerprint(50), 20));
      wait_drained(4000, "after MBIST");
    end

    // Starts that reach the core around the release of a core reset, each after a lookup that hit. Whether or
    // not a start is taken, the counters once the core runs must show nothing since the reset. The five offsets
    // lie around the one at which the synchronised start meets the first core cycle out of reset.
    if (!planted) begin
      for (int offset = -5; offset <= -1; offset++) begin
        pulse_core_reset(16);
        wait_for(WAIT_RUNNING, 2000, "before a start at a reset release");
        zero_tag = traffic.fresh_fingerprint();
        zero_tag[127:64] = '0;
        queue_chunk(traffic.chunk(32, STYLE_RANDOM, 0, zero_tag, 0));
        wait_drained(2000, "zero tag before a start at a reset release");
        if (!chunks[0].sketch_hit) report_error("bench: the zero tag missed the cleared sketch");
        start_at_reset_release(offset);
        wait_for(WAIT_RUNNING, 2000, "after a start at a reset release");
        check_snapshot($sformatf("start %0d clk cycles from a reset release", offset));
      end
      pulse_core_reset(16);
      wait_for(WAIT_RUNNING, 2000, "after the starts at a reset release");
    end
  endtask

  // Shift an MBIST start and release a core reset offset clk cycles from the TCK edge that leaves Update-DR.
  // Issued at a rising TCK edge, the 37 steps of the TMS path end on that edge 37 periods later.
  task automatic start_at_reset_release(input int offset);
    logic [63:0] tms_bits;
    logic [63:0] tdi_bits;
    logic [63:0] unused;
    realtime     update_time;

    // Select-DR, Capture-DR, Shift-DR, 32 shifts into Exit1-DR, Update-DR, Run-Test/Idle
    tms_bits = '0;
    tms_bits[0] = 1'b1;
    tms_bits[34] = 1'b1;
    tms_bits[35] = 1'b1;
    tdi_bits = '0;
    tdi_bits[3] = 1'b1;

    @(posedge tck);
    update_time = $realtime + 37 * tck_period_ns;
    fork
      u_tap.tms_path(tms_bits, tdi_bits, 37, unused);
    join_none
    #(update_time + (offset - 20) * clk_period_ns - $realtime);
    @(negedge clk);
    #(clk_period_ns / 2.0 - 0.1);
    rst_n = 1'b0;
    restart_streams();
    #(update_time + offset * clk_period_ns - $realtime);
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
    wait (u_tap.completed == u_tap.issued);
  endtask

  // END OF STREAM
  task automatic test_end_of_stream();
    logic [255:0] repeated;
    u_index.delay_min = 200;
    u_index.delay_max = 200;

    // Through bus alone.
    wait_cycles(500);

    // The last chunk's fingerprint and index reply come 200 cycles after its last beat.
    repeated = traffic.fresh_fingerprint();
    for (int n = 0; n < 4; n++)
      queue_chunk(traffic.chunk(2048, STYLE_RANDOM, 0, n == 0 ? repeated : traffic.fresh_fingerprint(), 10));
    queue_chunk(traffic.chunk(640, STYLE_TEXT, 50, repeated, 20 + 200));
    wait_drained(3000, "stream end");

    // A core reset in an idle gap, then a new stream.
    wait_cycles(300);
    pulse_core_reset(16);
    wait_for(WAIT_RUNNING, 2000, "after the idle reset");
    wait_cycles(100);
    u_index.delay_min = 4;
    u_index.delay_max = 40;
    for (int n = 0; n < 4; n++)
      queue_chunk(traffic.chunk(n == 3 ? 100 : 2048, STYLE_RANDOM, 0, n == 0 || n == 3 ? repeated : traffic.fresh_fingerprint(), 0));

    // A zero tag hits the cleared sketch.
    repeated[127:64] = '0;
    queue_chunk(traffic.chunk(2048, STYLE_RANDOM, 0, repeated, 0));
    wait_drained(3000, "stream after the reset");
    if (!chunks[4].sketch_hit) report_error("bench: the zero tag did not hit the model's sketch");
    wait_cycles(500);
  endtask

  // MAIN
  initial begin
    int seed;
    real limit_ns;

    // The reset pipe and the unit state start random in a two-state run, and rst can read low for the first
    // edges. Unit assertions are therefore held off until the power-up reset has reached the core.
    $assertoff;
    fork
      begin
        repeat (8) @(posedge clk);
        $asserton;
      end
    join_none

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    if (!(test_name inside {"workload", "quarter", "idle", "lengths", "core_reset", "fabric_reset", "tap", "rob",
                            "regs", "mbist", "mbist_fail", "end_of_stream"})) begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end

    fork
      begin
        limit_ns = test_name inside {"mbist", "mbist_fail", "tap"} ? 60000.0 : 100000.0;
        #(limit_ns);
        report_error($sformatf("watchdog: %s still running at %0.0f ns", test_name, limit_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    power_up();
    case (test_name)
      "workload":      test_workload(1'b0);
      "quarter":       test_workload(1'b1);
      "idle":          test_idle();
      "lengths":       test_lengths();
      "core_reset":    test_core_reset();
      "fabric_reset":  test_fabric_reset();
      "tap":           test_tap();
      "rob":           test_rob();
      "regs":          test_regs();
      "mbist":         test_mbist(1'b0);
      "mbist_fail":    test_mbist(1'b1);
      "end_of_stream": test_end_of_stream();
      default: ;
    endcase
    finish_test();
  end

endmodule
