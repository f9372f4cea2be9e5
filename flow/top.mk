# ============================================================================
# top.mk  Build targets for the fse_top implementation
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
TOP_BUILD    ?= $(PROJECT_ROOT)/build/top
SLICE_VIEWS  ?= $(PROJECT_ROOT)/build/slice/views
TOP_THREADS  ?= 4

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command
# line. DFFHQx4 has no scan twin and is kept out of mapping.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk \
             PROJECT_ROOT=$(PROJECT_ROOT) \
             SLICE_VIEWS=$(SLICE_VIEWS) \
             WORK_HOME=$(TOP_BUILD)/orfs \
             NUM_CORES=$(TOP_THREADS) \
             DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_OPENROAD = cd $(PROJECT_ROOT) && \
               env TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) \
                   PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
               openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# A stage's log is kept whole, and its tail is shown when the stage fails
define top_stage
	$(TOP_OPENROAD) flow/top/$(1).tcl > $(TOP_BUILD)/$(2).log 2>&1 || { tail -30 $(TOP_BUILD)/$(2).log; exit 1; }
endef

.PHONY: top-synth top-floorplan top-pdn top-place top-report top-image top-early ci-top top-clean

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

top-synth: $(TOP_BUILD)/synth/fse_top.v

$(TOP_BUILD)/synth/fse_top.v: $(PROJECT_ROOT)/flow/top/config.mk \
                              $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv $(PROJECT_ROOT)/rtl/common/*.sv) \
                              $(SLICE_VIEWS)/fse_slice.lef $(SLICE_VIEWS)/fse_slice_SS.lib
	mkdir -p $(TOP_BUILD)/synth
	rm -rf $(TOP_BUILD)/orfs
	$(TOP_ORFS) synth > $(TOP_BUILD)/synth/orfs.log 2>&1 || { tail -30 $(TOP_BUILD)/synth/orfs.log; exit 1; }
	cp $(TOP_BUILD)/orfs/results/asap7/fse_top/base/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/fse_top/base/synth_stat.txt $(TOP_BUILD)/synth/

# ----------------------------------------------------------------------------
# Floorplan, power grid, scan and placement
# ----------------------------------------------------------------------------

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn:       $(TOP_BUILD)/3_pdn.odb
top-place:     $(TOP_BUILD)/4_place.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/synth/fse_top.v $(PROJECT_ROOT)/flow/top/floorplan.tcl \
                              $(PROJECT_ROOT)/flow/top/load.tcl
	$(call top_stage,floorplan,2_floorplan)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(PROJECT_ROOT)/flow/top/pdn.tcl
	$(call top_stage,pdn,3_pdn)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb $(PROJECT_ROOT)/flow/top/place.tcl \
                          $(PROJECT_ROOT)/flow/top/scan.tcl $(PROJECT_ROOT)/flow/sdc/fse_top_func.sdc
	$(call top_stage,place,4_place)

# ----------------------------------------------------------------------------
# Placed timing per mode
# ----------------------------------------------------------------------------

# One session a mode, since a session holds one set of constraints. The four
# can run together (make -j4 top-report) within the thread budget.
TOP_MODES := func shift capture bist

top-report: $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/reports/4_place_$(mode).rpt)

$(TOP_BUILD)/reports/4_place_%.rpt: $(TOP_BUILD)/4_place.odb $(PROJECT_ROOT)/flow/sdc/fse_top_%.sdc \
                                    $(PROJECT_ROOT)/flow/top/report_modes.tcl
	mkdir -p $(dir $@)
	cd $(PROJECT_ROOT) && env TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) TOP_MODE=$* TOP_STAGE=4_place \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -threads 1 -exit flow/top/report_modes.tcl > $@ 2>&1

top-image: $(TOP_BUILD)/4_place.png

$(TOP_BUILD)/4_place.png: $(TOP_BUILD)/4_place.odb $(PROJECT_ROOT)/flow/top/image.tcl
	cd $(PROJECT_ROOT) && env TOP_BUILD=$(TOP_BUILD) TOP_STAGE=4_place QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 1 -exit flow/top/image.tcl > $(TOP_BUILD)/4_place_image.log 2>&1

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

# Runs on the placed database when there is one, else on the netlist.
TOP_EARLY_INPUT = $(firstword $(wildcard $(TOP_BUILD)/4_place.odb) $(TOP_BUILD)/synth/fse_top.v)

top-early:
	cd $(PROJECT_ROOT) && signoff run -j $(TOP_THREADS) signoff/fse_top.toml --early $(TOP_EARLY_INPUT) --out build/signoff_early_top

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# Synthesis, then the early sign-off on the netlist. The early run's best
# verdict is SIGNOFF PARTIAL, so the target fails on any other verdict line
# and on a non-zero exit.
TOP_CI_OUT := $(TOP_BUILD)/ci_early

ci-top: $(TOP_BUILD)/synth/fse_top.v
	rm -rf $(TOP_CI_OUT)
	cd $(PROJECT_ROOT) && signoff run -j $(TOP_THREADS) signoff/fse_top.toml --early $(TOP_BUILD)/synth/fse_top.v \
	  --out $(TOP_CI_OUT) > $(TOP_BUILD)/ci_early.log 2>&1 || { cat $(TOP_BUILD)/ci_early.log; exit 1; }
	cat $(TOP_BUILD)/ci_early.log
	grep -q '^SIGNOFF PARTIAL ' $(TOP_BUILD)/ci_early.log

top-clean:
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/synth $(TOP_BUILD)/reports $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.log
