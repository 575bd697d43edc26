# broken variants of the segment enable, each a patch on rtl/ with a
# `fails:` line naming the bench runs that must catch it
VARIANTS_SEGMENT := $(sort $(wildcard tests/cases/segment_enable/*.patch))
VARIANTS_DIR := $(BUILD)/variants/segment_enable
VARIANTS_SECONDS := 120
VARIANTS_RTL := $(call sim_design," ".join(design["files"]))
VARIANTS_BENCH := $(call sim_design," ".join(design["bench"]["files"]))
VARIANTS_RUNS := $(patsubst +test=%,%,$(filter +test=segment_%,$(call sim_design," ".join(design["bench"]["plusargs"]))))

# $(call variant_run,FOLDER,RUN) prints the run's verdict: PASS, FAIL for a
# BENCH FAIL at the end of a clean run, or ERROR for a crash, a time-out,
# the bench's watchdog or a missing verdict
variant_run = log=$(1)/$(2).log; \
  if timeout $(VARIANTS_SECONDS) $(call sim_run,$(1)/files.f,$(SIM_TOP),+test=$(2) +period_ns=$(SIM_PERIOD_NS)) >$$log 2>&1; \
  then verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); else verdict=; fi; \
  case "$$verdict" in "BENCH PASS") echo PASS;; "BENCH FAIL watchdog"*) echo ERROR;; "BENCH FAIL $(2) "*) echo FAIL;; *) echo ERROR;; esac

.PHONY: sim-broken-segment

# passes only when every variant applies exactly to rtl/ and every run that
# its fails: line names ends in a BENCH FAIL
sim-broken-segment:
	@rm -rf $(VARIANTS_DIR) && mkdir -p $(VARIANTS_DIR)
	@test -n "$(VARIANTS_SEGMENT)" || { echo "sim-broken-segment: no variants"; exit 1; }
	@test "$(words $(VARIANTS_RUNS))" = 6 || { echo "sim-broken-segment: runs '$(VARIANTS_RUNS)'"; exit 1; }
	@status=0; \
	for variant in $(VARIANTS_SEGMENT); do \
	  name=$$(basename $$variant .patch); folder=$(VARIANTS_DIR)/$$name; \
	  mkdir -p $$folder && cp -r rtl $$folder/; \
	  if ! patch -d $$folder -p1 -F0 -N --no-backup-if-mismatch -r - <$$variant >$$folder/patch.log 2>&1; then \
	    cat $$folder/patch.log; echo "MISS $$name: does not apply to rtl/"; status=1; continue; fi; \
	  if grep -E -i 'offset|fuzz' $$folder/patch.log; then \
	    echo "MISS $$name: applies only with an offset or fuzz"; status=1; continue; fi; \
	  expected=$$(sed -n 's/^fails: //p' $$variant); \
	  for run in $$expected; do \
	    case " $(VARIANTS_RUNS) " in *" $$run "*) ;; *) echo "MISS $$name: no run $$run"; status=1;; esac; \
	  done; \
	  test -n "$$expected" || { echo "MISS $$name: no fails: line"; status=1; continue; }; \
	  { echo '+define+FUNCTIONAL'; echo '-timescale 1ns/1ps'; \
	    for file in $(SIM_MODELS) $(patsubst rtl/%,$$folder/rtl/%,$(VARIANTS_RTL)) $(VARIANTS_BENCH); do \
	    echo $$file; done; } >$$folder/files.f; \
	  for run in $(VARIANTS_RUNS); do \
	    verdict=$$($(call variant_run,$$folder,$$run)); \
	    case " $$expected " in \
	      *" $$run "*) if [ $$verdict = FAIL ]; then echo "CAUGHT $$name $$run: $$(grep -m 1 '^BENCH FAIL' $$folder/$$run.log)"; \
	        else echo "MISS $$name $$run: $$verdict, see $$folder/$$run.log"; status=1; fi;; \
	      *) echo "other $$name $$run: $$verdict";; \
	    esac; \
	  done; \
	done; \
	exit $$status
	@echo "SIM BROKEN SEGMENT PASS"

CI_STEPS += sim-broken-segment
