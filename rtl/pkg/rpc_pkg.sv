// ============================================================================
// rpc_pkg.sv : shared formats, sizes and codes
// ============================================================================

package rpc_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int PORTS          = 8;
  localparam int CORE_RESETS    = 2 * PORTS + 4;
  localparam int WORKERS        = 64;
  localparam int ROWS           = 8192;
  localparam int ROW_BITS       = 13;
  localparam int STASH_SLOTS    = 8;
  localparam int ENTRY_DATA     = 100;
  localparam int ENTRY_CHECK    = 8;
  localparam int ENTRY_BITS     = ENTRY_DATA + ENTRY_CHECK;
  localparam int PAGES          = 1024;
  localparam int HANDLE_BITS    = 10;
  localparam int COUNT_LIMIT    = 126;
  localparam int COUNT_UNKNOWN  = 127;
  localparam int HOLD_EPOCHS    = 100;
  localparam int MARKS          = 1024;
  localparam int MARK_BITS      = 10;
  localparam int LOAD_MAX       = 65535;
  localparam int DECIDE_STAGE   = 7;       // issue-to-decide distance in cycles
  localparam int INIT_CYCLES    = 8192;

  // Reset copies of switch_core (rst_unit_n): one for each of four units,
  // then one per egress reader and one per parser port
  localparam int RESET_PARSER      = 0;
  localparam int RESET_PAGES       = 1;
  localparam int RESET_PAUSE       = 2;
  localparam int RESET_QUEUE       = 3;
  localparam int RESET_EGRESS      = 4;
  localparam int RESET_PARSER_PORT = RESET_EGRESS + PORTS;

  // Local copies of the clk_sys resets made by clock_reset, one per port
  // slice and large unit; small consumers share the last copy of each. The
  // copies of switch_core (rst_unit_n) start at SYS_COPY_UNITS.
  localparam int SYS_COPY_CORE     = PORTS;
  localparam int SYS_COPY_COUNTERS = PORTS + 1;
  localparam int SYS_COPY_SHARED   = PORTS + 2;
  localparam int SYS_COPY_UNITS    = PORTS + 3;
  localparam int SYS_COPIES        = PORTS + 3 + CORE_RESETS;

  // Root of each copy in clock_reset, two bits a copy: 0 for the copies of
  // ports 0 to 3 (port slices, egress readers and parser ports), 1 for those
  // of ports 4 to 7 and 2 for the units between them. The top and the reset
  // copy self-check both take the map from here.
  function automatic logic [2*SYS_COPIES-1:0] sys_copy_roots();
    logic [2*SYS_COPIES-1:0] roots;
    logic [1:0]              root;
    roots = {SYS_COPIES{2'd2}};
    for (int p = 0; p < PORTS; p++) begin
      root = (p < PORTS / 2) ? 2'd0 : 2'd1;
      roots[2*p +: 2]                                        = root;
      roots[2*(SYS_COPY_UNITS + RESET_EGRESS + p) +: 2]      = root;
      roots[2*(SYS_COPY_UNITS + RESET_PARSER_PORT + p) +: 2] = root;
    end
    return roots;
  endfunction

  // --------------------------------------------------------------------------
  // RPC header, 16 bytes after the UDP header
  // --------------------------------------------------------------------------
  localparam int  RPC_HEADER_BYTES = 16;
  localparam logic [3:0] RPC_VERSION      = 4'd1;
  localparam logic [3:0] RPC_TYPE_REQUEST = 4'd1;
  localparam logic [3:0] RPC_TYPE_RESPONSE= 4'd2;
  localparam logic [15:0] RPC_UDP_PORT_DEFAULT = 16'd7000;

  // --------------------------------------------------------------------------
  // Route tag
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0] period;      // 15:14
    logic [1:0] pin_epoch;   // 13:12
    logic [2:0] generation;  // 11:9
    logic [5:0] worker;      // 8:3
    logic [2:0] port;        // 2:0  client ingress port
  } route_tag_t;

  // --------------------------------------------------------------------------
  // Table entry, 100 data bits
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        valid;      // 99
    logic [63:0] key;        // 98:35
    logic [5:0]  worker;     // 34:29
    logic [2:0]  generation; // 28:26
    logic [2:0]  client;     // 25:23
    logic [1:0]  pin_epoch;  // 22:21, 0 held
    logic [6:0]  current;    // 20:14
    logic [6:0]  older;      // 13:7, 127 unknown
    logic [6:0]  age;        // 6:0
  } entry_t;

  // --------------------------------------------------------------------------
  // Packet operation, clk_sys to clk_engine
  // --------------------------------------------------------------------------
  typedef enum logic [0:0] {
    OP_REQUEST  = 1'b0,
    OP_RESPONSE = 1'b1
  } op_kind_t;

  typedef struct packed {
    op_kind_t                kind;
    logic [63:0]             key;
    route_tag_t              tag;     // responses only
    logic [2:0]              port;    // ingress port
    logic [HANDLE_BITS-1:0]  handle;  // first page of the frame
  } packet_op_t;                       // 94 bits

  // --------------------------------------------------------------------------
  // Decision, clk_engine to clk_sys
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    ACT_TO_WORKER = 2'd0,   // request: rewrite for worker and send to its port
    ACT_TO_CLIENT = 2'd1,   // response: send to the port named in the tag
    ACT_DROP      = 2'd2,
    ACT_RESET     = 2'd3    // engine reset mark, written by the shell
  } action_t;

  typedef enum logic [2:0] {
    DROP_NONE       = 3'd0,
    DROP_NO_WORKER  = 3'd1,  // no healthy worker for a request
    DROP_RESET      = 3'd2,  // undecided at an engine reset (shell-side cause)
    DROP_PORT_DOWN  = 3'd3,  // egress port down (shell-side cause)
    DROP_HEADROOM   = 3'd4,  // client overran its pause headroom (shell-side cause)
    DROP_NOT_RPC    = 3'd5,  // non-RPC frame with no default port (shell-side cause)
    DROP_ERRORED    = 3'd6   // FCS, runt or cut frame (shell-side cause)
  } drop_cause_t;

  typedef struct packed {
    logic [HANDLE_BITS-1:0]  handle;
    op_kind_t                kind;
    action_t                 action;
    drop_cause_t             cause;
    logic [2:0]              egress;  // worker port or client port
    route_tag_t              tag;     // tag to write into a request
  } decision_t;                        // 35 bits

  // --------------------------------------------------------------------------
  // Trace record
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    TR_REQUEST  = 4'd0,
    TR_RESPONSE = 4'd1,
    TR_PORT     = 4'd2,
    TR_CONFIG   = 4'd3,
    TR_SWEEP    = 4'd4,
    TR_RESTART  = 4'd5
  } trace_kind_t;

  typedef struct packed {
    logic [23:0] timestamp;  // 63:40 frame number
    trace_kind_t kind;       // 39:36
    logic [3:0]  outcome;    // 35:32
    logic [2:0]  port;       // 31:29
    logic [5:0]  worker;     // 28:23
    logic [2:0]  generation; // 22:20
    logic [1:0]  pin_epoch;  // 19:18
    logic [1:0]  flags;      // 17:16
    logic [15:0] digest;     // 15:0
  } trace_record_t;

  // request outcomes
  localparam logic [3:0] RQ_HIT        = 4'd0;
  localparam logic [3:0] RQ_NEW        = 4'd1;
  localparam logic [3:0] RQ_NEW_STASH  = 4'd2;
  localparam logic [3:0] RQ_INSERT_FAIL= 4'd3;
  localparam logic [3:0] RQ_SPILL      = 4'd4;
  localparam logic [3:0] RQ_MOVE       = 4'd5;
  localparam logic [3:0] RQ_REPIN      = 4'd6;
  localparam logic [3:0] RQ_NO_WORKER  = 4'd7;
  localparam logic [3:0] RQ_PINNED_FULL= 4'd8;
  localparam logic [3:0] RQ_QUOTA      = 4'd9;

  // response outcomes
  localparam logic [3:0] RS_COUNTED    = 4'd0;
  localparam logic [3:0] RS_STALE_GEN  = 4'd1;
  localparam logic [3:0] RS_NO_SESSION = 4'd2;
  localparam logic [3:0] RS_OLD_PIN    = 4'd3;

  // --------------------------------------------------------------------------
  // Host access, clk_sys to clk_engine and back
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    LOC_WAY0  = 2'd0,
    LOC_WAY1  = 2'd1,
    LOC_STASH = 2'd2
  } location_target_t;

  typedef struct packed {
    logic                   table_access;  // 0 register, 1 table
    logic                   write;
    logic [15:0]            addr;          // register address, or location
    logic [ENTRY_DATA-1:0]  wdata;         // register data in 31:0
    logic                   next_way;      // stash writes
  } host_req_t;                             // 119 bits

  typedef struct packed {
    logic [ENTRY_DATA-1:0]  rdata;         // register data in 31:0
    logic                   next_way;      // 7
    logic                   busy;          // 6
    logic                   uncorrectable; // 5
    logic                   corrected;     // 4
    logic [3:0]             kick;          // 3:0
  } host_rsp_t;                             // 108 bits

  // --------------------------------------------------------------------------
  // Engine register addresses
  // --------------------------------------------------------------------------
  localparam logic [15:0] REG_ENGINE_ID        = 16'h0400;
  localparam logic [15:0] REG_ENGINE_STATUS    = 16'h0401;
  localparam logic [15:0] REG_THRESHOLD        = 16'h0402;
  localparam logic [15:0] REG_IDLE_LIMIT       = 16'h0403;
  localparam logic [15:0] REG_RESP_TIMEOUT     = 16'h0404;
  localparam logic [15:0] REG_EPOCH_FRAMES     = 16'h0405;
  localparam logic [15:0] REG_KICK_LIMIT       = 16'h0406;
  localparam logic [15:0] REG_HASH_SEED0       = 16'h0407;
  localparam logic [15:0] REG_HASH_SEED1       = 16'h0408;
  localparam logic [15:0] REG_DRAW_SEED        = 16'h0409;
  localparam logic [15:0] REG_FRAME            = 16'h040A;
  localparam logic [15:0] REG_EPOCH            = 16'h040B;
  localparam logic [15:0] REG_OCCUPANCY        = 16'h040C;
  localparam logic [15:0] REG_FIRST_FAIL_FILL  = 16'h040D;
  localparam logic [15:0] REG_FIRST_FAIL_FRAME = 16'h040E;
  localparam logic [15:0] REG_COUNTERS         = 16'h0410;  // 28 counters
  localparam logic [15:0] REG_WORKER_CFG       = 16'h0500;
  localparam logic [15:0] REG_WORKER_LOAD      = 16'h0540;
  localparam logic [15:0] REG_WORKER_GEN       = 16'h0580;
  localparam logic [15:0] REG_SESSION_QUOTA    = 16'h05C0;
  localparam logic [15:0] REG_SESSIONS         = 16'h05C8;

  localparam logic [31:0] ENGINE_ID_VALUE       = 32'h454E4731;
  localparam logic [31:0] THRESHOLD_DEFAULT     = 32'd64;
  localparam logic [31:0] IDLE_LIMIT_DEFAULT    = 32'd5;
  localparam logic [31:0] RESP_TIMEOUT_DEFAULT  = 32'd50;
  localparam logic [31:0] EPOCH_FRAMES_DEFAULT  = 32'd12500;
  localparam logic [31:0] KICK_LIMIT_DEFAULT    = 32'd8;
  localparam logic [31:0] HASH_SEED0_DEFAULT    = 32'h2545F491;
  localparam logic [31:0] HASH_SEED1_DEFAULT    = 32'h9E3779B9;
  localparam logic [31:0] DRAW_SEED_DEFAULT     = 32'h6C8E9CF5;
  localparam logic [31:0] SESSION_QUOTA_DEFAULT = 32'd32767;

  // counter indexes from REG_COUNTERS
  localparam int CNT_REQUESTS          = 0;
  localparam int CNT_RESPONSES         = 1;
  localparam int CNT_HITS              = 2;
  localparam int CNT_INSERTS           = 3;
  localparam int CNT_INSERTS_STASH     = 4;
  localparam int CNT_INSERT_FAILS      = 5;
  localparam int CNT_SPILLS            = 6;
  localparam int CNT_MOVES             = 7;
  localparam int CNT_REPINS            = 8;
  localparam int CNT_NO_WORKER         = 9;
  localparam int CNT_STALE_RESPONSES   = 10;
  localparam int CNT_OLD_PIN_RESPONSES = 11;
  localparam int CNT_NO_SESSION        = 12;
  localparam int CNT_EVICTIONS         = 13;
  localparam int CNT_LOST_COUNTS       = 14;
  localparam int CNT_ECC_CORRECTED     = 15;
  localparam int CNT_ECC_UNCORRECTABLE = 16;
  localparam int CNT_MOVER_STEPS       = 17;
  localparam int CNT_PORT_EVENTS       = 18;
  localparam int CNT_SWEEP_PASSES      = 19;
  localparam int CNT_QUOTA_REFUSED     = 20;  // one per ingress port
  localparam int COUNTERS              = 28;

  // --------------------------------------------------------------------------
  // Per-port counters, clk_sys
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0] rx_frames;
    logic [31:0] rx_bytes;
    logic [31:0] rx_fcs_errors;
    logic [31:0] rx_runts;
    logic [31:0] rx_cut;        // cut by clock loss or FIFO overflow
    logic [31:0] rx_rpc;        // RPC requests and responses
    logic [31:0] rx_other;      // non-RPC frames
    logic [31:0] drop_not_rpc;
    logic [31:0] drop_no_worker;
    logic [31:0] drop_port_down;
    logic [31:0] drop_headroom;
    logic [31:0] drop_reset;
    logic [31:0] tx_frames;
    logic [31:0] tx_bytes;
    logic [31:0] pause_sent;
    logic [31:0] pause_received;
  } port_counters_t;

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------
  function automatic logic [31:0] xorshift32(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // Labels run 1 to 3, and pin epoch 0 marks a held entry or a dispatch
  // that no count holds. Neither step is taken from 0.
  function automatic logic [1:0] next_pin_epoch(input logic [1:0] epoch);
    return (epoch == 2'd3) ? 2'd1 : epoch + 2'd1;
  endfunction

  function automatic logic [1:0] previous_pin_epoch(input logic [1:0] epoch);
    return (epoch == 2'd1) ? 2'd3 : epoch - 2'd1;
  endfunction

  function automatic logic [15:0] key_digest(input logic [63:0] key);
    return key[63:48] ^ key[47:32] ^ key[31:16] ^ key[15:0];
  endfunction

endpackage
