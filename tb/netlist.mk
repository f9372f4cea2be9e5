# ============================================================================
# netlist.mk  Scan shift and MBIST simulation of the netlists
# ============================================================================

NETSIM_MK      := $(lastword $(MAKEFILE_LIST))
FLOW_HOME      ?= /opt/orfs/flow
NETSIM_BUILD   ?= build/netsim
NETSIM_JOBS    ?= 4
SLICE_NETLIST  ?= build/slice/final.v
TOP_NETLIST    ?= build/top/final.v
SLICE_SCAN_DIR ?= $(NETSIM_BUILD)/slice
TOP_SIM_DIR    ?= $(NETSIM_BUILD)/top
CELL_CHECK_DIR ?= $(NETSIM_BUILD)/cell_check
NETSIM_MODELS  ?= tb/netlist/asap7_seq_cells.sv tests/cases/ICGx1_ASAP7_75t_R.sv

NETSIM_KIT    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_MACROS := tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x28.sv
NETSIM_CELLS  := $(NETSIM_BUILD)/cells/asap7_cells.v
NETSIM_SEED   := +verilator+rand+reset+2 +verilator+seed+1
NETSIM_CASES  := tests/cases/netlist

# One stuck bit in window 0 page 3 of slice 6, which is fail bit 9 * 6 + 3
MBIST_FAULT   := '+mem_fault0=g_slice[6].u_slice.u_mem_w0_p3:100:0' +fault_bit=57

.PHONY: netlist-sim netlist-cell-check scan-sim scan-sim-slice scan-sim-top mbist-sim mbist-run \
        netlist-sim-cases

netlist-sim: netlist-cell-check scan-sim mbist-sim

scan-sim: scan-sim-slice scan-sim-top

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# A placed database can stand in for the final slice netlist
ifdef NETSIM_SLICE_DB
SLICE_NETLIST := $(NETSIM_BUILD)/netlists/fse_slice.v

$(SLICE_NETLIST): $(NETSIM_SLICE_DB)
	@mkdir -p $(dir $@)
	echo "read_db $(abspath $<); write_verilog $(abspath $@)" > $@.tcl
	openroad -no_init -no_splash -threads 1 -exit $@.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
else
$(SLICE_NETLIST):
	@echo "FAIL netlist: $@ does not exist"; exit 1
endif

$(TOP_NETLIST):
	@echo "FAIL netlist: $@ does not exist"; exit 1

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Combinational cells come from the kit. The sequential cells are own
# models, each compared with the kit's model of the same cell in Icarus,
# which runs the kit's UDPs in the right order.
define netsim_cell_check
	@mkdir -p $(CELL_CHECK_DIR)
	python3 tb/netlist/cell_library.py --platform $(NETSIM_KIT) --models $(NETSIM_MODELS) \
	  --out $(CELL_CHECK_DIR)/asap7_cells.v --kit-reference $(CELL_CHECK_DIR)/kit_sequential.v
	iverilog -g2012 -s cell_check_tb -o $(CELL_CHECK_DIR)/check.vvp $(CELL_CHECK_DIR)/kit_sequential.v \
	  $(CELL_CHECK_DIR)/asap7_cells.v tb/netlist/cell_check_tb.sv > $(CELL_CHECK_DIR)/build.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(CELL_CHECK_DIR)/build.log | head -5; exit 1; }
	@vvp -n $(CELL_CHECK_DIR)/check.vvp > $(CELL_CHECK_DIR)/run.log 2>&1; \
	grep '^ERROR\|^CELLS' $(CELL_CHECK_DIR)/run.log | head -30; \
	grep -q '^CELLS PASS' $(CELL_CHECK_DIR)/run.log && ! grep -q '^ERROR' $(CELL_CHECK_DIR)/run.log
endef

netlist-cell-check:
	$(netsim_cell_check)

$(CELL_CHECK_DIR)/cells.pass: tb/netlist/cell_library.py tb/netlist/cell_check_tb.sv $(NETSIM_MODELS)
	$(netsim_cell_check)
	@touch $@

$(NETSIM_CELLS): tb/netlist/cell_library.py $(NETSIM_MODELS) $(CELL_CHECK_DIR)/cells.pass
	python3 tb/netlist/cell_library.py --platform $(NETSIM_KIT) --models $(NETSIM_MODELS) --out $@

# $(1) bench module, $(2) output folder, $(3) netlists and bench
define netsim_verilate
	@mkdir -p $(2)
	@echo "verilate $(1) in $(2)"
	@start=$$(date +%s); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
	  --build-jobs $(NETSIM_JOBS) -j $(NETSIM_JOBS) --top-module $(1) -Itb/netlist -Mdir $(2)/obj -o Vtb \
	  $(NETSIM_CELLS) $(NETSIM_MACROS) $(3) > $(2)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(2)/build.log; exit 1; }; \
	echo "verilate $(1): $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The chains are traced from scan_in to scan_out through the SI pins, which
# gives each chain's flop count and polarity and the description for the
# integrator. The bench shifts random bits through every chain in shift
# mode and compares scan_out with them.
$(SLICE_SCAN_DIR)/obj/Vtb: $(SLICE_NETLIST) $(NETSIM_CELLS) $(NETSIM_MACROS) tb/netlist/fse_slice_scan_tb.sv \
                           tb/netlist/scan_shift.svh
	$(call netsim_verilate,fse_slice_scan_tb,$(SLICE_SCAN_DIR),$(SLICE_NETLIST) tb/netlist/fse_slice_scan_tb.sv)

scan-sim-slice: $(SLICE_NETLIST)
	@mkdir -p $(SLICE_SCAN_DIR)
	python3 scripts/scan_chains.py trace --top fse_slice --out-dir $(SLICE_SCAN_DIR) $(SLICE_NETLIST)
	@$(MAKE) -s --no-print-directory -f $(NETSIM_MK) $(SLICE_SCAN_DIR)/obj/Vtb
	@start=$$(date +%s.%N); \
	$(SLICE_SCAN_DIR)/obj/Vtb $$(cat $(SLICE_SCAN_DIR)/fse_slice_chains.args) $(NETSIM_SEED) \
	  > $(SLICE_SCAN_DIR)/shift.log 2>&1; \
	echo "shift run: $$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f') s"; \
	python3 scripts/scan_chains.py judge --summary $(SLICE_SCAN_DIR)/fse_slice_chains.csv \
	  --log $(SLICE_SCAN_DIR)/shift.log --name $(SLICE_NETLIST)

# The top is simulated with the slice netlist in each of its eight places,
# so its 36 chains are the 32 of the slices and its own four.
$(TOP_SIM_DIR)/obj/Vtb: $(SLICE_NETLIST) $(TOP_NETLIST) $(NETSIM_CELLS) $(NETSIM_MACROS) \
                        tb/netlist/fse_top_netlist_tb.sv tb/netlist/scan_shift.svh
	$(call netsim_verilate,fse_top_netlist_tb,$(TOP_SIM_DIR),$(SLICE_NETLIST) $(TOP_NETLIST) tb/netlist/fse_top_netlist_tb.sv)

scan-sim-top: $(SLICE_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(TOP_SIM_DIR)
	python3 scripts/scan_chains.py trace --top fse_top --out-dir $(TOP_SIM_DIR) $(TOP_NETLIST) $(SLICE_NETLIST)
	@$(MAKE) -s --no-print-directory -f $(NETSIM_MK) $(TOP_SIM_DIR)/obj/Vtb
	@start=$$(date +%s.%N); \
	$(TOP_SIM_DIR)/obj/Vtb +test=scan $$(cat $(TOP_SIM_DIR)/fse_top_chains.args) $(NETSIM_SEED) \
	  > $(TOP_SIM_DIR)/shift.log 2>&1; \
	echo "shift run: $$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f') s"; \
	python3 scripts/scan_chains.py judge --summary $(TOP_SIM_DIR)/fse_top_chains.csv \
	  --log $(TOP_SIM_DIR)/shift.log --name "$(TOP_NETLIST) with $(SLICE_NETLIST)"

# ----------------------------------------------------------------------------
# MBIST
# ----------------------------------------------------------------------------

# Each run starts MBIST from the TAP and then from APB, and reads the fail,
# done and busy bits through the TAP and the APB mirror. Every +mem_fault
# argument must match exactly one macro instance.
# $(1) log, $(2) plusargs
define netsim_mbist
	@start=$$(date +%s.%N); \
	$(TOP_SIM_DIR)/obj/Vtb +test=mbist $(NETSIM_SEED) $(2) > $(1) 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	grep '^NOTE\|^ERROR' $(1) | head -20; \
	last=$$(grep -v '^- \|^ *$$' $(1) | tail -1); \
	stuck=$$(grep -c 'data bit .* stuck at' $(1)); \
	faults=$$(echo "$(2)" | grep -o 'mem_fault[0-9]' | wc -l); \
	if [ "$$last" = "MBIST PASS" ] && ! grep -q '^ERROR\|%Error\|%Fatal' $(1) && [ $$stuck -eq $$faults ]; then \
	  echo "MBIST PASS  $$seconds s  $(2)"; \
	else \
	  echo "FAIL mbist  $$seconds s  $(2) ($$stuck stuck bits applied for $$faults faults, see $(1))"; exit 1; \
	fi
endef

mbist-sim: $(SLICE_NETLIST) $(TOP_NETLIST)
	@$(MAKE) -s --no-print-directory -f $(NETSIM_MK) $(TOP_SIM_DIR)/obj/Vtb
	$(call netsim_mbist,$(TOP_SIM_DIR)/mbist.log,)
	$(call netsim_mbist,$(TOP_SIM_DIR)/mbist_fault.log,$(MBIST_FAULT))

mbist-run: $(SLICE_NETLIST) $(TOP_NETLIST)
	@$(MAKE) -s --no-print-directory -f $(NETSIM_MK) $(TOP_SIM_DIR)/obj/Vtb
	$(call netsim_mbist,$(MBIST_LOG),$(MBIST_ARGS))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Every case must fail with the line its expect pattern names. Scan cases
# edit the good slice netlist at a traced chain position, so the good
# netlist is traced first. Model cases edit a copy of the own models.
netlist-sim-cases: $(SLICE_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(SLICE_SCAN_DIR)
	@python3 scripts/scan_chains.py trace --top fse_slice --out-dir $(SLICE_SCAN_DIR) $(SLICE_NETLIST) > /dev/null \
	  || { echo "MISS  the good slice netlist does not trace"; exit 1; }
	@status=0; \
	for case in $(NETSIM_CASES)/*.case; do \
	  name=$$(basename $$case .case); dir=$(NETSIM_BUILD)/cases/$$name; \
	  target=$$(awk '$$1 == "target" { print $$2 }' $$case); \
	  expect=$$(sed -n 's/^expect  *//p' $$case); \
	  args=$$(sed -n 's/^args  *//p' $$case); \
	  rm -rf $$dir; mkdir -p $$dir; \
	  if [ "$$target" = scan-slice ]; then \
	    python3 $(NETSIM_CASES)/bad_netlist.py --cells $(SLICE_SCAN_DIR)/fse_slice_chain_cells.csv --case $$case \
	      --netlist $(SLICE_NETLIST) --out $$dir/fse_slice.v > $$dir/edit.log 2>&1 \
	      || { echo "MISS  $$name: $$(cat $$dir/edit.log)"; status=1; continue; }; \
	    output=$$($(MAKE) --no-print-directory -f $(NETSIM_MK) scan-sim-slice SLICE_NETLIST=$$dir/fse_slice.v \
	      SLICE_SCAN_DIR=$$dir NETSIM_SLICE_DB= 2>&1); code=$$?; \
	  elif [ "$$target" = mbist ]; then \
	    output=$$($(MAKE) --no-print-directory -f $(NETSIM_MK) mbist-run MBIST_LOG=$$dir/mbist.log \
	      MBIST_ARGS="$$args" 2>&1); code=$$?; \
	  elif [ "$$target" = cells ]; then \
	    sed "$$(sed -n 's/^model  *//p' $$case)" tb/netlist/asap7_seq_cells.sv > $$dir/asap7_seq_cells.sv; \
	    if cmp -s $$dir/asap7_seq_cells.sv tb/netlist/asap7_seq_cells.sv; then \
	      echo "MISS  $$name: the model edit changed nothing"; status=1; continue; fi; \
	    output=$$($(MAKE) --no-print-directory -f $(NETSIM_MK) netlist-cell-check CELL_CHECK_DIR=$$dir \
	      NETSIM_MODELS="$$dir/asap7_seq_cells.sv tests/cases/ICGx1_ASAP7_75t_R.sv" 2>&1); code=$$?; \
	  else \
	    echo "MISS  $$name: unknown target '$$target'"; status=1; continue; \
	  fi; \
	  echo "$$output" > $$dir/output.log; \
	  if [ -z "$$expect" ]; then \
	    echo "MISS  $$name: no expect line"; status=1; \
	  elif [ $$code -ne 0 ] && echo "$$output" | grep -qE "$$expect"; then \
	    echo "fails $$name: $$(echo "$$output" | grep -m1 -E "$$expect" | sed 's/^ *//')"; \
	  else \
	    echo "MISS  $$name: exit $$code, see $$dir/output.log"; status=1; \
	  fi; \
	done; \
	exit $$status
