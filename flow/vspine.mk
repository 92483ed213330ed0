# Release 2.1: the vertical-spine floorplan of both levels
# Release 1.4's sources with release 2.1's patch, in a layout of both levels
# for the second chip's portrait slot. The stages after each floorplan are
# the first floorplan's scripts, and spares come from release 1.3's stage.
# The release has a copy of the sources of its own, so that make signoff
# builds it beside the rebuild of the earlier releases.

ifeq ($(GRADE),)
VSPINE := $(BUILD)/vspine
VS_SRC := $(VSPINE)/src
VS_LANE := $(VSPINE)/dqc_lane
VS_TOP := $(VSPINE)/dqc_top
VS_THREADS := 8
$(VSPINE)/%: override private THREADS := $(VS_THREADS)

# Sources
# Release 1.4's patches applied to a copy, as flow/r14.mk makes it, then
# release 2.1's, which mends the lane's tables, the APB interrupt's reset
# and the result count's bound.
R21_PATCH := eco/release-2.1.patch
VS_SOURCES = $(sort $(shell find $(R14_COPIED) -type f))

$(VS_SRC).inputs: FORCE
	$(call stamp,$(ECO_PATCH) $(R13_PATCH) $(R14_PATCH) $(R21_PATCH) $(VS_SOURCES),)

# The grade's settings are sourced from the copy too, since synthesis reads
# an SDC's sources only from beside it.
$(VS_SRC)/.applied: $(VS_SRC).inputs
	$(call r14_sources,$(VS_SRC),$(ECO_PATCH),$(R14_COPIED),$(R21_PATCH))
	sed -i -e 's#^source constraints/grade\.tcl#source $(VS_SRC)/constraints/grade.tcl#' $(VS_SRC)/constraints/dqc_*.sdc
	! grep -l '^source constraints/' $(VS_SRC)/constraints/dqc_*.sdc

vs_design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(VS_SRC)/designs/$(1).json'))['files']))" 2>/dev/null)
VS_LANE_RTL = $(call vs_design_files,dqc_lane)
VS_TOP_RTL = $(call vs_design_files,dqc_top)
VS_TOP_SDC := $(VS_SRC)/constraints/dqc_top.func.sdc
VS_LANE_SDC := $(VS_SRC)/constraints/dqc_lane.func.sdc

# Lane synthesis
VS_LANE_SYNTH := $(VS_LANE)/synth

$(VS_LANE_SYNTH).inputs: $(VS_SRC)/.applied FORCE
	$(call stamp,$(VS_SRC)/.applied $(VS_LANE_RTL) $(VS_LANE_SDC) constraints/grade.tcl \
	  $(SYNTH_SCRIPT) $(MACRO_LIBS),$(TOOL_VERSIONS) $(VT_FLAVOURS) $(DONT_USE) $(SYNTH_EFFORT))

$(VS_LANE_SYNTH)/dqc_lane.v: override private THREADS := 6
$(VS_LANE_SYNTH)/dqc_lane.v: $(VS_LANE_SYNTH).inputs
	$(call synthesize,dqc_lane,$(VS_LANE_SYNTH),$(VS_LANE_SDC),$(VS_LANE_RTL),$(MACRO_LIBS),,$(VS_LANE_SYNTH).log)

# Lane
VS_LANE_COMMON := flow/common/open.tcl flow/common/save.tcl constraints/grade.tcl $(VS_LANE_SDC)
VS_LANE_ENV = DESIGN=dqc_lane PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(MACRO_LEFS)' MACRO_LIBS='$(MACRO_LIBS)' DONT_USE='$(DONT_USE)' \
  TIMING_CORNER=SS CORNER_LIBS='$(call corner_libs,SS)' SDC_FILE=$(VS_LANE_SDC) \
  SCAN_CHAINS=$(LANE_SCAN_CHAINS) SCAN_EXCLUDE='$(LANE_SCAN_EXCLUDE)' SCAN_NOT_LAST='$(LANE_SCAN_NOT_LAST)' \
  FAST_CORNER=FF FAST_CORNER_LIBS='$(call corner_libs,FF)'

# $(call vs_lane_stage,stage,input,scripts,settings)
define vs_lane_stage
$(VS_LANE)/$(1).inputs: $(2) FORCE
	$$(call stamp,$(2) $(3) $(VS_LANE_COMMON),$$(TOOL_VERSIONS) $$(LANE_SCAN_CHAINS) $$(LANE_SCAN_EXCLUDE) \
	  $$(LANE_SCAN_NOT_LAST) $$(VT_FLAVOURS) $$(DONT_USE) $(4))

$(VS_LANE)/$(1).odb: $(VS_LANE)/$(1).inputs
	$$(VS_LANE_ENV) STAGE_IN=$(2) STAGE_OUT=$(VS_LANE)/$(1) $(strip $(4)) $$(call pnr,$(firstword $(3)),$(VS_LANE)/$(1).log)
endef

$(eval $(call vs_lane_stage,floorplan,$(VS_LANE_SYNTH)/dqc_lane.v,flow/vspine/lane/floorplan.tcl))
$(eval $(call vs_lane_stage,pdn,$(VS_LANE)/floorplan.odb,flow/vspine/lane/pdn.tcl))
$(eval $(call vs_lane_stage,scan,$(VS_LANE)/pdn.odb,flow/common/scan_swap.tcl))
$(eval $(call vs_lane_stage,gplace,$(VS_LANE)/scan.odb,flow/lane/gplace.tcl))
$(eval $(call vs_lane_stage,stitch,$(VS_LANE)/gplace.odb,flow/vspine/scan_stitch.tcl))
$(eval $(call vs_lane_stage,repair,$(VS_LANE)/stitch.odb,flow/vspine/lane/repair.tcl flow/common/port_buffers.tcl))
$(eval $(call vs_lane_stage,place,$(VS_LANE)/repair.odb,flow/lane/place.tcl))
$(eval $(call vs_lane_stage,cts,$(VS_LANE)/place.odb,flow/lane/cts.tcl flow/common/scenes.tcl))
$(eval $(call vs_lane_stage,memory_clocks,$(VS_LANE)/cts.odb,flow/vspine/lane/memory_clocks.tcl))
$(eval $(call vs_lane_stage,groute,$(VS_LANE)/memory_clocks.odb,flow/lane/groute.tcl flow/common/scenes.tcl flow/common/trunk_nets.tcl tools/hooks/net_layers.tcl))
$(eval $(call vs_lane_stage,route,$(VS_LANE)/groute.odb,flow/lane/route.tcl))
$(eval $(call vs_lane_stage,final,$(VS_LANE)/route.odb,flow/lane/eco.tcl flow/common/scenes.tcl, \
  ECO_SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN)))

# Placed timing at SS
$(VS_LANE)/place.timing.inputs: $(VS_LANE)/place.odb FORCE
	$(call stamp,$(VS_LANE)/place.odb flow/common/report_timing.tcl $(VS_LANE_COMMON),$(TOOL_VERSIONS))

$(VS_LANE)/place.timing.rpt: $(VS_LANE)/place.timing.inputs
	$(VS_LANE_ENV) STAGE_IN=$(VS_LANE)/place.odb REPORT_OUT=$@.part $(call pnr,flow/common/report_timing.tcl,$(VS_LANE)/place.timing.log)
	mv -f $@.part $@

.PHONY: vspine-lane-floorplan vspine-lane-place vspine-lane-groute vspine-lane-route
vspine-lane-floorplan: $(VS_LANE)/scan.odb
vspine-lane-place: $(VS_LANE)/place.odb $(VS_LANE)/place.timing.rpt
vspine-lane-groute: $(VS_LANE)/groute.odb
vspine-lane-route: $(VS_LANE)/final.odb

# Routed timing of the lane, one session for each mode and corner
define vs_lane_report
$(VS_LANE)/$(1).%.inputs: $(VS_LANE)/$(1).odb FORCE
	$$(call stamp,$(VS_LANE)/$(1).odb $(VS_LANE)/$(1).$$(lastword $$(subst ., ,$$*)).spef \
	  flow/common/report_routed.tcl flow/common/report_clock.tcl constraints/grade.tcl \
	  $(VS_SRC)/constraints/dqc_lane.$$(firstword $$(subst ., ,$$*)).sdc,$$(TOOL_VERSIONS) $$(LANE_CLOCK_SLEW))

$(VS_LANE)/$(1).%.rpt: $(VS_LANE)/$(1).%.inputs
	$$(VS_LANE_ENV) STAGE_IN=$(VS_LANE)/$(1).odb SPEF_IN=$(VS_LANE)/$(1).$$(lastword $$(subst ., ,$$*)).spef \
	  SDC_FILE=$(VS_SRC)/constraints/dqc_lane.$$(firstword $$(subst ., ,$$*)).sdc TIMING_CORNER=$$(lastword $$(subst ., ,$$*)) \
	  CORNER_LIBS='$$(call corner_libs,$$(lastword $$(subst ., ,$$*)))' REPORT_OUT=$$@.part \
	  CLOCK_SLEW_LIMIT=$$(LANE_CLOCK_SLEW) CLOCK_TRUNK_LAYERS='M5 M6' \
	  $$(call pnr,flow/common/report_routed.tcl,$(VS_LANE)/$(1).$$*.log)
	mv -f $$@.part $$@
endef

# The routed lane is reported before the spares go in, since the report
# fails on the spare flops' tied clocks. Sign-off times the lane with them.
$(eval $(call vs_lane_report,final))
.SECONDARY: $(foreach view,$(LANE_TIMING_VIEWS),$(VS_LANE)/final.$(view).inputs)

# Spares on the routed lane
# Release 1.3's stage adds the clusters to the final lane with its cells
# locked, as many as fit under 52.98%, over the datapath between the weight
# table and the column buffers. Release 2.1's lane leaves room for 10, and
# with 4 of them on an even grid over the datapath a control register was
# 15.5 um from the nearest, so every cluster goes to the control registers.
VS_LANE_SPARES = SPARE_PREFIX=spare_ SPARE_LOGIC_VT=R SPARE_FLOP_VT=R FILL_VTS='$(VT_FLAVOURS)' \
  SPARE_STRONG= SPARE_REGION=strip SPARE_UTILIZATION=52.98 SPARE_CONTROL_SHARE=1.0 \
  SPARE_CONTROL='u_sequencer.* u_rowend.* u_results.*'
VS_STAGE_SCRIPTS := flow/r13/stage.tcl flow/r13/spares.tcl flow/r13/hold.tcl tools/hooks/eco_route.tcl \
  flow/common/open.tcl flow/common/save.tcl flow/common/scenes.tcl constraints/grade.tcl

$(VS_LANE)/change.inputs: $(VS_LANE)/final.odb FORCE
	$(call stamp,$(VS_LANE)/final.odb $(VS_LANE_SDC) $(VS_STAGE_SCRIPTS),$(TOOL_VERSIONS) $(VT_FLAVOURS) $(DONT_USE) $(VS_LANE_SPARES))

$(VS_LANE)/change.odb: $(VS_LANE)/change.inputs
	$(VS_LANE_ENV) $(VS_LANE_SPARES) SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M5-M6 STAGE_IN=$(VS_LANE)/final.odb \
	  STAGE_OUT=$(VS_LANE)/change $(call pnr,flow/r13/stage.tcl,$(VS_LANE)/change.log)

# Lane GDS
$(VS_LANE)/change.gds.inputs: $(VS_LANE)/change.odb FORCE
	$(call stamp,$(VS_LANE)/change.def flow/common/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE_CELL_GDS),$(shell $(KLAYOUT) -v))

$(VS_LANE)/change.gds: $(VS_LANE)/change.gds.inputs
	$(KLAYOUT) -zz -r flow/common/gds_merge.py -rd def_file=$(VS_LANE)/change.def -rd top=dqc_lane \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	  -rd gds_files='$(LANE_CELL_GDS)' -rd allow_empty='fakeram_.*' -rd out_file=$(VS_LANE)/change.part.gds \
	  > $(VS_LANE)/change.gds.log 2>&1 || { tail -n 20 $(VS_LANE)/change.gds.log; exit 1; }
	mv -f $(VS_LANE)/change.part.gds $@

# Lane views
# As release 1.3's lane's, one session a corner (flow/r13/views.tcl).
VS_LANE_VIEWS := $(VS_LANE)/views

$(VS_LANE_VIEWS)/dqc_lane.views.sdc: $(VS_LANE_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(VS_LANE_VIEWS)/views.inputs: $(VS_LANE)/change.odb $(VS_LANE_VIEWS)/dqc_lane.views.sdc FORCE
	$(call stamp,$(VS_LANE)/change.odb $(foreach corner,SS TT FF,$(VS_LANE)/change.$(corner).spef) \
	  $(VS_LANE_VIEWS)/dqc_lane.views.sdc $(R13_VIEW_SCRIPTS) flow/lane/views.tcl constraints/grade.tcl,$(TOOL_VERSIONS))

vs_lane_view = $(VS_LANE_ENV) VIEW_SCRIPT=flow/lane/views.tcl STAGE_IN=$(VS_LANE)/change.odb SPEF_IN=$(VS_LANE)/change.$(1).spef \
  SDC_FILE=$(VS_LANE_VIEWS)/dqc_lane.views.sdc TIMING_CORNER=$(1) CORNER_LIBS='$(call corner_libs,$(1))'

$(VS_LANE_VIEWS)/dqc_lane.SS.lib $(VS_LANE_VIEWS)/dqc_lane.lef &: $(VS_LANE_VIEWS)/views.inputs
	$(call vs_lane_view,SS) VIEW_OUT=$(VS_LANE_VIEWS)/dqc_lane.SS.lib LEF_OUT=$(VS_LANE_VIEWS)/dqc_lane.lef \
	  $(call pnr,flow/r13/views.tcl,$(VS_LANE_VIEWS)/SS.log)

$(VS_LANE_VIEWS)/dqc_lane.%.lib: $(VS_LANE_VIEWS)/views.inputs
	$(call vs_lane_view,$*) VIEW_OUT=$@ $(call pnr,flow/r13/views.tcl,$(VS_LANE_VIEWS)/$*.log)

$(eval $(call view_copy,$(VS_LANE_VIEWS)/dqc_lane.gds,$(VS_LANE)/change.gds,$(VS_LANE)/change.gds,$(VS_LANE_VIEWS)/gds.inputs))
$(eval $(call view_copy,$(VS_LANE_VIEWS)/dqc_lane.v,$(VS_LANE)/change.v,$(VS_LANE)/change.odb,$(VS_LANE_VIEWS)/netlist.inputs))
$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_copy,$(VS_LANE_VIEWS)/dqc_lane.$(corner).spef,$(VS_LANE)/change.$(corner).spef,$(VS_LANE)/change.odb,$(VS_LANE_VIEWS)/$(corner).spef.inputs)))

VS_LANE_VIEW_FILES := $(addprefix $(VS_LANE_VIEWS)/dqc_lane.,gds lef v $(foreach corner,$(VIEW_CORNERS),$(corner).lib $(corner).spef))

.PHONY: vspine-lane
vspine-lane: $(VS_LANE)/change.odb $(VS_LANE)/change.gds $(VS_LANE_VIEW_FILES) \
  $(foreach view,$(LANE_TIMING_VIEWS),$(VS_LANE)/final.$(view).rpt)

# Top synthesis
# Release 1.4's sources, against the new lane's slow view.
VS_LANE_LIB := $(VS_LANE_VIEWS)/dqc_lane.SS.lib

$(VS_TOP)/synth.inputs: $(VS_SRC)/.applied $(VS_LANE_LIB) FORCE
	$(call stamp,$(VS_SRC)/.applied $(VS_TOP_RTL) $(VS_TOP_SDC) $(VS_SRC)/constraints/dqc_top.interface.sdc \
	  constraints/grade.tcl $(SYNTH_SCRIPT) $(VS_LANE_LIB),$(TOOL_VERSIONS) $(VT_FLAVOURS) $(DONT_USE) $(SYNTH_EFFORT))

$(VS_TOP)/synth/dqc_top.v: $(VS_TOP)/synth.inputs
	$(call synthesize,dqc_top,$(VS_TOP)/synth,$(VS_TOP_SDC),$(VS_TOP_RTL),$(VS_LANE_LIB),dqc_lane,$(VS_TOP)/synth.log)

# Top stages
VS_TOP_COMMON := flow/common/open.tcl flow/common/save.tcl constraints/grade.tcl \
  $(VS_TOP_SDC) $(VS_SRC)/constraints/dqc_top.interface.sdc $(VS_SRC)/constraints/dqc_top.shift.sdc
VS_TOP_LEF := $(VS_LANE_VIEWS)/dqc_lane.lef
VS_TOP_LIBS := $(VS_LANE_VIEWS)/dqc_lane.SS.lib $(VS_LANE_VIEWS)/dqc_lane.FF.lib
VS_TOP_ENV = DESIGN=dqc_top PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(VS_TOP_LEF)' MACRO_LIBS='$(VS_LANE_VIEWS)/dqc_lane.SS.lib' DONT_USE='$(DONT_USE)' \
  TIMING_CORNER=SS CORNER_LIBS='$(call corner_libs,SS)' SDC_FILE='$(VS_TOP_SDC)' \
  SCAN_EXCLUDE='$(TOP_SCAN_EXCLUDE)' SCAN_NOT_LAST='$(TOP_SCAN_NOT_LAST)' \
  FAST_CORNER=FF FAST_CORNER_LIBS='$(call corner_libs,FF)' FAST_MACRO_LIBS='$(VS_LANE_VIEWS)/dqc_lane.FF.lib'

# $(call vs_top_stage,stage,input,scripts,settings)
define vs_top_stage
$(VS_TOP)/$(1).inputs: $(2) $(VS_TOP_LEF) $(VS_TOP_LIBS) FORCE
	$$(call stamp,$(2) $(3) $(VS_TOP_LEF) $(VS_TOP_LIBS) $(VS_TOP_COMMON),$$(TOOL_VERSIONS) \
	  $$(VT_FLAVOURS) $$(DONT_USE) $$(TOP_SCAN_EXCLUDE) $$(TOP_SCAN_NOT_LAST) $(4))

$(VS_TOP)/$(1).odb: $(VS_TOP)/$(1).inputs
	$$(VS_TOP_ENV) STAGE_IN=$(2) STAGE_OUT=$(VS_TOP)/$(1) $(strip $(4)) $$(call pnr,$(firstword $(3)),$(VS_TOP)/$(1).log)
endef

# Release 2.1 keeps release 2.0's signal pins (flow/vspine/top/pin_plan.py
# wrote the plan from release 2.0's floorplan).
VS_TOP_PIN_PLAN := flow/vspine/top/release20.pins.def
$(eval $(call vs_top_stage,floorplan,$(VS_TOP)/synth/dqc_top.v,flow/vspine/top/floorplan.tcl flow/top/pdn.tcl \
  flow/g1200/pin_plan.tcl $(VS_TOP_PIN_PLAN),PIN_PLAN=$(VS_TOP_PIN_PLAN)))
$(eval $(call vs_top_stage,scan,$(VS_TOP)/floorplan.odb,flow/common/scan_swap.tcl))
$(eval $(call vs_top_stage,gplace,$(VS_TOP)/scan.odb,flow/top/global_place.tcl))
$(eval $(call vs_top_stage,stitch_core,$(VS_TOP)/gplace.odb,flow/vspine/scan_stitch.tcl, \
  SCAN_CLOCK=clk SCAN_FIRST_PORT=32 SCAN_CHAINS=2))
$(eval $(call vs_top_stage,stitch,$(VS_TOP)/stitch_core.odb,flow/vspine/scan_stitch.tcl, \
  SCAN_CLOCK=pclk SCAN_FIRST_PORT=34 SCAN_CHAINS=1))
$(eval $(call vs_top_stage,place,$(VS_TOP)/stitch.odb,flow/vspine/top/place.tcl flow/vspine/top/congestion.tcl))
$(eval $(call vs_top_stage,cts,$(VS_TOP)/place.odb,flow/vspine/top/cts.tcl flow/common/scenes.tcl flow/common/port_buffers.tcl))
$(eval $(call vs_top_stage,route,$(VS_TOP)/cts.odb,flow/vspine/top/route.tcl flow/vspine/top/congestion.tcl \
  flow/common/port_buffers.tcl flow/common/trunk_nets.tcl tools/hooks/net_layers.tcl flow/common/scenes.tcl))
$(eval $(call vs_top_stage,eco,$(VS_TOP)/route.odb,flow/top/eco.tcl flow/common/scenes.tcl flow/common/port_buffers.tcl))

# Supply sources of the sign-off, from the bump pads that the floorplan draws
signoff/dqc_top_vspine.bumps.toml: $(VS_TOP)/floorplan.odb flow/top/bump_sources.py
	python3 flow/top/bump_sources.py $(VS_TOP)/floorplan.def -o $@

# Spares on the routed top
# Release 1.3's stage adds 24 clusters along the spine, 60% of them at the
# control registers, with the routed cells locked. The revision cells are
# already in, from release 1.4's sources. Hold at FF keeps release 1.1's
# 5 ps.
VS_TOP_SPARES = SPARE_PREFIX=spare_ SPARE_LOGIC_VT=R SPARE_FLOP_VT=R FILL_VTS='$(VT_FLAVOURS)' \
  SPARE_STRONG=1 SPARE_REGION=strip SPARE_CLUSTERS=24 SPARE_CONTROL_SHARE=0.6 \
  SPARE_CONTROL='u_apb.* u_control.* u_queue.* u_check.* u_result_port.*' HOLD_MARGIN=5 HOLD_SETUP_ROOM=45

$(VS_TOP)/change.inputs: $(VS_TOP)/eco.odb $(VS_TOP_LIBS) FORCE
	$(call stamp,$(VS_TOP)/eco.odb $(VS_TOP_COMMON) $(VS_STAGE_SCRIPTS) $(VS_TOP_LIBS) $(VS_TOP_LEF), \
	  $(TOOL_VERSIONS) $(VT_FLAVOURS) $(DONT_USE) $(VS_TOP_SPARES))

$(VS_TOP)/change.odb: $(VS_TOP)/change.inputs
	$(VS_TOP_ENV) $(VS_TOP_SPARES) SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M6-M7 STAGE_IN=$(VS_TOP)/eco.odb \
	  STAGE_OUT=$(VS_TOP)/change $(call pnr,flow/r13/stage.tcl,$(VS_TOP)/change.log)

# Top GDS, with the keep-out checked clear of M1 to M7 on the way
VS_TOP_GDS_SOURCES := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(VS_LANE)/change.gds

$(VS_TOP)/dqc_top.gds.inputs: $(VS_TOP)/change.odb $(VS_LANE)/change.gds FORCE
	$(call stamp,$(VS_TOP)/change.def flow/top/gds.py $(VS_TOP_GDS_SOURCES) $(VS_TOP_LEF),)

$(VS_TOP)/dqc_top.gds: $(VS_TOP)/dqc_top.gds.inputs
	$(KLAYOUT_PYTHON) flow/top/gds.py $(VS_TOP)/change.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(VS_TOP_LEF)) $(addprefix --gds ,$(VS_TOP_GDS_SOURCES)) \
	  -o $(VS_TOP)/dqc_top.part.gds > $(VS_TOP)/gds.log 2>&1 || { tail -n 20 $(VS_TOP)/gds.log; exit 1; }
	mv -f $(VS_TOP)/dqc_top.part.gds $@

# Top views
# As release 1.3's top's (flow/r13.mk), from release 1.4's constraints
# without driving cells.
VS_TOP_VIEWS := $(VS_TOP)/views
VS_TOP_VIEWS_WORK := $(VS_TOP_VIEWS)/work

$(VS_TOP_VIEWS_WORK)/dqc_top.interface.sdc: $(VS_SRC)/.applied
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $(VS_SRC)/constraints/dqc_top.interface.sdc > $@

$(VS_TOP_VIEWS_WORK)/dqc_top.views.sdc: $(VS_SRC)/.applied $(VS_TOP_VIEWS_WORK)/dqc_top.interface.sdc
	sed 's|$(VS_SRC)/constraints/dqc_top.interface.sdc|$(VS_TOP_VIEWS_WORK)/dqc_top.interface.sdc|' $(VS_TOP_SDC) > $@.part
	grep -q '^source $(VS_TOP_VIEWS_WORK)/dqc_top.interface.sdc' $@.part
	! grep -q set_driving_cell $@.part $(VS_TOP_VIEWS_WORK)/dqc_top.interface.sdc
	mv -f $@.part $@

VS_TOP_VIEW_SDC := $(VS_TOP_VIEWS_WORK)/dqc_top.views.sdc $(VS_TOP_VIEWS_WORK)/dqc_top.interface.sdc

$(VS_TOP_VIEWS_WORK)/%.lib.inputs: $(VS_TOP)/change.odb $(VS_LANE_VIEWS)/dqc_lane.%.lib $(VS_TOP_VIEW_SDC) FORCE
	$(call stamp,$(VS_TOP)/change.odb $(VS_TOP)/change.$*.spef $(VS_LANE_VIEWS)/dqc_lane.$*.lib $(VS_TOP_VIEW_SDC) \
	  $(R13_VIEW_SCRIPTS) flow/top/views.tcl constraints/grade.tcl,$(TOOL_VERSIONS))
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VS_TOP_VIEWS_WORK)/$(corner).lib.inputs)

vs_top_view = $(VS_TOP_ENV) VIEW_SCRIPT=flow/top/views.tcl STAGE_IN=$(VS_TOP)/change.odb SPEF_IN=$(VS_TOP)/change.$(1).spef \
  SDC_FILE=$(VS_TOP_VIEWS_WORK)/dqc_top.views.sdc TIMING_CORNER=$(1) CORNER_LIBS='$(call corner_libs,$(1))' \
  MACRO_LIBS=$(VS_LANE_VIEWS)/dqc_lane.$(1).lib

$(VS_TOP_VIEWS)/dqc_top.SS.lib $(VS_TOP_VIEWS_WORK)/dqc_top.raw.lef &: $(VS_TOP_VIEWS_WORK)/SS.lib.inputs
	$(call vs_top_view,SS) VIEW_OUT=$(VS_TOP_VIEWS)/dqc_top.SS.lib LEF_OUT=$(VS_TOP_VIEWS_WORK)/dqc_top.raw.lef \
	  $(call pnr,flow/r13/views.tcl,$(VS_TOP_VIEWS_WORK)/SS.log)

$(VS_TOP_VIEWS)/dqc_top.%.lib: $(VS_TOP_VIEWS_WORK)/%.lib.inputs
	$(call vs_top_view,$*) VIEW_OUT=$@ $(call pnr,flow/r13/views.tcl,$(VS_TOP_VIEWS_WORK)/$*.log)

$(VS_TOP_VIEWS_WORK)/lef.inputs: $(VS_TOP_VIEWS_WORK)/dqc_top.raw.lef FORCE
	$(call stamp,$(VS_TOP_VIEWS_WORK)/dqc_top.raw.lef $(VS_TOP)/change.def flow/top/abstract.py flow/top/bump_sources.py,)

$(VS_TOP_VIEWS)/dqc_top.lef: $(VS_TOP_VIEWS_WORK)/lef.inputs
	python3 flow/top/abstract.py $(VS_TOP_VIEWS_WORK)/dqc_top.raw.lef --def $(VS_TOP)/change.def -o $@.part
	mv -f $@.part $@

$(eval $(call view_copy,$(VS_TOP_VIEWS)/dqc_top.gds,$(VS_TOP)/dqc_top.gds,$(VS_TOP)/dqc_top.gds,$(VS_TOP_VIEWS_WORK)/gds.inputs))
$(eval $(call view_copy,$(VS_TOP_VIEWS)/dqc_top.v,$(VS_TOP)/change.v,$(VS_TOP)/change.odb,$(VS_TOP_VIEWS_WORK)/netlist.inputs))
$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_copy,$(VS_TOP_VIEWS)/dqc_top.$(corner).spef,$(VS_TOP)/change.$(corner).spef,$(VS_TOP)/change.odb,$(VS_TOP_VIEWS_WORK)/$(corner).spef.inputs)))

VS_TOP_VIEW_FILES := $(addprefix $(VS_TOP_VIEWS)/dqc_top.,gds lef v $(foreach corner,$(VIEW_CORNERS),$(corner).lib $(corner).spef)) \
  $(VS_TOP_VIEWS_WORK)/dqc_top.views.sdc

.PHONY: vspine-top-floorplan vspine-top-place vspine-top-route vspine-top
vspine-top-floorplan: $(VS_TOP)/scan.odb
vspine-top-place: $(VS_TOP)/place.odb
vspine-top-route: $(VS_TOP)/eco.odb
vspine-top: vspine-lane $(VS_TOP)/change.odb $(VS_TOP)/dqc_top.gds $(VS_TOP_VIEW_FILES)
# Sign-off of both levels
# The top's sign-off reads the lane's verdict, so the lane is signed off
# first.
VS_LANE_SIGNOFF := $(SIGNOFF) run signoff/dqc_lane_vspine.toml -D build=$(BUILD) -D design=$(VS_SRC)/designs/dqc_lane.json
VS_TOP_SIGNOFF := $(SIGNOFF) run signoff/dqc_top_vspine.toml -D build=$(BUILD) -D design=$(VS_SRC)/designs/dqc_top.json
VS_TIMING_CHECKS := slack,electrical,clocks,sdc,constrained,exceptions

.PHONY: signoff-vspine-lane signoff-vspine-top signoff-vspine-lane-timing signoff-vspine-top-timing
signoff-vspine-lane: vspine-lane
	$(VS_LANE_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-vspine-top: vspine-top signoff/dqc_top_vspine.bumps.toml
	$(VS_TOP_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-vspine-lane-timing: vspine-lane
	$(VS_LANE_SIGNOFF) --only $(VS_TIMING_CHECKS) --out $(VSPINE)/signoff/lane_timing -j $(THREADS)

signoff-vspine-top-timing: vspine-top signoff/dqc_top_vspine.bumps.toml
	$(VS_TOP_SIGNOFF) --only $(VS_TIMING_CHECKS),crossings --out $(VSPINE)/signoff/top_timing -j $(THREADS)

# Own checks of both levels, as the first floorplan's
# The floorplan checks hold each placed level to its plan, and the top's
# routed level too, for the keep-out and the lane pins on the top's tracks.
# That one reads the top before the spares, whose scan flops stay off the
# chains; the final top's GDS is checked clear of the keep-out when it is
# written.
VS_LANE_FINAL_SDC := --sdc func=$(VS_LANE_SDC) --sdc shift=$(VS_SRC)/constraints/dqc_lane.shift.sdc
VS_TOP_FINAL_SDC := --sdc func=$(VS_TOP_SDC) --sdc shift=$(VS_SRC)/constraints/dqc_top.shift.sdc
VS_LANE_VIEW_ARGS := --lef $(VS_LANE_VIEWS)/dqc_lane.lef --lib '$(VS_LANE_VIEWS)/dqc_lane.%c.lib'
VS_CHECKS := $(VSPINE)/checks

.PHONY: checks-vspine-lane checks-vspine-top checks-vspine-flat check-vspine-views check-vspine-floorplan check-vspine-abstract
checks-vspine-lane checks-vspine-top checks-vspine-flat check-vspine-views: export CHECK_LOGS := $(VS_CHECKS)

check-vspine-floorplan: $(VS_LANE)/place.odb $(VS_TOP)/place.odb
	python3 scripts/check_floorplan.py lane_vspine $(VS_LANE)/place.def --flow flow/lane --flow flow/vspine/lane \
	  $(addprefix --lef ,$(LANE_CHECK_LEFS)) --off-chain '$(LANE_SCAN_EXCLUDE)'
	python3 scripts/check_floorplan.py top_vspine $(VS_TOP)/place.def --flow flow/vspine/top \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(VS_TOP_LEF)) --off-chain '$(TOP_SCAN_EXCLUDE)'

checks-vspine-lane: vspine-lane
	scripts/clock_slew.sh --def $(VS_LANE)/change.def --spef '$(VS_LANE)/change.%c.spef' $(VS_LANE_FINAL_SDC)
	python3 scripts/trunk_report.py --level lane $(VS_LANE)/change.def
	python3 scripts/slvt_share.py $(VS_LANE)/change.def
	scripts/scan_shift.sh --top dqc_lane --netlist $(VS_LANE)/change.v
	scripts/clock_leaves.sh --def $(VS_LANE)/change.def --spef '$(VS_LANE)/change.%c.spef' --sdc $(VS_LANE_SDC) \
	  --csv $(VS_CHECKS)/dqc_lane.leaves.csv
	python3 scripts/spare_inventory.py --level lane $(VS_LANE)/change.def $(R13_LANE_CONTROL) \
	  --distance $(R13_LANE_DISTANCE) --max-utilization 53 \
	  --leaves $(VS_CHECKS)/dqc_lane.leaves.csv --chains $(VS_CHECKS)/dqc_lane/chains.txt
	python3 scripts/check_floorplan.py lane_vspine $(VS_LANE)/place.def --flow flow/lane --flow flow/vspine/lane \
	  $(addprefix --lef ,$(LANE_CHECK_LEFS)) --off-chain '$(LANE_SCAN_EXCLUDE)'

checks-vspine-top: vspine-top
	scripts/clock_slew.sh --def $(VS_TOP)/change.def --spef '$(VS_TOP)/change.%c.spef' $(VS_TOP_FINAL_SDC) $(VS_LANE_VIEW_ARGS)
	python3 scripts/trunk_report.py --level top $(VS_TOP)/change.def --lef $(VS_TOP_LEF)
	python3 scripts/slvt_share.py $(VS_TOP)/change.def --lef $(VS_TOP_LEF)
	scripts/scan_shift.sh --top dqc_top --netlist $(VS_TOP)/change.v --block dqc_lane=$(VS_LANE)/change.v
	scripts/xcheck.sh --apb-reset-cycles 4 --files $(filter %_pkg.sv,$(VS_TOP_RTL)) $(filter-out %_pkg.sv,$(VS_TOP_RTL)) sim/*.sv
	scripts/xcheck.sh --apb-reset-cycles 4 --apb-outputs-at-release \
	  --files $(filter %_pkg.sv,$(VS_TOP_RTL)) $(filter-out %_pkg.sv,$(VS_TOP_RTL)) sim/*.sv
	scripts/xcheck.sh --apb-reset-cycles 4 --netlist $(VS_TOP)/change.v --netlist $(VS_LANE)/change.v
	scripts/xcheck.sh --apb-reset-cycles 4 --apb-outputs-at-release --netlist $(VS_TOP)/change.v --netlist $(VS_LANE)/change.v
	scripts/clock_leaves.sh --def $(VS_TOP)/change.def --spef '$(VS_TOP)/change.%c.spef' --sdc $(VS_TOP_SDC) \
	  $(VS_LANE_VIEW_ARGS) --csv $(VS_CHECKS)/dqc_top.leaves.csv
	python3 scripts/spare_inventory.py --level top $(VS_TOP)/change.def --lef $(VS_TOP_LEF) \
	  $(R13_TOP_CONTROL) --distance $(R13_TOP_DISTANCE) --revision 0x03 \
	  --leaves $(VS_CHECKS)/dqc_top.leaves.csv --chains $(VS_CHECKS)/dqc_top/chains.txt
	python3 scripts/check_floorplan.py top_vspine $(VS_TOP)/place.def --flow flow/vspine/top \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(VS_TOP_LEF)) --off-chain '$(TOP_SCAN_EXCLUDE)'
	python3 scripts/check_floorplan.py top_vspine $(VS_TOP)/eco.def --flow flow/vspine/top \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(VS_TOP_LEF)) --off-chain '$(TOP_SCAN_EXCLUDE)'

checks-vspine-flat: vspine-top
	scripts/flat_checks.sh --top-netlist $(VS_TOP)/change.v --lane-netlist $(VS_LANE)/change.v \
	  --top-spef '$(VS_TOP)/change.%c.spef' --lane-spef '$(VS_LANE)/change.%c.spef' --sdc $(VS_TOP_SDC)

# Both abstracts stay release 2.0's, so the chip takes release 2.1 into the
# same floorplan.
check-vspine-abstract: vspine-top
	@test -r runs/release-2.0.abstract.sha256 || { echo "check-vspine-abstract: runs/release-2.0.abstract.sha256 is missing"; exit 1; }
	grep -v '^#' runs/release-2.0.abstract.sha256 | (cd $(BUILD) && sha256sum --check --strict)
	@echo "check-vspine-abstract: the lane's and the top's LEF equal release 2.0's"

check-vspine-views: vspine-top
	scripts/views_readback.sh --lef $(VS_TOP_VIEWS)/dqc_top.lef --lib '$(VS_TOP_VIEWS)/dqc_top.%c.lib' \
	  --netlist $(VS_TOP_VIEWS)/dqc_top.v --spef '$(VS_TOP_VIEWS)/dqc_top.%c.spef' \
	  --lane-lib '$(VS_LANE_VIEWS)/dqc_lane.%c.lib' --sdc $(VS_TOP_SDC) --floorplan vspine

# The first floorplan's 1.067 GHz top under release 2.1's constraints
# Release 1.4.1's routed top goes to the first chip, so its timing is read
# again with the result count's own bound, by sign-off's timing checks.
.PHONY: check-r141-count-bound
check-r141-count-bound: r141-top $(VS_SRC)/.applied
	$(SIGNOFF) run signoff/dqc_top_r141.toml -D build=$(BUILD) -D constraints=vspine/src/constraints \
	  --only $(VS_TIMING_CHECKS) --out $(BUILD)/r141/signoff/count_bound -j $(SIGNOFF_CORES)

# Pictures of the placed and the final levels
vs_picture = STAGE_IN=$(1) PICTURE_OUT=$(2) PICTURE_RESOLUTION=$(3) QT_QPA_PLATFORM=offscreen TECH_LEF='$(TECH_LEF)' \
  CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(4)' $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(2).log 2>&1 \
  || { tail -n 20 $(2).log; exit 1; }

.PHONY: vspine-pictures
vspine-pictures: $(VS_LANE)/change.odb $(VS_TOP)/change.odb $(VS_LANE)/place.odb $(VS_TOP)/place.odb
	@mkdir -p $(VSPINE)/pictures
	$(call vs_picture,$(VS_LANE)/place.def,$(VSPINE)/pictures/dqc_lane_vspine_placed.png,0.2,$(MACRO_LEFS))
	$(call vs_picture,$(VS_LANE)/change.def,$(VSPINE)/pictures/dqc_lane_vspine_routed.png,0.2,$(MACRO_LEFS))
	$(call vs_picture,$(VS_TOP)/place.def,$(VSPINE)/pictures/dqc_top_vspine_placed.png,0.6,$(VS_TOP_LEF))
	$(call vs_picture,$(VS_TOP)/change.def,$(VSPINE)/pictures/dqc_top_vspine_routed.png,0.6,$(VS_TOP_LEF))
	for picture in $(VSPINE)/pictures/*.png; do cp -f $$picture doc/images/; done
# make signoff
# The release is built from its own copy of the sources beside the rebuild
# of the earlier releases, then both levels are signed off, the lane first,
# beside their own checks.
BUILD_CHAINS += vspine_build
SIGNOFF_CHAIN_vspine_build := vspine-top
SIGNOFF_CHAINS += release21 release21_checks
SIGNOFF_CHAIN_release21 := signoff-vspine-lane signoff-vspine-top
SIGNOFF_CHAIN_release21_checks := check-vspine-floorplan checks-vspine-lane checks-vspine-top checks-vspine-flat check-vspine-views \
  check-vspine-abstract check-r141-count-bound
# CI: the floorplan check of both placed levels, and the early sign-off of
# each on its placed DEF. The top's reads the lane's views of every corner.
.PHONY: ci-vspine-early
ci-vspine-early: $(VS_LANE)/place.odb $(VS_TOP)/place.odb $(VS_LANE_VIEW_FILES) signoff/dqc_top_vspine.bumps.toml
	$(VS_LANE_SIGNOFF) --early $(VS_LANE)/place.def
	$(VS_TOP_SIGNOFF) --early $(VS_TOP)/place.def
CI_TARGETS += check-vspine-floorplan ci-vspine-early

# CI: the function checks of both levels on release 2.1's sources, and its
# bench seen to fail on release 1.4's RTL, on the faults that release 2.1
# mends and on nothing else. Every run of the top's bench begins with the
# shortest presetn, after which release 1.4 leaves apb_irq unknown, and its
# limits_min run also finds the padding entries; the lane's padding run
# finds them with release 2.1's top around release 1.4's lane.
R21_PADDING_MESSAGES := lane [0-7] result [0-9a-f]+, expected [0-9a-f]+
R21_RESET_MESSAGES := apb_irq is [1x] at pclk edge [0-9]+ (with presetn low|after presetn rose)|apb_irq unknown after reset

.PHONY: ci-function-vspine ci-r21-fix-bench
ci-function-vspine: $(VS_SRC)/.applied
	$(VS_LANE_SIGNOFF) --only $(FUNCTION_CHECKS) --out $(VSPINE)/signoff/lane_function -j $(THREADS)
	$(VS_TOP_SIGNOFF) --only $(FUNCTION_CHECKS) --out $(VSPINE)/signoff/top_function -j $(THREADS)

ci-r21-fix-bench: $(VS_SRC)/.applied $(R14_SRC)/.applied
	CHECK_LOGS=$(VSPINE)/checks/top scripts/fix_bench.sh --rtl $(R14_SRC)/designs/dqc_top.json \
	  --bench $(VS_SRC)/designs/dqc_top.json --every '$(R21_RESET_MESSAGES)' \
	  --fails 'test=limits_min:$(R21_PADDING_MESSAGES)'
	CHECK_LOGS=$(VSPINE)/checks/lane scripts/fix_bench.sh --rtl $(R14_SRC)/designs/dqc_lane.json \
	  --bench $(VS_SRC)/designs/dqc_lane.json --fails 'test=padding:$(R21_PADDING_MESSAGES)'
	@mkdir -p $(VSPINE)/checks/xcheck_before
	! CHECK_LOGS=$(VSPINE)/checks/xcheck_before scripts/xcheck.sh --apb-reset-cycles 4 --apb-outputs-at-release \
	  --files $(filter %_pkg.sv,$(R14_RTL)) $(filter-out %_pkg.sv,$(R14_RTL)) sim/*.sv > $(VSPINE)/checks/xcheck_before.log 2>&1
	grep -q '^apb_irq is x at pclk edge 4,' $(VSPINE)/checks/xcheck_before.log
	! grep -q '^apb_\(pready\|pslverr\) is' $(VSPINE)/checks/xcheck_before.log
	@echo "ci-r21-fix-bench: the four-state check fails on release 1.4's RTL on apb_irq alone"
CI_TARGETS += ci-function-vspine ci-r21-fix-bench

# CI: release 2.1's bench on its RTL with a fault of tests/cases/mutants
.PHONY: ci-r21-mutant-bench
ci-r21-mutant-bench: $(VS_SRC)/.applied
	$(call mutant_bench,$(VS_SRC),$(VSPINE)/mutants,results_ones_reset,test=core_reset,$(MUTANT_RESULTS_MESSAGE))
endif
