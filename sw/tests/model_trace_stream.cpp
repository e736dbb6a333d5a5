// ============================================================================
// model_trace_stream.cpp : model trace records of every kind and outcome
// ============================================================================

#include <cstdio>
#include <vector>

#include "model_bench.h"

using namespace bench;

namespace {

std::vector<uint64_t> stream;

void keep(const Bench& b) {
  for (const LoggedTrace& logged : b.traces) stream.push_back(pack_trace(logged.record));
}

// ----------------------------------------------------------------------------
// Requests
// ----------------------------------------------------------------------------
// Restart, NEW, HIT, register and table writes, NEW_STASH, and a corrected
// row read by a request
void inserts() {
  Bench b;
  b.start();
  b.write_reg(kRegKickLimit, 0);
  const uint64_t key = test_key(1);
  b.request(key, 1);
  b.request(key, 1);

  const uint64_t other = test_key(3);
  b.write_row(0, b.model->hash(0, other), make_entry(test_key(100), 3, 0, 0));
  b.write_row(1, b.model->hash(1, other), make_entry(test_key(101), 4, 0, 0));
  b.request(other, 4);

  b.model->flip(0, b.model->hash(0, key), 40);
  b.request(key, 1);
  b.settle();
  keep(b);
}

// INSERT_FAIL and the OLD_PIN response of the failed request
void insert_fail() {
  Bench b;
  b.start();
  b.write_reg(kRegKickLimit, 0);
  for (int s = 0; s < kStashSlots; ++s) b.write_stash(s, make_entry(test_key(200 + s), s, 1, 0), 0);
  const uint64_t key = test_key(4);
  b.write_row(0, b.model->hash(0, key), make_entry(test_key(300), 1, 1, 0));
  b.write_row(1, b.model->hash(1, key), make_entry(test_key(301), 2, 1, 0));
  const Result failed = b.request(key, 3);
  b.write_row(0, b.model->hash(0, key), Entry());
  b.request(key, 3);
  b.respond(key, failed.decision.tag);
  b.settle();
  keep(b);
}

// SPILL at THRESHOLD 1, then MOVE off an overloaded port
void spill_and_move() {
  Bench b;
  b.start();
  b.write_reg(kRegThreshold, 1);
  const uint64_t key = test_key(6);
  b.request(key);
  b.request(key);
  b.request(key);

  b.write_reg(kRegThreshold, 64);
  const uint64_t moving = test_key(7);
  const Result first = b.request(moving);
  b.respond(moving, first.decision.tag);
  b.inputs.port_overload = uint8_t(1u << (first.trace.worker / 8));
  b.run_frames(4);
  b.request(moving);
  b.inputs.port_overload = 0;
  b.run_frames(4);
  b.settle();
  keep(b);
}

// Port down and up with overload, REPIN, STALE_GEN, NO_WORKER
void ports() {
  Bench b;
  b.start();
  const uint64_t key = test_key(9);
  const Result first = b.request(key);
  const int port = first.trace.worker / 8;
  b.inputs.port_up = uint8_t(0xFF & ~(1u << port));
  b.run_frames(4);
  b.request(key);
  b.respond(key, first.decision.tag);
  b.inputs.port_overload = uint8_t(1u << ((port + 1) % 8));
  b.run_frames(4);
  b.inputs.port_up = 0xFF;
  b.run_frames(4);
  b.inputs.port_up = uint8_t(0xFF & ~(1u << ((port + 1) % 8)));
  b.run_frames(4);
  b.inputs.port_up = 0xFF;
  b.inputs.port_overload = 0;
  b.run_frames(4);

  b.inputs.port_up = 0;
  b.run_frames(12);
  b.request(test_key(11), 2);
  b.inputs.port_up = 0xFF;
  b.run_frames(12);
  b.settle();
  keep(b);
}

// PINNED_FULL with one healthy worker, QUOTA, COUNTED and NO_SESSION
void full_quota_responses() {
  Bench b;
  b.start();
  for (int w = 0; w < kWorkers; ++w)
    if (w != 20) b.write_reg(uint16_t(kRegWorkerCfg + w), uint32_t(w / 8) << 4);
  b.write_reg(kRegThreshold, 1);
  b.run_frames(4);
  const uint64_t key = test_key(13);
  const Result first = b.request(key, 6);
  b.request(key, 6);
  b.respond(key, first.decision.tag);
  b.respond(test_key(22), first.decision.tag);

  b.write_reg(uint16_t(kRegSessionQuota + 5), 0);
  b.request(test_key(30), 5);
  b.settle();
  keep(b);
}

// Sweep steps that clear a lost count, find an uncorrectable row, or both
void sweeps() {
  Bench b;
  b.start();
  b.write_reg(kRegEpochFrames, 1024);
  b.write_reg(kRegRespTimeout, 1);
  b.write_reg(kRegIdleLimit, 100);
  const uint64_t lost = test_key(40);
  const uint64_t both = test_key(41);
  b.request(lost);
  b.request(both);
  b.settle();
  const int alone = (b.model->hash(0, lost) + 4000) % kRows;
  b.model->flip(1, alone, 20);
  b.model->flip(1, alone, 21);

  // A count is found lost at the second sweeper visit after the request, so
  // the row beside it is made uncorrectable again before every pass.
  for (int pass = 0; pass < 3; pass++) {
    b.model->flip(1, b.model->hash(0, both), 12);
    b.model->flip(1, b.model->hash(0, both), 13);
    b.run_frames(kRows);
  }
  b.settle();
  keep(b);
}

}  // namespace

int main() {
  inserts();
  insert_fail();
  spill_and_move();
  ports();
  full_quota_responses();
  sweeps();

  std::printf("# Trace records of the reference model, one per line, from\n");
  std::printf("# sw/tests/model_trace_stream.cpp (make host-tool-trace-stream). Generated file.\n");
  for (uint64_t value : stream) std::printf("%016llx\n", (unsigned long long)value);
  return 0;
}
