# ============================================================================
# top.mk  Unit tests of the top request and return datapath
# ============================================================================

TOP_UNIT_DIR   := build/top_unit
TOP_UNIT_FLAGS := --binary --timing -j 2 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style

TOP_UNIT_TESTS := sched xbar chan xlate cross

TOP_UNIT_sched_SOURCES := rtl/top/top_rsp_sched.sv tests/cases/sched_tb.sv
TOP_UNIT_xbar_SOURCES  := rtl/top/top_xbar.sv tests/cases/xbar_tb.sv
TOP_UNIT_chan_SOURCES  := rtl/top/top_chan.sv tests/cases/chan_tb.sv
TOP_UNIT_xlate_SOURCES := rtl/top/top_xlate.sv rtl/top/top_chan.sv tests/cases/xlate_tb.sv
TOP_UNIT_cross_SOURCES := rtl/top/top_cross.sv tests/cases/cross_tb.sv

.PHONY: top-unit top-unit-reset $(addprefix top-unit-,$(TOP_UNIT_TESTS))

top-unit: $(addprefix top-unit-,$(TOP_UNIT_TESTS)) top-unit-reset

# A run passes only when its last line is BENCH PASS.
define TOP_UNIT_RULE
top-unit-$(1):
	@mkdir -p $(TOP_UNIT_DIR)/$(1)
	verilator $(TOP_UNIT_FLAGS) --top-module $(1)_tb --Mdir $(TOP_UNIT_DIR)/$(1) -o $(1)_tb $$(TOP_UNIT_$(1)_SOURCES) > $(TOP_UNIT_DIR)/$(1)/build.log 2>&1 || (tail -20 $(TOP_UNIT_DIR)/$(1)/build.log; false)
	timeout 300 $(TOP_UNIT_DIR)/$(1)/$(1)_tb +verilator+seed+1 > $(TOP_UNIT_DIR)/$(1)/run.log 2>&1; status=$$$$?; cat $(TOP_UNIT_DIR)/$(1)/run.log; test $$$$status -eq 0
	@! grep -q 'BENCH FAIL' $(TOP_UNIT_DIR)/$(1)/run.log && grep -v '^- ' $(TOP_UNIT_DIR)/$(1)/run.log | tail -1 | grep -qx 'BENCH PASS' || (echo "top-unit-$(1): FAIL"; false)
endef

$(foreach test,$(TOP_UNIT_TESTS),$(eval $(call TOP_UNIT_RULE,$(test))))

# Four-state run, so it uses Icarus rather than Verilator.
TOP_RESET_SOURCES := rtl/top/top_rsp_sched.sv rtl/top/top_xbar.sv rtl/top/top_chan.sv rtl/top/top_xlate.sv rtl/top/top_cross.sv \
                     tests/cases/datapath_reset_tb.sv

top-unit-reset:
	@mkdir -p $(TOP_UNIT_DIR)/reset
	iverilog -g2012 -o $(TOP_UNIT_DIR)/reset/datapath_reset_tb $(TOP_RESET_SOURCES)
	timeout 60 vvp -n $(TOP_UNIT_DIR)/reset/datapath_reset_tb > $(TOP_UNIT_DIR)/reset/run.log 2>&1; status=$$?; cat $(TOP_UNIT_DIR)/reset/run.log; test $$status -eq 0
	@! grep -q 'BENCH FAIL' $(TOP_UNIT_DIR)/reset/run.log && grep -v 'finish called' $(TOP_UNIT_DIR)/reset/run.log | tail -1 | grep -qx 'BENCH PASS' || (echo "top-unit-reset: FAIL"; false)

# The scheduler against its version before the retiming of e1dc2e2, taken
# from the repository's history, on random inputs with eight seeds
# (tests/cases/sched_equiv_tb.sv). Outside make ci, since it needs the
# history. SCHED_EQUIV_REF names another reference commit.
SCHED_EQUIV_REF ?= e1dc2e2^
SCHED_EQUIV_DIR := build/sched_equiv

.PHONY: sched-equiv

sched-equiv:
	@rm -rf $(SCHED_EQUIV_DIR) && mkdir -p $(SCHED_EQUIV_DIR)
	git show $(SCHED_EQUIV_REF):rtl/top/top_rsp_sched.sv \
	  | sed 's/^module top_rsp_sched /module top_rsp_sched_ref /' > $(SCHED_EQUIV_DIR)/top_rsp_sched_ref.sv
	grep -q '^module top_rsp_sched_ref ' $(SCHED_EQUIV_DIR)/top_rsp_sched_ref.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module sched_equiv_tb \
	  --Mdir $(SCHED_EQUIV_DIR)/obj -o sched_equiv_tb tests/cases/sched_equiv_tb.sv \
	  $(SCHED_EQUIV_DIR)/top_rsp_sched_ref.sv rtl/top/top_rsp_sched.sv > $(SCHED_EQUIV_DIR)/build.log 2>&1 \
	  || { tail -20 $(SCHED_EQUIV_DIR)/build.log; exit 1; }
	@status=0; \
	for seed in 1 2 3 4 5 6 7 8; do \
	  timeout 600 $(SCHED_EQUIV_DIR)/obj/sched_equiv_tb +seed=$$seed > $(SCHED_EQUIV_DIR)/run_$$seed.log 2>&1; \
	  grep -E '^(seed|mismatch)' $(SCHED_EQUIV_DIR)/run_$$seed.log; \
	  grep -qx 'BENCH PASS' $(SCHED_EQUIV_DIR)/run_$$seed.log || { echo "sched-equiv: seed $$seed FAIL"; status=1; }; \
	done; \
	exit $$status
