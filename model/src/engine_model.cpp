// ============================================================================
// engine_model.cpp : cycle-level reference model of the dispatch engine
// ============================================================================

#include "engine_model.h"

namespace engine {

// Labels run 1 to 3, and pin epoch 0 marks a held entry or a dispatch that
// no count holds. Neither step is taken from 0.
static int next_pin_epoch(int epoch) { return epoch == 3 ? 1 : epoch + 1; }
static int previous_pin_epoch(int epoch) { return epoch == 1 ? 3 : epoch - 1; }

static void hold(Entry& entry, int epoch) {
  entry.pin_epoch = 0;
  entry.current = 0;
  entry.older = 0;
  entry.age = epoch;
}

// ============================================================================
// Formats
// ============================================================================

Word128 pack_entry(const Entry& entry) {
  Word128 data = 0;
  data |= Word128(entry.valid ? 1 : 0) << 99;
  data |= Word128(entry.key) << 35;
  data |= Word128(entry.worker & 0x3F) << 29;
  data |= Word128(entry.generation & 0x7) << 26;
  data |= Word128(entry.client & 0x7) << 23;
  data |= Word128(entry.pin_epoch & 0x3) << 21;
  data |= Word128(entry.current & 0x7F) << 14;
  data |= Word128(entry.older & 0x7F) << 7;
  data |= Word128(entry.age & 0x7F);
  return data;
}

Entry unpack_entry(Word128 data) {
  Entry entry;
  entry.valid      = test128(data, 99);
  entry.key        = uint64_t(data >> 35);
  entry.worker     = int(data >> 29) & 0x3F;
  entry.generation = int(data >> 26) & 0x7;
  entry.client     = int(data >> 23) & 0x7;
  entry.pin_epoch  = int(data >> 21) & 0x3;
  entry.current    = uint32_t(data >> 14) & 0x7F;
  entry.older      = uint32_t(data >> 7) & 0x7F;
  entry.age        = int(data) & 0x7F;
  return entry;
}

uint16_t pack_tag(const RouteTag& tag) {
  return uint16_t(((tag.period & 3) << 14) | ((tag.pin_epoch & 3) << 12) |
                  ((tag.generation & 7) << 9) | ((tag.worker & 0x3F) << 3) | (tag.port & 7));
}

RouteTag unpack_tag(uint16_t bits) {
  RouteTag tag;
  tag.period     = (bits >> 14) & 3;
  tag.pin_epoch  = (bits >> 12) & 3;
  tag.generation = (bits >> 9) & 7;
  tag.worker     = (bits >> 3) & 0x3F;
  tag.port       = bits & 7;
  return tag;
}

uint64_t pack_decision(const Decision& decision) {
  return (uint64_t(decision.handle & 0x3FF) << 25) | (uint64_t(decision.response ? 1 : 0) << 24) |
         (uint64_t(decision.action & 3) << 22) | (uint64_t(decision.cause & 7) << 19) |
         (uint64_t(decision.egress & 7) << 16) | decision.tag;
}

Word128 pack_host_response(const HostResponse& response) {
  Word128 bits = (response.rdata & mask128(kDataBits)) << 8;
  bits |= Word128(response.next_way ? 1 : 0) << 7;
  bits |= Word128(response.busy ? 1 : 0) << 6;
  bits |= Word128(response.uncorrectable ? 1 : 0) << 5;
  bits |= Word128(response.corrected ? 1 : 0) << 4;
  bits |= Word128(response.kick & 0xF);
  return bits;
}

uint64_t pack_trace(const TraceRecord& record) {
  return (uint64_t(record.timestamp & 0xFFFFFF) << 40) | (uint64_t(record.kind & 0xF) << 36) |
         (uint64_t(record.outcome & 0xF) << 32) | (uint64_t(record.port & 7) << 29) |
         (uint64_t(record.worker & 0x3F) << 23) | (uint64_t(record.generation & 7) << 20) |
         (uint64_t(record.pin_epoch & 3) << 18) | (uint64_t(record.flags & 3) << 16) |
         record.digest;
}

TraceRecord unpack_trace(uint64_t bits) {
  TraceRecord record;
  record.timestamp  = uint32_t(bits >> 40) & 0xFFFFFF;
  record.kind       = int(bits >> 36) & 0xF;
  record.outcome    = int(bits >> 32) & 0xF;
  record.port       = int(bits >> 29) & 7;
  record.worker     = int(bits >> 23) & 0x3F;
  record.generation = int(bits >> 20) & 7;
  record.pin_epoch  = int(bits >> 18) & 3;
  record.flags      = int(bits >> 16) & 3;
  record.digest     = uint16_t(bits);
  return record;
}

// ============================================================================
// Reset and initialization
// ============================================================================

EngineModel::EngineModel() {
  for (auto& way : ways_) way.fill(0);
  marks_.fill(0);
  matrix_[0] = expand_matrix(kHashSeed0Default);
  matrix_[1] = expand_matrix(kHashSeed1Default);
  reset(true);
}

void EngineModel::reset_configuration() {
  threshold_            = kThresholdDefault;
  idle_limit_           = kIdleLimitDefault;
  resp_timeout_         = kRespTimeoutDefault;
  epoch_frames_         = kEpochFramesDefault;
  kick_limit_           = kKickLimitDefault;
  hash_seed_shadow_[0]  = kHashSeed0Default;
  hash_seed_shadow_[1]  = kHashSeed1Default;
  draw_seed_shadow_     = kDrawSeedDefault;
  for (int w = 0; w < kWorkers; ++w) {
    worker_config_[w] = 1u | (uint32_t(w / 8) << 4) | (1u << 8);
    generation_[w] = 0;
  }
  session_quota_.fill(kSessionQuotaDefault);
}

void EngineModel::reset(bool pin) {
  in_reset_ = true;
  if (pin) {
    reset_configuration();
    pin_reset_pending_ = true;
  }

  for (auto& op : pipeline_) op = Operation();
  for (auto& slot : stash_) slot = StashSlot();

  cycle_ = 0;
  previous_decision_space_ = false;
  draw_ = 0;
  frame_ = 0;
  frame_counter_ = 0;
  epoch_ = 0;
  period_ = 0;
  retire_index_ = 0;
  sweep_index_ = 0;

  load_.fill(0);
  for (auto& counts : period_count_) counts.fill(0);
  applied_up_ = 0;
  applied_overload_ = 0;
  healthy_ = 0;
  eligible_ = 0;

  limit_.fill(kLimitReset);
  visit_ = LimitWrite();
  limit_write_ = LimitWrite();
  threshold_written_ = false;
  sessions_.fill(0);

  occupancy_ = 0;

  if (pin) insert_hold_ = kHoldEpochs;
  insert_hold_set_ = false;
  epoch_advanced_ = false;
  epoch_serial_ = 0;
  first_fail_latched_ = false;
  first_fail_fill_ = 0;
  first_fail_frame_ = 0;
  counters_.fill(0);
}

void EngineModel::start_initialization() {
  for (int w = 0; w < kWays; ++w) matrix_[w] = expand_matrix(hash_seed_shadow_[w]);
  draw_ = nonzero_seed(draw_seed_shadow_);

  // Responses to requests from before a soft reset can still match a new
  // entry's generation and label, so its inserts are held for a while
  if (!pin_reset_pending_) {
    for (int& generation : generation_) generation = (generation + 1) & 7;
    insert_hold_ = kHoldEpochs;
  }
  pin_reset_pending_ = false;
}

// ============================================================================
// Cycle
// ============================================================================

void EngineModel::cycle(const CycleInputs& inputs, CycleOutputs& outputs) {
  outputs = CycleOutputs();
  if (!inputs.rst_pin_n || !inputs.rst_n) {
    reset(!inputs.rst_pin_n);
    return;
  }
  in_reset_ = false;

  // Initialization pass
  if (cycle_ == 0) start_initialization();
  if (cycle_ < uint64_t(kInitCycles)) {
    ways_[0][cycle_] = 0;
    ways_[1][cycle_] = 0;
    marks_[cycle_ % kMarks] = 0;
  }
  walk_limits();

  // Issue, from the state visible at the start of the cycle
  if (cycle_ >= uint64_t(kInitCycles)) {
    const uint64_t since = cycle_ - kInitCycles;
    const int slot = int(since % kFrameSlots);
    if (slot == 0) start_frame(uint32_t(since / kFrameSlots));
    outputs.running = true;
    outputs.op_ready = slot == 0 && previous_decision_space_;
    outputs.hreq_ready = slot == 2;
    issue(slot, inputs, outputs.op_ready && inputs.op_valid,
          outputs.hreq_ready && inputs.hreq_valid);
  }

  decide(outputs);
  if (!outputs.dec_valid) outputs.dec = Decision();
  if (!outputs.hrsp_valid) outputs.hrsp = HostResponse();
  if (!outputs.trace_valid) outputs.trace = TraceRecord();

  if (cycle_ == uint64_t(kInitCycles)) {
    outputs.trace_valid = true;
    outputs.trace = TraceRecord();
    outputs.trace.kind = kTraceRestart;
    outputs.trace.timestamp = frame_ & 0xFFFFFF;
  }

  write_limits();
  if (insert_hold_set_) insert_hold_ = kHoldEpochs;
  else if (epoch_advanced_ && insert_hold_ > 0) --insert_hold_;
  if (epoch_advanced_) epoch_serial_ = (epoch_serial_ + 1) & 0xFFFF;
  insert_hold_set_ = false;
  epoch_advanced_ = false;
  previous_decision_space_ = inputs.decision_space;
  ++cycle_;
}

// A visit formed in cycle t is written in cycle t + 1, so a decision in
// cycle d reads the visits up to cycle d - 2. The load after a THRESHOLD
// write drops the visit formed in the write's decision cycle.
void EngineModel::walk_limits() {
  if (threshold_written_) {
    limit_write_.workers = 0;
    for (int w = 0; w < kWorkers; ++w)
      if (worker_weight(w) == 1) limit_write_.workers |= uint64_t(1) << w;
    limit_write_.value = threshold_;
    threshold_written_ = false;
  } else {
    limit_write_ = visit_;
  }

  const int worker = int(cycle_ % kWorkers);
  const uint32_t product = threshold_ * uint32_t(worker_weight(worker));
  visit_.workers = uint64_t(1) << worker;
  visit_.value = product > kLimitMax ? kLimitMax : product;
}

void EngineModel::write_limits() {
  for (int w = 0; w < kWorkers; ++w)
    if ((limit_write_.workers >> w) & 1) limit_[w] = limit_write_.value;
}

void EngineModel::start_frame(uint32_t frame) {
  bool period_start = false;
  if (frame == 0) {
    frame_counter_ = 0;
    epoch_ = 0;
    period_start = true;
  } else {
    ++frame_counter_;
    if (frame_counter_ >= epoch_frames_) {
      frame_counter_ = 0;
      epoch_ = (epoch_ + 1) & 0x7F;
      epoch_advanced_ = true;
      period_start = (epoch_ & 0x1F) == 0;
    }
    draw_ = xorshift32(draw_);
  }
  frame_ = frame;
  period_ = (epoch_ >> 5) & 3;
  if (period_start) retire_index_ = 0;
}

void EngineModel::rebuild_masks() {
  healthy_ = 0;
  eligible_ = 0;
  for (int w = 0; w < kWorkers; ++w) {
    const int port = worker_port(w);
    const bool healthy = (worker_config_[w] & 1) && ((applied_up_ >> port) & 1);
    const bool overloaded = (applied_overload_ >> port) & 1;
    if (healthy) healthy_ |= uint64_t(1) << w;
    if (healthy && !overloaded) eligible_ |= uint64_t(1) << w;
  }
}

EngineModel::Operation EngineModel::frame_operation(OperationKind kind) const {
  Operation op = Operation();
  op.kind = kind;
  op.issue_cycle = cycle_;
  op.frame = frame_;
  op.epoch = epoch_;
  op.period = period_;
  op.draw = draw_;
  op.healthy = healthy_;
  op.eligible = eligible_;
  return op;
}

bool EngineModel::stash_busy(int slot) const {
  for (const Operation& op : pipeline_) {
    if (op.kind == kOpNone || !op.mover || op.mover_slot != slot) continue;
    if (op.issue_cycle < cycle_) return true;
  }
  return false;
}

int EngineModel::pick_mover_slot() const {
  for (int s = 0; s < kStashSlots; ++s) {
    if (!test128(stash_[s].data, 99)) continue;
    if (uint32_t(stash_[s].kick) >= kick_limit_) continue;
    if (stash_busy(s)) continue;
    return s;
  }
  return -1;
}

void EngineModel::issue(int slot, const CycleInputs& inputs, bool op_accepted,
                        bool host_accepted) {
  Operation op = Operation();
  int mover_slot = -1;

  switch (slot) {
    case 0:
      if (!op_accepted) return;
      op = frame_operation(kOpPacket);
      op.packet = inputs.op;
      op.reads_rows = true;
      op.rows[0] = hash(0, inputs.op.key);
      op.rows[1] = hash(1, inputs.op.key);
      break;

    case 1: {
      // Port event, lowest differing port first
      const uint8_t differ = uint8_t((inputs.port_up ^ applied_up_) |
                                     (inputs.port_overload ^ applied_overload_));
      op = frame_operation(kOpSlot1);
      if (differ != 0) {
        const int port = __builtin_ctz(differ);
        const uint8_t bit = uint8_t(1u << port);
        op.port_event = true;
        op.event_port = port;
        op.event_up = inputs.port_up & bit;
        op.event_overload = inputs.port_overload & bit;
        op.event_went_down = (applied_up_ & bit) && !op.event_up;
        applied_up_ = uint8_t((applied_up_ & ~bit) | (inputs.port_up & bit));
        applied_overload_ = uint8_t((applied_overload_ & ~bit) | (inputs.port_overload & bit));
      }

      // Masks see the new port levels but the configuration of this cycle
      rebuild_masks();

      // Period retire, one worker per frame
      if (retire_index_ < kWorkers) {
        op.retire = true;
        op.retire_worker = retire_index_;
        op.retire_period = (period_ + 1) & 3;
        ++retire_index_;
      }

      mover_slot = pick_mover_slot();
      break;
    }

    case 2:
      if (host_accepted) {
        op = frame_operation(kOpHost);
        op.host = inputs.hreq;
        op.reads_rows = inputs.hreq.table_access;
        op.rows[0] = op.rows[1] = inputs.hreq.addr & (kRows - 1);
      } else {
        op = frame_operation(kOpSweep);
        op.reads_rows = true;
        op.sweep_index = sweep_index_;
        op.sweep_last = sweep_index_ == kRows - 1;
        op.rows[0] = op.rows[1] = sweep_index_;
        sweep_index_ = (sweep_index_ + 1) % kRows;
      }
      break;

    case 3:
      mover_slot = pick_mover_slot();
      if (mover_slot < 0) return;
      op = frame_operation(kOpMover);
      break;
  }

  if (mover_slot >= 0) {
    op.mover = true;
    op.mover_slot = mover_slot;
    op.mover_key = unpack_entry(stash_[mover_slot].data).key;
    op.mover_way = stash_[mover_slot].next_way;
    op.reads_rows = true;
    op.rows[0] = hash(0, op.mover_key);
    op.rows[1] = hash(1, op.mover_key);
  }

  pipeline_[(cycle_ + kDecideDistance) % pipeline_.size()] = op;
}

// ============================================================================
// Decision
// ============================================================================

void EngineModel::decide(CycleOutputs& outputs) {
  Operation& slot = pipeline_[cycle_ % pipeline_.size()];
  if (slot.kind == kOpNone) return;
  const Operation op = slot;
  slot = Operation();

  switch (op.kind) {
    case kOpPacket:
      if (op.packet.response) decide_response(op, outputs);
      else decide_request(op, outputs);
      break;
    case kOpSlot1:
    case kOpMover:
      decide_slot1(op, outputs);
      break;
    case kOpSweep:
      decide_sweep(op, outputs);
      break;
    case kOpHost:
      decide_host(op, outputs);
      break;
    case kOpNone:
      break;
  }
}

void EngineModel::add_occupancy(bool before, bool after) {
  if (before && !after) --occupancy_;
  if (after && !before) ++occupancy_;
}

void EngineModel::add_sessions(bool before, int before_client, bool after, int after_client) {
  if (before) sessions_[before_client] = (sessions_[before_client] - 1) & kSessionMask;
  if (after) sessions_[after_client] = (sessions_[after_client] + 1) & kSessionMask;
}

void EngineModel::read_rows(const Operation& op, RowAccess& access) {
  access.flags = 0;
  for (int w = 0; w < kWays; ++w) {
    const DecodedWord decoded = secded_decode(ways_[w][op.rows[w]]);
    access.data[w] = decoded.data;
    access.status[w] = decoded.status;
    access.entry[w] = unpack_entry(decoded.data);
    access.written[w] = false;
    if (decoded.status == CheckStatus::kCorrected) {
      count(kCntEccCorrected);
      access.flags |= 1;
    } else if (decoded.status == CheckStatus::kUncorrectable) {
      count(kCntEccUncorrect);
      access.flags |= 2;
      insert_hold_set_ = true;
      access.entry[w].valid = false;
    }
    access.valid_as_read[w] = access.entry[w].valid;
  }
}

void EngineModel::write_row_data(RowAccess& access, int way, Word128 data) {
  data &= mask128(kDataBits);
  const bool valid = test128(data, 99);
  add_occupancy(access.valid_as_read[way], valid);
  add_sessions(access.valid_as_read[way], access.entry[way].client, valid,
               unpack_entry(data).client);
  access.valid_as_read[way] = valid;
  access.data[way] = data;
  access.entry[way] = unpack_entry(data);
  access.written[way] = true;
}

void EngineModel::write_row(RowAccess& access, int way, const Entry& entry) {
  write_row_data(access, way, pack_entry(entry));
}

void EngineModel::write_back(const Operation& op, RowAccess& access) {
  for (int w = 0; w < kWays; ++w) {
    Word128& word = ways_[w][op.rows[w]];
    if (!access.written[w] && access.status[w] == CheckStatus::kUncorrectable) word = 0;
    else word = secded_encode(access.data[w]);
  }
}

void EngineModel::set_stash(int slot, Word128 data, int next_way, int kick) {
  data &= mask128(kDataBits);
  add_occupancy(test128(stash_[slot].data, 99), test128(data, 99));
  add_sessions(test128(stash_[slot].data, 99), unpack_entry(stash_[slot].data).client,
               test128(data, 99), unpack_entry(data).client);
  stash_[slot].data = data;
  stash_[slot].next_way = next_way & 1;
  stash_[slot].kick = kick & 0xF;
}

int EngineModel::choose(const Candidates& candidates) const {
  if (candidates.count == 0) return -1;
  if (candidates.count == 1) return candidates.first;

  // Load per unit of capacity, compared by cross products
  const int first = candidates.first;
  const int second = candidates.second;
  const uint64_t second_scaled = uint64_t(load_[second]) * uint64_t(worker_weight(first));
  const uint64_t first_scaled = uint64_t(load_[first]) * uint64_t(worker_weight(second));
  return second_scaled < first_scaled ? second : first;
}

void EngineModel::dispatch(const Operation& op, int worker, int pin_epoch,
                           CycleOutputs& outputs) {
  RouteTag tag;
  tag.period = op.period;
  tag.pin_epoch = pin_epoch;
  tag.generation = generation_[worker];
  tag.worker = worker;
  tag.port = op.packet.port;

  outputs.dec.action = kActionToWorker;
  outputs.dec.cause = kCauseNone;
  outputs.dec.egress = worker_port(worker);
  outputs.dec.tag = pack_tag(tag);

  if (load_[worker] < kLoadMax) ++load_[worker];
  if (period_count_[worker][op.period] < kLoadMax) ++period_count_[worker][op.period];
}

// Count a request on a hit entry and return its label
int EngineModel::count_request(Entry& entry, bool idle, int epoch) {
  if (entry.pin_epoch == 0) return 0;
  if (entry.current >= kCountLimit) {
    hold(entry, epoch);
    return 0;
  }
  if (idle) entry.age = epoch;
  ++entry.current;
  return entry.pin_epoch;
}

// ----------------------------------------------------------------------------
// Request
// ----------------------------------------------------------------------------
void EngineModel::decide_request(const Operation& op, CycleOutputs& outputs) {
  RowAccess access;
  read_rows(op, access);
  const PacketOp& packet = op.packet;

  // Lookup: way 0, way 1, stash 0 to 7
  int hit_way = -1;
  int hit_slot = -1;
  Entry entry = Entry();
  for (int w = 0; w < kWays && hit_way < 0; ++w) {
    if (access.entry[w].valid && access.entry[w].key == packet.key) {
      hit_way = w;
      entry = access.entry[w];
    }
  }
  for (int s = 0; s < kStashSlots && hit_way < 0 && hit_slot < 0; ++s) {
    const Entry candidate = unpack_entry(stash_[s].data);
    if (candidate.valid && candidate.key == packet.key) {
      hit_slot = s;
      entry = candidate;
    }
  }
  const bool hit = hit_way >= 0 || hit_slot >= 0;

  outputs.dec_valid = true;
  outputs.dec = Decision();
  outputs.dec.handle = packet.handle;
  outputs.dec.response = false;
  count(kCntRequests);

  // A plain draw falls back to the healthy workers when none is eligible, and
  // a draw that excludes the pinned worker never does.
  const uint64_t plain_mask = op.eligible != 0 ? op.eligible : op.healthy;
  const Candidates candidates = draw_candidates(plain_mask, op.draw);
  const Candidates eligible_candidates = draw_candidates(op.eligible, op.draw);
  int outcome = kHit;
  int target = -1;
  int pin_epoch = 0;
  bool entry_changed = false;

  if (hit) {
    const int pinned = entry.worker;
    const bool pinned_healthy = (op.healthy >> pinned) & 1;
    const bool pinned_eligible = (op.eligible >> pinned) & 1;
    const bool idle = entry.pin_epoch != 0 && entry.current == 0 && entry.older == 0;

    if (!pinned_healthy || entry.generation != generation_[pinned]) {
      // Re-pin as though nothing were in flight, holding a busy entry
      target = choose(candidates);
      if (target >= 0) {
        outcome = kRepin;
        entry.worker = target;
        entry.generation = generation_[target];
        if (idle) {
          entry.current = 1;
          entry.age = op.epoch;
          pin_epoch = entry.pin_epoch;
        } else {
          if (entry.pin_epoch != 0) hold(entry, op.epoch);
          pin_epoch = 0;
        }
        entry_changed = true;
      } else {
        outcome = kNoWorker;
      }
    } else if (load_[pinned] >= limit_[pinned] || !pinned_eligible) {
      // Spill or move, never back to the pinned worker
      target = choose(exclude_candidate(eligible_candidates, pinned));
      if (target >= 0 && idle) {
        outcome = kMove;
        entry.worker = target;
        entry.generation = generation_[target];
        entry.current = 1;
        entry.age = op.epoch;
        pin_epoch = entry.pin_epoch;
      } else if (target >= 0) {
        outcome = kSpill;
        pin_epoch = count_request(entry, idle, op.epoch);
      } else {
        outcome = kPinnedFull;
        target = pinned;
        pin_epoch = count_request(entry, idle, op.epoch);
      }
      entry_changed = true;
    } else {
      outcome = kHit;
      target = pinned;
      pin_epoch = count_request(entry, idle, op.epoch);
      entry_changed = true;
    }

    if (entry_changed && hit_way >= 0) write_row(access, hit_way, entry);
    if (entry_changed && hit_slot >= 0)
      set_stash(hit_slot, pack_entry(entry), stash_[hit_slot].next_way, stash_[hit_slot].kick);
  } else {
    int fresh_pin_epoch = 0;
    target = choose(candidates);
    if (target < 0) {
      outcome = kNoWorker;
    } else if (sessions_[packet.port] >= session_quota_[packet.port]) {
      outcome = kQuota;
    } else {
      Entry fresh;
      fresh.valid = true;
      fresh.key = packet.key;
      fresh.worker = target;
      fresh.generation = generation_[target];
      fresh.client = packet.port;
      fresh.pin_epoch = 1;
      fresh.current = 1;
      fresh.older = 0;
      fresh.age = op.epoch;
      const uint32_t mark = marks_[op.rows[0] % kMarks];
      const bool marked = ((mark >> 16) & 1) != 0 && ((epoch_serial_ - mark) & 0xFFFF) < uint32_t(kHoldEpochs);
      if (insert_hold_ > 0 || (access.flags & 2) || marked) hold(fresh, op.epoch);
      fresh_pin_epoch = fresh.pin_epoch;

      int free_slot = -1;
      for (int s = kStashSlots - 1; s >= 0; --s)
        if (!test128(stash_[s].data, 99)) free_slot = s;

      if (!access.valid_as_read[0]) {
        outcome = kNew;
        write_row(access, 0, fresh);
      } else if (!access.valid_as_read[1]) {
        outcome = kNew;
        write_row(access, 1, fresh);
      } else if (free_slot >= 0) {
        outcome = kNewStash;
        set_stash(free_slot, access.data[0], 1, 0);
        write_row(access, 0, fresh);
      } else {
        outcome = kInsertFail;
        if (!first_fail_latched_) {
          first_fail_latched_ = true;
          first_fail_fill_ = occupancy_;
          first_fail_frame_ = op.frame;
        }
      }
    }
    if (outcome == kNew || outcome == kNewStash) pin_epoch = fresh_pin_epoch;
    if (outcome == kQuota || outcome == kInsertFail) marks_[op.rows[0] % kMarks] = (1u << 16) | epoch_serial_;
  }

  // Decision and load
  if (outcome == kNoWorker) {
    outputs.dec.action = kActionDrop;
    outputs.dec.cause = kCauseNoWorker;
    outputs.dec.egress = 0;
    outputs.dec.tag = 0;
  } else {
    dispatch(op, target, pin_epoch, outputs);
  }

  switch (outcome) {
    case kHit:        count(kCntHits); break;
    case kNew:        count(kCntInserts); break;
    case kNewStash:   count(kCntInserts); count(kCntInsertsStash); break;
    case kInsertFail: count(kCntInsertFails); break;
    case kSpill:      count(kCntSpills); break;
    case kMove:       count(kCntMoves); break;
    case kRepin:      count(kCntRepins); break;
    case kNoWorker:   count(kCntNoWorker); break;
    case kQuota:      count(kCntQuotaRefused + packet.port); break;
    default:          break;
  }

  write_back(op, access);

  // Trace
  const RouteTag tag = unpack_tag(outputs.dec.tag);
  outputs.trace_valid = true;
  outputs.trace = TraceRecord();
  outputs.trace.timestamp = op.frame & 0xFFFFFF;
  outputs.trace.kind = kTraceRequest;
  outputs.trace.outcome = outcome;
  outputs.trace.port = packet.port;
  outputs.trace.flags = access.flags;
  outputs.trace.digest = key_digest(packet.key);
  if (outcome == kNoWorker) {
    outputs.trace.worker = hit ? entry.worker : 0;
  } else {
    outputs.trace.worker = target;
    outputs.trace.generation = tag.generation;
    outputs.trace.pin_epoch = tag.pin_epoch;
  }
}

// ----------------------------------------------------------------------------
// Response
// ----------------------------------------------------------------------------
void EngineModel::decide_response(const Operation& op, CycleOutputs& outputs) {
  RowAccess access;
  read_rows(op, access);
  const PacketOp& packet = op.packet;
  const RouteTag tag = unpack_tag(packet.tag);

  outputs.dec_valid = true;
  outputs.dec = Decision();
  outputs.dec.handle = packet.handle;
  outputs.dec.response = true;
  outputs.dec.action = kActionToClient;
  outputs.dec.cause = kCauseNone;
  outputs.dec.egress = tag.port;
  outputs.dec.tag = packet.tag;
  count(kCntResponses);

  int outcome = kCounted;
  if (tag.generation != generation_[tag.worker]) {
    outcome = kStaleGen;
    count(kCntStale);
  } else {
    // Load, unless the request's period is being retired
    uint32_t& period_count = period_count_[tag.worker][tag.period];
    if (period_count > 0 && tag.period != ((op.period + 1) & 3)) {
      --period_count;
      if (load_[tag.worker] > 0) --load_[tag.worker];
    }

    int hit_way = -1;
    int hit_slot = -1;
    Entry entry = Entry();
    for (int w = 0; w < kWays && hit_way < 0; ++w) {
      if (access.entry[w].valid && access.entry[w].key == packet.key) {
        hit_way = w;
        entry = access.entry[w];
      }
    }
    for (int s = 0; s < kStashSlots && hit_way < 0 && hit_slot < 0; ++s) {
      const Entry candidate = unpack_entry(stash_[s].data);
      if (candidate.valid && candidate.key == packet.key) {
        hit_slot = s;
        entry = candidate;
      }
    }

    if (hit_way < 0 && hit_slot < 0) {
      outcome = kNoSession;
      count(kCntNoSession);
    } else if (entry.pin_epoch == 0 || (tag.pin_epoch != entry.pin_epoch &&
                                        tag.pin_epoch != previous_pin_epoch(entry.pin_epoch))) {
      outcome = kOldPin;
      count(kCntOldPin);
    } else {
      outcome = kCounted;
      uint32_t& counted = tag.pin_epoch == entry.pin_epoch ? entry.current : entry.older;
      if (counted != 0 && counted != kCountUnknown) --counted;
      if (entry.current == 0 && entry.older == 0) entry.age = op.epoch;
      if (hit_way >= 0) write_row(access, hit_way, entry);
      else set_stash(hit_slot, pack_entry(entry), stash_[hit_slot].next_way, stash_[hit_slot].kick);
    }
  }

  write_back(op, access);

  outputs.trace_valid = true;
  outputs.trace = TraceRecord();
  outputs.trace.timestamp = op.frame & 0xFFFFFF;
  outputs.trace.kind = kTraceResponse;
  outputs.trace.outcome = outcome;
  outputs.trace.port = tag.port;
  outputs.trace.worker = tag.worker;
  outputs.trace.generation = tag.generation;
  outputs.trace.pin_epoch = tag.pin_epoch;
  outputs.trace.flags = access.flags;
  outputs.trace.digest = key_digest(packet.key);
}

// ----------------------------------------------------------------------------
// Slot 1 and 3: mover step, retire and port event
// ----------------------------------------------------------------------------
void EngineModel::decide_slot1(const Operation& op, CycleOutputs& outputs) {
  if (op.mover) decide_mover(op);

  if (op.retire) {
    uint32_t& retired = period_count_[op.retire_worker][op.retire_period];
    uint32_t& load = load_[op.retire_worker];
    load = load > retired ? load - retired : 0;
    retired = 0;
  }

  if (op.port_event) {
    count(kCntPortEvents);
    if (op.event_went_down) {
      for (int w = 0; w < kWorkers; ++w) {
        if (worker_port(w) != op.event_port) continue;
        load_[w] = 0;
        period_count_[w].fill(0);
        generation_[w] = (generation_[w] + 1) & 7;
      }
    }
    outputs.trace_valid = true;
    outputs.trace = TraceRecord();
    outputs.trace.timestamp = op.frame & 0xFFFFFF;
    outputs.trace.kind = kTracePort;
    outputs.trace.outcome = (op.event_up ? 1 : 0) | (op.event_overload ? 2 : 0);
    outputs.trace.port = op.event_port;
  }
}

void EngineModel::decide_mover(const Operation& op) {
  RowAccess access;
  read_rows(op, access);

  StashSlot& slot = stash_[op.mover_slot];
  const Entry held = unpack_entry(slot.data);
  if (held.valid && held.key == op.mover_key) {
    const int way = op.mover_way;
    const Word128 moving = slot.data;
    if (!access.valid_as_read[way]) {
      write_row_data(access, way, moving);
      set_stash(op.mover_slot, 0, 0, 0);
    } else {
      const Word128 occupant = access.data[way];
      const int kick = slot.kick + 1;
      write_row_data(access, way, moving);
      set_stash(op.mover_slot, occupant, 1 - way, kick);
    }
    count(kCntMoverSteps);
  }

  write_back(op, access);
}

// ----------------------------------------------------------------------------
// Sweeper
// ----------------------------------------------------------------------------
enum { kSweepNone, kSweepEvict, kSweepChanged, kSweepLost };

// Release a hold, evict an idle entry, or rotate the counts of a busy one
int EngineModel::sweep_entry(Entry& entry, int epoch) {
  const int difference = (epoch - entry.age) & 0x7F;
  if (entry.pin_epoch == 0) {
    if (difference < kHoldEpochs) return kSweepNone;
    entry.pin_epoch = 1;
    entry.current = 0;
    entry.older = kCountUnknown;
    entry.age = epoch;
    return kSweepChanged;
  }
  if (entry.current == 0 && entry.older == 0)
    return uint32_t(difference) >= idle_limit_ ? kSweepEvict : kSweepNone;
  if (uint32_t(difference) < resp_timeout_) return kSweepNone;
  if (entry.older != 0 && entry.older != kCountUnknown) {
    hold(entry, epoch);
    return kSweepLost;
  }
  entry.older = entry.current;
  entry.current = 0;
  entry.pin_epoch = next_pin_epoch(entry.pin_epoch);
  entry.age = epoch;
  return kSweepChanged;
}

void EngineModel::decide_sweep(const Operation& op, CycleOutputs& outputs) {
  RowAccess access;
  read_rows(op, access);

  bool lost = false;
  int lost_worker = -1;

  for (int w = 0; w < kWays; ++w) {
    if (!access.valid_as_read[w]) continue;
    Entry entry = access.entry[w];
    const int action = sweep_entry(entry, op.epoch);
    if (action == kSweepEvict) {
      write_row_data(access, w, 0);
      count(kCntEvictions);
    } else if (action != kSweepNone) {
      write_row(access, w, entry);
    }
    if (action == kSweepLost) {
      if (lost_worker < 0) lost_worker = entry.worker;
      count(kCntLostCounts);
      lost = true;
    }
  }

  const int stash_slot = op.sweep_index % kStashSlots;
  Entry entry = unpack_entry(stash_[stash_slot].data);
  if (entry.valid) {
    const int action = sweep_entry(entry, op.epoch);
    if (action == kSweepEvict) {
      set_stash(stash_slot, 0, 0, 0);
      count(kCntEvictions);
    } else if (action != kSweepNone) {
      set_stash(stash_slot, pack_entry(entry), stash_[stash_slot].next_way,
                stash_[stash_slot].kick);
    }
    if (action == kSweepLost) {
      if (lost_worker < 0) lost_worker = entry.worker;
      count(kCntLostCounts);
      lost = true;
    }
  }

  write_back(op, access);

  if (op.sweep_last) {
    for (auto& slot : stash_) slot.kick = 0;
    count(kCntSweepPasses);
  }

  const bool uncorrectable = access.flags & 2;
  if (lost || uncorrectable) {
    outputs.trace_valid = true;
    outputs.trace = TraceRecord();
    outputs.trace.timestamp = op.frame & 0xFFFFFF;
    outputs.trace.kind = kTraceSweep;
    outputs.trace.outcome = (lost ? 1 : 0) | (uncorrectable ? 2 : 0);
    outputs.trace.worker = lost_worker < 0 ? 0 : lost_worker;
    outputs.trace.flags = access.flags;
    outputs.trace.digest = uint16_t(op.sweep_index);
  }
}

// ----------------------------------------------------------------------------
// Host access
// ----------------------------------------------------------------------------
void EngineModel::decide_host(const Operation& op, CycleOutputs& outputs) {
  const HostRequest& request = op.host;
  HostResponse response = HostResponse();
  const uint32_t written_data = uint32_t(request.wdata);

  outputs.trace = TraceRecord();
  outputs.trace.timestamp = op.frame & 0xFFFFFF;
  outputs.trace.kind = kTraceConfig;
  outputs.trace.worker = int(written_data & 0x3F);

  if (!request.table_access) {
    if (request.write) {
      write_register(request.addr, written_data);
      outputs.trace_valid = true;
      outputs.trace.outcome = 0;
      outputs.trace.digest = request.addr;
    } else {
      response.rdata = read_register(request.addr);
    }
  } else {
    RowAccess access;
    read_rows(op, access);
    const int target = (request.addr >> 14) & 3;
    const int index = request.addr & (kRows - 1);

    if (target < kWays) {
      if (request.write) {
        write_row_data(access, target, request.wdata);
      } else {
        response.rdata = access.data[target];
        response.corrected = access.status[target] == CheckStatus::kCorrected;
        response.uncorrectable = access.status[target] == CheckStatus::kUncorrectable;
      }
    } else {
      // Target 3 is decoded as the stash
      const int slot = index % kStashSlots;
      if (request.write) {
        set_stash(slot, request.wdata, request.next_way ? 1 : 0, 0);
      } else {
        response.rdata = stash_[slot].data;
        response.next_way = stash_[slot].next_way;
        response.kick = stash_[slot].kick;
        response.busy = stash_busy(slot);
      }
    }

    write_back(op, access);

    if (request.write) {
      outputs.trace_valid = true;
      outputs.trace.outcome = 1;
      outputs.trace.flags = access.flags;
      outputs.trace.digest = request.addr;
    }
  }

  outputs.hrsp_valid = true;
  outputs.hrsp = response;
}

// ============================================================================
// Registers
// ============================================================================

void EngineModel::write_register(uint32_t addr, uint32_t value) {
  if (addr >= kRegWorkerCfg && addr < kRegWorkerCfg + kWorkers) {
    const uint32_t weight = (value >> 8) & 0xF;
    worker_config_[addr - kRegWorkerCfg] = (value & 0x71) | ((weight == 0 ? 1 : weight) << 8);
    return;
  }
  if (addr >= kRegSessionQuota && addr < kRegSessionQuota + kPorts) {
    session_quota_[addr - kRegSessionQuota] = value & kSessionMask;
    return;
  }
  switch (addr) {
    case kRegThreshold:
      threshold_ = value & 0xFFFF;
      threshold_written_ = true;
      break;
    case kRegIdleLimit:   idle_limit_ = value & 0x7F; break;
    case kRegRespTimeout: resp_timeout_ = value & 0x7F; break;
    case kRegEpochFrames: epoch_frames_ = value & 0xFFFFFF; break;
    case kRegKickLimit:   kick_limit_ = value & 0xF; break;
    case kRegHashSeed0:   hash_seed_shadow_[0] = value; break;
    case kRegHashSeed1:   hash_seed_shadow_[1] = value; break;
    case kRegDrawSeed:    draw_seed_shadow_ = value; break;
    default:              break;
  }
}

uint32_t EngineModel::read_register(uint32_t addr) const {
  if (addr >= kRegCounters && addr < kRegCounters + kCounters) return counters_[addr - kRegCounters];
  if (addr >= kRegWorkerCfg && addr < kRegWorkerCfg + kWorkers) return worker_config_[addr - kRegWorkerCfg];
  if (addr >= kRegWorkerLoad && addr < kRegWorkerLoad + kWorkers) return load_[addr - kRegWorkerLoad];
  if (addr >= kRegWorkerGen && addr < kRegWorkerGen + kWorkers) return uint32_t(generation_[addr - kRegWorkerGen]);
  if (addr >= kRegSessionQuota && addr < kRegSessionQuota + kPorts) return session_quota_[addr - kRegSessionQuota];
  if (addr >= kRegSessions && addr < kRegSessions + kPorts) return sessions_[addr - kRegSessions];

  switch (addr) {
    case kRegEngineId:       return kEngineIdValue;
    case kRegEngineStatus:   return (running() ? 1u : 0u) | (!in_reset_ && !running() ? 2u : 0u);
    case kRegThreshold:      return threshold_;
    case kRegIdleLimit:      return idle_limit_;
    case kRegRespTimeout:    return resp_timeout_;
    case kRegEpochFrames:    return epoch_frames_;
    case kRegKickLimit:      return kick_limit_;
    case kRegHashSeed0:      return hash_seed_shadow_[0];
    case kRegHashSeed1:      return hash_seed_shadow_[1];
    case kRegDrawSeed:       return draw_seed_shadow_;
    case kRegFrame:          return frame_;
    case kRegEpoch:          return uint32_t(epoch_);
    case kRegOccupancy:      return occupancy_;
    case kRegFirstFailFill:  return (first_fail_latched_ ? 0x80000000u : 0u) | (first_fail_fill_ & 0x7FFF);
    case kRegFirstFailFrame: return first_fail_frame_;
    default:                 return 0;
  }
}

// ============================================================================
// Audit and injection
// ============================================================================

void EngineModel::set_row_word(int way, int row, Word128 word) {
  ways_[way][row] = word & mask128(kWordBits);
}

void EngineModel::flip(int way, int row, int bit_index) {
  ways_[way][row] ^= bit128(bit_index);
}

}  // namespace engine
