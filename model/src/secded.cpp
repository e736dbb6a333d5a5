// ============================================================================
// secded.cpp : extended Hamming code of the 108-bit table word
// ============================================================================

#include "secded.h"

namespace engine {

namespace {

// Codeword positions of the data bits, skipping the powers of two
struct PositionTable {
  int position[kDataBits];
  int data_bit[kWordBits];

  PositionTable() {
    for (int& bit : data_bit) bit = -1;
    int next = 0;
    for (int pos = 1; pos < kWordBits && next < kDataBits; ++pos) {
      if ((pos & (pos - 1)) == 0) continue;
      position[next] = pos;
      data_bit[pos] = next;
      ++next;
    }
  }
};

const PositionTable& positions() {
  static const PositionTable table;
  return table;
}

int parity128(Word128 value) {
  uint64_t folded = uint64_t(value) ^ uint64_t(value >> 64);
  return __builtin_parityll(folded);
}

}  // namespace

int secded_position(int data_bit) { return positions().position[data_bit]; }

int secded_check(Word128 data) {
  int check = 0;
  for (int i = 0; i < kDataBits; ++i)
    if (test128(data, i)) check ^= positions().position[i];
  return check;
}

Word128 secded_encode(Word128 data) {
  data &= mask128(kDataBits);
  Word128 word = data | (Word128(secded_check(data)) << kDataBits);
  if (parity128(word)) word |= bit128(kParityBit);
  return word;
}

DecodedWord secded_decode(Word128 word) {
  word &= mask128(kWordBits);
  DecodedWord result;
  result.data = word & mask128(kDataBits);
  int stored = int(word >> kDataBits) & 0x7F;
  result.syndrome = stored ^ secded_check(result.data);
  result.parity = parity128(word);
  result.status = CheckStatus::kClean;

  const int s = result.syndrome;
  if (result.parity == 0) {
    if (s != 0) result.status = CheckStatus::kUncorrectable;
  } else if (s == 0 || (s & (s - 1)) == 0) {
    result.status = CheckStatus::kCorrected;
  } else if (s < kWordBits) {
    result.data ^= bit128(positions().data_bit[s]);
    result.status = CheckStatus::kCorrected;
  } else {
    result.status = CheckStatus::kUncorrectable;
  }
  return result;
}

}  // namespace engine
