# ============================================================================
# flow.mk  Slice implementation targets
# ============================================================================

FLOW_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SLICE_BUILD   := $(FLOW_ROOT)/build/slice
SLICE_FLOW    := $(FLOW_ROOT)/flow/slice
SLICE_THREADS := 8

# The four variables below select the slice's closure steps; their
# defaults are the flow of run S14z (runs/slice_closure.rst section 12).
# Set to 0 together, they give S14r's flow (section 10), with four ECO
# rounds instead of three.

# SLICE_COLUMN_DRIVERS=1 adds the MBIST select's placed tree and a strong
# driver on each weak net across a macro column, at placement and in the
# ECO (runs S14s and S14u, runs/slice_closure.rst section 11).
SLICE_COLUMN_DRIVERS ?= 1
export SLICE_COLUMN_DRIVERS

# SLICE_ROW_REPEATERS=1 gives each column a repeater for each macro row of
# a net shared by the field, rather than one for both rows
# (flow/slice/column_repeaters.tcl).
SLICE_ROW_REPEATERS ?= 1
export SLICE_ROW_REPEATERS

# SLICE_TRUNK_REPEATERS=1 puts the row repeaters of columns 2 and 3 behind
# a trunk repeater in channel 1 (flow/slice/column_repeaters.tcl). In run
# S15a it passed slack and electrical, but a register-tree leaf reached
# flops on both sides of the scoreboard macro and one clock pin missed
# slew at TT, so it is off by default.
SLICE_TRUNK_REPEATERS ?= 0
export SLICE_TRUNK_REPEATERS

# SLICE_BYPASS_TREE=1 clocks each bypass gate's flops through one level of
# leaf buffers under an ICGx5 rather than the builder's tree; =2 also gives
# a gate whose leaf buffer stands beyond a macro column a buffer of its own
# beside it, and starts a new leaf at each edge of a macro beside the flops
# (flow/slice/cts.tcl).
SLICE_BYPASS_TREE ?= 2
export SLICE_BYPASS_TREE

# SLICE_ROUTE_REPEATERS=1 has each ECO round put a repeater halfway along
# the routed wire of a buffer-driven net with a slew miss
# (flow/slice/route_repeaters.tcl).
SLICE_ROUTE_REPEATERS ?= 1
export SLICE_ROUTE_REPEATERS

# SLICE_LEAF_SPLIT=1 gives the sinks of a register-tree leaf that stand on
# the far side of a macro a leaf buffer of their own
# (flow/slice/leaf_split.tcl).
SLICE_LEAF_SPLIT ?= 0
export SLICE_LEAF_SPLIT

SLICE_MODES   := func shift capture bist
SLICE_SDCS    := $(foreach mode,$(SLICE_MODES),$(FLOW_ROOT)/flow/sdc/fse_slice_$(mode).sdc)
SLICE_COMMON  := $(FLOW_ROOT)/flow/common/views.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-groute slice-route slice-eco slice-final slice-gds slice-timing slice-views \
        slice-layout-check slice-picture ci-slice-place check-layout-cases check-timing-cases \
        slice-force

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the digest of its inputs changes, so a
# fresh checkout, which touches every file time, reruns nothing.
define content_stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out slice-force,$^) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SLICE_RTL = $(sort $(wildcard $(FLOW_ROOT)/rtl/common/*.sv)) \
            $(sort $(wildcard $(FLOW_ROOT)/rtl/slice/*.sv))

$(SLICE_BUILD)/stamp/rtl.md5: $(SLICE_RTL) slice-force
	$(content_stamp)

$(SLICE_BUILD)/stamp/synth.md5: $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/synth_keep.tcl $(SLICE_SDCS) slice-force
	$(content_stamp)

$(SLICE_BUILD)/stamp/netlist.md5: $(SLICE_BUILD)/synth/fse_slice.v slice-force
	$(content_stamp)

$(SLICE_BUILD)/stamp/%.md5: $(SLICE_FLOW)/%.tcl $(SLICE_COMMON) $(SLICE_SDCS) slice-force
	$(content_stamp)

$(SLICE_BUILD)/stamp/variant.txt: slice-force
	@mkdir -p $(dir $@)
	@echo "column_drivers $(SLICE_COLUMN_DRIVERS) row_repeaters $(SLICE_ROW_REPEATERS) trunk_repeaters $(SLICE_TRUNK_REPEATERS) bypass_tree $(SLICE_BYPASS_TREE) route_repeaters $(SLICE_ROUTE_REPEATERS)$(if $(filter 1,$(SLICE_LEAF_SPLIT)), leaf_split 1)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE_BUILD)/stamp/gplace.md5: $(SLICE_BUILD)/stamp/variant.txt $(SLICE_FLOW)/gplace.tcl $(SLICE_FLOW)/column_repeaters.tcl $(SLICE_FLOW)/read_registers.tcl $(SLICE_FLOW)/scan_stitch.tcl $(SLICE_FLOW)/scan_mode_tree.tcl $(SLICE_FLOW)/placed_tree.tcl $(SLICE_FLOW)/bist_sel_tree.tcl $(SLICE_FLOW)/crossing_drivers.tcl $(SLICE_COMMON) $(SLICE_SDCS) slice-force
	$(content_stamp)

$(SLICE_BUILD)/stamp/cts.md5: $(SLICE_BUILD)/stamp/variant.txt $(SLICE_FLOW)/cts.tcl $(SLICE_FLOW)/leaf_split.tcl $(SLICE_COMMON) $(SLICE_SDCS) slice-force
	$(content_stamp)

$(SLICE_BUILD)/stamp/dplace.md5: $(SLICE_FLOW)/dplace.tcl $(SLICE_FLOW)/repair_mode.tcl $(SLICE_COMMON) $(SLICE_SDCS) slice-force
	$(content_stamp)

$(SLICE_BUILD)/stamp/eco.md5: $(SLICE_BUILD)/stamp/variant.txt $(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/route_repeaters.tcl $(SLICE_FLOW)/extract.tcl $(SLICE_FLOW)/eco_route.tcl $(SLICE_COMMON) $(SLICE_SDCS) slice-force
	$(content_stamp)

$(SLICE_BUILD)/stamp/eco_final.md5: $(SLICE_FLOW)/eco_final.tcl $(SLICE_FLOW)/route_repeaters.tcl $(SLICE_FLOW)/extract.tcl $(SLICE_COMMON) $(SLICE_SDCS) slice-force
	$(content_stamp)

slice-force:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# DONT_USE_CELLS is given here, because the platform overwrites it. DFFHQx4
# has no scan twin, so flops are mapped to DFFHQN.
ORFS_SLICE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(SLICE_FLOW)/config.mk \
             WORK_HOME=$(SLICE_BUILD)/orfs FLOW_VARIANT=base \
             NUM_CORES=$(SLICE_THREADS) \
             DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
ORFS_SLICE_OUT = $(SLICE_BUILD)/orfs

$(SLICE_BUILD)/synth/fse_slice.v: $(SLICE_BUILD)/stamp/rtl.md5 $(SLICE_BUILD)/stamp/synth.md5
	@mkdir -p $(SLICE_BUILD)/logs $(dir $@)
	$(ORFS_SLICE) clean_synth > $(SLICE_BUILD)/logs/1_synth.log 2>&1
	/usr/bin/time -f "%e" -o $(SLICE_BUILD)/logs/1_synth.time $(ORFS_SLICE) synth >> $(SLICE_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/logs/1_synth.log; exit 1; }
	cp $(ORFS_SLICE_OUT)/results/asap7/fse_slice/base/1_2_yosys.v $@
	cp $(ORFS_SLICE_OUT)/reports/asap7/fse_slice/base/synth_stat.txt $(SLICE_BUILD)/synth/synth_stat.txt
	@awk '/^=== design hierarchy ===/ { hier = 1 } \
	  $$NF ~ /_ASAP7_75t_/ { cells[hier + 0] += $$1 } $$NF ~ /_SL$$/ { slvt[hier + 0] += $$1 } \
	  END { if (hier) { cells[0] = cells[1]; slvt[0] = slvt[1] } \
	        if (cells[0] == 0) { print "synth: no cells in the statistics"; exit 1 } \
	        printf "synth: %d cells, SLVT %.1f%%\n", cells[0], 100 * slvt[0] / cells[0]; if (slvt[0] > 0.35 * cells[0]) exit 1 }' \
	  $(SLICE_BUILD)/synth/synth_stat.txt

slice-synth: $(SLICE_BUILD)/synth/fse_slice.v

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own.
# A third argument names a stage that runs one script more than once.
define slice_stage
	@mkdir -p $(SLICE_BUILD)/logs
	cd $(FLOW_ROOT) && FLOW_ROOT=$(FLOW_ROOT) SLICE_BUILD=$(SLICE_BUILD) $(2) \
	  /usr/bin/time -f "%e" -o $(SLICE_BUILD)/logs/$(or $(3),$(1)).time \
	  openroad -no_init -threads $(SLICE_THREADS) -exit $(SLICE_FLOW)/$(1).tcl \
	  > $(SLICE_BUILD)/logs/$(or $(3),$(1)).log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/$(or $(3),$(1)).log; exit 1; }
	@echo "$(or $(3),$(1)): $$(cat $(SLICE_BUILD)/logs/$(or $(3),$(1)).time) s"
endef

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/stamp/netlist.md5 $(SLICE_BUILD)/stamp/floorplan.md5
	$(call slice_stage,floorplan)

$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_BUILD)/stamp/pdn.md5
	$(call slice_stage,pdn)

$(SLICE_BUILD)/4_scan.odb: $(SLICE_BUILD)/3_pdn.odb $(SLICE_BUILD)/stamp/scan_swap.md5
	$(call slice_stage,scan_swap)

$(SLICE_BUILD)/5_gplace.odb: $(SLICE_BUILD)/4_scan.odb $(SLICE_BUILD)/stamp/gplace.md5
	$(call slice_stage,gplace)

$(SLICE_BUILD)/6_dplace.odb: $(SLICE_BUILD)/5_gplace.odb $(SLICE_BUILD)/stamp/dplace.md5
	$(call slice_stage,dplace)
	$(call slice_stage,repair_mode,REPAIR_MODE=capture)

$(SLICE_BUILD)/7_cts.odb: $(SLICE_BUILD)/6_dplace.odb $(SLICE_BUILD)/stamp/cts.md5
	$(call slice_stage,cts)

$(SLICE_BUILD)/8_groute.odb: $(SLICE_BUILD)/7_cts.odb $(SLICE_BUILD)/stamp/groute.md5
	$(call slice_stage,groute)

$(SLICE_BUILD)/9_route.odb: $(SLICE_BUILD)/8_groute.odb $(SLICE_BUILD)/stamp/route.md5
	$(call slice_stage,route)

# Four rounds of repair and full route, each on the parasitics of the
# routes before it. The routed parasitics are extracted in a session of
# their own, which keeps the router's patches out of the extraction's reach.
# Each round's full route makes a few detours of its own: S14y's third
# round began with no slew miss and its route left 9 pins over at SS, which
# the fourth round (S14z) repaired, leaving 3 of its own.
$(SLICE_BUILD)/10_eco.odb: $(SLICE_BUILD)/9_route.odb $(SLICE_BUILD)/stamp/eco.md5
	@mkdir -p $(SLICE_BUILD)/eco
	$(call slice_stage,extract,EXTRACT_DB=$(SLICE_BUILD)/9_route.odb EXTRACT_SPEF=$(SLICE_BUILD)/eco/9_route.spef,extract1)
	$(call slice_stage,eco,ECO_INPUT=9_route ECO_ROUND=1,eco1)
	$(call slice_stage,eco_route,ECO_ROUND=1 ECO_OUTPUT=eco/round1,eco1_route)
	$(call slice_stage,extract,EXTRACT_DB=$(SLICE_BUILD)/eco/round1.odb EXTRACT_SPEF=$(SLICE_BUILD)/eco/round1.spef,extract2)
	$(call slice_stage,eco,ECO_INPUT=eco/round1 ECO_ROUND=2,eco2)
	$(call slice_stage,eco_route,ECO_ROUND=2 ECO_OUTPUT=eco/round2,eco2_route)
	$(call slice_stage,extract,EXTRACT_DB=$(SLICE_BUILD)/eco/round2.odb EXTRACT_SPEF=$(SLICE_BUILD)/eco/round2.spef,extract3)
	$(call slice_stage,eco,ECO_INPUT=eco/round2 ECO_ROUND=3,eco3)
	$(call slice_stage,eco_route,ECO_ROUND=3 ECO_OUTPUT=eco/round3,eco3_route)
	$(call slice_stage,extract,EXTRACT_DB=$(SLICE_BUILD)/eco/round3.odb EXTRACT_SPEF=$(SLICE_BUILD)/eco/round3.spef,extract4)
	$(call slice_stage,eco,ECO_INPUT=eco/round3 ECO_ROUND=4,eco4)
	$(call slice_stage,eco_route,ECO_ROUND=4 ECO_OUTPUT=10_eco ECO_LAST=1,eco4_route)

# The last slew misses within 10 ps of the limit get repeaters, and only
# the nets that changes are routed again (run S16a).
$(SLICE_BUILD)/11_eco_final.odb: $(SLICE_BUILD)/10_eco.odb $(SLICE_BUILD)/stamp/eco_final.md5
	$(call slice_stage,extract,EXTRACT_DB=$(SLICE_BUILD)/10_eco.odb EXTRACT_SPEF=$(SLICE_BUILD)/eco/10_eco.spef,extract_final)
	$(call slice_stage,eco_final,ECO_INPUT=10_eco ECO_OUTPUT=11_eco_final)

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/11_eco_final.odb $(SLICE_BUILD)/stamp/finish.md5
	$(call slice_stage,finish,FINISH_INPUT=11_eco_final)

# GDS: the platform's cells merged into the routed DEF. The fakerams come
# with LEF only, so they stream as their abstracts.
ASAP7_DIR   := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram7_64x28.lef
SLICE_GDS_IN := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(SLICE_BUILD)/klayout.lyt \
	  --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD) \
	  --map-files $(wildcard $(ASAP7_DIR)/*map) > $(SLICE_BUILD)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=fse_slice \
	  -rd in_def=$(SLICE_BUILD)/final.def -rd in_files="$(SLICE_GDS_IN)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(SLICE_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/logs/gds.log; exit 1; }
	@if grep -q "ERROR" $(SLICE_BUILD)/logs/gds.log; then grep "ERROR" $(SLICE_BUILD)/logs/gds.log; rm -f $@; exit 1; fi

slice-gds: $(SLICE_BUILD)/final.gds

slice-floorplan: $(SLICE_BUILD)/3_pdn.odb
slice-place: $(SLICE_BUILD)/6_dplace.odb
slice-cts: $(SLICE_BUILD)/7_cts.odb
slice-groute: $(SLICE_BUILD)/8_groute.odb
slice-route: $(SLICE_BUILD)/9_route.odb
slice-eco: $(SLICE_BUILD)/10_eco.odb
slice-final: $(SLICE_BUILD)/final.odb

# ----------------------------------------------------------------------------
# Timing by mode
# ----------------------------------------------------------------------------

# Every mode is timed at SS on the database named by SLICE_TIMING_STAGE. A
# constraint that matches nothing fails the target, and check_modes.py judges
# the check_setup reports of all modes together.
SLICE_TIMING_STAGE ?= 6_dplace
SLICE_SDC_DIR      ?= $(FLOW_ROOT)/flow/sdc
SLICE_REPORTS      ?= $(SLICE_BUILD)/reports

slice-timing: $(SLICE_BUILD)/$(SLICE_TIMING_STAGE).odb
	@mkdir -p $(SLICE_REPORTS)
	@rm -f $(SLICE_REPORTS)/$(SLICE_TIMING_STAGE).modes
	@status=0; \
	for mode in $(SLICE_MODES); do \
	  log=$(SLICE_REPORTS)/timing_$(SLICE_TIMING_STAGE)_$$mode.log; \
	  FLOW_ROOT=$(FLOW_ROOT) SLICE_BUILD=$(SLICE_BUILD) TIMING_STAGE=$(SLICE_TIMING_STAGE) TIMING_MODE=$$mode \
	  TIMING_SDC_DIR=$(SLICE_SDC_DIR) TIMING_REPORTS=$(SLICE_REPORTS) \
	    openroad -no_init -threads $(SLICE_THREADS) -exit $(SLICE_FLOW)/timing.tcl > $$log 2>&1 \
	    || { echo "$$mode: timing run failed, see $$log"; status=1; continue; }; \
	  if grep -E "STA-[0-9]+\].*(not found|matches no)" $$log; then echo "$$mode: unmatched constraint"; status=1; fi; \
	done; \
	cat $(SLICE_REPORTS)/$(SLICE_TIMING_STAGE).modes; \
	python3 $(FLOW_ROOT)/scripts/check_modes.py $(SLICE_REPORTS) $(SLICE_TIMING_STAGE) $(SLICE_MODES) || status=1; \
	exit $$status

# The judge must fail on reports that a mode leaves open, and on a func SDC
# whose copy drops the input delay of core_rel_win.
MODE_CASES := $(FLOW_ROOT)/tests/cases/check_modes
CASE_BUILD := $(SLICE_BUILD)/cases

check-timing-cases:
	@status=0; \
	for case in $(MODE_CASES)/*/; do \
	  name=$$(basename $$case); expect=$$(cat $$case/expect); \
	  output=$$(python3 $(FLOW_ROOT)/scripts/check_modes.py $$case case $(SLICE_MODES) 2>&1); code=$$?; \
	  if [ "$$expect" = pass ]; then \
	    if [ $$code -eq 0 ]; then echo "pass  $$name"; else echo "MISS  $$name: should pass"; echo "$$output"; status=1; fi; \
	  elif [ $$code -ne 0 ] && echo "$$output" | grep -q "^FAIL $$expect"; then \
	    echo "fails $$name ($$expect)"; \
	  else \
	    echo "MISS  $$name: exit $$code"; echo "$$output"; status=1; \
	  fi; \
	done; \
	rm -rf $(CASE_BUILD); mkdir -p $(CASE_BUILD)/sdc; \
	cp $(SLICE_SDCS) $(CASE_BUILD)/sdc/; \
	sed -i 's/ core_rel_valid core_rel_win}\]/ core_rel_valid}]/' $(CASE_BUILD)/sdc/fse_slice_func.sdc; \
	if cmp -s $(CASE_BUILD)/sdc/fse_slice_func.sdc $(FLOW_ROOT)/flow/sdc/fse_slice_func.sdc; then \
	  echo "MISS  sdc_input_delay: the copy did not change"; exit 1; fi; \
	output=$$($(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk slice-timing \
	  SLICE_TIMING_STAGE=$(SLICE_TIMING_STAGE) SLICE_SDC_DIR=$(CASE_BUILD)/sdc SLICE_REPORTS=$(CASE_BUILD)/reports 2>&1); code=$$?; \
	if [ $$code -ne 0 ] && echo "$$output" | grep -q "^FAIL func: .*input"; then \
	  echo "fails sdc_input_delay"; \
	else \
	  echo "MISS  sdc_input_delay: exit $$code"; echo "$$output" | tail -5; status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

SLICE_VIEW_DB ?= $(SLICE_BUILD)/final.odb

# One session a corner, so each view keeps its own clock-to-output.
slice-views: $(SLICE_VIEW_DB) $(SLICE_FLOW)/views.tcl $(SLICE_SDCS)
	@mkdir -p $(SLICE_BUILD)/views
	@for corner in slow typical fast; do \
	  FLOW_ROOT=$(FLOW_ROOT) SLICE_BUILD=$(SLICE_BUILD) VIEW_DB=$(SLICE_VIEW_DB) VIEW_CORNER=$$corner \
	    openroad -no_init -threads $(SLICE_THREADS) -exit $(SLICE_FLOW)/views.tcl \
	    > $(SLICE_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
	@ls -l $(SLICE_BUILD)/views

# ----------------------------------------------------------------------------
# Constraints for the hand-off
# ----------------------------------------------------------------------------

# Each mode's SDC as the timer holds it on the routed slice and its
# parasitics, with every port budget resolved to its reference pin, so the
# file needs neither the sign-off helper nor the flow. The database is no
# prerequisite, so that the hand-off never starts the flow. The script stops
# with a message when it is missing, and each call writes all four modes.
SLICE_SDC_DB      ?= $(SLICE_BUILD)/final.odb
SLICE_SDC_OUT     ?= $(SLICE_BUILD)/views
SLICE_SDC_LOGS    ?= $(SLICE_BUILD)/logs
SLICE_SDC_THREADS ?= 2
SLICE_RESOLVED    := $(foreach mode,$(SLICE_MODES),$(SLICE_SDC_OUT)/fse_slice_$(mode).sdc)

.PHONY: slice-sdc slice-sdc-check

slice-sdc:
	@mkdir -p $(SLICE_SDC_LOGS)
	@for mode in $(SLICE_MODES); do \
	  cd $(FLOW_ROOT) && FLOW_ROOT=$(FLOW_ROOT) SLICE_BUILD=$(SLICE_BUILD) SDC_DB=$(SLICE_SDC_DB) SDC_MODE=$$mode \
	    SDC_OUTPUT=$(SLICE_SDC_OUT)/fse_slice_$$mode.sdc \
	    openroad -no_init -threads $(SLICE_SDC_THREADS) -exit $(FLOW_ROOT)/flow/common/resolve_sdc_slice.tcl \
	    > $(SLICE_SDC_LOGS)/sdc_$$mode.log 2>&1 || { tail -5 $(SLICE_SDC_LOGS)/sdc_$$mode.log; exit 1; }; \
	  if grep -E "STA-[0-9]+\].*(not found|matches no)" $(SLICE_SDC_LOGS)/sdc_$$mode.log; then \
	    echo "$$mode: unmatched constraint, see $(SLICE_SDC_LOGS)/sdc_$$mode.log"; rm -f $(SLICE_SDC_OUT)/fse_slice_$$mode.sdc; exit 1; fi; \
	  grep "^wrote " $(SLICE_SDC_LOGS)/sdc_$$mode.log; \
	done

# A plain timer reads each file against the netlist and the platform's
# slow Liberty (scripts/check_handoff_sdc.py). The hand-off points it at
# the delivered files.
SLICE_CHECK_SDC     ?= $(SLICE_RESOLVED)
SLICE_CHECK_NETLIST ?= $(SLICE_BUILD)/final.v
SLICE_CHECK_WORK    ?= $(SLICE_SDC_LOGS)/sdc_check
SLICE_CHECK_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib, \
                         $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_SS_nldm,$(group)))) \
                       $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(ASAP7_DIR)/lib/NLDM/fakeram7_64x28.lib

slice-sdc-check:
	python3 $(FLOW_ROOT)/scripts/check_handoff_sdc.py --top fse_slice --netlist $(SLICE_CHECK_NETLIST) \
	  --liberty $(SLICE_CHECK_LIBERTY) --work $(SLICE_CHECK_WORK) $(SLICE_CHECK_SDC)

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

SLICE_CHECK_DB ?= $(SLICE_BUILD)/6_dplace.odb

slice-layout-check: $(SLICE_CHECK_DB)
	openroad -python -exit $(FLOW_ROOT)/scripts/check_layout.py --level slice $(SLICE_CHECK_DB)

# Every fixture must fail with the rule it is named after (a crash of the
# reader also counts as a failure), and pass.def must pass.
LAYOUT_CASES := $(FLOW_ROOT)/tests/cases/check_layout

check-layout-cases:
	@status=0; \
	for case in $(LAYOUT_CASES)/slice/*.def $(LAYOUT_CASES)/top/*.def $(LAYOUT_CASES)/slice/missing.odb; do \
	  level=$$(basename $$(dirname $$case)); rule=$$(basename $$case | sed 's/\..*//; s/_truncated//; s/_empty//; s/missing/input/'); \
	  routed=$$(case $$case in *.routed.def) echo --routed;; esac); \
	  output=$$(openroad -python -exit $(FLOW_ROOT)/scripts/check_layout.py --level $$level $$routed $$case 2>&1); code=$$?; \
	  if [ $$rule = pass ]; then \
	    if [ $$code -eq 0 ] && echo "$$output" | grep -qx "LAYOUT PASS"; then echo "pass  $$level/$$rule"; \
	    else echo "MISS  $$level/$$rule: should pass"; status=1; fi; \
	  elif [ $$code -ne 0 ] && ! echo "$$output" | grep -q "LAYOUT PASS" && \
	       { echo "$$output" | grep -q "^FAIL $$rule:" || [ $$code -ge 128 ]; }; then \
	    echo "fails $$level/$$rule (exit $$code)"; \
	  else \
	    echo "MISS  $$level/$$rule: exit $$code"; status=1; \
	  fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# CI path
# ----------------------------------------------------------------------------

# Synthesis and placement through global placement, then the checks: the
# constraints in every mode (unmatched names, check_setup across modes),
# macro legality and supply connection, and the floorplan and scan targets.
ci-slice-place: $(SLICE_BUILD)/5_gplace.odb
	$(call slice_stage,ci_checks)
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk slice-timing SLICE_TIMING_STAGE=5_gplace
	openroad -python -exit $(FLOW_ROOT)/scripts/check_layout.py --level slice $(SLICE_BUILD)/5_gplace.odb

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

slice-picture: $(SLICE_BUILD)/6_dplace.odb $(SLICE_FLOW)/picture.py
	echo "read_db $(SLICE_BUILD)/6_dplace.odb; write_def $(SLICE_BUILD)/6_dplace.def" > $(SLICE_BUILD)/write_def.tcl
	openroad -no_init -exit $(SLICE_BUILD)/write_def.tcl > $(SLICE_BUILD)/logs/write_def.log 2>&1
	klayout -zz -rd layout_def=$(SLICE_BUILD)/6_dplace.def -rd image=$(SLICE_BUILD)/6_dplace.png \
	  -r $(SLICE_FLOW)/picture.py
