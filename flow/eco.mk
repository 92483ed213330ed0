# Release 1.1: the results-reached event, as a functional ECO on release 1.0
# Release 1.0's RTL, bench, constraints and scripts stay as they are, so that
# this make rebuilds its lane and routed top. The change to them is the patch
# in eco/, applied to a copy in the build folder. Its netlist is synthesized
# from that copy, and the ECO stage edits the routed 1.0 top into it.

ECO_NAME := release-1.1
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_SRC := $(BUILD)/eco/src
ECO_TOP := $(BUILD)/dqc_top_eco
ECO_DESIGN := $(ECO_SRC)/designs/dqc_top.json
ECO_SYNTH := $(ECO_TOP)/synth
ECO_COPIED := rtl tb constraints designs

# Release 1.0, the start of the ECO
# The tree's frozen sources must be the 1.0 commit's, which check-base
# proves from the history (of the test inputs only the bench's known-answer
# files, since the check scripts' cases are not read by the build), and the lane and routed top that they build must
# equal release 1.0's, whose digests runs/release-1.0.sha256 keeps. A clone
# without that commit stops here with the reason.
BASE_RELEASE := 1.0
BASE_COMMIT := 8cca9925abc8b575310bc2ee94df5b98cfdf5e00
BASE_FROZEN := rtl tb constraints designs model sim tests/cases/kat_*.mem tools/synth.tcl tools/tools.mk tools/equivalence.sh \
  tools/hooks/net_layers.tcl tools/hooks/activity.sh tools/hooks/simulate.sh flow/common flow/lane \
  $(filter-out flow/top/eco_%,$(wildcard flow/top/*.tcl)) \
  flow/top/abstract.py flow/top/bump_sources.py flow/top/gds.py flow/top/lane_placeholder.py \
  flow/lane.mk flow/top.mk flow/views.mk signoff/dqc_lane.toml signoff/dqc_top.toml signoff/dqc_top.bumps.toml
BASE_DIGESTS := runs/release-$(BASE_RELEASE).sha256
BASE_FILES := $(addprefix dqc_lane/,final.def final.v $(foreach corner,SS TT FF,final.$(corner).spef) \
    $(addprefix views/dqc_lane.,lef v $(foreach corner,SS TT FF,$(corner).lib $(corner).spef))) \
  $(addprefix dqc_top/,synth/dqc_top.v eco.def eco.v $(foreach corner,SS TT FF,eco.$(corner).spef) \
    $(addprefix views/dqc_top.,lef v $(foreach corner,SS TT FF,$(corner).lib $(corner).spef)))
BASE_GDS := dqc_lane/final.gds dqc_lane/views/dqc_lane.gds dqc_top/dqc_top.gds dqc_top/views/dqc_top.gds

.PHONY: check-base-sources check-base base-digests
check-base-sources:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { \
	  echo "check-base: release $(BASE_RELEASE) (commit $(BASE_COMMIT)) is not in this clone's history,"; \
	  echo "check-base: so the frozen sources can't be shown to be its own; fetch the full history (git fetch --unshallow)"; exit 1; }
	@git diff --quiet $(BASE_COMMIT) -- $(BASE_FROZEN) || { \
	  echo "check-base: the frozen sources differ from release $(BASE_RELEASE)'s:"; \
	  git diff --stat $(BASE_COMMIT) -- $(BASE_FROZEN); exit 1; }
	@test -z "$$(git ls-files --others --exclude-standard -- $(BASE_FROZEN))" || { \
	  echo "check-base: files that release $(BASE_RELEASE) lacks stand among the frozen sources:"; \
	  git ls-files --others --exclude-standard -- $(BASE_FROZEN); exit 1; }
	@echo "check-base: the frozen sources equal release $(BASE_RELEASE)'s (commit $(BASE_COMMIT))"

# Digests of the lane's and the routed top's files as this build made them;
# GDS files without their write times (scripts/gds_digest.py)
base_digests = (cd $(BUILD) && sha256sum $(BASE_FILES) && python3 $(CURDIR)/scripts/gds_digest.py $(BASE_GDS))

check-base: check-base-sources
	@test -r $(BASE_DIGESTS) || { echo "check-base: $(BASE_DIGESTS) is missing"; exit 1; }
	@$(base_digests) > $(BUILD)/base.sha256
	@grep -v '^#' $(BASE_DIGESTS) | diff - $(BUILD)/base.sha256 > $(BUILD)/base.diff || { \
	  echo "check-base: these files differ from release $(BASE_RELEASE)'s:"; grep '^>' $(BUILD)/base.diff | cut -c3-; exit 1; }
	@echo "check-base: $$(wc -l < $(BUILD)/base.sha256) files of the lane and the routed top equal release $(BASE_RELEASE)'s"

# The digests file itself, written from a build of release 1.0
base-digests:
	{ echo "# generated-by: make base-digests (flow/eco.mk), from the build of release $(BASE_RELEASE) that its sign-off read"; \
	  $(base_digests); } > $(BASE_DIGESTS)

# Patched copy
# Paths in the copy's design description and SDC point into the copy.
ECO_SOURCES = $(sort $(shell find $(ECO_COPIED) -type f))

$(ECO_SRC).inputs: FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_SOURCES),$(ECO_SRC))

$(ECO_SRC)/.applied: $(ECO_SRC).inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	sed -i -e 's#"\(rtl\|tb\|constraints\)/#"$(ECO_SRC)/\1/#' $(ECO_DESIGN)
	sed -i -e 's#^source constraints/dqc_top\.#source $(ECO_SRC)/constraints/dqc_top.#' $(ECO_SRC)/constraints/dqc_top.*.sdc
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.applied

ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))" 2>/dev/null)
ECO_SDC := $(ECO_SRC)/constraints/dqc_top.func.sdc

# Synthesis of the patched RTL
# Its netlist is the ECO's reference: the cells of the new and changed
# registers' cones come from it, and sign-off's equivalence compares with it.
$(ECO_SYNTH).inputs: $(ECO_SRC)/.applied FORCE
	$(call stamp,$(ECO_SRC)/.applied $(ECO_RTL) $(ECO_SRC)/constraints/dqc_top.func.sdc \
	  $(ECO_SRC)/constraints/dqc_top.interface.sdc constraints/grade.tcl $(SYNTH_SCRIPT) $(LANE_VIEW_SS), \
	  $(TOOL_VERSIONS) $(VT_FLAVOURS) $(DONT_USE) $(SYNTH_EFFORT))

$(ECO_SYNTH)/dqc_top.v: private THREADS := 4
$(ECO_SYNTH)/dqc_top.v: $(ECO_SYNTH).inputs
	$(call synthesize,dqc_top,$(ECO_SYNTH),$(ECO_SDC),$(ECO_RTL),$(LANE_VIEW_SS),dqc_lane,$(ECO_SYNTH).log)

.PHONY: synth-eco
synth-eco: $(ECO_SYNTH)/dqc_top.v

# Patch
# The new and changed registers' cones, from the new netlist and the routed
# 1.0 top's. The changed registers are those whose cones the change edits:
# the read data, the error response and the interrupt.
ECO_CHANGED := u_apb.apb_prdata* u_apb.apb_pslverr* u_apb.apb_irq*
ECO_LEFS := $(CELL_LEFS) $(TOP_LANE_LEF)

$(ECO_TOP)/patch.inputs: $(ECO_SYNTH)/dqc_top.v $(TOP)/eco.odb FORCE
	$(call stamp,$(ECO_SYNTH)/dqc_top.v $(TOP)/eco.v flow/top/eco_patch.py $(ECO_LEFS),$(ECO_CHANGED))

$(ECO_TOP)/patch.tcl: $(ECO_TOP)/patch.inputs
	python3 flow/top/eco_patch.py --base $(TOP)/eco.v --new $(ECO_SYNTH)/dqc_top.v \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --changed ,$(ECO_CHANGED)) -o $@.part
	mv -f $@.part $@

# ECO stage on the routed 1.0 top
ECO_ENV = $(TOP_ENV) SDC_FILE=$(ECO_SDC) EMPTY_SDC=$(ECO_TOP)/empty.sdc ECO_PATCH_TCL=$(ECO_TOP)/patch.tcl

$(ECO_TOP)/functional.inputs: $(ECO_TOP)/patch.tcl $(TOP)/eco.odb $(ECO_SRC)/.applied FORCE
	$(call stamp,$(TOP)/eco.odb $(ECO_TOP)/patch.tcl flow/top/eco_functional.tcl tools/hooks/eco_route.tcl $(ECO_SRC)/constraints/dqc_top.func.sdc \
	  $(ECO_SRC)/constraints/dqc_top.interface.sdc $(TOP_COMMON) flow/common/scenes.tcl $(TOP_LANE_LEF) $(TOP_LANE_LIB) \
	  $(TOP_LANE_LIB_FF),$(TOOL_VERSIONS) $(VT_FLAVOURS) $(DONT_USE))

$(ECO_TOP)/functional.odb: private THREADS := $(TOP_THREADS)
$(ECO_TOP)/functional.odb: $(ECO_TOP)/functional.inputs
	: > $(ECO_TOP)/empty.sdc
	$(ECO_ENV) STAGE_IN=$(TOP)/eco.odb STAGE_OUT=$(ECO_TOP)/functional \
	  $(call pnr,flow/top/eco_functional.tcl,$(ECO_TOP)/functional.log)

.PHONY: eco-patch eco-top
eco-patch: $(ECO_TOP)/patch.tcl
eco-top: $(ECO_TOP)/functional.odb

# GDS of the ECO'd top, merged as release 1.0's
$(ECO_TOP)/dqc_top.gds.inputs: $(ECO_TOP)/functional.odb FORCE
	$(call stamp,$(ECO_TOP)/functional.def flow/top/gds.py $(TOP_GDS_SOURCES) $(TOP_LANE_LEF),)

$(ECO_TOP)/dqc_top.gds: $(ECO_TOP)/dqc_top.gds.inputs
	$(KLAYOUT_PYTHON) flow/top/gds.py $(ECO_TOP)/functional.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(TOP_LANE_LEF)) $(addprefix --gds ,$(TOP_GDS_SOURCES)) \
	  -o $(ECO_TOP)/dqc_top.part.gds > $(ECO_TOP)/gds.log 2>&1 || { tail -n 20 $(ECO_TOP)/gds.log; exit 1; }
	mv -f $(ECO_TOP)/dqc_top.part.gds $@

.PHONY: eco-gds
eco-gds: $(ECO_TOP)/dqc_top.gds

# Sign-off of release 1.1's top
ECO_SIGNOFF := signoff run signoff/dqc_top_eco.toml -D build=$(BUILD)

.PHONY: signoff-eco signoff-eco-timing
signoff-eco-timing: $(ECO_TOP)/functional.odb signoff/dqc_top.bumps.toml signoff/dqc_top_eco.frozen.toml
	$(ECO_SIGNOFF) --only $(TOP_TIMING_CHECKS),frozen --out $(BUILD)/signoff/eco_timing

signoff-eco: $(ECO_TOP)/dqc_top.gds signoff/dqc_top.bumps.toml signoff/dqc_top_eco.frozen.toml
	$(ECO_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Hand-off views of release 1.1's top
# As release 1.0's (flow/views.mk), from the ECO'd top and the copy's
# constraints without driving cells. The lane's views are release 1.0's.
ECO_VIEWS := $(ECO_TOP)/views
ECO_VIEWS_WORK := $(ECO_VIEWS)/work
$(ECO_VIEWS)/%: private THREADS := 4

$(eval $(call view_copy,$(ECO_VIEWS)/dqc_top.gds,$(ECO_TOP)/dqc_top.gds,$(ECO_TOP)/dqc_top.gds,$(ECO_VIEWS_WORK)/gds.inputs))
$(eval $(call view_copy,$(ECO_VIEWS)/dqc_top.v,$(ECO_TOP)/functional.v,$(ECO_TOP)/functional.odb,$(ECO_VIEWS_WORK)/netlist.inputs))
$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_copy,$(ECO_VIEWS)/dqc_top.$(corner).spef,$(ECO_TOP)/functional.$(corner).spef,$(ECO_TOP)/functional.odb,$(ECO_VIEWS_WORK)/$(corner).spef.inputs)))

$(ECO_VIEWS_WORK)/dqc_top.interface.sdc: $(ECO_SRC)/.applied
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $(ECO_SRC)/constraints/dqc_top.interface.sdc > $@

$(ECO_VIEWS_WORK)/dqc_top.views.sdc: $(ECO_SRC)/.applied $(ECO_VIEWS_WORK)/dqc_top.interface.sdc
	sed 's|$(ECO_SRC)/constraints/dqc_top.interface.sdc|$(ECO_VIEWS_WORK)/dqc_top.interface.sdc|' $(ECO_SDC) > $@.part
	grep -q '^source $(ECO_VIEWS_WORK)/dqc_top.interface.sdc' $@.part
	! grep -q set_driving_cell $@.part $(ECO_VIEWS_WORK)/dqc_top.interface.sdc
	mv -f $@.part $@

ECO_VIEW_SDC := $(ECO_VIEWS_WORK)/dqc_top.views.sdc $(ECO_VIEWS_WORK)/dqc_top.interface.sdc

$(ECO_VIEWS_WORK)/%.lib.inputs: $(ECO_TOP)/functional.odb $(LANE_VIEWS)/dqc_lane.%.lib $(ECO_VIEW_SDC) FORCE
	$(call stamp,$(ECO_TOP)/functional.odb $(ECO_TOP)/functional.$*.spef $(LANE_VIEWS)/dqc_lane.$*.lib $(ECO_VIEW_SDC) \
	  flow/top/views.tcl constraints/grade.tcl,$(TOOL_VERSIONS))
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_WORK)/$(corner).lib.inputs)

eco_view_session = STAGE_IN=$(ECO_TOP)/functional.odb SPEF_IN=$(ECO_TOP)/functional.$(1).spef \
  SDC_FILE=$(ECO_VIEWS_WORK)/dqc_top.views.sdc TIMING_CORNER=$(1) CORNER_LIBS='$(call corner_libs,$(1))' \
  MACRO_LIBS=$(LANE_VIEWS)/dqc_lane.$(1).lib

$(ECO_VIEWS)/dqc_top.SS.lib $(ECO_VIEWS_WORK)/dqc_top.raw.lef &: $(ECO_VIEWS_WORK)/SS.lib.inputs
	$(call eco_view_session,SS) VIEW_OUT=$(ECO_VIEWS)/dqc_top.SS.lib LEF_OUT=$(ECO_VIEWS_WORK)/dqc_top.raw.lef \
	  $(call pnr,flow/top/views.tcl,$(ECO_VIEWS_WORK)/SS.log)

$(ECO_VIEWS)/dqc_top.%.lib: $(ECO_VIEWS_WORK)/%.lib.inputs
	$(call eco_view_session,$*) VIEW_OUT=$@ $(call pnr,flow/top/views.tcl,$(ECO_VIEWS_WORK)/$*.log)

$(ECO_VIEWS_WORK)/lef.inputs: $(ECO_VIEWS_WORK)/dqc_top.raw.lef FORCE
	$(call stamp,$(ECO_VIEWS_WORK)/dqc_top.raw.lef $(ECO_TOP)/functional.def flow/top/abstract.py flow/top/bump_sources.py,)

$(ECO_VIEWS)/dqc_top.lef: $(ECO_VIEWS_WORK)/lef.inputs
	python3 flow/top/abstract.py $(ECO_VIEWS_WORK)/dqc_top.raw.lef --def $(ECO_TOP)/functional.def -o $@.part
	mv -f $@.part $@

ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/dqc_top.,gds lef v $(foreach corner,$(VIEW_CORNERS),$(corner).lib $(corner).spef))

.PHONY: eco-views check-eco-views
eco-views: $(ECO_VIEW_FILES)

# Read-back of release 1.1's views, and their comparison with release 1.0's
# The abstract must equal release 1.0's in outline, pins, keep-out and pads;
# the Liberty views' APB arcs are set side by side with release 1.0's.
check-eco-views: $(ECO_VIEW_FILES) $(TOP_VIEW_FILES) $(foreach corner,SS FF,$(LANE_VIEWS)/dqc_lane.$(corner).lib)
	scripts/views_readback.sh --lef $(ECO_VIEWS)/dqc_top.lef --lib '$(ECO_VIEWS)/dqc_top.%c.lib' \
	  --netlist $(ECO_VIEWS)/dqc_top.v --spef '$(ECO_VIEWS)/dqc_top.%c.spef' \
	  --lane-lib '$(LANE_VIEWS)/dqc_lane.%c.lib' --sdc $(ECO_SDC)
	python3 scripts/lef_compare.py $(TOP_VIEWS)/dqc_top.lef $(ECO_VIEWS)/dqc_top.lef
	python3 scripts/lib_compare.py --pins 'apb_*' $(foreach corner,SS FF,--corner $(corner) $(TOP_VIEWS)/dqc_top.$(corner).lib $(ECO_VIEWS)/dqc_top.$(corner).lib)

# Own checks on release 1.1's top, as on release 1.0's (flow/signoff.mk)
ECO_FINAL_SDC := --sdc func=$(ECO_SDC) --sdc shift=$(ECO_SRC)/constraints/dqc_top.shift.sdc
ECO_RTL_FILES = $(filter-out %_pkg.sv,$(ECO_RTL))

.PHONY: checks-eco checks-eco-flat checks-eco-boundary
checks-eco: $(ECO_TOP)/dqc_top.gds
	scripts/clock_slew.sh --def $(ECO_TOP)/functional.def --spef '$(ECO_TOP)/functional.%c.spef' $(ECO_FINAL_SDC) $(LANE_VIEW_ARGS)
	python3 scripts/trunk_report.py --level top $(ECO_TOP)/functional.def --lef $(LANE_VIEWS)/dqc_lane.lef
	python3 scripts/slvt_share.py $(ECO_TOP)/functional.def --lef $(LANE_VIEWS)/dqc_lane.lef
	scripts/scan_shift.sh --top dqc_top --netlist $(ECO_TOP)/functional.v --block dqc_lane=$(LANE)/final.v
	scripts/xcheck.sh --files $(filter %_pkg.sv,$(ECO_RTL)) $(ECO_RTL_FILES) sim/*.sv
	scripts/xcheck.sh --netlist $(ECO_TOP)/functional.v --netlist $(LANE)/final.v

checks-eco-flat: $(ECO_TOP)/dqc_top.gds $(LANE)/final.odb
	scripts/flat_checks.sh --top-netlist $(ECO_TOP)/functional.v --lane-netlist $(LANE)/final.v \
	  --top-spef '$(ECO_TOP)/functional.%c.spef' --lane-spef '$(LANE)/final.%c.spef' --sdc $(ECO_SDC)

checks-eco-boundary: $(ECO_TOP)/dqc_top.gds $(LANE)/final.odb
	scripts/boundary_timing.sh --top-netlist $(ECO_TOP)/functional.v --lane-netlist $(LANE)/final.v \
	  --top-spef '$(ECO_TOP)/functional.%c.spef' --lane-spef '$(LANE)/final.%c.spef' \
	  --lib '$(LANE_VIEWS)/dqc_lane.%c.lib' --sdc $(ECO_SDC)

# Picture of the ECO region, with the new cells highlighted, which only
# the GUI draws (offscreen)
doc/images/dqc_top_eco_region.png: $(ECO_TOP)/functional.odb flow/top/eco_picture.tcl
	$(TOP_ENV) STAGE_IN=$(ECO_TOP)/functional.def CHANGES_IN=$(ECO_TOP)/functional.changes.rpt PICTURE_OUT=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash -exit flow/top/eco_picture.tcl > $(ECO_TOP)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP)/picture.log; exit 1; }

doc/images/dqc_top_eco_routed.png: $(ECO_TOP)/functional.odb flow/common/picture.tcl
	$(TOP_ENV) STAGE_IN=$(ECO_TOP)/functional.def PICTURE_OUT=$@ PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(ECO_TOP)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP)/picture.log; exit 1; }

# CI: the function checks of release 1.1 on the patched copy
.PHONY: ci-function-eco
ci-function-eco: $(ECO_SRC)/.applied
	$(SIGNOFF) run signoff/dqc_top_eco.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/eco_function -j $(THREADS)
CI_TARGETS += ci-function-eco

# The [frozen] table of the sign-off, from the ECO stage's record
signoff/dqc_top_eco.frozen.toml: $(ECO_TOP)/functional.odb flow/top/eco_frozen.py
	python3 flow/top/eco_frozen.py $(ECO_TOP)/functional.changes.rpt --start '$$build/dqc_top/eco.def' -o $@
