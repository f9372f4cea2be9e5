# ============================================================================
# ctrl.mk  Unit tests of the top's APB, TAP and MBIST control
# ============================================================================

CTRL_BUILD   ?= build/ctrl_unit
CTRL_JOBS    ?= 2
CTRL_TESTS   := ctrl_tap ctrl_apb ctrl_bist ctrl_top_smoke
CTRL_COMMON  := rtl/common/sync_2ff.sv rtl/common/reset_sync.sv
CTRL_RTL     := rtl/top/top_apb.sv rtl/top/top_tap.sv rtl/top/top_bist.sv
CTRL_OWN     := $(CTRL_RTL) rtl/top/fse_top.sv
CTRL_TOP_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv) \
                tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x28.sv tests/cases/ICGx1_ASAP7_75t_R.sv
CTRL_VFLAGS  := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                --x-initial unique --x-assign unique --build-jobs $(CTRL_JOBS) -j $(CTRL_JOBS)

.PHONY: ctrl-unit ctrl-unit-negative

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# The smoke test builds the whole top with the slice RTL and macro models.
CTRL_SOURCES_ctrl_tap       := $(CTRL_COMMON) $(CTRL_RTL)
CTRL_SOURCES_ctrl_apb       := $(CTRL_COMMON) $(CTRL_RTL)
CTRL_SOURCES_ctrl_bist      := $(CTRL_COMMON) $(CTRL_RTL)
CTRL_SOURCES_ctrl_top_smoke := $(CTRL_TOP_RTL)

define ctrl_bench_rule
$(CTRL_BUILD)/$(1)/sim: tests/cases/$(1)_tb.sv $(CTRL_SOURCES_$(1))
	@mkdir -p $(CTRL_BUILD)/$(1)
	verilator $(CTRL_VFLAGS) --top-module $(1)_tb -Mdir $(CTRL_BUILD)/$(1) -o sim \
	  $(CTRL_SOURCES_$(1)) tests/cases/$(1)_tb.sv > $(CTRL_BUILD)/$(1)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(CTRL_BUILD)/$(1)/build.log; exit 1; }
endef

$(foreach test,$(CTRL_TESTS),$(eval $(call ctrl_bench_rule,$(test))))

ctrl-unit: $(foreach test,$(CTRL_TESTS),$(CTRL_BUILD)/$(test)/sim)
	@failed=0; \
	for test in $(CTRL_TESTS); do \
	  log=$(CTRL_BUILD)/$$test/run.log; \
	  timeout 120 $(CTRL_BUILD)/$$test/sim +verilator+seed+1 > $$log 2>&1; \
	  last=$$(grep -v '^- \|^ *$$' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '^ERROR\|%Error\|%Fatal' $$log; then \
	    printf '%-15s PASS\n' $$test; \
	  else \
	    failed=1; \
	    printf '%-15s FAIL  %s\n' $$test "$$(grep -m1 '^ERROR\|%Error\|BENCH FAIL' $$log)"; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Each bench must fail on a broken copy of the RTL
# ----------------------------------------------------------------------------

# Each entry names a bench and one edit that breaks a behaviour it checks.
CTRL_BREAKS := tap_idcode tap_ack_rst tap_settle apb_sequence apb_held apb_snap apb_take apb_cut bist_busy smoke_tag

CTRL_BREAK_BENCH_tap_idcode   := ctrl_tap
CTRL_BREAK_FILE_tap_idcode    := top_tap.sv
CTRL_BREAK_EDIT_tap_idcode    := s/1F5E_0001/1F5E_0003/
CTRL_BREAK_BENCH_tap_ack_rst  := ctrl_tap
CTRL_BREAK_FILE_tap_ack_rst   := top_tap.sv
CTRL_BREAK_EDIT_tap_ack_rst   := s/end else if (!status_req_sync) begin/end else if (!status_req_sync || !rst_sync_n) begin/
CTRL_BREAK_BENCH_tap_settle   := ctrl_tap
CTRL_BREAK_FILE_tap_settle    := top_tap.sv
CTRL_BREAK_EDIT_tap_settle    := /status_held <= status_now;/s/status_now/settled ? status_now : status_held/
CTRL_BREAK_BENCH_apb_sequence := ctrl_apb
CTRL_BREAK_FILE_apb_sequence  := top_apb.sv
CTRL_BREAK_EDIT_apb_sequence  := s/(sb_sequence_held == sb_sequence)/1/
CTRL_BREAK_BENCH_apb_held     := ctrl_apb
CTRL_BREAK_FILE_apb_held      := top_apb.sv
CTRL_BREAK_EDIT_apb_held      := s/ns_hit & ~ns_open;/ns_hit \& ~pclk_settled;/
CTRL_BREAK_BENCH_apb_snap     := ctrl_apb
CTRL_BREAK_FILE_apb_snap      := top_apb.sv
CTRL_BREAK_EDIT_apb_snap      := s/~(snap_stable & snap_stable_q);/~pclk_settled;/
CTRL_BREAK_BENCH_apb_take     := ctrl_apb
CTRL_BREAK_FILE_apb_take      := top_apb.sv
CTRL_BREAK_EDIT_apb_take      := s/end else if (snap_take) begin/end else if (snap_req_sync) begin/
CTRL_BREAK_BENCH_apb_cut      := ctrl_apb
CTRL_BREAK_FILE_apb_cut       := top_apb.sv
CTRL_BREAK_EDIT_apb_cut       := s/sb_sequence_held <= ~sb_sequence;/sb_sequence_held <= sb_sequence_held;/
CTRL_BREAK_BENCH_bist_busy    := ctrl_bist
CTRL_BREAK_FILE_bist_busy     := top_bist.sv
CTRL_BREAK_EDIT_bist_busy     := s/ & ~busy;/;/
CTRL_BREAK_BENCH_smoke_tag    := ctrl_top_smoke
CTRL_BREAK_FILE_smoke_tag     := fse_top.sv
CTRL_BREAK_EDIT_smoke_tag     := s/(s), slice_req_data/(0), slice_req_data/

ctrl-unit-negative: $(foreach break,$(CTRL_BREAKS),ctrl-break-$(break))

ctrl-break-%:
	@dir=$(CTRL_BUILD)/negative/$*; \
	bench=$(CTRL_BREAK_BENCH_$*); \
	rm -rf $$dir; mkdir -p $$dir/rtl; \
	cp $(CTRL_OWN) $$dir/rtl/; \
	sed -i '$(CTRL_BREAK_EDIT_$*)' $$dir/rtl/$(CTRL_BREAK_FILE_$*); \
	if cmp -s rtl/top/$(CTRL_BREAK_FILE_$*) $$dir/rtl/$(CTRL_BREAK_FILE_$*); then \
	  echo "$*: the edit matched nothing"; exit 1; \
	fi; \
	verilator $(CTRL_VFLAGS) --top-module $${bench}_tb -Mdir $$dir -o sim \
	  $(foreach file,$(CTRL_SOURCES_$(CTRL_BREAK_BENCH_$*)),$(if $(filter $(file),$(CTRL_OWN)),$$dir/rtl/$(notdir $(file)),$(file))) \
	  tests/cases/$${bench}_tb.sv > $$dir/build.log 2>&1 \
	  || { echo "$*: build failed"; exit 1; }; \
	timeout 120 $$dir/sim > $$dir/run.log 2>&1; \
	if grep -q '^BENCH PASS' $$dir/run.log; then \
	  printf '%-13s %-15s passed on broken RTL\n' $* $$bench; exit 1; \
	fi; \
	printf '%-13s %-15s fails on broken RTL: %s\n' $* $$bench "$$(grep -m1 '^ERROR' $$dir/run.log)"

# ----------------------------------------------------------------------------
# The same benches in four-state simulation
# ----------------------------------------------------------------------------

.PHONY: ctrl-unit-icarus

ctrl-unit-icarus: $(foreach test,$(CTRL_TESTS),ctrl-icarus-$(test))

ctrl-icarus-%:
	@mkdir -p $(CTRL_BUILD)/icarus
	@log=$(CTRL_BUILD)/icarus/$*.log; \
	iverilog -g2012 -o $(CTRL_BUILD)/icarus/$*.vvp -s $*_tb $(CTRL_SOURCES_$*) tests/cases/$*_tb.sv > $$log 2>&1 \
	  && timeout 600 vvp -n $(CTRL_BUILD)/icarus/$*.vvp >> $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log && ! grep -q '^ERROR' $$log; then \
	  printf '%-15s PASS\n' $*; \
	else \
	  printf '%-15s FAIL  %s\n' $* "$$(grep -m1 '^ERROR\|error\|BENCH FAIL' $$log)"; exit 1; \
	fi
