# ============================================================================
# tb.mk  Top-level bench and four-state reset simulation
# ============================================================================

TB_BUILD   ?= build/tb
TB_JOBS    ?= 4
TB_VFLAGS  ?=
TB_RTL     ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
TB_MACROS  := tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x28.sv
TB_CELLS   := tests/cases/ICGx1_ASAP7_75t_R.sv
TB_PERIOD  := 0.8888
TB_FAULTS  := +mem_fault0=g_slice[0].u_slice.u_mem_sb:13:0 +mem_fault1=g_slice[5].u_slice.u_mem_w1_p2:77:1
TB_RUNS    := "+test=workload" "+test=aligned,queue_stream" "+test=random +seed=1" \
              "+test=lockstep,ahead_ending,open_together,owed_window,slice_handover,paused_pair,most_owed,chan_eight,chan_three,chan_pairs" \
              "+test=backend,idle_answers,idle_last,other_window" "+test=rst_core,rst_ahead,late_page,link_starved" \
              "+test=snap_rst,sb_rst,rst_apb +verilator+rand+reset+2 +verilator+seed+5" \
              "+test=mbist" "+test=mbist_fault $(TB_FAULTS)" "+test=resets" \
              "+test=release,ahead_ready,ahead_filling,release_at_ready,pages_close" "+test=regs,one_window"

.PHONY: bench bench-build xcheck

# ----------------------------------------------------------------------------
# Verilator bench, built as the sign-off builds it
# ----------------------------------------------------------------------------

$(TB_BUILD)/obj/Vfse_top_tb: tb/fse_top_tb.sv $(wildcard tb/*.svh) $(TB_RTL) $(TB_MACROS) $(TB_CELLS)
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique --build-jobs $(TB_JOBS) -j $(TB_JOBS) $(TB_VFLAGS) \
	  --top-module fse_top_tb -Itb -Mdir $(TB_BUILD)/obj -o Vfse_top_tb \
	  $(TB_CELLS) $(TB_MACROS) $(TB_RTL) tb/fse_top_tb.sv > $(TB_BUILD)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(TB_BUILD)/build.log; exit 1; }

bench-build: $(TB_BUILD)/obj/Vfse_top_tb

bench: $(TB_BUILD)/obj/Vfse_top_tb
	@failed=0; \
	for run in $(TB_RUNS); do \
	  name=$$(echo $$run | sed 's/+//g; s/ /,/g'); \
	  log=$(TB_BUILD)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/obj/Vfse_top_tb $$run +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- \|^FIGURE \|^ *$$' $$log | tail -1); \
	  figure=$$(grep -h '^FIGURE ' $$log | tr '\n' ' '); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
	    printf '%-22s PASS  %6.1f s  %s\n' $$name $$seconds "$$figure"; \
	  else \
	    failed=1; \
	    printf '%-22s FAIL  %6.1f s  %s\n' $$name $$seconds "$$(grep -m1 'ERROR\|%Error\|watchdog' $$log)"; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Icarus four-state reset simulation
# ----------------------------------------------------------------------------

XCHECK_CELLS := $(TB_CELLS)

xcheck:
	@mkdir -p $(TB_BUILD)/xcheck
	@for file in tb/fse_top_xcheck_tb.sv $(XCHECK_CELLS) $(TB_MACROS) rtl/top/fse_top.sv; do \
	  test -f $$file || { echo "xcheck: missing $$file"; exit 1; }; \
	done
	iverilog -g2012 -DFUNCTIONAL -s fse_top_xcheck_tb -o $(TB_BUILD)/xcheck/xcheck.vvp \
	  $(XCHECK_CELLS) $(TB_MACROS) $(TB_RTL) tb/fse_top_xcheck_tb.sv > $(TB_BUILD)/xcheck/build.log 2>&1 \
	  || { cat $(TB_BUILD)/xcheck/build.log | head -20; exit 1; }
	vvp -n $(TB_BUILD)/xcheck/xcheck.vvp > $(TB_BUILD)/xcheck/run.log 2>&1; \
	  tail -5 $(TB_BUILD)/xcheck/run.log; \
	  grep -q '^XCHECK PASS' $(TB_BUILD)/xcheck/run.log && ! grep -q '^ERROR\|XCHECK FAIL' $(TB_BUILD)/xcheck/run.log
