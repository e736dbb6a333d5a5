// ============================================================================
// release1_model.cpp : plain-type wrapper of the release 1 model
// ============================================================================

#include "engine_model.h"
#include "release1_model.h"

// The build renames the namespace of the release 1 sources on the command
// line, so engine here is that renamed namespace.
using namespace engine;

namespace release1 {

namespace {

using Engine = EngineModel;

Engine* model(void* state) { return static_cast<Engine*>(state); }

}  // namespace

Model::Model() : state_(new Engine()) {}

Model::~Model() { delete model(state_); }

void Model::cycle(const Inputs& inputs, Outputs& outputs) {
  CycleInputs in = CycleInputs();
  in.rst_pin_n = inputs.rst_pin_n;
  in.rst_n = inputs.rst_n;
  in.op_valid = inputs.op_valid;
  in.op.response = inputs.op_response;
  in.op.key = inputs.op_key;
  in.op.tag = inputs.op_tag;
  in.op.port = inputs.op_port;
  in.op.handle = inputs.op_handle;
  in.hreq_valid = inputs.hreq_valid;
  in.hreq.table_access = inputs.hreq_table_access;
  in.hreq.write = inputs.hreq_write;
  in.hreq.addr = inputs.hreq_addr;
  in.hreq.wdata = inputs.hreq_wdata;
  in.hreq.next_way = inputs.hreq_next_way;
  in.port_up = inputs.port_up;
  in.port_overload = inputs.port_overload;
  in.decision_space = inputs.decision_space;

  CycleOutputs out;
  model(state_)->cycle(in, out);

  outputs.op_ready = out.op_ready;
  outputs.hreq_ready = out.hreq_ready;
  outputs.running = out.running;
  outputs.dec_valid = out.dec_valid;
  outputs.dec = pack_decision(out.dec);
  outputs.hrsp_valid = out.hrsp_valid;
  outputs.hrsp = pack_host_response(out.hrsp);
  outputs.trace_valid = out.trace_valid;
  outputs.trace = pack_trace(out.trace);
}

Bits128 Model::row_word(int way, int row) const { return model(state_)->row_word(way, row); }

Bits128 Model::stash_data(int slot) const { return model(state_)->stash(slot).data; }

int Model::stash_next_way(int slot) const { return model(state_)->stash(slot).next_way; }

int Model::stash_kick(int slot) const { return model(state_)->stash(slot).kick; }

bool Model::stash_busy(int slot) const { return model(state_)->stash_busy(slot); }

uint32_t Model::read_register(uint32_t addr) const { return model(state_)->read_register(addr); }

void Model::flip(int way, int row, int bit_index) { model(state_)->flip(way, row, bit_index); }

}  // namespace release1
