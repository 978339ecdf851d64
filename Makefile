TOP := depth_convert
NUM_CORES ?= 8
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

export PLATFORM_DIR FLOW_DIR NUM_CORES RTL_FILES
export TMPDIR := /tmp

YOSYS := yosys
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)
KLAYOUT := klayout -zz

SYNTH_NETLIST := $(FLOW_DIR)/synth/$(TOP).v
FLOORPLAN_DB := $(FLOW_DIR)/floorplan/$(TOP).odb
PDN_DB := $(FLOW_DIR)/pdn/$(TOP).odb
GLOBAL_DB := $(FLOW_DIR)/place/$(TOP).global.odb
PLACED_DB := $(FLOW_DIR)/place/$(TOP).odb
SDC_FILES := constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc
FLOW_SETUP := flow/setup.tcl

# Stages depend on the content of their sources, not on their dates, so a
# fresh checkout over an old build folder redoes only what changed.
STAMP_DIR := $(FLOW_DIR)/stamps
stamp = $(addprefix $(STAMP_DIR)/,$(addsuffix .sha,$(1)))

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Runs a tool with its log beside its outputs and shows the end of the log
# when the tool fails.
run = mkdir -p $(FLOW_DIR)/logs && ($(1)) > $(FLOW_DIR)/logs/$(2).log 2>&1 \
      || (tail -40 $(FLOW_DIR)/logs/$(2).log; exit 1)

.PHONY: synth floorplan pdn global place reports picture final-picture check-floorplan ci-place clean-flow

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,$(RTL_FILES) flow/synth.tcl $(FLOW_SETUP))
	$(call run,$(YOSYS) -c flow/synth.tcl,synth)
	@grep "cells$$\|Chip area" $(FLOW_DIR)/synth/area.rpt

# FLOORPLAN AND POWER GRID
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(call stamp,flow/floorplan.tcl flow/regions.tcl flow/scan.tcl $(FLOW_SETUP))
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)
	@grep "^Core\|^Swapped\|^Pass band\|^Fence\|^Mouth" $(FLOW_DIR)/logs/floorplan.log

pdn: $(PDN_DB)

$(PDN_DB): $(FLOORPLAN_DB) $(call stamp,flow/pdn.tcl $(FLOW_SETUP))
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

# PLACEMENT
global: $(GLOBAL_DB)

$(GLOBAL_DB): $(PDN_DB) $(call stamp,flow/global_place.tcl flow/scan.tcl flow/regions.tcl $(SDC_FILES) $(FLOW_SETUP))
	$(call run,$(OPENROAD) flow/global_place.tcl,global_place)
	@grep "^Stitched" $(FLOW_DIR)/logs/global_place.log

place: $(PLACED_DB) reports picture

$(PLACED_DB): $(GLOBAL_DB) $(call stamp,flow/detail_place.tcl flow/regions.tcl $(SDC_FILES) $(FLOW_SETUP))
	$(call run,$(OPENROAD) flow/detail_place.tcl,detail_place)

reports: $(PLACED_DB) flow/report.tcl
	$(call run,STAGE=detail REPORT_DB=$(PLACED_DB) $(OPENROAD) flow/report.tcl,report_detail)
	@cat $(FLOW_DIR)/place/reports/cells.detail.rpt $(FLOW_DIR)/place/reports/regions.detail.rpt \
	    $(FLOW_DIR)/place/reports/timing.detail.rpt

picture: $(FLOW_DIR)/place/$(TOP).png

$(FLOW_DIR)/place/$(TOP).png: $(PLACED_DB) $(call stamp,scripts/layout_picture.py)
	$(call run,$(KLAYOUT) -r scripts/layout_picture.py -rd platform=$(PLATFORM_DIR) \
	    -rd def_file=$(FLOW_DIR)/place/$(TOP).def -rd png=$@ \
	    -rd lefs="$(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)",picture)

final-picture: $(FLOW_DIR)/final/$(TOP).png

$(FLOW_DIR)/final/$(TOP).png: $(FLOW_DIR)/final/$(TOP).odb $(call stamp,scripts/layout_picture.py)
	$(call run,$(KLAYOUT) -r scripts/layout_picture.py -rd platform=$(PLATFORM_DIR) \
	    -rd def_file=$(FLOW_DIR)/final/$(TOP).def -rd png=$@ \
	    -rd lefs="$(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)",final_picture)

# CHECKS
check_floorplan = $(call run,openroad -python -exit scripts/check_floorplan.py $(FLOORPLAN_DB) $(1) \
                  $(FLOW_DIR)/synth/$(TOP).instances,check_floorplan) \
                  && grep "^core\|^scan chains\|^PASS\|^FAIL" $(FLOW_DIR)/logs/check_floorplan.log

check-floorplan: $(GLOBAL_DB)
	@$(call check_floorplan,$(GLOBAL_DB))

ci-place: $(GLOBAL_DB)
	$(call run,MODE=func CHECK_DB=$(GLOBAL_DB) $(OPENROAD) flow/check_constraints.tcl,check_func)
	$(call run,MODE=shift CHECK_DB=$(GLOBAL_DB) $(OPENROAD) flow/check_constraints.tcl,check_shift)
	$(call run,CHECK_DB=$(GLOBAL_DB) $(OPENROAD) flow/check_layout.tcl,check_layout)
	@grep -h "^PASS\|^FAIL" $(FLOW_DIR)/logs/check_func.log $(FLOW_DIR)/logs/check_shift.log \
	    $(FLOW_DIR)/logs/check_layout.log
	@$(call check_floorplan,$(GLOBAL_DB))

clean-flow:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/pdn $(FLOW_DIR)/place $(FLOW_DIR)/logs

# CONTINUOUS INTEGRATION
SIGNOFF_CONFIG := signoff/depth_convert.toml

.PHONY: ci model-test function early

model-test:
	python3 -m pytest -q model

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(NUM_CORES)

early: $(GLOBAL_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_DB) -j $(NUM_CORES)

ci: model-test function lanes reset-sweep ci-place early

# CLOCK TREE AND GLOBAL ROUTE
CTS_DB := $(FLOW_DIR)/cts/$(TOP).odb
GROUTE_DB := $(FLOW_DIR)/groute/$(TOP).odb

# MACRO CROSSINGS
# No signal net may run over a macro. The folder of the database names its
# stage, which decides whether pins, guides or wires are read.
CROSSINGS_DB ?= $(GROUTE_DB)
CROSSINGS_STAGE ?= $(notdir $(patsubst %/,%,$(dir $(CROSSINGS_DB))))
CROSSINGS_DIR := $(FLOW_DIR)/crossings
CROSSINGS_LOG := $(FLOW_DIR)/logs/macro_crossings_$(CROSSINGS_STAGE).log

.PHONY: macro-crossings

macro-crossings: $(CROSSINGS_DB)
	@mkdir -p $(CROSSINGS_DIR) $(FLOW_DIR)/logs
	@STAGE=$(CROSSINGS_STAGE) CHECK_DB=$(CROSSINGS_DB) REPORT=$(CROSSINGS_DIR)/crossings.$(CROSSINGS_STAGE).rpt \
	    openroad -python -exit -threads 1 scripts/macro_crossings.py > $(CROSSINGS_LOG) 2>&1; status=$$?; \
	grep "^signal nets\|^crossing:\|^flanking:\|^PASS\|^FAIL\|^run time" $(CROSSINGS_LOG) || tail -20 $(CROSSINGS_LOG); \
	exit $$status


.PHONY: cts groute

cts: $(CTS_DB)

$(CTS_DB): $(PLACED_DB) $(call stamp,flow/clock.tcl flow/timing_summary.tcl flow/regions.tcl flow/scan.tcl $(SDC_FILES) $(FLOW_SETUP))
	$(call run,$(OPENROAD) flow/clock.tcl,clock)
	@cat $(FLOW_DIR)/cts/reports/timing.cts.rpt $(FLOW_DIR)/cts/reports/sram_clock.rpt

groute: $(GROUTE_DB)

$(GROUTE_DB): $(CTS_DB) $(call stamp,flow/global_route.tcl flow/timing_summary.tcl flow/regions.tcl $(SDC_FILES) $(FLOW_SETUP))
	$(call run,$(OPENROAD) flow/global_route.tcl,global_route)
	@sed -n '/Final congestion report/,/^Total/p' $(FLOW_DIR)/logs/global_route.log
	@cat $(FLOW_DIR)/groute/reports/timing.groute.rpt $(FLOW_DIR)/groute/reports/timing.repair.rpt

# ROUTING AND FINAL LAYOUT
ROUTE_DB := $(FLOW_DIR)/route/$(TOP).odb
FINAL_DB := $(FLOW_DIR)/final/$(TOP).odb
FINAL_GDS := $(FLOW_DIR)/final/$(TOP).gds
GDS_FILES := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
LAYOUT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)

.PHONY: route eco final gds

route: $(ROUTE_DB)

$(ROUTE_DB): $(GROUTE_DB) $(call stamp,flow/route.tcl $(FLOW_SETUP))
	$(call run,$(OPENROAD) flow/route.tcl,route)
	@grep -c "^violation" $(FLOW_DIR)/route/reports/drc.rpt || true

# ECO
ECO_DB := $(FLOW_DIR)/eco/$(TOP).odb

.PHONY: eco

eco: $(ECO_DB)

$(ECO_DB): $(ROUTE_DB) $(call stamp,flow/eco.tcl flow/timing_summary.tcl flow/regions.tcl $(SDC_FILES) $(FLOW_SETUP))
	$(call run,$(OPENROAD) flow/eco.tcl,eco)
	@sed -n '1,7p' $(FLOW_DIR)/eco/reports/eco_changes.rpt
	@grep -c "^violation" $(FLOW_DIR)/eco/reports/drc.rpt || true
	@cat $(FLOW_DIR)/eco/reports/timing.before.rpt $(FLOW_DIR)/eco/reports/timing.after.rpt

final: $(FINAL_DB)

$(FINAL_DB): $(ECO_DB) $(call stamp,flow/final.tcl flow/timing_summary.tcl $(SDC_FILES) $(FLOW_SETUP))
	$(call run,$(OPENROAD) flow/final.tcl,final)
	@cat $(FLOW_DIR)/final/reports/route_drc.rpt $(FLOW_DIR)/final/reports/timing.final.rpt

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DB) $(call stamp,scripts/write_gds.py)
	$(call run,$(KLAYOUT) -r scripts/write_gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(LAYOUT_LEFS)" -rd def_file=$(FLOW_DIR)/final/$(TOP).def -rd design=$(TOP) \
	    -rd gds_files="$(GDS_FILES)" -rd black_box="fakeram_.*" -rd gds=$@,gds)
	@tail -1 $(FLOW_DIR)/logs/gds.log

# SIGN-OFF
# Every check runs, whatever failed before it, and the target fails unless
# the command says SIGNOFF PASS and each own script passes.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which the record check
# compares later runs with.
SIGNOFF_OUT ?= build/signoff/$(TOP)
SIGNOFF_FLAGS ?=

.PHONY: signoff

# The own scripts run beside the command, one at a time.
signoff: $(FINAL_GDS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --out $(SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_FLAGS) \
	    > $(FLOW_DIR)/logs/signoff.log 2>&1 & command=$$!; \
	for check in scan-sim xcheck check-targets views; do \
	  $(MAKE) --no-print-directory $$check > $(FLOW_DIR)/logs/$$check.log 2>&1 \
	    && echo "PASS $$check" || { echo "FAIL $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory macro-crossings CROSSINGS_DB=$(FINAL_DB) > $(FLOW_DIR)/logs/crossings_final.log 2>&1 \
	  && echo "PASS macro-crossings" || { echo "FAIL macro-crossings"; status=1; }; \
	wait $$command; \
	tail -1 $(FLOW_DIR)/logs/signoff.log; \
	tail -1 $(FLOW_DIR)/logs/signoff.log | grep -q "^SIGNOFF PASS" || status=1; \
	exit $$status

# RESET X CHECK
.PHONY: xcheck

xcheck:
	python3 scripts/reset_xcheck.py --out build/xcheck

# HAND-OFF VIEWS
# Each corner has a session of its own. The SS session writes the abstract,
# both netlists and the functional SDC beside its Liberty view, and the shift
# SDC is written in a session of its own.
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_SOURCES := $(call stamp,flow/views.tcl $(SDC_FILES) $(FLOW_SETUP))
FINAL_SPEFS := $(foreach corner,SS TT FF,$(FLOW_DIR)/final/$(TOP).$(corner).spef)
VIEW_SPEFS := $(patsubst $(FLOW_DIR)/final/%,$(VIEWS_DIR)/%,$(FINAL_SPEFS))
SS_VIEWS := $(VIEWS_DIR)/$(TOP).SS.lib $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
            $(VIEWS_DIR)/$(TOP).physical.v $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/README
VIEW_FILES := $(SS_VIEWS) $(VIEWS_DIR)/$(TOP).FF.lib $(VIEWS_DIR)/$(TOP)_shift.sdc \
              $(VIEWS_DIR)/$(TOP).gds $(VIEW_SPEFS)
VIEW_CHECK := python3 scripts/check_views.py --flow $(FLOW_DIR) --threads $(NUM_CORES)

.PHONY: views check-views check-views-broken

views: $(VIEW_FILES) check-views

# The final stage writes the SPEF beside its database.
$(FINAL_SPEFS): $(FINAL_DB)
	@test -s $@ || { echo "$@ is missing after the final stage"; exit 1; }

$(SS_VIEWS) &: $(FINAL_DB) $(FLOW_DIR)/final/$(TOP).SS.spef $(VIEW_SOURCES)
	$(call run,VIEW_CORNER=SS $(OPENROAD) flow/views.tcl,views_SS)

$(VIEWS_DIR)/$(TOP).FF.lib: $(FINAL_DB) $(FLOW_DIR)/final/$(TOP).FF.spef $(VIEW_SOURCES)
	$(call run,VIEW_CORNER=FF $(OPENROAD) flow/views.tcl,views_FF)

$(VIEWS_DIR)/$(TOP)_shift.sdc: $(FINAL_DB) $(FLOW_DIR)/final/$(TOP).SS.spef $(VIEW_SOURCES)
	$(call run,VIEW_CORNER=SS VIEW_MODE=shift $(OPENROAD) flow/views.tcl,views_shift)

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_SPEFS): $(VIEWS_DIR)/%: $(FLOW_DIR)/final/%
	@mkdir -p $(@D)
	cp $< $@

# Every view is read back and compared with the final database: pins
# against the layout, each Liberty's port timing against the block's own at
# its corner, cell counts, parasitics and constraints.
check-views: $(VIEW_FILES)
	$(VIEW_CHECK)

# One run with a pin of the LEF moved 1 um and the SS arcs of one input
# scaled by 1.25. It must fail, and on exactly those two ports.
check-views-broken: $(VIEW_FILES)
	@mkdir -p $(FLOW_DIR)/logs
	@$(VIEW_CHECK) --work $(FLOW_DIR)/view_check_broken --break-lef l2_req_valid \
	    --break-liberty 'pass_in_data[0]' > $(FLOW_DIR)/logs/check_views_broken.log 2>&1; test $$? -eq 1
	@grep "^FAIL views: LEF: pin l2_req_valid:" $(FLOW_DIR)/logs/check_views_broken.log
	@grep "^FAIL views: Liberty SS: pass_in_data\[0\]" $(FLOW_DIR)/logs/check_views_broken.log
	@test $$(grep -c "^FAIL views:" $(FLOW_DIR)/logs/check_views_broken.log) -eq 3
	@echo "PASS: the moved pin and the scaled arcs both fail the view check"

# SCAN SHIFT SIMULATION
FINAL_NETLIST := $(FLOW_DIR)/final/$(TOP).v
SCAN_SIM_DIR := build/scan_sim
SCAN_SIM_THREADS ?= 4
scan_shift = python3 scripts/scan_shift.py $(FINAL_NETLIST) --threads $(SCAN_SIM_THREADS) --build $(SCAN_SIM_DIR)/$(1)

.PHONY: scan-sim scan-sim-broken

scan-sim: $(FINAL_NETLIST)
	$(call scan_shift,final)

# Each negative run must end in FAIL with its own chain named. The SI cut
# is seen by the trace and the simulation, the SE tie by the simulation alone.
scan-sim-broken: $(FINAL_NETLIST)
	@mkdir -p $(SCAN_SIM_DIR)
	@$(call scan_shift,break_si) --break 3 > $(SCAN_SIM_DIR)/break_si.log 2>&1; test $$? -eq 1
	@grep -A1 "^chain 3 .* FAIL$$" $(SCAN_SIM_DIR)/break_si.log | grep "tied to 1'b0"
	@$(call scan_shift,break_se) --break-enable 5 > $(SCAN_SIM_DIR)/break_se.log 2>&1; test $$? -eq 1
	@grep -A1 "^chain 5 .* FAIL$$" $(SCAN_SIM_DIR)/break_se.log | grep "simulation:"
	@echo "PASS: both broken netlists fail"

# SPECIFICATION TARGETS
# One session for each mode and corner, since the clock latencies of
# several corners mix in one session. Every session runs, and the summary
# fails on any missed target or incomplete report.
TARGET_CORNERS := SS TT FF
TARGETS_DIR := $(FLOW_DIR)/targets
TARGET_INPUTS := $(FINAL_DB) $(FLOORPLAN_DB) $(FLOW_DIR)/synth/$(TOP).instances \
                 $(foreach corner,$(TARGET_CORNERS),$(FLOW_DIR)/final/$(TOP).$(corner).spef)

.PHONY: check-targets

check-targets:
	@for file in $(TARGET_INPUTS); do \
	  test -f $$file || { echo "FAIL $$file is missing"; exit 1; }; \
	done
	@rm -rf $(TARGETS_DIR) && mkdir -p $(TARGETS_DIR) $(FLOW_DIR)/logs
	@for mode in func shift; do \
	  for corner in $(TARGET_CORNERS); do \
	    log=$(FLOW_DIR)/logs/targets_$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner CHECK_DB=$(FINAL_DB) SPEF=$(FLOW_DIR)/final/$(TOP).$$corner.spef \
	    FLOORPLAN_DB=$(FLOORPLAN_DB) INSTANCES=$(FLOW_DIR)/synth/$(TOP).instances \
	    REPORT=$(TARGETS_DIR)/targets.$$mode.$$corner.rpt \
	    $(OPENROAD) flow/check_targets.tcl > $$log 2>&1 \
	      || grep -q "^FAIL targets" $(TARGETS_DIR)/targets.$$mode.$$corner.rpt \
	      || tail -20 $$log; \
	  done; \
	done
	python3 scripts/target_summary.py $(TARGETS_DIR)

# BENCH AT OTHER LANE COUNTS AND RESET SWEEPS
# Both targets run on the RTL alone. Each builds the bench once for every lane count.
BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4

.PHONY: lanes reset-sweep

lanes:
	python3 scripts/bench_runs.py --lanes 4 8 --build $(BENCH_DIR)/lanes --jobs $(BENCH_THREADS)

reset-sweep:
	python3 scripts/bench_runs.py --lanes 2 --build $(BENCH_DIR)/reset --jobs $(BENCH_THREADS) \
	    --run "+test=reset_load_core +seed=21" \
	    --run "+test=reset_load_axi +seed=22" \
	    --run "+test=reset_load_both +seed=23" \
	    --run "+test=reset_random +seed=24 +verilator+rand+reset+2 +verilator+seed+24" \
	    --run "+test=reset_intake +seed=25 +verilator+rand+reset+2 +verilator+seed+25"
