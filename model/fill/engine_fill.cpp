// ============================================================================
// engine_fill.cpp : table fill at the first failed insert
// ============================================================================

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <string>

#include "engine_model.h"

using namespace engine;

namespace {

constexpr uint32_t kNoAgeing    = 16777215;
constexpr uint32_t kFirstFrame  = 16;
constexpr uint64_t kFrameLimit  = 4000000;

struct FillOptions {
  bool     quota_set = false;
  uint32_t quota     = kSessionQuotaDefault;
  int      port      = -1;
};

struct FillResult {
  bool     failed;
  uint32_t fill;
  uint32_t frame;
  uint32_t occupancy;
  uint64_t sessions;
  uint32_t stash_inserts;
  bool     refused;
  uint32_t refused_fill;
  uint32_t refused_frame;
};

// Session i is offered from the slot 0 cycle of frame 16 + i * interval on.
// EPOCH_FRAMES is written by a host access offered from cycle 0, which is
// accepted in frame 0 and applied in frame 2. Quotas are written in the
// frames after it, before the first session.
FillResult measure(uint64_t seed, uint32_t interval, const FillOptions& options) {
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
  std::deque<HostRequest> writes;
  HostRequest write = HostRequest();
  write.write = true;
  write.addr = kRegEpochFrames;
  write.wdata = kNoAgeing;
  writes.push_back(write);
  for (int p = 0; p < kPorts && options.quota_set; ++p) {
    write.addr = uint16_t(kRegSessionQuota + p);
    write.wdata = options.quota;
    writes.push_back(write);
  }
  inputs.hreq_valid = true;
  inputs.hreq = writes.front();

  uint64_t offered = 0;
  while (!result.failed && !result.refused) {
    const uint64_t cycle = model->cycle_number();
    const bool slot0 = cycle >= uint64_t(kInitCycles) && (cycle - kInitCycles) % kFrameSlots == 0;
    const uint64_t frame = cycle >= uint64_t(kInitCycles) ? (cycle - kInitCycles) / kFrameSlots : 0;
    if (frame > kFrameLimit) break;

    inputs.op_valid = slot0 && frame >= kFirstFrame + offered * interval;
    inputs.op.response = false;
    inputs.op.key = session_key(seed, offered);
    inputs.op.port = options.port >= 0 ? options.port : int(offered % kPorts);
    inputs.op.handle = int(offered % 1024);
    inputs.op.tag = 0;

    model->cycle(inputs, outputs);

    if (outputs.hreq_ready && inputs.hreq_valid) {
      writes.pop_front();
      inputs.hreq_valid = !writes.empty();
      if (inputs.hreq_valid) inputs.hreq = writes.front();
    }
    if (outputs.op_ready && inputs.op_valid) ++offered;
    if (outputs.trace_valid && outputs.trace.kind == kTraceRequest) {
      if (outputs.trace.outcome == kNewStash) ++result.stash_inserts;
      if (outputs.trace.outcome == kQuota) {
        result.refused = true;
        result.refused_fill = model->read_register(kRegOccupancy);
        result.refused_frame = outputs.trace.timestamp;
        result.occupancy = result.refused_fill;
      }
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
  FillOptions options;
  std::deque<uint64_t> seeds;
  for (int a = 1; a < argc; ++a) {
    char* end = nullptr;
    const bool option = !std::strcmp(argv[a], "--quota") || !std::strcmp(argv[a], "--port");
    const char* text = option && a + 1 < argc ? argv[a + 1] : argv[a];
    const uint64_t value = std::strtoull(text, &end, 0);
    if (end == text || *end != '\0') {
      std::fprintf(stderr, "bad argument: %s\n", text);
      return 2;
    }
    if (!std::strcmp(argv[a], "--quota")) {
      options.quota_set = true;
      options.quota = uint32_t(value) & kSessionMask;
      ++a;
    } else if (!std::strcmp(argv[a], "--port")) {
      options.port = int(value % kPorts);
      ++a;
    } else {
      seeds.push_back(value);
    }
  }
  if (seeds.empty()) {
    std::fprintf(stderr, "usage: %s [--quota Q] [--port P] SEED...\n", argv[0]);
    return 2;
  }

  if (options.quota_set || options.port >= 0)
    std::printf("SESSION_QUOTA %u on every port, sessions from %s\n", options.quota,
                options.port >= 0 ? ("port " + std::to_string(options.port)).c_str() : "port i mod 8");
  std::printf("%-6s %-8s %-8s %15s %10s %10s %9s %13s", "seed", "rate", "interval",
              "FIRST_FAIL_FILL", "frame", "occupancy", "sessions", "stash_inserts");
  if (options.quota_set) std::printf(" %11s %11s", "QUOTA_fill", "QUOTA_frame");
  std::printf("\n");

  int missing = 0;
  for (uint64_t seed : seeds) {
    const struct { const char* name; uint32_t interval; } rates[] = {{"storm", 1}, {"trickle", 16}};
    for (const auto& rate : rates) {
      const FillResult result = measure(seed, rate.interval, options);
      char fill[16] = "none";
      char frame[16] = "-";
      if (result.failed) {
        std::snprintf(fill, sizeof fill, "%u", result.fill);
        std::snprintf(frame, sizeof frame, "%u", result.frame);
      }
      std::printf("%-6llu %-8s %-8u %15s %10s %10u %9llu %13u", (unsigned long long)seed,
                  rate.name, rate.interval, fill, frame, result.occupancy,
                  (unsigned long long)result.sessions, result.stash_inserts);
      if (options.quota_set && result.refused)
        std::printf(" %11u %11u", result.refused_fill, result.refused_frame);
      else if (options.quota_set)
        std::printf(" %11s %11s", "none", "-");
      std::printf("\n");

      // Without quotas the run must end at an insert failure, with them at
      // an insert failure or a refusal
      if (!result.failed && !(options.quota_set && result.refused)) ++missing;
    }
  }
  return missing == 0 ? 0 : 1;
}
