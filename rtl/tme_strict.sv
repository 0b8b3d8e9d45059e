// Strict matching engine

module tme_strict
  import tme_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int WAYS = 4
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enq_valid,
  input  strict_op_t   enq_op,
  output logic         place_free,
  output logic [7:0]   drain_query_slot,
  input  logic         drain_query_flag,
  output logic         drain_set_valid,
  output logic [7:0]   drain_set_slot,
  output logic         wb_valid,
  output logic [7:0]   wb_slot,
  output writeback_t   wb,
  input  logic         wb_accept,
  output logic         match_valid,
  output logic [95:0]  match_data,
  output logic         exc_valid,
  output logic [127:0] exc_data,
  input  logic         exc_flush_space,
  output logic         exc_is_flush,
  output logic         release_match,
  output logic         release_exc,
  output logic         busy_next
);

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    TAIL,
    WALK_READ,
    WALK_NEXT,
    FINISH,
    APPEND_LINK,
    FLUSH_READ,
    FLUSH_NEXT,
    FLUSH_HOLD,
    FLUSH_WRITEBACK,
    FLUSH_DONE
  } state_t;

  state_t state;
  state_t state_next;

  // operation being walked
  logic       op_to_firmware;
  logic [1:0] op_reason;
  logic       op_is_header;
  logic [7:0] op_slot;
  entry_t     op_entry;
  lists_t     op_lists;

  // queue
  logic       dequeue;
  logic       head_valid;
  strict_op_t head_op;
  logic       lists_write;
  lists_t     lists_value;
  logic       holding;
  logic       wb_change;

  // free map
  logic       allocate;
  logic       release_valid;
  logic       free_any;
  logic [8:0] free_index;

  // RAM pins
  logic [7:0]   ram_address;
  logic         ram_write;
  logic [1:0]   payload_enable;
  logic [1:0]   link_enable;
  logic [24:0]  link_write_data;
  logic [127:0] payload_write_data;
  logic [63:0]  payload_read_low [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  payload_read_high [2];
  logic [31:0]  link_read [2];
  /* verilator lint_on UNUSEDSIGNAL */

  // read data
  logic         data_bank;
  logic         tail_request;
  logic         tail_on_bus;
  logic [105:0] payload_selected;
  logic [24:0]  link_selected;
  logic [8:0]   link_next;
  logic [15:0]  link_seq;

  // walk registers
  logic [8:0]  read_index;
  logic        read_in_umq;
  logic        more;
  logic        captured;
  logic        match_found;
  logic        drained;
  entry_t      stored;
  logic [8:0]  stored_index;
  logic [8:0]  stored_next;
  logic        stored_in_umq;
  logic [8:0]  previous_index;
  logic [15:0] previous_seq;
  logic [15:0] tail_seq;
  logic [8:0]  append_index;

  // Queue and holding entries
  tme_strict_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .enq_valid   (enq_valid),
    .enq_op      (enq_op),
    .dequeue     (dequeue),
    .head_valid  (head_valid),
    .head_op     (head_op),
    .walker_slot (op_slot),
    .lists_write (lists_write),
    .lists_value (lists_value),
    .wb_accept   (wb_accept),
    .wb_slot     (wb_slot),
    .wb_change   (wb_valid && wb_change),
    .holding     (holding)
  );

  // Free map
  tme_strict_free u_free (
    .clk           (clk),
    .rst_n         (rst_n),
    .allocate      (allocate),
    .release_valid (release_valid),
    .release_index (stored_index),
    .free_any      (free_any),
    .free_index    (free_index)
  );

  // Pool payload and link RAMs, one bank for each value of entry bit 8
  assign payload_write_data = {22'd0, op_entry.any_tag, op_entry.any_source, op_entry.handle,
                               op_entry.tag, op_entry.source, op_entry.ctx};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tme_ram_1p #(.WIDTH(64)) u_payload_low (
      .clk        (clk),
      .enable     (payload_enable[bank]),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (payload_write_data[63:0]),
      .read_data  (payload_read_low[bank])
    );

    tme_ram_1p #(.WIDTH(64)) u_payload_high (
      .clk        (clk),
      .enable     (payload_enable[bank]),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (payload_write_data[127:64]),
      .read_data  (payload_read_high[bank])
    );

    tme_ram_1p #(.WIDTH(32)) u_link (
      .clk        (clk),
      .enable     (link_enable[bank]),
      .write      (ram_write),
      .address    (ram_address),
      .write_data ({7'd0, link_write_data}),
      .read_data  (link_read[bank])
    );
  end

  // Select the bank that was read
  always_comb begin
    if (data_bank) begin
      payload_selected = {payload_read_high[1][41:0], payload_read_low[1]};
      link_selected = link_read[1][24:0];
    end else begin
      payload_selected = {payload_read_high[0][41:0], payload_read_low[0]};
      link_selected = link_read[0][24:0];
    end
  end

  assign link_next = link_selected[8:0];
  assign link_seq = link_selected[24:9];

  // List views of the current operation
  logic [8:0] walk_head;
  logic [8:0] walk_tail;
  logic       walk_valid;
  logic [8:0] other_head;
  logic [8:0] other_tail;
  logic       other_valid;
  logic [8:0] read_tail;

  always_comb begin
    if (op_is_header) begin
      walk_head = op_lists.prq_head;
      walk_tail = op_lists.prq_tail;
      walk_valid = op_lists.prq_valid;
      other_head = op_lists.umq_head;
      other_tail = op_lists.umq_tail;
      other_valid = op_lists.umq_valid;
    end else begin
      walk_head = op_lists.umq_head;
      walk_tail = op_lists.umq_tail;
      walk_valid = op_lists.umq_valid;
      other_head = op_lists.prq_head;
      other_tail = op_lists.prq_tail;
      other_valid = op_lists.prq_valid;
    end
  end

  assign read_tail = read_in_umq ? op_lists.umq_tail : op_lists.prq_tail;

  // Compare the stored entry with the operation
  logic source_accepted;
  logic tag_accepted;
  logic key_match;

  assign source_accepted = stored.source == op_entry.source || stored.any_source || op_entry.any_source;
  assign tag_accepted = stored.tag == op_entry.tag || stored.any_tag || op_entry.any_tag;
  assign key_match = stored.ctx == op_entry.ctx && source_accepted && tag_accepted;

  // Decide the step
  logic walk_done;
  logic finish_point;
  logic wb_ready;
  logic finish;
  logic sent_to_firmware;
  logic do_firmware;
  logic do_match;
  logic do_append;
  logic do_pool_full;
  logic walk_capture;
  logic flush_capture;
  logic capture;
  logic flush_push;
  logic flush_writeback;
  logic flush_done;
  logic stored_is_head;
  logic stored_is_tail;
  logic unlink;

  assign dequeue = state == IDLE && head_valid;
  assign walk_done = state == WALK_NEXT && (drained || match_found || !more);
  assign finish_point = walk_done || state == TAIL || state == FINISH;
  assign wb_ready = !wb_valid || wb_slot == op_slot;
  assign finish = finish_point && wb_ready;
  assign sent_to_firmware = op_to_firmware || drained;
  assign do_firmware = finish && sent_to_firmware;
  assign do_match = finish && !sent_to_firmware && match_found;
  assign do_append = finish && !sent_to_firmware && !match_found && free_any;
  assign do_pool_full = finish && !sent_to_firmware && !match_found && !free_any;
  assign walk_capture = state == WALK_NEXT && !walk_done;
  assign flush_capture = state == FLUSH_NEXT;
  assign capture = walk_capture || flush_capture;
  assign flush_push = exc_flush_space && ((state == FLUSH_READ && captured) || state == FLUSH_HOLD);
  assign flush_writeback = state == FLUSH_WRITEBACK && wb_ready;
  assign flush_done = state == FLUSH_DONE && !wb_valid;
  assign stored_is_head = stored_index == walk_head;
  assign stored_is_tail = stored_index == walk_tail;
  assign unlink = do_match && !stored_is_head && !stored_is_tail;

  // Change the lists
  logic [8:0] walk_head_next;
  logic [8:0] walk_tail_next;
  logic       walk_valid_next;
  logic [8:0] other_head_next;
  logic [8:0] other_tail_next;
  logic       other_valid_next;

  always_comb begin
    walk_head_next = walk_head;
    walk_tail_next = walk_tail;
    walk_valid_next = walk_valid;
    other_head_next = other_head;
    other_tail_next = other_tail;
    other_valid_next = other_valid;
    if (do_append) begin
      other_tail_next = free_index;
      other_valid_next = 1'b1;
      if (!other_valid) begin
        other_head_next = free_index;
      end
    end else if (stored_is_head) begin
      walk_head_next = stored_next;
      walk_valid_next = !stored_is_tail;
    end else begin
      walk_tail_next = previous_index;
    end
  end

  always_comb begin
    if (state == FLUSH_WRITEBACK) begin
      lists_value = '0;
    end else if (op_is_header) begin
      lists_value = {other_valid_next, other_tail_next, other_head_next,
                     walk_valid_next, walk_tail_next, walk_head_next};
    end else begin
      lists_value = {walk_valid_next, walk_tail_next, walk_head_next,
                     other_valid_next, other_tail_next, other_head_next};
    end
  end

  assign lists_write = (do_match && (stored_is_head || stored_is_tail)) || do_append || flush_writeback;
  assign allocate = do_append;
  assign release_valid = do_match || flush_push;

  // Plan the RAM access of the next cycle
  // The next entry's address goes from the link RAM output through the bank and request muxes straight into the
  // address register, because a walk takes two cycles per entry. The read after a matching entry is wasted and ignored.
  // The other list's tail link word is read in the idle link cycle of the first step, so that an append can rewrite
  // it whole.
  logic        request_read;
  logic [8:0]  request_index;
  logic        request_umq;
  logic        request_link;
  logic [8:0]  request_link_index;
  logic        request_write;
  logic [24:0] request_write_data;

  always_comb begin
    request_read = 1'b0;
    request_index = head_op.lists.prq_head;
    request_umq = read_in_umq;
    request_link = 1'b0;
    request_link_index = other_tail;
    request_write = 1'b0;
    request_write_data = {tail_seq, append_index};
    if (dequeue) begin
      if (head_op.flush) begin
        request_read = head_op.lists.prq_valid || head_op.lists.umq_valid;
        request_umq = !head_op.lists.prq_valid;
        if (!head_op.lists.prq_valid) begin
          request_index = head_op.lists.umq_head;
        end
      end else if (!head_op.to_firmware) begin
        request_umq = !head_op.is_header;
        if (head_op.is_header) begin
          request_read = head_op.lists.prq_valid;
          request_link = !head_op.lists.prq_valid && head_op.lists.umq_valid;
          request_link_index = head_op.lists.umq_tail;
        end else begin
          request_read = head_op.lists.umq_valid;
          request_index = head_op.lists.umq_head;
          request_link = !head_op.lists.umq_valid && head_op.lists.prq_valid;
          request_link_index = head_op.lists.prq_tail;
        end
      end
    end else if (state == CHECK) begin
      request_link = walk_valid && other_valid;
    end else if (capture) begin
      request_index = link_next;
      if (read_index != read_tail) begin
        request_read = 1'b1;
      end else if (flush_capture && !read_in_umq && op_lists.umq_valid) begin
        request_read = 1'b1;
        request_umq = 1'b1;
        request_index = op_lists.umq_head;
      end
    end else if (state == FLUSH_HOLD) begin
      request_read = flush_push && more;
      request_index = read_index;
    end else if (do_append) begin
      request_write = 1'b1;
      request_index = free_index;
      request_write_data = {op_entry.seq, 9'd0};
    end else if (state == APPEND_LINK) begin
      request_link = 1'b1;
      request_write = 1'b1;
    end else if (unlink) begin
      request_link = 1'b1;
      request_write = 1'b1;
      request_link_index = previous_index;
      request_write_data = {previous_seq, stored_next};
    end
  end

  // Drive the RAM pins from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_enable <= 2'b00;
      link_enable <= 2'b00;
      ram_write <= 1'b0;
    end else begin
      payload_enable[0] <= (request_read || request_write && !request_link) && !request_index[8];
      payload_enable[1] <= (request_read || request_write && !request_link) && request_index[8];
      link_enable[0] <= request_link ? !request_link_index[8] : (request_read || request_write) && !request_index[8];
      link_enable[1] <= request_link ? request_link_index[8] : (request_read || request_write) && request_index[8];
      ram_write <= request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (request_link) begin
      ram_address <= request_link_index[7:0];
    end else if (request_read || request_write) begin
      ram_address <= request_index[7:0];
    end
    if (request_write) begin
      link_write_data <= request_write_data;
    end
    if (request_read) begin
      read_index <= request_index;
      read_in_umq <= request_umq;
    end
    tail_request <= request_link && !request_write;
    tail_on_bus <= tail_request;
    data_bank <= link_enable[1];
  end

  // Capture the entry read and walk on
  always_ff @(posedge clk) begin
    if (capture) begin
      stored.ctx <= payload_selected[15:0];
      stored.source <= payload_selected[39:16];
      stored.tag <= payload_selected[71:40];
      stored.handle <= payload_selected[103:72];
      stored.any_source <= payload_selected[104];
      stored.any_tag <= payload_selected[105];
      stored.seq <= link_seq;
      stored_index <= read_index;
      stored_next <= link_next;
      stored_in_umq <= read_in_umq;
      previous_index <= stored_index;
      previous_seq <= stored.seq;
    end
    if (tail_on_bus) begin
      tail_seq <= link_seq;
    end
    if (do_append) begin
      append_index <= free_index;
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      op_to_firmware <= head_op.to_firmware;
      op_reason <= head_op.reason;
      op_is_header <= head_op.is_header;
      op_slot <= head_op.slot;
      op_entry <= head_op.entry;
      op_lists <= head_op.lists;
      more <= request_read;
      captured <= 1'b0;
      match_found <= 1'b0;
      drained <= 1'b0;
    end else begin
      if (capture) begin
        more <= request_read;
        captured <= 1'b1;
      end
      if (flush_push) begin
        captured <= 1'b0;
      end
      if (state == WALK_READ) begin
        match_found <= captured && key_match;
      end
      if (state == CHECK) begin
        drained <= drain_query_flag;
      end
    end
  end

  // Step the walker
  // Each entry takes a read cycle, in which the RAMs read it and the entry before it is compared, and a next cycle,
  // in which it is captured and the next address is registered.
  always_comb begin
    state_next = state;
    unique case (state)
      IDLE: begin
        if (dequeue) begin
          if (head_op.flush && request_read) begin
            state_next = FLUSH_READ;
          end else if (head_op.flush) begin
            state_next = FLUSH_WRITEBACK;
          end else if (head_op.to_firmware) begin
            state_next = FINISH;
          end else begin
            state_next = CHECK;
          end
        end
      end
      CHECK: begin
        if (walk_valid) begin
          state_next = WALK_NEXT;
        end else begin
          state_next = TAIL;
        end
      end
      WALK_READ: begin
        state_next = WALK_NEXT;
      end
      WALK_NEXT, TAIL, FINISH: begin
        if (do_append && other_valid) begin
          state_next = APPEND_LINK;
        end else if (finish) begin
          state_next = IDLE;
        end else if (finish_point) begin
          state_next = FINISH;
        end else begin
          state_next = WALK_READ;
        end
      end
      APPEND_LINK: begin
        state_next = IDLE;
      end
      FLUSH_READ: begin
        if (!captured || flush_push && more) begin
          state_next = FLUSH_NEXT;
        end else if (flush_push) begin
          state_next = FLUSH_WRITEBACK;
        end else begin
          state_next = FLUSH_HOLD;
        end
      end
      FLUSH_NEXT: begin
        state_next = FLUSH_READ;
      end
      FLUSH_HOLD: begin
        if (flush_push && more) begin
          state_next = FLUSH_READ;
        end else if (flush_push) begin
          state_next = FLUSH_WRITEBACK;
        end
      end
      FLUSH_WRITEBACK: begin
        if (flush_writeback) begin
          state_next = FLUSH_DONE;
        end
      end
      FLUSH_DONE: begin
        if (flush_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Request write-backs, merging those of one slot until issued
  logic wb_post;
  logic wb_keep;

  assign wb_post = lists_write || do_firmware || do_pool_full;
  assign wb_keep = wb_valid && !wb_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else if (wb_post) begin
      wb_valid <= 1'b1;
    end else if (wb_accept) begin
      wb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_post) begin
      wb_slot <= op_slot;
      wb.lists <= lists_write ? lists_value : op_lists;
      wb.set_draining <= do_pool_full || wb_keep && wb.set_draining;
      wb.flush_end <= flush_writeback || wb_keep && wb.flush_end;
      wb.set_firmware <= do_firmware || do_pool_full || flush_writeback || wb_keep && wb.set_firmware;
    end
  end

  // Note a pending pointer change for the holding checks
  always_ff @(posedge clk) begin
    if (wb_post) begin
      wb_change <= lists_write || wb_keep && wb_change;
    end
  end

  // Report results and records
  logic [1:0] firmware_reason;

  always_comb begin
    if (do_pool_full) begin
      firmware_reason = REASON_FULL;
    end else if (op_to_firmware) begin
      firmware_reason = op_reason;
    end else begin
      firmware_reason = REASON_DRAINING;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_free <= 1'b0;
      release_match <= 1'b0;
      release_exc <= 1'b0;
      match_valid <= 1'b0;
      exc_valid <= 1'b0;
      drain_set_valid <= 1'b0;
    end else begin
      place_free <= dequeue;
      release_match <= dequeue && head_op.flush || do_append || do_firmware || do_pool_full;
      release_exc <= dequeue && head_op.flush || do_append || do_match;
      match_valid <= do_match;
      exc_valid <= do_firmware || do_pool_full || flush_push;
      drain_set_valid <= do_pool_full;
    end
  end

  always_ff @(posedge clk) begin
    if (do_match) begin
      match_data[31:0] <= op_is_header ? stored.handle : op_entry.handle;
      match_data[63:32] <= op_is_header ? op_entry.handle : stored.handle;
      match_data[79:64] <= op_entry.ctx;
      match_data[80] <= 1'b1;
      match_data[81] <= !op_is_header;
      match_data[95:82] <= 14'd0;
    end
    if (do_firmware || do_pool_full) begin
      exc_data <= op_record(op_is_header ? REC_HEADER_TO_FW : REC_POST_TO_FW, firmware_reason, op_entry);
    end else if (flush_push) begin
      exc_data <= op_record(stored_in_umq ? REC_FLUSHED_MSG : REC_FLUSHED_POST, 2'd0, stored);
    end
    exc_is_flush <= flush_push;
  end

  assign drain_query_slot = op_slot;
  assign drain_set_slot = op_slot;

  // Keep the clock while anything is pending
  assign busy_next = enq_valid || state != IDLE || head_valid || holding || wb_valid || place_free || release_match
                     || release_exc || match_valid || exc_valid || drain_set_valid;

  // Check walker safety
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wb_post && wb_keep && wb_slot != op_slot));
      assert (!(request_read && request_write));
      assert (!(request_read && request_link));
      assert (!(exc_valid && exc_is_flush && !exc_flush_space));
    end
  end

endmodule
