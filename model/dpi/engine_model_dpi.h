// ============================================================================
// engine_model_dpi.h : DPI-C functions of the engine reference model
// ============================================================================

#ifndef ENGINE_MODEL_DPI_H
#define ENGINE_MODEL_DPI_H

#include "svdpi.h"

#ifdef __cplusplus
extern "C" {
#endif

void*              em_new();
void               em_free(void* h);
void               em_cycle(void* h, svBit rst_pin_n, svBit rst_n, svBit op_valid,
                            const svBitVecVal* op, svBit hreq_valid, const svBitVecVal* hreq,
                            const svBitVecVal* port_up, const svBitVecVal* port_overload,
                            svBit decision_space, svBit* op_ready, svBit* hreq_ready,
                            svBit* running, svBit* dec_valid, svBitVecVal* dec,
                            svBit* hrsp_valid, svBitVecVal* hrsp, svBit* trace_valid,
                            svBitVecVal* trace);
void               em_row(void* h, int way, int row, svBitVecVal* word);
void               em_stash(void* h, int slot, svBitVecVal* entry, svBit* next_way,
                            svBitVecVal* kick, svBit* busy);
void               em_flip(void* h, int way, int row, int bit_index);
unsigned int       em_reg(void* h, int addr);
void               em_clear_insert_hold(void* h);
unsigned long long em_key(unsigned long long seed, unsigned long long index);
void               em_encode(const svBitVecVal* data, svBitVecVal* word);
int                em_hash(void* h, int way, unsigned long long key);

#ifdef __cplusplus
}
#endif

#endif
