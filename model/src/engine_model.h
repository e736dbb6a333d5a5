// ============================================================================
// engine_model.h : cycle-level reference model of the dispatch engine
// ============================================================================

#ifndef ENGINE_MODEL_ENGINE_MODEL_H
#define ENGINE_MODEL_ENGINE_MODEL_H

#include <array>
#include <cstdint>

#include "hashing.h"
#include "secded.h"

namespace engine {

// ----------------------------------------------------------------------------
// Sizes and timing
// ----------------------------------------------------------------------------
constexpr int      kPorts          = 8;
constexpr int      kWorkers        = 64;
constexpr int      kWays           = 2;
constexpr int      kRows           = 8192;
constexpr int      kStashSlots     = 8;
constexpr int      kFrameSlots     = 4;
constexpr int      kPeriods        = 4;
constexpr int      kInitCycles     = 8192;
constexpr int      kDecideDistance = 7;
constexpr uint32_t kCountLimit     = 126;
constexpr uint32_t kCountUnknown   = 127;
constexpr int      kHoldEpochs     = 100;
constexpr int      kMarks          = 1024;
constexpr uint32_t kLoadMax        = 65535;
constexpr uint32_t kLimitMax       = 65535;
constexpr int      kCounters       = 28;

// ----------------------------------------------------------------------------
// Codes
// ----------------------------------------------------------------------------
enum Action { kActionToWorker = 0, kActionToClient = 1, kActionDrop = 2 };
enum DropCause { kCauseNone = 0, kCauseNoWorker = 1 };

enum TraceKind {
  kTraceRequest  = 0,
  kTraceResponse = 1,
  kTracePort     = 2,
  kTraceConfig   = 3,
  kTraceSweep    = 4,
  kTraceRestart  = 5
};

enum RequestOutcome {
  kHit        = 0,
  kNew        = 1,
  kNewStash   = 2,
  kInsertFail = 3,
  kSpill      = 4,
  kMove       = 5,
  kRepin      = 6,
  kNoWorker   = 7,
  kPinnedFull = 8,
  kQuota      = 9
};

enum ResponseOutcome { kCounted = 0, kStaleGen = 1, kNoSession = 2, kOldPin = 3 };

enum CounterIndex {
  kCntRequests       = 0,
  kCntResponses      = 1,
  kCntHits           = 2,
  kCntInserts        = 3,
  kCntInsertsStash   = 4,
  kCntInsertFails    = 5,
  kCntSpills         = 6,
  kCntMoves          = 7,
  kCntRepins         = 8,
  kCntNoWorker       = 9,
  kCntStale          = 10,
  kCntOldPin         = 11,
  kCntNoSession      = 12,
  kCntEvictions      = 13,
  kCntLostCounts     = 14,
  kCntEccCorrected   = 15,
  kCntEccUncorrect   = 16,
  kCntMoverSteps     = 17,
  kCntPortEvents     = 18,
  kCntSweepPasses    = 19,
  kCntQuotaRefused   = 20
};

// ----------------------------------------------------------------------------
// Register addresses
// ----------------------------------------------------------------------------
enum RegisterAddress : uint16_t {
  kRegEngineId       = 0x0400,
  kRegEngineStatus   = 0x0401,
  kRegThreshold      = 0x0402,
  kRegIdleLimit      = 0x0403,
  kRegRespTimeout    = 0x0404,
  kRegEpochFrames    = 0x0405,
  kRegKickLimit      = 0x0406,
  kRegHashSeed0      = 0x0407,
  kRegHashSeed1      = 0x0408,
  kRegDrawSeed       = 0x0409,
  kRegFrame          = 0x040A,
  kRegEpoch          = 0x040B,
  kRegOccupancy      = 0x040C,
  kRegFirstFailFill  = 0x040D,
  kRegFirstFailFrame = 0x040E,
  kRegCounters       = 0x0410,
  kRegWorkerCfg      = 0x0500,
  kRegWorkerLoad     = 0x0540,
  kRegWorkerGen      = 0x0580,
  kRegSessionQuota   = 0x05C0,
  kRegSessions       = 0x05C8
};

constexpr uint32_t kEngineIdValue       = 0x454E4731;
constexpr uint32_t kThresholdDefault    = 64;
constexpr uint32_t kIdleLimitDefault    = 5;
constexpr uint32_t kRespTimeoutDefault  = 50;
constexpr uint32_t kEpochFramesDefault  = 12500;
constexpr uint32_t kKickLimitDefault    = 8;
constexpr uint32_t kHashSeed0Default    = 0x2545F491;
constexpr uint32_t kHashSeed1Default    = 0x9E3779B9;
constexpr uint32_t kDrawSeedDefault     = 0x6C8E9CF5;
constexpr uint32_t kSessionQuotaDefault = 32767;
constexpr uint32_t kLimitReset          = 64;
constexpr uint32_t kSessionMask         = 0x7FFF;

// ----------------------------------------------------------------------------
// Formats
// ----------------------------------------------------------------------------
struct Entry {
  bool     valid;
  uint64_t key;
  int      worker;
  int      generation;
  int      client;
  int      pin_epoch;
  uint32_t current;
  uint32_t older;
  int      age;
};

Word128 pack_entry(const Entry& entry);
Entry   unpack_entry(Word128 data);

struct RouteTag {
  int period;
  int pin_epoch;
  int generation;
  int worker;
  int port;
};

uint16_t pack_tag(const RouteTag& tag);
RouteTag unpack_tag(uint16_t bits);

struct PacketOp {
  bool     response;
  uint64_t key;
  uint16_t tag;
  int      port;
  int      handle;
};

struct Decision {
  int      handle;
  bool     response;
  int      action;
  int      cause;
  int      egress;
  uint16_t tag;
};

uint64_t pack_decision(const Decision& decision);

struct HostRequest {
  bool     table_access;
  bool     write;
  uint16_t addr;
  Word128  wdata;
  bool     next_way;
};

struct HostResponse {
  Word128 rdata;
  bool    next_way;
  bool    busy;
  bool    uncorrectable;
  bool    corrected;
  int     kick;
};

Word128 pack_host_response(const HostResponse& response);

struct TraceRecord {
  uint32_t timestamp;
  int      kind;
  int      outcome;
  int      port;
  int      worker;
  int      generation;
  int      pin_epoch;
  int      flags;
  uint16_t digest;
};

uint64_t    pack_trace(const TraceRecord& record);
TraceRecord unpack_trace(uint64_t bits);

struct CycleInputs {
  bool        rst_pin_n;
  bool        rst_n;
  bool        op_valid;
  PacketOp    op;
  bool        hreq_valid;
  HostRequest hreq;
  uint8_t     port_up;
  uint8_t     port_overload;
  bool        decision_space;
};

struct CycleOutputs {
  bool         op_ready;
  bool         hreq_ready;
  bool         running;
  bool         dec_valid;
  Decision     dec;
  bool         hrsp_valid;
  HostResponse hrsp;
  bool         trace_valid;
  TraceRecord  trace;
};

struct StashSlot {
  Word128 data;
  int     next_way;
  int     kick;
};

// ----------------------------------------------------------------------------
// Engine
// ----------------------------------------------------------------------------
class EngineModel {
 public:
  EngineModel();

  void cycle(const CycleInputs& inputs, CycleOutputs& outputs);

  // Table audit and error injection
  Word128          row_word(int way, int row) const { return ways_[way][row]; }
  void             set_row_word(int way, int row, Word128 word);
  void             flip(int way, int row, int bit_index);
  void             clear_insert_hold() { insert_hold_ = 0; }
  const StashSlot& stash(int slot) const { return stash_[slot]; }
  bool             stash_busy(int slot) const;

  // Registers and state without side effects
  uint32_t read_register(uint32_t addr) const;
  int      hash(int way, uint64_t key) const { return h3_hash(matrix_[way], key); }
  uint64_t cycle_number() const { return cycle_; }
  bool     in_reset() const { return in_reset_; }
  bool     running() const { return !in_reset_ && cycle_ >= uint64_t(kInitCycles); }
  uint32_t frame() const { return frame_; }
  int      epoch() const { return epoch_; }
  uint32_t load(int worker) const { return load_[worker]; }
  uint32_t period_count(int worker, int period) const { return period_count_[worker][period]; }
  int      generation(int worker) const { return generation_[worker]; }
  uint64_t healthy_mask() const { return healthy_; }
  uint64_t eligible_mask() const { return eligible_; }
  uint32_t occupancy() const { return occupancy_; }
  uint32_t insert_hold() const { return insert_hold_; }
  uint32_t counter(int index) const { return counters_[index]; }
  int      weight(int worker) const { return worker_weight(worker); }
  uint32_t spill_limit(int worker) const { return limit_[worker]; }
  uint32_t sessions(int port) const { return sessions_[port]; }
  uint32_t session_quota(int port) const { return session_quota_[port]; }

 private:
  enum OperationKind { kOpNone, kOpPacket, kOpSlot1, kOpMover, kOpSweep, kOpHost };

  struct Operation {
    OperationKind kind;
    uint64_t      issue_cycle;

    // frame values taken at issue
    uint32_t frame;
    int      epoch;
    int      period;
    uint32_t draw;
    uint64_t healthy;
    uint64_t eligible;

    // rows read
    bool reads_rows;
    int  rows[kWays];

    PacketOp    packet;
    HostRequest host;

    bool     mover;
    int      mover_slot;
    uint64_t mover_key;
    int      mover_way;

    bool port_event;
    int  event_port;
    bool event_went_down;
    bool event_up;
    bool event_overload;

    bool retire;
    int  retire_worker;
    int  retire_period;

    int  sweep_index;
    bool sweep_last;
  };

  // Row view of one decision
  struct RowAccess {
    Word128     data[kWays];
    CheckStatus status[kWays];
    Entry       entry[kWays];
    bool        valid_as_read[kWays];
    bool        written[kWays];
    int         flags;
  };

  void reset(bool pin);
  void reset_configuration();
  void start_initialization();
  void start_frame(uint32_t frame);
  void rebuild_masks();
  void issue(int slot, const CycleInputs& inputs, bool op_accepted, bool host_accepted);
  int  pick_mover_slot() const;
  Operation frame_operation(OperationKind kind) const;
  void decide(CycleOutputs& outputs);

  void read_rows(const Operation& op, RowAccess& access);
  void write_row(RowAccess& access, int way, const Entry& entry);
  void write_row_data(RowAccess& access, int way, Word128 data);
  void write_back(const Operation& op, RowAccess& access);
  void set_stash(int slot, Word128 data, int next_way, int kick);

  void decide_request(const Operation& op, CycleOutputs& outputs);
  void decide_response(const Operation& op, CycleOutputs& outputs);
  void decide_slot1(const Operation& op, CycleOutputs& outputs);
  void decide_mover(const Operation& op);
  void decide_sweep(const Operation& op, CycleOutputs& outputs);
  void decide_host(const Operation& op, CycleOutputs& outputs);
  void write_register(uint32_t addr, uint32_t value);

  void     dispatch(const Operation& op, int worker, int pin_epoch, CycleOutputs& outputs);
  int      choose(const Candidates& candidates) const;
  int      worker_port(int worker) const { return (worker_config_[worker] >> 4) & 7; }
  int      worker_weight(int worker) const { return (worker_config_[worker] >> 8) & 0xF; }
  void     count(int index) { ++counters_[index]; }
  void     add_occupancy(bool before, bool after);
  void     add_sessions(bool before, int before_client, bool after, int after_client);
  void     walk_limits();
  void     write_limits();
  int      count_request(Entry& entry, bool idle, int epoch);
  int      sweep_entry(Entry& entry, int epoch);

  // Table and stash
  std::array<std::array<Word128, kRows>, kWays> ways_;
  std::array<StashSlot, kStashSlots>            stash_;

  // Pipeline, indexed by decision cycle
  std::array<Operation, kDecideDistance + 1> pipeline_;

  // Reset and timing
  bool     in_reset_;
  bool     pin_reset_pending_;
  uint64_t cycle_;
  bool     previous_decision_space_;

  // Configuration, cleared by the pin only
  uint32_t threshold_;
  uint32_t idle_limit_;
  uint32_t resp_timeout_;
  uint32_t epoch_frames_;
  uint32_t kick_limit_;
  uint32_t hash_seed_shadow_[kWays];
  uint32_t draw_seed_shadow_;
  std::array<uint32_t, kWorkers> worker_config_;
  std::array<int, kWorkers>      generation_;
  std::array<uint32_t, kPorts>   session_quota_;

  // Hashing and draws
  HashMatrix matrix_[kWays];
  uint32_t   draw_;

  // Frame values
  uint32_t frame_;
  uint32_t frame_counter_;
  int      epoch_;
  int      period_;
  int      retire_index_;
  int      sweep_index_;

  // Load tracker and masks
  std::array<uint32_t, kWorkers>                          load_;
  std::array<std::array<uint32_t, kPeriods>, kWorkers>    period_count_;
  uint8_t  applied_up_;
  uint8_t  applied_overload_;
  uint64_t healthy_;
  uint64_t eligible_;

  // Spill limits and their walk
  struct LimitWrite {
    uint64_t workers;
    uint32_t value;
  };

  std::array<uint32_t, kWorkers> limit_;
  LimitWrite                     visit_;
  LimitWrite                     limit_write_;
  bool                           threshold_written_;

  // Session counts
  std::array<uint32_t, kPorts> sessions_;

  // Status and counters
  uint32_t occupancy_;
  uint32_t insert_hold_;
  bool     insert_hold_set_;
  bool     epoch_advanced_;

  // Dispatch marks: bit 16 valid, bits 15:0 the epoch serial of the last
  // request of a key that went out without an entry
  std::array<uint32_t, kMarks> marks_;
  uint32_t                     epoch_serial_;
  bool     first_fail_latched_;
  uint32_t first_fail_fill_;
  uint32_t first_fail_frame_;
  std::array<uint32_t, kCounters> counters_;
};

}  // namespace engine

#endif
