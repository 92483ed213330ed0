# Release 1.4.2: the lane's padding entries left unwritten, in M2 to M4 and
# V1 to V3 alone
# A stage on release 1.3's routed lane of each grade makes the edits of
# flow/r142/lane_edits*.tcl on the lane's spares, routes only the new
# branches as release 1.4.1's stage does (flow/r141/branches.py), and
# merges them into release 1.3's DEF. The top is release 1.4.1's as routed,
# streamed and timed with the new lane. The grade's make runs this file in
# its copy of the sources (flow/g1200.mk).

R142 := $(BUILD)/r142
R142_SRC := $(R142)/src
R142_PATCH := eco/release-1.4.2.patch
R142_LANE := $(R142)/dqc_lane
R142_TOP := $(R142)/dqc_top
R142_LANE_START := $(R13_LANE)/change
R142_EDITS := flow/r142/lane_edits$(if $(GRADE),_$(GRADE)).tcl

# Sources: release 1.4's with release 1.4.2's patch. The grade's copy is
# made by the project's make (flow/g1200.mk).
ifeq ($(GRADE),)
$(R142_SRC).inputs: FORCE
	$(call stamp,$(ECO_PATCH) $(R13_PATCH) $(R14_PATCH) $(R142_PATCH) $(R14_SOURCES),)

$(R142_SRC)/.applied: $(R142_SRC).inputs
	$(call r14_sources,$(R142_SRC),$(ECO_PATCH),$(R14_COPIED),$(R142_PATCH))
endif

r142_design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(R142_SRC)/designs/$(1).json'))['files']))" 2>/dev/null)
R142_LANE_RTL = $(call r142_design_files,dqc_lane)
R142_LANE_SDC := $(R142_SRC)/constraints/dqc_lane.func.sdc

# Synthesis of the lane's new RTL
# The layout is release 1.3's lane with the change made in its metal, so
# this netlist is only the reference that sign-off's equivalence check
# compares with.
R142_LANE_SYNTH := $(R142_LANE)/synth

$(R142_LANE_SYNTH).inputs: $(R142_SRC)/.applied FORCE
	$(call stamp,$(R142_SRC)/.applied $(R142_LANE_RTL) $(R142_LANE_SDC) constraints/grade.tcl \
	  $(SYNTH_SCRIPT) $(MACRO_LIBS),$(TOOL_VERSIONS) $(VT_FLAVOURS) $(DONT_USE) $(SYNTH_EFFORT))

$(R142_LANE_SYNTH)/dqc_lane.v: override private THREADS := 6
$(R142_LANE_SYNTH)/dqc_lane.v: $(R142_LANE_SYNTH).inputs
	$(call synthesize,dqc_lane,$(R142_LANE_SYNTH),$(R142_LANE_SDC),$(R142_LANE_RTL),$(MACRO_LIBS),,$(R142_LANE_SYNTH).log)

R142_LANE_ENV = $(subst SDC_FILE=$(R13_LANE_SDC),SDC_FILE=$(R142_LANE_SDC),$(R13_LANE_ENV))

# The edits on release 1.3's lane, unrouted
$(R142_LANE)/edited.inputs: $(R142_SRC)/.applied FORCE
	$(call stamp,$(R142_LANE_START).odb $(R142_EDITS) flow/r141/edit.tcl flow/common/open.tcl $(R142_LANE_SDC),$(TOOL_VERSIONS))

$(R142_LANE)/edited.odb: $(R142_LANE)/edited.inputs
	$(R142_LANE_ENV) EDITS='$(R142_EDITS)' STAGE_IN=$(R142_LANE_START).odb STAGE_OUT=$(R142_LANE)/edited \
	  $(call pnr,flow/r141/edit.tcl,$(R142_LANE)/edited.log)

# The route plan, the new branches alone on M2 to M4, and the merge, as
# release 1.4.1's (flow/r141.mk)
$(R142_LANE)/plan.inputs: $(R142_LANE)/edited.odb FORCE
	$(call stamp,$(R142_LANE_START).def $(R142_LANE)/edited.edits flow/r141/branches.py $(TECH_LEF),)

$(R142_LANE)/plan.json: $(R142_LANE)/plan.inputs
	python3 flow/r141/branches.py plan $(R142_LANE_START).def --edits $(R142_LANE)/edited.edits --tech $(TECH_LEF) \
	  -o $(R142_LANE)/plan.part.json --tcl $(R142_LANE)/scratch.tcl > $(R142_LANE)/plan.rpt
	cat $(R142_LANE)/plan.rpt
	mv -f $(R142_LANE)/plan.part.json $@

R142_ROUTE_SEED := 0

$(R142_LANE)/routed.inputs: $(R142_LANE)/plan.json FORCE
	$(call stamp,$(R142_LANE)/edited.odb $(R142_LANE)/scratch.tcl flow/r141/route.tcl tools/hooks/branch_route.tcl,$(TOOL_VERSIONS) $(R142_ROUTE_SEED))

$(R142_LANE)/routed.def: $(R142_LANE)/routed.inputs
	ROUTE_SEED=$(R142_ROUTE_SEED) SCRATCH=$(R142_LANE)/scratch.tcl STAGE_IN=$(R142_LANE)/edited.odb STAGE_OUT=$(R142_LANE)/routed \
	  $(call pnr,flow/r141/route.tcl,$(R142_LANE)/routed.log)

$(R142_LANE)/merge.inputs: $(R142_LANE)/routed.def FORCE
	$(call stamp,$(R142_LANE_START).def $(R142_LANE)/edited.def $(R142_LANE)/routed.def $(R142_LANE)/plan.json \
	  flow/r141/branches.py $(TECH_LEF),)

$(R142_LANE)/change.def: $(R142_LANE)/merge.inputs
	python3 flow/r141/branches.py merge $(R142_LANE_START).def --edited $(R142_LANE)/edited.def --routed $(R142_LANE)/routed.def \
	  --plan $(R142_LANE)/plan.json --tech $(TECH_LEF) -o $(R142_LANE)/change.part.def --record $(R142_LANE)/merge.json
	python3 flow/r141/branches.py check $(R142_LANE_START).def $(R142_LANE)/change.part.def --plan $(R142_LANE)/plan.json \
	  --tech $(TECH_LEF) --record $(R142_LANE)/merge.json | tee $(R142_LANE)/check.rpt
	mv -f $(R142_LANE)/change.part.def $@

$(R142_LANE)/route_plan.rst: $(R142_LANE)/change.def
	python3 flow/r141/branches.py report $(R142_LANE_START).def $(R142_LANE)/change.def --plan $(R142_LANE)/plan.json \
	  --record $(R142_LANE)/merge.json --tech $(TECH_LEF) -o $@

# The merged lane read back: rules, wiring, parasitics and timing
R142_REPAIR = HOLD_MARGIN=5 DATA_SLEW_LIMIT=150

$(R142_LANE)/change.inputs: $(R142_LANE)/change.def FORCE
	$(call stamp,$(R142_LANE)/change.def $(R142_LANE_SDC) flow/r142/change.tcl tools/hooks/branch_route.tcl \
	  flow/common/scenes.tcl constraints/grade.tcl $(R142_LANE_START).def \
	  $(foreach corner,SS FF,$(R142_LANE_START).$(corner).spef),$(TOOL_VERSIONS) $(VT_FLAVOURS) $(R142_REPAIR))

$(R142_LANE)/change.odb: $(R142_LANE)/change.inputs
	$(R142_LANE_ENV) $(R142_REPAIR) CHANGED_NETS="$$(python3 flow/r141/branches.py nets $(R142_LANE)/plan.json)" \
	  START_DEF=$(R142_LANE_START).def STAGE_IN=$(R142_LANE)/change.def STAGE_OUT=$(R142_LANE)/change \
	  $(call pnr,flow/r142/change.tcl,$(R142_LANE)/change.log)

# GDS, as release 1.3's lane
$(R142_LANE)/change.gds.inputs: $(R142_LANE)/change.odb FORCE
	$(call stamp,$(R142_LANE)/change.def flow/common/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE_CELL_GDS),$(shell $(KLAYOUT) -v))

$(R142_LANE)/change.gds: $(R142_LANE)/change.gds.inputs
	$(KLAYOUT) -zz -r flow/common/gds_merge.py -rd def_file=$(R142_LANE)/change.def -rd top=dqc_lane \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	  -rd gds_files='$(LANE_CELL_GDS)' -rd allow_empty='fakeram_.*' -rd out_file=$(R142_LANE)/change.part.gds \
	  > $(R142_LANE)/change.gds.log 2>&1 || { tail -n 20 $(R142_LANE)/change.gds.log; exit 1; }
	mv -f $(R142_LANE)/change.part.gds $@

# Lane views, as release 1.3's, one session a corner
R142_LANE_VIEWS := $(R142_LANE)/views

$(R142_LANE_VIEWS)/dqc_lane.views.sdc: $(R142_SRC)/.applied
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $(R142_LANE_SDC) > $@

$(R142_LANE_VIEWS)/views.inputs: $(R142_LANE)/change.odb $(R142_LANE_VIEWS)/dqc_lane.views.sdc FORCE
	$(call stamp,$(R142_LANE)/change.odb $(foreach corner,SS TT FF,$(R142_LANE)/change.$(corner).spef) \
	  $(R142_LANE_VIEWS)/dqc_lane.views.sdc $(R13_VIEW_SCRIPTS) flow/lane/views.tcl constraints/grade.tcl,$(TOOL_VERSIONS))

r142_lane_view = $(R142_LANE_ENV) VIEW_SCRIPT=flow/lane/views.tcl STAGE_IN=$(R142_LANE)/change.odb \
  SPEF_IN=$(R142_LANE)/change.$(1).spef SDC_FILE=$(R142_LANE_VIEWS)/dqc_lane.views.sdc TIMING_CORNER=$(1) \
  CORNER_LIBS='$(call corner_libs,$(1))'

$(R142_LANE_VIEWS)/dqc_lane.SS.lib $(R142_LANE_VIEWS)/dqc_lane.lef &: $(R142_LANE_VIEWS)/views.inputs
	$(call r142_lane_view,SS) VIEW_OUT=$(R142_LANE_VIEWS)/dqc_lane.SS.lib LEF_OUT=$(R142_LANE_VIEWS)/dqc_lane.lef \
	  $(call pnr,flow/r13/views.tcl,$(R142_LANE_VIEWS)/SS.log)

$(R142_LANE_VIEWS)/dqc_lane.%.lib: $(R142_LANE_VIEWS)/views.inputs
	$(call r142_lane_view,$*) VIEW_OUT=$@ $(call pnr,flow/r13/views.tcl,$(R142_LANE_VIEWS)/$*.log)

$(eval $(call view_copy,$(R142_LANE_VIEWS)/dqc_lane.gds,$(R142_LANE)/change.gds,$(R142_LANE)/change.gds,$(R142_LANE_VIEWS)/gds.inputs))
$(eval $(call view_copy,$(R142_LANE_VIEWS)/dqc_lane.v,$(R142_LANE)/change.v,$(R142_LANE)/change.odb,$(R142_LANE_VIEWS)/netlist.inputs))
$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_copy,$(R142_LANE_VIEWS)/dqc_lane.$(corner).spef,$(R142_LANE)/change.$(corner).spef,$(R142_LANE)/change.odb,$(R142_LANE_VIEWS)/$(corner).spef.inputs)))

R142_LANE_VIEW_FILES := $(addprefix $(R142_LANE_VIEWS)/dqc_lane.,gds lef v $(foreach corner,$(VIEW_CORNERS),$(corner).lib $(corner).spef))

# The top: release 1.4.1's routed top, streamed with the new lane
R142_TOP_GDS_SOURCES := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(R142_LANE)/change.gds

$(R142_TOP)/dqc_top.gds.inputs: $(R141_TOP)/change.odb $(R142_LANE)/change.gds FORCE
	$(call stamp,$(R141_TOP)/change.def flow/top/gds.py $(R142_TOP_GDS_SOURCES) $(R142_LANE_VIEWS)/dqc_lane.lef,)

$(R142_TOP)/dqc_top.gds: $(R142_TOP)/dqc_top.gds.inputs
	$(KLAYOUT_PYTHON) flow/top/gds.py $(R141_TOP)/change.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(R142_LANE_VIEWS)/dqc_lane.lef) $(addprefix --gds ,$(R142_TOP_GDS_SOURCES)) \
	  -o $(R142_TOP)/dqc_top.part.gds > $(R142_TOP)/gds.log 2>&1 || { tail -n 20 $(R142_TOP)/gds.log; exit 1; }
	mv -f $(R142_TOP)/dqc_top.part.gds $@

# Top views, as release 1.4.1's, with the new lane's
R142_TOP_VIEWS := $(R142_TOP)/views
R142_TOP_VIEWS_WORK := $(R142_TOP_VIEWS)/work

$(R142_TOP_VIEWS_WORK)/%.lib.inputs: $(R141_TOP)/change.odb $(R142_LANE_VIEWS)/dqc_lane.%.lib $(R14_TOP_VIEW_SDC) FORCE
	$(call stamp,$(R141_TOP)/change.odb $(R141_TOP)/change.$*.spef $(R142_LANE_VIEWS)/dqc_lane.$*.lib $(R14_TOP_VIEW_SDC) \
	  $(R13_VIEW_SCRIPTS) flow/top/views.tcl constraints/grade.tcl,$(TOOL_VERSIONS))
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(R142_TOP_VIEWS_WORK)/$(corner).lib.inputs)

r142_top_view = $(TOP_ENV) VIEW_SCRIPT=flow/top/views.tcl STAGE_IN=$(R141_TOP)/change.odb SPEF_IN=$(R141_TOP)/change.$(1).spef \
  SDC_FILE=$(R14_TOP_VIEWS_WORK)/dqc_top.views.sdc TIMING_CORNER=$(1) CORNER_LIBS='$(call corner_libs,$(1))' \
  MACRO_LIBS=$(R142_LANE_VIEWS)/dqc_lane.$(1).lib

$(R142_TOP_VIEWS)/dqc_top.SS.lib $(R142_TOP_VIEWS_WORK)/dqc_top.raw.lef &: $(R142_TOP_VIEWS_WORK)/SS.lib.inputs
	@mkdir -p $(R142_TOP_VIEWS_WORK)
	$(call r142_top_view,SS) VIEW_OUT=$(R142_TOP_VIEWS)/dqc_top.SS.lib LEF_OUT=$(R142_TOP_VIEWS_WORK)/dqc_top.raw.lef \
	  $(call pnr,flow/r13/views.tcl,$(R142_TOP_VIEWS_WORK)/SS.log)

$(R142_TOP_VIEWS)/dqc_top.%.lib: $(R142_TOP_VIEWS_WORK)/%.lib.inputs
	$(call r142_top_view,$*) VIEW_OUT=$@ $(call pnr,flow/r13/views.tcl,$(R142_TOP_VIEWS_WORK)/$*.log)

$(R142_TOP_VIEWS_WORK)/lef.inputs: $(R142_TOP_VIEWS_WORK)/dqc_top.raw.lef FORCE
	$(call stamp,$(R142_TOP_VIEWS_WORK)/dqc_top.raw.lef $(R141_TOP)/change.def flow/top/abstract.py flow/top/bump_sources.py,)

$(R142_TOP_VIEWS)/dqc_top.lef: $(R142_TOP_VIEWS_WORK)/lef.inputs
	python3 flow/top/abstract.py $(R142_TOP_VIEWS_WORK)/dqc_top.raw.lef --def $(R141_TOP)/change.def -o $@.part
	mv -f $@.part $@

$(eval $(call view_copy,$(R142_TOP_VIEWS)/dqc_top.gds,$(R142_TOP)/dqc_top.gds,$(R142_TOP)/dqc_top.gds,$(R142_TOP_VIEWS_WORK)/gds.inputs))
$(eval $(call view_copy,$(R142_TOP_VIEWS)/dqc_top.v,$(R141_TOP)/change.v,$(R141_TOP)/change.odb,$(R142_TOP_VIEWS_WORK)/netlist.inputs))
$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_copy,$(R142_TOP_VIEWS)/dqc_top.$(corner).spef,$(R141_TOP)/change.$(corner).spef,$(R141_TOP)/change.odb,$(R142_TOP_VIEWS_WORK)/$(corner).spef.inputs)))

R142_TOP_VIEW_FILES := $(addprefix $(R142_TOP_VIEWS)/dqc_top.,gds lef v $(foreach corner,$(VIEW_CORNERS),$(corner).lib $(corner).spef))

.PHONY: r142-lane r142-top
r142-lane: $(R142_LANE_SYNTH)/dqc_lane.v $(R142_LANE)/change.odb $(R142_LANE)/change.gds $(R142_LANE_VIEW_FILES) \
  $(R142_LANE)/route_plan.rst
r142-top: r142-lane $(R142_TOP)/dqc_top.gds $(R142_TOP_VIEW_FILES)

# Own checks of release 1.4.2
R142_LANE_FINAL_SDC := --sdc func=$(R142_LANE_SDC) --sdc shift=$(R142_SRC)/constraints/dqc_lane.shift.sdc
R142_LANE_VIEW_ARGS := --lef $(R142_LANE_VIEWS)/dqc_lane.lef --lib '$(R142_LANE_VIEWS)/dqc_lane.%c.lib'

.PHONY: checks-r142-lane checks-r142-top checks-r142-flat check-r142-views check-r142-masks
checks-r142-lane checks-r142-top checks-r142-flat check-r142-views check-r142-masks: export CHECK_LOGS := $(R142)/checks

checks-r142-lane: r142-lane
	scripts/clock_slew.sh --def $(R142_LANE)/change.def --spef '$(R142_LANE)/change.%c.spef' $(R142_LANE_FINAL_SDC)
	python3 scripts/trunk_report.py --level lane $(R142_LANE)/change.def
	python3 scripts/slvt_share.py $(R142_LANE)/change.def
	scripts/scan_shift.sh --top dqc_lane --netlist $(R142_LANE)/change.v
	scripts/clock_leaves.sh --def $(R142_LANE)/change.def --spef '$(R142_LANE)/change.%c.spef' --sdc $(R142_LANE_SDC) \
	  --csv $(R142)/checks/dqc_lane.leaves.csv
	python3 scripts/spare_inventory.py --level lane $(R142_LANE)/change.def $(R13_LANE_CONTROL) \
	  --distance $(R13_LANE_DISTANCE) --max-utilization 53 \
	  --leaves $(R142)/checks/dqc_lane.leaves.csv --chains $(R142)/checks/dqc_lane/chains.txt
	python3 scripts/lef_compare.py $(R13_LANE_VIEWS)/dqc_lane.lef $(R142_LANE_VIEWS)/dqc_lane.lef

checks-r142-top: r142-top
	scripts/clock_slew.sh --def $(R141_TOP)/change.def --spef '$(R141_TOP)/change.%c.spef' $(R14_TOP_FINAL_SDC) $(R142_LANE_VIEW_ARGS)
	scripts/scan_shift.sh --top dqc_top --netlist $(R141_TOP)/change.v --block dqc_lane=$(R142_LANE)/change.v
	scripts/xcheck.sh --netlist $(R141_TOP)/change.v --netlist $(R142_LANE)/change.v

checks-r142-flat: r142-top
	scripts/flat_checks.sh --top-netlist $(R141_TOP)/change.v --lane-netlist $(R142_LANE)/change.v \
	  --top-spef '$(R141_TOP)/change.%c.spef' --lane-spef '$(R142_LANE)/change.%c.spef' --sdc $(R14_SDC)

check-r142-views: r142-top
	scripts/views_readback.sh --lef $(R142_TOP_VIEWS)/dqc_top.lef --lib '$(R142_TOP_VIEWS)/dqc_top.%c.lib' \
	  --netlist $(R142_TOP_VIEWS)/dqc_top.v --spef '$(R142_TOP_VIEWS)/dqc_top.%c.spef' \
	  --lane-lib '$(R142_LANE_VIEWS)/dqc_lane.%c.lib' --sdc $(R14_SDC)
	python3 scripts/lef_compare.py $(R141_TOP_VIEWS)/dqc_top.lef $(R142_TOP_VIEWS)/dqc_top.lef

# Masks: the lane's M1 and everything from V4 up equal release 1.3's, and
# its changed layers change only inside the change's window; the top's
# held layers are release 1.4.1's.
check-r142-masks: $(R13_LANE)/change.gds $(R142_LANE)/change.gds $(R13_TOP)/dqc_top.gds $(R142_TOP)/dqc_top.gds
	@mkdir -p $(R142)/masks
	$(MASK_COMPARE) --hold $(R141_HELD_MASKS) $(R13_LANE)/change.gds $(R142_LANE)/change.gds | tee $(R142)/masks/lane.rpt
	python3 flow/r141/branches.py inside $(R142)/masks/lane.rpt --plan $(R142_LANE)/plan.json
	$(MASK_COMPARE) --hold $(R141_HELD_MASKS) $(R13_TOP)/dqc_top.gds $(R142_TOP)/dqc_top.gds | tee $(R142)/masks/top.rpt

# Sign-off of the 1.067 GHz grade's release 1.4.2; the 1.2 GHz grade's is
# in flow/g1200.mk, since sign-off runs from the project's root.
ifeq ($(GRADE),)
R142_LANE_SIGNOFF := $(SIGNOFF) run signoff/dqc_lane_r142.toml -D build=$(BUILD)
R142_TOP_SIGNOFF := $(SIGNOFF) run signoff/dqc_top_r142.toml -D build=$(BUILD)

.PHONY: signoff-r142-lane signoff-r142-top
signoff-r142-lane: r142-lane
	$(R142_LANE_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-r142-top: r142-top
	$(R142_TOP_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# CI: release 1.4.2's function checks of both levels
.PHONY: ci-function-r142
ci-function-r142: $(R142_SRC)/.applied
	$(R142_LANE_SIGNOFF) --only $(FUNCTION_CHECKS) --out $(R142)/signoff/lane_function -j $(THREADS)
	$(R142_TOP_SIGNOFF) --only $(FUNCTION_CHECKS) --out $(R142)/signoff/top_function -j $(THREADS)
CI_TARGETS += ci-function-r142
endif

# The bench of release 1.4.2 on the RTL before the mend, and on three copies
# of release 1.4.2's RTL with one part of the mend undone each
# (tests/cases/release-1.4.2): the padding runs must fail, before the mend
# on all three of their steps and on each copy on its own step alone.
ifeq ($(GRADE),)
R142_RESULT_MESSAGE := lane [0-7] result [0-9a-f]+, expected [0-9a-f]+
r142_step_message = padding step $(1): [0-9]+ wrong results
R142_UNMEND := $(R142)/unmend
R142_FIX_LOGS := $(R142)/checks/fix_bench

# $(call r142_fix_bench,name,rtl design folder,allowed step messages,required step messages)
define r142_fix_bench
	for level in top lane; do \
	  run=$$([ $$level = top ] && echo test=limits_min || echo test=padding); \
	  CHECK_LOGS=$(R142_FIX_LOGS)/$(1)_$$level scripts/fix_bench.sh --rtl $(2)/dqc_$$level.json \
	    --bench $(R142_SRC)/designs/dqc_$$level.json --fails "$$run:$(R142_RESULT_MESSAGE)|$(3)" || exit 1; \
	  for message in $(4); do \
	    grep -q "padding step $$message: " $(R142_FIX_LOGS)/$(1)_$$level/fix_bench/$$run.log || { \
	      echo "ci-r142-fix-bench: $(1): $$run printed no miss of step '$$message'"; exit 1; }; \
	  done; \
	done
endef

.PHONY: ci-r142-fix-bench
ci-r142-fix-bench: $(R142_SRC)/.applied $(R14_SRC)/.applied
	@rm -rf $(R142_FIX_LOGS)
	$(call r142_fix_bench,before,$(R14_SRC)/designs,$(call r142_step_message,(odd P|K = 3|K = 1)),'odd P' 'K = 3' 'K = 1')
	@set -e; for name in weights constant3 constant1; do \
	  rm -rf $(R142_UNMEND)/$$name; mkdir -p $(R142_UNMEND)/$$name; \
	  cp -r $(R142_SRC)/rtl $(R142_SRC)/designs $(R142_UNMEND)/$$name/; \
	  patch -d $(R142_UNMEND)/$$name -p1 -s --no-backup-if-mismatch < tests/cases/release-1.4.2/unmend_$$name.patch; \
	  sed -i -e 's#"$(R142_SRC)/rtl/#"$(R142_UNMEND)/'$$name'/rtl/#' $(R142_UNMEND)/$$name/designs/*.json; \
	done
	$(call r142_fix_bench,weights,$(R142_UNMEND)/weights/designs,$(call r142_step_message,odd P),'odd P')
	$(call r142_fix_bench,constant3,$(R142_UNMEND)/constant3/designs,$(call r142_step_message,K = 3),'K = 3')
	$(call r142_fix_bench,constant1,$(R142_UNMEND)/constant1/designs,$(call r142_step_message,K = 1),'K = 1')
	@echo "ci-r142-fix-bench: the padding runs fail before the mend on all three steps, and with each part undone on its own step alone"
CI_TARGETS += ci-r142-fix-bench

# CI: release 1.4.2's bench on its RTL with a fault of tests/cases/mutants
.PHONY: ci-r142-mutant-bench
ci-r142-mutant-bench: $(R142_SRC)/.applied
	$(call mutant_bench,$(R142_SRC),$(R142)/mutants,results_ones_reset,test=core_reset,$(MUTANT_RESULTS_MESSAGE))
endif

# Pictures of each release 1.4.2 lane near its change, drawn as release
# 1.4.1's tops' (flow/r141/picture.mk): the branches added to release 1.3's
# lane and the ones removed, over its M2 to M4 and V1 to V3. The top is
# release 1.4.1's, whose pictures stand.
doc/images/dqc_lane_r142_change.png: $(R13_LANE)/change.gds $(R142_LANE)/change.gds flow/r141/picture.py
	@mkdir -p $(@D) $(R142)
	$(R141_PICTURE) --names 'release 1.4.2' 'release 1.3' $(R13_LANE)/change.gds $(R142_LANE)/change.gds -o $@ | tee $(R142)/picture.log

ifeq ($(GRADE),)
doc/images/dqc_lane_g1200_r142_change.png: grade-sources
	mkdir -p $(GRADE_SRC)/doc/images
	$(call grade_make,doc/images/dqc_lane_r142_change.png)
	cp -f $(GRADE_SRC)/doc/images/dqc_lane_r142_change.png $@

.PHONY: r142-pictures
r142-pictures: doc/images/dqc_lane_r142_change.png doc/images/dqc_lane_g1200_r142_change.png
endif
