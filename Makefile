# Shapinsay-FGX flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
include $(ROOT)/flow/config.mk
include $(PLATFORM_DIR)/config.mk

# Thread count for every tool run
export NUM_CORES ?= 4

BUILD ?= build/shapinsay
export RESULTS_DIR := $(ROOT)/$(BUILD)
export REPORTS_DIR := $(RESULTS_DIR)/reports
LOGS := $(RESULTS_DIR)/logs
STAMPS := $(RESULTS_DIR)/stamps
# Final views for the own checks, and their work folder
FINAL ?= $(RESULTS_DIR)/final
CHECKS ?= build
CHECK_LOGS ?= $(LOGS)
SYNTH_DIR := $(RESULTS_DIR)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/1_2_yosys.v

OPENROAD := openroad -no_splash -exit -threads $(NUM_CORES)
SDC := flow/shapinsay_common.sdc flow/shapinsay_interfaces.sdc flow/shapinsay_func.sdc \
       flow/shapinsay_shift.sdc flow/shapinsay_bist.sdc flow/shapinsay_repair.sdc
STAGE_COMMON := flow/config.mk flow/load.tcl flow/wire_rc.tcl $(SDC)

.PHONY: clock-diagnosis clock-network final-image bist-gatesim virus-report pad-table eco views test-views-readback check-signal-layers scan-shift four-state ir-map check-pad-ring check-ring-drc check-utilization check-tm2-br check-clock-tree test-own-checks own-checks signoff cts grt drt finish clock-report formal tcl all synth floorplan scan pdn place image check-floorplan test-check-floorplan ci-place early clean FORCE
all: place image

# Record a stage's inputs by content, so that a stage reruns only when one of them really changed
define stamp
$(STAMPS)/$(1).sha: $(filter $(RESULTS_DIR)/%,$(2)) FORCE
	@mkdir -p $(STAMPS)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) flow/config.mk))
$(eval $(call stamp,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(STAGE_COMMON)))
$(eval $(call stamp,scan,$(RESULTS_DIR)/2_floorplan.odb flow/scan.tcl $(STAGE_COMMON)))
$(eval $(call stamp,pdn,$(RESULTS_DIR)/2_scan.odb flow/pdn.tcl flow/pdn_straps.tcl $(STAGE_COMMON)))
$(eval $(call stamp,place,$(RESULTS_DIR)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(STAGE_COMMON)))

# Synthesis with ORFS
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) $(LOGS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk RTL_FILES="$(RTL_FILES)" \
	  RESULTS_DIR=$(SYNTH_DIR) LOG_DIR=$(SYNTH_DIR)/logs REPORTS_DIR=$(SYNTH_DIR)/reports \
	  OBJECTS_DIR=$(SYNTH_DIR)/objects NUM_CORES=$(NUM_CORES) $(SYNTH_NETLIST) 2>&1 | tee $(LOGS)/1_synth.log

# Own stages, each from the previous database
floorplan: $(RESULTS_DIR)/2_floorplan.odb
$(RESULTS_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha $(SYNTH_NETLIST)
	mkdir -p $(LOGS) && $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

scan: $(RESULTS_DIR)/2_scan.odb
$(RESULTS_DIR)/2_scan.odb: $(STAMPS)/scan.sha $(RESULTS_DIR)/2_floorplan.odb
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/2_scan.log

pdn: $(RESULTS_DIR)/2_pdn.odb
$(RESULTS_DIR)/2_pdn.odb: $(STAMPS)/pdn.sha $(RESULTS_DIR)/2_scan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_pdn.log

place: $(RESULTS_DIR)/3_place.odb
$(RESULTS_DIR)/3_place.odb: $(STAMPS)/place.sha $(RESULTS_DIR)/2_pdn.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# Clock tree, routing and finishing
$(eval $(call stamp,cts,$(RESULTS_DIR)/3_place.odb flow/cts.tcl $(STAGE_COMMON)))
$(eval $(call stamp,grt,$(RESULTS_DIR)/4_cts.odb flow/grt_clock.tcl flow/grt.tcl flow/grt_repair.tcl $(STAGE_COMMON)))
$(eval $(call stamp,drt,$(RESULTS_DIR)/5_1_grt.odb flow/drt.tcl $(STAGE_COMMON)))
$(eval $(call stamp,eco,$(RESULTS_DIR)/5_2_route.odb flow/eco_extract.tcl flow/eco.tcl flow/slew_misses.tcl $(STAGE_COMMON)))
$(eval $(call stamp,finish,$(RESULTS_DIR)/5_3_eco.odb flow/finish.tcl flow/front_end_fill.py $(STAGE_COMMON)))

cts: $(RESULTS_DIR)/4_cts.odb
$(RESULTS_DIR)/4_cts_func.odb: $(STAMPS)/cts.sha $(RESULTS_DIR)/3_place.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

# Hold repair in the shift and BIST modes, a session each
$(eval $(call stamp,modes,$(RESULTS_DIR)/4_cts_func.odb flow/mode_repair.tcl $(STAGE_COMMON)))
$(RESULTS_DIR)/4_cts.odb: $(STAMPS)/modes.sha $(RESULTS_DIR)/4_cts_func.odb
	REPAIR_MODE=shift REPAIR_INPUT=$(RESULTS_DIR)/4_cts_func.odb REPAIR_OUTPUT=$(RESULTS_DIR)/4_cts_shift.odb \
	  $(OPENROAD) flow/mode_repair.tcl 2>&1 | tee $(LOGS)/4_cts_shift.log
	REPAIR_MODE=bist REPAIR_INPUT=$(RESULTS_DIR)/4_cts_shift.odb REPAIR_OUTPUT=$@ \
	  $(OPENROAD) flow/mode_repair.tcl 2>&1 | tee $(LOGS)/4_cts_bist.log

grt: $(RESULTS_DIR)/5_1_grt.odb
# The clock tree is sized and balanced again on its global routes, in a session of its own
$(RESULTS_DIR)/5_1_grt.odb: $(STAMPS)/grt.sha $(RESULTS_DIR)/4_cts.odb
	$(OPENROAD) flow/grt_clock.tcl 2>&1 | tee $(LOGS)/5_0_clock.log
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(LOGS)/5_1_grt.log
	$(OPENROAD) flow/grt_repair.tcl 2>&1 | tee $(LOGS)/5_1_grt_repair.log

drt: $(RESULTS_DIR)/5_2_route.odb
$(RESULTS_DIR)/5_2_route.odb: $(STAMPS)/drt.sha $(RESULTS_DIR)/5_1_grt.odb
	$(OPENROAD) flow/drt.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# Repair on the extracted wires of the routed database
# The functional repair runs once. It first sizes up the drivers of the slew misses that the
# sign-off constraints find on the routed database, since the design repair leaves some, and it
# keeps nets that exceed the fanout limit only through antenna diodes out of the design repair,
# because sign-off does not count diodes and the fanout buffers added there broke the slew bound
# once routed. Hold is then repaired in shift mode.
eco: $(RESULTS_DIR)/5_3_eco.odb
$(RESULTS_DIR)/5_3_eco.odb: $(STAMPS)/eco.sha $(RESULTS_DIR)/5_2_route.odb
	$(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(LOGS)/5_3_eco_extract.log
	ECO_INPUT=5_2_route $(OPENROAD) flow/slew_misses.tcl 2>&1 | tee $(LOGS)/5_3_eco_slew_misses.log
	ECO_OUTPUT=5_3_eco_func ECO_SIZE_MISSES=$(RESULTS_DIR)/5_2_route_slew_misses.txt \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log
	ECO_MODE=shift ECO_INPUT=5_3_eco_func $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco_shift.log

finish: $(RESULTS_DIR)/final/6_final.gds
$(RESULTS_DIR)/final/6_final.gds: $(STAMPS)/finish.sha $(RESULTS_DIR)/5_3_eco.odb
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log
	mkdir -p $(RESULTS_DIR)/final
	cd $(RESULTS_DIR) && cp 6_final.odb 6_final.def 6_final.v 6_final.spef final/ && cp 6_final.gds final/6_final.gds

# Clock insertion and skew, one corner a session
STAGE ?= 4_cts
clock-report: $(RESULTS_DIR)/$(STAGE).odb
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_STAGE=$(STAGE) $(OPENROAD) flow/clock_report.tcl \
	    2>&1 | tee $(LOGS)/clock_$(STAGE)_$$corner.log || exit 1; done

# Picture of the placed design
image: $(RESULTS_DIR)/3_place.png
$(RESULTS_DIR)/3_place.png: $(RESULTS_DIR)/3_place.odb scripts/layout_image.py
	klayout -b -r scripts/layout_image.py -rd design=$(RESULTS_DIR)/3_place.def -rd image=$@ \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	  2>&1 | tee $(LOGS)/3_image.log

# Floorplan and scan targets held against the placed design
check-floorplan: $(RESULTS_DIR)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

test-check-floorplan:
	tests/cases/check_floorplan/run.sh

# Continuous integration through global placement
ci-place: place check-floorplan

early: $(RESULTS_DIR)/3_place.odb
	signoff run signoff/shapinsay.toml --early $(BUILD)/3_place.odb --out build/signoff/early

clean:
	rm -rf $(RESULTS_DIR)

FORCE:

# Any script in the flow's environment, for example make tcl SCRIPT=my.tcl
tcl:
	$(OPENROAD) $(SCRIPT)

# Line FIFO proof with independent resets, by k-induction with proven invariants
formal:
	mkdir -p $(CHECKS)/formal
	cd tests/formal && timeout 1200 sby -f -d $(abspath $(CHECKS))/formal/prove line_fifo.sby prove
	cd $(CHECKS)/formal && sby --statusfmt csv prove

# Clock network by tree and level at the typical corner, with the workload's activity if given
# For example: make clock-network STAGE=final/6_final CLOCK_SPEF=build/shapinsay/final/6_final.spef
#   CLOCK_ACTIVITY=build/signoff/shapinsay/activity/activity.tcl
CLOCK_DB ?= $(RESULTS_DIR)/$(STAGE).odb
CLOCK_SPEF ?=
CLOCK_ACTIVITY ?=
CLOCK_ESTIMATE ?= 1
clock-network: $(CLOCK_DB)
	mkdir -p $(LOGS) && CLOCK_NETWORK_DB=$(abspath $(CLOCK_DB)) CLOCK_NETWORK_SPEF=$(if $(CLOCK_SPEF),$(abspath $(CLOCK_SPEF))) \
	  CLOCK_NETWORK_ACTIVITY=$(if $(CLOCK_ACTIVITY),$(abspath $(CLOCK_ACTIVITY))) CLOCK_NETWORK_ESTIMATE=$(CLOCK_ESTIMATE) \
	  CLOCK_NETWORK_OUT=$(REPORTS_DIR)/clock_network_$(notdir $(STAGE)) \
	  $(OPENROAD) scripts/clock_network.tcl 2>&1 | tee $(LOGS)/clock_network_$(notdir $(STAGE)).log

# Clock tree of a later stage against the clock tree stage's estimate, one corner a session
# For example: make clock-diagnosis DIAG_DB=build/shapinsay/final/6_final.odb DIAG_SPEF=build/shapinsay/6_final
DIAG_DB ?= $(FINAL)/6_final.odb
DIAG_SPEF ?=
DIAG_CTS_DB ?= $(RESULTS_DIR)/4_cts.odb
clock-diagnosis:
	mkdir -p $(LOGS) && DIAG_DB=$(abspath $(DIAG_DB)) DIAG_CTS_DB=$(abspath $(DIAG_CTS_DB)) \
	  DIAG_SPEF_SLOW=$(if $(DIAG_SPEF),$(abspath $(DIAG_SPEF))_slow.spef) \
	  DIAG_SPEF_TYP=$(if $(DIAG_SPEF),$(abspath $(DIAG_SPEF)).spef) \
	  DIAG_SPEF_FAST=$(if $(DIAG_SPEF),$(abspath $(DIAG_SPEF))_fast.spef) \
	  DIAG_OUT=$(REPORTS_DIR)/clock_diagnosis_$(notdir $(basename $(DIAG_DB))) DIAG_BUILD=$(BUILD) \
	  scripts/clock_diagnosis.sh 2>&1 | tee $(LOGS)/clock_diagnosis.log

# Own sign-off checks on the final views
check-pad-ring: $(FINAL)/6_final.gds
	mkdir -p $(CHECK_LOGS) && CHECK_DESIGN=$(FINAL)/6_final.odb $(OPENROAD) scripts/check_pad_ring.tcl 2>&1 | tee $(CHECK_LOGS)/check_pad_ring.log

# The kit's main and extra decks on the pad ring cut out of the final GDS, pad cells included
# Hold the decks to four threads, because the extra deck stopped on a segmentation fault at fifteen.
check-ring-drc: $(FINAL)/6_final.gds
	mkdir -p $(CHECK_LOGS) && RING_DRC_GDS=$(FINAL)/6_final.gds RING_DRC_WORK=$(CHECKS)/ring_drc RING_DRC_THREADS=4 \
	  $${PYTHON_EXE:-python3} scripts/check_ring_drc.py 2>&1 | tee $(CHECK_LOGS)/check_ring_drc.log

check-utilization: $(RESULTS_DIR)/2_floorplan.odb
	mkdir -p $(CHECK_LOGS) && $(OPENROAD) scripts/check_utilization.tcl 2>&1 | tee $(CHECK_LOGS)/check_utilization.log

check-tm2-br: $(FINAL)/6_final.gds
	mkdir -p $(CHECK_LOGS) && klayout -b -r scripts/check_tm2_br.py -rd gds=$(FINAL)/6_final.gds \
	  -rd report=$(CHECK_LOGS)/check_tm2_br.txt 2>&1 | tee $(CHECK_LOGS)/check_tm2_br.log

check-clock-tree: $(FINAL)/6_final.gds
	mkdir -p $(CHECK_LOGS) && CHECK_LOG_DIR=$(CHECK_LOGS) scripts/check_clock_tree.sh $(FINAL)/6_final.odb

test-own-checks:
	for case in rail_taps front_end_fill clock_network clock_diagnosis check_pad_ring check_ring_drc check_utilization check_tm2_br check_clock_tree check_signal_layers scan_shift four_state ir_map virus_report line_fifo_proof pad_table bist_gatesim r2_write_back_bound forward_distance; do tests/cases/$$case/run.sh || exit 1; done

# Own checks in one list, each run even when another fails
own-checks:
	scripts/own_checks.sh

# Full sign-off from a clean checkout: the design to GDS, the sign-off command and the own checks
# The own checks hold the IR map to a goal per rail as well, in mV at 1.25 times the power, and
# the core clock's skew and insertion to the release's goals, in ns.
signoff: finish
	status=0; \
	signoff run signoff/shapinsay.toml --out build/signoff/shapinsay 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	IR_MAP_GOALS="VDD=4.28 VSS=5.83" CLOCK_TREE_GOALS="slow_skew=0.56 slow_insertion=3.15 fast_skew=0.35" \
	  scripts/own_checks.sh 2>&1 | tee $(LOGS)/own_checks.log || status=1; \
	exit $$status

# Gate-level runs on the final netlist
$(RESULTS_DIR)/final/6_final.v $(RESULTS_DIR)/final/6_final.odb $(RESULTS_DIR)/final/6_final.def: $(RESULTS_DIR)/final/6_final.gds

scan-shift: $(FINAL)/6_final.v
	mkdir -p $(CHECK_LOGS) && scripts/scan_shift.sh $(FINAL)/6_final.v $(RESULTS_DIR)/scan_chains.txt $(CHECKS)/gate_checks/scan_shift \
	  2>&1 | tee $(CHECK_LOGS)/scan_shift.log

four-state: $(FINAL)/6_final.v
	mkdir -p $(CHECK_LOGS) && scripts/four_state.sh $(FINAL)/6_final.v $(CHECKS)/gate_checks/four_state 2>&1 | tee $(CHECK_LOGS)/four_state.log

# Static IR map of both rails at 1.25 times the workload's power, fed at the supply pads
ir-map: $(FINAL)/6_final.odb
	mkdir -p $(CHECK_LOGS) && IR_MAP_OUT=$(CHECKS)/ir_map scripts/ir_map.sh $(FINAL)/6_final.odb 2>&1 | tee $(CHECK_LOGS)/ir_map.log

# Signal routing held to Metal5 on the final DEF
check-signal-layers: $(FINAL)/6_final.gds
	mkdir -p $(CHECK_LOGS) && python3 scripts/check_signal_layers.py $(FINAL)/6_final.def 2>&1 | tee $(CHECK_LOGS)/check_signal_layers.log

# Hand-off views of the final layout, each read back by the tool that takes it
views: $(RESULTS_DIR)/final/6_final.gds
	mkdir -p $(LOGS) && scripts/views.sh $(RESULTS_DIR) 2>&1 | tee $(LOGS)/views.log
	scripts/views_readback.sh $(RESULTS_DIR)/views 2>&1 | tee $(LOGS)/views_readback.log

test-views-readback:
	tests/cases/views_readback/run.sh $(RESULTS_DIR)/views

# Pad tables of the integration notes, printed from the final database
pad-table: $(RESULTS_DIR)/final/6_final.odb
	$(OPENROAD) scripts/pad_table.tcl

# Power-virus evidence from the IR map's trace
virus-report: $(FINAL)/6_final.odb
	mkdir -p $(CHECK_LOGS) && IR_MAP_OUT=$(CHECKS)/ir_map VIRUS_REPORT_OUT=$(CHECKS)/virus_report \
	  scripts/virus_report.sh $(FINAL)/6_final.odb 2>&1 | tee $(CHECK_LOGS)/virus_report.log

# Memory BIST on the routed netlist, without delays and with SDF at slow and fast
bist-gatesim: $(FINAL)/6_final.v $(FINAL)/6_final.odb
	mkdir -p $(CHECK_LOGS) && BIST_THREADS=2 scripts/bist_gatesim.sh $(FINAL)/6_final.v $(CHECKS)/gate_checks/bist \
	  2>&1 | tee $(CHECK_LOGS)/bist_gatesim.log

# Picture of the routed, sealed layout
final-image: $(FINAL)/6_final.gds
	mkdir -p $(CHECK_LOGS) && klayout -b -r scripts/gds_image.py -rd gds=$(FINAL)/6_final.gds -rd image=$(FINAL)/6_final.png \
	  2>&1 | tee $(CHECK_LOGS)/final_image.log
