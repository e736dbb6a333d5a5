// ============================================================================
// engine_model_dpi.cpp : DPI-C functions of the engine reference model
// ============================================================================

#include "engine_model_dpi.h"

#include "engine_model.h"

using engine::EngineModel;
using engine::Word128;

namespace {

// ----------------------------------------------------------------------------
// Vector access, 32 bits per word, bit 0 of word 0 first
// ----------------------------------------------------------------------------
Word128 get_bits(const svBitVecVal* vector, int lsb, int width) {
  Word128 value = 0;
  for (int i = 0; i < width; ++i) {
    const int bit = lsb + i;
    if ((vector[bit / 32] >> (bit % 32)) & 1) value |= Word128(1) << i;
  }
  return value;
}

void put_bits(svBitVecVal* vector, int width, Word128 value) {
  for (int word = 0; word < (width + 31) / 32; ++word) {
    const int bits = width - 32 * word < 32 ? width - 32 * word : 32;
    uint32_t part = uint32_t(value >> (32 * word));
    if (bits < 32) part &= (1u << bits) - 1;
    vector[word] = part;
  }
}

EngineModel* model(void* h) { return static_cast<EngineModel*>(h); }

}  // namespace

void* em_new() { return new EngineModel(); }

void em_free(void* h) { delete model(h); }

void em_cycle(void* h, svBit rst_pin_n, svBit rst_n, svBit op_valid, const svBitVecVal* op,
              svBit hreq_valid, const svBitVecVal* hreq, const svBitVecVal* port_up,
              const svBitVecVal* port_overload, svBit decision_space, svBit* op_ready,
              svBit* hreq_ready, svBit* running, svBit* dec_valid, svBitVecVal* dec,
              svBit* hrsp_valid, svBitVecVal* hrsp, svBit* trace_valid, svBitVecVal* trace) {
  engine::CycleInputs inputs = engine::CycleInputs();
  inputs.rst_pin_n = rst_pin_n & 1;
  inputs.rst_n = rst_n & 1;
  inputs.op_valid = op_valid & 1;
  inputs.decision_space = decision_space & 1;
  inputs.port_up = uint8_t(port_up[0]);
  inputs.port_overload = uint8_t(port_overload[0]);

  // Packet operation, 94 bits
  inputs.op.handle = int(get_bits(op, 0, 10));
  inputs.op.port = int(get_bits(op, 10, 3));
  inputs.op.tag = uint16_t(get_bits(op, 13, 16));
  inputs.op.key = uint64_t(get_bits(op, 29, 64));
  inputs.op.response = bool(get_bits(op, 93, 1));

  // Host request, 119 bits
  inputs.hreq_valid = hreq_valid & 1;
  inputs.hreq.next_way = bool(get_bits(hreq, 0, 1));
  inputs.hreq.wdata = get_bits(hreq, 1, 100);
  inputs.hreq.addr = uint16_t(get_bits(hreq, 101, 16));
  inputs.hreq.write = bool(get_bits(hreq, 117, 1));
  inputs.hreq.table_access = bool(get_bits(hreq, 118, 1));

  engine::CycleOutputs outputs;
  model(h)->cycle(inputs, outputs);

  *op_ready = outputs.op_ready;
  *hreq_ready = outputs.hreq_ready;
  *running = outputs.running;
  *dec_valid = outputs.dec_valid;
  *hrsp_valid = outputs.hrsp_valid;
  *trace_valid = outputs.trace_valid;
  put_bits(dec, 35, engine::pack_decision(outputs.dec));
  put_bits(hrsp, 108, engine::pack_host_response(outputs.hrsp));
  put_bits(trace, 64, engine::pack_trace(outputs.trace));
}

void em_row(void* h, int way, int row, svBitVecVal* word) {
  put_bits(word, 108, model(h)->row_word(way & 1, row & (engine::kRows - 1)));
}

void em_stash(void* h, int slot, svBitVecVal* entry, svBit* next_way, svBitVecVal* kick,
              svBit* busy) {
  const int index = slot & (engine::kStashSlots - 1);
  const engine::StashSlot& stash = model(h)->stash(index);
  put_bits(entry, 100, stash.data);
  put_bits(kick, 4, Word128(stash.kick));
  *next_way = svBit(stash.next_way);
  *busy = model(h)->stash_busy(index);
}

void em_flip(void* h, int way, int row, int bit_index) {
  model(h)->flip(way & 1, row & (engine::kRows - 1), bit_index % engine::kWordBits);
}

unsigned int em_reg(void* h, int addr) { return model(h)->read_register(uint32_t(addr)); }

void em_clear_insert_hold(void* h) { model(h)->clear_insert_hold(); }

unsigned long long em_key(unsigned long long seed, unsigned long long index) {
  return engine::session_key(seed, index);
}

void em_encode(const svBitVecVal* data, svBitVecVal* word) {
  put_bits(word, 108, engine::secded_encode(get_bits(data, 0, 100)));
}

int em_hash(void* h, int way, unsigned long long key) { return model(h)->hash(way & 1, key); }
