# SETTINGS
SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
THREADS      := 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
WORK         := $(CURDIR)/build/flow
RESULTS      := $(WORK)/results/asap7/gaillardia_rtr/base
REPORTS      := $(WORK)/reports/asap7/gaillardia_rtr/base
LOGS         := $(WORK)/logs/asap7/gaillardia_rtr/base
STAMPS       := $(WORK)/stamps
SIGNOFF_OUT  := $(CURDIR)/build/signoff
CONFIG       := signoff/gaillardia_rtr.toml

VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(shell tclsh flow/design_files.tcl design.json))
ASAP7_USE_VT  := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)

# The platform sets its own list, so DFFHQx4 (no scan twin) is added on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK) NUM_CORES=$(THREADS) "DONT_USE_CELLS=$(DONT_USE)" VERILOG_FILES="$(VERILOG_FILES)" \
       TMPDIR=/tmp

# CI places without the timing-driven and routability-driven passes (PLACE_TIMING=0,
# PLACE_ROUTABILITY=0), which the stamps record.
PLACE_TIMING ?= 1
# Routability-driven global placement and the least target density, recorded in the stamps too.
# With the placer's congestion-driven inflation, the global route after the clock tree took 4.3%
# less wire and setup read -121.4 ps against -366.5 ps (runs/14_route_without_repair.rst).
PLACE_ROUTABILITY ?= 1
PLACE_DENSITY     ?= 0.70

STAGE_ENV = FLOW_DIR=$(CURDIR)/flow RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
            ASAP7_USE_VT="$(ASAP7_USE_VT)" FLOW_SDC=constraints/func.sdc FLOW_CORNER=SS TMPDIR=/tmp \
            DONT_USE_CELLS="$(DONT_USE)" FLOW_PLACE_TIMING=$(PLACE_TIMING) \
            FLOW_PLACE_ROUTABILITY=$(PLACE_ROUTABILITY) FLOW_PLACE_DENSITY=$(PLACE_DENSITY)
OPENROAD  = openroad -no_init -no_splash -threads $(THREADS) -exit

CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/interface.tcl constraints/kit_limits.tcl
COMMON      := flow/setup.tcl $(CONSTRAINTS)

.PHONY: all model bench fault fault-case formal formal-case synth floorplan keepout pins macros regions pdn global_place place repair cts cts_repair hold global_route \
        route eco eco_flops finish gds views views-check views-check-cases timing-report timing-report-case congestion check-clock check-clock-case bumps \
        report image route-image early check check-cases scan-shift ir-check ir-check-case clock-transition clock-transition-case \
        check-scan-cases signoff ci ci-bench ci-xcheck ci-flow check-synth FORCE
all: views

# MODEL AND BENCH
model:
	$(MAKE) -C model

# Coverage joined at RTL freeze.
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/bench

# Upsets of the committed state and of stored words, which the pins cannot cause. The case
# must fail on the vc_last upset alone.
fault:
	scripts/fault_check.sh

fault-case:
	@mkdir -p build/fault
	@scripts/fault_check.sh --case tests/cases/fault_split_partial.patch > build/fault/case.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL fault_split_partial.patch was not caught (exit status $$status)"; exit 1; fi
	@grep -m1 'FAULT FAIL committed upset 9' build/fault/case.log > build/fault/case.caught \
	    || { echo "FAIL fault_split_partial.patch stopped the check without its finding"; exit 1; }
	@echo "caught tests/cases/fault_split_partial.patch: $$(cat build/fault/case.caught)"

# The mutant of release_wait bit 1 in the local input unit, proved equivalent at the unit's
# signals, and a mutant of bit 0 that the proof must reject.
formal:
	@mkdir -p build/formal
	yosys -q -c tests/formal/release_wait.tcl | tee build/formal/release_wait.log
	@grep -q '^FORMAL PASS' build/formal/release_wait.log

formal-case:
	@mkdir -p build/formal
	@if FORMAL_CASE=tests/cases/formal_release_bit0.tcl yosys -q -c tests/formal/release_wait.tcl > build/formal/case.log 2>&1; \
	then echo "FAIL tests/cases/formal_release_bit0.tcl was not caught"; exit 1; fi
	@grep -m1 'FORMAL FAIL' build/formal/case.log > build/formal/case.caught \
	    || { echo "FAIL tests/cases/formal_release_bit0.tcl stopped the proof without its finding"; exit 1; }
	@echo "caught tests/cases/formal_release_bit0.tcl: $$(cat build/formal/case.caught)"

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so stages follow content, not dates.
define stamp
	@mkdir -p $(STAMPS)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(STAMPS)/synth.hash: FORCE
	$(call stamp,$(VERILOG_FILES) design.json flow/config.mk flow/synth_keep.tcl <(echo '$(DONT_USE)'))

# The platform's synthesis steps share files, so they run one at a time under any -j.
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash
	$(ORFS) -j1 clean_synth
	$(ORFS) -j1 synth

synth: $(RESULTS)/1_synth.odb

# OWN STAGES
# Each stage reads the database of the one before and writes its own.
define stage
$(STAMPS)/$(1).hash: $(STAMPS)/$(3).hash FORCE
	$$(call stamp,$(STAMPS)/$(3).hash flow/$(1).tcl $(COMMON) <(echo '$$(STAGE_ENV)'))

$(RESULTS)/$(2).odb: $(STAMPS)/$(1).hash | $(RESULTS)/$(4).odb
	@mkdir -p $(LOGS) $(REPORTS)
	$(STAGE_ENV) $(OPENROAD) -log $(LOGS)/$(2).log flow/$(1).tcl

$(1): $(RESULTS)/$(2).odb
endef

$(eval $(call stage,floorplan,2_1_floorplan,synth,1_synth))
$(eval $(call stage,keepout,2_2_keepout,floorplan,2_1_floorplan))
$(eval $(call stage,pins,2_3_pins,keepout,2_2_keepout))
$(eval $(call stage,macros,2_4_macros,pins,2_3_pins))
$(eval $(call stage,regions,2_5_regions,macros,2_4_macros))
$(eval $(call stage,pdn,2_6_pdn,regions,2_5_regions))
$(eval $(call stage,global_place,3_1_global_place,pdn,2_6_pdn))
$(eval $(call stage,place,3_2_place,global_place,3_1_global_place))
$(eval $(call stage,repair,3_3_repair,place,3_2_place))

# Stages after placement run on twelve threads, which leaves three of the machine's fifteen cores
# free, as the routing stage of runs/17_repair_before_route.rst did (121 minutes). The fifth argument
# is the corner, the sixth the constraints: flow.sdc leaves the scan enable free for repair,
# func.sdc is what sign-off reads. A seventh names further scripts that the stage sources.
define late_stage
$(STAMPS)/$(1).hash: $(STAMPS)/$(3).hash FORCE
	$$(call stamp,$(STAMPS)/$(3).hash flow/$(1).tcl $(7) $(COMMON) constraints/flow.sdc)

$(RESULTS)/$(2).odb: $(STAMPS)/$(1).hash | $(RESULTS)/$(4).odb
	@mkdir -p $(LOGS) $(REPORTS)
	/usr/bin/time -v -o $(LOGS)/$(2).time env $(STAGE_ENV) FLOW_CORNER=$(5) FLOW_SDC=constraints/$(6).sdc \
	    openroad -no_init -no_splash -threads $(LATE_THREADS) -exit -log $(LOGS)/$(2).log flow/$(1).tcl
	@grep -h 'Elapsed\|Maximum resident' $(LOGS)/$(2).time

$(1): $(RESULTS)/$(2).odb
endef

LATE_THREADS := 12
$(eval $(call late_stage,cts,4_1_cts_tree,repair,3_3_repair,SS,flow))
$(eval $(call late_stage,cts_repair,4_1_cts,cts,4_1_cts_tree,SS,flow))
$(eval $(call late_stage,hold,4_2_hold,cts_repair,4_1_cts,FF,flow))
$(eval $(call late_stage,global_route,5_1_grt,hold,4_2_hold,SS,flow,flow/eco_common.tcl))
$(eval $(call late_stage,route,5_2_route,global_route,5_1_grt,SS,flow,flow/route_common.tcl))

# ECO
# Threshold-voltage swaps in rounds, each in sessions of one corner, until the checks hold on the
# extracted parasitics or ECO_ROUNDS have run (runs/17_repair_before_route.rst). Before the swaps,
# one round repairs the routed block and routes the changed nets (flow/eco_repair.tcl).
# ECO_REPAIR=hold buffers the endpoints that miss hold at the fast corner: run H's swaps left the
# receive registers of u_input_s at -9.7 ps there (runs/23_outline_port_skew.rst). Each mode also
# routes again the clock nets that the layer check lists. ECO_REPAIR=electrical adds the
# electrical repair at SS; its only try had 267 router markers left in the block's centre after 12
# iterations and 80 minutes (runs/24_rebuild.rst). ECO_REPAIR=1 adds the whole repair at SS; its
# only full try left 5,132 router markers, 2,536 of them shorts (runs/18_eco_reroute.rst).
ECO_ROUNDS  ?= 2
ECO_REPAIR  ?= hold
ECO_SCRIPTS := flow/eco.tcl flow/eco_common.tcl flow/route_common.tcl flow/eco_load.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_swap.tcl flow/eco_extract.tcl flow/eco_check.tcl scripts/clock_layers.tcl
$(STAMPS)/eco.hash: $(STAMPS)/route.hash FORCE
	$(call stamp,$(STAMPS)/route.hash $(ECO_SCRIPTS) $(COMMON) constraints/flow.sdc <(echo '$(ECO_ROUNDS) $(ECO_REPAIR)'))

$(RESULTS)/5_3_eco.odb: $(STAMPS)/eco.hash | $(RESULTS)/5_2_route.odb
	@mkdir -p $(LOGS) $(REPORTS)
	env $(STAGE_ENV) ECO_LOGS=$(LOGS) ECO_ROUNDS=$(ECO_ROUNDS) ECO_REPAIR=$(ECO_REPAIR) ECO_THREADS=$(LATE_THREADS) tclsh flow/eco.tcl

eco: $(RESULTS)/5_3_eco.odb

# REGISTERS THAT MISS HOLD AT THE FAST CORNER
# LVT and SLVT registers with under 2 ps of hold slack at FF after the ECO stage become RVT where
# setup and transition at SS allow (flow/eco_flops.tcl): a list in each mode at FF, the swaps at
# SS, then hold at FF in each mode and setup at SS, each of which stops the stage if under 0. The
# ECO stage's extraction stays valid.
FLOPS_ENV = env $(STAGE_ENV) ECO_SPEF=$(RESULTS)/5_3_eco.spef
FLOPS_RUN = openroad -no_init -no_splash -threads $(LATE_THREADS) -exit
$(STAMPS)/eco_flops.hash: $(STAMPS)/eco.hash FORCE
	$(call stamp,$(STAMPS)/eco.hash flow/eco_flops.tcl flow/eco_load.tcl flow/eco_common.tcl $(COMMON))

$(RESULTS)/5_4_flops.odb: $(STAMPS)/eco_flops.hash | $(RESULTS)/5_3_eco.odb
	rm -f $(RESULTS)/5_4_flops.* $(LOGS)/5_4_flops_*
	for mode in func shift; do \
	    $(FLOPS_ENV) FLOW_CORNER=FF FLOW_SDC=constraints/$$mode.sdc ECO_INPUT=$(RESULTS)/5_3_eco.odb \
	        FLOPS_LIST=$(RESULTS)/5_4_flops.$$mode $(FLOPS_RUN) -log $(LOGS)/5_4_flops_$${mode}_FF.log flow/eco_flops.tcl > /dev/null || exit 1; \
	done
	$(FLOPS_ENV) FLOW_CORNER=SS FLOW_SDC=constraints/func.sdc ECO_INPUT=$(RESULTS)/5_3_eco.odb ECO_OUTPUT=$@ \
	    FLOPS_LISTS="$(RESULTS)/5_4_flops.func $(RESULTS)/5_4_flops.shift" $(FLOPS_RUN) -log $(LOGS)/5_4_flops_SS.log flow/eco_flops.tcl > /dev/null
	for run in func:FF shift:FF func:SS; do \
	    $(FLOPS_ENV) FLOW_CORNER=$${run#*:} FLOW_SDC=constraints/$${run%:*}.sdc ECO_INPUT=$@ $(FLOPS_RUN) \
	        -log $(LOGS)/5_4_flops_$${run%:*}_$${run#*:}_check.log flow/eco_flops.tcl > /dev/null || { rm -f $@; exit 1; }; \
	done
	@grep -h '^FLOPS' $(LOGS)/5_4_flops_*.log

eco_flops: $(RESULTS)/5_4_flops.odb

$(eval $(call late_stage,finish,6_final,eco_flops,5_4_flops,SS,func))

# GDS
# The KLayout technology is made at run time from the platform's, with LEF paths that count
# from the DEF's folder. The SRAM has no layout in the kit and stays an empty cell.
VT_TAGS    := $(patsubst %VT,%,$(ASAP7_USE_VT))
CELL_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS   := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	@mkdir -p $(WORK)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(WORK)/objects/klayout.lyt --lef-files $(CELL_LEFS) --reference-dir $(RESULTS)
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=gaillardia_rtr -rd in_def=$(RESULTS)/6_final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(WORK)/objects/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

gds: $(RESULTS)/6_final.gds

# HAND-OFF VIEWS
# Each view is written from the final database and its parasitics, in sessions that load only
# the aged slow corner: the abstract and the timing model in one, each mode's SDC in its own.
VIEWS_ODB     ?= $(RESULTS)/6_final.odb
VIEWS_GDS     ?= $(RESULTS)/6_final.gds
VIEWS_NETLIST ?= $(RESULTS)/6_final.v
VIEWS_SPEF    ?= $(RESULTS)/6_final.spef
VIEWS         ?= $(CURDIR)/build/views
VIEWS_ENV      = $(STAGE_ENV) FLOW_CORNER=SS VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF)
VIEWS_RUN      = openroad -no_init -no_splash -threads 1 -exit

views: views-model views-sdc-func views-sdc-shift $(VIEWS_GDS)
	cp $(VIEWS_GDS) $(VIEWS)/gaillardia_rtr.gds
	cp $(VIEWS_NETLIST) $(VIEWS)/gaillardia_rtr.v
	cp $(VIEWS_SPEF) $(VIEWS)/gaillardia_rtr.spef
	@ls -l $(VIEWS)

views-model: $(VIEWS_ODB)
	@mkdir -p $(VIEWS)
	env $(VIEWS_ENV) $(VIEWS_RUN) -log $(VIEWS)/model.log flow/views.tcl

views-sdc-%: $(VIEWS_ODB)
	@mkdir -p $(VIEWS)
	env $(VIEWS_ENV) VIEWS_MODE=$* $(VIEWS_RUN) -log $(VIEWS)/sdc_$*.log flow/views_sdc.tcl

# Each view is read back: the LEF against the GDS, the netlist against the one that the sign-off
# run wrote from the same database, and the timing model against the block at the aged corner.
# It runs after the sign-off run, whose netlist it needs.
SIGNOFF_ROOT ?= $(CURDIR)
views-check:
	@mkdir -p $(VIEWS)/check
	python3 scripts/views_layout.py --lef $(VIEWS)/gaillardia_rtr.lef --gds $(VIEWS)/gaillardia_rtr.gds \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --top gaillardia_rtr --macro fakeregfile_64x64 \
	    --summary $(VIEWS)/check/layout.txt
	env $(VIEWS_ENV) SIGNOFF_ROOT=$(SIGNOFF_ROOT) SIGNOFF_OUT=$(SIGNOFF_OUT)/full $(VIEWS_RUN) \
	    -log $(VIEWS)/check/netlist.log scripts/views_netlist.tcl
	env $(VIEWS_ENV) $(VIEWS_RUN) -log $(VIEWS)/check/block.log scripts/views_block_timing.tcl
	VIEWS_DIR=$(VIEWS) sta -no_init -no_splash -exit scripts/views_model_check.tcl | tee $(VIEWS)/check/model.log
	@grep -h '^VIEWS' $(VIEWS)/check/netlist.log $(VIEWS)/check/block.log > $(VIEWS)/check/summary.txt
	@cat $(VIEWS)/check/layout.txt $(VIEWS)/check/liberty.txt >> $(VIEWS)/check/summary.txt

# Each bad case edits one view in a copy of the folder, a text view by sed and the GDS by a
# KLayout script, and its check must fail with its finding.
VIEWS_CASES := views_pin_moved views_keepout_sealed views_shape_in_margin views_model_setup views_netlist_cell
views-check-cases: $(addprefix $(VIEWS)/cases/,$(addsuffix .caught,$(VIEWS_CASES)))

LAYOUT_CASE_CHECK = python3 scripts/views_layout.py --lef $$folder/gaillardia_rtr.lef \
    --gds $$folder/gaillardia_rtr.gds --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp \
    --top gaillardia_rtr --macro fakeregfile_64x64 --summary $$folder/check/layout.txt
$(VIEWS)/cases/views_pin_moved.caught: VIEW = gaillardia_rtr.lef
$(VIEWS)/cases/views_pin_moved.caught: FINDING = VIEWS FAIL pin clk_noc
$(VIEWS)/cases/views_pin_moved.caught: CHECK = $(LAYOUT_CASE_CHECK)
$(VIEWS)/cases/views_keepout_sealed.caught: VIEW = gaillardia_rtr.lef
$(VIEWS)/cases/views_keepout_sealed.caught: FINDING = VIEWS FAIL the LEF blocks M1 over .* of the keep-out, along its north and east edges
$(VIEWS)/cases/views_keepout_sealed.caught: CHECK = $(LAYOUT_CASE_CHECK)
$(VIEWS)/cases/views_shape_in_margin.caught: VIEW = gaillardia_rtr.gds
$(VIEWS)/cases/views_shape_in_margin.caught: FINDING = VIEWS FAIL keep-out .* holds shapes on GDS layers 30/0
$(VIEWS)/cases/views_shape_in_margin.caught: CHECK = $(LAYOUT_CASE_CHECK)
$(VIEWS)/cases/views_model_setup.caught: VIEW = gaillardia_rtr_ss.lib
$(VIEWS)/cases/views_model_setup.caught: FINDING = VIEWS FAIL n_rx_valid setup
$(VIEWS)/cases/views_model_setup.caught: CHECK = VIEWS_DIR=$$folder sta -no_init -no_splash -exit scripts/views_model_check.tcl
$(VIEWS)/cases/views_netlist_cell.caught: VIEW = gaillardia_rtr.v
$(VIEWS)/cases/views_netlist_cell.caught: FINDING = VIEWS FAIL gaillardia_rtr.v differs
$(VIEWS)/cases/views_netlist_cell.caught: CHECK = env $(VIEWS_ENV) VIEWS_DIR=$$folder SIGNOFF_ROOT=$(SIGNOFF_ROOT) \
    SIGNOFF_OUT=$(SIGNOFF_OUT)/full $(VIEWS_RUN) scripts/views_netlist.tcl

$(VIEWS)/cases/%.caught: tests/cases/%.sed FORCE
	@folder=$(VIEWS)/cases/$*; rm -rf $$folder; mkdir -p $$folder/check; \
	for view in $(VIEWS)/gaillardia_rtr*; do ln -s $$view $$folder/; done; \
	cp $(VIEWS)/check/block_ports.tsv $$folder/check/; \
	rm $$folder/$(VIEW); sed -f $< $(VIEWS)/$(VIEW) > $$folder/$(VIEW); \
	if $(CHECK) > $$folder/check.log 2>&1; then echo "FAIL $< was not caught"; exit 1; fi; \
	grep -m1 '$(FINDING)' $$folder/check.log > $@ || { echo "FAIL $< stopped the check without its finding"; exit 1; }
	@echo "caught $<: $$(cat $@)"

$(VIEWS)/cases/%.caught: tests/cases/%.py FORCE
	@folder=$(VIEWS)/cases/$*; rm -rf $$folder; mkdir -p $$folder/check; \
	for view in $(VIEWS)/gaillardia_rtr*; do ln -s $$view $$folder/; done; \
	cp $(VIEWS)/check/block_ports.tsv $$folder/check/; \
	rm $$folder/$(VIEW); python3 $< $(VIEWS)/$(VIEW) $$folder/$(VIEW); \
	if $(CHECK) > $$folder/check.log 2>&1; then echo "FAIL $< was not caught"; exit 1; fi; \
	grep -m1 '$(FINDING)' $$folder/check.log > $@ || { echo "FAIL $< stopped the check without its finding"; exit 1; }
	@echo "caught $<: $$(cat $@)"

# AGED-CORNER TIMING
# Setup and hold at the aged slow corner and hold at the fast corner, each mode and corner in a
# session of its own, on the final database and its parasitics. All four sessions run before the
# verdict, which also fails on a report that lacks a section.
TIMING_ODB     ?= $(RESULTS)/6_final.odb
TIMING_SPEF_SS ?= $(RESULTS)/6_final.spef
TIMING_SPEF_FF ?= $(RESULTS)/6_final.spef
TIMING_OUT     ?= $(CURDIR)/build/timing
TIMING_THREADS ?= 3

# OpenSTA passes no rising edge through an ICG whose when condition is held true, as scan_en
# holds it in shift mode, which leaves every gated register untimed there. The sessions read a
# copy of the sequential Liberty without that condition on the ICG clock arcs.
timing-report:
	@mkdir -p $(TIMING_OUT)/liberty
	@for vt in $(ASAP7_USE_VT); do for corner in SS FF; do \
	    name=asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib; \
	    sed 's/^ *when : "(ENA) + (!ENA \* SE)";$$//' $(PLATFORM_DIR)/lib/NLDM/$$name > $(TIMING_OUT)/liberty/$$name; \
	done; done
	@status=0; for run in func:SS shift:SS func:FF shift:FF; do \
	    mode=$${run%:*}; corner=$${run#*:}; spef=$(TIMING_SPEF_SS); [ $$corner = FF ] && spef=$(TIMING_SPEF_FF); \
	    env $(STAGE_ENV) FLOW_CORNER=$$corner TIMING_MODE=$$mode TIMING_ODB=$(TIMING_ODB) TIMING_SPEF=$$spef \
	        TIMING_DIR=$(TIMING_OUT) FLOW_SEQ_DIR=$(TIMING_OUT)/liberty openroad -no_init -no_splash -threads $(TIMING_THREADS) \
	        -exit -log $(TIMING_OUT)/$${mode}_$$corner.log scripts/timing_report.tcl > /dev/null || status=1; \
	    grep -h '^TIMING' $(TIMING_OUT)/$${mode}_$$corner.log; \
	done; \
	tclsh scripts/timing_verdict.tcl $(TIMING_OUT) | tee $(TIMING_OUT)/summary.txt && exit $$status

# The verdict must fail on a fast-corner report without its hold section, and a session must
# fail on a missing parasitics file. Both run on the reports of the last timing-report.
timing-report-case:
	@rm -rf $(TIMING_OUT)/case && mkdir -p $(TIMING_OUT)/case && cp $(TIMING_OUT)/*.rpt $(TIMING_OUT)/case
	@sed -i -f tests/cases/timing_no_hold.sed $(TIMING_OUT)/case/func_FF.rpt
	@if tclsh scripts/timing_verdict.tcl $(TIMING_OUT)/case > $(TIMING_OUT)/case/verdict.txt; \
	then echo "FAIL tests/cases/timing_no_hold.sed was not caught"; exit 1; fi
	@grep -m1 'TIMING FAIL func_FF: no HOLD section' $(TIMING_OUT)/case/verdict.txt || \
	    { echo "FAIL tests/cases/timing_no_hold.sed stopped the verdict without its finding"; exit 1; }
	@if env $(STAGE_ENV) FLOW_CORNER=FF TIMING_MODE=func TIMING_ODB=$(TIMING_ODB) TIMING_SPEF=$(TIMING_OUT)/case/missing.spef \
	    TIMING_DIR=$(TIMING_OUT)/case openroad -no_init -no_splash -threads 1 -exit scripts/timing_report.tcl \
	    > $(TIMING_OUT)/case/missing.log 2>&1; then echo "FAIL a missing parasitics file was not caught"; exit 1; fi
	@grep -m1 'TIMING func FF FAIL missing file' $(TIMING_OUT)/case/missing.log || \
	    { echo "FAIL a missing parasitics file stopped the session without its finding"; exit 1; }

# Feed points of the bump plan, for [power] in the sign-off configuration
bumps: $(RESULTS)/2_6_pdn.odb
	$(STAGE_ENV) $(OPENROAD) flow/bumps.tcl

report: $(RESULTS)/3_3_repair.odb
	$(STAGE_ENV) $(OPENROAD) -log $(LOGS)/3_3_report.log flow/report_place.tcl

# Global route without overflow iterations, to judge a placement. It reads the database as it
# stands and rebuilds nothing, so it may run beside a stage of the same build.
CONGESTION_ODB ?= $(RESULTS)/3_3_repair.odb
congestion:
	@test -f $(CONGESTION_ODB) || { echo "no $(CONGESTION_ODB)"; exit 1; }
	$(STAGE_ENV) CONGESTION_DB=$(CONGESTION_ODB) openroad -no_init -no_splash -threads 2 -exit \
	    -log $(LOGS)/congestion_$(basename $(notdir $(CONGESTION_ODB))).log flow/congestion.tcl
	$(PYTHON_EXE) flow/congestion_map.py $(REPORTS)/congestion_$(basename $(notdir $(CONGESTION_ODB))).rpt \
	    $(REPORTS)/congestion_$(basename $(notdir $(CONGESTION_ODB))).outline \
	    $(REPORTS)/congestion_$(basename $(notdir $(CONGESTION_ODB))).png

# Picture of the placed design for runs/
image: $(RESULTS)/3_3_repair.odb
	$(STAGE_ENV) $(OPENROAD) flow/write_def.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/layout_image.py $(RESULTS)/3_3_repair.def runs/place_layout.png

# The routed layout of the README, from the finish stage's DEF.
ROUTE_IMAGE ?= runs/route_layout_24.png
route-image: $(RESULTS)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/layout_image.py $(RESULTS)/6_final.def $(ROUTE_IMAGE)

# EARLY SIGN-OFF
EARLY_ODB ?= $(RESULTS)/3_3_repair.odb
early: $(EARLY_ODB)
	signoff run $(CONFIG) --early $(EARLY_ODB) --out $(SIGNOFF_OUT)/early

# PROJECT CHECKS
CHECK_ODB ?= $(RESULTS)/3_3_repair.odb
check: $(CHECK_ODB)
	$(STAGE_ENV) CHECK_DB=$(CHECK_ODB) $(OPENROAD) -log $(LOGS)/floorplan_check.log scripts/floorplan_check.tcl
	$(STAGE_ENV) CHECK_DB=$(CHECK_ODB) $(OPENROAD) -log $(LOGS)/lockstep_check.log scripts/lockstep_check.tcl
	$(STAGE_ENV) CHECK_DB=$(RESULTS)/1_2_yosys.v $(OPENROAD) -log $(LOGS)/lockstep_check_synth.log scripts/lockstep_check.tcl

# Each bad case must make its check fail. Four cases run at a time, two threads each. A case that
# names its finding must fail with that finding, the others with any.
CASES := $(patsubst tests/cases/%.tcl,%,$(wildcard tests/cases/floorplan_*.tcl))
check-cases: $(addprefix $(LOGS)/cases/,$(addsuffix .caught,$(CASES))) $(LOGS)/cases/lockstep_shared_gate.caught \
             $(LOGS)/cases/lockstep_clock_buffer.caught

# Each case names its finding, so that a case is caught only by what it damages.
$(LOGS)/cases/floorplan_cell_in_keepout.caught: FINDING = FLOORPLAN FAIL .* lies in the keep-out
$(LOGS)/cases/floorplan_macro_turned.caught: FINDING = FLOORPLAN FAIL .* is R90, not upright
$(LOGS)/cases/floorplan_pin_wrong_edge.caught: FINDING = FLOORPLAN FAIL n_rx_valid is on the south edge, not the north edge
$(LOGS)/cases/floorplan_short_chain.caught: FINDING = FLOORPLAN FAIL chain 0
$(LOGS)/cases/floorplan_signal_on_m8.caught: FINDING = FLOORPLAN FAIL .* has a pin on M8
$(LOGS)/cases/floorplan_slvt_heavy.caught: FINDING = FLOORPLAN FAIL SLVT is
$(LOGS)/cases/floorplan_weak_aging.caught: FINDING = FLOORPLAN FAIL late cell derate at the slow corner is
$(LOGS)/cases/floorplan_keepout_at_core.caught: FINDING = FLOORPLAN FAIL no placement blockage covers the keep-out
$(LOGS)/cases/floorplan_rail_in_margin.caught: FINDING = FLOORPLAN FAIL VSS has a M2 shape in the keep-out
$(LOGS)/cases/floorplan_outline_575_rows.caught: FINDING = FLOORPLAN FAIL starting utilisation

$(LOGS)/cases/%.caught: tests/cases/%.tcl $(CHECK_ODB) FORCE
	@mkdir -p $(@D)
	@if $(STAGE_ENV) CHECK_CASE=$< CHECK_DB=$(CHECK_ODB) openroad -no_init -no_splash -threads 2 -exit \
	    scripts/floorplan_check.tcl > $(@:.caught=.log) 2>&1; \
	then echo "FAIL $< was not caught"; exit 1; fi
	@grep -m1 '$(or $(FINDING),FLOORPLAN FAIL)' $(@:.caught=.log) > $@ || { echo "FAIL $< stopped the check without its finding"; exit 1; }
	@echo "caught $<: $$(cat $@)"

$(LOGS)/cases/lockstep_shared_gate.caught: tests/cases/lockstep_shared_gate.v FORCE
	@mkdir -p $(@D)
	@if $(STAGE_ENV) CHECK_DB=$< openroad -no_init -no_splash -threads 2 -exit \
	    scripts/lockstep_check.tcl > $(@:.caught=.log) 2>&1; \
	then echo "FAIL $< was not caught"; exit 1; fi
	@grep -m1 'LOCKSTEP FAIL' $(@:.caught=.log) > $@ || { echo "FAIL $< stopped the check without a finding"; exit 1; }
	@echo "caught $<: $$(cat $@)"

# A buffer on a clock net of one copy that also drives a gate input of the other.
$(LOGS)/cases/lockstep_clock_buffer.caught: tests/cases/lockstep_clock_buffer.v tests/cases/lockstep_clock_buffer.tcl FORCE
	@mkdir -p $(@D)
	@if $(STAGE_ENV) CHECK_DB=$< CHECK_CASE=tests/cases/lockstep_clock_buffer.tcl openroad -no_init -no_splash -threads 2 -exit \
	    scripts/lockstep_check.tcl > $(@:.caught=.log) 2>&1; \
	then echo "FAIL $< was not caught"; exit 1; fi
	@grep -m1 'LOCKSTEP FAIL u_switch_b/u_clock_buffer' $(@:.caught=.log) > $@ || { echo "FAIL $< stopped the check without its finding"; exit 1; }
	@echo "caught $<: $$(cat $@)"

# SCAN SHIFT
# Eight chains shifted at 100 MHz in a netlist simulation, on a netlist or on a database that is
# written out first. Each case must fail with its own finding.
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CASES   := $(patsubst tests/cases/%.tcl,$(LOGS)/cases/%.caught,$(wildcard tests/cases/scan_*.tcl))

scan-shift:
	$(STAGE_ENV) SCAN_NETLIST=$(SCAN_NETLIST) scripts/scan_shift.sh

check-scan-cases: $(SCAN_CASES)

$(LOGS)/cases/scan_chain_forked.caught: FINDING = SCAN FAIL chain 5 forks
$(LOGS)/cases/scan_enable_tied_low.caught: FINDING = SCAN FAIL chain 2$$
$(LOGS)/cases/scan_fatal_ungated.caught: FINDING = SCAN FAIL safe_fatal 1

$(SCAN_CASES): $(LOGS)/cases/%.caught: tests/cases/%.tcl FORCE
	@mkdir -p $(@D)
	@$(STAGE_ENV) SCAN_NETLIST=$(SCAN_NETLIST) scripts/scan_shift.sh --case $< > $(@:.caught=.log) 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL $< was not caught (exit status $$status)"; exit 1; fi
	@grep -m1 '$(FINDING)' $(@:.caught=.log) > $@ || { echo "FAIL $< stopped the check without its finding"; exit 1; }
	@echo "caught $<: $$(cat $@)"

# CLOCK LAYERS
# Every clock net above the leaf buffers must lie on M6 and M7 in the routed database.
CLOCK_ODB ?= $(RESULTS)/6_final.odb
check-clock: $(CLOCK_ODB)
	CHECK_DB=$(CLOCK_ODB) openroad -no_init -no_splash -threads 2 -exit -log $(LOGS)/clock_layers.log scripts/clock_layers.tcl

check-clock-case: $(LOGS)/cases/clock_trunk_on_m3.caught

$(LOGS)/cases/clock_trunk_on_m3.caught: tests/cases/clock_trunk_on_m3.tcl $(CLOCK_ODB) FORCE
	@mkdir -p $(@D)
	@if CHECK_CASE=$< CHECK_DB=$(CLOCK_ODB) openroad -no_init -no_splash -threads 2 -exit \
	    scripts/clock_layers.tcl > $(@:.caught=.log) 2>&1; \
	then echo "FAIL $< was not caught"; exit 1; fi
	@grep -m1 'CLOCK LAYERS FAIL' $(@:.caught=.log) > $@ || { echo "FAIL $< stopped the check without a finding"; exit 1; }
	@echo "caught $<: $$(cat $@)"

# CLOCK TRANSITION
# Every pin of the clk_noc and clk_safe networks at the aged slow corner, from the clock ports
# through the tree buffers and clock gates to the register and SRAM clock pins, on the final
# database and its parasitics. TRANSITION_PARASITICS=placement estimates the wires as the tree
# stage does, for a database without an extraction. The case must fail on the clock net of the
# leaf buffer that it weakens.
TRANSITION_ODB        ?= $(RESULTS)/6_final.odb
TRANSITION_PARASITICS ?= $(RESULTS)/6_final.spef
TRANSITION_OUT        ?= $(CURDIR)/build/clock_transition
TRANSITION_ENV         = $(STAGE_ENV) CHECK_DB=$(TRANSITION_ODB) TRANSITION_PARASITICS=$(TRANSITION_PARASITICS)
TRANSITION_RUN         = openroad -no_init -no_splash -threads 2 -exit

clock-transition:
	@mkdir -p $(TRANSITION_OUT)
	@$(TRANSITION_ENV) TRANSITION_DIR=$(TRANSITION_OUT) $(TRANSITION_RUN) -log $(TRANSITION_OUT)/clock_transition.log \
	    scripts/clock_transition.tcl > /dev/null; status=$$?; \
	grep -h '^CLOCK TRANSITION' $(TRANSITION_OUT)/clock_transition.log | tee $(TRANSITION_OUT)/summary.txt; \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $(TRANSITION_OUT)/summary.txt)" = "CLOCK TRANSITION PASS" ]; then exit 0; fi; \
	grep -q '^CLOCK TRANSITION FAIL' $(TRANSITION_OUT)/summary.txt || \
	    echo "CLOCK TRANSITION FAIL the check stopped without a verdict (status $$status, $(TRANSITION_OUT)/clock_transition.log)"; \
	exit 1

clock-transition-case: $(TRANSITION_OUT)/cases/clock_leaf_weak_buffer.caught

$(TRANSITION_OUT)/cases/clock_leaf_weak_buffer.caught: tests/cases/clock_leaf_weak_buffer.tcl FORCE
	@mkdir -p $(@D)/clock_leaf_weak_buffer
	@if $(TRANSITION_ENV) CHECK_CASE=$< TRANSITION_DIR=$(@D)/clock_leaf_weak_buffer $(TRANSITION_RUN) \
	    scripts/clock_transition.tcl > $(@:.caught=.log) 2>&1; \
	then echo "FAIL $< was not caught"; exit 1; fi
	@grep -m1 'CLOCK TRANSITION FAIL .*HB1xp67_ASAP7_75t_R' $(@:.caught=.log) > $@ || \
	    { echo "FAIL $< stopped the check without its finding"; exit 1; }
	@echo "caught $<: $$(cat $@)"

# STATIC IR DROP
# Both rails on the final database and its parasitics, each SRAM at 2 mW and the cells at the
# workload's input activity, fed at the bump plan's pads. It reads the database as it stands and
# rebuilds nothing. The case must fail on the drop of VDD with one bump a rail.
IR_ODB     ?= $(RESULTS)/6_final.odb
IR_SPEF    ?= $(RESULTS)/6_final.spef
IR_OUT     ?= $(CURDIR)/build/ir
IR_THREADS ?= 3
IR_ENV      = $(STAGE_ENV) CHECK_DB=$(IR_ODB) IR_SPEF=$(IR_SPEF)
IR_RUN      = openroad -no_init -no_splash -threads $(IR_THREADS) -exit

ir-check:
	@test -f $(IR_ODB) || { echo "IR FAIL missing file $(IR_ODB)"; exit 1; }
	@mkdir -p $(IR_OUT)
	@$(IR_ENV) IR_DIR=$(IR_OUT) $(IR_RUN) -log $(IR_OUT)/ir_check.log scripts/ir_check.tcl > /dev/null; status=$$?; \
	grep -h '^IR' $(IR_OUT)/ir_check.log | tee $(IR_OUT)/summary.txt; \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $(IR_OUT)/summary.txt)" = "IR PASS" ]; then exit 0; fi; \
	grep -q '^IR FAIL' $(IR_OUT)/summary.txt || echo "IR FAIL the check stopped without a verdict (status $$status, $(IR_OUT)/ir_check.log)"; \
	exit 1

ir-check-case: $(IR_OUT)/cases/ir_bumps_removed.caught

$(IR_OUT)/cases/ir_bumps_removed.caught: tests/cases/ir_bumps_removed.tcl FORCE
	@test -f $(IR_ODB) || { echo "IR FAIL missing file $(IR_ODB)"; exit 1; }
	@mkdir -p $(@D)/ir_bumps_removed
	@if $(IR_ENV) CHECK_CASE=$< IR_DIR=$(@D)/ir_bumps_removed $(IR_RUN) scripts/ir_check.tcl > $(@:.caught=.log) 2>&1; \
	then echo "FAIL $< was not caught"; exit 1; fi
	@grep -m1 'IR FAIL VDD drops' $(@:.caught=.log) > $@ || { echo "FAIL $< stopped the check without its finding"; exit 1; }
	@echo "caught $<: $$(cat $@)"

# CONTINUOUS INTEGRATION
# The bench and the flow run side by side. The flow ends at global placement, placed without the
# timing-driven passes, because CI judges constraints, legality and the floorplan, not slack.
ci:
	$(MAKE) -j3 --output-sync=target ci-bench ci-xcheck ci-flow

ci-bench: bench

ci-xcheck:
	scripts/xcheck.sh
	scripts/fault_check.sh
	$(MAKE) fault-case
	$(MAKE) formal formal-case

ci-flow:
	$(MAKE) check-synth
	$(MAKE) global_place PLACE_TIMING=0 PLACE_ROUTABILITY=0
	$(MAKE) -j6 early check check-cases PLACE_TIMING=0 PLACE_ROUTABILITY=0 \
	    EARLY_ODB=$(RESULTS)/3_1_global_place.odb CHECK_ODB=$(RESULTS)/3_1_global_place.odb

# No gate of one lockstep copy may drive the other in the synthesised netlist.
check-synth: $(RESULTS)/1_synth.odb
	$(STAGE_ENV) CHECK_DB=$(RESULTS)/1_2_yosys.v $(OPENROAD) -log $(LOGS)/lockstep_check_synth.log scripts/lockstep_check.tcl
	@if $(STAGE_ENV) CHECK_DB=tests/cases/lockstep_shared_gate.v $(OPENROAD) scripts/lockstep_check.tcl > $(LOGS)/lockstep_case.log 2>&1; \
	then echo "FAIL tests/cases/lockstep_shared_gate.v was not caught"; exit 1; \
	else echo "caught tests/cases/lockstep_shared_gate.v: $$(grep -m1 'LOCKSTEP FAIL' $(LOGS)/lockstep_case.log)"; fi


# SIGN-OFF
# The whole flow to GDS and the hand-off views, the project's own checks on the final database
# and netlist, then the whole sign-off run, which records its figures in runs/signoff.csv, and
# last the aged-corner timing report, the read-back of the views, the static IR check and the
# clock transition at the aged corner.
FINAL_ODB := $(RESULTS)/6_final.odb

# A failing check of the project does not stop the others or the sign-off run, and the target
# fails if any of them failed.
signoff: views
	status=0; \
	scripts/xcheck.sh || status=1; \
	scripts/fault_check.sh || status=1; \
	$(MAKE) -k check check-cases CHECK_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) -k check-clock check-clock-case scan-shift check-scan-cases || status=1; \
	signoff run $(CONFIG) --record --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) -k timing-report views-check ir-check ir-check-case clock-transition clock-transition-case || status=1; \
	exit $$status
