// Tag-matching slice

module tme
  import tme_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,

  // network headers
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,

  // host stream
  input  logic         post_valid,
  output logic         post_ready,
  input  logic [127:0] post_data,

  // match results
  output logic         match_valid,
  input  logic         match_ready,
  output logic [95:0]  match_data,

  // exception records
  output logic         exc_valid,
  input  logic         exc_ready,
  output logic [127:0] exc_data,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Synchronize the resets
  logic core_rst_n_sync;
  logic host_rst_n_sync;

  tme_rst_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  tme_rst_sync u_host_rst_sync (
    .clk        (host_clk),
    .rst_n      (host_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (host_rst_n_sync)
  );

  // Gated clocks
  logic context_clk;
  logic relaxed_clk;
  logic scan_clk;
  logic strict_clk;
  logic match_out_clk;
  logic exc_out_clk;
  logic post_fifo_clk;

  // Gate enables
  logic context_enable;
  logic relaxed_enable;
  logic scan_enable;
  logic strict_enable;
  logic match_out_enable;
  logic exc_out_enable;
  logic post_fifo_enable;

  // Header skid buffer
  logic         sweep_done;
  logic         header_valid;
  logic [127:0] header_data;
  logic         header_take;

  tme_hdr_in u_hdr_in (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .open      (sweep_done),
    .hdr_valid (hdr_valid),
    .hdr_ready (hdr_ready),
    .hdr_data  (hdr_data),
    .out_valid (header_valid),
    .out_data  (header_data),
    .out_ready (header_take)
  );

  // Posted-receive FIFO
  logic         host_valid;
  logic [127:0] host_data;
  logic         host_take;
  logic         host_pending;
  logic         read_gate_open;

  tme_post_fifo u_post_fifo (
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n_sync),
    .core_clk       (core_clk),
    .core_gated_clk (post_fifo_clk),
    .core_rst_n     (core_rst_n_sync),
    .post_valid     (post_valid),
    .post_ready     (post_ready),
    .post_data      (post_data),
    .out_valid      (host_valid),
    .out_data       (host_data),
    .out_ready      (host_take),
    .out_pending    (host_pending),
    .read_gate_open (read_gate_open)
  );

  // Issue
  logic        wb_valid;
  logic [7:0]  wb_slot;
  writeback_t  wb;
  logic        wb_accept;
  logic        scan_valid;
  op_kind_t    scan_kind;
  logic [7:0]  scan_slot;
  logic [7:0]  scan_bin;
  logic        scan_accept;
  logic        match_pop;
  logic        exc_pop;
  logic        release_match;
  logic        release_exc;
  logic        release_strict;
  logic        strict_release_match;
  logic        strict_release_exc;
  logic        strict_place_free;
  logic        strict_exc_valid;
  logic        strict_exc_is_flush;
  logic        strict_busy;
  logic        exc_flush_space;
  logic        issue_fire;
  logic        issue_valid;
  op_t         issue_op;

  tme_issue u_issue (
    .clk                  (core_clk),
    .rst_n                (core_rst_n_sync),
    .open                 (sweep_done),
    .header_valid         (header_valid),
    .header_data          (header_data),
    .header_take          (header_take),
    .host_valid           (host_valid),
    .host_data            (host_data),
    .host_take            (host_take),
    .wb_valid             (wb_valid),
    .wb_slot              (wb_slot),
    .wb                   (wb),
    .wb_accept            (wb_accept),
    .scan_valid           (scan_valid),
    .scan_kind            (scan_kind),
    .scan_slot            (scan_slot),
    .scan_bin             (scan_bin),
    .scan_accept          (scan_accept),
    .match_pop            (match_pop),
    .exc_pop              (exc_pop),
    .pipe_release_match   (release_match),
    .pipe_release_exc     (release_exc),
    .pipe_release_strict  (release_strict),
    .strict_release_match (strict_release_match),
    .strict_release_exc   (strict_release_exc),
    .strict_place_free    (strict_place_free),
    .strict_exc_valid     (strict_exc_valid),
    .strict_exc_is_flush  (strict_exc_is_flush),
    .strict_busy          (strict_busy),
    .exc_flush_space      (exc_flush_space),
    .issue_fire           (issue_fire),
    .issue_valid          (issue_valid),
    .issue_op             (issue_op)
  );

  // Communicator table
  logic        table_write_valid;
  logic [7:0]  table_write_slot;
  slot_word_t  table_write_word;
  logic        read_valid;
  logic [7:0]  read_bin;
  logic        stage2_valid;
  op_t         stage2_op;
  slot_word_t  stage3_word;
  logic        context_busy;

  tme_context u_context (
    .clk               (context_clk),
    .rst_n             (core_rst_n_sync),
    .issue_valid       (issue_valid),
    .issue_op          (issue_op),
    .table_write_valid (table_write_valid),
    .table_write_slot  (table_write_slot),
    .table_write_word  (table_write_word),
    .read_valid        (read_valid),
    .read_bin          (read_bin),
    .stage2_valid      (stage2_valid),
    .stage2_op         (stage2_op),
    .stage3_word       (stage3_word),
    .busy              (context_busy)
  );

  // Relaxed engine
  logic         sweep_valid;
  logic [7:0]   sweep_address;
  logic         lookup_flag;
  logic         pipe_match_push;
  logic [95:0]  pipe_match_data;
  logic         pipe_exc_push;
  logic [127:0] pipe_exc_data;
  logic         strict_enq_valid;
  strict_op_t   strict_enq_op;
  logic         drain_set_valid;
  logic [7:0]   drain_set_slot;
  logic         drain_confirm_valid;
  logic         drain_set_strict;
  logic         drain_clear_valid;
  logic [7:0]   drain_clear_slot;
  logic         scan_done;
  logic         scan_more;
  logic [7:0]   scan_done_bin;
  logic         relaxed_busy;

  tme_relaxed #(
    .WAYS (WAYS)
  ) u_relaxed (
    .clk               (relaxed_clk),
    .rst_n             (core_rst_n_sync),
    .sweep_valid       (sweep_valid),
    .sweep_address     (sweep_address),
    .read_valid        (read_valid),
    .read_bin          (read_bin),
    .stage2_valid      (stage2_valid),
    .stage2_op         (stage2_op),
    .stage2_drain      (lookup_flag),
    .stage3_word       (stage3_word),
    .table_write_valid (table_write_valid),
    .table_write_slot  (table_write_slot),
    .table_write_word  (table_write_word),
    .match_push        (pipe_match_push),
    .match_push_data   (pipe_match_data),
    .exc_push          (pipe_exc_push),
    .exc_push_data     (pipe_exc_data),
    .release_match     (release_match),
    .release_exc       (release_exc),
    .release_strict    (release_strict),
    .strict_enq_valid  (strict_enq_valid),
    .strict_enq_op     (strict_enq_op),
    .drain_set_valid   (drain_set_valid),
    .drain_set_slot    (drain_set_slot),
    .drain_confirm_valid (drain_confirm_valid),
    .drain_set_strict  (drain_set_strict),
    .drain_clear_valid (drain_clear_valid),
    .drain_clear_slot  (drain_clear_slot),
    .scan_done         (scan_done),
    .scan_more         (scan_more),
    .scan_bin          (scan_done_bin),
    .busy              (relaxed_busy)
  );

  // Sweep, drain flags and flushes
  logic [7:0] drain_query_slot;
  logic       drain_query_flag;
  logic       strict_drain_set_valid;
  logic [7:0] strict_drain_set_slot;
  logic       scan_busy;

  tme_scan u_scan (
    .clk                      (scan_clk),
    .rst_n                    (core_rst_n_sync),
    .sweep_valid              (sweep_valid),
    .sweep_address            (sweep_address),
    .sweep_done               (sweep_done),
    .lookup_slot              (stage2_op.slot),
    .lookup_flag              (lookup_flag),
    .drain_query_slot         (drain_query_slot),
    .drain_query_flag         (drain_query_flag),
    .decide_drain_set_valid   (drain_set_valid),
    .decide_drain_set_slot    (drain_set_slot),
    .decide_drain_set_strict  (drain_set_strict),
    .decide_drain_clear_valid (drain_clear_valid),
    .decide_drain_confirm_valid (drain_confirm_valid),
    .decide_drain_clear_slot  (drain_clear_slot),
    .scan_done                (scan_done),
    .scan_more                (scan_more),
    .scan_bin                 (scan_done_bin),
    .strict_drain_set_valid   (strict_drain_set_valid),
    .strict_drain_set_slot    (strict_drain_set_slot),
    .strict_writeback_pending (wb_valid),
    .request_valid            (scan_valid),
    .request_kind             (scan_kind),
    .request_slot             (scan_slot),
    .request_bin              (scan_bin),
    .request_accept           (scan_accept),
    .busy                     (scan_busy)
  );

  // Strict engine
  logic         strict_match_valid;
  logic [95:0]  strict_match_data;
  logic [127:0] strict_exc_data;

  tme_strict #(
    .WAYS (WAYS)
  ) u_strict (
    .clk              (strict_clk),
    .rst_n            (core_rst_n_sync),
    .enq_valid        (strict_enq_valid),
    .enq_op           (strict_enq_op),
    .place_free       (strict_place_free),
    .drain_query_slot (drain_query_slot),
    .drain_query_flag (drain_query_flag),
    .drain_set_valid  (strict_drain_set_valid),
    .drain_set_slot   (strict_drain_set_slot),
    .wb_valid         (wb_valid),
    .wb_slot          (wb_slot),
    .wb               (wb),
    .wb_accept        (wb_accept),
    .match_valid      (strict_match_valid),
    .match_data       (strict_match_data),
    .exc_valid        (strict_exc_valid),
    .exc_data         (strict_exc_data),
    .exc_flush_space  (exc_flush_space),
    .exc_is_flush     (strict_exc_is_flush),
    .release_match    (strict_release_match),
    .release_exc      (strict_release_exc),
    .busy_next        (strict_busy)
  );

  // Output queues
  logic match_out_busy;
  logic exc_out_busy;

  tme_match_out u_match_out (
    .clk         (match_out_clk),
    .rst_n       (core_rst_n_sync),
    .pipe_push   (pipe_match_push),
    .pipe_data   (pipe_match_data),
    .strict_push (strict_match_valid),
    .strict_data (strict_match_data),
    .match_valid (match_valid),
    .match_ready (match_ready),
    .match_data  (match_data),
    .pop         (match_pop),
    .busy        (match_out_busy)
  );

  tme_exc_out u_exc_out (
    .clk         (exc_out_clk),
    .rst_n       (core_rst_n_sync),
    .pipe_push   (pipe_exc_push),
    .pipe_data   (pipe_exc_data),
    .strict_push (strict_exc_valid),
    .strict_data (strict_exc_data),
    .exc_valid   (exc_valid),
    .exc_ready   (exc_ready),
    .exc_data    (exc_data),
    .pop         (exc_pop),
    .busy        (exc_out_busy)
  );

  // Register the gate enables one cycle ahead
  // An operation about to issue opens the table stage for the next cycle, one in the issue register opens the
  // relaxed engine, and the gates stay open while any stage holds an operation.
  logic pipe_active;
  logic context_active;
  logic relaxed_active;
  logic scan_active;
  logic strict_active;
  logic match_out_active;
  logic exc_out_active;
  logic post_fifo_active;

  assign pipe_active = issue_valid || context_busy || relaxed_busy || !sweep_done;

  always_ff @(posedge core_clk) begin
    context_active <= issue_fire || pipe_active;
    relaxed_active <= pipe_active;
    scan_active <= pipe_active || scan_busy || strict_busy;
    strict_active <= pipe_active || strict_busy;
    match_out_active <= pipe_active || strict_busy || match_out_busy;
    exc_out_active <= pipe_active || strict_busy || exc_out_busy;
    post_fifo_active <= host_pending || read_gate_open;
  end

  // Open every gate while the core reset is asserted
  // The synchronized reset asserts at once, so the first clock edge of a reset already reaches the gated flops.
  assign context_enable = context_active || !core_rst_n_sync;
  assign relaxed_enable = relaxed_active || !core_rst_n_sync;
  assign scan_enable = scan_active || !core_rst_n_sync;
  assign strict_enable = strict_active || !core_rst_n_sync;
  assign match_out_enable = match_out_active || !core_rst_n_sync;
  assign exc_out_enable = exc_out_active || !core_rst_n_sync;
  assign post_fifo_enable = post_fifo_active || !core_rst_n_sync;

  // Gate the unit clocks
  tme_icg u_icg_context (
    .clk         (core_clk),
    .enable      (context_enable),
    .test_enable (test_mode),
    .gated_clk   (context_clk)
  );

  tme_icg u_icg_relaxed (
    .clk         (core_clk),
    .enable      (relaxed_enable),
    .test_enable (test_mode),
    .gated_clk   (relaxed_clk)
  );

  tme_icg u_icg_scan (
    .clk         (core_clk),
    .enable      (scan_enable),
    .test_enable (test_mode),
    .gated_clk   (scan_clk)
  );

  tme_icg u_icg_strict (
    .clk         (core_clk),
    .enable      (strict_enable),
    .test_enable (test_mode),
    .gated_clk   (strict_clk)
  );

  tme_icg u_icg_match_out (
    .clk         (core_clk),
    .enable      (match_out_enable),
    .test_enable (test_mode),
    .gated_clk   (match_out_clk)
  );

  tme_icg u_icg_exc_out (
    .clk         (core_clk),
    .enable      (exc_out_enable),
    .test_enable (test_mode),
    .gated_clk   (exc_out_clk)
  );

  tme_icg u_icg_post_fifo (
    .clk         (core_clk),
    .enable      (post_fifo_enable),
    .test_enable (test_mode),
    .gated_clk   (post_fifo_clk)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
