TOOLS := tools

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# synthesis
# $(call synth_run,WORDS,LOG) runs the synthesis script on name=value words
SYNTH_RUN = $(SYNTH) $(TOOLS)/synth.tcl threads=$(THREADS)
synth_run = $(SYNTH_RUN) $(1) >$(2) 2>&1 || { tail -n 40 $(2); exit 1; }

# place and route
# $(call pnr_run,SCRIPT,LOG) sources one layout script and exits
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -no_splash -exit
pnr_run = $(PNR_RUN) $(1) >$(2) 2>&1 || { tail -n 40 $(2); exit 1; }

# simulation
# $(call sim_run,FILE_LIST,TOP,PLUSARGS,SEED) compiles and runs in four states
SIM_RUN = $(SIM) sim --threads $(THREADS)
sim_run = $(SIM_RUN) -f $(1) --top $(2) --seed $(or $(4),1) $(3)

# gate netlists run with the kit's cell models and without timing checks
SIM_GATE_WORDS = -nospecify

# $(call sim_random_start,SEED,MODULE) starts the module's registers at random values
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

# equivalence
# $(call eq_prepare,WORDS) writes a job folder, $(call eq_run,FOLDER) proves it
# the checker refuses paths through a link, so it runs in the real folder
EQ_PREPARE = python3 $(TOOLS)/eq_job.py --synth $(SYNTH) --threads $(THREADS)
eq_prepare = $(EQ_PREPARE) $(1)
eq_run = cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml >eq.log 2>&1 || { tail -n 40 eq.log; exit 1; }

# versions, for the record
TOOL_VERSIONS = for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do $$tool --version 2>&1 | head -n 1; done
