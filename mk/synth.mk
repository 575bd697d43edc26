PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# standard cells from the flow's platform, the same views that layout and
# sign-off read; the SRAMs only from the kit
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_LIB_SLOW := $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_SRAM_LIBS_SLOW := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                      $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
KIT_TECH_LEF := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
SIGNOFF_SDC_DIR := /opt/signoff

SYNTH_DIR := $(BUILD)/synth

# synthesis, placement and the repairs aim at the 150 MHz grade, which
# holds the 135 MHz one with room to spare
SYNTH_TILE_SDC := constraints/kdp_tile.func150.sdc
SYNTH_TOP_SDC := constraints/kdp_top.func150.sdc
EQ_DIR := $(BUILD)/eq

TILE_RTL := $(sort $(wildcard rtl/kdp_tile*.v)) rtl/kdp_clock_gate.v
TOP_RTL := $(sort $(wildcard rtl/*.v))

# units kept as modules, so that their cells carry the instance name
TILE_UNITS := kdp_tile_matrix kdp_tile_coef kdp_tile_fir
TOP_UNITS := $(filter kdp_stream_rx kdp_pipe_ctrl kdp_turn_delay kdp_bcast kdp_coef_feeder \
                      kdp_collector kdp_reset_sync,$(basename $(notdir $(TOP_RTL))))

# a stage reruns only when this hash of its inputs, settings and tool changes
# $(call content_stamp,STAMP,FILES,WORDS,TOOL)
content_stamp = mkdir -p $(dir $(1)) && \
  { $(4) --version 2>&1 | head -n 1; sha256sum $(2); echo '$(3)'; } | sha256sum >$(1).new && \
  { cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1); }

.PHONY: synth-tile synth-top eq-tile counts content-stamp-force

content-stamp-force:

# tile, flat with its units named
synth_tile_words = top=kdp_tile out=$(1) sdc=$(SYNTH_TILE_SDC) sdc_dir=$(SIGNOFF_SDC_DIR) \
  lib=$(KIT_CELL_LIB_SLOW) lef=$(KIT_TECH_LEF) lef=$(KIT_CELL_LEF) \
  $(addprefix keep=,$(TILE_UNITS)) $(addprefix rtl=,$(TILE_RTL)) $(2)
synth_tile_inputs = $(TILE_RTL) $(SYNTH_TILE_SDC) $(TOOLS)/synth.tcl $(KIT_CELL_LIB_SLOW)

synth-tile: $(SYNTH_DIR)/kdp_tile/synth.done

$(SYNTH_DIR)/kdp_tile/inputs.sha256: content-stamp-force
	@$(call content_stamp,$@,$(synth_tile_inputs),$(call synth_tile_words,$(@D)),$(SYNTH))

$(SYNTH_DIR)/kdp_tile/synth.done: $(SYNTH_DIR)/kdp_tile/inputs.sha256
	rm -rf $(@D)/stages $@
	$(call synth_run,$(call synth_tile_words,$(@D)),$(@D)/synth.log)
	touch $@

# tile at a set number of equalizer taps, for the size figures only
.PRECIOUS: $(SYNTH_DIR)/kdp_tile_taps%/inputs.sha256 $(SYNTH_DIR)/kdp_tile_taps%/synth.done

$(SYNTH_DIR)/kdp_tile_taps%/inputs.sha256: content-stamp-force
	@$(call content_stamp,$@,$(synth_tile_inputs),$(call synth_tile_words,$(@D),param=EQ_TAPS=$*),$(SYNTH))

$(SYNTH_DIR)/kdp_tile_taps%/synth.done: $(SYNTH_DIR)/kdp_tile_taps%/inputs.sha256
	rm -rf $(@D)/stages $@
	$(call synth_run,$(call synth_tile_words,$(@D),param=EQ_TAPS=$*),$(@D)/synth.log)
	touch $@

# top, with the tiles as black boxes and the SRAMs as macros
synth_top_words = top=kdp_top out=$(1) sdc=$(SYNTH_TOP_SDC) sdc_dir=$(SIGNOFF_SDC_DIR) \
  lib=$(KIT_CELL_LIB_SLOW) $(addprefix lib=,$(KIT_SRAM_LIBS_SLOW)) lef=$(KIT_TECH_LEF) lef=$(KIT_CELL_LEF) \
  blackbox=kdp_tile $(addprefix keep=,$(TOP_UNITS)) $(addprefix rtl=,$(TOP_RTL))
synth_top_inputs = $(TOP_RTL) $(SYNTH_TOP_SDC) $(TOOLS)/synth.tcl $(KIT_CELL_LIB_SLOW) $(KIT_SRAM_LIBS_SLOW)

synth-top: $(SYNTH_DIR)/kdp_top/synth.done

$(SYNTH_DIR)/kdp_top/inputs.sha256: content-stamp-force
	@$(call content_stamp,$@,$(synth_top_inputs),$(call synth_top_words,$(@D)),$(SYNTH))

$(SYNTH_DIR)/kdp_top/synth.done: $(SYNTH_DIR)/kdp_top/inputs.sha256
	rm -rf $(@D)/stages $@
	$(call synth_run,$(call synth_top_words,$(@D)),$(@D)/synth.log)
	touch $@

# cells by unit: the tile at two to four taps and the top's own
COUNT_TAPS := 2 3 4

counts: $(foreach taps,$(COUNT_TAPS),$(SYNTH_DIR)/kdp_tile_taps$(taps)/synth.done) $(SYNTH_DIR)/kdp_top/synth.done
	{ printf 'level\t'; head -n 1 $(SYNTH_DIR)/kdp_top/counts.tsv; \
	  for level in $(foreach taps,$(COUNT_TAPS),kdp_tile_taps$(taps)) kdp_top; do \
	    awk -v level=$$level 'NR > 1 { print level "\t" $$0 }' $(SYNTH_DIR)/$$level/counts.tsv; \
	  done; } >$(SYNTH_DIR)/counts.tsv
	cat $(SYNTH_DIR)/counts.tsv

# equivalence of a tile netlist with the RTL; a placed netlist with stitched
# chains is given as EQ_TILE_NETLIST with EQ_TILE_SCAN=1
EQ_TILE_NETLIST ?= $(SYNTH_DIR)/kdp_tile/kdp_tile.v
EQ_TILE_SCAN ?= 0
eq_tile_words = top=kdp_tile out=$(EQ_DIR)/kdp_tile netlist=$(EQ_TILE_NETLIST) stages=$(SYNTH_DIR)/kdp_tile/stages \
  lib=$(KIT_CELL_LIB_SLOW) clock=clk constant=scan_en=0 $(addprefix rtl=,$(TILE_RTL)) \
  $(if $(filter 1,$(EQ_TILE_SCAN)),remove_port=scan_out)

eq-tile: $(EQ_DIR)/kdp_tile/eq.done

$(EQ_DIR)/kdp_tile/inputs.sha256: content-stamp-force
	@$(call content_stamp,$@,$(TILE_RTL) $(EQ_TILE_NETLIST) $(TOOLS)/eq_job.py $(KIT_CELL_LIB_SLOW),$(eq_tile_words),$(EQUIV))

$(EQ_DIR)/kdp_tile/eq.done: $(EQ_DIR)/kdp_tile/inputs.sha256 $(SYNTH_DIR)/kdp_tile/synth.done
	rm -f $@
	$(call eq_prepare,$(eq_tile_words))
	$(call eq_run,$(@D))
	touch $@
