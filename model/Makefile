# ============================================================================
# Makefile   Vector generator and the test vectors it writes
# ============================================================================

include ops.mk

.DEFAULT_GOAL := all

GEN_BUILD := ../build/bench
CASES     := ../tests/cases
TESTS     := pipes bypass loads traps config ring resets workload

.PHONY: all

all: $(TESTS:%=$(CASES)/%.hex)

$(GEN_BUILD)/fgu_gen: fgu_gen.c $(OPS_SOURCES) $(OPS_HEADERS)
	mkdir -p $(GEN_BUILD)
	$(CC) $(OPS_CFLAGS) -o $@ fgu_gen.c $(OPS_SOURCES) -lm

$(CASES)/%.hex: $(GEN_BUILD)/fgu_gen
	mkdir -p $(CASES)
	$(GEN_BUILD)/fgu_gen $(CASES) $*
