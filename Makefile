# ============================================================================
# Makefile  Build, check and sign-off targets of Cinclodes-FSE
# ============================================================================

SHELL        := /bin/bash
BUILD        := build
JOBS         ?= 8
SIGNOFF      ?= signoff

.PHONY: all ci ci-signoff ci-early ci-layout model signoff clean

all: ci

# ----------------------------------------------------------------------------
# Fragments
# ----------------------------------------------------------------------------

-include rtl/rtl.mk
-include rtl/top/top.mk
-include rtl/top/ctrl.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include flow/top.mk

# ----------------------------------------------------------------------------
# Checks run on every landing
# ----------------------------------------------------------------------------

ci-signoff:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/fse_slice.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/ci/signoff_slice
	$(SIGNOFF) run signoff/fse_top.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/ci/signoff_top

clean:
	rm -rf $(BUILD)/*
