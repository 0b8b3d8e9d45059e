// Operation issue

module tme_issue
  import tme_pkg::*;
#(
  parameter int MATCH_PLACES  = 16,
  parameter int EXC_PLACES    = 32,
  parameter int STRICT_PLACES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         open,

  // headers
  input  logic         header_valid,
  input  logic [127:0] header_data,
  output logic         header_take,

  // host words
  input  logic         host_valid,
  input  logic [127:0] host_data,
  output logic         host_take,

  // strict pointer write-backs
  input  logic         wb_valid,
  input  logic [7:0]   wb_slot,
  input  writeback_t   wb,
  output logic         wb_accept,

  // flush operations
  input  logic         scan_valid,
  input  op_kind_t     scan_kind,
  input  logic [7:0]   scan_slot,
  input  logic [7:0]   scan_bin,
  output logic         scan_accept,

  // reservation returns
  input  logic         match_pop,
  input  logic         exc_pop,
  input  logic         pipe_release_match,
  input  logic         pipe_release_exc,
  input  logic         pipe_release_strict,
  input  logic         strict_release_match,
  input  logic         strict_release_exc,
  input  logic         strict_place_free,
  input  logic         strict_exc_valid,
  input  logic         strict_exc_is_flush,
  input  logic         strict_busy,
  output logic         exc_flush_space,

  // issue register
  output logic         issue_fire,
  output logic         issue_valid,
  output op_t          issue_op
);

  // Space operations by an even number of cycles, or by five or more
  // Reads then fall two edges after issue and writes five, so no RAM sees both in one cycle, and only the previous
  // operation's writes are in flight at a read. An idle pipeline takes the next operation at once.
  logic [2:0] issue_age;
  logic       issue_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_age <= 3'd7;
    end else if (issue_fire) begin
      issue_age <= 3'd1;
    end else if (issue_age != 3'd7) begin
      issue_age <= issue_age + 3'd1;
    end
  end

  assign issue_slot = !issue_age[0] || issue_age >= 3'd5;

  // Decode the header
  logic header_refused;
  op_t  header_op;
  logic [15:0] sequence_number;

  assign header_refused = header_data[107:104] != 4'd0;

  always_comb begin
    header_op = '0;
    if (header_refused) begin
      header_op.kind = OP_HEADER_REFUSED;
    end else begin
      header_op.kind = OP_HEADER;
    end
    header_op.slot = header_data[7:0];
    header_op.entry.ctx = header_data[15:0];
    header_op.entry.source = header_data[39:16];
    header_op.entry.tag = header_data[71:40];
    header_op.entry.handle = header_data[103:72];
    header_op.entry.seq = sequence_number;
  end

  // Decode the host word
  logic [3:0] host_kind;
  op_t        host_op;

  assign host_kind = host_data[127:124];

  always_comb begin
    host_op = '0;
    host_op.slot = host_data[7:0];
    host_op.host_kind = host_kind;
    case (host_kind)
      HOST_POST: begin
        host_op.kind = OP_POST;
        host_op.entry.ctx = host_data[15:0];
        host_op.entry.source = host_data[39:16];
        host_op.entry.tag = host_data[71:40];
        host_op.entry.handle = host_data[103:72];
        host_op.entry.any_source = host_data[104];
        host_op.entry.any_tag = host_data[105];
        host_op.entry.seq = sequence_number;
      end
      HOST_CONFIG_WRITE: begin
        host_op.kind = OP_CONFIG_WRITE;
        host_op.config_mode = mode_t'(host_data[9:8]);
        host_op.config_salt = host_data[17:10];
        host_op.config_clear = host_data[18];
      end
      HOST_CONFIG_READ: begin
        host_op.kind = OP_CONFIG_READ;
      end
      default: begin
        host_op.kind = OP_INVALID_HOST;
        host_op.entry.ctx = host_data[15:0];
        host_op.entry.source = host_data[39:16];
        host_op.entry.tag = host_data[71:40];
        host_op.entry.handle = host_data[103:72];
        host_op.entry.seq = host_data[119:104];
      end
    endcase
  end

  // Compose write-back and flush operations
  op_t wb_op;
  op_t scan_op;

  always_comb begin
    wb_op = '0;
    wb_op.kind = OP_WRITEBACK;
    wb_op.slot = wb_slot;
    wb_op.writeback = wb;
    scan_op = '0;
    scan_op.kind = scan_kind;
    scan_op.slot = scan_slot;
    scan_op.bin = scan_bin;
  end

  // Count free places that no operation has reserved
  logic strict_flush_push;

  assign strict_flush_push = strict_exc_valid && strict_exc_is_flush;

  logic [$clog2(MATCH_PLACES+1)-1:0]  match_free;
  logic [$clog2(EXC_PLACES+1)-1:0]    exc_free;
  logic [$clog2(STRICT_PLACES+1)-1:0] strict_free;

  // Check what each candidate needs
  // One exception place is always left to the strict walker, whose flush records hold no reservation.
  logic match_one;
  logic exc_two;
  logic strict_one;
  logic strict_quiet;
  logic header_ok;
  logic host_ok;
  logic scan_ok;

  assign match_one = match_free != '0;
  assign exc_two = exc_free > 1;
  assign strict_one = strict_free != '0;
  assign strict_quiet = strict_free == STRICT_PLACES[$bits(strict_free)-1:0] && !strict_busy;

  assign header_ok = exc_two && (header_refused || (match_one && strict_one));

  always_comb begin
    case (host_kind)
      HOST_POST: host_ok = exc_two && match_one && strict_one;
      HOST_CONFIG_WRITE, HOST_CONFIG_READ: host_ok = exc_two && strict_quiet;
      default: host_ok = exc_two;
    endcase
  end

  // Hold headers and strict flushes while a configuration word waits for the strict engine to empty
  // Otherwise steady strict traffic could keep the engine busy and stall the host stream for good.
  logic config_waiting;

  assign config_waiting = host_valid && (host_kind == HOST_CONFIG_WRITE || host_kind == HOST_CONFIG_READ)
                       && !strict_quiet;
  assign scan_ok = exc_two && (scan_kind != OP_STRICT_FLUSH || (match_one && strict_one && !config_waiting));

  // Arbitrate among the sources
  // Write-backs come first, because queued strict operations wait for their pointers. A flush takes a slot that
  // no header or host word claims, and the next slot once it has waited 256 cycles.
  logic       last_header;
  logic [7:0] scan_wait;
  logic       scan_urgent;
  logic       header_want;
  logic       host_want;
  logic       pick_wb;
  logic       pick_scan;
  logic       pick_header;
  logic       pick_host;

  assign scan_urgent = scan_wait == 8'hff;
  assign header_want = header_valid && header_ok && !config_waiting;
  assign host_want = host_valid && host_ok;

  always_comb begin
    pick_wb = 1'b0;
    pick_scan = 1'b0;
    pick_header = 1'b0;
    pick_host = 1'b0;
    if (wb_valid) begin
      pick_wb = !wb.flush_end || exc_two;
    end else if (scan_urgent && scan_valid && scan_ok) begin
      pick_scan = 1'b1;
    end else if (header_want && (!host_want || !last_header)) begin
      pick_header = 1'b1;
    end else if (host_want) begin
      pick_host = 1'b1;
    end else if (scan_valid && scan_ok) begin
      pick_scan = 1'b1;
    end
  end

  assign issue_fire = rst_n && open && issue_slot && (pick_wb || pick_scan || pick_header || pick_host);
  assign header_take = issue_fire && pick_header;
  assign host_take = issue_fire && pick_host;
  assign wb_accept = issue_fire && pick_wb;
  assign scan_accept = issue_fire && pick_scan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_header <= 1'b0;
      scan_wait <= '0;
    end else begin
      if (header_take) begin
        last_header <= 1'b1;
      end else if (host_take) begin
        last_header <= 1'b0;
      end
      if (scan_accept || !scan_valid) begin
        scan_wait <= '0;
      end else if (!scan_urgent) begin
        scan_wait <= scan_wait + 8'd1;
      end
    end
  end

  // Stamp arrival numbers on headers and posted receives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else if (header_take || (host_take && host_kind == HOST_POST)) begin
      sequence_number <= sequence_number + 16'd1;
    end
  end

  // Load the issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      if (pick_wb) begin
        issue_op <= wb_op;
      end else if (pick_scan) begin
        issue_op <= scan_op;
      end else if (pick_header) begin
        issue_op <= header_op;
      end else begin
        issue_op <= host_op;
      end
    end
  end

  // Reserve places for the possible outcomes
  // A write-back that ends a strict flush carries the flush-done record, so it takes an exception place.
  logic reserve_match;
  logic reserve_exc;
  logic reserve_strict;

  always_comb begin
    reserve_match = 1'b0;
    reserve_exc = 1'b0;
    reserve_strict = 1'b0;
    if (issue_fire && (!pick_wb || wb.flush_end)) begin
      reserve_exc = 1'b1;
      if (pick_header) begin
        reserve_match = !header_refused;
        reserve_strict = !header_refused;
      end else if (pick_host) begin
        reserve_match = host_kind == HOST_POST;
        reserve_strict = host_kind == HOST_POST;
      end else if (pick_scan) begin
        reserve_match = scan_kind == OP_STRICT_FLUSH;
        reserve_strict = scan_kind == OP_STRICT_FLUSH;
      end
    end
  end

  // Add the returns first, because the reservations depend on the late header handshake
  logic [$clog2(MATCH_PLACES+1)-1:0]  match_returned_sum;
  logic [$clog2(EXC_PLACES+1)-1:0]    exc_returned_sum;
  logic [$clog2(STRICT_PLACES+1)-1:0] strict_returned_sum;
  logic [$clog2(MATCH_PLACES+1)-1:0]  match_free_next;
  logic [$clog2(EXC_PLACES+1)-1:0]    exc_free_next;
  logic [$clog2(STRICT_PLACES+1)-1:0] strict_free_next;

  assign match_returned_sum = match_free + match_pop + pipe_release_match + strict_release_match;
  assign exc_returned_sum = exc_free - strict_flush_push + exc_pop + pipe_release_exc + strict_release_exc;
  assign strict_returned_sum = strict_free + pipe_release_strict + strict_place_free;
  assign match_free_next = reserve_match ? match_returned_sum - 1'b1 : match_returned_sum;
  assign exc_free_next = reserve_exc ? exc_returned_sum - 1'b1 : exc_returned_sum;
  assign strict_free_next = reserve_strict ? strict_returned_sum - 1'b1 : strict_returned_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_free <= MATCH_PLACES[$bits(match_free)-1:0];
      exc_free <= EXC_PLACES[$bits(exc_free)-1:0];
      strict_free <= STRICT_PLACES[$bits(strict_free)-1:0];
    end else begin
      match_free <= match_free_next;
      exc_free <= exc_free_next;
      strict_free <= strict_free_next;
    end
  end

  assign exc_flush_space = exc_free != '0;

  // Check the place accounting
  int match_returned;
  int exc_returned;
  int strict_returned;

  assign match_returned = 32'(match_free) + 32'(match_pop) + 32'(pipe_release_match) + 32'(strict_release_match);
  assign exc_returned = 32'(exc_free) + 32'(exc_pop) + 32'(pipe_release_exc) + 32'(strict_release_exc);
  assign strict_returned = 32'(strict_free) + 32'(pipe_release_strict) + 32'(strict_place_free);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (match_returned - 32'(reserve_match) <= MATCH_PLACES)
        else $error("match place count overflow");
      assert (match_returned >= 32'(reserve_match))
        else $error("match place count underflow");
      assert (exc_returned - 32'(reserve_exc) - 32'(strict_flush_push) <= EXC_PLACES)
        else $error("exception place count overflow");
      assert (exc_returned >= 32'(reserve_exc) + 32'(strict_flush_push))
        else $error("exception place count underflow");
      assert (strict_returned - 32'(reserve_strict) <= STRICT_PLACES)
        else $error("strict queue place count overflow");
      assert (strict_returned >= 32'(reserve_strict))
        else $error("strict queue place count underflow");
      assert (!(issue_fire && (issue_age == 3'd1 || issue_age == 3'd3)))
        else $error("operation issued one or three cycles after the previous one");
    end
  end

endmodule
