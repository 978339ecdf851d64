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

# Runs a tool with its log beside its outputs and shows the end of the log
# when the tool fails.
run = mkdir -p $(FLOW_DIR)/logs && ($(1)) > $(FLOW_DIR)/logs/$(2).log 2>&1 \
      || (tail -40 $(FLOW_DIR)/logs/$(2).log; exit 1)

.PHONY: synth floorplan pdn global place reports picture check-floorplan ci-place clean-flow

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) flow/synth.tcl $(FLOW_SETUP)
	$(call run,$(YOSYS) -c flow/synth.tcl,synth)
	@grep "cells$$\|Chip area" $(FLOW_DIR)/synth/area.rpt

# FLOORPLAN AND POWER GRID
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl flow/scan.tcl $(FLOW_SETUP)
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)
	@grep "^Core\|^Swapped\|^Pass band" $(FLOW_DIR)/logs/floorplan.log

pdn: $(PDN_DB)

$(PDN_DB): $(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_SETUP)
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

# PLACEMENT
global: $(GLOBAL_DB)

$(GLOBAL_DB): $(PDN_DB) flow/global_place.tcl flow/scan.tcl $(SDC_FILES) $(FLOW_SETUP)
	$(call run,$(OPENROAD) flow/global_place.tcl,global_place)
	@grep "^Stitched" $(FLOW_DIR)/logs/global_place.log

place: $(PLACED_DB) reports picture

$(PLACED_DB): $(GLOBAL_DB) flow/detail_place.tcl $(SDC_FILES) $(FLOW_SETUP)
	$(call run,$(OPENROAD) flow/detail_place.tcl,detail_place)

reports: $(PLACED_DB) flow/report.tcl
	$(call run,STAGE=detail REPORT_DB=$(PLACED_DB) $(OPENROAD) flow/report.tcl,report_detail)
	@cat $(FLOW_DIR)/place/reports/cells.detail.rpt $(FLOW_DIR)/place/reports/regions.detail.rpt \
	    $(FLOW_DIR)/place/reports/timing.detail.rpt

picture: $(FLOW_DIR)/place/$(TOP).png

$(FLOW_DIR)/place/$(TOP).png: $(PLACED_DB) scripts/layout_picture.py
	$(call run,$(KLAYOUT) -r scripts/layout_picture.py -rd platform=$(PLATFORM_DIR) \
	    -rd def_file=$(FLOW_DIR)/place/$(TOP).def -rd png=$@ \
	    -rd lefs="$(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)",picture)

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

ci: model-test function ci-place early

# CLOCK TREE AND GLOBAL ROUTE
CTS_DB := $(FLOW_DIR)/cts/$(TOP).odb
GROUTE_DB := $(FLOW_DIR)/groute/$(TOP).odb

.PHONY: cts groute

cts: $(CTS_DB)

$(CTS_DB): $(PLACED_DB) flow/clock.tcl $(SDC_FILES) $(FLOW_SETUP)
	$(call run,$(OPENROAD) flow/clock.tcl,clock)
	@cat $(FLOW_DIR)/cts/reports/timing.cts.rpt $(FLOW_DIR)/cts/reports/sram_clock.rpt

groute: $(GROUTE_DB)

$(GROUTE_DB): $(CTS_DB) flow/global_route.tcl $(SDC_FILES) $(FLOW_SETUP)
	$(call run,$(OPENROAD) flow/global_route.tcl,global_route)
	@sed -n '/Final congestion report/,/^Total/p' $(FLOW_DIR)/logs/global_route.log
	@cat $(FLOW_DIR)/groute/reports/timing.groute.rpt
