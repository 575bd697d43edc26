TILE_BUILD := $(BUILD)/tile
TILE_NETLIST ?= $(BUILD)/synth/kdp_tile/kdp_tile.v
TILE_SDC := constraints/kdp_tile.func150.sdc
TILE_SHIFT_SDC := constraints/kdp_tile.shift.sdc
TILE_MODES := func150 func shift
TILE_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
TILE_EARLY := $(BUILD)/signoff_early_tile

# stages in order, each reading the database of the one before
TILE_STAGES := floorplan scan_swap pdn global_place scan_stitch detail_place cts global_route final
TILE_PLACED := detail_place
TILE_FINAL := final

# stages with timing reports, and the corners of the views for the top
TILE_REPORTED := detail_place cts global_route final
TILE_VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TILE_VIEW_SCALES := slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88

KLAYOUT ?= klayout
OPENROAD ?= openroad

tile_env = TILE_BUILD=$(TILE_BUILD) TILE_NETLIST=$(TILE_NETLIST) TILE_SDC=$(TILE_SDC) TILE_SHIFT_SDC=$(TILE_SHIFT_SDC) \
  THREADS=$(THREADS)
tile_words = $(TILE_VIEW_CORNERS)
tile_mode_sdcs := $(TILE_MODES:%=constraints/kdp_tile.%.sdc)

tile_common := flow/tile/settings.tcl flow/common/lef.tcl flow/common/kit.tcl flow/common/rc.tcl \
  flow/common/checks.tcl flow/common/modes.tcl $(TILE_KIT)/lef/sg13g2_tech.lef $(TILE_KIT)/lef/sg13g2_stdcell.lef \
  $(TILE_VIEW_CORNERS:%=$(TILE_KIT)/lib/sg13g2_stdcell_%.lib) $(TILE_KIT)/setRC.tcl

tile_inputs_floorplan := $(TILE_NETLIST) flow/common/pins.tcl flow/common/tracks.tcl
tile_inputs_scan_swap := $(TILE_BUILD)/floorplan.odb flow/common/scan.tcl
tile_inputs_pdn := $(TILE_BUILD)/scan_swap.odb
tile_inputs_global_place := $(TILE_BUILD)/pdn.odb $(TILE_SDC)
tile_inputs_scan_stitch := $(TILE_BUILD)/global_place.odb flow/common/scan.tcl flow/common/spares.tcl
tile_inputs_detail_place := $(TILE_BUILD)/scan_stitch.odb $(TILE_SDC)
tile_inputs_cts := $(TILE_BUILD)/detail_place.odb $(TILE_SDC) $(TILE_SHIFT_SDC) flow/common/clock_slew.tcl
tile_inputs_global_route := $(TILE_BUILD)/cts.odb $(TILE_SDC) $(TILE_SHIFT_SDC)
tile_inputs_final := $(TILE_BUILD)/global_route.odb $(TILE_SDC) $(TILE_SHIFT_SDC) flow/common/nets.tcl
tile_inputs_views := $(TILE_BUILD)/$(TILE_FINAL).odb $(TILE_BUILD)/$(TILE_FINAL).def $(TILE_BUILD)/fill.def \
  $(TILE_BUILD)/fill.obs $(TILE_SDC) \
  flow/tile/abstract.tcl flow/common/extract.tcl

.PHONY: place-tile layout-tile report-tile views-tile gds-tile fill-tile image-tile eq-tile-placed \
  check-floorplan-tile check-layout-tile test-check-floorplan-tile early-tile $(addprefix tile-,$(TILE_STAGES))

place-tile: $(TILE_BUILD)/$(TILE_PLACED).odb $(TILE_BUILD)/reports/$(TILE_PLACED).done

# the routed and filled tile and all that the top and sign-off take from it
layout-tile: $(TILE_BUILD)/fill.odb $(TILE_BUILD)/fill.gds $(TILE_BUILD)/views.done \
  $(TILE_BUILD)/final.png $(TILE_REPORTED:%=$(TILE_BUILD)/reports/%.done)

report-tile: $(TILE_REPORTED:%=$(TILE_BUILD)/reports/%.done)
	@cat $(foreach stage,$(TILE_REPORTED),$(TILE_MODES:%=$(TILE_BUILD)/reports/$(stage).%.summary.rpt))

views-tile: $(TILE_BUILD)/views.done

gds-tile: $(TILE_BUILD)/fill.gds

fill-tile: $(TILE_BUILD)/fill.odb $(TILE_BUILD)/fill.gds

image-tile: $(TILE_BUILD)/final.png

$(addprefix tile-,$(TILE_STAGES)): tile-%: $(TILE_BUILD)/%.odb

# the synthesized netlist comes from its own stage
$(BUILD)/synth/kdp_tile/kdp_tile.v: $(BUILD)/synth/kdp_tile/synth.done ;

# a stage reruns when the content of its inputs changes, not their dates
.SECONDEXPANSION:
$(patsubst %,$(TILE_BUILD)/%.inputs,$(TILE_STAGES) views): $(TILE_BUILD)/%.inputs: \
    $$(tile_inputs_$$*) flow/tile/$$*.tcl $(tile_common) content-stamp-force
	@$(call content_stamp,$@,$(filter-out content-stamp-force,$^),$(tile_env) $(tile_words),$(PNR))

$(TILE_STAGES:%=$(TILE_BUILD)/%.odb): $(TILE_BUILD)/%.odb: $(TILE_BUILD)/%.inputs
	@mkdir -p $(TILE_BUILD)/logs
	@echo "tile: $*"
	@start=$$(date +%s); \
	$(tile_env) $(call pnr_run,flow/tile/$*.tcl,$(TILE_BUILD)/logs/$*.log); \
	echo "tile: $* took $$(($$(date +%s) - start)) s"

$(TILE_STAGES:%=$(TILE_BUILD)/%.def): $(TILE_BUILD)/%.def: $(TILE_BUILD)/%.odb
	@test -f $@

# netlists with stitched chains: after placement for the equivalence check in
# CI, and the final one without fill
$(TILE_BUILD)/placed.v: $(TILE_BUILD)/$(TILE_PLACED).odb
	@test -f $@

$(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef $(TILE_BUILD)/one_cycle.nets: $(TILE_BUILD)/$(TILE_FINAL).odb
	@test -f $@

# timing at the slow corner in each mode
$(TILE_REPORTED:%=$(TILE_BUILD)/reports/%.inputs): $(TILE_BUILD)/reports/%.inputs: \
    $(TILE_BUILD)/%.odb $(tile_mode_sdcs) flow/tile/report.tcl $(tile_common) content-stamp-force
	@$(call content_stamp,$@,$(filter-out content-stamp-force,$^),$(tile_env) $(TILE_MODES),$(PNR))

$(TILE_REPORTED:%=$(TILE_BUILD)/reports/%.done): $(TILE_BUILD)/reports/%.done: $(TILE_BUILD)/reports/%.inputs
	@mkdir -p $(TILE_BUILD)/logs
	@for mode in $(TILE_MODES); do \
	  echo "tile: report $*, $$mode"; \
	  TILE_STAGE=$* TILE_MODE=$$mode TILE_MODE_SDC=constraints/kdp_tile.$$mode.sdc $(tile_env) \
	    $(call pnr_run,flow/tile/report.tcl,$(TILE_BUILD)/logs/report_$*.$$mode.log); \
	done
	@touch $@

# abstract and timing models of the routed tile for the top, one session a
# corner, since a session with several gives every model the slow corner's
# clock to output
$(TILE_BUILD)/views.done: $(TILE_BUILD)/views.inputs
	@mkdir -p $(TILE_BUILD)/logs
	@rm -f $@
	@echo "tile: abstract"
	@$(tile_env) $(call pnr_run,flow/tile/abstract.tcl,$(TILE_BUILD)/logs/abstract.log)
	@echo "tile: extraction for the views, with the fill"
	@EXTRACT_DEF=$(TILE_BUILD)/fill.def EXTRACT_FILL=1 EXTRACT_LEFS= EXTRACT_SPEF=$(TILE_BUILD)/views/kdp_tile_nominal.spef \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/common/extract.tcl \
	  >$(TILE_BUILD)/logs/extract.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/extract.log; exit 1; }
	@echo "tile: extraction without the fill, for comparison"
	@mkdir -p $(TILE_BUILD)/nofill
	@EXTRACT_DEF=$(TILE_BUILD)/$(TILE_FINAL).def EXTRACT_LEFS= EXTRACT_SPEF=$(TILE_BUILD)/nofill/kdp_tile_nominal.spef \
	  EXTRACT_SCALES="$(TILE_VIEW_SCALES)" $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit \
	  flow/common/extract.tcl >$(TILE_BUILD)/logs/extract_nofill.log 2>&1 || \
	  { tail -n 20 $(TILE_BUILD)/logs/extract_nofill.log; exit 1; }
	@for corner in $(TILE_VIEW_CORNERS); do \
	  echo "tile: views, $$corner"; \
	  TILE_CORNER=$$corner $(tile_env) $(call pnr_run,flow/tile/views.tcl,$(TILE_BUILD)/logs/views.$$corner.log); \
	done
	@touch $@

# GDS from the final DEF and the kit's cell layouts
tile_stream_words = -rd tech=$(TILE_KIT)/sg13g2.lyt -rd layer_map=$(TILE_KIT)/sg13g2.map \
  -rd lefs="$(abspath $(TILE_KIT)/lef/sg13g2_tech.lef $(TILE_KIT)/lef/sg13g2_stdcell.lef)" \
  -rd cell_gds=$(TILE_KIT)/gds/sg13g2_stdcell.gds -rd top=kdp_tile
tile_stream_inputs := $(TILE_BUILD)/$(TILE_FINAL).def flow/common/stream.py $(TILE_KIT)/sg13g2.lyt \
  $(TILE_KIT)/sg13g2.map $(TILE_KIT)/lef/sg13g2_tech.lef $(TILE_KIT)/lef/sg13g2_stdcell.lef \
  $(TILE_KIT)/gds/sg13g2_stdcell.gds

$(TILE_BUILD)/gds.inputs: $(tile_stream_inputs) content-stamp-force
	@$(call content_stamp,$@,$(tile_stream_inputs),$(tile_stream_words),$(KLAYOUT) -b)

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/gds.inputs
	@mkdir -p $(TILE_BUILD)/logs
	@echo "tile: gds"
	@$(KLAYOUT) -b -zz -r flow/common/stream.py $(tile_stream_words) \
	  -rd def_file=$(TILE_BUILD)/$(TILE_FINAL).def -rd out_file=$@ >$(TILE_BUILD)/logs/gds.log 2>&1 || \
	  { tail -n 20 $(TILE_BUILD)/logs/gds.log; rm -f $@; exit 1; }

# fill: the script draws it into the GDS, and its metal shapes join the
# database, so that extraction can see them
# the tile fills every layer that the density rules count. The top's
# TopMetal1 and TopMetal2 straps cross each tile in lanes 10 um wide (a 4 um
# strap and the fill's 3 um spacing on each side), every 40.08 um upright
# and every 28.35 um across, at these tile coordinates, and the top places
# every tile on that phase. The top's Metal5 wires cross in a corridor
# 10 um wide between each two of the tile's Metal5 straps. The tile's fill
# keeps out of both, and its abstract closes the rest of these layers.
TILE_TOP_LANES := TopMetal1:x:40.08:20.04:10.0 TopMetal2:y:28.35:14.175:10.0
TILE_TOP_CORRIDORS := Metal5:10.0
tile_fill_inputs := $(TILE_BUILD)/final.gds $(TILE_BUILD)/$(TILE_FINAL).def $(TILE_BUILD)/one_cycle.nets \
  flow/common/fill.py
tile_fill_words = -rd level=tile -rd top=kdp_tile -rd threads=$(THREADS) -rd keep_nets=$(TILE_BUILD)/one_cycle.nets \
  -rd lanes="$(TILE_TOP_LANES)" -rd corridors="$(TILE_TOP_CORRIDORS)"

$(TILE_BUILD)/fill.inputs: $(tile_fill_inputs) content-stamp-force
	@$(call content_stamp,$@,$(tile_fill_inputs),$(tile_fill_words),$(KLAYOUT) -b)

$(TILE_BUILD)/fill.gds $(TILE_BUILD)/fill.rects $(TILE_BUILD)/fill.obs &: $(TILE_BUILD)/fill.inputs
	@mkdir -p $(TILE_BUILD)/logs
	@echo "tile: fill"
	@$(KLAYOUT) -b -zz -r flow/common/fill.py $(tile_fill_words) -rd input=$(TILE_BUILD)/final.gds \
	  -rd def=$(TILE_BUILD)/$(TILE_FINAL).def -rd out_gds=$(TILE_BUILD)/fill.gds -rd fill_rects=$(TILE_BUILD)/fill.rects \
	  -rd obs_out=$(TILE_BUILD)/fill.obs \
	  >$(TILE_BUILD)/logs/fill.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/fill.log; rm -f $(TILE_BUILD)/fill.gds; exit 1; }

$(TILE_BUILD)/fill_db.inputs: $(TILE_BUILD)/fill.rects $(TILE_BUILD)/$(TILE_FINAL).odb flow/common/fill.tcl \
    content-stamp-force
	@$(call content_stamp,$@,$(filter-out content-stamp-force,$^),$(tile_env),$(PNR))

$(TILE_BUILD)/fill.odb $(TILE_BUILD)/fill.def &: $(TILE_BUILD)/fill_db.inputs
	@FILL_DB=$(TILE_BUILD)/$(TILE_FINAL).odb FILL_RECTS=$(TILE_BUILD)/fill.rects FILL_OUT=$(TILE_BUILD)/fill \
	  $(call pnr_run,flow/common/fill.tcl,$(TILE_BUILD)/logs/fill_db.log)

# picture of the routed tile, drawn from its DEF without the fill
$(TILE_BUILD)/final.png: $(TILE_BUILD)/$(TILE_FINAL).def flow/tile/image.tcl flow/tile/settings.tcl flow/common/lef.tcl
	@mkdir -p $(TILE_BUILD)/logs
	@$(tile_env) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/tile/image.tcl \
	  >$(TILE_BUILD)/logs/image.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/image.log; exit 1; }

# equivalence of the placed netlist, with its chains, to the RTL
eq_tile_placed_words = $(filter-out out=% netlist=% remove_port=%,$(eq_tile_words)) \
  out=$(EQ_DIR)/kdp_tile_placed netlist=$(TILE_BUILD)/placed.v remove_port=scan_out

eq-tile-placed: $(EQ_DIR)/kdp_tile_placed/eq.done

$(EQ_DIR)/kdp_tile_placed/inputs.sha256: $(TILE_BUILD)/placed.v content-stamp-force
	@$(call content_stamp,$@,$(TILE_RTL) $(TILE_BUILD)/placed.v $(TOOLS)/eq_job.py $(KIT_CELL_LIB_SLOW),$(eq_tile_placed_words),$(EQUIV))

$(EQ_DIR)/kdp_tile_placed/eq.done: $(EQ_DIR)/kdp_tile_placed/inputs.sha256 $(SYNTH_DIR)/kdp_tile/synth.done
	rm -f $@
	$(call eq_prepare,$(eq_tile_placed_words))
	$(call eq_run,$(@D))
	touch $@

# floorplan and scan targets of the placed tile
check_floorplan_tile = TILE_FLOORPLAN_DEF=$(or $(2),$(TILE_BUILD)/scan_swap.def) TILE_PLACED_DEF=$(1) $(tile_env) \
  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan_tile.tcl

check-floorplan-tile: $(TILE_BUILD)/scan_swap.def $(TILE_BUILD)/$(TILE_PLACED).def
	@mkdir -p $(TILE_BUILD)/logs
	@log=$(TILE_BUILD)/logs/check_floorplan.log; \
	$(call check_floorplan_tile,$(TILE_BUILD)/$(TILE_PLACED).def) >$$log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|note)|check_floorplan_tile' $$log; exit $$status

# the same targets on the routed tile, whose signal wires now exist
check-layout-tile: $(TILE_BUILD)/scan_swap.def $(TILE_BUILD)/$(TILE_FINAL).def
	@mkdir -p $(TILE_BUILD)/logs
	@log=$(TILE_BUILD)/logs/check_layout.log; \
	$(call check_floorplan_tile,$(TILE_BUILD)/$(TILE_FINAL).def) >$$log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|note)|check_floorplan_tile' $$log; exit $$status

# the check must fail on a tile whose seg_valid pin has moved to the west
# edge, and whose spares tests/cases/tile_floorplan_bad breaks, each item for
# its own reason
tile_bad_items := spares utilization

test-check-floorplan-tile: $(TILE_BUILD)/scan_swap.def $(TILE_BUILD)/$(TILE_PLACED).def
	@mkdir -p $(TILE_BUILD)/cases $(TILE_BUILD)/logs
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && /^ *- seg_valid / { moved = 1 } \
	  moved && /(FIXED|PLACED) \(/ { sub(/(FIXED|PLACED) \( [0-9]+ /, "FIXED ( 360 "); moved = 0 } \
	  { print }' $(TILE_BUILD)/$(TILE_PLACED).def >$(TILE_BUILD)/cases/moved_pin.def
	awk '/^END COMPONENTS/ { components = 0; for (i = 1; i <= count; i++) print copies[i] } \
	  components && /^ *- / { line = $$0; sub(/- /, "- twin_", line); copies[++count] = line } \
	  /^COMPONENTS / { components = 1 } { print }' $(TILE_BUILD)/scan_swap.def >$(TILE_BUILD)/cases/crowded.def
	@BAD_SOURCE_DEF=$(TILE_BUILD)/cases/moved_pin.def BAD_DEF=$(TILE_BUILD)/cases/bad.def \
	  openroad -exit -no_init -no_splash tests/cases/tile_floorplan_bad/break_spares.tcl \
	  >$(TILE_BUILD)/logs/break_spares.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/break_spares.log; exit 1; }
	@log=$(TILE_BUILD)/logs/check_bad.log; \
	if $(call check_floorplan_tile,$(TILE_BUILD)/cases/bad.def,$(TILE_BUILD)/cases/crowded.def) >$$log 2>&1; then \
	  echo "check_floorplan_tile passed the bad tile"; exit 1; fi; \
	grep -q '^FAIL pins: seg_valid: west' $$log || \
	  { echo "check_floorplan_tile missed the moved pin"; tail -n 20 $$log; exit 1; }; \
	for item in $(tile_bad_items); do \
	  grep -q "^FAIL $$item:" $$log || { grep -E '^(PASS|FAIL)' $$log; echo "check_floorplan_tile missed the bad $$item"; exit 1; }; \
	done; \
	grep '^FAIL' $$log; \
	echo "check_floorplan_tile fails on the bad tile, as it must"

# constraints and taps on the placed tile, at the faster grade
early-tile: $(TILE_BUILD)/$(TILE_PLACED).def $(GRADE_TILE_DESIGN)
	signoff run signoff/kdp_tile_150.toml -D build=$(BUILD) --early $(TILE_BUILD)/$(TILE_PLACED).def --out $(TILE_EARLY)
