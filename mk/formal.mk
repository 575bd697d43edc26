FORMAL_BUILD := $(BUILD)/formal
FORMAL_RTL := $(sort $(wildcard rtl/*.v))
FORMAL_MODELS := $(sort $(wildcard formal/models/*.v))

# hold_step.sby reads the register list and the broken equalizer from these
# paths
FORMAL_LIST := build/formal/step/kdp_registers.svh
FORMAL_BROKEN := build/formal/broken

.PHONY: proof proof-fail formal-list

formal-list:
	tclsh formal/kdp_registers.tcl $(FORMAL_LIST) $(FORMAL_RTL) $(FORMAL_MODELS)

# passes only when the proof passes; a failure, time-out or error fails
proof: formal-list
	cd formal && sby -f -d ../$(FORMAL_BUILD)/hold_step_proof hold_step.sby proof
	grep -q '^PASS' $(FORMAL_BUILD)/hold_step_proof/status
	@echo "PROOF PASS"

# broken variants: the turn delay takes its enable from the port stage
# instead of hold_q, and the equalizer's product registers also load at the
# held edge of a tap write; passes only when both checks are seen to fail
proof-fail: formal-list
	rm -rf $(FORMAL_BROKEN)
	mkdir -p $(FORMAL_BROKEN)/rtl
	cp $(FORMAL_RTL) $(FORMAL_BROKEN)/rtl/
	sed -i '/kdp_turn_delay u_turn_delay/,/);/s/(hold_q)/(~advance)/' $(FORMAL_BROKEN)/rtl/kdp_top.v
	grep -q '(~advance)' $(FORMAL_BROKEN)/rtl/kdp_top.v
	! tclsh formal/kdp_registers.tcl $(FORMAL_BROKEN)/list/kdp_registers.svh \
	  $(FORMAL_BROKEN)/rtl/*.v $(FORMAL_MODELS) 2>$(FORMAL_BROKEN)/list.log
	cat $(FORMAL_BROKEN)/list.log
	grep -q 'reaches u_turn_delay' $(FORMAL_BROKEN)/list.log
	sed '/kdp_clock_gate u_product_gate/,/);/s/(~hold)/(~hold | tap_write)/' rtl/kdp_tile_fir.v >$(FORMAL_BROKEN)/kdp_tile_fir.v
	grep -q '(~hold | tap_write)' $(FORMAL_BROKEN)/kdp_tile_fir.v
	cd formal && sby -f -d ../$(FORMAL_BUILD)/hold_step_broken hold_step.sby broken
	grep -q '^FAIL' $(FORMAL_BUILD)/hold_step_broken/status
	test -s $(FORMAL_BUILD)/hold_step_broken/engine_0/trace.vcd
	@echo "PROOF FAIL SEEN"

# two copies of kdp_top on one stream, one of them with hold patterns
HOLD_COMPARE := $(FORMAL_BUILD)/hold_compare
HOLD_COMPARE_BROKEN := $(FORMAL_BUILD)/hold_compare_broken
HOLD_COMPARE_SEEDS := 1 2 3 4
HOLD_COMPARE_SECONDS := 120
HOLD_COMPARE_RTL := $(call sim_design," ".join(design["files"]))

# $(call hold_compare_list,FOLDER,RTL_FOLDER)
hold_compare_list = mkdir -p $(1) && { echo '+define+FUNCTIONAL'; echo '-timescale 1ns/1ps'; \
  for file in $(SIM_MODELS) $(patsubst rtl/%,$(2)/%,$(HOLD_COMPARE_RTL)) tb/kdp_hold_compare_tb.sv; do \
  echo "$$file"; done; } >$(1)/files.f

# $(call hold_compare_run,FOLDER,SEED)
hold_compare_run = timeout $(HOLD_COMPARE_SECONDS) \
  $(call sim_run,$(1)/files.f,kdp_hold_compare_tb,+seed=$(2) +period_ns=$(SIM_PERIOD_NS),$(2))

.PHONY: hold-compare hold-compare-fail

# passes only when every seed ends with BENCH PASS; a crash, time-out or
# missing verdict fails
hold-compare:
	@$(call hold_compare_list,$(HOLD_COMPARE),rtl)
	@status=0; \
	for seed in $(HOLD_COMPARE_SEEDS); do \
	  $(call sim_verdict,seed $$seed,$(HOLD_COMPARE)/seed$$seed.log,$(call hold_compare_run,$(HOLD_COMPARE),$$seed)); \
	  grep '^run ' $(HOLD_COMPARE)/seed$$seed.log || true; \
	done; \
	exit $$status
	@echo "HOLD COMPARE PASS"

# the proof's broken variant, the turn delay enabled from the port stage
# instead of hold_q; passes only when every seed runs to its end and fails
# on a sample set that differs between the copies
hold-compare-fail:
	@rm -rf $(HOLD_COMPARE_BROKEN)
	@mkdir -p $(HOLD_COMPARE_BROKEN)/rtl
	@cp $(FORMAL_RTL) $(HOLD_COMPARE_BROKEN)/rtl/
	@sed -i '/kdp_turn_delay u_turn_delay/,/);/s/(hold_q)/(~advance)/' $(HOLD_COMPARE_BROKEN)/rtl/kdp_top.v
	@grep -q '(~advance)' $(HOLD_COMPARE_BROKEN)/rtl/kdp_top.v
	@$(call hold_compare_list,$(HOLD_COMPARE_BROKEN),$(HOLD_COMPARE_BROKEN)/rtl)
	@status=0; \
	for seed in $(HOLD_COMPARE_SEEDS); do \
	  log=$(HOLD_COMPARE_BROKEN)/seed$$seed.log; \
	  if $(call hold_compare_run,$(HOLD_COMPARE_BROKEN),$$seed) >$$log 2>&1 && \
	    ! grep -q '^BENCH PASS' $$log && \
	    grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1 | grep -q '^BENCH FAIL hold_compare cycle [0-9]*: sample set [0-9]* differs'; then \
	    echo "FAILS AS EXPECTED seed $$seed: $$(grep '^BENCH FAIL' $$log)"; \
	  else echo "NOT SEEN seed $$seed: see $$log"; status=1; fi; \
	done; \
	exit $$status
	@echo "HOLD COMPARE FAIL SEEN"
