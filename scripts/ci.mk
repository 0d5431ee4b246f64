# make ci: the steps in lanes that run side by side

# Each lane runs its steps one after another, every step in a make of its own
# with -j1 and a log in build/ci. The 15 threads are split in columns of 8, 4
# and 3, and every lane has a share of one column. The layout holds all 8 of
# the first column up to the routed layout, and the lanes after it split them.
# A lane starts only when the lanes before it in its column have ended, and a
# step goes only into a lane at least as wide as the threads it uses, so no
# more than 15 threads are ever busy.
CI_LOGS := $(BUILD)/ci

# Every make of the layout reruns the recipes of the stages' hash files, so a
# check's make takes them as done (-o) and can't race the layout lane over
# them. It still rebuilds what it derives from a newer DEF. Only make views
# writes the copy of the routed layout in build/views, and the steps that read
# that copy run one after another in the lane after it, since each of their
# makes rehashes the copy.
CI_DONE := $(foreach stage,floorplan place cts route repair final,-o $(LAYOUT_DIR)/$(stage).sha)

# first column, 8 threads: layout
ci-layout-place += synth
ci-layout-place += floorplan
ci-layout-place += place

ci-layout-final += cts
ci-layout-final += route
ci-layout-final += routed-repair
ci-layout-final += final

# first column, 8 threads: route check
ci-route-checks += check-route
ci-route-checks += check-route-mutants

# first column, 4 threads: views and their checks, then the layout mutants
# four at a time
ci-views += views

ci-views-checks += check-liberty
ci-views-checks += check-liberty-bad
ci-views-checks += pair-timing
ci-views-checks += pair-timing-bad
ci-views-checks += m7-fill-timing
ci-views-checks += test-pins
ci-views-checks += check-layout-mutants

# first column, the other 4 threads: unit tests, and the scan shift with its
# two bad inputs (2 threads each)
ci-units += test-units
ci-units += test-scan
ci-units += test-scan-bad
ci-units += test-scan-gate-bad

# second column, 3 threads: sign-off's bench, tests without layout, and the
# proofs of the synthesized and placed netlists at three threads
ci-free-3 += signoff-bench
ci-free-3 += test-pair
ci-free-3 += test-fourstate
ci-free-3 += equiv
ci-free-3 += equiv-placed

# second column, the other thread: single-thread tests and checks
ci-free-1 += test-model
ci-free-1 += test-proofs
ci-free-1 += test-power

ci-placed-1 += check-floorplan
ci-placed-1 += check-floorplan-mutants
ci-placed-1 += check-clock-bad

ci-routed-1 += check-layout
ci-routed-1 += check-gates
ci-routed-1 += check-gates-bad

# third column, 3 threads: early sign-off on the placed layout
# The bench runs in signoff-bench, so the project's own runner of it
# (make test-bench) is left to the release runs.
ci-early += early

# third column, 3 threads: the routed netlist's equivalence at three threads,
# the clock tree check
ci-routed-3 += equiv-routed
ci-routed-3 += check-clock

CI_LANES := ci-layout-place ci-layout-final ci-route-checks ci-views ci-views-checks ci-units ci-free-3 \
  ci-free-1 ci-placed-1 ci-routed-1 ci-early ci-routed-3

# order
ci-layout-final: ci-layout-place
ci-route-checks: ci-layout-final
ci-views ci-units: ci-route-checks
ci-views-checks: ci-views
ci-placed-1: ci-free-1 ci-layout-place
ci-routed-1: ci-placed-1 ci-layout-final
ci-early: ci-layout-place
ci-routed-3: ci-early ci-layout-final

ci-layout-place ci-layout-final: CI_DONE :=

# threads of the steps in a lane, where a step's own default differs
ci-views-checks: private CI_VARS := MUTANT_JOBS=4
ci-free-3 ci-routed-3: private CI_VARS := SYNTH_THREADS=3

# A lane stops at its first failure. The logs of failed steps are printed at
# the end, when no lane writes any more.
.PHONY: ci $(CI_LANES)
$(CI_LANES):
	@mkdir -p $(CI_LOGS); for step in $($@); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j1 $(CI_DONE) $(CI_VARS) $$step > $(CI_LOGS)/$$step.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -ne 0 ]; then echo "failed $$seconds s" > $(CI_LOGS)/$$step.result; \
	    echo "ci: $$step FAILED after $$seconds s ($@)"; exit 1; fi; \
	  echo "passed $$seconds s" > $(CI_LOGS)/$$step.result; echo "ci: $$step passed in $$seconds s ($@)"; \
	done

CI_STEPS = $(foreach lane,$(CI_LANES),$($(lane)))

ci:
	@rm -rf $(CI_LOGS)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory --keep-going -j $(words $(CI_LANES)) $(CI_LANES) || status=1; \
	passed=0; failed=0; missing=; \
	for step in $(CI_STEPS); do \
	  case "$$(cat $(CI_LOGS)/$$step.result 2>/dev/null)" in \
	    passed*) passed=$$((passed + 1)) ;; \
	    failed*) failed=$$((failed + 1)); echo "== $$step, end of $(CI_LOGS)/$$step.log"; \
	      tail -n 40 $(CI_LOGS)/$$step.log ;; \
	    *) missing="$$missing $$step" ;; \
	  esac; \
	done; \
	if [ -n "$$missing" ]; then echo "ci: not run:$$missing"; status=1; fi; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	exit $$status
