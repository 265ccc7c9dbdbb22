# Rakvere-FROCT build

THREADS ?= 4
CI_JOBS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
OPENROAD ?= openroad
STAGE = tools/stage

# Keep Yosys's ABC away from long temporary paths, where it hangs.
export TMPDIR = /tmp

.PHONY: all bench ci signoff early check clean
.PHONY: part-synth part-floorplan part-pdn part-place part-abstract
.PHONY: top-synth top-floorplan top-pdn top-place
.PHONY: part-cts part-grt part-route part-eco part-final top-cts top-grt top-route top-eco top-final

all: part-place top-place

# Build folders of revision A
PART = build/part
TOP = build/top

# Sources
PART_SOURCES = designs/froct_part.json $(shell python3 tools/design_files.py designs/froct_part.json)
TOP_SOURCES = design.json $(shell python3 tools/design_files.py design.json)
# Each stage names the scripts it runs, so that a new stage leaves the earlier ones standing.
SCRIPTS = flow/scripts
# A level's stages read its own settings of both revisions.
COMMON = $(SCRIPTS)/setup.tcl $(SCRIPTS)/picture.tcl flow/settings/$(1)_a.tcl flow/settings/$(1)_b.tcl
FLOORPLAN_SCRIPTS = $(COMMON) $(addprefix $(SCRIPTS)/,floorplan.tcl scan_swap.tcl macros.tcl blocks.tcl pins.tcl)
PDN_SCRIPTS = $(COMMON) $(SCRIPTS)/pdn.tcl $(SCRIPTS)/pin_clearance.tcl
PLACE_SCRIPTS = $(COMMON) $(SCRIPTS)/place.tcl $(SCRIPTS)/scan_stitch.tcl
ABSTRACT_SCRIPTS = $(COMMON) $(SCRIPTS)/abstract.tcl
CLOSURE_SCRIPTS = $(COMMON) $(SCRIPTS)/corners.tcl flow/settings/$(1)_a_route.tcl flow/settings/$(1)_b_route.tcl

# Synthesis
# The platform's list is replaced on the command line, because the platform
# sets it outright. DFFHQx4 has no scan twin, and RVT cells stay out of the
# logic, which is LVT with SLVT where it is needed.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
# ORFS runs one job at a time. Its rule for 1_2_yosys.v and 1_2_yosys.sdc
# names both files as targets of one recipe, so under the job server of a
# parallel make (CI's) it ran two syntheses of the same netlist at once
# into the same files, and one CI run failed in the step after them.
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DONT_USE_CELLS='$(DONT_USE)'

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
physical = env LEVEL=$(1) REV=$(or $(4),a) BUILD=$(2) $(if $(filter top,$(1)),PART_VIEWS=$(if $(filter b,$(4)),$(PART_B),$(PART)) )$(5) $(OPENROAD) -threads $(THREADS) -exit flow/scripts/$(3).tcl

# Effort of the partition's grid and placement
# CI sets FLOW_EFFORT=check, which leaves out what its checks don't read (see
# flow/scripts/setup.tcl). The stamps hold the command line, so a database of
# either effort is rebuilt for the other.
FLOW_EFFORT ?= full
effort = $(if $(filter check,$(FLOW_EFFORT)),FLOW_EFFORT=check)

# Keep the effort out of the other stages, whose stamps don't hold it.
unexport FLOW_EFFORT

part-floorplan: part-synth
	$(STAGE) floorplan --in $(PART)/1_synth.v $(call FLOORPLAN_SCRIPTS,part) constraints/froct_part.func.sdc \
	  --out $(PART)/2_floorplan.odb $(PART)/froct_part.outline --log $(PART)/logs/2_floorplan.log \
	  -- $(call physical,part,$(PART),floorplan)

part-pdn: part-floorplan
	$(STAGE) pdn --in $(PART)/2_floorplan.odb $(call PDN_SCRIPTS,part) \
	  --out $(PART)/3_pdn.odb --log $(PART)/logs/3_pdn.log -- $(call physical,part,$(PART),pdn,a,$(effort))

part-place: part-pdn
	$(STAGE) place --in $(PART)/3_pdn.odb $(call PLACE_SCRIPTS,part) constraints/froct_part.func.sdc \
	  --out $(PART)/4_place.odb --log $(PART)/logs/4_place.log -- $(call physical,part,$(PART),place,a,$(effort))

# Clock tree, routing, ECO and hand-off files
# Each stage reads the one before it and writes its database, so a changed
# setting redoes the stages from its own on.
define closure
$(1)-cts: $(1)-place
	$$(STAGE) cts --in $(2)/4_place.odb $(2)/scan_chains.txt $(3) $$(call CLOSURE_SCRIPTS,$(5)) $$(SCRIPTS)/cts.tcl \
	  $$(SCRIPTS)/scan_stitch.tcl constraints/$(4).func.sdc --out $(2)/5_cts.odb $(2)/5_cts.scan_chains.txt \
	  --log $(2)/logs/5_cts.log -- $$(call physical,$(5),$(2),cts,$(6))

$(1)-grt: $(1)-cts
	$$(STAGE) grt --in $(2)/5_cts.odb $(3) $$(call CLOSURE_SCRIPTS,$(5)) $$(SCRIPTS)/grt.tcl constraints/$(4).func.sdc \
	  --out $(2)/5_grt.odb --log $(2)/logs/5_grt.log -- $$(call physical,$(5),$(2),grt,$(6))

$(1)-route: $(1)-grt
	$$(STAGE) route --in $(2)/5_grt.odb $(3) $$(call CLOSURE_SCRIPTS,$(5)) $$(SCRIPTS)/route.tcl constraints/$(4).func.sdc \
	  --out $(2)/6_route.odb --log $(2)/logs/6_route.log -- $$(call physical,$(5),$(2),route,$(6))

$(1)-eco: $(1)-route
	$$(STAGE) eco --in $(2)/6_route.odb $(3) $$(call CLOSURE_SCRIPTS,$(5)) $$(SCRIPTS)/eco.tcl $$(SCRIPTS)/pin_clearance.tcl $$(SCRIPTS)/extract.tcl constraints/$(4).func.sdc \
	  $$(SCRIPTS)/eco_route.tcl --out $(2)/6_eco.odb --log $(2)/logs/6_eco.log \
	  -- sh -c '$$(call physical,$(5),$(2),eco,$(6)) && $$(call physical,$(5),$(2),eco_route,$(6))'

$(1)-final: $(1)-eco
	$$(STAGE) final --in $(2)/6_eco.odb $(3) $$(call CLOSURE_SCRIPTS,$(5)) $$(SCRIPTS)/final.tcl constraints/$(4).func.sdc \
	  --out $(2)/6_final.odb $(2)/6_final.gds $(2)/6_final.v $(2)/6_final.spef --log $(2)/logs/6_final.log \
	  -- $$(call physical,$(5),$(2),final,$(6))
endef

# Partition views for the top, one corner a session
# CI takes them from the placed database, and sign-off from the routed one
# with its extracted parasitics.
ABSTRACT_SOURCE ?= 4_place
ABSTRACT_INPUTS = $(PART)/$(ABSTRACT_SOURCE).odb $(if $(filter 6_final,$(ABSTRACT_SOURCE)),$(PART)/6_final.spef)
PART_VIEWS = $(PART)/froct_part.lef $(PART)/froct_part.outline $(foreach corner,slow typical fast,$(PART)/froct_part_$(corner).lib)

# The slow corner's session also writes the LEF, so the corners can run side by side.
ABSTRACTS = $(foreach corner,slow typical fast,part-abstract-$(corner))
.PHONY: $(ABSTRACTS)
part-abstract: $(ABSTRACTS)

$(ABSTRACTS): part-abstract-%: $(if $(filter 6_final,$(ABSTRACT_SOURCE)),part-final,part-place)
	$(STAGE) abstract-$* --in $(ABSTRACT_INPUTS) $(call ABSTRACT_SCRIPTS,part) constraints/froct_part.func.sdc \
	  --out $(PART)/froct_part_$*.lib $(if $(filter slow,$*),$(PART)/froct_part.lef) \
	  --log $(PART)/logs/abstract_$*.log \
	  -- env CORNER=$* ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(call physical,part,$(PART),abstract)

$(eval $(call closure,part,$(PART),$(SCRIPTS)/block_trunk.tcl $(SCRIPTS)/clock_gates.tcl,froct_part,part,a))
$(eval $(call closure,top,$(TOP),$(PART_VIEWS) $(PART)/6_final.gds $(PART)/6_final.clocks $(SCRIPTS)/block_trunk.tcl $(SCRIPTS)/clock_gates.tcl,froct,top,a))

# The partition's register means at SS and FF, to which the top's ECO trims
# the trunk (flow/scripts/eco.tcl), as make targets compares them
define part_clocks
$(1)-clocks: $(1)-final
	$$(STAGE) clocks --in $(2)/6_final.odb $(2)/6_final.spef tools/check_clocks.tcl constraints/froct_part.func.sdc \
	  --out $(2)/6_final.clocks --log $(2)/logs/6_final_clocks.log \
	  -- env LEVEL=part BUILD=$(2) THREADS=$$(THREADS) $$(OPENROAD) -threads $$(THREADS) -exit tools/check_clocks.tcl
endef
$(eval $(call part_clocks,part,$(PART)))
.PHONY: part-clocks part-b-clocks
top-cts: part-clocks

top-floorplan: top-synth part-abstract
	$(STAGE) floorplan --in $(TOP)/1_synth.v $(PART_VIEWS) $(call FLOORPLAN_SCRIPTS,top) constraints/froct.func.sdc \
	  --out $(TOP)/2_floorplan.odb --log $(TOP)/logs/2_floorplan.log -- $(call physical,top,$(TOP),floorplan)

# The grid stage writes the bump positions. Sign-off reads the committed copy,
# signoff/froct.power.toml, so that the bench can run before any layout; the
# stage fails when the copy differs, and 'make power-sources' renews it.
top-pdn: top-floorplan
	$(STAGE) pdn --in $(TOP)/2_floorplan.odb $(PART_VIEWS) $(call PDN_SCRIPTS,top) \
	  --out $(TOP)/3_pdn.odb $(TOP)/power_sources.toml --log $(TOP)/logs/3_pdn.log -- $(call physical,top,$(TOP),pdn)
	@test "$(POWER_CHECK)" = 0 || cmp -s $(TOP)/power_sources.toml signoff/froct.power.toml || \
	  { echo "top-pdn: $(TOP)/power_sources.toml differs from signoff/froct.power.toml; run make power-sources"; false; }

.PHONY: power-sources
power-sources:
	$(MAKE) --no-print-directory top-pdn POWER_CHECK=0
	cp $(TOP)/power_sources.toml signoff/froct.power.toml

# The top is placed on the timing view of the partition's tree stage
# Placement's timing-driven passes and repair on the top's deep datapaths
# (u_depth_combine, u_carrier_merge) come out far apart on small changes of
# the partition's arcs: on p11's final views the placement missed setup by
# 132.6 ps, on its tree stage's by 24.4 ps (runs t15a and t15g, same netlist
# and LEF). The tree stage's view is written from the same database on every
# rebuild, so the top's placement repeats; the later stages read the final views.
tree-view = $(STAGE) abstract-tree --in $(1)/5_cts.odb $(call ABSTRACT_SCRIPTS,part) constraints/froct_part.func.sdc \
	  --out $(1)/tree_views/froct_part_slow.lib --log $(1)/logs/abstract_tree.log \
	  -- env CORNER=slow ABSTRACT_SOURCE=5_cts VIEWS=$(1)/tree_views $(call physical,part,$(1),abstract,$(2))

.PHONY: part-tree-view part-b-tree-view
part-tree-view: part-cts
	$(call tree-view,$(PART),a)

top-place: top-pdn part-tree-view
	$(STAGE) place --in $(TOP)/3_pdn.odb $(PART)/tree_views/froct_part_slow.lib $(call PLACE_SCRIPTS,top) $(SCRIPTS)/port_cells.tcl \
	  $(SCRIPTS)/port_waypoints.tcl constraints/froct.func.sdc --out $(TOP)/4_place.odb --log $(TOP)/logs/4_place.log \
	  -- $(call physical,top,$(TOP),place,a,PART_VIEWS=$(PART)/tree_views )

# Revision B
# Revision B is laid out again from revision A's synthesized netlists, which
# it never synthesizes again, on its own floorplan settings.
PART_B = build/part_b
TOP_B = build/top_b
PART_B_VIEWS = $(PART_B)/froct_part.lef $(PART_B)/froct_part.outline $(foreach corner,slow typical fast,$(PART_B)/froct_part_$(corner).lib)

part-b-floorplan: part-synth
	$(STAGE) floorplan --in $(PART)/1_synth.v $(call FLOORPLAN_SCRIPTS,part) constraints/froct_part.func.sdc \
	  --out $(PART_B)/2_floorplan.odb $(PART_B)/froct_part.outline --log $(PART_B)/logs/2_floorplan.log \
	  -- env NETLIST=$(PART)/1_synth.v $(call physical,part,$(PART_B),floorplan,b)

part-b-pdn: part-b-floorplan
	$(STAGE) pdn --in $(PART_B)/2_floorplan.odb $(call PDN_SCRIPTS,part) \
	  --out $(PART_B)/3_pdn.odb --log $(PART_B)/logs/3_pdn.log -- $(call physical,part,$(PART_B),pdn,b)

part-b-place: part-b-pdn
	$(STAGE) place --in $(PART_B)/3_pdn.odb $(call PLACE_SCRIPTS,part) constraints/froct_part.func.sdc \
	  --out $(PART_B)/4_place.odb --log $(PART_B)/logs/4_place.log -- $(call physical,part,$(PART_B),place,b)

$(eval $(call closure,part-b,$(PART_B),$(SCRIPTS)/block_trunk.tcl $(SCRIPTS)/clock_gates.tcl,froct_part,part,b))

part-b-abstract: part-b-final
	$(foreach corner,slow typical fast,$(STAGE) abstract-$(corner) --in $(PART_B)/6_final.odb $(PART_B)/6_final.spef \
	  $(call ABSTRACT_SCRIPTS,part) constraints/froct_part.func.sdc \
	  --out $(PART_B)/froct_part_$(corner).lib $(if $(filter slow,$(corner)),$(PART_B)/froct_part.lef) \
	  --log $(PART_B)/logs/abstract_$(corner).log \
	  -- env CORNER=$(corner) ABSTRACT_SOURCE=6_final $(call physical,part,$(PART_B),abstract,b) &&) true

top-b-floorplan: top-synth part-b-abstract
	$(STAGE) floorplan --in $(TOP)/1_synth.v $(PART_B_VIEWS) $(call FLOORPLAN_SCRIPTS,top) constraints/froct.func.sdc \
	  --out $(TOP_B)/2_floorplan.odb --log $(TOP_B)/logs/2_floorplan.log \
	  -- env NETLIST=$(TOP)/1_synth.v $(call physical,top,$(TOP_B),floorplan,b)

top-b-pdn: top-b-floorplan
	$(STAGE) pdn --in $(TOP_B)/2_floorplan.odb $(PART_B_VIEWS) $(call PDN_SCRIPTS,top) \
	  --out $(TOP_B)/3_pdn.odb $(TOP_B)/power_sources.toml --log $(TOP_B)/logs/3_pdn.log -- $(call physical,top,$(TOP_B),pdn,b)

part-b-tree-view: part-b-cts
	$(call tree-view,$(PART_B),b)

top-b-place: top-b-pdn part-b-tree-view
	$(STAGE) place --in $(TOP_B)/3_pdn.odb $(PART_B)/tree_views/froct_part_slow.lib $(call PLACE_SCRIPTS,top) $(SCRIPTS)/port_cells.tcl \
	  $(SCRIPTS)/port_waypoints.tcl constraints/froct.func.sdc --out $(TOP_B)/4_place.odb --log $(TOP_B)/logs/4_place.log \
	  -- $(call physical,top,$(TOP_B),place,b,PART_VIEWS=$(PART_B)/tree_views )

$(eval $(call closure,top-b,$(TOP_B),$(PART_B_VIEWS) $(PART_B)/6_final.gds $(PART_B)/6_final.clocks $(SCRIPTS)/block_trunk.tcl $(SCRIPTS)/clock_gates.tcl,froct,top,b))
$(eval $(call part_clocks,part-b,$(PART_B)))
top-b-cts: part-b-clocks

# Checks
BENCH_CHECKS ?= lock,design,bench

bench:
	$(SIGNOFF) run signoff/froct_part.toml --only $(BENCH_CHECKS)
	$(SIGNOFF) run signoff/froct.toml --only $(BENCH_CHECKS)

# The shift mode's constraints are read for names only, and the layout is checked once.
.PHONY: check-func check-shift check-floorplan
check: check-func check-shift check-floorplan

check-func check-shift: check-%: part-place
	env LEVEL=part BUILD=$(PART) MODE=$* $(OPENROAD) -threads $(THREADS) -exit tools/check_placed.tcl

check-floorplan: part-place
	env LEVEL=part REV=a BUILD=$(PART) $(OPENROAD) -threads $(THREADS) -exit tools/check_floorplan.tcl

# The top is held to its budgets through the partition's views of the placed
# database. Its grid stage writes the bump positions that its configuration reads.
.PHONY: early-part early-top
early: early-part early-top top-pdn

early-part: part-place
	$(SIGNOFF) run signoff/froct_part.toml --early $(PART)/4_place.odb -j $(THREADS)

early-top: part-abstract top-synth
	$(SIGNOFF) run signoff/froct.toml --early $(TOP)/1_synth.v -j $(THREADS)

# CI runs every piece that it can side by side, with the partition at check effort.
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=line FLOW_EFFORT=check \
	  ci-bench-part ci-bench-top ci-flow xcheck ci-model carrier-sweep mutant-proofs

# Unbounded proofs for the top's mutant survivors that no test can show (runs/mutants.rst)
.PHONY: mutant-proofs
mutant-proofs:
	python3 tests/formal/pulse_delay_reset.py --out build/formal --jobs $(THREADS)

# Carrier point sweep of the top-level bench at every offset from -CARRIER_SWEEP to
# +CARRIER_SWEEP, which takes too long for the sign-off's bench runs. The build is the
# sign-off's, with the macro and clock gate models that its configuration names.
CARRIER_SWEEP ?= 30
CARRIER_BUILD ?= build/carrier_sweep
BENCH_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram7_64x28.sv tb/models/ICGx1_ASAP7_75t_R.sv
.PHONY: carrier-sweep
carrier-sweep:
	@mkdir -p $(CARRIER_BUILD)
	@echo "carrier-sweep: building the bench in $(CARRIER_BUILD)"
	@verilator --binary --timing -j $(THREADS) -Wno-fatal --assert --top-module froct_tb -Mdir $(CARRIER_BUILD) \
	  -o froct_tb $(BENCH_MODELS) $(shell python3 tools/design_files.py design.json) \
	  $(shell python3 tools/design_files.py design.json bench) > $(CARRIER_BUILD)/build.log 2>&1 \
	  || { tail -20 $(CARRIER_BUILD)/build.log; exit 1; }
	@echo "carrier-sweep: running offsets -$(CARRIER_SWEEP) to $(CARRIER_SWEEP)"
	$(CARRIER_BUILD)/froct_tb +test=carrier_point +carrier_sweep=$(CARRIER_SWEEP) +max_errors=1000 \
	  +period_ns=0.8888 | tee $(CARRIER_BUILD)/run.log
	@if grep -q "BENCH FAIL\|%Error" $(CARRIER_BUILD)/run.log \
	  || [ "$$(grep -v '^- ' $(CARRIER_BUILD)/run.log | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "carrier-sweep: FAIL (see $(CARRIER_BUILD)/run.log)"; exit 1; fi
	@echo "carrier-sweep: pass"

# Scan shift simulation of every chain at both levels
SCAN_WORK ?= build/scan_shift
.PHONY: scan-shift
scan-shift:
	python3 tools/scan_shift/scan_shift.py --part-netlist $(PART)/6_final.v --part-chains $(PART)/5_cts.scan_chains.txt \
	  --top-netlist $(TOP)/6_final.v --top-chains $(TOP)/5_cts.scan_chains.txt --work $(SCAN_WORK) --jobs 2

# Flat timing of the top with the partition in all eight copies
# The target clears the development switch, so both levels' SPEF are always read.
FLAT_JOBS ?= 2
FLAT_BUILD ?= build/flat
.PHONY: flat-timing
flat-timing:
	env -u FLAT_DEVELOPMENT_NO_SPEF FLAT_JOBS=$(FLAT_JOBS) FLAT_BUILD=$(FLAT_BUILD) \
	  TOP_NETLIST=$(TOP)/6_final.v PART_NETLIST=$(PART)/6_final.v \
	  TOP_SPEF=$(TOP)/6_final.spef PART_SPEF=$(PART)/6_final.spef tools/flat_timing.sh

# Four-state reset check of the top
.PHONY: xcheck
xcheck:
	tb/xcheck/run.sh

# The top's mutants are the longest piece, so the partition's bench yields to them and to the flow.
.PHONY: ci-bench-part ci-bench-top ci-flow ci-model
ci-bench-part:
	nice -n 10 $(SIGNOFF) run signoff/froct_part.toml --only lock,design,bench,mutants,coverage

ci-bench-top:
	$(SIGNOFF) run signoff/froct.toml --only lock,design,bench,mutants,coverage

ci-flow: check early

ci-model:
	python3 model/test_model.py

# Sign-off of every level of both revisions, from the sources
# Each top is built on its routed partition's views. Every check runs even
# when an earlier one fails, and the target fails if any did.
CONFIGS = froct_part froct froct_part_b froct_b
PAIR_CHECKS = targets scan-shift flat-timing
PAIR_B = PART=$(PART_B) TOP=$(TOP_B) TARGETS_REV=b TARGETS_REFERENCE=$(TOP)/6_final.odb \
  FLAT_BUILD=build/flat_b SCAN_WORK=build/scan_shift_b
.PHONY: signoff release
signoff:
	$(MAKE) --no-print-directory top-final top-b-final ABSTRACT_SOURCE=6_final
	@status=0; \
	for config in $(CONFIGS); do $(SIGNOFF) run signoff/$$config.toml || status=1; done; \
	for check in $(PAIR_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	  $(MAKE) --no-print-directory $$check $(PAIR_B) || status=1; \
	done; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory pin-compare TOP_A_DB=$(TOP)/6_final.odb TOP_B_DB=$(TOP_B)/6_final.odb \
	  PART_A_DB=$(PART)/6_final.odb PART_B_DB=$(PART_B)/6_final.odb || status=1; \
	exit $$status

# The release bars on the four configurations, after make signoff
release:
	@status=0; \
	for config in $(CONFIGS); do $(SIGNOFF) run signoff/$$config.toml --release || status=1; done; \
	exit $$status

# Targets outside sign-off, on the routed databases
# The partition's clock check runs before the top's, which reads its figures.
TARGETS_REV ?= a
TARGETS_REFERENCE ?=
.PHONY: targets
targets:
	@status=0; \
	env LEVEL=part REV=$(TARGETS_REV) BUILD=$(PART) CHECK_DB=$(PART)/6_final.odb $(OPENROAD) -threads $(THREADS) -exit tools/check_floorplan.tcl || status=1; \
	env LEVEL=top REV=$(TARGETS_REV) BUILD=$(TOP) CHECK_DB=$(TOP)/6_final.odb $(if $(TARGETS_REFERENCE),CHECK_REFERENCE=$(TARGETS_REFERENCE)) $(OPENROAD) -threads $(THREADS) -exit tools/check_floorplan.tcl || status=1; \
	env PART_DB=$(PART)/6_final.odb TOP_DB=$(TOP)/6_final.odb $(OPENROAD) -threads $(THREADS) -exit tools/check_vt.tcl || status=1; \
	env LEVEL=part BUILD=$(PART) THREADS=$(THREADS) $(OPENROAD) -threads $(THREADS) -exit tools/check_clocks.tcl || status=1; \
	env LEVEL=top BUILD=$(TOP) PART_VIEWS=$(PART) PART_CLOCKS=$(PART)/6_final.clocks THREADS=$(THREADS) $(OPENROAD) -threads $(THREADS) -exit tools/check_clocks.tcl || status=1; \
	exit $$status

clean:
	rm -rf $(PART) $(TOP)

# Hand-off views
include mk/handoff.mk

# Pin comparison of the revisions
include mk/pins.mk
