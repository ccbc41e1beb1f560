// Compressibility-aware dedupe and compression router for one ingest pipe.
module guymon_dcr
  import dcr_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,      // stitched after placement
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  input  logic [255:0] ing_tdata,
  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [17:0]  ing_tuser,
  input  logic [255:0] fp_data,
  input  logic         fp_valid,
  output logic         fp_ready,
  output logic [127:0] desc_data,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic         idx_req_valid,
  input  logic         idx_req_ready,
  output logic [6:0]   idx_req_tag,
  output logic [255:0] idx_req_fp,
  input  logic         idx_rsp_valid,
  output logic         idx_rsp_ready,
  input  logic [6:0]   idx_rsp_tag,
  input  logic         idx_rsp_hit,
  input  logic [47:0]  idx_rsp_ref,
  output logic         idx_flush_req,
  input  logic         idx_flush_ack,
  input  logic         thru_in_valid,
  input  logic [511:0] thru_in_data,
  output logic         thru_out_valid,
  output logic [511:0] thru_out_data,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,   // bit 0 only tells SEQ from NONSEQ
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,   // every beat is its own transfer
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  localparam int MACROS = 2 * LANES + NUM_MACROS_FIXED;

  // CORE CONTROL
  logic       core_rst;
  logic       port_rst;         // gates the handshake outputs
  logic       init_active;
  logic [7:0] init_addr;
  logic       core_run;

  // CONFIGURATION
  logic       cfg_toggle;
  logic [9:0] cfg_held_thr_raw;
  logic [9:0] cfg_held_thr_fast;
  logic [7:0] cfg_held_near_den;
  logic [7:0] cfg_held_far_den;
  logic       cfg_held_epoch;
  logic       cfg_held_fresh;
  logic       cfg_ack;
  logic       cfg_request;
  logic       cfg_request_seen;
  logic [9:0] cfg_thr_raw;
  logic [9:0] cfg_thr_fast;
  logic [7:0] cfg_near_den;
  logic [7:0] cfg_far_den;
  logic       epoch;

  // COUNTERS
  logic [31:0] cnt_desc;
  logic [31:0] cnt_dedupe;
  logic [31:0] cnt_sketch_hit;
  logic [31:0] cnt_index_hit;
  logic [31:0] cnt_stale;
  logic        snap_request;
  logic        snap_ack;
  logic [31:0] snap_desc;
  logic [31:0] snap_dedupe;
  logic [31:0] snap_sketch_hit;
  logic [31:0] snap_index_hit;
  logic [31:0] snap_stale;

  // MBIST
  logic              tap_mbist_start;
  logic              tap_status_toggle;
  logic [31:0]       tap_status;
  logic              tap_status_ack;
  logic              fabric_status_toggle;
  logic [2:0]        fabric_status;
  logic              fabric_status_ack;
  logic              bist_start;
  logic              bist_active;
  logic [MACROS-1:0] bist_busy;
  logic [MACROS-1:0] bist_fail;
  logic [2*LANES-1:0] lane_bist_busy;
  logic [2*LANES-1:0] lane_bist_fail;
  logic [3:0]        far_bist_busy;
  logic [3:0]        far_bist_fail;
  logic [3:0]        sketch_bist_busy;
  logic [3:0]        sketch_bist_fail;
  logic [1:0]        rob_bist_busy;
  logic [1:0]        rob_bist_fail;

  // I1 BEAT BUNDLE
  logic                   i1_valid_next;
  logic                   i1_valid;
  logic                   i1_first;
  logic                   i1_last;
  logic [5:0]             i1_bytes;
  logic [255:0]           i1_data;
  logic [15:0]            i1_seq;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0]            i1_index;   // no unit needs the beat number
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0]            i1_length;
  logic [LANES-1:0][7:0]  i1_lane_byte;
  logic [LANES-1:0]       i1_lane_byte_valid;
  logic [LANES-1:0][31:0] i1_lane_window;
  logic [LANES-1:0]       i1_lane_window_valid;
  logic [3:0][31:0]       i1_far_window;
  logic [3:0]             i1_far_window_valid;

  // UNIT RESULTS
  logic [1:0]  ctx_free;
  logic        rob_release;
  logic        near_done;
  logic [15:0] near_seq;
  logic [14:0] near_count;
  logic [14:0] near_windows;
  logic        far_done;
  logic [15:0] far_seq;
  logic [13:0] far_count;
  logic [13:0] far_windows;
  logic        ent_done;
  logic [15:0] ent_seq;
  logic [14:0] ent_samples;
  logic [24:0] ent_total;
  logic        res_valid;
  logic [5:0]  res_entry;
  logic [63:0] res_word0;
  logic [63:0] res_word1;

  // SKETCH LOOKUP
  logic            lookup_pending;
  logic            lookup_taken;
  logic [63:0]     lookup_tag;
  logic [3:0][7:0] lookup_index;
  logic [1:0]      lookup_way;
  logic            sketch_result_valid;
  logic            sketch_result_hit;

  assign scan_out = '0;

  dcr_core_ctrl u_core_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .core_rst          (core_rst),
    .port_rst          (port_rst),
    .init_active       (init_active),
    .init_addr         (init_addr),
    .core_run          (core_run),
    .cfg_toggle        (cfg_toggle),
    .cfg_held_thr_raw  (cfg_held_thr_raw),
    .cfg_held_thr_fast (cfg_held_thr_fast),
    .cfg_held_near_den (cfg_held_near_den),
    .cfg_held_far_den  (cfg_held_far_den),
    .cfg_held_epoch    (cfg_held_epoch),
    .cfg_held_fresh    (cfg_held_fresh),
    .cfg_ack           (cfg_ack),
    .cfg_request       (cfg_request),
    .cfg_request_seen  (cfg_request_seen),
    .cfg_thr_raw       (cfg_thr_raw),
    .cfg_thr_fast      (cfg_thr_fast),
    .cfg_near_den      (cfg_near_den),
    .cfg_far_den       (cfg_far_den),
    .epoch             (epoch),
    .cnt_desc          (cnt_desc),
    .cnt_dedupe        (cnt_dedupe),
    .cnt_sketch_hit    (cnt_sketch_hit),
    .cnt_index_hit     (cnt_index_hit),
    .cnt_stale         (cnt_stale),
    .snap_request      (snap_request),
    .snap_ack          (snap_ack),
    .snap_desc         (snap_desc),
    .snap_dedupe       (snap_dedupe),
    .snap_sketch_hit   (snap_sketch_hit),
    .snap_index_hit    (snap_index_hit),
    .snap_stale        (snap_stale)
  );

  dcr_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .test_mode           (test_mode),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_transfer        (ahb_htrans[1]),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .cfg_toggle          (cfg_toggle),
    .cfg_held_thr_raw    (cfg_held_thr_raw),
    .cfg_held_thr_fast   (cfg_held_thr_fast),
    .cfg_held_near_den   (cfg_held_near_den),
    .cfg_held_far_den    (cfg_held_far_den),
    .cfg_held_epoch      (cfg_held_epoch),
    .cfg_held_fresh      (cfg_held_fresh),
    .cfg_ack             (cfg_ack),
    .cfg_request         (cfg_request),
    .cfg_request_seen    (cfg_request_seen),
    .core_run            (core_run),
    .snap_request        (snap_request),
    .snap_ack            (snap_ack),
    .snap_desc           (snap_desc),
    .snap_dedupe         (snap_dedupe),
    .snap_sketch_hit     (snap_sketch_hit),
    .snap_index_hit      (snap_index_hit),
    .snap_stale          (snap_stale),
    .mbist_status_toggle (fabric_status_toggle),
    .mbist_status        (fabric_status),
    .mbist_status_ack    (fabric_status_ack)
  );

  dcr_tap u_tap (
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .mbist_start         (tap_mbist_start),
    .mbist_status_toggle (tap_status_toggle),
    .mbist_status        (tap_status),
    .mbist_status_ack    (tap_status_ack)
  );

  // Wrapper order: lane contexts, position tables, sketch ways, ROB fingerprints, ROB metadata.
  assign bist_busy = {rob_bist_busy, sketch_bist_busy, far_bist_busy, lane_bist_busy};
  assign bist_fail = {rob_bist_fail, sketch_bist_fail, far_bist_fail, lane_bist_fail};

  dcr_mbist_ctrl #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk                  (clk),
    .rst                  (core_rst),
    .tap_start            (tap_mbist_start),
    .tap_status_toggle    (tap_status_toggle),
    .tap_status           (tap_status),
    .tap_status_ack       (tap_status_ack),
    .fabric_status_toggle (fabric_status_toggle),
    .fabric_status        (fabric_status),
    .fabric_status_ack    (fabric_status_ack),
    .bist_start           (bist_start),
    .bist_active          (bist_active),
    .bist_busy            (bist_busy),
    .bist_fail            (bist_fail)
  );

  dcr_ingest #(
    .LANES (LANES)
  ) u_ingest (
    .clk                  (clk),
    .rst                  (core_rst),
    .port_rst             (port_rst),
    .test_mode            (test_mode),
    .ing_tdata            (ing_tdata),
    .ing_tvalid           (ing_tvalid),
    .ing_tready           (ing_tready),
    .ing_tuser            (ing_tuser),
    .core_run             (core_run),
    .rob_release          (rob_release),
    .ctx_free             (ctx_free),
    .i1_valid_next        (i1_valid_next),
    .i1_valid             (i1_valid),
    .i1_first             (i1_first),
    .i1_last              (i1_last),
    .i1_bytes             (i1_bytes),
    .i1_data              (i1_data),
    .i1_seq               (i1_seq),
    .i1_index             (i1_index),
    .i1_length            (i1_length),
    .i1_lane_byte         (i1_lane_byte),
    .i1_lane_byte_valid   (i1_lane_byte_valid),
    .i1_lane_window       (i1_lane_window),
    .i1_lane_window_valid (i1_lane_window_valid),
    .i1_far_window        (i1_far_window),
    .i1_far_window_valid  (i1_far_window_valid)
  );

  dcr_near #(
    .LANES (LANES)
  ) u_near (
    .clk                  (clk),
    .rst                  (core_rst),
    .test_mode            (test_mode),
    .i1_valid             (i1_valid),
    .i1_first             (i1_first),
    .i1_last              (i1_last),
    .i1_bytes             (i1_bytes),
    .i1_data              (i1_data),
    .i1_seq               (i1_seq),
    .i1_lane_window       (i1_lane_window),
    .i1_lane_window_valid (i1_lane_window_valid),
    .near_done            (near_done),
    .near_seq             (near_seq),
    .near_count           (near_count),
    .near_windows         (near_windows)
  );

  dcr_far u_far (
    .clk                 (clk),
    .rst                 (core_rst),
    .test_mode           (test_mode),
    .i1_valid            (i1_valid),
    .i1_first            (i1_first),
    .i1_last             (i1_last),
    .i1_seq              (i1_seq),
    .i1_far_window       (i1_far_window),
    .i1_far_window_valid (i1_far_window_valid),
    .init_active         (init_active),
    .init_addr           (init_addr),
    .bist_start          (bist_start),
    .bist_busy           (far_bist_busy),
    .bist_fail           (far_bist_fail),
    .far_done            (far_done),
    .far_seq             (far_seq),
    .far_count           (far_count),
    .far_windows         (far_windows)
  );

  dcr_entropy #(
    .LANES (LANES)
  ) u_entropy (
    .clk                (clk),
    .rst                (core_rst),
    .test_mode          (test_mode),
    .i1_valid_next      (i1_valid_next),
    .i1_valid           (i1_valid),
    .i1_first           (i1_first),
    .i1_last            (i1_last),
    .i1_seq             (i1_seq),
    .i1_lane_byte       (i1_lane_byte),
    .i1_lane_byte_valid (i1_lane_byte_valid),
    .init_active        (init_active),
    .init_addr          (init_addr),
    .bist_start         (bist_start),
    .bist_active        (bist_active),
    .bist_busy          (lane_bist_busy),
    .bist_fail          (lane_bist_fail),
    .ctx_free           (ctx_free),
    .ent_done           (ent_done),
    .ent_seq            (ent_seq),
    .ent_samples        (ent_samples),
    .ent_total          (ent_total)
  );

  dcr_result u_result (
    .clk          (clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .ent_done     (ent_done),
    .ent_seq      (ent_seq),
    .ent_samples  (ent_samples),
    .ent_total    (ent_total),
    .near_done    (near_done),
    .near_seq     (near_seq),
    .near_count   (near_count),
    .near_windows (near_windows),
    .far_done     (far_done),
    .far_seq      (far_seq),
    .far_count    (far_count),
    .far_windows  (far_windows),
    .i1_valid     (i1_valid),
    .i1_last      (i1_last),
    .i1_seq       (i1_seq),
    .i1_length    (i1_length),
    .cfg_thr_raw  (cfg_thr_raw),
    .cfg_thr_fast (cfg_thr_fast),
    .cfg_near_den (cfg_near_den),
    .cfg_far_den  (cfg_far_den),
    .res_valid    (res_valid),
    .res_entry    (res_entry),
    .res_word0    (res_word0),
    .res_word1    (res_word1)
  );

  dcr_sketch u_sketch (
    .clk            (clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .init_active    (init_active),
    .init_addr      (init_addr),
    .bist_active    (bist_active),
    .bist_start     (bist_start),
    .bist_busy      (sketch_bist_busy),
    .bist_fail      (sketch_bist_fail),
    .lookup_pending (lookup_pending),
    .lookup_taken   (lookup_taken),
    .lookup_tag     (lookup_tag),
    .lookup_index   (lookup_index),
    .lookup_way     (lookup_way),
    .result_valid   (sketch_result_valid),
    .result_hit     (sketch_result_hit)
  );

  dcr_rob u_rob (
    .clk                 (clk),
    .rst                 (core_rst),
    .port_rst            (port_rst),
    .test_mode           (test_mode),
    .core_run            (core_run),
    .epoch               (epoch),
    .i1_valid_next       (i1_valid_next),
    .i1_valid            (i1_valid),
    .i1_first            (i1_first),
    .fp_data             (fp_data),
    .fp_valid            (fp_valid),
    .fp_ready            (fp_ready),
    .lookup_pending      (lookup_pending),
    .lookup_taken        (lookup_taken),
    .lookup_tag          (lookup_tag),
    .lookup_index        (lookup_index),
    .lookup_way          (lookup_way),
    .sketch_result_valid (sketch_result_valid),
    .sketch_result_hit   (sketch_result_hit),
    .res_valid           (res_valid),
    .res_entry           (res_entry),
    .res_word0           (res_word0),
    .res_word1           (res_word1),
    .idx_req_valid       (idx_req_valid),
    .idx_req_ready       (idx_req_ready),
    .idx_req_tag         (idx_req_tag),
    .idx_req_fp          (idx_req_fp),
    .idx_rsp_valid       (idx_rsp_valid),
    .idx_rsp_ready       (idx_rsp_ready),
    .idx_rsp_tag         (idx_rsp_tag),
    .idx_rsp_hit         (idx_rsp_hit),
    .idx_rsp_ref         (idx_rsp_ref),
    .idx_flush_req       (idx_flush_req),
    .idx_flush_ack       (idx_flush_ack),
    .desc_data           (desc_data),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .rob_release         (rob_release),
    .cnt_desc            (cnt_desc),
    .cnt_dedupe          (cnt_dedupe),
    .cnt_sketch_hit      (cnt_sketch_hit),
    .cnt_index_hit       (cnt_index_hit),
    .cnt_stale           (cnt_stale),
    .bist_active         (bist_active),
    .bist_start          (bist_start),
    .bist_busy           (rob_bist_busy),
    .bist_fail           (rob_bist_fail)
  );

  dcr_thru u_thru (
    .clk            (clk),
    .thru_in_valid  (thru_in_valid),
    .thru_in_data   (thru_in_data),
    .thru_out_valid (thru_out_valid),
    .thru_out_data  (thru_out_data)
  );

endmodule
