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

.PHONY: all ci ci-tests ci-model ci-signoff ci-flow signoff own-checks routed-layout-check handoff clean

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
include flow/flat.mk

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

ci-tests: rtl-unit top-unit ctrl-unit xcheck ci-model sched-timing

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

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# The levels are built in order, since the top reads the views of the routed
# slice. Each sign-off run and each own check is run even when one before it
# fails, and the target fails at the end if any did.
SIGNOFF_OUT := $(BUILD)/signoff

signoff:
	$(MAKE) --no-print-directory slice-gds
	$(MAKE) --no-print-directory slice-views
	$(MAKE) --no-print-directory top-gds
	@status=0; \
	for level in fse_slice fse_top; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The project's own checks on the final databases and netlists
own-checks:
	@status=0; \
	for check in xcheck netlist-sim flat-timing routed-layout-check top-sched-check; do \
	  echo "==== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "==== $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

routed-layout-check:
	openroad -python -exit scripts/check_layout.py --level slice --routed $(BUILD)/slice/final.odb
	openroad -python -exit scripts/check_layout.py --level top --routed $(BUILD)/top/final.odb

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, abstract, Liberty per corner, netlist, parasitics and constraints of
# each level, with the scan chain description traced from the netlists. The
# constraints are those written from each level's timing session, and a
# plain timer reads every delivered file against the delivered netlist.
HANDOFF := $(BUILD)/handoff

handoff: scan-sim-top top-views
	$(MAKE) --no-print-directory slice-sdc
	$(MAKE) --no-print-directory top-sdc
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/fse_slice $(HANDOFF)/fse_top
	cp $(BUILD)/slice/final.gds $(BUILD)/slice/final.v $(BUILD)/slice/final.spef \
	   $(BUILD)/slice/views/fse_slice.lef $(BUILD)/slice/views/fse_slice_*.lib \
	   $(SLICE_RESOLVED) $(HANDOFF)/fse_slice/
	cp $(BUILD)/top/final.gds $(BUILD)/top/final.v $(BUILD)/top/final_*.spef \
	   $(BUILD)/top/views/fse_top.lef $(BUILD)/top/views/fse_top_*.lib \
	   $(TOP_RESOLVED) $(HANDOFF)/fse_top/
	cp $(TOP_SIM_DIR)/fse_top_chains.csv $(TOP_SIM_DIR)/fse_top_chain_cells.csv $(HANDOFF)/fse_top/
	@ls -l $(HANDOFF)/*
	@status=0; \
	$(MAKE) --no-print-directory slice-sdc-check SLICE_CHECK_NETLIST=$(HANDOFF)/fse_slice/final.v \
	  SLICE_CHECK_SDC="$(addprefix $(HANDOFF)/fse_slice/,$(notdir $(SLICE_RESOLVED)))" \
	  SLICE_CHECK_WORK=$(BUILD)/handoff_check/fse_slice || status=1; \
	$(MAKE) --no-print-directory top-sdc-check TOP_CHECK_NETLIST=$(HANDOFF)/fse_top/final.v \
	  TOP_CHECK_SLICE=$(HANDOFF)/fse_slice/fse_slice_SS.lib \
	  TOP_CHECK_SDC="$(addprefix $(HANDOFF)/fse_top/,$(notdir $(TOP_RESOLVED)))" \
	  TOP_CHECK_WORK=$(BUILD)/handoff_check/fse_top || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
