GRADE_DESIGN_DIR := $(BUILD)/designs
GRADE_TILE_DESIGN := $(GRADE_DESIGN_DIR)/kdp_tile_150.json
GRADE_TOP_DESIGN := $(GRADE_DESIGN_DIR)/kdp_top_150.json
GRADE_DESIGNS := $(GRADE_TILE_DESIGN) $(GRADE_TOP_DESIGN)

# a 150 MHz design file is the 135 MHz one with the functional period of the
# configuration's locked limits and the functional SDC of its func mode, so
# that the two grades' files can never disagree elsewhere
define grade_design_script
import json, sys, tomllib
source, config_path, out = sys.argv[1:]
config = tomllib.load(open(config_path, "rb"))
included = config.get("include", [])
included = [included] if isinstance(included, str) else included
limits = [tomllib.load(open(path, "rb")) for path in included if path.endswith(".limits.toml")]
periods = {clock["period_ns"] for part in limits for clock in part.get("timing", {}).get("clock", []) if "func" in clock.get("modes", ["func"])}
sdc = [path for mode in config.get("mode", []) if mode["name"] == "func" for path in mode["sdc"]]
if len(periods) != 1 or not sdc:
    sys.exit(f"{config_path}: needs one functional period in its locked limits and a func mode, has {sorted(periods)} and {sdc}")
period = periods.pop()
design = json.load(open(source))
if not design.get("clocks"):
    sys.exit(f"{source}: no clocks")
for clock in design["clocks"]:
    clock.update(period_ns=period, target_ns=period)
design["flow"]["sdc"] = sdc
with open(out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
endef
export grade_design_script

.PHONY: designs-150

designs-150: $(GRADE_DESIGNS)

$(GRADE_TILE_DESIGN): designs/kdp_tile.json signoff/kdp_tile_150.toml signoff/kdp_tile_150.limits.toml mk/grades.mk
	@mkdir -p $(@D)
	python3 -c "$$grade_design_script" designs/kdp_tile.json signoff/kdp_tile_150.toml $@.tmp
	mv $@.tmp $@

$(GRADE_TOP_DESIGN): design.json signoff/kdp_top_150.toml signoff/kdp_top_150.limits.toml mk/grades.mk
	@mkdir -p $(@D)
	python3 -c "$$grade_design_script" design.json signoff/kdp_top_150.toml $@.tmp
	mv $@.tmp $@
