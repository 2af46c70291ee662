# Mealworm-WAE build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := tb/wae_tb.sv
TOP_SDC := constraints/func.sdc

# Empty LANES keeps the RTL's default, which the bench and sign-off use too
LANES ?=

# The mutants and coverage run in the test since the bench passes
MUTANTS ?= 1

.PHONY: all synth synth-report floorplan place check-floorplan floorplan-check check-floorplan-bad test signoff early equiv model cases sim clean FORCE
.PHONY: cts groute check-congestion check-congestion-bad route finish layout-picture
all: place

# Hash a stage's inputs and settings into its stamp, which is rewritten only when the hash moves
# Stages follow the stamps, so a stage is redone when the content of an input changes and never for a date alone.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Synthesis
SYNTH_INPUTS = design.json $(RTL_FILES) $(SYNTH_SCRIPT) $(TOP_SDC) /opt/signoff/sdc.tcl
SYNTH_SETTINGS = lanes=$(LANES) $(SYNTH_VERSION) $(CELL_LIB) $(SRAM_LIBS)

synth: build/synth/wae.v

build/synth/inputs.sha256: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

build/synth/wae.v: build/synth/inputs.sha256
	@echo "synthesis: running, log in build/synth/synth.log"
	@rm -rf build/synth/stages
	@$(SYNTH) out=build/synth lanes=$(LANES) sdc=$(TOP_SDC) $(RTL_FILES) > build/synth/synth.log 2>&1 || { tail -20 build/synth/synth.log; exit 1; }
	@grep "^synthesis:" build/synth/synth.log

# Report cells and area by module from a separate run that keeps the hierarchy
synth-report: build/synth-hier/cells.txt

build/synth-hier/inputs.sha256: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),hierarchy $(SYNTH_SETTINGS))

build/synth-hier/cells.txt: build/synth-hier/inputs.sha256
	@echo "synthesis by module: running, log in build/synth-hier/synth.log"
	@rm -rf build/synth-hier/stages
	@$(SYNTH) out=build/synth-hier hierarchy=1 lanes=$(LANES) sdc=$(TOP_SDC) $(RTL_FILES) > build/synth-hier/synth.log 2>&1 || { tail -20 build/synth-hier/synth.log; exit 1; }
	@grep "^synthesis:" build/synth-hier/synth.log

# Layout stages, each a sequence of flow scripts that hand the layout on as .odb
# A flow script reads NETLIST or DB_IN, SDC_FILE (the third argument, else TOP_SDC), STAGE_DIR and THREADS from the environment and saves
# its .odb and .def in STAGE_DIR. NETLIST may be set to try the flow on another netlist.
NETLIST ?= build/synth/wae.v
FLOORPLAN_SCRIPTS := floorplan scan_swap pdn
PLACE_SCRIPTS := place spares scan_stitch
BACKEND_SCRIPTS := corners cts global_route route eco fill finish route_picture
FLOW_STAGES := $(FLOORPLAN_SCRIPTS) $(PLACE_SCRIPTS) picture $(BACKEND_SCRIPTS) views views_sdc write_model eco_metal
FLOW_TOOLS := flow/eco_patch.py flow/eco_prove.py flow/eco_record.py flow/eco_sdc.py flow/spare_reach.py flow/merge_gds.py flow/feed_points.py flow/metal_density.py flow/overview_picture.py flow/write_model.py
FLOW_SHARED = $(filter-out $(FLOW_STAGES:%=flow/%.tcl) $(FLOW_TOOLS),$(wildcard flow/*))
FLOW_INPUTS = $(FLOW_SHARED) $(TOP_SDC) /opt/signoff/sdc.tcl $(LAYOUT_AIM)
FLOW_SETTINGS = $(PNR_VERSION) $(KIT_LIBS)
OPENROAD = openroad -threads $(THREADS) -no_splash -exit

define run_script
	@echo "$(notdir $(@D)): running flow/$(1).tcl, log in $(@D)/$(1).log"
	@start=$$(date +%s); \
	NETLIST=$(NETLIST) DB_IN=$(2) SDC_FILE=$(if $(3),$(3),$(TOP_SDC)) STAGE_DIR=$(@D) THREADS=$(THREADS) LAYOUT_AIM=$(LAYOUT_AIM) \
		$(call PNR,$(@D)/$(1).log) flow/$(1).tcl > $(@D)/$(1).out 2>&1 || { tail -20 $(@D)/$(1).out; exit 1; }; \
	grep "^layout:" $(@D)/$(1).out | sed 's/^layout:/  /' || true; \
	echo "$(notdir $(@D)): flow/$(1).tcl took $$(( $$(date +%s) - start )) s"
endef

floorplan: build/floorplan/wae.def
place: build/place/wae.def build/place/wae_placed.png

# DERIVE_OUTLINE=1 takes the outline that the netlist gives at the starting utilization, for a trial
# before RTL freeze; without it the floorplan takes the outline fixed in flow/common.tcl
DERIVE_OUTLINE ?= 0
export DERIVE_OUTLINE

build/floorplan/inputs.sha256: $(NETLIST) FORCE
	$(call hash_inputs,$(NETLIST) $(FLOORPLAN_SCRIPTS:%=flow/%.tcl) $(FLOW_INPUTS),$(FLOW_SETTINGS) derive=$(DERIVE_OUTLINE))

build/floorplan/wae.def: build/floorplan/inputs.sha256
	@rm -f $@
	$(call run_script,floorplan,)
	$(call run_script,scan_swap,build/floorplan/wae_fp.odb)
	$(call run_script,pdn,build/floorplan/wae_scan.odb)
	@test -s $@ || { echo "floorplan: flow/pdn.tcl wrote no $@"; exit 1; }

build/place/inputs.sha256: build/floorplan/wae.def FORCE
	$(call hash_inputs,build/floorplan/wae.def $(PLACE_SCRIPTS:%=flow/%.tcl) $(FLOW_INPUTS),$(FLOW_SETTINGS))

build/place/wae.def: build/place/inputs.sha256
	@rm -f $@
	$(call run_script,place,build/floorplan/wae.odb)
	$(call run_script,spares,build/place/wae_gp.odb)
	$(call run_script,scan_stitch,build/place/wae_spares.odb)
	@test -s $@ || { echo "place: flow/scan_stitch.tcl wrote no $@"; exit 1; }

# Picture of the placed layout, drawn by OpenROAD from the DEF
build/place/picture.sha256: build/place/wae.def FORCE
	$(call hash_inputs,build/place/wae.def flow/picture.tcl flow/common.tcl,$(shell openroad -version 2>&1))

build/place/wae_placed.png: build/place/picture.sha256
	@echo "place: drawing $@"
	@QT_QPA_PLATFORM=offscreen DEF_IN=build/place/wae.def PICTURE=$@ STAGE_DIR=build/place \
		$(OPENROAD) flow/picture.tcl > build/place/picture.log 2>&1 || { tail -20 build/place/picture.log; exit 1; }
	@test -s $@

# Stages after placement read both corners through flow/corners.tcl, and the tool's own options
# for the tree and the wiring check from LAYOUT_BACKEND
LAYOUT_BACKEND := tools/layout_backend.tcl
BACKEND_INPUTS = flow/corners.tcl $(LAYOUT_BACKEND) $(FLOW_INPUTS)
build/cts/wae.def build/groute/wae_gr.def build/route/wae.def build/final/timing.rpt: export LAYOUT_BACKEND := $(LAYOUT_BACKEND)

# Detailed routing takes its own thread count: 8 on a free machine, else 4
ROUTE_THREADS ?= 4

cts: build/cts/wae.def
groute: build/groute/wae_gr.def
route: build/route/wae.def
finish: build/final/timing.rpt build/final/wae.gds build/final/wae_routed.png build/final/power_sources.toml

# Clock tree, then timing repair at both corners
build/cts/inputs.sha256: build/place/wae.def FORCE
	$(call hash_inputs,build/place/wae.def flow/cts.tcl $(BACKEND_INPUTS),$(FLOW_SETTINGS))

build/cts/wae.def: build/cts/inputs.sha256
	@rm -f $@
	$(call run_script,cts,build/place/wae.odb)
	@test -s $@ || { echo "cts: flow/cts.tcl wrote no $@"; exit 1; }

# Global routing with repair and antenna diodes, and the use of each gcell
build/groute/inputs.sha256: build/cts/wae.def FORCE
	$(call hash_inputs,build/cts/wae.def flow/global_route.tcl $(BACKEND_INPUTS),$(FLOW_SETTINGS))

build/groute/wae_gr.def: build/groute/inputs.sha256
	@rm -f $@
	$(call run_script,global_route,build/cts/wae.odb)
	@test -s $@ || { echo "groute: flow/global_route.tcl wrote no $@"; exit 1; }

# Crossbar congestion on the global routes, and its failure on a doctored copy
# The doctored copy must fail at least on the layers it fills, whatever the real routes do.
CONGESTION_CHECK := checks/congestion_check.py
BAD_CONGESTION := tests/cases/congestion_bad

check-congestion: build/groute/wae_gr.def
	python3 $(CONGESTION_CHECK) build/groute/congestion.tsv build/groute/wae_gr.def

check-congestion-bad: build/groute/wae_gr.def
	@mkdir -p build/congestion-bad
	@python3 $(BAD_CONGESTION)/make_bad_report.py build/groute/congestion.tsv build/groute/wae_gr.def \
		build/congestion-bad/congestion.tsv
	@status=0; python3 $(CONGESTION_CHECK) build/congestion-bad/congestion.tsv build/groute/wae_gr.def \
		> build/congestion-bad/check.log 2>&1 || status=$$?; \
	cat build/congestion-bad/check.log; \
	failed=$$(sed -n 's/^FAIL \([A-Za-z0-9]*\):.*/\1/p' build/congestion-bad/check.log | sort | xargs); \
	expected=$$(sort $(BAD_CONGESTION)/expected_failures.txt | xargs); \
	missing=$$(for layer in $$expected; do echo " $$failed " | grep -q " $$layer " || echo $$layer; done | xargs); \
	if [ $$status -eq 1 ] && [ -z "$$missing" ]; then \
		echo "check-congestion-bad: the check failed as it should, on $$failed"; \
	else \
		echo "check-congestion-bad: expected exit 1 with failures on $$expected, got exit $$status and $$failed"; exit 1; \
	fi

# Stricter antenna check on the GDS, with a deck derived at run time from the kit's antenna deck
# The kit's deck passes a net that any diode joins, even through a higher metal only; the derived
# deck counts only the diodes that each layer's ratio sees. It takes about 35 minutes on one thread.
# The deck reads a relative report path from the input's folder: both are given absolute.
KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_ANTENNA := checks/strict_antenna.py
.PHONY: check-antenna-strict check-antenna-strict-bad

build/antenna/inputs.sha256: build/final/wae.gds FORCE
	$(call hash_inputs,build/final/wae.gds $(STRICT_ANTENNA) $(wildcard $(KIT_DRC_DECKS)/*.drc),$(shell klayout -v 2>&1))

build/antenna/strict.lyrdb: build/antenna/inputs.sha256
	@rm -f $@
	@python3 $(STRICT_ANTENNA) derive $(KIT_DRC_DECKS)/antenna.drc build/antenna/strict.drc
	@echo "antenna: running the stricter deck, log in build/antenna/strict.log"
	@klayout -b -r build/antenna/strict.drc -rd input=$(CURDIR)/build/final/wae.gds -rd topcell=wae -rd report=$(CURDIR)/$@.new \
		> build/antenna/strict.log 2>&1 || { tail -20 build/antenna/strict.log; exit 1; }
	@mv $@.new $@

check-antenna-strict: build/antenna/strict.lyrdb
	python3 $(STRICT_ANTENNA) judge $<

check-antenna-strict-bad: build/antenna/strict.lyrdb
	@mkdir -p build/antenna-bad
	@python3 tests/cases/antenna_bad/make_bad_report.py $< build/antenna-bad/strict.lyrdb
	@status=0; python3 $(STRICT_ANTENNA) judge build/antenna-bad/strict.lyrdb > build/antenna-bad/check.log 2>&1 \
		|| status=$$?; cat build/antenna-bad/check.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL 1 antenna markers: Ant.b_Metal2 1$$" build/antenna-bad/check.log; then \
		echo "check-antenna-strict-bad: the check failed as it should, on the added marker"; \
	else echo "check-antenna-strict-bad: expected exit 1 on one Ant.b_Metal2 marker, got exit $$status"; exit 1; fi

# Detailed routing, only on global routes without overflow
build/route/inputs.sha256: build/groute/wae_gr.def FORCE
	$(call hash_inputs,build/groute/wae_gr.def flow/route.tcl $(BACKEND_INPUTS),$(FLOW_SETTINGS) threads=$(ROUTE_THREADS))

build/route/wae.def: THREADS = $(ROUTE_THREADS)
build/route/wae.def: build/route/inputs.sha256
	@rm -f $@
	@overflow=$$(cat build/groute/overflow.txt); test "$$overflow" = 0 || \
		{ echo "route: global routing left $$overflow gcells over capacity, see build/groute/global_route.out"; exit 1; }
	$(call run_script,route,build/groute/wae_gr.odb)
	@test -s $@ || { echo "route: flow/route.tcl wrote no $@"; exit 1; }

# Post-route ECO: repair at both corners on extracted wires and reroute the touched nets
# With nothing to repair it hands the routed layout on unchanged.
.PHONY: eco
eco: build/eco/wae.def

build/eco/inputs.sha256: build/route/wae.def FORCE
	$(call hash_inputs,build/route/wae.def flow/eco.tcl $(BACKEND_INPUTS),$(FLOW_SETTINGS) threads=$(ROUTE_THREADS))

build/eco/wae.def: export LAYOUT_BACKEND := $(LAYOUT_BACKEND)
build/eco/wae.def: THREADS = $(ROUTE_THREADS)
build/eco/wae.def: build/eco/inputs.sha256
	@rm -f $@
	$(call run_script,eco,build/route/wae.odb)
	@test -s $@ || { echo "eco: flow/eco.tcl wrote no $@"; exit 1; }
	@# A layout handed on unchanged keeps the routed files' dates, which make would take for stale
	@touch $@ build/eco/wae.odb

# Metal fill of Metal1 to TopMetal1 in the database, outside the keep-out and its halo, which the GDS
# and sign-off's routing check then carry; build/fill/fill.rpt gives its shapes and area by layer.
# The extraction reads no fill, so make fill-timing bounds its capacitance.
.PHONY: fill
fill: build/fill/wae.def

build/fill/inputs.sha256: build/eco/wae.def FORCE
	$(call hash_inputs,build/eco/wae.def flow/fill.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(FLOW_INPUTS),$(FLOW_SETTINGS))

build/fill/wae.def: build/fill/inputs.sha256
	@rm -f $@
	$(call run_script,fill,build/eco/wae.odb)
	@test -s $@ || { echo "fill: flow/fill.tcl wrote no $@"; exit 1; }
	@touch $@ build/fill/wae.odb

# Extracted timing at both corners
# The routed and filled layout that extraction, the GDS, the views and sign-off read
ROUTED_DEF := build/fill/wae.def
ROUTED_DB := build/fill/wae.odb

build/final/inputs.sha256: $(ROUTED_DEF) FORCE
	$(call hash_inputs,$(ROUTED_DEF) flow/finish.tcl $(BACKEND_INPUTS),$(FLOW_SETTINGS))

build/final/timing.rpt: build/final/inputs.sha256
	@rm -f $@
	$(call run_script,finish,$(ROUTED_DB))
	@test -s $@ || { echo "finish: flow/finish.tcl wrote no $@"; exit 1; }

# Each clock gate's enable at the slow corner, the worst of each unit, on the final extraction
.PHONY: gate-enables
gate-enables: build/final/enables/gate_enables.rpt
	@cat $<

build/final/enables/gate_enables.rpt: build/final/timing.rpt flow/gate_enables.tcl
	@mkdir -p $(@D)
	$(call run_script,gate_enables,$(ROUTED_DB))

# GDS of the routed layout with the kit's cells and SRAMs, merged by KLayout
KLAYOUT_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
LAYOUT_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef \
	RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_1024x64_c2_bm_bist.lef)
LAYOUT_GDS := $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	$(KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds
# The SRAMs' bit-cell kit holds placeholder cells without shapes
GDS_ALLOW_EMPTY := ^RM_IHPSG13_1P_BITKIT_16x2_

build/final/gds.sha256: $(ROUTED_DEF) FORCE
	$(call hash_inputs,$(ROUTED_DEF) flow/merge_gds.py $(KLAYOUT_TECH) $(LAYOUT_LEFS) $(LAYOUT_GDS),$(shell klayout -v 2>&1))

build/final/wae.gds: build/final/gds.sha256
	@echo "final: merging $@, log in build/final/merge_gds.log"
	@rm -f $@
	@klayout -b -r flow/merge_gds.py -rd def=$(ROUTED_DEF) -rd gds=$@ -rd lyt=$(KLAYOUT_TECH) \
		-rd lefs="$(LAYOUT_LEFS)" -rd cells="$(LAYOUT_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		> build/final/merge_gds.log 2>&1 || { tail -20 build/final/merge_gds.log; exit 1; }
	@grep "^gds:" build/final/merge_gds.log | sed 's/^gds:/  /'
	@test -s $@

# Hand-off views in build/views: GDS, abstract LEF, a Liberty model at each corner, the netlist with and
# without supplies, SPEF and the SDC of both modes. The models come from the flat timing of the routed
# netlist: flow/write_model.tcl times every port in one corner and mode a session, and
# flow/write_model.py joins the modes of a corner into one Liberty file.
VIEW_CORNERS := slow typ fast
MODE_SDCS := constraints/func.sdc constraints/shift.sdc
MODEL_MODES := func shift
MODEL_SLEWS := 0.02 0.06 0.15 0.4
MODEL_LOADS := 0.005 0.02 0.06 0.2
MODEL_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
MODEL_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
# Cells' and SRAMs' Liberty suffix and the extraction of each corner
MODEL_CORNER_slow := slow_1p08V_125C slow_1p08V_125C build/final/wae_slow.spef
MODEL_CORNER_typ := typ_1p20V_25C typ_1p20V_25C build/final/wae.spef
MODEL_CORNER_fast := fast_1p32V_m40C fast_1p32V_m55C build/final/wae_fast.spef
MODEL_JOBS = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(MODEL_MODES),$(corner):$(mode):$(subst $(space),:,$(MODEL_CORNER_$(corner)))))
space := $(subst ,, )
.PHONY: views views-check views-check-bad
views: build/views/wae.lef build/views/wae_reference.tsv

build/views/inputs.sha256: build/final/timing.rpt build/final/wae.gds FORCE
	$(call hash_inputs,$(ROUTED_DEF) build/final/wae.spef build/final/wae.gds flow/views.tcl flow/write_model.tcl flow/write_model.py $(MODE_SDCS) $(FLOW_INPUTS),$(FLOW_SETTINGS) $(VIEW_CORNERS) $(MODEL_SLEWS) $(MODEL_LOADS) $(shell sta -version 2>&1))

build/views/wae.lef: build/views/inputs.sha256
	@rm -rf $@ build/views/wae.sdc build/views/model build/views/wae_*.lib
	@echo "views: running flow/views.tcl, log in build/views/views.log"
	@DB_IN=$(ROUTED_DB) STAGE_DIR=build/views THREADS=$(THREADS) \
		$(call PNR,build/views/views.log) flow/views.tcl > build/views/views.out 2>&1 \
		|| { tail -20 build/views/views.out; exit 1; }
	@grep "^layout:" build/views/views.out | sed 's/^layout:/  /'
	@# Time the ports of each corner and mode, THREADS sessions at once with a thread each
	@mkdir -p build/views/model; start=$$(date +%s); running=0; failed=0; \
	for job in $(MODEL_JOBS); do \
		IFS=: read corner mode cells srams spef <<< "$$job"; \
		if [ $$running -ge $(THREADS) ]; then wait -n || failed=1; running=$$((running - 1)); fi; \
		echo "views: timing the ports at $$corner in $$mode, log in build/views/model/$${corner}_$$mode.log"; \
		VIEW_CORNER=$$corner MODEL_MODE=$$mode MODE_SDC=constraints/$$mode.sdc NETLIST=build/views/wae.v \
			CELL_LIB=$(MODEL_CELL_LIBS)/sg13g2_stdcell_$$cells.lib SPEF_IN=$$spef \
			SRAM_LIBS="$(foreach master,$(MODEL_SRAMS),$(KIT_LIBS)/sg13g2_sram/lib/$(master)_$$srams.lib)" \
			MODEL_SLEWS="$(MODEL_SLEWS)" MODEL_LOADS="$(MODEL_LOADS)" FIGURES=build/views/model/$${corner}_$$mode.tsv \
			sta -no_splash -no_init -threads 1 -exit flow/write_model.tcl > build/views/model/$${corner}_$$mode.log 2>&1 \
			|| { echo "views: flow/write_model.tcl failed at $$corner in $$mode"; tail -5 build/views/model/$${corner}_$$mode.log; exit 1; } & \
		running=$$((running + 1)); \
	done; \
	while [ $$running -gt 0 ]; do wait -n || failed=1; running=$$((running - 1)); done; \
	test $$failed -eq 0; \
	echo "views: ports timed in $$(( $$(date +%s) - start )) s"
	@for job in $(foreach corner,$(VIEW_CORNERS),$(corner):$(word 1,$(MODEL_CORNER_$(corner)))); do \
		IFS=: read corner cells <<< "$$job"; \
		python3 flow/write_model.py --figures $(foreach mode,$(MODEL_MODES),build/views/model/$${corner}_$(mode).tsv) \
			--cell-lib $(MODEL_CELL_LIBS)/sg13g2_stdcell_$$cells.lib --library wae_$$cells --ports build/views/wae.v \
			--out build/views/wae_$$cells.lib | sed 's/^write_model:/  /'; \
	done
	@cp build/final/wae.gds build/final/wae.spef build/final/wae_slow.spef build/final/wae_fast.spef build/views/
	@test -s $@

# Read the views back: the abstract against the routed DEF, and each corner's model in a one-instance
# wrapper against flat timing of the routed netlist, both in the static timer with the views' SPEF and
# the same Liberty, in each mode. Every port's setup and hold slack (recovery and removal at the
# resets) must agree within VIEWS_TOLERANCE_PS and read no more than VIEWS_BETTER_PS better than
# flat. Both sides count each budget from the reference register of VIEWS_REFERENCE, or, where
# that is empty, from the one that the flat session chooses. The reset pins' bound in the mode
# files ignores clock latency, which a model holds in its arcs, so both sides time the resets
# against each clock with a zero budget from its reference register instead.
VIEWS_CHECK := checks/views_check.py
VIEWS_SIGNOFF ?= build/signoff/wae
VIEWS_TOLERANCE_PS := 50
VIEWS_BETTER_PS := 10
VIEWS_REFERENCE ?= build/views/wae_reference.tsv
VIEWS_BAD := tests/cases/views_bad
VIEWS_RUN = python3 $(VIEWS_CHECK) --def $(ROUTED_DEF) --tech-lef $(TECH_LEF) \
	--cell-lib-dir $(MODEL_CELL_LIBS) --sram-lib-dir $(KIT_LIBS)/sg13g2_sram/lib --sram-masters $(MODEL_SRAMS) \
	$(foreach mode,$(MODEL_MODES),--mode $(mode) constraints/$(mode).sdc) --resets rst_n ring_rst_n \
	$(if $(VIEWS_REFERENCE),--reference $(VIEWS_REFERENCE)) --signoff $(VIEWS_SIGNOFF) --threads $(THREADS) \
	--tolerance-ps $(VIEWS_TOLERANCE_PS) --better-ps $(VIEWS_BETTER_PS)

views-check: build/views/wae.lef $(VIEWS_REFERENCE)
	@echo "views-check: log in build/checks/views/check.log"
	@mkdir -p build/checks/views
	@start=$$(date +%s); $(VIEWS_RUN) --views build/views --work build/checks/views > build/checks/views/check.log 2>&1 \
		|| { grep -v "^FAIL slack" build/checks/views/check.log; exit 1; }; \
	grep -v "^FAIL slack" build/checks/views/check.log; echo "views-check: took $$(( $$(date +%s) - start )) s"

views-check-bad: build/views/wae.lef $(VIEWS_REFERENCE)
	@rm -rf build/checks/views-bad
	@python3 $(VIEWS_BAD)/make_bad_views.py build/views build/checks/views-bad/views
	$(call expect_failures,views-check-bad,$(VIEWS_RUN) --views build/checks/views-bad/views --work build/checks/views-bad --corners slow,build/checks/views-bad/check.log,$(FAILED_ITEMS),$(VIEWS_BAD)/expected_failures.txt)

# Plain constraints of each mode at each corner, and the reference register of each clock's port
# budgets. Each is written in an OpenROAD session of its own on the routed DEF, which picks the
# reference register as sign-off does.
SDC_MODES := func shift
SDC_VIEWS := $(foreach mode,$(SDC_MODES),$(VIEW_CORNERS:%=build/views/wae_$(mode)_%.sdc))

build/views/sdc.sha256: build/final/timing.rpt FORCE
	$(call hash_inputs,$(ROUTED_DEF) build/final/wae.spef flow/views_sdc.tcl flow/common.tcl $(MODE_SDCS) /opt/signoff/sdc.tcl,$(shell openroad -version 2>&1) $(KIT_LIBS) $(SDC_MODES) $(VIEW_CORNERS))

build/views/wae_reference.tsv: build/views/sdc.sha256
	@rm -f $@ $(SDC_VIEWS)
	@printf 'mode\tcorner\tclock\treference_pin\tlate_ns\tearly_ns\n' > $@.partial
	@for mode in $(SDC_MODES); do for corner in $(VIEW_CORNERS); do \
		echo "views: running flow/views_sdc.tcl for $$mode at $$corner, log in build/views/sdc_$${mode}_$$corner.log"; \
		VIEW_CORNER=$$corner SDC_MODE=$$mode SDC_FILE=constraints/$$mode.sdc DEF_IN=$(ROUTED_DEF) \
			SPEF_IN=build/final/wae.spef REFERENCE_TSV=$@.partial STAGE_DIR=build/views THREADS=$(THREADS) \
			$(OPENROAD) flow/views_sdc.tcl > build/views/sdc_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 build/views/sdc_$${mode}_$$corner.log; exit 1; }; \
		grep "^layout:" build/views/sdc_$${mode}_$$corner.log | sed 's/^layout:/  /'; \
	done; done
	@mv $@.partial $@

# Read each plain file back in the timer, on the routed netlist with its corner's SPEF and Liberty,
# against sign-off's flat timing of the same layout (SDC_SIGNOFF, a whole run or one of --only timing).
# The constraints as read, the reference registers, the worst slack of each check and every endpoint's
# slack must be sign-off's, the slacks within SDC_TOLERANCE_PS.
SDC_CHECK := checks/sdc_readback.py
SDC_BAD := tests/cases/sdc_bad
SDC_SIGNOFF ?= build/signoff/wae
SDC_TOLERANCE_PS ?= 10
SDC_RUN = python3 $(SDC_CHECK) --def $(ROUTED_DEF) --signoff $(SDC_SIGNOFF) --tolerance-ps $(SDC_TOLERANCE_PS) \
	--cell-lib-dir $(FLOW_HOME)/platforms/ihp-sg13g2/lib --sram-lib-dir $(KIT_LIBS)/sg13g2_sram/lib --threads $(THREADS)
.PHONY: sdc-check sdc-check-bad

sdc-check: build/views/wae_reference.tsv build/views/wae.lef
	$(SDC_RUN) --views build/views --work build/checks/sdc

sdc-check-bad: build/views/wae_reference.tsv build/views/wae.lef
	@rm -rf build/checks/sdc-bad
	@python3 $(SDC_BAD)/make_bad_sdc.py build/views build/checks/sdc-bad/views
	$(call expect_failures,sdc-check-bad,$(SDC_RUN) --views build/checks/sdc-bad/views --work build/checks/sdc-bad --pairs func/slow shift/fast,build/checks/sdc-bad/check.log,$(FAILED_ITEMS),$(SDC_BAD)/expected_failures.txt)

# Metal density by layer before and after fill, over the outline and over 800 um windows wholly inside
# it at every DENSITY_STEP_UM from each edge, held to the kit's density rules, and its failure on a bad
# copy. It reads the filled GDS as it stands, so run it after make finish. The layout before fill is
# merged from the ECO stage's DEF for this comparison alone.
DENSITY_GDS ?= build/final/wae.gds
DENSITY_BEFORE_GDS := build/fill/wae_unfilled.gds
DENSITY_STEP_UM ?= 100
DENSITY_BAD := tests/cases/fill_density_bad
DENSITY_RUN = python3 flow/metal_density.py --step $(DENSITY_STEP_UM) --threads $(THREADS)
.PHONY: metal-density metal-density-bad
metal-density: $(DENSITY_BEFORE_GDS)
	$(DENSITY_RUN) $(DENSITY_GDS) --before $(DENSITY_BEFORE_GDS)

metal-density-bad:
	@mkdir -p build/checks/density-bad
	@python3 $(DENSITY_BAD)/make_bad_gds.py $(DENSITY_GDS) build/checks/density-bad/wae.gds
	$(call expect_failures,metal-density-bad,$(DENSITY_RUN) build/checks/density-bad/wae.gds,build/checks/density-bad/check.log,$(FAILED_ITEMS),$(DENSITY_BAD)/expected_failures.txt)

# Timing of the filled layout with every fill shape grounded, in both modes at every corner, and its
# failure with ten times the fill's capacitance. Sign-off's extraction reads no fill, so this check
# re-extracts the routed DEF with the fill on a ground net and raises the flow's extraction by the
# difference. The bad run takes the good run's extraction, which it makes first where missing.
FILL_TIMING_BAD := tests/cases/fill_timing_bad
FILL_TIMING_RUN = python3 checks/fill_timing.py --def $(ROUTED_DEF) --spef build/final/wae.spef --threads $(THREADS)
.PHONY: fill-timing fill-timing-bad
fill-timing: build/final/timing.rpt
	@echo "fill-timing: log in build/checks/fill-timing/check.log"
	@mkdir -p build/checks/fill-timing
	@$(FILL_TIMING_RUN) --work build/checks/fill-timing > build/checks/fill-timing/check.log 2>&1 \
		|| { cat build/checks/fill-timing/check.log; exit 1; }
	@cat build/checks/fill-timing/check.log

fill-timing-bad: $(if $(wildcard build/checks/fill-timing/grounded.spef),build/final/timing.rpt,fill-timing)
	@mkdir -p build/checks/fill-timing-bad
	@python3 $(FILL_TIMING_BAD)/make_bad_spef.py build/final/wae.spef build/checks/fill-timing/grounded.spef \
		build/checks/fill-timing-bad/grounded.spef
	$(call expect_failures,fill-timing-bad,$(FILL_TIMING_RUN) --work build/checks/fill-timing-bad --grounded build/checks/fill-timing-bad/grounded.spef,build/checks/fill-timing-bad/check.log,$(FAILED_ITEMS),$(FILL_TIMING_BAD)/expected_failures.txt)

build/fill/unfilled.sha256: build/eco/wae.def FORCE
	$(call hash_inputs,build/eco/wae.def flow/merge_gds.py $(KLAYOUT_TECH) $(LAYOUT_LEFS) $(LAYOUT_GDS),$(shell klayout -v 2>&1))

$(DENSITY_BEFORE_GDS): build/fill/unfilled.sha256
	@echo "metal-density: merging $@, log in build/fill/merge_unfilled.log"
	@rm -f $@
	@klayout -b -r flow/merge_gds.py -rd def=build/eco/wae.def -rd gds=$@ -rd lyt=$(KLAYOUT_TECH) \
		-rd lefs="$(LAYOUT_LEFS)" -rd cells="$(LAYOUT_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		> build/fill/merge_unfilled.log 2>&1 || { tail -20 build/fill/merge_unfilled.log; exit 1; }
	@test -s $@

# The run record's picture of the routed layout, and the README's overview of cells, macros,
# keep-out and pins, both at 4 um a pixel
.PHONY: layout-picture
layout-picture: $(ROUTED_DEF)
	@QT_QPA_PLATFORM=offscreen DEF_IN=$(ROUTED_DEF) PICTURE=runs/wae_layout.png STAGE_DIR=build/final RESOLUTION=4.0 \
		$(OPENROAD) flow/route_picture.tcl > build/final/picture_small.log 2>&1 || { tail -20 build/final/picture_small.log; exit 1; }
	@echo "layout-picture: wrote runs/wae_layout.png"
	@python3 flow/overview_picture.py $(ROUTED_DEF) runs/wae_overview.png

# Picture of the routed layout, and the supply feed points for sign-off
build/final/picture.sha256: $(ROUTED_DEF) FORCE
	$(call hash_inputs,$(ROUTED_DEF) flow/route_picture.tcl flow/common.tcl,$(shell openroad -version 2>&1))

build/final/wae_routed.png: build/final/picture.sha256
	@echo "final: drawing $@"
	@QT_QPA_PLATFORM=offscreen DEF_IN=$(ROUTED_DEF) PICTURE=$@ STAGE_DIR=build/final \
		$(OPENROAD) flow/route_picture.tcl > build/final/picture.log 2>&1 || { tail -20 build/final/picture.log; exit 1; }
	@test -s $@

build/final/feed.sha256: $(ROUTED_DEF) FORCE
	$(call hash_inputs,$(ROUTED_DEF) flow/feed_points.py,)

build/final/power_sources.toml: build/final/feed.sha256
	@python3 flow/feed_points.py $(ROUTED_DEF) $@

# Equivalence of the last netlist with the RTL: the placed one, with its scan chains, once placement exists
EQUIV_PLACED := $(if $(wildcard flow/place.tcl),1,0)
EQUIV_NETLIST := $(if $(filter 1,$(EQUIV_PLACED)),build/equiv/placed.v,build/synth/wae.v)

equiv: build/equiv/pass

build/equiv/placed.v: build/place/wae.def
	@mkdir -p $(@D)
	@DB_IN=build/place/wae.odb NETLIST_OUT=$@ $(call PNR,$(@D)/netlist.log) tools/write_netlist.tcl > $(@D)/netlist.out 2>&1 || { tail -20 $(@D)/netlist.out; exit 1; }

build/equiv/inputs.sha256: $(EQUIV_NETLIST) build/synth/wae.v FORCE
	$(call hash_inputs,$(EQUIV_NETLIST) $(RTL_FILES) tools/equiv.sh tools/drop_port.py,lanes=$(LANES) scan=$(EQUIV_PLACED) $(EQUIV_VERSION))

build/equiv/pass: build/equiv/inputs.sha256
	@rm -f $@
	@SCAN=$(EQUIV_PLACED) $(EQUIV) $(EQUIV_NETLIST) build/synth/stages build/equiv/proof $(RTL_FILES)
	@touch $@

# Equivalence of the routed netlist, the one that sign-off reads, with the RTL, and its failure on a
# copy with one gate complemented in the cone of a multiplier register. The routed database is taken
# as it stands, so run these after routing.
.PHONY: equiv-routed equiv-routed-bad prove-mutants prove-mutants-bad prove-release prove-release-bad
EQUIV_ROUTED ?= build/equiv-routed
EQUIV_STAGES ?= build/synth/stages
EQUIV_BAD := tests/cases/equiv_bad
EQUIV_BAD_REGISTER := \u_xform.product[20]

$(EQUIV_ROUTED)/routed.v: $(ROUTED_DB)
	@mkdir -p $(@D)
	@DB_IN=$(ROUTED_DB) NETLIST_OUT=$@ $(call PNR,$(@D)/netlist.log) tools/write_routed_netlist.tcl \
		> $(@D)/netlist.out 2>&1 || { tail -20 $(@D)/netlist.out; exit 1; }
	@grep "^netlist:" $(@D)/netlist.out

$(EQUIV_ROUTED)/inputs.sha256: $(EQUIV_ROUTED)/routed.v FORCE
	$(call hash_inputs,$(EQUIV_ROUTED)/routed.v $(RTL_FILES) tools/equiv.sh tools/drop_port.py,lanes=$(LANES) $(EQUIV_VERSION))

$(EQUIV_ROUTED)/pass: $(EQUIV_ROUTED)/inputs.sha256
	@rm -f $@
	@SCAN=1 $(EQUIV) $(EQUIV_ROUTED)/routed.v $(EQUIV_STAGES) $(EQUIV_ROUTED)/proof $(RTL_FILES)
	@touch $@

equiv-routed: $(EQUIV_ROUTED)/pass

equiv-routed-bad: $(EQUIV_ROUTED)/routed.v
	@rm -rf $(EQUIV_ROUTED)-bad && mkdir -p $(EQUIV_ROUTED)-bad
	@python3 $(EQUIV_BAD)/make_bad_netlist.py $< $(EQUIV_ROUTED)-bad/routed.v '$(EQUIV_BAD_REGISTER)'
	@status=0; SCAN=1 $(EQUIV) $(EQUIV_ROUTED)-bad/routed.v build/synth/stages $(EQUIV_ROUTED)-bad/proof $(RTL_FILES) \
		> $(EQUIV_ROUTED)-bad/check.log 2>&1 || status=$$?; cat $(EQUIV_ROUTED)-bad/check.log; \
	if [ $$status -eq 1 ] && grep -q "^equiv: DIFFERENT" $(EQUIV_ROUTED)-bad/check.log; then \
		echo "equiv-routed-bad: the proof failed as it should, with a difference"; \
	else echo "equiv-routed-bad: expected a difference, got exit $$status"; exit 1; fi

# Proofs that three surviving mutants are equivalent to the RTL, and the failure of the same proofs
# on mutants that are not. Each case's time limit is timeout_s in its case.json, and a case that
# runs out of time fails.
MUTANT_PROOFS := mutant_sync_stage2 mutant_lane_same_x mutant_walk_flush
MUTANT_PROOFS_BAD := mutant_sync_stage1_bad mutant_lane_same_x_bad mutant_walk_flush_bad
PROVE_MUTANTS ?= build/prove-mutants

prove-mutants:
	python3 tests/equiv/prove_mutants.py --work $(PROVE_MUTANTS) $(MUTANT_PROOFS)

prove-mutants-bad:
	python3 tests/equiv/prove_mutants.py --work $(PROVE_MUTANTS)-bad $(MUTANT_PROOFS_BAD)

# Proofs that the transform, and control with the ring node, act as their release 1.3 RTL at their
# ports, with outputs compared where their readers take them
FIELD_BASE_COMMIT := 0008fc872f1432e6a0323e4cbe9cc6da1c2a5f6b
FIELD_PROOFS := xform field
PROVE_FIELD ?= build/prove-field

.PHONY: prove-field
prove-field:
	python3 tests/equiv/prove_field.py --work $(PROVE_FIELD) --reference $(FIELD_BASE_COMMIT) $(FIELD_PROOFS)

# The span lane proved equal to release 1.3's at its ports, for each lane index of three. The bad
# target breaks the lane's surviving mutant (seed_inverted[1] stuck at 1) in a copy and expects the
# proof to find the difference within 8 cycles of a reset.
# The lane multiplier against release 1.3's Booth tree for every input, and the same proof on a Booth
# tree that has lost its last row's negation, which must end in a difference
.PHONY: prove-multiplier prove-multiplier-bad
PROVE_MULTIPLIER ?= build/prove-multiplier

prove-multiplier:
	MODULE_EQUIV="$(EQUIV_MODULE)" bash tests/equiv/prove_multiplier.sh $(PROVE_MULTIPLIER)

prove-multiplier-bad:
	@mkdir -p $(PROVE_MULTIPLIER)-bad
	@status=0; MODULE_EQUIV="$(EQUIV_MODULE)" bash tests/equiv/prove_multiplier.sh $(PROVE_MULTIPLIER)-bad --break \
		> $(PROVE_MULTIPLIER)-bad/check.log 2>&1 || status=$$?; cat $(PROVE_MULTIPLIER)-bad/check.log; \
	if [ $$status -eq 1 ] && grep -q "^equiv: DIFFERENT" $(PROVE_MULTIPLIER)-bad/check.log; then \
		echo "prove-multiplier-bad: the proof failed as it should, with a difference"; \
	else echo "prove-multiplier-bad: expected a difference, got exit $$status"; exit 1; fi

.PHONY: prove-lane prove-lane-bad
PROVE_LANE ?= build/prove-lane
PROVE_LANE_CASE := tests/equiv/lane_release_1_3.json

prove-lane:
	python3 tests/equiv/prove_lane.py --work $(PROVE_LANE) $(PROVE_LANE_CASE)

prove-lane-bad:
	python3 tests/equiv/prove_lane.py --work $(PROVE_LANE)-bad --indexes 1 --depth 8 --expect different \
		--mutate 'operand_b0 <= seed_inverted;' 'operand_b0 <= seed_inverted | 27'"'"'sd2;' $(PROVE_LANE_CASE)

# Proofs that a unit's RTL still equals its release 2.0 starting point (release 1.3), and the
# failure of the same proof on a copy with a fault. A case lives in tests/equiv/NAME/.
RELEASE_PROOFS := walk
RELEASE_PROOFS_BAD := walk_bad
PROVE_RELEASE ?= build/prove-release

prove-release:
	python3 tests/equiv/prove_release.py --work $(PROVE_RELEASE) $(RELEASE_PROOFS)

prove-release-bad:
	python3 tests/equiv/prove_release.py --work $(PROVE_RELEASE)-bad $(RELEASE_PROOFS_BAD)

# Proofs that the resolve banks, the readout and the crossbar equal those of release 1.3 from a reset,
# and the failure of the bank's proof on a broken copy
UNITS_BASE_COMMIT := 0008fc872f1432e6a0323e4cbe9cc6da1c2a5f6b
PROVE_UNITS ?= build/prove-units
.PHONY: prove-units prove-units-bad

prove-units:
	EQUIV_RTL="$(EQUIV_RTL)" bash tests/equiv/prove_units.sh $(UNITS_BASE_COMMIT) $(PROVE_UNITS) good

prove-units-bad:
	EQUIV_RTL="$(EQUIV_RTL)" bash tests/equiv/prove_units.sh $(UNITS_BASE_COMMIT) $(PROVE_UNITS)-bad bad wae_bank

# Constraints and taps before routing, on the placed layout once it exists
EARLY_INPUT := $(if $(wildcard flow/place.tcl),build/place/wae.def,build/synth/wae.v)

early: $(EARLY_INPUT)
	signoff run signoff/wae.toml --early $(EARLY_INPUT) -j $(THREADS) --out build/signoff-early

# Floorplan and scan check on the placed layout, and its failure on a bad copy
# Once the fill stage has run, the check also holds its fill to the keep-out and the outline, and the bad
# run adds a bad copy of the filled layout. Before that (as in CI) the fill is not checked.
FLOORPLAN_CHECK := checks/floorplan_check.py
BAD_FLOORPLAN := tests/cases/floorplan_bad
BAD_FILL := tests/cases/fill_bad
FILLED_DEF := $(wildcard build/fill/wae.def)

check-floorplan: build/place/wae.def
	$(FLOORPLAN_CHECK) build/place/wae.def --floorplan build/floorplan/wae.def $(if $(FILLED_DEF),--filled $(FILLED_DEF))

floorplan-check: check-floorplan

check-floorplan-bad: build/place/wae.def
	@mkdir -p build/floorplan-bad
	@python3 $(BAD_FLOORPLAN)/make_bad_def.py build/place/wae.def build/floorplan-bad/wae.def
	$(if $(FILLED_DEF),@python3 $(BAD_FILL)/make_bad_fill.py $(FILLED_DEF) build/floorplan-bad/wae_filled.def)
	@status=0; $(FLOORPLAN_CHECK) build/floorplan-bad/wae.def --floorplan build/floorplan/wae.def \
		$(if $(FILLED_DEF),--filled build/floorplan-bad/wae_filled.def) > build/floorplan-bad/check.log 2>&1 || status=$$?; \
	cat build/floorplan-bad/check.log; \
	failed=$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' build/floorplan-bad/check.log | sort | xargs); \
	expected=$$(cat $(BAD_FLOORPLAN)/expected_failures.txt $(if $(FILLED_DEF),$(BAD_FILL)/expected_failures.txt) | sort | xargs); \
	if [ $$status -eq 1 ] && [ "$$failed" = "$$expected" ]; then \
		echo "check-floorplan-bad: the check failed as it should, on $$failed"; \
	else \
		echo "check-floorplan-bad: expected exit 1 and failures $$expected, got exit $$status and $$failed"; exit 1; \
	fi

# The floorplan with two pins moved off their stretch must stop and name exactly those two
BAD_PINS := tests/cases/pins_bad

.PHONY: check-pins-bad
check-pins-bad: $(NETLIST)
	@mkdir -p build/pins-bad
	@status=0; NETLIST=$(NETLIST) SDC_FILE=$(TOP_SDC) STAGE_DIR=build/pins-bad THREADS=$(THREADS) \
		LAYOUT_AIM=$(LAYOUT_AIM) PINS_FILE=$(BAD_PINS)/bad_pins.tcl \
		$(call PNR,build/pins-bad/floorplan.log) flow/floorplan.tcl > build/pins-bad/floorplan.out 2>&1 || status=$$?; \
	failed=$$(grep -o "pins off their stretch: .*" build/pins-bad/floorplan.out | head -1 \
		| sed 's/^pins off their stretch: //; s/ ([^)]*)//g; s/,//g' | tr ' ' '\n' | sort | xargs); \
	expected=$$(sort $(BAD_PINS)/expected_failures.txt | xargs); \
	if [ $$status -ne 0 ] && [ "$$failed" = "$$expected" ]; then \
		echo "check-pins-bad: the floorplan stopped as it should, on $$failed"; \
	else \
		tail -5 build/pins-bad/floorplan.out; \
		echo "check-pins-bad: expected a stop on $$expected, got exit $$status and $$failed"; exit 1; \
	fi

# Checks of the project's own on built files, each with a run on a bad input that must fail
# A bad run must exit 1 and fail on exactly the items in the case's expected_failures.txt.
# $(call expect_failures,NAME,COMMAND,LOG,SED_SCRIPT,EXPECTED)
.PHONY: check-scan check-scan-bad check-fourstate check-fourstate-bad check-current check-current-bad current-report
FAILED_ITEMS := s/^FAIL \([^:]*\):.*/\1/p

define expect_failures
	@status=0; $(2) > $(3) 2>&1 || status=$$?; \
	cat $(3); \
	failed=$$(sed -n '$(4)' $(3) | sort | xargs); \
	expected=$$(sort $(5) | xargs); \
	if [ $$status -eq 1 ] && [ "$$failed" = "$$expected" ]; then \
		echo "$(1): the check failed as it should, on $$failed"; \
	else \
		echo "$(1): expected exit 1 and failures on $$expected, got exit $$status and $$failed"; exit 1; \
	fi
endef

# Scan shift through every chain of the routed netlist, or of the placed one before routing
SCAN_STAGE := $(if $(wildcard build/eco/wae.def),eco,$(if $(wildcard build/route/wae.def),route,place))
SCAN_CHECK := checks/scan_shift.py
SCAN_CUT := tests/cases/scan_cut
SCAN_RUN = python3 $(SCAN_CHECK) --chains build/place/chains.rpt --simulator "$(call GATE_SIM,scan_shift_tb)"

build/checks/scan/inputs.sha256: build/$(SCAN_STAGE)/wae.def FORCE
	$(call hash_inputs,build/$(SCAN_STAGE)/wae.def tools/write_netlist.tcl,$(SCAN_STAGE) $(PNR_VERSION))

build/checks/scan/wae.v: build/checks/scan/inputs.sha256
	@echo "check-scan: writing $@ from build/$(SCAN_STAGE)/wae.odb"
	@DB_IN=build/$(SCAN_STAGE)/wae.odb NETLIST_OUT=$@ $(call PNR,$(@D)/netlist.log) tools/write_netlist.tcl \
		> $(@D)/netlist.out 2>&1 || { tail -20 $(@D)/netlist.out; exit 1; }
	@test -s $@

check-scan: build/checks/scan/wae.v
	$(SCAN_RUN) --netlist build/checks/scan/wae.v --work build/checks/scan

check-scan-bad: build/checks/scan/wae.v
	@mkdir -p build/checks/scan-bad
	@python3 $(SCAN_CUT)/make_cut_netlist.py build/checks/scan/wae.v build/place/chains.rpt build/checks/scan-bad/wae.v
	$(call expect_failures,check-scan-bad,$(SCAN_RUN) --netlist build/checks/scan-bad/wae.v --work build/checks/scan-bad,build/checks/scan-bad/check.log,$(FAILED_ITEMS),$(SCAN_CUT)/expected_failures.txt)

# Control outputs known after reset, on the RTL from an unknown start
FOURSTATE_CHECK := checks/fourstate.py
FOURSTATE_BAD := tests/cases/fourstate_bad
FOURSTATE_RUN = python3 $(FOURSTATE_CHECK) --simulator "$(call RTL_SIM,fourstate_tb)"

check-fourstate:
	$(FOURSTATE_RUN) --work build/checks/fourstate $(RTL_FILES)

check-fourstate-bad:
	@python3 $(FOURSTATE_BAD)/make_bad_rtl.py design.json build/checks/fourstate-bad/rtl
	$(call expect_failures,check-fourstate-bad,$(FOURSTATE_RUN) --work build/checks/fourstate-bad $$(cat build/checks/fourstate-bad/rtl/files.txt),build/checks/fourstate-bad/check.log,$(FAILED_ITEMS),$(FOURSTATE_BAD)/expected_failures.txt)

# DC current density of the supply wires and vias against the technology LEF
# CURRENT_REPORT is a sign-off folder with ir/NET.current.csv: by default a run of power and ir
# alone on the routed layout, made here; after a whole sign-off, build/signoff/wae.
CURRENT_CHECK := checks/current_density.py
CURRENT_BAD := tests/cases/current_bad
CURRENT_PARTIAL := build/checks/so-ir
CURRENT_REPORT ?= $(CURRENT_PARTIAL)
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CURRENT_CONFIG := build/checks/signoff/wae.toml

current-report: $(CURRENT_PARTIAL)/report.json

build/checks/signoff/inputs.sha256: $(ROUTED_DEF) build/final/power_sources.toml FORCE
	$(call hash_inputs,signoff/wae.toml signoff/wae.limits.toml $(ROUTED_DEF) build/final/power_sources.toml checks/routed_signoff_config.py,$(shell signoff --version 2>&1))

$(CURRENT_PARTIAL)/report.json: build/checks/signoff/inputs.sha256
	@python3 checks/routed_signoff_config.py signoff/wae.toml $(ROUTED_DEF) $(CURRENT_CONFIG) \
		--sources build/final/power_sources.toml
	@echo "current-report: power and ir on the routed layout, log in build/checks/so-ir.log"
	@signoff run $(CURRENT_CONFIG) --only power,ir -j $(THREADS) --out $(CURRENT_PARTIAL) > build/checks/so-ir.log 2>&1 \
		|| echo "current-report: sign-off exit $$?, which the current check judges by the reports"
	@grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" build/checks/so-ir.log || true
	@test -s $@ || { tail -20 build/checks/so-ir.log; exit 1; }

check-current: $(if $(filter $(CURRENT_PARTIAL),$(CURRENT_REPORT)),$(CURRENT_PARTIAL)/report.json)
	python3 $(CURRENT_CHECK) --lef $(TECH_LEF) $(CURRENT_REPORT)

check-current-bad: $(if $(filter $(CURRENT_PARTIAL),$(CURRENT_REPORT)),$(CURRENT_PARTIAL)/report.json)
	@rm -rf build/checks/current-bad
	@python3 $(CURRENT_BAD)/make_bad_report.py $(CURRENT_REPORT) $(TECH_LEF) build/checks/current-bad
	$(call expect_failures,check-current-bad,python3 $(CURRENT_CHECK) --lef $(TECH_LEF) --def $(CURRENT_REPORT)/layout/final.def build/checks/current-bad,build/checks/current-bad.log,$(FAILED_ITEMS),$(CURRENT_BAD)/expected_failures.txt)

# Sign-off on the sources, as CI runs it
comma := ,
CI_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

signoff-ci:
	signoff run signoff/wae.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff-ci

# Whole sign-off: every stage, then the sign-off command with the project's own checks beside it
# The checks that read only the build run while the command runs, and those that read its report
# after it. A failing own check whose name stands in signoff/pending is open, not failed.
OWN_CHECKS_BUILD := check-floorplan check-floorplan-bad check-congestion check-congestion-bad check-scan check-scan-bad \
	check-fourstate check-fourstate-bad check-antenna-strict check-antenna-strict-bad fill-timing fill-timing-bad \
	metal-density metal-density-bad
OWN_CHECKS_REPORT := check-current check-current-bad views-check views-check-bad sdc-check sdc-check-bad \
	power-split power-split-bad power-idle-bad
OWN_CHECKS := $(OWN_CHECKS_BUILD) $(OWN_CHECKS_REPORT)

define own_checks
for check in $(1); do \
	if $(MAKE) --no-print-directory $$check CURRENT_REPORT=build/signoff/wae; then echo "PASS $$check"; \
	elif grep -q "^$$check " signoff/pending; then echo "OPEN $$check, listed in signoff/pending"; \
	else echo "FAIL $$check"; failed=$$((failed + 1)); fi; \
done
endef

# RECORD=1 renews runs/signoff.csv from this run's figures, to be committed
signoff: finish release-2.3
	@rm -rf build/signoff/wae; mkdir -p build/signoff
	@echo "signoff: sign-off command running, log in build/signoff/wae.log"
	@signoff run signoff/wae.toml $(if $(filter 1,$(RECORD)),--record) -j $(THREADS) --out build/signoff/wae \
		> build/signoff/wae.log 2>&1 & command=$$!; \
	failed=0; $(call own_checks,$(OWN_CHECKS_BUILD)); \
	$(MAKE) --no-print-directory views > build/signoff/views.log 2>&1 || echo "signoff: views failed, see build/signoff/views.log"; \
	verdict=0; wait $$command || verdict=$$?; cat build/signoff/wae.log; \
	$(call own_checks,$(OWN_CHECKS_REPORT)); \
	echo "own checks: $$failed failed"; test $$failed -eq 0 -a $$verdict -eq 0

# Test steps in order; each runs, and a step that cannot run fails
# The unit tests, each unit's own testbench and the four that must catch the mutants the bench misses
.PHONY: unit-tests
UNIT_TESTS := tests/unit/bank/run.sh tests/unit/bank/buffer_hit_miss.sh tests/unit/bank/last_write_miss.sh \
	tests/unit/bank/mutant_kills.sh \
	tests/unit/ctrl/run.sh tests/unit/front/run.sh tests/unit/lane/run.sh tests/unit/readout/run.sh \
	tests/unit/readout/missed_start.sh tests/unit/xbar/run.sh

unit-tests:
	@mkdir -p build; failed=0; for test in $(UNIT_TESTS); do \
		if THREADS=$(THREADS) bash $$test > build/unit-tests.log 2>&1; then echo "PASS $$test"; \
		else tail -20 build/unit-tests.log; echo "FAIL $$test"; failed=$$((failed + 1)); fi; \
	done; \
	echo "unit tests: $$failed failed"; test $$failed -eq 0

TEST_STEPS := signoff-ci bench-more unit-tests synth floorplan check-pins-bad place equiv early check-floorplan check-floorplan-bad

define test_step
echo "=== $(1)"; if $(MAKE) --no-print-directory $(1); then echo "PASS $(1)"; passed=$$((passed + 1)); \
else echo "FAIL $(1)"; failed=$$((failed + 1)); fi;
endef

test:
	@passed=0; failed=0; \
	$(foreach step,$(TEST_STEPS),$(call test_step,$(step))) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Bench in the simulator, one run: make sim TEST=workload
TEST ?= workload

sim:
	@mkdir -p build/sim
	$(SIM) $(RTL_FILES) $(BENCH_FILES) +test=$(TEST) +period_ns=9.708 2>&1 | tee build/sim/$(TEST).log
	@tail -1 build/sim/$(TEST).log | grep -qx "BENCH PASS" || { echo "sim: $(TEST) did not end in BENCH PASS"; exit 1; }

# Bench runs beyond sign-off's twelve, which it caps: the locked bench on the RTL, one run a case
BENCH_MORE := sequence_hang sequence_tie search_lag bank_runs pair_range long_span spread_runs folded_runs

.PHONY: bench-more
bench-more:
	@mkdir -p build/sim; failed=0; for name in $(BENCH_MORE); do \
		if [ ! -f tests/cases/$$name/script.hex ]; then echo "bench-more: tests/cases/$$name has no script"; failed=$$((failed + 1)); continue; fi; \
		$(SIM) $(RTL_FILES) $(BENCH_FILES) +test=$$name +period_ns=9.708 > build/sim/$$name.log 2>&1 || true; \
		if tail -1 build/sim/$$name.log | grep -qx "BENCH PASS"; then echo "PASS bench $$name"; \
		else tail -5 build/sim/$$name.log; echo "FAIL bench $$name"; failed=$$((failed + 1)); fi; \
	done; echo "bench-more: $$failed failed"; test $$failed -eq 0

# Listed misses: cases that the RTL is known to fail, kept until it meets them and outside make test
# Each run binds the line time probe in, so that the log gives every line's time.
BENCH_MISSES := fold_overrun

.PHONY: bench-misses
bench-misses:
	@mkdir -p build/sim; failed=0; for name in $(BENCH_MISSES); do \
		if [ ! -f tests/cases/$$name/script.hex ]; then echo "bench-misses: tests/cases/$$name has no script"; failed=$$((failed + 1)); continue; fi; \
		$(SIM) $(RTL_FILES) $(BENCH_FILES) tests/probe/line_times.sv +test=$$name +period_ns=9.708 > build/sim/$$name.log 2>&1 || true; \
		grep "^line_time_probe:" build/sim/$$name.log || echo "bench-misses: $$name gave no line time"; \
		if tail -1 build/sim/$$name.log | grep -qx "BENCH PASS"; then echo "PASS bench $$name"; \
		else tail -5 build/sim/$$name.log; echo "FAIL bench $$name"; failed=$$((failed + 1)); fi; \
	done; echo "bench-misses: $$failed failed"; test $$failed -eq 0

# Trial metal-only change, never released: the patched RTL copies and their design file
# The committed eco/trial/design.json must equal the one written here from design.json.
TRIAL_PATCH := eco/trial/rtl.patch
TRIAL_DESIGN := eco/trial/design.json
TRIAL_RTL_FILES := $(patsubst rtl/%,build/trial/rtl/%,$(RTL_FILES))
TRIAL_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: trial-rtl trial-test trial-test-released trial-sim trial-synth trial-changed trial-changed-bad
trial-rtl: build/trial/design.json

build/trial/inputs.sha256: FORCE
	$(call hash_inputs,design.json $(RTL_FILES) $(TRIAL_PATCH) $(TRIAL_DESIGN) eco/trial/make_design.py,)

build/trial/design.json: build/trial/inputs.sha256
	@rm -rf build/trial/rtl && mkdir -p build/trial/rtl
	@cp $(RTL_FILES) build/trial/rtl/
	@echo "trial-rtl: applying $(TRIAL_PATCH) to build/trial/rtl"
	@patch -p1 -s -d build/trial --no-backup-if-mismatch < $(TRIAL_PATCH)
	@python3 eco/trial/make_design.py design.json build/trial/rtl $@.new
	@cmp -s $@.new $(TRIAL_DESIGN) || { echo "trial-rtl: $(TRIAL_DESIGN) differs from the file written from design.json"; \
		diff $(TRIAL_DESIGN) $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

# The trial's own testbench on the patched RTL, and once on the released RTL, where it must fail
TRIAL_SIM = $(call RTL_SIM,trial_tb)

trial-test: build/trial/design.json
	TRIAL_SIM="$(TRIAL_SIM)" TRIAL_DESIGN=build/trial/design.json TRIAL_WORK=build/trial/unit \
		bash tests/unit/trial/run.sh

trial-test-released:
	@mkdir -p build/trial/unit-released
	@status=0; TRIAL_SIM="$(TRIAL_SIM)" TRIAL_DESIGN=design.json TRIAL_WORK=build/trial/unit-released \
		bash tests/unit/trial/run.sh > build/trial/unit-released/run.log 2>&1 || status=$$?; \
	cat build/trial/unit-released/run.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL WIDTH reads 0780 after a write of 8780" build/trial/unit-released/run.log \
		&& grep -q "^FAIL [1-9][0-9]* back-face words with CULL = 1" build/trial/unit-released/run.log; then \
		echo "trial-test-released: the test failed as it should on the released RTL"; \
	else echo "trial-test-released: expected exit 1 with the read-back and cull failures, got exit $$status"; exit 1; fi

# The locked bench on the patched RTL, every run
trial-sim: build/trial/design.json
	@mkdir -p build/trial/sim
	@failed=0; for run in $(TRIAL_BENCH_RUNS); do \
		$(SIM) $(TRIAL_RTL_FILES) $(BENCH_FILES) +test=$$run +period_ns=9.708 > build/trial/sim/$$run.log 2>&1 || true; \
		if [ "$$(tail -1 build/trial/sim/$$run.log)" = "BENCH PASS" ]; then echo "PASS $$run"; \
		else echo "FAIL $$run, see build/trial/sim/$$run.log"; failed=$$((failed + 1)); fi; \
	done; \
	echo "trial-sim: $$failed of $(words $(TRIAL_BENCH_RUNS)) runs failed"; test $$failed -eq 0

# Synthesis of the patched RTL, flat as for the release
trial-synth: build/trial/synth/wae.v

# The change's netlist builds each operator as the release's synthesis did, where the operator and what
# it leads to are the same (its choices file), so that its structure follows the release's layout and
# sign-off's equivalence check of the changed layout against it can decide every register
build/trial/synth/inputs.sha256: build/trial/design.json build/synth/wae.v FORCE
	$(call hash_inputs,build/trial/design.json $(TRIAL_RTL_FILES) $(SYNTH_SCRIPT) $(TOP_SDC) /opt/signoff/sdc.tcl build/synth/choices.txt,$(SYNTH_SETTINGS))

build/trial/synth/wae.v: build/trial/synth/inputs.sha256
	@echo "trial-synth: running, log in build/trial/synth/synth.log"
	@rm -rf build/trial/synth/stages
	@$(SYNTH) out=build/trial/synth lanes=$(LANES) sdc=$(TOP_SDC) like=build/synth/choices.txt $(TRIAL_RTL_FILES) > build/trial/synth/synth.log 2>&1 \
		|| { tail -20 build/trial/synth/synth.log; exit 1; }
	@grep "^synthesis:" build/trial/synth/synth.log

# Each changed and new register's data, reset and clock enable in the trial's layout proved equal to
# the trial's flat netlist by SAT, from the same registers, ports and macro pins (every other register
# keeps the release's connections), and the same proof on the released layout, which lacks the change
ECO_PROVE = python3 flow/eco_prove.py --liberty $(ECO_LIB) --changed build/trial/synth/wae.v \
	--registers $(ECO_CHANGED) --names $(ECO_NAMES)
.PHONY: trial-prove trial-prove-bad
trial-prove: build/trial/eco/wae.def build/trial/synth/wae.v
	$(ECO_PROVE) --layout build/trial/eco/wae.def --work build/trial/prove

trial-prove-bad: build/trial/synth/wae.v
	@status=0; $(ECO_PROVE) --layout $(ECO_START) --work build/trial/prove-bad > build/trial/prove-bad.log 2>&1 \
		|| status=$$?; grep -E "^(FAIL|eco_prove)" build/trial/prove-bad.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL g_lane\[0\].u_lane.ready_valid.* D:" build/trial/prove-bad.log; then \
		echo "trial-prove-bad: the proof failed as it should on the released layout"; \
	else echo "trial-prove-bad: expected exit 1 with lane 0's ready_valid failing, got exit $$status"; exit 1; fi

# The trial's feed points, committed for its sign-off's rebuilt check once they are seen to equal the
# release's apart from the title line, since a metal-only change keeps the supply straps
.PHONY: trial-power-sources
trial-power-sources: build/trial/final/power_sources.toml
	@diff <(grep -v "^#" $<) <(grep -v "^#" signoff/power_sources.toml) > /dev/null \
		|| { echo "trial-power-sources: the trial's feed points differ from the release's"; exit 1; }
	@cp $< eco/trial/power_sources.toml
	@echo "trial-power-sources: the release's feed points, written to eco/trial/power_sources.toml"

# The trial's changed and filled layout proved equal to the patched RTL, as make equiv-routed proves
# the release's. The checker pairs registers by name, so the spare flops that hold the new registers
# take those registers' names in a copy of the netlist (eco/name_registers.py; names only).
TRIAL_EQUIV := build/trial/equiv-routed
.PHONY: trial-equiv-routed
trial-equiv-routed: build/trial/fill/wae.odb
	@$(MAKE) --no-print-directory $(TRIAL_EQUIV)/routed.v EQUIV_ROUTED=$(TRIAL_EQUIV) ROUTED_DB=build/trial/fill/wae.odb
	@python3 eco/name_registers.py $(TRIAL_EQUIV)/routed.v $(ECO_NAMES) $(TRIAL_EQUIV)/named.v
	@SCAN=1 EQUIV_BUDGET_S=1800 EQUIV_RESET="rst_n: 0, ring_rst_n: 0" $(EQUIV) $(TRIAL_EQUIV)/named.v build/synth/stages \
		$(TRIAL_EQUIV)/proof $(TRIAL_RTL_FILES)

# The change's netlist for sign-off's equivalence check: the release's netlist with the changed
# registers' cones from the trial's synthesis spliced in (eco/splice_netlist.py), so that every
# unchanged register keeps the release's structure and names, which the check follows. The spliced
# netlist is proved equal to the patched RTL as the release's netlist is (make trial-splice-equiv).
TRIAL_SPLICE := build/trial/splice
.PHONY: trial-splice trial-splice-equiv trial-splice-bad
trial-splice: $(TRIAL_SPLICE)/wae.v

$(TRIAL_SPLICE)/inputs.sha256: build/synth/wae.v build/trial/synth/wae.v FORCE
	$(call hash_inputs,build/synth/wae.v build/trial/synth/wae.v $(ECO_CHANGED) eco/splice_netlist.py flow/eco_patch.py $(ECO_LIB),)

$(TRIAL_SPLICE)/wae.v: $(TRIAL_SPLICE)/inputs.sha256
	@rm -rf $(@D)/proof
	@python3 eco/splice_netlist.py --liberty $(ECO_LIB) --base build/synth/wae.v --changed build/trial/synth/wae.v \
		--registers $(ECO_CHANGED) --out $@.new --report $(@D)/splice.tsv --work $(@D)/proof > $(@D)/splice.log 2>&1 \
		|| { tail -20 $(@D)/splice.log; exit 1; }
	@grep "^splice_netlist:" $(@D)/splice.log | tail -3
	@mv $@.new $@

trial-splice-equiv: $(TRIAL_SPLICE)/wae.v
	@SCAN=0 EQUIV_BUDGET_S=1800 $(EQUIV) $< build/synth/stages $(TRIAL_SPLICE)/equiv $(TRIAL_RTL_FILES)

# Its twin: the first copied gate turned from a NAND3 into a NOR3 must give a difference
trial-splice-bad: $(TRIAL_SPLICE)/wae.v
	@rm -rf $(TRIAL_SPLICE)-bad && mkdir -p $(TRIAL_SPLICE)-bad
	@sed 's/^  sg13g2_nand3_1 eco_splice_0 (/  sg13g2_nor3_1 eco_splice_0 (/' $< > $(TRIAL_SPLICE)-bad/wae.v
	@! cmp -s $< $(TRIAL_SPLICE)-bad/wae.v || { echo "trial-splice-bad: no NAND3 eco_splice_0 to turn"; exit 1; }
	@status=0; SCAN=0 EQUIV_BUDGET_S=1800 $(EQUIV) $(TRIAL_SPLICE)-bad/wae.v build/synth/stages $(TRIAL_SPLICE)-bad/equiv \
		$(TRIAL_RTL_FILES) > $(TRIAL_SPLICE)-bad/check.log 2>&1 || status=$$?; cat $(TRIAL_SPLICE)-bad/check.log; \
	if [ $$status -eq 1 ] && grep -q "^equiv: DIFFERENT" $(TRIAL_SPLICE)-bad/check.log; then \
		echo "trial-splice-bad: the proof failed as it should, with a difference"; \
	else echo "trial-splice-bad: expected a difference, got exit $$status"; exit 1; fi

# Registers and outputs whose fan-in function the trial changes, from both flat netlists,
# against eco/trial/changed.txt; the bad twin turns one NAND2 of the trial netlist into a NOR2
TRIAL_COMPARE = python3 eco/trial/compare_netlists.py --lib $(CELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib))

trial-changed: build/synth/wae.v build/trial/synth/wae.v
	$(TRIAL_COMPARE) build/synth/wae.v build/trial/synth/wae.v --out build/trial/changed.txt
	@diff eco/trial/changed.txt build/trial/changed.txt \
		|| { echo "trial-changed: the changed points differ from eco/trial/changed.txt"; exit 1; }
	@echo "trial-changed: $$(wc -l < eco/trial/changed.txt) registers and outputs, as in eco/trial/changed.txt"

trial-changed-bad: build/synth/wae.v build/trial/synth/wae.v
	@mkdir -p build/trial/changed-bad
	@sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' build/trial/synth/wae.v > build/trial/changed-bad/wae.v
	@status=0; { $(TRIAL_COMPARE) build/synth/wae.v build/trial/changed-bad/wae.v --out build/trial/changed-bad/changed.txt \
		&& diff eco/trial/changed.txt build/trial/changed-bad/changed.txt; } > build/trial/changed-bad/check.log 2>&1 || status=$$?; \
	cat build/trial/changed-bad/check.log; \
	if [ $$status -ne 0 ] && grep -q "^> " build/trial/changed-bad/check.log; then \
		echo "trial-changed-bad: the comparison found the changed gate, as it should"; \
	else echo "trial-changed-bad: expected a point beyond eco/trial/changed.txt, got exit $$status"; exit 1; fi
# Reach of the spare groups on the routed layout: each logic cell's distance to the nearest group
.PHONY: spare-reach
spare-reach: $(ROUTED_DEF)
	@python3 flow/spare_reach.py $(ROUTED_DEF) build/final/spare_reach.tsv

# Metal-only change on the released layout
# The changed RTL is synthesized flat as for the release (the change's netlist, which sign-off compares)
# and once more onto the spare kinds alone, whose cones flow/eco_patch.py maps onto the nearest free
# spares of the routed layout. flow/eco_metal.tcl connects them, reroutes the touched nets and mends
# antenna and hold misses with spares only; fill, extraction and the GDS follow as for the release.
ECO_OUT ?= build/trial
ECO_RTL_FILES ?= $(TRIAL_RTL_FILES)
ECO_RTL_STAMP ?= build/trial/design.json
ECO_CHANGED ?= eco/trial/changed.txt
ECO_NAMES ?= eco/trial/names.tsv
ECO_START := build/eco/wae.def
ECO_KINDS := sg13g2_nand2_1,sg13g2_nor2_1,sg13g2_and2_1,sg13g2_or2_1,sg13g2_xor2_1,sg13g2_xnor2_1,sg13g2_a21oi_1,sg13g2_o21ai_1,sg13g2_a22oi_1,sg13g2_mux2_1,sg13g2_inv_2,sg13g2_buf_4,sg13g2_dfrbpq_*,sg13g2_slgcp_1,sg13g2_tie*
ECO_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_PATCH_RUN = python3 flow/eco_patch.py --liberty $(ECO_LIB) --layout $(ECO_START)
.PHONY: eco-metal eco-metal-bad

eco-metal: $(ECO_OUT)/final/timing.rpt $(ECO_OUT)/final/wae.gds $(ECO_OUT)/final/power_sources.toml $(ECO_OUT)/eco/nets.tsv

# Nets that the change rerouted, new or touched, and those that the router moved besides, with their layers
$(ECO_OUT)/eco/nets.sha256: $(ECO_OUT)/eco/wae.def FORCE
	$(call hash_inputs,$(ECO_START) $(ECO_OUT)/eco/wae.def flow/eco_record.py,)

$(ECO_OUT)/eco/nets.tsv: $(ECO_OUT)/eco/nets.sha256
	@python3 flow/eco_record.py $(ECO_START) $(ECO_OUT)/eco/wae.def $(ECO_OUT)/eco/eco_metal.rpt $@

$(ECO_OUT)/final/feed.sha256: $(ECO_OUT)/fill/wae.def FORCE
	$(call hash_inputs,$(ECO_OUT)/fill/wae.def flow/feed_points.py,)

$(ECO_OUT)/final/power_sources.toml: $(ECO_OUT)/final/feed.sha256
	@python3 flow/feed_points.py $(ECO_OUT)/fill/wae.def $@

$(ECO_OUT)/synth-spare/inputs.sha256: $(ECO_RTL_STAMP) FORCE
	$(call hash_inputs,$(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(TOP_SDC) /opt/signoff/sdc.tcl,$(SYNTH_SETTINGS) $(ECO_KINDS))

$(ECO_OUT)/synth-spare/wae.v: $(ECO_OUT)/synth-spare/inputs.sha256
	@echo "eco-metal: synthesis onto the spare kinds, log in $(@D)/synth.log"
	@rm -rf $(@D)/stages
	@$(SYNTH) out=$(@D) lanes=$(LANES) sdc=$(TOP_SDC) only=$(ECO_KINDS) $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@grep "^synthesis:" $(@D)/synth.log

$(ECO_OUT)/patch/inputs.sha256: $(ECO_OUT)/synth-spare/wae.v $(ECO_START) FORCE
	$(call hash_inputs,$(ECO_OUT)/synth-spare/wae.v $(ECO_START) $(ECO_CHANGED) flow/eco_patch.py $(ECO_LIB),)

$(ECO_OUT)/patch/patch.tcl: $(ECO_OUT)/patch/inputs.sha256
	@echo "eco-metal: mapping the change onto spares, log in $(@D)/patch.log"
	@$(ECO_PATCH_RUN) --changed $(ECO_OUT)/synth-spare/wae.v --registers $(ECO_CHANGED) --patch $@.new \
		--report $(@D)/spares.tsv --names $(@D)/names.tsv --work $(@D)/proof > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	@grep "^eco_patch:" $(@D)/patch.log | tail -3
	@grep -v "^#" $(@D)/names.tsv | cmp -s - $(ECO_NAMES) || { echo "eco-metal: the new registers' spares in \
		$(@D)/names.tsv differ from $(ECO_NAMES), which the change's sign-off configuration names"; exit 1; }
	@mv $@.new $@

# A new register is held by a spare flop under the spare's name, so the constraints' cell lists that
# take the register by its RTL name take the spare too
ECO_SDCS := $(MODE_SDCS:constraints/%=$(ECO_OUT)/constraints/%)
$(ECO_OUT)/constraints/%.sdc: constraints/%.sdc $(ECO_OUT)/patch/patch.tcl flow/eco_sdc.py
	@mkdir -p $(@D)
	@python3 flow/eco_sdc.py $< $(ECO_OUT)/patch/names.tsv $@

$(ECO_OUT)/eco/inputs.sha256: $(ECO_OUT)/patch/patch.tcl $(ECO_START) $(ECO_SDCS) FORCE
	$(call hash_inputs,$(ECO_OUT)/patch/patch.tcl $(ECO_START) $(ECO_SDCS) flow/eco_metal.tcl $(BACKEND_INPUTS),$(FLOW_SETTINGS) threads=$(ROUTE_THREADS))


$(ECO_OUT)/eco/wae.def: export LAYOUT_BACKEND := $(LAYOUT_BACKEND)
$(ECO_OUT)/eco/wae.def: export ECO_PATCH := $(ECO_OUT)/patch/patch.tcl
$(ECO_OUT)/eco/wae.def: THREADS = $(ROUTE_THREADS)
$(ECO_OUT)/eco/wae.def: $(ECO_OUT)/eco/inputs.sha256
	@rm -f $@
	$(call run_script,eco_metal,build/eco/wae.odb,$(ECO_OUT)/constraints/func.sdc)
	@test -s $@ || { echo "eco-metal: flow/eco_metal.tcl wrote no $@"; exit 1; }

$(ECO_OUT)/fill/inputs.sha256: $(ECO_OUT)/eco/wae.def FORCE
	$(call hash_inputs,$(ECO_OUT)/eco/wae.def flow/fill.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(FLOW_INPUTS),$(FLOW_SETTINGS))

$(ECO_OUT)/fill/wae.def: $(ECO_OUT)/fill/inputs.sha256
	@rm -f $@
	$(call run_script,fill,$(ECO_OUT)/eco/wae.odb)
	@test -s $@ || { echo "eco-metal: flow/fill.tcl wrote no $@"; exit 1; }

$(ECO_OUT)/final/inputs.sha256: $(ECO_OUT)/fill/wae.def FORCE
	$(call hash_inputs,$(ECO_OUT)/fill/wae.def $(ECO_SDCS) flow/finish.tcl $(BACKEND_INPUTS),$(FLOW_SETTINGS))

$(ECO_OUT)/final/timing.rpt: export LAYOUT_BACKEND := $(LAYOUT_BACKEND)
$(ECO_OUT)/final/timing.rpt: $(ECO_OUT)/final/inputs.sha256
	@rm -f $@
	$(call run_script,finish,$(ECO_OUT)/fill/wae.odb,$(ECO_OUT)/constraints/func.sdc)
	@test -s $@ || { echo "eco-metal: flow/finish.tcl wrote no $@"; exit 1; }

$(ECO_OUT)/final/gds.sha256: $(ECO_OUT)/fill/wae.def FORCE
	$(call hash_inputs,$(ECO_OUT)/fill/wae.def flow/merge_gds.py $(KLAYOUT_TECH) $(LAYOUT_LEFS) $(LAYOUT_GDS),$(shell klayout -v 2>&1))

$(ECO_OUT)/final/wae.gds: $(ECO_OUT)/final/gds.sha256
	@echo "eco-metal: merging $@, log in $(@D)/merge_gds.log"
	@rm -f $@
	@klayout -b -r flow/merge_gds.py -rd def=$(ECO_OUT)/fill/wae.def -rd gds=$@ -rd lyt=$(KLAYOUT_TECH) \
		-rd lefs="$(LAYOUT_LEFS)" -rd cells="$(LAYOUT_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		> $(@D)/merge_gds.log 2>&1 || { tail -20 $(@D)/merge_gds.log; exit 1; }
	@test -s $@

# The mapping must stop with a plain message on a change it cannot make in metal: a netlist with kinds
# that no spare group holds (the flat netlist), spares out of reach (a reach of 1 um, 2 um for flops), and a reused net
# that its proof refutes with no second mapping allowed (the trial's first mapping reuses one such net)
ECO_BAD := $(ECO_OUT)/patch-bad
eco-metal-bad: $(ECO_OUT)/synth-spare/wae.v
	@mkdir -p $(ECO_BAD)
	@failed=0; for case in "kinds|$(ECO_OUT)/synth/wae.v|300|8|which no spare group holds" \
		"reach|$(ECO_OUT)/synth-spare/wae.v|1|8|no free spare .* within [12] um of" \
		"proof|$(ECO_OUT)/synth-spare/wae.v|300|1|reused nets still differ after 1 mappings"; do \
		IFS='|' read name netlist reach rounds pattern <<< "$$case"; \
		status=0; $(ECO_PATCH_RUN) --changed $$netlist --registers $(ECO_CHANGED) --reach $$reach --rounds $$rounds \
			--patch $(ECO_BAD)/$$name.tcl --report $(ECO_BAD)/$$name.tsv --work $(ECO_BAD)/$$name-proof > $(ECO_BAD)/$$name.log 2>&1 || status=$$?; \
		if [ $$status -eq 1 ] && grep -q "^eco_patch: STOP .*$$pattern" $(ECO_BAD)/$$name.log; then \
			echo "eco-metal-bad: $$name: $$(grep STOP $(ECO_BAD)/$$name.log)"; \
		else echo "eco-metal-bad: $$name: expected exit 1 and a stop on /$$pattern/, got exit $$status"; \
			tail -3 $(ECO_BAD)/$$name.log; failed=1; fi; \
	done; test $$failed -eq 0 && echo "eco-metal-bad: the mapping stopped as it should on every bad input"

# Released layouts, each rebuilt from its release commit in a folder of its own, so that a
# released block stays buildable as the head moves on (release 2.3 is the start of the frozen comparison)
RELEASE_1_1_COMMIT := 360e19a7aa7101fdef73f1dca47ab6b47f055382
RELEASE_1_2_COMMIT := cb3053c104511cdb594a9001baebbd1174d6d65e
RELEASE_1_3_COMMIT := b1a5e6205fc6e147cefde145bc2f8dffe59e14d3
RELEASE_2_0_COMMIT := 874d8452e5b8397b776533b2876a52804ec6f282
RELEASE_2_1_COMMIT := 460111d0f561f924433e533799d71a6ad3475835
RELEASE_2_2_COMMIT := 44133c3389ac92e607e997be45fff4448632e587
RELEASE_2_3_COMMIT := 5bde25bf249713bcfe425542fad2e1f62035009e

define release_target
.PHONY: release-$(1)
release-$(1):
	@rm -rf build/release-$(1)/src
	@mkdir -p build/release-$(1)/src build/release-$(1)/build
	git archive $(2) | tar -x -C build/release-$(1)/src
	@ln -sfn ../build build/release-$(1)/src/build
	$$(MAKE) -C build/release-$(1)/src finish THREADS=$$(THREADS) ROUTE_THREADS=$$(ROUTE_THREADS)
	@echo "release $(1): layout in build/release-$(1)/build/fill/wae.def"
endef
$(eval $(call release_target,1.1,$(RELEASE_1_1_COMMIT)))
$(eval $(call release_target,1.2,$(RELEASE_1_2_COMMIT)))
$(eval $(call release_target,1.3,$(RELEASE_1_3_COMMIT)))
$(eval $(call release_target,2.0,$(RELEASE_2_0_COMMIT)))
$(eval $(call release_target,2.1,$(RELEASE_2_1_COMMIT)))
$(eval $(call release_target,2.2,$(RELEASE_2_2_COMMIT)))
$(eval $(call release_target,2.3,$(RELEASE_2_3_COMMIT)))

# Murphi models and the model's own checks, outside CI
.PHONY: model-accuracy model-selftest
model: build/model/commit.log build/model/bank.log

build/model/commit.log: model/murphi/commit.m
	@mkdir -p $(@D)
	rumur --threads $(THREADS) --output build/model/commit.c $<
	cc -O2 -mcx16 -o build/model/commit build/model/commit.c -lpthread
	timeout 300 ./build/model/commit > $@.partial 2>&1 || { tail -20 $@.partial; exit 1; }
	@grep -q "No error found" $@.partial || { tail -20 $@.partial; exit 1; }
	@mv $@.partial $@
	@echo "model: commit handshake passes"

build/model/bank.log: model/murphi/bank.m model/murphi/check_bank.sh
	@mkdir -p $(@D)
	sh model/murphi/check_bank.sh build/model/bank > $@.partial 2>&1 || { cat $@.partial; exit 1; }
	@mv $@.partial $@
	@tail -1 $@

model-accuracy:
	python3 model/wae_model.py --accuracy

model-selftest:
	python3 model/wae_model.py --selftest

# Test cases from the model
cases:
	python3 model/gen_cases.py

clean:
	rm -rf build/synth build/synth-hier build/floorplan build/place build/equiv build/model build/sim \
		build/signoff-ci build/signoff-early build/floorplan-bad build/cts build/groute build/route build/eco build/final \
		build/congestion-bad

FORCE:

# Power by class, unit and register group of a signed-off layout, with its idle power
POWER_SIGNOFF ?= build/signoff/wae
power-record:
	checks/power_record.sh $(POWER_SIGNOFF) build/power-record

# Idle power on a sign-off folder whose power table was cut short, which must stop before the build
POWER_IDLE_BAD := tests/cases/power_idle_bad
POWER_IDLE_BAD_WORK := build/checks/power-idle-bad
.PHONY: power-idle-bad

power-idle-bad:
	@rm -rf $(POWER_IDLE_BAD_WORK)
	@python3 $(POWER_IDLE_BAD)/make_bad_signoff.py $(POWER_SIGNOFF) $(POWER_IDLE_BAD_WORK)/signoff
	$(call expect_failures,power-idle-bad,checks/power_idle.sh $(POWER_IDLE_BAD_WORK)/signoff $(POWER_IDLE_BAD_WORK)/idle,$(POWER_IDLE_BAD_WORK)/check.log,s/^power_idle: FAIL \([^:]*\):.*/\1/p,$(POWER_IDLE_BAD)/expected_failures.txt)

# Power split of the sign-off's workload, then with synthetic spare groups, on which it must pass,
# and with one spare flop's prefix dropped, on which it must stop at a register of the design on no clock
POWER_SPLIT := checks/power_split.py
POWER_SPLIT_BAD := tests/cases/power_split_bad
POWER_SPLIT_WORK := build/checks/power-split
.PHONY: power-split power-split-bad

power-split:
	@# The connectivity dump is kept only within one run, so that a new layout never meets an old dump
	@rm -rf $(POWER_SPLIT_WORK)
	python3 $(POWER_SPLIT) $(POWER_SIGNOFF) --out $(POWER_SPLIT_WORK)/workload

power-split-bad: power-split
	@python3 $(POWER_SPLIT_BAD)/make_bad_power.py $(POWER_SPLIT_WORK)/workload/nets.tsv $(POWER_SIGNOFF)/power/instances.tsv \
		$(POWER_SPLIT_WORK)
	python3 $(POWER_SPLIT) $(POWER_SIGNOFF) --nets $(POWER_SPLIT_WORK)/spares/nets.tsv \
		--power $(POWER_SPLIT_WORK)/spares/instances.tsv --out $(POWER_SPLIT_WORK)/spares | grep -E "spare|total"
	$(call expect_failures,power-split-bad,python3 $(POWER_SPLIT) $(POWER_SIGNOFF) --nets $(POWER_SPLIT_WORK)/bad/nets.tsv --power $(POWER_SPLIT_WORK)/bad/instances.tsv --out $(POWER_SPLIT_WORK)/bad,$(POWER_SPLIT_WORK)/bad.log,s/^power_split: FAIL \([^,]*\)$(comma).*/\1/p,$(POWER_SPLIT_BAD)/expected_failures.txt)

# Standard-cell area by unit and class on the floorplan's count, the cells that the later stages add,
# and each register group's width and placed setup slack. AREA_BUILD is a built tree (synth, floorplan
# to eco) and AREA_HIER a synthesis that kept the hierarchy.
AREA_BUILD ?= build
AREA_HIER ?= build/synth-hier
AREA_OUT ?= build/area-split
AREA_STAGES := floorplan=floorplan/wae_scan.odb place=place/wae_gp.odb stitch=place/wae.odb cts=cts/wae.odb \
	groute=groute/wae_gr.odb route=route/wae.odb eco=eco/wae.odb
AREA_SPLIT = python3 checks/area_split.py $(AREA_BUILD)/synth/wae.v --floorplan-report $(AREA_BUILD)/floorplan/floorplan.rpt \
	--out $(AREA_OUT) --hierarchy $(AREA_HIER) \
	--cells $(foreach item,$(AREA_STAGES),$(firstword $(subst =, ,$(item)))=$(AREA_OUT)/cells/$(firstword $(subst =, ,$(item))).tsv) \
	--slack signoff=$(AREA_OUT)/slack_corners.tsv placement=$(AREA_OUT)/slack_placement.tsv
AREA_BAD := $(AREA_OUT)-bad

.PHONY: area-split area-split-bad
area-split:
	@mkdir -p $(AREA_OUT)/cells
	@for item in $(AREA_STAGES); do stage=$${item%%=*}; layout=$(AREA_BUILD)/$${item#*=}; \
		echo "area-split: cells of $$layout"; \
		AREA_LAYOUT=$$layout AREA_CELLS=$(AREA_OUT)/cells/$$stage.tsv $(call PNR,$(AREA_OUT)/cells/$$stage.log) \
			checks/area_cells.tcl > $(AREA_OUT)/cells/$$stage.out 2>&1 || { tail -5 $(AREA_OUT)/cells/$$stage.out; exit 1; }; \
	done
	@for view in corners placement; do echo "area-split: register slack on the placed layout, $$view view"; \
		DB_IN=$(AREA_BUILD)/place/wae.odb SDC_FILE=$(TOP_SDC) STAGE_DIR=$(AREA_OUT) THREADS=$(THREADS) \
		LAYOUT_AIM=$(LAYOUT_AIM) LAYOUT_BACKEND=$(LAYOUT_BACKEND) SLACK_VIEW=$$view SLACK_TABLE=$(AREA_OUT)/slack_$$view.tsv \
		$(call PNR,$(AREA_OUT)/slack_$$view.log) checks/register_slack.tcl > $(AREA_OUT)/slack_$$view.out 2>&1 \
			|| { tail -5 $(AREA_OUT)/slack_$$view.out; exit 1; }; \
		grep "^register_slack:" $(AREA_OUT)/slack_$$view.out; \
	done
	$(AREA_SPLIT) | tee $(AREA_OUT)/split.log

# Each bad input must stop the split with its own message; the cut cell list needs area-split first
area-split-bad:
	@rm -rf $(AREA_BAD) && mkdir -p $(AREA_BAD)
	@lines=$$(wc -l < $(AREA_BUILD)/synth/wae.v); head -n $$((lines / 2)) $(AREA_BUILD)/synth/wae.v > $(AREA_BAD)/cut.v
	@sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nand2_1 + /' $(AREA_BUILD)/synth/wae.v > $(AREA_BAD)/unparsed.v
	@sed 's/^cell_area_um2 .*/cell_area_um2            1450168.0/' $(AREA_BUILD)/floorplan/floorplan.rpt > $(AREA_BAD)/floorplan.rpt
	@head -n 1000 $(AREA_OUT)/cells/eco.tsv > $(AREA_BAD)/eco.tsv
	@failed=0; for case in "cut|$(AREA_BAD)/cut.v|ends inside a module, the netlist is cut short" \
		"unparsed|$(AREA_BAD)/unparsed.v|unparsed line: sg13g2_nand2_1 \+" \
		"total|--floorplan-report $(AREA_BAD)/floorplan.rpt|floorplan count 1450471.3 um2, expected 1450168.0 um2" \
		"cells|--cells floorplan=$(AREA_OUT)/cells/floorplan.tsv eco=$(AREA_BAD)/eco.tsv|eco.tsv: no END line"; do \
		name=$${case%%|*}; rest=$${case#*|}; input=$${rest%%|*}; pattern=$${rest#*|}; \
		netlist=$(AREA_BUILD)/synth/wae.v; options="--floorplan-report $(AREA_BUILD)/floorplan/floorplan.rpt"; \
		case $$name in cut|unparsed) netlist=$$input;; *) options="$$input";; esac; \
		status=0; python3 checks/area_split.py $$netlist $$options --out $(AREA_BAD)/$$name > $(AREA_BAD)/$$name.log 2>&1 || status=$$?; \
		if [ $$status -eq 1 ] && grep -Eq "FAIL .*$$pattern" $(AREA_BAD)/$$name.log; then \
			echo "area-split-bad: $$name: $$(grep FAIL $(AREA_BAD)/$$name.log)"; \
		else echo "area-split-bad: $$name: expected exit 1 and /$$pattern/, got exit $$status"; tail -3 $(AREA_BAD)/$$name.log; failed=1; fi; \
	done; test $$failed -eq 0 && echo "area-split-bad: the split failed as it should on every bad input"
