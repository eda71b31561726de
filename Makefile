# Kythira-QDU build: reduced platform, synthesis, layout, views and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := qdu
NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

# Parts
# Each part is one layout in build/PART. qdu is release 2.0's layout, closed at 1 GHz
# and signed off twice: as qdu with the specification's 800 MHz limits and as qdu_1g
# with the 1 GHz grade's. qdu_c is the compact derivative, closed at 800 MHz on its
# own outline and signed off as qdu_c. The derivative's floorplan, grid and settings
# lie in flow/qdu_c, which only its stages read. qdu_s is the sixteen-bank
# derivative, the same sources with the scoreboard bank count at 16, closed at
# 800 MHz on its own outline from flow/qdu_s. Every layout target works on PART, so
# "make PART=qdu_c route" builds the compact derivative's routed database.
PARTS := qdu qdu_c qdu_s
PART ?= qdu
GRADE := qdu_1g
DESIGN_JSON := design.json
GRADE_DESIGN := build/$(GRADE)/design.json
BANKS_DESIGN := build/designs/qdu_s.json

ifeq ($(PART),qdu)
CONFIGS := qdu $(GRADE)
SDC_FUNC := constraints/$(GRADE)_func.sdc
PART_DIR :=
FLOORPLAN_SCRIPT := flow/floorplan.tcl
VIEW_MODES := func 1g_func shift
DOC_PREFIX :=
else ifeq ($(PART),qdu_c)
CONFIGS := qdu_c
SDC_FUNC := constraints/$(TOP)_func.sdc
PART_DIR := flow/qdu_c
FLOORPLAN_SCRIPT := $(PART_DIR)/floorplan.tcl
VIEW_MODES := func shift
DOC_PREFIX := qdu_c_
else ifeq ($(PART),qdu_s)
CONFIGS := qdu_s
SDC_FUNC := constraints/$(TOP)_func.sdc
PART_DIR := flow/qdu_s
FLOORPLAN_SCRIPT := $(PART_DIR)/floorplan.tcl
VIEW_MODES := func shift
DOC_PREFIX := qdu_s_
RTL_DEFINES := QDU_SCOREBOARD_BANKS=16
else
$(error PART is $(PART), not one of $(PARTS))
endif

PLATFORM_DIR := build/platform
RESULTS_DIR := build/$(PART)
SETUP_STAMP := build/hash/setup.sha
HASH_DIR := $(RESULTS_DIR)/hash
LOG_DIR := $(RESULTS_DIR)/logs
FLOW_DIR := flow
SDC_SHIFT := constraints/$(TOP)_shift.sdc
SDC_FILES := constraints/$(TOP)_func.sdc constraints/$(GRADE)_func.sdc $(SDC_SHIFT)
CHECK_DIR := build/checks/$(PART)
# The 8-bank parts read the RTL with no define, as release 3.0 did.
RTL_DEFINES ?=
export PART PLATFORM_DIR RESULTS_DIR FLOW_DIR SDC_FUNC SDC_SHIFT NUM_THREADS FLOW_HOME DESIGN_JSON CHECK_DIR PART_DIR VIEW_MODES RTL_DEFINES

# Sources and bench, as design.json lists them
design = $(shell [[ -f $(DESIGN_JSON) ]] && python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')
RTL_FILES := $(call design," ".join(d["files"]))
BENCH_TOP := $(call design,d["bench"]["top"])
BENCH_FILES := $(call design," ".join(d["bench"]["files"]))
CORE_PERIOD_NS := $(call design,d["clocks"][0]["period_ns"])
MACRO_MODELS := $(wildcard rtl/models/*.v)

comma := ,
space := $(subst ,, )

include tools/tools.mk

PLATFORM := $(PLATFORM_DIR)/platform.tcl

# One part's build folder is written by synthesis, the layout stages and the views, and
# read by sign-off, never both at once: each such command runs under
# scripts/folder_lock.sh, which refuses it (exit 75) while the other kind holds the
# folder.
WRITES := scripts/folder_lock.sh write $(RESULTS_DIR)
READS := scripts/folder_lock.sh read $(RESULTS_DIR)
SYNTH_NETLIST := $(RESULTS_DIR)/synth/$(TOP).v
FLOW_LIBRARY := $(FLOW_DIR)/lib.tcl $(FLOW_DIR)/floorplan_steps.tcl $(FLOW_DIR)/hooks.tcl $(FLOW_DIR)/margins.tcl $(FLOW_DIR)/scan_order.tcl $(FLOW_DIR)/spares.tcl \
	$(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/vt_recovery.tcl $(wildcard tools/hooks/*.tcl) $(if $(PART_DIR),$(wildcard $(PART_DIR)/*.tcl))

.PHONY: grade-design banks-design bench-banks bench-ring-full correlate cell-kinds quad-input-cost region-area stripe-nets all setup synth floorplan place cts route eco final gds picture congestion-picture doc-pictures pin-order views check-views test \
	ci ci-part ci-flow check-flow check-floorplan check-frozen equiv early lint sim bench-faults clock-gates model signoff signoff-part \
	release release-lane-qdu release-lane-derivatives release-qdu release-qdu_c release-qdu_s clean FORCE

all: final

# Content stamps
# A stamp holds the hash of its stage's inputs and is rewritten only when that hash
# changes, so a stage reruns when the content of a script, netlist, constraint or
# database that it reads changes, and never for a new date alone.
# Sub-makes that run side by side may check the same stamp (the platform's), so each
# writes its hash to a file of its own and replaces the stamp by one rename.
define content_stamp
@mkdir -p $(@D); new=$$(mktemp $@.new.XXXXXX); \
(sha256sum $(1) && echo "$(2)") | sha256sum | cut -d' ' -f1 > $$new; \
if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$(@F): inputs changed"; fi
endef

# Reduced platform
setup: $(PLATFORM)

$(SETUP_STAMP): FORCE
	$(call content_stamp,flow/setup.tcl,$(FLOW_HOME))

$(PLATFORM): $(SETUP_STAMP)
	tclsh flow/setup.tcl $(PLATFORM_DIR)

# Synthesis
synth: $(SYNTH_NETLIST)

$(HASH_DIR)/synth.sha: $(PLATFORM) FORCE
	$(call content_stamp,$(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(SETUP_STAMP) $(PLATFORM),$(RTL_DEFINES))

$(SYNTH_NETLIST): $(HASH_DIR)/synth.sha
	@mkdir -p $(LOG_DIR) $(@D)
	rm -rf $(RESULTS_DIR)/synth/stages
	$(WRITES) $(synthesize) > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	$(call synthesis_summary,$(LOG_DIR)/1_synth.log)

# Layout stages
# Stage N reads the database of stage N-1 from the results folder and writes its own.
# The route stage ends at the routed database, and the ECO stage repairs it on
# extracted wires and recovers threshold voltage, so that it can be run again from
# the routed database alone.
STAGE_INPUTS := $(FLOW_LIBRARY) tools/tools.mk $(SDC_FILES) $(SETUP_STAMP) $(PLATFORM)

define layout_stage
$(HASH_DIR)/$(1).sha: $(3) FORCE
	$$(call content_stamp,$(2) $(3) $$(STAGE_INPUTS))

$(4) &: $(HASH_DIR)/$(1).sha
	@mkdir -p $$(LOG_DIR)
	$$(WRITES) $$(call layout,$(2),$$(LOG_DIR)/$(1).log) > /dev/null || { tail -30 $$(LOG_DIR)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(FLOORPLAN_SCRIPT),$(SYNTH_NETLIST),$(RESULTS_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,place,$(FLOW_DIR)/place.tcl,$(RESULTS_DIR)/2_floorplan.odb,$(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.def))
$(eval $(call layout_stage,cts,$(FLOW_DIR)/cts.tcl,$(RESULTS_DIR)/3_place.odb,$(RESULTS_DIR)/4_cts.odb))
$(eval $(call layout_stage,route,$(FLOW_DIR)/route.tcl,$(RESULTS_DIR)/4_cts.odb,$(RESULTS_DIR)/5_route.odb))
$(eval $(call layout_stage,eco,$(FLOW_DIR)/eco.tcl,$(RESULTS_DIR)/5_route.odb,$(RESULTS_DIR)/5_eco.odb))
$(eval $(call layout_stage,final,$(FLOW_DIR)/finish.tcl,$(RESULTS_DIR)/5_eco.odb,$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef))

# Description of the 1 GHz grade
# The bench runs at the first clock's period and the power workload at the
# constraints' period, so the grade's description is design.json with the core
# clock at 1.0 ns and the grade's functional constraints.
grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): design.json Makefile
	@mkdir -p $(@D)
	python3 -c 'import json; \
		d = json.load(open("design.json")); \
		core = d["clocks"][0]; \
		assert core["port"] == "core_clk", "the first clock of design.json is not core_clk"; \
		core["period_ns"] = 1.0; core["target_ns"] = 1.0; \
		d["flow"]["sdc"] = ["constraints/$(GRADE)_func.sdc"]; \
		print(json.dumps(d, indent=2))' > $@.new
	mv $@.new $@

# Description of the sixteen-bank derivative
# design.json with the bank count's define at 16 and the 64 x 64 register file among
# the macros, so that the bench, the mutants and the sign-off command's reads of the
# RTL see sixteen banks. The 128 x 64 stays listed, since the bank wrapper names both.
banks-design: $(BANKS_DESIGN)

$(BANKS_DESIGN): design.json Makefile
	@mkdir -p $(@D)
	python3 -c 'import json; \
		d = json.load(open("design.json")); \
		assert "defines" not in d, "design.json sets defines already"; \
		d["defines"] = {"QDU_SCOREBOARD_BANKS": 16}; \
		d["macros"] = d["macros"] + ["fakeregfile_64x64"]; \
		print(json.dumps(d, indent=2))' > $@.new
	mv $@.new $@

floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb
cts: $(RESULTS_DIR)/4_cts.odb
route: $(RESULTS_DIR)/5_route.odb
eco: $(RESULTS_DIR)/5_eco.odb
final: $(RESULTS_DIR)/6_final.odb

# Stream-out
# qdu's GDS view is the merged GDS itself. A derivative's is a copy in its views folder
# whose top cell carries the part's name, so that a cluster can read both parts.
GDS_VIEW := $(if $(filter $(TOP),$(PART)),$(RESULTS_DIR)/6_final.gds,$(RESULTS_DIR)/views/$(PART).gds)

gds: $(RESULTS_DIR)/6_final.gds $(GDS_VIEW)

$(HASH_DIR)/gds.sha: $(RESULTS_DIR)/6_final.def FORCE
	$(call content_stamp,$(FLOW_DIR)/merge_gds.py $(RESULTS_DIR)/6_final.def $(SETUP_STAMP) $(PLATFORM))

$(RESULTS_DIR)/6_final.gds: $(HASH_DIR)/gds.sha
	@mkdir -p $(LOG_DIR)
	source_platform='source $(PLATFORM); puts [join [list [concat $$::platform(tech_lef) $$::platform(std_lefs) $$::platform(macro_lefs)] $$::platform(gds) $$::platform(lyt) $$::platform(gds_allow_empty)] "\n"]'; \
	mapfile -t views < <(echo "$$source_platform" | tclsh); \
	$(WRITES) klayout -zz -r $(FLOW_DIR)/merge_gds.py -rd def=$(RESULTS_DIR)/6_final.def -rd out=$@ \
		-rd lefs="$${views[0]}" -rd gds="$${views[1]}" -rd lyt="$${views[2]}" -rd empty="$${views[3]/\*/.*}" \
		> $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }

ifneq ($(PART),$(TOP))
$(HASH_DIR)/views_gds.sha: $(RESULTS_DIR)/6_final.gds FORCE
	$(call content_stamp,$(FLOW_DIR)/views_gds.py $(RESULTS_DIR)/6_final.gds)

$(GDS_VIEW): $(HASH_DIR)/views_gds.sha
	@mkdir -p $(LOG_DIR) $(@D)
	$(WRITES) klayout -zz -r $(FLOW_DIR)/views_gds.py -rd gds=$(RESULTS_DIR)/6_final.gds -rd out=$@ -rd part=$(PART) \
		> $(LOG_DIR)/views_gds.log 2>&1 || { tail -20 $(LOG_DIR)/views_gds.log; exit 1; }
endif

# Pin order for the cluster integrator, the source of doc/pin_order.txt and
# doc/qdu_c_pin_order.txt
pin-order: $(RESULTS_DIR)/2_floorplan.odb
	(echo "# Pin order of $(PART), written by $(FLOORPLAN_SCRIPT) ($(RESULTS_DIR)/pin_order.txt)"; \
		cat $(RESULTS_DIR)/pin_order.txt) > doc/$(DOC_PREFIX)pin_order.txt

# Pictures of the final DEF, the sources of doc/layout.png and doc/floorplan.png, and
# of doc/qdu_c_layout.png and doc/qdu_c_floorplan.png
PICTURES := $(RESULTS_DIR)/layout.png $(RESULTS_DIR)/floorplan.png
PLATFORM_LEFS = $(shell [[ ! -f $(PLATFORM) ]] || echo 'source $(PLATFORM); puts [concat $$::platform(tech_lef) $$::platform(std_lefs) $$::platform(macro_lefs)]' | tclsh)

picture: $(PICTURES)

$(RESULTS_DIR)/layout.png: $(RESULTS_DIR)/6_final.def $(FLOW_DIR)/picture.tcl
	@mkdir -p $(LOG_DIR)
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/picture.log; exit 1; }

$(RESULTS_DIR)/floorplan.png: $(RESULTS_DIR)/6_final.def $(FLOW_DIR)/floorplan_picture.py
	@mkdir -p $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r $(FLOW_DIR)/floorplan_picture.py -rd def=$< -rd out=$@ -rd part=$(PART) \
		-rd lefs="$(PLATFORM_LEFS)" > $(LOG_DIR)/floorplan_picture.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/floorplan_picture.log; exit 1; }

doc-pictures: $(PICTURES)
	cp $(RESULTS_DIR)/layout.png doc/$(DOC_PREFIX)layout.png
	cp $(RESULTS_DIR)/floorplan.png doc/$(DOC_PREFIX)floorplan.png

# Global-route congestion of the clock-tree stage, for the run records: a heat map
# picture and its gcell values. OpenROAD can't read the router's databases, so the
# router writes the stage as DEF first.
# qdu_s's picture was drawn with CONGESTION_ITERATIONS=5.
CONGESTION_ITERATIONS ?= 60

congestion-picture: $(RESULTS_DIR)/congestion.png $(RESULTS_DIR)/congestion.csv

$(RESULTS_DIR)/4_cts.def: $(RESULTS_DIR)/4_cts.odb
	@mkdir -p $(LOG_DIR)
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(LOG_DIR)/4_cts_def.tcl
	$(WRITES) $(call layout,$(LOG_DIR)/4_cts_def.tcl,$(LOG_DIR)/4_cts_def.log) > /dev/null \
		|| { tail -20 $(LOG_DIR)/4_cts_def.log; exit 1; }

$(RESULTS_DIR)/congestion.png $(RESULTS_DIR)/congestion.csv &: $(RESULTS_DIR)/4_cts.def $(FLOW_DIR)/congestion_picture.tcl
	@mkdir -p $(LOG_DIR)
	CONGESTION_DEF=$< CONGESTION_PNG=$(abspath $(RESULTS_DIR)/congestion.png) CONGESTION_CSV=$(abspath $(RESULTS_DIR)/congestion.csv) \
		CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS) \
		QT_QPA_PLATFORM=offscreen $(WRITES) openroad -no_init -no_splash -exit -threads $(NUM_THREADS) \
		$(FLOW_DIR)/congestion_picture.tcl > $(LOG_DIR)/congestion_picture.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/congestion_picture.log; exit 1; }
	@grep '^congestion:' $(LOG_DIR)/congestion_picture.log

# Hand-off views
# The timing models take one session a corner, the constraint views one a mode.
# Each grade of a part gets its functional constraint view; the shift mode is common.
# Every view names the part's cell. The flow's netlist and SPEF name the cell qdu and
# are qdu's views; a derivative gets copies under its own name in its views folder.
VIEW_CORNERS := SS TT FF
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(RESULTS_DIR)/views/$(PART)_$(shell echo $(corner) | tr A-Z a-z).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(RESULTS_DIR)/views/$(PART)_$(mode).sdc)
ifeq ($(PART),$(TOP))
NETLIST_VIEW := $(RESULTS_DIR)/6_final.v
SPEF_VIEW := $(RESULTS_DIR)/6_final.spef
else
NETLIST_VIEW := $(RESULTS_DIR)/views/$(PART).v
SPEF_VIEW := $(RESULTS_DIR)/views/$(PART).spef
endif

# Files of the views folder under another cell's name, such as release 3.0's qdu.lef
# in a derivative's folder, are removed so that they never reach a cluster.
views: $(VIEW_LIBS) $(VIEW_SDCS) $(NETLIST_VIEW) $(SPEF_VIEW)
	$(WRITES) find $(RESULTS_DIR)/views -maxdepth 1 -type f ! -name '$(PART).*' ! -name '$(PART)_*' -print -delete

ifneq ($(PART),$(TOP))
$(HASH_DIR)/views_copies.sha: $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef FORCE
	$(call content_stamp,$(FLOW_DIR)/views_copies.tcl $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef)

$(NETLIST_VIEW) $(SPEF_VIEW) &: $(HASH_DIR)/views_copies.sha
	@mkdir -p $(LOG_DIR)
	$(WRITES) tclsh $(FLOW_DIR)/views_copies.tcl > $(LOG_DIR)/views_copies.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/views_copies.log; exit 1; }
endif

$(HASH_DIR)/views.sha: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef FORCE
	$(call content_stamp,$(FLOW_DIR)/views.tcl $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef $(STAGE_INPUTS))

$(RESULTS_DIR)/views/$(PART)_%.lib: $(HASH_DIR)/views.sha
	@mkdir -p $(LOG_DIR)
	CORNER=$$(echo $* | tr a-z A-Z) $(WRITES) $(call layout,$(FLOW_DIR)/views.tcl,$(LOG_DIR)/views_$*.log) > /dev/null \
		|| { tail -20 $(LOG_DIR)/views_$*.log; exit 1; }

$(HASH_DIR)/views_sdc.sha: $(NETLIST_VIEW) $(SPEF_VIEW) FORCE
	$(call content_stamp,$(FLOW_DIR)/views_sdc.tcl $(NETLIST_VIEW) $(SPEF_VIEW) $(STAGE_INPUTS))

# OpenROAD writes the constraint views, as flow/views_sdc.tcl says why.
$(RESULTS_DIR)/views/$(PART)_%.sdc: $(HASH_DIR)/views_sdc.sha
	@mkdir -p $(LOG_DIR) $(@D)
	MODE=$* $(WRITES) openroad -no_init -no_splash -exit -threads $(NUM_THREADS) $(FLOW_DIR)/views_sdc.tcl \
		> $(LOG_DIR)/views_$*.log 2>&1 || { tail -20 $(LOG_DIR)/views_$*.log; exit 1; }

# Every view read back: LEF and Liberty against the routed DEF, constraint views against
# their mode's constraints, a derivative's copies against the flow's files, and each
# view's cell name against the part
check-views: views $(GDS_VIEW) $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.spef
	tclsh scripts/check_views.tcl

# Correlation of the flow's endpoint slack with the sign-off command's timing
# Needs the final layout and a sign-off run of its timing, and rebuilds neither. The
# flow's timing of a part follows the part's functional constraints, so the facts come
# from the configuration with the same clock: qdu_1g for qdu (1 GHz), qdu_c for the
# derivative (800 MHz). SIGNOFF_TIMING names another run's folder, such as one of
# "signoff run ... --only timing --out FOLDER". Each table takes one session: the
# final database, one mode, one corner and one way of reading the wires (placement or
# global-route estimate, or extraction). runs/09-correlation.rst explains the tables.
CORRELATION_DIR := $(RESULTS_DIR)/correlation
CORRELATION_DB ?= $(RESULTS_DIR)/6_final.odb
CORRELATION_CONFIG := $(if $(filter qdu,$(PART)),$(GRADE),$(PART))
SIGNOFF_TIMING ?= build/signoff/$(CORRELATION_CONFIG)/timing
CORRELATION_WIRES := placement global_route extraction
CORRELATION_CASES := func:SS:max func:FF:min shift:SS:max shift:FF:min
CORRELATION_TABLES := $(foreach wires,$(CORRELATION_WIRES),$(foreach case,$(CORRELATION_CASES),\
	$(CORRELATION_DIR)/$(wires)_$(subst :,_,$(case)).txt))

correlate: $(CORRELATION_TABLES)
	@for case in $(CORRELATION_CASES); do \
		IFS=: read -r mode corner check <<< "$$case"; \
		facts=$(SIGNOFF_TIMING)/$$mode/$$corner/sta.tsv; \
		[[ -s $$facts ]] || { echo "correlate: $$facts is missing; run the sign-off command first"; exit 1; }; \
		args=(); \
		for wires in $(CORRELATION_WIRES); do \
			args+=("$$mode $$([[ $$check == max ]] && echo setup || echo hold) at $$corner, $$wires" \
				$(CORRELATION_DIR)/$${wires}_$${mode}_$${corner}_$${check}.txt $$facts:$$check); \
		done; \
		python3 scripts/correlate.py --rst --fail-on-unmatched "$${args[@]}"; \
		python3 scripts/correlate.py --rst --near=$$([[ $$check == max ]] && echo 250 || echo 40) "$${args[@]}"; \
	done | tee $(CORRELATION_DIR)/correlation.txt

$(CORRELATION_DIR)/%.txt: scripts/endpoint_slack.tcl
	@mkdir -p $(@D)
	[[ -f $(CORRELATION_DB) ]] || { echo "correlate: $(CORRELATION_DB) is missing"; exit 1; }
	IFS=_ read -r mode corner check <<< "$$(echo $* | sed -E 's/^(placement|global_route|extraction)_//')"; \
	wires=$$(echo $* | sed -E 's/^(placement|global_route|extraction)_.*/\1/'); \
	ES_MODE=$$mode ES_CORNER=$$corner ES_CHECK=$$check ES_WIRES=$$wires ES_DB=$(CORRELATION_DB) ES_OUT=$@ \
		$(call layout,scripts/endpoint_slack.tcl,$(CORRELATION_DIR)/$*.log) > /dev/null

# Cells between the quad input pins and their registers, with area and the sign-off
# command's power by instance (after a whole sign-off run)
quad-input-cost:
	python3 scripts/quad_input_cost.py $(RESULTS_DIR)/6_final.v build/signoff/$(TOP)/power/instances.tsv \
		$$(echo 'source $(PLATFORM); puts $$::platform(std_lefs)' | tclsh)

# Placed standard-cell area by floorplan region and by unit
region-area: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(LOG_DIR)
	$(call layout,scripts/region_area.tcl,$(LOG_DIR)/region_area.log)

# Nets across a window of the globally routed database, by unit, layer and direction
# The default window is qdu_s's congestion stripe of run 39.
STRIPE_WINDOW ?= 100 0 140 164.16

stripe-nets: $(RESULTS_DIR)/5_1_grt.odb
	@mkdir -p $(LOG_DIR)
	STRIPE_DB=$< STRIPE_WINDOW="$(STRIPE_WINDOW)" $(call layout,scripts/stripe_nets.tcl,$(LOG_DIR)/stripe_nets.log)

# Placed cells by kind at each stage's database, with the hold buffers each stage added
cell-kinds:
	scripts/cell_kinds.sh $(RESULTS_DIR) place=3_place.odb cts=4_cts.odb route=5_route.odb eco=5_eco.odb final=6_final.odb

# Continuous integration
# The bench and its checks run on the eight-bank RTL once, since qdu and qdu_c share it,
# and again at sixteen banks for qdu_s; each part is then synthesized, placed and
# checked.
test: ci

# The mutant checks of both bank counts run side by side, the sixteen-bank one's
# report printed after the other's.
ci: $(GRADE_DESIGN) $(BANKS_DESIGN)
	@mkdir -p build/signoff
	signoff run signoff/qdu_s.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff/qdu_s.ci \
		> build/signoff/qdu_s.ci.log 2>&1 & banks=$$!; \
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants,faults -j $(NUM_THREADS) \
		&& status=0 || status=$$?; \
	wait $$banks && banks_status=0 || banks_status=$$?; \
	cat build/signoff/qdu_s.ci.log; \
	[[ $$status -eq 0 && $$banks_status -eq 0 ]]
	signoff run signoff/$(GRADE).toml --only lock,design,bench -j $(NUM_THREADS) --out build/signoff/$(GRADE).ci
	signoff run signoff/qdu_c.toml --only lock,design,bench -j $(NUM_THREADS) --out build/signoff/qdu_c.ci
	$(MAKE) --no-print-directory setup
	$(MAKE) --no-print-directory -k -j 6 --output-sync=recurse bench-faults clock-gates-qdu clock-gates-qdu_s \
		ring-full-qdu ring-full-qdu_s $(addprefix ci-part-,$(PARTS))

# The parts build in their own folders, so their checks and the simulator's runs go
# side by side once the shared platform is set up; each keeps NUM_THREADS, so that
# its placement repeats.
ci-part-%:
	$(MAKE) --no-print-directory PART=$* ci-part

clock-gates-%:
	$(MAKE) --no-print-directory PART=$* clock-gates

ring-full-%:
	$(MAKE) --no-print-directory PART=$* bench-ring-full

ci-part:
	$(MAKE) ci-flow
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan

# Synthesis and layout through global placement, held to its constraints, macros and supplies
ci-flow: place check-flow

check-flow: $(RESULTS_DIR)/3_place.def
	@mkdir -p $(LOG_DIR)
	rm -f $(RESULTS_DIR)/reports/unconstrained_*.txt
	for mode in func shift; do \
		CHECK_DEF=$< CHECK_MODE=$$mode openroad -no_init -no_splash -exit -threads $(NUM_THREADS) \
			scripts/check_flow.tcl > $(LOG_DIR)/check_flow_$$mode.log 2>&1 || failed=1; \
		grep -E "^(ok|FAIL|     )" $(LOG_DIR)/check_flow_$$mode.log; \
	done; \
	CHECK_MODE=endpoints tclsh scripts/check_flow.tcl && [[ -z "$${failed:-}" ]]

check-floorplan: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(LOG_DIR)
	$(call layout,scripts/check_floorplan.tcl,$(LOG_DIR)/check_floorplan.log)

# Release 2.0's layout stays as it was: its final DEF against the fingerprint of the
# release run, and the derivative's pin order against release 2.0's
check-frozen: $(RESULTS_DIR)/6_final.def
	scripts/check_frozen.py $(PART) $<

# Equivalence of the last CI netlist with the RTL
EQUIV_DIR := $(RESULTS_DIR)/equiv
EQUIV_SOURCE ?= $(RESULTS_DIR)/3_place.odb
# Read only once the platform exists (every recipe that uses it depends on it); the
# variable is exported through the equivalence job, so it is expanded for every recipe.
EQUIV_LIBS = $(shell [[ ! -f $(PLATFORM) ]] || echo 'source $(PLATFORM); puts $$::platform(libs,SS)' | tclsh)
EQUIV_IGNORED := TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L
EQUIV_WALL_S := 1800

equiv: $(EQUIV_SOURCE) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/golden $(EQUIV_DIR)/revised
	cp -r $(RESULTS_DIR)/synth/stages $(EQUIV_DIR)/hints
	$(equiv_reference) > $(EQUIV_DIR)/golden/reference.log 2>&1
	if [[ $(EQUIV_SOURCE) == *.odb ]]; then \
		$(call layout_netlist,$(abspath $(EQUIV_SOURCE)),$(abspath $(EQUIV_DIR))/revised/full.v,$(EQUIV_DIR)/revised/netlist.log) > /dev/null; \
	else \
		cp $(EQUIV_SOURCE) $(EQUIV_DIR)/revised/full.v; \
	fi
	$(call equiv_strip_scan,$(EQUIV_DIR)/revised/full.v,$(EQUIV_DIR)/revised/$(TOP).v)
	echo "$$equiv_job" > $(EQUIV_DIR)/job.yaml
	$(equiv_check)

# Constraints and taps of the placed design against the limits of each of its configurations
early: $(RESULTS_DIR)/3_place.def $(GRADE_DESIGN) $(BANKS_DESIGN)
	for config in $(CONFIGS); do \
		$(READS) signoff run signoff/$$config.toml --early $< --out build/signoff/$$config.early -j $(NUM_THREADS) || exit 1; \
	done

# RTL lint and bench
# The clock gate cell gets a port-level stand-in for lint; simulation reads the kit's model in place.
KIT_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

lint:
	@mkdir -p $(RESULTS_DIR)/lint
	printf '%s\n' '/* verilator lint_off DECLFILENAME */' \
		'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);' \
		'  assign GCLK = CLK & (ENA | SE);' 'endmodule' \
		'module INVx1_ASAP7_75t_R (output Y, input A);' '  assign Y = ~A;' 'endmodule' \
		'module AO22x1_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);' \
		'  assign Y = (A1 & A2) | (B1 & B2);' 'endmodule' > $(RESULTS_DIR)/lint/cells.v
	verilator --lint-only -Wall --top-module $(TOP) $(RTL_FILES) $(MACRO_MODELS) $(RESULTS_DIR)/lint/cells.v
	$(synthesis_lint)

sim:
	@mkdir -p $(RESULTS_DIR)/sim
	python3 -c 'import json; [print(run) for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' | \
	while read -r run; do \
		log=$(RESULTS_DIR)/sim/$$(echo "$$run" | tr -d '+' | tr ' =' ',=').log; \
		if $(call simulate,tb/qdu_release_queue_probe.sv $$run,$$log) && [[ "$$(tail -1 $$log)" == "BENCH PASS" ]]; then \
			echo "pass $$run $$(grep -h -e '^FIGURE' -e '^BENCH release queue' $$log | tr '\n' ' ')"; \
		else \
			echo "FAIL $$run, see $$log"; exit 1; \
		fi; \
	done

# Every bench run with a probe bound into each clock gate cell
# The sign-off bench may not look inside the design, so the gates' edges are counted here.
# A run passes only when the bench passed and printed its measured quiet stretch.
CLOCK_GATE_PROBE := tb/qdu_clock_gate_probe.sv

clock-gates:
	@mkdir -p $(RESULTS_DIR)/clock_gates
	python3 -c 'import json; [print(run) for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' | \
	while read -r run; do \
		log=$(RESULTS_DIR)/clock_gates/$$(echo "$$run" | tr -d '+' | tr ' =' ',=').log; \
		if $(call simulate,$(CLOCK_GATE_PROBE) $$run,$$log) && [[ "$$(tail -1 $$log)" == "BENCH PASS" ]] \
			&& ! grep -q 'clock gates not checked' $$log && grep -q '^BENCH clock gate edges in' $$log; then \
			echo "ok   $$run: $$(grep -m 1 '^BENCH clock gate edges in' $$log | sed 's/^BENCH //')"; \
		else \
			echo "FAIL $$run, see $$log"; echo "CLOCK GATES FAIL"; exit 1; \
		fi; \
	done
	@echo "CLOCK GATES PASS"

# Seed sweep of the scattered workload with the bank bench, at the part's bank count,
# with the release queue probe bound in: seeds 1 to 20 at sixteen banks, 1 to 4 at
# eight. A run passes only when its last bench line is BENCH PASS; each seed's figure
# and the probe's backlog are printed.
BANK_BENCH_FILES := $(filter-out tb/qdu_tb.sv,$(BENCH_FILES)) tb/qdu_bank_tb.sv tb/qdu_release_queue_probe.sv

bench-banks:
	@mkdir -p $(RESULTS_DIR)/bank_bench
	for seed in $$(seq 1 $(if $(filter qdu_s,$(PART)),20,4)); do \
		log=$(RESULTS_DIR)/bank_bench/seed_$$seed.log; \
		if $(call simulate_top,qdu_bank_tb,$(BANK_BENCH_FILES) +seed=$$seed,$$log) \
			&& [[ "$$(grep '^BENCH' $$log | tail -1)" == "BENCH PASS" ]]; then \
			echo "pass seed $$seed $$(grep -h -e '^FIGURE' -e '^BENCH release queue' $$log | tr '\n' ' ')"; \
		else \
			echo "FAIL seed $$seed, see $$log"; exit 1; \
		fi; \
	done

# RING_FULL_CYCLES while a new warp waits for its ID, each case a run at the part's bank
# count: every ID held by the shader array, and the next ID's grant held at the grant port
# after the ring has wrapped. A run passes only when its last bench line is BENCH PASS.
RING_FULL_BENCH_FILES := $(filter-out tb/qdu_tb.sv,$(BENCH_FILES)) tb/qdu_ring_full_tb.sv
RING_FULL_TESTS := ring_full grant_held

bench-ring-full:
	@mkdir -p $(RESULTS_DIR)/ring_full_bench
	for test in $(RING_FULL_TESTS); do \
		log=$(RESULTS_DIR)/ring_full_bench/$$test.log; \
		if $(call simulate_top,qdu_ring_full_tb,$(RING_FULL_BENCH_FILES) +test=$$test,$$log) \
			&& [[ "$$(grep '^BENCH' $$log | tail -1)" == "BENCH PASS" ]]; then \
			echo "pass $$test $$(grep -h -e 'rise' $$log | sed 's/^BENCH //' | tr '\n' ' ')"; \
		else \
			echo "FAIL $$test, see $$log: $$(grep -m 1 '^BENCH FAIL' $$log)"; exit 1; \
		fi; \
	done

# Negative runs of the bench, each of which must fail on its own message
bench-faults:
	scripts/bench_faults.sh $(RESULTS_DIR)/bench_faults

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Sign-off from a clean checkout to GDS, then the project's own checks
# Each part's layout is signed off against each of its configurations: qdu against
# the specification's limits at 800 MHz and qdu_1g against the 1 GHz grade's, both on
# release 2.0's layout, and qdu_c and qdu_s on their own. The project's checks of the
# RTL run with the part qdu for eight banks and with qdu_s for sixteen. Every check
# runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_FLAGS ?=

signoff:
	failed=""; \
	for part in $(PARTS); do \
		$(MAKE) --no-print-directory PART=$$part signoff-part || failed="$$failed $$part"; \
	done; \
	if [[ -n "$$failed" ]]; then echo "failed parts:$$failed"; exit 1; fi

signoff-part: gds views picture $(SYNTH_NETLIST) $(GRADE_DESIGN) $(BANKS_DESIGN)
	@mkdir -p $(LOG_DIR)
	failed=""; \
	for config in $(CONFIGS); do \
		$(READS) signoff run signoff/$$config.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff_$$config"; \
	done; \
	$(call layout,scripts/check_floorplan.tcl,$(LOG_DIR)/check_floorplan.log) || failed="$$failed floorplan"; \
	scripts/check_frozen.py $(PART) $(RESULTS_DIR)/6_final.def || failed="$$failed frozen"; \
	VT_MIX_INPUT=$(RESULTS_DIR)/6_final.def openroad -no_init -no_splash -exit scripts/vt_mix.tcl || failed="$$failed vt_mix"; \
	CLOCK_REPORT_INPUT=$(RESULTS_DIR)/6_final.def CLOCK_REPORT_SDC=$(SDC_FUNC) \
		openroad -no_init -no_splash -exit scripts/clock_report.tcl || failed="$$failed clocks"; \
	scripts/scan_shift.sh $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/reports/scan_chains.rpt || failed="$$failed scan_shift"; \
	if [[ $(PART) != qdu_c ]]; then \
		scripts/reset_xcheck.sh || failed="$$failed reset_rtl"; \
		$(MAKE) --no-print-directory clock-gates || failed="$$failed clock_gates"; \
		$(MAKE) --no-print-directory bench-ring-full || failed="$$failed ring_full"; \
	fi; \
	$(MAKE) --no-print-directory check-views || failed="$$failed views"; \
	scripts/reset_xcheck.sh $(RESULTS_DIR)/6_final.v || failed="$$failed reset_netlist"; \
	if [[ -n "$$failed" ]]; then echo "$(PART) failed:$$failed"; exit 1; fi

# Release: each part signed off with the release bars, so that nothing may be open.
# A part with a row in signoff/pending is signed off without them, and its release
# is then not signed off, as the README says. The layouts are built one after
# another at NUM_THREADS, since each part's DEF repeats only at a fixed thread count.
# The sign-off then runs in two lanes side by side, qdu's two configurations in one
# and qdu_c and qdu_s in the other, each at RELEASE_LANE_THREADS threads; a lane's
# output is printed when it ends.
RELEASE_LANE_THREADS ?= 7

release: $(GRADE_DESIGN) $(BANKS_DESIGN)
	for part in $(PARTS); do \
		$(MAKE) --no-print-directory PART=$$part gds views picture || exit 1; \
	done
	$(MAKE) --no-print-directory -k -j 2 --output-sync=recurse NUM_THREADS=$(RELEASE_LANE_THREADS) \
		release-lane-qdu release-lane-derivatives

release-lane-qdu:
	$(MAKE) --no-print-directory release-qdu || { echo "release failed: qdu"; exit 1; }

release-lane-derivatives:
	failed=""; \
	for part in qdu_c qdu_s; do \
		$(MAKE) --no-print-directory release-$$part || failed="$$failed $$part"; \
	done; \
	if [[ -n "$$failed" ]]; then echo "release failed:$$failed"; exit 1; fi

release-qdu release-qdu_c release-qdu_s: release-%:
	if grep -Eq '^$*(_1g)?:' signoff/pending; then \
		echo "$*: signoff/pending has rows, so the release bars are not applied"; \
		$(MAKE) --no-print-directory PART=$* signoff-part; \
	else \
		$(MAKE) --no-print-directory PART=$* signoff-part SIGNOFF_FLAGS=--release; \
	fi

# Bench runs with a quad buffer model whose read data do not hold (tests/read_hold)
include tests/read_hold/read_hold.mk

clean:
	rm -rf $(addprefix build/,$(PARTS)) build/$(GRADE) $(dir $(BANKS_DESIGN)) $(PLATFORM_DIR) $(dir $(SETUP_STAMP)) build/signoff build/checks

FORCE:
