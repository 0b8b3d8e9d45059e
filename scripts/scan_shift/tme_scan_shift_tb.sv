// Scan shift bench of tme

`timescale 1ns / 1ps

module tme_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int HOST_CHAIN = 15;
  localparam int EXTRA_BITS = 64;
  localparam int REPORTED_MISMATCHES = 3;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         host_clk = 1'b0;
  logic         host_rst_n = 1'b1;
  logic         hdr_valid = 1'b0;
  logic         hdr_ready;
  logic [127:0] hdr_data = '0;
  logic         post_valid = 1'b0;
  logic         post_ready;
  logic [127:0] post_data = '0;
  logic         match_valid;
  logic         match_ready = 1'b0;
  logic [95:0]  match_data;
  logic         exc_valid;
  logic         exc_ready = 1'b0;
  logic [127:0] exc_data;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  `TME_SCAN_DUT dut (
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

  // Run both clocks at the shift period of 10 ns, host_clk a quarter period behind
  always #5 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever #5 host_clk = ~host_clk;
  end

  int length [CHAINS];
  int failed [CHAINS];

  // Wait for the falling edge of a chain's clock
  task automatic falling_edge(input int chain);
    if (chain == HOST_CHAIN)
      @(negedge host_clk);
    else
      @(negedge core_clk);
  endtask

  // Shift a random stream through one chain and compare scan_out with it
  // Every SDFH stage inverts, so the output after rising edge k is the bit applied before edge k - length + 1,
  // inverted when the chain is odd in length. The first length - 1 outputs flush the unknown start state.
  task automatic shift_chain(input int chain);
    int total;
    int parity;
    int mismatches;
    int ones;
    bit [31:0] state;
    bit applied [$];
    bit observed [$];
    logic value;
    total = 2 * length[chain] + EXTRA_BITS;
    parity = length[chain] % 2;
    mismatches = 0;
    ones = 0;
    state = 32'h1234_5677 + 32'h9E37_79B9 * chain;
    for (int rising = 0; rising <= total; rising++) begin
      if (rising > 0) begin
        falling_edge(chain);
        value = scan_out[chain];
        if (rising >= length[chain]) begin
          observed.push_back(value === 1'b1);
          ones += (value === 1'b1) ? 1 : 0;
          if (value !== (applied[rising - length[chain]] ^ parity[0])) begin
            mismatches++;
            if (mismatches <= REPORTED_MISMATCHES)
              $display("scan_shift: chain %0d: output %0d after the flush is %b, expected %b", chain,
                       rising - length[chain], value, applied[rising - length[chain]] ^ parity[0]);
          end
        end
      end
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      applied.push_back(state[0]);
      scan_in[chain] = state[0];
    end

    // Report the chain, and for a failing one the length and polarity that the output shows instead
    if (mismatches == 0) begin
      $display("scan_shift: chain %0d passed, %0d flops, %0d bits compared", chain, length[chain], observed.size());
    end else begin
      failed[chain] = 1;
      $display("SCAN SHIFT FAIL: chain %0d: %0d of %0d bits differ", chain, mismatches, observed.size());
      if (ones == 0 || ones == observed.size())
        $display("scan_shift: chain %0d: scan_out stays at %0d", chain, ones == 0 ? 0 : 1);
      for (int delay = 1; delay <= total; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          int matched;
          int compared;
          matched = 0;
          compared = 0;
          for (int index = 0; index < observed.size(); index++) begin
            int source;
            source = index + length[chain] - delay;
            if (source >= 0) begin
              compared++;
              matched += (observed[index] == (applied[source] ^ polarity[0])) ? 1 : 0;
            end
          end
          if (compared >= EXTRA_BITS && matched == compared && polarity == 1)
            $display("scan_shift: chain %0d: scan_out follows scan_in after %0d stages, inverted", chain, delay);
          else if (compared >= EXTRA_BITS && matched == compared)
            $display("scan_shift: chain %0d: scan_out follows scan_in after %0d stages, not inverted", chain, delay);
        end
      end
    end
  endtask

  // Read the chain lengths and shift every chain at once
  initial begin
    int longest;
    int failures;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      failed[chain] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    $display("scan_shift: scan_en = 1, test_mode = 1, both clocks at 10 ns, shifting %0d cycles", 2 * longest + EXTRA_BITS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int forked = chain;
        shift_chain(forked);
      join_none
    end
    wait fork;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      failures += failed[chain];
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains failed", failures, CHAINS);
    $finish;
  end

endmodule
