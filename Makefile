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
$(eval $(call stamp,place,flow/place.tcl flow/scan.tcl flow/spares.tcl flow/report.tcl $(SDC) $(COMMON)))
$(eval $(call stamp,cts,flow/cts.tcl flow/report.tcl $(SDC) $(COMMON)))
$(eval $(call stamp,route,flow/route.tcl flow/antenna.tcl flow/report.tcl $(SDC) $(COMMON)))
$(eval $(call stamp,repair,flow/extract.tcl flow/repair.tcl flow/antenna.tcl flow/report.tcl $(SDC) $(COMMON)))
$(eval $(call stamp,mend,flow/extract.tcl flow/hold_mend.tcl flow/mend.tcl flow/antenna.tcl flow/report.tcl $(SDC) $(COMMON)))
$(eval $(call stamp,finish,flow/finish.tcl flow/report.tcl $(SDC) $(COMMON)))
$(eval $(call stamp,stream,flow/stream.py))
$(eval $(call stamp,picture,flow/picture.py))

.PHONY: FORCE

.PHONY: synth floorplan pdn place cts route repair mend final feed-points check-floorplan early ci clean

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

# Hold mended on the repaired database's extraction
mend: $(BUILD)/6_mend.odb

$(BUILD)/6_mend.odb: $(BUILD)/6_repair.odb $(STAMPS)/mend.md5
	export REPAIR_START=6_repair MEND_START=6_repair MEND_END=6_mend; \
	$(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/6_repair_extract.log && \
	$(OPENROAD) flow/hold_mend.tcl 2>&1 | tee $(BUILD)/logs/6_mend.log

# Final database, DEF, netlist, GDS and picture
final: $(BUILD)/6_final.gds $(BUILD)/6_final.png

$(BUILD)/6_final.odb $(BUILD)/6_final.def &: $(BUILD)/6_mend.odb $(STAMPS)/finish.md5
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/6_final.log

%/6_final.gds: %/6_final.def $(STAMPS)/stream.md5
	klayout -zz -r flow/stream.py -rd def_file=$< -rd gds_file=$@ -rd top=$(DESIGN_NAME) \
	  -rd technology_file=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	  -rd layouts="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)" \
	  2>&1 | tee $*/logs/6_final_gds.log

%/6_final.png: %/6_final.gds $(STAMPS)/picture.md5
	klayout -zz -r flow/picture.py -rd gds_file=$< -rd png_file=$@ \
	  -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp 2>&1 | tee $*/logs/6_final_png.log

# Tie-break revision
# Its sources are the base's with eco/tie_break.patch applied to a copy, which is
# synthesised as the base is. The ECO starts from the base's final database: the revised
# cones go in by eco/eco_netlist.tcl, the repair and routing of the base's flow follow on
# the nets that the ECO changed, eco/eco_mend.tcl repairs setup on the routed database's
# extraction and mends hold and antennas, and the final stage is the base's.
ECO_BUILD = build/tillite_mvr_eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_NETLIST = $(CURDIR)/$(ECO_BUILD)/synth/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v
SOURCE_FILES = python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))"

$(eval $(call stamp,eco_source,eco/tie_break.patch design.json $(RTL) $(wildcard tb/*.sv)))
$(eval $(call stamp,eco_patch,eco/netlist_patch.py))
$(eval $(call stamp,eco_netlist,eco/eco_netlist.tcl flow/scan.tcl flow/report.tcl $(COMMON)))
$(eval $(call stamp,eco_mend,flow/extract.tcl eco/eco_mend.tcl flow/mend.tcl flow/antenna.tcl flow/report.tcl $(SDC) $(COMMON)))

.PHONY: eco-source eco-synth eco-netlist eco-repair eco-mend eco-mend-final eco-final

eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(STAMPS)/eco_source.md5
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < eco/tie_break.patch
	python3 -c "import json, sys; path, root = sys.argv[1:]; d = json.load(open(path)); \
	  d['files'] = [root + '/' + f for f in d['files']]; d['bench']['files'] = [root + '/' + f for f in d['bench']['files']]; \
	  json.dump(d, open(path, 'w'), indent=2)" $@ $(ECO_SOURCE)

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SOURCE)/design.json $(STAMPS)/synth.md5
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO_BUILD)/synth NUM_CORES=$(THREADS) \
	  VERILOG_FILES="$$($(SOURCE_FILES) $< | tr ' ' '\n' | sed 's|^|$(CURDIR)/|' | tr '\n' ' ')" $@

$(ECO_BUILD)/patch.tcl: $(NETLIST) $(ECO_NETLIST) $(STAMPS)/eco_patch.md5
	@mkdir -p $(ECO_BUILD)/logs
	python3 eco/netlist_patch.py --base $(NETLIST) --revised $(ECO_NETLIST) --out $@ \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) | tee $(ECO_BUILD)/logs/patch.log

eco-netlist: $(ECO_BUILD)/eco_1_netlist.odb

$(ECO_BUILD)/eco_1_netlist.odb: $(BUILD)/6_final.odb $(ECO_BUILD)/patch.tcl $(STAMPS)/eco_netlist.md5
	BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD)/6_final.odb ECO_PATCH=$(ECO_BUILD)/patch.tcl \
	  $(OPENROAD) eco/eco_netlist.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_1_netlist.log

eco-repair: $(ECO_BUILD)/eco_2_repair.odb

$(ECO_BUILD)/eco_2_repair.odb: $(ECO_BUILD)/eco_1_netlist.odb $(STAMPS)/repair.md5
	export BUILD=$(ECO_BUILD) REPAIR_START=eco_1_netlist REPAIR_END=eco_2_repair \
	  REPAIR_NETS=$(ECO_BUILD)/reports/eco_1_nets.txt; \
	$(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_1_netlist_extract.log && \
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_2_repair.log

# Setup, hold and antennas, mended on the routed revision's extraction
eco-mend: $(ECO_BUILD)/eco_3_mend.odb

$(ECO_BUILD)/eco_3_mend.odb: $(ECO_BUILD)/eco_2_repair.odb $(STAMPS)/eco_mend.md5
	export BUILD=$(ECO_BUILD) REPAIR_START=eco_2_repair MEND_START=eco_2_repair MEND_END=eco_3_mend; \
	$(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_2_repair_extract.log && \
	$(OPENROAD) eco/eco_mend.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_3_mend.log

# Setup by sizing and hold, mended again on the mend step's extraction, as in the base
eco-mend-final: $(ECO_BUILD)/eco_4_mend.odb

$(ECO_BUILD)/eco_4_mend.odb: $(ECO_BUILD)/eco_3_mend.odb $(STAMPS)/mend.md5
	export BUILD=$(ECO_BUILD) REPAIR_START=eco_3_mend MEND_START=eco_3_mend MEND_END=eco_4_mend \
	  MEND_PREFIX=eco_mend MEND_ONE_CYCLE=0; \
	$(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_3_mend_extract.log && \
	$(OPENROAD) flow/hold_mend.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_4_mend.log

eco-final: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.png

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def &: $(ECO_BUILD)/eco_4_mend.odb $(STAMPS)/finish.md5
	BUILD=$(ECO_BUILD) FINISH_START=eco_4_mend $(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_final.log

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
	$(MAKE) eco-source
	signoff run signoff/tillite_mvr_eco.toml --only lock,design,bench $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/eco_function)
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) macro-joints-selftest

clean:
	rm -rf $(BUILD)

# Own checks and the whole sign-off
# The checks take the database as it stands and never build it. REVISION=eco points them
# at the tie-break revision.
ifeq ($(REVISION),eco)
CONFIG = signoff/tillite_mvr_eco.toml
CHECKS = build/checks_eco
CHECK_DATABASE = $(ECO_BUILD)/6_final.odb
CHECK_NETLIST = $(ECO_NETLIST)
CHECK_SOURCES = $(ECO_SOURCE)/design.json
SIGNOFF_NAME = tillite_mvr_eco
FLOORPLAN_CHECK = macro-check
ONE_CYCLE_MARGIN = 0
LEAF_ROOM =
else
CONFIG = signoff/tillite_mvr.toml
CHECKS = build/checks
CHECK_DATABASE = $(BUILD)/6_final.odb
CHECK_NETLIST = $(NETLIST)
CHECK_SOURCES = design.json
SIGNOFF_NAME = tillite_mvr
FLOORPLAN_CHECK = check-floorplan
ONE_CYCLE_MARGIN = 1.5
LEAF_ROOM = 94
endif
SIGNOFF_DIR = $(if $(SIGNOFF_OUT),$(SIGNOFF_OUT)/$(SIGNOFF_NAME),build/signoff/$(SIGNOFF_NAME))

.PHONY: scan-check xcheck clock-check macro-check macro-joints macro-joints-selftest spare-check margins
.PHONY: signoff signoff-run signoff-checks

# The revision's SRAMs where the base has them
macro-check:
	@mkdir -p $(CHECKS)
	python3 tests/targets/macro_places.py $(BUILD)/6_final.def $(ECO_BUILD)/6_final.def | tee $(CHECKS)/macro_places.log

# The kit's own rules where two SRAMs stand near each other, which sign-off's drc leaves
# out; the self-test shows the check failing on abutted SRAMs
macro-joints:
	@mkdir -p $(CHECKS)
	klayout -zz -r tests/layout/macro_joints.py -rd gds=$(dir $(CHECK_DATABASE))6_final.gds -rd top=$(DESIGN_NAME) \
	  -rd expect=10 -rd work=$(CHECKS)/macro_joints 2>&1 | tee $(CHECKS)/macro_joints.log

macro-joints-selftest:
	@mkdir -p $(CHECKS)
	klayout -zz -r tests/layout/macro_joints.py -rd selftest=1 -rd work=$(CHECKS)/macro_joints_selftest 2>&1 \
	  | tee $(CHECKS)/macro_joints_selftest.log

scan-check:
	tests/scan/scan_shift.sh $(CHECK_DATABASE) $(CHECKS)/scan

xcheck:
	status=0; \
	for design in rtl $(CHECK_NETLIST) $(CHECK_DATABASE); do \
	  DESIGN_JSON=$(CHECK_SOURCES) tests/four_state/four_state.sh $$design $(CHECKS)/four_state/$$(basename $$design) \
	    || status=1; \
	done; \
	exit $$status

# Spare clusters: mix, ties, holds, reach and pin access. The revision's spares are
# compared with the base's.
spare-check:
	@mkdir -p $(CHECKS)
	DATABASE=$(CHECK_DATABASE) SPARE_WORK=$(CHECKS)/spares $(if $(filter eco,$(REVISION)),BASE_DATABASE=$(BUILD)/6_final.odb) \
	  $(OPENROAD) tests/spares/spare_check.tcl 2>&1 | tee $(CHECKS)/spare_check.log

clock-check:
	@mkdir -p $(CHECKS)
	DATABASE=$(CHECK_DATABASE) TARGETS_WORK=$(CHECKS)/targets $(if $(LEAF_ROOM),LEAF_ROOM=$(LEAF_ROOM)) \
	  $(OPENROAD) tests/targets/clock_targets.tcl \
	  2>&1 | tee $(CHECKS)/clock_targets.log

# Room for the tie-break revision, on the sign-off run's parasitics, a corner a session
margins:
	@mkdir -p $(CHECKS)
	status=0; \
	for corner in slow typ fast; do \
	  CORNER=$$corner SPEF=$$(ls $(SIGNOFF_DIR)/parasitics/$${corner}_*.spef) DATABASE=$(CHECK_DATABASE) \
	    ONE_CYCLE_MARGIN=$(ONE_CYCLE_MARGIN) $(OPENROAD) tests/margins/margins.tcl 2>&1 | tee $(CHECKS)/margins_$$corner.log || status=1; \
	done; \
	exit $$status

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv instead of
# comparing them with it.
SIGNOFF_FLAGS ?=
signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)

signoff-checks:
	$(MAKE) -k signoff-run $(FLOORPLAN_CHECK) macro-joints scan-check xcheck clock-check spare-check margins

# Hand-off views of both revisions, from each one's final database and sign-off run
.PHONY: handoff handoff-views
handoff:
	$(MAKE) handoff-views
	$(MAKE) handoff-views REVISION=eco

HANDOFF = $(dir $(CHECK_DATABASE))handoff
handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/reports
	export DATABASE=$(CHECK_DATABASE) HANDOFF=$(HANDOFF); \
	for mode in func shift; do \
	  CORNER=slow VIEW=constraints MODE=$$mode SPEF=$$(ls $(SIGNOFF_DIR)/parasitics/slow_*.spef) \
	    $(OPENROAD) flow/handoff.tcl > $(HANDOFF)/$$mode.log 2>&1 || exit 1; \
	done; \
	for corner in slow typ fast; do \
	  cp $(SIGNOFF_DIR)/parasitics/$${corner}_*.spef $(HANDOFF)/tillite_mvr_$$corner.spef; \
	  CORNER=$$corner VIEW=model SPEF=$(HANDOFF)/tillite_mvr_$$corner.spef \
	    $(OPENROAD) flow/handoff.tcl > $(HANDOFF)/$$corner.log 2>&1 || exit 1; \
	done
	cp $(dir $(CHECK_DATABASE))6_final.gds $(dir $(CHECK_DATABASE))6_final.v $(HANDOFF)/
	for mode in func shift; do \
	  for corner in $$(ls $(SIGNOFF_DIR)/timing/$$mode); do \
	    cp $(SIGNOFF_DIR)/timing/$$mode/$$corner/setup.rpt $(HANDOFF)/reports/$${mode}_$${corner}_setup.rpt; \
	    cp $(SIGNOFF_DIR)/timing/$$mode/$$corner/hold.rpt $(HANDOFF)/reports/$${mode}_$${corner}_hold.rpt; \
	  done; \
	done
	cp $(SIGNOFF_DIR)/ir/*.log $(HANDOFF)/reports/
	ls -l $(HANDOFF)

# The pin order document, generated from the base's LEF abstract after make handoff-views
.PHONY: pin-table
pin-table:
	python3 flow/pin_table.py build/tillite_mvr/handoff/tillite_mvr.lef > doc/pins.rst

# Power and static drop of both revisions at the slow corner, where the statement of work
# sets its targets; the sign-off run judges them at the typical corner
.PHONY: slow-ir
slow-ir:
	signoff run signoff/tillite_mvr_slow_ir.toml --only power,ir -j $(SIGNOFF_CORES) --out build/signoff/slow_ir_base
	signoff run signoff/tillite_mvr_eco_slow_ir.toml --only power,ir -j $(SIGNOFF_CORES) --out build/signoff/slow_ir_eco

# Power and static drop of both revisions at the fast corner, where the block draws the
# most current, for the current density check
.PHONY: fast-ir current-density
fast-ir:
	signoff run signoff/tillite_mvr_fast_ir.toml --only power,ir -j $(SIGNOFF_CORES) --out build/signoff/fast_ir_base
	signoff run signoff/tillite_mvr_eco_fast_ir.toml --only power,ir -j $(SIGNOFF_CORES) --out build/signoff/fast_ir_eco

# Current density of the supply grid against the technology LEF's limits, on the currents
# of make fast-ir
FAST_IR_DIR = build/signoff/fast_ir_$(if $(filter eco,$(REVISION)),eco,base)
current-density:
	@mkdir -p $(CHECKS)
	$(OPENROAD) -python tests/power/current_density.py $(FAST_IR_DIR) $(CHECK_DATABASE) \
	  $(PLATFORM_DIR)/lef/sg13g2_tech.lef 2>&1 | tee $(CHECKS)/current_density.log

# The kit's antenna deck, made stricter as sign-off's notes on the kit describe, on a
# revision's GDS, with every marker traced to its pin; fails above a ratio of 220
.PHONY: antenna-strict
antenna-strict:
	ADDITIONAL_GDS="$(ADDITIONAL_GDS)" tests/antenna/antenna_strict.sh $(dir $(CHECK_DATABASE))6_final.gds \
	  $(CHECK_DATABASE) $(CHECKS)/antenna_strict

# Figures for the integration notes, after make handoff-views: the worst setup and hold
# path of each port group at every corner, once with the hand-off SDC that stands alone
# and once with the project's own, and each clock's insertion delay at every corner, a
# corner a session on the sign-off run's extraction.
.PHONY: handoff-reports
handoff-reports:
	for corner in slow typ fast; do \
	  spef=$$(ls $(SIGNOFF_DIR)/parasitics/$${corner}_*.spef); \
	  for sdc in $(HANDOFF)/tillite_mvr_func.sdc flow/sdc/func.sdc; do \
	    DATABASE=$(CHECK_DATABASE) SPEF=$$spef SDC=$$sdc CORNER=$$corner \
	      $(OPENROAD) flow/integration_report.tcl > $(HANDOFF)/report.log 2>&1 || exit 1; \
	    echo "# SDC $$sdc"; grep -E '^(slow|typ|fast) |functional signal ports' $(HANDOFF)/report.log; \
	  done; \
	done > $(HANDOFF)/reports/integration.rpt
	cat $(HANDOFF)/reports/integration.rpt

# Both revisions are built, then every check runs on each, and any failure fails the whole.
# The base's checks run beside the revision's build, which starts from the base's final
# database; sign-off then takes SIGNOFF_CORES of the cores. Each side runs its steps in
# order, since the margins read the parasitics that the sign-off run writes.
SIGNOFF_CORES ?= 6
.PHONY: signoff-base signoff-eco
signoff:
	$(MAKE) final
	$(MAKE) -j2 signoff-base signoff-eco

signoff-base:
	$(MAKE) -j1 signoff-checks

signoff-eco:
	$(MAKE) -j1 eco-final
	$(MAKE) -j1 signoff-checks REVISION=eco
