CHECK_DIR := $(BUILD)/checks
CHECK_LOGS := $(CHECK_DIR)/logs
CHECK_CASES := $(CHECK_DIR)/cases
SIGNOFF_DIR := $(BUILD)/signoff
CHECK_SECONDS ?= 1800
CHECK_PYTHON ?= python3
CHECK_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# the layout targets that build each level to its GDS and views, tile first
SIGNOFF_TILE_TARGET ?= layout-tile
SIGNOFF_TOP_TARGET ?= layout-top

# final netlists and layouts, and each level's sign-off run
CHECK_TILE_BUILD ?= $(BUILD)/tile
CHECK_TILE_NETLIST ?= $(CHECK_TILE_BUILD)/final.v
CHECK_TOP_BUILD ?= $(BUILD)/top
CHECK_TOP_NETLIST ?= $(CHECK_TOP_BUILD)/final.v
CHECK_TOP_GDS ?= $(CHECK_TOP_BUILD)/fill.gds
CHECK_TILE_SIGNOFF ?= $(SIGNOFF_DIR)/kdp_tile_150
CHECK_TOP_SIGNOFF ?= $(SIGNOFF_DIR)/kdp_top_150
CHECK_TILES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5

# the checks judge release 2.0's grade, with the functional SDC that each
# level's sign-off configuration names; CHECK_FUNC_SDC may name the 135 MHz
# file instead
config_sdc = $(shell $(CHECK_PYTHON) -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
  print(*[sdc for mode in config.get("mode", []) if mode["name"] == sys.argv[2] for sdc in mode["sdc"]])' $(1) $(2) 2>/dev/null)
CHECK_FUNC_SDC ?= $(call config_sdc,signoff/kdp_top_150.toml,func)
CHECK_TILE_FUNC_SDC ?= $(call config_sdc,signoff/kdp_tile_150.toml,func)
CHECK_SHIFT_SDC ?= $(call config_sdc,signoff/kdp_top_150.toml,shift)
CHECK_TILE_SHIFT_SDC ?= $(call config_sdc,signoff/kdp_tile_150.toml,shift)
CHECK_135_FUNC_SDC ?= $(call config_sdc,signoff/kdp_top.toml,func)

# kit views, referenced where they lie
CHECK_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CHECK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
CHECK_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CHECK_CELL_MODELS := $(CHECK_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECK_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECK_SRAM_MODELS := $(addprefix $(CHECK_KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

# the SRAMs have no fast view at -40 C, so their -55 C one stands in
check_sram_corner = $(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1))
check_cell_libs = $(CHECK_KIT)/lib/sg13g2_stdcell_$(1).lib
check_macro_libs = $(call check_cell_libs,$(1)) \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_KIT_REF)/sg13g2_sram/lib/$(sram)_$(call check_sram_corner,$(1)).lib)
check_top_libs = $(call check_macro_libs,$(1)) $(CHECK_TILE_BUILD)/views/kdp_tile_$(1).lib
# the project's own parasitics with the fill, since sign-off's extraction
# leaves it out; nofill holds the same extraction without it
CHECK_PARASITICS ?= views
check_tile_spef = $(CHECK_TILE_BUILD)/$(CHECK_PARASITICS)/kdp_tile_$(1).spef
check_top_spef = $(CHECK_TOP_BUILD)/$(CHECK_PARASITICS)/kdp_top_$(1).spef
check_no_spef = none
check_flat_spef = $(foreach tile,$(CHECK_TILES),$(tile)=$(call check_tile_spef,$(1))) $(call check_top_spef,$(1))

# environment of a timing script: name, top, netlists, SDC, report, then the
# functions that give a corner's libraries and parasitics
check_timing_env = env CHECK_NAME="$(strip $(1))" CHECK_TOP=$(strip $(2)) CHECK_NETLISTS="$(strip $(3))" \
  CHECK_SDC=$(strip $(4)) CHECK_REPORT=$(strip $(5)) \
  CHECK_TILES="$(CHECK_TILES)" CHECK_CORNERS="$(CHECK_CORNERS)" \
  $(foreach corner,$(CHECK_CORNERS),CHECK_LIBS_$(corner)="$(strip $(call $(strip $(6)),$(corner)))" \
    CHECK_SPEF_$(corner)="$(strip $(call $(strip $(7)),$(corner)))")

# run one check with a time limit and print its result line; a timeout, a
# crash or a missing result line is a failure
check_run = mkdir -p $(CHECK_LOGS); \
  timeout $(CHECK_SECONDS) $(2) >$(CHECK_LOGS)/$(1).log 2>&1; status=$$?; \
  result=$$(grep -E '^(PASS|FAIL) ' $(CHECK_LOGS)/$(1).log | tail -n 1); \
  if [ $$status -eq 124 ]; then result="FAIL $(1): ran past $(CHECK_SECONDS) s"; \
  elif [ $$status -ne 0 ] && [ "$${result%% *}" != FAIL ]; then \
    result="FAIL $(1): exit $$status without a result; see $(CHECK_LOGS)/$(1).log"; \
  elif [ $$status -eq 0 ] && [ "$${result%% *}" != PASS ]; then \
    result="FAIL $(1): no result line; see $(CHECK_LOGS)/$(1).log"; status=1; fi; \
  echo "$$result"; exit $$status

# run a check on a bad input: it must fail, and for the stated reason
check_must_fail = mkdir -p $(CHECK_LOGS); \
  if timeout $(CHECK_SECONDS) $(2) >$(CHECK_LOGS)/$(1).log 2>&1; then \
    echo "$(1): the check passed a bad input"; exit 1; fi; \
  if ! grep -E -q '$(3)' $(CHECK_LOGS)/$(1).log; then \
    tail -n 20 $(CHECK_LOGS)/$(1).log; echo "$(1): the check failed for another reason"; exit 1; fi; \
  grep -E '^FAIL ' $(CHECK_LOGS)/$(1).log | tail -n 1; echo "$(1): fails as it must"

# scan shift through every chain; $(1) level, $(2) chains, $(3) netlists,
# $(4) liberty, $(5) models, $(6) wrapper, $(7) folder
check_scan = $(CHECK_PYTHON) scripts/scan_shift.py --top $(1) --chains $(2) $(addprefix --netlist ,$(3)) \
  $(addprefix --liberty ,$(4)) $(addprefix --model ,$(5)) --wrapper $(6) --bench scripts/scan_shift_tb.sv \
  --out $(strip $(7)) --timeout $(CHECK_SECONDS) \
  --run '$(call sim_run,$(strip $(7))/files.f,scan_shift_tb,$(SIM_GATE_WORDS) +table=$(strip $(7))/)'
check_scan_tile = $(call check_scan,kdp_tile,3,$(1),$(call check_cell_libs,slow_1p08V_125C),$(CHECK_CELL_MODELS), \
  scripts/scan_dut_tile.v,$(2))
check_scan_top = $(call check_scan,kdp_top,21,$(1),$(call check_macro_libs,slow_1p08V_125C), \
  $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS),scripts/scan_dut_top.v,$(2))

# four-state reset of the top; $(1) name, $(2) sources, $(3) folder
check_reset = $(CHECK_PYTHON) scripts/reset_unknowns.py --name $(1) $(addprefix --source ,$(CHECK_CELL_MODELS) \
  $(CHECK_SRAM_MODELS) $(2)) --bench scripts/reset_unknowns_tb.sv --out $(strip $(3)) --timeout $(CHECK_SECONDS) \
  --run '$(call sim_run,$(strip $(3))/files.f,reset_unknowns_tb,$(SIM_GATE_WORDS) +dump=$(strip $(3))/reset.vcd)'

# registers at SRAM inputs; $(1) top netlist, $(2) folder
check_sram_reset = $(CHECK_PYTHON) scripts/sram_reset.py --top kdp_top --netlist $(1) --netlist $(CHECK_TILE_NETLIST) \
  $(addprefix --liberty ,$(call check_macro_libs,slow_1p08V_125C)) --out $(strip $(2))

check_tm2 = $(CHECK_PYTHON) scripts/tm2_spacing.py --layout $(strip $(1)) --report $(strip $(2)) \
  --lef $(CHECK_KIT)/lef/sg13g2_tech.lef --map $(CHECK_LAYER_MAP)

# $(1) and $(2) the tile's and the top's reports, each as NAME=PATH
check_ir = $(CHECK_PYTHON) scripts/ir_total.py --level $(strip $(1)) --level $(strip $(2))

check_flat = $(call check_timing_env,flat_timing$(3) kdp_top,kdp_top, \
  $(CHECK_TOP_SIGNOFF)/layout/final.v $(CHECK_TILE_SIGNOFF)/layout/final.v,$(1),$(2),check_macro_libs,check_flat_spef) \
  CHECK_RESET_FROM="$(or $(strip $(4)),$(CHECK_RESET_SYNC))" $(PNR_RUN) scripts/flat_timing.tcl

# the reset's source at the clears: the synchronizer's second stage, and in
# the shift mode the port through the bypass
CHECK_RESET_SYNC := u_reset_sync.u_sync.second_stage*

# the clock tree in the functional and shift modes; $(1) name, $(2) top,
# $(3) netlists, $(4) functional SDC, $(5) report, $(6) and $(7) the functions
# of libraries and parasitics, $(8) shift SDC
check_clock = $(call check_timing_env,clock_tree $(1),$(2),$(3),$(4),$(5),$(6),$(7)) CHECK_SHIFT_SDC=$(strip $(8)) \
  $(PNR_RUN) scripts/clock_tree.tcl

# the top's timing models in $(1) against flat timing, report $(2); the
# models are timed under the constraints that they were written from
CHECK_TOP_VIEWS ?= $(CHECK_TOP_BUILD)/views
check_models = $(call check_timing_env,check_models kdp_top,kdp_top, \
  $(CHECK_TOP_SIGNOFF)/layout/final.v $(CHECK_TILE_SIGNOFF)/layout/final.v,$(1)/kdp_top.model.sdc,$(2), \
  check_macro_libs,check_flat_spef) $(foreach corner,$(CHECK_CORNERS),CHECK_MODEL_$(corner)=$(1)/kdp_top_$(corner).lib) \
  CHECK_MODEL_POINTS="$(CHECK_MODEL_POINTS)" \
  $(PNR_RUN) scripts/check_models.tcl

# the typical model is handed off too, so this check alone adds its corner
check-models test-check-models: CHECK_CORNERS += typ_1p20V_25C

# points of input edge (ns) and output load (pF) at which the models are
# compared; fill-effect's table reads the one at 0.1/0.020
CHECK_MODEL_POINTS ?= 0.03/0.005 0.1/0.020 0.4/0.080

# steps that judge the 135 MHz grade, which read the kdp_tile and kdp_top runs
CHECK_135_STEPS := check-flat-timing-135

CHECK_STEPS := check-scan-tile check-scan-top check-reset-rtl check-reset-netlist check-flat-timing check-flat-timing-shift \
  check-clock-tile check-clock-top check-clock-flat check-ir check-tm2 check-sram-reset check-models $(CHECK_135_STEPS)

CHECK_TESTS := test-check-scan-broken test-check-scan-bypass test-check-reset test-check-sram-reset \
  test-check-flat-timing test-check-flat-timing-reset test-check-clock test-check-clock-slew \
  test-check-clock-gate test-check-clock-limit \
  test-check-ir test-check-tm2 test-check-models test-antenna-deck test-antenna-margin test-density-deck \
  test-sim-tile test-sim-digits hold-compare-fail test-check-grid-lanes \
  test-check-release test-power-split test-power-stream test-power-own

.PHONY: signoff checks test-checks fill-effect $(CHECK_STEPS) $(CHECK_TESTS)

# the project's own checks
check-scan-tile:
	@$(call check_run,scan_shift_tile,$(call check_scan_tile,$(CHECK_TILE_NETLIST),$(CHECK_DIR)/scan_tile))

check-scan-top:
	@$(call check_run,scan_shift_top,$(call check_scan_top,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST), \
	  $(CHECK_DIR)/scan_top))

check-reset-rtl:
	@$(call check_run,reset_unknowns_rtl,$(call check_reset,rtl,$(sort $(wildcard rtl/*.v)),$(CHECK_DIR)/reset_rtl))

check-reset-netlist:
	@$(call check_run,reset_unknowns_netlist,$(call check_reset,netlist,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST), \
	  $(CHECK_DIR)/reset_netlist))

check-flat-timing:
	@mkdir -p $(CHECK_DIR)
	@$(call check_run,flat_timing,$(call check_flat,$(CHECK_FUNC_SDC),$(CHECK_DIR)/flat_timing.rpt))

# the same layouts at 135 MHz, on the netlists of the 135 MHz runs
check-flat-timing-135: CHECK_TILE_SIGNOFF = $(SIGNOFF_DIR)/kdp_tile
check-flat-timing-135: CHECK_TOP_SIGNOFF = $(SIGNOFF_DIR)/kdp_top

check-flat-timing-135:
	@mkdir -p $(CHECK_DIR)
	@$(call check_run,flat_timing_135,$(call check_flat,$(CHECK_135_FUNC_SDC),$(CHECK_DIR)/flat_timing_135.rpt,_135))

# scan shift and capture across both levels, where rst_n reaches the tiles'
# clears through the bypasses
check-flat-timing-shift:
	@mkdir -p $(CHECK_DIR)
	@$(call check_run,flat_timing_shift,$(call check_flat,constraints/kdp_top.shift.sdc, \
	  $(CHECK_DIR)/flat_timing_shift.rpt,_shift,rst_n))

check-clock-tile:
	@mkdir -p $(CHECK_DIR)
	@$(call check_run,clock_tree_tile,$(call check_clock,kdp_tile,kdp_tile,$(CHECK_TILE_SIGNOFF)/layout/final.v, \
	  $(CHECK_TILE_FUNC_SDC),$(CHECK_DIR)/clock_tile.rpt,check_cell_libs,check_tile_spef,$(CHECK_TILE_SHIFT_SDC)))

check-clock-top:
	@mkdir -p $(CHECK_DIR)
	@$(call check_run,clock_tree_top,$(call check_clock,kdp_top,kdp_top,$(CHECK_TOP_SIGNOFF)/layout/final.v, \
	  $(CHECK_FUNC_SDC),$(CHECK_DIR)/clock_top.rpt,check_top_libs,check_top_spef,$(CHECK_SHIFT_SDC)))

check-clock-flat:
	@mkdir -p $(CHECK_DIR)
	@$(call check_run,clock_tree_flat,$(call check_clock,flat,kdp_top, \
	  $(CHECK_TOP_SIGNOFF)/layout/final.v $(CHECK_TILE_SIGNOFF)/layout/final.v,$(CHECK_FUNC_SDC), \
	  $(CHECK_DIR)/clock_flat.rpt,check_macro_libs,check_flat_spef,$(CHECK_SHIFT_SDC)))

check-ir:
	@$(call check_run,ir_total,$(call check_ir,$(notdir $(CHECK_TILE_SIGNOFF))=$(CHECK_TILE_SIGNOFF)/report.json, \
	  $(notdir $(CHECK_TOP_SIGNOFF))=$(CHECK_TOP_SIGNOFF)/report.json))

check-tm2:
	@mkdir -p $(CHECK_DIR)
	@$(call check_run,tm2_spacing,$(call check_tm2,$(CHECK_TOP_GDS),$(CHECK_DIR)/tm2_spacing.tsv))

check-sram-reset:
	@$(call check_run,sram_reset,$(call check_sram_reset,$(CHECK_TOP_NETLIST),$(CHECK_DIR)/sram_reset))

check-models:
	@mkdir -p $(CHECK_DIR)
	@$(call check_run,check_models,$(call check_models,$(CHECK_TOP_VIEWS),$(CHECK_DIR)/check_models.rpt))

# flat timing, the port figures and the flat clock tree again on the
# extraction without the fill, and a table of both; the model check there
# compares filled models with plain wires and fails, so make keeps going past
# it, and only its flat figures are read
FILL_EFFECT_DIR := $(CHECK_DIR)/nofill

fill-effect:
	@mkdir -p $(FILL_EFFECT_DIR)
	@$(CHECK_MAKE) -k check-flat-timing check-models check-clock-flat CHECK_PARASITICS=nofill \
	  CHECK_DIR=$(FILL_EFFECT_DIR) >$(FILL_EFFECT_DIR)/make.log 2>&1 || true
	@$(CHECK_PYTHON) scripts/fill_effect.py --filled $(CHECK_DIR) --plain $(FILL_EFFECT_DIR) --clock \
	  >$(CHECK_DIR)/fill_effect.txt; status=$$?; tail -n 1 $(CHECK_DIR)/fill_effect.txt; exit $$status

# every check, each run to the end, then a table of the results
checks:
	@mkdir -p $(CHECK_LOGS)
	@rm -f $(CHECK_DIR)/results.txt $(CHECK_LOGS)/make.log
	@failed=0; \
	for step in $(CHECK_STEPS); do \
	  if ! $(CHECK_MAKE) $$step >>$(CHECK_DIR)/results.txt 2>>$(CHECK_LOGS)/make.log; then failed=$$((failed + 1)); fi; \
	done; \
	cat $(CHECK_DIR)/results.txt; \
	echo "checks: $$failed of $(words $(CHECK_STEPS)) failed"; \
	test $$failed -eq 0

# seen to fail: the first chain input of the tile cut off from its flop
test-check-scan-broken:
	@mkdir -p $(CHECK_CASES)
	@test -f $(CHECK_TILE_NETLIST) || { echo "missing input $(CHECK_TILE_NETLIST)"; exit 1; }
	@awk '!done && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); done = 1 } { print }' \
	  $(CHECK_TILE_NETLIST) >$(CHECK_CASES)/tile_broken_chain.v
	@$(call check_must_fail,scan_shift_broken,$(call check_scan_tile,$(CHECK_CASES)/tile_broken_chain.v, \
	  $(CHECK_CASES)/scan_broken),is broken after)

# seen to fail: the tile's reset bypass on scan_en instead of scan_mode, which
# shifts cleanly but lets a capture clear the tile
test-check-scan-bypass:
	@mkdir -p $(CHECK_CASES)
	@test -f $(CHECK_TILE_NETLIST) || { echo "missing input $(CHECK_TILE_NETLIST)"; exit 1; }
	@sed 's/\.\([A-Za-z0-9_]*\)(scan_mode)/.\1(scan_en)/g' $(CHECK_TILE_NETLIST) >$(CHECK_CASES)/tile_bypass_on_scan_en.v
	@$(call check_must_fail,scan_shift_bypass,$(call check_scan_tile,$(CHECK_CASES)/tile_bypass_on_scan_en.v, \
	  $(CHECK_CASES)/scan_bypass),capture differences [1-9])

# seen to fail: the turn offset without its reset
test-check-reset:
	@rm -rf $(CHECK_CASES)/rtl_offset_unreset
	@mkdir -p $(CHECK_CASES)/rtl_offset_unreset
	@cp rtl/*.v $(CHECK_CASES)/rtl_offset_unreset/
	@sed -i "/^ *offset <= 8'd0;$$/d" $(CHECK_CASES)/rtl_offset_unreset/kdp_turn_delay.v
	@$(call check_must_fail,reset_unknowns_unreset,$(call check_reset,rtl_offset_unreset, \
	  $(patsubst rtl/%,$(CHECK_CASES)/rtl_offset_unreset/%,$(sort $(wildcard rtl/*.v))), \
	  $(CHECK_CASES)/reset_unreset),u_turn_delay\.offset=x)

# seen to fail: one feeder address register cleared straight from rst_n
test-check-sram-reset:
	@mkdir -p $(CHECK_CASES)
	@test -f $(CHECK_TOP_NETLIST) || { echo "missing input $(CHECK_TOP_NETLIST)"; exit 1; }
	@awk '/^ *sg13g2_[a-z0-9_]+ +\\u_feeder0\.write_address\[0\]\$$/ { inside = 1 } \
	  inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(rst_n)"); inside = 0 } { print }' \
	  $(CHECK_TOP_NETLIST) >$(CHECK_CASES)/top_direct_reset.v
	@$(call check_must_fail,sram_reset_direct,$(call check_sram_reset,$(CHECK_CASES)/top_direct_reset.v, \
	  $(CHECK_CASES)/sram_direct),u_feeder0\.write_address\[0\].* is cleared from port:rst_n)

# seen to fail: the top's constraints at twice the clock rate
check_double_rate := $(CHECK_CASES)/kdp_top.double_rate.sdc

test-check-flat-timing:
	@mkdir -p $(CHECK_CASES)
	@period=$$(awk '$$1 == "create_clock" { for (field = 2; field < NF; field++) if ($$field == "-period") print $$(field + 1) }' \
	  $(CHECK_FUNC_SDC)); \
	if [ $$(echo "$$period" | wc -w) -ne 1 ]; then echo "test-check-flat-timing: not one clock period in $(CHECK_FUNC_SDC)"; exit 1; fi; \
	half=$$(awk -v period=$$period 'BEGIN { printf "%.4f", period / 2 }'); \
	sed "s/-period $$period /-period $$half /" $(CHECK_FUNC_SDC) >$(check_double_rate); \
	echo "test-check-flat-timing: period $$period ns made $$half ns"
	@! cmp -s $(CHECK_FUNC_SDC) $(check_double_rate) || { echo "test-check-flat-timing: the edit matched nothing"; exit 1; }
	@$(call check_must_fail,flat_timing_double_rate,$(call check_flat,$(check_double_rate), \
	  $(CHECK_CASES)/flat_timing_double_rate.rpt),FAIL flat_timing kdp_top: negative slack)

# seen to fail: the mission constraints with the write strobes' clears made
# slow, so that the reset's assertion misses at the feeder SRAMs
check_late_clear := $(CHECK_CASES)/kdp_top.late_clear.sdc
check_late_clear_reason := negative slack in the reset assertion into the SRAMs .slow_1p08V_125C u_feeder

test-check-flat-timing-reset:
	@mkdir -p $(CHECK_CASES)
	@cat $(CHECK_FUNC_SDC) tests/cases/reset_assertion/late_clear.sdc >$(check_late_clear)
	@$(call check_must_fail,flat_timing_late_clear,$(call check_flat,$(check_late_clear), \
	  $(CHECK_CASES)/flat_timing_late_clear.rpt),FAIL flat_timing kdp_top: $(check_late_clear_reason))

# seen to fail: the synthesized tile, which has no clock tree
CHECK_TILE_SYNTH ?= $(BUILD)/synth/kdp_tile/kdp_tile.v

test-check-clock:
	@mkdir -p $(CHECK_CASES)
	@$(call check_must_fail,clock_tree_synthesized,$(call check_clock,synthesized,kdp_tile, \
	  $(CHECK_TILE_SYNTH),$(CHECK_TILE_FUNC_SDC),$(CHECK_CASES)/clock_synthesized.rpt, \
	  check_cell_libs,check_no_spef,$(CHECK_TILE_SHIFT_SDC)),no clock tree)

# seen to fail: the tile's tree against a clock slew limit of 30 ps in the
# functional constraints
check_slew_30ps := $(CHECK_CASES)/kdp_tile.slew_30ps.sdc

test-check-clock-slew:
	@mkdir -p $(CHECK_CASES)
	@sed 's/^set_max_transition 0\.150 -clock_path /set_max_transition 0.030 -clock_path /' $(CHECK_TILE_FUNC_SDC) \
	  >$(check_slew_30ps)
	@! cmp -s $(CHECK_TILE_FUNC_SDC) $(check_slew_30ps) || { echo "test-check-clock-slew: the edit matched nothing"; exit 1; }
	@$(call check_must_fail,clock_tree_slew,$(call check_clock,kdp_tile,kdp_tile, \
	  $(CHECK_TILE_SIGNOFF)/layout/final.v,$(check_slew_30ps),$(CHECK_CASES)/clock_slew.rpt, \
	  check_cell_libs,check_tile_spef,$(CHECK_TILE_SHIFT_SDC)),over the slew limit .* in func at .* against 0\.030 ns)

# seen to fail: a weak buffer on a long trunk into a clock gate, whose
# input is then over the limit while the gate drives its registers at a
# clean edge; the same parasitics stand for both corners
check_gate_case := tests/cases/clock_gate_slew
check_gate_spef = $(check_gate_case)/clock_gate_slew.spef
check_gate = $(call check_clock,clock_gate_slew,clock_gate_slew,$(check_gate_case)/clock_gate_slew.v, \
  $(check_gate_case)/func.sdc,$(2),check_cell_libs,check_gate_spef,$(1))

test-check-clock-gate:
	@mkdir -p $(CHECK_CASES)
	@$(call check_must_fail,clock_tree_gate,$(call check_gate,$(check_gate_case)/shift.sdc, \
	  $(CHECK_CASES)/clock_gate.rpt),over the slew limit \(clock gate input [0-9]+\), worst u_gate/CLK \(clock gate input\))

# seen to fail: the same case with no clock slew limit in its shift constraints
check_no_limit := $(CHECK_CASES)/clock_gate_slew.shift_no_limit.sdc

test-check-clock-limit:
	@mkdir -p $(CHECK_CASES)
	@sed '/^set_max_transition .*-clock_path/d' $(check_gate_case)/shift.sdc >$(check_no_limit)
	@! cmp -s $(check_gate_case)/shift.sdc $(check_no_limit) || { echo "test-check-clock-limit: the edit matched nothing"; exit 1; }
	@$(call check_must_fail,clock_tree_limit,$(call check_gate,$(check_no_limit),$(CHECK_CASES)/clock_limit.rpt), \
	  no clock slew limit .* of clock clk in mode shift)

# seen to fail: drops that add up to more than the limit on VDD
test-check-ir:
	@$(call check_must_fail,ir_total_over,$(call check_ir,kdp_tile=tests/cases/ir_total_over/kdp_tile.json, \
	  kdp_top=tests/cases/ir_total_over/kdp_top.json),over the limit on VDD)

# seen to fail: the generated TopMetal2 pairs, two of which break the rule
test-check-tm2:
	@mkdir -p $(CHECK_CASES)
	@$(call check_must_fail,tm2_spacing_case,$(call check_tm2,tests/cases/tm2_spacing/tm2_spacing.gds, \
	  $(CHECK_CASES)/tm2_spacing_case.tsv),2 pairs closer than 5.0 um)

# seen to fail: the grid stage on the placed tiles with the tiles' lanes
# taken 5 um east of where the tile keeps them, so that the top's TopMetal1
# straps run into the tile's fill; the stage runs in a folder of its own
check_lanes_case := $(CHECK_CASES)/grid_lanes
test-check-grid-lanes:
	@rm -rf $(check_lanes_case) && mkdir -p $(check_lanes_case)
	@cp $(CHECK_TOP_BUILD)/macros.odb $(check_lanes_case)/
	@$(call check_must_fail,grid_lanes_case,env $(top_env) TOP_BUILD=$(check_lanes_case) TOP_TILE_LANE_X=25.04 \
	  $(PNR_RUN) flow/top/grid.tcl,TopMetal1 strap at .* enters the fill of u_tile)

# seen to fail: models written from wires at the wrong scale, the slow and
# fast ones from the nominal extraction and the typical one from the slow
# corner's, so the slow clock to output comes out short and the typical one long
check_wire_views := $(CHECK_CASES)/wire_views
check_wire_scales := slow=1.0 typical=1.12 fast=1.0

test-check-models:
	@mkdir -p $(check_wire_views) $(CHECK_LOGS)
	@for item in $(check_wire_scales); do \
	  TOP_CORNER=$${item%=*} TOP_CAPACITANCE_SCALE=$${item#*=} TOP_VIEW_DIR=$(check_wire_views) $(top_env) \
	    TOP_BUILD=$(CHECK_TOP_BUILD) $(call pnr_run,flow/top/views.tcl,$(CHECK_LOGS)/wire_views_$${item%=*}.log); \
	done
	@$(call check_must_fail,check_models_wires,$(call check_models,$(check_wire_views), \
	  $(CHECK_CASES)/check_models_wires.rpt),FAIL check_models kdp_top: [0-9]+ of)
	@for corner in slow_1p08V_125C typ_1p20V_25C; do \
	  grep -E -q "^$$corner +dac_valid +clock_to_output_max +rise .* FAIL\$$" $(CHECK_CASES)/check_models_wires.rpt || \
	    { echo "check_models_wires: the $$corner clock to output of dac_valid passed"; exit 1; }; \
	done

test-checks:
	@failed=0; \
	for step in $(CHECK_TESTS); do \
	  if ! $(CHECK_MAKE) $$step; then failed=$$((failed + 1)); echo "$$step: FAIL"; fi; \
	done; \
	echo "test-checks: $$failed of $(words $(CHECK_TESTS)) failed"; \
	test $$failed -eq 0

# sign-off of each level at both grades, each into the folder that its top's
# levels check reads; the 150 MHz configurations take their design files and
# the tile's run from the build folder. SIGNOFF_FLAGS takes --record or --release
SIGNOFF_FLAGS ?=
SIGNOFF_LEVEL_STEPS := signoff-tile signoff-tile-150 signoff-top signoff-top-150

.PHONY: $(SIGNOFF_LEVEL_STEPS)

$(SIGNOFF_LEVEL_STEPS): signoff-%:
	signoff run signoff/kdp_$(subst -,_,$*).toml $(SIGNOFF_DEFINES) -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_DIR)/kdp_$(subst -,_,$*)

.SECONDEXPANSION:
signoff-tile-150 signoff-top-150: SIGNOFF_DEFINES = -D build=$(BUILD)
signoff-tile-150: $$(GRADE_TILE_DESIGN)
signoff-top-150: $$(GRADE_TOP_DESIGN)

# every level from its sources to GDS, then the sign-off command on each
# level at both grades and the checks; each step runs to the end and the
# table lists them all. After the layouts, the two grades run as branches of
# their own, each its tile and then its top at SIGNOFF_TOP_THREADS, and the
# 150 MHz branch then runs the checks. Two top runs fitted side by side in
# the machine's memory in runs r20 and r21; with SIGNOFF_GRADES_TOGETHER=no
# the 150 MHz branch waits for the other.
# The decks read only the filled GDS files, so they run beside the sign-off
# command and the checks, shared out over SIGNOFF_DECK_BRANCHES branches at
# SIGNOFF_DECK_THREADS, which changes no result.
SIGNOFF_DECK_STEPS := antenna-tile antenna-top antenna-margin-tile antenna-margin-top density-tile density-top
SIGNOFF_DECK_THREADS ?= 3
SIGNOFF_DECK_BRANCHES ?= 3
SIGNOFF_DECK_RULES = $(DECK_ANTENNA)
SIGNOFF_TOP_THREADS ?= 5
SIGNOFF_GRADES_TOGETHER ?= yes
SIGNOFF_LAYOUT_STEPS = $(SIGNOFF_TILE_TARGET) $(SIGNOFF_TOP_TARGET) $(SIGNOFF_RELEASE_STEPS)
SIGNOFF_135_STEPS = signoff-tile signoff-top $(CHECK_135_STEPS)
SIGNOFF_150_STEPS = signoff-tile-150 signoff-top-150 $(filter-out $(CHECK_135_STEPS),$(CHECK_STEPS)) fill-effect
# the power tables read both grades' sign-off runs, and power-own judges
# the figures that power-stream leaves
SIGNOFF_POWER_STEPS = power-split power-stream power-own
SIGNOFF_STEPS = $(SIGNOFF_LAYOUT_STEPS) $(SIGNOFF_LEVEL_STEPS) $(CHECK_STEPS) fill-effect $(SIGNOFF_DECK_STEPS) \
  $(SIGNOFF_POWER_STEPS)

# memory in use on the whole machine, other work included, sampled through
# the run for the record
SIGNOFF_MEMORY_SECONDS ?= 30

SIGNOFF_STEP_DIR := $(CHECK_DIR)/steps

# $(call signoff_step,WORDS) defines a shell function that runs one step and
# writes its line of the table
signoff_step = step() { \
    start=$$(date +%s); \
    if $(CHECK_MAKE) "$$@" $(1) >$(CHECK_LOGS)/make-$$1.log 2>&1; then result=pass; else result=FAIL; fi; \
    line=$$(grep -E '^(SIGNOFF [A-Z]+|PASS |FAIL )' $(CHECK_LOGS)/make-$$1.log | tail -n 1); \
    case "$$line" in "SIGNOFF PASS"*) ;; "SIGNOFF "*) result=$$(echo "$$line" | cut -d ' ' -f 2);; esac; \
    printf '%-22s %-5s %6d s  %s\n' $$1 $$result $$(($$(date +%s) - start)) "$$line" >$(SIGNOFF_STEP_DIR)/$$1.txt; \
    cat $(SIGNOFF_STEP_DIR)/$$1.txt; }

signoff:
	@mkdir -p $(CHECK_LOGS) $(SIGNOFF_STEP_DIR)
	@rm -f $(CHECK_DIR)/signoff.txt $(SIGNOFF_STEP_DIR)/*.txt
	@( while :; do \
	    awk -v time=$$(date +%s) '/^MemTotal:/ { total = $$2 } /^MemAvailable:/ { free = $$2 } \
	      END { print time, total - free }' /proc/meminfo; sleep $(SIGNOFF_MEMORY_SECONDS); \
	  done >$(CHECK_LOGS)/memory.log ) & sampler=$$!; \
	$(call signoff_step,); \
	for name in $(SIGNOFF_LAYOUT_STEPS); do step $$name; done; \
	$(CHECK_MAKE) $(SIGNOFF_DECK_RULES) >$(CHECK_LOGS)/make-deck-rules.log 2>&1; \
	branches=""; index=0; \
	for name in $(SIGNOFF_DECK_STEPS); do \
	  eval "branch$$((index % $(SIGNOFF_DECK_BRANCHES)))=\"\$$branch$$((index % $(SIGNOFF_DECK_BRANCHES))) $$name\""; \
	  index=$$((index + 1)); done; \
	for number in $$(seq 0 $$(($(SIGNOFF_DECK_BRANCHES) - 1))); do \
	  eval "names=\$$branch$$number"; \
	  ( for name in $$names; do step $$name THREADS=$(SIGNOFF_DECK_THREADS); done ) & branches="$$branches $$!"; \
	done; \
	( for name in $(SIGNOFF_135_STEPS); do step $$name THREADS=$(SIGNOFF_TOP_THREADS); done ) & grade_135=$$!; \
	if [ "$(SIGNOFF_GRADES_TOGETHER)" != yes ]; then wait $$grade_135; fi; \
	for name in $(SIGNOFF_150_STEPS); do step $$name THREADS=$(SIGNOFF_TOP_THREADS); done; \
	wait $$grade_135; \
	for name in $(SIGNOFF_POWER_STEPS); do step $$name; done; \
	for branch in $$branches; do wait $$branch; done; \
	kill $$sampler; \
	failed=0; \
	for name in $(SIGNOFF_STEPS); do \
	  if [ ! -f $(SIGNOFF_STEP_DIR)/$$name.txt ]; then \
	    printf '%-22s %-5s %6s    %s\n' $$name FAIL - "no result" >$(SIGNOFF_STEP_DIR)/$$name.txt; fi; \
	  cat $(SIGNOFF_STEP_DIR)/$$name.txt >>$(CHECK_DIR)/signoff.txt; \
	  case "$$(awk '{print $$2}' $(SIGNOFF_STEP_DIR)/$$name.txt)" in pass|PASS) ;; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "signoff steps in order:"; cat $(CHECK_DIR)/signoff.txt; \
	awk '$$2 > peak { peak = $$2 } END { printf "signoff: at most %.1f GB of memory in use on the machine\n", peak / 1048576 }' \
	  $(CHECK_LOGS)/memory.log; \
	echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps did not pass"; \
	test $$failed -eq 0
