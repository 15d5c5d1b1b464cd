# ECOs: patched copies of the frozen sources, and their benches

ECO ?= a
ECO_BUILD := build/eco_$(ECO)
ECO_SOURCE := $(ECO_BUILD)/source

# bench runs that each ECO adds or extends, and the unit bench that covers its change
ECO_RUNS_a := isa
ECO_RUNS_b := gload
ECO_UNIT_a := cd $(ECO_SOURCE) && python3 tests/unit/lane_slice/run_fma.py --count 20000 --saturate
ECO_UNIT_b := sh $(ECO_SOURCE)/tests/unit/control/run.sh

# the frozen RTL, for the runs that must tell it from the ECO's
ECO_FROZEN_RTL := $(CURDIR)/rtl/vdsp_pkg.sv $(foreach folder,lib lane_slice control top,\
  $(sort $(wildcard $(CURDIR)/rtl/$(folder)/*.sv))) $(CURDIR)/tests/models/fakeram_256x64.v \
  $(CURDIR)/tests/models/fakeram_256x128.v

.PHONY: eco-source eco-bench eco-unit eco-frozen

# Copy the sources, apply eco/$(ECO)/*.patch and write the cases. An ECO with a layout also gets a
# design description that names the copy's files from the project's root, for its sign-off.
eco-source:
	sh eco/apply.sh $(ECO) $(ECO_SOURCE)
	$(if $(ECO_LEVEL),python3 eco/design.py $(ECO_SOURCE) designs/$(ECO_LEVEL).json $(ECO_DESIGN))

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

# A layout ECO runs a script on the level's final database, which stays as the flow built it. The
# start is not a prerequisite, so that no make run here rebuilds the level.
ECO_LEVEL_a := lane_slice
ECO_LEVEL_b := control
ECO_LEVEL := $(ECO_LEVEL_$(ECO))
ECO_START ?= build/$(ECO_LEVEL)/6_final.odb
ECO_OUT ?= build/$(ECO_LEVEL)_eco_$(ECO)
ECO_DESIGN := $(ECO_BUILD)/$(ECO_LEVEL).json

# The router's result depends on its thread count, so each ECO keeps the one at which it was routed.
ECO_THREADS_a := 4
ECO_THREADS_b := 2
ECO_THREADS := $(ECO_THREADS_$(ECO))

# The registers of the load count and the count that they give, for the net match. In the final
# netlist flight_now[2] must stand on one net, whose loads outside flight's own next state move
# to the new limit. After the ECO the new limit must stand on one net with only those loads, and
# flight_now[2] may feed nothing else but flight's next state and the new limit.
ECO_MATCH_b := --register 'flight0=u_load_count.flight[0]$$_SDFF_PP0_' \
  --register 'flight1=u_load_count.flight[1]$$_SDFF_PP0_' \
  --register 'flight2=u_load_count.flight[2]$$_SDFF_PP0_' \
  --register 'pushed=u_load_count.pushed$$_SDFF_PP0_' \
  --register 'delivered=u_load_count.delivered_before$$_SDFF_PP0_' \
  --define 'now=(flight0 + 2 * flight1 + 4 * flight2 + pushed - delivered) & 7' \
  --next-state flight0,flight1,flight2
ECO_FIND_b := --find 'limit=now >> 2 & 1' --look 'low=now & 1' --look 'high=now >> 1 & 1' \
  --look 'pair=now & 3 == 3' --absent 'new_limit=now >= 3' --loads limit=split
ECO_RESULT_b := --find 'new_limit=now >= 3' --loads new_limit=use --find 'limit=now >> 2 & 1' \
  --stop new_limit --loads limit=next

# The registers of each lane's forward and operand flags. The forward must stand on one net, and
# the frozen infinity flag on the net that c_inf_next takes while it is set. After the ECO, c_inf
# must drop that flag for a forwarded saturated sum, and result bit 9 must be set and bit 10
# cleared on saturation; the equivalence check covers the other bits.
ECO_MATCH_a := --each 'LANE=0,1,2,3,4,5' --each 'NINE=9,25,41,57,73,89' --each 'TEN=10,26,42,58,74,90' \
  --register 'op0=g_lane[{LANE}].u_fma.op_captured[0]$$_DFFE_PP_' \
  --register 'op1=g_lane[{LANE}].u_fma.op_captured[1]$$_DFFE_PP_' \
  --register 'op3=g_lane[{LANE}].u_fma.op_captured[3]$$_DFFE_PP_' \
  --register 'write0=g_lane[{LANE}].u_fma.accumulator_write[0]$$_DFFE_PP_' \
  --register 'write1=g_lane[{LANE}].u_fma.accumulator_write[1]$$_DFFE_PP_' \
  --register 'write2=g_lane[{LANE}].u_fma.accumulator_write[2]$$_DFFE_PP_' \
  --register 'write3=g_lane[{LANE}].u_fma.accumulator_write[3]$$_DFFE_PP_' \
  --register 'product_inf=g_lane[{LANE}].u_fma.product_inf$$_DFFE_PP_' \
  --register 'product_nan=g_lane[{LANE}].u_fma.product_nan$$_DFFE_PP_' \
  --register 'c_inf=g_lane[{LANE}].u_fma.u_accumulate.c_inf$$_DFFE_PP_' \
  --register 'c_nan=g_lane[{LANE}].u_fma.u_accumulate.c_nan$$_DFFE_PP_' \
  --net 'enable=g_lane[{LANE}].u_fma.u_accumulate.enable' \
  --define 'slot=op0 + 2 * op1' \
  --define 'written=write0 * (slot == 0) + write1 * (slot == 1) + write2 * (slot == 2) + write3 * (slot == 3)' \
  --define 'forwarding=enable & (1 - op3) & written' \
  --define 'finite=(1 - product_inf) & (1 - product_nan) & (1 - c_inf) & (1 - c_nan)' \
  --find 'forward=forwarding' --taken 'inf=g_lane[{LANE}].u_fma.u_accumulate.c_inf_next@forward'
ECO_FIND_a := --register 'product_big=g_lane[{LANE}].u_fma.product_big$$_DFFE_PP_' \
  --register 'p_sign=g_lane[{LANE}].u_fma.u_accumulate.p_sign$$_DFFE_PP_'
ECO_RESULT_a := --net 'c_inf_next=g_lane[{LANE}].u_fma.u_accumulate.c_inf_next' \
  --net 'result9=g_lane[{LANE}].u_fma.u_accumulate.result_next[9]' \
  --net 'result10=g_lane[{LANE}].u_fma.u_accumulate.result_next[10]' \
  --next 'c_inf=c_inf_next & (1 - forwarding * inf * finite)' \
  --next 'fma_result[{NINE}]$$_DFFE_PP_=result9 | inf & finite' \
  --next 'fma_result[{TEN}]$$_DFFE_PP_=result10 & (1 - inf * finite)'

.PHONY: eco-match eco-layout eco-result

# find the nets that the ECO takes from, in the start's netlist
eco-match: build/kit/copied
	@test -n "$(ECO_LEVEL)" || { echo "eco $(ECO): no layout ECO of that name"; exit 1; }
	@test -f $(ECO_START) || { echo "eco $(ECO): no start database $(ECO_START)"; exit 1; }
	@test -f $(basename $(ECO_START)).v -a -f $(basename $(ECO_START)).spef || \
	  { echo "eco $(ECO): the start needs its netlist and SPEF beside it"; exit 1; }
	@mkdir -p $(ECO_OUT)
	python3 scripts/eco_match.py $(basename $(ECO_START)).v --kit build/kit $(ECO_MATCH_$(ECO)) \
	  $(ECO_FIND_$(ECO)) --tcl $(ECO_OUT)/match.tcl

# The layout reruns when the start's database, netlist or SPEF, or a script that it reads, changes
# content. The start is read as a file here, not made.
ECO_LAYOUT_INPUTS = $(ECO_START) $(basename $(ECO_START)).v $(basename $(ECO_START)).spef eco/eco.mk \
  eco/$(ECO)/layout.tcl eco/common.tcl $(wildcard eco/$(ECO)/swap.tcl) flow/common/flavours.tcl scripts/eco_match.py scripts/netlist_text.py flow/common/kit.tcl flow/common/open.tcl \
  flow/common/checks.tcl flow/common/report.tcl flow/common/extract.tcl flow/common/netlist.tcl \
  flow/common/routing.tcl flow/common/reroute.tcl flow/common/gds.py flow/$(ECO_LEVEL)/setup.tcl \
  flow/$(ECO_LEVEL)/route.tcl constraints/budgets.tcl constraints/$(ECO_LEVEL)/func.sdc /opt/signoff/sdc.tcl
$(ECO_OUT)/layout.key: FORCE
	@test -n "$(ECO_LEVEL)" || { echo "eco $(ECO): no layout ECO of that name"; exit 1; }
	@test -f $(ECO_START) || { echo "eco $(ECO): no start database $(ECO_START)"; exit 1; }
	@mkdir -p $(ECO_OUT)
	@$(KEY) $@ $(ECO_LAYOUT_INPUTS)

# The layout ECO and its GDS. A layout script whose detailed route stops on a pin without an
# access point names the pin's cell in eco_stopped.txt, and a new session of it (ECO_RETRY) routes
# again with the wires off around every such cell, as long as each attempt names a new one.
# Only ECO A's script starts a new session from its saved routing start; ECO B's would repeat its
# first, so it gets no further attempt.
ECO_ATTEMPTS_a := 1 2 3 4
ECO_ATTEMPTS_b :=
ECO_SESSION = LEVEL=$(ECO_LEVEL) ECO_START=$(ECO_START) ECO_OUT=$(ECO_OUT) ECO_MATCH=$(ECO_OUT)/match.tcl
$(ECO_OUT)/6_final.gds: $(ECO_OUT)/layout.key build/kit/copied
	@$(MAKE) --no-print-directory eco-match
	@rm -f $(ECO_OUT)/eco_stopped.txt
	@$(ECO_SESSION) $(RUN) $(ECO_OUT)/layout.log -- openroad -threads $(ECO_THREADS) -no_init -exit \
	  eco/$(ECO)/layout.tcl || { \
	for attempt in $(ECO_ATTEMPTS_$(ECO)); do \
	  stopped=$$(cat $(ECO_OUT)/eco_stopped.txt 2>/dev/null | wc -l); \
	  [ $$stopped -ge $$attempt ] || exit 1; \
	  $(ECO_SESSION) ECO_RETRY=$$attempt $(RUN) $(ECO_OUT)/layout_retry_$$attempt.log -- \
	    openroad -threads $(ECO_THREADS) -no_init -exit eco/$(ECO)/layout.tcl && exit 0; \
	done; exit 1; }
	@$(if $(wildcard eco/$(ECO)/swap.tcl),$(ECO_SESSION) $(RUN) $(ECO_OUT)/swap.log -- \
	  openroad -threads $(ECO_THREADS) -no_init -exit eco/$(ECO)/swap.tcl)
	@$(RUN) $(ECO_OUT)/gds.log -- $(PYTHON_EXE) flow/common/gds.py --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--cells $(gds)) \
	  --allow-empty 'fakeram_.*' --top $(ECO_LEVEL) $(ECO_OUT)/6_final.def $@

# the layout, and the match on its netlist
eco-layout: $(ECO_OUT)/6_final.gds
	@$(MAKE) --no-print-directory eco-result

# the new limit in the ECO's netlist
eco-result: build/kit/copied
	python3 scripts/eco_match.py $(ECO_OUT)/6_final.v --kit build/kit $(ECO_MATCH_$(ECO)) $(ECO_RESULT_$(ECO))

# The patched copy is synthesized in its own folder, as the level's flow does it. Its build
# folder lies beside the copy, so that a new copy keeps the synthesis.
ECO_SYNTH := $(ECO_BUILD)/build/$(ECO_LEVEL)/1_synth.v
ECO_SIGNOFF := build/signoff/$(ECO_LEVEL)_eco_$(ECO)

.PHONY: eco-synth eco-signoff

# synthesis of the patched RTL, which the layout is proved equal to
eco-synth: eco-source
	@test -n "$(ECO_LEVEL)" || { echo "eco $(ECO): no layout ECO of that name"; exit 1; }
	$(MAKE) -C $(ECO_SOURCE) --no-print-directory LEVEL=$(ECO_LEVEL) synth
	@test -f $(ECO_SYNTH) || { echo "eco $(ECO): no netlist $(ECO_SYNTH)"; exit 1; }

# Sign-off of the ECO's layout against its own configuration. It reads the copy, so no other
# target of this ECO may run beside it: eco-source starts each copy afresh.
eco-signoff: eco-synth $(ECO_OUT)/6_final.gds
	@mkdir -p build/signoff
	signoff run signoff/$(ECO_LEVEL)_eco_$(ECO).toml -j 3 $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)
