// ============================================================================
// release1_model.h : release 1 reference model behind plain types
// ============================================================================

#ifndef RELEASE1_MODEL_H
#define RELEASE1_MODEL_H

#include <cstdint>

namespace release1 {

__extension__ typedef unsigned __int128 Bits128;

// Fields as in CycleInputs, flattened
struct Inputs {
  bool     rst_pin_n;
  bool     rst_n;
  bool     op_valid;
  bool     op_response;
  uint64_t op_key;
  uint16_t op_tag;
  int      op_port;
  int      op_handle;
  bool     hreq_valid;
  bool     hreq_table_access;
  bool     hreq_write;
  uint16_t hreq_addr;
  Bits128  hreq_wdata;
  bool     hreq_next_way;
  uint8_t  port_up;
  uint8_t  port_overload;
  bool     decision_space;
};

// Decision, host response and trace record in their packed port formats
struct Outputs {
  bool     op_ready;
  bool     hreq_ready;
  bool     running;
  bool     dec_valid;
  uint64_t dec;
  bool     hrsp_valid;
  Bits128  hrsp;
  bool     trace_valid;
  uint64_t trace;
};

class Model {
 public:
  Model();
  ~Model();
  Model(const Model&) = delete;
  Model& operator=(const Model&) = delete;

  void     cycle(const Inputs& inputs, Outputs& outputs);
  Bits128  row_word(int way, int row) const;
  Bits128  stash_data(int slot) const;
  int      stash_next_way(int slot) const;
  int      stash_kick(int slot) const;
  bool     stash_busy(int slot) const;
  uint32_t read_register(uint32_t addr) const;
  void     flip(int way, int row, int bit_index);

 private:
  void* state_;
};

}  // namespace release1

#endif
