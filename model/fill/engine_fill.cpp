// ============================================================================
// engine_fill.cpp : table fill at the first failed insert
// ============================================================================

#include <cstdio>
#include <cstdlib>
#include <memory>

#include "engine_model.h"

using namespace engine;

namespace {

constexpr uint32_t kNoAgeing    = 16777215;
constexpr uint32_t kFirstFrame  = 16;
constexpr uint64_t kFrameLimit  = 4000000;

struct FillResult {
  bool     failed;
  uint32_t fill;
  uint32_t frame;
  uint32_t occupancy;
  uint64_t sessions;
  uint32_t stash_inserts;
};

// Session i is offered from the slot 0 cycle of frame 16 + i * interval on.
// EPOCH_FRAMES is written by a host access offered from cycle 0, which is
// accepted in frame 0 and applied in frame 2.
FillResult measure(uint64_t seed, uint32_t interval) {
  std::unique_ptr<EngineModel> model(new EngineModel());
  CycleInputs inputs = CycleInputs();
  CycleOutputs outputs;
  FillResult result = FillResult();

  // Pin reset
  model->cycle(inputs, outputs);

  inputs.rst_pin_n = true;
  inputs.rst_n = true;
  inputs.port_up = 0xFF;
  inputs.port_overload = 0;
  inputs.decision_space = true;
  inputs.hreq_valid = true;
  inputs.hreq.table_access = false;
  inputs.hreq.write = true;
  inputs.hreq.addr = kRegEpochFrames;
  inputs.hreq.wdata = kNoAgeing;

  uint64_t offered = 0;
  while (!result.failed) {
    const uint64_t cycle = model->cycle_number();
    const bool slot0 = cycle >= uint64_t(kInitCycles) && (cycle - kInitCycles) % kFrameSlots == 0;
    const uint64_t frame = cycle >= uint64_t(kInitCycles) ? (cycle - kInitCycles) / kFrameSlots : 0;
    if (frame > kFrameLimit) break;

    inputs.op_valid = slot0 && frame >= kFirstFrame + offered * interval;
    inputs.op.response = false;
    inputs.op.key = session_key(seed, offered);
    inputs.op.port = int(offered % kPorts);
    inputs.op.handle = int(offered % 1024);
    inputs.op.tag = 0;

    model->cycle(inputs, outputs);

    if (outputs.hreq_ready && inputs.hreq_valid) inputs.hreq_valid = false;
    if (outputs.op_ready && inputs.op_valid) ++offered;
    if (outputs.trace_valid && outputs.trace.kind == kTraceRequest) {
      if (outputs.trace.outcome == kNewStash) ++result.stash_inserts;
      if (outputs.trace.outcome == kInsertFail) {
        const uint32_t latched = model->read_register(kRegFirstFailFill);
        result.failed = (latched >> 31) & 1;
        result.fill = latched & 0x7FFF;
        result.frame = model->read_register(kRegFirstFailFrame);
        result.occupancy = model->read_register(kRegOccupancy);
      }
    }
  }
  result.sessions = offered;
  return result;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s SEED...\n", argv[0]);
    return 2;
  }

  std::printf("%-6s %-8s %-8s %15s %10s %10s %9s %13s\n", "seed", "rate", "interval",
              "FIRST_FAIL_FILL", "frame", "occupancy", "sessions", "stash_inserts");

  int missing = 0;
  for (int a = 1; a < argc; ++a) {
    char* end = nullptr;
    const uint64_t seed = std::strtoull(argv[a], &end, 0);
    if (end == argv[a] || *end != '\0') {
      std::fprintf(stderr, "bad seed: %s\n", argv[a]);
      return 2;
    }

    const struct { const char* name; uint32_t interval; } rates[] = {{"storm", 1}, {"trickle", 16}};
    for (const auto& rate : rates) {
      const FillResult result = measure(seed, rate.interval);
      if (!result.failed) {
        std::printf("%-6llu %-8s %-8u %15s %10s %10u %9llu %13u\n", (unsigned long long)seed,
                    rate.name, rate.interval, "none", "-", result.occupancy,
                    (unsigned long long)result.sessions, result.stash_inserts);
        ++missing;
        continue;
      }
      std::printf("%-6llu %-8s %-8u %15u %10u %10u %9llu %13u\n", (unsigned long long)seed,
                  rate.name, rate.interval, result.fill, result.frame, result.occupancy,
                  (unsigned long long)result.sessions, result.stash_inserts);
    }
  }
  return missing == 0 ? 0 : 1;
}
