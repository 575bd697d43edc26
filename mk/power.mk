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
