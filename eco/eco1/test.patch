--- a/model/tme_model.sv
+++ b/model/tme_model.sv
@@ -127,6 +127,9 @@
     bit          unordered;
     bit          to_firmware;
     bit          accepted;
+    int          host_position;
+    int          posts_before;
+    int          headers_issued;
 
     function new(int id, bit from_host, bit [127:0] value);
       this.id = id;
@@ -335,6 +338,12 @@
 
     int               matches_seen;
     int               records_seen;
+    int               counter_errors;
+
+    // arrival counter as the host stream and the header watermark show it
+    int               epoch_header_base;
+    int               epoch_posts;
+    bit               posts_uncertain;
 
     function new(int ways, realtime core_period);
       this.ways = ways;
@@ -365,6 +374,12 @@
       messages++;
     endfunction
 
+    // report a wrong arrival counter in a configuration read
+    function void counter_fail(string text);
+      counter_errors++;
+      fail(text);
+    endfunction
+
     // report a stimulus that leaves the outcome open
     function void bench_fail(string text);
       bench_errors++;
@@ -395,6 +410,9 @@
         windows[w].closed = 1;
       epoch_headers.delete();
       epoch_host.delete();
+      epoch_header_base = stream_count[0];
+      epoch_posts = 0;
+      posts_uncertain = 0;
       epoch++;
       host_generation++;
       flush_done_order.delete();
@@ -408,6 +426,7 @@
         if (w.evidenced || w.host_generation != host_generation || w.stream_index <= watermark[1])
           continue;
         w.optional = 1;
+        posts_uncertain = 1;
         if (w.kind == KIND_CONFIG_WRITE || (w.kind == KIND_POST && !w.to_firmware))
           bench_fail($sformatf("host reset with a state-changing word in flight: %s", w.describe()));
       end
@@ -447,10 +466,20 @@
       op.stream_index = stream_count[op.from_host];
       stream_count[op.from_host]++;
       ops[op.id] = op;
-      if (op.from_host)
+      if (op.from_host) begin
+        op.host_position = epoch_host.size();
         epoch_host.push_back(op);
-      else
+      end else
         epoch_headers.push_back(op);
+      if (op.kind == KIND_POST) begin
+        epoch_posts++;
+        if (op.optional)
+          posts_uncertain = 1;
+      end
+      if (op.kind == KIND_CONFIG_READ) begin
+        op.posts_before = epoch_posts;
+        op.headers_issued = headers_issued();
+      end
       slot_index = op.slot();
       if (slot_index >= 0) begin
         if (!op.unordered && !slot_free_for(slot_index, op.from_host)
@@ -972,7 +1001,7 @@
           bit any;
           if (record[7:0] != 8'(e.queue_id))
             return 0;
-          if (e.kind == EXP_CONFIG_READ && record[123:72] != '0)
+          if (e.kind == EXP_CONFIG_READ && (record[123:120] != '0 || record[103:72] != '0))
             return 0;
           if (e.kind == EXP_CONFIG_WRITE && record[123:73] != '0)
             return 0;
@@ -1145,6 +1174,10 @@
           s.window_id = 0;
           flush_done_order.push_back(e.queue_id);
         end
+        EXP_CONFIG_READ: begin
+          evidence(e.op);
+          check_counter(e.op, record[119:104]);
+        end
         default:
           evidence(e.op);
       endcase
@@ -1170,6 +1203,43 @@
         end
     endfunction
 
+    // headers of this epoch that an output has shown issued
+    function int headers_issued();
+      int issued;
+      issued = watermark[0] - epoch_header_base + 1;
+      if (issued < 0)
+        return 0;
+      if (issued > epoch_headers.size())
+        return epoch_headers.size();
+      return issued;
+    endfunction
+
+    // Check the counter of a read against the operations that surely issued before it and those taken before its
+    // record came out. The host stream fixes the receives exactly, except those that a reset may have dropped.
+    function void check_counter(tme_op op, bit [15:0] counter);
+      int posts_low;
+      int low;
+      int high;
+      int offset;
+      op.seq_seen = counter;
+      posts_low = op.posts_before;
+      if (posts_uncertain)
+        for (int k = 0; k < op.host_position; k++)
+          if (epoch_host[k].kind == KIND_POST && epoch_host[k].optional && !epoch_host[k].evidenced)
+            posts_low--;
+      low = op.headers_issued + posts_low;
+      high = epoch_headers.size() + op.posts_before;
+      offset = (int'(counter) - low) & 16'hffff;
+      if (offset <= high - low)
+        return;
+      op.seq_reported = 1;
+      if (low == high)
+        counter_fail($sformatf("record 6 counter %0d of %s, expected %0d", counter, op.describe(), low & 16'hffff));
+      else
+        counter_fail($sformatf("record 6 counter %0d of %s, expected %0d to %0d (modulo 2^16)", counter,
+                               op.describe(), low & 16'hffff, high & 16'hffff));
+    endfunction
+
     function void observe_seq(tme_op op, bit [15:0] number);
       if (op.seq_seen >= 0 && op.seq_seen != int'(number))
         fail($sformatf("%s carries sequence number %0d and earlier %0d", op.describe(), number, op.seq_seen));
@@ -1390,6 +1460,9 @@
       int header_before[$];
       int post_observed[$];
       int post_before[$];
+      tme_op reads[$];
+      realtime read_star[$];
+      int read_posts_after[$];
       realtime earliest;
       int generation;
       bit generation_seen;
@@ -1424,6 +1497,11 @@
           posts.push_front(w);
           post_star.push_front(earliest);
         end
+        if (w.kind == KIND_CONFIG_READ && w.seq_seen >= 0) begin
+          reads.push_front(w);
+          read_star.push_front(earliest);
+          read_posts_after.push_front(posts.size());
+        end
       end
       foreach (posts[j])
         post_accept.push_back(posts[j].accept_time);
@@ -1495,6 +1573,78 @@
                            header_observed[a], post_observed[j]));
         end
       end
+      check_read_counters(reads, read_star, read_posts_after, posts.size(), header_star, header_accept,
+                          header_observed, header_before, post_observed, post_before);
+    endfunction
+
+    // number of entries of a sorted list below a limit
+    function automatic int count_under(ref int values[$], input int limit);
+      int low;
+      int high;
+      low = 0;
+      high = values.size();
+      while (low < high) begin
+        int middle;
+        middle = (low + high) / 2;
+        if (values[middle] < limit)
+          low = middle + 1;
+        else
+          high = middle;
+      end
+      return low;
+    endfunction
+
+    // Place each read between the headers around it. The receives before a read are fixed by the host stream, so
+    // its counter gives the headers before it, which must fit the ports and the numbers of records 1 to 4.
+    function void check_read_counters(ref tme_op reads[$], ref realtime read_star[$], ref int read_posts_after[$],
+                                      input int post_total, ref realtime header_star[$],
+                                      ref realtime header_accept[$], ref int header_observed[$],
+                                      ref int header_before[$], ref int post_observed[$], ref int post_before[$]);
+      int previous;
+      previous = 0;
+      foreach (reads[r]) begin
+        tme_op q;
+        int posts_ahead;
+        int earlier;
+        int low;
+        int high;
+        int n;
+        string problem;
+        q = reads[r];
+        posts_ahead = post_total - read_posts_after[r];
+        low = count_before(header_star, q.accept_time);
+        high = count_before(header_accept, read_star[r]);
+
+        // the count can pass 2^16, so take the value at or above the lower bound
+        earlier = low + ((q.seq_seen - posts_ahead - low) & 16'hffff);
+        problem = "";
+        if (earlier > high)
+          problem = $sformatf("the ports allow %0d to %0d headers before it", low, high);
+        else if (earlier < previous)
+          problem = $sformatf("an earlier read saw %0d headers", previous);
+        else begin
+          n = count_under(post_observed, posts_ahead);
+          if (n > 0 && post_before[n - 1] > earlier)
+            problem = $sformatf("receive %0d ahead of it has %0d headers before it", post_observed[n - 1],
+                                post_before[n - 1]);
+          if (n < post_observed.size() && post_before[n] < earlier)
+            problem = $sformatf("receive %0d behind it has %0d headers before it", post_observed[n],
+                                post_before[n]);
+          n = count_under(header_before, posts_ahead);
+          if (n > 0 && header_observed[n - 1] >= earlier)
+            problem = $sformatf("header %0d has %0d receives before it", header_observed[n - 1], header_before[n - 1]);
+          n = count_under(header_before, posts_ahead + 1);
+          if (n < header_observed.size() && header_observed[n] < earlier)
+            problem = $sformatf("header %0d has %0d receives before it", header_observed[n], header_before[n]);
+        end
+        if (problem != "" && !q.seq_reported) begin
+          counter_fail($sformatf("record 6 counter %0d of %s gives %0d headers and %0d receives before it, but %s",
+                                 q.seq_seen, q.describe(), earlier, posts_ahead, problem));
+          q.seq_reported = 1;
+        end
+        if (earlier > previous)
+          previous = earlier;
+      end
     endfunction
 
     // generator queries
@@ -1538,6 +1688,11 @@
       end
     endfunction
 
+    // headers and receives numbered since the core reset
+    function int arrivals();
+      return epoch_headers.size() + epoch_posts;
+    endfunction
+
     function int pool_in_use();
       return pool_used + pool_leaving;
     endfunction
--- a/tb/tme_tb.sv
+++ b/tb/tme_tb.sv
@@ -255,8 +255,9 @@
     match_ready <= !match_stall && chance(match_ready_percent);
     exc_ready <= !exc_stall && chance(exc_ready_percent);
 
-    // end a failing run soon after its first error, so repeated runs stay short
-    if (model.errors > 0 && failing_since < 0)
+    // End a failing run soon after its first error, so repeated runs stay short. A run whose only errors are at
+    // the record 6 counter goes on to its end, so that it shows whether anything else fails.
+    if (model.errors > model.counter_errors && failing_since < 0)
       failing_since = core_cycle;
     if (failing_since >= 0 && core_cycle > failing_since + 400) begin
       model.report_pending();
@@ -616,6 +617,7 @@
       $display("BENCH PASS");
     else begin
       $display("test %s: %0d errors", test_name, model.errors);
+      $display("test %s: %0d errors at the record 6 counter", test_name, model.counter_errors);
       $display("BENCH FAIL");
     end
     $finish;
@@ -1445,6 +1447,7 @@
     void'(send_config_read(46));
     void'(send_config_read(47));
     void'(send_config_write(46, MODE_OFF, 8'h00, 1'b0));
+    counter_reads();
   endtask
 
   // long output stalls during firmware-bound traffic
@@ -1547,6 +1550,7 @@
     fences();
     void'(send_config_read(53));
     void'(send_config_read(51));
+    counter_reads_stalled();
   endtask
 
   // traffic that shows every word it takes, each record told apart by its handle
@@ -1648,6 +1652,7 @@
       wait_quiet();
       check_links(round);
     end
+    counter_after_resets();
   endtask
 
   // a matching pair and a firmware-bound word on each link, each taken soon after the reset
@@ -1696,6 +1701,297 @@
     cycles(3000);
     op = send_config_read(70);
     wait_evidence(op, 200);
+    counter_wrap();
+  endtask
+
+  // arrival counter read between headers and receives, back to back, and while slots drain or switch mode
+  task automatic counter_reads();
+    tme_op read;
+    tme_op header;
+    wait_quiet();
+    fences();
+
+    progress("configuration reads back to back");
+    for (int i = 0; i < 6; i++)
+      void'(send_config_read(80 + i % 2));
+    host_fence();
+
+    // Let each read issue before the next operation is sent, so that its counter is known exactly
+    progress("configuration reads between headers and receives");
+    enable_slot(80, MODE_RELAXED, 8'h80);
+    for (int i = 0; i < 8; i++) begin
+      void'(send_post(context_of(80), 24'(i), spread_tag(context_of(80), 24'(i), 8'h80, i)));
+      read = send_config_read(80);
+      wait_evidence(read);
+      header = send_header(context_of(81), 24'(i), 32'(i));
+      wait_evidence(header);
+      void'(send_config_read(81));
+      read = send_config_read(81);
+      wait_evidence(read);
+      header = send_header(context_of(80), 24'(i), spread_tag(context_of(80), 24'(i), 8'h80, i));
+      wait_evidence(header);
+      void'(send_config_read(80));
+      read = send_config_read(80);
+      wait_evidence(read);
+      void'(send_post(context_of(82), 24'(i), 32'(i)));
+      read = send_config_read(81);
+      wait_evidence(read);
+    end
+    wait_quiet();
+
+    // headers and receives of off slots race the reads, and their numbers place each read
+    progress("configuration reads racing headers and receives");
+    fork
+      for (int i = 0; i < 60; i++) begin
+        wait_header_queue(2);
+        void'(send_header(context_of(83), 24'(i), 32'(i)));
+      end
+      for (int i = 0; i < 60; i++) begin
+        wait_host_queue(2);
+        if (i % 3 == 0)
+          void'(send_config_read(85));
+        else
+          void'(send_post(context_of(84), 24'(i), 32'(i)));
+      end
+    join
+    wait_quiet();
+    fences();
+
+    // A bin fills, and reads of the slot and of others follow it and the firmware-bound receives behind it
+    progress("configuration reads while a slot drains after a full bin");
+    enable_slot(86, MODE_RELAXED, 8'h86);
+    for (int i = 0; i < 12; i++)
+      void'(send_post(context_of(86), 24'(i + 100), spread_tag(context_of(86), 24'(i + 100), 8'h86, i + 8)));
+    for (int i = 0; i <= WAYS; i++)
+      void'(send_post(context_of(86), 24'(i), tag_for_bin(context_of(86), 24'(i), 24'h86, 8'h86, 8'h11)));
+    for (int i = 0; i < 6; i++) begin
+      void'(send_config_read(86));
+      void'(send_post(context_of(86), 24'(i + 50), 32'(i)));
+      void'(send_config_read(85));
+    end
+    fork
+      for (int i = 0; i < 20; i++) begin
+        wait_header_queue(2);
+        void'(send_header(context_of(83), 24'(i + 100), 32'(i)));
+      end
+      for (int i = 0; i < 20; i++) begin
+        wait_host_queue(2);
+        void'(send_config_read(i % 2 == 0 ? 86 : 85));
+      end
+    join
+    wait_quiet();
+    fences();
+    void'(send_config_read(86));
+
+    // relaxed to strict and back, with reads during each flush and after each write
+    progress("configuration reads across mode switches");
+    enable_slot(87, MODE_RELAXED, 8'h87);
+    for (int i = 0; i < 16; i++)
+      void'(send_post(context_of(87), 24'(i), spread_tag(context_of(87), 24'(i), 8'h87, i)));
+    host_fence();
+    for (int i = 0; i < 4; i++)
+      void'(send_header(context_of(87), 24'(i + 200), spread_tag(context_of(87), 24'(i + 200), 8'h87, i + 16)));
+    header_fence();
+    read = send_config_read(87);
+    void'(send_config_write(87, MODE_STRICT, 8'h00, 1'b0));
+    for (int i = 0; i < 8; i++) begin
+      void'(send_config_read(87));
+      void'(send_post(context_of(87), 24'(i + 300), 32'(i)));
+    end
+    read = send_config_read(87);
+    wait_evidence(read);
+    fork
+      for (int i = 0; i < 16; i++) begin
+        wait_header_queue(2);
+        void'(send_header(context_of(83), 24'(i + 200), 32'(i)));
+      end
+      for (int i = 0; i < 16; i++) begin
+        wait_host_queue(2);
+        void'(send_config_read(i % 2 == 0 ? 87 : 85));
+      end
+    join
+    wait_quiet();
+    fences();
+    void'(send_config_write(87, MODE_OFF, 8'h00, 1'b1));
+    void'(send_config_read(87));
+    void'(send_config_write(87, MODE_STRICT, 8'h00, 1'b0));
+    void'(send_config_read(87));
+    for (int i = 0; i < 6; i++)
+      void'(send_post(context_of(87), 24'(i + 400), 32'(i)));
+    read = send_config_read(87);
+    wait_evidence(read);
+    for (int i = 0; i < 3; i++)
+      void'(send_header(context_of(87), 24'(i + 400), 32'(i)));
+    header_fence();
+    void'(send_config_read(87));
+    void'(send_config_write(87, MODE_RELAXED, 8'h00, 1'b0));
+    for (int i = 0; i < 4; i++)
+      void'(send_config_read(87));
+    wait_quiet();
+    fences();
+    void'(send_config_read(87));
+  endtask
+
+  // arrival counter in reads queued behind a stalled exception stream
+  task automatic counter_reads_stalled();
+    tme_op read;
+    tme_op header;
+    wait_quiet();
+    fences();
+
+    // only the host stream moves, so every read has an exact counter
+    progress("configuration reads while exc_ready is held low");
+    exc_stall = 1'b1;
+    for (int i = 0; i < 30; i++) begin
+      void'(send_post(context_of(90), 24'(i), 32'(i)));
+      void'(send_config_read(91));
+      if (i % 4 == 0)
+        void'(send_config_read(91));
+    end
+    cycles(800);
+    exc_stall = 1'b0;
+    wait_quiet();
+    fences();
+
+    // Headers that find stored receives show their issue on the match link while exc_ready is low
+    progress("configuration reads behind matches while exc_ready is held low");
+    enable_slot(92, MODE_RELAXED, 8'h92);
+    for (int i = 0; i < 8; i++)
+      void'(send_post(context_of(92), 24'(i), spread_tag(context_of(92), 24'(i), 8'h92, i)));
+    host_fence();
+    exc_stall = 1'b1;
+    for (int i = 0; i < 8; i++) begin
+      header = send_header(context_of(92), 24'(i), spread_tag(context_of(92), 24'(i), 8'h92, i));
+      wait_evidence(header);
+      void'(send_config_read(93));
+    end
+    cycles(200);
+    exc_stall = 1'b0;
+    wait_quiet();
+    fences();
+
+    // headers race reads and receives while the stream is stalled, then released
+    progress("configuration reads racing headers while exc_ready is held low");
+    exc_stall = 1'b1;
+    fork
+      for (int i = 0; i < 40; i++) begin
+        wait_header_queue(2);
+        void'(send_header(context_of(94), 24'(i), 32'(i)));
+      end
+      for (int i = 0; i < 40; i++) begin
+        wait_host_queue(2);
+        if (i % 2 == 0)
+          void'(send_config_read(91));
+        else
+          void'(send_post(context_of(90), 24'(i + 100), 32'(i)));
+      end
+      begin
+        cycles(1000);
+        exc_stall = 1'b0;
+      end
+    join
+    wait_quiet();
+    fences();
+    void'(send_config_read(91));
+  endtask
+
+  // arrival counter right after each kind of reset
+  task automatic counter_after_resets();
+    tme_op read;
+    tme_op op;
+    wait_quiet();
+    fences();
+
+    // Leave capture mode under both resets, because test_mode changes only while they hold the slice
+    progress("functional mode entered under both resets, then a configuration read first");
+    core_rst_n = 1'b0;
+    host_rst_n = 1'b0;
+    #(1.0);
+    test_mode = 1'b0;
+    #(RESET_LENGTH);
+    core_rst_n = 1'b1;
+    host_rst_n = 1'b1;
+    core_reset_done = 1'b1;
+    host_reset_done = 1'b1;
+    host_after_core_reset = 1'b1;
+    read = send_config_read(66);
+    wait_evidence(read, 1000);
+
+    progress("configuration read first after a core reset");
+    visible_traffic(6);
+    wait_quiet();
+    fences();
+    pulse_reset(1'b1, 1'b0);
+    read = send_config_read(66);
+    void'(send_config_read(67));
+    wait_evidence(read, 1000);
+    op = send_post(context_of(62), 24'd1, 32'd1);
+    read = send_config_read(66);
+    wait_evidence(read);
+    op = send_header(context_of(63), 24'd1, 32'd1);
+    wait_evidence(op);
+    read = send_config_read(66);
+    wait_evidence(read);
+
+    // a host reset keeps the counter
+    progress("configuration read first after a host reset");
+    pulse_reset(1'b0, 1'b1);
+    read = send_config_read(66);
+    wait_evidence(read, 1000);
+
+    // a read in mid-traffic and one after a core reset under traffic
+    progress("configuration reads around a core reset in mid-traffic");
+    visible_traffic(20);
+    void'(send_config_read(67));
+    cycles(pick(5, 40));
+    pulse_reset(1'b1, 1'b0);
+    wait_quiet();
+    read = send_config_read(66);
+    wait_evidence(read, 1000);
+    fences();
+  endtask
+
+  // Stream headers and receives to two off slots until the arrival counter is near its wrap, then cross the wrap
+  // one operation at a time with two reads after each
+  task automatic counter_wrap();
+    tme_op read;
+    tme_op op;
+    int remaining;
+    wait_quiet();
+    fences();
+    deadline = $realtime + 250000.0;
+    remaining = 65533 - model.arrivals();
+    progress($sformatf("%0d firmware-bound operations to bring the arrival counter to 65533", remaining));
+    fork
+      for (int i = 0; i < remaining / 2; i++) begin
+        wait_header_queue(8);
+        void'(send_header(context_of(200), 24'(i), 32'(i)));
+      end
+      for (int i = 0; i < remaining - remaining / 2; i++) begin
+        wait_host_queue(8);
+        if (i % 4096 == 0)
+          void'(send_config_read(202));
+        void'(send_post(context_of(201), 24'(i), 32'(i)));
+      end
+    join
+    wait_quiet(40000);
+    read = send_config_read(202);
+    wait_evidence(read);
+    progress($sformatf("arrival counter at %0d, stepping across the wrap", read.seq_seen));
+    for (int step = 0; step < 6; step++) begin
+      void'(send_config_read(202));
+      read = send_config_read(203);
+      wait_evidence(read);
+      progress($sformatf("arrival counter %0d", read.seq_seen));
+      if (step % 2 == 0)
+        op = send_header(context_of(200), 24'(step), 32'(step));
+      else
+        op = send_post(context_of(201), 24'(step), 32'(step));
+      wait_evidence(op);
+    end
+    read = send_config_read(202);
+    wait_evidence(read);
+    progress($sformatf("arrival counter %0d", read.seq_seen));
   endtask
 
   // random mix of everything, with slot ownership kept between the links
