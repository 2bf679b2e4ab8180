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
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
SDC = flow/sdc/func.sdc flow/sdc/shift.sdc flow/sdc/interfaces.sdc
COMMON = flow/config.mk flow/stage.tcl

export BUILD THREADS NETLIST PLACED

# Input stamps
# A stage is redone when the content of its inputs changes, not their dates, so that a
# fresh checkout over a kept build folder rebuilds nothing. Each stamp holds the inputs'
# checksums and is rewritten only when they differ.
STAMPS = $(BUILD)/stamps

define stamp
$(STAMPS)/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,design.json $(RTL) flow/config.mk flow/sdc/func.sdc))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/scan.tcl $(SDC) $(COMMON)))
$(eval $(call stamp,pdn,flow/pdn.tcl $(COMMON)))
$(eval $(call stamp,place,flow/place.tcl flow/scan.tcl $(SDC) $(COMMON)))
$(eval $(call stamp,cts,flow/cts.tcl flow/report.tcl $(SDC) $(COMMON)))
$(eval $(call stamp,route,flow/route.tcl flow/report.tcl $(SDC) $(COMMON)))
$(eval $(call stamp,repair,flow/extract.tcl flow/repair.tcl flow/report.tcl $(SDC) $(COMMON)))
$(eval $(call stamp,finish,flow/finish.tcl flow/report.tcl $(SDC) $(COMMON)))
$(eval $(call stamp,stream,flow/stream.py))
$(eval $(call stamp,picture,flow/picture.py))

.PHONY: FORCE

.PHONY: synth floorplan pdn place cts route repair final feed-points check-floorplan early ci clean

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.md5
	$(ORFS) $(NETLIST)

# Floorplan, scan replacement and power grid
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(NETLIST) $(STAMPS)/floorplan.md5
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

pdn: $(BUILD)/3_pdn.odb

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/pdn.md5
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log

# Global placement, scan stitching and repair
place: $(BUILD)/4_1_resize.odb

$(BUILD)/4_place.odb $(BUILD)/4_1_resize.odb &: $(BUILD)/3_pdn.odb $(STAMPS)/place.md5
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/4_place.log

# Clock trees and repair at both corners
cts: $(BUILD)/5_cts.odb

$(BUILD)/5_cts.odb: $(BUILD)/4_1_resize.odb $(STAMPS)/cts.md5
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/5_cts.log

# Global and detailed routing, antennas and fill
route: $(BUILD)/6_route.odb

$(BUILD)/6_route.odb: $(BUILD)/5_cts.odb $(STAMPS)/route.md5
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/6_route.log

# Repair on the routed database's extracted parasitics
# Each round extracts the last routed database in a session of its own, repairs it and
# reroutes what changed. Nets that a round adds or changes are timed on estimates until
# the next round or the final stage extracts them. A second round stopped with GRT-0703
# when it changed a net into an SRAM pin that the first round had rerouted, so one round
# with margins is the default.
REPAIR_ROUNDS ?= 1
repair: $(BUILD)/6_repair.odb

$(BUILD)/6_repair.odb: $(BUILD)/6_route.odb $(STAMPS)/repair.md5
	cp $(BUILD)/6_route.odb $(BUILD)/6_repair_0.odb
	for round in $$(seq $(REPAIR_ROUNDS)); do \
	  export REPAIR_START=6_repair_$$((round - 1)) REPAIR_END=6_repair_$$round; \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/$${REPAIR_START}_extract.log && \
	  $(OPENROAD) flow/repair.tcl 2>&1 | tee $(BUILD)/logs/$$REPAIR_END.log || exit 1; \
	done
	cp $(BUILD)/6_repair_$(REPAIR_ROUNDS).odb $@

# Final database, DEF, netlist, GDS and picture
final: $(BUILD)/6_final.gds $(BUILD)/6_final.png

$(BUILD)/6_final.odb $(BUILD)/6_final.def &: $(BUILD)/6_repair.odb $(STAMPS)/finish.md5
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/6_final.log

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(STAMPS)/stream.md5
	klayout -zz -r flow/stream.py -rd def_file=$< -rd gds_file=$@ -rd top=$(DESIGN_NAME) \
	  -rd technology_file=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	  -rd layouts="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)" \
	  2>&1 | tee $(BUILD)/logs/6_final_gds.log

$(BUILD)/6_final.png: $(BUILD)/6_final.gds $(STAMPS)/picture.md5
	klayout -zz -r flow/picture.py -rd gds_file=$< -rd png_file=$@ \
	  -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp 2>&1 | tee $(BUILD)/logs/6_final_png.log

# Checks
# Feed points of the chip's TopMetal2 straps, for sign-off's static drop
feed-points: $(BUILD)/3_pdn.odb
	$(OPENROAD) flow/feed_points.tcl 2>&1 | tee $(BUILD)/logs/feed_points.log

check-floorplan: $(PLACED)
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

early: $(BUILD)/4_place.odb
	signoff run signoff/tillite_mvr.toml --early $(BUILD)/4_place.odb $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/early)

ci:
	signoff run signoff/tillite_mvr.toml --only lock,design,bench,coverage,mutants $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/function)
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)

# Own checks and the whole sign-off
# The checks take the database as it stands and never build it.
CHECKS ?= build/checks
CHECK_DATABASE ?= $(BUILD)/6_final.odb

.PHONY: scan-check xcheck clock-check margins signoff signoff-run

scan-check:
	tests/scan/scan_shift.sh $(CHECK_DATABASE) $(CHECKS)/scan

xcheck:
	status=0; \
	for design in rtl $(NETLIST) $(CHECK_DATABASE); do \
	  tests/four_state/four_state.sh $$design $(CHECKS)/four_state/$$(basename $$design) || status=1; \
	done; \
	exit $$status

clock-check:
	@mkdir -p $(CHECKS)
	DATABASE=$(CHECK_DATABASE) TARGETS_WORK=$(CHECKS)/targets $(OPENROAD) tests/targets/clock_targets.tcl \
	  2>&1 | tee $(CHECKS)/clock_targets.log

# Room for the tie-break revision, on the sign-off run's parasitics, a corner a session
SIGNOFF_DIR = $(if $(SIGNOFF_OUT),$(SIGNOFF_OUT)/signoff,build/signoff/tillite_mvr)
margins:
	@mkdir -p $(CHECKS)
	status=0; \
	for corner in slow typ fast; do \
	  CORNER=$$corner SPEF=$$(ls $(SIGNOFF_DIR)/parasitics/$${corner}_*.spef) DATABASE=$(CHECK_DATABASE) \
	    $(OPENROAD) tests/margins/margins.tcl 2>&1 | tee $(CHECKS)/margins_$$corner.log || status=1; \
	done; \
	exit $$status

# Every check runs, and any failure fails the whole.
signoff:
	$(MAKE) final
	$(MAKE) -k signoff-run check-floorplan scan-check xcheck clock-check margins

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv instead of
# comparing them with it.
SIGNOFF_FLAGS ?=
signoff-run:
	signoff run signoff/tillite_mvr.toml $(SIGNOFF_FLAGS) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/signoff)
