// Types shared by the units of the core pipeline
package rxdma_core_pkg;

  // exchange context, low half in ctx_ram0 and high half in ctx_ram1
  typedef struct packed {
    logic [13:0] zero;
    logic        error;
    logic        valid;
    logic [15:0] oxid;
    logic [31:0] start;
    logic [3:0]  generation;
    logic [1:0]  index;
    logic [57:0] line;
  } context_t;

  // SGL entry as read from a bank pair (first bank in the low half)
  typedef struct packed {
    logic [31:0] flags;
    logic [31:0] length;
    logic [63:0] address;
  } entry_t;

  // frame header as it travels through the lookup
  typedef struct packed {
    logic        replay;
    logic [1:0]  record;
    logic [15:0] oxid;
    logic [31:0] offset;
    logic        end_sequence;
    logic        empty;
  } token_t;

  // one payload beat, in the FIFO, the park banks and the translator window
  typedef struct packed {
    logic        valid;
    logic [63:0] data;
    logic [3:0]  count;
    logic        last;
    logic        long_frame;
  } beat_t;

  // probe kinds in cycles 3 to 6
  typedef enum logic [1:0] {
    PROBE_LOOKUP   = 2'd0,
    PROBE_SEEK     = 2'd1,
    PROBE_READ     = 2'd2,
    PROBE_PREFETCH = 2'd3
  } probe_kind_t;

endpackage
