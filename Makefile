# ============================================================================
# Makefile  Build, check and sign-off targets of Cinclodes-FSE
# ============================================================================

SHELL        := /bin/bash
BUILD        := build
JOBS         ?= 8
SIGNOFF      ?= signoff

# Tool locations of the machine image, for shells that lack them
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

.PHONY: all ci ci-tests ci-model ci-signoff ci-flow signoff clean

all: ci

# ----------------------------------------------------------------------------
# Fragments
# ----------------------------------------------------------------------------

include rtl/rtl.mk
include rtl/top/top.mk
include rtl/top/ctrl.mk
include tb/tb.mk
include tb/netlist.mk
include model/model.mk
include flow/flow.mk
include flow/top.mk

# ----------------------------------------------------------------------------
# Checks run on every landing
# ----------------------------------------------------------------------------

# Three groups side by side: own tests, sign-off of the sources, and the
# flow of both levels. Each group pins its own thread count. The top is
# synthesized against views of the slice written from its global placement.
# The groups run as separate makes without a shared job server, because the
# makes inside signoff and Verilator took its tokens and starved the flow's
# own sub-makes. Each group's log is printed when all have ended.
CI_GROUPS := ci-tests ci-signoff ci-flow

ci:
	@mkdir -p $(BUILD)/ci && rm -f $(BUILD)/ci/*.status
	@for group in $(CI_GROUPS); do \
	  ( env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory $$group \
	      > $(BUILD)/ci/$$group.log 2>&1; echo $$? > $(BUILD)/ci/$$group.status ) & \
	done; wait
	@status=0; \
	for group in $(CI_GROUPS); do \
	  echo "==== $$group"; cat $(BUILD)/ci/$$group.log; \
	  code=$$(cat $(BUILD)/ci/$$group.status 2>/dev/null || echo missing); \
	  echo "==== $$group: exit $$code"; \
	  [ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status

ci-tests: rtl-unit top-unit ctrl-unit xcheck ci-model

ci-model:
	python3 -m pytest -q tests/cases/test_model.py

ci-signoff:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/fse_slice.toml --only lock,design,bench,mutants -j 4 --out $(BUILD)/ci/signoff_slice
	$(SIGNOFF) run signoff/fse_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/ci/signoff_top

ci-flow: ci-slice-place check-layout-cases check-timing-cases
	$(SIGNOFF) run signoff/fse_slice.toml --early $(BUILD)/slice/5_gplace.odb -j 4 --out $(BUILD)/ci/early_slice
	$(MAKE) --no-print-directory slice-views SLICE_VIEW_DB=$(CURDIR)/$(BUILD)/slice/5_gplace.odb
	$(MAKE) --no-print-directory ci-top

clean:
	rm -rf $(BUILD)/*
