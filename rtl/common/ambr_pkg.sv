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
  localparam int BANK_ROWS = 128;
  localparam int ROW_BITS = 7;

  // Descriptor fields
  localparam int DESC_BITS = 46;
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

endpackage
