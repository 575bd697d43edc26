TOP_BUILD := $(BUILD)/top
TOP_NETLIST ?= $(BUILD)/synth/kdp_top/kdp_top.v
TOP_SDC := constraints/kdp_top.func150.sdc
TOP_SHIFT_SDC := constraints/kdp_top.shift.sdc
# the 135 MHz grade's constraints, handed off beside the 150 MHz ones
TOP_SDC_135 := constraints/kdp_top.func.sdc
# the tile's abstract without its TopMetal obstructions, for the top's own
# layout, and the full one, to which the grid stage holds the top's straps
TOP_TILE_LEF ?= $(BUILD)/tile/views/kdp_tile.flow.lef
TOP_TILE_FULL_LEF ?= $(BUILD)/tile/views/kdp_tile.lef
TOP_TILE_LIB ?= $(BUILD)/tile/views/kdp_tile_slow_1p08V_125C.lib
TOP_TILE_LIB_TYPICAL ?= $(BUILD)/tile/views/kdp_tile_typ_1p20V_25C.lib
TOP_TILE_LIB_FAST ?= $(BUILD)/tile/views/kdp_tile_fast_1p32V_m40C.lib
TOP_TILE_GDS ?= $(BUILD)/tile/fill.gds
TOP_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
OPENROAD ?= openroad
KLAYOUT ?= klayout

top_env = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
  TILE_LEF=$(TOP_TILE_LEF) TILE_FULL_LEF=$(TOP_TILE_FULL_LEF) TILE_LIB=$(TOP_TILE_LIB) TILE_LIB_TYPICAL=$(TOP_TILE_LIB_TYPICAL) \
  TILE_LIB_FAST=$(TOP_TILE_LIB_FAST) THREADS=$(THREADS)

# stages in order; each one reads the database of the one before
TOP_STAGES := floorplan macros grid pins scan global wires detail clock route final
TOP_CORNERS := slow typical fast

top_common := flow/top/settings.tcl flow/common/rc.tcl $(TOP_KIT)/setRC.tcl \
  $(TOP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_TILE_LIB) \
  $(foreach sram,$(TOP_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# hold is repaired at the fast corner too from the clock tree on
top_fast := $(TOP_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_TILE_LIB_FAST) \
  $(foreach sram,$(TOP_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

top_inputs_floorplan := $(TOP_NETLIST) $(TOP_SDC) $(TOP_TILE_LEF) flow/common/lef.tcl flow/common/kit.tcl \
  flow/common/tracks.tcl \
  $(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(TOP_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)
top_inputs_macros := $(TOP_BUILD)/floorplan.odb
top_inputs_grid := $(TOP_BUILD)/macros.odb $(TOP_TILE_FULL_LEF)
top_inputs_pins := $(TOP_BUILD)/grid.odb flow/common/pins.tcl
top_inputs_scan := $(TOP_BUILD)/pins.odb flow/common/scan.tcl
top_inputs_global := $(TOP_BUILD)/scan.odb $(TOP_SDC) flow/common/scan.tcl flow/common/spares.tcl
top_inputs_wires := $(TOP_BUILD)/global.odb $(TOP_SDC) flow/common/scan.tcl
top_inputs_detail := $(TOP_BUILD)/wires.odb $(TOP_SDC)
top_inputs_clock := $(TOP_BUILD)/detail.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(top_fast) flow/common/scan.tcl \
  flow/common/modes.tcl flow/common/clock_slew.tcl
top_inputs_route := $(TOP_BUILD)/clock.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(top_fast) flow/common/checks.tcl \
  flow/common/modes.tcl
top_inputs_final := $(TOP_BUILD)/route.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(top_fast) flow/common/checks.tcl \
  flow/common/modes.tcl flow/common/nets.tcl $(TOP_KIT)/rcx_patterns.rules

.PHONY: place-top layout-top gds-top fill-top handoff image-top check-floorplan-top test-check-floorplan-top \
  $(addprefix top-,$(TOP_STAGES))

place-top: $(TOP_BUILD)/detail.odb $(TOP_BUILD)/detail.png

# the routed and filled top, its layout and its hand-off views
layout-top: $(TOP_BUILD)/fill.odb $(TOP_BUILD)/fill.gds $(TOP_BUILD)/final.png handoff

gds-top: $(TOP_BUILD)/fill.gds

fill-top: $(TOP_BUILD)/fill.odb $(TOP_BUILD)/fill.gds

image-top: $(TOP_BUILD)/detail.png $(TOP_BUILD)/final.png

$(addprefix top-,$(TOP_STAGES)): top-%: $(TOP_BUILD)/%.odb

# the top waits for the top netlist and the tile's early views
$(TOP_NETLIST): $(BUILD)/synth/kdp_top/synth.done ;
$(TOP_TILE_LEF) $(TOP_TILE_FULL_LEF) $(TOP_TILE_LIB) $(TOP_TILE_LIB_TYPICAL) $(TOP_TILE_LIB_FAST): $(BUILD)/tile/views.done ;

# a stage reruns when the content of its inputs changes, not their dates
.SECONDEXPANSION:
$(patsubst %,$(TOP_BUILD)/%.inputs,$(TOP_STAGES)): $(TOP_BUILD)/%.inputs: \
    $$(top_inputs_$$*) flow/top/$$*.tcl $(top_common) content-stamp-force
	@$(call content_stamp,$@,$(filter-out content-stamp-force,$^),$(top_env),$(PNR))

$(TOP_STAGES:%=$(TOP_BUILD)/%.odb): $(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.inputs
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top: $*"
	@start=$$(date +%s); \
	$(top_env) $(call pnr_run,flow/top/$*.tcl,$(TOP_BUILD)/logs/$*.log); \
	echo "top: $* took $$(($$(date +%s) - start)) s"

$(TOP_STAGES:%=$(TOP_BUILD)/%.def): $(TOP_BUILD)/%.def: $(TOP_BUILD)/%.odb
	@test -f $@

# pictures of the placed and the routed top, drawn from their DEF
$(TOP_BUILD)/detail.png $(TOP_BUILD)/final.png: $(TOP_BUILD)/%.png: $(TOP_BUILD)/%.def flow/top/image.tcl
	$(top_env) IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/top/image.tcl >$(TOP_BUILD)/logs/image_$*.log 2>&1 || \
	  { tail -n 20 $(TOP_BUILD)/logs/image_$*.log; exit 1; }

# layout: the top's DEF with the kit's cells and SRAMs and the tile's layout
top_stream_words = -rd tech=$(TOP_KIT)/sg13g2.lyt -rd layer_map=$(TOP_KIT)/sg13g2.map \
  -rd lefs="$(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef \
    $(foreach sram,$(TOP_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef) $(abspath $(TOP_TILE_LEF))" \
  -rd cell_gds="$(TOP_KIT)/gds/sg13g2_stdcell.gds $(foreach sram,$(TOP_SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds)" \
  -rd block_gds=$(abspath $(TOP_TILE_GDS)) -rd top=kdp_top
top_stream_inputs := $(TOP_BUILD)/final.def flow/top/stream.py $(TOP_KIT)/sg13g2.lyt $(TOP_KIT)/sg13g2.map \
  $(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef $(TOP_KIT)/gds/sg13g2_stdcell.gds $(TOP_TILE_LEF) \
  $(TOP_TILE_GDS) $(foreach sram,$(TOP_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef $(KIT_REF)/sg13g2_sram/gds/$(sram).gds)

$(TOP_BUILD)/gds.inputs: $(top_stream_inputs) content-stamp-force
	@$(call content_stamp,$@,$(top_stream_inputs),$(top_stream_words),$(KLAYOUT) -b)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.inputs
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top: gds"
	@$(KLAYOUT) -b -zz -r flow/top/stream.py $(top_stream_words) \
	  -rd def_file=$(TOP_BUILD)/final.def -rd out_file=$@ >$(TOP_BUILD)/logs/gds.log 2>&1 || \
	  { tail -n 20 $(TOP_BUILD)/logs/gds.log; rm -f $@; exit 1; }

# fill: the script draws it into the merged GDS around the tiles and SRAMs,
# keeps the one-cycle nets spaced as clock wires, and its metal shapes join
# the database, so that extraction can see them
top_fill_inputs := $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def $(TOP_BUILD)/one_cycle.nets flow/common/fill.py \
  $(foreach sram,$(TOP_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)
top_fill_words = -rd level=top -rd top=kdp_top -rd threads=$(THREADS) \
  -rd macro_lefs="$(foreach sram,$(TOP_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)" \
  -rd keep_nets=$(TOP_BUILD)/one_cycle.nets

$(TOP_BUILD)/one_cycle.nets: $(TOP_BUILD)/final.odb
	@test -f $@

$(TOP_BUILD)/fill.inputs: $(top_fill_inputs) content-stamp-force
	@$(call content_stamp,$@,$(top_fill_inputs),$(top_fill_words),$(KLAYOUT) -b)

$(TOP_BUILD)/fill.gds $(TOP_BUILD)/fill.rects &: $(TOP_BUILD)/fill.inputs
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top: fill"
	@$(KLAYOUT) -b -zz -r flow/common/fill.py $(top_fill_words) -rd input=$(TOP_BUILD)/final.gds \
	  -rd def=$(TOP_BUILD)/final.def -rd out_gds=$(TOP_BUILD)/fill.gds -rd fill_rects=$(TOP_BUILD)/fill.rects \
	  >$(TOP_BUILD)/logs/fill.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/fill.log; rm -f $(TOP_BUILD)/fill.gds; exit 1; }

$(TOP_BUILD)/fill_db.inputs: $(TOP_BUILD)/fill.rects $(TOP_BUILD)/final.odb flow/common/fill.tcl content-stamp-force
	@$(call content_stamp,$@,$(filter-out content-stamp-force,$^),$(top_env),$(PNR))

$(TOP_BUILD)/fill.odb $(TOP_BUILD)/fill.def &: $(TOP_BUILD)/fill_db.inputs
	@FILL_DB=$(TOP_BUILD)/final.odb FILL_RECTS=$(TOP_BUILD)/fill.rects FILL_OUT=$(TOP_BUILD)/fill \
	  $(call pnr_run,flow/common/fill.tcl,$(TOP_BUILD)/logs/fill_db.log)

# hand-off views: abstract, netlist and constraints of both grades, then
# timing models and parasitics one session a corner
TOP_VIEWS := $(TOP_BUILD)/views

handoff: $(TOP_BUILD)/views.done $(TOP_VIEWS)/kdp_top.gds $(TOP_VIEWS)/kdp_tile.v

$(TOP_VIEWS)/kdp_top.gds: $(TOP_BUILD)/fill.gds
	@mkdir -p $(TOP_VIEWS)
	cp $< $@

# the top's netlist instantiates the tile, so the tile's netlist goes with it
$(TOP_VIEWS)/kdp_tile.v: $(BUILD)/tile/final.v
	@mkdir -p $(TOP_VIEWS)
	cp $< $@

# each corner's parasitics are the nominal extraction scaled to that corner
$(TOP_BUILD)/views.inputs: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/fill.def $(TOP_SDC) $(TOP_SDC_135) \
    flow/top/views.tcl flow/top/sdc_view.tcl \
    flow/top/abstract.tcl flow/top/antenna.tcl flow/common/extract.tcl $(TOP_TILE_LEF) $(top_common) $(top_fast) \
    $(TOP_TILE_LIB_TYPICAL) content-stamp-force
	@$(call content_stamp,$@,$(filter-out content-stamp-force,$^),$(top_env) $(TOP_CORNERS),$(PNR))

$(TOP_BUILD)/views.done: $(TOP_BUILD)/views.inputs
	@mkdir -p $(TOP_BUILD)/logs $(TOP_VIEWS)
	@echo "top: abstract, netlist and constraints"
	@$(top_env) $(call pnr_run,flow/top/abstract.tcl,$(TOP_BUILD)/logs/abstract.log)
	@echo "top: extraction for the views, with the fill"
	@EXTRACT_DEF=$(TOP_BUILD)/fill.def EXTRACT_FILL=1 EXTRACT_SPEF=$(TOP_VIEWS)/kdp_top_nominal.spef \
	  EXTRACT_LEFS="$(foreach sram,$(TOP_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef) $(TOP_TILE_LEF)" \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/common/extract.tcl \
	  >$(TOP_BUILD)/logs/extract.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/extract.log; exit 1; }
	@echo "top: extraction without the fill, for comparison"
	@mkdir -p $(TOP_BUILD)/nofill
	@EXTRACT_DEF=$(TOP_BUILD)/final.def EXTRACT_SPEF=$(TOP_BUILD)/nofill/kdp_top_nominal.spef \
	  EXTRACT_LEFS="$(foreach sram,$(TOP_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef) $(TOP_TILE_LEF)" \
	  EXTRACT_SCALES="$(TILE_VIEW_SCALES)" $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit \
	  flow/common/extract.tcl >$(TOP_BUILD)/logs/extract_nofill.log 2>&1 || \
	  { tail -n 20 $(TOP_BUILD)/logs/extract_nofill.log; exit 1; }
	@echo "top: constraints of the 135 MHz grade"
	@$(top_env) TOP_SDC=$(TOP_SDC_135) TOP_VIEW_SDC=kdp_top_135.sdc \
	  $(call pnr_run,flow/top/sdc_view.tcl,$(TOP_BUILD)/logs/sdc_view.log)
	@for corner in $(TOP_CORNERS); do \
	  echo "top: views at the $$corner corner"; \
	  TOP_CORNER=$$corner $(top_env) $(call pnr_run,flow/top/views.tcl,$(TOP_BUILD)/logs/views_$$corner.log); \
	done
	@touch $@

# floorplan targets of the placed top
check_floorplan_top = python3 scripts/check_floorplan_top.py --def $(1) --settings flow/top/settings.tcl \
  --lef $(TOP_KIT)/lef/sg13g2_stdcell.lef $(foreach sram,$(TOP_SRAMS),--lef $(KIT_REF)/sg13g2_sram/lef/$(sram).lef)

check-floorplan-top: $(TOP_BUILD)/detail.def $(TOP_BUILD)/scan.def
	$(call check_floorplan_top,$<) --start-def $(TOP_BUILD)/scan.def --lef $(TOP_TILE_LEF)

# the check must fail on the small L in tests/cases, which breaks every
# target, each for its own reason
top_bad_case := tests/cases/top_floorplan_bad
top_bad_items := settings outline notch utilization tiles srams channels pins layers capture spares one_cycle

test-check-floorplan-top:
	@mkdir -p $(TOP_BUILD)/logs
	@if $(call check_floorplan_top,$(top_bad_case)/bad.def) --settings $(top_bad_case)/settings.tcl \
	  --lef $(top_bad_case)/kdp_tile.lef >$(TOP_BUILD)/logs/check_bad.log 2>&1; then \
	  cat $(TOP_BUILD)/logs/check_bad.log; echo "check_floorplan_top passed the bad floorplan"; exit 1; fi
	@for item in $(top_bad_items); do \
	  grep -q "^FAIL $$item:" $(TOP_BUILD)/logs/check_bad.log || \
	  { cat $(TOP_BUILD)/logs/check_bad.log; echo "check_floorplan_top missed the bad $$item"; exit 1; }; done
	@grep '^FAIL' $(TOP_BUILD)/logs/check_bad.log
	@echo "check_floorplan_top fails on the bad floorplan, as it must"

# the pictures in doc/images, scaled from the final layouts' pictures
.PHONY: doc-images

doc-images: $(TOP_BUILD)/final.png $(BUILD)/tile/final.png
	$(KLAYOUT) -b -r scripts/scale_image.py -rd src=$(TOP_BUILD)/final.png -rd dst=doc/images/kdp_top.png -rd width=560
	$(KLAYOUT) -b -r scripts/scale_image.py -rd src=$(BUILD)/tile/final.png -rd dst=doc/images/kdp_tile.png -rd width=400
