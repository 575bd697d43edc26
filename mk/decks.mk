comma := ,
DECK_DIR := $(abspath $(BUILD)/decks)
DECK_CASES := $(DECK_DIR)/cases
DECK_SECONDS ?= 3600
DECK_PYTHON ?= python3
DECK_KLAYOUT ?= klayout
DECK_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

DECK_TILE_GDS ?= $(BUILD)/tile/fill.gds
DECK_TOP_GDS ?= $(BUILD)/top/fill.gds

# each level is judged on every layer by itself; DECK_TILE_ABOVE may name
# layers whose minima a block leaves to the level above
DECK_TILE_ABOVE :=

# the kit's decks and rule values, read where they lie
DECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DECK_KIT_ANTENNA := $(DECK_KIT)/rule_decks/antenna.drc
DECK_KIT_DENSITY := $(DECK_KIT)/rule_decks/density.drc
DECK_RULES := $(DECK_KIT)/rule_decks/sg13g2_tech_default.json
DECK_TECH_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
DECK_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# bad inputs, made at run time
DECK_ANTENNA_CASE := $(DECK_CASES)/antenna_case.gds
DECK_DENSITY_CASE := $(DECK_CASES)/density_case.gds
DECK_DENSITY_HALF := $(DECK_CASES)/density_half.gds
DECK_DENSITY_GAP := $(DECK_CASES)/density_gap.gds
DECK_DENSITY_ALL := Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2
DECK_ANTENNA_REASON := ^FAIL antenna_case: .* by Ant\.b_Metal2;
DECK_MARGIN_REASON := ^FAIL antenna_margin_case: [0-9]+ gate shapes at or over the limit, worst [0-9.]+ by Ant\.b_Metal2;
DECK_DENSITY_REASON := ^FAIL density_case: [0-9]+ markers over a maximum density \(M2\.k M2Fil\.k\),
DECK_DENSITY_GAP_REASON := ^FAIL density_gap: [0-9]+ markers under a minimum density \(M3\.j M3Fil\.h\);

# run-time copy of the kit's antenna deck that also counts a gate whose
# driver is joined only through a higher metal; it is an override because
# make writes it, and a path given on the command line would be written over
override DECK_ANTENNA := $(DECK_DIR)/antenna_strict.drc

# $(call deck_antenna,NAME,GDS,TOP,DECK) runs an antenna deck and summarizes its report
deck_antenna = mkdir -p $(DECK_DIR); rm -f $(DECK_DIR)/$(1).lyrdb $(DECK_DIR)/$(1).log; \
  if [ ! -f $(2) ]; then echo "FAIL $(1): no layout $(2)"; exit 1; fi; \
  start=$$(date +%s); \
  timeout $(DECK_SECONDS) $(DECK_KLAYOUT) -b -r $(4) -rd input=$(abspath $(2)) -rd topcell=$(3) -rd threads=$(THREADS) \
    -rd report=$(DECK_DIR)/$(1).lyrdb -rd log=$(DECK_DIR)/$(1).log \
    -rd drc_json_default=$(DECK_RULES) -rd drc_json=$(DECK_TECH_RULES) >$(DECK_DIR)/$(1).out 2>&1; \
  status=$$?; echo "$(1): KLayout took $$(($$(date +%s) - start)) s"; \
  $(DECK_PYTHON) scripts/deck_summary.py antenna --name $(1) --report $(DECK_DIR)/$(1).lyrdb \
    --log $(DECK_DIR)/$(1).out --top $(3) --table $(DECK_DIR)/$(1).tsv --status $$status --limit $(DECK_SECONDS)

# $(call deck_margin,NAME,GDS,TOP) runs the stricter deck again with the
# no-diode limits lowered to DECK_MARGIN_FRACTION of the kit's, in a run-time
# copy of the rule values, and reports how close the listed gates come to the
# kit's limits; a gate at or over a limit fails it
DECK_MARGIN_FRACTION ?= 0.25
deck_margin = mkdir -p $(DECK_DIR); rm -f $(DECK_DIR)/$(1).lyrdb $(DECK_DIR)/$(1).log $(DECK_DIR)/$(1).json; \
  if [ ! -f $(2) ]; then echo "FAIL $(1): no layout $(2)"; exit 1; fi; \
  $(DECK_PYTHON) scripts/antenna_deck.py --rules $(DECK_RULES) --rules-out $(DECK_DIR)/$(1).json \
    --fraction $(DECK_MARGIN_FRACTION) || { echo "FAIL $(1): no lowered rule values"; exit 1; }; \
  start=$$(date +%s); \
  timeout $(DECK_SECONDS) $(DECK_KLAYOUT) -b -r $(DECK_ANTENNA) -rd input=$(abspath $(2)) -rd topcell=$(3) \
    -rd threads=$(THREADS) -rd report=$(DECK_DIR)/$(1).lyrdb -rd log=$(DECK_DIR)/$(1).log \
    -rd drc_json_default=$(DECK_DIR)/$(1).json -rd drc_json=$(DECK_TECH_RULES) >$(DECK_DIR)/$(1).out 2>&1; \
  status=$$?; echo "$(1): KLayout took $$(($$(date +%s) - start)) s"; \
  $(DECK_PYTHON) scripts/deck_summary.py margin --name $(1) --report $(DECK_DIR)/$(1).lyrdb \
    --log $(DECK_DIR)/$(1).out --top $(3) --table $(DECK_DIR)/$(1).tsv --status $$status --limit $(DECK_SECONDS) \
    --rules $(DECK_RULES) --lowered $(DECK_DIR)/$(1).json

# $(call deck_density,NAME,GDS,TOP,LAYERS) runs the kit's density rules in a folder of
# their own, the minimum rules of LAYERS left to the level above; the runner
# exits 1 on any marker, so the summary judges
deck_density = mkdir -p $(DECK_DIR); rm -rf $(DECK_DIR)/$(1); \
  if [ ! -f $(2) ]; then echo "FAIL $(1): no layout $(2)"; exit 1; fi; \
  start=$$(date +%s); \
  timeout $(DECK_SECONDS) $(DECK_PYTHON) $(DECK_KIT)/run_drc.py --path=$(2) --topcell=$(3) --density_only \
    --density_thr=$(THREADS) --run_dir=$(DECK_DIR)/$(1) >$(DECK_DIR)/$(1).out 2>&1; \
  status=$$?; echo "$(1): KLayout took $$(($$(date +%s) - start)) s"; \
  $(DECK_PYTHON) scripts/deck_summary.py density --name $(1) --report $(DECK_DIR)/$(1) --log $(DECK_DIR)/$(1) \
    --top $(3) --table $(DECK_DIR)/$(1).tsv --deck $(DECK_KIT_DENSITY) --rules $(DECK_RULES) \
    --status $$status --ok-status 1 --limit $(DECK_SECONDS) --above $(4)

# $(call deck_must_fail,NAME,COMMANDS,REASON) passes only when the commands
# fail and their result line gives the reason
deck_must_fail = mkdir -p $(DECK_CASES); \
  if ( $(2) ) >$(DECK_CASES)/$(1).txt 2>&1; then \
    cat $(DECK_CASES)/$(1).txt; echo "$(1): the check passed a bad input"; exit 1; fi; \
  if ! grep -E -q '$(strip $(3))' $(DECK_CASES)/$(1).txt; then \
    cat $(DECK_CASES)/$(1).txt; echo "$(1): the check failed for another reason"; exit 1; fi; \
  grep -E '^FAIL ' $(DECK_CASES)/$(1).txt | tail -n 1; echo "$(1): fails as it must"

DECK_STEPS := antenna-tile antenna-top antenna-margin-tile antenna-margin-top density-tile density-top

.PHONY: decks $(DECK_STEPS) test-antenna-deck test-antenna-margin test-density-deck

$(DECK_ANTENNA): scripts/antenna_deck.py $(DECK_KIT_ANTENNA)
	@mkdir -p $(DECK_DIR)
	$(DECK_PYTHON) scripts/antenna_deck.py --kit $(DECK_KIT_ANTENNA) --out $@

antenna-tile: $(DECK_ANTENNA)
	@$(call deck_antenna,antenna_tile,$(DECK_TILE_GDS),kdp_tile,$(DECK_ANTENNA))

antenna-top: $(DECK_ANTENNA)
	@$(call deck_antenna,antenna_top,$(DECK_TOP_GDS),kdp_top,$(DECK_ANTENNA))

antenna-margin-tile: $(DECK_ANTENNA)
	@$(call deck_margin,antenna_margin_tile,$(DECK_TILE_GDS),kdp_tile)

antenna-margin-top: $(DECK_ANTENNA)
	@$(call deck_margin,antenna_margin_top,$(DECK_TOP_GDS),kdp_top)

density-tile:
	@$(call deck_density,density_tile,$(DECK_TILE_GDS),kdp_tile,$(DECK_TILE_ABOVE))

density-top:
	@$(call deck_density,density_top,$(DECK_TOP_GDS),kdp_top)

# one deck at a time, each run to the end
decks:
	@failed=""; \
	for step in $(DECK_STEPS); do \
	  $(DECK_MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "decks: failed:$$failed"; exit 1; fi; \
	echo "decks: all passed"

# a long Metal2 wire into a kit inverter, whose driver joins only on Metal3:
# the kit's deck passes it, the stricter copy must fail it on Metal2
test-antenna-deck: $(DECK_ANTENNA)
	@mkdir -p $(DECK_CASES)
	@$(DECK_PYTHON) scripts/deck_cases.py antenna --cells $(DECK_CELLS) --top antenna_case --out $(DECK_ANTENNA_CASE)
	@( $(call deck_antenna,antenna_case_kit,$(DECK_ANTENNA_CASE),antenna_case,$(DECK_KIT_ANTENNA)) ) \
	  >$(DECK_CASES)/antenna_case_kit.txt 2>&1 || { cat $(DECK_CASES)/antenna_case_kit.txt; \
	  echo "test-antenna-deck: the kit's deck fails the case too, so it does not show the stricter count"; exit 1; }
	@grep -E '^PASS ' $(DECK_CASES)/antenna_case_kit.txt
	@$(call deck_must_fail,antenna_case,$(call deck_antenna,antenna_case,$(DECK_ANTENNA_CASE),antenna_case, \
	  $(DECK_ANTENNA)),$(DECK_ANTENNA_REASON))

# the same case must fail the margin run on Metal2, which then lists it
test-antenna-margin: $(DECK_ANTENNA)
	@mkdir -p $(DECK_CASES)
	@$(DECK_PYTHON) scripts/deck_cases.py antenna --cells $(DECK_CELLS) --top antenna_case --out $(DECK_ANTENNA_CASE)
	@$(call deck_must_fail,antenna_margin_case, \
	  $(call deck_margin,antenna_margin_case,$(DECK_ANTENNA_CASE),antenna_case),$(DECK_MARGIN_REASON))

# every layer at 45% passes; a Metal2 plate over the maximum must fail, and
# so must the same layers with Metal3 left empty
test-density-deck:
	@mkdir -p $(DECK_CASES)
	@$(DECK_PYTHON) scripts/deck_cases.py density --top density_case --out $(DECK_DENSITY_CASE)
	@$(DECK_PYTHON) scripts/deck_cases.py density --top density_half --coverage 0.45 --layers $(DECK_DENSITY_ALL) \
	  --out $(DECK_DENSITY_HALF)
	@$(DECK_PYTHON) scripts/deck_cases.py density --top density_gap --coverage 0.45 \
	  --layers $(subst $(comma)Metal3,,$(DECK_DENSITY_ALL)) --out $(DECK_DENSITY_GAP)
	@( $(call deck_density,density_half,$(DECK_DENSITY_HALF),density_half) ) \
	  >$(DECK_CASES)/density_half.txt 2>&1 || { cat $(DECK_CASES)/density_half.txt; \
	  echo "test-density-deck: the check fails a layout with every layer in range"; exit 1; }
	@grep -E '^PASS ' $(DECK_CASES)/density_half.txt
	@$(call deck_must_fail,density_case,$(call deck_density,density_case,$(DECK_DENSITY_CASE),density_case), \
	  $(DECK_DENSITY_REASON))
	@$(call deck_must_fail,density_gap,$(call deck_density,density_gap,$(DECK_DENSITY_GAP),density_gap), \
	  $(DECK_DENSITY_GAP_REASON))
