// Liger-AMBR shared definitions

package ambr_pkg;

  // Slice sizes
  localparam int SESSIONS = 128;
  localparam int SESSION_BITS = 7;
  localparam int BEARERS = 4;
  localparam int BEARER_BITS = 2;
  localparam int ENTRIES = 512;
  localparam int ENTRY_BITS = 9;
  localparam int ENTRY_BANKS = 4;
  localparam int ROW_BITS = 7;

  // Descriptor fields
  localparam int CONTEXT_BITS = 10;
  localparam int HANDLE_BITS = 20;
  localparam int LENGTH_BITS = 14;

  // Session word fields
  localparam int LEVEL_BITS = 21;
  localparam int BURST_BITS = 20;
  localparam int RATE_BITS = 12;
  localparam int TICK_BITS = 8;

  // Bearer word fields
  localparam int COUNT_BITS = 10;
  localparam int DEFICIT_BITS = 17;
  localparam int QUANTUM_BITS = 16;
  localparam int SELECT_BITS = 2;

  // Largest charge, 16,383 B of length plus 255 B of overhead
  localparam int MAX_CHARGE = 16638;
  localparam int CHARGE_BITS = 15;

  // Memory word width
  localparam int WORD_BITS = 64;

  typedef struct packed {
    logic [CONTEXT_BITS-1:0] context_id;
    logic [BEARER_BITS-1:0] bearer;
    logic [HANDLE_BITS-1:0] handle;
    logic [LENGTH_BITS-1:0] length;
  } descriptor_t;

  // Session word, bits 63 down to 0; level is two's complement
  typedef struct packed {
    logic [2:0] reserved;
    logic [TICK_BITS-1:0] last;
    logic [RATE_BITS-1:0] rate;
    logic [BURST_BITS-1:0] burst;
    logic [LEVEL_BITS-1:0] level;
  } session_word_t;

  // Bearer word, bits 63 down to 0
  typedef struct packed {
    logic visit_open;
    logic [SELECT_BITS-1:0] select;
    logic [QUANTUM_BITS-1:0] quantum;
    logic [DEFICIT_BITS-1:0] deficit;
    logic [COUNT_BITS-1:0] count;
    logic [ENTRY_BITS-1:0] tail;
    logic [ENTRY_BITS-1:0] head;
  } bearer_word_t;

  // Descriptor store word, bits 63 down to 0
  typedef struct packed {
    logic [ENTRY_BITS-1:0] next;
    descriptor_t descriptor;
    logic [ENTRY_BITS-1:0] spare;
  } entry_word_t;

  // Working set of the scheduler
  localparam int MEMBERS = 4;
  localparam int MEMBER_BITS = 2;

  // Operations of the ordered pipeline
  typedef enum logic [3:0] {
    OP_NONE,
    OP_ENQUEUE,
    OP_LOAD,
    OP_DEQUEUE,
    OP_SWITCH,
    OP_REFRESH,
    OP_SESSION_WRITE,
    OP_SESSION_READ,
    OP_BEARER_WRITE,
    OP_BEARER_READ
  } op_kind_t;

  // One operation; entry is the new entry of an enqueue or the head of a dequeue
  typedef struct packed {
    logic valid;
    op_kind_t kind;
    logic [SESSION_BITS-1:0] session;
    logic [BEARER_BITS-1:0] bearer;
    logic [MEMBER_BITS-1:0] member;
    logic [ENTRY_BITS-1:0] entry;
    logic state_read;
  } op_t;

  // Operations that carry a session word
  function automatic logic has_session(op_kind_t kind);
    return kind == OP_ENQUEUE || kind == OP_LOAD || kind == OP_DEQUEUE || kind == OP_REFRESH
        || kind == OP_SESSION_WRITE || kind == OP_SESSION_READ;
  endfunction

  // Operations that carry a bearer word
  function automatic logic has_bearer(op_kind_t kind);
    return kind == OP_ENQUEUE || kind == OP_LOAD || kind == OP_DEQUEUE || kind == OP_SWITCH
        || kind == OP_BEARER_WRITE || kind == OP_BEARER_READ;
  endfunction

  // Operations that read the session SRAM at issue
  function automatic logic reads_session(op_kind_t kind);
    return has_session(kind) && kind != OP_DEQUEUE;
  endfunction

  // Operations that read the bearer SRAM at issue
  function automatic logic reads_bearer(op_kind_t kind);
    return has_bearer(kind) && kind != OP_DEQUEUE;
  endfunction

  // Operations that may release a descriptor
  function automatic logic may_release(op_kind_t kind);
    return kind == OP_ENQUEUE || kind == OP_DEQUEUE;
  endfunction

  // Bearer SRAM bank from bit 0 of the session and of the bearer
  function automatic logic bearer_bank(logic session_bit, logic bearer_bit);
    return session_bit ^ bearer_bit;
  endfunction

endpackage
