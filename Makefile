# Rakvere-FROCT build

THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
OPENROAD ?= openroad
STAGE = tools/stage

# Keep Yosys's ABC away from long temporary paths, where it hangs.
export TMPDIR = /tmp

.PHONY: all bench ci signoff early check clean
.PHONY: part-synth part-floorplan part-pdn part-place part-abstract
.PHONY: top-synth top-floorplan top-pdn top-place

all: part-place top-place

# Build folders of revision A
PART = build/part
TOP = build/top

# Sources
PART_SOURCES = designs/froct_part.json $(shell python3 tools/design_files.py designs/froct_part.json)
TOP_SOURCES = design.json $(shell python3 tools/design_files.py design.json)
FLOW_SCRIPTS = flow/scripts flow/settings

# Synthesis
# The platform's list is replaced on the command line, because the platform
# sets it outright. DFFHQx4 has no scan twin, and RVT cells stay out of the
# logic, which is LVT with SLVT where it is needed.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DONT_USE_CELLS='$(DONT_USE)'

part-synth:
	$(STAGE) synth --in $(PART_SOURCES) constraints/froct_part.func.sdc flow/config/asap7.mk flow/config/froct_part.mk \
	  --out $(PART)/1_synth.v $(PART)/1_synth.sdc $(PART)/1_synth.odb --log $(PART)/logs/1_synth.log \
	  -- $(MAKE) --no-print-directory run-synth LEVEL_BUILD=$(PART) LEVEL_DESIGN=froct_part LEVEL_GOAL=synth \
	     DONT_USE='$(DONT_USE)'

# The top's database waits for the partition's abstract, so its synthesis stops at the netlist.
top-synth:
	$(STAGE) synth --in $(TOP_SOURCES) constraints/froct.func.sdc flow/config/asap7.mk flow/config/froct.mk \
	  flow/config/froct_blackbox.tcl --out $(TOP)/1_synth.v $(TOP)/1_synth.sdc --log $(TOP)/logs/1_synth.log \
	  -- $(MAKE) --no-print-directory run-synth LEVEL_BUILD=$(TOP) LEVEL_DESIGN=froct LEVEL_GOAL=netlist \
	     DONT_USE='$(DONT_USE)'

# Start ORFS afresh, since its own rules go by dates.
.PHONY: run-synth
run-synth: RESULTS = $(LEVEL_BUILD)/orfs/results/asap7/$(LEVEL_DESIGN)/base
run-synth:
	rm -rf $(LEVEL_BUILD)/orfs
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/config/$(LEVEL_DESIGN).mk WORK_HOME=$(CURDIR)/$(LEVEL_BUILD)/orfs \
	  $(if $(filter synth,$(LEVEL_GOAL)),synth,$(CURDIR)/$(RESULTS)/1_2_yosys.v)
	cp $(RESULTS)/1_2_yosys.v $(LEVEL_BUILD)/1_synth.v
	cp $(RESULTS)/1_2_yosys.sdc $(LEVEL_BUILD)/1_synth.sdc
ifeq ($(LEVEL_GOAL),synth)
	cp $(RESULTS)/1_synth.odb $(LEVEL_BUILD)/1_synth.odb
	env DATABASE=$(LEVEL_BUILD)/1_synth.odb $(OPENROAD) -threads $(THREADS) -exit tools/cell_mix.tcl
endif

# Physical stages
# Each stage reads the previous stage's database in the level's build folder.
physical = env LEVEL=$(1) REV=a BUILD=$(2) $(OPENROAD) -threads $(THREADS) -exit flow/scripts/$(3).tcl

part-floorplan: part-synth
	$(STAGE) floorplan --in $(PART)/1_synth.v $(FLOW_SCRIPTS) constraints \
	  --out $(PART)/2_floorplan.odb $(PART)/froct_part.outline --log $(PART)/logs/2_floorplan.log \
	  -- $(call physical,part,$(PART),floorplan)

part-pdn: part-floorplan
	$(STAGE) pdn --in $(PART)/2_floorplan.odb $(FLOW_SCRIPTS) \
	  --out $(PART)/3_pdn.odb --log $(PART)/logs/3_pdn.log -- $(call physical,part,$(PART),pdn)

part-place: part-pdn
	$(STAGE) place --in $(PART)/3_pdn.odb $(FLOW_SCRIPTS) constraints \
	  --out $(PART)/4_place.odb --log $(PART)/logs/4_place.log -- $(call physical,part,$(PART),place)

# Partition views for the top, one corner a session, from the placed database
PART_VIEWS = $(PART)/froct_part.lef $(PART)/froct_part.outline $(foreach corner,slow typical fast,$(PART)/froct_part_$(corner).lib)

part-abstract: part-place
	$(foreach corner,slow typical fast,$(STAGE) abstract-$(corner) --in $(PART)/4_place.odb $(FLOW_SCRIPTS) constraints \
	  --out $(PART)/froct_part_$(corner).lib $(if $(filter slow,$(corner)),$(PART)/froct_part.lef) \
	  --log $(PART)/logs/abstract_$(corner).log -- env CORNER=$(corner) $(call physical,part,$(PART),abstract) &&) true

top-floorplan: top-synth part-abstract
	$(STAGE) floorplan --in $(TOP)/1_synth.v $(PART_VIEWS) $(FLOW_SCRIPTS) constraints \
	  --out $(TOP)/2_floorplan.odb --log $(TOP)/logs/2_floorplan.log -- $(call physical,top,$(TOP),floorplan)

top-pdn: top-floorplan
	$(STAGE) pdn --in $(TOP)/2_floorplan.odb $(PART_VIEWS) $(FLOW_SCRIPTS) \
	  --out $(TOP)/3_pdn.odb --log $(TOP)/logs/3_pdn.log -- $(call physical,top,$(TOP),pdn)

top-place: top-pdn
	$(STAGE) place --in $(TOP)/3_pdn.odb $(PART_VIEWS) $(FLOW_SCRIPTS) constraints \
	  --out $(TOP)/4_place.odb --log $(TOP)/logs/4_place.log -- $(call physical,top,$(TOP),place)

# Checks
BENCH_CHECKS ?= lock,design,bench

bench:
	$(SIGNOFF) run signoff/froct_part.toml --only $(BENCH_CHECKS)
	$(SIGNOFF) run signoff/froct.toml --only $(BENCH_CHECKS)

# The shift mode's constraints are read for names only, and the layout is checked once.
check: part-place
	env LEVEL=part BUILD=$(PART) MODE=func $(OPENROAD) -threads $(THREADS) -exit tools/check_placed.tcl
	env LEVEL=part BUILD=$(PART) MODE=shift $(OPENROAD) -threads $(THREADS) -exit tools/check_placed.tcl
	env LEVEL=part REV=a BUILD=$(PART) $(OPENROAD) -threads $(THREADS) -exit tools/check_floorplan.tcl

# The top is held to its budgets through the partition's views of the placed database.
early: part-abstract top-synth
	$(SIGNOFF) run signoff/froct_part.toml --early $(PART)/4_place.odb
	$(SIGNOFF) run signoff/froct.toml --early $(TOP)/1_synth.v

# CI adds the mutants to the bench runs, and runs each level's bench beside the flow.
# The mutants take about five cores a level, and yield to the flow, which is the longer path.
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=line ci-bench-part ci-bench-top ci-flow
	python3 model/test_model.py

.PHONY: ci-bench-part ci-bench-top ci-flow
ci-bench-part:
	nice -n 10 $(SIGNOFF) run signoff/froct_part.toml --only lock,design,bench,mutants

ci-bench-top:
	nice -n 10 $(SIGNOFF) run signoff/froct.toml --only lock,design,bench,mutants

ci-flow:
	$(MAKE) --no-print-directory check
	$(MAKE) --no-print-directory early

# Sign-off of every level, from the sources
signoff: part-place top-place
	$(SIGNOFF) run signoff/froct_part.toml
	$(SIGNOFF) run signoff/froct.toml

clean:
	rm -rf $(PART) $(TOP)
