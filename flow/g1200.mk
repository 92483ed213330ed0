# The 1.2 GHz grade
# The grade is release 1.1 with a patch of its own. Its sources are a copy
# of release 1.0's in the build folder, with release 1.1's patch and then the
# grade's applied, and this same make runs in that copy with the grade's
# build folders. Release 1.1's sources, targets and build stay as they are.

GRADE_NAME := g1200
GRADE_PATCH := grades/$(GRADE_NAME)/grade.patch
GRADE_BUILD := $(BUILD)/$(GRADE_NAME)
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_COPIED := Makefile flow tools scripts rtl tb constraints designs sim model tests

# The copy holds a link to the build folder, so that every path under
# build/ reads the same from the project's root and from inside the copy.
GRADE_SOURCES = $(sort $(shell find $(GRADE_COPIED) -type f))

$(GRADE_SRC).inputs: FORCE
	$(call stamp,$(ECO_PATCH) $(GRADE_PATCH) $(GRADE_SOURCES),$(GRADE_SRC) $(abspath $(BUILD)))

# The copy is made beside the old one and then put in its place, so that
# a run that reads the old one meanwhile finds it whole.
$(GRADE_SRC)/.applied: $(GRADE_SRC).inputs
	rm -rf $(GRADE_SRC).new $(GRADE_SRC).old
	mkdir -p $(GRADE_SRC).new
	cp -r $(GRADE_COPIED) $(GRADE_SRC).new/
	ln -s $(abspath $(BUILD)) $(GRADE_SRC).new/build
	patch -d $(GRADE_SRC).new -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(GRADE_SRC).new -p1 -s --no-backup-if-mismatch < $(GRADE_PATCH)
	sed -i -e 's#"\(rtl\|tb\|constraints\)/#"$(GRADE_SRC)/\1/#' $(GRADE_SRC).new/designs/*.json
	touch $(GRADE_SRC).new/.applied
	if [ -d $(GRADE_SRC) ]; then mv $(GRADE_SRC) $(GRADE_SRC).old; fi
	mv $(GRADE_SRC).new $(GRADE_SRC)
	rm -rf $(GRADE_SRC).old

# The top's SDC as sign-off reads it from the project's root: the copy's,
# with the interface constraints sourced from beside it. Inside the copy
# they stay as release 1.1's scripts expect them.
GRADE_SDC := $(GRADE_BUILD)/sdc

$(GRADE_SDC)/.made: $(GRADE_SRC)/.applied
	mkdir -p $(GRADE_SDC)
	for file in $(GRADE_SRC)/constraints/dqc_top.*.sdc; do \
	  sed -e 's#^source constraints/dqc_top\.#source $(GRADE_SDC)/dqc_top.#' $$file > $(GRADE_SDC)/$$(basename $$file).part; \
	  mv -f $(GRADE_SDC)/$$(basename $$file).part $(GRADE_SDC)/$$(basename $$file); \
	done
	touch $@

.PHONY: grade-sources
grade-sources: $(GRADE_SRC)/.applied $(GRADE_SDC)/.made

# $(call grade_make,targets): the targets, made in the copy
grade_make = $(MAKE) --no-print-directory -C $(GRADE_SRC) BUILD=$(GRADE_BUILD) GRADE=$(GRADE_NAME) \
  THREADS=$(THREADS) SIGNOFF_CORES=$(SIGNOFF_CORES) $(1)

# Levels
# The top is synthesized and placed against the grade's own lane views, so
# it is made in a call of its own once they stand. Its signal pins come from
# release 1.0's top floorplan, which release 1.1 kept.
.PHONY: grade-lane-place grade-lane grade-top-place grade-top
grade-lane-place: $(GRADE_SRC)/.applied $(LANE_SYNTH)/dqc_lane.v
	$(call grade_make,lane-place)

grade-lane: $(GRADE_SRC)/.applied $(LANE_SYNTH)/dqc_lane.v
	$(call grade_make,lane-final lane-views)

grade-top-place: grade-lane $(TOP)/floorplan.odb
	$(call grade_make,top-place)

grade-top: grade-lane $(TOP)/floorplan.odb
	$(call grade_make,top-eco top-gds top-views)

# Release 1.1, kept as it was
# Its lane, its ECO'd top and the views of both must equal those of the
# build that release 1.1's sign-off read, whose digests
# runs/release-1.1.sha256 keeps; GDS files without their write times.
KEPT_RELEASE := 1.1
KEPT_DIGESTS := runs/release-$(KEPT_RELEASE).sha256
KEPT_FILES := $(filter dqc_lane/%,$(BASE_FILES)) \
  $(addprefix $(notdir $(ECO_TOP))/,synth/dqc_top.v functional.def functional.v \
    $(foreach corner,SS TT FF,functional.$(corner).spef) \
    $(addprefix views/dqc_top.,lef v $(foreach corner,SS TT FF,$(corner).lib $(corner).spef)))
KEPT_GDS := dqc_lane/final.gds dqc_lane/views/dqc_lane.gds $(notdir $(ECO_TOP))/dqc_top.gds \
  $(notdir $(ECO_TOP))/views/dqc_top.gds
kept_digests = (cd $(BUILD) && sha256sum $(KEPT_FILES) && python3 $(CURDIR)/scripts/gds_digest.py $(KEPT_GDS))

.PHONY: check-kept kept-digests
check-kept:
	@test -r $(KEPT_DIGESTS) || { echo "check-kept: $(KEPT_DIGESTS) is missing"; exit 1; }
	@$(kept_digests) > $(BUILD)/kept.sha256
	@grep -v '^#' $(KEPT_DIGESTS) | diff - $(BUILD)/kept.sha256 > $(BUILD)/kept.diff || { \
	  echo "check-kept: these files differ from release $(KEPT_RELEASE)'s:"; grep '^>' $(BUILD)/kept.diff | cut -c3-; exit 1; }
	@echo "check-kept: $$(wc -l < $(BUILD)/kept.sha256) files of the lane, the ECO'd top and their views equal release $(KEPT_RELEASE)'s"

# The digests file itself, written from a build of release 1.1
kept-digests:
	{ echo "# generated-by: make kept-digests (flow/g1200.mk), from the build of release $(KEPT_RELEASE) that its sign-off read"; \
	  $(kept_digests); } > $(KEPT_DIGESTS)

# Release 1.2, kept as it was
# Release 1.3 starts from the grade's routed lane and top, so both, their
# views and the grade's top netlist must equal those of the build that
# release 1.2's sign-off read, whose digests runs/release-1.2.sha256 keeps.
KEPT12_DIGESTS := runs/release-1.2.sha256
KEPT12_FILES := $(addprefix $(GRADE_NAME)/, \
  $(addprefix dqc_lane/,final.def final.v $(foreach corner,SS TT FF,final.$(corner).spef) \
    $(addprefix views/dqc_lane.,lef v $(foreach corner,SS TT FF,$(corner).lib $(corner).spef))) \
  $(addprefix dqc_top/,synth/dqc_top.v eco.def eco.v $(foreach corner,SS TT FF,eco.$(corner).spef) \
    $(addprefix views/dqc_top.,lef v $(foreach corner,SS TT FF,$(corner).lib $(corner).spef))))
KEPT12_GDS := $(addprefix $(GRADE_NAME)/,dqc_lane/final.gds dqc_lane/views/dqc_lane.gds dqc_top/dqc_top.gds dqc_top/views/dqc_top.gds)
kept12_digests = (cd $(BUILD) && sha256sum $(KEPT12_FILES) && python3 $(CURDIR)/scripts/gds_digest.py $(KEPT12_GDS))

.PHONY: check-kept12 kept12-digests
check-kept12:
	@test -r $(KEPT12_DIGESTS) || { echo "check-kept12: $(KEPT12_DIGESTS) is missing"; exit 1; }
	@$(kept12_digests) > $(BUILD)/kept12.sha256
	@grep -v '^#' $(KEPT12_DIGESTS) | diff - $(BUILD)/kept12.sha256 > $(BUILD)/kept12.diff || { \
	  echo "check-kept12: these files differ from release 1.2's:"; grep '^>' $(BUILD)/kept12.diff | cut -c3-; exit 1; }
	@echo "check-kept12: $$(wc -l < $(BUILD)/kept12.sha256) files of the grade's lane, top and their views equal release 1.2's"

# The digests file itself, written from the build that release 1.2's
# sign-off read
kept12-digests:
	{ echo "# generated-by: make kept12-digests (flow/g1200.mk), from the build of release 1.2 that its sign-off read"; \
	  $(kept12_digests); } > $(KEPT12_DIGESTS)

# Release 1.3 of the grade
# Its sources are a copy with release 1.1's patch, the grade's and release
# 1.3's applied, and the grade's make builds its levels (flow/r13.mk).
GRADE_R13_SRC := $(GRADE_BUILD)/r13/src

$(GRADE_R13_SRC).inputs: FORCE
	$(call stamp,$(ECO_PATCH) $(GRADE_PATCH) $(R13_PATCH) $(GRADE_SOURCES),)

$(GRADE_R13_SRC)/.applied: $(GRADE_R13_SRC).inputs
	$(call r13_sources,$(GRADE_R13_SRC),$(ECO_PATCH) $(GRADE_PATCH),$(GRADE_COPIED))

.PHONY: grade-r13-lane grade-r13-top
grade-r13-lane: grade-lane $(GRADE_R13_SRC)/.applied
	$(call grade_make,r13-lane)

grade-r13-top: grade-r13-lane grade-top
	$(call grade_make,r13-top)

GRADE_R13_LANE_SIGNOFF := $(SIGNOFF) run signoff/dqc_lane_g1200_r13.toml -D build=$(BUILD)
GRADE_R13_TOP_SIGNOFF := $(SIGNOFF) run signoff/dqc_top_g1200_r13.toml -D build=$(BUILD)

.PHONY: signoff-grade-r13-lane signoff-grade-r13-top signoff-grade-r13-top-timing
signoff-grade-r13-lane: grade-r13-lane
	$(GRADE_R13_LANE_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-grade-r13-top: grade-r13-top
	$(GRADE_R13_TOP_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-grade-r13-top-timing:
	$(GRADE_R13_TOP_SIGNOFF) --only $(TOP_TIMING_CHECKS),frozen --out $(GRADE_BUILD)/r13/signoff/top_timing -j $(THREADS)

.PHONY: checks-grade-r13-lane checks-grade-r13-top checks-grade-r13-flat checks-grade-r13-boundary check-grade-r13-views
checks-grade-r13-lane: grade-r13-lane
	$(call grade_make,checks-r13-lane)

checks-grade-r13-top: grade-r13-top
	$(call grade_make,checks-r13-top)

checks-grade-r13-flat: grade-r13-top
	$(call grade_make,checks-r13-flat)

checks-grade-r13-boundary: grade-r13-top
	$(call grade_make,checks-r13-boundary)

check-grade-r13-views: grade-r13-top
	$(call grade_make,check-r13-views)

# CI: release 1.3's function checks of the grade's top
.PHONY: ci-function-grade-r13
ci-function-grade-r13: $(GRADE_R13_SRC)/.applied
	$(GRADE_R13_TOP_SIGNOFF) --only $(FUNCTION_CHECKS) --out $(GRADE_BUILD)/r13/signoff/top_function -j $(THREADS)
CI_TARGETS += ci-function-grade-r13

# Sign-off of the grade
GRADE_LANE_SIGNOFF := $(SIGNOFF) run signoff/dqc_lane_g1200.toml -D build=$(BUILD)
GRADE_TOP_SIGNOFF := $(SIGNOFF) run signoff/dqc_top_g1200.toml -D build=$(BUILD)

.PHONY: signoff-grade-lane signoff-grade-top signoff-grade-lane-timing signoff-grade-top-timing
signoff-grade-lane: grade-lane
	$(GRADE_LANE_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-grade-top: grade-top $(GRADE_SDC)/.made
	$(GRADE_TOP_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-grade-lane-timing:
	$(GRADE_LANE_SIGNOFF) --only $(LANE_SIGNOFF_TIMING) --out $(GRADE_BUILD)/signoff/lane_timing -j $(THREADS)

signoff-grade-top-timing: $(GRADE_SDC)/.made
	$(GRADE_TOP_SIGNOFF) --only $(TOP_TIMING_CHECKS),frozen --out $(GRADE_BUILD)/signoff/top_timing -j $(THREADS)

# Own checks of the grade, as of release 1.1, made in the copy
# The top's abstract must equal release 1.1's in outline, pins, keep-out and
# pads, since the grade takes the same slot.
.PHONY: checks-grade-lane checks-grade-top checks-grade-flat checks-grade-boundary check-grade-views
checks-grade-lane: grade-lane
	$(call grade_make,checks-lane)

checks-grade-top: grade-top
	$(call grade_make,checks-top)

checks-grade-flat: grade-top
	$(call grade_make,checks-flat)

checks-grade-boundary: grade-top
	$(call grade_make,checks-boundary)

check-grade-views: grade-top $(ECO_VIEWS)/dqc_top.lef
	$(call grade_make,check-top-views)
	python3 scripts/lef_compare.py $(ECO_VIEWS)/dqc_top.lef $(GRADE_BUILD)/dqc_top/views/dqc_top.lef

# The grade's core-reset bench, run by the simulator as well, since
# sign-off counts an extra bench for coverage and mutants and leaves it out
# at a release
.PHONY: check-grade-reset
check-grade-reset: $(GRADE_SRC)/.applied
	CHECK_LOGS=$(GRADE_BUILD)/checks scripts/reset_bench.sh --design $(GRADE_SRC)/designs/dqc_top.json --period 0.833

# CI: the grade's function checks at 833 ps, and both levels placed and
# checked early
.PHONY: ci-function-grade ci-early-grade
ci-function-grade: $(GRADE_SRC)/.applied
	$(GRADE_LANE_SIGNOFF) --only $(FUNCTION_CHECKS) --out $(GRADE_BUILD)/signoff/lane_function -j $(THREADS)
	$(GRADE_TOP_SIGNOFF) --only $(FUNCTION_CHECKS) --out $(GRADE_BUILD)/signoff/top_function -j $(THREADS)

ci-early-grade: grade-top-place $(GRADE_SDC)/.made
	$(GRADE_LANE_SIGNOFF) --early $(GRADE_BUILD)/dqc_lane/place.def --out $(GRADE_BUILD)/signoff/lane_early
	$(GRADE_TOP_SIGNOFF) --early $(GRADE_BUILD)/dqc_top/place.def --out $(GRADE_BUILD)/signoff/top_early

CI_TARGETS += ci-function-grade check-grade-reset ci-early-grade

# Everything, from a clean checkout to GDS, for both grades
# Release 1.1's files are shown equal to its release's, and the grade's
# levels are built and shown equal to release 1.2's, before the chains of
# sign-off and checks of each release start (flow/signoff.mk).
SIGNOFF_STEPS += check-kept grade-lane grade-top check-kept12 r13-lane r13-top grade-r13-lane grade-r13-top check-kept13
EARLIER_CHAINS += release12 release13_g1200
SIGNOFF_CHAIN_release12 := check-grade-reset signoff-grade-lane checks-grade-lane signoff-grade-top checks-grade-top \
  checks-grade-flat checks-grade-boundary check-grade-views
SIGNOFF_CHAIN_release13_g1200 := grade-r13-lane grade-r13-top signoff-grade-r13-lane checks-grade-r13-lane \
  signoff-grade-r13-top checks-grade-r13-top checks-grade-r13-flat checks-grade-r13-boundary check-grade-r13-views

# Pictures of the grade's levels, drawn in the copy
doc/images/dqc_lane_g1200_%.png: $(GRADE_SRC)/.applied
	mkdir -p $(GRADE_SRC)/doc/images
	$(call grade_make,doc/images/dqc_lane_$*.png)
	cp -f $(GRADE_SRC)/doc/images/dqc_lane_$*.png $@

doc/images/dqc_top_g1200_%.png: $(GRADE_SRC)/.applied
	mkdir -p $(GRADE_SRC)/doc/images
	$(call grade_make,doc/images/dqc_top_$*.png)
	cp -f $(GRADE_SRC)/doc/images/dqc_top_$*.png $@

# Release 1.3, kept as it was
# Release 1.4 starts from release 1.3's routed tops and reads its lanes, so
# the lanes, tops, views and the tops' reference netlists of both grades
# must equal those of the build that release 1.3's sign-off read, whose
# digests runs/release-1.3.sha256 keeps.
KEPT13_DIGESTS := runs/release-1.3.sha256
kept13_level = $(addprefix $(1)r13/,dqc_lane/change.def dqc_lane/change.v $(foreach corner,SS TT FF,dqc_lane/change.$(corner).spef) \
  $(addprefix dqc_lane/views/dqc_lane.,lef v $(foreach corner,SS TT FF,$(corner).lib $(corner).spef)) \
  dqc_top/synth/dqc_top.v dqc_top/change.def dqc_top/change.v $(foreach corner,SS TT FF,dqc_top/change.$(corner).spef) \
  $(addprefix dqc_top/views/dqc_top.,lef v $(foreach corner,SS TT FF,$(corner).lib $(corner).spef)))
kept13_gds = $(addprefix $(1)r13/,dqc_lane/change.gds dqc_lane/views/dqc_lane.gds dqc_top/dqc_top.gds dqc_top/views/dqc_top.gds)
KEPT13_FILES := $(call kept13_level,) $(call kept13_level,$(GRADE_NAME)/)
KEPT13_GDS := $(call kept13_gds,) $(call kept13_gds,$(GRADE_NAME)/)
kept13_digests = (cd $(BUILD) && sha256sum $(KEPT13_FILES) && python3 $(CURDIR)/scripts/gds_digest.py $(KEPT13_GDS))

.PHONY: check-kept13 kept13-digests
check-kept13:
	@test -r $(KEPT13_DIGESTS) || { echo "check-kept13: $(KEPT13_DIGESTS) is missing"; exit 1; }
	@$(kept13_digests) > $(BUILD)/kept13.sha256
	@grep -v '^#' $(KEPT13_DIGESTS) | diff - $(BUILD)/kept13.sha256 > $(BUILD)/kept13.diff || { \
	  echo "check-kept13: these files differ from release 1.3's:"; grep '^>' $(BUILD)/kept13.diff | cut -c3-; exit 1; }
	@echo "check-kept13: $$(wc -l < $(BUILD)/kept13.sha256) files of both grades' release 1.3 lanes, tops and views equal release 1.3's"

# The digests file itself, written from the build that release 1.3's
# sign-off read
kept13-digests:
	{ echo "# generated-by: make kept13-digests (flow/g1200.mk), from the build of release 1.3 that its sign-off read"; \
	  $(kept13_digests); } > $(KEPT13_DIGESTS)

# Release 1.4 of the grade
# Its sources are the grade's release 1.3 copy with release 1.4's patch, and
# the grade's make builds the change (flow/r14.mk).
GRADE_R14_SRC := $(GRADE_BUILD)/r14/src

$(GRADE_R14_SRC).inputs: FORCE
	$(call stamp,$(ECO_PATCH) $(GRADE_PATCH) $(R13_PATCH) $(R14_PATCH) $(GRADE_SOURCES) $(sort $(shell find grades -type f)),)

$(GRADE_R14_SRC)/.applied: $(GRADE_R14_SRC).inputs
	$(call r14_sources,$(GRADE_R14_SRC),$(ECO_PATCH) $(GRADE_PATCH),$(GRADE_COPIED) grades)

.PHONY: grade-r14-top
grade-r14-top: grade-r13-top $(GRADE_R14_SRC)/.applied
	$(call grade_make,r14-top)

GRADE_R14_TOP_SIGNOFF := $(SIGNOFF) run signoff/dqc_top_g1200_r14.toml -D build=$(BUILD)

.PHONY: signoff-grade-r14-top
signoff-grade-r14-top: grade-r14-top
	$(GRADE_R14_TOP_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

.PHONY: checks-grade-r14-top checks-grade-r14-flat check-grade-r14-views check-grade-r14-masks check-grade-r14-masks-trial \
  check-grade-r14-masks-trial-m5
checks-grade-r14-top: grade-r14-top
	$(call grade_make,checks-r14-top)

checks-grade-r14-flat: grade-r14-top
	$(call grade_make,checks-r14-flat)

check-grade-r14-views: grade-r14-top
	$(call grade_make,check-r14-views)

check-grade-r14-masks: grade-r14-top
	$(call grade_make,check-r14-masks)

check-grade-r14-masks-trial: grade-r13-top
	$(call grade_make,check-r14-masks-trial)

check-grade-r14-masks-trial-m5: grade-r13-top
	$(call grade_make,check-r14-masks-trial-m5)

EARLIER_CHAINS += release14_g1200
SIGNOFF_CHAIN_release14_g1200 := grade-r14-top signoff-grade-r13-lane signoff-grade-r14-top checks-grade-r14-top checks-grade-r14-flat \
  check-grade-r14-views check-grade-r14-masks

# CI: release 1.4's function checks of the grade's top
.PHONY: ci-function-grade-r14
ci-function-grade-r14: $(GRADE_R14_SRC)/.applied
	$(GRADE_R14_TOP_SIGNOFF) --only $(FUNCTION_CHECKS) --out $(GRADE_BUILD)/r14/signoff/top_function -j $(THREADS)
CI_TARGETS += ci-function-grade-r14

# Release 1.4, kept as it was
# Release 1.4.1 starts from release 1.3's tops again and reads release 1.4's
# sources, reference netlists and edit lists, and release 1.4 must stay as
# released, so both grades' release 1.4 tops, views and reference netlists
# must equal those of the build that release 1.4's sign-off read, whose
# digests runs/release-1.4.sha256 keeps.
KEPT14_DIGESTS := runs/release-1.4.sha256
kept14_level = $(addprefix $(1)r14/dqc_top/,synth/dqc_top.v difference.tcl change.def change.v \
  $(foreach corner,SS TT FF,change.$(corner).spef) \
  $(addprefix views/dqc_top.,lef v $(foreach corner,SS TT FF,$(corner).lib $(corner).spef)))
kept14_gds = $(addprefix $(1)r14/dqc_top/,dqc_top.gds views/dqc_top.gds)
KEPT14_FILES := $(call kept14_level,) $(call kept14_level,$(GRADE_NAME)/)
KEPT14_GDS := $(call kept14_gds,) $(call kept14_gds,$(GRADE_NAME)/)
kept14_digests = (cd $(BUILD) && sha256sum $(KEPT14_FILES) && python3 $(CURDIR)/scripts/gds_digest.py $(KEPT14_GDS))

.PHONY: check-kept14 kept14-digests
check-kept14:
	@test -r $(KEPT14_DIGESTS) || { echo "check-kept14: $(KEPT14_DIGESTS) is missing"; exit 1; }
	@$(kept14_digests) > $(BUILD)/kept14.sha256
	@grep -v '^#' $(KEPT14_DIGESTS) | diff - $(BUILD)/kept14.sha256 > $(BUILD)/kept14.diff || { \
	  echo "check-kept14: these files differ from release 1.4's:"; grep '^>' $(BUILD)/kept14.diff | cut -c3-; exit 1; }
	@echo "check-kept14: $$(wc -l < $(BUILD)/kept14.sha256) files of both grades' release 1.4 tops and views equal release 1.4's"

# The digests file itself, written from the build that release 1.4's
# sign-off read
kept14-digests:
	{ echo "# generated-by: make kept14-digests (flow/g1200.mk), from the build of release 1.4 that its sign-off read"; \
	  $(kept14_digests); } > $(KEPT14_DIGESTS)

SIGNOFF_STEPS += r14-top grade-r14-top check-kept14 r141-top grade-r141-top check-kept141

# Release 1.4.1 of the grade
# Release 1.4's change in M2 to M4 and V1 to V3, on the grade's release 1.3
# top, by the grade's make (flow/r141.mk).
.PHONY: grade-r141-top signoff-grade-r141-top checks-grade-r141-top checks-grade-r141-flat check-grade-r141-views \
  check-grade-r141-masks check-grade-r141-stage-trial
grade-r141-top: grade-r14-top
	$(call grade_make,r141-top)

GRADE_R141_TOP_SIGNOFF := $(SIGNOFF) run signoff/dqc_top_g1200_r141.toml -D build=$(BUILD)

signoff-grade-r141-top: grade-r141-top
	$(GRADE_R141_TOP_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

checks-grade-r141-top: grade-r141-top
	$(call grade_make,checks-r141-top)

checks-grade-r141-flat: grade-r141-top
	$(call grade_make,checks-r141-flat)

check-grade-r141-views: grade-r141-top
	$(call grade_make,check-r141-views)

check-grade-r141-masks: grade-r141-top
	$(call grade_make,check-r141-masks)

check-grade-r141-stage-trial: grade-r141-top
	$(call grade_make,check-r141-stage-trial)

EARLIER_CHAINS += release141_g1200 release141_g1200_checks
SIGNOFF_CHAIN_release141_g1200 := signoff-grade-r13-lane signoff-grade-r141-top
SIGNOFF_CHAIN_release141_g1200_checks := checks-grade-r141-top checks-grade-r141-flat check-grade-r141-views \
  check-grade-r141-masks check-grade-r141-stage-trial

# Release 1.4.1, kept as it was
# Release 2.0 reads release 1.4's sources and not release 1.4.1's layouts,
# but release 1.4.1 must stay as released, so both grades' release 1.4.1
# tops and views must equal those of the build that its sign-off read, whose
# digests runs/release-1.4.1.sha256 keeps.
KEPT141_DIGESTS := runs/release-1.4.1.sha256
kept141_level = $(addprefix $(1)r141/dqc_top/,edited.def change.def change.v \
  $(foreach corner,SS TT FF,change.$(corner).spef) \
  $(addprefix views/dqc_top.,lef v $(foreach corner,SS TT FF,$(corner).lib $(corner).spef)))
kept141_gds = $(addprefix $(1)r141/dqc_top/,dqc_top.gds views/dqc_top.gds)
KEPT141_FILES := $(call kept141_level,) $(call kept141_level,$(GRADE_NAME)/)
KEPT141_GDS := $(call kept141_gds,) $(call kept141_gds,$(GRADE_NAME)/)
kept141_digests = (cd $(BUILD) && sha256sum $(KEPT141_FILES) && python3 $(CURDIR)/scripts/gds_digest.py $(KEPT141_GDS))

.PHONY: check-kept141 kept141-digests
check-kept141:
	@test -r $(KEPT141_DIGESTS) || { echo "check-kept141: $(KEPT141_DIGESTS) is missing"; exit 1; }
	@$(kept141_digests) > $(BUILD)/kept141.sha256
	@grep -v '^#' $(KEPT141_DIGESTS) | diff - $(BUILD)/kept141.sha256 > $(BUILD)/kept141.diff || { \
	  echo "check-kept141: these files differ from release 1.4.1's:"; grep '^>' $(BUILD)/kept141.diff | cut -c3-; exit 1; }
	@echo "check-kept141: $$(wc -l < $(BUILD)/kept141.sha256) files of both grades' release 1.4.1 tops and views equal release 1.4.1's"

# The digests file itself, written from the build that release 1.4.1's
# sign-off read
kept141-digests:
	{ echo "# generated-by: make kept141-digests (flow/g1200.mk), from the build of release 1.4.1 that its sign-off read"; \
	  $(kept141_digests); } > $(KEPT141_DIGESTS)

# Release 1.4.2: the grade's lane mended on its spares, and release 1.4.1's
# top streamed and timed with it (flow/r142.mk), in the grade's copy of
# release 1.4's sources with release 1.4.2's patch
GRADE_R142_SRC := $(GRADE_BUILD)/r142/src

$(GRADE_R142_SRC).inputs: FORCE
	$(call stamp,$(ECO_PATCH) $(GRADE_PATCH) $(R13_PATCH) $(R14_PATCH) $(R142_PATCH) $(GRADE_SOURCES) \
	  $(sort $(shell find grades -type f)),)

$(GRADE_R142_SRC)/.applied: $(GRADE_R142_SRC).inputs
	$(call r14_sources,$(GRADE_R142_SRC),$(ECO_PATCH) $(GRADE_PATCH),$(GRADE_COPIED) grades,$(R142_PATCH))

.PHONY: grade-r142-lane grade-r142-top signoff-grade-r142-lane signoff-grade-r142-top checks-grade-r142-lane \
  checks-grade-r142-top checks-grade-r142-flat check-grade-r142-views check-grade-r142-masks
grade-r142-lane: grade-r13-lane $(GRADE_R142_SRC)/.applied
	$(call grade_make,r142-lane)

grade-r142-top: grade-r141-top grade-r142-lane
	$(call grade_make,r142-top)

GRADE_R142_LANE_SIGNOFF := $(SIGNOFF) run signoff/dqc_lane_g1200_r142.toml -D build=$(BUILD)
GRADE_R142_TOP_SIGNOFF := $(SIGNOFF) run signoff/dqc_top_g1200_r142.toml -D build=$(BUILD)

signoff-grade-r142-lane: grade-r142-lane
	$(GRADE_R142_LANE_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-grade-r142-top: grade-r142-top
	$(GRADE_R142_TOP_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

checks-grade-r142-lane: grade-r142-lane
	$(call grade_make,checks-r142-lane)

checks-grade-r142-top: grade-r142-top
	$(call grade_make,checks-r142-top)

checks-grade-r142-flat: grade-r142-top
	$(call grade_make,checks-r142-flat)

check-grade-r142-views: grade-r142-top
	$(call grade_make,check-r142-views)

check-grade-r142-masks: grade-r142-top
	$(call grade_make,check-r142-masks)

# make signoff builds release 1.4.2 of both grades after release 1.4.1 and
# signs it off beside release 2.1, each lane before its top, since the
# top's sign-off reads the lane's verdict.
SIGNOFF_STEPS += r142-lane r142-top grade-r142-lane grade-r142-top
SIGNOFF_CHAINS += release142 release142_g1200 release142_checks
SIGNOFF_CHAIN_release142 := signoff-r142-lane signoff-r142-top
SIGNOFF_CHAIN_release142_g1200 := signoff-grade-r142-lane signoff-grade-r142-top
SIGNOFF_CHAIN_release142_checks := checks-r142-lane checks-r142-top checks-r142-flat check-r142-views check-r142-masks \
  checks-grade-r142-lane checks-grade-r142-top checks-grade-r142-flat check-grade-r142-views check-grade-r142-masks \
  ci-r142-fix-bench
