include tools/tools.mk

THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
STAMP := $(PYTHON) scripts/stamp.py

LANE := rast_lane
TOP := lorcha_rast
LEVELS := $(LANE) $(TOP)

LANE_DESIGN := designs/$(LANE).json
TOP_DESIGN := design.json
LANE_RTL := $(shell $(PYTHON) scripts/design_files.py $(LANE_DESIGN) rtl)
TOP_RTL := $(shell $(PYTHON) scripts/design_files.py $(TOP_DESIGN) rtl)

# each stage's scripts; settings.tcl and the shared procedures are read by every stage
COMMON_SCRIPTS := flow/settings.tcl flow/outline.tcl flow/cells.tcl flow/scan.tcl
FLOORPLAN_SCRIPTS := $(COMMON_SCRIPTS) flow/floorplan.tcl flow/lane_floorplan.tcl flow/lane_grid.tcl \
	flow/top_floorplan.tcl flow/top_grid.tcl
PLACE_SCRIPTS := $(COMMON_SCRIPTS) flow/place.tcl
CTS_SCRIPTS := $(COMMON_SCRIPTS) flow/cts.tcl flow/clock_trunk.tcl flow/design_rules.tcl flow/flat_outputs.tcl
ROUTE_SCRIPTS := $(COMMON_SCRIPTS) flow/route.tcl flow/design_rules.tcl flow/flat_outputs.tcl
ECO_SCRIPTS := $(COMMON_SCRIPTS) flow/eco_ports.tcl
FINAL_SCRIPTS := $(COMMON_SCRIPTS) flow/final.tcl
ABSTRACT_SCRIPTS := $(COMMON_SCRIPTS) flow/abstract.tcl

# views of the routed lane, which the top reads in place of the lane's RTL
LANE_VIEWS := build/$(LANE)/$(LANE).lef build/$(LANE)/$(LANE)_ss.lib build/$(LANE)/$(LANE)_tt.lib build/$(LANE)/$(LANE)_ff.lib
LANE_SYNTH_VIEW := build/$(LANE)/synth_view.lib

.PHONY: all ci ci-steps synth floorplan place cts route final abstract flat congestion check check-route bench coverage mutants signoff-early signoff \
	four-state scan-shift images headroom headroom-kit kit equiv equiv-$(LANE) equiv-$(TOP) kit-eco kit-eco-$(LANE) kit-eco-$(TOP) kit-eco-views kit-eco-top-views flat-kit signoff-kit-eco top-abstract handoff handoff-kit model-test render-probe clean lane-synth-view counts check-bumps bumps \
	$(foreach level,$(LEVELS),$(foreach step,synth floorplan place cts route final check check-final check-route signoff-early signoff,$(step)-$(level))) eco-$(TOP) \
	check-final scan-shift-final check-final-kit scan-shift-final-kit test-final-checks

all: final

# Steps run one at a time, each with THREADS threads, and the top's floorplan
# needs the lane's views in place before the top is synthesized against them.
.NOTPARALLEL:

# synthesis
synth: synth-$(LANE) synth-$(TOP)

build/%/rtl.f: FORCE
	@mkdir -p $(dir $@)
	@$(PYTHON) scripts/design_files.py $(if $(filter $(LANE),$*),$(LANE_DESIGN),$(TOP_DESIGN)) rtl > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

synth-$(LANE): build/$(LANE)/rtl.f
	$(STAMP) build/$(LANE)/synth.stamp --out build/$(LANE)/synth.v \
		--in build/$(LANE)/rtl.f $(addprefix --in ,$(LANE_RTL)) --in constraints/$(LANE).sdc --in constraints/grade.tcl --in tools/synth.tcl \
		-- $(call synthesize,$(LANE),build/$(LANE)/rtl.f,constraints/$(LANE).sdc,build/$(LANE),$(LANE_MACROS),)
	$(PYTHON) scripts/cell_counts.py build/$(LANE)/synth.v --level $(LANE) | tee build/$(LANE)/unit_cells.rpt

lane-synth-view: synth-$(LANE)
	$(STAMP) build/$(LANE)/synth_view.stamp --out $(LANE_SYNTH_VIEW) \
		--in build/$(LANE)/synth.v --in constraints/$(LANE).sdc --in rtl/rast_pkg.sv --in tools/lane_view.tcl \
		-- $(call lane_view,build/$(LANE)/synth.v,$(LANE_SYNTH_VIEW))

# The top is synthesized against the slow view of the routed lane, so the
# lane is built through routing first. The view from the lane's synthesized
# netlist (lane-synth-view) serves trials that start the top early.
synth-$(TOP): build/$(TOP)/rtl.f abstract
	$(STAMP) build/$(TOP)/synth.stamp --out build/$(TOP)/synth.v \
		--in build/$(TOP)/rtl.f $(addprefix --in ,$(TOP_RTL)) --in constraints/$(TOP).sdc --in constraints/grade.tcl --in tools/synth.tcl \
		--in build/$(LANE)/$(LANE)_ss.lib \
		-- $(call synthesize,$(TOP),build/$(TOP)/rtl.f,constraints/$(TOP).sdc,build/$(TOP),$(TOP_MACROS),build/$(LANE)/$(LANE)_ss.lib)
	$(PYTHON) scripts/cell_counts.py build/$(TOP)/synth.v --level $(TOP) --block $(LANE)=$$(awk '/^standard cells:/ {print $$3}' build/$(LANE)/unit_cells.rpt) \
		| tee build/$(TOP)/unit_cells.rpt

counts:
	@cat build/$(LANE)/unit_cells.rpt build/$(TOP)/unit_cells.rpt

# layout
# The lane goes first, through routing, because the top places the routed
# lane's abstract and times it by the routed lane's views.
floorplan: floorplan-$(LANE) floorplan-$(TOP)
place: place-$(LANE) place-$(TOP)
cts: cts-$(LANE) cts-$(TOP)
route: route-$(LANE) route-$(TOP)
final: final-$(LANE) final-$(TOP)
abstract: build/$(LANE)/abstract.stamp

# $(call stage,LEVEL,NAME,INPUT STAGE,OUTPUT STAGE,SCRIPTS,EXTRA INPUTS,EXTRA OUTPUTS)
define stage
	$$(STAMP) build/$(1)/$(2).stamp --out build/$(4).odb --out build/$(4).def $(7) \
		--in build/$(3) --in constraints/$(1).sdc --in constraints/grade.tcl --in rtl/rast_pkg.sv $$(addprefix --in ,$(5)) \
		$(if $(filter $(TOP),$(1)),$$(addprefix --in ,$$(LANE_VIEWS))) $(6) \
		-- $$(call route,$(1),flow/$(2).tcl)
endef

define physical_steps
floorplan-$(1): $(if $(filter $(TOP),$(1)),abstract) synth-$(1)
$(call stage,$(1),floorplan,$(1)/synth.v,$(1)/2_floorplan,$$(FLOORPLAN_SCRIPTS))

place-$(1): floorplan-$(1)
$(call stage,$(1),place,$(1)/2_floorplan.odb,$(1)/3_place,$$(PLACE_SCRIPTS))

cts-$(1): place-$(1)
$(call stage,$(1),cts,$(1)/3_place.odb,$(1)/4_cts,$$(CTS_SCRIPTS))

# The route stage stops before detailed routing when the global routes
# overflow or miss timing by far, and fails then. Its routed figures are held
# to signoff/pending by check-route.
route-$(1): cts-$(1)
$(call stage,$(1),route,$(1)/4_cts.odb,$(1)/5_route,$$(ROUTE_SCRIPTS),,--out build/$(1)/5_route.spef)

# The top's final layout comes from its ECO stage on the routed database.
final-$(1): $(if $(filter $(TOP),$(1)),eco-$(1),route-$(1))
$(call stage,$(1),final,$(1)/$(if $(filter $(TOP),$(1)),5_eco,5_route).odb,$(1)/6_final,$$(FINAL_SCRIPTS),$(if $(filter $(TOP),$(1)),--in build/$(LANE)/6_final.gds),--out build/$(1)/6_final.gds --out build/$(1)/6_final.v)

check-$(1):
	env LEVEL=$(1) BUILD_DIR=build/$(1) $$(PYTHON) scripts/check_floorplan.py

check-final-$(1):
	env LEVEL=$(1) BUILD_DIR=build/$(1) $$(PYTHON) scripts/check_floorplan.py --stage final

check-route-$(1):
	$$(PYTHON) scripts/check_route.py $(1) build/$(1)/reports/route.txt signoff/pending
	$(if $(filter $(TOP),$(1)),$$(PYTHON) scripts/check_route.py $(1) build/$(1)/reports/eco.txt signoff/pending --stage eco)

# Early sign-off judges the placed DEF where placement has run, else the
# synthesized netlist.
signoff-early-$(1):
	target=$$$$(test -f build/$(1)/3_place.def && echo build/$(1)/3_place.def || echo build/$(1)/synth.v); \
	$$(SIGNOFF) run -j $(THREADS) signoff/$(1).toml --early $$$$target

signoff-$(1): final-$(1) $(if $(filter $(LANE),$(1)),abstract)
	$$(SIGNOFF) run -j $(THREADS) signoff/$(1).toml $(SIGNOFF_RECORD)
endef
$(foreach level,$(LEVELS),$(eval $(call physical_steps,$(level))))

# ECO on the routed top: delay buffers give every input path the hold margin
# that flat timing of both levels needs (flow/eco_ports.tcl), and only the
# nets that it changed are routed again.
define eco_step
eco-$(TOP): route-$(TOP)
$(call stage,$(TOP),eco_ports,$(TOP)/5_route.odb,$(TOP)/5_eco,$$(ECO_SCRIPTS),--in build/$(TOP)/5_route.spef,--out build/$(TOP)/5_eco.spef)
endef
$(eval $(call eco_step))

# One session for each corner, since a view written with several corners
# loaded takes the slow clock-to-output at every corner.
build/$(LANE)/abstract.stamp: final-$(LANE)
	$(STAMP) $@ $(addprefix --out ,$(LANE_VIEWS)) \
		--in build/$(LANE)/6_final.odb --in constraints/$(LANE).sdc --in constraints/grade.tcl --in rtl/rast_pkg.sv $(addprefix --in ,$(ABSTRACT_SCRIPTS)) \
		-- sh -c 'for corner in ss tt ff; do CORNER=$$corner $(call route,$(LANE),flow/abstract.tcl,_$$corner) || exit 1; done'

# The top's views for chip integration, written the same way against the
# lanes' views.
TOP_VIEWS := build/$(TOP)/$(TOP).lef build/$(TOP)/$(TOP)_ss.lib build/$(TOP)/$(TOP)_tt.lib build/$(TOP)/$(TOP)_ff.lib
top-abstract: final-$(TOP) abstract
	$(STAMP) build/$(TOP)/abstract.stamp $(addprefix --out ,$(TOP_VIEWS)) \
		--in build/$(TOP)/6_final.odb --in constraints/$(TOP).sdc --in constraints/grade.tcl --in rtl/rast_pkg.sv $(addprefix --in ,$(ABSTRACT_SCRIPTS)) \
		$(addprefix --in ,$(LANE_VIEWS)) \
		-- sh -c 'for corner in ss tt ff; do CORNER=$$corner $(call route,$(TOP),flow/abstract.tcl,_$$corner) || exit 1; done'

# hand-off views of both levels in one folder
# $(call collect_views,SOURCE,DESTINATION[,KIT[,GRADE]]) gathers them from SOURCE/LEVEL.
define collect_views
	rm -rf $(2)
	mkdir -p $(2)/gds $(2)/lef $(2)/lib $(2)/netlist $(2)/spef $(2)/sdc
	for level in $(LEVELS); do \
		cp $(1)/$$level/6_final.gds $(2)/gds/$$level.gds && \
		cp $(1)/$$level/$$level.lef $(2)/lef/ && \
		cp $(1)/$$level/$${level}_ss.lib $(1)/$$level/$${level}_tt.lib $(1)/$$level/$${level}_ff.lib $(2)/lib/ && \
		cp $(1)/$$level/6_final.v $(2)/netlist/$$level.v && \
		for corner in ss tt ff; do \
			cp $(1)/$$level/6_final_$$corner.spef $(2)/spef/$${level}_$$corner.spef || exit 1; \
		done && \
		cp constraints/$$level.sdc $(2)/sdc/ && \
		for mode in func shift; do \
			env LEVEL=$$level BUILD_DIR=$(1)/$$level LANE_BUILD_DIR=$(1)/$(LANE) SDC_MODE=$$mode SDC_OUT=$(2)/sdc/$${level}_$$mode.sdc GRADE=$(4) \
				THREADS=$(THREADS) FLOW_HOME=$(or $(3),$(FLOW_HOME)) $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit \
				-log $(2)/sdc/$${level}_$$mode.log flow/mode_sdc.tcl || exit 1; \
			rm $(2)/sdc/$${level}_$$mode.log; \
		done || exit 1; \
	done
	cd $(2) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
endef

HANDOFF := build/handoff
handoff: top-abstract
	$(call collect_views,build,$(HANDOFF))

# flat timing of the top with its lanes, on the final layouts of both levels
flat: final
	env FLAT_STAGE=6_final THREADS=$(THREADS) $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit \
		-log build/$(TOP)/flat_timing.log scripts/flat_timing.tcl

# The top's global route at the tree stage, by layer, region and class of net,
# with a picture of its overflowed gcell edges over the floorplan.
congestion: cts-$(TOP)
	env LEVEL=$(TOP) BUILD_DIR=build/$(TOP) THREADS=$(THREADS) $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit \
		-log build/$(TOP)/congestion.log scripts/congestion.tcl
	$(PYTHON) scripts/congestion.py build/$(TOP)/reports/congestion_global_route.rpt \
		build/$(TOP)/reports/congestion_layout.txt build/$(TOP)/congestion.log > build/$(TOP)/reports/congestion.txt
	$(PYTHON) scripts/congestion_map.py build/$(TOP)/reports/congestion_global_route.rpt \
		build/$(TOP)/reports/congestion_layout.txt build/$(TOP)/congestion_map.png

# Design-rule headroom of both levels' final layouts at SS in both modes: the
# worst nets against their slew, capacitance and fanout limits, and how many
# stand within 5% and 10% of them; headroom-kit reads the updated levels. It
# reads each level's SS extraction, which the steps that write the timing
# views also write.
# $(call headroom,LEVEL,BUILD_DIR,LANE_BUILD_DIR,FLOW_HOME[,GRADE])
headroom = env LEVEL=$(1) BUILD_DIR=$(2) LANE_BUILD_DIR=$(3) THREADS=$(THREADS) FLOW_HOME=$(4) GRADE=$(5) \
	HEADROOM_DB=$(2)/6_final.odb HEADROOM_PARASITICS=$(2)/6_final_ss.spef HEADROOM_OUT=$(2)/reports/headroom.txt \
	$(ROUTER) -no_init -no_splash -threads $(THREADS) -exit -log $(2)/headroom.log scripts/headroom.tcl

headroom: top-abstract
	$(call headroom,$(LANE),build/$(LANE),build/$(LANE),$(FLOW_HOME))
	$(call headroom,$(TOP),build/$(TOP),build/$(LANE),$(FLOW_HOME))
	@grep -h "design-rule headroom\|nets_with_limit" build/$(LANE)/reports/headroom.txt build/$(TOP)/reports/headroom.txt

headroom-kit: kit-eco kit-eco-top-views
	$(call headroom,$(LANE),build/eco/$(LANE),build/eco/$(LANE),$(KIT_HOME))
	$(call headroom,$(TOP),build/eco/$(TOP),build/eco/$(LANE),$(KIT_HOME))
	@grep -h "design-rule headroom\|nets_with_limit" build/eco/$(LANE)/reports/headroom.txt build/eco/$(TOP)/reports/headroom.txt

# checks
check: $(foreach level,$(LEVELS),check-$(level)) check-bumps
check-route: $(foreach level,$(LEVELS),check-route-$(level))

# The final layouts are held to the same floorplan and scan targets as the
# placed ones: their routed wires to the keep-out and the layers, and the
# chains as the second stitch, repair, routing and the ECOs left them.
# Both levels are checked side by side, each into its reports folder, and
# either failure fails the step.
# $(call check_final,BUILD,FLOW_HOME)
check_final = status=0; jobs=; \
	for level in $(LEVELS); do \
		mkdir -p $(1)/$$level/reports; \
		env LEVEL=$$level BUILD_DIR=$(1)/$$level FLOW_HOME=$(2) $(PYTHON) scripts/check_floorplan.py --stage final \
			> $(1)/$$level/reports/check_final.txt 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	cat $(foreach level,$(LEVELS),$(1)/$(level)/reports/check_final.txt); exit $$status

check-final:
	$(call check_final,build,$(FLOW_HOME))

check-final-kit:
	$(call check_final,build/eco,$(KIT_HOME))

# The top's supply sources stand under the bumps on its M9 straps. The list in
# signoff/ must follow the placed die, and make bumps writes it anew.
check-bumps:
	$(PYTHON) scripts/bump_sources.py build/$(TOP)/3_place.def --check signoff/$(TOP).bumps.toml

bumps:
	$(PYTHON) scripts/bump_sources.py build/$(TOP)/3_place.def --write signoff/$(TOP).bumps.toml

# Partial runs keep their own folders, since a run empties its folder and the
# top's whole run reads the lane's from build/signoff/rast_lane.
bench:
	$(SIGNOFF) run -j $(CHECK_JOBS) signoff/$(TOP).toml --only lock,design,bench --out build/signoff/$(TOP).bench
	$(SIGNOFF) run -j $(CHECK_JOBS) signoff/$(LANE).toml --only lock,design,bench --out build/signoff/$(LANE).bench

mutants:
	$(SIGNOFF) run -j $(CHECK_JOBS) signoff/$(TOP).toml --only mutants --out build/signoff/$(TOP).mutants
	$(SIGNOFF) run -j $(CHECK_JOBS) signoff/$(LANE).toml --only mutants --out build/signoff/$(LANE).mutants

# The RTL is frozen, so coverage runs on every change.
coverage:
	$(SIGNOFF) run -j $(CHECK_JOBS) signoff/$(TOP).toml --only coverage --out build/signoff/$(TOP).coverage
	$(SIGNOFF) run -j $(CHECK_JOBS) signoff/$(LANE).toml --only coverage --out build/signoff/$(LANE).coverage

model-test:
	$(PYTHON) -m pytest -q model/

# Bands of one lane, or of every lane, near the render budget at each sizing
# parameter, through the top's testbench; each set's summary.txt under
# build/probes lists the decider's wait cycles of every probe.
render-probe:
	env SIMULATOR=$(SIMULATOR) THREADS=4 tools/render_probe.sh queue budget2 budget3 budget4 lanes4

# Miters of the top's surviving mutants against the RTL under the input rules
# of the specification. An undecided proof or a missing tool fails.
.PHONY: formal
formal:
	$(PYTHON) formal/run.py -j 4

# late kit update
# The updated kit is derived into build/kit from the installed one. The ECO
# works on copies of the closed levels in build/eco: it swaps every banned
# cell, repairs on the new RC and routes again only the nets that changed.
# The top's ECO reads the updated lane's views, so the lane goes first.
KIT_HOME := $(CURDIR)/build/kit
KIT_FILES := $(KIT_HOME)/banned_cells.txt $(KIT_HOME)/replacements.tsv \
	$(KIT_HOME)/platforms/asap7/setRC.tcl $(KIT_HOME)/platforms/asap7/rcx_patterns.rules
SWAP_SCRIPTS := $(COMMON_SCRIPTS) flow/eco_swap.tcl flow/design_rules.tcl
KIT_LANE_VIEWS := build/eco/$(LANE)/$(LANE).lef build/eco/$(LANE)/$(LANE)_ss.lib build/eco/$(LANE)/$(LANE)_tt.lib \
	build/eco/$(LANE)/$(LANE)_ff.lib

kit:
	$(PYTHON) scripts/derive_kit.py --platform $(PLATFORM_DIR) --out $(KIT_HOME)

# $(call in_kit,LEVEL,SCRIPT[,LOG_SUFFIX]) runs a stage on a level's copy with the updated kit
in_kit = env LEVEL=$(1) BUILD_DIR=build/eco/$(1) LANE_BUILD_DIR=build/eco/$(LANE) THREADS=$(THREADS) FLOW_HOME=$(KIT_HOME) \
	ECO_START=build/$(1)/6_final.odb ECO_BASE_PLATFORM=$(PLATFORM_DIR) FINAL_SOURCE=build/eco/$(1)/6_eco.odb \
	$(ROUTER) -no_init -no_splash -threads $(THREADS) -exit -log build/eco/$(1)/$(basename $(notdir $(2)))$(3).log $(2)

define kit_eco
kit-eco-$(1): kit final-$(1) $(if $(filter $(TOP),$(1)),kit-eco-views)
	mkdir -p build/eco/$(1)
	$$(STAMP) build/eco/$(1)/swap.stamp --out build/eco/$(1)/6_eco.odb --out build/eco/$(1)/6_eco.def --out build/eco/$(1)/6_eco.v \
		--in build/$(1)/6_final.odb --in constraints/$(1).sdc --in constraints/grade.tcl --in rtl/rast_pkg.sv $$(addprefix --in ,$$(SWAP_SCRIPTS) $$(KIT_FILES)) \
		$(if $(filter $(TOP),$(1)),$$(addprefix --in ,$$(KIT_LANE_VIEWS))) \
		-- $$(call in_kit,$(1),flow/eco_swap.tcl)
	$$(STAMP) build/eco/$(1)/final.stamp --out build/eco/$(1)/6_final.odb --out build/eco/$(1)/6_final.def \
		--out build/eco/$(1)/6_final.v --out build/eco/$(1)/6_final.gds \
		--in build/eco/$(1)/6_eco.odb $$(addprefix --in ,$$(FINAL_SCRIPTS)) $(if $(filter $(TOP),$(1)),--in build/eco/$(LANE)/6_final.gds) \
		-- $$(call in_kit,$(1),flow/final.tcl)
endef
$(foreach level,$(LEVELS),$(eval $(call kit_eco,$(level))))

# the updated lane's LEF and timing views, one session a corner
kit-eco-views: kit-eco-$(LANE)
	$(STAMP) build/eco/$(LANE)/abstract.stamp $(addprefix --out ,$(KIT_LANE_VIEWS)) \
		--in build/eco/$(LANE)/6_final.odb --in constraints/$(LANE).sdc --in constraints/grade.tcl --in rtl/rast_pkg.sv \
		$(addprefix --in ,$(ABSTRACT_SCRIPTS) $(KIT_FILES)) \
		-- sh -c 'for corner in ss tt ff; do CORNER=$$corner $(call in_kit,$(LANE),flow/abstract.tcl,_$$corner) || exit 1; done'

# the updated top's views, and the hand-off views of both updated levels
KIT_TOP_VIEWS := build/eco/$(TOP)/$(TOP).lef build/eco/$(TOP)/$(TOP)_ss.lib build/eco/$(TOP)/$(TOP)_tt.lib \
	build/eco/$(TOP)/$(TOP)_ff.lib
kit-eco-top-views: kit-eco-$(TOP)
	$(STAMP) build/eco/$(TOP)/abstract.stamp $(addprefix --out ,$(KIT_TOP_VIEWS)) \
		--in build/eco/$(TOP)/6_final.odb --in constraints/$(TOP).sdc --in constraints/grade.tcl --in rtl/rast_pkg.sv \
		$(addprefix --in ,$(ABSTRACT_SCRIPTS) $(KIT_FILES) $(KIT_LANE_VIEWS)) \
		-- sh -c 'for corner in ss tt ff; do CORNER=$$corner $(call in_kit,$(TOP),flow/abstract.tcl,_$$corner) || exit 1; done'

handoff-kit: kit-eco kit-eco-top-views
	$(call collect_views,build/eco,build/handoff_kit,$(KIT_HOME))

# both levels updated, with no banned cell left, zero slack at least on the
# flow's own extraction, each netlist proved equal to the RTL, and flat timing
kit-eco: kit-eco-$(LANE) kit-eco-views kit-eco-$(TOP)
	$(PYTHON) scripts/check_banned.py $(KIT_HOME)/banned_cells.txt build/eco/$(LANE)/6_final.def build/eco/$(TOP)/6_final.def
	$(PYTHON) scripts/check_route.py $(LANE) build/eco/$(LANE)/reports/eco_repair.txt signoff/pending --stage kit --no-reserve
	$(PYTHON) scripts/check_route.py $(TOP) build/eco/$(TOP)/reports/eco_repair.txt signoff/pending --stage kit --no-reserve
	for level in $(LEVELS); do \
		env SYNTHESIS=$(SYNTHESIS) EQUIVALENCE=$(EQUIVALENCE) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
			tools/equiv.sh $$level --netlist build/eco/$$level/6_final.v --out build/equiv/$${level}_kit || exit 1; \
	done
	$(MAKE) --no-print-directory flat-kit

# flat timing of the updated top with its updated lanes, on the updated kit
flat-kit:
	env FLOW_HOME=$(KIT_HOME) FLAT_STAGE=6_final FLAT_PREFIX=flat_kit TOP_BUILD_DIR=build/eco/$(TOP) \
		LANE_BUILD_DIR=build/eco/$(LANE) THREADS=$(THREADS) $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit \
		-log build/eco/$(TOP)/flat_timing.log scripts/flat_timing.tcl

# the whole sign-off of both updated levels, lane first
signoff-kit-eco: kit-eco
	$(SIGNOFF) run -j $(THREADS) eco/$(LANE).toml $(SIGNOFF_RECORD)
	$(SIGNOFF) run -j $(THREADS) eco/$(TOP).toml $(SIGNOFF_RECORD)

# 1.5 GHz speed grade
# Both levels again at the period that constraints/grades.toml gives the
# grade, from the same RTL, on the updated kit from synthesis on (KIT_HOME,
# whose banned cells no step uses), in GRADE_BUILD with a folder for each
# level as in build/. The grade's levels are signed off as rast_lane_1500 and
# lorcha_rast_1500, and their outline, ports, pin shapes and pin order are
# held to the 1.4 GHz levels' final layouts. Nothing here touches build/LEVEL.
GRADE := 1500
GRADE_BUILD := build/g$(GRADE)
GRADE_INPUTS := constraints/grade.tcl constraints/grades.toml tools/repair_hook.tcl $(KIT_FILES)
GRADE_LANE_VIEWS := $(addprefix $(GRADE_BUILD)/$(LANE)/,$(LANE).lef $(LANE)_ss.lib $(LANE)_tt.lib $(LANE)_ff.lib)
GRADE_TOP_VIEWS := $(addprefix $(GRADE_BUILD)/$(TOP)/,$(TOP).lef $(TOP)_ss.lib $(TOP)_tt.lib $(TOP)_ff.lib)

.PHONY: grade-designs grade-flow images-$(GRADE) abstract-$(GRADE) top-abstract-$(GRADE) flat-$(GRADE) equiv-$(GRADE) check-$(GRADE) \
	check-route-$(GRADE) check-banned-$(GRADE) headroom-$(GRADE) four-state-$(GRADE) scan-shift-$(GRADE) signoff-early-$(GRADE) \
	handoff-$(GRADE) signoff-$(GRADE) check-final-$(GRADE) scan-shift-final-$(GRADE) test-final-checks-$(GRADE) \
	$(foreach level,$(LEVELS),$(foreach step,synth floorplan place cts route final check check-route signoff-early signoff,$(step)-$(level)_$(GRADE))) \
	$(foreach level,$(LEVELS),eco-$(level)_$(GRADE)) outputs-$(TOP)_$(GRADE)

# the grade's design descriptions must be as scripts/grade_designs.py writes them
grade-designs:
	$(PYTHON) scripts/grade_designs.py --check

grade-flow: final-$(LANE)_$(GRADE) abstract-$(GRADE) final-$(TOP)_$(GRADE)

$(GRADE_BUILD)/$(LANE)/rtl.f $(GRADE_BUILD)/$(TOP)/rtl.f: FORCE
	@mkdir -p $(dir $@)
	@$(PYTHON) scripts/design_files.py $(if $(findstring /$(LANE)/,$@),$(LANE_DESIGN),$(TOP_DESIGN)) rtl > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

synth-$(LANE)_$(GRADE): $(GRADE_BUILD)/$(LANE)/rtl.f grade-designs kit
	$(STAMP) $(GRADE_BUILD)/$(LANE)/synth.stamp --out $(GRADE_BUILD)/$(LANE)/synth.v \
		--in $(GRADE_BUILD)/$(LANE)/rtl.f $(addprefix --in ,$(LANE_RTL)) --in constraints/$(LANE).sdc --in tools/synth.tcl \
		$(addprefix --in ,$(GRADE_INPUTS)) \
		-- $(call grade_synthesize,$(LANE),$(GRADE_BUILD)/$(LANE)/rtl.f,constraints/$(LANE).sdc,$(GRADE_BUILD)/$(LANE),$(LANE_MACROS),)
	$(PYTHON) scripts/cell_counts.py $(GRADE_BUILD)/$(LANE)/synth.v --level $(LANE) | tee $(GRADE_BUILD)/$(LANE)/unit_cells.rpt

# The grade's top is synthesized against the slow view of the grade's routed lane.
synth-$(TOP)_$(GRADE): $(GRADE_BUILD)/$(TOP)/rtl.f abstract-$(GRADE) grade-designs kit
	$(STAMP) $(GRADE_BUILD)/$(TOP)/synth.stamp --out $(GRADE_BUILD)/$(TOP)/synth.v \
		--in $(GRADE_BUILD)/$(TOP)/rtl.f $(addprefix --in ,$(TOP_RTL)) --in constraints/$(TOP).sdc --in tools/synth.tcl \
		$(addprefix --in ,$(GRADE_INPUTS)) --in $(GRADE_BUILD)/$(LANE)/$(LANE)_ss.lib \
		-- $(call grade_synthesize,$(TOP),$(GRADE_BUILD)/$(TOP)/rtl.f,constraints/$(TOP).sdc,$(GRADE_BUILD)/$(TOP),$(TOP_MACROS),$(GRADE_BUILD)/$(LANE)/$(LANE)_ss.lib)
	$(PYTHON) scripts/cell_counts.py $(GRADE_BUILD)/$(TOP)/synth.v --level $(TOP) --block $(LANE)=$$(awk '/^standard cells:/ {print $$3}' $(GRADE_BUILD)/$(LANE)/unit_cells.rpt) \
		| tee $(GRADE_BUILD)/$(TOP)/unit_cells.rpt

# $(call grade_stage,LEVEL,NAME,INPUT STAGE,OUTPUT STAGE,SCRIPTS,EXTRA INPUTS,EXTRA OUTPUTS[,ENVIRONMENT])
define grade_stage
	$$(STAMP) $(GRADE_BUILD)/$(1)/$(2).stamp --out $(GRADE_BUILD)/$(4).odb --out $(GRADE_BUILD)/$(4).def $(7) \
		--in $(GRADE_BUILD)/$(3) --in constraints/$(1).sdc --in rtl/rast_pkg.sv $$(addprefix --in ,$(5) $$(GRADE_INPUTS)) \
		$(if $(filter $(TOP),$(1)),$$(addprefix --in ,$$(GRADE_LANE_VIEWS))) $(6) \
		-- $(if $(8),env $(8)) $$(call grade_route,$(1),flow/$(2).tcl)
endef

define grade_steps
floorplan-$(1)_$(GRADE): $(if $(filter $(TOP),$(1)),abstract-$(GRADE)) synth-$(1)_$(GRADE)
$(call grade_stage,$(1),floorplan,$(1)/synth.v,$(1)/2_floorplan,$$(FLOORPLAN_SCRIPTS))

place-$(1)_$(GRADE): floorplan-$(1)_$(GRADE)
$(call grade_stage,$(1),place,$(1)/2_floorplan.odb,$(1)/3_place,$$(PLACE_SCRIPTS))

cts-$(1)_$(GRADE): place-$(1)_$(GRADE)
$(call grade_stage,$(1),cts,$(1)/3_place.odb,$(1)/4_cts,$$(CTS_SCRIPTS))

route-$(1)_$(GRADE): cts-$(1)_$(GRADE)
$(call grade_stage,$(1),route,$(1)/4_cts.odb,$(1)/5_route,$$(ROUTE_SCRIPTS),,--out $(GRADE_BUILD)/$(1)/5_route.spef)

# Both of the grade's levels end with the ECO stage, so the final stage is
# given its database by name.
final-$(1)_$(GRADE): $(if $(filter $(TOP),$(1)),outputs,eco)-$(1)_$(GRADE)
$(call grade_stage,$(1),final,$(1)/$(if $(filter $(TOP),$(1)),5_outputs,5_eco).odb,$(1)/6_final,$$(FINAL_SCRIPTS),$(if $(filter $(TOP),$(1)),--in $(GRADE_BUILD)/$(LANE)/6_final.gds),--out $(GRADE_BUILD)/$(1)/6_final.gds --out $(GRADE_BUILD)/$(1)/6_final.v,FINAL_SOURCE=$(GRADE_BUILD)/$(1)/$(if $(filter $(TOP),$(1)),5_outputs,5_eco).odb)

check-$(1)_$(GRADE):
	env LEVEL=$(1) BUILD_DIR=$(GRADE_BUILD)/$(1) FLOW_HOME=$(KIT_HOME) $$(PYTHON) scripts/check_floorplan.py

check-route-$(1)_$(GRADE):
	$$(PYTHON) scripts/check_route.py $(1)_$(GRADE) $(GRADE_BUILD)/$(1)/reports/eco.txt signoff/pending --stage eco

signoff-early-$(1)_$(GRADE):
	target=$$$$(test -f $(GRADE_BUILD)/$(1)/3_place.def && echo $(GRADE_BUILD)/$(1)/3_place.def || echo $(GRADE_BUILD)/$(1)/synth.v); \
	$$(SIGNOFF) run -j $(THREADS) signoff/$(1)_$(GRADE).toml --early $$$$target

# The frozen check compares with the 1.4 GHz level's final layout, which is built first.
signoff-$(1)_$(GRADE): final-$(1)_$(GRADE) final-$(1) $(if $(filter $(LANE),$(1)),abstract-$(GRADE),top-abstract-$(GRADE))
	$$(SIGNOFF) run -j $(THREADS) signoff/$(1)_$(GRADE).toml $(SIGNOFF_RECORD)
endef
$(foreach level,$(LEVELS),$(eval $(call grade_steps,$(level))))

# The grade's lane takes the input ports' ECO too (flow/eco_ports.tcl).
define grade_eco_step
eco-$(1)_$(GRADE): route-$(1)_$(GRADE)
$(call grade_stage,$(1),eco_ports,$(1)/5_route.odb,$(1)/5_eco,$$(ECO_SCRIPTS),--in $(GRADE_BUILD)/$(1)/5_route.spef,--out $(GRADE_BUILD)/$(1)/5_eco.spef)
endef
$(foreach level,$(LEVELS),$(eval $(call grade_eco_step,$(level))))

# The grade's top then mends its drive-code outputs against flat timing's
# reference measured on its routed database, by threshold swaps alone
# (flow/eco_outputs.tcl).
OUTPUT_ECO_SCRIPTS := $(COMMON_SCRIPTS) flow/eco_outputs.tcl flow/flat_outputs.tcl scripts/flat_timing.tcl
define grade_output_step
outputs-$(TOP)_$(GRADE): eco-$(TOP)_$(GRADE) final-$(LANE)_$(GRADE)
$(call grade_stage,$(TOP),eco_outputs,$(TOP)/5_eco.odb,$(TOP)/5_outputs,$$(OUTPUT_ECO_SCRIPTS),--in $(GRADE_BUILD)/$(TOP)/5_eco.spef --in $(GRADE_BUILD)/$(LANE)/6_final.odb)
endef
$(eval $(call grade_output_step))

# the grade's lane views, and the top's, one session a corner
abstract-$(GRADE): final-$(LANE)_$(GRADE)
	$(STAMP) $(GRADE_BUILD)/$(LANE)/abstract.stamp $(addprefix --out ,$(GRADE_LANE_VIEWS)) \
		--in $(GRADE_BUILD)/$(LANE)/6_final.odb --in constraints/$(LANE).sdc --in rtl/rast_pkg.sv \
		$(addprefix --in ,$(ABSTRACT_SCRIPTS) $(GRADE_INPUTS)) \
		-- sh -c 'for corner in ss tt ff; do CORNER=$$corner $(call grade_route,$(LANE),flow/abstract.tcl,_$$corner) || exit 1; done'

top-abstract-$(GRADE): final-$(TOP)_$(GRADE) abstract-$(GRADE)
	$(STAMP) $(GRADE_BUILD)/$(TOP)/abstract.stamp $(addprefix --out ,$(GRADE_TOP_VIEWS)) \
		--in $(GRADE_BUILD)/$(TOP)/6_final.odb --in constraints/$(TOP).sdc --in rtl/rast_pkg.sv \
		$(addprefix --in ,$(ABSTRACT_SCRIPTS) $(GRADE_INPUTS) $(GRADE_LANE_VIEWS)) \
		-- sh -c 'for corner in ss tt ff; do CORNER=$$corner $(call grade_route,$(TOP),flow/abstract.tcl,_$$corner) || exit 1; done'

# flat timing of the grade's top with its lanes, at the grade's period
flat-$(GRADE): grade-flow
	env FLOW_HOME=$(KIT_HOME) GRADE=$(GRADE) FLAT_STAGE=6_final FLAT_PREFIX=flat_$(GRADE) TOP_BUILD_DIR=$(GRADE_BUILD)/$(TOP) \
		LANE_BUILD_DIR=$(GRADE_BUILD)/$(LANE) THREADS=$(THREADS) $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit \
		-log $(GRADE_BUILD)/$(TOP)/flat_timing.log scripts/flat_timing.tcl

# each level's final netlist proved equal to the RTL, scan held off
equiv-$(GRADE): grade-flow
	for level in $(LEVELS); do \
		env SYNTHESIS=$(SYNTHESIS) EQUIVALENCE=$(EQUIVALENCE) PLATFORM_DIR=$(KIT_HOME)/platforms/asap7 THREADS=$(THREADS) \
			tools/equiv.sh $$level --build $(GRADE_BUILD)/$$level --out build/equiv/$${level}_$(GRADE) || exit 1; \
	done

# no banned cell at either level
check-banned-$(GRADE): grade-flow
	$(PYTHON) scripts/check_banned.py $(KIT_HOME)/banned_cells.txt $(GRADE_BUILD)/$(LANE)/6_final.def $(GRADE_BUILD)/$(TOP)/6_final.def

check-$(GRADE): check-$(LANE)_$(GRADE) check-$(TOP)_$(GRADE)
	$(PYTHON) scripts/bump_sources.py $(GRADE_BUILD)/$(TOP)/3_place.def --check signoff/$(TOP).bumps.toml

check-route-$(GRADE): check-route-$(LANE)_$(GRADE) check-route-$(TOP)_$(GRADE)

check-final-$(GRADE):
	$(call check_final,$(GRADE_BUILD),$(KIT_HOME))

signoff-early-$(GRADE): signoff-early-$(LANE)_$(GRADE) signoff-early-$(TOP)_$(GRADE)

headroom-$(GRADE): top-abstract-$(GRADE)
	$(call headroom,$(LANE),$(GRADE_BUILD)/$(LANE),$(GRADE_BUILD)/$(LANE),$(KIT_HOME),$(GRADE))
	$(call headroom,$(TOP),$(GRADE_BUILD)/$(TOP),$(GRADE_BUILD)/$(LANE),$(KIT_HOME),$(GRADE))
	@grep -h "design-rule headroom\|nets_with_limit" $(GRADE_BUILD)/$(LANE)/reports/headroom.txt $(GRADE_BUILD)/$(TOP)/reports/headroom.txt

# four-state reset simulation on the grade's synthesized netlists, and scan
# shift through every chain of its placed levels
four-state-$(GRADE): grade-flow
	env SIMULATOR=$(SIMULATOR) THREADS=3 TOP_NETLIST=$(GRADE_BUILD)/$(TOP)/synth.v LANE_NETLIST=$(GRADE_BUILD)/$(LANE)/synth.v \
		tools/four_state.sh --netlist --seed 1 --out $(GRADE_BUILD)/checks/four_state

scan-shift-$(GRADE): grade-flow
	env SIMULATOR=$(SIMULATOR) ROUTER=$(ROUTER) THREADS=3 FLOW_HOME=$(KIT_HOME) $(PYTHON) tools/scan_shift.py $(LANE) --build $(GRADE_BUILD)
	env SIMULATOR=$(SIMULATOR) ROUTER=$(ROUTER) THREADS=3 FLOW_HOME=$(KIT_HOME) $(PYTHON) tools/scan_shift.py $(TOP) --build $(GRADE_BUILD)

scan-shift-final-$(GRADE):
	$(call scan_shift_final,$(GRADE_BUILD),$(KIT_HOME))

test-final-checks-$(GRADE):
	env SIMULATOR=$(SIMULATOR) ROUTER=$(ROUTER) THREADS=3 FLOW_HOME=$(KIT_HOME) $(PYTHON) tests/final_faults.py --build $(GRADE_BUILD)

handoff-$(GRADE): top-abstract-$(GRADE)
	$(call collect_views,$(GRADE_BUILD),build/handoff_$(GRADE),$(KIT_HOME),$(GRADE))

# the grade's whole sign-off, lane first, and the project's own checks
signoff-$(GRADE): signoff-$(LANE)_$(GRADE) signoff-$(TOP)_$(GRADE) flat-$(GRADE) check-banned-$(GRADE) four-state-$(GRADE) \
	scan-shift-$(GRADE) scan-shift-final-$(GRADE) check-$(GRADE) check-final-$(GRADE) check-route-$(GRADE) headroom-$(GRADE)

# pictures of the final layouts, small enough for the run records
images:
	for level in $(LEVELS); do \
		env QT_QPA_PLATFORM=offscreen LEVEL=$$level BUILD_DIR=build/$$level STAGE=6_final IMAGE_RESOLUTION=0.5 \
			openroad -exit -no_init -no_splash -threads $(THREADS) scripts/layout_image.tcl || exit 1; \
	done

images-$(GRADE):
	for level in $(LEVELS); do \
		env QT_QPA_PLATFORM=offscreen LEVEL=$$level BUILD_DIR=$(GRADE_BUILD)/$$level LANE_BUILD_DIR=$(GRADE_BUILD)/$(LANE) \
			STAGE=6_final IMAGE_RESOLUTION=0.5 openroad -exit -no_init -no_splash -threads $(THREADS) scripts/layout_image.tcl || exit 1; \
	done

# equivalence of each level's final netlist with its RTL, scan held off
equiv: equiv-$(LANE) equiv-$(TOP)

equiv-$(LANE): final-$(LANE)
	env SYNTHESIS=$(SYNTHESIS) EQUIVALENCE=$(EQUIVALENCE) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/equiv.sh $(LANE)

equiv-$(TOP): final-$(TOP)
	env SYNTHESIS=$(SYNTHESIS) EQUIVALENCE=$(EQUIVALENCE) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/equiv.sh $(TOP)

# project checks that the sign-off command does not make
# The four-state run starts from unknown registers on the RTL and on the
# synthesized netlists; the scan run shifts through every chain of the placed levels.
four-state:
	env SIMULATOR=$(SIMULATOR) THREADS=3 tools/four_state.sh --seed 1
	env SIMULATOR=$(SIMULATOR) THREADS=3 tools/four_state.sh --netlist --seed 1

scan-shift:
	env SIMULATOR=$(SIMULATOR) ROUTER=$(ROUTER) THREADS=3 $(PYTHON) tools/scan_shift.py $(LANE)
	env SIMULATOR=$(SIMULATOR) ROUTER=$(ROUTER) THREADS=3 $(PYTHON) tools/scan_shift.py $(TOP)

# the shift through every chain of each final database, traced from it, both
# levels side by side
# $(call scan_shift_final,BUILD,FLOW_HOME)
scan_shift_final = status=0; jobs=; \
	for level in $(LEVELS); do \
		mkdir -p $(1)/checks/scan_final/$$level; \
		env SIMULATOR=$(SIMULATOR) ROUTER=$(ROUTER) THREADS=3 FLOW_HOME=$(2) $(PYTHON) tools/scan_shift.py $$level --stage final \
			--build $(1) > $(1)/checks/scan_final/$$level/scan_shift.txt 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	cat $(foreach level,$(LEVELS),$(1)/checks/scan_final/$(level)/scan_shift.txt); exit $$status

scan-shift-final:
	$(call scan_shift_final,build,$(FLOW_HOME))

scan-shift-final-kit:
	$(call scan_shift_final,build/eco,$(KIT_HOME))

# Faults planted in copies of the final DEFs and the lane's final netlist: a
# chain cut, a chain ended on a synchronizer's first stage, a wire, a patch
# and a cell in the keep-out, wires above the level's layers, a flop that does
# not shift, a word that cannot be read and a missing file. Each must fail
# the final check or the scan shift.
test-final-checks:
	env SIMULATOR=$(SIMULATOR) ROUTER=$(ROUTER) THREADS=3 $(PYTHON) tests/final_faults.py --build build

signoff-early: $(foreach level,$(LEVELS),signoff-early-$(level))

# the whole sign-off of both levels, lane first, the project's own checks and
# design-rule headroom, the whole sign-off of both levels after the kit
# update and the project's checks of their final layouts, and then the 1.5 GHz
# grade's; SIGNOFF_RECORD=--record adds each verdict to runs/signoff.csv
signoff: signoff-$(LANE) signoff-$(TOP) flat four-state scan-shift scan-shift-final check check-final check-route headroom \
	headroom-kit signoff-kit-eco check-final-kit scan-shift-final-kit test-final-checks signoff-$(GRADE)

# continuous integration
# Every step runs and is timed, and a failure in any of them fails the whole.
# The flow runs level by level through detailed routing. Once a layout step of
# a level fails, that level's later layout steps and every step of the top,
# which needs the routed lane, are skipped and counted as failed.
FLOW_STEPS = $(foreach level,$(LEVELS),$(addsuffix -$(level),synth floorplan place cts route $(if $(filter $(TOP),$(level)),eco) final) $(if $(filter $(LANE),$(level)),abstract))
CI_CHECK_STEPS = bench coverage mutants model-test
CI_FLOW_STEPS = $(FLOW_STEPS) equiv-$(TOP) equiv-$(LANE) check-route headroom flat four-state scan-shift scan-shift-final formal \
	signoff-early check check-final handoff kit-eco headroom-kit check-final-kit scan-shift-final-kit
# The grade has the 1.4 GHz design's RTL and bench, so the source checks above
# serve it too; its flow runs as a third list beside the other two.
GRADE_FLOW_STEPS = $(foreach level,$(LEVELS),$(addsuffix -$(level)_$(GRADE),synth floorplan place cts route eco $(if $(filter $(TOP),$(level)),outputs) final) $(if $(filter $(LANE),$(level)),abstract-$(GRADE)))
CI_GRADE_STEPS = grade-designs $(GRADE_FLOW_STEPS) equiv-$(GRADE) check-route-$(GRADE) check-banned-$(GRADE) flat-$(GRADE) \
	signoff-early-$(GRADE) check-$(GRADE) check-final-$(GRADE) scan-shift-final-$(GRADE) test-final-checks-$(GRADE)

# The source checks, mutants the longest, run beside the flow on cores of
# their own. Each list runs step by step, and writes its own record.
CHECK_JOBS ?= $(THREADS)
CI_CHECK_JOBS = 6

ci:
	@mkdir -p build; rm -f build/ci_checks.txt build/ci_flow.txt build/ci_grade.txt; \
	$(MAKE) --no-print-directory ci-steps CI_RUN="$(CI_CHECK_STEPS)" CI_RECORD=build/ci_checks.txt CHECK_JOBS=$(CI_CHECK_JOBS) \
		> build/ci_checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory ci-steps CI_RUN="$(CI_GRADE_STEPS)" CI_RECORD=build/ci_grade.txt \
		> build/ci_grade.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory ci-steps CI_RUN="$(CI_FLOW_STEPS)" CI_RECORD=build/ci_flow.txt; flow=$$?; \
	wait $$checks; checks=$$?; \
	wait $$grade; grade=$$?; \
	echo; echo "source checks, beside the flow:"; cat build/ci_checks.log; \
	echo; echo "1.5 GHz grade, beside the flow:"; tail -40 build/ci_grade.log; \
	echo; echo "ci steps (step, result, seconds):"; cat build/ci_checks.txt build/ci_flow.txt build/ci_grade.txt | tee build/ci_steps.txt; \
	test $$checks -eq 0 -a $$flow -eq 0 -a $$grade -eq 0 || { echo "ci: failed"; exit 1; }

ci-steps:
	@: > $(CI_RECORD); failed=; blocked=; \
	for step in $(CI_RUN); do \
		start=$$(date +%s); \
		level=$$(echo $$step | sed -n 's/^[a-z]*-\(\($(LANE)\|$(TOP)\)\(_$(GRADE)\)\{0,1\}\)$$/\1/p'); \
		test "$$step" = abstract && level=$(LANE); \
		test "$$step" = abstract-$(GRADE) && level=$(LANE)_$(GRADE); \
		skip=; \
		if test -n "$$level"; then case " $$blocked " in *" $$level "*) skip=1;; esac; fi; \
		if test -n "$$skip"; then result=skipped; failed="$$failed $$step"; \
		elif $(MAKE) --no-print-directory $$step; then result=pass; \
		else \
			result=FAIL; failed="$$failed $$step"; \
			test -n "$$level" && blocked="$$blocked $$level"; \
			test "$$level" = $(LANE) && blocked="$$blocked $(TOP)"; \
			test "$$level" = $(LANE)_$(GRADE) && blocked="$$blocked $(TOP)_$(GRADE)"; \
		fi; \
		echo "$$step $$result $$(( $$(date +%s) - start )) s" >> $(CI_RECORD); \
	done; \
	test -z "$$failed" || { echo "ci: failed:$$failed"; exit 1; }

clean:
	rm -rf $(addprefix build/,$(LEVELS) signoff)

FORCE:
