// ============================================================================
// model_bench.h : cycle driver and checks for the model unit tests
// ============================================================================

#ifndef ENGINE_MODEL_BENCH_H
#define ENGINE_MODEL_BENCH_H

#include <cstdio>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "engine_model.h"

namespace bench {

using namespace engine;

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------
class Check {
 public:
  bool ok() const { return failures_ == 0; }

  void expect(bool condition, const char* text, int line) {
    if (condition) return;
    report(line, text, "");
  }

  template <typename A, typename B>
  void expect_eq(const A& actual, const B& expected, const char* actual_text,
                 const char* expected_text, int line) {
    if (actual == expected) return;
    char detail[160];
    std::snprintf(detail, sizeof detail, " (got %llu, expected %llu)",
                  (unsigned long long)actual, (unsigned long long)expected);
    std::string text = std::string(actual_text) + " == " + expected_text;
    report(line, text.c_str(), detail);
  }

 private:
  void report(int line, const char* text, const char* detail) {
    ++failures_;
    if (failures_ <= 5) std::printf("    line %d: %s%s\n", line, text, detail);
  }

  int failures_ = 0;
};

#define EXPECT(condition) check.expect((condition), #condition, __LINE__)
#define EXPECT_EQ(actual, expected) \
  check.expect_eq((actual), (expected), #actual, #expected, __LINE__)

// ----------------------------------------------------------------------------
// Cycle driver
// ----------------------------------------------------------------------------
struct Result {
  uint64_t    issue_cycle;
  uint64_t    decide_cycle;
  Decision    decision;
  TraceRecord trace;
};

struct HostResult {
  uint64_t     issue_cycle;
  uint64_t     decide_cycle;
  HostResponse response;
};

struct LoggedTrace {
  uint64_t    cycle;
  TraceRecord record;
};

class Bench {
 public:
  Bench() : model(new EngineModel()) {
    inputs = CycleInputs();
    inputs.rst_pin_n = true;
    inputs.rst_n = true;
    inputs.port_up = 0xFF;
    inputs.decision_space = true;
  }

  // Cycle number of the next call, counted from reset release
  uint64_t now() const { return model->cycle_number(); }

  int slot() const {
    const uint64_t c = now();
    return c < uint64_t(kInitCycles) ? -1 : int((c - kInitCycles) % kFrameSlots);
  }

  uint32_t frame() const { return uint32_t((now() - kInitCycles) / kFrameSlots); }

  void reset(bool pin, int cycles = 1) {
    CycleInputs held = inputs;
    held.rst_pin_n = !pin;
    held.rst_n = false;
    held.op_valid = false;
    held.hreq_valid = false;
    for (int i = 0; i < cycles; ++i) model->cycle(held, outputs);
    ops.clear();
    hosts.clear();
  }

  // Pin reset, initialization pass, and the port events of eight frames.
  // The insert hold that a soft reset loads is cleared, so that new entries
  // count their requests, unless the case is about the hold.
  void start(bool pin = true, bool keep_hold = false) {
    reset(pin);
    run_to_frame(12);
    if (!keep_hold) model->clear_insert_hold();
  }

  void step() {
    inputs.op_valid = !ops.empty();
    if (inputs.op_valid) inputs.op = ops.front();
    inputs.hreq_valid = !hosts.empty();
    if (inputs.hreq_valid) inputs.hreq = hosts.front();

    const uint64_t cycle = now();
    model->cycle(inputs, outputs);

    if (outputs.op_ready && inputs.op_valid) {
      ops.pop_front();
      op_issue_cycles.push_back(cycle);
    }
    if (outputs.hreq_ready && inputs.hreq_valid) {
      hosts.pop_front();
      host_issue_cycles.push_back(cycle);
    }
    if (outputs.dec_valid) {
      Result result;
      result.issue_cycle = op_issue_cycles.empty() ? 0 : op_issue_cycles.front();
      if (!op_issue_cycles.empty()) op_issue_cycles.pop_front();
      result.decide_cycle = cycle;
      result.decision = outputs.dec;
      result.trace = outputs.trace;
      decisions.push_back(result);
    }
    if (outputs.hrsp_valid) {
      HostResult result;
      result.issue_cycle = host_issue_cycles.empty() ? 0 : host_issue_cycles.front();
      if (!host_issue_cycles.empty()) host_issue_cycles.pop_front();
      result.decide_cycle = cycle;
      result.response = outputs.hrsp;
      host_results.push_back(result);
    }
    if (outputs.trace_valid) traces.push_back(LoggedTrace{cycle, outputs.trace});
  }

  void run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; ++i) step();
  }

  void run_to_frame(uint32_t target) {
    while (now() < uint64_t(kInitCycles) + uint64_t(kFrameSlots) * target) step();
  }

  void run_frames(uint32_t count) { run(uint64_t(kFrameSlots) * count); }

  void run_to_slot(int target) {
    do step(); while (slot() != target);
  }

  void settle() {
    while (!ops.empty() || !hosts.empty()) step();
    run(kDecideDistance + 4);
  }

  // Packet operations
  PacketOp make_request(uint64_t key, int port = 0) {
    PacketOp op = PacketOp();
    op.response = false;
    op.key = key;
    op.port = port;
    op.handle = next_handle++ & 0x3FF;
    return op;
  }

  PacketOp make_response(uint64_t key, uint16_t tag) {
    PacketOp op = PacketOp();
    op.response = true;
    op.key = key;
    op.tag = tag;
    op.port = 0;
    op.handle = next_handle++ & 0x3FF;
    return op;
  }

  void offer(const PacketOp& op) { ops.push_back(op); }

  Result submit(const PacketOp& op) {
    const size_t before = decisions.size();
    offer(op);
    while (decisions.size() == before) step();
    return decisions.back();
  }

  Result request(uint64_t key, int port = 0) { return submit(make_request(key, port)); }

  Result respond(uint64_t key, uint16_t tag) { return submit(make_response(key, tag)); }

  // Host accesses
  HostResult host(const HostRequest& request) {
    const size_t before = host_results.size();
    hosts.push_back(request);
    while (host_results.size() == before) step();
    return host_results.back();
  }

  static HostRequest register_access(bool write, uint16_t addr, uint32_t data) {
    HostRequest request = HostRequest();
    request.table_access = false;
    request.write = write;
    request.addr = addr;
    request.wdata = data;
    return request;
  }

  static HostRequest table_access(bool write, int target, int index, Word128 data,
                                  bool next_way) {
    HostRequest request = HostRequest();
    request.table_access = true;
    request.write = write;
    request.addr = uint16_t((target << 14) | (index & 0x1FFF));
    request.wdata = data;
    request.next_way = next_way;
    return request;
  }

  uint32_t read_reg(uint16_t addr) {
    return uint32_t(host(register_access(false, addr, 0)).response.rdata);
  }

  void write_reg(uint16_t addr, uint32_t data) { host(register_access(true, addr, data)); }

  void write_row(int way, int row, const Entry& entry) {
    host(table_access(true, way, row, pack_entry(entry), false));
  }

  void write_stash(int slot, const Entry& entry, int next_way) {
    host(table_access(true, 2, slot, pack_entry(entry), next_way != 0));
  }

  Entry row_entry(int way, int row) const {
    return unpack_entry(secded_decode(model->row_word(way, row)).data);
  }

  Entry stash_entry(int slot) const { return unpack_entry(model->stash(slot).data); }

  std::unique_ptr<EngineModel> model;
  CycleInputs                  inputs;
  CycleOutputs                 outputs;
  std::deque<PacketOp>         ops;
  std::deque<HostRequest>      hosts;
  std::deque<uint64_t>         op_issue_cycles;
  std::deque<uint64_t>         host_issue_cycles;
  std::vector<Result>          decisions;
  std::vector<HostResult>      host_results;
  std::vector<LoggedTrace>     traces;
  int                          next_handle = 1;
};

// ----------------------------------------------------------------------------
// Entries and keys for directed cases
// ----------------------------------------------------------------------------
inline Entry make_entry(uint64_t key, int worker, uint32_t current, int age, int pin_epoch = 1,
                        int generation = 0, int client = 0, uint32_t older = 0) {
  Entry entry;
  entry.valid = true;
  entry.key = key;
  entry.worker = worker;
  entry.generation = generation;
  entry.client = client;
  entry.pin_epoch = pin_epoch;
  entry.current = current;
  entry.older = older;
  entry.age = age;
  return entry;
}

inline bool same_entry(const Entry& a, const Entry& b) { return pack_entry(a) == pack_entry(b); }

inline uint64_t test_key(uint64_t index) { return session_key(0x5EED, index); }

}  // namespace bench

#endif
