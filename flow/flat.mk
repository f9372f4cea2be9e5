# ============================================================================
# flat.mk  Flat timing of the top with its slices
# ============================================================================

FLAT_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME          ?= /opt/orfs/flow
FLAT_BUILD         ?= $(FLAT_ROOT)/build/flat
FLAT_SLICE_NETLIST ?= $(FLAT_ROOT)/build/slice/final.v
FLAT_SLICE_SPEF    ?= $(FLAT_ROOT)/build/slice/final.spef
FLAT_TOP_NETLIST   ?= $(FLAT_ROOT)/build/top/final.v
FLAT_TOP_SPEF      ?= $(FLAT_ROOT)/build/top/final_CORNER.spef
FLAT_SDC_DIR       ?= $(FLAT_ROOT)/flow/sdc
FLAT_JOBS          ?= 4
FLAT_THREADS       ?= 1

FLAT_MODES    := func shift capture bist
FLAT_CORNERS  := SS FF
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_INPUTS   := FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF

# A session is FLAT_ENV, its own variables, then FLAT_STA
FLAT_ENV = env FLOW_HOME=$(FLOW_HOME) FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
             FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
             FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF)
FLAT_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_ROOT)/scripts/flat_timing.tcl

FLAT_HEADER := "%-8s %-6s %10s %12s %10s %12s %10s %10s  %-7s %s\n"

.PHONY: flat-timing flat-timing-cases flat-force

flat-force:

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One sta session for each mode and corner, at most FLAT_JOBS at once. The
# top SPEF of each corner is required (CORNER in its name stands for SS or
# FF), and a session that ends without its summary line
# counts as failed.
flat-timing:
	@missing=0; \
	$(foreach input,$(FLAT_INPUTS),$(foreach corner,$(FLAT_CORNERS),[ -r "$(subst CORNER,$(corner),$($(input)))" ] || { echo "FAIL missing input: $(input) = '$(subst CORNER,$(corner),$($(input)))'"; missing=1; };)) \
	[ $$missing = 0 ]
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(addprefix $(FLAT_BUILD)/,$(addsuffix .status,$(FLAT_SESSIONS)) $(addsuffix .summary,$(FLAT_SESSIONS)))
	@env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLAT_ROOT)/flow/flat.mk -j$(FLAT_JOBS) \
	  $(addprefix $(FLAT_BUILD)/,$(addsuffix .status,$(FLAT_SESSIONS))) \
	  FLAT_BUILD=$(FLAT_BUILD) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
	  FLAT_THREADS=$(FLAT_THREADS) FLOW_HOME=$(FLOW_HOME)
	@{ printf $(FLAT_HEADER) mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "bnd setup" "bnd hold" verdict time; \
	   printf $(FLAT_HEADER) "" "" ps ns ps ns ps ps "" s; \
	   for session in $(FLAT_SESSIONS); do \
	     if [ -s $(FLAT_BUILD)/$$session.summary ]; then cat $(FLAT_BUILD)/$$session.summary; \
	     else printf "%-8s %-6s no summary, exit %s\n" $${session%_*} $${session#*_} "$$(cat $(FLAT_BUILD)/$$session.status 2>/dev/null)"; fi; \
	   done; } > $(FLAT_BUILD)/flat_timing.txt
	@cat $(FLAT_BUILD)/flat_timing.txt
	@status=0; for session in $(FLAT_SESSIONS); do \
	  [ "$$(cat $(FLAT_BUILD)/$$session.status 2>/dev/null)" = 0 ] && [ -s $(FLAT_BUILD)/$$session.summary ] || status=1; \
	done; exit $$status

# The session's exit code goes to its status file, and the target itself
# always succeeds, so every session runs.
$(FLAT_BUILD)/%.status: flat-force
	@mkdir -p $(FLAT_BUILD)
	@$(FLAT_ENV) FLAT_TOP_SPEF=$(subst CORNER,$(word 2,$(subst _, ,$*)),$(FLAT_TOP_SPEF)) \
	  FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_REPORTS=$(FLAT_BUILD) \
	  $(FLAT_STA) > $(FLAT_BUILD)/$*.log 2>&1; echo $$? > $@
	@echo "$*: $$(tail -1 $(FLAT_BUILD)/$*.log)"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each recipe writes a bad copy of one good input into its own folder and
# prints the variables that point the session at it. The session must fail
# with the line the recipe expects.
FLAT_CASE_DIR   := $(FLAT_ROOT)/tests/cases/flat_timing
FLAT_CASE_BUILD  = $(FLAT_BUILD)/cases
FLAT_CASES      := $(basename $(notdir $(wildcard $(FLAT_CASE_DIR)/*.sh)))

flat-timing-cases:
	@[ -n "$(FLAT_CASES)" ] || { echo "MISS  no recipes in $(FLAT_CASE_DIR)"; exit 1; }
	@rm -rf $(FLAT_CASE_BUILD) && mkdir -p $(FLAT_CASE_BUILD)
	@env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLAT_ROOT)/flow/flat.mk -j$(FLAT_JOBS) \
	  $(addprefix $(FLAT_CASE_BUILD)/,$(addsuffix .result,$(FLAT_CASES))) \
	  FLAT_BUILD=$(FLAT_BUILD) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
	  FLAT_THREADS=$(FLAT_THREADS) FLOW_HOME=$(FLOW_HOME)
	@status=0; for case in $(FLAT_CASES); do \
	  result=$(FLAT_CASE_BUILD)/$$case.result; \
	  if [ -s $$result ]; then cat $$result; else echo "MISS  $$case: no result"; status=1; fi; \
	  grep -q "^fails " $$result 2>/dev/null || status=1; \
	done; exit $$status

$(FLAT_CASE_BUILD)/%.result: $(FLAT_CASE_DIR)/%.sh flat-force
	@rm -rf $(FLAT_CASE_BUILD)/$* && mkdir -p $(FLAT_CASE_BUILD)/$*
	@expect=$$(sed -n 's/^# expect: //p' $<); \
	overrides=$$(env FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst CORNER,SS,$(FLAT_TOP_SPEF)) FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
	  bash $< $(FLAT_CASE_BUILD)/$*) || { echo "MISS  $*: the recipe failed" > $@; exit 0; }; \
	$(FLAT_ENV) FLAT_TOP_SPEF=$(subst CORNER,SS,$(FLAT_TOP_SPEF)) FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORTS=$(FLAT_CASE_BUILD)/$* $$overrides \
	  $(FLAT_STA) > $(FLAT_CASE_BUILD)/$*/session.log 2>&1; code=$$?; \
	if [ -z "$$expect" ]; then echo "MISS  $*: the recipe names no expected line" > $@; \
	elif [ $$code -ne 0 ] && grep -Eq "$$expect" $(FLAT_CASE_BUILD)/$*/session.log; then \
	  echo "fails $* (exit $$code): $$(grep -Em1 "$$expect" $(FLAT_CASE_BUILD)/$*/session.log)" > $@; \
	else echo "MISS  $*: exit $$code, no line matching '$$expect'" > $@; fi
