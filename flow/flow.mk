# Physical flow

LEVEL ?= lane_slice
THREADS ?= 8

BUILD := build/$(LEVEL)
LOGS := $(BUILD)/logs
KEY := python3 scripts/stage_key.py
RUN := python3 scripts/run_step.py
OPENROAD := openroad -threads $(THREADS) -no_init -exit
ODB_PYTHON := openroad -python -exit
export LEVEL

# inputs by level
RTL_lane_slice := rtl/vdsp_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/lane_slice/*.sv))
RTL_control := rtl/vdsp_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/control/*.sv))
RTL_vdsp := $(RTL_lane_slice) $(sort $(wildcard rtl/control/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SESSION := flow/common/kit.tcl flow/common/open.tcl flow/common/checks.tcl flow/$(LEVEL)/setup.tcl
CONSTRAINTS := constraints/budgets.tcl constraints/$(LEVEL)/func.sdc /opt/signoff/sdc.tcl

.PHONY: synth floorplan pdn gplace place cts groute droute repair clear slew eco final route ci-place check-floorplan \
  layout-png clean-level FORCE
.DELETE_ON_ERROR:
FORCE:
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
gplace: $(BUILD)/4_2_stitch.odb
place: $(BUILD)/4_3_place.odb
cts: $(BUILD)/5_1_cts.odb
groute: $(BUILD)/5_2_grt.odb
droute: $(BUILD)/5_3_drt.odb
repair: $(BUILD)/5_4_repair.odb
clear: $(BUILD)/5_4_clear.odb
slew: $(BUILD)/5_4_slew.odb
eco: $(BUILD)/5_5_eco.odb
final: $(BUILD)/6_final.odb
route: $(BUILD)/6_final.gds

# run-time copy of the kit's Liberty
KIT_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LSR]*VT_[SFT][SFT]_nldm_*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
build/kit/copied.key: FORCE
	@mkdir -p build/kit
	@$(KEY) $@ $(KIT_LIBS)
build/kit/copied: build/kit/copied.key
	@echo "flow: copying the kit's Liberty to build/kit"
	@for lib in $(KIT_LIBS); do \
	  case $$lib in \
	    *.gz) gunzip -c $$lib > build/kit/$$(basename $$lib .gz) ;; \
	    *) cp $$lib build/kit/ ;; \
	  esac; \
	done
	@touch $@

$(BUILD) $(LOGS) $(BUILD)/reports:
	@mkdir -p $@

# stage keys: each covers the stage's own files and the key of the stage before
$(BUILD)/1_synth.key: FORCE build/kit/copied.key | $(LOGS) $(BUILD)/reports
	@$(KEY) $@ build/kit/copied.key flow/common/synth.tcl flow/common/abc_delay.script \
	  flow/common/kit.tcl flow/$(LEVEL)/setup.tcl $(RTL_$(LEVEL))
$(BUILD)/2_1_link.key: FORCE $(BUILD)/1_synth.key | $(LOGS)
	@$(KEY) $@ $(BUILD)/1_synth.key flow/common/link.tcl $(SESSION)
$(BUILD)/2_2_scan.key: FORCE $(BUILD)/2_1_link.key | $(LOGS)
	@$(KEY) $@ $(BUILD)/2_1_link.key scripts/scan_swap.py scripts/scan_stitch.py
$(BUILD)/2_3_floorplan.key: FORCE $(BUILD)/2_2_scan.key | $(LOGS)
	@$(KEY) $@ $(BUILD)/2_2_scan.key flow/$(LEVEL)/floorplan.tcl flow/common/top_plan.tcl \
	  flow/common/pins.tcl $(SESSION) $(FLOOR_INPUTS_$(LEVEL))
$(BUILD)/3_pdn.key: FORCE $(BUILD)/2_3_floorplan.key | $(LOGS)
	@$(KEY) $@ $(BUILD)/2_3_floorplan.key flow/$(LEVEL)/pdn.tcl $(SESSION)
$(BUILD)/4_1_gplace.key: FORCE $(BUILD)/3_pdn.key | $(LOGS)
	@$(KEY) $@ $(BUILD)/3_pdn.key flow/$(LEVEL)/place.tcl flow/common/spares.tcl $(SESSION) $(CONSTRAINTS) \
	  $(PLACE_INPUTS_$(LEVEL))
$(BUILD)/4_2_stitch.key: FORCE $(BUILD)/4_1_gplace.key | $(LOGS)
	@$(KEY) $@ $(BUILD)/4_1_gplace.key scripts/scan_stitch.py
$(BUILD)/4_3_place.key: FORCE $(BUILD)/4_2_stitch.key | $(LOGS) $(BUILD)/reports
	@$(KEY) $@ $(BUILD)/4_2_stitch.key flow/common/legalize.tcl flow/common/report.tcl flow/common/netlist.tcl \
	  $(SESSION) $(CONSTRAINTS)
$(BUILD)/5_1_cts.key: FORCE $(BUILD)/4_3_place.key | $(LOGS) $(BUILD)/reports
	@$(KEY) $@ $(BUILD)/4_3_place.key flow/common/cts.tcl flow/common/tree.tcl flow/common/leaves.tcl flow/common/report.tcl \
	  flow/$(LEVEL)/clock.tcl $(SESSION) $(CONSTRAINTS)
$(BUILD)/5_2_grt.key: FORCE $(BUILD)/5_1_cts.key | $(LOGS) $(BUILD)/reports
	@$(KEY) $@ $(BUILD)/5_1_cts.key flow/common/global_route.tcl flow/common/routing.tcl \
	  flow/common/tree.tcl flow/common/report.tcl flow/$(LEVEL)/clock.tcl flow/$(LEVEL)/route.tcl \
	  $(SESSION) $(CONSTRAINTS)
$(BUILD)/5_3_drt.key: FORCE $(BUILD)/5_2_grt.key | $(LOGS) $(BUILD)/reports
	@$(KEY) $@ $(BUILD)/5_2_grt.key flow/common/detail_route.tcl flow/common/extract.tcl \
	  flow/common/routing.tcl flow/common/tree.tcl flow/common/report.tcl flow/$(LEVEL)/clock.tcl \
	  flow/$(LEVEL)/route.tcl $(SESSION) $(CONSTRAINTS)
$(BUILD)/5_4_repair.key: FORCE $(BUILD)/5_3_drt.key | $(LOGS) $(BUILD)/reports
	@$(KEY) $@ $(BUILD)/5_3_drt.key flow/common/route_repair.tcl flow/common/route_retry.tcl flow/common/reroute.tcl flow/common/extract.tcl \
	  flow/common/routing.tcl flow/common/tree.tcl flow/common/report.tcl flow/$(LEVEL)/clock.tcl \
	  flow/$(LEVEL)/route.tcl $(SESSION) $(CONSTRAINTS)
$(BUILD)/5_4_clear.key: FORCE $(BUILD)/5_4_repair.key | $(LOGS) $(BUILD)/reports
	@$(KEY) $@ $(BUILD)/5_4_repair.key flow/common/clear.tcl flow/common/reroute.tcl flow/common/extract.tcl \
	  flow/common/routing.tcl flow/common/tree.tcl flow/common/report.tcl flow/$(LEVEL)/clock.tcl \
	  flow/$(LEVEL)/route.tcl $(SESSION) $(CONSTRAINTS)
$(BUILD)/5_4_slew.key: FORCE $(BUILD)/5_4_clear.key | $(LOGS) $(BUILD)/reports
	@$(KEY) $@ $(BUILD)/5_4_clear.key flow/common/slew.tcl flow/common/flavours.tcl flow/common/reroute.tcl \
	  flow/common/extract.tcl flow/common/routing.tcl flow/common/tree.tcl flow/common/report.tcl \
	  flow/$(LEVEL)/clock.tcl flow/$(LEVEL)/route.tcl $(SESSION) $(CONSTRAINTS)
$(BUILD)/5_5_eco.key: FORCE $(BUILD)/5_4_slew.key | $(LOGS) $(BUILD)/reports
	@$(KEY) $@ $(BUILD)/5_4_slew.key flow/common/eco.tcl flow/common/flavours.tcl flow/common/reroute.tcl flow/common/routing.tcl \
	  flow/common/tree.tcl flow/common/report.tcl flow/$(LEVEL)/clock.tcl flow/$(LEVEL)/route.tcl \
	  $(SESSION) $(CONSTRAINTS)
$(BUILD)/6_final.key: FORCE $(BUILD)/5_5_eco.key | $(LOGS) $(BUILD)/reports
	@$(KEY) $@ $(BUILD)/5_5_eco.key flow/common/finish.tcl flow/common/netlist.tcl flow/common/extract.tcl flow/common/tree.tcl \
	  flow/common/report.tcl flow/$(LEVEL)/clock.tcl $(SESSION) $(CONSTRAINTS)
$(BUILD)/6_gds.key: FORCE $(BUILD)/6_final.key | $(LOGS)
	@$(KEY) $@ $(BUILD)/6_final.key flow/common/gds.py

# synthesis
$(BUILD)/1_synth.v: $(BUILD)/1_synth.key build/kit/copied
	@$(RUN) $(LOGS)/1_synth.log -- yosys -c flow/common/synth.tcl

# netlist import, scan swap and stitching in name order
$(BUILD)/2_1_link.odb: $(BUILD)/2_1_link.key $(BUILD)/1_synth.v
	@$(RUN) $(LOGS)/2_1_link.log -- $(OPENROAD) flow/common/link.tcl
$(BUILD)/2_2_scan.odb: $(BUILD)/2_2_scan.key $(BUILD)/2_1_link.odb
	@$(RUN) $(LOGS)/2_2_swap.log -- $(ODB_PYTHON) scripts/scan_swap.py $(BUILD)/2_1_link.odb $(BUILD)/2_2_swap.odb scan_en
	@$(RUN) $(LOGS)/2_2_scan.log -- $(ODB_PYTHON) scripts/scan_stitch.py --order name $(BUILD)/2_2_swap.odb $@

# floorplan, power grid and placement
$(BUILD)/2_3_floorplan.odb: $(BUILD)/2_3_floorplan.key $(BUILD)/2_2_scan.odb
	@$(RUN) $(LOGS)/2_3_floorplan.log -- $(OPENROAD) flow/$(LEVEL)/floorplan.tcl
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.key $(BUILD)/2_3_floorplan.odb
	@$(RUN) $(LOGS)/3_pdn.log -- $(OPENROAD) flow/$(LEVEL)/pdn.tcl
$(BUILD)/4_1_gplace.odb: $(BUILD)/4_1_gplace.key $(BUILD)/3_pdn.odb
	@$(RUN) $(LOGS)/4_1_gplace.log -- $(OPENROAD) flow/$(LEVEL)/place.tcl
$(BUILD)/4_2_stitch.odb: $(BUILD)/4_2_stitch.key $(BUILD)/4_1_gplace.odb
	@$(RUN) $(LOGS)/4_2_stitch.log -- $(ODB_PYTHON) scripts/scan_stitch.py --order placement $(BUILD)/4_1_gplace.odb $@
$(BUILD)/4_3_place.odb: $(BUILD)/4_3_place.key $(BUILD)/4_2_stitch.odb
	@$(RUN) $(LOGS)/4_3_place.log -- $(OPENROAD) flow/common/legalize.tcl

# clock tree, global and detailed route, repair on the routed wires, fill
$(BUILD)/5_1_cts.odb: $(BUILD)/5_1_cts.key $(BUILD)/4_3_place.odb
	@$(RUN) $(LOGS)/5_1_cts.log -- $(OPENROAD) flow/common/cts.tcl
$(BUILD)/5_2_grt.odb: $(BUILD)/5_2_grt.key $(BUILD)/5_1_cts.odb
	@$(RUN) $(LOGS)/5_2_grt.log -- $(OPENROAD) flow/common/global_route.tcl
$(BUILD)/5_3_drt.odb: $(BUILD)/5_3_drt.key $(BUILD)/5_2_grt.odb
	@$(RUN) $(LOGS)/5_3_drt.log -- $(OPENROAD) flow/common/detail_route.tcl
# A detailed route that stops on a pin without an access point names the pin's cell in
# 5_4_stopped.txt, and a new session routes again with the wires off around every such cell,
# as long as each attempt names a new one.
$(BUILD)/5_4_repair.odb: $(BUILD)/5_4_repair.key $(BUILD)/5_3_drt.odb
	@rm -f $(BUILD)/5_4_stopped.txt
	@$(RUN) $(LOGS)/5_4_repair.log -- $(OPENROAD) flow/common/route_repair.tcl || { \
	for attempt in 1 2 3 4; do \
	  stopped=$$(cat $(BUILD)/5_4_stopped.txt 2>/dev/null | wc -l); \
	  [ $$stopped -ge $$attempt ] || exit 1; \
	  $(RUN) $(LOGS)/5_4_retry_$$attempt.log -- $(OPENROAD) flow/common/route_retry.tcl && exit 0; \
	done; exit 1; }
# the markers that the repair's route left against supply via stacks, with those stacks out. The
# router's result depends on its thread count, so this stage keeps the four threads at which it
# cleared the slice's markers, whatever the other stages take.
CLEAR_THREADS ?= 4
$(BUILD)/5_4_clear.odb: $(BUILD)/5_4_clear.key $(BUILD)/5_4_repair.odb
	@$(RUN) $(LOGS)/5_4_clear.log -- openroad -threads $(CLEAR_THREADS) -no_init -exit flow/common/clear.tcl
# Slew misses on the extracted wires: driver swaps, then buffers on split nets, routed again.
# A route that stops on a pin without an access point is tried again in a new session, as the
# repair's is.
$(BUILD)/5_4_slew.odb: $(BUILD)/5_4_slew.key $(BUILD)/5_4_clear.odb
	@rm -f $(BUILD)/5_4_slew_stopped.txt
	@$(RUN) $(LOGS)/5_4_slew.log -- $(OPENROAD) flow/common/slew.tcl || { \
	for attempt in 1 2 3 4; do \
	  stopped=$$(cat $(BUILD)/5_4_slew_stopped.txt 2>/dev/null | wc -l); \
	  [ $$stopped -ge $$attempt ] || exit 1; \
	  SLEW_RETRY=$$attempt $(RUN) $(LOGS)/5_4_slew_retry_$$attempt.log -- $(OPENROAD) flow/common/slew.tcl && exit 0; \
	done; exit 1; }
# the last setup fixes by threshold swaps on the routed wires, which need no router
$(BUILD)/5_5_eco.odb: $(BUILD)/5_5_eco.key $(BUILD)/5_4_slew.odb
	@$(RUN) $(LOGS)/5_5_eco.log -- $(OPENROAD) flow/common/eco.tcl
$(BUILD)/6_final.odb: $(BUILD)/6_final.key $(BUILD)/5_5_eco.odb
	@$(RUN) $(LOGS)/6_final.log -- $(OPENROAD) flow/common/finish.tcl

# GDS from the final DEF, with the kit's cell layouts. The kit's SRAMs have no layout and
# stay black boxes, drawn as their LEF pins by sign-off.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram_256x128.lef
GDS_CELLS := $(foreach vt,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/6_final.gds: $(BUILD)/6_gds.key $(BUILD)/6_final.odb
	@$(RUN) $(LOGS)/6_gds.log -- $(PYTHON_EXE) flow/common/gds.py --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--cells $(gds)) \
	  --allow-empty 'fakeram_.*' --top $(LEVEL) $(BUILD)/6_final.def $@

# The control floorplan places its slice bundles over the slices' port windows, so it reads
# the lane slice outline. A missing outline is built here, and a changed one reruns the
# control floorplan through its key.
FLOOR_INPUTS_control := build/lane_slice/outline.tcl

# Control splits its widest clock gates after global placement.
PLACE_INPUTS_control := flow/common/gates.tcl
ifeq ($(LEVEL),control)
$(BUILD)/2_3_floorplan.key: build/lane_slice/outline.tcl
build/lane_slice/outline.tcl:
	@$(MAKE) --no-print-directory LEVEL=lane_slice floorplan
endif

# floorplan and scan targets of the placed level, or of another stage's database
CHECKED ?= $(BUILD)/4_3_place.odb
check-floorplan: $(CHECKED)
	@$(ODB_PYTHON) scripts/check_floorplan.py --level $(LEVEL) $(CHECKED)

# small layout picture of the placed level, or of the final layout with LAYOUT_STAGE=6_final,
# for the run records
LAYOUT_STAGE ?= 4_3_place
LAYOUT_NAME := $(if $(filter 6_final,$(LAYOUT_STAGE)),final,place)
layout-png: $(BUILD)/$(LAYOUT_STAGE).odb
	@$(ODB_PYTHON) scripts/layout_geometry.py $(BUILD)/$(LAYOUT_STAGE).odb $(BUILD)/$(LAYOUT_STAGE).json
	@$(PYTHON_EXE) scripts/layout_png.py $(BUILD)/$(LAYOUT_STAGE).json runs/$(LEVEL)_$(LAYOUT_NAME).png --width 640

# CI: the lane slice through global placement and stitching, held to its floorplan
ci-place:
	@$(MAKE) --no-print-directory LEVEL=lane_slice gplace
	@$(ODB_PYTHON) scripts/check_floorplan.py --level lane_slice build/lane_slice/4_2_stitch.odb

clean-level:
	rm -rf $(BUILD)
