FORMAL_BUILD := $(BUILD)/formal
FORMAL_RTL_DIR := rtl
FORMAL_RTL := $(sort $(wildcard $(FORMAL_RTL_DIR)/*.v))
FORMAL_MODELS := $(sort $(wildcard formal/models/*.v))
FORMAL_LIST := $(FORMAL_BUILD)/step/kdp_registers.svh
FORMAL_BROKEN := $(FORMAL_BUILD)/broken

# $(call formal_run,TASK,FOLDER,LIST,RTL_FOLDER) runs one task of
# hold_step.sby on the RTL of a folder; sby runs in formal/, so every path
# it is given is absolute
formal_run = cd formal && KDP_FORMAL_LIST=$(abspath $(3)) \
  KDP_FORMAL_SOURCES="$(addprefix $(abspath $(4))/,$(notdir $(FORMAL_RTL))) $(abspath $(FORMAL_MODELS))" \
  sby -f -d $(abspath $(2)) hold_step.sby $(1)

# $(call formal_list,LIST,RTL_FOLDER)
formal_list = rm -rf $(dir $(1)) && tclsh formal/kdp_registers.tcl $(1) \
  $(addprefix $(2)/,$(notdir $(FORMAL_RTL))) $(FORMAL_MODELS)

# $(call formal_copy,FOLDER) copies rtl/ for a broken variant
formal_copy = rm -rf $(1) && mkdir -p $(1)/rtl && cp $(FORMAL_RTL) $(1)/rtl/

# the broken variants' edits, each checked to have matched
FORMAL_TURN_DELAY_EDIT := /kdp_turn_delay u_turn_delay/,/);/s/(hold_q)/(~advance)/
FORMAL_PRODUCT_GATE_EDIT := /kdp_clock_gate u_product_gate/,/);/s/(~hold)/(~hold | tap_write)/
FORMAL_WORD_GATE_EDIT := /kdp_clock_gate u_gate2/,/);/s/(~hold_q | ~word_on\[2\])/(~hold_q)/
FORMAL_TAP_BUS_EDIT := s/if (|tap_strobe\[1:0\]) begin/if (|tap_strobe[1:0] | 1) begin/
FORMAL_PAYLOAD_EDIT := s/if (feeder_write)/if (feeder_write | 1)/

# the line of the property that a word that is off loads zeros, which the
# word-gate variant must fail
FORMAL_OFF_WORD_LINE = $(shell grep -n 'assert (dac_words\[segment\] == 40.d0)' formal/kdp_hold_step.sv | cut -d: -f1)

# the line of the property that a group's tap fields keep their value
# between its tap writes, which the tap-bus variant must fail
FORMAL_TAP_KEEP_LINE = $(shell grep -n '== group_tap_fields_before' formal/kdp_hold_step.sv | cut -d: -f1)

# the line of the property that the feeders' payload keeps its value
# between their writes, which the payload variant must fail
FORMAL_PAYLOAD_KEEP_LINE = $(shell grep -n '== word_before' formal/kdp_hold_step.sv | cut -d: -f1)

.PHONY: proof proof-fail formal-list

formal-list:
	$(call formal_list,$(FORMAL_LIST),$(FORMAL_RTL_DIR))

# passes only when the proof passes; a failure, time-out or error fails
proof: formal-list
	$(call formal_run,proof,$(FORMAL_BUILD)/hold_step_proof,$(FORMAL_LIST),$(FORMAL_RTL_DIR))
	grep -q '^PASS' $(FORMAL_BUILD)/hold_step_proof/status
	@echo "PROOF PASS"

# broken variants: the turn delay takes its enable from the port stage
# instead of hold_q, the equalizer's row registers also load at the
# held edge of a tap write, DAC word 2's gate is enabled by ~hold_q
# alone, so that a disabled segment keeps its word through a hold, group
# 0's tap fields load at every edge, and so does the feeders' payload;
# passes only when each check is seen to fail
proof-fail:
	$(call formal_copy,$(FORMAL_BROKEN)/turn_delay)
	sed -i '$(FORMAL_TURN_DELAY_EDIT)' $(FORMAL_BROKEN)/turn_delay/rtl/kdp_top.v
	grep -q '(~advance)' $(FORMAL_BROKEN)/turn_delay/rtl/kdp_top.v
	if $(call formal_list,$(FORMAL_BROKEN)/turn_delay/list/kdp_registers.svh,$(FORMAL_BROKEN)/turn_delay/rtl) \
	  2>$(FORMAL_BROKEN)/turn_delay/list.log; then echo "proof-fail: the register list passed"; exit 1; fi
	cat $(FORMAL_BROKEN)/turn_delay/list.log
	grep -q 'reaches u_turn_delay' $(FORMAL_BROKEN)/turn_delay/list.log
	$(call formal_copy,$(FORMAL_BROKEN)/product_gate)
	sed -i '$(FORMAL_PRODUCT_GATE_EDIT)' $(FORMAL_BROKEN)/product_gate/rtl/kdp_tile_fir.v
	grep -q '(~hold | tap_write)' $(FORMAL_BROKEN)/product_gate/rtl/kdp_tile_fir.v
	$(call formal_list,$(FORMAL_BROKEN)/product_gate/list/kdp_registers.svh,$(FORMAL_BROKEN)/product_gate/rtl)
	$(call formal_run,broken,$(FORMAL_BROKEN)/product_gate/run,$(FORMAL_BROKEN)/product_gate/list/kdp_registers.svh,$(FORMAL_BROKEN)/product_gate/rtl)
	grep -q '^FAIL' $(FORMAL_BROKEN)/product_gate/run/status
	test -s $(FORMAL_BROKEN)/product_gate/run/engine_0/trace.vcd
	$(call formal_copy,$(FORMAL_BROKEN)/word_gate)
	sed -i '$(FORMAL_WORD_GATE_EDIT)' $(FORMAL_BROKEN)/word_gate/rtl/kdp_collector.v
	grep -q 'enable  (~hold_q),' $(FORMAL_BROKEN)/word_gate/rtl/kdp_collector.v
	$(call formal_list,$(FORMAL_BROKEN)/word_gate/list/kdp_registers.svh,$(FORMAL_BROKEN)/word_gate/rtl)
	$(call formal_run,broken,$(FORMAL_BROKEN)/word_gate/run,$(FORMAL_BROKEN)/word_gate/list/kdp_registers.svh,$(FORMAL_BROKEN)/word_gate/rtl)
	grep -q '^FAIL' $(FORMAL_BROKEN)/word_gate/run/status
	test -s $(FORMAL_BROKEN)/word_gate/run/engine_0/trace.vcd
	grep 'failed assertion' $(FORMAL_BROKEN)/word_gate/run/logfile.txt | grep 'kdp_hold_step.sv:$(FORMAL_OFF_WORD_LINE)\.'
	$(call formal_copy,$(FORMAL_BROKEN)/tap_bus)
	sed -i '$(FORMAL_TAP_BUS_EDIT)' $(FORMAL_BROKEN)/tap_bus/rtl/kdp_top.v
	grep -q 'tap_strobe\[1:0\] | 1)' $(FORMAL_BROKEN)/tap_bus/rtl/kdp_top.v
	$(call formal_list,$(FORMAL_BROKEN)/tap_bus/list/kdp_registers.svh,$(FORMAL_BROKEN)/tap_bus/rtl)
	$(call formal_run,broken,$(FORMAL_BROKEN)/tap_bus/run,$(FORMAL_BROKEN)/tap_bus/list/kdp_registers.svh,$(FORMAL_BROKEN)/tap_bus/rtl)
	grep -q '^FAIL' $(FORMAL_BROKEN)/tap_bus/run/status
	test -s $(FORMAL_BROKEN)/tap_bus/run/engine_0/trace.vcd
	grep 'failed assertion' $(FORMAL_BROKEN)/tap_bus/run/logfile.txt | grep 'kdp_hold_step.sv:$(FORMAL_TAP_KEEP_LINE)\.'
	$(call formal_copy,$(FORMAL_BROKEN)/payload)
	sed -i '$(FORMAL_PAYLOAD_EDIT)' $(FORMAL_BROKEN)/payload/rtl/kdp_stream_rx.v
	grep -q 'feeder_write | 1)' $(FORMAL_BROKEN)/payload/rtl/kdp_stream_rx.v
	$(call formal_list,$(FORMAL_BROKEN)/payload/list/kdp_registers.svh,$(FORMAL_BROKEN)/payload/rtl)
	$(call formal_run,broken,$(FORMAL_BROKEN)/payload/run,$(FORMAL_BROKEN)/payload/list/kdp_registers.svh,$(FORMAL_BROKEN)/payload/rtl)
	grep -q '^FAIL' $(FORMAL_BROKEN)/payload/run/status
	test -s $(FORMAL_BROKEN)/payload/run/engine_0/trace.vcd
	grep 'failed assertion' $(FORMAL_BROKEN)/payload/run/logfile.txt | grep 'kdp_hold_step.sv:$(FORMAL_PAYLOAD_KEEP_LINE)\.'
	@echo "PROOF FAIL SEEN"

# compressor trees: the column proof of every tree with its rows free, and
# every sum's constant row and unread bits, in the matrix and in the
# equalizer at EQ_TAPS 2, 3 and 4
TREES := $(FORMAL_BUILD)/trees
TREES_BROKEN := $(FORMAL_BUILD)/trees_broken
TREE_TASKS := tree_matrix tree_taps2 tree_taps3 tree_taps4 rows_matrix rows_taps2 rows_taps3 rows_taps4
TREE_CASES := $(sort $(wildcard tests/cases/trees/*.patch))

# $(call trees_run,PREFIX,RTL_FOLDER,TASKS) runs tasks of trees.sby side by
# side, each in the folder PREFIX_TASK
trees_run = (cd formal && KDP_FORMAL_SOURCES="$(addprefix $(abspath $(2))/,$(notdir $(FORMAL_RTL))) $(abspath $(FORMAL_MODELS))" \
  sby -f -j $(THREADS) --prefix $(abspath $(1)) trees.sby $(3))

# $(call trees_result,PREFIX,TASK) prints the task's status, or ERROR where
# it wrote none
trees_result = result=$$(cut -d ' ' -f 1 $(1)_$(2)/status 2>/dev/null); echo "$${result:-ERROR}"

.PHONY: proof-trees proof-trees-fail

# passes only when every task passes; a failure, time-out or error fails
proof-trees:
	@rm -rf $(TREES) && mkdir -p $(TREES)
	@$(call trees_run,$(TREES)/run,rtl,$(TREE_TASKS)) >$(TREES)/sby.log 2>&1 || true
	@status=0; \
	for task in $(TREE_TASKS); do \
	  result=$$($(call trees_result,$(TREES)/run,$$task)); \
	  echo "$$task: $$result, $$(grep -o 'Elapsed clock time.*' $(TREES)/run_$$task/logfile.txt 2>/dev/null)"; \
	  test "$$result" = PASS || status=1; \
	done; \
	exit $$status
	@echo "PROOF TREES PASS"

# $(call trees_case_run,FOLDER,TASK) runs one task on the copy of rtl/ in
# FOLDER, as a command for xargs, which gives the folder and task as $0 and $1
trees_case_run = cd formal && KDP_FORMAL_SOURCES="$$(for file in $(notdir $(FORMAL_RTL)); do printf "%s " $(1)/rtl/$$file; done) \
  $(abspath $(FORMAL_MODELS))" sby -f -d $(1)/run_$(2) trees.sby $(2) >$(1)/sby_$(2).log 2>&1

# broken variants, each a patch on rtl/ with a fails: line naming the tasks
# that must fail; every task of the same kind runs, THREADS at a time, and
# a named task passes only when it fails with a trace on an assertion of
# its own checker
proof-trees-fail:
	@rm -rf $(TREES_BROKEN) && mkdir -p $(TREES_BROKEN)
	@test -n "$(TREE_CASES)" || { echo "proof-trees-fail: no variants"; exit 1; }
	@status=0; runs=$(TREES_BROKEN)/runs.txt; : >$$runs; \
	for case in $(TREE_CASES); do \
	  name=$$(basename $$case .patch); folder=$(abspath $(TREES_BROKEN))/$$name; \
	  mkdir -p $$folder && cp -r rtl $$folder/; \
	  if ! patch -d $$folder -p1 -F0 -N --no-backup-if-mismatch -r - <$$case >$$folder/patch.log 2>&1; then \
	    cat $$folder/patch.log; echo "MISS $$name: does not apply to rtl/"; status=1; continue; fi; \
	  if grep -E -i 'offset|fuzz' $$folder/patch.log; then \
	    echo "MISS $$name: applies only with an offset or fuzz"; status=1; continue; fi; \
	  expected=$$(sed -n 's/^fails: //p' $$case); \
	  test -n "$$expected" || { echo "MISS $$name: no fails: line"; status=1; continue; }; \
	  for named in $$expected; do \
	    case " $(TREE_TASKS) " in *" $$named "*) ;; *) echo "MISS $$name: no task $$named"; status=1;; esac; \
	  done; \
	  for task in $(TREE_TASKS); do \
	    for named in $$expected; do \
	      if [ "$${task%%_*}" = "$${named%%_*}" ]; then echo "$$folder $$task $$expected" >>$$runs; break; fi; \
	    done; \
	  done; \
	done; \
	cut -d ' ' -f 1,2 $$runs | xargs -P $(THREADS) -L 1 $(SHELL) -c '$(call trees_case_run,$$0,$$1)' || true; \
	while read -r folder task expected; do \
	  name=$$(basename $$folder); \
	  result=$$($(call trees_result,$$folder/run,$$task)); \
	  case $$task in tree_*) checker=kdp_compressor_columns.sv;; *) checker=kdp_product_sum_rows.sv;; esac; \
	  line=$$(grep -m 1 -o "Assert failed in .*$$checker:[0-9.-]*" $$folder/run_$$task/logfile.txt 2>/dev/null); \
	  case " $$expected " in \
	    *" $$task "*) if [ "$$result" = FAIL ] && [ -n "$$line" ] && ls $$folder/run_$$task/engine_0/*.vcd >/dev/null 2>&1; then \
	        echo "CAUGHT $$name $$task: $$line"; \
	      else echo "MISS $$name $$task: $$result, see $$folder/run_$$task/logfile.txt"; status=1; fi;; \
	    *) echo "other $$name $$task: $$result";; \
	  esac; \
	done <$$runs; \
	exit $$status
	@echo "PROOF TREES FAIL SEEN"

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
	@sed -i '$(FORMAL_TURN_DELAY_EDIT)' $(HOLD_COMPARE_BROKEN)/rtl/kdp_top.v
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
