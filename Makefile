# Crewel-DQC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
THREADS ?= 6

# Pictures come from OpenROAD itself, which draws them offscreen, and the
# GDS from KLayout.
OPENROAD := openroad
KLAYOUT := klayout

# ASAP7 kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Threshold flavours
# LVT and RVT are free. SLVT is left out, so its share of cells (limit 25%)
# stays at zero unless a stage adds it by name.
VT_FLAVOURS := L R
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(call corner_libs,SS|TT|FF)
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz)

SRAMS := fakeram_256x64 fakeram_256x128
MACRO_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
MACRO_LIBS := $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)

# Cells that synthesis and repair leave alone
# Scan flops come only from the scan step, and DFFHQx4 has no scan twin. The
# smallest drive strengths are barred for routability, as the kit's own flow
# does, and so are latches and the flop with an asynchronous set and reset.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*

SYNTH_EFFORT ?= high

# Content stamps
# $(call stamp,files,words) writes the checksums of the files and the words
# into the target, and leaves the target untouched when they are unchanged,
# so that a stage reruns only when the content of its inputs changes. The
# scratch file is the shell's own, since chains of make signoff may test
# one stamp at the same time.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) /dev/null; echo '$(strip $(2))'; } > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk

# Sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL := $(sort $(wildcard rtl/lane/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lane/*.sv)))
TOP_RTL := $(sort $(wildcard rtl/top/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))

# Synthesis
# The top is built with the lane as a black box, timed by the lane's slow
# view once that exists.
LANE_SYNTH := $(BUILD)/dqc_lane/synth
TOP_SYNTH := $(BUILD)/dqc_top/synth
LANE_VIEW_SS := $(wildcard $(BUILD)/dqc_lane/views/dqc_lane.SS.lib)

.PHONY: synth-lane synth-top
synth-lane: $(LANE_SYNTH)/dqc_lane.v
synth-top: $(TOP_SYNTH)/dqc_top.v

$(LANE_SYNTH).inputs: FORCE
	$(call stamp,$(COMMON_RTL) $(LANE_RTL) constraints/dqc_lane.func.sdc constraints/grade.tcl \
	  $(SYNTH_SCRIPT) $(MACRO_LIBS),$(TOOL_VERSIONS) $(VT_FLAVOURS) $(DONT_USE) $(SYNTH_EFFORT))

$(LANE_SYNTH)/dqc_lane.v: $(LANE_SYNTH).inputs
	$(call synthesize,dqc_lane,$(LANE_SYNTH),constraints/dqc_lane.func.sdc, \
	  $(COMMON_RTL) $(LANE_RTL),$(MACRO_LIBS),,$(LANE_SYNTH).log)

$(TOP_SYNTH).inputs: FORCE
	$(call stamp,$(COMMON_RTL) $(LANE_RTL) $(TOP_RTL) constraints/dqc_top.func.sdc constraints/grade.tcl \
	  $(SYNTH_SCRIPT) $(LANE_VIEW_SS),$(TOOL_VERSIONS) $(VT_FLAVOURS) $(DONT_USE) $(SYNTH_EFFORT))

$(TOP_SYNTH)/dqc_top.v: private THREADS := 4
$(TOP_SYNTH)/dqc_top.v: $(TOP_SYNTH).inputs
	$(call synthesize,dqc_top,$(TOP_SYNTH),constraints/dqc_top.func.sdc, \
	  $(COMMON_RTL) $(LANE_RTL) $(TOP_RTL),$(LANE_VIEW_SS),dqc_lane,$(TOP_SYNTH).log)

# Levels
include flow/lane.mk
-include flow/top.mk

# CI
# flow/top.mk adds the top's own targets to CI_TARGETS.
CI_TARGETS += ci-lane-place ci-lane-equivalence

include flow/signoff.mk
-include flow/views.mk
-include flow/boundary.mk
-include flow/eco.mk
-include flow/r13.mk
-include flow/r14.mk
-include flow/r141.mk
-include flow/r142.mk
-include flow/vspine.mk

# The 1.2 GHz grade, whose own make runs in a copy of the sources
ifeq ($(GRADE),)
-include flow/g1200.mk
endif

# Thread counts
# The router's results depend on its thread count, so each layout stage
# runs with the count that built its released layout, whatever THREADS is.
# In the 1.2 GHz grade every stage took the grade's default of 6.
LANE_LAYOUT_THREADS := 6
LANE_VIEW_THREADS := $(if $(GRADE),6,4)
TOP_LAYOUT_THREADS := $(if $(GRADE),6,4)
$(LANE)/%: override private THREADS := $(LANE_LAYOUT_THREADS)
$(LANE_VIEWS)/%: override private THREADS := $(LANE_VIEW_THREADS)
$(TOP)/%: override private THREADS := $(TOP_LAYOUT_THREADS)
$(TOP_VIEWS)/%: override private THREADS := $(TOP_LAYOUT_THREADS)
$(ECO_TOP)/% $(ECO_VIEWS)/%: override private THREADS := 4
$(R13)/%: override private THREADS := 4
$(R14)/%: override private THREADS := 4
$(R142)/%: override private THREADS := 4

.PHONY: ci
ci: $(CI_TARGETS)
