// Tag-matching slice reference model

package tme_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 256;
  localparam int BINS = 256;
  localparam int POOL_ENTRIES = 512;
  localparam int HOST_QUEUE = 256;
  localparam realtime NEVER = 1.0e18;

  // record types
  localparam bit [3:0] REC_HEADER = 4'd1;
  localparam bit [3:0] REC_POST = 4'd2;
  localparam bit [3:0] REC_FLUSHED_MESSAGE = 4'd3;
  localparam bit [3:0] REC_FLUSHED_RECEIVE = 4'd4;
  localparam bit [3:0] REC_FLUSH_DONE = 4'd5;
  localparam bit [3:0] REC_CONFIG_READ = 4'd6;
  localparam bit [3:0] REC_CONFIG_WRITE = 4'd7;
  localparam bit [3:0] REC_INVALID = 4'd8;

  // slot modes
  localparam bit [1:0] MODE_OFF = 2'd0;
  localparam bit [1:0] MODE_RELAXED = 2'd1;
  localparam bit [1:0] MODE_STRICT = 2'd2;
  localparam bit [1:0] MODE_DRAINING = 2'd3;

  // shared resource that a held operation may take once its slot has switched
  localparam int RESOURCE_NONE = 0;
  localparam int RESOURCE_BIN = 1;
  localparam int RESOURCE_POOL = 2;

  typedef enum int {
    KIND_HEADER,
    KIND_POST,
    KIND_CONFIG_WRITE,
    KIND_CONFIG_READ,
    KIND_INVALID
  } op_kind_e;

  typedef enum int {
    EXP_OPERATION,
    EXP_FLUSH_STRICT,
    EXP_FLUSH_RELAXED,
    EXP_FLUSH_DONE,
    EXP_CONFIG_READ,
    EXP_CONFIG_WRITE,
    EXP_INVALID
  } expect_kind_e;

  // slot word as a record may show it
  typedef struct {
    bit [1:0] mode;
    bit [1:0] next;
    bit [7:0] salt;
    bit       flag;
    bit       flag_known;
    int       count;
    int       prq_length;
    int       umq_length;
    bit       pristine;
  } slot_view_t;

  // hash of a relaxed key
  function automatic bit [7:0] bin_of(bit [15:0] context_id, bit [23:0] source, bit [31:0] tag, bit [7:0] salt);
    return context_id[7:0] ^ context_id[15:8] ^ source[7:0] ^ source[15:8] ^ source[23:16]
         ^ tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ tag[31:24] ^ salt;
  endfunction

  // words as the ports carry them
  function automatic bit [127:0] header_word(bit [15:0] context_id, bit [23:0] source, bit [31:0] tag,
                                             bit [31:0] handle, bit [3:0] opcode);
    bit [127:0] word;
    word = '0;
    word[15:0] = context_id;
    word[39:16] = source;
    word[71:40] = tag;
    word[103:72] = handle;
    word[107:104] = opcode;
    return word;
  endfunction

  function automatic bit [127:0] post_word(bit [15:0] context_id, bit [23:0] source, bit [31:0] tag,
                                           bit [31:0] handle, bit any_source, bit any_tag);
    bit [127:0] word;
    word = '0;
    word[15:0] = context_id;
    word[39:16] = source;
    word[71:40] = tag;
    word[103:72] = handle;
    word[104] = any_source;
    word[105] = any_tag;
    word[127:124] = 4'd1;
    return word;
  endfunction

  function automatic bit [127:0] config_write_word(bit [7:0] slot, bit [1:0] mode, bit [7:0] salt, bit clear_flag);
    bit [127:0] word;
    word = '0;
    word[7:0] = slot;
    word[9:8] = mode;
    word[17:10] = salt;
    word[18] = clear_flag;
    word[127:124] = 4'd2;
    return word;
  endfunction

  function automatic bit [127:0] config_read_word(bit [7:0] slot);
    bit [127:0] word;
    word = '0;
    word[7:0] = slot;
    word[127:124] = 4'd3;
    return word;
  endfunction

  typedef class tme_record_expect;

  // one accepted operation
  class tme_op;
    int          id;
    bit          from_host;
    op_kind_e    kind;
    bit [127:0]  word;
    int          stream_index;
    int          epoch;
    int          host_generation;
    realtime     accept_time;
    realtime     evidence_time;
    bit          evidenced;
    int          seq_seen;
    bit          seq_reported;
    bit          optional;
    bit          unordered;
    bit          to_firmware;
    bit          accepted;

    // held while its slot drains, until a record or the flush-done record decides on which side of the switch it
    // entered
    bit          undecided;
    tme_record_expect conditional;
    int          resource;
    int          resource_table;
    int          resource_bin;
    int          snap_stable;
    int          snap_extra;
    bit          snap_taken;

    function new(int id, bit from_host, bit [127:0] value);
      this.id = id;
      this.from_host = from_host;
      this.seq_seen = -1;
      this.evidence_time = NEVER;
      set_word(value);
    endfunction

    // keep the kind in step with the word
    function void set_word(bit [127:0] value);
      word = value;
      if (!from_host)
        kind = KIND_HEADER;
      else if (value[127:124] == 4'd1)
        kind = KIND_POST;
      else if (value[127:124] == 4'd2)
        kind = KIND_CONFIG_WRITE;
      else if (value[127:124] == 4'd3)
        kind = KIND_CONFIG_READ;
      else
        kind = KIND_INVALID;
    endfunction

    function bit [15:0] context_id();
      return word[15:0];
    endfunction

    function bit [23:0] source();
      return word[39:16];
    endfunction

    function bit [31:0] tag();
      return word[71:40];
    endfunction

    function bit [31:0] handle();
      return word[103:72];
    endfunction

    function bit any_source();
      return kind == KIND_POST && word[104];
    endfunction

    function bit any_tag();
      return kind == KIND_POST && word[105];
    endfunction

    function int slot();
      if (kind == KIND_HEADER || kind == KIND_POST || kind == KIND_CONFIG_WRITE || kind == KIND_CONFIG_READ)
        return int'(word[7:0]);
      return -1;
    endfunction

    function bit counted();
      return kind == KIND_HEADER || kind == KIND_POST;
    endfunction

    function string describe();
      return $sformatf("%s op %0d (stream index %0d, word %h)", from_host ? "host" : "header",
                       id, stream_index, word);
    endfunction
  endclass

  // stored relaxed entries of one key in one bin
  class tme_group;
    bit [71:0] key;
    int        table_id;
    int        bin;
    int        slot;
    tme_op     entries[$];
    int        claims;
    int        flushes;
    bit        leaving;

    function int effective();
      return entries.size() - claims;
    endfunction

    function int find(bit [31:0] wanted);
      foreach (entries[i])
        if (entries[i].handle() == wanted)
          return i;
      return -1;
    endfunction
  endclass

  // expected match result
  class tme_match_expect;
    bit        engine;
    bit        made_by_post;
    bit        either_maker;
    tme_op     header_op;
    tme_op     post_op;
    tme_group  group;
    bit [15:0] context_id;
    bit        done;

    function string describe();
      return $sformatf("%s match of context %h, receive %s, message %s%s",
                       engine ? "strict" : "relaxed", context_id,
                       post_op != null ? $sformatf("%0d", post_op.id) : "from a group",
                       header_op != null ? $sformatf("%0d", header_op.id) : "from a group",
                       either_maker ? " (either maker)" : (made_by_post ? " (made by receive)" : " (made by header)"));
    endfunction
  endclass

  // expected exception record
  class tme_record_expect;
    expect_kind_e kind;
    int           queue_id;
    int           window;
    bit [3:0]     record_type;
    tme_op        op;
    bit [3:0]     reasons;
    tme_group     group;
    int           flush_order;
    bit           engine;
    slot_view_t   views[$];
    bit [1:0]     refused_allowed;
    bit           conditional;
    bit           done;

    function string describe();
      string text;
      text = $sformatf("record type %0d for slot %0d (window %0d)", record_type, queue_id, window);
      if (op != null)
        text = {text, " of ", op.describe()};
      if (kind == EXP_FLUSH_RELAXED && group != null)
        text = {text, $sformatf(" from relaxed key %h", group.key)};
      if (conditional)
        text = {text, " if it entered before the flush end"};
      return text;
    endfunction
  endclass

  // queues in their own objects, because Verilator loses entries of a queue held in an array of queues
  class tme_record_list;
    tme_record_expect items[$];
  endclass

  class tme_group_list;
    tme_group items[$];
  endclass

  class tme_match_list;
    tme_match_expect items[$];
  endclass

  // one drain of a slot
  class tme_window;
    int       slot;
    bit       engine;
    bit       closed;
    int       flush_records;
    int       flush_records_seen;
    realtime  start_time;

    // A drain after a full bin or pool flushes nothing until a configuration write of its slot confirms it. Until
    // then the slot word keeps its count and lists.
    bit       confirmed;
    int       count;
    int       prq_length;
    int       umq_length;
  endclass

  class tme_slot;
    bit [1:0]  mode;
    bit [1:0]  next;
    bit [7:0]  salt;
    bit        flag;
    bit        flag_unknown;
    int        count;
    bit        pristine;
    tme_op     prq[$];
    tme_op     umq[$];
    bit        draining;
    tme_window window;
    int        window_id;
    tme_op     held[$];
    tme_op     last_op;

    function new();
      pristine = 1;
    endfunction
  endclass

  class tme_model;
    int               ways;
    realtime          core_period;
    int               errors;
    int               bench_errors;
    int               max_messages;
    int               messages;

    tme_slot          slots[SLOTS];
    tme_group_list    table_bins[2][BINS];
    int               pool_used;
    int               pool_leaving;
    tme_window        windows[int];
    int               window_count;
    int               open_flush[2];

    tme_record_list   record_queue[SLOTS + 1];
    tme_match_list    match_queue[2][2];
    tme_match_expect  match_by_op[int];
    int               last_maker_index[2][2];

    tme_op            ops[int];
    tme_op            epoch_headers[$];
    tme_op            epoch_host[$];
    int               epoch;
    int               host_generation;
    int               stream_count[2];
    int               watermark[2];
    int               flush_done_order[$];

    int               matches_seen;
    int               records_seen;
    bit               trace;

    // operations of draining slots not yet placed before or after the switch, and match results that wait for them
    tme_op            open_ops[$];
    tme_op            replaying;
    bit [95:0]        held_results[$];
    realtime          held_result_times[$];
    realtime          result_time;

    function new(int ways, realtime core_period);
      this.ways = ways;
      trace = $test$plusargs("trace");
      this.core_period = core_period;
      max_messages = 30;
      for (int s = 0; s < SLOTS; s++)
        slots[s] = new();
      for (int q = 0; q <= SLOTS; q++)
        record_queue[q] = new();
      for (int t = 0; t < 2; t++)
        for (int b = 0; b < BINS; b++)
          table_bins[t][b] = new();
      for (int e = 0; e < 2; e++)
        for (int k = 0; k < 2; k++)
          match_queue[e][k] = new();
      open_flush[0] = -1;
      open_flush[1] = -1;
      watermark[0] = -1;
      watermark[1] = -1;
      last_maker_index = '{'{-1, -1}, '{-1, -1}};
    endfunction

    // report a fault seen at the ports
    function void fail(string text);
      errors++;
      if (messages < max_messages)
        $display("ERROR at %0t ns: %s", $realtime, text);
      messages++;
    endfunction

    // report a stimulus that leaves the outcome open
    function void bench_fail(string text);
      bench_errors++;
      errors++;
      $display("ERROR at %0t ns: bench stimulus leaves the outcome open: %s", $realtime, text);
    endfunction

    // clear everything on core reset
    function void reset_core();
      check_sequence();
      if (held_results.size() > 0)
        bench_fail($sformatf("core reset while %0d match results wait for a flush-done record", held_results.size()));
      held_results.delete();
      held_result_times.delete();
      foreach (open_ops[i])
        open_ops[i].undecided = 0;
      open_ops.delete();
      for (int s = 0; s < SLOTS; s++)
        slots[s] = new();
      for (int t = 0; t < 2; t++)
        for (int b = 0; b < BINS; b++)
          table_bins[t][b] = new();
      pool_used = 0;
      pool_leaving = 0;
      open_flush[0] = -1;
      open_flush[1] = -1;
      for (int q = 0; q <= SLOTS; q++)
        record_queue[q] = new();
      for (int e = 0; e < 2; e++)
        for (int m = 0; m < 2; m++)
          match_queue[e][m] = new();
      match_by_op.delete();
      last_maker_index = '{'{-1, -1}, '{-1, -1}};
      foreach (windows[w])
        windows[w].closed = 1;
      epoch_headers.delete();
      epoch_host.delete();
      epoch++;
      host_generation++;
      flush_done_order.delete();
    endfunction

    // mark host words that a host reset may have dropped
    function void reset_host();
      foreach (epoch_host[k]) begin
        tme_op w;
        w = epoch_host[k];
        if (w.evidenced || w.host_generation != host_generation || w.stream_index <= watermark[1])
          continue;
        w.optional = 1;
        if (w.kind == KIND_CONFIG_WRITE || (w.kind == KIND_POST && (!w.to_firmware || w.undecided)))
          bench_fail($sformatf("host reset with a state-changing word in flight: %s", w.describe()));
      end
      host_generation++;
    endfunction

    // note that an output shows an operation issued
    function void evidence(tme_op op);
      int stream;
      if (op == null)
        return;
      stream = op.from_host;
      if (!op.evidenced) begin
        op.evidenced = 1;
        op.evidence_time = result_time > 0.0 ? result_time : $realtime;
      end
      if (op.epoch == epoch && op.stream_index > watermark[stream])
        watermark[stream] = op.stream_index;
    endfunction

    // true when every earlier operation of the other stream on this slot has issued
    function bit slot_free_for(int slot_index, bit host_side);
      tme_op last;
      last = slots[slot_index].last_op;
      if (last == null || last.from_host == host_side || last.epoch != epoch)
        return 1;
      return last.stream_index <= watermark[last.from_host];
    endfunction

    // accept an operation at its port
    function void accept(tme_op op);
      int slot_index;
      op.accepted = 1;
      op.accept_time = $realtime;
      op.epoch = epoch;
      op.host_generation = host_generation;
      op.stream_index = stream_count[op.from_host];
      stream_count[op.from_host]++;
      ops[op.id] = op;
      if (op.from_host)
        epoch_host.push_back(op);
      else
        epoch_headers.push_back(op);
      slot_index = op.slot();

      // a fence has one outcome whatever its order against headers of its slot, so it takes no place in that order
      if (slot_index >= 0 && op.kind == KIND_CONFIG_WRITE && slots[slot_index].window != null
          && !slots[slot_index].window.confirmed)
        slot_index = -1;
      if (slot_index >= 0) begin
        if (!op.unordered && !slot_free_for(slot_index, op.from_host)
            && !slots[slot_index].last_op.unordered)
          bench_fail($sformatf("%s follows %s on slot %0d with no sign that it issued",
                               op.describe(), slots[slot_index].last_op.describe(), slot_index));
        slots[slot_index].last_op = op;
      end
      process(op);
    endfunction

    function void process(tme_op op);
      case (op.kind)
        KIND_HEADER: process_header(op);
        KIND_POST: process_post(op);
        KIND_CONFIG_WRITE: process_config_write(op);
        KIND_CONFIG_READ: process_config_read(op);
        default: process_invalid(op);
      endcase
    endfunction

    // queue an expected record
    function tme_record_expect add_record(expect_kind_e expect_kind, int queue, bit [3:0] rtype, tme_op owner);
      tme_record_expect expect_item;
      tme_record_list list;
      expect_item = new();
      expect_item.kind = expect_kind;
      expect_item.queue_id = queue;
      expect_item.record_type = rtype;
      expect_item.op = owner;
      expect_item.refused_allowed = 2'b01;
      if (queue < SLOTS && slots[queue].draining)
        expect_item.window = slots[queue].window_id;
      list = record_queue[queue];
      list.items.push_back(expect_item);
      return expect_item;
    endfunction

    // send an operation to firmware
    function void to_firmware(tme_op op, bit [3:0] allowed);
      tme_record_expect expect_item;
      tme_slot s;
      s = slots[op.slot()];
      expect_item = add_record(EXP_OPERATION, op.slot(), op.kind == KIND_HEADER ? REC_HEADER : REC_POST, op);
      expect_item.reasons = allowed;
      op.to_firmware = 1;

      // a word that a reset may have dropped leaves the flag open
      if (op.optional && !s.flag)
        s.flag_unknown = 1;
      else
        set_flag(s);
    endfunction

    function void set_flag(tme_slot s);
      s.flag = 1;
      s.flag_unknown = 0;
    endfunction

    // header port; a refused header keeps reason 3 in every mode
    function void process_header(tme_op op);
      tme_slot s;
      s = slots[op.slot()];
      if (s.draining)
        hold(op);
      else if (op.word[107:104] != 4'd0)
        to_firmware(op, 4'b1000);
      else if (s.mode == MODE_OFF)
        to_firmware(op, 4'b0001);
      else if (s.mode == MODE_RELAXED)
        relaxed_operation(op, 0);
      else if (s.mode == MODE_STRICT)
        strict_header(op);
      else
        fail("model reached draining mode without a drain");
    endfunction

    // posted receive
    function void process_post(tme_op op);
      tme_slot s;
      s = slots[op.slot()];
      if (s.draining)
        hold(op);
      else if (s.mode == MODE_OFF)
        to_firmware(op, 4'b0001);
      else if (s.mode == MODE_RELAXED) begin
        if (op.any_source() || op.any_tag())
          to_firmware(op, 4'b1000);
        else
          relaxed_operation(op, 1);
      end else
        strict_post(op);
    endfunction

    // Hold an operation of a draining slot. It entered either before the flush end, so that its record shows the
    // drain, or after it, so that the slot's new mode handles it; its record or the flush-done record decides which.
    function void hold(tme_op op);
      tme_slot s;
      tme_record_expect expect_item;
      s = slots[op.slot()];
      if (op.kind == KIND_CONFIG_WRITE && s.window != null && !s.window.confirmed) begin
        confirm_drain(op);
        return;
      end
      if (op.unordered)
        bench_fail($sformatf("%s has no known order against the flush end of slot %0d", op.describe(), op.slot()));
      case (op.kind)
        KIND_HEADER, KIND_POST: begin
          expect_item = add_record(EXP_OPERATION, op.slot(), op.kind == KIND_HEADER ? REC_HEADER : REC_POST, op);
          expect_item.reasons = op.kind == KIND_HEADER && op.word[107:104] != 4'd0 ? 4'b1000 : 4'b0010;
        end
        KIND_CONFIG_READ: begin
          expect_item = add_record(EXP_CONFIG_READ, op.slot(), REC_CONFIG_READ, op);
          expect_item.views.push_back(view_of(s));
        end
        default: begin
          expect_item = add_record(EXP_CONFIG_WRITE, op.slot(), REC_CONFIG_WRITE, op);
          expect_item.views.push_back(view_of(s));
          expect_item.refused_allowed = 2'b10;
        end
      endcase
      expect_item.conditional = 1;
      op.conditional = expect_item;
      op.undecided = 1;
      take_snapshot(op);
      s.held.push_back(op);
      open_ops.push_back(op);
    endfunction

    // The first configuration write of a slot that drains after a full bin or pool is refused and confirms the drain.
    // Every held word of the host stream entered ahead of it, so it and every operation held before it go to firmware
    // before the flush end. Headers held after the last such word keep an open order against the write.
    function void confirm_drain(tme_op op);
      tme_slot s;
      tme_record_expect expect_item;
      int last_host;
      s = slots[op.slot()];
      expect_item = add_record(EXP_CONFIG_WRITE, op.slot(), REC_CONFIG_WRITE, op);
      expect_item.views.push_back(view_of(s));
      expect_item.refused_allowed = 2'b10;
      s.window.confirmed = 1;
      s.window.start_time = op.accept_time;
      if (trace)
        $display("%t model: %s confirms the drain of slot %0d (window %0d)", $realtime, op.describe(), op.slot(),
                 s.window_id);
      last_host = -1;
      foreach (s.held[i])
        if (s.held[i].from_host)
          last_host = i;
      for (int i = 0; i <= last_host; i++) begin
        tme_op w;
        w = s.held[i];
        if (!w.undecided)
          continue;
        w.conditional.conditional = 0;
        decide_before_switch(w);
      end
    endfunction

    // Note the shared state that a held operation would find in the new mode, as it stands at its arrival, because
    // other slots may change it before the operation is decided.
    function void take_snapshot(tme_op op);
      tme_slot s;
      int resource;
      int table_id;
      int bin_index;
      s = slots[op.slot()];
      resource = RESOURCE_NONE;
      table_id = 0;
      bin_index = 0;
      if ((op.kind == KIND_HEADER && op.word[107:104] == 4'd0) || op.kind == KIND_POST) begin
        if (s.next == MODE_RELAXED && !op.any_source() && !op.any_tag()) begin
          resource = RESOURCE_BIN;
          table_id = op.kind == KIND_POST ? 0 : 1;
          bin_index = bin_of(op.context_id(), op.source(), op.tag(), s.salt);
        end else if (s.next == MODE_STRICT)
          resource = RESOURCE_POOL;
      end

      // an operation held again by the next drain keeps the state of its arrival
      if (op.snap_taken) begin
        if (resource == RESOURCE_NONE || (resource == op.resource && table_id == op.resource_table
                                          && bin_index == op.resource_bin)) begin
          op.resource = resource;
          return;
        end
        bench_fail($sformatf("%s is held by a second drain of slot %0d into another mode or salt", op.describe(),
                             op.slot()));
      end
      op.snap_taken = 1;
      op.resource = resource;
      op.resource_table = table_id;
      op.resource_bin = bin_index;
      op.snap_stable = 0;
      op.snap_extra = 0;
      if (resource == RESOURCE_BIN) begin
        tme_group_list bin_list;
        bin_list = table_bins[table_id][bin_index];
        foreach (bin_list.items[i]) begin
          tme_group g;
          g = bin_list.items[i];
          if (g.slot == op.slot())
            continue;
          if (g.leaving)
            op.snap_extra += g.entries.size();
          else
            op.snap_stable += g.effective();
        end
        op.snap_extra += open_claims(RESOURCE_BIN, table_id, bin_index, op.slot());
      end else if (resource == RESOURCE_POOL) begin
        int own_leaving;
        own_leaving = 0;
        if (s.window != null && s.window.engine)
          own_leaving = s.window.flush_records - s.window.flush_records_seen;
        op.snap_stable = pool_used - s.prq.size() - s.umq.size();
        op.snap_extra = pool_leaving - own_leaving + open_claims(RESOURCE_POOL, 0, 0, op.slot());
      end
    endfunction

    // held operations of other slots that may take a place in a bin or the pool
    function int open_claims(int resource, int table_id, int bin_index, int other_than);
      int n;
      n = 0;
      foreach (open_ops[i]) begin
        tme_op w;
        w = open_ops[i];
        if (w.slot() != other_than && w.resource == resource
            && (resource == RESOURCE_POOL || (w.resource_table == table_id && w.resource_bin == bin_index)))
          n++;
      end
      return n;
    endfunction

    // entries of a bin that an operation finds, and those whose presence is open
    function void bin_room(tme_op op, int table_id, int bin_index, output int stable, output int open_count);
      if (replaying == op && op.resource == RESOURCE_BIN && op.resource_table == table_id
          && op.resource_bin == bin_index) begin
        tme_group_list bin_list;
        bin_list = table_bins[table_id][bin_index];
        stable = op.snap_stable;
        foreach (bin_list.items[i])
          if (bin_list.items[i].slot == op.slot() && !bin_list.items[i].leaving)
            stable += bin_list.items[i].effective();
        open_count = op.snap_extra;
      end else
        bin_use(table_id, bin_index, stable, open_count);
    endfunction

    function void pool_room(tme_op op, output int used, output int open_count);
      if (replaying == op && op.resource == RESOURCE_POOL) begin
        used = op.snap_stable + slots[op.slot()].prq.size() + slots[op.slot()].umq.size();
        open_count = op.snap_extra;
      end else begin
        used = pool_used;
        open_count = pool_leaving + open_claims(RESOURCE_POOL, 0, 0, -1);
      end
    endfunction

    // relaxed lookup, then remove or insert
    function void relaxed_operation(tme_op op, bit is_post);
      tme_slot s;
      int search_table;
      int insert_table;
      int bin_index;
      bit [71:0] op_key;
      tme_group found;
      tme_match_expect expect_item;
      int stable;
      int leaving;
      tme_group_list search_list;
      tme_group_list insert_list;
      found = null;
      s = slots[op.slot()];
      search_table = is_post ? 1 : 0;
      insert_table = is_post ? 0 : 1;
      bin_index = bin_of(op.context_id(), op.source(), op.tag(), s.salt);
      op_key = op.word[71:0];
      search_list = table_bins[search_table][bin_index];
      insert_list = table_bins[insert_table][bin_index];
      foreach (search_list.items[i]) begin
        tme_group g;
        g = search_list.items[i];
        if (g.key == op_key && !g.leaving && g.effective() > 0) begin
          found = g;
          break;
        end
      end
      if (found != null) begin
        found.claims++;
        s.count--;
        expect_item = new();
        expect_item.engine = 0;
        expect_item.made_by_post = is_post;
        expect_item.group = found;
        expect_item.context_id = op.context_id();
        if (is_post)
          expect_item.post_op = op;
        else
          expect_item.header_op = op;
        if (op.unordered && found.entries.size() == 1 && found.entries[0].unordered && found.claims == 1) begin
          expect_item.either_maker = 1;
          if (is_post)
            expect_item.header_op = found.entries[0];
          else
            expect_item.post_op = found.entries[0];
        end
        add_match(expect_item);
        return;
      end
      bin_room(op, insert_table, bin_index, stable, leaving);
      if (stable < ways && stable + leaving >= ways)
        bench_fail($sformatf("bin %0d holds entries of a draining slot or may get some of held operations, so it may or may not be full for %s",
                             bin_index, op.describe()));
      if (stable >= ways) begin
        start_drain(op.slot(), op, MODE_RELAXED, 1'b0);
        to_firmware(op, 4'b0100);
        return;
      end
      begin
        tme_group g;
        g = null;
        foreach (insert_list.items[i]) begin
          tme_group candidate;
          candidate = insert_list.items[i];
          if (candidate.key == op_key && !candidate.leaving) begin
            g = candidate;
            break;
          end
        end
        if (g == null) begin
          g = new();
          g.key = op_key;
          g.table_id = insert_table;
          g.bin = bin_index;
          g.slot = op.slot();
          insert_list.items.push_back(g);
        end
        g.entries.push_back(op);
        s.count++;
      end
    endfunction

    // strict header walks the posted-receive list
    function void strict_header(tme_op op);
      tme_slot s;
      s = slots[op.slot()];
      foreach (s.prq[i]) begin
        tme_op e;
        e = s.prq[i];
        if (e.context_id() == op.context_id() && (e.any_source() || e.source() == op.source())
            && (e.any_tag() || e.tag() == op.tag())) begin
          s.prq.delete(i);
          pool_used--;
          strict_match(op, e, 0);
          return;
        end
      end
      strict_append(op, 1'b1);
    endfunction

    // strict receive walks the unexpected list
    function void strict_post(tme_op op);
      tme_slot s;
      s = slots[op.slot()];
      foreach (s.umq[i]) begin
        tme_op e;
        e = s.umq[i];
        if (e.context_id() == op.context_id() && (op.any_source() || e.source() == op.source())
            && (op.any_tag() || e.tag() == op.tag())) begin
          s.umq.delete(i);
          pool_used--;
          strict_match(e, op, 1);
          return;
        end
      end
      strict_append(op, 1'b0);
    endfunction

    function void strict_append(tme_op op, bit unexpected);
      int used;
      int open_count;
      pool_room(op, used, open_count);
      if (used < POOL_ENTRIES && used + open_count >= POOL_ENTRIES)
        bench_fail($sformatf("the pool holds entries of a draining slot or may get some of held operations, so it may or may not be full for %s",
                             op.describe()));
      if (used >= POOL_ENTRIES) begin
        start_drain(op.slot(), op, MODE_STRICT, 1'b0);
        to_firmware(op, 4'b0100);
        return;
      end
      if (unexpected)
        slots[op.slot()].umq.push_back(op);
      else
        slots[op.slot()].prq.push_back(op);
      pool_used++;
    endfunction

    function void strict_match(tme_op message, tme_op receive, bit by_receive);
      tme_match_expect expect_item;
      expect_item = new();
      expect_item.engine = 1;
      expect_item.made_by_post = by_receive;
      expect_item.header_op = message;
      expect_item.post_op = receive;
      expect_item.context_id = message.context_id();
      expect_item.either_maker = message.unordered && receive.unordered;
      add_match(expect_item);
    endfunction

    function void add_match(tme_match_expect expect_item);
      tme_match_list list;
      tme_op maker;
      if (expect_item.either_maker) begin
        match_by_op[expect_item.header_op.id] = expect_item;
        match_by_op[expect_item.post_op.id] = expect_item;
      end else begin
        int position;
        maker = expect_item.made_by_post ? expect_item.post_op : expect_item.header_op;
        match_by_op[maker.id] = expect_item;
        list = match_queue[expect_item.engine][expect_item.made_by_post];

        // a held operation decided late takes its place in the order of its stream
        position = list.items.size();
        while (position > 0 && maker_index(list.items[position - 1]) > maker.stream_index)
          position--;
        list.items.insert(position, expect_item);
      end
    endfunction

    function int maker_index(tme_match_expect e);
      return e.made_by_post ? e.post_op.stream_index : e.header_op.stream_index;
    endfunction

    // start draining a slot and queue its flush
    function void start_drain(int drain_slot, tme_op cause, bit [1:0] next_mode, bit confirmed);
      tme_slot s;
      tme_window w;
      tme_record_expect expect_item;
      int order;
      s = slots[drain_slot];
      w = new();
      w.slot = drain_slot;
      w.engine = s.mode == MODE_STRICT;
      w.start_time = cause.accept_time;
      w.confirmed = confirmed;
      w.count = s.count;
      w.prq_length = s.prq.size();
      w.umq_length = s.umq.size();
      window_count++;
      windows[window_count] = w;
      s.window = w;
      s.window_id = window_count;
      s.draining = 1;
      s.mode = MODE_DRAINING;
      s.next = next_mode;
      if (trace)
        $display("%t model: slot %0d drains into mode %0d (window %0d%s) after %s", $realtime, drain_slot, next_mode,
                 window_count, confirmed ? "" : ", waits for a fence", cause.describe());
      if (!w.engine) begin
        for (int t = 0; t < 2; t++)
          for (int b = 0; b < BINS; b++)
            foreach (table_bins[t][b].items[i]) begin
              tme_group g;
              tme_group_list bin_list;
              bin_list = table_bins[t][b];
              g = bin_list.items[i];
              if (g.slot == drain_slot && !g.leaving) begin
                g.leaving = 1;
                g.flushes = g.effective();
                for (int k = 0; k < g.flushes; k++) begin
                  expect_item = add_record(EXP_FLUSH_RELAXED, drain_slot, t == 0 ? REC_FLUSHED_RECEIVE : REC_FLUSHED_MESSAGE, null);
                  expect_item.group = g;
                  w.flush_records++;
                end
              end
            end
      end else begin
        order = 0;
        foreach (s.prq[i]) begin
          expect_item = add_record(EXP_FLUSH_STRICT, drain_slot, REC_FLUSHED_RECEIVE, s.prq[i]);
          expect_item.flush_order = order++;
        end
        foreach (s.umq[i]) begin
          expect_item = add_record(EXP_FLUSH_STRICT, drain_slot, REC_FLUSHED_MESSAGE, s.umq[i]);
          expect_item.flush_order = order++;
        end
        w.flush_records = order;
        pool_used -= order;
        pool_leaving += order;
        s.prq.delete();
        s.umq.delete();
      end
      expect_item = add_record(EXP_FLUSH_DONE, drain_slot, REC_FLUSH_DONE, null);
      expect_item.engine = w.engine;
    endfunction

    // slot word as it stands
    function slot_view_t view_of(tme_slot s);
      slot_view_t v;
      v.mode = s.mode;
      v.next = s.next;
      v.salt = s.salt;
      v.flag = s.flag;
      v.flag_known = !s.flag_unknown;
      v.count = s.count;
      v.prq_length = s.prq.size();
      v.umq_length = s.umq.size();
      v.pristine = s.pristine;

      // Mid-flush the count, the lists and a clear flag are open. A held header or receive sets the flag if this
      // word is read before the flush end, because it then went to firmware too.
      if (s.draining && s.window != null && !s.window.confirmed) begin
        v.count = s.window.count;
        v.prq_length = s.window.prq_length;
        v.umq_length = s.window.umq_length;
      end else if (s.draining) begin
        v.count = -1;
        v.prq_length = -1;
        v.umq_length = -1;
      end
      if (s.draining) begin
        v.flag_known = s.flag && !s.flag_unknown;
        foreach (s.held[i])
          if ((s.held[i].kind == KIND_HEADER || s.held[i].kind == KIND_POST) && !s.held[i].optional)
            v.flag_known = 1;
        if (v.flag_known)
          v.flag = 1;
        v.pristine = 0;
      end
      return v;
    endfunction

    function void process_config_read(tme_op op);
      tme_record_expect expect_item;
      tme_slot s;
      s = slots[op.slot()];
      if (s.draining) begin
        hold(op);
        return;
      end
      expect_item = add_record(EXP_CONFIG_READ, op.slot(), REC_CONFIG_READ, op);
      expect_item.views.push_back(view_of(s));
    endfunction

    function void process_config_write(tme_op op);
      tme_record_expect expect_item;
      tme_record_list list;
      tme_slot s;
      bit [1:0] new_mode;
      bit [7:0] new_salt;
      bit clear_bit;
      slot_view_t v;
      s = slots[op.slot()];
      new_mode = op.word[9:8];
      new_salt = op.word[17:10];
      clear_bit = op.word[18];
      if (s.draining) begin
        hold(op);
        return;
      end
      if (s.mode == MODE_OFF) begin
        if (new_mode == MODE_DRAINING) begin
          expect_item = add_record(EXP_CONFIG_WRITE, op.slot(), REC_CONFIG_WRITE, op);
          expect_item.views.push_back(view_of(s));
          expect_item.refused_allowed = 2'b10;
          return;
        end
        if (new_mode == MODE_OFF) begin
          s.salt = new_salt;
          if (clear_bit) begin
            s.flag = 0;
            s.flag_unknown = 0;
          end
        end else if (!s.flag) begin
          if (s.flag_unknown)
            bench_fail("enabling write while the firmware flag is open");
          s.mode = new_mode;
          s.salt = new_salt;
          s.flag = 0;
          s.flag_unknown = 0;
          s.count = 0;
          s.pristine = 0;
        end else begin
          expect_item = add_record(EXP_CONFIG_WRITE, op.slot(), REC_CONFIG_WRITE, op);
          expect_item.views.push_back(view_of(s));
          expect_item.refused_allowed = 2'b10;
          return;
        end
        expect_item = add_record(EXP_CONFIG_WRITE, op.slot(), REC_CONFIG_WRITE, op);
        expect_item.views.push_back(view_of(s));
        return;
      end

      // a write in a hardware mode starts a drain into the written mode and salt, where mode 3 counts as off, and
      // leaves bit 18 unapplied
      v = view_of(s);
      s.salt = new_salt;
      start_drain(op.slot(), op, new_mode == MODE_DRAINING ? MODE_OFF : new_mode, 1'b1);
      v.mode = MODE_DRAINING;
      v.next = s.next;
      v.salt = new_salt;
      expect_item = new();
      expect_item.kind = EXP_CONFIG_WRITE;
      expect_item.queue_id = op.slot();
      expect_item.record_type = REC_CONFIG_WRITE;
      expect_item.op = op;
      expect_item.window = s.window_id;
      expect_item.refused_allowed = 2'b01;
      expect_item.views.push_back(v);
      list = record_queue[op.slot()];
      list.items.push_back(expect_item);
    endfunction

    function void process_invalid(tme_op op);
      void'(add_record(EXP_INVALID, SLOTS, REC_INVALID, op));
    endfunction

    // compare a slot word with a view
    function bit view_matches(slot_view_t v, bit [63:0] word);
      bit prq_valid;
      bit umq_valid;
      if (word[63] != 1'b0 || word[62:61] != v.next)
        return 0;
      if (word[1:0] != v.mode)
        return 0;
      if (word[9:2] != v.salt)
        return 0;
      if (v.flag_known && word[60] != v.flag)
        return 0;
      if (v.count >= 0 && word[59:48] != 12'(v.count))
        return 0;
      prq_valid = word[28];
      umq_valid = word[47];
      if (v.prq_length >= 0) begin
        if (prq_valid != (v.prq_length > 0))
          return 0;
        if (v.prq_length == 1 && word[18:10] != word[27:19])
          return 0;
        if (v.prq_length > 1 && word[18:10] == word[27:19])
          return 0;
      end
      if (v.umq_length >= 0) begin
        if (umq_valid != (v.umq_length > 0))
          return 0;
        if (v.umq_length == 1 && word[37:29] != word[46:38])
          return 0;
        if (v.umq_length > 1 && word[37:29] == word[46:38])
          return 0;
      end
      if (v.pristine && word[47:10] != '0)
        return 0;
      return 1;
    endfunction

    function string view_text(slot_view_t v);
      return $sformatf("mode %0d next %0d salt %h flag %s count %0d lists %0d/%0d%s", v.mode, v.next, v.salt,
                       v.flag_known ? $sformatf("%0d", v.flag) : "any", v.count, v.prq_length, v.umq_length,
                       v.pristine ? " pristine" : "");
    endfunction

    // operation fields of records 1 to 4
    function bit op_fields_match(tme_op op, bit [127:0] record);
      if (record[103:0] != op.word[103:0])
        return 0;
      if (record[120] != op.any_source() || record[121] != op.any_tag())
        return 0;
      return 1;
    endfunction

    // does a record fit one expectation (checks only, no side effects)
    function bit fits(tme_record_expect e, bit [127:0] record);
      if (record[127:124] != e.record_type)
        return 0;
      case (e.kind)
        EXP_OPERATION: begin
          if (!op_fields_match(e.op, record))
            return 0;
          if (!e.reasons[record[123:122]])
            return 0;
          return 1;
        end
        EXP_FLUSH_STRICT:
          return op_fields_match(e.op, record) && record[123:122] == 2'd0;
        EXP_FLUSH_RELAXED: begin
          int i;
          if (record[71:0] != e.group.key || record[123:120] != 4'd0)
            return 0;
          i = e.group.find(record[103:72]);
          if (i < 0)
            return 0;
          return record[103:0] == e.group.entries[i].word[103:0];
        end
        EXP_FLUSH_DONE:
          return record[7:0] == 8'(e.queue_id) && record[8] == e.engine && record[123:9] == '0;
        EXP_CONFIG_READ, EXP_CONFIG_WRITE: begin
          bit any;
          if (record[7:0] != 8'(e.queue_id))
            return 0;
          if (e.kind == EXP_CONFIG_READ && record[123:72] != '0)
            return 0;
          if (e.kind == EXP_CONFIG_WRITE && record[123:73] != '0)
            return 0;
          if (e.kind == EXP_CONFIG_WRITE && !e.refused_allowed[record[72]])
            return 0;
          any = 0;
          foreach (e.views[i])
            if (view_matches(e.views[i], record[71:8]))
              any = 1;
          return any;
        end
        EXP_INVALID:
          return record[119:0] == e.op.word[119:0] && record[123:120] == e.op.word[127:124];
        default:
          return 0;
      endcase
    endfunction

    // may this expectation be taken now, given the order rules of its window
    function bit eligible(tme_record_expect e);
      tme_window w;
      if (e.window == 0)
        return 1;
      w = windows[e.window];
      if (!w.confirmed && (e.kind == EXP_FLUSH_STRICT || e.kind == EXP_FLUSH_RELAXED || e.kind == EXP_FLUSH_DONE))
        return 0;
      if (e.kind == EXP_FLUSH_STRICT)
        return e.flush_order == w.flush_records_seen;
      if (e.kind == EXP_FLUSH_DONE)
        return w.flush_records_seen == w.flush_records;
      return 1;
    endfunction

    // check one exception record
    function void check_record(bit [127:0] record);
      int queue_id;
      tme_record_list list;
      tme_record_expect chosen;
      tme_record_expect head;
      chosen = null;
      records_seen++;
      case (record[127:124])
        REC_HEADER, REC_POST, REC_FLUSHED_MESSAGE, REC_FLUSHED_RECEIVE, REC_FLUSH_DONE, REC_CONFIG_READ,
        REC_CONFIG_WRITE:
          queue_id = record[7:0];
        REC_INVALID:
          queue_id = SLOTS;
        default: begin
          fail($sformatf("record of unknown type %h", record));
          return;
        end
      endcase
      list = record_queue[queue_id];
      while (list.items.size() > 0) begin
        tme_record_expect front;
        front = list.items[0];
        if (!front.done)
          break;
        list.items.delete(0);
      end
      if (list.items.size() == 0) begin
        fail($sformatf("unexpected record %h (type %0d, slot queue %0d empty)", record, record[127:124], queue_id));
        return;
      end
      // words that a reset may have dropped can be passed over
      head = null;
      foreach (list.items[i]) begin
        tme_record_expect e;
        e = list.items[i];
        if (e.done)
          continue;
        if (e.op == null || !e.op.optional || e.kind == EXP_FLUSH_STRICT || e.kind == EXP_FLUSH_RELAXED) begin
          head = e;
          break;
        end
        if (chosen == null && fits(e, record))
          chosen = e;
      end
      if (chosen == null && head != null) begin
        if (head.window == 0 || windows[head.window].closed) begin
          if (fits(head, record))
            chosen = head;
        end else begin
          foreach (list.items[i]) begin
            tme_record_expect e;
            e = list.items[i];
            if (e.done)
              continue;
            if (e.window != head.window && e.window != 0)
              break;
            if (e.window == head.window && eligible(e) && fits(e, record)) begin
              chosen = e;
              break;
            end
          end
        end
      end
      if (head == null)
        head = list.items[0];
      if (chosen == null) begin
        foreach (list.items[i]) begin
          tme_record_expect e;
          e = list.items[i];
          if (!e.done && (e.op == null || !e.op.optional)) begin
            head = e;
            break;
          end
        end
        fail($sformatf("record %h (type %0d) does not fit; next expected is %s", record, record[127:124],
                       head.describe()));
        foreach (head.views[v])
          $display("       expected slot word %s, got %h", view_text(head.views[v]), record[71:8]);
        if (messages < max_messages)
          foreach (list.items[i]) begin
            tme_record_expect e;
            e = list.items[i];
            if (i < 6)
              $display("       queue %0d: %s%s", i, e.describe(), e.done ? " (done)" : "");
          end
        return;
      end
      take_record(chosen, record);
    endfunction

    // side effects of an accepted record
    function void take_record(tme_record_expect e, bit [127:0] record);
      tme_slot s;
      tme_window w;
      e.done = 1;
      if (e.queue_id < SLOTS)
        s = slots[e.queue_id];
      if (e.window != 0)
        w = windows[e.window];
      case (e.kind)
        EXP_OPERATION: begin
          evidence(e.op);
          observe_seq(e.op, record[119:104]);
          if (e.conditional)
            decide_before_switch(e.op);
        end
        EXP_FLUSH_STRICT: begin
          check_flush_owner(e.queue_id, w.engine);
          w.flush_records_seen++;
          pool_leaving--;
          set_flag(s);
          evidence(e.op);
          observe_seq(e.op, record[119:104]);
        end
        EXP_FLUSH_RELAXED: begin
          int i;
          tme_op entry;
          check_flush_owner(e.queue_id, w.engine);
          w.flush_records_seen++;
          i = e.group.find(record[103:72]);
          entry = e.group.entries[i];
          e.group.entries.delete(i);
          e.group.flushes--;
          drop_group_if_empty(e.group);
          set_flag(s);
          evidence(entry);
          observe_seq(entry, record[119:104]);
        end
        EXP_FLUSH_DONE: begin
          check_flush_owner(e.queue_id, w.engine);
          open_flush[w.engine] = -1;
          w.closed = 1;
          flush_done_order.push_back(e.queue_id);
          if (!w.engine && $realtime < w.start_time + 256.0 * core_period)
            fail($sformatf("flush-done record of slot %0d %0.1f ns after its relaxed drain started, before a scan of 256 bins could end",
                           e.queue_id, $realtime - w.start_time));
          finish_drain(e.queue_id, e.window);
        end
        default: begin
          evidence(e.op);
          if (e.conditional)
            decide_before_switch(e.op);
        end
      endcase
    endfunction

    // a record of a held operation shows that it entered before the flush end
    function void decide_before_switch(tme_op op);
      release_op(op);
      if (op.kind == KIND_HEADER || op.kind == KIND_POST) begin
        op.to_firmware = 1;
        if (op.optional && !slots[op.slot()].flag)
          slots[op.slot()].flag_unknown = 1;
        else
          set_flag(slots[op.slot()]);
      end
      release_results();
    endfunction

    function int count_open(ref tme_op list[$]);
      int n;
      n = 0;
      foreach (list[i])
        if (list[i].undecided)
          n++;
      return n;
    endfunction

    function void release_op(tme_op op);
      op.undecided = 0;
      foreach (open_ops[i])
        if (open_ops[i] == op) begin
          open_ops.delete(i);
          break;
        end
    endfunction

    // The flush end is one step in the operation order. Every operation of the slot that entered before it has its
    // record ahead of record 5, so a held operation still without one entered after it and takes the new mode.
    function void finish_drain(int drain_slot, int window_id);
      tme_slot s;
      tme_op held[$];
      tme_record_list list;
      int first_open;
      s = slots[drain_slot];
      held = s.held;
      s.held.delete();

      // records that must come ahead of record 5
      list = record_queue[drain_slot];
      foreach (list.items[i]) begin
        tme_record_expect e;
        e = list.items[i];
        if (e.window == window_id && !e.done && !e.conditional && !(e.op != null && e.op.optional))
          fail($sformatf("flush-done record of slot %0d arrives before the %s", drain_slot, e.describe()));
      end
      first_open = -1;
      foreach (held[i])
        if (held[i].undecided) begin
          if (first_open < 0)
            first_open = i;
        end else if (first_open >= 0 && !held[first_open].optional)
          fail($sformatf("%s has its record ahead of the flush-done record of slot %0d, but the older %s has none",
                         held[i].describe(), drain_slot, held[first_open].describe()));

      if (trace)
        $display("%t model: slot %0d switches to mode %0d (window %0d), %0d of %0d held operations entered after it",
                 $realtime, drain_slot, s.next, window_id, count_open(held), held.size());

      // take the new mode
      s.draining = 0;
      s.mode = s.next;
      s.next = MODE_OFF;
      set_flag(s);
      s.count = 0;
      s.window = null;
      s.window_id = 0;

      // process the operations that entered after the switch, in their order
      foreach (held[i]) begin
        tme_op op;
        op = held[i];
        if (!op.undecided)
          continue;
        op.conditional.done = 1;
        release_op(op);
        replaying = op;
        process(op);
        replaying = null;
      end
      release_results();
    endfunction

    // flushes run one slot at a time
    function void check_flush_owner(int flush_slot, bit flush_engine);
      if (open_flush[flush_engine] >= 0 && open_flush[flush_engine] != flush_slot)
        fail($sformatf("flush record of slot %0d while the flush of slot %0d is open", flush_slot, open_flush[flush_engine]));
      open_flush[flush_engine] = flush_slot;
    endfunction

    function void drop_group_if_empty(tme_group g);
      if (g.entries.size() == 0 && g.claims == 0 && g.flushes == 0)
        begin
          tme_group_list bin_list;
          bin_list = table_bins[g.table_id][g.bin];
          foreach (bin_list.items[i])
            if (bin_list.items[i] == g) begin
              bin_list.items.delete(i);
              break;
            end
        end
    endfunction

    function void observe_seq(tme_op op, bit [15:0] number);
      if (op.seq_seen >= 0 && op.seq_seen != int'(number))
        fail($sformatf("%s carries sequence number %0d and earlier %0d", op.describe(), number, op.seq_seen));
      op.seq_seen = number;
    endfunction

    // Check one match result, or hold it while its maker waits for the flush-done record of its slot. Once one is held,
    // later ones wait behind it, so that their order is checked as they came.
    function void check_match(bit [95:0] result);
      matches_seen++;
      if (held_results.size() > 0 || waits_for_switch(result)) begin
        held_results.push_back(result);
        held_result_times.push_back($realtime);
        return;
      end
      check_result(result);
    endfunction

    function bit waits_for_switch(bit [95:0] result);
      int maker_id;
      maker_id = result[81] ? int'(result[31:0]) : int'(result[63:32]);
      return !match_by_op.exists(maker_id) && ops.exists(maker_id) && ops[maker_id].undecided;
    endfunction

    function void release_results();
      while (held_results.size() > 0 && !waits_for_switch(held_results[0])) begin
        result_time = held_result_times[0];
        check_result(held_results[0]);
        result_time = 0.0;
        void'(held_results.pop_front());
        void'(held_result_times.pop_front());
      end
    endfunction

    function void check_result(bit [95:0] result);
      bit result_engine;
      bit by_post;
      int maker_id;
      tme_match_expect e;
      tme_op receive_op;
      tme_op message_op;
      int stream_index;
      result_engine = result[80];
      by_post = result[81];
      if (result[95:82] != '0)
        fail($sformatf("match result %h has bits 95:82 set", result));
      maker_id = by_post ? int'(result[31:0]) : int'(result[63:32]);
      if (!match_by_op.exists(maker_id)) begin
        fail($sformatf("unexpected match result %h (no match expected for op %0d)", result, maker_id));
        return;
      end
      e = match_by_op[maker_id];
      if (e.done) begin
        fail($sformatf("match result %h repeated", result));
        return;
      end
      if (e.engine != result_engine || result[79:64] != e.context_id) begin
        fail($sformatf("match result %h does not fit %s", result, e.describe()));
        return;
      end
      if (!e.either_maker && e.made_by_post != by_post) begin
        fail($sformatf("match result %h has bit 81 wrong for %s", result, e.describe()));
        return;
      end

      // resolve both sides
      if (e.post_op != null && e.header_op != null) begin
        if (result[31:0] != e.post_op.handle() || result[63:32] != e.header_op.handle()) begin
          fail($sformatf("match result %h pairs the wrong handles for %s", result, e.describe()));
          return;
        end
        receive_op = e.post_op;
        message_op = e.header_op;
        if (e.group != null) begin
          int i;
          i = e.group.find(result[63:32]);
          if (i < 0)
            i = e.group.find(result[31:0]);
          if (i >= 0) begin
            e.group.entries.delete(i);
            e.group.claims--;
            drop_group_if_empty(e.group);
          end else
            fail($sformatf("match result %h names an entry that is not stored", result));
        end
      end else begin
        int i;
        bit [31:0] other;
        other = e.made_by_post ? result[63:32] : result[31:0];
        if ((e.made_by_post ? result[31:0] : result[63:32]) != (e.made_by_post ? e.post_op.handle() : e.header_op.handle())) begin
          fail($sformatf("match result %h has the wrong maker handle for %s", result, e.describe()));
          return;
        end
        i = e.group.find(other);
        if (i < 0) begin
          fail($sformatf("match result %h names entry %0d, which is not stored with key %h", result, other,
                         e.group.key));
          return;
        end
        if (e.made_by_post) begin
          receive_op = e.post_op;
          message_op = e.group.entries[i];
        end else begin
          receive_op = e.group.entries[i];
          message_op = e.header_op;
        end
        e.group.entries.delete(i);
        e.group.claims--;
        drop_group_if_empty(e.group);
      end
      e.done = 1;
      match_by_op.delete(receive_op.id);
      match_by_op.delete(message_op.id);
      evidence(receive_op);
      evidence(message_op);

      // results of one stream and result_engine keep their order
      stream_index = by_post ? receive_op.stream_index : message_op.stream_index;
      if (stream_index <= last_maker_index[result_engine][by_post])
        fail($sformatf("match result %h overtakes an earlier match of the same stream", result));
      last_maker_index[result_engine][by_post] = stream_index;
      if (!e.either_maker) begin
        tme_match_list list;
        list = match_queue[result_engine][by_post];
        foreach (list.items[k]) begin
          tme_match_expect other;
          other = list.items[k];
          if (other == e)
            break;
          if (!other.done) begin
            fail($sformatf("match result %h arrives before %s", result, other.describe()));
            break;
          end
        end
        while (list.items.size() > 0) begin
          tme_match_expect front;
          front = list.items[0];
          if (!front.done)
            break;
          list.items.delete(0);
        end
      end
    endfunction

    // expected outputs still missing
    function int pending();
      int n;
      n = 0;
      for (int q = 0; q <= SLOTS; q++)
        foreach (record_queue[q].items[i]) begin
          tme_record_expect e;
          tme_record_list list;
          list = record_queue[q];
          e = list.items[i];
          if (!e.done && !(e.op != null && e.op.optional && e.kind != EXP_FLUSH_STRICT))
            n++;
        end
      foreach (match_by_op[id])
        if (!match_by_op[id].done)
          n++;
      return n + held_results.size();
    endfunction

    // true when no expected output is missing; it runs every cycle, so it drops the records already seen at the
    // front of each queue and stops at the first one missing
    function bit nothing_pending();
      if (held_results.size() > 0)
        return 0;
      for (int q = 0; q <= SLOTS; q++) begin
        tme_record_list list;
        list = record_queue[q];
        while (list.items.size() > 0 && list.items[0].done)
          list.items.delete(0);
        foreach (list.items[i]) begin
          tme_record_expect e;
          e = list.items[i];
          if (!e.done && !(e.op != null && e.op.optional && e.kind != EXP_FLUSH_STRICT))
            return 0;
        end
      end
      foreach (match_by_op[id])
        if (!match_by_op[id].done)
          return 0;
      return 1;
    endfunction

    function void report_pending();
      int shown;
      shown = 0;
      for (int q = 0; q <= SLOTS; q++)
        foreach (record_queue[q].items[i]) begin
          tme_record_expect e;
          tme_record_list list;
          list = record_queue[q];
          e = list.items[i];
          if (!e.done && shown < 10 && !(e.op != null && e.op.optional)) begin
            $display("       missing %s", e.describe());
            shown++;
          end
        end
      foreach (match_by_op[id])
        if (!match_by_op[id].done && shown < 20) begin
          $display("       missing %s", match_by_op[id].describe());
          shown++;
        end
      foreach (held_results[i])
        if (i < 10)
          $display("       match result %h waits for the flush-done record of the slot of its maker", held_results[i]);
      foreach (open_ops[i])
        if (i < 10)
          $display("       held until a record decides it: %s", open_ops[i].describe());
    endfunction

    // drop optional words that never showed
    function void settle_optional();
      for (int q = 0; q <= SLOTS; q++)
        foreach (record_queue[q].items[i]) begin
          tme_record_expect e;
          tme_record_list list;
          list = record_queue[q];
          e = list.items[i];
          if (!e.done && e.op != null && e.op.optional)
            e.done = 1;
        end
    endfunction

    // number of entries of a sorted time list before a time
    function automatic int count_before(ref realtime times[$], input realtime limit);
      int low;
      int high;
      low = 0;
      high = times.size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (times[middle] < limit)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    // sequence numbers against every interleaving the ports allow
    function void check_sequence();
      realtime header_star[$];
      realtime header_accept[$];
      realtime post_star[$];
      realtime post_accept[$];
      tme_op posts[$];
      int header_observed[$];
      int header_before[$];
      int post_observed[$];
      int post_before[$];
      realtime earliest;
      int generation;
      bit generation_seen;

      // earliest sign of issue of each header or a later one
      earliest = NEVER;
      header_star = {};
      for (int i = epoch_headers.size() - 1; i >= 0; i--) begin
        if (epoch_headers[i].evidence_time < earliest)
          earliest = epoch_headers[i].evidence_time;
        header_star.push_front(earliest);
      end
      foreach (epoch_headers[i])
        header_accept.push_back(epoch_headers[i].accept_time);

      // posts taken, with the same for the host stream
      earliest = NEVER;
      generation = -1;
      generation_seen = 0;
      for (int k = epoch_host.size() - 1; k >= 0; k--) begin
        tme_op w;
        w = epoch_host[k];
        if (w.host_generation != generation) begin
          generation = w.host_generation;
          generation_seen = 0;
        end
        if (w.evidenced)
          generation_seen = 1;
        if (w.evidence_time < earliest)
          earliest = w.evidence_time;
        if (w.kind == KIND_POST && (!w.optional || w.evidenced)) begin
          posts.push_front(w);
          post_star.push_front(earliest);
        end
      end
      foreach (posts[j])
        post_accept.push_back(posts[j].accept_time);

      // headers with a seen number
      foreach (epoch_headers[i]) begin
        tme_op h;
        int earlier;
        int low;
        int high;
        h = epoch_headers[i];
        if (h.seq_seen < 0)
          continue;
        earlier = (h.seq_seen - i) & 16'hffff;
        low = count_before(post_star, h.accept_time);
        high = count_before(post_accept, header_star[i]);
        if (earlier < low || earlier > high || earlier > posts.size()) begin
          if (!h.seq_reported)
            fail($sformatf("%s has sequence number %0d: %0d receives before it, the ports allow %0d to %0d",
                           h.describe(), h.seq_seen, earlier, low, high));
          h.seq_reported = 1;
        end
        header_observed.push_back(i);
        header_before.push_back(earlier);
      end

      // posts with a seen number
      foreach (posts[j]) begin
        tme_op p;
        int earlier;
        int low;
        int high;
        p = posts[j];
        if (p.seq_seen < 0)
          continue;
        earlier = (p.seq_seen - j) & 16'hffff;
        low = count_before(header_star, p.accept_time);
        high = count_before(header_accept, post_star[j]);
        if (earlier < low || earlier > high || earlier > epoch_headers.size()) begin
          if (!p.seq_reported)
            fail($sformatf("%s has sequence number %0d: %0d headers before it, the ports allow %0d to %0d",
                           p.describe(), p.seq_seen, earlier, low, high));
          p.seq_reported = 1;
        end
        post_observed.push_back(j);
        post_before.push_back(earlier);
      end

      // one interleaving must explain every number
      for (int a = 1; a < header_observed.size(); a++)
        if (header_before[a] < header_before[a - 1])
          fail($sformatf("sequence numbers of headers %0d and %0d disagree on the receives between them",
                         header_observed[a - 1], header_observed[a]));
      for (int a = 1; a < post_observed.size(); a++)
        if (post_before[a] < post_before[a - 1])
          fail($sformatf("sequence numbers of receives %0d and %0d disagree on the headers between them",
                         post_observed[a - 1], post_observed[a]));
      begin
        int j;
        j = 0;
        foreach (header_observed[a]) begin
          while (j < post_observed.size() && post_observed[j] < header_before[a])
            j++;
          if (j > 0 && post_before[j - 1] > header_observed[a])
            fail($sformatf("sequence numbers of header %0d and receive %0d contradict each other",
                           header_observed[a], post_observed[j - 1]));
          if (j < post_observed.size() && post_before[j] <= header_observed[a])
            fail($sformatf("sequence numbers of header %0d and receive %0d contradict each other",
                           header_observed[a], post_observed[j]));
        end
      end
    endfunction

    // generator queries
    function bit [1:0] mode_of(int slot);
      return slots[slot].mode;
    endfunction

    function bit draining(int slot);
      return slots[slot].draining;
    endfunction

    function bit waits_for_fence(int slot);
      return slots[slot].window != null && !slots[slot].window.confirmed;
    endfunction

    function bit [1:0] next_of(int slot);
      return slots[slot].next;
    endfunction

    function bit flag_of(int slot);
      return slots[slot].flag || slots[slot].flag_unknown;
    endfunction

    function bit [7:0] salt_of(int slot);
      return slots[slot].salt;
    endfunction

    function int count_of(int slot);
      return slots[slot].count;
    endfunction

    function int list_length(int slot, bit unexpected);
      return unexpected ? slots[slot].umq.size() : slots[slot].prq.size();
    endfunction

    // entries of a bin that stay, and those that leave with a flush or may come with a held operation
    function void bin_use(int which_table, int which_bin, output int stable_count, output int leaving_count);
      stable_count = 0;
      leaving_count = 0;
      foreach (table_bins[which_table][which_bin].items[i]) begin
        tme_group g;
        tme_group_list bin_list;
        bin_list = table_bins[which_table][which_bin];
        g = bin_list.items[i];
        if (g.leaving)
          leaving_count += g.entries.size();
        else
          stable_count += g.effective();
      end
      leaving_count += open_claims(RESOURCE_BIN, which_table, which_bin, -1);
    endfunction

    function int pool_in_use();
      return pool_used + pool_leaving + open_claims(RESOURCE_POOL, 0, 0, -1);
    endfunction

    function bit any_draining();
      for (int s = 0; s < SLOTS; s++)
        if (slots[s].draining)
          return 1;
      return 0;
    endfunction
  endclass

endpackage
