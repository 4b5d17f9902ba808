FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# synthesis
# Synthesis uses LVT alone. Timing repair after placement brings in SLVT
# within the 25% limit.
SYNTH_VT := LVT
SYNTH_EFFORT := medium
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
LANE_MACROS := fakeram_256x64 fakeram7_128x64
TOP_MACROS := fakeram_256x128

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,MACROS,BLOCK_LIBS)
synthesize = env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_HOME=$(CURDIR) THREADS=$(THREADS) SYNTH_TOP=$(1) SYNTH_FILES=$(2) SYNTH_SDC=$(3) \
	SYNTH_OUT=$(4) SYNTH_MACROS="$(5)" SYNTH_BLOCK_LIBS="$(6)" SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(SYNTHESIS) tools/synth.tcl

# $(call lane_view,NETLIST,LIB) writes the lane's slow view from its netlist, with ideal clocks
lane_view = env PLATFORM_DIR=$(PLATFORM_DIR) VIEW_NETLIST=$(1) VIEW_LIB=$(2) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_MACROS="$(LANE_MACROS)" SDC_WITHOUT_DRIVERS=1 \
	$(ROUTER) -no_init -no_splash -threads $(THREADS) -exit -log $(basename $(2)).log tools/lane_view.tcl

# $(call route,LEVEL,SCRIPT[,LOG_SUFFIX])
route = env LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	$(ROUTER) -no_init -no_splash -threads $(THREADS) -exit -log build/$(1)/$(basename $(notdir $(2)))$(3).log $(2)

# speed grades
# A grade is synthesized and laid out on the updated kit (KIT_HOME), with the
# kit's banned cells unused, and its constraints take the grade's period.
# $(call grade_synthesize,TOP,FILE_LIST,SDC,OUT_DIR,MACROS,BLOCK_LIBS)
grade_synthesize = env GRADE=$(GRADE) PLATFORM_DIR=$(KIT_HOME)/platforms/asap7 DESIGN_HOME=$(CURDIR) THREADS=$(THREADS) \
	SYNTH_TOP=$(1) SYNTH_FILES=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_MACROS="$(5)" SYNTH_BLOCK_LIBS="$(6)" \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_DONT_USE_FILE=$(KIT_HOME)/banned_cells.txt $(SYNTHESIS) tools/synth.tcl

# $(call grade_route,LEVEL,SCRIPT[,LOG_SUFFIX])
grade_route = env LEVEL=$(1) BUILD_DIR=$(GRADE_BUILD)/$(1) LANE_BUILD_DIR=$(GRADE_BUILD)/$(LANE) GRADE=$(GRADE) \
	THREADS=$(THREADS) FLOW_HOME=$(KIT_HOME) REPAIR_HOOK=tools/repair_hook.tcl \
	$(ROUTER) -no_init -no_splash -threads $(THREADS) -exit -log $(GRADE_BUILD)/$(1)/$(basename $(notdir $(2)))$(3).log $(2)
