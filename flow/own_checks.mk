# Own sign-off checks

OWN := build/own_checks
OWN_PYTHON := openroad -python -exit
OWN_CORNERS := SS TT FF
OWN_MODES := func shift
OWN_JOBS ?= 2
OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: own-checks own-signoff own-eco-checks own-reset-x own-scan-shift own-flat own-targets own-top-drop own-views own-scan-in-proof

# Inputs of the flat timing and the target checks:
#   final   the final netlists and the SPEF that sign-off writes for each level (the default)
#   routed  netlists and SPEF extracted here from build/LEVEL/6_final.odb (make own-views)
#   placed  netlists and estimated SPEF from build/LEVEL/4_3_place.odb (make own-views), with
#           ideal clocks, so that every slack is an estimate and no clock arrival is measured
#
# With OWN_INPUT=final, OWN_REVISION=eco_ab times the top with both ECOs: the SPEF of its sign-off
# run and of the ECO layouts' runs, and the netlists that the layouts' scripts wrote, which equal
# those that sign-off exports from the same databases. The flat timing goes under
# build/own_checks/eco_ab.
OWN_INPUT ?= final
OWN_REVISION ?= frozen
ifeq ($(OWN_REVISION),eco_ab)
own_run = $(1)$(if $(filter lane_slice,$(1)),_eco_a)$(if $(filter control,$(1)),_eco_b)$(if $(filter vdsp,$(1)),_eco_ab)
own_layout = $(if $(filter vdsp,$(1)),build/vdsp,build/$(call own_run,$(1)))
OWN_FLAT := $(OWN)/eco_ab/flat
else ifeq ($(OWN_REVISION),frozen)
OWN_FLAT := $(OWN)/flat
else
$(error OWN_REVISION is frozen or eco_ab, not $(OWN_REVISION))
endif
ifeq ($(OWN_INPUT)-$(OWN_REVISION),final-eco_ab)
own_netlist = $(call own_layout,$(1))/6_final.v
own_spef = build/signoff/$(call own_run,$(1))/parasitics/$(2).spef
else ifeq ($(OWN_INPUT),final)
own_netlist = build/signoff/$(1)/layout/final.v
own_spef = build/signoff/$(1)/parasitics/$(2).spef
else
own_netlist = $(OWN)/$(OWN_INPUT)/$(1).v
own_spef = $(OWN)/$(OWN_INPUT)/$(1).spef
endif
ifeq ($(OWN_INPUT),placed)
OWN_STAGE := 4_3_place
OWN_WIRES := estimated
OWN_CLOCKS :=
else
OWN_STAGE := 6_final
OWN_WIRES := extracted
OWN_CLOCKS := --propagated
endif
OWN_DATABASE = build/$(1)/$(OWN_STAGE).odb

# no unknown control output after reset
own-reset-x:
	python3 scripts/own/reset_x.py --out $(OWN)/reset_x

# shift a pattern through every scan chain of each level's final or placed database
own-scan-shift:
	@for level in lane_slice control vdsp; do \
	  python3 scripts/scan_shift.py $$level --work $(OWN)/scan_shift/$$level || exit 1; \
	done

# flat timing of every mode at every corner, one sta run each
own_flat_runs := $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),own-flat-$(mode)-$(corner)))
.PHONY: $(own_flat_runs)
own-flat: build/kit/copied
	@$(OWN_MAKE) -k -j $(OWN_JOBS) $(own_flat_runs)

own_mode = $(word 1,$(subst -, ,$*))
own_corner = $(word 2,$(subst -, ,$*))
$(own_flat_runs): own-flat-%:
	python3 scripts/own/flat_timing.py --mode $(own_mode) --corner $(own_corner) \
	  --netlist $(call own_netlist,vdsp) --netlist $(call own_netlist,lane_slice) \
	  --netlist $(call own_netlist,control) --spef vdsp=$(call own_spef,vdsp,$(own_corner)) \
	  $(foreach slice,0 1 2 3,--spef u_slice$(slice)=$(call own_spef,lane_slice,$(own_corner))) \
	  --spef u_control=$(call own_spef,control,$(own_corner)) $(OWN_CLOCKS) \
	  $(if $(filter func,$(own_mode)),--port-clocks $(OWN_FLAT)/$*/port_clocks.tsv) --out $(OWN_FLAT)/$*

# The top's static drop with the bump mesh on M8 and M9, at the partitions' power that their
# sign-off runs measured. Sign-off's own figure for the top uses the kit's resistances, which
# leave the mesh out.
own-top-drop: build/kit/copied
	rm -f $(OWN)/top_drop/drop.tsv
	power="$$(for level in lane_slice control; do \
	  python3 -c 'import json, sys; print(sys.argv[1], json.load(open(sys.argv[2]))["figures"]["power_mw"])' \
	    $$level build/signoff/$$level/report.json || exit 1; done)" && \
	env LEVEL=vdsp DATABASE=$(call OWN_DATABASE,vdsp) SPEF=build/vdsp/6_final.spef PARTITION_MW="$$power" \
	  OUT=$(OWN)/top_drop openroad -threads 4 -no_init -exit scripts/own/top_drop.tcl

# utilization, outlines, channels, Vt mix, clock arrival across the levels and static drop
own-targets:
	$(OWN_PYTHON) scripts/own/targets.py --slice $(call OWN_DATABASE,lane_slice) \
	  --control $(call OWN_DATABASE,control) --top $(call OWN_DATABASE,vdsp) \
	  --port-clocks $(foreach corner,$(OWN_CORNERS),$(OWN_FLAT)/func-$(corner)/port_clocks.tsv) \
	  --reports build/signoff --top-drop $(OWN)/top_drop/drop.tsv

# The top's functional exception on scan_in, proven on one level's database alone: with the
# exception reset, no setup path may start at scan_in. The flat timing proves it for the top.
SCAN_IN_SDC ?= constraints/$(LEVEL)/func.sdc constraints/func_static.sdc
SCAN_IN_DATABASE ?= $(call OWN_DATABASE,$(LEVEL))
own-scan-in-proof: build/kit/copied
	env DATABASE=$(SCAN_IN_DATABASE) SCAN_IN_SDC="$(SCAN_IN_SDC)" OUT=$(OWN)/scan_in_proof/$(LEVEL) \
	  openroad -threads 2 -no_init -exit scripts/own/scan_in_proof.tcl

# netlists and SPEF of every level from its database, for OWN_INPUT=routed or placed
own-views:
	@[ $(OWN_INPUT) != final ] || { echo "own-views: OWN_INPUT=final reads sign-off's own views"; exit 1; }
	@mkdir -p $(OWN)/$(OWN_INPUT)
	@for level in lane_slice control vdsp; do \
	  echo "own-views: $$level from $(call OWN_DATABASE,$$level)"; \
	  env LEVEL=$$level DATABASE=$(call OWN_DATABASE,$$level) OUT=$(OWN)/$(OWN_INPUT) WIRES=$(OWN_WIRES) \
	    openroad -threads 2 -no_init -exit scripts/own/level_views.tcl > $(OWN)/$(OWN_INPUT)/$$level.log 2>&1 \
	    || { tail -n 20 $(OWN)/$(OWN_INPUT)/$$level.log; exit 1; }; \
	done

# every check, each one run even when an earlier one fails
own-checks:
	@status=0; for check in own-reset-x own-scan-shift own-flat own-top-drop own-targets; do \
	  echo "== $$check"; $(OWN_MAKE) $$check || status=1; \
	done; \
	[ $$status = 0 ] && echo "own-checks: all passed" || { echo "own-checks: some failed"; exit 1; }

# The checks that the ECOs can change, on the ECO layouts and the top that carries them: scan
# shift through every chain of each ECO layout, and flat timing on the sign-off runs' views.
ECO_SCAN_LAYOUTS := lane_slice:build/lane_slice_eco_a control:build/control_eco_b
own-eco-checks:
	@status=0; for pair in $(ECO_SCAN_LAYOUTS); do \
	  level=$${pair%%:*}; layout=$${pair#*:}; \
	  python3 scripts/scan_shift.py $$level --db $$layout/6_final.odb --work $(OWN)/eco_ab/scan_shift/$$level \
	    || status=1; \
	done; \
	$(OWN_MAKE) own-flat OWN_INPUT=final OWN_REVISION=eco_ab || status=1; \
	exit $$status

# After the back end and the sign-off runs of every level, make signoff ends with these checks
# on the final products.
own-signoff:
	@status=0; $(OWN_MAKE) own-checks OWN_INPUT=final || status=1; \
	$(OWN_MAKE) own-eco-checks || status=1; \
	exit $$status
