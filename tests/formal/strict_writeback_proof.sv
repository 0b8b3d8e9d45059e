// Strict gate write-back term proof

module strict_writeback_proof #(
  parameter int WAYS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,
  input  logic         hdr_valid,
  input  logic [127:0] hdr_data,
  input  logic         post_valid,
  input  logic [127:0] post_data,
  input  logic         match_ready,
  input  logic         exc_ready,
  input  logic         scan_en,
  input  logic [15:0]  scan_in
);

  logic         hdr_ready;
  logic         post_ready;
  logic         match_valid;
  logic [95:0]  match_data;
  logic         exc_valid;
  logic [127:0] exc_data;
  logic [15:0]  scan_out;

  tme #(
    .WAYS (WAYS)
  ) dut (
    .*,
    .test_mode (1'b0)
  );

  // Toggle the core clock at every solver step
  // The host clock stays free, so the two clocks take every phase relation.
  (* gclk *) logic solver_step;
  logic core_clk_before = 1'b0;

  always_ff @(posedge solver_step) begin
    core_clk_before <= core_clk;
  end

  always_comb begin
    assume (core_clk != core_clk_before);
  end

  // Count clock edges from power-up
  // Every reset must last four or more edges of each clock, which includes every reset that the specification
  // permits, so the proof covers more cases than the design needs.
  localparam int RESET_EDGES = 4;

  logic [2:0] core_edges = '0;
  logic [2:0] host_edges = '0;
  logic       powered_up;

  always_ff @(posedge core_clk) begin
    if (core_edges != 3'(RESET_EDGES)) begin
      core_edges <= core_edges + 3'd1;
    end
  end

  always_ff @(posedge host_clk) begin
    if (host_edges != 3'(RESET_EDGES)) begin
      host_edges <= host_edges + 3'd1;
    end
  end

  assign powered_up = core_edges == 3'(RESET_EDGES) && host_edges == 3'(RESET_EDGES);

  // Count the edges of each clock during each reset
  logic [2:0] core_reset_core_edges = '0;
  logic [2:0] core_reset_host_edges = '0;
  logic [2:0] host_reset_core_edges = '0;
  logic [2:0] host_reset_host_edges = '0;

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      core_reset_core_edges <= '0;
    end else if (core_reset_core_edges != 3'(RESET_EDGES)) begin
      core_reset_core_edges <= core_reset_core_edges + 3'd1;
    end
    if (host_rst_n) begin
      host_reset_core_edges <= '0;
    end else if (host_reset_core_edges != 3'(RESET_EDGES)) begin
      host_reset_core_edges <= host_reset_core_edges + 3'd1;
    end
  end

  always_ff @(posedge host_clk) begin
    if (core_rst_n) begin
      core_reset_host_edges <= '0;
    end else if (core_reset_host_edges != 3'(RESET_EDGES)) begin
      core_reset_host_edges <= core_reset_host_edges + 3'd1;
    end
    if (host_rst_n) begin
      host_reset_host_edges <= '0;
    end else if (host_reset_host_edges != 3'(RESET_EDGES)) begin
      host_reset_host_edges <= host_reset_host_edges + 3'd1;
    end
  end

  // Release a reset only after the edges above, and start both in reset
  // Either reset may assert at any step, alone or with the other.
  logic core_rst_n_before = 1'b0;
  logic host_rst_n_before = 1'b0;

  always_ff @(posedge solver_step) begin
    core_rst_n_before <= core_rst_n;
    host_rst_n_before <= host_rst_n;
  end

  always_comb begin
    if (core_rst_n && !core_rst_n_before) begin
      assume (core_reset_core_edges == 3'(RESET_EDGES) && core_reset_host_edges == 3'(RESET_EDGES));
    end
    if (host_rst_n && !host_rst_n_before) begin
      assume (host_reset_core_edges == 3'(RESET_EDGES) && host_reset_host_edges == 3'(RESET_EDGES));
    end
  end

  // Gather every term of the strict enable but the write-back
  // The enable register samples pipe_active and busy_next on the ungated core clock, so the write-back term can
  // change the gate only in a cycle where a write-back waits and every other term is low.
  logic strict_other_busy;

  assign strict_other_busy = dut.u_strict.enq_valid || dut.u_strict.state != 4'd0 || dut.u_strict.head_valid
                             || dut.u_strict.holding || dut.u_strict.place_free || dut.u_strict.release_match
                             || dut.u_strict.release_exc || dut.u_strict.match_valid || dut.u_strict.exc_valid
                             || dut.u_strict.drain_set_valid || dut.pipe_active;

`ifndef REACH
  // Check the write-back term is never the only one
  // The strict engine and its queue are quiet while the table sweep runs, and its state is a legal code. These two
  // lemmas hold from reset on, and the proof needs them to rule out states that no reset reaches. strict_busy also
  // gates configuration words in tme_issue, which a pending write-back overrides, so the last checks state that. A
  // write-back that ends a flush waits for two exception places while the walker holds in FLUSH_DONE, and nothing
  // else issues meanwhile.
  always_ff @(posedge core_clk) begin
    if (powered_up) begin
      assert (dut.u_strict.state <= 4'd11);
      assert (dut.sweep_done || !dut.u_strict.wb_valid && dut.u_strict.state == 4'd0
              && dut.u_strict.u_queue.count == 4'd0 && !dut.u_strict.holding);
      assert (!dut.u_strict.wb_valid || strict_other_busy);
      assert (!(dut.u_strict.wb_valid && dut.u_strict.wb.flush_end) || dut.u_strict.state == 4'd11);
      assert (!dut.u_strict.wb_valid || dut.u_issue.pick_wb || dut.u_strict.wb.flush_end);
      assert (!dut.u_strict.wb_valid || !(dut.u_issue.pick_scan || dut.u_issue.pick_header || dut.u_issue.pick_host));
    end
  end
`else
  // Reach a write-back that waits for an issue slot, which the reach task reports as a failure
  always_ff @(posedge core_clk) begin
    if (powered_up) begin
      assert (!(dut.u_strict.wb_valid && !dut.u_strict.wb_accept && dut.core_rst_n_sync && dut.sweep_done));
    end
  end
`endif

endmodule
