// Table sweep and flush control

module tme_scan
  import tme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // initialization sweep
  output logic        sweep_valid,
  output logic [7:0]  sweep_address,
  output logic        sweep_done,

  // drain flag lookups
  input  logic [7:0]  lookup_slot,
  output logic        lookup_flag,
  input  logic [7:0]  drain_query_slot,
  output logic        drain_query_flag,

  // events from decide
  input  logic        decide_drain_set_valid,
  input  logic [7:0]  decide_drain_set_slot,
  input  logic        decide_drain_set_strict,
  input  logic        decide_drain_clear_valid,
  input  logic        decide_drain_confirm_valid,
  input  logic [7:0]  decide_drain_clear_slot,
  input  logic        scan_done,
  input  logic        scan_more,
  input  logic [7:0]  scan_bin,

  // events from the strict engine
  input  logic        strict_drain_set_valid,
  input  logic [7:0]  strict_drain_set_slot,
  input  logic        strict_writeback_pending,

  // flush operations to issue
  output logic        request_valid,
  output op_kind_t    request_kind,
  output logic [7:0]  request_slot,
  output logic [7:0]  request_bin,
  input  logic        request_accept,

  output logic        busy
);

  // Sweep every address once after reset
  // The count runs two past the last address, so that the last write has landed when the sweep reports done.
  logic [8:0] sweep_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 9'd1;
      sweep_done <= sweep_count == 9'd257;
    end
  end

  assign sweep_valid = !sweep_count[8];
  assign sweep_address = sweep_count[7:0];

  // Hold a drain flag and its kind for every slot
  logic [255:0] drain;
  logic [255:0] drain_strict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (decide_drain_clear_valid && decide_drain_clear_slot == i[7:0]) begin
          drain[i] <= 1'b0;
        end else if ((decide_drain_set_valid && decide_drain_set_slot == i[7:0])
                     || (strict_drain_set_valid && strict_drain_set_slot == i[7:0])) begin
          drain[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (decide_drain_set_valid && decide_drain_set_slot == i[7:0]) begin
        drain_strict[i] <= decide_drain_set_strict;
      end else if (strict_drain_set_valid && strict_drain_set_slot == i[7:0]) begin
        drain_strict[i] <= 1'b1;
      end
    end
  end

  // Hold a confirmation for every draining slot
  // A drain that a full bin or pool started is flushed only after a configuration write of its slot, so that every
  // receive posted before firmware saw the drain has left the FIFO and gone to firmware first.
  logic [255:0] confirmed;
  logic [255:0] ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      confirmed <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (decide_drain_clear_valid && decide_drain_clear_slot == i[7:0]) begin
          confirmed[i] <= 1'b0;
        end else if (decide_drain_confirm_valid && decide_drain_set_slot == i[7:0]) begin
          confirmed[i] <= 1'b1;
        end
      end
    end
  end

  assign ready = drain & confirmed;

  // Look up flags, with the decide update that lands at the next edge
  assign lookup_flag = (drain[lookup_slot] || (decide_drain_set_valid && decide_drain_set_slot == lookup_slot))
                    && !(decide_drain_clear_valid && decide_drain_clear_slot == lookup_slot);
  assign drain_query_flag = drain[drain_query_slot];

  // Find the next confirmed slot after the last flushed one over three cycles
  // The search goes round the slots: first the members of the last slot's group above it, then the groups above
  // that group, then every group from 0, so a confirmed slot is flushed before any other slot is flushed twice. Group
  // flags and the group are registered first. A group that has emptied since is skipped by the member check, so a
  // picked slot is always confirmed.
  logic [7:0]  slot;
  logic [15:0] member_above;
  logic [15:0] group_any;
  logic        same_group_any;
  logic [3:0]  group_low;
  logic        group_low_masked;
  logic [15:0] group_flags;
  logic [3:0]  member_low;
  logic        pick_valid;
  logic [7:0]  pick_slot;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      member_above[m] = 4'(m) > slot[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any <= '0;
      same_group_any <= 1'b0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_any[g] <= |ready[g*16 +: 16];
      end
      same_group_any <= |(ready[slot[7:4]*16 +: 16] & member_above);
    end
  end

  always_ff @(posedge clk) begin
    group_low <= '0;
    group_low_masked <= 1'b0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group_low <= 4'(g);
      end
    end
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g] && 4'(g) > slot[7:4]) begin
        group_low <= 4'(g);
      end
    end
    if (same_group_any) begin
      group_low <= slot[7:4];
      group_low_masked <= 1'b1;
    end
  end

  always_comb begin
    group_flags = ready[group_low*16 +: 16] & (group_low_masked ? member_above : 16'hffff);
    member_low = '0;
    for (int m = 15; m >= 0; m--) begin
      if (group_flags[m]) begin
        member_low = 4'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= group_flags != '0;
    end
  end

  always_ff @(posedge clk) begin
    pick_slot <= {group_low, member_low};
  end

  // Run one flush at a time
  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_SETTLE,
    FLUSH_SCAN,
    FLUSH_END_WAIT,
    FLUSH_STRICT
  } flush_state_t;

  flush_state_t state;
  logic [1:0]   idle_cycles;
  logic         idle_seen;

  assign idle_seen = idle_cycles == 2'd3;
  logic         slot_strict;
  logic [3:0]   settle;
  logic [8:0]   bin_next;
  logic [2:0]   outstanding;
  logic         scan_finished;

  assign scan_finished = bin_next[8] && outstanding == '0 && !scan_done;

  // Let the picked slot settle
  // A picked flag is taken only after three cycles in idle, because the pick lags the flags by three edges.
  // The wait before a strict flush lets the draining write-back of the strict engine issue ahead of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FLUSH_IDLE;
      idle_cycles <= '0;
      settle <= '0;
    end else begin
      if (state != FLUSH_IDLE) begin
        idle_cycles <= '0;
      end else if (!idle_seen) begin
        idle_cycles <= idle_cycles + 2'd1;
      end
      case (state)
        FLUSH_IDLE: begin
          settle <= '0;
          if (idle_seen && pick_valid) begin
            state <= FLUSH_SETTLE;
          end
        end
        FLUSH_SETTLE: begin
          settle <= settle + 4'd1;
          if (settle[3] && !strict_writeback_pending && slot_strict) begin
            state <= FLUSH_STRICT;
          end else if (settle[3] && !strict_writeback_pending) begin
            state <= FLUSH_SCAN;
          end
        end
        FLUSH_SCAN: begin
          if (scan_finished && request_accept) begin
            state <= FLUSH_END_WAIT;
          end
        end
        FLUSH_END_WAIT: begin
          if (decide_drain_clear_valid) begin
            state <= FLUSH_IDLE;
          end
        end
        FLUSH_STRICT: begin
          if (request_accept) begin
            state <= FLUSH_END_WAIT;
          end
        end
        default: begin
          state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  // The last slot starts at the top, so that the first pick after reset is the lowest confirmed slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 8'hff;
    end else if (state == FLUSH_IDLE && idle_seen && pick_valid) begin
      slot <= pick_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FLUSH_IDLE && idle_seen && pick_valid) begin
      slot_strict <= drain_strict[pick_slot];
    end
  end

  // Step through the bins, going back to a bin that still holds entries
  always_ff @(posedge clk) begin
    if (state == FLUSH_SETTLE) begin
      bin_next <= '0;
    end else if (scan_done && scan_more && {1'b0, scan_bin} < bin_next) begin
      bin_next <= {1'b0, scan_bin};
    end else if (state == FLUSH_SCAN && request_accept && !bin_next[8]) begin
      bin_next <= bin_next + 9'd1;
    end
  end

  // Count scan operations between issue and decide
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      case ({state == FLUSH_SCAN && request_accept && !bin_next[8], scan_done})
        2'b10: outstanding <= outstanding + 3'd1;
        2'b01: outstanding <= outstanding - 3'd1;
        default: outstanding <= outstanding;
      endcase
    end
  end

  // Request flush operations
  always_comb begin
    request_valid = 1'b0;
    request_kind = OP_SCAN;
    case (state)
      FLUSH_SCAN: begin
        request_valid = !bin_next[8] || scan_finished;
        if (bin_next[8]) begin
          request_kind = OP_FLUSH_END;
        end
      end
      FLUSH_STRICT: begin
        request_valid = 1'b1;
        request_kind = OP_STRICT_FLUSH;
      end
      default: begin
      end
    endcase
  end

  assign request_slot = slot;
  assign request_bin = bin_next[7:0];

  assign busy = !sweep_done || state != FLUSH_IDLE || !idle_seen || ready != '0;

  // Check the scan bookkeeping
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(scan_done && outstanding == '0))
        else $error("scan result without a scan operation");
      assert (!(request_accept && !request_valid))
        else $error("flush request taken while not offered");
    end
  end

endmodule
