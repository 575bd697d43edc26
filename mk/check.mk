CI_LOGS := $(BUILD)/ci
CI_SIGNOFF := $(BUILD)/ci/signoff

# checks of a landing, each run to the end so that every failure is listed
CI_STEPS := \
  function-top \
  function-tile \
  function-top-150 \
  function-tile-150 \
  place-tile \
  eq-tile-placed \
  early-tile \
  check-floorplan-tile \
  test-check-floorplan-tile \
  synth-top \
  early-top \
  place-top \
  check-floorplan-top \
  test-check-floorplan-top \
  proof \
  proof-trees \
  proof-trees-fail \
  hold-compare \
  hold-compare-fail \
  test-sim-tile \
  test-sim-digits \
  test-power-split \
  test-power-own \
  products \
  products-fail \
  sim-tile-taps \
  sim-tile-taps-fail

.PHONY: ci function-top function-tile function-top-150 function-tile-150 early-top

ci:
	@mkdir -p $(CI_LOGS)
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step >$(CI_LOGS)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; failures="$$failures $$step"; \
	    tail -n 30 $(CI_LOGS)/$$step.log; \
	  fi; \
	  echo "ci: $$step $$result ($$(($$(date +%s) - start)) s)"; \
	done; \
	if [ -n "$$failures" ]; then echo "ci: failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# lock, design, bench, coverage and mutants of each level
CI_FUNCTION := lock,design,bench,coverage,mutants

function-top:
	signoff run signoff/kdp_top.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_SIGNOFF)/kdp_top.function

function-tile:
	signoff run signoff/kdp_tile.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_SIGNOFF)/kdp_tile.function

# the 150 MHz grade's design and bench; coverage and mutants stay with the
# 135 MHz configurations, which simulate the same RTL. These configurations
# read the design files that make writes into the build folder
CI_FUNCTION_150 := lock,design,bench

function-top-150 function-tile-150: SIGNOFF_DEFINES = -D build=$(BUILD)

function-top-150: $(GRADE_TOP_DESIGN)
	signoff run signoff/kdp_top_150.toml $(SIGNOFF_DEFINES) --only $(CI_FUNCTION_150) -j $(THREADS) \
	  --out $(CI_SIGNOFF)/kdp_top_150.function

function-tile-150: $(GRADE_TILE_DESIGN)
	signoff run signoff/kdp_tile_150.toml $(SIGNOFF_DEFINES) --only $(CI_FUNCTION_150) -j $(THREADS) \
	  --out $(CI_SIGNOFF)/kdp_tile_150.function

# constraints of the top on its synthesized netlist, at the faster grade
early-top: $(BUILD)/synth/kdp_top/kdp_top.v $(GRADE_TOP_DESIGN)
	signoff run signoff/kdp_top_150.toml -D build=$(BUILD) --early $< --out $(CI_SIGNOFF)/kdp_top_150.early
