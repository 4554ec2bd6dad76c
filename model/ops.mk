# ============================================================================
# ops.mk   Build and self-check of the operation model
# ============================================================================

# Keep the default goal of the including Makefile, whether this file is read
# before or after its first target.
ops_default_goal := $(.DEFAULT_GOAL)

OPS_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
OPS_BUILD   ?= $(OPS_DIR)/../build/model
OPS_SOURCES := $(OPS_DIR)/fgu_ops.c
OPS_HEADERS := $(OPS_DIR)/fgu_ops.h

# Every program linked with the model must use these flags. Without
# -frounding-math the compiler may fold or move the arithmetic away from the
# rounding mode it was meant to run in.
OPS_CFLAGS  := -O2 -std=c99 -Wall -Wextra -pedantic -ffp-contract=off -frounding-math -fsignaling-nans

.PHONY: check

check: $(OPS_BUILD)/fgu_ops_check
	$(OPS_BUILD)/fgu_ops_check

$(OPS_BUILD)/fgu_ops_check: $(OPS_SOURCES) $(OPS_HEADERS) $(OPS_DIR)/fgu_ops_check.c
	mkdir -p $(OPS_BUILD)
	$(CC) $(OPS_CFLAGS) -o $@ $(OPS_SOURCES) $(OPS_DIR)/fgu_ops_check.c -lm

.DEFAULT_GOAL := $(ops_default_goal)
