# Masks of release 1.4
# The change on release 1.3's top must leave every layer below the first
# metal as it was. scripts/mask_compare.py flattens both GDS files of the
# top, takes the XOR of each layer and lists the layers whose drawn
# geometry differs, which are the masks to remake. It fails on a changed
# base layer, and with --hold on a change of the layers held. The grade's
# make runs this file too, with its own release 1.3 and 1.4 tops.

R14_MASKS := $(R14)/masks

MASK_THREADS ?= 4

# The DEF reader gives the keep-out's placement blockage the free number
# 31/0, which the kit's layer map does not name, so it is named here.
MASK_COMPARE = $(KLAYOUT_PYTHON) scripts/mask_compare.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --marker 31/0=PLACEMENT_BLK --threads $(MASK_THREADS)

# $(call r14_top_gds,def,gds): a top with release 1.3's lanes, streamed as
# release 1.3's top is (flow/r13.mk)
define r14_top_gds
	$(KLAYOUT_PYTHON) flow/top/gds.py $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(R13_LANE_VIEWS)/dqc_lane.lef) \
	  $(addprefix --gds ,$(R13_TOP_GDS_SOURCES)) \
	  -o $(patsubst %.gds,%.part.gds,$(2)) > $(patsubst %.gds,%.log,$(2)) 2>&1 \
	  || { tail -n 20 $(patsubst %.gds,%.log,$(2)); exit 1; }
	mv -f $(patsubst %.gds,%.part.gds,$(2)) $(2)
endef

# Masks to remake, release 1.4's top against release 1.3's
.PHONY: check-r14-masks
check-r14-masks: $(R13_TOP)/dqc_top.gds $(R14_TOP)/dqc_top.gds
	@mkdir -p $(R14_MASKS)
	$(MASK_COMPARE) $(R13_TOP)/dqc_top.gds $(R14_TOP)/dqc_top.gds | tee $(R14_MASKS)/masks.rpt

# Trials
# Each trial streams a changed copy of release 1.3's routed top as that top
# was streamed, and its comparison with release 1.3's GDS must fail.
# check-r14-masks-trial moves one standard cell by one site, and its
# wiring stays where it was, so the comparison fails on the base layers.
# check-r14-masks-trial-m5 moves one M5 segment of one net by one track,
# and its vias stay where they were, so with V4, M5 and V5 held the
# comparison fails on M5 alone and lists M5 as the one mask to remake.
R14_MASKS_TRIAL := $(R14_MASKS)/trial

.PHONY: check-r14-masks-trial
check-r14-masks-trial: $(R13_TOP)/dqc_top.gds
	@mkdir -p $(R14_MASKS_TRIAL)
	python3 flow/r14/moved_cell.py $(R13_TOP)/change.def -o $(R14_MASKS_TRIAL)/moved.def
	$(call r14_top_gds,$(R14_MASKS_TRIAL)/moved.def,$(R14_MASKS_TRIAL)/moved.gds)
	@status=0; $(MASK_COMPARE) $(R13_TOP)/dqc_top.gds $(R14_MASKS_TRIAL)/moved.gds \
	  > $(R14_MASKS_TRIAL)/masks.rpt || status=$$?; cat $(R14_MASKS_TRIAL)/masks.rpt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL: base layers changed' $(R14_MASKS_TRIAL)/masks.rpt; then \
	  echo "check-r14-masks-trial: the comparison did not fail on the base layers (exit $$status)"; exit 1; fi
	@echo "check-r14-masks-trial: a cell moved by one site fails the comparison on its base layers"

.PHONY: check-r14-masks-trial-m5
check-r14-masks-trial-m5: $(R13_TOP)/dqc_top.gds
	@mkdir -p $(R14_MASKS_TRIAL)
	python3 flow/r14/moved_wire.py $(R13_TOP)/change.def --layer M5 -o $(R14_MASKS_TRIAL)/wire.def
	$(call r14_top_gds,$(R14_MASKS_TRIAL)/wire.def,$(R14_MASKS_TRIAL)/wire.gds)
	@status=0; $(MASK_COMPARE) --hold V4,M5,V5 $(R13_TOP)/dqc_top.gds $(R14_MASKS_TRIAL)/wire.gds \
	  > $(R14_MASKS_TRIAL)/wire.rpt || status=$$?; cat $(R14_MASKS_TRIAL)/wire.rpt; \
	if [ $$status -ne 1 ] || ! grep -qx 'FAIL: held layers changed: M5' $(R14_MASKS_TRIAL)/wire.rpt \
	  || [ "$$(tail -n 1 $(R14_MASKS_TRIAL)/wire.rpt)" != 'masks to remake (1): M5' ]; then \
	  echo "check-r14-masks-trial-m5: the comparison did not fail on M5 alone (exit $$status)"; exit 1; fi
	@echo "check-r14-masks-trial-m5: a wire moved by one track fails the held M5 and lists M5 alone"
