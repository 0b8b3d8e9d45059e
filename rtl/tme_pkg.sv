// Tag-matching slice types

package tme_pkg;

  // operation kinds
  typedef enum logic [3:0] {
    OP_HEADER         = 4'd0,
    OP_HEADER_REFUSED = 4'd1,
    OP_POST           = 4'd2,
    OP_CONFIG_WRITE   = 4'd3,
    OP_CONFIG_READ    = 4'd4,
    OP_INVALID_HOST   = 4'd5,
    OP_WRITEBACK      = 4'd6,
    OP_SCAN           = 4'd7,
    OP_FLUSH_END      = 4'd8,
    OP_STRICT_FLUSH   = 4'd9
  } op_kind_t;

  // slot modes
  typedef enum logic [1:0] {
    MODE_OFF      = 2'd0,
    MODE_RELAXED  = 2'd1,
    MODE_STRICT   = 2'd2,
    MODE_DRAINING = 2'd3
  } mode_t;

  // exception record types
  localparam logic [3:0] REC_HEADER_TO_FW  = 4'd1;
  localparam logic [3:0] REC_POST_TO_FW    = 4'd2;
  localparam logic [3:0] REC_FLUSHED_MSG   = 4'd3;
  localparam logic [3:0] REC_FLUSHED_POST  = 4'd4;
  localparam logic [3:0] REC_FLUSH_DONE    = 4'd5;
  localparam logic [3:0] REC_CONFIG_READ   = 4'd6;
  localparam logic [3:0] REC_CONFIG_WRITE  = 4'd7;
  localparam logic [3:0] REC_INVALID_HOST  = 4'd8;

  // firmware reasons
  localparam logic [1:0] REASON_OFF      = 2'd0;
  localparam logic [1:0] REASON_DRAINING = 2'd1;
  localparam logic [1:0] REASON_FULL     = 2'd2;
  localparam logic [1:0] REASON_REFUSED  = 2'd3;

  // host word kinds
  localparam logic [3:0] HOST_POST         = 4'd1;
  localparam logic [3:0] HOST_CONFIG_WRITE = 4'd2;
  localparam logic [3:0] HOST_CONFIG_READ  = 4'd3;

  // strict list pointers, bits 47:10 of the slot word
  typedef struct packed {
    logic       umq_valid;
    logic [8:0] umq_tail;
    logic [8:0] umq_head;
    logic       prq_valid;
    logic [8:0] prq_tail;
    logic [8:0] prq_head;
  } lists_t;

  // slot word
  typedef struct packed {
    logic        zero;
    mode_t       next;
    logic        firmware;
    logic [11:0] count;
    lists_t      lists;
    logic [7:0]  salt;
    mode_t       mode;
  } slot_word_t;

  // matching key and payload of a header or posted receive
  typedef struct packed {
    logic        any_tag;
    logic        any_source;
    logic [15:0] seq;
    logic [31:0] handle;
    logic [31:0] tag;
    logic [23:0] source;
    logic [15:0] ctx;
  } entry_t;

  // write-back from the strict walker
  typedef struct packed {
    lists_t lists;
    logic   set_draining;
    logic   flush_end;
    logic   set_firmware;
  } writeback_t;

  // operation as issued; an invalid host word keeps its bits 119:0 in entry
  typedef struct packed {
    op_kind_t   kind;
    logic [7:0] slot;
    entry_t     entry;
    mode_t      config_mode;
    logic [7:0] config_salt;
    logic       config_clear;
    writeback_t writeback;
    logic [7:0] bin;
    logic [3:0] host_kind;
  } op_t;

  // way RAM word
  typedef struct packed {
    logic       valid;
    logic [4:0] zero;
    entry_t     entry;
  } way_word_t;

  // operation handed to the strict queue
  typedef struct packed {
    logic       flush;
    logic       to_firmware;
    logic [1:0] reason;
    logic       is_header;
    logic [7:0] slot;
    entry_t     entry;
    lists_t     lists;
  } strict_op_t;

  // exception record layout of the operation fields
  function automatic logic [127:0] op_record(logic [3:0] record_type, logic [1:0] reason, entry_t entry);
    logic [127:0] record;
    record = '0;
    record[15:0] = entry.ctx;
    record[39:16] = entry.source;
    record[71:40] = entry.tag;
    record[103:72] = entry.handle;
    record[119:104] = entry.seq;
    record[120] = entry.any_source;
    record[121] = entry.any_tag;
    record[123:122] = reason;
    record[127:124] = record_type;
    return record;
  endfunction

  // matching key of an entry
  function automatic logic [71:0] key_of(entry_t entry);
    return {entry.tag, entry.source, entry.ctx};
  endfunction

  // bin of a key
  function automatic logic [7:0] bin_of(logic [15:0] ctx, logic [23:0] source, logic [31:0] tag, logic [7:0] salt);
    return ctx[7:0] ^ ctx[15:8] ^ source[7:0] ^ source[15:8] ^ source[23:16]
         ^ tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ tag[31:24] ^ salt;
  endfunction

endpackage
