# Release 1.3: spare cells and the metal-programmable revision byte
# An engineering-change stage adds them to each grade's released routed
# levels: release 1.0's lane and release 1.1's top for the 1.067 GHz grade,
# release 1.2's lane and top for the 1.2 GHz grade. The same rules serve
# both grades, since the grade's own make runs this file in its copy of the
# sources (flow/g1200.mk). The revision cells come from a patch of their
# own, applied after the grade's patches to a copy of the sources.

R13 := $(BUILD)/r13
R13_SRC := $(R13)/src
R13_PATCH := eco/release-1.3.patch
R13_LANE := $(R13)/dqc_lane
R13_TOP := $(R13)/dqc_top

# Released starting points
R13_LANE_START := $(LANE)/final
R13_TOP_START := $(if $(GRADE),$(TOP)/eco,$(ECO_TOP)/functional)

# Sources
# The copy of each grade is made from the project's root (flow/g1200.mk
# makes the grade's), and the grade's make only reads it.
R13_COPIED := rtl tb constraints designs

# $(call r13_sources,folder,patches,copied folders)
define r13_sources
	rm -rf $(1).new
	mkdir -p $(1).new
	cp -r $(3) $(1).new/
	for patch in $(2) $(R13_PATCH); do patch -d $(1).new -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -e 's#"\(rtl\|tb\|constraints\)/#"$(1)/\1/#' $(1).new/designs/*.json
	sed -i -e 's#^source constraints/dqc_\(top\|lane\)\.#source $(1)/constraints/dqc_\1.#' $(1).new/constraints/dqc_*.sdc
	touch $(1).new/.applied
	rm -rf $(1)
	mv $(1).new $(1)
endef

ifeq ($(GRADE),)
R13_SOURCES = $(sort $(shell find $(R13_COPIED) -type f))

$(R13_SRC).inputs: FORCE
	$(call stamp,$(ECO_PATCH) $(R13_PATCH) $(R13_SOURCES),)

$(R13_SRC)/.applied: $(R13_SRC).inputs
	$(call r13_sources,$(R13_SRC),$(ECO_PATCH),$(R13_COPIED))
endif

R13_DESIGN := $(R13_SRC)/designs/dqc_top.json
R13_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(R13_DESIGN)'))['files']))" 2>/dev/null)
R13_SDC := $(R13_SRC)/constraints/dqc_top.func.sdc
R13_LANE_SDC := $(R13_SRC)/constraints/dqc_lane.func.sdc

# Synthesis of the top's new RTL
# The layout is the released top with the change edited in, so this netlist
# is only the reference that sign-off's equivalence check compares with.
$(R13_TOP)/synth.inputs: $(R13_SRC)/.applied FORCE
	$(call stamp,$(R13_SRC)/.applied $(R13_RTL) $(R13_SDC) $(R13_SRC)/constraints/dqc_top.interface.sdc \
	  constraints/grade.tcl $(SYNTH_SCRIPT) $(LANE_VIEW_SS),$(TOOL_VERSIONS) $(VT_FLAVOURS) $(DONT_USE) $(SYNTH_EFFORT))

$(R13_TOP)/synth/dqc_top.v: $(R13_TOP)/synth.inputs
	$(call synthesize,dqc_top,$(R13_TOP)/synth,$(R13_SDC),$(R13_RTL),$(LANE_VIEW_SS),dqc_lane,$(R13_TOP)/synth.log)

# Spares
# Flops and clock gates take the grade's register flavour, and the logic
# the flavour that the grade's paths lean on: LVT at 1.2 GHz, RVT at
# 1.067 GHz.
# A lane takes the clusters that fit under 53% utilization, the top a set
# count along its spine. Control registers are those of the row sequencer,
# the row end and the result queue in the lane, and of the APB block, the
# core control, the order queue, the load check and the result port at the
# top; part of the clusters goes to them.
R13_FLOP_VT := $(if $(GRADE),L,R)
R13_LOGIC_VT := $(if $(GRADE),L,R)
R13_SPARES = SPARE_PREFIX=spare_ SPARE_LOGIC_VT=$(R13_LOGIC_VT) SPARE_FLOP_VT=$(R13_FLOP_VT) FILL_VTS='$(VT_FLAVOURS)'
R13_LANE_SPARES = $(R13_SPARES) SPARE_STRONG= SPARE_REGION=strip SPARE_UTILIZATION=52.98 SPARE_CONTROL_SHARE=0.6 \
  SPARE_CONTROL='u_sequencer.* u_rowend.* u_results.*'
R13_TOP_SPARES = $(R13_SPARES) SPARE_STRONG=1 SPARE_REGION=spine SPARE_CLUSTERS=24 SPARE_CONTROL_SHARE=0.6 \
  SPARE_CONTROL='u_apb.* u_control.* u_queue.* u_check.* u_result_port.*'

# Hold at FF
# The router reads the 1.2 GHz top's worst hold about 3 ps kinder than
# sign-off, so its margin of 9 ps gives the plan's 6 ps at sign-off. The
# 1.067 GHz top keeps release 1.1's 5 ps. A delay cell goes only where the
# path has 45 ps of setup slack: it costs these paths some 33 ps at SS.
R13_HOLD = HOLD_MARGIN=$(if $(GRADE),9,5) HOLD_SETUP_ROOM=45

R13_SCRIPTS := flow/r13/stage.tcl flow/r13/spares.tcl flow/r13/revision.tcl flow/r13/hold.tcl tools/hooks/eco_route.tcl \
  flow/common/open.tcl flow/common/save.tcl flow/common/scenes.tcl constraints/grade.tcl

R13_LANE_ENV = DESIGN=dqc_lane PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(MACRO_LEFS)' MACRO_LIBS='$(MACRO_LIBS)' DONT_USE='$(DONT_USE)' \
  TIMING_CORNER=SS CORNER_LIBS='$(call corner_libs,SS)' FAST_CORNER=FF FAST_CORNER_LIBS='$(call corner_libs,FF)' \
  SDC_FILE=$(R13_LANE_SDC) SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M5-M6

R13_LANE_VIEWS := $(R13_LANE)/views
R13_TOP_ENV = DESIGN=dqc_top PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS=$(R13_LANE_VIEWS)/dqc_lane.lef MACRO_LIBS=$(R13_LANE_VIEWS)/dqc_lane.SS.lib \
  FAST_MACRO_LIBS=$(R13_LANE_VIEWS)/dqc_lane.FF.lib DONT_USE='$(DONT_USE)' \
  TIMING_CORNER=SS CORNER_LIBS='$(call corner_libs,SS)' FAST_CORNER=FF FAST_CORNER_LIBS='$(call corner_libs,FF)' \
  SDC_FILE=$(R13_SDC) SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M6-M7

# The stage on the released lane
$(R13_LANE)/change.inputs: $(R13_SRC)/.applied $(R13_LANE_START).odb FORCE
	$(call stamp,$(R13_LANE_START).odb $(R13_LANE_SDC) $(R13_SCRIPTS),$(TOOL_VERSIONS) $(VT_FLAVOURS) $(DONT_USE) $(R13_LANE_SPARES))

$(R13_LANE)/change.odb: $(R13_LANE)/change.inputs
	$(R13_LANE_ENV) $(R13_LANE_SPARES) STAGE_IN=$(R13_LANE_START).odb STAGE_OUT=$(R13_LANE)/change \
	  $(call pnr,flow/r13/stage.tcl,$(R13_LANE)/change.log)

# The stage on the released top, against the release 1.3 lane's views
$(R13_TOP)/change.inputs: $(R13_SRC)/.applied $(R13_TOP_START).odb $(foreach corner,SS FF,$(R13_LANE_VIEWS)/dqc_lane.$(corner).lib) FORCE
	$(call stamp,$(R13_TOP_START).odb $(R13_SDC) $(R13_SRC)/constraints/dqc_top.interface.sdc $(R13_SCRIPTS) \
	  $(foreach corner,SS FF,$(R13_LANE_VIEWS)/dqc_lane.$(corner).lib) $(R13_LANE_VIEWS)/dqc_lane.lef, \
	  $(TOOL_VERSIONS) $(VT_FLAVOURS) $(DONT_USE) $(R13_TOP_SPARES) $(R13_HOLD) REVISION=0x02)

$(R13_TOP)/change.odb: $(R13_TOP)/change.inputs
	$(R13_TOP_ENV) $(R13_TOP_SPARES) $(R13_HOLD) REVISION=0x02 STAGE_IN=$(R13_TOP_START).odb STAGE_OUT=$(R13_TOP)/change \
	  $(call pnr,flow/r13/stage.tcl,$(R13_TOP)/change.log)

# GDS
$(R13_LANE)/change.gds.inputs: $(R13_LANE)/change.odb FORCE
	$(call stamp,$(R13_LANE)/change.def flow/common/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE_CELL_GDS),$(shell $(KLAYOUT) -v))

$(R13_LANE)/change.gds: $(R13_LANE)/change.gds.inputs
	$(KLAYOUT) -zz -r flow/common/gds_merge.py -rd def_file=$(R13_LANE)/change.def -rd top=dqc_lane \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	  -rd gds_files='$(LANE_CELL_GDS)' -rd allow_empty='fakeram_.*' -rd out_file=$(R13_LANE)/change.part.gds \
	  > $(R13_LANE)/change.gds.log 2>&1 || { tail -n 20 $(R13_LANE)/change.gds.log; exit 1; }
	mv -f $(R13_LANE)/change.part.gds $@

R13_TOP_GDS_SOURCES := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(R13_LANE)/change.gds

$(R13_TOP)/dqc_top.gds.inputs: $(R13_TOP)/change.odb $(R13_LANE)/change.gds FORCE
	$(call stamp,$(R13_TOP)/change.def flow/top/gds.py $(R13_TOP_GDS_SOURCES) $(R13_LANE_VIEWS)/dqc_lane.lef,)

$(R13_TOP)/dqc_top.gds: $(R13_TOP)/dqc_top.gds.inputs
	$(KLAYOUT_PYTHON) flow/top/gds.py $(R13_TOP)/change.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(R13_LANE_VIEWS)/dqc_lane.lef) $(addprefix --gds ,$(R13_TOP_GDS_SOURCES)) \
	  -o $(R13_TOP)/dqc_top.part.gds > $(R13_TOP)/gds.log 2>&1 || { tail -n 20 $(R13_TOP)/gds.log; exit 1; }
	mv -f $(R13_TOP)/dqc_top.part.gds $@

# Lane views
# As the released lane's (flow/lane.mk), one session a corner, with the
# inputs that share a net timed apart (flow/r13/views.tcl).
R13_VIEW_SCRIPTS := flow/r13/views.tcl tools/hooks/joint_inputs.tcl

$(R13_LANE_VIEWS)/dqc_lane.views.sdc: $(R13_SRC)/.applied
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $(R13_LANE_SDC) > $@

$(R13_LANE_VIEWS)/views.inputs: $(R13_LANE)/change.odb $(R13_LANE_VIEWS)/dqc_lane.views.sdc FORCE
	$(call stamp,$(R13_LANE)/change.odb $(foreach corner,SS TT FF,$(R13_LANE)/change.$(corner).spef) \
	  $(R13_LANE_VIEWS)/dqc_lane.views.sdc $(R13_VIEW_SCRIPTS) flow/lane/views.tcl constraints/grade.tcl,$(TOOL_VERSIONS))

r13_lane_view = $(R13_LANE_ENV) VIEW_SCRIPT=flow/lane/views.tcl STAGE_IN=$(R13_LANE)/change.odb SPEF_IN=$(R13_LANE)/change.$(1).spef \
  SDC_FILE=$(R13_LANE_VIEWS)/dqc_lane.views.sdc TIMING_CORNER=$(1) CORNER_LIBS='$(call corner_libs,$(1))'

$(R13_LANE_VIEWS)/dqc_lane.SS.lib $(R13_LANE_VIEWS)/dqc_lane.lef &: $(R13_LANE_VIEWS)/views.inputs
	$(call r13_lane_view,SS) VIEW_OUT=$(R13_LANE_VIEWS)/dqc_lane.SS.lib LEF_OUT=$(R13_LANE_VIEWS)/dqc_lane.lef \
	  $(call pnr,flow/r13/views.tcl,$(R13_LANE_VIEWS)/SS.log)

$(R13_LANE_VIEWS)/dqc_lane.%.lib: $(R13_LANE_VIEWS)/views.inputs
	$(call r13_lane_view,$*) VIEW_OUT=$@ $(call pnr,flow/r13/views.tcl,$(R13_LANE_VIEWS)/$*.log)

$(eval $(call view_copy,$(R13_LANE_VIEWS)/dqc_lane.gds,$(R13_LANE)/change.gds,$(R13_LANE)/change.gds,$(R13_LANE_VIEWS)/gds.inputs))
$(eval $(call view_copy,$(R13_LANE_VIEWS)/dqc_lane.v,$(R13_LANE)/change.v,$(R13_LANE)/change.odb,$(R13_LANE_VIEWS)/netlist.inputs))
$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_copy,$(R13_LANE_VIEWS)/dqc_lane.$(corner).spef,$(R13_LANE)/change.$(corner).spef,$(R13_LANE)/change.odb,$(R13_LANE_VIEWS)/$(corner).spef.inputs)))

R13_LANE_VIEW_FILES := $(addprefix $(R13_LANE_VIEWS)/dqc_lane.,gds lef v $(foreach corner,$(VIEW_CORNERS),$(corner).lib $(corner).spef))

# Top views
# As the released top's (flow/views.mk), from the copy's constraints
# without driving cells, and with the inputs that share a net timed apart.
R13_TOP_VIEWS := $(R13_TOP)/views
R13_TOP_VIEWS_WORK := $(R13_TOP_VIEWS)/work

$(R13_TOP_VIEWS_WORK)/dqc_top.interface.sdc: $(R13_SRC)/.applied
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $(R13_SRC)/constraints/dqc_top.interface.sdc > $@

$(R13_TOP_VIEWS_WORK)/dqc_top.views.sdc: $(R13_SRC)/.applied $(R13_TOP_VIEWS_WORK)/dqc_top.interface.sdc
	sed 's|$(R13_SRC)/constraints/dqc_top.interface.sdc|$(R13_TOP_VIEWS_WORK)/dqc_top.interface.sdc|' $(R13_SDC) > $@.part
	grep -q '^source $(R13_TOP_VIEWS_WORK)/dqc_top.interface.sdc' $@.part
	! grep -q set_driving_cell $@.part $(R13_TOP_VIEWS_WORK)/dqc_top.interface.sdc
	mv -f $@.part $@

R13_TOP_VIEW_SDC := $(R13_TOP_VIEWS_WORK)/dqc_top.views.sdc $(R13_TOP_VIEWS_WORK)/dqc_top.interface.sdc

$(R13_TOP_VIEWS_WORK)/%.lib.inputs: $(R13_TOP)/change.odb $(R13_LANE_VIEWS)/dqc_lane.%.lib $(R13_TOP_VIEW_SDC) FORCE
	$(call stamp,$(R13_TOP)/change.odb $(R13_TOP)/change.$*.spef $(R13_LANE_VIEWS)/dqc_lane.$*.lib $(R13_TOP_VIEW_SDC) \
	  $(R13_VIEW_SCRIPTS) flow/top/views.tcl constraints/grade.tcl,$(TOOL_VERSIONS))
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(R13_TOP_VIEWS_WORK)/$(corner).lib.inputs)

r13_top_view = $(TOP_ENV) VIEW_SCRIPT=flow/top/views.tcl STAGE_IN=$(R13_TOP)/change.odb SPEF_IN=$(R13_TOP)/change.$(1).spef \
  SDC_FILE=$(R13_TOP_VIEWS_WORK)/dqc_top.views.sdc TIMING_CORNER=$(1) CORNER_LIBS='$(call corner_libs,$(1))' \
  MACRO_LIBS=$(R13_LANE_VIEWS)/dqc_lane.$(1).lib

$(R13_TOP_VIEWS)/dqc_top.SS.lib $(R13_TOP_VIEWS_WORK)/dqc_top.raw.lef &: $(R13_TOP_VIEWS_WORK)/SS.lib.inputs
	$(call r13_top_view,SS) VIEW_OUT=$(R13_TOP_VIEWS)/dqc_top.SS.lib LEF_OUT=$(R13_TOP_VIEWS_WORK)/dqc_top.raw.lef \
	  $(call pnr,flow/r13/views.tcl,$(R13_TOP_VIEWS_WORK)/SS.log)

$(R13_TOP_VIEWS)/dqc_top.%.lib: $(R13_TOP_VIEWS_WORK)/%.lib.inputs
	$(call r13_top_view,$*) VIEW_OUT=$@ $(call pnr,flow/r13/views.tcl,$(R13_TOP_VIEWS_WORK)/$*.log)

$(R13_TOP_VIEWS_WORK)/lef.inputs: $(R13_TOP_VIEWS_WORK)/dqc_top.raw.lef FORCE
	$(call stamp,$(R13_TOP_VIEWS_WORK)/dqc_top.raw.lef $(R13_TOP)/change.def flow/top/abstract.py flow/top/bump_sources.py,)

$(R13_TOP_VIEWS)/dqc_top.lef: $(R13_TOP_VIEWS_WORK)/lef.inputs
	python3 flow/top/abstract.py $(R13_TOP_VIEWS_WORK)/dqc_top.raw.lef --def $(R13_TOP)/change.def -o $@.part
	mv -f $@.part $@

$(eval $(call view_copy,$(R13_TOP_VIEWS)/dqc_top.gds,$(R13_TOP)/dqc_top.gds,$(R13_TOP)/dqc_top.gds,$(R13_TOP_VIEWS_WORK)/gds.inputs))
$(eval $(call view_copy,$(R13_TOP_VIEWS)/dqc_top.v,$(R13_TOP)/change.v,$(R13_TOP)/change.odb,$(R13_TOP_VIEWS_WORK)/netlist.inputs))
$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_copy,$(R13_TOP_VIEWS)/dqc_top.$(corner).spef,$(R13_TOP)/change.$(corner).spef,$(R13_TOP)/change.odb,$(R13_TOP_VIEWS_WORK)/$(corner).spef.inputs)))

R13_TOP_VIEW_FILES := $(addprefix $(R13_TOP_VIEWS)/dqc_top.,gds lef v $(foreach corner,$(VIEW_CORNERS),$(corner).lib $(corner).spef))

.PHONY: r13-lane r13-top r13-synth
r13-lane: $(R13_LANE)/change.odb $(R13_LANE)/change.gds $(R13_LANE_VIEW_FILES)
r13-top: r13-lane $(R13_TOP)/synth/dqc_top.v $(R13_TOP)/change.odb $(R13_TOP)/dqc_top.gds $(R13_TOP_VIEW_FILES)
r13-synth: $(R13_TOP)/synth/dqc_top.v

# CI: the stage check on a database with spares
# The placed lane with spares must pass it, and must fail it again once a
# real register has lost its clock, or once a spare flop takes data with its
# clock still tied. The released check, which counts the spares' tied
# clocks, must fail the database with spares.
R13_CI := $(R13)/ci
R13_CI_CUT := u_sequencer.advance_pending$$_SDFF_PP0_
R13_CI_RUN = $(R13_LANE_ENV) $(R13_LANE_SPARES) SPARE_CLUSTERS=10 SDC_FILE=constraints/dqc_lane.func.sdc

.PHONY: ci-r13-stage-check
ci-r13-stage-check: $(LANE)/stitch.odb
	@mkdir -p $(R13_CI)
	$(R13_CI_RUN) STAGE_IN=$< STAGE_OUT=$(R13_CI)/spares $(call pnr,flow/r13/ci_spares.tcl,$(R13_CI)/spares.log)
	$(R13_CI_RUN) STAGE_IN=$< STAGE_OUT=$(R13_CI)/cut CUT_CLOCK='$(R13_CI_CUT)' \
	  $(call pnr,flow/r13/ci_spares.tcl,$(R13_CI)/cut.log)
	$(R13_CI_RUN) STAGE_IN=$(R13_CI)/spares.odb $(call pnr,flow/r13/check_stage.tcl,$(R13_CI)/check.spares.log)
	@grep -h "^check" $(R13_CI)/check.spares.log
	@if $(R13_CI_RUN) STAGE_IN=$(R13_CI)/spares.odb $(PNR) -no_init -no_splash -exit -threads $(THREADS) \
	  flow/common/check_stage.tcl > $(R13_CI)/check.unskipped.log 2>&1; then \
	  echo "ci-r13-stage-check: the released stage check passed the spares' tied clocks"; exit 1; fi
	@grep -h "^check of\|unclocked" $(R13_CI)/check.unskipped.log
	@if $(R13_CI_RUN) STAGE_IN=$(R13_CI)/cut.odb $(PNR) -no_init -no_splash -exit -threads $(THREADS) \
	  flow/r13/check_stage.tcl > $(R13_CI)/check.cut.log 2>&1; then \
	  echo "ci-r13-stage-check: the check passed a database whose register has no clock"; exit 1; fi
	@grep -q "unclocked" $(R13_CI)/check.cut.log || { tail -n 20 $(R13_CI)/check.cut.log; \
	  echo "ci-r13-stage-check: the check failed the cut clock for another reason"; exit 1; }
	@grep -h "^check of\|unclocked" $(R13_CI)/check.cut.log
	$(R13_CI_RUN) STAGE_IN=$< STAGE_OUT=$(R13_CI)/used USE_SPARE='spare_00_sdf0 $(R13_CI_CUT)' \
	  $(call pnr,flow/r13/ci_spares.tcl,$(R13_CI)/used.log)
	@if $(R13_CI_RUN) STAGE_IN=$(R13_CI)/used.odb $(PNR) -no_init -no_splash -exit -threads $(THREADS) \
	  flow/r13/check_stage.tcl > $(R13_CI)/check.used.log 2>&1; then \
	  echo "ci-r13-stage-check: the check passed a spare flop in use with its clock tied"; exit 1; fi
	@grep -q "unclocked" $(R13_CI)/check.used.log || { tail -n 20 $(R13_CI)/check.used.log; \
	  echo "ci-r13-stage-check: the check failed the spare in use for another reason"; exit 1; }
	@grep -h "^check\|unclocked" $(R13_CI)/check.used.log
	@echo "ci-r13-stage-check: passes with spares in, fails on a register or a spare in use without a clock"
CI_TARGETS += ci-r13-stage-check

# Own checks of release 1.3, as of the released levels (flow/signoff.mk)
# The spare inventory also holds the lanes to 53% utilization with the
# spares and their tie cells counted, and every control register to the
# plan's distance from its nearest cluster.
R13_LANE_FINAL_SDC := --sdc func=$(R13_LANE_SDC) --sdc shift=$(R13_SRC)/constraints/dqc_lane.shift.sdc
R13_TOP_FINAL_SDC := --sdc func=$(R13_SDC) --sdc shift=$(R13_SRC)/constraints/dqc_top.shift.sdc
R13_LANE_VIEW_ARGS := --lef $(R13_LANE_VIEWS)/dqc_lane.lef --lib '$(R13_LANE_VIEWS)/dqc_lane.%c.lib'
R13_LANE_CONTROL := $(foreach module,u_sequencer u_rowend u_results,--control '$(module).*')
R13_TOP_CONTROL := $(foreach module,u_apb u_control u_queue u_check u_result_port,--control '$(module).*')
R13_LANE_DISTANCE := 15
R13_TOP_DISTANCE := 20
R13_RTL_FILES = $(filter-out %_pkg.sv,$(R13_RTL))

.PHONY: checks-r13-lane checks-r13-top checks-r13-flat checks-r13-boundary check-r13-views

# The checks keep their logs apart from the released levels', since make
# signoff runs both at once.
checks-r13-lane checks-r13-top checks-r13-flat checks-r13-boundary check-r13-views: export CHECK_LOGS := $(R13)/checks

checks-r13-lane: r13-lane
	scripts/clock_slew.sh --def $(R13_LANE)/change.def --spef '$(R13_LANE)/change.%c.spef' $(R13_LANE_FINAL_SDC)
	python3 scripts/trunk_report.py --level lane $(R13_LANE)/change.def
	python3 scripts/slvt_share.py $(R13_LANE)/change.def
	scripts/scan_shift.sh --top dqc_lane --netlist $(R13_LANE)/change.v
	scripts/clock_leaves.sh --def $(R13_LANE)/change.def --spef '$(R13_LANE)/change.%c.spef' --sdc $(R13_LANE_SDC) \
	  --csv $(R13)/checks/dqc_lane.leaves.csv
	python3 scripts/spare_inventory.py --level lane $(R13_LANE)/change.def $(R13_LANE_CONTROL) \
	  --distance $(R13_LANE_DISTANCE) --max-utilization 53 \
	  --leaves $(R13)/checks/dqc_lane.leaves.csv --chains $(R13)/checks/dqc_lane/chains.txt
	python3 scripts/lef_compare.py $(LANE_VIEWS)/dqc_lane.lef $(R13_LANE_VIEWS)/dqc_lane.lef

checks-r13-top: r13-top
	scripts/clock_slew.sh --def $(R13_TOP)/change.def --spef '$(R13_TOP)/change.%c.spef' $(R13_TOP_FINAL_SDC) $(R13_LANE_VIEW_ARGS)
	python3 scripts/trunk_report.py --level top $(R13_TOP)/change.def --lef $(R13_LANE_VIEWS)/dqc_lane.lef
	python3 scripts/slvt_share.py $(R13_TOP)/change.def --lef $(R13_LANE_VIEWS)/dqc_lane.lef
	scripts/scan_shift.sh --top dqc_top --netlist $(R13_TOP)/change.v --block dqc_lane=$(R13_LANE)/change.v
	scripts/xcheck.sh --files $(filter %_pkg.sv,$(R13_RTL)) $(R13_RTL_FILES) sim/*.sv
	scripts/xcheck.sh --netlist $(R13_TOP)/change.v --netlist $(R13_LANE)/change.v
	scripts/clock_leaves.sh --def $(R13_TOP)/change.def --spef '$(R13_TOP)/change.%c.spef' --sdc $(R13_SDC) \
	  $(R13_LANE_VIEW_ARGS) --csv $(R13)/checks/dqc_top.leaves.csv
	python3 scripts/spare_inventory.py --level top $(R13_TOP)/change.def --lef $(R13_LANE_VIEWS)/dqc_lane.lef \
	  $(R13_TOP_CONTROL) --distance $(R13_TOP_DISTANCE) --revision 0x02 \
	  --leaves $(R13)/checks/dqc_top.leaves.csv --chains $(R13)/checks/dqc_top/chains.txt

checks-r13-flat: r13-top
	scripts/flat_checks.sh --top-netlist $(R13_TOP)/change.v --lane-netlist $(R13_LANE)/change.v \
	  --top-spef '$(R13_TOP)/change.%c.spef' --lane-spef '$(R13_LANE)/change.%c.spef' --sdc $(R13_SDC)

checks-r13-boundary: r13-top
	scripts/boundary_timing.sh --top-netlist $(R13_TOP)/change.v --lane-netlist $(R13_LANE)/change.v \
	  --top-spef '$(R13_TOP)/change.%c.spef' --lane-spef '$(R13_LANE)/change.%c.spef' \
	  --lib '$(R13_LANE_VIEWS)/dqc_lane.%c.lib' --sdc $(R13_SDC)

# The views read back, and the abstract compared with the released top's
R13_RELEASED_TOP_LEF := $(if $(GRADE),$(TOP_VIEWS),$(ECO_VIEWS))/dqc_top.lef

check-r13-views: r13-top
	scripts/views_readback.sh --lef $(R13_TOP_VIEWS)/dqc_top.lef --lib '$(R13_TOP_VIEWS)/dqc_top.%c.lib' \
	  --netlist $(R13_TOP_VIEWS)/dqc_top.v --spef '$(R13_TOP_VIEWS)/dqc_top.%c.spef' \
	  --lane-lib '$(R13_LANE_VIEWS)/dqc_lane.%c.lib' --sdc $(R13_SDC)
	python3 scripts/lef_compare.py $(R13_RELEASED_TOP_LEF) $(R13_TOP_VIEWS)/dqc_top.lef


# Pictures of each level with the spares and the revision cells highlighted
# Highlights are drawn only by the GUI, which runs offscreen.
r13_picture = QT_QPA_PLATFORM=offscreen TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' STAGE_IN=$(1) PICTURE_OUT=$(2) \
  $(3) $(OPENROAD) -gui -no_init -no_splash -exit flow/r13/picture.tcl > $(R13)/$(notdir $(2)).log 2>&1 \
  || { tail -n 20 $(R13)/$(notdir $(2)).log; exit 1; }

doc/images/dqc_lane_r13_spares.png: $(R13_LANE)/change.odb flow/r13/picture.tcl
	$(call r13_picture,$(R13_LANE)/change.def,$@,MACRO_LEFS='$(MACRO_LEFS)' PICTURE_RESOLUTION=0.2)

doc/images/dqc_top_r13_spares.png: $(R13_TOP)/change.odb flow/r13/picture.tcl
	$(call r13_picture,$(R13_TOP)/change.def,$@,MACRO_LEFS=$(R13_LANE_VIEWS)/dqc_lane.lef PICTURE_RESOLUTION=0.4)

# Sign-off of the 1.067 GHz grade's release 1.3; the 1.2 GHz grade's is in
# flow/g1200.mk, since sign-off runs from the project's root.
ifeq ($(GRADE),)
R13_LANE_SIGNOFF := $(SIGNOFF) run signoff/dqc_lane_r13.toml -D build=$(BUILD)
R13_TOP_SIGNOFF := $(SIGNOFF) run signoff/dqc_top_r13.toml -D build=$(BUILD)

.PHONY: signoff-r13-lane signoff-r13-top signoff-r13-top-timing
signoff-r13-lane: r13-lane
	$(R13_LANE_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-r13-top: r13-top
	$(R13_TOP_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-r13-top-timing:
	$(R13_TOP_SIGNOFF) --only $(TOP_TIMING_CHECKS),frozen --out $(R13)/signoff/top_timing -j $(THREADS)

# CI: release 1.3's function checks of the top
.PHONY: ci-function-r13
ci-function-r13: $(R13_SRC)/.applied
	$(R13_TOP_SIGNOFF) --only $(FUNCTION_CHECKS) --out $(R13)/signoff/top_function -j $(THREADS)
CI_TARGETS += ci-function-r13

EARLIER_CHAINS += release13
SIGNOFF_CHAIN_release13 := r13-lane r13-top signoff-r13-lane checks-r13-lane signoff-r13-top checks-r13-top \
  checks-r13-flat checks-r13-boundary check-r13-views
endif

# Trial of a metal-only change
# A copy of the 1.067 GHz top of release 1.3 takes revision 0xFD in the
# metal layers alone. Sign-off's frozen check must find its base layers
# equal to release 1.3's, the inventory must read the new revision, and the
# locked bench, which expects 0x44514302, must fail on the changed netlist
# and pass on the unchanged reference, so that the read-back is shown to
# come from the revision cells.
ifeq ($(GRADE),)
R13_METAL := $(R13)/metal
R13_METAL_REVISION := 0xFD
R13_METAL_CONFIG := $(R13_METAL)/dqc_top_r13_metal.toml
lc = $(shell echo $(1) | tr A-F a-f)

.PHONY: check-r13-metal-change
check-r13-metal-change: r13-top
	@mkdir -p $(R13_METAL)
	$(R13_TOP_ENV) REVISION=$(R13_METAL_REVISION) STAGE_IN=$(R13_TOP)/change.odb STAGE_OUT=$(R13_METAL)/change \
	  $(call pnr,flow/r13/revision_change.tcl,$(R13_METAL)/change.log)
	@grep "^revision change" $(R13_METAL)/change.log
	python3 scripts/spare_inventory.py --level top $(R13_METAL)/change.def --lef $(R13_LANE_VIEWS)/dqc_lane.lef \
	  $(R13_TOP_CONTROL) --distance $(R13_TOP_DISTANCE) --revision $(R13_METAL_REVISION)
	sed -e 's#^def = .*#def = "$$build/r13/metal/change.def"#' -e 's#^start = .*#start = "$$build/r13/dqc_top/change.def"#' \
	  -e 's#^keep = .*#keep = ["base_layers", "pins", "pin_order", "outline"]#' -e '/^except = /{N;d}' \
	  signoff/dqc_top_r13.toml > $(R13_METAL_CONFIG)
	grep -q 'base_layers' $(R13_METAL_CONFIG)
	$(SIGNOFF) run $(R13_METAL_CONFIG) -D build=$(BUILD) --only frozen --out $(R13_METAL)/frozen -j $(THREADS)
	@if $(SIGNOFF) run $(R13_METAL_CONFIG) -D build=$(BUILD) --only gatesim --out $(R13_METAL)/gatesim -j $(THREADS) \
	  > $(R13_METAL)/gatesim.log 2>&1; then \
	  echo "check-r13-metal-change: the bench passed a netlist whose ID reads revision $(R13_METAL_REVISION)"; exit 1; fi
	@grep -q "ID reads 445143$(subst 0x,,$(call lc,$(R13_METAL_REVISION)))" $(R13_METAL)/gatesim.log || { \
	  tail -n 20 $(R13_METAL)/gatesim.log; echo "check-r13-metal-change: the bench failed for another reason"; exit 1; }
	@! grep -q "fail synth/" $(R13_METAL)/gatesim.log || { \
	  echo "check-r13-metal-change: the bench failed on the unchanged reference too"; exit 1; }
	@grep -h "FAIL\|PASS" $(R13_METAL)/gatesim.log
	@echo "check-r13-metal-change: revision $(R13_METAL_REVISION) set in the metal layers alone, and read back"
endif
