# The top with both ECOs: the top's final layout with the partitions' ECO layouts in it
#
# ECO A and ECO B keep each partition's ports, pins, outline and clock tree, so the top's netlist
# and layout stay as they are. The top takes the ECO layouts' views and GDS, the revision's RTL,
# bench and cases come from a copy with both ECOs applied (eco/apply.sh ab), and sign-off judges
# the whole against the ECO layouts' own sign-off runs.

ECO_TOP := build/vdsp_eco_ab
ECO_TOP_SOURCE := build/eco_ab/source
ECO_TOP_DESIGN := build/eco_ab/vdsp.json
ECO_TOP_PARTITIONS := lane_slice:build/lane_slice_eco_a control:build/control_eco_b
ECO_TOP_THREADS ?= 2
eco_top_level = $(firstword $(subst :, ,$(1)))
eco_top_out = $(lastword $(subst :, ,$(1)))

.PHONY: eco-top-source eco-top-views eco-top-gds eco-top-signoff

# the revision's copy, and its design description named from the project's root
eco-top-source:
	sh eco/apply.sh ab $(ECO_TOP_SOURCE)
	python3 eco/design.py $(ECO_TOP_SOURCE) design.json $(ECO_TOP_DESIGN)

# Views of each ECO layout, written as the partitions' own are: the abstract and one timing model
# a corner, each in a session of its own. The ECO layouts are read as files, not made.
define eco_top_views
$(2)/views/views.key: FORCE
	@test -f $(2)/6_final.odb || { echo "eco top: no ECO layout $(2)/6_final.odb (make eco-layout)"; exit 1; }
	@mkdir -p $(2)/views
	@$(KEY) $$@ $(2)/6_final.odb $(2)/6_final.spef flow/common/views.tcl flow/common/netlist.tcl flow/common/kit.tcl \
	  flow/common/open.tcl flow/$(1)/setup.tcl constraints/budgets.tcl
$(2)/views/$(1).lef: $(2)/views/views.key
	@$(RUN) $(2)/views/lef.log -- env LEVEL=$(1) VIEW=lef VIEW_SOURCE=$(2) \
	  openroad -threads $(ECO_TOP_THREADS) -no_init -exit flow/common/views.tcl
$(2)/views/$(1)_%.lib: $(2)/views/views.key
	@$(RUN) $(2)/views/$$*.log -- env LEVEL=$(1) VIEW=$$* VIEW_SOURCE=$(2) \
	  openroad -threads $(ECO_TOP_THREADS) -no_init -exit flow/common/views.tcl
endef
$(foreach pair,$(ECO_TOP_PARTITIONS),$(eval $(call eco_top_views,$(call eco_top_level,$(pair)),$(call eco_top_out,$(pair)))))

ECO_TOP_VIEWS := $(foreach pair,$(ECO_TOP_PARTITIONS),$(call eco_top_out,$(pair))/views/$(call eco_top_level,$(pair)).lef \
  $(foreach corner,SS TT FF,$(call eco_top_out,$(pair))/views/$(call eco_top_level,$(pair))_$(corner).lib))
eco-top-views: $(ECO_TOP_VIEWS)

# The abstracts must equal the ones that the top was built with, since its layout is kept.
ECO_TOP_GDS_INPUTS := build/vdsp/6_final.def flow/common/gds.py \
  $(foreach pair,$(ECO_TOP_PARTITIONS),$(call eco_top_out,$(pair))/6_final.gds)
$(ECO_TOP)/6_gds.key: FORCE $(ECO_TOP_VIEWS)
	@mkdir -p $(ECO_TOP)
	@for pair in $(ECO_TOP_PARTITIONS); do \
	  level=$${pair%%:*}; out=$${pair#*:}; \
	  cmp -s build/$$level/views/$$level.lef $$out/views/$$level.lef || \
	    { echo "eco top: $$out/views/$$level.lef differs from the abstract that the top was built with"; exit 1; }; \
	done
	@$(KEY) $@ $(ECO_TOP_GDS_INPUTS)

# the top's final layout merged with the ECO layouts' GDS
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_gds.key
	@$(RUN) $(ECO_TOP)/6_gds.log -- $(PYTHON_EXE) flow/common/gds.py --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TOP_GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(TOP_GDS_CELLS) $(foreach pair,$(ECO_TOP_PARTITIONS),$(call eco_top_out,$(pair))/6_final.gds),--cells $(gds)) \
	  --allow-empty 'fakeram_.*' $(foreach pair,$(ECO_TOP_PARTITIONS),--block $(call eco_top_level,$(pair))) --top vdsp \
	  build/vdsp/6_final.def $@
eco-top-gds: $(ECO_TOP)/6_final.gds

# Sign-off of the top with both ECOs. Its levels check reads the ECO layouts' own sign-off runs
# (make eco-signoff ECO=a, then ECO=b).
eco-top-signoff: eco-top-source $(ECO_TOP)/6_final.gds
	@mkdir -p build/signoff
	signoff run signoff/vdsp_eco_ab.toml -j 10 $(SIGNOFF_FLAGS) --out build/signoff/vdsp_eco_ab
