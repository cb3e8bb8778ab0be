# Lichen-TSF implementation flow

SHELL := /bin/bash
.DELETE_ON_ERROR:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD := build/flow
# The stages through the global route repeat exactly at a fixed thread
# count (check-repeat, check-stage-repeat); the routed repair does not
# (README, "What is open"). The figures in runs/ name their thread count.
# The builds of the second floorplan ran at this one.
export FLOW_THREADS ?= 8
# Rounds of the detailed router: the first route, and the route after its
# antenna repair (flow/route.tcl). Twelve rounds for
# the first route: after round 12 each round took 27 to 54 minutes on one
# or two cores and removed under 20% (791 to 599 in three rounds, full run
# of a4244c1), so sixteen rounds put the whole run past six hours.
export ROUTE_ITERS ?= 11
export ROUTE_REPAIR_ITERS ?= 3
# Rounds of the routed repair's route (flow/eco.tcl). Its route goes on
# over the whole design and so also mends what the first route left: on
# ms12's route of 82 violations (fp35's database, main's flow), four
# rounds ended at 686 and sixteen at 1, in 31 minutes at 4 threads
# (runs/route_corridor.rst).
export ECO_ROUTE_ITERS ?= 15
# Antenna repairs on the routed repair's clean route, each with a route of
# ECO_ROUTE_ITERS rounds (flow/antenna.tcl); the stage ends at the first
# round that leaves no net over the ratio. Three rounds left one net in
# the full run of 76e945e (105, 7, 4, then 1 net over the ratio, the last
# two rounds with 9 and 6 diodes).
export ANTENNA_ROUNDS ?= 5
export CLOCK_PERIOD_NS := 7.2727

BUILD := $(FLOW_BUILD)
LOGS := $(BUILD)/logs
YOSYS := yosys
OPENROAD := openroad -no_init -exit -threads $(FLOW_THREADS)
PYTHON := python3

export RTL_FILES := $(sort $(wildcard rtl/*.v))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
LIBRARY := flow/setup.tcl flow/lib.tcl $(sort $(wildcard views/*.lib views/*.lef))
KIT := $(PDK_ROOT) $(FLOW_HOME) $(shell yosys -V) $(shell openroad -version)

# Each stage's stamp changes only when the content of its inputs does, so a
# stage reruns on a changed input and never on a touched one.
STAMP = flow/stamp.sh $@

# Running a stage with its log kept
# $(call run,LOG,COMMAND)
run = mkdir -p $(LOGS) && set -o pipefail && $(2) 2>&1 | tee $(LOGS)/$(1).log > /dev/null \
	|| { tail -n 30 $(LOGS)/$(1).log; echo "$(1) failed, log in $(LOGS)/$(1).log"; exit 1; }

.PHONY: all synth floorplan pdn global-place place repair spares cts scan-hold global-route route eco closure antenna final \
	signoff signoff-summary ci-flow ci check-floorplan check-repeat check-stage-repeat \
	check-floorplan-faults mbist-faults pictures clean-flow FORCE

all: final

# Synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/synth.stamp: FORCE
	@mkdir -p $(BUILD)
	@$(STAMP) $(RTL_FILES) flow/synth.tcl flow/abc_delay.script $(LIBRARY) -- "$(KIT)" $(CLOCK_PERIOD_NS)

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	@echo "synthesis"
	@$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)
	@grep -m1 "Chip area" $(BUILD)/synth_stat.txt

# Floorplan: scan flops, die, pad ring, notch and macros
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $(BUILD)/1_synth.v flow/floorplan.tcl flow/scan.tcl views/lichen_analog.lef $(LIBRARY) -- "$(KIT)"

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	@echo "floorplan"
	@$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)
	@grep "^floorplan:\|^scan:" $(LOGS)/2_floorplan.log

# Power grid
pdn: $(BUILD)/2_pdn.odb

$(BUILD)/pdn.stamp: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $(BUILD)/2_floorplan.odb flow/pdn.tcl $(LIBRARY) -- "$(KIT)"

$(BUILD)/2_pdn.odb: $(BUILD)/pdn.stamp
	@echo "power grid"
	@$(call run,2_pdn,$(OPENROAD) flow/pdn.tcl)
	@grep "^pdn:\|PSM-0040" $(LOGS)/2_pdn.log

# Placement
global-place: $(BUILD)/3_1_gpl.odb

$(BUILD)/gpl.stamp: $(BUILD)/2_pdn.odb FORCE
	@$(STAMP) $(BUILD)/2_pdn.odb flow/global_place.tcl flow/ties.tcl flow/scan_chains.tcl $(SDC_FILES) $(LIBRARY) -- "$(KIT)"

$(BUILD)/3_1_gpl.odb: $(BUILD)/gpl.stamp
	@echo "global placement"
	@$(call run,3_1_gpl,$(OPENROAD) flow/global_place.tcl)
	@grep "^timing:\|^scan:" $(LOGS)/3_1_gpl.log

place: $(BUILD)/3_place.odb

$(BUILD)/place.stamp: $(BUILD)/3_1_gpl.odb FORCE
	@$(STAMP) $(BUILD)/3_1_gpl.odb flow/place.tcl $(SDC_FILES) $(LIBRARY) -- "$(KIT)"

$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	@echo "repair and detailed placement"
	@$(call run,3_place,$(OPENROAD) flow/place.tcl)
	@grep "^timing:\|Design area" $(LOGS)/3_place.log

# Setup repair at the slow corner
repair: $(BUILD)/3_4_repair.odb

$(BUILD)/repair.stamp: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $(BUILD)/3_place.odb flow/repair.tcl $(SDC_FILES) $(LIBRARY) -- "$(KIT)"

$(BUILD)/3_4_repair.odb: $(BUILD)/repair.stamp
	@echo "setup repair"
	@$(call run,3_4_repair,$(OPENROAD) flow/repair.tcl)
	@grep "^timing:\|Design area" $(LOGS)/3_4_repair.log

# Spare groups and lockup latches
spares: $(BUILD)/3_5_spares.odb

$(BUILD)/spares.stamp: $(BUILD)/3_4_repair.odb FORCE
	@$(STAMP) $(BUILD)/3_4_repair.odb flow/spares.tcl flow/lockup_latches.tcl $(SDC_FILES) $(LIBRARY) -- "$(KIT)"

$(BUILD)/3_5_spares.odb: $(BUILD)/spares.stamp
	@echo "spares and lockup latches"
	@$(call run,3_5_spares,$(OPENROAD) flow/spares.tcl)
	@grep "^spares:\|^scan: [0-9]* lockup\|^timing:" $(LOGS)/3_5_spares.log

# Clock trees, then setup and hold repair
cts: $(BUILD)/4_1_cts.odb

$(BUILD)/cts.stamp: $(BUILD)/3_5_spares.odb FORCE
	@$(STAMP) $(BUILD)/3_5_spares.odb flow/cts.tcl $(SDC_FILES) $(LIBRARY) -- "$(KIT)"

$(BUILD)/4_1_cts.odb: $(BUILD)/cts.stamp
	@echo "clock trees"
	@$(call run,4_1_cts,$(OPENROAD) flow/cts.tcl)
	@grep "^cts: [0-9]\|^timing:\|Design area" $(LOGS)/4_1_cts.log

# Hold repair of the scan shift paths
scan-hold: $(BUILD)/4_2_scan_hold.odb

$(BUILD)/scan_hold.stamp: $(BUILD)/4_1_cts.odb FORCE
	@$(STAMP) $(BUILD)/4_1_cts.odb flow/scan_hold.tcl $(SDC_FILES) $(LIBRARY) -- "$(KIT)"

$(BUILD)/4_2_scan_hold.odb: $(BUILD)/scan_hold.stamp
	@echo "scan shift hold repair"
	@$(call run,4_2_scan_hold,$(OPENROAD) flow/scan_hold.tcl)
	@grep "^timing:" $(LOGS)/4_2_scan_hold.log

# Global route, antennas and decap
global-route: $(BUILD)/5_1_grt.odb

$(BUILD)/grt.stamp: $(BUILD)/4_2_scan_hold.odb FORCE
	@$(STAMP) $(BUILD)/4_2_scan_hold.odb flow/global_route.tcl flow/decap.tcl $(SDC_FILES) $(LIBRARY) -- "$(KIT)"

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.stamp
	@echo "global route"
	@$(call run,5_1_grt,$(OPENROAD) flow/global_route.tcl)
	@grep "^antenna:\|^decap:\|^route:\|^timing:\|Design area" $(LOGS)/5_1_grt.log

# Detailed route
route: $(BUILD)/5_2_route.odb

$(BUILD)/route.stamp: $(BUILD)/5_1_grt.odb FORCE
	@$(STAMP) $(BUILD)/5_1_grt.odb flow/route.tcl $(LIBRARY) -- "$(KIT)" "rounds $(ROUTE_ITERS) $(ROUTE_REPAIR_ITERS)"

$(BUILD)/5_2_route.odb: $(BUILD)/route.stamp
	@echo "detailed route"
	@$(call run,5_2_route,$(OPENROAD) flow/route.tcl)
	@grep "^route:" $(LOGS)/5_2_route.log

# Repair of what remains on the routed design
eco: $(BUILD)/5_3_eco.odb

$(BUILD)/eco.stamp: $(BUILD)/5_2_route.odb FORCE
	@$(STAMP) $(BUILD)/5_2_route.odb flow/eco.tcl $(SDC_FILES) $(LIBRARY) -- "$(KIT)" "rounds $(ECO_ROUTE_ITERS)"

# Two passes: the second repairs on the first's routed wires
# (flow/eco.tcl).
$(BUILD)/5_3_eco.odb: $(BUILD)/eco.stamp
	@echo "routed repair"
	@$(call run,5_3_eco1,ECO_FROM=5_2_route ECO_TO=5_3_eco1 $(OPENROAD) flow/eco.tcl)
	@grep "^eco:\|^timing:" $(LOGS)/5_3_eco1.log
	@$(call run,5_3_eco,ECO_FROM=5_3_eco1 ECO_TO=5_3_eco $(OPENROAD) flow/eco.tcl)
	@grep "^eco:\|^timing:" $(LOGS)/5_3_eco.log

# Closure pass on the routed repair's route: delay cells ahead of reset pins
# short of removal, the east link mux's scan-mode clock input, buffers at
# macro outputs over their load and beside weak drivers on failing setup
# paths (flow/closure.tcl), put through a third routed repair pass
closure: $(BUILD)/5_3_closure.odb

$(BUILD)/closure.stamp: $(BUILD)/5_3_eco.odb FORCE
	@$(STAMP) $(BUILD)/5_3_eco.odb flow/closure.tcl flow/eco.tcl $(SDC_FILES) $(LIBRARY) -- "$(KIT)" \
		"rounds $(ECO_ROUTE_ITERS)"

$(BUILD)/5_3_closure.odb: $(BUILD)/closure.stamp
	@echo "closure pass"
	@$(call run,5_3_closure,ECO_CLOSURE=flow/closure.tcl ECO_FROM=5_3_eco ECO_TO=5_3_closure \
		$(OPENROAD) flow/eco.tcl)
	@grep "^closure:\|^eco:\|^timing:" $(LOGS)/5_3_closure.log

# Antenna repair on the closure pass's clean route, each round kept only
# if its route ends clean (flow/antenna.tcl)
antenna: $(BUILD)/5_4_antenna.odb

$(BUILD)/antenna.stamp: $(BUILD)/5_3_closure.odb FORCE
	@$(STAMP) $(BUILD)/5_3_closure.odb flow/antenna.tcl $(LIBRARY) -- "$(KIT)" "rounds $(ANTENNA_ROUNDS) $(ECO_ROUTE_ITERS)"

$(BUILD)/5_4_antenna.odb: $(BUILD)/antenna.stamp
	@echo "antenna repair"
	@$(call run,5_4_antenna,ANTENNA_FROM=5_3_closure $(OPENROAD) flow/antenna.tcl)
	@grep "^antenna:" $(LOGS)/5_4_antenna.log

# Filler cells, then the merged GDS with pads, seal ring and fill
final: $(BUILD)/6_final.gds

$(BUILD)/final.stamp: $(BUILD)/5_4_antenna.odb FORCE
	@$(STAMP) $(BUILD)/5_4_antenna.odb flow/final.tcl flow/decap.tcl $(LIBRARY) -- "$(KIT)"

$(BUILD)/6_final.odb: $(BUILD)/final.stamp
	@echo "routed decap and filler cells"
	@$(call run,6_final,$(OPENROAD) flow/final.tcl)
	@grep "^final:\|^decap:" $(LOGS)/6_final.log

# Views that the GDS is merged from, and the kit's KLayout setup that its
# seal ring script needs
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef $(KIT_PLATFORM)/lef/bondpad_70x70.lef \
	$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(CURDIR)/views/lichen_analog.lef
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
	$(KIT_PLATFORM)/gds/bondpad_70x70.gds \
	$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
	$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
DIE_SIDE = $(shell awk '$$1 == "die_side" {print $$2}' $(BUILD)/floorplan.settings)

$(BUILD)/gds.stamp: $(BUILD)/6_final.odb FORCE
	@$(STAMP) $(BUILD)/6_final.odb flow/gds.py flow/fill.py $(BUILD)/floorplan.settings views/lichen_analog.lef -- "$(KIT)"

$(BUILD)/6_final.gds: $(BUILD)/gds.stamp
	@echo "seal ring, merged GDS and fill"
	@$(call run,6_sealring,env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
		-r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) \
		-rd output=$(BUILD)/6_sealring.gds)
	@$(call run,6_merge,klayout -b -r flow/gds.py -rd def_file=$(BUILD)/6_final.def \
		-rd seal=$(BUILD)/6_sealring.gds -rd output=$(BUILD)/6_merged.gds \
		-rd layer_map=$(KIT_KLAYOUT)/tech/sg13g2.map -rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)")
	@$(call run,6_fill,klayout -b -r flow/fill.py -rd input=$(BUILD)/6_merged.gds \
		-rd settings=$(BUILD)/floorplan.settings -rd output=$(BUILD)/6_final.gds)
	@grep -h "^gds:\|^fill:" $(LOGS)/6_merge.log $(LOGS)/6_fill.log

# Sign-off of the merged GDS, then the project's own checks, which
# checks.mk adds to SIGNOFF_CHECKS
SIGNOFF_CHECKS :=
SIGNOFF_JOBS ?= 4
# More arguments of signoff run, such as --record for a release run
SIGNOFF_ARGS ?=
-include scripts/checks.mk
include scripts/views.mk

signoff: $(BUILD)/6_final.gds
	@status=0; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/lichen_chip.toml || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Record of the last sign-off run's report, which it reads without running signoff
SIGNOFF_REPORT ?= build/signoff/lichen_chip/report.json
SIGNOFF_SUMMARY ?= runs/signoff_release.rst

signoff-summary:
	$(PYTHON) scripts/signoff_summary.py $(SIGNOFF_REPORT) $(SIGNOFF_SUMMARY) $(if $(SIGNOFF_LOG),--log $(SIGNOFF_LOG))

# Floorplan check on the placed design, and its own faults
check-floorplan: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py

check-floorplan-faults: $(BUILD)/3_place.odb
	$(PYTHON) tests/faults/run_floorplan_faults.py

# MBIST with a fault planted in each macro's model in turn, on the RTL
mbist-faults:
	bash scripts/mbist_faults.sh

# Layout pictures for the run records, of any stage's database
# (make pictures PICTURE_STAGE=5_2_route), with the detailed router's
# violations marked if PICTURE_DRC names its report
PICTURE_STAGE ?= 3_place

pictures: $(BUILD)/$(PICTURE_STAGE).odb
	@mkdir -p $(BUILD)/pictures
	PICTURE_DB=$(BUILD)/$(PICTURE_STAGE).odb PICTURE_SHAPES=$(BUILD)/pictures/$(PICTURE_STAGE).shapes \
		$(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	$(if $(PICTURE_DRC),awk -f flow/violations.awk $(PICTURE_DRC) >> $(BUILD)/pictures/$(PICTURE_STAGE).shapes)
	klayout -b -r flow/picture.py -rd shapes=$(BUILD)/pictures/$(PICTURE_STAGE).shapes \
		-rd png=$(BUILD)/pictures/$(PICTURE_STAGE).png -rd size=1000

# Global placement twice from one power grid database, side by side, and
# the two databases compared byte for byte
check-repeat: $(BUILD)/2_pdn.odb
	bash scripts/check_repeat.sh build/repeat

# Each stage after global placement built REPEAT_COPIES times side by side
# from one input, at FLOW_THREADS each, and the copies' databases compared
# byte for byte; each stage starts from the copies' common result of the
# one before. CI names the stages up to the global route; the later ones
# take an hour or more each (make check-stage-repeat REPEAT_STAGES="...").
REPEAT_COPIES ?= 4
REPEAT_STAGES ?= place repair spares cts scan-hold global-route

check-stage-repeat: $(BUILD)/3_1_gpl.odb
	REPEAT_COPIES=$(REPEAT_COPIES) bash scripts/check_stage_repeat.sh build/stage_repeat $(REPEAT_STAGES)

# Continuous integration
ci-flow: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py

ci:
	bash scripts/ci_checks.sh

clean-flow:
	rm -rf $(BUILD)

FORCE:
