# ===========================================================================
# model.mk : bit-exact core model library and tool
# ===========================================================================

MODEL_CXX      ?= g++
MODEL_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
MODEL_INC      := model/include
MODEL_DIR      := $(BUILD)/model
MODEL_LIB      := $(MODEL_DIR)/libhussar_model.a
MODEL_TOOL     := $(MODEL_DIR)/hussar_model

MODEL_HEADERS  := $(wildcard $(MODEL_INC)/hussar/*.hpp)
MODEL_SRCS     := $(wildcard model/src/*.cpp)
MODEL_OBJS     := $(patsubst model/src/%.cpp,$(MODEL_DIR)/obj/%.o,$(MODEL_SRCS))
MODEL_LINT_SRCS = $(MODEL_SRCS) model/tool/hussar_model.cpp

LINT_RUNS += lint-model

.PHONY: model-build lint-model

# ---------------------------------------------------------------------------
# Library and tool
# ---------------------------------------------------------------------------

model-build: $(MODEL_LIB) $(MODEL_TOOL)

$(MODEL_OBJS): $(MODEL_DIR)/obj/%.o: model/src/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -I$(MODEL_INC) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJS)
	@mkdir -p $(@D)
	rm -f $@
	ar rcs $@ $^

$(MODEL_TOOL): model/tool/hussar_model.cpp $(MODEL_LIB) $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -I$(MODEL_INC) $< $(MODEL_LIB) -o $@

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------

# Warnings are errors here and in no other build, so a warning fails the
# check without breaking the users of the library.
lint-model:
	@test -n "$(strip $(MODEL_LINT_SRCS))" || { echo "lint-model: no sources"; exit 1; }
	$(MODEL_CXX) -std=c++17 -fsyntax-only -Wall -Wextra -Wpedantic -Wshadow -Wconversion -Werror \
	  -I$(MODEL_INC) $(MODEL_LINT_SRCS)
