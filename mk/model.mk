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

.PHONY: model-lib model-test model-unit-tests model-fill model-fill-quota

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

model-unit-tests: $(MODEL_DIR)/model_tests
	$(MODEL_DIR)/model_tests

model-test: model-unit-tests model-release1 model-release1-plant

# ----------------------------------------------------------------------------
# First failed insert, storm and trickle rates
# ----------------------------------------------------------------------------
$(MODEL_DIR)/engine_fill: model/fill/engine_fill.cpp $(MODEL_LIB) $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_INCLUDES) $< $(MODEL_LIB) -o $@

# At reset values the figures must be those of release 1
model-fill: $(MODEL_DIR)/engine_fill
	set -o pipefail; $(MODEL_DIR)/engine_fill 1 2 3 | tee $(MODEL_DIR)/fill.txt
	grep -v '^#' tests/cases/model_fill_release1.txt | diff - $(MODEL_DIR)/fill.txt

model-fill-quota: $(MODEL_DIR)/engine_fill
	set -o pipefail; { $(MODEL_DIR)/engine_fill --quota 1000 --port 0 1 2 3 && \
	  $(MODEL_DIR)/engine_fill --quota 1000 1 2 3; } | tee $(MODEL_DIR)/fill_quota.txt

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

# ----------------------------------------------------------------------------
# Release 1 equality at reset values
# ----------------------------------------------------------------------------
# The release 1 model is taken from the repository history and built with its
# namespace renamed, so both models link into one program.
RELEASE1_COMMIT   := e4836d2
RELEASE1_DIR      := $(MODEL_DIR)/release1
RELEASE1_NAMES    := secded hashing engine_model
RELEASE1_HEADERS  := $(patsubst %,$(RELEASE1_DIR)/src/%.h,$(RELEASE1_NAMES))
RELEASE1_OBJECTS  := $(patsubst %,$(RELEASE1_DIR)/obj/%.o,$(RELEASE1_NAMES)) \
                     $(RELEASE1_DIR)/obj/release1_model.o
RELEASE1_CXXFLAGS := $(MODEL_CXXFLAGS) -Dengine=engine_release1 -I$(RELEASE1_DIR)/src -Imodel/tests
RELEASE1_SEEDS    ?= 1 2 3
RELEASE1_CYCLES   ?= 1000000

.PHONY: model-release1 model-release1-plant
.SECONDARY: $(patsubst %,$(RELEASE1_DIR)/src/%.cpp,$(RELEASE1_NAMES)) $(RELEASE1_HEADERS)

$(RELEASE1_DIR)/src/%:
	@mkdir -p $(dir $@)
	git show $(RELEASE1_COMMIT):model/src/$* > $@.part || \
	  { rm -f $@.part; echo "model-release1: commit $(RELEASE1_COMMIT) is not in this checkout's history"; exit 1; }
	mv $@.part $@

$(RELEASE1_DIR)/obj/%.o: $(RELEASE1_DIR)/src/%.cpp $(RELEASE1_HEADERS)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(RELEASE1_CXXFLAGS) -c $< -o $@

$(RELEASE1_DIR)/obj/release1_model.o: model/tests/release1_model.cpp model/tests/release1_model.h \
                                      $(RELEASE1_HEADERS)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(RELEASE1_CXXFLAGS) -c $< -o $@

$(MODEL_DIR)/release1_equal: model/tests/release1_equal.cpp model/tests/release1_model.h \
                             $(RELEASE1_OBJECTS) $(MODEL_LIB) $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_INCLUDES) -Imodel/tests $< $(RELEASE1_OBJECTS) $(MODEL_LIB) -o $@

# The labelled counts and holds of the table protocol change the entry word
# and move or remove the sweep records of lost counts, so every seed differs
# from release 1. A seed listed here passes only when its first difference
# is one that the table protocol makes.
RELEASE1_CHANGED_SEEDS ?= 1 2 3
RELEASE1_EQUAL_SEEDS    = $(filter-out $(RELEASE1_CHANGED_SEEDS),$(RELEASE1_SEEDS))

model-release1: $(MODEL_DIR)/release1_equal
	$(if $(RELEASE1_EQUAL_SEEDS),$(MODEL_DIR)/release1_equal --cycles $(RELEASE1_CYCLES) $(RELEASE1_EQUAL_SEEDS))
	$(if $(filter $(RELEASE1_CHANGED_SEEDS),$(RELEASE1_SEEDS)),$(MODEL_DIR)/release1_equal --cycles $(RELEASE1_CYCLES) \
	  --protocol-changed $(filter $(RELEASE1_CHANGED_SEEDS),$(RELEASE1_SEEDS)))

# Worker 5 at weight 2 must make the streams differ
model-release1-plant: $(MODEL_DIR)/release1_equal
	set -o pipefail; ! $(MODEL_DIR)/release1_equal --cycles $(RELEASE1_CYCLES) --plant-weight 5:2 1 \
	  | tee $(MODEL_DIR)/release1_plant.txt
	grep -q '^MISMATCH ' $(MODEL_DIR)/release1_plant.txt
