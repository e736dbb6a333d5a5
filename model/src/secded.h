// ============================================================================
// secded.h : extended Hamming code of the 108-bit table word
// ============================================================================

#ifndef ENGINE_MODEL_SECDED_H
#define ENGINE_MODEL_SECDED_H

#include <cstdint>

namespace engine {

__extension__ typedef unsigned __int128 Word128;

constexpr int kDataBits   = 100;
constexpr int kCheckBits  = 7;
constexpr int kWordBits   = 108;
constexpr int kParityBit  = 107;

enum class CheckStatus { kClean, kCorrected, kUncorrectable };

struct DecodedWord {
  Word128     data;
  CheckStatus status;
  int         syndrome;
  int         parity;
};

inline Word128 bit128(int index) { return Word128(1) << index; }
inline Word128 mask128(int width) { return width >= 128 ? ~Word128(0) : bit128(width) - 1; }
inline bool test128(Word128 value, int index) { return (value >> index) & 1; }

int         secded_position(int data_bit);
int         secded_check(Word128 data);
Word128     secded_encode(Word128 data);
DecodedWord secded_decode(Word128 word);

}  // namespace engine

#endif
