# Release 1.4: EVENT.OVERRUN and revision 0x03 as a metal-only change
# A stage on release 1.3's routed top of each grade joins spare cells that
# are already placed, moves the revision's bit 0 to its tie-high cell and
# routes the changed nets; no cell is added, removed, moved or resized, and
# the lanes are release 1.3's. The grade's make runs this file in its copy
# of the sources (flow/g1200.mk).

R14 := $(BUILD)/r14
R14_SRC := $(R14)/src
R14_PATCH := eco/release-1.4.patch
R14_TOP := $(R14)/dqc_top
R14_START := $(R13_TOP)/change

# Sources
# Release 1.4's patch edits copies of the benches, the 1.2 GHz grade's
# core-reset bench among them, so the copy holds grades/ as well.
R14_COPIED := rtl tb constraints designs grades

# $(call r14_sources,folder,patches before release 1.3's,copied folders[,patches after release 1.4's])
define r14_sources
	rm -rf $(1).new
	mkdir -p $(1).new
	cp -r $(3) $(1).new/
	for patch in $(2) $(R13_PATCH) $(R14_PATCH) $(4); do patch -d $(1).new -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -e 's#"\(rtl\|tb\|constraints\)/#"$(1)/\1/#' $(1).new/designs/*.json
	sed -i -e 's#^source constraints/dqc_\(top\|lane\)\.#source $(1)/constraints/dqc_\1.#' $(1).new/constraints/dqc_*.sdc
	touch $(1).new/.applied
	rm -rf $(1)
	mv $(1).new $(1)
endef

ifeq ($(GRADE),)
R14_SOURCES = $(sort $(shell find $(R14_COPIED) -type f))

$(R14_SRC).inputs: FORCE
	$(call stamp,$(ECO_PATCH) $(R13_PATCH) $(R14_PATCH) $(R14_SOURCES),)

$(R14_SRC)/.applied: $(R14_SRC).inputs
	$(call r14_sources,$(R14_SRC),$(ECO_PATCH),$(R14_COPIED))
endif

R14_DESIGN := $(R14_SRC)/designs/dqc_top.json
R14_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(R14_DESIGN)'))['files']))" 2>/dev/null)
R14_SDC := $(R14_SRC)/constraints/dqc_top.func.sdc

# Synthesis of the top's new RTL
# The layout is release 1.3's top with the change made in its metal, so this
# netlist is only the reference that sign-off's equivalence check compares
# with.
$(R14_TOP)/synth.inputs: $(R14_SRC)/.applied FORCE
	$(call stamp,$(R14_SRC)/.applied $(R14_RTL) $(R14_SDC) $(R14_SRC)/constraints/dqc_top.interface.sdc \
	  constraints/grade.tcl $(SYNTH_SCRIPT) $(LANE_VIEW_SS),$(TOOL_VERSIONS) $(VT_FLAVOURS) $(DONT_USE) $(SYNTH_EFFORT))

$(R14_TOP)/synth/dqc_top.v: $(R14_TOP)/synth.inputs
	$(call synthesize,dqc_top,$(R14_TOP)/synth,$(R14_SDC),$(R14_RTL),$(LANE_VIEW_SS),dqc_lane,$(R14_TOP)/synth.log)

# The logic difference on release 1.3's netlist, mapped onto its spares
R14_LIBS = $(call corner_libs,SS)

$(R14_TOP)/difference.inputs: $(R13_TOP)/change.odb FORCE
	$(call stamp,$(R13_TOP)/change.v $(R13_TOP)/change.def flow/r14/difference.py $(R14_LIBS),)

$(R14_TOP)/difference.json: $(R14_TOP)/difference.inputs
	python3 flow/r14/difference.py $(R13_TOP)/change.v --def $(R13_TOP)/change.def $(addprefix --lib ,$(R14_LIBS)) \
	  --revision 0x03 -o $(R14_TOP)/difference.part.json --report $(R14_TOP)/difference.rpt
	mv -f $(R14_TOP)/difference.part.tcl $(R14_TOP)/difference.tcl
	mv -f $(R14_TOP)/difference.part.json $@

# The change on release 1.3's routed top
# Hold is repaired to the margin of release 1.3's stage, and slew to the
# data limit, with spare delay cells and buffers only.
R14_SCRIPTS := flow/r14/change.tcl tools/hooks/eco_route.tcl flow/common/open.tcl flow/common/save.tcl \
  flow/common/scenes.tcl constraints/grade.tcl
R14_REPAIR = HOLD_MARGIN=$(if $(GRADE),9,5) HOLD_SETUP_ROOM=45 DATA_SLEW_LIMIT=150 CLOCK_SLEW_LIMIT=75
R14_TOP_ENV = $(subst SDC_FILE=$(R13_SDC),SDC_FILE=$(R14_SDC),$(R13_TOP_ENV))

$(R14_TOP)/change.inputs: $(R14_SRC)/.applied $(R14_TOP)/difference.json FORCE
	$(call stamp,$(R14_START).odb $(R14_TOP)/difference.tcl $(R14_SDC) $(R14_SRC)/constraints/dqc_top.interface.sdc \
	  $(R14_SCRIPTS) $(foreach corner,SS FF,$(R13_LANE_VIEWS)/dqc_lane.$(corner).lib) $(R13_LANE_VIEWS)/dqc_lane.lef, \
	  $(TOOL_VERSIONS) $(VT_FLAVOURS) $(DONT_USE) $(R14_REPAIR))

$(R14_TOP)/change.odb: $(R14_TOP)/change.inputs
	$(R14_TOP_ENV) $(R14_REPAIR) EDITS=$(R14_TOP)/difference.tcl STAGE_IN=$(R14_START).odb STAGE_OUT=$(R14_TOP)/change \
	  $(call pnr,flow/r14/change.tcl,$(R14_TOP)/change.log)

# GDS, as release 1.3's
R14_TOP_GDS_SOURCES := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(R13_LANE)/change.gds

$(R14_TOP)/dqc_top.gds.inputs: $(R14_TOP)/change.odb FORCE
	$(call stamp,$(R14_TOP)/change.def flow/top/gds.py $(R14_TOP_GDS_SOURCES) $(R13_LANE_VIEWS)/dqc_lane.lef,)

$(R14_TOP)/dqc_top.gds: $(R14_TOP)/dqc_top.gds.inputs
	$(KLAYOUT_PYTHON) flow/top/gds.py $(R14_TOP)/change.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(R13_LANE_VIEWS)/dqc_lane.lef) $(addprefix --gds ,$(R14_TOP_GDS_SOURCES)) \
	  -o $(R14_TOP)/dqc_top.part.gds > $(R14_TOP)/gds.log 2>&1 || { tail -n 20 $(R14_TOP)/gds.log; exit 1; }
	mv -f $(R14_TOP)/dqc_top.part.gds $@

# Top views, as release 1.3's, one session a corner
R14_TOP_VIEWS := $(R14_TOP)/views
R14_TOP_VIEWS_WORK := $(R14_TOP_VIEWS)/work

$(R14_TOP_VIEWS_WORK)/dqc_top.interface.sdc: $(R14_SRC)/.applied
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $(R14_SRC)/constraints/dqc_top.interface.sdc > $@

$(R14_TOP_VIEWS_WORK)/dqc_top.views.sdc: $(R14_SRC)/.applied $(R14_TOP_VIEWS_WORK)/dqc_top.interface.sdc
	sed 's|$(R14_SRC)/constraints/dqc_top.interface.sdc|$(R14_TOP_VIEWS_WORK)/dqc_top.interface.sdc|' $(R14_SDC) > $@.part
	grep -q '^source $(R14_TOP_VIEWS_WORK)/dqc_top.interface.sdc' $@.part
	! grep -q set_driving_cell $@.part $(R14_TOP_VIEWS_WORK)/dqc_top.interface.sdc
	mv -f $@.part $@

R14_TOP_VIEW_SDC := $(R14_TOP_VIEWS_WORK)/dqc_top.views.sdc $(R14_TOP_VIEWS_WORK)/dqc_top.interface.sdc

$(R14_TOP_VIEWS_WORK)/%.lib.inputs: $(R14_TOP)/change.odb $(R13_LANE_VIEWS)/dqc_lane.%.lib $(R14_TOP_VIEW_SDC) FORCE
	$(call stamp,$(R14_TOP)/change.odb $(R14_TOP)/change.$*.spef $(R13_LANE_VIEWS)/dqc_lane.$*.lib $(R14_TOP_VIEW_SDC) \
	  $(R13_VIEW_SCRIPTS) flow/top/views.tcl constraints/grade.tcl,$(TOOL_VERSIONS))
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(R14_TOP_VIEWS_WORK)/$(corner).lib.inputs)

r14_top_view = $(TOP_ENV) VIEW_SCRIPT=flow/top/views.tcl STAGE_IN=$(R14_TOP)/change.odb SPEF_IN=$(R14_TOP)/change.$(1).spef \
  SDC_FILE=$(R14_TOP_VIEWS_WORK)/dqc_top.views.sdc TIMING_CORNER=$(1) CORNER_LIBS='$(call corner_libs,$(1))' \
  MACRO_LIBS=$(R13_LANE_VIEWS)/dqc_lane.$(1).lib

$(R14_TOP_VIEWS)/dqc_top.SS.lib $(R14_TOP_VIEWS_WORK)/dqc_top.raw.lef &: $(R14_TOP_VIEWS_WORK)/SS.lib.inputs
	$(call r14_top_view,SS) VIEW_OUT=$(R14_TOP_VIEWS)/dqc_top.SS.lib LEF_OUT=$(R14_TOP_VIEWS_WORK)/dqc_top.raw.lef \
	  $(call pnr,flow/r13/views.tcl,$(R14_TOP_VIEWS_WORK)/SS.log)

$(R14_TOP_VIEWS)/dqc_top.%.lib: $(R14_TOP_VIEWS_WORK)/%.lib.inputs
	$(call r14_top_view,$*) VIEW_OUT=$@ $(call pnr,flow/r13/views.tcl,$(R14_TOP_VIEWS_WORK)/$*.log)

$(R14_TOP_VIEWS_WORK)/lef.inputs: $(R14_TOP_VIEWS_WORK)/dqc_top.raw.lef FORCE
	$(call stamp,$(R14_TOP_VIEWS_WORK)/dqc_top.raw.lef $(R14_TOP)/change.def flow/top/abstract.py flow/top/bump_sources.py,)

$(R14_TOP_VIEWS)/dqc_top.lef: $(R14_TOP_VIEWS_WORK)/lef.inputs
	python3 flow/top/abstract.py $(R14_TOP_VIEWS_WORK)/dqc_top.raw.lef --def $(R14_TOP)/change.def -o $@.part
	mv -f $@.part $@

$(eval $(call view_copy,$(R14_TOP_VIEWS)/dqc_top.gds,$(R14_TOP)/dqc_top.gds,$(R14_TOP)/dqc_top.gds,$(R14_TOP_VIEWS_WORK)/gds.inputs))
$(eval $(call view_copy,$(R14_TOP_VIEWS)/dqc_top.v,$(R14_TOP)/change.v,$(R14_TOP)/change.odb,$(R14_TOP_VIEWS_WORK)/netlist.inputs))
$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_copy,$(R14_TOP_VIEWS)/dqc_top.$(corner).spef,$(R14_TOP)/change.$(corner).spef,$(R14_TOP)/change.odb,$(R14_TOP_VIEWS_WORK)/$(corner).spef.inputs)))

R14_TOP_VIEW_FILES := $(addprefix $(R14_TOP_VIEWS)/dqc_top.,gds lef v $(foreach corner,$(VIEW_CORNERS),$(corner).lib $(corner).spef))

.PHONY: r14-top
r14-top: $(R14_TOP)/synth/dqc_top.v $(R14_TOP)/change.odb $(R14_TOP)/dqc_top.gds $(R14_TOP_VIEW_FILES)

# Own checks of release 1.4, as of release 1.3 (flow/r13.mk)
# Chain 34 is one flop longer; the spare inventory lists the used spares
# and what is left, and reads revision 0x03.
R14_TOP_FINAL_SDC := --sdc func=$(R14_SDC) --sdc shift=$(R14_SRC)/constraints/dqc_top.shift.sdc
R14_RTL_FILES = $(filter-out %_pkg.sv,$(R14_RTL))

.PHONY: checks-r14-top checks-r14-flat check-r14-views
checks-r14-top checks-r14-flat check-r14-views: export CHECK_LOGS := $(R14)/checks

checks-r14-top: r14-top
	scripts/clock_slew.sh --def $(R14_TOP)/change.def --spef '$(R14_TOP)/change.%c.spef' $(R14_TOP_FINAL_SDC) $(R13_LANE_VIEW_ARGS)
	python3 scripts/trunk_report.py --level top $(R14_TOP)/change.def --lef $(R13_LANE_VIEWS)/dqc_lane.lef
	python3 scripts/slvt_share.py $(R14_TOP)/change.def --lef $(R13_LANE_VIEWS)/dqc_lane.lef
	scripts/scan_shift.sh --top dqc_top --netlist $(R14_TOP)/change.v --block dqc_lane=$(R13_LANE)/change.v
	scripts/xcheck.sh --files $(filter %_pkg.sv,$(R14_RTL)) $(R14_RTL_FILES) sim/*.sv
	scripts/xcheck.sh --netlist $(R14_TOP)/change.v --netlist $(R13_LANE)/change.v
	scripts/clock_leaves.sh --def $(R14_TOP)/change.def --spef '$(R14_TOP)/change.%c.spef' --sdc $(R14_SDC) \
	  $(R13_LANE_VIEW_ARGS) --csv $(R14)/checks/dqc_top.leaves.csv
	python3 scripts/spare_inventory.py --level top $(R14_TOP)/change.def --lef $(R13_LANE_VIEWS)/dqc_lane.lef \
	  $(R13_TOP_CONTROL) --distance $(R13_TOP_DISTANCE) --revision 0x03 \
	  --leaves $(R14)/checks/dqc_top.leaves.csv --chains $(R14)/checks/dqc_top/chains.txt

checks-r14-flat: r14-top
	scripts/flat_checks.sh --top-netlist $(R14_TOP)/change.v --lane-netlist $(R13_LANE)/change.v \
	  --top-spef '$(R14_TOP)/change.%c.spef' --lane-spef '$(R13_LANE)/change.%c.spef' --sdc $(R14_SDC)

# The views read back, and the abstract compared with release 1.3's
check-r14-views: r14-top
	scripts/views_readback.sh --lef $(R14_TOP_VIEWS)/dqc_top.lef --lib '$(R14_TOP_VIEWS)/dqc_top.%c.lib' \
	  --netlist $(R14_TOP_VIEWS)/dqc_top.v --spef '$(R14_TOP_VIEWS)/dqc_top.%c.spef' \
	  --lane-lib '$(R13_LANE_VIEWS)/dqc_lane.%c.lib' --sdc $(R14_SDC)
	python3 scripts/lef_compare.py $(R13_TOP_VIEWS)/dqc_top.lef $(R14_TOP_VIEWS)/dqc_top.lef

.PHONY: r14-sources r14-synth
r14-sources: $(R14_SRC)/.applied
r14-synth: $(R14_TOP)/synth/dqc_top.v

# Sign-off of the 1.067 GHz grade's release 1.4; the 1.2 GHz grade's is in
# flow/g1200.mk, since sign-off runs from the project's root.
ifeq ($(GRADE),)
R14_TOP_SIGNOFF := $(SIGNOFF) run signoff/dqc_top_r14.toml -D build=$(BUILD)

.PHONY: signoff-r14-top
signoff-r14-top: r14-top
	$(R14_TOP_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Release 1.3's lane is signed off first, since the top's sign-off reads
# its verdict. Release 1.4's sign-off stands in its record, and make
# signoff-earlier runs it again.
EARLIER_CHAINS += release14
SIGNOFF_CHAIN_release14 := r14-top signoff-r13-lane signoff-r14-top checks-r14-top checks-r14-flat check-r14-views \
  check-r14-masks check-r14-masks-trial check-r14-masks-trial-m5

# CI: release 1.4's function checks of the top
.PHONY: ci-function-r14
ci-function-r14: $(R14_SRC)/.applied
	$(R14_TOP_SIGNOFF) --only $(FUNCTION_CHECKS) --out $(R14)/signoff/top_function -j $(THREADS)
CI_TARGETS += ci-function-r14

# CI: the locked bench, release 1.1's, on release 1.4's RTL must fail on
# ID and on EVENT[1] with apb_irq, and on nothing else
.PHONY: ci-r14-locked-bench
ci-r14-locked-bench: $(R14_SRC)/.applied $(R13_SRC)/.applied
	CHECK_LOGS=$(R14)/checks scripts/locked_bench.sh --rtl $(R14_DESIGN) --bench $(R13_SRC)/designs/dqc_top.json \
	  --id 0x44514303
CI_TARGETS += ci-r14-locked-bench
endif

# Masks to remake
include flow/r14/masks.mk

# Pictures of each top near the change, with the spares in use and their
# nets highlighted (drawn by the GUI, offscreen)
r14_picture = QT_QPA_PLATFORM=offscreen TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' STAGE_IN=$(R14_TOP)/change.def \
  MACRO_LEFS=$(R13_LANE_VIEWS)/dqc_lane.lef PICTURE_OUT=$(1) $(2) \
  $(OPENROAD) -gui -no_init -no_splash -exit flow/r14/picture.tcl > $(R14)/picture.log 2>&1 \
  || { tail -n 20 $(R14)/picture.log; exit 1; }

doc/images/dqc_top_r14_die.png: $(R14_TOP)/change.odb flow/r14/picture.tcl
	$(call r14_picture,$@,PICTURE_RESOLUTION=0.4)

doc/images/dqc_top_r14_change.png: $(R14_TOP)/change.odb flow/r14/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' STAGE_IN=$(R14_TOP)/change.def \
	  MACRO_LEFS=$(R13_LANE_VIEWS)/dqc_lane.lef PICTURE_OUT=$@ PICTURE_MARGIN=6 PICTURE_RESOLUTION=0.05 \
	  $(OPENROAD) -gui -no_init -no_splash -exit flow/r14/picture.tcl > $(R14)/picture.log 2>&1 \
	  || { tail -n 20 $(R14)/picture.log; exit 1; }
