// ============================================================================
// hashing.h : xorshift, H3 matrices, draws and the key stream
// ============================================================================

#ifndef ENGINE_MODEL_HASHING_H
#define ENGINE_MODEL_HASHING_H

#include <array>
#include <cstdint>

namespace engine {

constexpr int kMatrixRows = 64;
constexpr int kRowBits    = 13;

typedef std::array<uint16_t, kMatrixRows> HashMatrix;

struct Candidates {
  int count;
  int first;
  int second;
};

uint32_t   xorshift32(uint32_t value);
uint32_t   nonzero_seed(uint32_t seed);
HashMatrix expand_matrix(uint32_t seed);
int        h3_hash(const HashMatrix& matrix, uint64_t key);
uint64_t   session_key(uint64_t seed, uint64_t index);
uint16_t   key_digest(uint64_t key);

int        select_bit(uint64_t mask, int rank);
Candidates draw_candidates(uint64_t eligible, uint32_t draw_value);
Candidates exclude_candidate(Candidates candidates, int worker);

}  // namespace engine

#endif
