# Tillite-MVR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
BUILD ?= build/tillite_mvr
SIGNOFF_OUT ?=
PLACED ?= $(BUILD)/4_place.odb

include flow/config.mk

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_WORK = $(CURDIR)/$(BUILD)/synth
NETLIST = $(SYNTH_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(SYNTH_WORK) NUM_CORES=$(THREADS)
OPENROAD = openroad -exit -no_init -threads $(THREADS)
SDC = flow/sdc/func.sdc flow/sdc/shift.sdc flow/sdc/interfaces.sdc
COMMON = flow/config.mk flow/stage.tcl

export BUILD THREADS NETLIST PLACED

.PHONY: synth floorplan pdn place check-floorplan early ci clean

# Synthesis
synth: $(NETLIST)

$(NETLIST): design.json $(RTL) flow/config.mk flow/sdc/func.sdc
	$(ORFS) $(NETLIST)

# Floorplan, scan replacement and power grid
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/scan.tcl $(SDC) $(COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

pdn: $(BUILD)/3_pdn.odb

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(COMMON)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log

# Global placement and scan stitching
place: $(BUILD)/4_place.odb

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb flow/place.tcl flow/scan.tcl $(SDC) $(COMMON)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/4_place.log

# Checks
check-floorplan: $(PLACED)
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

early: $(BUILD)/4_place.odb
	signoff run signoff/tillite_mvr.toml --early $(BUILD)/4_place.odb $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/early)

ci:
	signoff run signoff/tillite_mvr.toml --only lock,design,bench $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/function)
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)
