# Top level: partition views, then vdsp from synthesis to GDS

PARTITIONS := lane_slice control
TOP_BUILD := build/vdsp
TOP_LOGS := $(TOP_BUILD)/logs
TOP_THREADS ?= $(THREADS)
TOP_OPENROAD := env LEVEL=vdsp openroad -threads $(TOP_THREADS) -no_init -exit
TOP_PYTHON := env LEVEL=vdsp openroad -python -exit
TOP_SESSION := flow/common/kit.tcl flow/common/open.tcl flow/common/checks.tcl flow/vdsp/setup.tcl \
  flow/vdsp/checks.tcl
TOP_CONSTRAINTS := constraints/budgets.tcl constraints/vdsp/func.sdc /opt/signoff/sdc.tcl
VIEW_CORNERS := SS TT FF
TOP_LEFS := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef)
TOP_LIBS := $(foreach level,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),build/$(level)/views/$(level)_$(corner).lib))
TOP_VIEWS := $(TOP_LEFS) $(TOP_LIBS)

# Scan port pairs of the top's own flops by clock domain
TOP_CHAINS := --chain clk=40,41 --chain ring_clk=42 --chain pt_clk=43

# A partition's views follow its routed database, which its own flow builds. Set
# BUILD_PARTITIONS=no to take the databases as they stand.
BUILD_PARTITIONS ?= yes

.PHONY: views top-synth top-floorplan top-pdn top-place top-cts top-groute top-route top-eco top-final top-gds \
  top-layout-png

views: $(TOP_VIEWS)

# partition views: the abstract and one timing model a corner, each in a session of its own
define partition_views
build/$(1)/views/views.key: FORCE
	@mkdir -p build/$(1)/views
	@$(if $(filter yes,$(BUILD_PARTITIONS)),$(MAKE) --no-print-directory LEVEL=$(1) final)
	@$(KEY) $$@ build/$(1)/6_final.odb build/$(1)/6_final.spef flow/common/views.tcl flow/common/netlist.tcl flow/common/kit.tcl \
	  flow/common/open.tcl flow/$(1)/setup.tcl constraints/budgets.tcl
build/$(1)/views/$(1).lef: build/$(1)/views/views.key
	@$(RUN) build/$(1)/views/lef.log -- env LEVEL=$(1) VIEW=lef \
	  openroad -threads $(TOP_THREADS) -no_init -exit flow/common/views.tcl
build/$(1)/views/$(1)_%.lib: build/$(1)/views/views.key
	@$(RUN) build/$(1)/views/$$*.log -- env LEVEL=$(1) VIEW=$$* \
	  openroad -threads $(TOP_THREADS) -no_init -exit flow/common/views.tcl
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_views,$(level))))

# The top's stages take the partitions' views through the rules above. Set BUILD_VIEWS=no to take
# the views as they stand instead, for example those of the placed partitions while their own
# back end is still running. The stage keys still cover the views' contents.
BUILD_VIEWS ?= yes
TOP_VIEW_DEPS := $(if $(filter no,$(BUILD_VIEWS)),,$(TOP_VIEWS))

# GDS merge: the kit's cells and each partition's own GDS. A partition without its GDS yet is
# streamed as a black box of its abstract, which the log names. The kit's SRAMs inside the
# partitions have no layout and stay black boxes.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
TOP_GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_LEFS)
TOP_GDS_CELLS := $(foreach vt,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_PARTITION_GDS := $(wildcard $(foreach level,$(PARTITIONS),build/$(level)/6_final.gds))
TOP_BLACK_BOXES := $(foreach level,$(PARTITIONS),$(if $(wildcard build/$(level)/6_final.gds),,$(level)))

# Synthesis of the top runs under the partitions' flow with LEVEL=vdsp, and the top's stages
# below are defined here only for the other levels, so that the two never share a target.
ifneq ($(LEVEL),vdsp)

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_3_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_3_place.odb
top-cts: $(TOP_BUILD)/5_1_cts.odb
top-groute: $(TOP_BUILD)/5_2_grt.odb
top-route: $(TOP_BUILD)/5_4_repair.odb
top-eco: $(TOP_BUILD)/5_5_eco.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

$(TOP_LOGS) $(TOP_BUILD)/reports:
	@mkdir -p $@

$(TOP_BUILD)/1_synth.key: FORCE
	@$(MAKE) --no-print-directory LEVEL=vdsp synth
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.key

# stage keys: each covers the stage's own files and the key of the stage before
# The abstracts go into the database at the link, the timing models into each timing stage.
$(TOP_BUILD)/2_1_link.key: FORCE $(TOP_BUILD)/1_synth.key $(TOP_VIEW_DEPS) | $(TOP_LOGS) $(TOP_BUILD)/reports
	@$(KEY) $@ $(TOP_BUILD)/1_synth.key $(TOP_LEFS) flow/common/link.tcl $(TOP_SESSION)
$(TOP_BUILD)/2_2_scan.key: FORCE $(TOP_BUILD)/2_1_link.key
	@$(KEY) $@ $(TOP_BUILD)/2_1_link.key scripts/top_scan.py
$(TOP_BUILD)/2_3_floorplan.key: FORCE $(TOP_BUILD)/2_2_scan.key
	@$(KEY) $@ $(TOP_BUILD)/2_2_scan.key flow/vdsp/floorplan.tcl flow/common/top_plan.tcl \
	  flow/common/pins.tcl $(TOP_SESSION)
$(TOP_BUILD)/3_pdn.key: FORCE $(TOP_BUILD)/2_3_floorplan.key
	@$(KEY) $@ $(TOP_BUILD)/2_3_floorplan.key flow/vdsp/pdn.tcl $(TOP_SESSION)
$(TOP_BUILD)/4_1_gplace.key: FORCE $(TOP_BUILD)/3_pdn.key
	@$(KEY) $@ $(TOP_BUILD)/3_pdn.key flow/vdsp/place.tcl $(TOP_SESSION) $(TOP_CONSTRAINTS) $(TOP_LIBS)
$(TOP_BUILD)/4_2_stitch.key: FORCE $(TOP_BUILD)/4_1_gplace.key
	@$(KEY) $@ $(TOP_BUILD)/4_1_gplace.key scripts/top_scan.py
$(TOP_BUILD)/4_3_place.key: FORCE $(TOP_BUILD)/4_2_stitch.key
	@$(KEY) $@ $(TOP_BUILD)/4_2_stitch.key flow/vdsp/legalize.tcl flow/vdsp/buffers.tcl flow/common/netlist.tcl \
	  flow/common/report.tcl $(TOP_SESSION) $(TOP_CONSTRAINTS) $(TOP_LIBS)
$(TOP_BUILD)/5_1_cts.key: FORCE $(TOP_BUILD)/4_3_place.key
	@$(KEY) $@ $(TOP_BUILD)/4_3_place.key flow/vdsp/cts.tcl flow/vdsp/clocks.tcl flow/common/leaves.tcl \
	  flow/common/report.tcl $(TOP_SESSION) $(TOP_CONSTRAINTS) $(TOP_LIBS)
$(TOP_BUILD)/5_2_grt.key: FORCE $(TOP_BUILD)/5_1_cts.key
	@$(KEY) $@ $(TOP_BUILD)/5_1_cts.key flow/vdsp/route.tcl flow/vdsp/clocks.tcl flow/common/routing.tcl \
	  flow/common/pins.tcl flow/common/report.tcl $(TOP_SESSION) $(TOP_CONSTRAINTS) $(TOP_LIBS)
$(TOP_BUILD)/5_3_drt.key: FORCE $(TOP_BUILD)/5_2_grt.key
	@$(KEY) $@ $(TOP_BUILD)/5_2_grt.key flow/vdsp/detail_route.tcl flow/vdsp/clocks.tcl flow/common/routing.tcl \
	  flow/common/report.tcl flow/common/extract.tcl $(TOP_SESSION) $(TOP_CONSTRAINTS) $(TOP_LIBS)
$(TOP_BUILD)/5_4_repair.key: FORCE $(TOP_BUILD)/5_3_drt.key
	@$(KEY) $@ $(TOP_BUILD)/5_3_drt.key flow/vdsp/route_repair.tcl flow/common/reroute.tcl flow/vdsp/clocks.tcl flow/common/routing.tcl \
	  flow/common/report.tcl flow/common/extract.tcl $(TOP_SESSION) $(TOP_CONSTRAINTS) $(TOP_LIBS)
$(TOP_BUILD)/5_5_eco.key: FORCE $(TOP_BUILD)/5_4_repair.key
	@$(KEY) $@ $(TOP_BUILD)/5_4_repair.key flow/vdsp/eco.tcl flow/common/reroute.tcl flow/vdsp/clocks.tcl flow/common/routing.tcl \
	  flow/common/report.tcl flow/common/extract.tcl $(TOP_SESSION) $(TOP_CONSTRAINTS) $(TOP_LIBS)
$(TOP_BUILD)/6_final.key: FORCE $(TOP_BUILD)/5_5_eco.key
	@$(KEY) $@ $(TOP_BUILD)/5_5_eco.key flow/vdsp/final.tcl flow/common/netlist.tcl flow/vdsp/clocks.tcl flow/common/routing.tcl \
	  flow/common/report.tcl flow/common/extract.tcl scripts/bump_sources.py $(TOP_SESSION) $(TOP_CONSTRAINTS) \
	  $(TOP_LIBS)
$(TOP_BUILD)/6_gds.key: FORCE $(TOP_BUILD)/6_final.key
	@$(KEY) $@ $(TOP_BUILD)/6_final.key flow/common/gds.py $(TOP_PARTITION_GDS)

# netlist import with the partition views, scan swap and stitching by clock domain
$(TOP_BUILD)/2_1_link.odb: $(TOP_BUILD)/2_1_link.key $(TOP_BUILD)/1_synth.v
	@$(RUN) $(TOP_LOGS)/2_1_link.log -- $(TOP_OPENROAD) flow/common/link.tcl
$(TOP_BUILD)/2_2_scan.odb: $(TOP_BUILD)/2_2_scan.key $(TOP_BUILD)/2_1_link.odb
	@$(RUN) $(TOP_LOGS)/2_2_scan.log -- $(TOP_PYTHON) scripts/top_scan.py --swap scan_en --pipeline clk --order name \
	  $(TOP_CHAINS) $(TOP_BUILD)/2_1_link.odb $@

# floorplan, power grid and placement
$(TOP_BUILD)/2_3_floorplan.odb: $(TOP_BUILD)/2_3_floorplan.key $(TOP_BUILD)/2_2_scan.odb
	@$(RUN) $(TOP_LOGS)/2_3_floorplan.log -- $(TOP_OPENROAD) flow/vdsp/floorplan.tcl
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.key $(TOP_BUILD)/2_3_floorplan.odb
	@$(RUN) $(TOP_LOGS)/3_pdn.log -- $(TOP_OPENROAD) flow/vdsp/pdn.tcl
$(TOP_BUILD)/4_1_gplace.odb: $(TOP_BUILD)/4_1_gplace.key $(TOP_BUILD)/3_pdn.odb
	@$(RUN) $(TOP_LOGS)/4_1_gplace.log -- $(TOP_OPENROAD) flow/vdsp/place.tcl
$(TOP_BUILD)/4_2_stitch.odb: $(TOP_BUILD)/4_2_stitch.key $(TOP_BUILD)/4_1_gplace.odb
	@$(RUN) $(TOP_LOGS)/4_2_stitch.log -- $(TOP_PYTHON) scripts/top_scan.py --order placement \
	  $(TOP_CHAINS) $(TOP_BUILD)/4_1_gplace.odb $@
$(TOP_BUILD)/4_3_place.odb: $(TOP_BUILD)/4_3_place.key $(TOP_BUILD)/4_2_stitch.odb
	@$(RUN) $(TOP_LOGS)/4_3_place.log -- $(TOP_OPENROAD) flow/vdsp/legalize.tcl

# clock trees and their repair, global route with repair and the track use of the strip and the
# channels, detailed route, and repair on the extracted routes
$(TOP_BUILD)/5_1_cts.odb: $(TOP_BUILD)/5_1_cts.key $(TOP_BUILD)/4_3_place.odb
	@$(RUN) $(TOP_LOGS)/5_1_cts.log -- $(TOP_OPENROAD) flow/vdsp/cts.tcl
$(TOP_BUILD)/5_2_grt.odb: $(TOP_BUILD)/5_2_grt.key $(TOP_BUILD)/5_1_cts.odb
	@$(RUN) $(TOP_LOGS)/5_2_grt.log -- $(TOP_OPENROAD) flow/vdsp/route.tcl
$(TOP_BUILD)/5_3_drt.odb: $(TOP_BUILD)/5_3_drt.key $(TOP_BUILD)/5_2_grt.odb
	@$(RUN) $(TOP_LOGS)/5_3_drt.log -- $(TOP_OPENROAD) flow/vdsp/detail_route.tcl
$(TOP_BUILD)/5_4_repair.odb: $(TOP_BUILD)/5_4_repair.key $(TOP_BUILD)/5_3_drt.odb
	@$(RUN) $(TOP_LOGS)/5_4_repair.log -- $(TOP_OPENROAD) flow/vdsp/route_repair.tcl

# threshold swaps and buffers for the slew misses left on the routed wires
$(TOP_BUILD)/5_5_eco.odb: $(TOP_BUILD)/5_5_eco.key $(TOP_BUILD)/5_4_repair.odb
	@$(RUN) $(TOP_LOGS)/5_5_eco.log -- $(TOP_OPENROAD) flow/vdsp/eco.tcl

# fill, final database, netlist, parasitics, drop estimate and the bumps' feed points
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.key $(TOP_BUILD)/5_5_eco.odb
	@$(RUN) $(TOP_LOGS)/6_final.log -- $(TOP_OPENROAD) flow/vdsp/final.tcl
	@$(RUN) $(TOP_LOGS)/6_bumps.log -- $(TOP_PYTHON) scripts/bump_sources.py $@ $(TOP_BUILD)/bump_sources.toml

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_gds.key $(TOP_BUILD)/6_final.odb
	@$(if $(TOP_BLACK_BOXES),echo "top-gds: $(TOP_BLACK_BOXES) streamed as black boxes without their own GDS")
	@$(RUN) $(TOP_LOGS)/6_gds.log -- $(PYTHON_EXE) flow/common/gds.py --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TOP_GDS_LEFS),--lef $(lef)) $(foreach gds,$(TOP_GDS_CELLS) $(TOP_PARTITION_GDS),--cells $(gds)) \
	  --allow-empty '$(subst $(eval) ,|,fakeram_.* $(TOP_BLACK_BOXES))' \
	  $(foreach level,$(filter-out $(TOP_BLACK_BOXES),$(PARTITIONS)),--block $(level)) --top vdsp \
	  $(TOP_BUILD)/6_final.def $@

# small layout picture of the placed top, or of its final layout with TOP_LAYOUT_STAGE=6_final,
# for the run records
TOP_LAYOUT_STAGE ?= 4_3_place
TOP_LAYOUT_NAME := $(if $(filter 6_final,$(TOP_LAYOUT_STAGE)),final,place)
top-layout-png: $(TOP_BUILD)/$(TOP_LAYOUT_STAGE).odb
	@$(ODB_PYTHON) scripts/layout_geometry.py $(TOP_BUILD)/$(TOP_LAYOUT_STAGE).odb $(TOP_BUILD)/$(TOP_LAYOUT_STAGE).json
	@$(PYTHON_EXE) scripts/layout_png.py $(TOP_BUILD)/$(TOP_LAYOUT_STAGE).json runs/vdsp_$(TOP_LAYOUT_NAME).png --width 640

else

top-synth top-floorplan top-pdn top-place top-cts top-groute top-route top-eco top-final top-gds top-layout-png:
	$(error the top's stages run from the default level: make $@ without LEVEL=vdsp)

endif
