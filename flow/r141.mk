# Release 1.4.1: release 1.4's change again, in M2 to M4 and V1 to V3 alone
# A stage on release 1.3's routed top of each grade makes release 1.4's
# netlist edits, routes only the new branches in a scratch copy where every
# released wire stands as an obstruction, and merges them into release
# 1.3's DEF with the dead branches taken out (flow/r141/branches.py). Every
# other shape stays as release 1.3 drew it. The grade's make runs this file
# in its copy of the sources (flow/g1200.mk).

R141 := $(BUILD)/r141
R141_TOP := $(R141)/dqc_top
R141_START := $(R13_TOP)/change
R141_EDITS := $(R14_TOP)/difference.tcl $(wildcard flow/r141/repair$(if $(GRADE),_$(GRADE)).tcl)

# Joins that the route plan rules out, with their reasons (doc/plan.rst,
# section Release 1.4.1)
R141_JOINS := flow/r141/joins$(if $(GRADE),_$(GRADE)).txt

# Release 1.4's edits on release 1.3's top, unrouted
$(R141_TOP)/edited.inputs: $(R14_SRC)/.applied $(R14_TOP)/difference.json FORCE
	$(call stamp,$(R141_START).odb $(R141_EDITS) flow/r141/edit.tcl flow/common/open.tcl $(R14_SDC),$(TOOL_VERSIONS))

$(R141_TOP)/edited.odb: $(R141_TOP)/edited.inputs
	$(R14_TOP_ENV) EDITS='$(R141_EDITS)' STAGE_IN=$(R141_START).odb STAGE_OUT=$(R141_TOP)/edited \
	  $(call pnr,flow/r141/edit.tcl,$(R141_TOP)/edited.log)

# The route plan: dead branches, the segment that each joined net's new
# pins join, and the scratch problem for the router
$(R141_TOP)/plan.inputs: $(R141_TOP)/edited.odb FORCE
	$(call stamp,$(R141_START).def $(R141_TOP)/edited.edits flow/r141/branches.py $(R141_JOINS) $(TECH_LEF),)

$(R141_TOP)/plan.json: $(R141_TOP)/plan.inputs
	python3 flow/r141/branches.py plan $(R141_START).def --edits $(R141_TOP)/edited.edits --tech $(TECH_LEF) \
	  --avoid $(R141_JOINS) -o $(R141_TOP)/plan.part.json --tcl $(R141_TOP)/scratch.tcl > $(R141_TOP)/plan.rpt
	cat $(R141_TOP)/plan.rpt
	mv -f $(R141_TOP)/plan.part.json $@

# The new branches alone, on M2 to M4 inside the change's window
$(R141_TOP)/routed.inputs: $(R141_TOP)/plan.json FORCE
	$(call stamp,$(R141_TOP)/edited.odb $(R141_TOP)/scratch.tcl flow/r141/route.tcl tools/hooks/branch_route.tcl,$(TOOL_VERSIONS) $(R141_ROUTE_SEED))

R141_ROUTE_SEED := 0

$(R141_TOP)/routed.def: $(R141_TOP)/routed.inputs
	ROUTE_SEED=$(R141_ROUTE_SEED) SCRATCH=$(R141_TOP)/scratch.tcl STAGE_IN=$(R141_TOP)/edited.odb STAGE_OUT=$(R141_TOP)/routed \
	  $(call pnr,flow/r141/route.tcl,$(R141_TOP)/routed.log)

# Release 1.3's DEF with the new branches in and the dead ones out, and the
# comparison with release 1.3 that fails on any other difference
$(R141_TOP)/merge.inputs: $(R141_TOP)/routed.def FORCE
	$(call stamp,$(R141_START).def $(R141_TOP)/edited.def $(R141_TOP)/routed.def $(R141_TOP)/plan.json flow/r141/branches.py \
	  $(TECH_LEF),)

$(R141_TOP)/change.def: $(R141_TOP)/merge.inputs
	python3 flow/r141/branches.py merge $(R141_START).def --edited $(R141_TOP)/edited.def --routed $(R141_TOP)/routed.def \
	  --plan $(R141_TOP)/plan.json --tech $(TECH_LEF) -o $(R141_TOP)/change.part.def --record $(R141_TOP)/merge.json
	python3 flow/r141/branches.py check $(R141_START).def $(R141_TOP)/change.part.def --plan $(R141_TOP)/plan.json \
	  --tech $(TECH_LEF) --record $(R141_TOP)/merge.json | tee $(R141_TOP)/check.rpt
	mv -f $(R141_TOP)/change.part.def $@

# The route plan as built, as a table for the run record
$(R141_TOP)/route_plan.rst: $(R141_TOP)/change.def
	python3 flow/r141/branches.py report $(R141_START).def $(R141_TOP)/change.def --plan $(R141_TOP)/plan.json \
	  --record $(R141_TOP)/merge.json --tech $(TECH_LEF) -o $@

# The merged layout read back: rules, wiring, parasitics and timing
R141_REPAIR = HOLD_MARGIN=$(if $(GRADE),9,5) DATA_SLEW_LIMIT=150 CLOCK_SLEW_LIMIT=75

$(R141_TOP)/change.inputs: $(R141_TOP)/change.def FORCE
	$(call stamp,$(R141_TOP)/change.def $(R141_EDITS) $(R14_SDC) $(R14_SRC)/constraints/dqc_top.interface.sdc \
	  flow/r141/change.tcl tools/hooks/branch_route.tcl flow/common/scenes.tcl constraints/grade.tcl $(R141_START).def \
	  $(foreach corner,SS FF,$(R141_START).$(corner).spef $(R13_LANE_VIEWS)/dqc_lane.$(corner).lib) $(R13_LANE_VIEWS)/dqc_lane.lef, \
	  $(TOOL_VERSIONS) $(VT_FLAVOURS) $(R141_REPAIR))

$(R141_TOP)/change.odb: $(R141_TOP)/change.inputs
	$(R14_TOP_ENV) $(R141_REPAIR) CHANGED_NETS="$$(python3 flow/r141/branches.py nets $(R141_TOP)/plan.json)" \
	  START_DEF=$(R141_START).def EDITS='$(R141_EDITS)' STAGE_IN=$(R141_TOP)/change.def STAGE_OUT=$(R141_TOP)/change \
	  $(call pnr,flow/r141/change.tcl,$(R141_TOP)/change.log)

# GDS, as release 1.3's
$(R141_TOP)/dqc_top.gds.inputs: $(R141_TOP)/change.odb FORCE
	$(call stamp,$(R141_TOP)/change.def flow/top/gds.py $(R14_TOP_GDS_SOURCES) $(R13_LANE_VIEWS)/dqc_lane.lef,)

$(R141_TOP)/dqc_top.gds: $(R141_TOP)/dqc_top.gds.inputs
	$(call r14_top_gds,$(R141_TOP)/change.def,$@)

# Top views, as release 1.4's, one session a corner
R141_TOP_VIEWS := $(R141_TOP)/views
R141_TOP_VIEWS_WORK := $(R141_TOP_VIEWS)/work

$(R141_TOP_VIEWS_WORK)/%.lib.inputs: $(R141_TOP)/change.odb $(R13_LANE_VIEWS)/dqc_lane.%.lib $(R14_TOP_VIEW_SDC) FORCE
	$(call stamp,$(R141_TOP)/change.odb $(R141_TOP)/change.$*.spef $(R13_LANE_VIEWS)/dqc_lane.$*.lib $(R14_TOP_VIEW_SDC) \
	  $(R13_VIEW_SCRIPTS) flow/top/views.tcl constraints/grade.tcl,$(TOOL_VERSIONS))
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(R141_TOP_VIEWS_WORK)/$(corner).lib.inputs)

r141_top_view = $(TOP_ENV) VIEW_SCRIPT=flow/top/views.tcl STAGE_IN=$(R141_TOP)/change.odb SPEF_IN=$(R141_TOP)/change.$(1).spef \
  SDC_FILE=$(R14_TOP_VIEWS_WORK)/dqc_top.views.sdc TIMING_CORNER=$(1) CORNER_LIBS='$(call corner_libs,$(1))' \
  MACRO_LIBS=$(R13_LANE_VIEWS)/dqc_lane.$(1).lib

$(R141_TOP_VIEWS)/dqc_top.SS.lib $(R141_TOP_VIEWS_WORK)/dqc_top.raw.lef &: $(R141_TOP_VIEWS_WORK)/SS.lib.inputs
	@mkdir -p $(R141_TOP_VIEWS_WORK)
	$(call r141_top_view,SS) VIEW_OUT=$(R141_TOP_VIEWS)/dqc_top.SS.lib LEF_OUT=$(R141_TOP_VIEWS_WORK)/dqc_top.raw.lef \
	  $(call pnr,flow/r13/views.tcl,$(R141_TOP_VIEWS_WORK)/SS.log)

$(R141_TOP_VIEWS)/dqc_top.%.lib: $(R141_TOP_VIEWS_WORK)/%.lib.inputs
	$(call r141_top_view,$*) VIEW_OUT=$@ $(call pnr,flow/r13/views.tcl,$(R141_TOP_VIEWS_WORK)/$*.log)

$(R141_TOP_VIEWS_WORK)/lef.inputs: $(R141_TOP_VIEWS_WORK)/dqc_top.raw.lef FORCE
	$(call stamp,$(R141_TOP_VIEWS_WORK)/dqc_top.raw.lef $(R141_TOP)/change.def flow/top/abstract.py flow/top/bump_sources.py,)

$(R141_TOP_VIEWS)/dqc_top.lef: $(R141_TOP_VIEWS_WORK)/lef.inputs
	python3 flow/top/abstract.py $(R141_TOP_VIEWS_WORK)/dqc_top.raw.lef --def $(R141_TOP)/change.def -o $@.part
	mv -f $@.part $@

$(eval $(call view_copy,$(R141_TOP_VIEWS)/dqc_top.gds,$(R141_TOP)/dqc_top.gds,$(R141_TOP)/dqc_top.gds,$(R141_TOP_VIEWS_WORK)/gds.inputs))
$(eval $(call view_copy,$(R141_TOP_VIEWS)/dqc_top.v,$(R141_TOP)/change.v,$(R141_TOP)/change.odb,$(R141_TOP_VIEWS_WORK)/netlist.inputs))
$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_copy,$(R141_TOP_VIEWS)/dqc_top.$(corner).spef,$(R141_TOP)/change.$(corner).spef,$(R141_TOP)/change.odb,$(R141_TOP_VIEWS_WORK)/$(corner).spef.inputs)))

R141_TOP_VIEW_FILES := $(addprefix $(R141_TOP_VIEWS)/dqc_top.,gds lef v $(foreach corner,$(VIEW_CORNERS),$(corner).lib $(corner).spef))

.PHONY: r141-top
r141-top: $(R14_TOP)/synth/dqc_top.v $(R141_TOP)/change.odb $(R141_TOP)/dqc_top.gds $(R141_TOP_VIEW_FILES) \
  $(R141_TOP)/route_plan.rst

# Own checks of release 1.4.1, as of release 1.4
.PHONY: checks-r141-top checks-r141-flat check-r141-views check-r141-masks check-r141-stage-trial
checks-r141-top checks-r141-flat check-r141-views: export CHECK_LOGS := $(R141)/checks

checks-r141-top: r141-top
	scripts/clock_slew.sh --def $(R141_TOP)/change.def --spef '$(R141_TOP)/change.%c.spef' $(R14_TOP_FINAL_SDC) $(R13_LANE_VIEW_ARGS)
	python3 scripts/trunk_report.py --level top $(R141_TOP)/change.def --lef $(R13_LANE_VIEWS)/dqc_lane.lef
	scripts/scan_shift.sh --top dqc_top --netlist $(R141_TOP)/change.v --block dqc_lane=$(R13_LANE)/change.v
	scripts/xcheck.sh --netlist $(R141_TOP)/change.v --netlist $(R13_LANE)/change.v
	scripts/clock_leaves.sh --def $(R141_TOP)/change.def --spef '$(R141_TOP)/change.%c.spef' --sdc $(R14_SDC) \
	  $(R13_LANE_VIEW_ARGS) --csv $(R141)/checks/dqc_top.leaves.csv
	python3 scripts/spare_inventory.py --level top $(R141_TOP)/change.def --lef $(R13_LANE_VIEWS)/dqc_lane.lef \
	  $(R13_TOP_CONTROL) --distance $(R13_TOP_DISTANCE) --revision 0x03 \
	  --leaves $(R141)/checks/dqc_top.leaves.csv --chains $(R141)/checks/dqc_top/chains.txt

checks-r141-flat: r141-top
	scripts/flat_checks.sh --top-netlist $(R141_TOP)/change.v --lane-netlist $(R13_LANE)/change.v \
	  --top-spef '$(R141_TOP)/change.%c.spef' --lane-spef '$(R13_LANE)/change.%c.spef' --sdc $(R14_SDC)

check-r141-views: r141-top
	scripts/views_readback.sh --lef $(R141_TOP_VIEWS)/dqc_top.lef --lib '$(R141_TOP_VIEWS)/dqc_top.%c.lib' \
	  --netlist $(R141_TOP_VIEWS)/dqc_top.v --spef '$(R141_TOP_VIEWS)/dqc_top.%c.spef' \
	  --lane-lib '$(R13_LANE_VIEWS)/dqc_lane.%c.lib' --sdc $(R14_SDC)
	python3 scripts/lef_compare.py $(R13_TOP_VIEWS)/dqc_top.lef $(R141_TOP_VIEWS)/dqc_top.lef

# Masks: M1 and everything from V4 up must equal release 1.3's drawn
# geometry, so the comparison holds them, and the six layers that change
# must change only inside the change's window.
R141_HELD_MASKS := M1,V4,M5,V5,M6,V6,M7,V7,M8,V8,M9

check-r141-masks: $(R13_TOP)/dqc_top.gds $(R141_TOP)/dqc_top.gds
	@mkdir -p $(R141)/masks
	$(MASK_COMPARE) --hold $(R141_HELD_MASKS) $(R13_TOP)/dqc_top.gds $(R141_TOP)/dqc_top.gds | tee $(R141)/masks/masks.rpt
	python3 flow/r141/branches.py inside $(R141)/masks/masks.rpt --plan $(R141_TOP)/plan.json

# Trial: one joined net drawn again as release 1.4's router drew it, with
# released shapes gone; the stage's comparison must fail on them. Each
# grade's netlist names its own nets.
R141_TRIAL_NET := $(if $(GRADE),_05236_,net9123)

check-r141-stage-trial: $(R141_TOP)/change.def $(R14_TOP)/change.odb
	@mkdir -p $(R141)/trial
	python3 flow/r141/branches.py trial $(R141_TOP)/change.def --from $(R14_TOP)/change.def --net $(R141_TRIAL_NET) --tech $(TECH_LEF) \
	  -o $(R141)/trial/redrawn.def
	@status=0; python3 flow/r141/branches.py check $(R141_START).def $(R141)/trial/redrawn.def --plan $(R141_TOP)/plan.json \
	  --tech $(TECH_LEF) --record $(R141_TOP)/merge.json > $(R141)/trial/check.rpt || status=$$?; tail -n 5 $(R141)/trial/check.rpt; \
	if [ $$status -ne 1 ] || ! grep -q "^check: $(R141_TRIAL_NET): released shape gone" $(R141)/trial/check.rpt; then \
	  echo "check-r141-stage-trial: the comparison did not fail on $(R141_TRIAL_NET) drawn whole (exit $$status)"; exit 1; fi
	@echo "check-r141-stage-trial: $(R141_TRIAL_NET) drawn whole fails the stage's comparison"

# Sign-off of the 1.067 GHz grade's release 1.4.1; the 1.2 GHz grade's is
# in flow/g1200.mk, since sign-off runs from the project's root.
ifeq ($(GRADE),)
R141_TOP_SIGNOFF := $(SIGNOFF) run signoff/dqc_top_r141.toml -D build=$(BUILD)

.PHONY: signoff-r141-top
signoff-r141-top: r141-top
	$(R141_TOP_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Release 1.3's lane is signed off first, since the top's sign-off reads
# its verdict.
EARLIER_CHAINS += release141 release141_checks
SIGNOFF_CHAIN_release141 := signoff-r13-lane signoff-r141-top
SIGNOFF_CHAIN_release141_checks := checks-r141-top checks-r141-flat check-r141-views check-r141-masks check-r141-stage-trial
endif

# Pictures of each top near the change, and of the whole die with the
# spares in use and their nets highlighted, as release 1.4's
include flow/r141/picture.mk

doc/images/dqc_top_r141_die.png: $(R141_TOP)/change.odb flow/r14/picture.tcl
	@mkdir -p $(@D) $(R141)
	QT_QPA_PLATFORM=offscreen TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' STAGE_IN=$(R141_TOP)/change.def \
	  MACRO_LEFS=$(R13_LANE_VIEWS)/dqc_lane.lef PICTURE_OUT=$@ PICTURE_RESOLUTION=0.4 \
	  $(OPENROAD) -gui -no_init -no_splash -exit flow/r14/picture.tcl > $(R141)/picture_die.log 2>&1 \
	  || { tail -n 20 $(R141)/picture_die.log; exit 1; }
