SIM_RUNS_DIR := $(BUILD)/sim_runs
SIM_FILES := $(SIM_RUNS_DIR)/files.f
SIM_LIST := $(SIM_RUNS_DIR)/runs.txt
SIM_VERILATOR_DIR := $(SIM_RUNS_DIR)/verilator

# sources, runs and clock period as sign-off reads them from design.json
sim_design = $(shell python3 -c 'import json; design = json.load(open("design.json")); print($(1))')
SIM_TOP := $(call sim_design,design["bench"]["top"])
SIM_PERIOD_NS := $(call sim_design,design["clocks"][0]["period_ns"])
SIM_SOURCES := $(call sim_design," ".join(design["files"] + design["bench"]["files"]))

# sign-off supplies the kit's cells and SRAMs, so the runs here name them
SIM_KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS = tb/cells/sg13g2_slgcp_1.v \
  $(addprefix $(SIM_KIT_SRAM)/,RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v)

# a run passes when it exits cleanly and its last verdict is BENCH PASS
# $(call sim_verdict,NAME,LOG,COMMAND)
sim_verdict = if $(3) >$(2) 2>&1 && ! grep -q '^BENCH FAIL' $(2) && \
  [ "$$(grep -E '^BENCH (PASS|FAIL)' $(2) | tail -n 1)" = 'BENCH PASS' ]; then \
  echo "PASS $(1)"; else echo "FAIL $(1): see $(2)"; status=1; fi

.PHONY: sim sim-verilator

$(SIM_FILES): design.json mk/sim.mk
	@mkdir -p $(dir $@)
	@{ echo '+define+FUNCTIONAL'; echo '-timescale 1ns/1ps'; \
	  for file in $(SIM_MODELS) $(SIM_SOURCES); do echo "$$file"; done; } >$@

# one line a run, its name as sign-off gives it, then its plusargs
$(SIM_LIST): design.json
	@mkdir -p $(dir $@)
	@python3 -c 'import json; [print(",".join(word.lstrip("+") for word in run.split()), run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' >$@

# every run in the simulator
sim: $(SIM_FILES) $(SIM_LIST)
	@mkdir -p $(SIM_RUNS_DIR)/sim
	@status=0; \
	while read -r name words; do \
	  $(call sim_verdict,$$name,$(SIM_RUNS_DIR)/sim/$$name.log, \
	    $(call sim_run,$(SIM_FILES),$(SIM_TOP),$$words +period_ns=$(SIM_PERIOD_NS))); \
	done <$(SIM_LIST); \
	exit $$status

# every run in Verilator, built as sign-off builds the bench
$(SIM_VERILATOR_DIR)/obj/V$(SIM_TOP): $(SIM_FILES) $(SIM_SOURCES) tb/cells/sg13g2_slgcp_1.v
	@mkdir -p $(SIM_VERILATOR_DIR)
	@verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(SIM_TOP) \
	  -Mdir $(SIM_VERILATOR_DIR)/obj -f $(SIM_FILES) >$(SIM_VERILATOR_DIR)/build.log 2>&1 || \
	  { tail -n 40 $(SIM_VERILATOR_DIR)/build.log; exit 1; }

sim-verilator: $(SIM_VERILATOR_DIR)/obj/V$(SIM_TOP) $(SIM_LIST)
	@status=0; \
	while read -r name words; do \
	  $(call sim_verdict,$$name,$(SIM_VERILATOR_DIR)/$$name.log,$< $$words +period_ns=$(SIM_PERIOD_NS)); \
	done <$(SIM_LIST); \
	exit $$status

# the tile's bench, with the sources of its design file and the runs of
# its sign-off configuration
SIM_TILE_TOP := kdp_tile_tb
SIM_TILE_DIR := $(SIM_RUNS_DIR)/tile
SIM_TILE_FILES := $(SIM_TILE_DIR)/files.f
SIM_TILE_LIST := $(SIM_TILE_DIR)/runs.txt
sim_tile_design = $(shell python3 -c 'import json; design = json.load(open("designs/kdp_tile.json")); print($(1))')
sim_tile_bench = python3 -c 'import tomllib; [print($(1)) for bench in tomllib.load(open("signoff/kdp_tile.toml", "rb"))["extra_bench"] if bench["top"] == "$(SIM_TILE_TOP)"]'
SIM_TILE_PERIOD_NS := $(call sim_tile_design,design["clocks"][0]["period_ns"])
SIM_TILE_RTL := $(call sim_tile_design," ".join(design["files"]))
SIM_TILE_SOURCES := $(SIM_TILE_RTL) $(shell $(call sim_tile_bench," ".join(bench["files"])))

.PHONY: sim-tile

$(SIM_TILE_FILES): designs/kdp_tile.json signoff/kdp_tile.toml mk/sim.mk
	@mkdir -p $(dir $@)
	@{ echo '+define+FUNCTIONAL'; echo '-timescale 1ns/1ps'; \
	  for file in tb/cells/sg13g2_slgcp_1.v $(SIM_TILE_SOURCES); do echo "$$file"; done; } >$@

$(SIM_TILE_LIST): signoff/kdp_tile.toml
	@mkdir -p $(dir $@)
	@$(call sim_tile_bench,"\n".join(",".join(word.lstrip("+") for word in run.split()) + " " + run for run in bench["plusargs"])) >$@

# every run of the tile's bench in the simulator
sim-tile: $(SIM_TILE_FILES) $(SIM_TILE_LIST)
	@status=0; \
	while read -r name words; do \
	  $(call sim_verdict,tile/$$name,$(SIM_TILE_DIR)/$$name.log, \
	    $(call sim_run,$(SIM_TILE_FILES),$(SIM_TILE_TOP),$$words +period_ns=$(SIM_TILE_PERIOD_NS))); \
	done <$(SIM_TILE_LIST); \
	exit $$status

# seen to fail: the shadow-row gate of row 2 enabled without coef_load
SIM_TILE_BROKEN := $(SIM_TILE_DIR)/broken

.PHONY: test-sim-tile

test-sim-tile:
	@rm -rf $(SIM_TILE_BROKEN)
	@mkdir -p $(SIM_TILE_BROKEN)/rtl
	@sed 's/\.enable  (~hold & coef_load & row_select\[row\]),/.enable  (row == 2 ? ~hold \& row_select[row] : ~hold \& coef_load \& row_select[row]),/' \
	  rtl/kdp_tile_coef.v >$(SIM_TILE_BROKEN)/rtl/kdp_tile_coef.v
	@! cmp -s rtl/kdp_tile_coef.v $(SIM_TILE_BROKEN)/rtl/kdp_tile_coef.v || { echo "test-sim-tile: the edit matched nothing"; exit 1; }
	@if $(MAKE) --no-print-directory sim-tile SIM_TILE_DIR=$(SIM_TILE_BROKEN) \
	    SIM_TILE_RTL="$(patsubst rtl/kdp_tile_coef.v,$(SIM_TILE_BROKEN)/rtl/kdp_tile_coef.v,$(SIM_TILE_RTL))" \
	    >$(SIM_TILE_BROKEN)/make.log 2>&1; then \
	  cat $(SIM_TILE_BROKEN)/make.log; echo "test-sim-tile: the tile bench passed a broken tile"; exit 1; fi
	@grep -h 'coef_load low at row 2' $(SIM_TILE_BROKEN)/*.log | head -n 1 | grep . || \
	  { cat $(SIM_TILE_BROKEN)/make.log; echo "test-sim-tile: the tile bench failed for another reason"; exit 1; }
	@echo "test-sim-tile: the tile bench fails on the broken tile, as it must"

# the top's digit bench, with the sources of the top's design file and the
# runs of its extra bench in the sign-off configuration
SIM_DIGIT_TOP := kdp_digit_tb
SIM_DIGIT_DIR := $(SIM_RUNS_DIR)/digits
SIM_DIGIT_FILES := $(SIM_DIGIT_DIR)/files.f
SIM_DIGIT_LIST := $(SIM_DIGIT_DIR)/runs.txt
sim_digit_bench = python3 -c 'import tomllib; [print($(1)) for bench in tomllib.load(open("signoff/kdp_top.shared.toml", "rb"))["extra_bench"] if bench["top"] == "$(SIM_DIGIT_TOP)"]'
SIM_DIGIT_RTL := $(call sim_design," ".join(design["files"]))
SIM_DIGIT_SOURCES := $(SIM_DIGIT_RTL) $(shell $(call sim_digit_bench," ".join(bench["files"])))

.PHONY: sim-digits test-sim-digits

$(SIM_DIGIT_FILES): design.json signoff/kdp_top.shared.toml mk/sim.mk
	@mkdir -p $(dir $@)
	@{ echo '+define+FUNCTIONAL'; echo '-timescale 1ns/1ps'; \
	  for file in $(SIM_MODELS) $(SIM_DIGIT_SOURCES); do echo "$$file"; done; } >$@

$(SIM_DIGIT_LIST): signoff/kdp_top.shared.toml
	@mkdir -p $(dir $@)
	@$(call sim_digit_bench,"\n".join(",".join(word.lstrip("+") for word in run.split()) + " " + run for run in bench["plusargs"])) >$@
	@test -s $@ || { echo "sim-digits: no runs of $(SIM_DIGIT_TOP) in signoff/kdp_top.shared.toml"; exit 1; }

# every run of the digit bench in the simulator
sim-digits: $(SIM_DIGIT_FILES) $(SIM_DIGIT_LIST)
	@status=0; \
	while read -r name words; do \
	  $(call sim_verdict,digits/$$name,$(SIM_DIGIT_DIR)/$$name.log, \
	    $(call sim_run,$(SIM_DIGIT_FILES),$(SIM_DIGIT_TOP),$$words +period_ns=$(SIM_PERIOD_NS))); \
	done <$(SIM_DIGIT_LIST); \
	exit $$status

# seen to fail: the patch in tests/cases/digits reads the +2 of digit 1 as
# zero in every product, and every run must fail on DAC samples that differ
# from the model
SIM_DIGIT_BROKEN := $(SIM_DIGIT_DIR)/broken
SIM_DIGIT_CASE := tests/cases/digits/plus_two_digit_one.patch

test-sim-digits:
	@rm -rf $(SIM_DIGIT_BROKEN)
	@mkdir -p $(SIM_DIGIT_BROKEN)/rtl
	@cp rtl/kdp_tile_booth.v $(SIM_DIGIT_BROKEN)/rtl/
	@patch -d $(SIM_DIGIT_BROKEN) -p1 -F0 -N --no-backup-if-mismatch -r - <$(SIM_DIGIT_CASE) \
	  >$(SIM_DIGIT_BROKEN)/patch.log 2>&1 || \
	  { cat $(SIM_DIGIT_BROKEN)/patch.log; echo "test-sim-digits: the case does not apply"; exit 1; }
	@! grep -E -i 'offset|fuzz' $(SIM_DIGIT_BROKEN)/patch.log || \
	  { echo "test-sim-digits: the case applies only with an offset or fuzz"; exit 1; }
	@if $(MAKE) --no-print-directory sim-digits SIM_DIGIT_DIR=$(SIM_DIGIT_BROKEN) \
	    SIM_DIGIT_RTL="$(patsubst rtl/kdp_tile_booth.v,$(SIM_DIGIT_BROKEN)/rtl/kdp_tile_booth.v,$(SIM_DIGIT_RTL))" \
	    >$(SIM_DIGIT_BROKEN)/make.log 2>&1; then \
	  cat $(SIM_DIGIT_BROKEN)/make.log; echo "test-sim-digits: the digit bench passed a broken digit decode"; exit 1; fi
	@status=0; \
	while read -r name words; do \
	  grep -q 'cycles differ from the model' $(SIM_DIGIT_BROKEN)/$$name.log || \
	    { echo "test-sim-digits: $$name did not fail on the DAC samples"; status=1; }; \
	  grep -m 1 '^MISMATCH' $(SIM_DIGIT_BROKEN)/$$name.log; \
	done <$(SIM_DIGIT_BROKEN)/runs.txt; \
	test $$status -eq 0 || { cat $(SIM_DIGIT_BROKEN)/make.log; exit 1; }
	@echo "test-sim-digits: the digit bench fails on the broken digit decode, as it must"

# each product's Booth rows and constant share, and the same product alone
# through the sum's tree, over every operand pair at the widths of the
# matrix (8x8 at 18 bits) and the equalizer (10x10 at 22 bits); it passes
# only when both widths ran every pair and none was wrong
PRODUCTS_DIR := $(SIM_RUNS_DIR)/products
PRODUCTS_SOURCES := rtl/kdp_tile_booth.v rtl/kdp_tile_compressor.v rtl/kdp_tile_product_sum.v
PRODUCTS_TOP := kdp_tile_booth_tb
PRODUCTS_BENCH := tb/kdp_tile_booth_tb.sv
PRODUCTS_PAIRS := 8x8:18:65536 10x10:22:1048576
PRODUCTS_SECONDS := 300

.PHONY: products products-fail

products:
	@mkdir -p $(PRODUCTS_DIR)
	@{ echo '-timescale 1ns/1ps'; for file in $(PRODUCTS_SOURCES) $(PRODUCTS_BENCH); do echo $$file; done; } \
	  >$(PRODUCTS_DIR)/files.f
	@log=$(PRODUCTS_DIR)/sim.log; \
	if ! timeout $(PRODUCTS_SECONDS) $(call sim_run,$(PRODUCTS_DIR)/files.f,$(PRODUCTS_TOP)) >$$log 2>&1; then \
	  grep -E '^(BOOTH|PRODUCT)' $$log; tail -n 5 $$log; echo "products: the bench failed, see $$log"; exit 1; fi; \
	for size in $(PRODUCTS_PAIRS); do \
	  operands=$${size%%:*}; rest=$${size#*:}; \
	  for check in BOOTH PRODUCT; do \
	    grep -qx "$$check $$operands at $${rest%%:*} bits: $${rest#*:} pairs, 0 wrong" $$log || \
	      { grep -E '^(BOOTH|PRODUCT)' $$log; echo "products: not every $$operands pair was right, see $$log"; exit 1; }; \
	  done; \
	done; \
	test "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = 'BENCH PASS' || \
	  { echo "products: no BENCH PASS in $$log"; exit 1; }; \
	grep -E '^(BOOTH|PRODUCT)' $$log
	@echo "PRODUCTS PASS"

# $(call case_apply,CASE,FOLDER) applies a patch of tests/cases to a copy of
# rtl/ in FOLDER, exactly as written
case_apply = rm -rf $(2) && mkdir -p $(2)/rtl && cp rtl/*.v $(2)/rtl/ && \
  { patch -d $(2) -p1 -F0 -N --no-backup-if-mismatch -r - <$(1) >$(2)/patch.log 2>&1 || \
    { cat $(2)/patch.log; echo "$(1): the case does not apply"; exit 1; }; } && \
  { ! grep -E -i 'offset|fuzz' $(2)/patch.log || { echo "$(1): the case applies only with an offset or fuzz"; exit 1; }; }

# $(call case_expect,CASE,KEY,LOG) fails unless LOG holds every KEY: line of CASE
case_expect = sed -n 's/^$(2): //p' $(1) >$(3).expected && \
  { test -s $(3).expected || { echo "$(1): no $(2): line"; exit 1; }; } && \
  status=0; while read -r line; do \
    grep -qxF "$$line" $(3) || { echo "$(1): missing '$$line' in $(3)"; status=1; }; \
  done <$(3).expected; test $$status -eq 0

# seen to fail: each patch in tests/cases/products breaks the products' RTL
# (the last digit's -2 read as zero, the share formed for one product's
# width, a carry dropped in the tree), and the check must fail with every
# expect: line of the patch
PRODUCTS_CASES := $(sort $(wildcard tests/cases/products/*.patch))
PRODUCTS_BROKEN := $(PRODUCTS_DIR)/broken

products-fail:
	@test -n "$(PRODUCTS_CASES)" || { echo "products-fail: no case in tests/cases/products"; exit 1; }
	@for case in $(PRODUCTS_CASES); do \
	  folder=$(PRODUCTS_BROKEN)/$$(basename $$case .patch); \
	  $(call case_apply,$$case,$$folder); \
	  if $(MAKE) --no-print-directory products PRODUCTS_DIR=$$folder \
	      PRODUCTS_SOURCES="$(addprefix $$folder/,$(PRODUCTS_SOURCES))" >$$folder/make.log 2>&1; then \
	    cat $$folder/make.log; echo "products-fail: the check passed $$case"; exit 1; fi; \
	  $(call case_expect,$$case,expect,$$folder/sim.log) || { cat $$folder/make.log; exit 1; }; \
	  grep -E '^(BOOTH|PRODUCT) [0-9]' $$folder/sim.log | sed "s|^|$$(basename $$case .patch): |"; \
	done
	@echo "products-fail: the check fails on every broken case, as it must"

# the tile at EQ_TAPS 2 and 3, with an idle stream of zero slices and with
# every run of its own bench, against the tile model at the same count;
# kdp_tile.v and the model are copied here with that count, so that the
# locked bench and model run unchanged
TAPS_DIR := $(SIM_RUNS_DIR)/taps
TAPS_COUNTS := 2 3
TAPS_RTL := $(SIM_TILE_RTL)
TAPS_IDLE_TOP := kdp_tile_idle_tb
TAPS_IDLE_BENCH := tb/kdp_tile_idle_tb.sv

.PHONY: sim-tile-taps sim-tile-taps-fail

# $(call taps_copy,SOURCE,FOLDER,EDIT) copies SOURCE with one line changed
taps_copy = sed '$(3)' $(1) >$(2)/$(notdir $(1)) && \
  { ! cmp -s $(1) $(2)/$(notdir $(1)) || { echo "sim-tile-taps: the edit of $(1) matched nothing"; exit 1; }; }

sim-tile-taps: $(SIM_TILE_LIST)
	@test -s $(SIM_TILE_LIST) || { echo "sim-tile-taps: no run of the tile bench in $(SIM_TILE_LIST)"; exit 1; }
	@status=0; \
	for taps in $(TAPS_COUNTS); do \
	  folder=$(TAPS_DIR)/$$taps; \
	  mkdir -p $$folder; \
	  $(call taps_copy,rtl/kdp_tile.v,$$folder,s/^\( *parameter EQ_TAPS = \)4$$/\1'$$taps'/); \
	  $(call taps_copy,model/kdp_tile_model.sv,$$folder,s/^\( *localparam int EQ_TAPS = \)4;$$/\1'$$taps';/); \
	  { echo '+define+FUNCTIONAL'; echo '-timescale 1ns/1ps'; \
	    for file in tb/cells/sg13g2_slgcp_1.v $(filter-out %/kdp_tile.v,$(TAPS_RTL)) $$folder/kdp_tile.v \
	      model/kdp_model.sv $$folder/kdp_tile_model.sv; do echo "$$file"; done; } >$$folder/sources.f; \
	  { cat $$folder/sources.f; echo $(TAPS_IDLE_BENCH); } >$$folder/idle.f; \
	  { cat $$folder/sources.f; echo tb/kdp_tile_tb.sv; } >$$folder/bench.f; \
	  $(call sim_verdict,taps$$taps/idle,$$folder/idle.log, \
	    $(call sim_run,$$folder/idle.f,$(TAPS_IDLE_TOP),+period_ns=$(SIM_TILE_PERIOD_NS))); \
	  while read -r name words; do \
	    $(call sim_verdict,taps$$taps/$$name,$$folder/$$name.log, \
	      $(call sim_run,$$folder/bench.f,$(SIM_TILE_TOP),$$words +period_ns=$(SIM_TILE_PERIOD_NS))); \
	  done <$(SIM_TILE_LIST); \
	done; \
	exit $$status

# seen to fail: the share formed for one product's width makes every sample
# of an idle stream saturate at EQ_TAPS 2 and 3; the runs must fail, the
# idle ones with every tile-expect: line of the case, each prefixed by its
# tap count
TAPS_CASE := tests/cases/products/share_product_width.patch
TAPS_BROKEN := $(TAPS_DIR)/broken

sim-tile-taps-fail: $(SIM_TILE_LIST)
	@$(call case_apply,$(TAPS_CASE),$(TAPS_BROKEN))
	@if $(MAKE) --no-print-directory sim-tile-taps TAPS_DIR=$(TAPS_BROKEN) \
	    TAPS_RTL="$(patsubst rtl/%,$(TAPS_BROKEN)/rtl/%,$(SIM_TILE_RTL))" >$(TAPS_BROKEN)/make.log 2>&1; then \
	  cat $(TAPS_BROKEN)/make.log; echo "sim-tile-taps-fail: the tile passed a share for one product's width"; exit 1; fi
	@for taps in $(TAPS_COUNTS); do sed "s/^/$$taps: /" $(TAPS_BROKEN)/$$taps/idle.log; done >$(TAPS_BROKEN)/idle.log
	@$(call case_expect,$(TAPS_CASE),tile-expect,$(TAPS_BROKEN)/idle.log)
	@grep -E '^[0-9]+: idle:' $(TAPS_BROKEN)/idle.log
	@grep '^FAIL' $(TAPS_BROKEN)/make.log
	@echo "sim-tile-taps-fail: the idle runs at EQ_TAPS 2 and 3 fail on the broken share, as they must"
