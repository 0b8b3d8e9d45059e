// Four-state reset check of tme

`timescale 1ps / 1ps

module tme_xcheck_tb;

  localparam int CORE_HALF_PS = 650;
  localparam int HOST_HALF_PS = 833;
  localparam int RESET_CYCLES = 16;
  localparam int HEADER_READY_LIMIT = 300;
  localparam int HOST_READY_LIMIT = 20;
  localparam int READY_WAIT_LIMIT = 1000;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int FAILURE_LIMIT = 20;

  // post_ready follows a core reset through the two-flop copy in host_clk and its own register
  localparam int CORE_RESET_HOST_EDGES = 3;

  logic         core_clk;
  logic         core_rst_n;
  logic         host_clk;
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

  `TME_XCHECK_DUT dut (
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

  // Run both clocks, host_clk with an offset so that edges never line up
  int core_cycle = 0;
  int host_cycle = 0;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_HALF_PS) core_clk = 1'b1;
      core_cycle = core_cycle + 1;
      #(CORE_HALF_PS) core_clk = 1'b0;
    end
  end

  initial begin
    host_clk = 1'b0;
    #(217);
    forever begin
      #(HOST_HALF_PS) host_clk = 1'b1;
      host_cycle = host_cycle + 1;
      #(HOST_HALF_PS) host_clk = 1'b0;
    end
  end

  // Report failures
  int failures = 0;

  task automatic fail(input string text);
    failures = failures + 1;
    $display("XCHECK FAIL: %s (at %0t ps, core cycle %0d, host cycle %0d)", text, $time, core_cycle, host_cycle);
    if (failures >= FAILURE_LIMIT) begin
      $display("xcheck: stopping after %0d failures", failures);
      $display("XCHECK FAIL");
      $finish;
    end
  endtask

  // Track the reset ports
  bit core_known = 1'b0;
  bit host_known = 1'b0;
  int core_reset_core_start = 0;
  int core_reset_host_start = 0;
  int host_reset_host_start = 0;

  task automatic assert_resets(input bit core, input bit host);
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_core_start = core_cycle;
      core_reset_host_start = host_cycle;
    end
    if (host) begin
      host_rst_n = 1'b0;
      host_reset_host_start = host_cycle;
    end
  endtask

  // Hold for 16 cycles of each clock, which the slower host_clk sets, then release between edges
  int core_release = 0;
  int host_release = 0;

  task automatic hold_and_release(input bit core, input bit host);
    int core_start;
    int host_start;
    core_start = core_cycle;
    host_start = host_cycle;
    wait (core_cycle - core_start >= RESET_CYCLES && host_cycle - host_start >= RESET_CYCLES);
    #(311);
    $display("xcheck: releasing after %0d core and %0d host cycles", core_cycle - core_start, host_cycle - host_start);
    if (core)
      core_rst_n = 1'b1;
    if (host)
      host_rst_n = 1'b1;
    core_release = core_cycle;
    host_release = host_cycle;
  endtask

  // Check the core outputs before each rising edge
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0 && core_cycle - core_reset_core_start >= 1)
      core_known = 1'b1;
    if (core_known) begin
      if (hdr_ready !== 1'b0 && hdr_ready !== 1'b1)
        fail($sformatf("hdr_ready is unknown (%b)", hdr_ready));
      if (match_valid !== 1'b0 && match_valid !== 1'b1)
        fail($sformatf("match_valid is unknown (%b)", match_valid));
      if (exc_valid !== 1'b0 && exc_valid !== 1'b1)
        fail($sformatf("exc_valid is unknown (%b)", exc_valid));
    end
    if (core_rst_n === 1'b0 && core_cycle - core_reset_core_start >= 1) begin
      if (hdr_ready !== 1'b0)
        fail($sformatf("hdr_ready is %b in core reset", hdr_ready));
      if (match_valid !== 1'b0)
        fail($sformatf("match_valid is %b in core reset", match_valid));
      if (exc_valid !== 1'b0)
        fail($sformatf("exc_valid is %b in core reset", exc_valid));
    end
  end

  // Check the host output before each rising edge
  always @(negedge host_clk) begin
    if (host_rst_n === 1'b0 && host_cycle - host_reset_host_start >= 1)
      host_known = 1'b1;
    if (host_known && post_ready !== 1'b0 && post_ready !== 1'b1)
      fail($sformatf("post_ready is unknown (%b)", post_ready));
    if (host_rst_n === 1'b0 && host_cycle - host_reset_host_start >= 1 && post_ready !== 1'b0)
      fail($sformatf("post_ready is %b in host reset", post_ready));
    if (core_rst_n === 1'b0 && host_cycle - core_reset_host_start >= CORE_RESET_HOST_EDGES && post_ready !== 1'b0)
      fail($sformatf("post_ready is %b in core reset, %0d host edges after it began", post_ready,
                     host_cycle - core_reset_host_start));
  end

  // Drive the output links with random back-pressure
  int seed = 7;
  int matches_taken = 0;
  int records_taken = 0;

  initial begin
    match_ready = 1'b1;
    exc_ready = 1'b1;
    forever begin
      @(negedge core_clk);
      if (match_valid === 1'b1 && match_ready === 1'b1)
        matches_taken = matches_taken + 1;
      if (exc_valid === 1'b1 && exc_ready === 1'b1)
        records_taken = records_taken + 1;
      match_ready = ($random(seed) & 3) != 0;
      exc_ready = ($random(seed) & 3) != 0;
    end
  end

  // Build the words of a few communicators, slot 1 relaxed, slot 2 off and slot 3 strict
  function automatic logic [127:0] header_word(input int pick, input int handle);
    logic [127:0] word;
    word = '0;
    word[15:0] = 16'h0101 * (1 + pick % 3);
    word[39:16] = 24'd1 + 24'((pick / 3) % 2);
    word[71:40] = 32'd5 + 32'((pick / 6) % 2);
    word[103:72] = 32'(handle);
    word[107:104] = (pick % 11 == 0) ? 4'd1 : 4'd0;
    return word;
  endfunction

  function automatic logic [127:0] host_word(input int pick, input int handle);
    logic [127:0] word;
    word = '0;
    if (pick % 13 == 0) begin
      word[127:124] = 4'd3;
      word[7:0] = 8'(1 + pick % 3);
    end else if (pick % 17 == 0) begin
      word[127:124] = 4'd15;
      word[31:0] = 32'(handle);
    end else begin
      word[127:124] = 4'd1;
      word[15:0] = 16'h0101 * (1 + pick % 3);
      word[39:16] = 24'd1 + 24'((pick / 3) % 2);
      word[71:40] = 32'd5 + 32'((pick / 6) % 2);
      word[103:72] = 32'(handle);
      word[105] = pick % 7 == 0;
    end
    return word;
  endfunction

  function automatic logic [127:0] config_word(input int slot, input int mode);
    logic [127:0] word;
    word = '0;
    word[127:124] = 4'd2;
    word[7:0] = 8'(slot);
    word[9:8] = 2'(mode);
    word[17:10] = 8'h5a;
    word[18] = (mode == 0);
    return word;
  endfunction

  // Offer headers, holding each word until it is taken and leaving the data unknown while idle
  bit traffic_on = 1'b0;
  int headers_taken = 0;

  initial begin
    hdr_valid = 1'b0;
    hdr_data = 'x;
    forever begin
      @(negedge core_clk);
      if (traffic_on && ($random(seed) & 1)) begin
        hdr_valid = 1'b1;
        hdr_data = header_word($unsigned($random(seed)) % 1000, headers_taken);
        while (hdr_ready !== 1'b1)
          @(negedge core_clk);
        @(posedge core_clk);
        headers_taken = headers_taken + 1;
      end else begin
        hdr_valid = 1'b0;
        hdr_data = 'x;
      end
    end
  end

  // Offer host words, configuring slots 1 and 3 first whenever asked
  bit configure = 1'b0;
  int host_words_taken = 0;

  task automatic offer_host(input logic [127:0] word);
    post_valid = 1'b1;
    post_data = word;
    while (post_ready !== 1'b1)
      @(negedge host_clk);
    @(posedge host_clk);
    host_words_taken = host_words_taken + 1;
    @(negedge host_clk);
    post_valid = 1'b0;
    post_data = 'x;
  endtask

  initial begin
    post_valid = 1'b0;
    post_data = 'x;
    forever begin
      @(negedge host_clk);
      if (configure) begin
        configure = 1'b0;
        offer_host(config_word(1, 0));
        offer_host(config_word(3, 0));
        offer_host(config_word(1, 1));
        offer_host(config_word(3, 2));
      end else if (traffic_on && ($random(seed) & 1)) begin
        offer_host(host_word($unsigned($random(seed)) % 1000, host_words_taken));
      end
    end
  end

  // Wait for a ready after a reset and check its bound, counting from the release
  task automatic wait_ready(input string name, input int limit, input bit host_side);
    while ((host_side ? post_ready : hdr_ready) !== 1'b1) begin
      if (host_side)
        @(negedge host_clk);
      else
        @(negedge core_clk);
      if (host_side ? host_cycle - host_release > limit : core_cycle - core_release > limit) begin
        fail($sformatf("%s did not rise within %0d %s cycles after the reset ended", name, limit,
                       host_side ? "host" : "core"));
        return;
      end
    end
    $display("xcheck: %s rose %0d %s cycles after the reset ended", name,
             host_side ? host_cycle - host_release : core_cycle - core_release, host_side ? "host" : "core");
  endtask

  task automatic wait_both_ready();
    fork
      wait_ready("hdr_ready", HEADER_READY_LIMIT, 1'b0);
      wait_ready("post_ready", READY_WAIT_LIMIT, 1'b1);
    join
  endtask

  // Let traffic run and report what moved
  task automatic run_traffic(input string phase);
    int matches_before;
    int records_before;
    matches_before = matches_taken;
    records_before = records_taken;
    repeat (TRAFFIC_CYCLES)
      @(negedge core_clk);
    $display("xcheck: %s, %0d match results and %0d exception records taken", phase,
             matches_taken - matches_before, records_taken - records_before);
  endtask

  // Stop a run that hangs
  initial begin
    #(20_000_000);
    fail("watchdog expired");
    $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'bx;
    host_rst_n = 1'bx;

    // Start from unknown state with both resets
    $display("xcheck: both resets from an unknown state, %0d cycles of each clock", RESET_CYCLES);
    #(100);
    assert_resets(1'b1, 1'b1);
    hold_and_release(1'b1, 1'b1);
    wait_both_ready();
    configure = 1'b1;
    traffic_on = 1'b1;
    run_traffic("after both resets");

    // Reset the core alone in mid-traffic
    $display("xcheck: core reset alone in mid-traffic");
    #(433);
    assert_resets(1'b1, 1'b0);
    hold_and_release(1'b1, 1'b0);
    wait_both_ready();
    configure = 1'b1;
    run_traffic("after the core reset");

    // Reset the host side alone in mid-traffic
    $display("xcheck: host reset alone in mid-traffic");
    #(157);
    assert_resets(1'b0, 1'b1);
    hold_and_release(1'b0, 1'b1);
    wait_ready("post_ready", HOST_READY_LIMIT, 1'b1);
    run_traffic("after the host reset");

    // Reset both in mid-traffic
    $display("xcheck: both resets in mid-traffic");
    #(509);
    assert_resets(1'b1, 1'b1);
    hold_and_release(1'b1, 1'b1);
    wait_both_ready();
    configure = 1'b1;
    run_traffic("after both resets in mid-traffic");

    // Require that every control output was exercised
    $display("xcheck: %0d headers and %0d host words taken, %0d match results and %0d exception records",
             headers_taken, host_words_taken, matches_taken, records_taken);
    if (matches_taken == 0)
      fail("no match result came out, so match_valid was never 1");
    if (records_taken == 0)
      fail("no exception record came out, so exc_valid was never 1");
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
