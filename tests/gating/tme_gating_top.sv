// Clock gating check around the testbench
//
// The plan (section Clock gating and idle power) says that when both streams are empty, the output queues are empty
// and no flush runs, only the ungated flops stay clocked, and that test_mode opens every gate. This module watches
// the seven gated unit clocks of the slice during a testbench run and checks both rules:
// - idle: once the ports have been quiet for QUIET_CYCLES core cycles (hdr_valid, post_valid, match_valid and
//   exc_valid low, both resets released, test_mode low), no gated clock pulses until a port moves again;
// - test: after two core cycles with test_mode high, every gated clock pulses in every core cycle.
// QUIET_CYCLES covers the longest internal work that leaves no trace at the ports, a strict walk over the whole pool
// at two cycles an entry. The gated clocks are sampled 10 ps after each rising core edge; the RTL has no delays, so
// an open gate's clock is then high. The verdict is printed at the end as GATING PASS or GATING FAIL.

module tme_gating_top;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int GATES = 7;
  localparam int QUIET_CYCLES = 2048;

  tme_tb bench ();

  string names[GATES] = '{"context", "relaxed", "scan", "strict", "match_out", "exc_out", "post_fifo"};

  logic [GATES-1:0] gated;
  assign gated = {`TME_GATING_SLICE.post_fifo_clk, `TME_GATING_SLICE.exc_out_clk, `TME_GATING_SLICE.match_out_clk,
                  `TME_GATING_SLICE.strict_clk, `TME_GATING_SLICE.scan_clk, `TME_GATING_SLICE.relaxed_clk,
                  `TME_GATING_SLICE.context_clk};

  int quiet;
  int test_cycles;
  longint cycles;
  longint idle_cycles;
  longint test_mode_cycles;
  longint pulses[GATES];
  longint idle_pulses[GATES];
  longint test_misses[GATES];
  longint first_idle_pulse_ns[GATES];
  logic ports_quiet;

  initial begin
    quiet = 0;
    test_cycles = 0;
    cycles = 0;
    idle_cycles = 0;
    test_mode_cycles = 0;
    for (int g = 0; g < GATES; g++) begin
      pulses[g] = 0;
      idle_pulses[g] = 0;
      test_misses[g] = 0;
      first_idle_pulse_ns[g] = -1;
    end
  end

  always @(posedge bench.dut.core_clk) begin
    ports_quiet = bench.dut.core_rst_n === 1'b1 && bench.dut.host_rst_n === 1'b1 && bench.dut.test_mode === 1'b0
                  && bench.dut.hdr_valid === 1'b0 && bench.dut.post_valid === 1'b0
                  && bench.dut.match_valid === 1'b0 && bench.dut.exc_valid === 1'b0;
    quiet = ports_quiet ? quiet + 1 : 0;
    test_cycles = bench.dut.test_mode === 1'b1 ? test_cycles + 1 : 0;
    #0.010;
    cycles++;
    if (quiet > QUIET_CYCLES)
      idle_cycles++;
    if (test_cycles > 2)
      test_mode_cycles++;
    for (int g = 0; g < GATES; g++) begin
      if (gated[g] === 1'b1)
        pulses[g]++;
      if (quiet > QUIET_CYCLES && gated[g] !== 1'b0) begin
        idle_pulses[g]++;
        if (first_idle_pulse_ns[g] < 0)
          first_idle_pulse_ns[g] = longint'($realtime);
      end
      if (test_cycles > 2 && gated[g] !== 1'b1)
        test_misses[g]++;
    end
  end

  final begin
    int failures;
    failures = 0;
    $display("gating: %0d core cycles, %0d idle after %0d quiet cycles, %0d with test_mode held", cycles, idle_cycles,
             QUIET_CYCLES, test_mode_cycles);
    for (int g = 0; g < GATES; g++) begin
      $display("gating: %-9s %0d pulses, %0d in idle cycles, %0d test_mode cycles without a pulse", names[g],
               pulses[g], idle_pulses[g], test_misses[g]);
      if (idle_pulses[g] != 0) begin
        $display("GATING FAIL: the %s gate pulsed in %0d idle cycles, first at %0d ns", names[g], idle_pulses[g],
                 first_idle_pulse_ns[g]);
        failures++;
      end
      if (test_misses[g] != 0) begin
        $display("GATING FAIL: the %s gate stayed closed in %0d cycles with test_mode held", names[g],
                 test_misses[g]);
        failures++;
      end
    end
    if (failures == 0)
      $display("GATING PASS");
  end

endmodule
