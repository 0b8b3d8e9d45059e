// Relaxed matching engine

module tme_relaxed
  import tme_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // initialization sweep
  input  logic        sweep_valid,
  input  logic [7:0]  sweep_address,

  // way read of the hash stage
  input  logic        read_valid,
  input  logic [7:0]  read_bin,

  // operation during the reads
  input  logic        stage2_valid,
  input  op_t         stage2_op,
  input  logic        stage2_drain,

  // slot word at decide
  input  slot_word_t  stage3_word,

  // communicator table write
  output logic        table_write_valid,
  output logic [7:0]  table_write_slot,
  output slot_word_t  table_write_word,

  // results and reservations
  output logic        match_push,
  output logic [95:0] match_push_data,
  output logic        exc_push,
  output logic [127:0] exc_push_data,
  output logic        release_match,
  output logic        release_exc,
  output logic        release_strict,

  // strict queue
  output logic        strict_enq_valid,
  output strict_op_t  strict_enq_op,

  // drain flags and flush progress
  output logic        drain_set_valid,
  output logic [7:0]  drain_set_slot,
  output logic        drain_confirm_valid,
  output logic        drain_set_strict,
  output logic        drain_clear_valid,
  output logic [7:0]  drain_clear_slot,
  output logic        scan_done,
  output logic        scan_more,
  output logic [7:0]  scan_bin,

  output logic        busy
);

  localparam int SCAN_WAYS = 2 * WAYS;

  // way RAM pins
  logic [WAYS-1:0]      post_write;
  logic [WAYS-1:0]      unexp_write;
  logic [7:0]           write_bin;
  way_word_t            write_data;
  way_word_t [WAYS-1:0] post_read_data;
  way_word_t [WAYS-1:0] unexp_read_data;

  // capture stage
  logic                 read2;
  way_word_t [WAYS-1:0] post_capture;
  way_word_t [WAYS-1:0] unexp_capture;

  // decide inputs
  logic                 valid3;
  op_t                  op3;
  logic                 drain3;
  logic [WAYS-1:0]      post_forward;
  logic [WAYS-1:0]      unexp_forward;
  logic                 forward_key_hit;

  // Place each way of both tables in its own RAM
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    tme_ram_1p #(
      .WIDTH (128)
    ) u_post (
      .clk        (clk),
      .enable     (read_valid | post_write[w]),
      .write      (post_write[w]),
      .address    (post_write[w] ? write_bin : read_bin),
      .write_data (write_data),
      .read_data  (post_read_data[w])
    );

    tme_ram_1p #(
      .WIDTH (128)
    ) u_unexp (
      .clk        (clk),
      .enable     (read_valid | unexp_write[w]),
      .write      (unexp_write[w]),
      .address    (unexp_write[w] ? write_bin : read_bin),
      .write_data (write_data),
      .read_data  (unexp_read_data[w])
    );
  end

  // Capture way data beside the RAMs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read2 <= 1'b0;
    end else begin
      read2 <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read2) begin
      for (int w = 0; w < WAYS; w++) begin
        post_capture[w] <= post_read_data[w];
        unexp_capture[w] <= unexp_read_data[w];
      end
    end
  end

  // Register the operation for decide
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      op3 <= stage2_op;
      drain3 <= stage2_drain;
    end
  end

  // Compare the way write of the previous operation
  // That write lands after this operation's read, so its way is taken from the write registers instead of the RAM.
  // The comparisons are made a cycle early to keep them off the decide path.
  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      for (int w = 0; w < WAYS; w++) begin
        post_forward[w] <= post_write[w] && write_bin == stage2_op.bin;
        unexp_forward[w] <= unexp_write[w] && write_bin == stage2_op.bin;
      end
      forward_key_hit <= write_data.valid && key_of(write_data.entry) == key_of(stage2_op.entry);
    end
  end

  // Select search and insert tables
  logic                  is_header;
  logic [WAYS-1:0]       search_forward;
  logic [WAYS-1:0]       insert_forward;
  logic [WAYS-1:0]       insert_valid;
  logic [WAYS-1:0]       search_hit;
  logic [WAYS-1:0]       insert_free;
  logic [WAYS-1:0][31:0] search_handle;

  assign is_header = op3.kind == OP_HEADER;

  // Compare keys and find free ways
  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    way_word_t way_search;
    way_word_t way_insert;

    assign way_search = is_header ? post_capture[w] : unexp_capture[w];
    assign way_insert = is_header ? unexp_capture[w] : post_capture[w];
    assign search_forward[w] = is_header ? post_forward[w] : unexp_forward[w];
    assign insert_forward[w] = is_header ? unexp_forward[w] : post_forward[w];
    assign insert_valid[w] = way_insert.valid;
    assign search_hit[w] = search_forward[w] ? forward_key_hit
                                             : way_search.valid && key_of(way_search.entry) == key_of(op3.entry);
    assign insert_free[w] = insert_forward[w] ? !write_data.valid : !insert_valid[w];
    assign search_handle[w] = search_forward[w] ? write_data.entry.handle : way_search.entry.handle;
  end

  // Pick the lowest hit and the lowest free way
  logic [WAYS-1:0] hit_select;
  logic [WAYS-1:0] free_select;
  logic            hit_any;
  logic            free_any;
  logic [31:0]     hit_handle;

  always_comb begin
    hit_select = '0;
    free_select = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (search_hit[w]) begin
        hit_select = '0;
        hit_select[w] = 1'b1;
      end
      if (insert_free[w]) begin
        free_select = '0;
        free_select[w] = 1'b1;
      end
    end
  end

  assign hit_any = |search_hit;
  assign free_any = |insert_free;

  always_comb begin
    hit_handle = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit_select[w]) begin
        hit_handle = hit_handle | search_handle[w];
      end
    end
  end

  // Find the entries of a flushed slot
  logic [SCAN_WAYS-1:0]          scan_hit;
  logic [SCAN_WAYS-1:0]          scan_select;
  logic [SCAN_WAYS-1:0][121:0]   scan_entries;
  entry_t                        scan_entry;
  logic                          scan_is_post;

  for (genvar w = 0; w < SCAN_WAYS; w++) begin : g_scan
    way_word_t way_scan;

    if (w < WAYS) begin : g_post
      assign way_scan = post_forward[w] ? write_data : post_capture[w];
    end else begin : g_unexp
      assign way_scan = unexp_forward[w - WAYS] ? write_data : unexp_capture[w - WAYS];
    end
    assign scan_hit[w] = way_scan.valid && way_scan.entry.ctx[7:0] == op3.slot;
    assign scan_entries[w] = way_scan.entry;
  end

  always_comb begin
    scan_select = '0;
    for (int w = SCAN_WAYS - 1; w >= 0; w--) begin
      if (scan_hit[w]) begin
        scan_select = '0;
        scan_select[w] = 1'b1;
      end
    end
  end

  always_comb begin
    scan_entry = '0;
    for (int w = 0; w < SCAN_WAYS; w++) begin
      if (scan_select[w]) begin
        scan_entry = scan_entry | scan_entries[w];
      end
    end
  end

  assign scan_is_post = |scan_select[WAYS-1:0];

  // Count changes of the slot word
  logic [11:0] count_up;
  logic [11:0] count_down;

  assign count_up = stage3_word.count + 12'd1;
  assign count_down = stage3_word.count - 12'd1;

  // Decide the outcome
  logic        d_table_write;
  slot_word_t  d_word;
  logic        d_match;
  logic [95:0] d_match_data;
  logic        d_exc;
  logic [127:0] d_exc_data;
  logic        d_release_match;
  logic        d_release_exc;
  logic        d_release_strict;
  logic        d_strict;
  strict_op_t  d_strict_op;
  logic        d_post_write;
  logic        d_unexp_write;
  logic [WAYS-1:0] d_way;
  logic        d_insert;
  logic        d_drain_set;
  logic        d_drain_strict;
  logic        d_drain_clear;
  logic        d_scan;
  logic        wildcard_receive;
  logic        to_firmware;
  logic [1:0]  reason;
  logic [3:0]  firmware_record;
  slot_word_t  config_word;
  logic        config_refused;
  logic        config_drain;

  assign wildcard_receive = op3.entry.any_source || op3.entry.any_tag;
  assign firmware_record = is_header ? REC_HEADER_TO_FW : REC_POST_TO_FW;

  // Apply a configuration write
  always_comb begin
    config_word = stage3_word;
    config_refused = 1'b0;
    config_drain = 1'b0;
    case (stage3_word.mode)
      MODE_OFF: begin
        if (op3.config_mode == MODE_OFF) begin
          config_word.salt = op3.config_salt;
          if (op3.config_clear) begin
            config_word.firmware = 1'b0;
          end
        end else if (op3.config_mode == MODE_DRAINING) begin
          config_refused = 1'b1;
        end else if (stage3_word.firmware) begin
          config_refused = 1'b1;
        end else begin
          config_word = '0;
          config_word.mode = op3.config_mode;
          config_word.salt = op3.config_salt;
        end
      end
      MODE_RELAXED, MODE_STRICT: begin
        config_word.mode = MODE_DRAINING;
        config_word.next = mode_t'(op3.config_mode == MODE_DRAINING ? MODE_OFF : op3.config_mode);
        config_word.salt = op3.config_salt;
        config_drain = 1'b1;
      end
      default: begin
        config_refused = 1'b1;
      end
    endcase
  end

  // Route headers and posted receives
  always_comb begin
    to_firmware = 1'b0;
    reason = REASON_OFF;
    d_strict = 1'b0;
    case (stage3_word.mode)
      MODE_OFF: begin
        to_firmware = 1'b1;
        reason = REASON_OFF;
      end
      MODE_DRAINING: begin
        to_firmware = 1'b1;
        reason = REASON_DRAINING;
      end
      MODE_STRICT: begin
        d_strict = 1'b1;
      end
      default: begin
        if (drain3) begin
          to_firmware = 1'b1;
          reason = REASON_DRAINING;
        end else if (wildcard_receive) begin
          to_firmware = 1'b1;
          reason = REASON_REFUSED;
        end else if (!hit_any && !free_any) begin
          to_firmware = 1'b1;
          reason = REASON_FULL;
        end
      end
    endcase
  end

  always_comb begin
    d_table_write = 1'b0;
    d_word = stage3_word;
    d_match = 1'b0;
    d_match_data = '0;
    d_exc = 1'b0;
    d_exc_data = '0;
    d_release_match = 1'b0;
    d_release_exc = 1'b0;
    d_release_strict = 1'b0;
    d_strict_op = '0;
    d_post_write = 1'b0;
    d_unexp_write = 1'b0;
    d_way = '0;
    d_insert = 1'b0;
    d_drain_set = 1'b0;
    d_drain_strict = 1'b0;
    d_drain_clear = 1'b0;
    d_scan = 1'b0;

    d_strict_op.is_header = is_header;
    d_strict_op.slot = op3.slot;
    d_strict_op.entry = op3.entry;
    d_strict_op.lists = stage3_word.lists;

    case (op3.kind)
      OP_HEADER, OP_POST: begin
        if (d_strict) begin
          d_strict_op.flush = 1'b0;
        end else if (to_firmware) begin
          d_table_write = 1'b1;
          d_word.firmware = 1'b1;
          d_exc = 1'b1;
          d_exc_data = op_record(firmware_record, reason, op3.entry);
          d_release_match = 1'b1;
          d_release_strict = 1'b1;
          if (reason == REASON_FULL) begin
            d_word.mode = MODE_DRAINING;
            d_word.next = stage3_word.mode;
            d_drain_set = 1'b1;
          end
        end else if (hit_any) begin
          d_table_write = 1'b1;
          d_word.count = count_down;
          d_match = 1'b1;
          d_match_data[79:64] = op3.entry.ctx;
          d_match_data[81] = !is_header;
          if (is_header) begin
            d_match_data[31:0] = hit_handle;
            d_match_data[63:32] = op3.entry.handle;
          end else begin
            d_match_data[31:0] = op3.entry.handle;
            d_match_data[63:32] = hit_handle;
          end
          d_release_exc = 1'b1;
          d_release_strict = 1'b1;
          d_post_write = is_header;
          d_unexp_write = !is_header;
          d_way = hit_select;
        end else begin
          d_table_write = 1'b1;
          d_word.count = count_up;
          d_release_match = 1'b1;
          d_release_exc = 1'b1;
          d_release_strict = 1'b1;
          d_post_write = !is_header;
          d_unexp_write = is_header;
          d_way = free_select;
          d_insert = 1'b1;
        end
      end

      OP_HEADER_REFUSED: begin
        d_table_write = 1'b1;
        d_word.firmware = 1'b1;
        d_exc = 1'b1;
        d_exc_data = op_record(REC_HEADER_TO_FW, REASON_REFUSED, op3.entry);
      end

      OP_CONFIG_WRITE: begin
        d_table_write = 1'b1;
        d_word = config_word;
        d_exc = 1'b1;
        d_exc_data[127:124] = REC_CONFIG_WRITE;
        d_exc_data[72] = config_refused;
        d_exc_data[71:8] = config_word;
        d_exc_data[7:0] = op3.slot;
        d_drain_set = config_drain;
        d_drain_strict = stage3_word.mode == MODE_STRICT;
      end

      OP_CONFIG_READ: begin
        d_exc = 1'b1;
        d_exc_data[127:124] = REC_CONFIG_READ;
        d_exc_data[71:8] = stage3_word;
        d_exc_data[7:0] = op3.slot;
      end

      OP_INVALID_HOST: begin
        d_exc = 1'b1;
        d_exc_data[127:124] = REC_INVALID_HOST;
        d_exc_data[123:120] = op3.host_kind;
        d_exc_data[119:0] = {op3.entry.seq, op3.entry.handle, key_of(op3.entry)};
      end

      // End a strict flush here, so that its record follows every record of the drain
      OP_WRITEBACK: begin
        d_table_write = 1'b1;
        d_word.lists = op3.writeback.lists;
        if (op3.writeback.set_draining && stage3_word.mode != MODE_DRAINING) begin
          d_word.mode = MODE_DRAINING;
          d_word.next = stage3_word.mode;
        end
        if (op3.writeback.set_firmware) begin
          d_word.firmware = 1'b1;
        end
        if (op3.writeback.flush_end) begin
          d_word.mode = stage3_word.next;
          d_word.next = MODE_OFF;
          d_word.count = '0;
          d_exc = 1'b1;
          d_exc_data[127:124] = REC_FLUSH_DONE;
          d_exc_data[8] = 1'b1;
          d_exc_data[7:0] = op3.slot;
          d_drain_clear = 1'b1;
        end
      end

      OP_SCAN: begin
        d_scan = 1'b1;
        if (|scan_hit) begin
          d_table_write = 1'b1;
          d_word.count = count_down;
          d_word.firmware = 1'b1;
          d_exc = 1'b1;
          d_exc_data = op_record(scan_is_post ? REC_FLUSHED_POST : REC_FLUSHED_MSG, REASON_OFF, scan_entry);
          d_post_write = scan_is_post;
          d_unexp_write = !scan_is_post;
          d_way = scan_is_post ? scan_select[WAYS-1:0] : scan_select[SCAN_WAYS-1:WAYS];
        end else begin
          d_release_exc = 1'b1;
        end
      end

      OP_FLUSH_END: begin
        d_table_write = 1'b1;
        d_word.mode = stage3_word.next;
        d_word.next = MODE_OFF;
        d_word.count = '0;
        d_word.firmware = 1'b1;
        d_exc = 1'b1;
        d_exc_data[127:124] = REC_FLUSH_DONE;
        d_exc_data[7:0] = op3.slot;
        d_drain_clear = 1'b1;
      end

      OP_STRICT_FLUSH: begin
        d_strict_op.flush = 1'b1;
      end

      default: begin
      end
    endcase
  end

  logic d_strict_enq;
  logic d_drain_confirm;

  // Confirm a drain by any configuration write of a draining slot, or by the write that starts it
  assign d_drain_confirm = op3.kind == OP_CONFIG_WRITE && stage3_word.mode != MODE_OFF;

  assign d_strict_enq = (d_strict && (op3.kind == OP_HEADER || op3.kind == OP_POST)) || op3.kind == OP_STRICT_FLUSH;

  // Register the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_valid <= 1'b0;
      match_push <= 1'b0;
      exc_push <= 1'b0;
      release_match <= 1'b0;
      release_exc <= 1'b0;
      release_strict <= 1'b0;
      strict_enq_valid <= 1'b0;
      drain_set_valid <= 1'b0;
      drain_confirm_valid <= 1'b0;
      drain_clear_valid <= 1'b0;
      scan_done <= 1'b0;
      post_write <= '0;
      unexp_write <= '0;
    end else if (sweep_valid) begin
      table_write_valid <= 1'b1;
      match_push <= 1'b0;
      exc_push <= 1'b0;
      release_match <= 1'b0;
      release_exc <= 1'b0;
      release_strict <= 1'b0;
      strict_enq_valid <= 1'b0;
      drain_set_valid <= 1'b0;
      drain_confirm_valid <= 1'b0;
      drain_clear_valid <= 1'b0;
      scan_done <= 1'b0;
      post_write <= '1;
      unexp_write <= '1;
    end else begin
      table_write_valid <= valid3 && d_table_write;
      match_push <= valid3 && d_match;
      exc_push <= valid3 && d_exc;
      release_match <= valid3 && d_release_match;
      release_exc <= valid3 && d_release_exc;
      release_strict <= valid3 && d_release_strict;
      strict_enq_valid <= valid3 && d_strict_enq;
      drain_set_valid <= valid3 && d_drain_set;
      drain_confirm_valid <= valid3 && d_drain_confirm;
      drain_clear_valid <= valid3 && d_drain_clear;
      scan_done <= valid3 && d_scan;
      post_write <= (valid3 && d_post_write) ? d_way : '0;
      unexp_write <= (valid3 && d_unexp_write) ? d_way : '0;
    end
  end

  // Register the written words
  // Load the write registers for every operation; the enables alone decide whether a RAM is written
  always_ff @(posedge clk) begin
    if (sweep_valid) begin
      table_write_slot <= sweep_address;
      table_write_word <= '0;
    end else if (valid3) begin
      table_write_slot <= op3.slot;
      table_write_word <= d_word;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_valid) begin
      write_bin <= sweep_address;
      write_data <= '0;
    end else if (valid3) begin
      write_bin <= op3.bin;
      write_data.valid <= d_insert;
      write_data.zero <= '0;
      write_data.entry <= op3.entry;
    end
  end

  always_ff @(posedge clk) begin
    if (valid3) begin
      match_push_data <= d_match_data;
      exc_push_data <= d_exc_data;
      strict_enq_op <= d_strict_op;
      drain_set_slot <= op3.slot;
      drain_set_strict <= d_drain_strict;
      drain_clear_slot <= op3.slot;
      scan_more <= (scan_hit & ~scan_select) != '0;
      scan_bin <= op3.bin;
    end
  end

  assign busy = read2 || valid3 || table_write_valid || match_push || exc_push || release_match || release_exc
             || release_strict || strict_enq_valid || drain_set_valid || drain_clear_valid || scan_done
             || (post_write != '0) || (unexp_write != '0);

  // Check the single-port RAM accesses
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && ((post_write != '0) || (unexp_write != '0))))
        else $error("way RAM read and write in one cycle");
      assert (!(valid3 && d_table_write && d_insert && d_word.count == '0))
        else $error("relaxed count overflow");
      assert (!(valid3 && d_table_write && d_way != '0 && !d_insert && stage3_word.count == '0))
        else $error("relaxed count underflow");
    end
  end

endmodule
