# release 1.3: the segment enable, as a patch on a copy of release 1.2's sources
ECO_DIR := $(BUILD)/eco
ECO_PATCH := eco/segment_enable.patch
ECO_CONFIG := signoff/kdp_top_eco.toml
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_STAMP := $(ECO_DIR)/patched.stamp
ECO_SIGNOFF := $(BUILD)/signoff/kdp_top_eco_bench

# the base's RTL and bench, as design.json names them
ECO_BASE_SOURCES := $(SIM_SOURCES)

# the bench takes twelve runs at most, so six runs of the base give way to the
# six enable runs here and run as the configuration's extra bench
ECO_RUNS := workload holds config feedback reset random \
  segment_flow segment_hold segment_burst segment_reset segment_feedback segment_masks

.PHONY: eco-src eco-sim eco-bench eco-function eco-sim-broken

eco-src: $(ECO_STAMP)

# the patch must apply exactly, with no offset or fuzz, or the base has moved
$(ECO_STAMP): $(ECO_PATCH) $(ECO_BASE_SOURCES) design.json eco/patched_design.py mk/eco.mk
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/model $(ECO_DIR)/tb $(ECO_DESIGN) $@
	@mkdir -p $(ECO_DIR)
	@cp --parents $(ECO_BASE_SOURCES) $(ECO_DIR)/
	@if ! patch -d $(ECO_DIR) -p1 -F0 -N --no-backup-if-mismatch -r - <$(ECO_PATCH) >$(ECO_DIR)/patch.log 2>&1; then \
	  cat $(ECO_DIR)/patch.log; echo "eco-src: $(ECO_PATCH) does not apply to release 1.2's sources"; exit 1; fi
	@if grep -E -i 'offset|fuzz' $(ECO_DIR)/patch.log; then \
	  echo "eco-src: $(ECO_PATCH) applies only with an offset or fuzz"; exit 1; fi
	@python3 eco/patched_design.py --base design.json --copy $(ECO_DIR) --out $(ECO_DESIGN) \
	  --runs $(addprefix +test=,$(ECO_RUNS))
	@touch $@
	@echo "eco-src: $(ECO_PATCH) applied in $(ECO_DIR)"

# runs of the patched design and of the extra bench in its sign-off configuration
ECO_SIM_DIR := $(ECO_DIR)/sim
ECO_SIM_FILES := $(ECO_SIM_DIR)/files.f
ECO_SIM_LIST := $(ECO_SIM_DIR)/runs.txt
eco_bench = python3 -c 'import tomllib; [print($(1)) for bench in tomllib.load(open("$(ECO_CONFIG)", "rb"))["extra_bench"]]'

$(ECO_SIM_FILES): $(ECO_STAMP)
	@mkdir -p $(dir $@)
	@{ echo '+define+FUNCTIONAL'; echo '-timescale 1ns/1ps'; \
	  for file in $(SIM_MODELS) $(addprefix $(ECO_DIR)/,$(ECO_BASE_SOURCES)); do echo "$$file"; done; } >$@

$(ECO_SIM_LIST): $(ECO_STAMP) $(ECO_CONFIG)
	@mkdir -p $(dir $@)
	@{ python3 -c 'import json; [print(run) for run in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]]'; \
	  $(call eco_bench,"\n".join(bench["plusargs"])); } | \
	  while read -r words; do echo "$$(echo $$words | sed 's/+//g; s/ /,/g') $$words"; done >$@

eco-sim: $(ECO_SIM_FILES) $(ECO_SIM_LIST)
	@mkdir -p $(ECO_SIM_DIR)/logs
	@status=0; \
	while read -r name words; do \
	  $(call sim_verdict,$$name,$(ECO_SIM_DIR)/logs/$$name.log, \
	    $(call sim_run,$(ECO_SIM_FILES),$(SIM_TOP),$$words +period_ns=$(SIM_PERIOD_NS))); \
	done <$(ECO_SIM_LIST); \
	exit $$status

# the sign-off command on the patched copy; the configuration finds the copy
# through its build variable
ECO_CHECKS ?= lock,design,bench

eco-bench: $(ECO_STAMP)
	signoff run $(ECO_CONFIG) -D build=$(BUILD) --only $(ECO_CHECKS) -j $(THREADS) --out $(ECO_SIGNOFF)

# as function-top does for the base in CI
eco-function: $(ECO_STAMP)
	signoff run $(ECO_CONFIG) -D build=$(BUILD) --only $(CI_FUNCTION) -j $(THREADS) \
	  --out $(CI_SIGNOFF)/kdp_top_eco.function

CI_STEPS += eco-function

# seen to fail: each broken variant in eco/broken is applied on top of the
# patched copy, and every run that its first line names must fail there
ECO_BROKEN_DIR := $(ECO_DIR)/broken
ECO_NEW_RUNS := $(filter segment_%,$(ECO_RUNS))

eco-sim-broken: $(ECO_STAMP)
	@rm -rf $(ECO_BROKEN_DIR) && mkdir -p $(ECO_BROKEN_DIR)
	@status=0; \
	for variant in eco/broken/*.patch; do \
	  name=$$(basename $$variant .patch); folder=$(ECO_BROKEN_DIR)/$$name; \
	  mkdir -p $$folder && cp -r $(ECO_DIR)/rtl $(ECO_DIR)/model $(ECO_DIR)/tb $$folder/; \
	  if ! patch -d $$folder -p1 -F0 -N --no-backup-if-mismatch -r - <$$variant >$$folder/patch.log 2>&1; then \
	    cat $$folder/patch.log; echo "eco-sim-broken: $$variant does not apply"; status=1; continue; fi; \
	  { echo '+define+FUNCTIONAL'; echo '-timescale 1ns/1ps'; \
	    for file in $(SIM_MODELS) $(addprefix $$folder/,$(ECO_BASE_SOURCES)); do echo $$file; done; } >$$folder/files.f; \
	  expected=$$(sed -n 's/^fails: //p' $$variant); \
	  failed=""; \
	  for run in $(ECO_NEW_RUNS); do \
	    if $(call sim_run,$$folder/files.f,$(SIM_TOP),+test=$$run +period_ns=$(SIM_PERIOD_NS)) >$$folder/$$run.log 2>&1 && \
	      [ "$$(grep -E '^BENCH (PASS|FAIL)' $$folder/$$run.log | tail -n 1)" = 'BENCH PASS' ]; then :; \
	    else failed="$$failed $$run"; fi; \
	  done; \
	  echo "$$name: fails$${failed:- nothing}"; \
	  for run in $$expected; do \
	    case " $$failed " in *" $$run "*) grep -h -m 1 '^BENCH FAIL' $$folder/$$run.log | sed "s/^/  $$run: /";; \
	      *) echo "eco-sim-broken: $$name passes $$run"; status=1;; esac; \
	  done; \
	done; \
	exit $$status

# seen to fail: the patch with its first hunk moved up two lines, which patch
# would still apply at an offset
ECO_CASE_DIR := $(BUILD)/checks/cases/eco_offset

.PHONY: test-eco-src

test-eco-src:
	@rm -rf $(ECO_CASE_DIR) && mkdir -p $(ECO_CASE_DIR)
	@awk '!done && /^@@ -[0-9]+,/ { split($$2, old, ","); split($$3, new, ","); \
	  sub(/^@@ -[0-9]+,[0-9]+ \+[0-9]+,/, "@@ -" (-old[1] - 2) "," old[2] " +" (new[1] - 2) ","); done = 1 } { print }' \
	  $(ECO_PATCH) >$(ECO_CASE_DIR)/moved.patch
	@! cmp -s $(ECO_PATCH) $(ECO_CASE_DIR)/moved.patch || { echo "test-eco-src: the edit matched nothing"; exit 1; }
	@if $(MAKE) --no-print-directory $(ECO_CASE_DIR)/eco/patched.stamp BUILD=$(ECO_CASE_DIR) \
	    ECO_PATCH=$(ECO_CASE_DIR)/moved.patch >$(ECO_CASE_DIR)/make.log 2>&1; then \
	  cat $(ECO_CASE_DIR)/make.log; echo "test-eco-src: a moved patch was taken"; exit 1; fi
	@grep -q 'applies only with an offset or fuzz' $(ECO_CASE_DIR)/make.log || \
	  { cat $(ECO_CASE_DIR)/make.log; echo "test-eco-src: eco-src failed for another reason"; exit 1; }
	@echo "test-eco-src: a patch that needs an offset is refused, as it must be"

# the ECO stage: the netlist edit onto spare cells and the routing of the
# changed nets, on release 1.2's routed and filled top, which must match its
# committed digests byte for byte; the later steps are the top's own, run
# on the ECO's folder
ECO_TOP := $(BUILD)/top_eco
ECO_BASE_DB := $(TOP_BUILD)/fill.odb
eco_top_inputs := $(ECO_BASE_DB) $(TOP_SDC) flow/top/eco.tcl flow/common/checks.tcl $(top_common) $(top_fast) \
  $(RELEASE_DIGESTS) $(addprefix $(BUILD)/,$(RELEASE_FILES))

.PHONY: layout-eco synth-eco signoff-top-eco

ifneq ($(TOP_BUILD),$(ECO_TOP))
$(ECO_TOP)/final.inputs: $(eco_top_inputs) content-stamp-force
	@$(call content_stamp,$@,$(eco_top_inputs),$(top_env),$(PNR))

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v &: $(ECO_TOP)/final.inputs
	@mkdir -p $(ECO_TOP)/logs
	@rm -f $(ECO_TOP)/final.odb
	@python3 scripts/digests.py check --build $(BUILD) --digests $(RELEASE_DIGESTS) --name eco-base \
	  >$(ECO_TOP)/logs/base.log 2>&1 || { cat $(ECO_TOP)/logs/base.log; echo "eco: the base is not release $(RELEASE_BASE)"; exit 1; }
	@tail -n 1 $(ECO_TOP)/logs/base.log
	@echo "top eco: netlist edit and routing"
	@$(top_env) ECO_BASE=$(ECO_BASE_DB) ECO_BUILD=$(ECO_TOP) \
	  $(call pnr_run,flow/top/eco.tcl,$(ECO_TOP)/logs/eco.log)
	@grep '^eco: ' $(ECO_TOP)/logs/eco.log | grep -v 'spare_g'
endif

# GDS, fill, database with fill, picture and hand-off views, by the top's rules
layout-eco: $(ECO_TOP)/final.odb
	@$(MAKE) --no-print-directory -o $(ECO_TOP)/final.odb -o $(ECO_TOP)/final.def TOP_BUILD=$(ECO_TOP) \
	  TOP_FILL_KEEP=$(TOP_BUILD)/fill.gds \
	  $(ECO_TOP)/fill.odb $(ECO_TOP)/fill.gds $(ECO_TOP)/final.png $(ECO_TOP)/views.done \
	  $(ECO_TOP)/views/kdp_top.gds $(ECO_TOP)/views/kdp_tile.v

# the patched RTL synthesized, for the equivalence check of the ECO's netlist
ECO_SYNTH := $(ECO_DIR)/synth

synth-eco: $(ECO_SYNTH)/synth.done

$(ECO_SYNTH)/inputs.sha256: $(ECO_STAMP) content-stamp-force
	@$(call content_stamp,$@,$(addprefix $(ECO_DIR)/,$(TOP_RTL)) $(filter-out $(TOP_RTL),$(synth_top_inputs)), \
	  $(subst rtl=rtl/,rtl=$(ECO_DIR)/rtl/,$(call synth_top_words,$(@D))),$(SYNTH))

$(ECO_SYNTH)/synth.done: $(ECO_SYNTH)/inputs.sha256
	rm -rf $(@D)/stages $@
	$(call synth_run,$(subst rtl=rtl/,rtl=$(ECO_DIR)/rtl/,$(call synth_top_words,$(@D))),$(@D)/synth.log)
	touch $@

signoff-top-eco: synth-eco
	signoff run $(ECO_CONFIG) -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/kdp_top_eco

# the masks that the change makes again: layers on which the filled GDS of
# the change differs from release 1.2's
eco-masks: $(ECO_TOP)/fill.gds
	@mkdir -p $(CHECK_LOGS)
	$(PYTHON_EXE) scripts/mask_diff.py --before $(TOP_BUILD)/fill.gds --after $(ECO_TOP)/fill.gds --top kdp_top \
	  --table $(ECO_TOP)/masks.tsv --name eco-masks

# the project's checks and the top's decks on the ECO's top, each step of the
# base table with an eco- prefix, into folders of their own
ECO_CHECK_WORDS = CHECK_TOP_BUILD=$(ECO_TOP) CHECK_TOP_SIGNOFF=$(SIGNOFF_DIR)/kdp_top_eco \
  CHECK_DIR=$(BUILD)/checks_eco DECK_TOP_GDS=$(ECO_TOP)/fill.gds DECK_DIR=$(abspath $(BUILD)/decks_eco)
ECO_CHECK_STEPS := $(addprefix eco-,check-scan-top check-reset-netlist check-flat-timing check-flat-timing-shift \
  check-clock-top check-clock-flat check-ir check-tm2 check-sram-reset check-models fill-effect)
ECO_DECK_STEPS := $(addprefix eco-,antenna-top antenna-margin-top density-top)

.PHONY: eco-masks eco-deck-rules $(ECO_CHECK_STEPS) $(ECO_DECK_STEPS)

# the run-time antenna deck of the ECO's deck folder, made ahead of its steps
eco-deck-rules:
	@$(CHECK_MAKE) $(abspath $(BUILD)/decks_eco)/antenna_strict.drc DECK_DIR=$(abspath $(BUILD)/decks_eco)

$(ECO_CHECK_STEPS) $(ECO_DECK_STEPS): eco-%:
	@$(CHECK_MAKE) $* $(ECO_CHECK_WORDS)

# once release 1.2's digests are committed, make signoff builds and judges
# the ECO too, after the base
ifneq ($(wildcard $(RELEASE_DIGESTS)),)
SIGNOFF_ECO_LAYOUT := layout-eco
SIGNOFF_ECO_STEPS := signoff-top-eco eco-masks $(ECO_CHECK_STEPS)
SIGNOFF_ECO_DECK_STEPS := $(ECO_DECK_STEPS)
SIGNOFF_DECK_RULES += eco-deck-rules
endif

# the mask list must fail where a base layer differs: the top's routed GDS
# against its filled one differs on the Activ fill and the prBoundary
ECO_MASK_CASE := $(BUILD)/checks/cases/eco_masks

.PHONY: test-eco-masks

test-eco-masks: $(TOP_BUILD)/final.gds $(TOP_BUILD)/fill.gds
	@mkdir -p $(ECO_MASK_CASE)
	@if $(PYTHON_EXE) scripts/mask_diff.py --before $(TOP_BUILD)/final.gds --after $(TOP_BUILD)/fill.gds \
	  --top kdp_top --table $(ECO_MASK_CASE)/masks.tsv --name eco-masks >$(ECO_MASK_CASE)/check.log 2>&1; then \
	  cat $(ECO_MASK_CASE)/check.log; echo "eco-masks passed a change of the Activ fill"; exit 1; fi
	@grep -q '^FAIL eco-masks: .* below the wiring: Activ 1/22' $(ECO_MASK_CASE)/check.log || \
	  { cat $(ECO_MASK_CASE)/check.log; echo "eco-masks failed for another reason"; exit 1; }
	@grep '^FAIL' $(ECO_MASK_CASE)/check.log
	@echo "eco-masks fails on a change below the wiring, as it must"
