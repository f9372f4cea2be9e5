# ============================================================================
# top.mk  Build targets for the fse_top implementation
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
TOP_BUILD    ?= $(PROJECT_ROOT)/build/top
SLICE_VIEWS  ?= $(PROJECT_ROOT)/build/slice/views
SLICE_DB     ?= $(PROJECT_ROOT)/build/slice/final.odb
TOP_THREADS  ?= 4

# Latency from a slice's clk pin to its port registers, in ps. Empty reads
# it from the measurement on the slice's database (top-slice-ports).
SLICE_CLOCK_LATENCY ?=

# Detailed routing starts only at or below this global-route overflow. The
# fenced crossbar's route ended at 3,535 after 20 passes, spread over M6
# at up to 11 a gcell, 0.02% of the resources.
TOP_MAX_OVERFLOW ?= 4000

# Passes of the detailed router; empty runs it until it converges
TOP_DROUTE_END_ITER ?=

# Passes of the ECO's detailed router, the same unless given
TOP_ECO_DROUTE_END_ITER ?= $(TOP_DROUTE_END_ITER)

# TOP_APB_REGION=1 keeps the APB unit's pclk registers in a region of the
# east band beside their pins (flow/top/apb_region.tcl); TOP_MOUTH_BLOCKAGE=1
# keeps global placement out of the middle channel's first 75 um
# (flow/top/place.tcl).
# The mouth blockage is on by default since run T25: global-route overflow
# 83 against 112, demand 8% lower, TNS after the repair -9.7 ns against
# -21.4, pass 0 of the detailed route 122,206 violations against 132,840
# (runs/top_droute.rst section 10).
TOP_APB_REGION     ?= 0
TOP_MOUTH_BLOCKAGE ?= 1

# TOP_GR_CLOCK_BALANCE=1 balances the clock taps again on the global routes
# before the repair stage (flow/top/groute_balance.tcl)
TOP_GR_CLOCK_BALANCE ?= 0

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
                   SLICE_CLOCK_LATENCY=$(SLICE_CLOCK_LATENCY) TOP_MAX_OVERFLOW=$(TOP_MAX_OVERFLOW) \
                   TOP_DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) TOP_ECO_DROUTE_END_ITER=$(TOP_ECO_DROUTE_END_ITER) \
                   TOP_APB_REGION=$(TOP_APB_REGION) TOP_MOUTH_BLOCKAGE=$(TOP_MOUTH_BLOCKAGE) \
                   TOP_GR_CLOCK_BALANCE=$(TOP_GR_CLOCK_BALANCE) \
                   PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
               openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# A stage's log is kept whole, and its tail is shown when the stage fails
define top_stage
	$(TOP_OPENROAD) flow/top/$(1).tcl > $(TOP_BUILD)/$(2).log 2>&1 || { tail -30 $(TOP_BUILD)/$(2).log; exit 1; }
endef

.PHONY: top-sched-check top-sched-verdict top-sched-paths top-synth top-floorplan top-pdn top-place top-slice-ports top-cts top-groute top-groute-repair top-droute top-eco top-final \
        top-gds top-views top-report top-exceptions top-image top-early ci-top top-clean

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
                          $(PROJECT_ROOT)/flow/top/xbar_region.tcl $(PROJECT_ROOT)/flow/top/scan.tcl \
                          $(PROJECT_ROOT)/flow/top/fence.tcl $(PROJECT_ROOT)/flow/top/apb_region.tcl \
                          $(PROJECT_ROOT)/flow/sdc/fse_top_func.sdc
	$(call top_stage,place,4_place)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock latency of the slice's port registers, one session a corner, read
# from the routed slice and its extracted parasitics
SLICE_CORNER_NAME = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
SLICE_PORTS       := $(foreach corner,SS FF TT,$(TOP_BUILD)/slice_ports_$(corner).txt)

top-slice-ports: $(SLICE_PORTS)

$(TOP_BUILD)/slice_ports_%.txt: $(SLICE_DB) $(PROJECT_ROOT)/flow/top/slice_ports.tcl $(PROJECT_ROOT)/flow/common/views.tcl
	mkdir -p $(TOP_BUILD)
	cd $(PROJECT_ROOT) && env TOP_BUILD=$(TOP_BUILD) SLICE_DB=$(SLICE_DB) SLICE_VIEWS=$(SLICE_VIEWS) \
	  SLICE_CORNER=$(call SLICE_CORNER_NAME,$*) SLICE_BUILD=$(TOP_BUILD)/slice_ports FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -threads 1 -exit flow/top/slice_ports.tcl \
	  > $(TOP_BUILD)/slice_ports_$*.log 2>&1 || { tail -20 $(TOP_BUILD)/slice_ports_$*.log; exit 1; }

top-cts: $(TOP_BUILD)/5_cts.odb

$(TOP_BUILD)/5_1_tree.odb: $(TOP_BUILD)/4_place.odb $(PROJECT_ROOT)/flow/top/cts.tcl $(PROJECT_ROOT)/flow/top/fence.tcl \
                           $(PROJECT_ROOT)/flow/top/clock_report.tcl $(SLICE_VIEWS)/fse_slice_SS.lib \
                           $(TOP_BUILD)/slice_ports_SS.txt
	$(call top_stage,cts,5_1_tree)

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/5_1_tree.odb $(PROJECT_ROOT)/flow/top/cts_repair.tcl $(PROJECT_ROOT)/flow/top/fence.tcl \
                        $(PROJECT_ROOT)/flow/sdc/fse_top_func.sdc $(SLICE_VIEWS)/fse_slice_FF.lib
	$(call top_stage,cts_repair,5_cts)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

top-groute: $(TOP_BUILD)/6_groute.odb

$(TOP_BUILD)/6_groute.odb: $(TOP_BUILD)/5_cts.odb $(PROJECT_ROOT)/flow/top/groute.tcl $(PROJECT_ROOT)/flow/top/route_layers.tcl
	mkdir -p $(TOP_BUILD)/reports
	$(call top_stage,groute,6_groute)

top-groute-repair: $(TOP_BUILD)/6_repaired.odb

$(TOP_BUILD)/6_balanced.odb: $(TOP_BUILD)/6_groute.odb $(PROJECT_ROOT)/flow/top/groute_balance.tcl \
                             $(PROJECT_ROOT)/flow/top/clock_report.tcl $(PROJECT_ROOT)/flow/top/route_layers.tcl
	$(call top_stage,groute_balance,6_balanced)

$(TOP_BUILD)/6_repaired.odb: $(if $(filter 1,$(TOP_GR_CLOCK_BALANCE)),$(TOP_BUILD)/6_balanced.odb,$(TOP_BUILD)/6_groute.odb) \
                             $(PROJECT_ROOT)/flow/top/groute_repair.tcl $(PROJECT_ROOT)/flow/top/route_layers.tcl
	$(call top_stage,groute_repair,6_repaired)

top-droute: $(TOP_BUILD)/7_route.odb

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/6_repaired.odb $(PROJECT_ROOT)/flow/top/droute.tcl
	$(call top_stage,droute,7_route)

# ----------------------------------------------------------------------------
# ECO and hand-off
# ----------------------------------------------------------------------------

top-eco:   $(TOP_BUILD)/8_eco.odb
top-final: $(TOP_BUILD)/final.odb

# TOP_ECO names the ECO: none takes the route as it is; vt
# (flow/top/eco_vt.tcl, then eco_vt_apply.tcl in a session of its own)
# swaps cells on setup paths for their faster twins of the same outline and
# keeps the route; route (flow/top/eco.tcl) repairs setup and hold with
# sizing and new cells and routes the changed nets again. On run T28's
# unconverged route the route ECO's detailed route grew from 2.19 to 5.81
# million violations within its first pass and was stopped, so vt, which
# changes no wire, is the default.
TOP_ECO ?= vt
TOP_ECO_SCRIPT = $(if $(filter route,$(TOP_ECO)),eco,$(if $(filter vt,$(TOP_ECO)),eco_vt,$(if $(filter none,$(TOP_ECO)),,$(error TOP_ECO must be none, vt or route))))
TOP_ECO_FILES  = $(if $(filter route,$(TOP_ECO)),eco.tcl,$(if $(filter vt,$(TOP_ECO)),eco_vt.tcl eco_vt_apply.tcl eco_vt_common.tcl))

$(TOP_BUILD)/8_eco.odb: $(TOP_BUILD)/7_route.odb $(addprefix $(PROJECT_ROOT)/flow/top/,$(TOP_ECO_FILES)) \
                        $(PROJECT_ROOT)/flow/sdc/fse_top_func.sdc
	$(if $(TOP_ECO_SCRIPT),$(call top_stage,$(TOP_ECO_SCRIPT),$(if $(filter vt,$(TOP_ECO)),8_eco_choose,8_eco)),cp $< $@)
	$(if $(filter vt,$(TOP_ECO)),$(call top_stage,eco_vt_apply,8_eco))

# Also writes final.def, final.v and final_SS.spef, final_TT.spef, final_FF.spef
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/8_eco.odb $(PROJECT_ROOT)/flow/top/final.tcl
	$(call top_stage,final,final)

# The slice's GDS is merged once it exists. Until then the slice is
# streamed as its abstract.
ASAP7_DIR  := $(FLOW_HOME)/platforms/asap7
SLICE_GDS  ?= $(PROJECT_ROOT)/build/slice/final.gds
TOP_LEFS   := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(SLICE_VIEWS)/fse_slice.lef
TOP_GDS    := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

top-gds: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(PROJECT_ROOT)/flow/top/gds.py $(wildcard $(SLICE_GDS))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	cd $(TOP_BUILD) && klayout -zz -rd tech_file=klayout.lyt -rd in_def=final.def \
	  -rd gds_files="$(TOP_GDS)" -rd slice_gds="$(wildcard $(SLICE_GDS))" -rd out_file=final.gds \
	  -r $(PROJECT_ROOT)/flow/top/gds.py > final_gds.log 2>&1 || { tail -20 final_gds.log; exit 1; }

# Abstract and Liberty for the integrator, one session a corner, so that
# each view keeps its own clock-to-output
top-views: $(TOP_BUILD)/views/fse_top.lef

$(TOP_BUILD)/views/fse_top.lef: $(TOP_BUILD)/final.odb $(PROJECT_ROOT)/flow/top/views.tcl \
                                $(PROJECT_ROOT)/flow/sdc/fse_top_func.sdc
	@for corner in FF TT SS; do \
	  cd $(PROJECT_ROOT) && env TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) SLICE_CLOCK_LATENCY=$(SLICE_CLOCK_LATENCY) \
	    TOP_CORNER=$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/top/views.tcl \
	    > $(TOP_BUILD)/views_$$corner.log 2>&1 || { tail -20 $(TOP_BUILD)/views_$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Constraints for the hand-off
# ----------------------------------------------------------------------------

# Each mode's SDC as the timer holds it on the routed top, its parasitics
# and the slice views, with every port budget resolved to its reference
# pin. The database is no prerequisite, so that the hand-off never starts
# the flow. The script stops with a message when it is missing, and each
# call writes all four modes.
TOP_SDC_DB      ?= $(TOP_BUILD)/final.odb
TOP_SDC_OUT     ?= $(TOP_BUILD)/views
TOP_SDC_LOGS    ?= $(TOP_BUILD)
TOP_SDC_THREADS ?= 2
TOP_RESOLVED     = $(foreach mode,$(TOP_MODES),$(TOP_SDC_OUT)/fse_top_$(mode).sdc)

.PHONY: top-sdc top-sdc-check

top-sdc:
	@mkdir -p $(TOP_SDC_LOGS)
	@for mode in $(TOP_MODES); do \
	  cd $(PROJECT_ROOT) && env TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    SDC_DB=$(TOP_SDC_DB) SDC_MODE=$$mode SDC_OUTPUT=$(TOP_SDC_OUT)/fse_top_$$mode.sdc \
	    openroad -no_init -no_splash -threads $(TOP_SDC_THREADS) -exit flow/common/resolve_sdc_top.tcl \
	    > $(TOP_SDC_LOGS)/sdc_$$mode.log 2>&1 || { tail -5 $(TOP_SDC_LOGS)/sdc_$$mode.log; exit 1; }; \
	  if grep -E "STA-[0-9]+\].*(not found|matches no)" $(TOP_SDC_LOGS)/sdc_$$mode.log; then \
	    echo "$$mode: unmatched constraint, see $(TOP_SDC_LOGS)/sdc_$$mode.log"; rm -f $(TOP_SDC_OUT)/fse_top_$$mode.sdc; exit 1; fi; \
	  grep "^wrote " $(TOP_SDC_LOGS)/sdc_$$mode.log; \
	done

# A plain timer reads each file against the netlist, the platform's slow
# Liberty and the slice's slow view (scripts/check_handoff_sdc.py). The
# hand-off points it at the delivered files.
TOP_CHECK_SDC     ?= $(TOP_RESOLVED)
TOP_CHECK_NETLIST ?= $(TOP_BUILD)/final.v
TOP_CHECK_SLICE   ?= $(SLICE_VIEWS)/fse_slice_SS.lib
TOP_CHECK_WORK    ?= $(TOP_SDC_LOGS)/sdc_check
TOP_CHECK_LIBERTY  = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib, \
                       $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_SS_nldm,$(group)))) $(TOP_CHECK_SLICE)

top-sdc-check:
	python3 $(PROJECT_ROOT)/scripts/check_handoff_sdc.py --top fse_top --netlist $(TOP_CHECK_NETLIST) \
	  --liberty $(TOP_CHECK_LIBERTY) --work $(TOP_CHECK_WORK) $(TOP_CHECK_SDC)

# ----------------------------------------------------------------------------
# Timing per mode and corner
# ----------------------------------------------------------------------------

# One session a mode and corner, since a session holds one set of
# constraints and the slice views are read one corner at a time. All eight
# can run together (make -j8 top-report) within the thread budget.
# TOP_STAGE names the database: 4_place, 5_cts, 6_groute, 7_route, 8_eco
# or final.
TOP_MODES   := func shift capture bist
TOP_CORNERS := SS FF
TOP_STAGE   ?= 4_place

top-report: $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/$(TOP_STAGE)_$(mode)_$(corner).rpt))

$(TOP_BUILD)/reports/$(TOP_STAGE)_%.rpt: $(TOP_BUILD)/$(TOP_STAGE).odb $(PROJECT_ROOT)/flow/top/report_modes.tcl \
                                         $(PROJECT_ROOT)/flow/top/clock_report.tcl $(SLICE_PORTS) \
                                         $(wildcard $(PROJECT_ROOT)/flow/sdc/fse_top_*.sdc)
	mkdir -p $(dir $@)
	cd $(PROJECT_ROOT) && env TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) SLICE_CLOCK_LATENCY=$(SLICE_CLOCK_LATENCY) \
	  TOP_STAGE=$(TOP_STAGE) TOP_MODE=$(word 1,$(subst _, ,$*)) TOP_CORNER=$(word 2,$(subst _, ,$*)) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -threads 1 -exit flow/top/report_modes.tcl > $@ 2>&1 || { tail -5 $@; exit 1; }

# The return scheduler's paths on the TOP_STAGE database, every mode and
# corner: the worst setup and hold slack of the paths that end at one of its
# registers and of those that start at one, with their failing endpoints
# (flow/top/sched_paths.tcl)
top-sched-paths: $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/$(TOP_STAGE)_sched_$(mode)_$(corner).rpt))
	@grep -H '^scheduler ' $^

$(TOP_BUILD)/reports/$(TOP_STAGE)_sched_%.rpt: $(TOP_BUILD)/$(TOP_STAGE).odb $(PROJECT_ROOT)/flow/top/sched_paths.tcl \
                                               $(PROJECT_ROOT)/flow/top/clock_report.tcl $(SLICE_PORTS) \
                                               $(wildcard $(PROJECT_ROOT)/flow/sdc/fse_top_*.sdc)
	mkdir -p $(dir $@)
	cd $(PROJECT_ROOT) && env TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) SLICE_CLOCK_LATENCY=$(SLICE_CLOCK_LATENCY) \
	  TOP_STAGE=$(TOP_STAGE) TOP_MODE=$(word 1,$(subst _, ,$*)) TOP_CORNER=$(word 2,$(subst _, ,$*)) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -threads 1 -exit flow/top/sched_paths.tcl > $@ 2>&1 || { tail -5 $@; exit 1; }
	@test $$(grep -c '^scheduler \(to\|from\), \(max\|min\): worst slack' $@) -eq 4 || { echo "$@: scheduler figures missing"; exit 1; }

# The scheduler's paths must meet at SS and FF in every mode on the laid-out
# top, the final database by default. top-sched-verdict reads the eight
# reports alone: each must give four figures, a missing report or an
# unreadable figure fails, and so does any negative slack into or out of
# the scheduler's registers.
TOP_SCHED_STAGE   ?= final
TOP_SCHED_JOBS    ?= 8
TOP_SCHED_REPORTS  = $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/$(TOP_SCHED_STAGE)_sched_$(mode)_$(corner).rpt))

top-sched-check:
	$(MAKE) --no-print-directory -j $(TOP_SCHED_JOBS) top-sched-paths TOP_STAGE=$(TOP_SCHED_STAGE)
	$(MAKE) --no-print-directory top-sched-verdict TOP_SCHED_STAGE=$(TOP_SCHED_STAGE)

top-sched-verdict:
	@awk 'FNR == 1 { files++ } \
	  /^scheduler (to|from), (max|min): worst slack/ { \
	    lines++; value = $$6; \
	    if (value !~ /^-?[0-9]+(\.[0-9]+)?$$/) { print FILENAME ": unread figure: " $$0; bad++; next } \
	    if (value + 0 < 0) { print FILENAME ": MISS " $$0; bad++ } } \
	  END { if (files != 8 || lines != 32) { print "sched-check: " files " reports, " lines " figures, expected 8 and 32"; exit 1 } \
	        if (bad) { print "sched-check: FAIL, " bad " of 32 figures miss or are unread on $(TOP_SCHED_STAGE)"; exit 1 } \
	        print "sched-check: PASS, every scheduler path meets on $(TOP_SCHED_STAGE)" }' $(TOP_SCHED_REPORTS)

# The exceptions of each mode by class, with the endpoints that each reaches
# on the TOP_STAGE database and its written reason (flow/top/exceptions.tcl)
top-exceptions: $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/reports/$(TOP_STAGE)_exceptions_$(mode).txt)

$(TOP_BUILD)/reports/$(TOP_STAGE)_exceptions_%.txt: $(TOP_BUILD)/$(TOP_STAGE).odb $(PROJECT_ROOT)/flow/top/exceptions.tcl \
                                                   $(PROJECT_ROOT)/flow/sdc/fse_top_%.sdc
	mkdir -p $(dir $@)
	cd $(PROJECT_ROOT) && env TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) SLICE_CLOCK_LATENCY=$(SLICE_CLOCK_LATENCY) \
	  TOP_STAGE=$(TOP_STAGE) TOP_MODE=$* PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -threads 1 -exit flow/top/exceptions.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	grep -E '^(EXCEPTION|UNITS|TOTAL)\|' $@.log > $@

# TOP_IMAGE=congestion draws the placement's routing demand instead
TOP_IMAGE     ?=
TOP_IMAGE_PNG := $(TOP_BUILD)/$(TOP_STAGE)$(if $(TOP_IMAGE),_$(TOP_IMAGE)).png

top-image: $(TOP_IMAGE_PNG)

$(TOP_IMAGE_PNG): $(TOP_BUILD)/$(TOP_STAGE).odb $(PROJECT_ROOT)/flow/top/image.tcl
	cd $(PROJECT_ROOT) && env TOP_BUILD=$(TOP_BUILD) TOP_STAGE=$(TOP_STAGE) TOP_IMAGE=$(TOP_IMAGE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 1 -exit flow/top/image.tcl > $(basename $@)_image.log 2>&1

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
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/synth $(TOP_BUILD)/reports $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.log \
	  $(TOP_BUILD)/final.* $(TOP_BUILD)/*.spef $(TOP_BUILD)/*.png $(TOP_BUILD)/klayout.lyt $(TOP_BUILD)/slice_ports*

# ----------------------------------------------------------------------------
# Return scheduler timing budget
# ----------------------------------------------------------------------------

# The return scheduler alone, synthesized on the SLVT cells at SS with the
# flow's speed script (flow/sched/synth.tcl) and timed without wires at the
# core clock's period, uncertainty and derates (flow/sched/timing.tcl). The
# latest arrival at its registers, from its own registers and from
# flash_rsp_avail at the interface's 445 ps, must stay within
# SCHED_BUDGET_PS, 54% of the period; the rest is left for the wires across the west band, the
# skew between its clock taps, the uncertainty and the setup time. The same
# netlist is timed once more against SCHED_BUDGET_LOW_PS, below its figure,
# and that run must fail, so the check is seen to fail each time it runs.
SCHED_BUILD         ?= $(PROJECT_ROOT)/build/sched
SCHED_BUDGET_PS     ?= 480
SCHED_BUDGET_LOW_PS ?= 400
SCHED_LIBS          := $(foreach kind,AO_SLVT_SS_nldm_211120 INVBUF_SLVT_SS_nldm_220122 OA_SLVT_SS_nldm_211120 SIMPLE_SLVT_SS_nldm_211120,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(kind).lib.gz)
SCHED_SEQ_LIB       := $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

.PHONY: sched-timing

$(SCHED_BUILD)/top_rsp_sched.v: $(PROJECT_ROOT)/rtl/top/top_rsp_sched.sv $(PROJECT_ROOT)/flow/sched/synth.tcl
	rm -rf $(SCHED_BUILD) && mkdir -p $(SCHED_BUILD)/lib
	for lib in $(SCHED_LIBS); do zcat $$lib > $(SCHED_BUILD)/lib/$$(basename $$lib .gz) || exit 1; done
	cp $(SCHED_SEQ_LIB) $(SCHED_BUILD)/lib/
	env PROJECT_ROOT=$(PROJECT_ROOT) SCHED_BUILD=$(SCHED_BUILD) SCHED_LIB_DIR=$(SCHED_BUILD)/lib FLOW_HOME=$(FLOW_HOME) \
	  yosys -q -l $(SCHED_BUILD)/synth.log -c $(PROJECT_ROOT)/flow/sched/synth.tcl > /dev/null 2>&1 || { tail -20 $(SCHED_BUILD)/synth.log; exit 1; }

sched-timing: $(SCHED_BUILD)/top_rsp_sched.v $(PROJECT_ROOT)/flow/sched/timing.tcl
	@env SCHED_BUILD=$(SCHED_BUILD) SCHED_LIB_DIR=$(SCHED_BUILD)/lib SCHED_BUDGET_PS=$(SCHED_BUDGET_LOW_PS) \
	  sta -no_init -exit $(PROJECT_ROOT)/flow/sched/timing.tcl > $(SCHED_BUILD)/timing_low.log 2>&1; \
	if grep -q '^SCHED TIMING FAIL: worst' $(SCHED_BUILD)/timing_low.log; then \
	  echo "sched-timing: fails at $(SCHED_BUDGET_LOW_PS) ps, as it must"; \
	else \
	  echo "sched-timing: the run at $(SCHED_BUDGET_LOW_PS) ps did not fail"; tail -5 $(SCHED_BUILD)/timing_low.log; exit 1; \
	fi
	@env SCHED_BUILD=$(SCHED_BUILD) SCHED_LIB_DIR=$(SCHED_BUILD)/lib SCHED_BUDGET_PS=$(SCHED_BUDGET_PS) \
	  sta -no_init -exit $(PROJECT_ROOT)/flow/sched/timing.tcl > $(SCHED_BUILD)/timing.log 2>&1; status=$$?; \
	grep '^SCHED TIMING' $(SCHED_BUILD)/timing.log || { echo "sched-timing: no verdict"; tail -5 $(SCHED_BUILD)/timing.log; exit 1; }; \
	head -6 $(SCHED_BUILD)/timing.txt; \
	test $$status -eq 0 && grep -q '^SCHED TIMING PASS' $(SCHED_BUILD)/timing.log
