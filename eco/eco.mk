# ECOs: patched copies of the frozen sources, and their benches

ECO ?= a
ECO_BUILD := build/eco_$(ECO)
ECO_SOURCE := $(ECO_BUILD)/source

# bench runs that each ECO adds, and the unit bench that covers its change
ECO_RUNS_a := saturate
ECO_RUNS_b := load_limit
ECO_UNIT_a := cd $(ECO_SOURCE) && python3 tests/unit/lane_slice/run_fma.py --count 20000 --saturate
ECO_UNIT_b := sh $(ECO_SOURCE)/tests/unit/control/run.sh

# the frozen RTL, for the runs that must tell it from the ECO's
ECO_FROZEN_RTL := $(CURDIR)/rtl/vdsp_pkg.sv $(foreach folder,lib lane_slice control top,\
  $(sort $(wildcard $(CURDIR)/rtl/$(folder)/*.sv))) $(CURDIR)/tests/models/fakeram_256x64.v \
  $(CURDIR)/tests/models/fakeram_256x128.v

.PHONY: eco-source eco-bench eco-unit eco-frozen

# copy the sources, apply eco/$(ECO)/*.patch and write the cases
eco-source:
	sh eco/apply.sh $(ECO) $(ECO_SOURCE)

# every bench run of the patched design.json on the patched RTL
eco-bench: eco-source
	BUILD=$(CURDIR)/$(ECO_BUILD)/bench sh $(ECO_SOURCE)/tb/run.sh

# the unit bench of the changed partition on the patched copy
eco-unit: eco-source
	$(ECO_UNIT_$(ECO))

# The ECO's own runs on the frozen RTL, each of which must fail. A build that fails counts as no run.
eco-frozen: eco-source
	@BUILD=$(CURDIR)/$(ECO_BUILD)/frozen RTL="$(ECO_FROZEN_RTL)" sh $(ECO_SOURCE)/tb/run.sh $(ECO_RUNS_$(ECO)) \
	  > $(ECO_BUILD)/frozen.log 2>&1 || true
	@cat $(ECO_BUILD)/frozen.log
	@status=0; \
	for run in $(ECO_RUNS_$(ECO)); do \
	  if grep -q -E "^$$run +FAIL" $(ECO_BUILD)/frozen.log; then \
	    echo "eco $(ECO): the frozen RTL fails $$run, as it must"; \
	  else \
	    echo "eco $(ECO): the frozen RTL does not fail $$run"; status=1; \
	  fi; \
	done; \
	exit $$status
