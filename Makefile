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

FLOW_SCRIPTS = $(wildcard flow/*.tcl)
FLOORPLAN_SCRIPT := flow/floorplan.tcl
PLACE_SCRIPT := flow/place.tcl
ABSTRACT_SCRIPT := flow/abstract.tcl

# views of the placed lane, which the top reads in place of the lane's RTL
LANE_VIEWS := build/$(LANE)/$(LANE).lef build/$(LANE)/$(LANE)_ss.lib build/$(LANE)/$(LANE)_tt.lib build/$(LANE)/$(LANE)_ff.lib
LANE_SYNTH_VIEW := build/$(LANE)/synth_view.lib

.PHONY: all ci synth floorplan place abstract check bench mutants signoff-early signoff model-test clean \
	$(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) check-$(level) signoff-early-$(level) signoff-$(level)) \
	lane-synth-view counts check-bumps bumps

all: place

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
		--in build/$(LANE)/rtl.f $(addprefix --in ,$(LANE_RTL)) --in constraints/$(LANE).sdc --in tools/synth.tcl \
		-- $(call synthesize,$(LANE),build/$(LANE)/rtl.f,constraints/$(LANE).sdc,build/$(LANE),$(LANE_MACROS),)
	$(PYTHON) scripts/cell_counts.py build/$(LANE)/synth.v --level $(LANE) | tee build/$(LANE)/unit_cells.rpt

lane-synth-view: synth-$(LANE)
	$(STAMP) build/$(LANE)/synth_view.stamp --out $(LANE_SYNTH_VIEW) \
		--in build/$(LANE)/synth.v --in constraints/$(LANE).sdc --in rtl/rast_pkg.sv --in tools/lane_view.tcl \
		-- $(call lane_view,build/$(LANE)/synth.v,$(LANE_SYNTH_VIEW))

# The top takes the lane's slow view of the placed lane where it exists, else
# the one written from the lane's synthesized netlist.
synth-$(TOP): build/$(TOP)/rtl.f lane-synth-view
	lane_lib=$$(test -f build/$(LANE)/$(LANE)_ss.lib && echo build/$(LANE)/$(LANE)_ss.lib || echo $(LANE_SYNTH_VIEW)); \
	$(STAMP) build/$(TOP)/synth.stamp --out build/$(TOP)/synth.v \
		--in build/$(TOP)/rtl.f $(addprefix --in ,$(TOP_RTL)) --in constraints/$(TOP).sdc --in tools/synth.tcl --in $$lane_lib \
		-- $(call synthesize,$(TOP),build/$(TOP)/rtl.f,constraints/$(TOP).sdc,build/$(TOP),$(TOP_MACROS),$$lane_lib)
	$(PYTHON) scripts/cell_counts.py build/$(TOP)/synth.v --level $(TOP) --block $(LANE)=$$(awk '/^standard cells:/ {print $$3}' build/$(LANE)/unit_cells.rpt) \
		| tee build/$(TOP)/unit_cells.rpt

counts:
	@cat build/$(LANE)/unit_cells.rpt build/$(TOP)/unit_cells.rpt

# floorplan and placement
# The lane goes first, because the top places the lane's abstract.
floorplan: floorplan-$(LANE) floorplan-$(TOP)
place: place-$(LANE) place-$(TOP)
abstract: build/$(LANE)/abstract.stamp

define physical_steps
floorplan-$(1): $(if $(filter $(TOP),$(1)),abstract) synth-$(1)
	$$(STAMP) build/$(1)/floorplan.stamp --out build/$(1)/2_floorplan.odb --out build/$(1)/2_floorplan.def \
		--in build/$(1)/synth.v --in constraints/$(1).sdc --in rtl/rast_pkg.sv $$(addprefix --in ,$$(FLOW_SCRIPTS)) \
		$(if $(filter $(TOP),$(1)),$$(addprefix --in ,$$(LANE_VIEWS))) \
		-- $$(call route,$(1),$$(FLOORPLAN_SCRIPT))

place-$(1): floorplan-$(1)
	$$(STAMP) build/$(1)/place.stamp --out build/$(1)/3_place.odb --out build/$(1)/3_place.def \
		--in build/$(1)/2_floorplan.odb --in constraints/$(1).sdc --in rtl/rast_pkg.sv $$(addprefix --in ,$$(FLOW_SCRIPTS)) \
		$(if $(filter $(TOP),$(1)),$$(addprefix --in ,$$(LANE_VIEWS))) \
		-- $$(call route,$(1),$$(PLACE_SCRIPT))

check-$(1):
	env LEVEL=$(1) BUILD_DIR=build/$(1) $$(PYTHON) scripts/check_floorplan.py

# Early sign-off judges the placed DEF where placement has run, else the
# synthesized netlist.
signoff-early-$(1):
	target=$$$$(test -f build/$(1)/3_place.def && echo build/$(1)/3_place.def || echo build/$(1)/synth.v); \
	$$(SIGNOFF) run -j $(THREADS) signoff/$(1).toml --early $$$$target

signoff-$(1):
	$$(SIGNOFF) run -j $(THREADS) signoff/$(1).toml
endef
$(foreach level,$(LEVELS),$(eval $(call physical_steps,$(level))))

# One session for each corner, since a view written with several corners
# loaded takes the slow clock-to-output at every corner.
build/$(LANE)/abstract.stamp: place-$(LANE)
	$(STAMP) $@ $(addprefix --out ,$(LANE_VIEWS)) \
		--in build/$(LANE)/3_place.odb --in constraints/$(LANE).sdc $(addprefix --in ,$(FLOW_SCRIPTS)) \
		-- sh -c 'for corner in ss tt ff; do CORNER=$$corner $(call route,$(LANE),$(ABSTRACT_SCRIPT),_$$corner) || exit 1; done'

# checks
check: $(foreach level,$(LEVELS),check-$(level)) check-bumps

# The top's supply sources stand under the bumps on its M9 straps. The list in
# signoff/ must follow the placed die, and make bumps writes it anew.
check-bumps:
	$(PYTHON) scripts/bump_sources.py build/$(TOP)/3_place.def --check signoff/$(TOP).bumps.toml

bumps:
	$(PYTHON) scripts/bump_sources.py build/$(TOP)/3_place.def --write signoff/$(TOP).bumps.toml

bench:
	$(SIGNOFF) run -j $(THREADS) signoff/$(TOP).toml --only lock,design,bench
	$(SIGNOFF) run -j $(THREADS) signoff/$(LANE).toml --only lock,design,bench

mutants:
	$(SIGNOFF) run -j $(THREADS) signoff/$(TOP).toml --only mutants
	$(SIGNOFF) run -j $(THREADS) signoff/$(LANE).toml --only mutants

model-test:
	$(PYTHON) -m pytest -q model/

signoff-early: $(foreach level,$(LEVELS),signoff-early-$(level))

signoff: signoff-$(LANE) signoff-$(TOP)

# continuous integration
# Every step runs and is timed, and a failure in any of them fails the whole.
CI_STEPS := bench mutants model-test synth floorplan place signoff-early check

ci:
	@mkdir -p build; : > build/ci_steps.txt; failed=; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; failed="$$failed $$step"; fi; \
		echo "$$step $$result $$(( $$(date +%s) - start )) s" >> build/ci_steps.txt; \
	done; \
	echo; echo "ci steps (step, result, seconds):"; cat build/ci_steps.txt; \
	test -z "$$failed" || { echo "ci: failed:$$failed"; exit 1; }

clean:
	rm -rf $(addprefix build/,$(LEVELS) signoff)

FORCE:
