// ============================================================================
// release1_equal.cpp : model against release 1 at reset values
// ============================================================================

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "engine_model.h"
#include "release1_model.h"

using namespace engine;

namespace {

// ----------------------------------------------------------------------------
// Options and random numbers
// ----------------------------------------------------------------------------
struct Options {
  uint64_t seed         = 1;
  uint64_t cycles       = 1000000;
  int      plant_worker = -1;
  uint32_t plant_weight = 1;
  bool     protocol_changed = false;
};

class Random {
 public:
  explicit Random(uint64_t seed) : state_(seed) { state_ = next(); }

  uint64_t next() {
    uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }

  uint32_t below(uint32_t bound) { return uint32_t(next() % bound); }
  bool     one_in(uint32_t odds) { return below(odds) == 0; }

 private:
  uint64_t state_;
};

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------
constexpr uint32_t kPoolKeys       = 3000;
constexpr uint32_t kOutstandingMax = 4096;

struct Held {
  uint64_t key;
  uint16_t tag;
};

class Stimulus {
 public:
  Stimulus(const Options& options, const EngineModel& model)
      : options_(options), model_(model), random_(options.seed) {
    inputs_ = CycleInputs();
    inputs_.rst_pin_n = false;
    inputs_.rst_n = false;
    inputs_.port_up = 0xFF;
    inputs_.decision_space = true;
  }

  const CycleInputs& next_inputs(uint64_t cycle) {
    cycle_count_ = cycle;
    plan_reset(cycle);
    plan_ports();
    plan_operation();
    plan_host();
    if (random_.one_in(200)) inputs_.decision_space = !inputs_.decision_space;
    if (!inputs_.decision_space && random_.one_in(20)) inputs_.decision_space = true;
    return inputs_;
  }

  // Outputs of the cycle just run, for handshakes and response tags
  void observe(const CycleOutputs& outputs) {
    if (outputs.op_ready && inputs_.op_valid) op_pending_ = false;
    if (outputs.hreq_ready && inputs_.hreq_valid) host_pending_ = false;
    if (outputs.dec_valid && !outputs.dec.response && outputs.dec.action == kActionToWorker &&
        !decided_keys_.empty()) {
      if (held_.size() >= kOutstandingMax) held_.pop_front();
      held_.push_back(Held{decided_keys_.front(), outputs.dec.tag});
    }
    if (outputs.dec_valid && !decided_keys_.empty()) decided_keys_.pop_front();
    if (outputs.op_ready && inputs_.op_valid) decided_keys_.push_back(inputs_.op.key);
    if (!inputs_.rst_n || !inputs_.rst_pin_n) decided_keys_.clear();
  }

  bool     in_reset() const { return !inputs_.rst_n || !inputs_.rst_pin_n; }
  bool     quiet() const { return table_filling_ && (!script_.empty() || !op_script_.empty()); }
  uint64_t pool_key(uint32_t index) const { return session_key(options_.seed * 7919 + 11, index); }
  Random&  random() { return random_; }

 private:
  void plan_reset(uint64_t cycle) {
    if (reset_cycles_ > 0) {
      --reset_cycles_;
      if (reset_cycles_ == 0) {
        inputs_.rst_n = true;
        inputs_.rst_pin_n = true;
      }
      return;
    }
    if (cycle == 0) {
      start_reset(true, 2);
    } else if (cycle == options_.cycles / 2) {
      start_reset(false, 3);
    } else if (!quiet() && random_.one_in(500000)) {
      start_reset(true, 1 + random_.below(4));
    } else if (!quiet() && random_.one_in(120000)) {
      start_reset(false, 1 + random_.below(4));
    }
  }

  void start_reset(bool pin, uint32_t cycles) {
    inputs_.rst_n = false;
    inputs_.rst_pin_n = !pin;
    reset_cycles_ = cycles;
    op_pending_ = false;
    host_pending_ = false;
    plant_written_ = false;
    script_.clear();
    op_script_.clear();
  }

  void plan_ports() {
    if (random_.one_in(6000)) inputs_.port_up ^= uint8_t(1u << random_.below(8));
    if (random_.one_in(1500)) inputs_.port_up |= uint8_t(1u << random_.below(8));
    if (random_.one_in(60000)) inputs_.port_up = 0;
    if (random_.one_in(4000)) inputs_.port_overload ^= uint8_t(1u << random_.below(8));
    if (random_.one_in(30000)) inputs_.port_overload = 0xFF;
    if (random_.one_in(2000)) inputs_.port_overload = 0;
  }

  void plan_operation() {
    if (op_pending_ && random_.one_in(100)) op_pending_ = false;
    if (!op_pending_ && !op_script_.empty() && script_.empty() && !host_pending_) {
      inputs_.op = op_script_.front();
      op_script_.pop_front();
      op_pending_ = true;
    }
    if (!op_pending_ && !quiet()) {
      if (random_.one_in(20000)) burst_ = !burst_;
      const bool offer = burst_ ? !random_.one_in(8) : random_.one_in(3);
      if (offer) {
        inputs_.op = make_operation();
        op_pending_ = true;
      }
    }
    inputs_.op_valid = op_pending_;
  }

  PacketOp make_operation() {
    PacketOp op = PacketOp();
    op.handle = int(handle_++ & 0x3FF);
    op.port = int(random_.below(8));
    if (!held_.empty() && random_.below(100) < 45) {
      const size_t index = random_.below(uint32_t(held_.size()));
      const Held held = held_[index];
      held_.erase(held_.begin() + long(index));
      op.response = true;
      op.key = held.key;
      op.tag = held.tag;
      if (random_.one_in(16)) op.tag = uint16_t(random_.next());
      if (random_.one_in(32)) op.key = pool_key(random_.below(kPoolKeys));
      return op;
    }
    op.response = random_.one_in(40);
    op.tag = uint16_t(random_.next());
    op.key = random_.one_in(6) ? pool_key(kPoolKeys + fresh_++) : pool_key(random_.below(kPoolKeys));
    return op;
  }

  void plan_host() {
    if (host_pending_ && !host_scripted_ && random_.one_in(200)) host_pending_ = false;
    if (!host_pending_ && options_.plant_worker >= 0 && !plant_written_ && !in_reset()) {
      inputs_.hreq = register_write(uint16_t(kRegWorkerCfg + options_.plant_worker),
                                    1u | (uint32_t(options_.plant_worker / 8) << 4));
      inputs_.hreq.wdata |= Word128(options_.plant_weight) << 8;
      host_pending_ = true;
      plant_written_ = true;
    }
    if (!in_reset() && !quiet() && (random_.one_in(40000) || cycle_count_ == options_.cycles / 4))
      fill_stash();
    if (!in_reset() && cycle_count_ == options_.cycles / 8) fill_table();
    if (!host_pending_ && !script_.empty()) {
      inputs_.hreq = script_.front();
      script_.pop_front();
      host_pending_ = true;
      host_scripted_ = true;
    }
    if (!host_pending_ && random_.one_in(10)) {
      inputs_.hreq = make_host_request();
      host_pending_ = true;
      host_scripted_ = false;
    }
    inputs_.hreq_valid = host_pending_;
  }

  // Stash full, the mover held and both rows of a few keys taken, then
  // requests for those keys, which fail to insert
  void fill_stash() {
    table_filling_ = false;
    script_.push_back(register_write(kRegKickLimit, 0));
    script_.push_back(register_write(kRegEpochFrames, kEpochFramesDefault));
    for (int s = 0; s < kStashSlots; ++s) {
      HostRequest request = HostRequest();
      request.table_access = true;
      request.write = true;
      request.addr = uint16_t((2 << 14) | s);
      Entry entry = Entry();
      entry.valid = true;
      entry.key = random_.next();
      entry.worker = int(random_.below(kWorkers));
      entry.client = int(random_.below(kPorts));
      entry.pin_epoch = 1;
      entry.current = kCountLimit;
      entry.older = kCountUnknown;
      request.wdata = pack_entry(entry);
      script_.push_back(request);
    }
    for (int k = 0; k < 4; ++k) {
      const uint64_t key = pool_key(random_.below(kPoolKeys));
      for (int way = 0; way < kWays; ++way) {
        HostRequest request = HostRequest();
        request.table_access = true;
        request.write = true;
        request.addr = uint16_t((way << 14) | model_.hash(way, key));
        request.wdata = make_table_word(pool_key(kPoolKeys + fresh_++));
        request.wdata |= Word128(1) << 99;
        script_.push_back(request);
      }
      PacketOp op = PacketOp();
      op.key = key;
      op.port = int(random_.below(kPorts));
      op.handle = int(handle_++ & 0x3FF);
      op_script_.push_back(op);
    }
  }

  // Every row and stash slot taken by sessions of port 0, then new sessions
  // of port 0, which fail to insert at the table capacity. Other traffic and
  // bit errors wait, so that SESSIONS[0] reaches 16,392.
  void fill_table() {
    table_filling_ = true;
    script_.push_back(register_write(kRegKickLimit, 0));
    script_.push_back(register_write(kRegEpochFrames, kEpochFramesDefault));
    script_.push_back(register_write(kRegRespTimeout, 100));
    script_.push_back(register_write(kRegIdleLimit, 100));
    for (int target = 0; target <= kWays; ++target) {
      for (int index = 0; index < (target < kWays ? kRows : kStashSlots); ++index) {
        HostRequest request = HostRequest();
        request.table_access = true;
        request.write = true;
        request.addr = uint16_t((target << 14) | index);
        Entry entry = Entry();
        entry.valid = true;
        entry.key = random_.next();
        entry.worker = int(random_.below(kWorkers));
        entry.pin_epoch = 1;
        entry.current = kCountLimit;
        entry.older = kCountUnknown;
        entry.age = model_.epoch();
        request.wdata = pack_entry(entry);
        script_.push_back(request);
      }
    }
    for (int k = 0; k < 16; ++k) {
      PacketOp op = PacketOp();
      op.key = random_.next();
      op.handle = int(handle_++ & 0x3FF);
      op_script_.push_back(op);
    }
  }

  static HostRequest register_write(uint16_t addr, uint32_t value) {
    HostRequest request = HostRequest();
    request.write = true;
    request.addr = addr;
    request.wdata = value;
    return request;
  }

  HostRequest make_host_request() {
    const uint32_t kind = random_.below(100);
    if (kind < 30) return make_register_write();

    HostRequest request = HostRequest();
    if (kind < 55) {
      request.addr = uint16_t(random_.one_in(4) ? 0x0400 + random_.below(0xC00)
                                                : 0x0400 + random_.below(0x200));
      return request;
    }

    // Table access aimed at the rows of the key pool
    request.table_access = true;
    const int target = int(random_.below(4));
    const uint64_t key = pool_key(random_.below(kPoolKeys));
    int index = int(random_.below(kRows));
    if (target < kWays && !random_.one_in(4)) index = model_.hash(target, key);
    request.addr = uint16_t((target << 14) | index);
    request.next_way = random_.below(2);
    request.write = kind < 85;
    if (request.write) request.wdata = make_table_word(key);
    return request;
  }

  Word128 make_table_word(uint64_t key) {
    if (random_.one_in(10)) return 0;
    if (random_.one_in(20)) return ((Word128(random_.next()) << 64) | random_.next()) & mask128(kDataBits);
    Entry entry = Entry();
    entry.valid = !random_.one_in(8);
    entry.key = random_.one_in(3) ? key : pool_key(random_.below(kPoolKeys));
    entry.worker = int(random_.below(kWorkers));
    entry.generation = random_.one_in(3) ? int(random_.below(8)) : model_.generation(entry.worker);
    entry.client = int(random_.below(kPorts));
    entry.pin_epoch = int(random_.below(4));
    const uint32_t counts[] = {0, 0, 1, 2, 5, kCountLimit, kCountUnknown};
    entry.current = counts[random_.below(7)];
    entry.older = counts[random_.below(7)];
    entry.age = int(random_.below(128));
    return pack_entry(entry);
  }

  HostRequest make_register_write() {
    uint16_t addr = 0;
    uint32_t value = uint32_t(random_.next());
    switch (random_.below(12)) {
      case 0:
      case 1: {
        const uint32_t thresholds[] = {0, 1, 2, 3, 5, 8, 64, 300, 65535};
        addr = kRegThreshold;
        value = thresholds[random_.below(9)] | (value & 0xFFFF0000u);
        break;
      }
      case 2:
      case 3:
      case 4: {
        // Weight field 0 or 1, which both store as weight 1
        const int worker = int(random_.below(kWorkers));
        addr = uint16_t(kRegWorkerCfg + worker);
        value = (value & ~0xF00u) | (random_.below(2) << 8);
        if (random_.below(4) != 0) value |= 1;
        if (worker == options_.plant_worker) value = (value & ~0xF00u) | (options_.plant_weight << 8);
        break;
      }
      case 5: addr = kRegIdleLimit; value = random_.one_in(4) ? value : 1 + random_.below(10); break;
      case 6: addr = kRegRespTimeout; value = random_.one_in(4) ? value : 2 + random_.below(60); break;
      case 7: addr = kRegEpochFrames; value = random_.one_in(5) ? kEpochFramesDefault : 1 + random_.below(40); break;
      case 8: addr = kRegKickLimit; break;
      case 9: {
        const uint16_t seeds[] = {kRegHashSeed0, kRegHashSeed1, kRegDrawSeed};
        addr = seeds[random_.below(3)];
        if (random_.one_in(4)) value = 0;
        break;
      }
      default: {
        // Read-only and unmapped words, which a write leaves alone
        const uint16_t ignored[] = {kRegEngineId, kRegEngineStatus, kRegFrame,
                                    kRegOccupancy, uint16_t(kRegCounters + random_.below(20)),
                                    uint16_t(kRegWorkerLoad + random_.below(64)),
                                    uint16_t(kRegWorkerGen + random_.below(64)), 0x0600, 0x0FFF};
        addr = ignored[random_.below(9)];
        break;
      }
    }
    return register_write(addr, value);
  }

  const Options&     options_;
  const EngineModel& model_;
  Random             random_;
  CycleInputs        inputs_;
  uint32_t           reset_cycles_  = 0;
  bool               op_pending_    = false;
  bool               host_pending_  = false;
  bool               host_scripted_ = false;
  bool               table_filling_ = false;
  bool               burst_         = false;
  bool               plant_written_ = false;
  uint64_t           cycle_count_   = 0;
  uint32_t           handle_        = 0;
  uint32_t           fresh_         = 0;
  std::deque<HostRequest> script_;
  std::deque<PacketOp>    op_script_;
  std::deque<Held>     held_;
  std::deque<uint64_t> decided_keys_;
};

release1::Inputs flatten(const CycleInputs& in) {
  release1::Inputs out = release1::Inputs();
  out.rst_pin_n = in.rst_pin_n;
  out.rst_n = in.rst_n;
  out.op_valid = in.op_valid;
  out.op_response = in.op.response;
  out.op_key = in.op.key;
  out.op_tag = in.op.tag;
  out.op_port = in.op.port;
  out.op_handle = in.op.handle;
  out.hreq_valid = in.hreq_valid;
  out.hreq_table_access = in.hreq.table_access;
  out.hreq_write = in.hreq.write;
  out.hreq_addr = in.hreq.addr;
  out.hreq_wdata = in.hreq.wdata;
  out.hreq_next_way = in.hreq.next_way;
  out.port_up = in.port_up;
  out.port_overload = in.port_overload;
  out.decision_space = in.decision_space;
  return out;
}

// ----------------------------------------------------------------------------
// Comparison
// ----------------------------------------------------------------------------
constexpr uint32_t kWeightField = 0xF00;

// Words whose release 2 contents differ by definition: the weight field of
// WORKER_CFG, and SESSION_QUOTA and SESSIONS, which release 1 leaves unmapped.
// The weight read back is checked by the unit tests, so a planted weight here
// shows only through decisions, traces and state.
bool register_differs(uint32_t addr) { return addr >= kRegSessionQuota && addr < kRegSessions + kPorts; }
bool worker_config(uint32_t addr) { return addr >= kRegWorkerCfg && addr < kRegWorkerCfg + kWorkers; }

class Comparison {
 public:
  Comparison(const EngineModel& newer, const release1::Model& older) : newer_(newer), older_(older) {}

  bool failed() const { return !first_.empty(); }
  const std::string& first() const { return first_; }

  // Whether the first difference is one that the labelled counts and holds
  // of the table protocol make: the pin epoch of a route tag, the pin epoch
  // or outcome of a trace record, a lost-count sweep record of one release
  // alone (a busy entry is rotated before its count is found lost), or the
  // words of table entries
  bool protocol_difference() const {
    if (first_name_ == "dec") return (first_xor_ & ~(Word128(3) << 12)) == 0;
    if (first_name_ == "trace_valid")
      return unpack_trace(lone_trace_).kind == kTraceSweep && (unpack_trace(lone_trace_).outcome & 1);
    if (first_name_ == "trace") return (first_xor_ & ~((Word128(3) << 18) | (Word128(0xF) << 32))) == 0;
    return first_name_ == "row" || first_name_ == "stash data" || first_name_ == "hrsp";
  }

  void outputs(uint64_t cycle, const CycleOutputs& a, const release1::Outputs& b,
               const HostRequest* decided_host) {
    field(cycle, "op_ready", a.op_ready, b.op_ready);
    field(cycle, "hreq_ready", a.hreq_ready, b.hreq_ready);
    field(cycle, "running", a.running, b.running);
    field(cycle, "dec_valid", a.dec_valid, b.dec_valid);
    field(cycle, "dec", pack_decision(a.dec), b.dec);
    if (a.trace_valid != b.trace_valid && !failed()) lone_trace_ = a.trace_valid ? pack_trace(a.trace) : b.trace;
    field(cycle, "trace_valid", a.trace_valid, b.trace_valid);

    // A table write record gives the written location as its digest, where
    // release 1 gave the row or slot alone. The location is checked in full,
    // and the record is then compared in its release 1 form.
    uint64_t newer_trace = pack_trace(a.trace);
    if (a.trace_valid && a.trace.kind == kTraceConfig && a.trace.outcome == 1 && decided_host != nullptr &&
        decided_host->table_access && decided_host->write) {
      field(cycle, "table write digest", a.trace.digest, decided_host->addr);
      newer_trace = (newer_trace & ~uint64_t(0xFFFF)) | (decided_host->addr & (kRows - 1));
    }
    field(cycle, "trace", newer_trace, b.trace);
    field(cycle, "hrsp_valid", a.hrsp_valid, b.hrsp_valid);

    Word128 newer_response = pack_host_response(a.hrsp);
    Word128 older_response = b.hrsp;
    if (a.hrsp_valid && decided_host != nullptr && !decided_host->table_access &&
        !decided_host->write) {
      const uint32_t addr = decided_host->addr;
      if (register_differs(addr)) {
        newer_response = older_response = 0;
      } else if (worker_config(addr)) {
        newer_response &= ~(Word128(kWeightField) << 8);
      }
    }
    field(cycle, "hrsp", newer_response, older_response);
  }

  void registers(uint64_t cycle) {
    for (uint32_t addr = 0x0400; addr < 0x0600; ++addr) {
      uint32_t value = newer_.read_register(addr);
      if (register_differs(addr)) continue;
      if (worker_config(addr)) value &= ~kWeightField;
      field(cycle, "register", value, older_.read_register(addr), addr);
    }
    for (int p = 0; p < kPorts; ++p)
      field(cycle, "SESSION_QUOTA", newer_.read_register(kRegSessionQuota + p), kSessionQuotaDefault, p);
  }

  void table(uint64_t cycle) {
    for (int w = 0; w < kWays; ++w)
      for (int row = 0; row < kRows; ++row)
        field(cycle, "row", newer_.row_word(w, row), older_.row_word(w, row), uint32_t(row));
    for (int s = 0; s < kStashSlots; ++s) {
      field(cycle, "stash data", newer_.stash(s).data, older_.stash_data(s), uint32_t(s));
      field(cycle, "stash next way", newer_.stash(s).next_way, older_.stash_next_way(s), uint32_t(s));
      field(cycle, "stash kick", newer_.stash(s).kick, older_.stash_kick(s), uint32_t(s));
      field(cycle, "stash busy", newer_.stash_busy(s), older_.stash_busy(s), uint32_t(s));
    }
  }

  // SESSIONS against the valid entries of each client. Rows lost to double
  // errors since the initialization pass stay counted, as in OCCUPANCY.
  void sessions(uint64_t cycle, bool rows_lost) {
    uint32_t audit[kPorts] = {};
    uint32_t valid = 0;
    for (int w = 0; w < kWays; ++w) {
      for (int row = 0; row < kRows; ++row) {
        const DecodedWord decoded = secded_decode(newer_.row_word(w, row));
        const Entry entry = unpack_entry(decoded.data);
        if (decoded.status == CheckStatus::kUncorrectable || !entry.valid) continue;
        ++audit[entry.client];
        ++valid;
      }
    }
    for (int s = 0; s < kStashSlots; ++s) {
      const Entry entry = unpack_entry(newer_.stash(s).data);
      if (!entry.valid) continue;
      ++audit[entry.client];
      ++valid;
    }

    uint32_t counted = 0;
    for (int p = 0; p < kPorts; ++p) {
      const uint32_t sessions = newer_.sessions(p);
      counted += sessions;
      if (rows_lost) field(cycle, "SESSIONS at least the audit", sessions >= audit[p], true, p);
      else field(cycle, "SESSIONS", sessions, audit[p], p);
    }
    field(cycle, "SESSIONS sum less audit", counted - valid, newer_.occupancy() - valid);
  }

 private:
  template <typename A, typename B>
  void field(uint64_t cycle, const char* name, const A& newer, const B& older, uint32_t index = 0) {
    if (Word128(newer) == Word128(older) || failed()) return;
    first_name_ = name;
    first_xor_ = Word128(newer) ^ Word128(older);
    char text[256];
    std::snprintf(text, sizeof text, "cycle %llu: %s [0x%X]: release 2 0x%llx%016llx, release 1 0x%llx%016llx",
                  (unsigned long long)cycle, name, index, (unsigned long long)(Word128(newer) >> 64),
                  (unsigned long long)Word128(newer), (unsigned long long)(Word128(older) >> 64),
                  (unsigned long long)Word128(older));
    first_ = text;
  }

  const EngineModel&     newer_;
  const release1::Model& older_;
  std::string            first_;
  std::string            first_name_;
  Word128                first_xor_ = 0;
  uint64_t               lone_trace_ = 0;
};

// ----------------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------------
struct Coverage {
  uint64_t requests[16]  = {};
  uint64_t responses[4]  = {};
  uint64_t kinds[16]     = {};
  uint64_t decisions     = 0;
  uint64_t traces        = 0;
  uint64_t host_writes   = 0;
  uint64_t host_reads    = 0;
  uint64_t single_flips  = 0;
  uint64_t double_flips  = 0;
  uint64_t soft_resets   = 0;
  uint64_t pin_resets    = 0;
};

int run(const Options& options) {
  std::unique_ptr<EngineModel> newer(new EngineModel());
  std::unique_ptr<release1::Model> older(new release1::Model());
  Stimulus stimulus(options, *newer);
  Comparison compare(*newer, *older);
  Coverage coverage;
  std::deque<HostRequest> host_issued;
  bool rows_lost = false;
  bool was_reset = false;
  bool power_up = true;

  uint64_t cycle = 0;
  for (; cycle < options.cycles && !compare.failed(); ++cycle) {
    const CycleInputs inputs = stimulus.next_inputs(cycle);
    const bool reset = stimulus.in_reset();
    if (reset && !was_reset) ++(inputs.rst_pin_n ? coverage.soft_resets : coverage.pin_resets);
    was_reset = reset;

    CycleOutputs newer_outputs;
    release1::Outputs older_outputs;
    newer->cycle(inputs, newer_outputs);
    older->cycle(flatten(inputs), older_outputs);

    // Release 1 has no insert hold, so the one that the power-up reset loads
    // is cleared in the first cycle of its initialization pass
    if (power_up && !reset) {
      newer->clear_insert_hold();
      power_up = false;
    }

    if (reset) {
      host_issued.clear();
      rows_lost = false;
    }
    if (newer_outputs.hreq_ready && inputs.hreq_valid) host_issued.push_back(inputs.hreq);
    const HostRequest* decided = nullptr;
    HostRequest decided_host;
    if (newer_outputs.hrsp_valid && !host_issued.empty()) {
      decided_host = host_issued.front();
      host_issued.pop_front();
      decided = &decided_host;
      ++(decided_host.write ? coverage.host_writes : coverage.host_reads);
    }
    compare.outputs(cycle, newer_outputs, older_outputs, decided);
    stimulus.observe(newer_outputs);

    coverage.decisions += newer_outputs.dec_valid;
    if (newer_outputs.trace_valid) {
      ++coverage.traces;
      const TraceRecord& record = newer_outputs.trace;
      ++coverage.kinds[record.kind & 0xF];
      if (record.kind == kTraceRequest) ++coverage.requests[record.outcome & 0xF];
      if (record.kind == kTraceResponse) ++coverage.responses[record.outcome & 3];
    }

    // Bit errors, mostly in rows that the key pool reads
    Random& random = stimulus.random();
    if (!reset && !stimulus.quiet() && random.one_in(3000)) {
      const int way = int(random.below(kWays));
      const int row = random.one_in(4) ? int(random.below(kRows))
                                       : newer->hash(way, stimulus.pool_key(random.below(kPoolKeys)));
      const int first = int(random.below(kWordBits));
      newer->flip(way, row, first);
      older->flip(way, row, first);
      if (random.one_in(3)) {
        const int second = (first + 1 + int(random.below(kWordBits - 1))) % kWordBits;
        newer->flip(way, row, second);
        older->flip(way, row, second);
        ++coverage.double_flips;
        rows_lost = true;
      } else {
        ++coverage.single_flips;
      }
    }

    if (cycle % 512 == 0) compare.registers(cycle);
    if (cycle % 20000 == 0 && newer->running()) compare.sessions(cycle, rows_lost);
  }
  if (!compare.failed()) {
    compare.registers(cycle);
    compare.table(cycle);
    if (newer->running()) compare.sessions(cycle, rows_lost);
  }

  std::printf("seed %llu, %llu cycles", (unsigned long long)options.seed, (unsigned long long)cycle);
  if (options.plant_worker >= 0)
    std::printf(", worker %d written with weight %u", options.plant_worker, options.plant_weight);
  std::printf("\n  decisions %llu, trace records %llu", (unsigned long long)coverage.decisions,
              (unsigned long long)coverage.traces);
  std::printf("\n  request outcomes 0 to 9:");
  for (int i = 0; i < 10; ++i) std::printf(" %llu", (unsigned long long)coverage.requests[i]);
  std::printf("\n  response outcomes 0 to 3:");
  for (int i = 0; i < 4; ++i) std::printf(" %llu", (unsigned long long)coverage.responses[i]);
  std::printf("\n  trace kinds 0 to 5:");
  for (int i = 0; i < 6; ++i) std::printf(" %llu", (unsigned long long)coverage.kinds[i]);
  std::printf("\n  host writes %llu, reads %llu, flips %llu single %llu double, resets %llu soft %llu pin\n",
              (unsigned long long)coverage.host_writes, (unsigned long long)coverage.host_reads,
              (unsigned long long)coverage.single_flips, (unsigned long long)coverage.double_flips,
              (unsigned long long)coverage.soft_resets, (unsigned long long)coverage.pin_resets);

  if (options.protocol_changed) {
    if (!compare.failed()) {
      std::printf("EQUAL seed %llu, listed as changed by the table protocol\n", (unsigned long long)options.seed);
      return 1;
    }
    std::printf("DIFFERS %s\n", compare.first().c_str());
    if (!compare.protocol_difference()) {
      std::printf("MISMATCH not made by the table protocol, seed %llu\n", (unsigned long long)options.seed);
      return 1;
    }
    std::printf("CHANGED seed %llu, first difference made by the table protocol\n",
                (unsigned long long)options.seed);
    return 0;
  }
  if (compare.failed()) {
    std::printf("MISMATCH %s\n", compare.first().c_str());
    return 1;
  }

  // Outcome 9 is release 2 only, so it must never appear here
  bool covered = coverage.requests[kQuota] == 0 && coverage.soft_resets > 0 && coverage.double_flips > 0;
  for (int i = 0; i < 9; ++i) covered = covered && coverage.requests[i] > 0;
  for (int i = 0; i < 4; ++i) covered = covered && coverage.responses[i] > 0;
  for (int i = 0; i < 6; ++i) covered = covered && coverage.kinds[i] > 0;
  if (!covered) {
    std::printf("NOT COVERED seed %llu: an outcome, trace kind, reset or double error is missing\n",
                (unsigned long long)options.seed);
    return 1;
  }
  std::printf("EQUAL seed %llu\n", (unsigned long long)options.seed);
  return 0;
}

bool parse_number(const char* text, uint64_t& value) {
  char* end = nullptr;
  value = std::strtoull(text, &end, 0);
  return end != text && *end == '\0';
}

}  // namespace

int main(int argc, char** argv) {
  std::vector<uint64_t> seeds;
  Options options;
  for (int a = 1; a < argc; ++a) {
    uint64_t value = 0;
    if (!std::strcmp(argv[a], "--cycles") && a + 1 < argc && parse_number(argv[a + 1], value)) {
      options.cycles = value;
      ++a;
    } else if (!std::strcmp(argv[a], "--plant-weight") && a + 1 < argc) {
      unsigned worker = 0;
      unsigned weight = 0;
      if (std::sscanf(argv[++a], "%u:%u", &worker, &weight) != 2 || worker >= kWorkers || weight > 15) {
        std::fprintf(stderr, "bad --plant-weight %s, expected WORKER:WEIGHT\n", argv[a]);
        return 2;
      }
      options.plant_worker = int(worker);
      options.plant_weight = weight;
    } else if (!std::strcmp(argv[a], "--protocol-changed")) {
      options.protocol_changed = true;
    } else if (parse_number(argv[a], value)) {
      seeds.push_back(value);
    } else {
      std::fprintf(stderr, "usage: %s [--cycles N] [--plant-weight WORKER:WEIGHT] [--protocol-changed] SEED...\n", argv[0]);
      return 2;
    }
  }
  if (seeds.empty()) {
    std::fprintf(stderr, "usage: %s [--cycles N] [--plant-weight WORKER:WEIGHT] [--protocol-changed] SEED...\n", argv[0]);
    return 2;
  }

  int failed = 0;
  for (uint64_t seed : seeds) {
    options.seed = seed;
    failed += run(options);
  }
  std::printf("%zu passed, %d failed\n", seeds.size() - size_t(failed), failed);
  return failed == 0 ? 0 : 1;
}
