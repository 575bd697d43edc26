POWER_DIR ?= $(BUILD)/power

# layouts and sign-off reports that the power runs read; POWER_LAYOUTS may
# name the build folder of a release
POWER_LAYOUTS ?= $(BUILD)
POWER_TILE_BUILD ?= $(POWER_LAYOUTS)/tile
POWER_TOP_BUILD ?= $(POWER_LAYOUTS)/top
POWER_SIGNOFF ?= $(POWER_LAYOUTS)/signoff
POWER_LIBS = $(call check_macro_libs,typ_1p20V_25C)
POWER_TILE_LIB = $(POWER_TILE_BUILD)/views/kdp_tile_typ_1p20V_25C.lib

# $(call power_split,RUN,TOP,NETLIST,EXTRA WORDS)
power_split = $(CHECK_PYTHON) scripts/power_split.py --name $(1) --top $(2) --netlist $(3) \
  --instances $(POWER_SIGNOFF)/$(1)/power/instances.tsv --report $(POWER_SIGNOFF)/$(1)/report.json \
  $(addprefix --liberty ,$(POWER_LIBS)) --work $(POWER_DIR)/netlist_$(2) --out $(POWER_DIR)/split_$(1).txt $(4)

.PHONY: power-split test-power-split

# each level's sign-off power by part and by unit, at both grades; the top
# counts each tile at the run of its own grade
power-split:
	@mkdir -p $(POWER_DIR)
	@status=0; \
	for grade in "" _150; do \
	  $(call power_split,kdp_tile$$grade,kdp_tile,$(POWER_TILE_BUILD)/final.v) \
	    >$(POWER_DIR)/split_kdp_tile$$grade.log 2>&1 || status=1; \
	  tail -n 1 $(POWER_DIR)/split_kdp_tile$$grade.log; \
	  $(call power_split,kdp_top$$grade,kdp_top,$(POWER_TOP_BUILD)/final.v, \
	    --liberty $(POWER_TILE_LIB) --macro kdp_tile=$(POWER_SIGNOFF)/kdp_tile$$grade/report.json) \
	    >$(POWER_DIR)/split_kdp_top$$grade.log 2>&1 || status=1; \
	  tail -n 1 $(POWER_DIR)/split_kdp_top$$grade.log; \
	done; \
	exit $$status

# seen to fail: a report line cut short, and a total that is not the run's
POWER_CASE := tests/cases/power_split
power_case = $(CHECK_PYTHON) scripts/power_split.py --name $(1) --top power_case --netlist $(POWER_CASE)/case.v \
  --instances $(POWER_CASE)/$(2) --report $(POWER_CASE)/$(3) --liberty $(call check_cell_libs,typ_1p20V_25C) \
  --work $(CHECK_CASES)/power_split_$(1)

test-power-split:
	@mkdir -p $(CHECK_CASES)
	@$(call power_case,whole,instances.tsv,report.json) >$(CHECK_CASES)/power_split_whole.log 2>&1 || \
	  { tail -n 5 $(CHECK_CASES)/power_split_whole.log; echo "test-power-split: the whole case failed"; exit 1; }
	@$(call check_must_fail,power_split_cut,$(call power_case,cut,instances_cut.tsv,report.json),line 7: 5 fields, not 6)
	@$(call check_must_fail,power_split_total,$(call power_case,total,instances.tsv,report_wrong.json), \
	  gives power_mw 0.072000 mW)

# the workload on the final netlists, its activity over the whole run and
# over a window of advancing cycles, and each level's power under both
POWER_STREAM_DIR := $(POWER_DIR)/stream
POWER_SIM_DIR := $(POWER_STREAM_DIR)/sim
POWER_BINARY := $(POWER_SIM_DIR)/obj/power_window
POWER_CELLS := $(POWER_SIM_DIR)/cells.v
POWER_NETLISTS = $(POWER_TILE_BUILD)/final.v $(POWER_TOP_BUILD)/final.v
POWER_BENCH := $(call sim_design," ".join(design["bench"]["files"]))
POWER_SIM_FILES = $(POWER_CELLS) $(SIM_MODELS) $(POWER_NETLISTS) $(POWER_BENCH) scripts/power_window_tb.sv
POWER_SIM_SOURCES = scripts/power_window.vlt $(POWER_SIM_FILES) scripts/power_window.cpp
POWER_VERILATOR ?= verilator
POWER_VERILATOR_WORDS := --cc --exe --build --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
  -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --top-module power_window_tb

# the window starts well after the first coefficient load, in the workload's
# measured stream
POWER_WINDOW_FROM ?= 3000
POWER_WINDOW_CYCLES ?= 3000
POWER_TOLERANCE_PCT ?= 1.0

# each grade: label, period, the sign-off runs and the functional constraints
POWER_GRADES = 150 6.666 kdp_tile_150 kdp_top_150 $(CHECK_TILE_FUNC_SDC) $(CHECK_FUNC_SDC) \
  135 7.407 kdp_tile kdp_top $(call config_sdc,signoff/kdp_tile.toml,func) $(CHECK_135_FUNC_SDC)

.PHONY: power-stream test-power-stream

$(POWER_CELLS): $(POWER_NETLISTS) scripts/cell_models.py scripts/netlist.py
	@mkdir -p $(@D)
	@$(CHECK_PYTHON) scripts/cell_models.py --liberty $(call check_cell_libs,typ_1p20V_25C) \
	  $(addprefix --netlist ,$(POWER_NETLISTS)) --model sg13g2_slgcp_1=tb/cells/sg13g2_slgcp_1.v --out $@

$(POWER_SIM_DIR)/inputs.sha256: $(POWER_CELLS) content-stamp-force
	@$(call content_stamp,$@,$(POWER_SIM_SOURCES),$(POWER_VERILATOR_WORDS),$(POWER_VERILATOR))

$(POWER_BINARY): $(POWER_SIM_DIR)/inputs.sha256
	@rm -rf $(POWER_SIM_DIR)/obj
	@echo "power-stream: building the workload on the final netlists"
	@$(POWER_VERILATOR) $(POWER_VERILATOR_WORDS) -j $(THREADS) --Mdir $(abspath $(POWER_SIM_DIR)/obj) -o power_window \
	  $(abspath $(POWER_SIM_SOURCES)) >$(POWER_SIM_DIR)/build.log 2>&1 || { tail -n 30 $(POWER_SIM_DIR)/build.log; exit 1; }
	@find $(POWER_SIM_DIR)/obj -type f ! -name power_window -delete

# $(call power_stream,FOLDER,WINDOW_FROM)
power_stream = $(CHECK_PYTHON) scripts/power_stream.py --binary $(POWER_BINARY) --out $(1) \
  --window-from $(2) --window-cycles $(POWER_WINDOW_CYCLES) \
  $(foreach index,0 6,--grade $(wordlist $(shell expr $(index) + 1),$(shell expr $(index) + 6),$(POWER_GRADES))) \
  --signoff $(POWER_SIGNOFF) --tolerance $(POWER_TOLERANCE_PCT) --threads $(THREADS) --openroad $(OPENROAD) \
  --tile-def $(POWER_TILE_BUILD)/final.def --tile-spef $(POWER_TILE_BUILD)/nofill/kdp_tile_typ_1p20V_25C.spef \
  --top-def $(POWER_TOP_BUILD)/final.def --top-spef $(POWER_TOP_BUILD)/nofill/kdp_top_typ_1p20V_25C.spef \
  --cell-lib $(call check_cell_libs,typ_1p20V_25C) \
  $(addprefix --macro-lib ,$(wordlist 2,3,$(POWER_LIBS)) $(POWER_TILE_LIB)) \
  $(addprefix --lef ,$(foreach sram,$(CHECK_SRAMS),$(CHECK_KIT_REF)/sg13g2_sram/lef/$(sram).lef) \
    $(POWER_TILE_BUILD)/views/kdp_tile.flow.lef)

power-stream: $(POWER_BINARY)
	@$(call power_stream,$(POWER_STREAM_DIR),$(POWER_WINDOW_FROM))

# seen to fail: a window over the first coefficient load
test-power-stream: $(POWER_BINARY)
	@mkdir -p $(CHECK_CASES)
	@$(call check_must_fail,power_stream_held,$(call power_stream,$(CHECK_CASES)/power_stream_held,1000), \
	  the window at 150 holds [0-9]+ held edges of 3000)

# each tile at its own activity against the tile's power goal, and the block
# counted that way against the top's, at the 150 MHz grade; both limits come
# from the locked files
POWER_OWN_TILE_LIMITS := signoff/kdp_tile_150.limits.toml
POWER_OWN_TOP_LIMITS := signoff/kdp_top_150.limits.toml

# $(call power_own,FIGURES,TILE_LIMITS,TOP_LIMITS,PENDING,EXTRA WORDS)
power_own = timeout $(CHECK_SECONDS) $(CHECK_PYTHON) scripts/power_own.py --figures $(1) --tile-limits $(2) \
  --top-limits $(3) --pending $(4) $(5)

.PHONY: power-own test-power-own

power-own:
	@rm -f $(POWER_STREAM_DIR)/own.txt
	@$(call power_own,$(POWER_STREAM_DIR)/figures.json,$(POWER_OWN_TILE_LIMITS),$(POWER_OWN_TOP_LIMITS),signoff/pending, \
	  --netlist $(POWER_TILE_BUILD)/final.v --liberty $(call check_cell_libs,typ_1p20V_25C) \
	  --work $(POWER_DIR)/netlist_own --out $(POWER_STREAM_DIR)/own.txt)

# seen to fail: a tile over its goal, the same listed as pending, a pending
# row over a passing item, a layout changed since the figures, and a limits
# file without the goal; a case within both goals must pass
POWER_OWN_CASE := tests/cases/power_own
power_own_case = $(call power_own,$(POWER_OWN_CASE)/$(1),$(POWER_OWN_TILE_LIMITS),$(or $(3),$(POWER_OWN_TOP_LIMITS)), \
  $(POWER_OWN_CASE)/$(2))

test-power-own:
	@mkdir -p $(CHECK_LOGS)
	@$(call power_own_case,within.json,pending_none) >$(CHECK_LOGS)/power_own_within.log 2>&1 || \
	  { tail -n 5 $(CHECK_LOGS)/power_own_within.log; echo "test-power-own: the case within both goals failed"; exit 1; }
	@$(call check_must_fail,power_own_tile_over,$(call power_own_case,tile_over.json,pending_none), \
	  power_own: 1 of 6 tiles over 16.800 mW at their own activity$(comma) the heaviest u_tile3 at 16.950 mW$$)
	@$(call check_must_fail,power_own_listed,$(call power_own_case,tile_over.json,pending_tiles), \
	  u_tile3 at 16.950 mW .listed under power-own-tiles: u_tile3 )
	@$(call check_must_fail,power_own_stale_row,$(call power_own_case,within.json,pending_tiles), \
	  nothing fails under the pending row power-own-tiles: remove the row)
	@$(call check_must_fail,power_own_changed,$(call power_own_case,changed.json,pending_none), \
	  changed since .*changed.json was measured)
	@$(call check_must_fail,power_own_no_goal,$(call power_own_case,within.json,pending_none, \
	  $(POWER_OWN_CASE)/no_goal/kdp_top_150.limits.toml),power_own/no_goal/kdp_top_150.limits.toml holds 0 power_mw goals)
