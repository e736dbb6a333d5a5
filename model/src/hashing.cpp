// ============================================================================
// hashing.cpp : xorshift, H3 matrices, draws and the key stream
// ============================================================================

#include "hashing.h"

namespace engine {

uint32_t xorshift32(uint32_t value) {
  value ^= value << 13;
  value ^= value >> 17;
  value ^= value << 5;
  return value;
}

uint32_t nonzero_seed(uint32_t seed) { return seed == 0 ? 1 : seed; }

HashMatrix expand_matrix(uint32_t seed) {
  HashMatrix matrix;
  uint32_t state = nonzero_seed(seed);
  for (int i = 0; i < kMatrixRows; ++i) {
    state = xorshift32(state);
    matrix[i] = state & ((1u << kRowBits) - 1);
  }
  return matrix;
}

int h3_hash(const HashMatrix& matrix, uint64_t key) {
  int row = 0;
  for (int i = 0; i < kMatrixRows; ++i)
    if ((key >> i) & 1) row ^= matrix[i];
  return row;
}

uint64_t session_key(uint64_t seed, uint64_t index) {
  uint64_t z = seed + (index + 1) * 0x9E3779B97F4A7C15ull;
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  return z ^ (z >> 31);
}

uint16_t key_digest(uint64_t key) {
  return uint16_t(key >> 48) ^ uint16_t(key >> 32) ^ uint16_t(key >> 16) ^ uint16_t(key);
}

int select_bit(uint64_t mask, int rank) {
  for (int i = 0; i < 64; ++i) {
    if (!((mask >> i) & 1)) continue;
    if (rank == 0) return i;
    --rank;
  }
  return -1;
}

Candidates draw_candidates(uint64_t eligible, uint32_t draw_value) {
  Candidates result = {0, -1, -1};
  const int n = __builtin_popcountll(eligible);
  if (n == 0) return result;
  if (n == 1) {
    result.count = 1;
    result.first = select_bit(eligible, 0);
    return result;
  }

  // Reduction by remainder, formed in hardware without a multiplier
  const uint32_t r1 = draw_value & 0xFFF;
  const uint32_t r2 = (draw_value >> 16) & 0xFFF;
  const int k1 = int(r1 % uint32_t(n));
  int k2 = int(r2 % uint32_t(n - 1));
  if (k2 >= k1) ++k2;
  result.count = 2;
  result.first = select_bit(eligible, k1);
  result.second = select_bit(eligible, k2);
  return result;
}

Candidates exclude_candidate(Candidates candidates, int worker) {
  Candidates result = {0, -1, -1};
  const int list[2] = {candidates.first, candidates.second};
  for (int i = 0; i < candidates.count; ++i) {
    if (list[i] == worker) continue;
    if (result.count == 0) result.first = list[i];
    else result.second = list[i];
    ++result.count;
  }
  return result;
}

}  // namespace engine
