// Walker firmware bit proof

module walker_firmware_proof #(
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
    .scan_en   (1'b0),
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

  // Copy the firmware bit of surviving mutant 95
  // The copy loads the inverse of the head's bit at a dequeue and toggles in every other cycle of the strict clock,
  // as the mutant's register does, so it differs from op_to_firmware exactly in the odd cycles after a dequeue.
  logic mutant_to_firmware;
  logic odd_cycle;

  always_ff @(posedge dut.strict_clk) begin
    if (dut.u_strict.dequeue) begin
      mutant_to_firmware <= !dut.u_strict.head_op.to_firmware;
    end else begin
      mutant_to_firmware <= !mutant_to_firmware;
    end
  end

  assign odd_cycle = mutant_to_firmware != dut.u_strict.op_to_firmware;

  // Note a write-back posted at the last strict edge
  logic wb_fresh;

  always_ff @(posedge dut.strict_clk) begin
    wb_fresh <= dut.u_strict.wb_post;
  end

  // Name the walker states
  logic [3:0] state;
  logic       in_walk;
  logic       strict_reset_off;

  assign state = dut.u_strict.state;
  assign in_walk = state == 4'd2 || state == 4'd3 || state == 4'd4;
  assign strict_reset_off = dut.core_rst_n_sync;

`ifndef REACH
  // Check that the copy equals op_to_firmware wherever the walker reads it
  // The walker reads op_to_firmware only through do_firmware, do_match, do_append and do_pool_full, and each of these
  // includes finish. Where the first assertion holds, the mutant's next state equals the design's, so the mutant is
  // equivalent in functional mode. The other assertions are the lemmas that close the induction, each proved too.
  always_ff @(posedge core_clk) begin
    if (powered_up) begin
      assert (!dut.u_strict.finish || !odd_cycle);

      // Check that no strict operation carries the firmware bit
      // tme_relaxed never sets it. An operation with the bit would go to FINISH and could finish one cycle after its
      // dequeue, so the argument needs this as much as the write-back timing.
      assert (!dut.strict_enq_valid || !dut.strict_enq_op.to_firmware);
      assert (dut.u_strict.u_queue.write_pointer == dut.u_strict.u_queue.read_pointer
              + dut.u_strict.u_queue.count[2:0]);
      for (int i = 0; i < 8; i++) begin
        assert (!(3'(i - dut.u_strict.u_queue.read_pointer) < dut.u_strict.u_queue.count)
                || !dut.u_strict.u_queue.queue_body[i].to_firmware);
      end

      // Check that the walker never waits in FINISH and its steps keep the parity
      assert (state <= 4'd11 && state != 4'd5);
      assert (!(state == 4'd1 || state == 4'd3) || odd_cycle);
      assert (!(state == 4'd2 || state == 4'd4) || !odd_cycle);

      // Check that a write-back issues within two cycles and is gone before the walk
      // A write-back that ends a flush can wait longer for exception places, but the walker then holds in FLUSH_DONE.
      assert (dut.sweep_done || !dut.u_strict.wb_valid);
      assert (!in_walk || !dut.u_strict.wb_valid);
      assert (!(dut.u_strict.wb_valid && dut.u_strict.wb.flush_end) || state == 4'd11);
      assert (!(strict_reset_off && dut.u_strict.wb_valid && !wb_fresh) || dut.u_strict.wb_accept
              || dut.u_strict.wb.flush_end);
      assert (!(state == 4'd1 && dut.u_strict.wb_valid) || !wb_fresh);
      assert (!(strict_reset_off && (dut.u_strict.wb_valid || state != 4'd0)) || dut.strict_active);
    end
  end
`else
  // Reach a finish whose operation was dequeued behind a pending write-back, which the reach task reports as a failure
  logic dequeued_behind_writeback;

  always_ff @(posedge dut.strict_clk) begin
    if (dut.u_strict.dequeue) begin
      dequeued_behind_writeback <= dut.u_strict.wb_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (powered_up) begin
      assert (!(dut.u_strict.finish && dequeued_behind_writeback && strict_reset_off));
    end
  end
`endif

endmodule
