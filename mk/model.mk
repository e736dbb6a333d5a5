# ============================================================================
# model.mk : reference model library, unit tests and fill measurement
# ============================================================================

MODEL_DIR      := $(BUILD)/model
MODEL_CXX      ?= g++
MODEL_CXXFLAGS := -O2 -std=c++17 -Wall
MODEL_INCLUDES := -Imodel/src -Imodel/dpi -I/usr/local/share/verilator/include/vltstd

MODEL_SOURCES  := model/src/secded.cpp \
                  model/src/hashing.cpp \
                  model/src/engine_model.cpp \
                  model/dpi/engine_model_dpi.cpp
MODEL_HEADERS  := $(wildcard model/src/*.h) model/dpi/engine_model_dpi.h
MODEL_OBJECTS  := $(patsubst model/%.cpp,$(MODEL_DIR)/obj/%.o,$(MODEL_SOURCES))
MODEL_LIB      := $(MODEL_DIR)/libengine_model.a

.PHONY: model-lib model-test model-fill

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------
$(MODEL_DIR)/obj/%.o: model/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_INCLUDES) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

model-lib: $(MODEL_LIB)

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------
$(MODEL_DIR)/model_tests: model/tests/model_tests.cpp $(MODEL_LIB) $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_INCLUDES) $< $(MODEL_LIB) -o $@

model-test: $(MODEL_DIR)/model_tests
	$(MODEL_DIR)/model_tests

# ----------------------------------------------------------------------------
# First failed insert, storm and trickle rates
# ----------------------------------------------------------------------------
$(MODEL_DIR)/engine_fill: model/fill/engine_fill.cpp $(MODEL_LIB) $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_INCLUDES) $< $(MODEL_LIB) -o $@

model-fill: $(MODEL_DIR)/engine_fill
	set -o pipefail; $(MODEL_DIR)/engine_fill 1 2 3 | tee $(MODEL_DIR)/fill.txt

# ----------------------------------------------------------------------------
# DPI build and call check under Verilator
# ----------------------------------------------------------------------------
MODEL_INCLUDE_DIRS := $(abspath model/src model/dpi)
MODEL_VFLAGS       := $(addprefix -I,$(MODEL_INCLUDE_DIRS))

.PHONY: model-dpi
model-dpi:
	@mkdir -p $(MODEL_DIR)/dpi_smoke
	verilator --binary -Wall --top-module em_dpi_smoke model/dpi/em_dpi_smoke.sv \
	    $(MODEL_SOURCES) -CFLAGS "-O2 $(MODEL_VFLAGS)" \
	    --Mdir $(MODEL_DIR)/dpi_smoke -o em_dpi_smoke
	$(MODEL_DIR)/dpi_smoke/em_dpi_smoke
