# Project checks: CI and sign-off

LEVELS := lane_slice control vdsp
SIGNOFF_CORES ?= 4

.PHONY: ci lock model bench ci-function ci-early-lane_slice ci-early-control ci-early-vdsp unit signoff \
  signoff-build-lane_slice signoff-build-control

# compare the locked limits
lock:
	signoff lock

# check the reference model and the generated cases
model:
	python3 -m model.fp16
	python3 -m model.selftest

# run the twelve bench runs on the RTL
bench:
	sh tb/run.sh

# run the unit benches of each partition
unit:
	python3 tests/unit/lane_slice/run_fma.py --count 20000
	python3 tests/unit/lane_slice/run_lanes.py
	python3 tests/unit/lane_slice/run_slice.py
	sh tests/unit/control/run.sh
	python3 tests/unit/top/run_tests.py

# design, bench, mutants and coverage at every level, side by side
ci-function:
	@mkdir -p build/ci
	@for level in $(LEVELS); do \
	  ( signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	      --out build/ci/$$level > build/ci/$$level.function.log 2>&1; \
	    echo $$? > build/ci/$$level.function.rc ) & \
	done; wait
	@status=0; for level in $(LEVELS); do \
	  echo "== $$level: design, bench, mutants and coverage"; tail -n 12 build/ci/$$level.function.log; \
	  [ "$$(cat build/ci/$$level.function.rc)" = 0 ] || status=1; \
	done; exit $$status

# constraints and taps before routing: the slice after global placement, and the synthesized control and top
ci-early-lane_slice:
	$(MAKE) --no-print-directory ci-place THREADS=8
	signoff run signoff/lane_slice.toml --early build/lane_slice/4_2_stitch.odb --out build/ci/lane_slice.early

ci-early-control:
	$(MAKE) --no-print-directory synth LEVEL=control
	signoff run signoff/control.toml --early build/control/1_synth.v --out build/ci/control.early

ci-early-vdsp:
	$(MAKE) --no-print-directory synth LEVEL=vdsp
	signoff run signoff/vdsp.toml --early build/vdsp/1_synth.v --out build/ci/vdsp.early

# Each ECO's patches apply and its cases pass the model's self-check, and the revision with both
# ECOs passes its design and bench checks at the top.
ci-eco:
	$(MAKE) --no-print-directory eco-source ECO=a
	$(MAKE) --no-print-directory eco-source ECO=b
	$(MAKE) --no-print-directory eco-top-source
	signoff run signoff/vdsp_eco_ab.toml -j 2 --only lock,design,bench --out build/ci/vdsp_eco_ab

# everything that runs on each landing, in five groups side by side
CI_GROUPS := ci-function ci-early-lane_slice ci-early-control ci-early-vdsp ci-eco
ci: lock model
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory build/kit/copied
	@for group in $(CI_GROUPS); do \
	  ( $(MAKE) --no-print-directory $$group > build/ci/$$group.log 2>&1; echo $$? > build/ci/$$group.rc ) & \
	done; wait
	@passed=0; failed=0; for group in $(CI_GROUPS); do \
	  echo "== $$group: exit $$(cat build/ci/$$group.rc)"; tail -n 30 build/ci/$$group.log; \
	  if [ "$$(cat build/ci/$$group.rc)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# Every level from its RTL to GDS, the whole sign-off of each, both ECOs with the top that
# carries them, and the project's own checks. It takes hours, so it runs outside CI, and each
# check runs even when an earlier one fails. The partitions are built side by side, as are their
# sign-off runs beside the top's build, at fixed thread counts that fill the machine's 15 cores,
# because a route repeats exactly only at the same count. The top's levels check reads the
# partitions' runs, and the ECO top's reads the ECO layouts' runs, so each top is signed off after
# them. SIGNOFF_FLAGS=--record records the sign-off runs.
SIGNOFF_FLAGS ?=
signoff-build-lane_slice:
	$(MAKE) --no-print-directory route LEVEL=lane_slice THREADS=8
signoff-build-control:
	$(MAKE) --no-print-directory route LEVEL=control THREADS=7
signoff-eco-a signoff-eco-b: signoff-eco-%:
	$(MAKE) --no-print-directory eco-signoff ECO=$* SIGNOFF_FLAGS=$(SIGNOFF_FLAGS)
signoff:
	@$(MAKE) --no-print-directory build/kit/copied
	$(MAKE) --no-print-directory -j 2 signoff-build-lane_slice signoff-build-control
	@mkdir -p build/signoff
	@status=0; \
	for level in lane_slice control; do \
	  ( signoff run signoff/$$level.toml -j 3 $(SIGNOFF_FLAGS) --out build/signoff/$$level \
	      > build/signoff/$$level.log 2>&1; echo $$? > build/signoff/$$level.rc ) & \
	done; \
	$(MAKE) --no-print-directory views BUILD_PARTITIONS=no TOP_THREADS=4 && \
	$(MAKE) --no-print-directory top-gds BUILD_PARTITIONS=no TOP_THREADS=8 || status=1; \
	wait; \
	signoff run signoff/vdsp.toml -j 9 $(SIGNOFF_FLAGS) --out build/signoff/vdsp > build/signoff/vdsp.log 2>&1; \
	echo $$? > build/signoff/vdsp.rc; \
	$(MAKE) --no-print-directory -j 2 signoff-eco-a signoff-eco-b > build/signoff/eco.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory eco-top-signoff SIGNOFF_FLAGS=$(SIGNOFF_FLAGS) > build/signoff/vdsp_eco_ab.log 2>&1; \
	echo $$? > build/signoff/vdsp_eco_ab.rc; \
	for run in $(LEVELS) vdsp_eco_ab; do \
	  echo "== signoff: $$run"; tail -n 3 build/signoff/$$run.log; \
	  [ "$$(cat build/signoff/$$run.rc)" = 0 ] || status=1; \
	done; \
	echo "== signoff: ECO A and ECO B"; grep -E "^SIGNOFF" build/signoff/eco.log || status=1; \
	$(MAKE) --no-print-directory own-signoff || status=1; \
	exit $$status
