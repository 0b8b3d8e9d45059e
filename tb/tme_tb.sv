// Tag-matching slice testbench

// design under test and its ways per bin
`ifndef TME_TB_DUT
`define TME_TB_DUT tme
`endif
`ifndef TME_TB_WAYS
`define TME_TB_WAYS 4
`endif

module tme_tb;
  import tme_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WAYS = `TME_TB_WAYS;
  localparam realtime HOST_PERIOD = 1.666;
  localparam realtime RESET_LENGTH = 16.0 * HOST_PERIOD + 0.1;
  localparam int FENCE_HEADER_SLOT = 255;
  localparam int FENCE_READ_SLOT = 254;
  localparam int HEADER_READY_LIMIT = 300;
  localparam int POST_READY_LIMIT = 20;

  // initialization sweep after a core reset (Implementation plan of the tag-matching slice, section Resets)
  localparam int HEADER_READY_EDGES = 261;

  // clocks, resets and ports
  logic         core_clk;
  logic         host_clk;
  logic         core_rst_n;
  logic         host_rst_n;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [127:0] hdr_data;
  logic         post_valid;
  logic         post_ready;
  logic [127:0] post_data;
  logic         match_valid;
  logic         match_ready;
  logic [95:0]  match_data;
  logic         exc_valid;
  logic         exc_ready;
  logic [127:0] exc_data;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  `TME_TB_DUT dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .post_valid  (post_valid),
    .post_ready  (post_ready),
    .post_data   (post_data),
    .match_valid (match_valid),
    .match_ready (match_ready),
    .match_data  (match_data),
    .exc_valid   (exc_valid),
    .exc_ready   (exc_ready),
    .exc_data    (exc_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string        test_list;
  string        tests[$];
  string        test_name;
  int           seed;
  realtime      core_period;
  realtime      deadline;
  tme_model     model;
  int unsigned  random_state;
  int           next_id;

  // stimulus queues and driver state
  tme_op        header_queue[$];
  tme_op        host_queue[$];
  tme_op        header_current;
  tme_op        host_current;
  bit           header_busy;
  bit           host_busy;
  int           header_wait;
  int           host_wait;
  int           header_gap_max;
  int           host_gap_max;
  int           match_ready_percent;
  int           exc_ready_percent;
  bit           match_stall;
  bit           exc_stall;

  // monitor state
  longint       core_cycle;
  longint       host_cycle;
  longint       accept_cycle[int];
  longint       last_output_cycle;
  int           core_reset_edges;
  int           host_reset_edges;
  int           host_edges_in_core_reset;
  int           core_ready_wait;
  int           host_ready_wait;
  bit           core_reset_done;
  bit           host_reset_done;
  bit           host_after_core_reset;
  int           ready_edges;
  bit           ready_timed;
  bit           ready_functional;
  bit           previous_match_valid;
  bit           previous_match_ready;
  logic [95:0]  previous_match_data;
  bit           previous_exc_valid;
  bit           previous_exc_ready;
  logic [127:0] previous_exc_data;
  bit           previous_sample_valid;
  int           latency_worst;
  bit [1:0]     latency_phases;
  bit           measure_latency;
  int           last_latency;
  longint       failing_since;
  bit           trace;

  // outputs of the slot that the switch run watches
  int           watch_slot;
  realtime      switch_time;
  bit [127:0]   watch_write;
  bit [127:0]   watch_read;
  bit           receive_engine[int];

  // firmware fences and the records that show a flush
  bit           firmware_fences;
  int           flush_records_of[256];
  realtime      first_flush_time[256];
  bit [127:0]   last_read[256];
  bit [127:0]   last_write[256];
  int           fences_sent;
  int           fence_delay_max;
  int           fence_slots[$];
  longint       fence_due[$];
  longint       first_full_cycle;

  // flush and write records in their order, with the core cycle at which each left the slice and the mode that it shows
  typedef struct {
    int record_type;
    int slot;
    longint cycle;
    bit [1:0] mode;
  } slot_record_t;
  slot_record_t slot_records[$];

  // generator view of slot ownership
  int           pushed_stream[256];
  int           pushed_index[256];
  int           pushed_count[2];

  // deterministic random numbers, so every start state gives the same stimulus
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    wait (core_period > 0.0);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    host_clk = 1'b0;
    wait (core_period > 0.0);
    #(0.137 + 0.011 * (seed % 50));
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  // core clock side: outputs, header link, protocol and reset checks
  always @(posedge core_clk) begin
    bit match_moved;
    bit exc_moved;

    // protocol at the outputs
    if (previous_sample_valid && core_rst_n && core_reset_edges == 0) begin
      if (previous_match_valid && !previous_match_ready && (!match_valid || match_data !== previous_match_data))
        model.fail($sformatf("match_valid or match_data changed before match_ready (was %h)", previous_match_data));
      if (previous_exc_valid && !previous_exc_ready && (!exc_valid || exc_data !== previous_exc_data))
        model.fail($sformatf("exc_valid or exc_data changed before exc_ready (was %h)", previous_exc_data));
    end
    if (core_reset_done && core_rst_n && $isunknown({hdr_ready, match_valid, exc_valid}))
      model.fail("unknown value on a control output after reset");

    // outputs
    match_moved = match_valid && match_ready;
    exc_moved = exc_valid && exc_ready;
    if (core_rst_n || core_reset_edges == 0) begin
      if (match_moved) begin
        if (trace)
          $display("%t match %h", $realtime, match_data);
        last_output_cycle = core_cycle;
        check_latency();
        if (watch_slot >= 0)
          receive_engine[int'(match_data[31:0])] = match_data[80];
        model.check_match(match_data);
      end
      if (exc_moved) begin
        if (trace)
          $display("%t record %h", $realtime, exc_data);
        last_output_cycle = core_cycle;
        watch_record(exc_data);
        model.check_record(exc_data);
        firmware_record(exc_data);
      end
    end
    send_fences();

    // header link
    if (hdr_valid && hdr_ready) begin
      if (!core_rst_n && core_reset_edges > 0)
        model.fail("header taken while the core is in reset");
      accept_cycle[header_current.id] = core_cycle;
      if (trace)
        $display("%t take %s", $realtime, header_current.describe());
      model.accept(header_current);
      header_current = null;
      header_wait = pick(0, header_gap_max);
    end
    if (header_current == null) begin
      if (header_wait > 0)
        header_wait--;
      else if (header_queue.size() > 0)
        header_current = header_queue.pop_front();
    end
    header_busy = header_current != null;
    hdr_valid <= header_busy;
    if (header_busy)
      hdr_data <= header_current.word;

    // core reset
    if (!core_rst_n) begin
      if (core_reset_edges == 0)
        model.reset_core();
      else if (match_valid || exc_valid)
        model.fail("match_valid or exc_valid during core reset");
      core_reset_edges++;
      core_ready_wait = 0;
      ready_edges = 0;
      ready_timed = 1'b1;
    end else begin
      core_reset_edges = 0;

      // Time the first rise of hdr_ready after a core reset by the edge that raised it, so edges are counted
      // only while hdr_ready is still seen low.
      if (ready_timed && hdr_ready) begin
        if (trace)
          $display("%t hdr_ready up %0d core edges after the core reset", $realtime, ready_edges);
        if (ready_functional && ready_edges != HEADER_READY_EDGES)
          model.fail($sformatf("hdr_ready rose %0d core_clk edges after core_rst_n, expected %0d", ready_edges,
                               HEADER_READY_EDGES));
        ready_timed = 1'b0;
      end else if (ready_timed)
        ready_edges++;

      if (hdr_valid && !hdr_ready) begin
        core_ready_wait++;
        if (core_ready_wait == HEADER_READY_LIMIT + 1 && core_reset_done)
          model.fail($sformatf("hdr_ready still 0 %0d cycles after the core reset", HEADER_READY_LIMIT));
      end else
        core_ready_wait = HEADER_READY_LIMIT + 2;
    end

    // ready at the outputs
    match_ready <= !match_stall && chance(match_ready_percent);
    exc_ready <= !exc_stall && chance(exc_ready_percent);

    // end a failing run soon after its first error, so repeated runs stay short
    if (model.errors > 0 && failing_since < 0)
      failing_since = core_cycle;
    if (failing_since >= 0 && core_cycle > failing_since + 400) begin
      model.report_pending();
      $display("test %s: stopped after its first errors", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    previous_match_valid = match_valid;
    previous_match_ready = match_ready;
    previous_match_data = match_data;
    previous_exc_valid = exc_valid;
    previous_exc_ready = exc_ready;
    previous_exc_data = exc_data;
    previous_sample_valid = core_rst_n;
    core_cycle <= core_cycle + 1;
  end

  // Track the mode between clock edges too, because test_mode may change before the first edge of a reset.
  always @(negedge core_rst_n)
    ready_functional = test_mode === 1'b0 && scan_en === 1'b0;

  always @(test_mode or scan_en)
    if (test_mode !== 1'b0 || scan_en !== 1'b0)
      ready_functional = 1'b0;

  // host clock side
  always @(posedge host_clk) begin
    if (core_reset_done && host_rst_n && $isunknown(post_ready))
      model.fail("unknown value on post_ready after reset");
    if (post_valid && post_ready) begin
      if (!host_rst_n && host_reset_edges > 0)
        model.fail("host word taken while the host side is in reset");
      if (!core_rst_n && host_edges_in_core_reset > 2)
        model.fail("host word taken while the core is in reset");
      if (!core_rst_n || !host_rst_n)
        host_current.optional = 1;
      if (trace)
        $display("%t take %s", $realtime, host_current.describe());
      model.accept(host_current);
      host_current = null;
      host_wait = pick(0, host_gap_max);
    end
    if (host_current == null) begin
      if (host_wait > 0)
        host_wait--;
      else if (host_queue.size() > 0)
        host_current = host_queue.pop_front();
    end
    host_busy = host_current != null;
    post_valid <= host_busy;
    if (host_busy)
      post_data <= host_current.word;

    // host reset, and the core reset as the host side sees it
    if (!host_rst_n) begin
      if (host_reset_edges == 0)
        model.reset_host();
      host_reset_edges++;
      host_ready_wait = 0;
    end else begin
      host_reset_edges = 0;
      if (post_valid && !post_ready && core_rst_n && !host_after_core_reset) begin
        host_ready_wait++;
        if (host_ready_wait == POST_READY_LIMIT + 1 && host_reset_done)
          model.fail($sformatf("post_ready still 0 %0d host cycles after the host reset", POST_READY_LIMIT));
      end else
        host_ready_wait = POST_READY_LIMIT + 2;
    end
    if (!core_rst_n)
      host_edges_in_core_reset++;
    else
      host_edges_in_core_reset = 0;
    if (post_valid && post_ready && core_rst_n)
      host_after_core_reset = 0;
    host_cycle <= host_cycle + 1;
  end

  // records of the watched slot: its flush-done record, its slot words, and no record of an operation that entered
  // after the flush-done record
  function automatic void watch_record(bit [127:0] record);
    int handle;
    if (watch_slot < 0 || record[127:124] == 4'd0 || record[127:124] > 4'd7 || record[7:0] != 8'(watch_slot))
      return;
    case (record[127:124])
      4'd5:
        if (switch_time == 0.0) begin
          switch_time = $realtime;
          $display("test %s at %0t ns: flush-done record of slot %0d", test_name, $realtime, watch_slot);
        end
      4'd6:
        watch_read = record;
      4'd7:
        watch_write = record;
      default: begin
        handle = int'(record[103:72]);
        if (switch_time > 0.0 && model.ops.exists(handle) && model.ops[handle].accept_time > switch_time)
          model.fail($sformatf("record %h of an operation of slot %0d that entered after the flush-done record",
                               record, watch_slot));
      end
    endcase
  endfunction

  // Answer a full bin or pool with a fence, a write of the slot's own mode, after a random reaction time. The slot
  // flushes nothing until a configuration write of it has issued, so the delay shows a flush that starts too early.
  function automatic void firmware_record(bit [127:0] record);
    int slot;
    slot = int'(record[7:0]);
    case (record[127:124])
      4'd3, 4'd4, 4'd5: begin
        flush_records_of[slot]++;
        if (first_flush_time[slot] == 0.0)
          first_flush_time[slot] = $realtime;
      end
      4'd6:
        last_read[slot] = record;
      4'd7:
        last_write[slot] = record;
      default:
        ;
    endcase
    if (record[127:124] == 4'd3 || record[127:124] == 4'd4 || record[127:124] == 4'd5 || record[127:124] == 4'd7)
      slot_records.push_back('{int'(record[127:124]), slot, core_cycle, record[9:8]});
    if ((record[127:124] == 4'd1 || record[127:124] == 4'd2) && record[123:122] == 2'd2 && first_full_cycle < 0)
      first_full_cycle = core_cycle;
    if (!firmware_fences || (record[127:124] != 4'd1 && record[127:124] != 4'd2) || record[123:122] != 2'd2)
      return;
    fence_slots.push_back(slot);
    fence_due.push_back(core_cycle + pick(0, fence_delay_max));
  endfunction

  // send the fences that are due, unless a reset or a write of the slot has made them needless
  function automatic void send_fences();
    int slot;
    bit queued;
    while (fence_due.size() > 0 && fence_due[0] <= core_cycle) begin
      slot = fence_slots.pop_front();
      void'(fence_due.pop_front());
      if (!firmware_fences || !core_rst_n || !model.waits_for_fence(slot))
        continue;
      queued = 1'b0;
      foreach (host_queue[i])
        if (host_queue[i].kind == KIND_CONFIG_WRITE && host_queue[i].slot() == slot)
          queued = 1'b1;
      if (host_busy)
        if (host_current.kind == KIND_CONFIG_WRITE && host_current.slot() == slot)
          queued = 1'b1;
      if (queued)
        continue;
      if (trace)
        $display("%t firmware fence for slot %0d", $realtime, slot);
      void'(send_config_write(slot, model.next_of(slot), model.salt_of(slot), 1'b0));
      fences_sent++;
    end
  endfunction

  // mode, mode after the drain and refused bit of a record 6 or 7
  function automatic void check_slot_record(bit [127:0] record, bit [1:0] mode, bit [1:0] next, bit refused,
                                            string what);
    if (record[9:8] != mode || record[70:69] != next || (record[127:124] == 4'd7 && record[72] != refused))
      model.fail($sformatf("%s: record %h shows mode %0d, next mode %0d, refused %0d, expected %0d, %0d, %0d", what,
                           record, record[9:8], record[70:69], record[72], mode, next, refused));
  endfunction

  // latency of a header that finds a stored receive
  function automatic void check_latency();
    int header_id;
    int latency;
    if (!measure_latency || match_data[81] || !accept_cycle.exists(int'(match_data[63:32])))
      return;
    header_id = int'(match_data[63:32]);
    latency = int'(core_cycle - 1 - accept_cycle[header_id]);
    last_latency = latency;
    latency_phases[accept_cycle[header_id] % 2] = 1'b1;
    if (latency > latency_worst)
      latency_worst = latency;
  endfunction

  // watchdog
  initial begin
    wait (core_period > 0.0);
    forever begin
      #(1000.0);
      if (deadline > 0.0 && $realtime > deadline) begin
        $display("ERROR at %0t ns: watchdog, test %s did not finish", $realtime, test_name);
        model.report_pending();
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // stimulus functions
  function automatic tme_op make_op(bit host_side, bit [127:0] value);
    tme_op op;
    op = new(next_id, host_side, value);
    next_id++;
    return op;
  endfunction

  function automatic void note_push(tme_op op);
    int slot_index;
    slot_index = op.slot();
    if (slot_index >= 0) begin
      pushed_stream[slot_index] = op.from_host;
      pushed_index[slot_index] = pushed_count[op.from_host];
    end
    pushed_count[op.from_host]++;
    if (op.from_host)
      host_queue.push_back(op);
    else
      header_queue.push_back(op);
  endfunction

  function automatic tme_op send_header(bit [15:0] context_value, bit [23:0] source_value, bit [31:0] tag_value,
                                        bit [3:0] opcode_value = 4'd0, bit unordered_pair = 1'b0);
    tme_op op;
    bit [127:0] bits;
    op = make_op(1'b0, '0);
    bits = header_word(context_value, source_value, tag_value, op.id, opcode_value);
    bits[127:108] = 20'(next_random());
    op.set_word(bits);
    op.unordered = unordered_pair;
    note_push(op);
    return op;
  endfunction

  function automatic tme_op send_post(bit [15:0] context_value, bit [23:0] source_value, bit [31:0] tag_value,
                                      bit any_source_flag = 1'b0, bit any_tag_flag = 1'b0, bit unordered_pair = 1'b0);
    tme_op op;
    bit [127:0] bits;
    op = make_op(1'b1, '0);
    bits = post_word(context_value, source_value, tag_value, op.id, any_source_flag, any_tag_flag);
    bits[123:106] = 18'(next_random());
    op.set_word(bits);
    op.unordered = unordered_pair;
    note_push(op);
    return op;
  endfunction

  function automatic tme_op send_config_write(int slot_index, bit [1:0] mode_value, bit [7:0] salt_value, bit clear_bit);
    tme_op op;
    bit [127:0] bits;
    op = make_op(1'b1, '0);
    bits = config_write_word(8'(slot_index), mode_value, salt_value, clear_bit);
    bits[123:19] = 105'({next_random(), next_random(), next_random(), next_random()});
    op.set_word(bits);
    note_push(op);
    return op;
  endfunction

  function automatic tme_op send_config_read(int slot_index);
    tme_op op;
    bit [127:0] bits;
    op = make_op(1'b1, '0);
    bits = config_read_word(8'(slot_index));
    bits[123:8] = 116'({next_random(), next_random(), next_random(), next_random()});
    op.set_word(bits);
    note_push(op);
    return op;
  endfunction

  function automatic tme_op send_invalid(bit [3:0] kind_value);
    tme_op op;
    bit [127:0] bits;
    op = make_op(1'b1, '0);
    bits[31:0] = op.id;
    bits[123:32] = {next_random(), next_random(), next_random()};
    bits[127:124] = kind_value;
    op.set_word(bits);
    note_push(op);
    return op;
  endfunction

  // true when a stream may use a slot without racing the other stream
  function automatic bit slot_free(int slot, bit from_host);
    if (pushed_stream[slot] < 0 || pushed_stream[slot] == int'(from_host))
      return 1;
    return pushed_index[slot] <= model.watermark[pushed_stream[slot]];
  endfunction

  function automatic bit [15:0] context_of(int slot, bit [7:0] high = 8'h5a);
    return {high, 8'(slot)};
  endfunction

  // tag that puts a key into a chosen bin
  function automatic bit [31:0] tag_for_bin(bit [15:0] context_id, bit [23:0] source, bit [23:0] tag_high,
                                            bit [7:0] salt, bit [7:0] bin);
    bit [7:0] low;
    low = bin ^ bin_of(context_id, source, {tag_high, 8'h00}, salt);
    return {tag_high, low};
  endfunction

  // tag that gives key number index a bin of its own among the first 256
  function automatic bit [31:0] spread_tag(bit [15:0] context_id, bit [23:0] source, bit [7:0] salt, int index);
    return tag_for_bin(context_id, source, 24'(index + 1), salt, 8'(index * 37 + 5));
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_accepted(tme_op op, int limit = 20000);
    int waited;
    waited = 0;
    while (!op.accepted && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!op.accepted)
      model.fail($sformatf("%s was never taken", op.describe()));
  endtask

  task automatic wait_evidence(tme_op op, int limit = 20000);
    int waited;
    waited = 0;
    while (!op.evidenced && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!op.evidenced) begin
      model.fail($sformatf("no output of %s after %0d cycles", op.describe(), limit));
      model.report_pending();
    end
  endtask

  // every host word so far has issued
  task automatic host_fence();
    tme_op op;
    op = send_config_read(FENCE_READ_SLOT);
    wait_evidence(op);
  endtask

  // every header so far has issued
  task automatic header_fence();
    tme_op op;
    op = send_header(context_of(FENCE_HEADER_SLOT, 8'h01), 24'h0, 32'h0);
    wait_evidence(op);
  endtask

  task automatic fences();
    host_fence();
    header_fence();
  endtask

  // wait until every expected output has come and the links stay idle for a number of cycles
  task automatic wait_quiet(int limit = 12000, int calm_needed = 40);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < calm_needed && waited < limit) begin
      bit quiet;
      @(posedge core_clk);
      waited++;

      // Test the words at the ports through flags of the drivers, because Verilator 5.046 folds a null test of
      // the driver's handle here to true.
      quiet = header_queue.size() == 0 && host_queue.size() == 0 && !header_busy && !host_busy;
      quiet = quiet && !match_valid && !exc_valid;
      if (quiet)
        quiet = model.nothing_pending();
      if (quiet)
        calm++;
      else
        calm = 0;
    end
    if (calm < calm_needed) begin
      model.fail($sformatf("outputs still missing after %0d cycles (%0d pending)", limit, model.pending()));
      model.report_pending();
    end
  endtask

  task automatic wait_queues(int depth);
    while (header_queue.size() > depth || host_queue.size() > depth)
      @(posedge core_clk);
  endtask

  task automatic wait_header_queue(int depth);
    while (header_queue.size() > depth)
      @(posedge core_clk);
  endtask

  task automatic wait_host_queue(int depth);
    while (host_queue.size() > depth)
      @(posedge core_clk);
  endtask

  // wait for the flush-done record of a draining slot
  task automatic wait_drained(int slot, int limit = 100000);
    int waited;
    waited = 0;
    while (model.draining(slot) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.draining(slot))
      model.fail($sformatf("slot %0d still drains after %0d cycles", slot, limit));
  endtask

  // Turn a slot on in a mode. An off slot gets the clearing write and then the mode, and a slot in a hardware mode
  // one write, which drains it into the new mode and salt.
  task automatic enable_slot(int slot, bit [1:0] mode, bit [7:0] salt);
    tme_op op;
    wait_drained(slot);
    if (model.mode_of(slot) != MODE_OFF) begin
      op = send_config_write(slot, mode, salt, 1'b0);
      wait_evidence(op);
      wait_drained(slot);
    end else begin
      op = send_config_write(slot, MODE_OFF, salt, 1'b1);
      wait_evidence(op);
      op = send_config_write(slot, mode, salt, 1'b0);
      wait_evidence(op);
    end
  endtask

  // assert the resets for their minimum length from a random point in the clock periods
  task automatic pulse_reset(bit core, bit host, realtime length = RESET_LENGTH, bit enter_capture = 1'b0);
    #(0.05 + 0.001 * pick(0, 1600));
    if (trace)
      $display("%t reset core %0d host %0d", $realtime, core, host);
    if (core)
      core_rst_n = 1'b0;
    if (host)
      host_rst_n = 1'b0;

    // test_mode changes only while both resets hold the slice
    if (enter_capture) begin
      #(1.0);
      test_mode = 1'b1;
    end
    #(length);
    if (core) begin
      core_rst_n = 1'b1;
      core_reset_done = 1'b1;
      host_after_core_reset = 1'b1;
    end
    if (host) begin
      host_rst_n = 1'b1;
      host_reset_done = 1'b1;
    end
  endtask

  task automatic start_run();
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    cycles(4);
    pulse_reset(1'b1, 1'b1);
    header_fence();
    host_fence();
  endtask

  // A late flush or a repeated record must show before a test ends, so the last quiet window is longer than a
  // relaxed flush.
  task automatic finish_test();
    wait_quiet(20000, 600);
    model.settle_optional();
    model.check_sequence();
    $display("test %s: %0d matches and %0d records checked, %0d fences after full bins or pools, %0d core cycles",
             test_name, model.matches_seen, model.records_seen, fences_sent, core_cycle);
  endtask

  task automatic progress(string text);
    $display("test %s at %0t ns: %s", test_name, $realtime, text);
  endtask

  // keys of a stream of header and receive pairs, each pair in its own bin
  typedef struct {
    bit [15:0] context_id;
    bit [23:0] source;
    bit [31:0] tag;
  } key_t;

  function automatic key_t pair_key(int index, int first_slot, int slot_count, bit [7:0] salt, bit [7:0] high);
    key_t key;
    key.context_id = context_of(first_slot + index % slot_count, high);
    key.source = 24'(index * 7919 + 3);
    key.tag = tag_for_bin(key.context_id, key.source, 24'(index), salt, 8'(index));
    return key;
  endfunction

  // saturate both links with pairs; return the issue rate between two markers
  task automatic run_pairs(int count, int first_slot, int slot_count, bit [7:0] salt, bit [7:0] high,
                           int window_start, int window_end, output real rate, output realtime start_time,
                           output realtime end_time);
    tme_op marker_start;
    tme_op marker_end;
    int ops_between;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          key_t key;
          key = pair_key(i, first_slot, slot_count, salt, high);
          wait_host_queue(2);
          void'(send_post(key.context_id, key.source, key.tag, 1'b0, 1'b0, 1'b1));
        end
      end
      begin
        for (int i = 0; i < count; i++) begin
          key_t key;
          key = pair_key(i, first_slot, slot_count, salt, high);
          wait_header_queue(2);
          if (i == window_start)
            marker_start = send_header(context_of(FENCE_HEADER_SLOT, 8'h01), 24'h1, 32'h1);
          if (i == window_end)
            marker_end = send_header(context_of(FENCE_HEADER_SLOT, 8'h01), 24'h2, 32'h2);
          void'(send_header(key.context_id, key.source, key.tag, 4'd0, 1'b1));
        end
      end
    join
    wait_evidence(marker_end);
    ops_between = (marker_end.seq_seen - marker_start.seq_seen) & 16'hffff;
    start_time = marker_start.evidence_time;
    end_time = marker_end.evidence_time;
    rate = 1000.0 * real'(ops_between) * core_period / (end_time - start_time);
  endtask

  task automatic run_workload();
    real rate;
    realtime start_time;
    realtime end_time;
    deadline = $realtime + 60000.0;
    progress("reset");
    start_run();
    progress("enable relaxed slots 0 to 7");
    for (int s = 0; s < 8; s++)
      void'(send_config_write(s, MODE_RELAXED, 8'h35, 1'b1));
    host_fence();
    progress("sustained pairs on both links");
    run_pairs(5000, 0, 8, 8'h35, 8'h3c, 600, 4600, rate, start_time, end_time);
    wait_quiet();
    $display("FIGURE relaxed_ops_per_kcycle %0.1f", rate);
    $display("FIGURE workload_start_ns %0.1f", start_time);
    $display("FIGURE workload_end_ns %0.1f", end_time);
    if (rate < 500.0)
      model.fail($sformatf("relaxed throughput %0.1f per kcycle is under 500", rate));
    progress("relaxed counts back to zero");
    for (int s = 0; s < 8; s++)
      void'(send_config_read(s));
  endtask

  task automatic run_idle();
    tme_op receive;
    deadline = $realtime + 20000.0;
    start_run();
    progress("short burst");
    enable_slot(3, MODE_RELAXED, 8'h77);
    for (int i = 0; i < 16; i++)
      void'(send_post(context_of(3), 24'(i), spread_tag(context_of(3), 24'(i), 8'h77, i)));
    host_fence();
    for (int i = 0; i < 16; i++)
      void'(send_header(context_of(3), 24'(i), spread_tag(context_of(3), 24'(i), 8'h77, i)));
    wait_quiet();
    cycles(20);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    cycles(4000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    progress("traffic after the idle window");
    receive = send_post(context_of(3), 24'h55, 32'h66);
    host_fence();
    void'(send_header(context_of(3), 24'h55, 32'h66));
  endtask

  task automatic run_latency();
    tme_op header;
    deadline = $realtime + 10000.0;
    start_run();
    enable_slot(5, MODE_RELAXED, 8'h21);
    progress("store receives");
    for (int i = 0; i < 48; i++)
      void'(send_post(context_of(5), 24'(i * 3), spread_tag(context_of(5), 24'(i * 3), 8'h21, i)));
    host_fence();
    progress("uncontended headers on both phases");
    measure_latency = 1'b1;
    for (int i = 0; i < 48; i++) begin
      cycles(i % 4 + pick(0, 2));
      header = send_header(context_of(5), 24'(i * 3), spread_tag(context_of(5), 24'(i * 3), 8'h21, i));
      wait_evidence(header);
    end
    measure_latency = 1'b0;
    $display("FIGURE relaxed_latency_cycles %0d", latency_worst);
    if (latency_phases != 2'b11)
      model.fail("latency was not measured on both phases");
    if (latency_worst > 7)
      model.fail($sformatf("relaxed latency %0d cycles is over 7", latency_worst));
  endtask

  // strict runs
  task automatic run_strict();
    int short_latency;
    int long_latency;
    real per_entry;
    tme_op header;
    tme_op post;
    deadline = $realtime + 70000.0;
    start_run();

    // walk of known length
    progress("walks of 9 and 41 entries");
    enable_slot(10, MODE_STRICT, 8'h00);
    enable_slot(11, MODE_STRICT, 8'h00);
    for (int i = 0; i < 8; i++)
      void'(send_post(context_of(10), 24'h10, 32'(1000 + i)));
    void'(send_post(context_of(10), 24'h10, 32'd7));
    for (int i = 0; i < 40; i++)
      void'(send_post(context_of(11), 24'h10, 32'(1000 + i)));
    void'(send_post(context_of(11), 24'h10, 32'd7));
    host_fence();
    measure_latency = 1'b1;
    header = send_header(context_of(10), 24'h10, 32'd7);
    wait_evidence(header);
    short_latency = last_latency;
    cycles(5);
    header = send_header(context_of(11), 24'h10, 32'd7);
    wait_evidence(header);
    long_latency = last_latency;
    measure_latency = 1'b0;
    per_entry = real'(long_latency - short_latency) / 32.0;
    $display("FIGURE strict_cycles_per_entry %0.2f", per_entry);
    if (per_entry > 2.0)
      model.fail($sformatf("strict walk takes %0.2f cycles per entry", per_entry));

    // wildcards and order on the posted-receive list
    progress("wildcards and MPI order");
    enable_slot(12, MODE_STRICT, 8'h00);
    void'(send_post(context_of(12), 24'd5, 32'd9));
    void'(send_post(context_of(12), 24'd0, 32'd9, 1'b1, 1'b0));
    void'(send_post(context_of(12), 24'd5, 32'd0, 1'b0, 1'b1));
    void'(send_post(context_of(12), 24'd77, 32'd77, 1'b1, 1'b1));
    void'(send_post(context_of(12), 24'd5, 32'd9));
    void'(send_post(context_of(12), 24'd3, 32'd4));
    void'(send_post(context_of(12), 24'd3, 32'd4));
    host_fence();
    void'(send_header(context_of(12), 24'd5, 32'd9));
    void'(send_header(context_of(12), 24'd6, 32'd9));
    void'(send_header(context_of(12), 24'd5, 32'd1));
    void'(send_header(context_of(12), 24'd7, 32'd7));
    void'(send_header(context_of(12), 24'd5, 32'd9));
    void'(send_header(context_of(12), 24'd5, 32'd9));
    void'(send_header(context_of(12), 24'd3, 32'd4));
    void'(send_header(context_of(12), 24'd3, 32'd4));
    void'(send_header(context_of(12), 24'd3, 32'd4));
    void'(send_header(context_of(12), 24'd1, 32'd2));
    void'(send_header(context_of(12), 24'd1, 32'd3));
    void'(send_header(context_of(12), 24'd2, 32'd2));
    header_fence();

    // wildcards and order on the unexpected list
    void'(send_post(context_of(12), 24'd0, 32'd2, 1'b1, 1'b0));
    void'(send_post(context_of(12), 24'd2, 32'd0, 1'b0, 1'b1));
    void'(send_post(context_of(12), 24'd0, 32'd0, 1'b1, 1'b1));
    void'(send_post(context_of(12), 24'd1, 32'd3));
    void'(send_post(context_of(12), 24'd3, 32'd4));
    void'(send_post(context_of(12), 24'd3, 32'd4));
    wait_quiet();

    // dependent operations of two interleaved slots, walker busy on a third
    progress("interleaved strict slots with dependent matches");
    enable_slot(13, MODE_STRICT, 8'h00);
    enable_slot(14, MODE_STRICT, 8'h00);
    header_fence();
    void'(send_header(context_of(11), 24'h99, 32'h99));
    for (int round = 0; round < 2; round++) begin
      void'(send_header(context_of(13), 24'd9, 32'd9));
      void'(send_header(context_of(14), 24'd9, 32'd9));
      void'(send_header(context_of(13), 24'd9, 32'd9));
      void'(send_header(context_of(14), 24'd8, 32'd8));
      void'(send_header(context_of(13), 24'd9, 32'd9));
    end
    header_fence();
    void'(send_post(context_of(13), 24'd9, 32'd9));
    void'(send_post(context_of(14), 24'd9, 32'd9));
    void'(send_post(context_of(13), 24'd9, 32'd9));
    void'(send_post(context_of(14), 24'd0, 32'd0, 1'b1, 1'b1));
    void'(send_post(context_of(13), 24'd0, 32'd9, 1'b1, 1'b0));
    void'(send_post(context_of(13), 24'd9, 32'd9));
    void'(send_post(context_of(13), 24'd4, 32'd4));
    void'(send_post(context_of(14), 24'd4, 32'd4));
    void'(send_post(context_of(13), 24'd4, 32'd4));
    host_fence();
    void'(send_header(context_of(13), 24'd4, 32'd4));
    void'(send_header(context_of(14), 24'd4, 32'd4));
    void'(send_header(context_of(13), 24'd4, 32'd4));
    void'(send_header(context_of(13), 24'd9, 32'd9));
    wait_quiet();

    // Queue receives of one slot and headers of another behind a long walk, so the walker takes operations of
    // alternating kinds back to back, then read both slots right behind the traffic.
    progress("receives and headers of two slots queued behind a long walk");
    enable_slot(17, MODE_STRICT, 8'h00);
    enable_slot(18, MODE_STRICT, 8'h00);
    header_fence();
    for (int phase = 0; phase < 2; phase++) begin
      void'(send_header(context_of(11), 24'h98, 32'(phase)));
      for (int i = 0; i < 12; i++)
        if (phase == 0) begin
          void'(send_header(context_of(18), 24'(i), 32'(i + 500)));
          void'(send_post(context_of(17), 24'(i), 32'(i + 600), i % 5 == 3, i % 7 == 4));
        end else begin
          void'(send_header(context_of(17), 24'(i), 32'(i % 3 == 2 ? i + 900 : i + 600)));
          void'(send_post(context_of(18), 24'(i), 32'(i % 3 == 2 ? i + 800 : i + 500)));
        end
      void'(send_config_read(phase == 0 ? 17 : 18));
      header_fence();
      void'(send_config_read(phase == 0 ? 18 : 17));
      host_fence();
    end

    // pairs of one key at both ports, each pair appended and matched back to back in the walker
    void'(send_header(context_of(11), 24'h98, 32'd2));
    for (int i = 0; i < 10; i++) begin
      void'(send_header(context_of(17), 24'(i + 700), 32'(i), 4'd0, 1'b1));
      void'(send_post(context_of(17), 24'(i + 700), 32'(i), 1'b0, 1'b0, 1'b1));
    end
    fences();
    void'(send_config_read(17));

    // appends to sixteen empty slots back to back, each needing a pointer write-back of its own
    for (int slot = 20; slot < 36; slot++)
      enable_slot(slot, MODE_STRICT, 8'h00);
    void'(send_header(context_of(11), 24'h98, 32'd3));
    for (int slot = 20; slot < 36; slot += 2) begin
      void'(send_header(context_of(slot), 24'(slot), 32'(slot)));
      void'(send_post(context_of(slot + 1), 24'(slot), 32'(slot)));
    end
    header_fence();
    for (int slot = 20; slot < 36; slot++)
      void'(send_config_read(slot));
    host_fence();
    wait_quiet();

    // Dense traffic over a small key space on four slots, two owned by each link and swapped every round, so
    // matches land on every list position; one slot is flushed and enabled again every other round.
    progress("dense strict traffic on four slots with flushes in between");
    for (int slot = 36; slot < 40; slot++)
      enable_slot(slot, MODE_STRICT, 8'h00);
    for (int round = 0; round < 8; round++) begin
      int host_base;
      int header_base;
      host_base = round % 2 == 0 ? 36 : 38;
      header_base = round % 2 == 0 ? 38 : 36;
      if (round % 3 == 0)
        void'(send_header(context_of(11), 24'h98, 32'(round + 4)));
      for (int i = 0; i < 24; i++) begin
        void'(send_post(context_of(host_base + pick(0, 1)), 24'(pick(0, 2)), 32'(pick(0, 2)), chance(15), chance(15)));
        void'(send_header(context_of(header_base + pick(0, 1)), 24'(pick(0, 2)), 32'(pick(0, 2))));
      end
      fences();
      for (int slot = 36; slot < 40; slot++)
        void'(send_config_read(slot));
      if (round % 2 == 1) begin
        void'(send_config_write(36 + round / 2, MODE_OFF, 8'h00, 1'b0));
        wait_quiet();
        enable_slot(36 + round / 2, MODE_STRICT, 8'h00);
      end
      host_fence();
    end
    wait_quiet();

    // a strict flush with nothing else in the walker, then the slot is used again in the mode that it switched to
    progress("strict flush of an empty slot with the walker idle");
    enable_slot(19, MODE_STRICT, 8'h00);
    wait_quiet();
    cycles(40);
    void'(send_config_write(19, MODE_STRICT, 8'h19, 1'b1));
    wait_quiet();
    cycles(40);
    void'(send_config_read(19));
    void'(send_post(context_of(19), 24'd1, 32'd1));
    void'(send_config_read(19));
    host_fence();
    void'(send_header(context_of(19), 24'd1, 32'd1));
    void'(send_header(context_of(19), 24'd2, 32'd2));
    header_fence();
    void'(send_config_read(19));
    wait_quiet();

    // a header and a receive of one key close together at both ports
    progress("header and receive of one key at both ports, strict and relaxed");
    enable_slot(15, MODE_STRICT, 8'h00);
    enable_slot(16, MODE_RELAXED, 8'h4d);
    header_fence();
    for (int offset = 0; offset < 24; offset++)
      for (int slot = 15; slot <= 16; slot++) begin
        post = send_post(context_of(slot), 24'(offset), 32'(offset * 11), 1'b0, 1'b0, 1'b1);
        wait_accepted(post);
        cycles(offset);
        header = send_header(context_of(slot), 24'(offset), 32'(offset * 11), 4'd0, 1'b1);
        wait_evidence(header);
        wait_evidence(post);
      end
    for (int offset = 0; offset < 8; offset++) begin
      header = send_header(context_of(15), 24'(offset + 100), 32'(offset), 4'd0, 1'b1);
      wait_accepted(header);
      cycles(offset);
      post = send_post(context_of(15), 24'(offset + 100), 32'(offset), 1'b0, 1'b0, 1'b1);
      wait_evidence(header);
      wait_evidence(post);
    end
    wait_quiet();

    // flush every strict slot and check list order and sequence numbers
    progress("flush the strict lists");
    fences();
    for (int slot = 10; slot < 40; slot++)
      void'(send_config_write(slot, MODE_OFF, 8'h00, 1'b0));
    wait_quiet();
    for (int slot = 10; slot < 40; slot++)
      void'(send_config_read(slot));
    flush_waits_for_fence();
  endtask

  // Drain a strict slot by a full pool and a relaxed slot by a full bin, and hold the fences back. Neither slot may
  // flush before its fence, and a receive posted right behind the header that found the pool full, before firmware
  // could react, must go to firmware with reason 1 and never match in hardware.
  task automatic flush_waits_for_fence();
    localparam int STRICT_SLOT = 56;
    localparam int FILL_SLOT = 57;
    localparam int RELAXED_SLOT = 58;
    localparam int WAIT_CYCLES = 3000;
    bit [7:0] bin;
    int fill;
    int strict_flushed;
    int relaxed_flushed;
    tme_op op;
    tme_op late_receive;
    tme_op late_header;
    tme_op late_post;
    tme_op strict_fence;
    tme_op relaxed_fence;
    bit [127:0] strict_before;
    bit [127:0] relaxed_before;
    wait_quiet();
    firmware_fences = 1'b0;
    progress("full pool and full bin with the fences held back");
    enable_slot(STRICT_SLOT, MODE_STRICT, 8'h00);
    enable_slot(FILL_SLOT, MODE_STRICT, 8'h00);
    enable_slot(RELAXED_SLOT, MODE_RELAXED, 8'h5e);

    // store three receives and two messages in the strict slot, and a full bin and two more receives in the relaxed one
    bin = 8'h6b;
    for (int i = 0; i < 3; i++)
      void'(send_post(context_of(STRICT_SLOT), 24'(i), 32'(i + 100)));
    for (int i = 0; i < WAYS; i++)
      void'(send_post(context_of(RELAXED_SLOT), 24'(i), tag_for_bin(context_of(RELAXED_SLOT), 24'(i), 24'h58, 8'h5e,
                                                                        bin)));
    for (int i = 0; i < 2; i++)
      void'(send_post(context_of(RELAXED_SLOT), 24'(i + 50), spread_tag(context_of(RELAXED_SLOT), 24'(i + 50), 8'h5e, i)));
    host_fence();
    for (int i = 0; i < 2; i++)
      void'(send_header(context_of(STRICT_SLOT), 24'(i + 10), 32'(i + 200)));
    header_fence();

    // fill the pool from another slot, then read both slots
    fill = POOL_ENTRIES - model.pool_in_use();
    for (int i = 0; i < fill; i++) begin
      wait_host_queue(4);
      void'(send_post(context_of(FILL_SLOT), 24'h57, 32'(i)));
    end
    void'(send_config_read(STRICT_SLOT));
    op = send_config_read(RELAXED_SLOT);
    wait_evidence(op);
    strict_before = last_read[STRICT_SLOT];
    relaxed_before = last_read[RELAXED_SLOT];
    strict_flushed = flush_records_of[STRICT_SLOT];
    relaxed_flushed = flush_records_of[RELAXED_SLOT];

    // a header finds the pool full, a receive of its key follows once it has issued, then a newer header of that key
    progress("header finds the pool full, receive and header of its key right behind");
    void'(send_header(context_of(STRICT_SLOT), 24'h77, 32'h77));
    header_fence();
    late_receive = send_post(context_of(STRICT_SLOT), 24'h77, 32'h77);
    wait_evidence(late_receive);
    late_header = send_header(context_of(STRICT_SLOT), 24'h77, 32'h77);
    wait_evidence(late_header);

    // a receive finds the relaxed bin full, another receive right behind
    void'(send_post(context_of(RELAXED_SLOT), 24'd9, tag_for_bin(context_of(RELAXED_SLOT), 24'd9, 24'h59, 8'h5e, bin)));
    late_post = send_post(context_of(RELAXED_SLOT), 24'd60, 32'd60);
    wait_evidence(late_post);

    // nothing is flushed without a fence
    progress($sformatf("%0d cycles without a fence", WAIT_CYCLES));
    cycles(WAIT_CYCLES);
    if (flush_records_of[STRICT_SLOT] != strict_flushed || flush_records_of[RELAXED_SLOT] != relaxed_flushed)
      model.fail($sformatf("%0d strict and %0d relaxed flush records came before any fence",
                           flush_records_of[STRICT_SLOT] - strict_flushed, flush_records_of[RELAXED_SLOT] - relaxed_flushed));
    void'(send_config_read(STRICT_SLOT));
    op = send_config_read(RELAXED_SLOT);
    wait_evidence(op);
    check_slot_record(last_read[STRICT_SLOT], MODE_DRAINING, MODE_STRICT, 1'b0, "read of the strict slot before its fence");
    check_slot_record(last_read[RELAXED_SLOT], MODE_DRAINING, MODE_RELAXED, 1'b0,
                      "read of the relaxed slot before its fence");
    if (last_read[STRICT_SLOT][67:18] != strict_before[67:18])
      model.fail($sformatf("strict lists changed before the fence: %h, before the drain %h", last_read[STRICT_SLOT],
                           strict_before));
    if (last_read[RELAXED_SLOT][67:18] != relaxed_before[67:18])
      model.fail($sformatf("relaxed count changed before the fence: %h, before the drain %h", last_read[RELAXED_SLOT],
                           relaxed_before));

    // the fences are refused, show the unchanged words and start the flushes
    progress("fences of both slots");
    first_flush_time[STRICT_SLOT] = 0.0;
    first_flush_time[RELAXED_SLOT] = 0.0;
    strict_fence = send_config_write(STRICT_SLOT, MODE_STRICT, 8'h00, 1'b0);
    relaxed_fence = send_config_write(RELAXED_SLOT, MODE_RELAXED, 8'h5e, 1'b0);
    wait_evidence(strict_fence);
    wait_evidence(relaxed_fence);
    check_slot_record(last_write[STRICT_SLOT], MODE_DRAINING, MODE_STRICT, 1'b1, "fence of the strict slot");
    check_slot_record(last_write[RELAXED_SLOT], MODE_DRAINING, MODE_RELAXED, 1'b1, "fence of the relaxed slot");
    if (last_write[STRICT_SLOT][67:18] != strict_before[67:18] || last_write[RELAXED_SLOT][67:18] != relaxed_before[67:18])
      model.fail("a fence record shows a slot word whose lists or count changed since the drain");
    wait_quiet(20000);
    if (flush_records_of[STRICT_SLOT] - strict_flushed != 6 || flush_records_of[RELAXED_SLOT] - relaxed_flushed != WAYS + 3)
      model.fail($sformatf("%0d strict and %0d relaxed flush records after the fences, expected 6 and %0d",
                           flush_records_of[STRICT_SLOT] - strict_flushed, flush_records_of[RELAXED_SLOT] - relaxed_flushed,
                           WAYS + 3));
    if (first_flush_time[STRICT_SLOT] < strict_fence.accept_time
        || first_flush_time[RELAXED_SLOT] < relaxed_fence.accept_time)
      model.fail("a flush record came before its fence was taken");
    $display("test %s: flushes began %0.1f ns and %0.1f ns after the fences were taken", test_name,
             first_flush_time[STRICT_SLOT] - strict_fence.accept_time,
             first_flush_time[RELAXED_SLOT] - relaxed_fence.accept_time);
    firmware_fences = 1'b1;

    // empty the pool
    for (int slot = STRICT_SLOT; slot <= RELAXED_SLOT; slot++)
      void'(send_config_write(slot, MODE_OFF, 8'h00, 1'b0));
    wait_quiet(20000);
    for (int slot = STRICT_SLOT; slot <= RELAXED_SLOT; slot++)
      void'(send_config_read(slot));
  endtask

  // Drain every slot once from each engine. Slots whose two low bits are both 1 are relaxed in the first pass and
  // strict in the second, so that each pass holds relaxed entries of slots that differ from each other in one bit.
  task automatic drain_every_slot();
    bit [7:0] salts[256];
    tme_op fence;
    int pool_slot;
    int switched;
    for (int pass = 0; pass < 2; pass++) begin
      progress($sformatf("every slot filled and drained, %0d relaxed", pass == 0 ? 64 : 192));

      // Enable an off slot by clearing the firmware flag first. A slot that came back from the last drain in the
      // wanted mode keeps its salt, and one in the other mode is switched by a drain.
      switched = 0;
      for (int s = 0; s < 256; s++) begin
        bit [1:0] wanted;
        wanted = (s % 4 == 3) == (pass == 0) ? MODE_RELAXED : MODE_STRICT;
        salts[s] = 8'(next_random());
        wait_host_queue(8);
        if (model.mode_of(s) == wanted)
          salts[s] = model.salt_of(s);
        else if (model.mode_of(s) == MODE_OFF) begin
          void'(send_config_write(s, MODE_OFF, salts[s], 1'b1));
          void'(send_config_write(s, wanted, salts[s], 1'b0));
        end else begin
          void'(send_config_write(s, wanted, salts[s], 1'b0));
          switched++;
        end
      end
      if (switched > 0) begin
        progress($sformatf("%0d slots switched by a drain", switched));
        wait_quiet(60000);
      end

      // one receive in bin s of each slot, read right behind it
      for (int s = 0; s < 256; s++) begin
        bit [15:0] context_id;
        context_id = context_of(s, 8'(s + pass));
        wait_host_queue(8);
        void'(send_post(context_id, 24'(s), tag_for_bin(context_id, 24'(s), 24'(pass), salts[s], 8'(s))));
        void'(send_config_read(s));
      end
      host_fence();

      // one message in bin s of each slot; a refused header shows that all have issued
      for (int s = 0; s < 256; s++) begin
        bit [15:0] context_id;
        context_id = context_of(s, 8'(s + pass));
        wait_header_queue(8);
        void'(send_header(context_id, 24'(s + 1000), tag_for_bin(context_id, 24'(s + 1000), 24'(pass), salts[s],
                                                                 8'(s))));
      end
      fence = send_header(context_of(FENCE_HEADER_SLOT, 8'h01), 24'h0, 32'h0, 4'd15);
      wait_evidence(fence);

      // read every slot
      for (int s = 0; s < 256; s++) begin
        wait_host_queue(8);
        void'(send_config_read(s));
      end

      // Drain the relaxed slots first, then fill the pool from one strict slot until a receive finds it full, so
      // that the pool fills while most relaxed slots wait for their flush. The writes carry a random mode and salt,
      // which the slots take at their flush end, and a random bit 18, which must not apply.
      for (int s = 0; s < 256; s++)
        if ((s % 4 == 3) == (pass == 0)) begin
          wait_host_queue(8);
          void'(send_config_write(s, 2'(pick(0, 2)), 8'(next_random()), chance(50)));
        end
      pool_slot = pass == 0 ? 0 : 255;
      for (int i = 0; i <= POOL_ENTRIES - 2 * (pass == 0 ? 192 : 64); i++) begin
        wait_host_queue(8);
        void'(send_post(context_of(pool_slot), 24'(i + 5000), 32'(i)));
      end

      // drain the strict slots
      for (int s = 0; s < 256; s++)
        if ((s % 4 == 3) != (pass == 0)) begin
          wait_host_queue(8);
          void'(send_config_write(s, 2'(pick(0, 2)), 8'(next_random()), chance(50)));
        end
      wait_quiet(160000);
    end

    // turn the slot of the fence headers off again, so that they go to firmware
    if (model.mode_of(FENCE_HEADER_SLOT) != MODE_OFF) begin
      void'(send_config_write(FENCE_HEADER_SLOT, MODE_OFF, 8'h00, 1'b0));
      wait_quiet();
    end
  endtask

  // bytes of a key in the bin formula
  function automatic bit [71:0] key_bytes(key_t key);
    return {key.context_id, key.source, key.tag};
  endfunction

  // full bins of keys from several slots that differ in every byte of the bin formula
  task automatic mixed_full_bins();
    int slot_of[8];
    bit [7:0] salts[8];
    bit [7:0] highs[8];
    tme_op read;
    progress($sformatf("full bins of keys from %0d slots each", WAYS + 1));

    // Take slot numbers and high context bytes in which each bit is 1 in four of the eight and 0 in the other four,
    // so that any five or more of them differ in every bit. This serves bins of four to seven ways.
    slot_of = '{8'h0f, 8'hf0, 8'h33, 8'hcc, 8'h55, 8'haa, 8'h96, 8'h69};
    for (int k = 0; k < 8; k++) begin
      highs[k] = 8'(slot_of[(k + 3) % 8]);
      salts[k] = 8'(next_random());
      enable_slot(slot_of[k], MODE_RELAXED, salts[k]);
    end
    for (int trial = 0; trial < 8; trial++) begin
      int order[8];
      key_t keys[WAYS + 1];
      bit [7:0] bin;
      bit headers;
      bit [71:0] ones;
      bit [71:0] zeros;
      headers = trial % 2 == 1;
      bin = 8'(next_random());

      // pick a different slot for each key
      for (int k = 0; k < 8; k++)
        order[k] = k;
      for (int k = 7; k > 0; k--) begin
        int j;
        int swap;
        j = pick(0, k);
        swap = order[k];
        order[k] = order[j];
        order[j] = swap;
      end

      // Draw the keys again until each bit of the context, source and tag is 1 in one key and 0 in another, so
      // that a wrong bit in any term of the bin formula moves some of them out of the bin.
      do begin
        ones = '0;
        zeros = '0;
        for (int j = 0; j <= WAYS; j++) begin
          int k;
          k = order[j];
          keys[j].context_id = {highs[k], 8'(slot_of[k])};
          keys[j].source = 24'(next_random());
          keys[j].tag = tag_for_bin(keys[j].context_id, keys[j].source, 24'(next_random()), salts[k], bin);
          ones |= key_bytes(keys[j]);
          zeros |= ~key_bytes(keys[j]);
        end
      end while (!(&ones) || !(&zeros));

      // fill the bin, and the last key finds it full
      for (int j = 0; j <= WAYS; j++)
        if (headers)
          void'(send_header(keys[j].context_id, keys[j].source, keys[j].tag));
        else
          void'(send_post(keys[j].context_id, keys[j].source, keys[j].tag));

      // match the stored keys from the other link; the drained slot comes back relaxed with its salt
      if (headers)
        header_fence();
      else
        host_fence();
      for (int j = 0; j < WAYS; j++)
        if (headers)
          void'(send_post(keys[j].context_id, keys[j].source, keys[j].tag));
        else
          void'(send_header(keys[j].context_id, keys[j].source, keys[j].tag));
      wait_quiet();
      fences();
      read = send_config_read(slot_of[order[WAYS]]);
      wait_evidence(read);
    end
    for (int k = 0; k < 8; k++)
      void'(send_config_read(slot_of[k]));
    wait_quiet();
  endtask

  // full bin, full pool, flushes
  task automatic run_full();
    bit [7:0] bin;
    tme_op op;
    real rate;
    realtime start_time;
    realtime end_time;
    int flushed_before;
    int flushed_after;
    int last;
    tme_window window;
    deadline = $realtime + 330000.0;
    start_run();
    drain_every_slot();
    mixed_full_bins();

    // full bin of receives, same-slot traffic behind it
    progress("full bin of receives with traffic behind");
    enable_slot(20, MODE_RELAXED, 8'h19);
    bin = 8'h42;
    for (int i = 0; i < WAYS; i++)
      void'(send_post(context_of(20), 24'(i), tag_for_bin(context_of(20), 24'(i), 24'(i), 8'h19, bin)));
    void'(send_config_read(20));
    void'(send_post(context_of(20), 24'd9, tag_for_bin(context_of(20), 24'd9, 24'd9, 8'h19, bin)));
    void'(send_post(context_of(20), 24'd0, tag_for_bin(context_of(20), 24'd0, 24'd0, 8'h19, bin)));
    void'(send_post(context_of(20), 24'd10, 32'd10));
    op = send_config_read(20);
    wait_evidence(op);
    for (int i = 0; i < WAYS; i++)
      void'(send_header(context_of(20), 24'(i), tag_for_bin(context_of(20), 24'(i), 24'(i), 8'h19, bin)));
    wait_quiet();
    void'(send_config_read(20));

    // full bin of headers
    progress("full bin of headers with traffic behind");
    enable_slot(21, MODE_RELAXED, 8'h00);
    for (int i = 0; i < WAYS + 2; i++)
      void'(send_header(context_of(21), 24'(i), tag_for_bin(context_of(21), 24'(i), 24'h77, 8'h00, 8'h13)));
    void'(send_header(context_of(21), 24'd1, 32'd1));
    header_fence();
    void'(send_post(context_of(21), 24'd0, tag_for_bin(context_of(21), 24'd0, 24'h77, 8'h00, 8'h13)));
    void'(send_config_read(21));
    wait_quiet();

    // full pool with queued same-slot traffic while the walker is busy on another slot
    progress("fill the strict pool");
    enable_slot(22, MODE_STRICT, 8'h00);
    enable_slot(23, MODE_STRICT, 8'h00);
    header_fence();
    for (int i = 0; i < 30; i++)
      void'(send_header(context_of(23), 24'h23, 32'(i)));
    void'(send_header(context_of(22), 24'h22, 32'hffff));
    header_fence();
    for (int i = 0; i < 480; i++) begin
      wait_host_queue(4);
      void'(send_post(context_of(22), 24'h22, 32'(i)));
    end
    host_fence();

    // Start the relaxed flushes of two slots, so that the pool fills while one of them still waits for its turn.
    progress("pool full while two relaxed slots drain, same-slot receives queued behind");
    for (int slot = 58; slot <= 59; slot++) begin
      enable_slot(slot, MODE_RELAXED, 8'(slot));
      for (int i = 0; i < 6; i++)
        void'(send_post(context_of(slot), 24'(i), spread_tag(context_of(slot), 24'(i), 8'(slot), i)));
    end
    void'(send_config_write(58, MODE_OFF, 8'h00, 1'b0));
    void'(send_config_write(59, MODE_OFF, 8'h00, 1'b0));
    void'(send_post(context_of(23), 24'h23, 32'h7777));
    void'(send_post(context_of(22), 24'h22, 32'h8888));
    void'(send_post(context_of(22), 24'h22, 32'hffff));
    void'(send_post(context_of(22), 24'h0, 32'h0, 1'b1, 1'b1));
    void'(send_config_read(22));
    host_fence();
    void'(send_header(context_of(22), 24'h22, 32'h5));
    wait_quiet(60000);
    void'(send_config_read(22));
    void'(send_config_read(58));
    void'(send_config_read(59));
    void'(send_config_write(23, MODE_OFF, 8'h00, 1'b0));
    wait_quiet(60000);

    // flush under load, and two slots that start to drain while it runs
    progress("flush of slot 30 under full load");
    enable_slot(24, MODE_RELAXED, 8'h00);
    enable_slot(27, MODE_RELAXED, 8'h00);
    enable_slot(30, MODE_RELAXED, 8'h00);
    for (int s = 40; s < 48; s++)
      enable_slot(s, MODE_RELAXED, 8'h61);
    for (int b = 0; b < 256; b++) begin
      wait_host_queue(4);
      void'(send_post(context_of(30), 24'(b), tag_for_bin(context_of(30), 24'(b), 24'h30, 8'h00, 8'(b))));
    end
    void'(send_post(context_of(24), 24'd1, tag_for_bin(context_of(24), 24'd1, 24'h24, 8'h00, 8'd10)));
    void'(send_post(context_of(27), 24'd1, tag_for_bin(context_of(27), 24'd1, 24'h27, 8'h00, 8'd11)));
    host_fence();
    op = send_config_write(30, MODE_OFF, 8'h00, 1'b0);
    wait_accepted(op);
    window = model.windows[model.slots[30].window_id];
    while (window.flush_records_seen == 0 && model.errors == 0)
      @(posedge core_clk);
    void'(send_config_write(27, MODE_STRICT, 8'h00, 1'b0));
    void'(send_config_write(24, MODE_STRICT, 8'h00, 1'b0));
    flushed_before = window.flush_records_seen;
    run_pairs(1700, 40, 8, 8'h61, 8'h6e, 200, 1500, rate, start_time, end_time);
    flushed_after = window.flush_records_seen;
    $display("test full: %0.1f operations per kcycle and %0d flushed entries during the flush window", rate,
             flushed_after - flushed_before);
    if (rate < 495.0)
      model.fail($sformatf("relaxed throughput %0.1f per kcycle during a flush is under 99%%", rate));
    if (flushed_after - flushed_before < int'((end_time - start_time) / core_period) / 256 - 2)
      model.fail("the flush made too little progress under full load");
    wait_quiet(150000);
    last = model.flush_done_order.size() - 1;
    if (last < 2 || model.flush_done_order[last - 2] != 30)
      model.fail($sformatf("flushes ended in the order %p, expected the running flush of 30 first",
                           model.flush_done_order));
    if (last >= 2)
      $display("test full: the last flushes ended in the order %0d, %0d, %0d", model.flush_done_order[last - 2],
               model.flush_done_order[last - 1], model.flush_done_order[last]);
    for (int s = 24; s <= 30; s += 3)
      void'(send_config_read(s));
    full_pool_rounds();
  endtask

  // Hit a full pool four times, with receives of the same slot queued behind the full one each time
  // A long walk on another slot holds the walker while the receives enter the strict queue, so they all find the
  // drain flag there. Each holds a match place that its firmware record must give back. The rounds take more places
  // than the 16 of the match queue, so a place that is not given back shows as lost throughput in the pairs after
  // them.
  task automatic full_pool_rounds();
    localparam int WALK_SLOT = 112;
    localparam int FILL_SLOT = 113;
    localparam int WALK_ENTRIES = 120;
    int fill;
    real rate;
    realtime start_time;
    realtime end_time;
    wait_quiet();
    progress("full pool hit four times, receives queued behind a walk each time");
    for (int slot = WALK_SLOT; slot < WALK_SLOT + 6; slot++)
      enable_slot(slot, MODE_STRICT, 8'h00);

    // fill the pool, the walked list first
    fill = POOL_ENTRIES - WALK_ENTRIES - model.pool_in_use();
    for (int i = 0; i < WALK_ENTRIES + fill; i++) begin
      wait_host_queue(4);
      if (i < WALK_ENTRIES)
        void'(send_post(context_of(WALK_SLOT), 24'h70, 32'(i)));
      else
        void'(send_post(context_of(FILL_SLOT), 24'h71, 32'(i)));
    end
    host_fence();

    // The header matches near the tail and frees one entry, the first receive takes it back, the second finds the
    // pool full and the other six are drained in the queue.
    for (int round = 0; round < 4; round++) begin
      void'(send_header(context_of(WALK_SLOT), 24'h70, 32'(WALK_ENTRIES - 1 - round)));
      header_fence();
      for (int i = 0; i < 8; i++)
        void'(send_post(context_of(WALK_SLOT + 2 + round), 24'(i), 32'(i)));
      wait_quiet();

      // refill the entry that the flush freed
      void'(send_post(context_of(FILL_SLOT), 24'h71, 32'(WALK_ENTRIES + fill + round)));
    end
    host_fence();
    for (int slot = WALK_SLOT; slot < WALK_SLOT + 6; slot++)
      void'(send_config_read(slot));

    // measure relaxed throughput on the slots of the flush window again
    progress("relaxed pairs after the full pool rounds");
    run_pairs(400, 40, 8, 8'h61, 8'h6f, 50, 350, rate, start_time, end_time);
    $display("test full: %0.1f operations per kcycle after the full pool rounds", rate);

    // Allow for the rounding of the times only, because one lost cycle in the window gives 499.6
    if (rate < 499.9)
      model.fail($sformatf("relaxed throughput %0.1f per kcycle after the full pool rounds is under 500", rate));
  endtask

  // mode changes and the firmware flag
  task automatic run_modes();
    bit [7:0] bin;
    tme_op op;
    deadline = $realtime + 40000.0;
    start_run();

    // configuration write, then traffic right behind it
    progress("enable relaxed with receives right behind");
    bin = 8'hc3;
    void'(send_config_write(40, MODE_OFF, 8'h11, 1'b0));
    void'(send_config_write(40, MODE_RELAXED, 8'h5a, 1'b0));
    for (int i = 0; i < WAYS; i++)
      void'(send_post(context_of(40), 24'(i), tag_for_bin(context_of(40), 24'(i), 24'h40, 8'h5a, bin)));
    void'(send_config_read(40));
    void'(send_post(context_of(40), 24'd8, tag_for_bin(context_of(40), 24'd8, 24'h40, 8'h5a, bin)));
    wait_quiet();
    void'(send_config_read(40));

    progress("enable strict with wildcard receives right behind");
    void'(send_config_write(41, MODE_STRICT, 8'h00, 1'b0));
    void'(send_post(context_of(41), 24'd1, 32'd1, 1'b1, 1'b0));
    void'(send_post(context_of(41), 24'd2, 32'd2, 1'b0, 1'b1));
    void'(send_config_read(41));
    host_fence();
    void'(send_header(context_of(41), 24'd7, 32'd1));
    void'(send_header(context_of(41), 24'd2, 32'd9));
    void'(send_header(context_of(41), 24'd2, 32'd9));
    header_fence();
    void'(send_config_read(41));
    wait_quiet();

    // relaxed to draining with traffic in flight, refused writes while it drains
    progress("relaxed slot drains with traffic in flight");
    enable_slot(42, MODE_RELAXED, 8'h2a);
    for (int i = 0; i < 6; i++)
      void'(send_post(context_of(42), 24'(i), spread_tag(context_of(42), 24'(i), 8'h2a, i)));
    void'(send_config_write(42, MODE_STRICT, 8'h99, 1'b1));
    void'(send_post(context_of(42), 24'd7, 32'd7));
    void'(send_config_read(42));
    void'(send_config_write(42, MODE_RELAXED, 8'h2a, 1'b1));
    void'(send_config_write(42, MODE_OFF, 8'h2a, 1'b1));
    op = send_config_read(42);
    wait_evidence(op);
    void'(send_header(context_of(42), 24'd1, 32'd1));
    void'(send_header(context_of(42), 24'd9, 32'd9, 4'd3));
    wait_quiet();
    header_fence();
    void'(send_config_read(42));

    // drain the slot, which came back strict, to off; bit 18 must not apply
    void'(send_config_write(42, MODE_OFF, 8'h2a, 1'b1));
    wait_quiet();

    // firmware flag protocol
    progress("firmware flag protocol");
    op = send_config_write(42, MODE_RELAXED, 8'h2a, 1'b0);
    wait_evidence(op);
    op = send_config_write(42, MODE_OFF, 8'h2b, 1'b1);
    wait_evidence(op);
    op = send_header(context_of(42), 24'd3, 32'd3);
    wait_evidence(op);
    op = send_config_write(42, MODE_RELAXED, 8'h2b, 1'b0);
    wait_evidence(op);
    op = send_config_write(42, MODE_OFF, 8'h2c, 1'b1);
    wait_evidence(op);
    op = send_config_write(42, MODE_STRICT, 8'h2c, 1'b0);
    wait_evidence(op);
    void'(send_config_read(42));
    void'(send_config_write(42, MODE_OFF, 8'h00, 1'b0));
    wait_quiet();
    op = send_config_write(42, MODE_RELAXED, 8'h2d, 1'b1);
    wait_evidence(op);
    op = send_post(context_of(42), 24'd1, 32'd1);
    void'(send_config_read(42));
    wait_quiet();

    // enabling writes with bit 18 behind an operation that went to firmware, and mode 3
    progress("refused enabling writes behind a firmware-bound receive, mode 3");
    void'(send_post(context_of(48), 24'd1, 32'd1));
    void'(send_config_write(48, MODE_RELAXED, 8'h48, 1'b1));
    void'(send_config_read(48));
    void'(send_post(context_of(49), 24'd1, 32'd1));
    void'(send_invalid(4'd4));
    void'(send_config_write(49, MODE_STRICT, 8'h49, 1'b1));
    void'(send_config_read(49));
    void'(send_config_write(49, MODE_DRAINING, 8'h49, 1'b0));
    void'(send_config_write(49, MODE_OFF, 8'h4a, 1'b1));
    void'(send_config_write(49, MODE_DRAINING, 8'h4a, 1'b0));
    void'(send_config_write(49, MODE_STRICT, 8'h4b, 1'b0));
    void'(send_config_read(49));
    wait_quiet();
    fences();
    void'(send_config_write(48, MODE_OFF, 8'h00, 1'b0));
    void'(send_config_write(49, MODE_OFF, 8'h00, 1'b0));
    wait_quiet();

    // a write of mode 3 drains a relaxed or strict slot to off with the written salt
    progress("mode 3 written to a relaxed and a strict slot");
    enable_slot(54, MODE_RELAXED, 8'h54);
    enable_slot(55, MODE_STRICT, 8'h00);
    void'(send_post(context_of(54), 24'd1, 32'd1));
    void'(send_post(context_of(55), 24'd1, 32'd1));
    void'(send_config_write(54, MODE_DRAINING, 8'h56, 1'b1));
    void'(send_config_write(55, MODE_DRAINING, 8'h57, 1'b0));
    wait_quiet();
    void'(send_config_read(54));
    void'(send_config_read(55));
    host_fence();
    void'(send_header(context_of(54), 24'd1, 32'd1));
    void'(send_header(context_of(55), 24'd1, 32'd1));
    wait_quiet();

    // strict slot turned off while its header waits behind a long walk
    progress("strict slot turned off while its header waits in the queue");
    enable_slot(43, MODE_STRICT, 8'h00);
    enable_slot(44, MODE_STRICT, 8'h00);
    for (int i = 0; i < 60; i++)
      void'(send_post(context_of(44), 24'h44, 32'(i)));
    host_fence();
    void'(send_header(context_of(44), 24'h44, 32'h1000));
    void'(send_header(context_of(43), 24'h43, 32'h43));
    header_fence();
    op = send_config_write(43, MODE_OFF, 8'h00, 1'b0);
    void'(send_config_write(44, MODE_RELAXED, 8'h00, 1'b0));
    wait_quiet();
    void'(send_config_read(43));
    void'(send_config_read(44));

    // strict slot drains with receives and headers in flight
    progress("strict slot drains with traffic in flight");
    enable_slot(45, MODE_STRICT, 8'h00);
    for (int i = 0; i < 5; i++)
      void'(send_post(context_of(45), 24'(i), 32'(i)));
    host_fence();
    for (int i = 0; i < 3; i++)
      void'(send_header(context_of(45), 24'(i + 10), 32'(i)));
    header_fence();
    void'(send_config_write(45, MODE_RELAXED, 8'h00, 1'b1));
    void'(send_post(context_of(45), 24'd10, 32'd0));
    void'(send_config_read(45));
    wait_quiet();
    void'(send_config_read(45));

    // refused operations and invalid host words
    progress("refused operations and invalid host words");
    enable_slot(46, MODE_RELAXED, 8'h00);
    void'(send_post(context_of(46), 24'd1, 32'd1, 1'b1, 1'b0));
    void'(send_post(context_of(46), 24'd1, 32'd1, 1'b0, 1'b1));
    for (int kind = 0; kind < 16; kind++)
      if (kind == 0 || kind > 3)
        void'(send_invalid(4'(kind)));
    host_fence();
    void'(send_header(context_of(46), 24'd1, 32'd1, 4'd1));
    void'(send_header(context_of(46), 24'd1, 32'd1, 4'd15));
    void'(send_header(context_of(47), 24'd1, 32'd1));
    header_fence();
    void'(send_config_read(46));
    void'(send_config_read(47));
    void'(send_config_write(46, MODE_OFF, 8'h00, 1'b0));
    drains_behind_flush();
  endtask

  // Start the drain of slot 147 a different number of cycles after that of slot 146 in each round, relaxed and strict
  // in turn. The flush of 147 waits for the relaxed flush of 146, so it starts at a different distance from its drain
  // flag each time, and each engine's flush kind is checked at several distances.
  task automatic drains_behind_flush();
    localparam int FIRST = 146;
    localparam int SECOND = 147;
    tme_op op;
    progress("drains of slot 147 behind the flush of slot 146, in each engine");
    for (int round = 0; round < 8; round++) begin
      bit [1:0] mode;
      mode = round % 2 == 0 ? MODE_RELAXED : MODE_STRICT;
      enable_slot(FIRST, MODE_RELAXED, 8'h46);
      enable_slot(SECOND, mode, 8'h47);

      // store receives and messages in both slots
      for (int i = 0; i < 3; i++) begin
        void'(send_post(context_of(FIRST), 24'(i), spread_tag(context_of(FIRST), 24'(i), 8'h46, i)));
        void'(send_post(context_of(SECOND), 24'(i + 20), spread_tag(context_of(SECOND), 24'(i + 20), 8'h47, i)));
      end
      host_fence();
      for (int i = 0; i < 2; i++)
        void'(send_header(context_of(SECOND), 24'(i + 40), spread_tag(context_of(SECOND), 24'(i + 40), 8'h47, i + 8)));
      header_fence();

      // drain both, the second a few cycles later each round
      op = send_config_write(FIRST, MODE_OFF, 8'h00, 1'b0);
      wait_accepted(op);
      cycles(round);
      void'(send_config_write(SECOND, MODE_OFF, 8'h00, 1'b0));
      wait_quiet(20000);
    end
  endtask

  // long output stalls during firmware-bound traffic
  task automatic run_backpressure();
    deadline = $realtime + 50000.0;
    start_run();
    enable_slot(51, MODE_RELAXED, 8'h51);
    for (int i = 0; i < 40; i++)
      void'(send_post(context_of(51), 24'(i), spread_tag(context_of(51), 24'(i), 8'h51, i)));
    host_fence();

    progress("exc_ready held low during firmware-bound traffic");
    exc_stall = 1'b1;
    header_gap_max = 2;
    host_gap_max = 2;
    fork
      for (int i = 0; i < 300; i++) begin
        wait_header_queue(2);
        if (i % 3 == 0 && i < 120)
          void'(send_header(context_of(51), 24'(i / 3), spread_tag(context_of(51), 24'(i / 3), 8'h51, i / 3)));
        else
          void'(send_header(context_of(50), 24'(i), 32'(i)));
      end
      for (int i = 0; i < 300; i++) begin
        wait_host_queue(2);
        if (i % 7 == 0)
          void'(send_invalid(4'd12));
        else
          void'(send_post(context_of(49), 24'(i), 32'(i)));
      end
      begin
        cycles(2500);
        exc_stall = 1'b0;
      end
    join
    wait_quiet();

    progress("match_ready held low with matches in flight");
    for (int i = 0; i < 60; i++)
      void'(send_post(context_of(51), 24'(i + 100), spread_tag(context_of(51), 24'(i + 100), 8'h51, i + 40)));
    host_fence();
    match_stall = 1'b1;
    fork
      for (int i = 0; i < 60; i++) begin
        wait_header_queue(2);
        void'(send_header(context_of(51), 24'(i + 100), spread_tag(context_of(51), 24'(i + 100), 8'h51, i + 40)));
        void'(send_header(context_of(50), 24'(i + 100), 32'(i)));
      end
      begin
        cycles(2000);
        match_stall = 1'b0;
      end
    join
    wait_quiet();

    progress("strict flush and waiting strict headers under output stalls");
    enable_slot(52, MODE_STRICT, 8'h00);
    enable_slot(53, MODE_STRICT, 8'h00);
    for (int i = 0; i < 100; i++) begin
      wait_host_queue(4);
      void'(send_post(context_of(52), 24'h52, 32'(i)));
    end
    for (int i = 0; i < 20; i++)
      void'(send_post(context_of(53), 24'h53, 32'(i + 1000)));
    host_fence();
    exc_ready_percent = 30;
    match_ready_percent = 50;
    void'(send_config_write(52, MODE_OFF, 8'h00, 1'b0));
    fork
      for (int i = 0; i < 100; i++) begin
        wait_header_queue(2);
        void'(send_header(context_of(53), 24'h53, 32'(i % 25 + 1000)));
      end
      begin
        cycles(600);
        exc_stall = 1'b1;
        cycles(1500);
        exc_stall = 1'b0;
      end
    join
    wait_quiet(60000);

    // flush a strict slot with both lists filled while the exception queue is full
    progress("strict flush of both lists behind a full exception queue");
    header_fence();
    for (int i = 0; i < 40; i++)
      void'(send_post(context_of(53), 24'h99, 32'(i)));
    host_fence();
    void'(send_config_read(53));
    exc_stall = 1'b1;
    exc_ready_percent = 10;
    void'(send_config_write(53, MODE_OFF, 8'h00, 1'b0));
    cycles(300);
    exc_stall = 1'b0;
    wait_quiet(60000);
    exc_ready_percent = 100;
    match_ready_percent = 100;
    header_gap_max = 0;
    host_gap_max = 0;
    fences();
    void'(send_config_read(53));
    void'(send_config_read(51));
  endtask

  // traffic that shows every word it takes, each record told apart by its handle
  task automatic visible_traffic(int count);
    for (int i = 0; i < count; i++) begin
      if (i % 2 == 0)
        void'(send_invalid(4'd9));
      else
        void'(send_post(context_of(62), 24'(i), 32'(i)));
      void'(send_header(context_of(63), 24'(i), 32'(i)));
    end
  endtask

  task automatic run_resets();
    tme_op word;
    tme_op again;
    deadline = $realtime + 80000.0;
    start_run();

    progress("core reset alone in mid-traffic");
    enable_slot(60, MODE_RELAXED, 8'h60);
    for (int i = 0; i < 30; i++) begin
      void'(send_post(context_of(60), 24'(i), spread_tag(context_of(60), 24'(i), 8'h60, i)));
      void'(send_header(context_of(61), 24'(i), 32'(i)));
    end
    cycles(pick(10, 60));
    pulse_reset(1'b1, 1'b0);
    wait_quiet();
    void'(send_config_read(60));
    void'(send_config_read(61));
    enable_slot(60, MODE_RELAXED, 8'h61);
    void'(send_post(context_of(60), 24'd1, 32'd1));
    host_fence();
    void'(send_header(context_of(60), 24'd1, 32'd1));
    wait_quiet();

    progress("host reset alone in mid-traffic");
    for (int i = 0; i < 40; i++)
      void'(send_post(context_of(60), 24'(i + 100), spread_tag(context_of(60), 24'(i + 100), 8'h61, i)));
    host_fence();
    for (int i = 0; i < 40; i++)
      void'(send_header(context_of(60), 24'(i + 100), spread_tag(context_of(60), 24'(i + 100), 8'h61, i)));
    visible_traffic(30);
    cycles(pick(5, 40));
    pulse_reset(1'b0, 1'b1);
    wait_quiet();
    void'(send_config_read(60));
    wait_quiet();

    progress("both resets together in mid-traffic");
    visible_traffic(30);
    cycles(pick(5, 40));
    pulse_reset(1'b1, 1'b1);
    wait_quiet();
    fences();

    // a reset in each cycle of a transfer between the clocks
    for (int host = 1; host >= 0; host--)
      for (int offset = 0; offset < 10; offset++) begin
        progress($sformatf("%s reset %0d core cycles after a host word is taken", host ? "host" : "core", offset));
        word = send_invalid(4'd10);
        wait_accepted(word);
        cycles(offset);
        pulse_reset(!host, host);
        again = send_invalid(4'd11);
        void'(send_header(context_of(63), 24'(offset), 32'(offset)));
        wait_quiet();
        if (!again.evidenced)
          model.fail("the first host word after the reset was not taken");
      end

    progress("resets from random points of random traffic");
    for (int round = 0; round < 4; round++) begin
      visible_traffic(10);
      cycles(pick(0, 30));
      pulse_reset(round % 2 == 0, round != 2);
      wait_quiet();
    end
    enable_slot(60, MODE_RELAXED, 8'h62);
    void'(send_post(context_of(60), 24'd5, 32'd5));
    host_fence();
    void'(send_header(context_of(60), 24'd5, 32'd5));
    wait_quiet();
    fences();

    // capture mode: test_mode 1 and scan_en 0, where each reset port acts directly
    progress("capture mode entered under both resets");
    pulse_reset(1'b1, 1'b1, RESET_LENGTH, 1'b1);
    check_links(0);
    for (int round = 1; round <= 6; round++) begin
      bit core;
      bit host;
      core = round % 3 != 2;
      host = round % 3 != 1;
      progress($sformatf("capture mode, %s in mid-traffic", core && host ? "both resets" : core ? "core reset" : "host reset"));
      visible_traffic(10);
      cycles(pick(0, 30));
      pulse_reset(core, host);
      wait_quiet();
      check_links(round);
    end
  endtask

  // a matching pair and a firmware-bound word on each link, each taken soon after the reset
  task automatic check_links(int round);
    tme_op post;
    tme_op header;
    tme_op word;
    tme_op message;
    enable_slot(64 + round, MODE_RELAXED, 8'(round));
    post = send_post(context_of(64 + round), 24'(round), 32'(round));
    host_fence();
    header = send_header(context_of(64 + round), 24'(round), 32'(round));
    word = send_invalid(4'd13);
    message = send_header(context_of(63), 24'(round), 32'(round + 500));
    wait_evidence(header, 400);
    wait_evidence(word, 400);
    wait_evidence(message, 400);
    wait_quiet();
  endtask

  task automatic run_wake();
    tme_op op;
    deadline = $realtime + 50000.0;
    start_run();
    enable_slot(70, MODE_RELAXED, 8'h70);
    enable_slot(71, MODE_STRICT, 8'h00);
    void'(send_header(context_of(70), 24'd1, 32'd1));
    void'(send_header(context_of(71), 24'd1, 32'd1));
    header_fence();
    wait_quiet();
    progress("long idle, then one receive");
    cycles(3000);
    op = send_post(context_of(70), 24'd1, 32'd1);
    wait_evidence(op, 200);
    cycles(3000);
    op = send_post(context_of(71), 24'd1, 32'd1);
    wait_evidence(op, 200);
    progress("long idle, then one header");
    void'(send_post(context_of(70), 24'd2, 32'd2));
    host_fence();
    wait_quiet();
    cycles(3000);
    op = send_header(context_of(70), 24'd2, 32'd2);
    wait_evidence(op, 50);
    progress("long idle, then one configuration read");
    cycles(3000);
    op = send_config_read(70);
    wait_evidence(op, 200);
  endtask

  // Switch slot 88 from relaxed to strict mode under a header every 8 cycles, then check that its headers and receives
  // after the flush-done record are matched in hardware. The firmware enabling sequence after the flush-done record is
  // left out, because the slot is strict by then and a write of mode 0 would drain it again.
  task automatic run_switch();
    localparam int SLOT = 88;
    localparam int HEADERS_AFTER = 48;
    tme_op op;
    tme_op sent[$];
    tme_op after[$];
    tme_op receives[$];
    bit used_keys[bit [55:0]];
    bit stop;
    bit pause;
    int taken;
    int posted;
    deadline = $realtime + 30000.0;
    watch_slot = SLOT;
    switch_time = 0.0;
    receive_engine.delete();
    stop = 1'b0;
    pause = 1'b0;
    start_run();

    progress("enable slot 88 relaxed with salt 4");
    op = send_config_write(SLOT, MODE_OFF, 8'h04, 1'b1);
    wait_evidence(op);
    op = send_config_write(SLOT, MODE_RELAXED, 8'h04, 1'b0);
    wait_evidence(op);
    check_slot_record(watch_write, MODE_RELAXED, MODE_OFF, 1'b0, "enabling write");

    progress("a header every 8 cycles, then a write of strict mode");
    fork
      while (!stop) begin
        bit [23:0] source;
        bit [31:0] tag;
        while (pause)
          @(posedge core_clk);
        do begin
          source = 24'(next_random());
          tag = next_random();
        end while (used_keys.exists({source, tag}));
        used_keys[{source, tag}] = 1'b1;
        sent.push_back(send_header(context_of(SLOT), source, tag));
        cycles(8);
      end
      begin
        // Pause the headers while the write enters, so that its place among them is known. A stored header shows
        // no sign that it issued, so a fence header of another slot stands in for it.
        cycles(100);
        pause = 1'b1;
        header_fence();
        op = send_config_write(SLOT, MODE_STRICT, 8'h04, 1'b0);
        wait_evidence(op);
        pause = 1'b0;
        check_slot_record(watch_write, MODE_DRAINING, MODE_STRICT, 1'b0, "write of strict mode");
        while (switch_time == 0.0 && $realtime < deadline)
          @(posedge core_clk);

        // Post a receive for every other header that entered after the flush-done record, once a fence header behind
        // it shows that it has issued. The receives are marked unordered, because the later headers keep coming and
        // only the header of the same key decides the outcome.
        taken = 0;
        posted = 0;
        while (posted < HEADERS_AFTER) begin
          while (taken < sent.size() && sent[taken].accepted) begin
            if (sent[taken].accept_time > switch_time)
              after.push_back(sent[taken]);
            taken++;
          end
          if (after.size() >= HEADERS_AFTER)
            stop = 1'b1;
          if (posted < after.size()) begin
            if (posted % 2 == 0) begin
              header_fence();
              receives.push_back(send_post(context_of(SLOT), after[posted].source(), after[posted].tag(), 1'b0, 1'b0,
                                           1'b1));
            end
            posted++;
          end else
            @(posedge core_clk);
        end
      end
    join

    progress("read the slot word");
    fences();
    op = send_config_read(SLOT);
    wait_evidence(op);
    check_slot_record(watch_read, MODE_STRICT, MODE_OFF, 1'b0, "read after the flush-done record");
    wait_quiet();

    // every receive found its header in the strict engine
    foreach (receives[i])
      if (!receive_engine.exists(receives[i].id))
        model.fail($sformatf("no match result for %s, which entered after the flush-done record", receives[i].describe()));
      else if (receive_engine[receives[i].id] != 1'b1)
        model.fail($sformatf("match result for %s is not from the strict engine", receives[i].describe()));
    $display("test switch: %0d headers and %0d receives after the flush-done record at %0.1f ns, %0d matched",
             after.size(), receives.size(), switch_time, receive_engine.num());
    watch_slot = -1;
  endtask

  // Drain slots 20 and 21 again and again from one full bin each, with both links saturated, and drain slot 200 once
  // in between. Besides the flush in progress when its write issues, at most one flush of each of the two may start
  // before its own. A pick of the lowest confirmed slot would pass it over for as long as the traffic lasts.
  // Every flush is also checked against the round: when a flush ends, the next one must be of the first confirmed
  // slot above the slot just flushed, going round from 255 to 0. A slot counts as confirmed once a write record of it
  // with mode 3 has left the slice ORDER_MARGIN core cycles before the flush-done record of the flush before, and
  // until its own flush-done record. After the flush of slot 200, the first flush of slot 20 is followed by a write
  // of mode 0 to slot 201, so that slots 21 and 201 are both confirmed when it ends: the next flush must be slot 21's.
  task automatic run_rotation();
    localparam int FIRST = 20;
    localparam int WATCHED = 200;
    localparam int OFF_SLOT = 30;
    localparam int WRITE_DELAY = 1500;
    localparam int WAIT_LIMIT = 260000;
    localparam int ORDER_MARGIN = 32;
    localparam int ABOVE = 201;
    localparam int ORDER_LIMIT = 420000;
    bit [7:0] above_salt;
    bit order_armed;
    bit order_done;
    bit order_tested;
    int order_next;
    string order_error;
    longint confirmed_at[256];
    int last_flushed;
    longint last_end_cycle;
    int flushes_checked;
    bit [7:0] salts[2];
    bit [7:0] watched_salt;
    tme_op op;
    bit stop;
    bit write_seen;
    bit watched_done;
    bit passed_over;
    int seen;
    int open_slot;
    int running;
    int others;
    int of_slot[2];
    int log_start;
    int watched_records[8];
    longint write_cycle;
    salts = '{8'h2b, 8'h91};
    watched_salt = 8'hc8;
    of_slot = '{0, 0};
    others = 0;
    open_slot = -1;
    running = -1;
    write_seen = 1'b0;
    watched_done = 1'b0;
    passed_over = 1'b0;
    stop = 1'b0;
    foreach (confirmed_at[i])
      confirmed_at[i] = -1;
    above_salt = 8'h5e;
    order_armed = 1'b0;
    order_done = 1'b0;
    order_tested = 1'b0;
    order_next = -1;
    order_error = "";
    last_flushed = -1;
    last_end_cycle = 0;
    flushes_checked = 0;
    deadline = $realtime + real'(ORDER_LIMIT + 80000) * core_period;
    start_run();

    // enable the four slots and store receives in slot 200
    progress("enable slots 20, 21, 200 and 201 relaxed, three receives stored in slot 200");
    enable_slot(FIRST, MODE_RELAXED, salts[0]);
    enable_slot(FIRST + 1, MODE_RELAXED, salts[1]);
    enable_slot(WATCHED, MODE_RELAXED, watched_salt);
    enable_slot(ABOVE, MODE_RELAXED, above_salt);
    for (int i = 0; i < 3; i++)
      void'(send_post(context_of(WATCHED), 24'(i), spread_tag(context_of(WATCHED), 24'(i), watched_salt, i)));
    host_fence();
    log_start = slot_records.size();
    seen = log_start;
    first_full_cycle = -1;

    // Fill bins 0 and 1, which the flush scans first, so that each flush of slot 20 or 21 shows its start within a
    // few hundred cycles.
    progress("headers of slots 20 and 21 into bins 0 and 1, receives of the off slot 30 on the host link");
    fork
      // header link: a new key in the bin of either slot
      for (int count = 0; !stop; count++) begin
        int which;
        bit [15:0] context_id;
        bit [23:0] source;
        which = pick(0, 1);
        context_id = context_of(FIRST + which);
        source = 24'(next_random());
        wait_header_queue(1);
        void'(send_header(context_id, source, tag_for_bin(context_id, source, 24'(count), salts[which], 8'(which))));
      end

      // host link: receives that go to firmware with reason 0
      for (int count = 0; !stop; count++) begin
        wait_host_queue(1);
        void'(send_post(context_of(OFF_SLOT), 24'(count), 32'(count)));
      end

      begin
        // drain slot 200 some time after the first full bin
        while (first_full_cycle < 0 && model.errors == 0)
          @(posedge core_clk);
        while (core_cycle < first_full_cycle + WRITE_DELAY && model.errors == 0)
          @(posedge core_clk);
        progress($sformatf("write of mode 0 to slot 200, %0d cycles after the first full bin", WRITE_DELAY));
        void'(send_config_write(WATCHED, MODE_OFF, watched_salt, 1'b0));

        // Follow the flush and write records as the monitor logged them. A flush starts with the first record of a
        // slot other than the open one, and its record 5 closes it.
        while (!order_done && !passed_over && model.errors == 0
               && (!write_seen
                   || core_cycle - write_cycle < (watched_done ? ORDER_LIMIT : WAIT_LIMIT))) begin
          while (!order_done && !passed_over && seen < slot_records.size()) begin
            slot_record_t entry;
            entry = slot_records[seen];
            seen++;

            // write record of slot 200: its drain is confirmed, and the open flush is the one in progress
            if (entry.record_type == 7 && entry.slot == WATCHED && !write_seen) begin
              write_seen = 1'b1;
              write_cycle = core_cycle;
              if (confirmed_at[WATCHED] < 0)
                confirmed_at[WATCHED] = entry.cycle;
              running = open_slot;
              check_slot_record(last_write[WATCHED], MODE_DRAINING, MODE_OFF, 1'b0, "write of mode 0 to slot 200");
              if (running < 0)
                model.fail("no flush had shown its start when the write of slot 200 issued, so the bound is untested");
              else
                progress($sformatf("write record of slot 200 while the flush of slot %0d runs", running));
              continue;
            end
            // a write record with mode 3 of a slot that is not being flushed confirms its drain
            if (entry.record_type == 7) begin
              if (entry.mode == MODE_DRAINING && entry.slot != open_slot && confirmed_at[entry.slot] < 0)
                confirmed_at[entry.slot] = entry.cycle;
              continue;
            end

            // flush start, counted against the bound once slot 200 is confirmed
            if (entry.slot != open_slot) begin
              // no slot between the last flushed one and this one in the round was confirmed before the last flush
              // ended
              if (last_flushed >= 0) begin
                for (int k = 1; k <= 256; k++) begin
                  int q;
                  q = (last_flushed + k) % 256;
                  if (q == entry.slot)
                    break;
                  if (confirmed_at[q] >= 0 && confirmed_at[q] + ORDER_MARGIN < last_end_cycle && order_error == "")
                    order_error = {$sformatf("flush of slot %0d started after the flush of slot %0d ended at cycle %0d, ",
                                             entry.slot, last_flushed, last_end_cycle),
                                   $sformatf("but slot %0d, which comes first in the round, was confirmed at cycle %0d",
                                             q, confirmed_at[q])};
                end
                flushes_checked++;
                // the flush after the armed flush of slot 20
                if (order_armed && last_flushed == FIRST) begin
                  order_done = 1'b1;
                  order_next = entry.slot;
                  order_tested = confirmed_at[FIRST + 1] >= 0 && confirmed_at[FIRST + 1] + ORDER_MARGIN < last_end_cycle
                                 && confirmed_at[ABOVE] >= 0 && confirmed_at[ABOVE] + ORDER_MARGIN < last_end_cycle;
                  progress($sformatf("flush of slot %0d starts after the flush of slot 20", entry.slot));
                end
              end
              open_slot = entry.slot;
              // the first flush of slot 20 after that of slot 200: confirm slot 201 while it runs
              if (watched_done && !order_armed && entry.slot == FIRST) begin
                order_armed = 1'b1;
                progress("flush of slot 20 starts after that of slot 200, write of mode 0 to slot 201");
                void'(send_config_write(ABOVE, MODE_OFF, above_salt, 1'b0));
              end
              if (write_seen && !watched_done) begin
                progress($sformatf("flush of slot %0d starts, %0d cycles after the write record of slot 200",
                                   entry.slot, core_cycle - write_cycle));
                if (entry.slot != WATCHED) begin
                  others++;
                  if (entry.slot == FIRST || entry.slot == FIRST + 1)
                    of_slot[entry.slot - FIRST]++;
                  passed_over = others > 2 || of_slot[0] > 1 || of_slot[1] > 1;
                end
              end
            end

            // flush end
            if (entry.record_type == 5) begin
              open_slot = -1;
              last_flushed = entry.slot;
              last_end_cycle = entry.cycle;
              confirmed_at[entry.slot] = -1;
              if (write_seen && entry.slot == WATCHED) begin
                watched_done = 1'b1;
                progress($sformatf("flush-done record of slot 200, %0d cycles after its write record",
                                   core_cycle - write_cycle));
              end
            end
          end
          @(posedge core_clk);
        end
        stop = 1'b1;
      end
    join

    // check the bound
    if (passed_over)
      model.fail({$sformatf("besides the flush of slot %0d in progress at the write of slot 200, ", running),
                  $sformatf("slots 20 and 21 started %0d and %0d flushes before its own, ", of_slot[0], of_slot[1]),
                  $sformatf("%0d cycles after its write record (at most one each allowed)", core_cycle - write_cycle)});
    else if (write_seen && !watched_done)
      model.fail({$sformatf("no flush-done record of slot 200 in %0d cycles after its write record, ", WAIT_LIMIT),
                  $sformatf("after the flush of slot %0d in progress and %0d and %0d flushes of slots 20 and 21",
                            running, of_slot[0], of_slot[1])});
    else if (!write_seen)
      model.fail("no write record of slot 200");
    else
      $display("test %s: slot 200 flushed behind the flush of slot %0d in progress and %0d and %0d of slots 20 and 21",
               test_name, running, of_slot[0], of_slot[1]);
    // check the round, after the bound
    if (order_error != "")
      model.fail(order_error);
    else if (model.errors == 0) begin
      if (!order_done)
        model.fail({"no flush started after a flush of slot 20 that followed slot 200's, ",
                    $sformatf("in %0d cycles after the write record of slot 200", ORDER_LIMIT)});
      else if (!order_tested)
        model.fail({"slots 21 and 201 were not both confirmed when the flush of slot 20 ended, ",
                    "so the round after slot 20 is untested"});
      else if (order_next != FIRST + 1)
        model.fail($sformatf("after the flush of slot 20, slot %0d was flushed while slot 21 was confirmed",
                             order_next));
      else
        $display("test %s: %0d flushes followed the round, slot 21 after slot 20 ahead of slot 201", test_name,
                 flushes_checked);
    end

    // slot 201 ends its flush
    for (int waited = 0; waited < 200000 && model.errors == 0; waited++) begin
      bit ended;
      ended = 1'b0;
      for (int i = seen; i < slot_records.size(); i++)
        if (slot_records[i].slot == ABOVE && slot_records[i].record_type == 5)
          ended = 1'b1;
      if (ended)
        break;
      @(posedge core_clk);
    end

    // slot 200 is off and its three receives came back as records 4
    wait_quiet(60000);
    op = send_config_read(WATCHED);
    wait_evidence(op);
    check_slot_record(last_read[WATCHED], MODE_OFF, MODE_OFF, 1'b0, "read of slot 200 after its flush");
    watched_records = '{default: 0};
    for (int i = log_start; i < slot_records.size(); i++)
      if (slot_records[i].slot == WATCHED)
        watched_records[slot_records[i].record_type]++;
    if (watched_records[4] != 3 || watched_records[3] != 0 || watched_records[5] != 1)
      model.fail($sformatf("slot 200 gave %0d records 4, %0d records 3 and %0d records 5, expected 3, 0 and 1",
                           watched_records[4], watched_records[3], watched_records[5]));

    // turn slots 20 and 21 off
    for (int slot = FIRST; slot <= FIRST + 1; slot++)
      if (model.mode_of(slot) != MODE_OFF)
        void'(send_config_write(slot, MODE_OFF, 8'h00, 1'b0));
    wait_quiet(60000);
    for (int slot = FIRST; slot <= FIRST + 1; slot++)
      void'(send_config_read(slot));
  endtask

  // random mix of everything, with slot ownership kept between the links
  task automatic run_random();
    int slot_list[8];
    key_t keys[8][WAYS + 4];
    int steps;
    tme_op pending_write[256];
    tme_op fence_header;
    tme_op fence_host;
    int reset_step;
    deadline = $realtime + 120000.0;
    fence_header = null;
    fence_host = null;
    start_run();
    for (int k = 0; k < 8; k++) begin
      slot_list[k] = 100 + k * 17 + seed % 5;
      for (int j = 0; j < WAYS + 4; j++) begin
        keys[k][j].context_id = context_of(slot_list[k], 8'(seed));
        keys[k][j].source = 24'(j < WAYS ? j : pick(0, WAYS - 1));
        keys[k][j].tag = j < WAYS ? tag_for_bin(keys[k][j].context_id, keys[k][j].source, 24'(j), 8'h00, 8'(k))
                               : 32'(pick(0, 3));
      end
    end
    for (int s = 0; s < 256; s++)
      pending_write[s] = null;
    header_gap_max = pick(0, 3);
    host_gap_max = pick(0, 3);
    match_ready_percent = pick(70, 100);
    exc_ready_percent = pick(70, 100);
    steps = 6000;
    reset_step = seed % 2 == 1 ? pick(1500, 4500) : -1;
    progress($sformatf("%0d steps, gaps %0d/%0d, ready %0d%%/%0d%%", steps, header_gap_max, host_gap_max,
                       match_ready_percent, exc_ready_percent));
    for (int step = 0; step < steps; step++) begin
      int k;
      int slot;
      bit from_host;
      int choice;
      key_t key;
      k = pick(0, 7);
      slot = slot_list[k];
      from_host = chance(50);
      if (step % 1000 == 0)
        progress($sformatf("step %0d, %0d matches, %0d records", step, model.matches_seen, model.records_seen));
      if (step == reset_step) begin
        progress("core reset");
        wait_queues(0);
        while (header_busy || host_busy)
          @(posedge core_clk);
        pulse_reset(1'b1, 1'b0);
        wait_quiet();
        for (int s = 0; s < 256; s++)
          pending_write[s] = null;
      end
      if (step % 400 == 399) begin
        match_stall = chance(30);
        exc_stall = !match_stall && chance(30);
        cycles(pick(50, 400));
        match_stall = 1'b0;
        exc_stall = 1'b0;
      end
      if (!slot_free(slot, from_host)) begin
        if (from_host && (fence_header == null || fence_header.evidenced))
          fence_header = send_header(context_of(FENCE_HEADER_SLOT, 8'h01), 24'h0, 32'h0);
        if (!from_host && (fence_host == null || fence_host.evidenced))
          fence_host = send_config_read(FENCE_READ_SLOT);
        cycles(1);
        continue;
      end
      key = keys[k][pick(0, WAYS + 3)];
      choice = pick(0, 99);

      // keep most slots in a hardware mode, so little traffic goes to off slots between the two enabling writes
      if (model.mode_of(slot) == MODE_OFF && !model.draining(slot)) begin
        if (!from_host && chance(85))
          continue;
        if (from_host && chance(70))
          choice = 70;
      end
      if (from_host && choice >= 68 && choice < 75) begin
        if (model.draining(slot))
          continue;
        if (pending_write[slot] != null)
          if (!pending_write[slot].evidenced)
            continue;
        if (model.mode_of(slot) == MODE_OFF && model.flag_of(slot))
          pending_write[slot] = send_config_write(slot, chance(90) ? MODE_OFF : 2'(pick(1, 3)), 8'(pick(0, 1)),
                                                  chance(85));
        else if (model.mode_of(slot) == MODE_OFF)
          pending_write[slot] = send_config_write(slot, chance(85) ? 2'(pick(1, 2)) : MODE_OFF, 8'(pick(0, 1)),
                                                  chance(20));
        else
          pending_write[slot] = send_config_write(slot, 2'(pick(0, 2)), 8'(pick(0, 1)), chance(50));
      end else if (from_host && choice >= 75 && choice < 88)
        void'(send_config_read(slot));
      else if (from_host && choice >= 88 && choice < 91)
        void'(send_invalid(4'(pick(4, 15))));
      else begin
        int stable;
        int leaving;
        bit [7:0] bin;
        bit [1:0] mode;

        // an operation of a draining slot may enter after the switch, so check the bin or pool of its next mode
        mode = model.draining(slot) ? model.next_of(slot) : model.mode_of(slot);
        if (mode == MODE_STRICT && model.pool_in_use() > 400)
          continue;
        if (mode == MODE_RELAXED) begin
          bin = bin_of(key.context_id, key.source, key.tag, model.salt_of(slot));
          model.bin_use(from_host ? 0 : 1, bin, stable, leaving);
          if (stable < WAYS && stable + leaving >= WAYS - 1)
            continue;
        end
        if (from_host)
          void'(send_post(key.context_id, key.source, key.tag, chance(8), chance(8)));
        else
          void'(send_header(key.context_id, key.source, key.tag, chance(4) ? 4'd2 : 4'd0));
      end
      wait_queues(1);
    end
    progress("turn every slot off");
    wait_quiet();
    fences();
    for (int k = 0; k < 8; k++)
      if (model.mode_of(slot_list[k]) != MODE_OFF)
        void'(send_config_write(slot_list[k], MODE_OFF, 8'h00, 1'b0));
    wait_quiet();
    for (int k = 0; k < 8; k++)
      void'(send_config_read(slot_list[k]));
  endtask

  // run selection
  initial begin
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    post_valid = 1'b0;
    post_data = '0;
    match_ready = 1'b0;
    exc_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    header_current = null;
    host_current = null;
    header_busy = 1'b0;
    host_busy = 1'b0;
    header_wait = 0;
    host_wait = 0;
    header_gap_max = 0;
    host_gap_max = 0;
    match_ready_percent = 100;
    exc_ready_percent = 100;
    match_stall = 1'b0;
    exc_stall = 1'b0;
    core_cycle = 0;
    host_cycle = 0;
    last_output_cycle = 0;
    core_reset_edges = 0;
    host_reset_edges = 0;
    host_edges_in_core_reset = 0;
    core_ready_wait = 0;
    host_ready_wait = 0;
    core_reset_done = 1'b0;
    host_reset_done = 1'b0;
    host_after_core_reset = 1'b1;
    ready_edges = 0;
    ready_timed = 1'b0;
    ready_functional = 1'b1;
    previous_sample_valid = 1'b0;
    previous_match_valid = 1'b0;
    previous_match_ready = 1'b0;
    previous_exc_valid = 1'b0;
    previous_exc_ready = 1'b0;
    latency_worst = 0;
    failing_since = -1;
    latency_phases = 2'b00;
    measure_latency = 1'b0;
    pushed_count = '{0, 0};
    for (int s = 0; s < 256; s++) begin
      pushed_stream[s] = -1;
      pushed_index[s] = 0;
      flush_records_of[s] = 0;
      first_flush_time[s] = 0.0;
    end
    fences_sent = 0;
    first_full_cycle = -1;
    deadline = 0.0;
    next_id = 1000;
    watch_slot = -1;
    switch_time = 0.0;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.30;
    $timeformat(-9, 2, "", 0);
    model = new(WAYS, core_period);

    // run the tests of a comma-separated list one after the other, each from both resets and its own random start
    begin
      int first;
      first = 0;
      for (int position = 0; position <= test_list.len(); position++)
        if (position == test_list.len() || test_list.getc(position) == ",") begin
          tests.push_back(test_list.substr(first, position - 1));
          first = position + 1;
        end
    end
    foreach (tests[t]) begin
      test_name = tests[t];
      random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
      if (random_state == 0)
        random_state = 1;
      header_gap_max = 0;
      host_gap_max = 0;
      match_ready_percent = 100;
      exc_ready_percent = 100;
      firmware_fences = 1'b1;
      fence_delay_max = 200;
      $display("test %s: seed %0d, core_clk %0.3f ns, host_clk %0.3f ns, %0d ways", test_name, seed, core_period,
               HOST_PERIOD, WAYS);
      case (test_name)
        "workload": run_workload();
        "idle": run_idle();
        "latency": run_latency();
        "strict": run_strict();
        "full": run_full();
        "modes": run_modes();
        "switch": run_switch();
        "rotation": run_rotation();
        "backpressure": run_backpressure();
        "resets": run_resets();
        "wake": run_wake();
        "random": run_random();
        default: begin
          $display("ERROR: unknown test %s", test_name);
          $display("BENCH FAIL");
          $finish;
        end
      endcase
      finish_test();
    end
    if (model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("test %s: %0d errors", test_list, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

`ifdef TME_TB_RESET_SYNC_CHECK

// Reset synchronizer check
module tme_tb_rst_sync_check #(
  parameter int RELEASE_EDGES = 2
) (
  input logic clk,
  input logic rst_n,
  input logic rst_n_sync
);

  timeunit 1ns;
  timeprecision 1ps;

  int   edges;
  bit   armed;
  logic expected;

  // count clock edges since the reset input rose
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      edges <= 0;
    else if (edges < RELEASE_EDGES)
      edges <= edges + 1;
  end

  assign expected = rst_n === 1'b1 && edges == RELEASE_EDGES;

  // Take the mode from the slice's test_mode port, because the wrapper's own pin is what a bypass would tie off.
  task automatic compare(string when);
    if (armed && tme_tb.test_mode === 1'b0 && rst_n_sync !== expected)
      tme_tb.model.fail($sformatf("reset synchronizer %m: rst_n_sync is %b %s, expected %b %0d edges after rst_n rose",
                                  rst_n_sync, when, expected, edges));
  endtask

  // compare at the reset edges and in mid-period, once the edge's updates have settled
  always @(negedge rst_n) begin
    armed = 1'b1;
    #0.001;
    compare("at the assertion");
  end

  always @(posedge rst_n) begin
    #0.001;
    compare("at the release of rst_n");
  end

  always @(negedge clk) begin
    if (rst_n === 1'b0)
      armed = 1'b1;
    compare("in mid-period");
  end

endmodule

bind tme_rst_sync tme_tb_rst_sync_check u_reset_sync_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .rst_n_sync (rst_n_sync)
);

`endif
