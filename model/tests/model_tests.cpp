// ============================================================================
// model_tests.cpp : unit tests of the engine reference model
// ============================================================================

#include <cstdio>
#include <set>

#include "model_bench.h"

using namespace bench;

namespace {

// ============================================================================
// SECDED
// ============================================================================

Word128 random_data(uint64_t index) {
  const Word128 high = session_key(0xC0DE, 2 * index);
  const Word128 low = session_key(0xC0DE, 2 * index + 1);
  return ((high << 64) | low) & mask128(kDataBits);
}

void test_secded_layout(Check& check) {
  EXPECT_EQ(secded_position(0), 3);
  EXPECT_EQ(secded_position(1), 5);
  EXPECT_EQ(secded_position(2), 6);
  EXPECT_EQ(secded_position(3), 7);
  EXPECT_EQ(secded_position(4), 9);
  EXPECT_EQ(secded_position(99), 107);

  // One data bit sets the check bits of its position and the parity
  for (int i = 0; i < kDataBits; ++i) {
    const Word128 word = secded_encode(bit128(i));
    const int position = secded_position(i);
    EXPECT_EQ(int(word >> kDataBits) & 0x7F, position);
    EXPECT_EQ(int(test128(word, kParityBit)), (1 + __builtin_popcount(position)) & 1);
  }
  EXPECT(secded_encode(0) == 0);
  EXPECT(secded_encode(1) == ((Word128(0x83) << 100) | 1));

  for (int i = 0; i < 50; ++i) {
    const DecodedWord decoded = secded_decode(secded_encode(random_data(i)));
    EXPECT(decoded.status == CheckStatus::kClean);
    EXPECT(decoded.data == random_data(i));
  }
}

void test_secded_single_errors(Check& check) {
  for (int n = 0; n < 40; ++n) {
    const Word128 data = random_data(n);
    const Word128 word = secded_encode(data);
    for (int bit = 0; bit < kWordBits; ++bit) {
      const DecodedWord decoded = secded_decode(word ^ bit128(bit));
      EXPECT(decoded.status == CheckStatus::kCorrected);
      EXPECT(decoded.data == data);
      if (bit < kDataBits) EXPECT_EQ(decoded.syndrome, secded_position(bit));
      if (bit >= kDataBits && bit < kParityBit) EXPECT_EQ(decoded.syndrome, 1 << (bit - kDataBits));
      if (bit == kParityBit) EXPECT_EQ(decoded.syndrome, 0);
    }
  }
}

void test_secded_double_errors(Check& check) {
  for (int n = 0; n < 4; ++n) {
    const Word128 word = secded_encode(random_data(100 + n));
    for (int a = 0; a < kWordBits; ++a)
      for (int b = a + 1; b < kWordBits; ++b)
        EXPECT(secded_decode(word ^ bit128(a) ^ bit128(b)).status == CheckStatus::kUncorrectable);
  }

  // Odd error count whose syndrome lies above 107
  const Word128 word = secded_encode(random_data(7));
  const DecodedWord decoded = secded_decode(word ^ bit128(0) ^ bit128(1) ^ bit128(99));
  EXPECT_EQ(decoded.syndrome, 109);
  EXPECT_EQ(decoded.parity, 1);
  EXPECT(decoded.status == CheckStatus::kUncorrectable);
}

// ============================================================================
// Hashing and draws
// ============================================================================

void test_xorshift_and_matrix(Check& check) {
  EXPECT_EQ(xorshift32(1), 270369u);
  EXPECT_EQ(xorshift32(270369u), 67634689u);
  EXPECT_EQ(xorshift32(67634689u), 2647435461u);
  EXPECT_EQ(xorshift32(2647435461u), 307599695u);
  EXPECT_EQ(nonzero_seed(0), 1u);

  const HashMatrix way0 = expand_matrix(kHashSeed0Default);
  const HashMatrix way1 = expand_matrix(kHashSeed1Default);
  EXPECT_EQ(way0[0], 5690);
  EXPECT_EQ(way0[1], 5291);
  EXPECT_EQ(way0[2], 5036);
  EXPECT_EQ(way0[63], 6364);
  EXPECT_EQ(way1[0], 1561);
  EXPECT_EQ(way1[1], 5438);
  EXPECT_EQ(way1[2], 3898);
  EXPECT(expand_matrix(0) == expand_matrix(1));

  // Row i takes the value after step i + 1
  uint32_t state = 0x1234567;
  const HashMatrix matrix = expand_matrix(state);
  for (int i = 0; i < kMatrixRows; ++i) {
    state = xorshift32(state);
    EXPECT_EQ(matrix[i], state & 0x1FFF);
  }

  EXPECT_EQ(h3_hash(way0, 0x0123456789ABCDEFull), 2582);
  EXPECT_EQ(h3_hash(way1, 0x0123456789ABCDEFull), 3395);
  EXPECT_EQ(h3_hash(way0, 0), 0);
  for (int i = 0; i < kMatrixRows; ++i) EXPECT_EQ(h3_hash(way1, uint64_t(1) << i), way1[i]);
  for (int i = 0; i < 200; ++i) {
    const uint64_t a = test_key(i);
    const uint64_t b = test_key(1000 + i);
    EXPECT_EQ(h3_hash(way0, a ^ b), h3_hash(way0, a) ^ h3_hash(way0, b));
  }

  EXPECT_EQ(session_key(1, 0), 0x910A2DEC89025CC1ull);
  EXPECT_EQ(session_key(1, 1), 0xBEEB8DA1658EEC67ull);
  EXPECT_EQ(session_key(3, 1000), 0x3FCBB81928228AF5ull);
  EXPECT_EQ(key_digest(0x0123456789ABCDEFull), 0x0123u ^ 0x4567u ^ 0x89ABu ^ 0xCDEFu);
}

void test_hash_seed_shadow(Check& check) {
  Bench b;
  b.start();
  const uint64_t key = 0x0123456789ABCDEFull;
  EXPECT_EQ(b.model->hash(0, key), 2582);

  // Seeds take effect at the next initialization pass only
  b.write_reg(kRegHashSeed0, 0x1234567);
  EXPECT_EQ(b.read_reg(kRegHashSeed0), 0x1234567u);
  EXPECT_EQ(b.model->hash(0, key), 2582);
  const Result before = b.request(key);
  EXPECT_EQ(before.trace.outcome, int(kNew));
  EXPECT(b.row_entry(0, 2582).valid);

  b.start(false);
  EXPECT_EQ(b.model->hash(0, key), h3_hash(expand_matrix(0x1234567), key));
  EXPECT_EQ(b.model->hash(1, key), 3395);
  b.start(true);
  EXPECT_EQ(b.model->hash(0, key), 2582);
}

void test_draw_reduction(Check& check) {
  const auto draw = [](uint32_t r1, uint32_t r2) { return (r2 << 16) | r1; };

  Candidates none = draw_candidates(0, draw(5, 9));
  EXPECT_EQ(none.count, 0);

  Candidates one = draw_candidates(uint64_t(1) << 37, draw(4095, 4095));
  EXPECT_EQ(one.count, 1);
  EXPECT_EQ(one.first, 37);

  // n = 2 always gives both workers, in draw order
  const uint64_t pair = (uint64_t(1) << 5) | (uint64_t(1) << 40);
  for (uint32_t r1 = 0; r1 < 6; ++r1) {
    for (uint32_t r2 = 0; r2 < 3; ++r2) {
      const Candidates c = draw_candidates(pair, draw(r1, r2));
      EXPECT_EQ(c.count, 2);
      EXPECT_EQ(c.first, r1 % 2 ? 40 : 5);
      EXPECT_EQ(c.second, r1 % 2 ? 5 : 40);
    }
  }

  // n = 64
  const uint64_t all = ~uint64_t(0);
  Candidates full = draw_candidates(all, draw(100, 4095));
  EXPECT_EQ(full.first, 36);
  EXPECT_EQ(full.second, 0);
  full = draw_candidates(all, draw(0, 5));
  EXPECT_EQ(full.first, 0);
  EXPECT_EQ(full.second, 6);
  full = draw_candidates(all, draw(63, 62));
  EXPECT_EQ(full.first, 63);
  EXPECT_EQ(full.second, 62);

  // Only bits 11:0 and 27:16 of the draw value count
  full = draw_candidates(all, 0xF000F000u | draw(100, 4095));
  EXPECT_EQ(full.first, 36);
  EXPECT_EQ(full.second, 0);

  // Exclusion
  Candidates excluded = exclude_candidate(draw_candidates(all, draw(100, 4095)), 36);
  EXPECT_EQ(excluded.count, 1);
  EXPECT_EQ(excluded.first, 0);
  excluded = exclude_candidate(draw_candidates(all, draw(100, 4095)), 0);
  EXPECT_EQ(excluded.count, 1);
  EXPECT_EQ(excluded.first, 36);
  excluded = exclude_candidate(draw_candidates(all, draw(100, 4095)), 7);
  EXPECT_EQ(excluded.count, 2);
  excluded = exclude_candidate(one, 37);
  EXPECT_EQ(excluded.count, 0);

  // Random masks: distinct candidates inside the mask
  for (int i = 0; i < 2000; ++i) {
    const uint64_t mask = test_key(i) & test_key(i + 5000);
    const uint32_t value = uint32_t(test_key(i + 9000));
    const Candidates c = draw_candidates(mask, value);
    const int n = __builtin_popcountll(mask);
    EXPECT_EQ(c.count, n < 2 ? n : 2);
    if (c.count >= 1) EXPECT((mask >> c.first) & 1);
    if (c.count == 2) {
      EXPECT((mask >> c.second) & 1);
      EXPECT(c.first != c.second);
      EXPECT_EQ(c.first, select_bit(mask, int((value & 0xFFF) % n)));
    }
  }
  EXPECT_EQ(select_bit(0xF0, 0), 4);
  EXPECT_EQ(select_bit(0xF0, 3), 7);
  EXPECT_EQ(select_bit(0xF0, 4), -1);
}

// The draw of frame f is xorshift applied f times to DRAW_SEED
uint32_t frame_draw(uint32_t seed, uint32_t frame) {
  uint32_t value = nonzero_seed(seed);
  for (uint32_t f = 0; f < frame; ++f) value = xorshift32(value);
  return value;
}

void test_draw_in_engine(Check& check) {
  Bench b;
  b.start();

  // Candidates from the frame's draw, choice by the loads at decision
  for (int i = 0; i < 8; ++i) {
    std::vector<uint32_t> loads(kWorkers);
    for (int w = 0; w < kWorkers; ++w) loads[w] = b.model->load(w);
    const Result r = b.request(test_key(i));
    const uint32_t draw = frame_draw(kDrawSeedDefault, r.trace.timestamp);
    const Candidates c = draw_candidates(~uint64_t(0), draw);
    EXPECT_EQ(r.trace.outcome, int(kNew));
    EXPECT_EQ(r.trace.worker, loads[c.second] < loads[c.first] ? c.second : c.first);
  }

  // A loaded first candidate loses to a less loaded second
  const uint32_t frame = b.frame() + 40;
  const Candidates c = draw_candidates(~uint64_t(0), frame_draw(kDrawSeedDefault, frame));
  const uint64_t pinned_key = test_key(500);
  b.write_row(0, b.model->hash(0, pinned_key), make_entry(pinned_key, c.first, 0, 0));
  for (int i = 0; i < 3; ++i) b.request(pinned_key);
  EXPECT(b.model->load(c.second) < b.model->load(c.first));
  b.run_to_frame(frame);
  const Result r = b.request(test_key(501));
  EXPECT_EQ(r.trace.timestamp, frame);
  EXPECT_EQ(r.trace.worker, c.second);

  // Equal loads keep the first
  const uint32_t tie_frame = b.frame() + 10;
  const Candidates tie = draw_candidates(~uint64_t(0), frame_draw(kDrawSeedDefault, tie_frame));
  if (b.model->load(tie.first) == b.model->load(tie.second)) {
    b.run_to_frame(tie_frame);
    EXPECT_EQ(b.request(test_key(502)).trace.worker, tie.first);
  }

  // DRAW_SEED is a shadow: the new seed starts at frame 0 of the next pass
  b.write_reg(kRegDrawSeed, 0);
  b.start(false);
  const Result fresh = b.request(test_key(900));
  const Candidates seeded = draw_candidates(~uint64_t(0), frame_draw(1, fresh.trace.timestamp));
  EXPECT_EQ(fresh.trace.worker, seeded.first);
}

// ============================================================================
// Requests
// ============================================================================

void test_request_new_and_hit(Check& check) {
  Bench b;
  b.start();
  const uint64_t key = test_key(1);

  const Result first = b.request(key, 5);
  EXPECT_EQ(first.trace.outcome, int(kNew));
  EXPECT_EQ(first.decide_cycle - first.issue_cycle, uint64_t(kDecideDistance));
  EXPECT_EQ(first.decision.action, int(kActionToWorker));
  const RouteTag tag = unpack_tag(first.decision.tag);
  const int worker = tag.worker;
  EXPECT_EQ(first.decision.egress, worker / 8);
  EXPECT_EQ(tag.port, 5);
  EXPECT_EQ(tag.pin_epoch, 1);
  EXPECT_EQ(tag.generation, 0);
  EXPECT_EQ(tag.period, 0);
  EXPECT_EQ(first.trace.kind, int(kTraceRequest));
  EXPECT_EQ(first.trace.port, 5);
  EXPECT_EQ(first.trace.worker, worker);
  EXPECT_EQ(first.trace.digest, key_digest(key));
  EXPECT_EQ(first.trace.flags, 0);
  EXPECT_EQ(first.trace.timestamp, (first.issue_cycle - kInitCycles) / 4);

  const Entry stored = b.row_entry(0, b.model->hash(0, key));
  EXPECT(stored.valid);
  EXPECT_EQ(stored.key, key);
  EXPECT_EQ(stored.worker, worker);
  EXPECT_EQ(stored.client, 5);
  EXPECT_EQ(stored.current, 1u);
  EXPECT_EQ(stored.pin_epoch, 1);
  EXPECT_EQ(b.model->load(worker), 1u);
  EXPECT_EQ(b.model->period_count(worker, 0), 1u);
  EXPECT_EQ(b.model->occupancy(), 1u);

  const Result second = b.request(key, 6);
  EXPECT_EQ(second.trace.outcome, int(kHit));
  EXPECT_EQ(unpack_tag(second.decision.tag).worker, worker);
  EXPECT_EQ(unpack_tag(second.decision.tag).port, 6);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).current, 2u);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).client, 5);
  EXPECT_EQ(b.model->load(worker), 2u);

  EXPECT_EQ(b.read_reg(kRegCounters + kCntRequests), 2u);
  EXPECT_EQ(b.read_reg(kRegCounters + kCntHits), 1u);
  EXPECT_EQ(b.read_reg(kRegCounters + kCntInserts), 1u);
  EXPECT_EQ(b.read_reg(kRegWorkerLoad + worker), 2u);
  EXPECT_EQ(b.read_reg(kRegOccupancy), 1u);
}

void test_request_way1_and_stash(Check& check) {
  Bench b;
  b.start();
  b.write_reg(kRegKickLimit, 0);

  const uint64_t key = test_key(2);
  const int row0 = b.model->hash(0, key);
  const int row1 = b.model->hash(1, key);
  const Entry first = make_entry(test_key(100), 3, 0, 0);
  const Entry second = make_entry(test_key(101), 4, 0, 0);

  // Way 0 full: the entry goes to way 1
  b.write_row(0, row0, first);
  Result r = b.request(key);
  EXPECT_EQ(r.trace.outcome, int(kNew));
  EXPECT(b.row_entry(1, row1).valid);
  EXPECT_EQ(b.row_entry(1, row1).key, key);

  // Both full: way 0 takes the entry and its occupant goes to the stash
  const uint64_t other = test_key(3);
  const int other_row0 = b.model->hash(0, other);
  const int other_row1 = b.model->hash(1, other);
  b.write_row(0, other_row0, first);
  b.write_row(1, other_row1, second);
  const uint32_t occupancy = b.model->occupancy();
  r = b.request(other, 4);
  EXPECT_EQ(r.trace.outcome, int(kNewStash));
  const Entry placed = b.row_entry(0, other_row0);
  EXPECT_EQ(placed.key, other);
  EXPECT_EQ(placed.worker, r.trace.worker);
  EXPECT_EQ(placed.client, 4);
  EXPECT_EQ(b.row_entry(1, other_row1).key, second.key);
  EXPECT(b.model->stash(0).data == pack_entry(first));
  EXPECT_EQ(b.model->stash(0).next_way, 1);
  EXPECT_EQ(b.model->stash(0).kick, 0);
  EXPECT_EQ(b.model->occupancy(), occupancy + 1);
  EXPECT_EQ(b.model->counter(kCntInserts), 2u);
  EXPECT_EQ(b.model->counter(kCntInsertsStash), 1u);

  // The stashed entry is still found
  const Result stashed = b.request(first.key);
  EXPECT_EQ(stashed.trace.outcome, int(kHit));
  EXPECT_EQ(stashed.trace.worker, 3);
  EXPECT_EQ(b.stash_entry(0).current, 1u);
}

void test_insert_fail(Check& check) {
  Bench b;
  b.start();
  b.write_reg(kRegKickLimit, 0);

  for (int s = 0; s < kStashSlots; ++s) b.write_stash(s, make_entry(test_key(200 + s), s, 1, 0), 0);
  const uint64_t key = test_key(4);
  b.write_row(0, b.model->hash(0, key), make_entry(test_key(300), 1, 1, 0));
  b.write_row(1, b.model->hash(1, key), make_entry(test_key(301), 2, 1, 0));
  EXPECT_EQ(b.model->occupancy(), 10u);
  EXPECT_EQ(b.read_reg(kRegFirstFailFill), 0u);

  const Result r = b.request(key, 3);
  EXPECT_EQ(r.trace.outcome, int(kInsertFail));
  EXPECT_EQ(r.decision.action, int(kActionToWorker));
  const RouteTag tag = unpack_tag(r.decision.tag);
  EXPECT_EQ(tag.pin_epoch, 0);
  EXPECT_EQ(tag.port, 3);
  EXPECT_EQ(b.model->load(tag.worker), 1u);
  EXPECT_EQ(b.model->occupancy(), 10u);
  EXPECT_EQ(b.read_reg(kRegFirstFailFill), 0x80000000u | 10u);
  EXPECT_EQ(b.read_reg(kRegFirstFailFrame), r.trace.timestamp);
  EXPECT_EQ(b.model->counter(kCntInsertFails), 1u);

  // A later failure leaves the latch alone
  b.write_row(0, b.model->hash(0, test_key(5)), make_entry(test_key(302), 1, 1, 0));
  b.write_row(1, b.model->hash(1, test_key(5)), make_entry(test_key(303), 1, 1, 0));
  const Result again = b.request(test_key(5));
  EXPECT_EQ(again.trace.outcome, int(kInsertFail));
  EXPECT_EQ(b.read_reg(kRegFirstFailFill), 0x80000000u | 10u);
  EXPECT_EQ(b.read_reg(kRegFirstFailFrame), r.trace.timestamp);

  // The failed request marks its key, so a later entry of the key is held
  // and the failed request's response finds OLD_PIN
  b.write_row(0, b.model->hash(0, key), Entry());
  const Result inserted = b.request(key, 3);
  EXPECT_EQ(inserted.trace.outcome, int(kNew));
  EXPECT_EQ(unpack_tag(inserted.decision.tag).pin_epoch, 0);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).pin_epoch, 0);
  const Result late = b.respond(key, r.decision.tag);
  EXPECT_EQ(late.trace.outcome, int(kOldPin));
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).current, 0u);

  // The mark lasts 100 epochs
  const int marked_epoch = b.model->epoch();
  b.write_row(0, b.model->hash(0, key), Entry());
  b.write_reg(kRegEpochFrames, 1);
  while (((b.model->epoch() - marked_epoch) & 0x7F) < 97) b.run_frames(1);
  b.write_reg(kRegEpochFrames, kEpochFramesDefault);
  EXPECT_EQ(((b.model->epoch() - marked_epoch) & 0x7F) < 100, true);
  EXPECT_EQ(unpack_tag(b.request(key, 3).decision.tag).pin_epoch, 0);
  b.write_row(0, b.model->hash(0, key), Entry());
  b.write_reg(kRegEpochFrames, 1);
  while (((b.model->epoch() - marked_epoch) & 0x7F) < 100) b.run_frames(1);
  b.write_reg(kRegEpochFrames, kEpochFramesDefault);
  EXPECT_EQ(unpack_tag(b.request(key, 3).decision.tag).pin_epoch, 1);

  // The latch is cleared by the next initialization pass
  b.start(false);
  EXPECT_EQ(b.read_reg(kRegFirstFailFill), 0u);
}

void test_request_spill(Check& check) {
  Bench b;
  b.start();
  b.write_reg(kRegThreshold, 1);
  const uint64_t key = test_key(6);

  const Result first = b.request(key);
  const int pinned = first.trace.worker;
  EXPECT_EQ(first.trace.outcome, int(kNew));

  // Pinned worker at the threshold: spills never go back to it
  std::set<int> targets;
  for (int i = 0; i < 40; ++i) {
    const Result r = b.request(key);
    EXPECT_EQ(r.trace.outcome, int(kSpill));
    EXPECT(r.trace.worker != pinned);
    EXPECT_EQ(unpack_tag(r.decision.tag).worker, r.trace.worker);
    EXPECT_EQ(unpack_tag(r.decision.tag).pin_epoch, 1);
    EXPECT_EQ(r.decision.egress, r.trace.worker / 8);
    targets.insert(r.trace.worker);
  }
  EXPECT(targets.size() > 5);
  const Entry entry = b.row_entry(0, b.model->hash(0, key));
  EXPECT_EQ(entry.worker, pinned);
  EXPECT_EQ(entry.current, 41u);
  EXPECT_EQ(entry.pin_epoch, 1);
  EXPECT_EQ(b.model->counter(kCntSpills), 40u);
  EXPECT_EQ(b.model->load(pinned), 1u);
}

void test_request_move(Check& check) {
  Bench b;
  b.start();
  const uint64_t key = test_key(7);

  const Result first = b.request(key);
  const int pinned = first.trace.worker;
  const int port = pinned / 8;
  const Result answered = b.respond(key, first.decision.tag);
  EXPECT_EQ(answered.trace.outcome, int(kCounted));
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).current, 0u);

  // Overloaded port with nothing in flight: the pin moves
  b.inputs.port_overload = uint8_t(1u << port);
  b.run_frames(4);
  const Result moved = b.request(key);
  EXPECT_EQ(moved.trace.outcome, int(kMove));
  EXPECT(moved.trace.worker / 8 != port);
  const Entry entry = b.row_entry(0, b.model->hash(0, key));
  EXPECT_EQ(entry.worker, moved.trace.worker);
  EXPECT_EQ(entry.pin_epoch, 1);
  EXPECT_EQ(entry.current, 1u);
  EXPECT_EQ(entry.older, 0u);
  EXPECT_EQ(entry.generation, b.model->generation(moved.trace.worker));
  EXPECT_EQ(unpack_tag(moved.decision.tag).pin_epoch, 1);
  EXPECT_EQ(moved.trace.pin_epoch, 1);
  EXPECT_EQ(b.model->counter(kCntMoves), 1u);

  // No new session lands on the overloaded port
  for (int i = 0; i < 40; ++i) EXPECT(b.request(test_key(1000 + i)).trace.worker / 8 != port);

  // Overload with a request in flight spills instead
  const Result pinned_there = b.request(test_key(8));
  b.inputs.port_overload = uint8_t(b.inputs.port_overload | (1u << (pinned_there.trace.worker / 8)));
  b.run_frames(4);
  const Result spilled = b.request(test_key(8));
  EXPECT_EQ(spilled.trace.outcome, int(kSpill));
}

void test_request_repin(Check& check) {
  Bench b;
  b.start();
  const uint64_t key = test_key(9);

  const Result first = b.request(key);
  const int pinned = first.trace.worker;
  const int port = pinned / 8;
  EXPECT_EQ(b.request(key).trace.outcome, int(kHit));

  // Pinned worker down with two in flight: re-pinned and held
  b.inputs.port_up = uint8_t(0xFF & ~(1u << port));
  b.run_frames(4);
  EXPECT_EQ(b.model->generation(pinned), 1);
  const Result repinned = b.request(key);
  EXPECT_EQ(repinned.trace.outcome, int(kRepin));
  EXPECT(repinned.trace.worker / 8 != port);
  Entry entry = b.row_entry(0, b.model->hash(0, key));
  EXPECT_EQ(entry.worker, repinned.trace.worker);
  EXPECT_EQ(entry.current, 0u);
  EXPECT_EQ(entry.older, 0u);
  EXPECT_EQ(entry.pin_epoch, 0);
  EXPECT_EQ(entry.age, b.model->epoch());
  EXPECT_EQ(unpack_tag(repinned.decision.tag).pin_epoch, 0);
  EXPECT_EQ(b.model->counter(kCntRepins), 1u);

  // A held entry counts nothing
  const Result held = b.request(key);
  EXPECT_EQ(held.trace.outcome, int(kHit));
  EXPECT_EQ(unpack_tag(held.decision.tag).pin_epoch, 0);
  EXPECT_EQ(b.respond(key, held.decision.tag).trace.outcome, int(kOldPin));
  EXPECT_EQ(b.respond(key, first.decision.tag).trace.outcome, int(kStaleGen));
  EXPECT(same_entry(b.row_entry(0, b.model->hash(0, key)), entry));

  // Stale generation of an idle entry with the worker healthy again
  b.inputs.port_up = 0xFF;
  const uint64_t other = test_key(10);
  const Result placed = b.request(other);
  EXPECT_EQ(b.respond(other, placed.decision.tag).trace.outcome, int(kCounted));
  const int other_port = placed.trace.worker / 8;
  b.inputs.port_up = uint8_t(0xFF & ~(1u << other_port));
  b.run_frames(3);
  b.inputs.port_up = 0xFF;
  b.run_frames(3);
  EXPECT(((b.model->healthy_mask() >> placed.trace.worker) & 1) != 0);
  const Result stale = b.request(other);
  EXPECT_EQ(stale.trace.outcome, int(kRepin));
  EXPECT_EQ(unpack_tag(stale.decision.tag).pin_epoch, 1);
  entry = b.row_entry(0, b.model->hash(0, other));
  EXPECT_EQ(entry.generation, b.model->generation(stale.trace.worker));
  EXPECT_EQ(entry.pin_epoch, 1);
  EXPECT_EQ(entry.current, 1u);
  EXPECT_EQ(b.request(other).trace.outcome, int(kHit));
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, other)).current, 2u);
}

void test_request_no_worker(Check& check) {
  Bench b;
  b.inputs.port_up = 0;
  b.start();

  const Result dropped = b.request(test_key(11), 2);
  EXPECT_EQ(dropped.trace.outcome, int(kNoWorker));
  EXPECT_EQ(dropped.decision.action, int(kActionDrop));
  EXPECT_EQ(dropped.decision.cause, int(kCauseNoWorker));
  EXPECT_EQ(dropped.decision.egress, 0);
  EXPECT_EQ(dropped.decision.tag, 0);
  EXPECT_EQ(dropped.trace.worker, 0);
  EXPECT_EQ(dropped.trace.generation, 0);
  EXPECT_EQ(dropped.trace.pin_epoch, 0);
  EXPECT_EQ(dropped.trace.port, 2);
  EXPECT_EQ(b.model->occupancy(), 0u);
  EXPECT_EQ(b.model->counter(kCntNoWorker), 1u);

  // A hit with every port down keeps its entry
  b.inputs.port_up = 0xFF;
  b.run_frames(10);
  const uint64_t key = test_key(12);
  const Result placed = b.request(key);
  b.inputs.port_up = 0;
  b.run_frames(10);
  const Result hit = b.request(key);
  EXPECT_EQ(hit.trace.outcome, int(kNoWorker));
  EXPECT_EQ(hit.trace.worker, placed.trace.worker);
  const Entry entry = b.row_entry(0, b.model->hash(0, key));
  EXPECT_EQ(entry.worker, placed.trace.worker);
  EXPECT_EQ(entry.current, 1u);
  EXPECT_EQ(entry.pin_epoch, 1);

  // Exactly one healthy worker takes every new session
  b.inputs.port_up = 0xFF;
  b.run_frames(10);
  for (int w = 0; w < kWorkers; ++w)
    if (w != 9) b.write_reg(uint16_t(kRegWorkerCfg + w), uint32_t(w / 8) << 4);
  b.run_frames(4);
  EXPECT_EQ(b.model->healthy_mask(), uint64_t(1) << 9);
  for (int i = 0; i < 10; ++i) {
    const Result r = b.request(test_key(2000 + i));
    EXPECT_EQ(r.trace.outcome, int(kNew));
    EXPECT_EQ(r.trace.worker, 9);
  }
}

void test_request_pinned_full(Check& check) {
  Bench b;
  b.start();
  for (int w = 0; w < kWorkers; ++w)
    if (w != 20) b.write_reg(uint16_t(kRegWorkerCfg + w), uint32_t(w / 8) << 4);
  b.write_reg(kRegThreshold, 1);
  b.run_frames(4);

  const uint64_t key = test_key(13);
  EXPECT_EQ(b.request(key).trace.worker, 20);
  const Result full = b.request(key);
  EXPECT_EQ(full.trace.outcome, int(kPinnedFull));
  EXPECT_EQ(full.trace.worker, 20);
  EXPECT_EQ(full.decision.egress, 2);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).current, 2u);
  EXPECT_EQ(b.model->load(20), 2u);

  // Overloaded port and nowhere else to go
  b.write_reg(kRegThreshold, 64);
  b.inputs.port_overload = 1u << 2;
  b.run_frames(4);
  const Result overloaded = b.request(key);
  EXPECT_EQ(overloaded.trace.outcome, int(kPinnedFull));
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).current, 3u);

  // A new session falls back to the one healthy worker
  const Result fresh = b.request(test_key(14));
  EXPECT_EQ(fresh.trace.outcome, int(kNew));
  EXPECT_EQ(fresh.trace.worker, 20);
}

// Request whose worker must be the plain draw from a mask, chosen by the
// loads before the request
Result drawn_request(Check& check, Bench& b, uint64_t key, uint64_t mask) {
  std::vector<uint32_t> loads(kWorkers);
  for (int w = 0; w < kWorkers; ++w) loads[w] = b.model->load(w);
  const Result r = b.request(key);
  const Candidates c = draw_candidates(mask, frame_draw(kDrawSeedDefault, r.trace.timestamp));
  EXPECT(c.count > 0);
  if (c.count == 1) EXPECT_EQ(r.trace.worker, c.first);
  if (c.count == 2) EXPECT_EQ(r.trace.worker, loads[c.second] < loads[c.first] ? c.second : c.first);
  return r;
}

void test_request_healthy_fallback(Check& check) {
  Bench b;
  b.start();

  // Every port overloaded: new sessions draw from the healthy workers
  b.inputs.port_overload = 0xFF;
  b.run_frames(12);
  EXPECT_EQ(b.model->eligible_mask(), 0u);
  EXPECT_EQ(b.model->healthy_mask(), ~uint64_t(0));
  std::vector<uint64_t> keys;
  std::vector<int> workers;
  std::vector<uint16_t> tags;
  for (int i = 0; i < 16; ++i) {
    const uint64_t key = test_key(3000 + i);
    const Result r = drawn_request(check, b, key, ~uint64_t(0));
    EXPECT_EQ(r.trace.outcome, int(kNew));
    EXPECT_EQ(r.decision.action, int(kActionToWorker));
    EXPECT_EQ(r.decision.egress, r.trace.worker / 8);
    keys.push_back(key);
    workers.push_back(r.trace.worker);
    tags.push_back(r.decision.tag);
  }
  EXPECT_EQ(b.model->counter(kCntNoWorker), 0u);

  // A pinned session finds no other eligible worker, busy or idle
  const Result busy = b.request(keys[0]);
  EXPECT_EQ(busy.trace.outcome, int(kPinnedFull));
  EXPECT_EQ(busy.trace.worker, workers[0]);
  const Result answered = b.respond(keys[1], tags[1]);
  EXPECT_EQ(answered.trace.outcome, int(kCounted));
  const Result idle = b.request(keys[1]);
  EXPECT_EQ(idle.trace.outcome, int(kPinnedFull));
  EXPECT_EQ(idle.trace.worker, workers[1]);
  EXPECT_EQ(b.model->counter(kCntMoves), 0u);
  EXPECT_EQ(b.model->counter(kCntSpills), 0u);

  // Ports 0 to 5 down, 6 and 7 overloaded: re-pins and new sessions go to
  // ports 6 and 7
  b.inputs.port_up = 0xC0;
  b.run_frames(12);
  const uint64_t healthy = ~uint64_t(0) << 48;
  EXPECT_EQ(b.model->healthy_mask(), healthy);
  EXPECT_EQ(b.model->eligible_mask(), 0u);
  int repins = 0;
  for (size_t i = 0; i < keys.size(); ++i) {
    if (workers[i] / 8 >= 6) continue;
    const Result r = drawn_request(check, b, keys[i], healthy);
    EXPECT_EQ(r.trace.outcome, int(kRepin));
    EXPECT(r.trace.worker / 8 >= 6);
    ++repins;
  }
  EXPECT(repins > 0);
  for (int i = 0; i < 8; ++i)
    EXPECT_EQ(drawn_request(check, b, test_key(3100 + i), healthy).trace.outcome, int(kNew));
  EXPECT_EQ(b.model->counter(kCntNoWorker), 0u);

  // An eligible worker again takes precedence over the healthy ones
  b.inputs.port_overload = 0x7F;
  b.run_frames(12);
  EXPECT_EQ(b.model->eligible_mask(), ~uint64_t(0) << 56);
  for (int i = 0; i < 8; ++i)
    EXPECT_EQ(drawn_request(check, b, test_key(3200 + i), ~uint64_t(0) << 56).trace.outcome, int(kNew));

  // No healthy worker: the only drop of a plain draw
  b.inputs.port_up = 0;
  b.run_frames(12);
  EXPECT_EQ(b.model->healthy_mask(), 0u);
  EXPECT_EQ(b.request(test_key(3300)).trace.outcome, int(kNoWorker));
  EXPECT_EQ(b.request(keys[0]).trace.outcome, int(kNoWorker));
  EXPECT_EQ(b.model->counter(kCntNoWorker), 2u);
}

// ============================================================================
// Responses
// ============================================================================

void test_response_outcomes(Check& check) {
  Bench b;
  b.start();

  // Counted
  const uint64_t key = test_key(20);
  const Result request = b.request(key, 6);
  const int worker = request.trace.worker;
  b.request(key, 6);
  EXPECT_EQ(b.model->load(worker), 2u);
  const Result counted = b.respond(key, request.decision.tag);
  EXPECT_EQ(counted.trace.outcome, int(kCounted));
  EXPECT_EQ(counted.decision.action, int(kActionToClient));
  EXPECT_EQ(counted.decision.egress, 6);
  EXPECT_EQ(counted.decision.tag, request.decision.tag);
  EXPECT(counted.decision.response);
  EXPECT_EQ(counted.trace.kind, int(kTraceResponse));
  EXPECT_EQ(counted.trace.port, 6);
  EXPECT_EQ(counted.trace.worker, worker);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).current, 1u);
  EXPECT_EQ(b.model->load(worker), 1u);
  b.respond(key, request.decision.tag);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).current, 0u);
  EXPECT_EQ(b.model->load(worker), 0u);

  // A count of zero and a load of zero stay at zero
  const Result extra = b.respond(key, request.decision.tag);
  EXPECT_EQ(extra.trace.outcome, int(kCounted));
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).current, 0u);
  EXPECT_EQ(b.model->load(worker), 0u);

  // No session: the load still comes down
  const Result other = b.request(test_key(21));
  EXPECT_EQ(b.model->load(other.trace.worker), 1u);
  const Result missing = b.respond(test_key(22), other.decision.tag);
  EXPECT_EQ(missing.trace.outcome, int(kNoSession));
  EXPECT_EQ(b.model->load(other.trace.worker), 0u);

  // Stale generation changes no count
  const uint64_t stale_key = test_key(23);
  const Result stale_request = b.request(stale_key);
  const int stale_port = stale_request.trace.worker / 8;
  b.inputs.port_up = uint8_t(0xFF & ~(1u << stale_port));
  b.run_frames(3);
  b.inputs.port_up = 0xFF;
  b.run_frames(3);
  b.request(test_key(24));
  const Result stale = b.respond(stale_key, stale_request.decision.tag);
  EXPECT_EQ(stale.trace.outcome, int(kStaleGen));
  EXPECT_EQ(stale.decision.egress, 0);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, stale_key)).current, 1u);

  EXPECT_EQ(b.model->counter(kCntResponses), 5u);
  EXPECT_EQ(b.model->counter(kCntStale), 1u);
  EXPECT_EQ(b.model->counter(kCntNoSession), 1u);
}

void test_pin_epoch_on_repin(Check& check) {
  Bench b;
  b.start();
  b.write_reg(kRegThreshold, 1);
  const uint64_t key = test_key(30);

  // One request at the pinned worker, then spills until one lands on another port
  const Result pinned = b.request(key);
  const int pinned_port = pinned.trace.worker / 8;
  Result spilled = b.request(key);
  uint32_t count = 2;
  while (spilled.trace.worker / 8 == pinned_port && count < 50) {
    spilled = b.request(key);
    ++count;
  }
  EXPECT_EQ(spilled.trace.outcome, int(kSpill));
  EXPECT(spilled.trace.worker / 8 != pinned_port);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).current, count);

  // Pinned port down with the spill in flight: the re-pin holds the entry
  b.write_reg(kRegThreshold, 64);
  b.inputs.port_up = uint8_t(0xFF & ~(1u << pinned_port));
  b.run_frames(4);
  const Result repinned = b.request(key);
  EXPECT_EQ(repinned.trace.outcome, int(kRepin));
  EXPECT_EQ(unpack_tag(repinned.decision.tag).pin_epoch, 0);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).current, 0u);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).pin_epoch, 0);

  // The spilled response lowers the load of its worker and no count
  const uint32_t spill_load = b.model->load(spilled.trace.worker);
  const Result late = b.respond(key, spilled.decision.tag);
  EXPECT_EQ(late.trace.outcome, int(kOldPin));
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).pin_epoch, 0);
  EXPECT_EQ(b.model->counter(kCntOldPin), 1u);
  EXPECT_EQ(b.model->load(spilled.trace.worker), spill_load - 1);

  // So does the response to the re-pinned request, and the pin stays
  const Result current = b.respond(key, repinned.decision.tag);
  EXPECT_EQ(current.trace.outcome, int(kOldPin));
  b.inputs.port_overload = uint8_t(1u << (repinned.trace.worker / 8));
  b.run_frames(4);
  const Result spilled_again = b.request(key);
  EXPECT_EQ(spilled_again.trace.outcome, int(kSpill));
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).worker, repinned.trace.worker);
}

void test_count_overflow(Check& check) {
  Bench b;
  b.start();
  const uint64_t key = test_key(40);
  const int row = b.model->hash(0, key);
  b.write_row(0, row, make_entry(key, 5, kCountLimit - 1, 0, 2, 0, 0, 3));

  const Result first = b.request(key);
  EXPECT_EQ(first.trace.outcome, int(kHit));
  EXPECT_EQ(unpack_tag(first.decision.tag).pin_epoch, 2);
  EXPECT_EQ(b.row_entry(0, row).current, kCountLimit);
  EXPECT_EQ(b.row_entry(0, row).older, 3u);

  // A request at 126 puts the entry on hold
  b.run_frames(8);
  const Result overflow = b.request(key);
  EXPECT_EQ(overflow.trace.outcome, int(kHit));
  EXPECT_EQ(unpack_tag(overflow.decision.tag).pin_epoch, 0);
  Entry entry = b.row_entry(0, row);
  EXPECT_EQ(entry.pin_epoch, 0);
  EXPECT_EQ(entry.current, 0u);
  EXPECT_EQ(entry.older, 0u);
  EXPECT_EQ(entry.age, b.model->epoch());
  EXPECT_EQ(entry.worker, 5);

  // Responses of either label change nothing in a held entry
  EXPECT_EQ(b.respond(key, first.decision.tag).trace.outcome, int(kOldPin));
  EXPECT_EQ(b.respond(key, overflow.decision.tag).trace.outcome, int(kOldPin));
  EXPECT(same_entry(b.row_entry(0, row), entry));

  // A held entry is busy, so the pin never moves
  b.inputs.port_overload = 1u << 0;
  b.run_frames(4);
  const Result spilled = b.request(key);
  EXPECT_EQ(spilled.trace.outcome, int(kSpill));
  EXPECT_EQ(unpack_tag(spilled.decision.tag).pin_epoch, 0);
  EXPECT(same_entry(b.row_entry(0, row), entry));
}

// Two labelled counts: responses of the previous label lower the older count,
// a count of 127 is never lowered, and any other label is an old pin
void test_labelled_counts(Check& check) {
  Bench b;
  b.start();
  const uint64_t key = test_key(41);
  const int row = b.model->hash(0, key);
  b.write_row(0, row, make_entry(key, 6, 2, 0, 1, 0, 0, 2));

  RouteTag tag = RouteTag();
  tag.worker = 6;
  tag.pin_epoch = 3;
  EXPECT_EQ(b.respond(key, pack_tag(tag)).trace.outcome, int(kCounted));
  EXPECT_EQ(b.row_entry(0, row).older, 1u);
  EXPECT_EQ(b.row_entry(0, row).current, 2u);
  tag.pin_epoch = 2;
  EXPECT_EQ(b.respond(key, pack_tag(tag)).trace.outcome, int(kOldPin));
  tag.pin_epoch = 0;
  EXPECT_EQ(b.respond(key, pack_tag(tag)).trace.outcome, int(kOldPin));
  tag.pin_epoch = 1;
  EXPECT_EQ(b.respond(key, pack_tag(tag)).trace.outcome, int(kCounted));
  EXPECT_EQ(b.respond(key, pack_tag(tag)).trace.outcome, int(kCounted));
  EXPECT_EQ(b.row_entry(0, row).current, 0u);
  EXPECT_EQ(b.row_entry(0, row).age, 0);

  // The last response that makes the entry idle sets its age
  b.write_reg(kRegEpochFrames, 1);
  b.run_frames(20);
  b.write_reg(kRegEpochFrames, kEpochFramesDefault);
  b.run_frames(4);
  tag.pin_epoch = 3;
  EXPECT_EQ(b.respond(key, pack_tag(tag)).trace.outcome, int(kCounted));
  EXPECT_EQ(b.row_entry(0, row).older, 0u);
  EXPECT_EQ(b.row_entry(0, row).age, b.model->epoch());

  // Unknown older count
  b.write_row(0, row, make_entry(key, 6, 1, 0, 3, 0, 0, kCountUnknown));
  tag.pin_epoch = 2;
  EXPECT_EQ(b.respond(key, pack_tag(tag)).trace.outcome, int(kCounted));
  EXPECT_EQ(b.row_entry(0, row).older, kCountUnknown);
  tag.pin_epoch = 1;
  EXPECT_EQ(b.respond(key, pack_tag(tag)).trace.outcome, int(kOldPin));
}

// The pin and a soft reset load the insert hold, each epoch lowers it, and
// an uncorrectable row read loads it again
void test_insert_hold(Check& check) {
  Bench b;
  b.start(true, true);
  EXPECT_EQ(b.model->insert_hold(), uint32_t(kHoldEpochs));
  const uint64_t first_key = test_key(41);
  const Result first = b.request(first_key);
  EXPECT_EQ(first.trace.outcome, int(kNew));
  EXPECT_EQ(unpack_tag(first.decision.tag).pin_epoch, 0);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, first_key)).current, 0u);

  b.start(false, true);
  EXPECT_EQ(b.model->insert_hold(), uint32_t(kHoldEpochs));

  const uint64_t key = test_key(42);
  const Result held = b.request(key);
  EXPECT_EQ(held.trace.outcome, int(kNew));
  EXPECT_EQ(unpack_tag(held.decision.tag).pin_epoch, 0);
  Entry entry = b.row_entry(0, b.model->hash(0, key));
  EXPECT_EQ(entry.pin_epoch, 0);
  EXPECT_EQ(entry.current, 0u);
  EXPECT_EQ(entry.age, b.model->epoch());

  b.write_reg(kRegEpochFrames, 1);
  const int epoch = b.model->epoch();
  const uint32_t hold = b.model->insert_hold();
  b.run_frames(30);
  EXPECT_EQ(hold - b.model->insert_hold(), uint32_t((b.model->epoch() - epoch) & 0x7F));

  // A soft reset within the hold loads it again
  b.write_reg(kRegEpochFrames, kEpochFramesDefault);
  b.start(false, true);
  EXPECT_EQ(b.model->insert_hold(), uint32_t(kHoldEpochs));
  b.write_reg(kRegEpochFrames, 1);
  while (b.model->insert_hold() > 0) b.run_frames(1);
  b.write_reg(kRegEpochFrames, kEpochFramesDefault);
  EXPECT_EQ(b.model->insert_hold(), 0u);

  const uint64_t free_key = test_key(43);
  const Result counted = b.request(free_key);
  EXPECT_EQ(counted.trace.outcome, int(kNew));
  EXPECT_EQ(unpack_tag(counted.decision.tag).pin_epoch, 1);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, free_key)).current, 1u);

  // An insert whose own lookup reads an uncorrectable row is held, and so is
  // the next one
  const uint64_t lost_key = test_key(44);
  const int lost_row = b.model->hash(0, lost_key);
  b.write_row(0, lost_row, make_entry(test_key(45), 3, 0, b.model->epoch()));
  b.model->flip(0, lost_row, 3);
  b.model->flip(0, lost_row, 40);
  const Result after_error = b.request(lost_key);
  EXPECT_EQ(after_error.trace.outcome, int(kNew));
  EXPECT_EQ(after_error.trace.flags, 2);
  EXPECT_EQ(unpack_tag(after_error.decision.tag).pin_epoch, 0);
  EXPECT_EQ(b.model->insert_hold(), uint32_t(kHoldEpochs));
  EXPECT_EQ(unpack_tag(b.request(test_key(46)).decision.tag).pin_epoch, 0);

  // The pin loads it too, so the first insert after it is held
  b.start(true, true);
  EXPECT_EQ(b.model->insert_hold(), uint32_t(kHoldEpochs));
  EXPECT_EQ(unpack_tag(b.request(test_key(47)).decision.tag).pin_epoch, 0);
}

// ============================================================================
// Load tracker
// ============================================================================

void test_period_retire(Check& check) {
  Bench b;
  b.start();
  b.write_reg(kRegEpochFrames, 1024);
  b.write_reg(kRegRespTimeout, 100);
  b.write_reg(kRegIdleLimit, 100);

  // A request whose response is lost, and one answered late
  const uint64_t lost_key = test_key(50);
  const Result lost = b.request(lost_key);
  const int worker = lost.trace.worker;
  EXPECT_EQ(unpack_tag(lost.decision.tag).period, 0);
  const uint64_t late_key = test_key(51);
  b.write_row(0, b.model->hash(0, late_key), make_entry(late_key, 63, 0, 0));
  const Result late = b.request(late_key);
  EXPECT_EQ(late.trace.worker, 63);
  EXPECT_EQ(b.model->load(63), 1u);

  // Loads stay while their period is young
  while (b.model->epoch() < 95 || b.model->epoch() > 120) b.run_frames(64);
  EXPECT_EQ(b.model->load(worker), worker == 63 ? 2u : 1u);
  EXPECT_EQ(b.model->load(63), worker == 63 ? 2u : 1u);

  // Period 3 starts at epoch 96 and retires period 0, one worker per frame
  while (b.model->epoch() != 96) b.step();
  const uint32_t start = b.model->frame();
  EXPECT_EQ((b.model->epoch() >> 5) & 3, 3);

  // A response for a period being retired lowers nothing
  b.run_to_frame(start + 5);
  const Result answered = b.respond(late_key, late.decision.tag);
  EXPECT_EQ(answered.trace.outcome, int(kCounted));
  EXPECT_EQ(b.model->period_count(63, 0), worker == 63 ? 2u : 1u);

  b.run_to_frame(start + 70);
  EXPECT_EQ(b.model->load(worker), 0u);
  EXPECT_EQ(b.model->load(63), 0u);
  EXPECT_EQ(b.model->period_count(worker, 0), 0u);
  EXPECT_EQ(b.model->period_count(63, 0), 0u);
  EXPECT(b.model->epoch() - int(unpack_tag(lost.decision.tag).period) * 32 <= 96);
}

void test_port_down(Check& check) {
  Bench b;
  b.start();
  const Result placed = b.request(test_key(60));
  const int worker = placed.trace.worker;
  const int port = worker / 8;
  const int other_worker = (worker + 8) % kWorkers;
  const uint64_t other_key = test_key(61);
  b.write_row(0, b.model->hash(0, other_key), make_entry(other_key, other_worker, 0, 0));
  b.request(other_key);
  EXPECT_EQ(b.model->load(worker), 1u);
  EXPECT_EQ(b.model->load(other_worker), 1u);
  const size_t traces = b.traces.size();
  const uint32_t events = b.model->counter(kCntPortEvents);

  b.inputs.port_up = uint8_t(0xFF & ~(1u << port));
  b.run_frames(4);
  for (int w = 0; w < kWorkers; ++w) EXPECT_EQ(b.model->generation(w), w / 8 == port ? 1 : 0);
  EXPECT_EQ(b.model->load(worker), 0u);
  EXPECT_EQ(b.model->period_count(worker, 0), 0u);
  EXPECT_EQ(b.model->load(other_worker), 1u);
  EXPECT_EQ(b.model->counter(kCntPortEvents), events + 1);
  EXPECT_EQ(b.read_reg(uint16_t(kRegWorkerGen + worker)), 1u);

  // One port record
  int records = 0;
  for (size_t i = traces; i < b.traces.size(); ++i) {
    const TraceRecord& record = b.traces[i].record;
    if (record.kind != kTracePort) continue;
    ++records;
    EXPECT_EQ(record.port, port);
    EXPECT_EQ(record.outcome, 0);
    EXPECT_EQ(pack_trace(record) & 0xFFFFFFFFFFull, (uint64_t(kTracePort) << 36) | (uint64_t(port) << 29));
  }
  EXPECT_EQ(records, 1);

  // Overload and return: no clear, no generation change
  b.inputs.port_up = 0xFF;
  b.inputs.port_overload = 1u << port;
  b.run_frames(4);
  EXPECT_EQ(b.traces.back().record.outcome, 3);
  EXPECT_EQ(b.model->generation(worker), 1);

  // Two ports at once: the lower first, one per frame
  const size_t before = b.traces.size();
  b.inputs.port_overload = 0;
  b.inputs.port_up = 0xFF & ~((1u << 2) | (1u << 5));
  b.run_frames(6);
  std::vector<TraceRecord> seen;
  for (size_t i = before; i < b.traces.size(); ++i)
    if (b.traces[i].record.kind == kTracePort) seen.push_back(b.traces[i].record);
  EXPECT_EQ(seen.size(), size_t(port == 2 || port == 5 ? 2 : 3));
  if (seen.size() >= 2) {
    const TraceRecord& first_down = seen[seen.size() - 2];
    const TraceRecord& second_down = seen[seen.size() - 1];
    EXPECT_EQ(first_down.port, 2);
    EXPECT_EQ(second_down.port, 5);
    EXPECT_EQ(second_down.timestamp, first_down.timestamp + 1);
  }
}

void test_port_event_masks(Check& check) {
  Bench b;
  b.start();
  b.run_to_frame(20);

  // Masks change in the slot 1 cycle that applies the event
  b.inputs.port_up = 0xFF & ~(1u << 3);
  b.run_to_slot(1);
  EXPECT_EQ(b.model->healthy_mask(), ~uint64_t(0));
  b.step();
  EXPECT_EQ(b.model->healthy_mask(), ~(uint64_t(0xFF) << 24));
  EXPECT_EQ(b.model->generation(24), 0);

  // A request issued in the next frame is decided after the event and sees both
  for (int i = 0; i < 30; ++i) {
    const Result r = b.request(test_key(3000 + i));
    EXPECT(r.trace.worker / 8 != 3);
  }
  EXPECT_EQ(b.model->generation(24), 1);
}

// ============================================================================
// Mover
// ============================================================================

void test_mover_busy_marks(Check& check) {
  Bench b;
  b.start();
  b.write_reg(kRegKickLimit, 0);

  uint64_t keys[5];
  std::set<int> rows;
  for (int i = 0, n = 0; n < 5; ++i) {
    const uint64_t key = test_key(4000 + i);
    if (!rows.insert(b.model->hash(0, key)).second) continue;
    keys[n] = key;
    b.write_stash(n, make_entry(key, n, 1, 0), 0);
    ++n;
  }

  b.write_reg(kRegKickLimit, 8);
  const uint64_t decided = b.host_results.back().decide_cycle;
  EXPECT_EQ((decided - kInitCycles) % 4, 1u);

  const auto busy_mask = [&b]() {
    int mask = 0;
    for (int s = 0; s < kStashSlots; ++s)
      if (b.model->stash_busy(s)) mask |= 1 << s;
    return mask;
  };

  // Steps issued at d+2, d+4, d+6 and d+8 take slots 0 to 3
  while (b.now() < decided + 3) b.step();
  EXPECT_EQ(busy_mask(), 0x01);
  while (b.now() < decided + 8) b.step();
  EXPECT_EQ(busy_mask(), 0x07);
  b.step();
  EXPECT_EQ(busy_mask(), 0x0F);

  // Slot 0 leaves the stash at d+9, and d+10 takes slot 4
  b.step();
  EXPECT_EQ(busy_mask(), 0x0E);
  EXPECT(!b.stash_entry(0).valid);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, keys[0])).key, keys[0]);
  b.step();
  EXPECT_EQ(busy_mask(), 0x1E);

  b.run_frames(10);
  EXPECT_EQ(b.model->counter(kCntMoverSteps), 5u);
  for (int i = 0; i < 5; ++i) {
    EXPECT(!b.stash_entry(i).valid);
    EXPECT_EQ(b.row_entry(0, b.model->hash(0, keys[i])).key, keys[i]);
  }
  EXPECT_EQ(b.model->occupancy(), 5u);
}

void test_mover_key_check(Check& check) {
  Bench b;
  b.start();
  b.write_reg(kRegKickLimit, 0);
  const uint64_t first = test_key(70);
  const uint64_t second = test_key(71);
  b.write_stash(0, make_entry(first, 1, 1, 0), 0);

  // The step issued for the first key finds the slot rewritten
  b.hosts.push_back(Bench::register_access(true, kRegKickLimit, 1));
  b.hosts.push_back(Bench::table_access(true, 2, 0, pack_entry(make_entry(second, 2, 1, 0)), false));
  b.settle();
  const uint64_t written = b.host_results.back().decide_cycle;
  const uint64_t enabled = b.host_results[b.host_results.size() - 2].decide_cycle;
  EXPECT_EQ(written - enabled, 4u);
  EXPECT(b.stash_entry(0).valid || b.model->counter(kCntMoverSteps) == 1);

  b.run_frames(8);
  EXPECT_EQ(b.model->counter(kCntMoverSteps), 1u);
  EXPECT(!b.stash_entry(0).valid);
  EXPECT(!b.row_entry(0, b.model->hash(0, first)).valid);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, second)).key, second);
  EXPECT_EQ(b.model->occupancy(), 1u);
}

void test_kick_clear_after_pass(Check& check) {
  Bench b;
  b.start();
  b.write_reg(kRegKickLimit, 0);
  const uint64_t moving = test_key(80);
  const uint64_t occupant = test_key(81);
  b.write_row(1, b.model->hash(1, moving), make_entry(occupant, 4, 1, 0));
  b.write_stash(0, make_entry(moving, 3, 1, 0), 1);
  b.write_reg(kRegKickLimit, 1);
  b.run_frames(10);

  // One swap, then the occupant waits at the kick limit
  EXPECT_EQ(b.model->counter(kCntMoverSteps), 1u);
  EXPECT_EQ(b.row_entry(1, b.model->hash(1, moving)).key, moving);
  EXPECT_EQ(b.stash_entry(0).key, occupant);
  EXPECT_EQ(b.model->stash(0).kick, 1);
  EXPECT_EQ(b.model->stash(0).next_way, 0);

  while (b.model->counter(kCntSweepPasses) == 0) b.step();
  EXPECT_EQ(b.model->counter(kCntMoverSteps), 1u);
  EXPECT_EQ(b.model->stash(0).kick, 0);
  EXPECT(b.model->frame() >= uint32_t(kRows));

  b.run_frames(4);
  EXPECT_EQ(b.model->counter(kCntMoverSteps), 2u);
  EXPECT(!b.stash_entry(0).valid);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, occupant)).key, occupant);
  EXPECT_EQ(b.read_reg(kRegCounters + kCntSweepPasses), 1u);
}

void test_lookup_during_move(Check& check) {
  Bench b;
  b.start();
  b.write_reg(kRegKickLimit, 0);
  const uint64_t key = test_key(170);
  b.write_stash(2, make_entry(key, 12, 0, 0), 0);

  // Requests every frame before, while and after the step is in flight
  b.run_to_frame(b.frame() + 1);
  b.hosts.push_back(Bench::register_access(true, kRegKickLimit, 8));
  for (int i = 0; i < 6; ++i) b.offer(b.make_request(key));
  const size_t first = b.decisions.size();
  bool seen_in_stash = false;
  bool seen_in_row = false;
  uint64_t moved_cycle = 0;
  while (b.decisions.size() < first + 6) {
    b.step();
    if (!moved_cycle && !b.stash_entry(2).valid) moved_cycle = b.now() - 1;
    if (b.outputs.dec_valid) {
      if (b.stash_entry(2).valid) seen_in_stash = true;
      else seen_in_row = true;
    }
  }
  for (size_t i = first; i < b.decisions.size(); ++i) {
    EXPECT_EQ(b.decisions[i].trace.outcome, int(kHit));
    EXPECT_EQ(b.decisions[i].trace.worker, 12);
  }
  EXPECT(seen_in_stash);
  EXPECT(seen_in_row);
  EXPECT(moved_cycle != 0);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).current, 6u);
  EXPECT_EQ(b.model->occupancy(), 1u);
}

void test_link_flap_held_responses(Check& check) {
  Bench b;
  b.start();
  const uint64_t key = test_key(180);
  std::vector<Result> held;
  for (int i = 0; i < 3; ++i) held.push_back(b.request(key));
  const int worker = held[0].trace.worker;
  const int port = worker / 8;
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).current, 3u);

  // Short flap: the port goes down and returns
  b.inputs.port_up = uint8_t(0xFF & ~(1u << port));
  b.run_frames(2);
  b.inputs.port_up = 0xFF;
  b.run_frames(4);
  EXPECT_EQ(b.model->generation(worker), 1);
  EXPECT_EQ(b.model->load(worker), 0u);

  // Held responses are stale and change no count
  for (const Result& r : held) EXPECT_EQ(b.respond(key, r.decision.tag).trace.outcome, int(kStaleGen));
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).current, 3u);
  EXPECT_EQ(b.model->load(worker), 0u);

  // The next request re-pins a busy entry, which is held
  const Result repinned = b.request(key);
  EXPECT_EQ(repinned.trace.outcome, int(kRepin));
  EXPECT_EQ(unpack_tag(repinned.decision.tag).pin_epoch, 0);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).pin_epoch, 0);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).current, 0u);
  EXPECT_EQ(b.respond(key, repinned.decision.tag).trace.outcome, int(kOldPin));
  EXPECT_EQ(b.model->load(repinned.trace.worker), 0u);
  for (const Result& r : held) EXPECT_EQ(b.respond(key, r.decision.tag).trace.outcome, int(kStaleGen));
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).pin_epoch, 0);
}

// ============================================================================
// Sweeper
// ============================================================================

void test_sweeper(Check& check) {
  Bench b;
  b.start();
  b.write_reg(kRegKickLimit, 0);
  b.write_reg(kRegIdleLimit, 5);
  b.write_reg(kRegRespTimeout, 8);
  const int row = 300;

  b.write_row(0, row, make_entry(test_key(90), 7, 0, 122));
  b.write_row(1, row, make_entry(test_key(91), 9, 3, 120, 2, 0, 0, 2));
  b.write_row(0, row + 1, make_entry(test_key(92), 10, 0, 124));
  b.write_row(1, row + 1, make_entry(test_key(93), 11, 5, 121));
  b.write_row(0, row + 2, make_entry(test_key(97), 15, 4, 119, 3, 0, 0, kCountUnknown));
  b.write_row(1, row + 2, make_entry(test_key(98), 16, 0, 28, 0));
  const size_t traces = b.traces.size();
  b.write_stash(3, make_entry(test_key(94), 12, kCountLimit, 100, 1, 0, 0, 0), 0);
  b.write_stash(4, make_entry(test_key(95), 13, 0, 127), 0);
  b.write_stash(5, make_entry(test_key(96), 14, 0, 123), 0);
  b.write_stash(6, make_entry(test_key(99), 17, 0, 29, 0), 0);
  b.write_stash(7, make_entry(test_key(89), 18, 0, 120, 1, 0, 0, 1), 0);

  b.run_to_frame(row + 40);

  // Idle eviction and lost count in one row
  EXPECT(b.model->row_word(0, row) == 0);
  const Entry lost = b.row_entry(1, row);
  EXPECT(lost.valid);
  EXPECT_EQ(lost.pin_epoch, 0);
  EXPECT_EQ(lost.current, 0u);
  EXPECT_EQ(lost.older, 0u);
  EXPECT_EQ(lost.age, 0);
  EXPECT_EQ(lost.worker, 9);

  // Limits not reached
  EXPECT_EQ(b.row_entry(0, row + 1).key, test_key(92));
  EXPECT_EQ(b.row_entry(1, row + 1).current, 5u);
  EXPECT_EQ(b.row_entry(1, row + 1).age, 121);

  // Rotation past an unknown older count, and a hold released at 100 epochs
  const Entry rotated = b.row_entry(0, row + 2);
  EXPECT_EQ(rotated.pin_epoch, 1);
  EXPECT_EQ(rotated.current, 0u);
  EXPECT_EQ(rotated.older, 4u);
  EXPECT_EQ(rotated.age, 0);
  const Entry released = b.row_entry(1, row + 2);
  EXPECT_EQ(released.pin_epoch, 1);
  EXPECT_EQ(released.current, 0u);
  EXPECT_EQ(released.older, kCountUnknown);
  EXPECT_EQ(released.age, 0);

  // Stash: rotated, young kept, idle evicted, a hold of 99 epochs kept
  // whatever the limits, and a lost count with nothing counted since
  EXPECT_EQ(b.stash_entry(3).current, 0u);
  EXPECT_EQ(b.stash_entry(3).older, kCountLimit);
  EXPECT_EQ(b.stash_entry(3).pin_epoch, 2);
  EXPECT_EQ(b.stash_entry(3).age, 0);
  EXPECT(b.stash_entry(4).valid);
  EXPECT(!b.stash_entry(5).valid);
  EXPECT(same_entry(b.stash_entry(6), make_entry(test_key(99), 17, 0, 29, 0)));
  EXPECT_EQ(b.stash_entry(7).pin_epoch, 0);
  EXPECT_EQ(b.stash_entry(7).age, 0);

  EXPECT_EQ(b.model->counter(kCntEvictions), 2u);
  EXPECT_EQ(b.model->counter(kCntLostCounts), 2u);

  int records = 0;
  for (size_t i = traces; i < b.traces.size(); ++i) {
    const TraceRecord& record = b.traces[i].record;
    if (record.kind != kTraceSweep) continue;
    ++records;
    EXPECT_EQ(record.outcome, 1);
    EXPECT_EQ(record.port, 0);
    if (record.digest == row) EXPECT_EQ(record.worker, 9);
    else EXPECT_EQ(record.worker, 18);
  }
  EXPECT_EQ(records, 2);

  // A request after the eviction is a new session
  EXPECT_EQ(b.request(test_key(90)).trace.outcome, int(kNew));
}

// ============================================================================
// Host accesses
// ============================================================================

void test_host_timing(Check& check) {
  Bench b;
  b.start();

  const HostResult write = b.host(Bench::register_access(true, kRegThreshold, 0x12345));
  EXPECT_EQ(write.decide_cycle - write.issue_cycle, uint64_t(kDecideDistance));
  EXPECT_EQ((write.issue_cycle - kInitCycles) % 4, 2u);
  EXPECT_EQ((write.decide_cycle - kInitCycles) % 4, 1u);
  EXPECT(pack_host_response(write.response) == 0);
  EXPECT_EQ(b.traces.back().record.kind, int(kTraceConfig));
  EXPECT_EQ(b.traces.back().record.outcome, 0);
  EXPECT_EQ(b.traces.back().record.worker, 0x05);
  EXPECT_EQ(b.traces.back().record.digest, uint16_t(kRegThreshold));
  EXPECT_EQ(b.traces.back().cycle, write.decide_cycle);

  EXPECT_EQ(b.read_reg(kRegThreshold), 0x2345u);
  EXPECT_EQ(b.read_reg(kRegEngineId), kEngineIdValue);
  EXPECT_EQ(b.read_reg(kRegEngineStatus), 1u);
  EXPECT_EQ(b.read_reg(0x0FFF), 0u);
  EXPECT_EQ(b.read_reg(kRegKickLimit), 8u);
  EXPECT_EQ(b.read_reg(kRegEpochFrames), 12500u);
  EXPECT_EQ(b.read_reg(kRegDrawSeed), kDrawSeedDefault);
  EXPECT_EQ(b.read_reg(uint16_t(kRegWorkerCfg + 17)), 0x121u);
  b.write_reg(uint16_t(kRegWorkerCfg + 17), 0xFFFFFFFF);
  EXPECT_EQ(b.read_reg(uint16_t(kRegWorkerCfg + 17)), 0xF71u);
  b.write_reg(uint16_t(kRegWorkerCfg + 17), 0x21);
  EXPECT_EQ(b.read_reg(uint16_t(kRegWorkerCfg + 17)), 0x121u);

  // A read returns the frame of its decision cycle
  const HostResult frame = b.host(Bench::register_access(false, kRegFrame, 0));
  EXPECT_EQ(uint32_t(frame.response.rdata), uint32_t((frame.issue_cycle - kInitCycles) / 4 + 2));

  // Table write and read of a way and of the stash
  const Entry entry = make_entry(test_key(99), 33, 4, 17, 2, 1, 6);
  const HostResult table = b.host(Bench::table_access(true, 1, 77, pack_entry(entry), false));
  EXPECT_EQ(table.decide_cycle - table.issue_cycle, uint64_t(kDecideDistance));
  EXPECT(b.model->row_word(1, 77) == secded_encode(pack_entry(entry)));
  EXPECT_EQ(b.traces.back().record.outcome, 1);
  EXPECT_EQ(b.traces.back().record.digest, 0x4000 | 77);
  EXPECT_EQ(b.traces.back().record.worker, int(pack_entry(entry) & 0x3F));
  const HostResult read = b.host(Bench::table_access(false, 1, 77, 0, false));
  EXPECT(read.response.rdata == pack_entry(entry));
  EXPECT(!read.response.corrected && !read.response.uncorrectable);
  EXPECT_EQ(b.model->occupancy(), 1u);

  b.write_reg(kRegKickLimit, 0);
  b.host(Bench::table_access(true, 2, 6, pack_entry(entry), true));
  const HostResult stash = b.host(Bench::table_access(false, 2, 6, 0, false));
  EXPECT(stash.response.rdata == pack_entry(entry));
  EXPECT(stash.response.next_way);
  EXPECT_EQ(stash.response.kick, 0);
  EXPECT(!stash.response.busy);
  EXPECT_EQ(b.model->occupancy(), 2u);

  // Corrected read of a row with a flipped bit, written back clean
  b.model->flip(1, 77, 40);
  const HostResult corrected = b.host(Bench::table_access(false, 1, 77, 0, false));
  EXPECT(corrected.response.corrected);
  EXPECT(corrected.response.rdata == pack_entry(entry));
  EXPECT(b.model->row_word(1, 77) == secded_encode(pack_entry(entry)));
}

void test_configuration_timing(Check& check) {
  Bench b;
  b.start();
  const uint64_t key = test_key(110);
  const int worker = b.request(key).trace.worker;

  // THRESHOLD written in frame f: the request of frame f sees the old value, f + 1 the new
  b.run_to_frame(b.frame() + 2);
  b.offer(b.make_request(key));
  b.offer(b.make_request(key));
  b.hosts.push_back(Bench::register_access(true, kRegThreshold, 1));
  const size_t before = b.decisions.size();
  b.settle();
  EXPECT_EQ(b.decisions.size(), before + 2);
  EXPECT_EQ(b.decisions[before].trace.outcome, int(kHit));
  EXPECT_EQ(b.decisions[before + 1].trace.outcome, int(kSpill));
  EXPECT_EQ((b.decisions[before + 1].issue_cycle - b.host_results.back().issue_cycle), 2u);
  EXPECT_EQ(b.model->load(worker), 2u);

  // WORKER_CFG written in frame f reaches the masks in slot 1 of f + 3
  b.run_to_frame(b.frame() + 2);
  const uint32_t frame = b.frame();
  b.hosts.push_back(Bench::register_access(true, uint16_t(kRegWorkerCfg + 40), 5u << 4));
  b.run_to_frame(frame + 3);
  b.run_to_slot(1);
  EXPECT(((b.model->healthy_mask() >> 40) & 1) != 0);
  b.step();
  EXPECT(((b.model->healthy_mask() >> 40) & 1) == 0);
  EXPECT(((b.model->eligible_mask() >> 40) & 1) == 0);
}

// ============================================================================
// Resets and initialization
// ============================================================================

void test_restart(Check& check) {
  Bench b;
  b.model->set_row_word(0, 5, secded_encode(pack_entry(make_entry(1, 1, 1, 1))));
  b.model->flip(1, 8191, 3);
  b.reset(true, 3);

  CycleOutputs& out = b.outputs;
  for (int c = 0; c < kInitCycles; ++c) {
    b.inputs.decision_space = c != kInitCycles - 1;
    b.step();
    if (out.running || out.op_ready || out.hreq_ready || out.trace_valid || out.dec_valid) {
      EXPECT(!out.running);
      break;
    }
  }
  EXPECT(b.model->row_word(0, 5) == 0);
  EXPECT(b.model->row_word(1, 8191) == 0);
  EXPECT_EQ(b.model->read_register(kRegEngineStatus), 1u);

  // Cycle 8,192: running, restart record, op_ready from the previous cycle
  b.inputs.decision_space = true;
  b.offer(b.make_request(test_key(120)));
  EXPECT_EQ(b.now(), uint64_t(kInitCycles));
  b.step();
  EXPECT(out.running);
  EXPECT(!out.op_ready);
  EXPECT(out.trace_valid);
  EXPECT_EQ(pack_trace(out.trace), uint64_t(kTraceRestart) << 36);
  b.step();
  EXPECT(!out.op_ready && !out.hreq_ready);
  b.step();
  EXPECT(out.hreq_ready);
  b.inputs.decision_space = false;
  b.step();
  b.inputs.decision_space = true;
  b.step();
  EXPECT(!out.op_ready);
  b.run(3);
  b.step();
  EXPECT(out.op_ready);
  EXPECT_EQ(b.op_issue_cycles.size(), 1u);
  EXPECT_EQ(b.op_issue_cycles.front(), uint64_t(kInitCycles + 8));

  // No request is accepted before frame 0
  EXPECT_EQ(b.decisions.size(), 0u);
  b.run(10);
  EXPECT_EQ(b.decisions.size(), 1u);
  EXPECT_EQ(b.decisions.back().trace.timestamp, 2u);
}

void test_reset_mid_traffic(Check& check) {
  Bench b;
  b.start();
  b.request(test_key(130));

  // An accepted operation cut off by a reset is never decided
  b.offer(b.make_request(test_key(131)));
  while (b.op_issue_cycles.empty()) b.step();
  b.step();
  b.reset(false, 2);
  EXPECT_EQ(b.decisions.size(), 1u);
  b.op_issue_cycles.clear();

  size_t restarts = 0;
  const size_t traces = b.traces.size();
  b.run(kInitCycles + 1);
  for (size_t i = traces; i < b.traces.size(); ++i) {
    ++restarts;
    EXPECT_EQ(b.traces[i].cycle, uint64_t(kInitCycles));
    EXPECT_EQ(b.traces[i].record.kind, int(kTraceRestart));
  }
  EXPECT_EQ(restarts, 1u);
  EXPECT_EQ(b.decisions.size(), 1u);
  EXPECT_EQ(b.model->occupancy(), 0u);
  EXPECT_EQ(b.read_reg(kRegCounters + kCntRequests), 0u);
  EXPECT_EQ(b.request(test_key(130)).trace.outcome, int(kNew));
}

void test_soft_reset_generations(Check& check) {
  Bench b;
  b.start();
  const uint64_t key = test_key(140);
  const Result before = b.request(key);
  b.write_reg(kRegThreshold, 7);
  b.write_reg(uint16_t(kRegWorkerCfg + 3), 0);

  b.start(false);
  for (int w = 0; w < kWorkers; ++w) EXPECT_EQ(b.model->generation(w), 1);
  EXPECT_EQ(b.read_reg(uint16_t(kRegWorkerGen + 63)), 1u);
  EXPECT_EQ(b.read_reg(kRegThreshold), 7u);
  EXPECT_EQ(b.read_reg(uint16_t(kRegWorkerCfg + 3)), 0x100u);
  EXPECT_EQ(b.read_reg(kRegCounters + kCntRequests), 0u);
  EXPECT_EQ(b.model->occupancy(), 0u);
  EXPECT(b.model->row_word(0, b.model->hash(0, key)) == 0);

  // Responses to requests counted before the reset are stale
  const Result stale = b.respond(key, before.decision.tag);
  EXPECT_EQ(stale.trace.outcome, int(kStaleGen));
  EXPECT_EQ(b.model->load(before.trace.worker), 0u);

  b.start(false);
  EXPECT_EQ(b.model->generation(0), 2);

  // A pin reset clears generations and configuration
  b.start(true);
  EXPECT_EQ(b.model->generation(0), 0);
  EXPECT_EQ(b.read_reg(kRegThreshold), 64u);
  EXPECT_EQ(b.read_reg(uint16_t(kRegWorkerCfg + 3)), 0x101u);

  // The pin low in any cycle of a longer reset counts as a pin reset
  b.reset(true, 1);
  b.reset(false, 3);
  b.run_to_frame(12);
  EXPECT_EQ(b.model->generation(0), 0);

  // Eight soft resets wrap the generation
  for (int i = 0; i < 8; ++i) {
    b.reset(false, 1);
    b.run(1);
  }
  EXPECT_EQ(b.model->generation(5), 0);
}

// ============================================================================
// Error correction
// ============================================================================

void test_ecc_on_lookup(Check& check) {
  Bench b;
  b.start();
  const uint64_t key = test_key(150);
  const Result placed = b.request(key);
  const int row = b.model->hash(0, key);
  const Word128 clean = b.model->row_word(0, row);

  const int bits[] = {40, kParityBit, 102, 0, 99};
  for (int i = 0; i < 5; ++i) {
    b.model->flip(0, row, bits[i]);
    const Result r = b.request(key);
    EXPECT_EQ(r.trace.outcome, int(kHit));
    EXPECT_EQ(r.trace.flags, 1);
    EXPECT_EQ(r.trace.worker, placed.trace.worker);
    EXPECT(b.model->row_word(0, row) != clean);
    EXPECT_EQ(b.model->counter(kCntEccCorrected), uint32_t(i + 1));
    EXPECT_EQ(secded_decode(b.model->row_word(0, row)).status == CheckStatus::kClean, true);
  }

  // Double error: the row reads as empty and takes the new entry, held
  b.model->flip(0, row, 3);
  b.model->flip(0, row, 50);
  const Result lost = b.request(key);
  EXPECT_EQ(lost.trace.outcome, int(kNew));
  EXPECT_EQ(lost.trace.flags, 2);
  EXPECT_EQ(lost.trace.pin_epoch, 0);
  EXPECT_EQ(b.model->counter(kCntEccUncorrect), 1u);
  EXPECT_EQ(b.row_entry(0, row).key, key);
  EXPECT_EQ(b.row_entry(0, row).pin_epoch, 0);
  EXPECT_EQ(b.row_entry(0, row).current, 0u);

  // Uncorrectable row not replaced is written back invalid
  const uint64_t other = test_key(151);
  const int other_row1 = b.model->hash(1, other);
  b.model->flip(1, other_row1, 7);
  b.model->flip(1, other_row1, 8);
  const Result r = b.request(other);
  EXPECT_EQ(r.trace.flags, 2);
  EXPECT(b.model->row_word(1, other_row1) == 0);
}

void test_ecc_on_sweep(Check& check) {
  Bench b;
  b.start();
  const int row = 200;
  b.model->flip(1, row, 10);
  b.model->flip(1, row, 11);
  b.model->flip(0, row + 1, 60);
  const size_t traces = b.traces.size();
  b.run_to_frame(row + 30);

  EXPECT(b.model->row_word(1, row) == 0);
  EXPECT(b.model->row_word(0, row + 1) == 0);
  EXPECT_EQ(b.model->counter(kCntEccUncorrect), 1u);
  EXPECT_EQ(b.model->counter(kCntEccCorrected), 1u);
  int records = 0;
  for (size_t i = traces; i < b.traces.size(); ++i) {
    const TraceRecord& record = b.traces[i].record;
    if (record.kind != kTraceSweep) continue;
    ++records;
    EXPECT_EQ(record.outcome, 2);
    EXPECT_EQ(record.flags, 2);
    EXPECT_EQ(record.digest, row);
  }
  EXPECT_EQ(records, 1);
}

// ============================================================================
// Traffic
// ============================================================================

void test_storm_audit(Check& check) {
  Bench b;
  b.start();
  b.write_reg(kRegThreshold, 0xFFFF);

  const int sessions = 5000;
  for (int i = 0; i < sessions; ++i) b.offer(b.make_request(test_key(10000 + i), i % 8));
  const size_t first = b.decisions.size();
  b.settle();
  EXPECT_EQ(b.decisions.size(), first + sessions);

  std::vector<int> workers(sessions);
  int stashed = 0;
  for (int i = 0; i < sessions; ++i) {
    const Result& r = b.decisions[first + i];
    EXPECT(r.trace.outcome == kNew || r.trace.outcome == kNewStash);
    stashed += r.trace.outcome == kNewStash;
    workers[i] = r.trace.worker;
  }
  EXPECT(stashed > 0);

  // Every session sits once at one of its own rows or in the stash
  std::set<uint64_t> seen;
  uint32_t valid = 0;
  for (int w = 0; w < kWays; ++w) {
    for (int row = 0; row < kRows; ++row) {
      const Entry entry = b.row_entry(w, row);
      if (!entry.valid) continue;
      ++valid;
      EXPECT_EQ(b.model->hash(w, entry.key), row);
      EXPECT(seen.insert(entry.key).second);
    }
  }
  for (int s = 0; s < kStashSlots; ++s) {
    const Entry entry = b.stash_entry(s);
    if (!entry.valid) continue;
    ++valid;
    EXPECT(seen.insert(entry.key).second);
  }
  EXPECT_EQ(valid, uint32_t(sessions));
  EXPECT_EQ(b.model->occupancy(), uint32_t(sessions));
  EXPECT(b.model->counter(kCntMoverSteps) > 0);

  // Lookups racing the mover find every session on its own worker
  const size_t second = b.decisions.size();
  for (int i = 0; i < sessions; ++i) b.offer(b.make_request(test_key(10000 + i)));
  b.settle();
  for (int i = 0; i < sessions; ++i) {
    const Result& r = b.decisions[second + i];
    EXPECT_EQ(r.trace.outcome, int(kHit));
    EXPECT_EQ(r.trace.worker, workers[i]);
  }
}

// Finds a key in its own rows or the stash
bool locate(const Bench& b, uint64_t key, Entry& found) {
  for (int w = 0; w < kWays; ++w) {
    const Entry entry = b.row_entry(w, b.model->hash(w, key));
    if (entry.valid && entry.key == key) {
      found = entry;
      return true;
    }
  }
  for (int s = 0; s < kStashSlots; ++s) {
    const Entry entry = b.stash_entry(s);
    if (entry.valid && entry.key == key) {
      found = entry;
      return true;
    }
  }
  return false;
}

void test_random_traffic(Check& check) {
  Bench b;
  b.start();
  b.write_reg(kRegEpochFrames, 16777215);
  b.write_reg(kRegThreshold, 3);
  b.write_reg(kRegKickLimit, 3);

  struct Shadow {
    bool     present;
    uint32_t current;
    uint32_t older;
    int      pin_epoch;
    int      worker;
  };
  const int sessions = 300;
  std::vector<Shadow> shadow(sessions, Shadow{false, 0, 0, 0, 0});
  std::vector<std::pair<int, uint16_t>> outstanding;
  uint64_t random = 0x1234;
  const auto next = [&random]() {
    random = session_key(random, 7);
    return random;
  };

  // Counting rules restated: a held entry counts nothing, and a count at
  // the limit holds the entry
  const auto idle = [](const Shadow& state) {
    return state.pin_epoch != 0 && state.current == 0 && state.older == 0;
  };
  const auto counted_label = [](Shadow& state) {
    if (state.pin_epoch == 0) return 0;
    if (state.current == kCountLimit) {
      state.pin_epoch = 0;
      state.current = 0;
      state.older = 0;
      return 0;
    }
    ++state.current;
    return state.pin_epoch;
  };

  int decided = 0;
  int moves = 0;
  int repins = 0;
  int spills = 0;
  int holds = 0;
  std::deque<int> pending;
  const int frames = 30000;
  for (int frame = 0; frame < frames + 4; ++frame) {
    // Port flaps and overload now and then
    if (frame % 2000 == 1000) b.inputs.port_up = uint8_t(0xFF & ~(1u << (next() % 8)));
    if (frame % 2000 == 1300) b.inputs.port_up = 0xFF;
    if (frame % 3000 == 500) b.inputs.port_overload = uint8_t(1u << (next() % 8));
    if (frame % 3000 == 900) b.inputs.port_overload = 0;

    // One operation in every frame, responses for held requests about half the time
    const uint64_t choice = next();
    if (frame >= frames) {
    } else if (!outstanding.empty() && (choice & 1)) {
      const size_t index = size_t((choice >> 8) % outstanding.size());
      const std::pair<int, uint16_t> held = outstanding[index];
      outstanding.erase(outstanding.begin() + long(index));
      b.offer(b.make_response(test_key(50000 + held.first), held.second));
      pending.push_back(held.first);
    } else {
      const int session = int((choice >> 8) % sessions);
      b.offer(b.make_request(test_key(50000 + session), int(choice >> 40) & 7));
      pending.push_back(session);
    }

    for (int cycle = 0; cycle < kFrameSlots; ++cycle) {
      b.step();
      if (!b.outputs.dec_valid) continue;
      const Result& r = b.decisions.back();
      const int session = pending.front();
      pending.pop_front();
      Shadow& state = shadow[session];
      ++decided;

      if (!r.decision.response) {
        int label = -1;
        switch (r.trace.outcome) {
          case kNew:
          case kNewStash:
            EXPECT(!state.present);
            state = Shadow{true, 1, 0, 1, r.trace.worker};
            label = 1;
            break;
          case kHit:
          case kPinnedFull:
            EXPECT_EQ(r.trace.worker, state.worker);
            label = counted_label(state);
            break;
          case kSpill:
            EXPECT(r.trace.worker != state.worker);
            EXPECT(!idle(state));
            label = counted_label(state);
            ++spills;
            break;
          case kMove:
            EXPECT(idle(state));
            state.current = 1;
            state.worker = r.trace.worker;
            label = state.pin_epoch;
            ++moves;
            break;
          case kRepin:
            if (idle(state)) {
              state.current = 1;
            } else {
              state.pin_epoch = 0;
              state.current = 0;
              state.older = 0;
              ++holds;
            }
            state.worker = r.trace.worker;
            label = state.pin_epoch;
            ++repins;
            break;
          case kNoWorker:
            break;
          default:
            EXPECT(r.trace.outcome != kInsertFail);
            break;
        }
        if (label >= 0) EXPECT_EQ(unpack_tag(r.decision.tag).pin_epoch, label);
        if (r.decision.action == kActionToWorker) outstanding.push_back({session, r.decision.tag});
      } else {
        const RouteTag tag = unpack_tag(r.decision.tag);
        const int previous = state.pin_epoch == 1 ? 3 : state.pin_epoch - 1;
        if (r.trace.outcome == kCounted) {
          EXPECT(state.present);
          EXPECT(state.pin_epoch != 0);
          EXPECT(tag.pin_epoch == state.pin_epoch || tag.pin_epoch == previous);
          uint32_t& count = tag.pin_epoch == state.pin_epoch ? state.current : state.older;
          if (count != 0 && count != kCountUnknown) --count;
        } else if (r.trace.outcome == kOldPin) {
          EXPECT(state.pin_epoch == 0 || (tag.pin_epoch != state.pin_epoch && tag.pin_epoch != previous));
        } else if (r.trace.outcome == kNoSession) {
          EXPECT(!state.present);
        }
      }

      // The entry matches the shadow after every decision
      Entry entry = Entry();
      const bool found = locate(b, test_key(50000 + session), entry);
      EXPECT_EQ(found, state.present);
      if (found) {
        EXPECT_EQ(entry.current, state.current);
        EXPECT_EQ(entry.older, state.older);
        EXPECT_EQ(entry.pin_epoch, state.pin_epoch);
        EXPECT_EQ(entry.worker, state.worker);
      }
    }

    // Loads are the sums of their period counts
    if (frame % 500 == 0) {
      for (int w = 0; w < kWorkers; ++w) {
        uint32_t sum = 0;
        for (int p = 0; p < kPeriods; ++p) sum += b.model->period_count(w, p);
        EXPECT_EQ(b.model->load(w), sum);
      }
    }
  }

  // Occupancy against a full audit
  uint32_t valid = 0;
  for (int w = 0; w < kWays; ++w)
    for (int row = 0; row < kRows; ++row) valid += b.row_entry(w, row).valid;
  for (int s = 0; s < kStashSlots; ++s) valid += b.stash_entry(s).valid;
  uint32_t present = 0;
  for (const Shadow& state : shadow) present += state.present;
  EXPECT_EQ(valid, present);
  EXPECT_EQ(b.model->occupancy(), present);
  EXPECT(moves > 0);
  EXPECT(repins > 0);
  EXPECT(spills > 0);
  EXPECT(holds > 0);
  EXPECT_EQ(decided, frames);
  EXPECT(pending.empty());
}

void test_operation_order(Check& check) {
  Bench b;
  b.start();

  // Back to back: the second request hits the first one's entry
  const uint64_t key = test_key(160);
  b.offer(b.make_request(key));
  b.offer(b.make_request(key));
  const size_t first = b.decisions.size();
  b.settle();
  EXPECT_EQ(b.decisions[first].trace.outcome, int(kNew));
  EXPECT_EQ(b.decisions[first + 1].trace.outcome, int(kHit));
  EXPECT_EQ(b.decisions[first + 1].issue_cycle - b.decisions[first].issue_cycle, 4u);
  EXPECT_EQ(b.row_entry(0, b.model->hash(0, key)).current, 2u);

  // A response decided before its request's insert finds no session
  const uint64_t other = test_key(161);
  RouteTag tag = RouteTag();
  tag.worker = 3;
  b.offer(b.make_response(other, pack_tag(tag)));
  b.offer(b.make_request(other));
  const size_t next = b.decisions.size();
  b.settle();
  EXPECT_EQ(b.decisions[next].trace.outcome, int(kNoSession));
  EXPECT_EQ(b.decisions[next + 1].trace.outcome, int(kNew));
}

// ============================================================================
// Capacity weights and spill limits
// ============================================================================

uint32_t worker_config(int worker, bool enabled, int weight) {
  return (enabled ? 1u : 0u) | (uint32_t(worker / 8) << 4) | (uint32_t(weight) << 8);
}

// Leaves only the workers of the mask enabled, at weight 1
void enable_only(Bench& b, uint64_t mask) {
  for (int w = 0; w < kWorkers; ++w)
    if (!((mask >> w) & 1)) b.write_reg(uint16_t(kRegWorkerCfg + w), worker_config(w, false, 1));
  b.run_frames(4);
}

// Raises the load of a worker by hits on a session pinned to it
void raise_load(Bench& b, int worker, uint32_t requests, uint64_t key) {
  b.write_row(0, b.model->hash(0, key),
              make_entry(key, worker, 0, b.model->epoch(), 1, b.model->generation(worker)));
  for (uint32_t i = 0; i < requests; ++i) b.request(key);
}

// New session decided in a frame whose first candidate is the given worker
Result session_with_first(Bench& b, uint64_t mask, int first, uint64_t key) {
  uint32_t frame = b.frame() + 2;
  while (draw_candidates(mask, frame_draw(kDrawSeedDefault, frame)).first != first) ++frame;
  b.run_to_frame(frame);
  return b.request(key);
}

void test_weighted_choice(Check& check) {
  const int a = 20;
  const int c = 45;
  const uint64_t mask = (uint64_t(1) << a) | (uint64_t(1) << c);

  // Loads and weights of a and c, and the expected worker with a or c first.
  // Ties keep the first candidate.
  struct Case {
    uint32_t load_a, load_c;
    int      weight_a, weight_c;
    int      a_first, c_first;
  };
  const Case cases[] = {
      {3, 2, 1, 1, c, c},     // equal weights, strictly lower load
      {2, 2, 1, 1, a, c},     // equal weights, equal loads
      {4, 2, 2, 1, a, c},     // 4 x 1 against 2 x 2
      {5, 2, 2, 1, c, c},     // 2.5 per unit against 2
      {3, 2, 2, 1, a, a},     // 1.5 per unit against 2, release 1 takes c
      {14, 1, 15, 1, a, a},   // 14 / 15 against 1
      {15, 1, 15, 1, a, c},   // 15 / 15 against 1
      {4, 5, 3, 3, a, a},     // equal weights above 1
      {5, 5, 3, 3, a, c},
  };

  uint64_t index = 0;
  for (const Case& test : cases) {
    for (int order = 0; order < 2; ++order) {
      Bench b;
      b.start();
      b.write_reg(kRegThreshold, 0xFFFF);
      enable_only(b, mask);
      b.write_reg(uint16_t(kRegWorkerCfg + a), worker_config(a, true, test.weight_a));
      b.write_reg(uint16_t(kRegWorkerCfg + c), worker_config(c, true, test.weight_c));
      raise_load(b, a, test.load_a, test_key(3000 + index++));
      raise_load(b, c, test.load_c, test_key(3000 + index++));
      EXPECT_EQ(b.model->load(a), test.load_a);
      EXPECT_EQ(b.model->load(c), test.load_c);

      const int first = order == 0 ? a : c;
      const Result r = session_with_first(b, mask, first, test_key(3000 + index++));
      EXPECT_EQ(r.trace.outcome, int(kNew));
      EXPECT_EQ(r.trace.worker, order == 0 ? test.a_first : test.c_first);
    }
  }
}

void test_weighted_spill_draw(Check& check) {
  Bench b;
  b.start();
  const int pinned = 3;
  const int a = 30;
  const int c = 50;
  const uint64_t mask = (uint64_t(1) << pinned) | (uint64_t(1) << a) | (uint64_t(1) << c);
  enable_only(b, mask);
  b.write_reg(kRegThreshold, 0xFFFF);
  b.write_reg(uint16_t(kRegWorkerCfg + a), worker_config(a, true, 4));
  raise_load(b, a, 6, test_key(3100));
  raise_load(b, c, 2, test_key(3101));

  // Pinned worker full, two candidates left after removing it
  const uint64_t key = test_key(3102);
  raise_load(b, pinned, 1, key);
  b.write_reg(kRegThreshold, 1);
  uint32_t frame = b.frame() + 2;
  for (;; ++frame) {
    const Candidates drawn = draw_candidates(mask, frame_draw(kDrawSeedDefault, frame));
    if (drawn.first != pinned && drawn.second != pinned && drawn.first == c) break;
  }
  b.run_to_frame(frame);
  const Result r = b.request(key);
  EXPECT_EQ(r.trace.outcome, int(kSpill));
  EXPECT_EQ(r.trace.worker, a);
}

void test_weight_register(Check& check) {
  Bench b;
  b.start();
  EXPECT_EQ(b.model->weight(12), 1);
  EXPECT_EQ(b.read_reg(uint16_t(kRegWorkerCfg + 12)), 0x111u);

  b.write_reg(uint16_t(kRegWorkerCfg + 12), 0x011);
  EXPECT_EQ(b.model->weight(12), 1);
  EXPECT_EQ(b.read_reg(uint16_t(kRegWorkerCfg + 12)), 0x111u);
  b.write_reg(uint16_t(kRegWorkerCfg + 12), 0x7A11);
  EXPECT_EQ(b.model->weight(12), 10);
  EXPECT_EQ(b.read_reg(uint16_t(kRegWorkerCfg + 12)), 0xA11u);
  b.write_reg(uint16_t(kRegWorkerCfg + 12), 0xF000);
  EXPECT_EQ(b.model->weight(12), 1);
  EXPECT_EQ(b.read_reg(uint16_t(kRegWorkerCfg + 12)), 0x100u);

  // Kept through an engine reset, cleared by the pin
  b.write_reg(uint16_t(kRegWorkerCfg + 12), 0x511);
  b.start(false);
  EXPECT_EQ(b.model->weight(12), 5);
  b.start(true);
  EXPECT_EQ(b.model->weight(12), 1);
}

void test_spill_limit_product(Check& check) {
  Bench b;
  b.start();
  const struct { uint32_t threshold; int weight; uint32_t limit; } cases[] = {
      {4368, 15, 65520}, {4369, 15, 65535}, {4370, 15, 65535}, {5000, 15, 65535},
      {65535, 1, 65535}, {65535, 2, 65535}, {0, 7, 0},         {300, 3, 900},
  };
  for (const auto& test : cases) {
    b.write_reg(uint16_t(kRegWorkerCfg + 40), worker_config(40, true, test.weight));
    b.write_reg(kRegThreshold, test.threshold);
    b.run(2 * kWorkers);
    EXPECT_EQ(b.model->spill_limit(40), test.limit);
    EXPECT_EQ(b.model->spill_limit(41), test.threshold);
  }

  // Spill at exactly THRESHOLD x w
  b.write_reg(kRegThreshold, 2);
  b.write_reg(uint16_t(kRegWorkerCfg + 40), worker_config(40, true, 3));
  b.run(2 * kWorkers);
  const uint64_t key = test_key(3200);
  b.write_row(0, b.model->hash(0, key), make_entry(key, 40, 0, b.model->epoch(), 1));
  for (int i = 0; i < 6; ++i) EXPECT_EQ(b.request(key).trace.outcome, int(kHit));
  EXPECT_EQ(b.model->load(40), 6u);
  const Result spilled = b.request(key);
  EXPECT_EQ(spilled.trace.outcome, int(kSpill));
  EXPECT(spilled.trace.worker != 40);
}

void test_walk_schedule(Check& check) {
  Bench b;
  b.start();
  for (int w = 0; w < kWorkers; ++w) EXPECT_EQ(b.model->spill_limit(w), kThresholdDefault);

  // A weight write reaches the limit at the first visit after it, visible
  // two cycles after the visit
  const HostResult weight = b.host(Bench::register_access(true, uint16_t(kRegWorkerCfg + 30),
                                                          worker_config(30, true, 3)));
  while (b.model->spill_limit(30) == kThresholdDefault) b.step();
  const uint64_t visit = b.now() - 2;
  EXPECT_EQ(visit % kWorkers, 30u);
  EXPECT(visit > weight.decide_cycle);
  EXPECT(visit <= weight.decide_cycle + kWorkers);
  EXPECT_EQ(b.model->spill_limit(30), 192u);

  // THRESHOLD written so that its decision cycle visits worker 13
  b.write_reg(uint16_t(kRegWorkerCfg + 13), worker_config(13, true, 2));
  b.write_reg(uint16_t(kRegWorkerCfg + 17), worker_config(17, true, 2));
  b.run(2 * kWorkers);
  EXPECT_EQ(b.model->spill_limit(13), 128u);
  uint32_t frame = b.frame() + 1;
  while ((uint64_t(kInitCycles) + 4 * frame + 2 + kDecideDistance) % kWorkers != 13) ++frame;
  b.run_to_frame(frame);
  const HostResult threshold = b.host(Bench::register_access(true, kRegThreshold, 20));
  const uint64_t written = threshold.decide_cycle;
  EXPECT_EQ(written % kWorkers, 13u);
  EXPECT_EQ(b.now(), written + 1);
  EXPECT_EQ(b.model->spill_limit(0), 64u);

  // Weight 1 workers at once, from the write's cycle + 2
  b.step();
  for (int w = 0; w < kWorkers; ++w) {
    if (w == 13 || w == 17 || w == 30) continue;
    EXPECT_EQ(b.model->spill_limit(w), 20u);
  }
  EXPECT_EQ(b.model->spill_limit(17), 128u);
  EXPECT_EQ(b.model->spill_limit(30), 192u);

  // Worker 17 at its visit four cycles later, worker 13 a walk later
  // because the load took the place of its visit
  while (b.now() < written + 5) b.step();
  EXPECT_EQ(b.model->spill_limit(17), 128u);
  b.step();
  EXPECT_EQ(b.model->spill_limit(17), 40u);
  while (b.now() < written + 2 + kWorkers - 1) b.step();
  EXPECT_EQ(b.model->spill_limit(13), 128u);
  b.step();
  EXPECT_EQ(b.model->spill_limit(13), 40u);
  EXPECT_EQ(b.model->spill_limit(30), 60u);

  // The engine reset sets every limit to 64, the walk reloads them
  b.reset(false);
  for (int w = 0; w < kWorkers; ++w) EXPECT_EQ(b.model->spill_limit(w), 64u);
  b.run(kInitCycles);
  EXPECT_EQ(b.model->spill_limit(13), 40u);
  EXPECT_EQ(b.model->spill_limit(0), 20u);
}

// A retire lowers a candidate's load in the slot 0 cycle, and a draw decided
// later in that frame reads the lowered load
void test_draw_after_retire(Check& check) {
  Bench b;
  b.start();
  const uint64_t mask = (uint64_t(1) << 5) | (uint64_t(1) << 9);
  enable_only(b, mask);
  b.write_reg(kRegThreshold, 0xFFFF);
  b.write_reg(kRegEpochFrames, 8);
  b.write_reg(kRegRespTimeout, 127);
  EXPECT_EQ((b.model->epoch() >> 5) & 3, 0);

  // 30 of worker 5's load in period 0, 10 more and worker 9's 20 in period 1
  raise_load(b, 5, 30, test_key(3300));
  while (((b.model->epoch() >> 5) & 3) != 1) b.run_frames(8);
  raise_load(b, 5, 10, test_key(3300));
  raise_load(b, 9, 20, test_key(3301));
  EXPECT_EQ(b.model->period_count(5, 0), 30u);

  // Period 3 retires period 0, worker 5 in the slot 0 cycle of its frame + 7
  while (b.model->epoch() != 96) b.step();
  const uint32_t start = b.model->frame();
  b.run_to_frame(start + 5);
  EXPECT_EQ(b.model->load(5), 40u);
  EXPECT_EQ(b.model->load(9), 20u);
  b.offer(b.make_request(test_key(3302)));
  b.offer(b.make_request(test_key(3303)));
  const size_t first = b.decisions.size();
  b.settle();
  const Result before = b.decisions[first];
  const Result after = b.decisions[first + 1];
  EXPECT_EQ(before.trace.timestamp, start + 5);
  EXPECT_EQ(after.trace.timestamp, start + 6);
  EXPECT_EQ(before.trace.worker, 9);
  EXPECT_EQ(after.trace.worker, 5);
  EXPECT_EQ(b.model->period_count(5, 0), 0u);
  EXPECT_EQ(b.model->load(5), 11u);
  EXPECT_EQ(b.model->load(9), 21u);
}

// ============================================================================
// Session counts and quotas
// ============================================================================

uint32_t valid_entries(const Bench& b, int client) {
  uint32_t count = 0;
  for (int w = 0; w < kWays; ++w) {
    for (int row = 0; row < kRows; ++row) {
      const DecodedWord decoded = secded_decode(b.model->row_word(w, row));
      const Entry entry = unpack_entry(decoded.data);
      if (decoded.status != CheckStatus::kUncorrectable && entry.valid && entry.client == client) ++count;
    }
  }
  for (int s = 0; s < kStashSlots; ++s) {
    const Entry entry = b.stash_entry(s);
    if (entry.valid && entry.client == client) ++count;
  }
  return count;
}

void test_quota_outcome(Check& check) {
  Bench b;
  b.start();
  EXPECT_EQ(b.read_reg(uint16_t(kRegSessionQuota + 3)), kSessionQuotaDefault);
  b.write_reg(uint16_t(kRegSessionQuota + 3), 3);
  EXPECT_EQ(b.read_reg(uint16_t(kRegSessionQuota + 3)), 3u);
  EXPECT_EQ(b.request(test_key(3400), 3).trace.outcome, int(kNew));
  EXPECT_EQ(b.request(test_key(3401), 3).trace.outcome, int(kNew));
  EXPECT_EQ(b.read_reg(uint16_t(kRegSessions + 3)), 2u);

  // Two new sessions back to back, one below the quota
  const uint64_t refused_key = test_key(3403);
  b.offer(b.make_request(test_key(3402), 3));
  b.offer(b.make_request(refused_key, 3));
  const size_t first = b.decisions.size();
  std::vector<uint32_t> loads(kWorkers);
  b.run(kDecideDistance + 2);
  for (int w = 0; w < kWorkers; ++w) loads[w] = b.model->load(w);
  b.settle();
  EXPECT_EQ(b.decisions[first].trace.outcome, int(kNew));
  const Result refused = b.decisions[first + 1];
  EXPECT_EQ(refused.trace.outcome, int(kQuota));
  EXPECT_EQ(b.model->sessions(3), 3u);

  // Dispatched with pin epoch 0 and no entry
  const RouteTag tag = unpack_tag(refused.decision.tag);
  EXPECT_EQ(refused.decision.action, int(kActionToWorker));
  EXPECT_EQ(refused.decision.egress, tag.worker / 8);
  EXPECT_EQ(tag.pin_epoch, 0);
  EXPECT_EQ(tag.port, 3);
  EXPECT_EQ(tag.generation, b.model->generation(tag.worker));
  EXPECT_EQ(refused.trace.kind, int(kTraceRequest));
  EXPECT_EQ(refused.trace.worker, tag.worker);
  EXPECT_EQ(refused.trace.pin_epoch, 0);
  EXPECT_EQ(refused.trace.port, 3);
  EXPECT_EQ(refused.trace.digest, key_digest(refused_key));
  EXPECT_EQ(b.model->load(tag.worker), loads[tag.worker] + 1);
  Entry entry;
  EXPECT(!locate(b, refused_key, entry));
  EXPECT_EQ(b.model->occupancy(), 3u);

  // Counters, and no insert failure latched
  EXPECT_EQ(b.read_reg(kRegCounters + kCntRequests), 4u);
  EXPECT_EQ(b.read_reg(kRegCounters + kCntInserts), 3u);
  EXPECT_EQ(b.read_reg(kRegCounters + kCntInsertFails), 0u);
  EXPECT_EQ(b.read_reg(uint16_t(kRegCounters + kCntQuotaRefused + 3)), 1u);
  EXPECT_EQ(b.read_reg(uint16_t(kRegCounters + kCntQuotaRefused + 2)), 0u);
  EXPECT_EQ(b.read_reg(0x0427), 1u);
  EXPECT_EQ(b.read_reg(kRegFirstFailFill), 0u);

  // Other ports and hits go on
  EXPECT_EQ(b.request(test_key(3404), 4).trace.outcome, int(kNew));
  EXPECT_EQ(b.request(test_key(3400), 3).trace.outcome, int(kHit));
  EXPECT_EQ(b.request(test_key(3400), 5).trace.outcome, int(kHit));

  // The refused request's response never counts against a later entry
  b.write_reg(uint16_t(kRegSessionQuota + 3), 10);
  const Result inserted = b.request(refused_key, 3);
  EXPECT_EQ(inserted.trace.outcome, int(kNew));
  EXPECT_EQ(b.respond(refused_key, refused.decision.tag).trace.outcome, int(kOldPin));
  EXPECT_EQ(b.model->sessions(3), 4u);
  EXPECT_EQ(b.model->sessions(4), 1u);
}

void test_quota_lowered(Check& check) {
  Bench b;
  b.start();
  for (int i = 0; i < 3; ++i) EXPECT_EQ(b.request(test_key(3500 + i), 6).trace.outcome, int(kNew));
  b.write_reg(uint16_t(kRegSessionQuota + 6), 1);

  // Nothing evicted, new sessions refused, pinned sessions served
  EXPECT_EQ(b.read_reg(uint16_t(kRegSessions + 6)), 3u);
  EXPECT_EQ(b.model->occupancy(), 3u);
  EXPECT_EQ(b.request(test_key(3503), 6).trace.outcome, int(kQuota));
  EXPECT_EQ(b.request(test_key(3501), 6).trace.outcome, int(kHit));
  EXPECT_EQ(valid_entries(b, 6), 3u);

  // Fifteen bits, a pin reset restores 32,767
  b.write_reg(uint16_t(kRegSessionQuota + 6), 0xFFFFFFFF);
  EXPECT_EQ(b.read_reg(uint16_t(kRegSessionQuota + 6)), 0x7FFFu);
  b.write_reg(uint16_t(kRegSessionQuota + 6), 0);
  EXPECT_EQ(b.request(test_key(3504), 6).trace.outcome, int(kQuota));
  b.start(true);
  EXPECT_EQ(b.read_reg(uint16_t(kRegSessionQuota + 6)), kSessionQuotaDefault);
}

void test_quota_eviction(Check& check) {
  Bench b;
  b.start();
  b.write_reg(uint16_t(kRegSessionQuota + 2), 1);
  const uint64_t key = test_key(3600);
  const Result placed = b.request(key, 2);
  EXPECT_EQ(placed.trace.outcome, int(kNew));
  EXPECT_EQ(b.respond(key, placed.decision.tag).trace.outcome, int(kCounted));
  EXPECT_EQ(b.request(test_key(3601), 2).trace.outcome, int(kQuota));

  // Idle eviction by the sweeper frees the quota
  b.write_reg(kRegEpochFrames, 1);
  b.write_reg(kRegIdleLimit, 2);
  const uint32_t evictions = b.model->counter(kCntEvictions);
  for (int i = 0; i < 3 * kRows && b.model->sessions(2) != 0; ++i) b.run_frames(1);
  EXPECT_EQ(b.model->sessions(2), 0u);
  EXPECT_EQ(b.model->counter(kCntEvictions), evictions + 1);
  EXPECT_EQ(b.model->occupancy(), 0u);
  EXPECT_EQ(b.request(test_key(3601), 2).trace.outcome, int(kNew));
  EXPECT_EQ(b.model->sessions(2), 1u);
}

void test_sessions_stash_and_mover(Check& check) {
  Bench b;
  b.start();
  b.write_reg(kRegKickLimit, 0);
  const uint64_t key = test_key(3700);
  const Entry first = make_entry(test_key(3701), 3, 0, 0, 1, 0, 1);
  const Entry second = make_entry(test_key(3702), 4, 0, 0, 1, 0, 2);
  b.write_row(0, b.model->hash(0, key), first);
  b.write_row(1, b.model->hash(1, key), second);
  EXPECT_EQ(b.model->sessions(1), 1u);
  EXPECT_EQ(b.model->sessions(2), 1u);

  // NEW_STASH counts the new session, the displaced entry keeps its client
  EXPECT_EQ(b.request(key, 5).trace.outcome, int(kNewStash));
  EXPECT_EQ(unpack_entry(b.model->stash(0).data).client, 1);
  EXPECT_EQ(b.model->sessions(1), 1u);
  EXPECT_EQ(b.model->sessions(2), 1u);
  EXPECT_EQ(b.model->sessions(5), 1u);
  EXPECT_EQ(b.model->occupancy(), 3u);

  // Mover steps change no count
  b.write_reg(kRegKickLimit, 8);
  const uint32_t steps = b.model->counter(kCntMoverSteps);
  b.run_frames(8);
  EXPECT(b.model->counter(kCntMoverSteps) > steps);
  EXPECT(!test128(b.model->stash(0).data, 99));
  Entry moved;
  EXPECT(locate(b, first.key, moved));
  EXPECT_EQ(moved.client, 1);
  EXPECT_EQ(b.model->sessions(1), 1u);
  EXPECT_EQ(b.model->sessions(2), 1u);
  EXPECT_EQ(b.model->sessions(5), 1u);
  for (int p = 0; p < kPorts; ++p) EXPECT_EQ(b.model->sessions(p), valid_entries(b, p));
}

void test_sessions_host_writes(Check& check) {
  Bench b;
  b.start();
  b.write_reg(kRegKickLimit, 0);

  // Ways
  b.write_row(0, 100, make_entry(test_key(3800), 1, 0, 0, 1, 0, 6));
  EXPECT_EQ(b.model->sessions(6), 1u);
  b.write_row(0, 100, make_entry(test_key(3801), 1, 0, 0, 1, 0, 2));
  EXPECT_EQ(b.model->sessions(6), 0u);
  EXPECT_EQ(b.model->sessions(2), 1u);
  b.write_row(0, 100, Entry());
  EXPECT_EQ(b.model->sessions(2), 0u);

  // Stash
  b.write_stash(4, make_entry(test_key(3802), 1, 0, 0, 1, 0, 4), 1);
  EXPECT_EQ(b.model->sessions(4), 1u);
  b.write_stash(4, make_entry(test_key(3803), 1, 0, 0, 1, 0, 7), 1);
  EXPECT_EQ(b.model->sessions(4), 0u);
  EXPECT_EQ(b.model->sessions(7), 1u);
  b.write_stash(4, Entry(), 0);
  EXPECT_EQ(b.model->sessions(7), 0u);

  // An uncorrectable row is replaced as empty, its client stays counted
  b.write_row(1, 200, make_entry(test_key(3804), 1, 0, 0, 1, 0, 3));
  b.model->flip(1, 200, 10);
  b.model->flip(1, 200, 60);
  b.write_row(1, 200, make_entry(test_key(3805), 1, 0, 0, 1, 0, 5));
  EXPECT_EQ(b.model->sessions(3), 1u);
  EXPECT_EQ(b.model->sessions(5), 1u);
  EXPECT_EQ(b.read_reg(uint16_t(kRegSessions + 3)), 1u);
  EXPECT_EQ(valid_entries(b, 3), 0u);
}

void test_quota_after_double_error(Check& check) {
  Bench b;
  b.start();
  b.write_reg(uint16_t(kRegSessionQuota + 3), 3);
  const uint64_t lost_key = test_key(3900);
  EXPECT_EQ(b.request(lost_key, 3).trace.outcome, int(kNew));
  EXPECT_EQ(b.request(test_key(3901), 3).trace.outcome, int(kNew));

  // The session's row is lost and its next request inserts it again
  const int row = b.model->hash(0, lost_key);
  b.model->flip(0, row, 4);
  b.model->flip(0, row, 77);
  const Result again = b.request(lost_key, 3);
  EXPECT_EQ(again.trace.outcome, int(kNew));
  EXPECT_EQ(again.trace.flags, 2);
  EXPECT_EQ(b.model->counter(kCntEccUncorrect), 1u);
  EXPECT_EQ(b.model->sessions(3), 3u);
  EXPECT_EQ(valid_entries(b, 3), 2u);

  // Refused below the quota by valid entries
  EXPECT_EQ(b.request(test_key(3902), 3).trace.outcome, int(kQuota));

  // An engine reset clears the count and keeps the quota
  b.start(false);
  EXPECT_EQ(b.model->sessions(3), 0u);
  EXPECT_EQ(b.read_reg(uint16_t(kRegSessionQuota + 3)), 3u);
  for (int i = 0; i < 3; ++i) EXPECT_EQ(b.request(test_key(3903 + i), 3).trace.outcome, int(kNew));
  EXPECT_EQ(b.request(test_key(3906), 3).trace.outcome, int(kQuota));
  EXPECT_EQ(b.model->sessions(3), valid_entries(b, 3));
}

// ============================================================================
// Runner
// ============================================================================

struct TestCase {
  const char* name;
  void (*run)(Check&);
};

const TestCase kTests[] = {
    {"secded_layout", test_secded_layout},
    {"secded_single_errors", test_secded_single_errors},
    {"secded_double_errors", test_secded_double_errors},
    {"xorshift_and_matrix", test_xorshift_and_matrix},
    {"hash_seed_shadow", test_hash_seed_shadow},
    {"draw_reduction", test_draw_reduction},
    {"draw_in_engine", test_draw_in_engine},
    {"request_new_and_hit", test_request_new_and_hit},
    {"request_way1_and_stash", test_request_way1_and_stash},
    {"insert_fail", test_insert_fail},
    {"request_spill", test_request_spill},
    {"request_move", test_request_move},
    {"request_repin", test_request_repin},
    {"request_no_worker", test_request_no_worker},
    {"request_pinned_full", test_request_pinned_full},
    {"request_healthy_fallback", test_request_healthy_fallback},
    {"response_outcomes", test_response_outcomes},
    {"pin_epoch_on_repin", test_pin_epoch_on_repin},
    {"count_overflow", test_count_overflow},
    {"labelled_counts", test_labelled_counts},
    {"insert_hold", test_insert_hold},
    {"period_retire", test_period_retire},
    {"port_down", test_port_down},
    {"port_event_masks", test_port_event_masks},
    {"mover_busy_marks", test_mover_busy_marks},
    {"mover_key_check", test_mover_key_check},
    {"kick_clear_after_pass", test_kick_clear_after_pass},
    {"lookup_during_move", test_lookup_during_move},
    {"link_flap_held_responses", test_link_flap_held_responses},
    {"sweeper", test_sweeper},
    {"host_timing", test_host_timing},
    {"configuration_timing", test_configuration_timing},
    {"restart", test_restart},
    {"reset_mid_traffic", test_reset_mid_traffic},
    {"soft_reset_generations", test_soft_reset_generations},
    {"ecc_on_lookup", test_ecc_on_lookup},
    {"ecc_on_sweep", test_ecc_on_sweep},
    {"storm_audit", test_storm_audit},
    {"operation_order", test_operation_order},
    {"random_traffic", test_random_traffic},
    {"weighted_choice", test_weighted_choice},
    {"weighted_spill_draw", test_weighted_spill_draw},
    {"weight_register", test_weight_register},
    {"spill_limit_product", test_spill_limit_product},
    {"walk_schedule", test_walk_schedule},
    {"draw_after_retire", test_draw_after_retire},
    {"quota_outcome", test_quota_outcome},
    {"quota_lowered", test_quota_lowered},
    {"quota_eviction", test_quota_eviction},
    {"sessions_stash_and_mover", test_sessions_stash_and_mover},
    {"sessions_host_writes", test_sessions_host_writes},
    {"quota_after_double_error", test_quota_after_double_error},
};

}  // namespace

int main() {
  int passed = 0;
  int failed = 0;
  for (const TestCase& test : kTests) {
    Check check;
    test.run(check);
    std::printf("%s %s\n", check.ok() ? "PASS" : "FAIL", test.name);
    if (check.ok()) ++passed;
    else ++failed;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
