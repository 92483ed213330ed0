# Masks of release 1.4
# The change on release 1.3's top must leave every layer below the first
# metal as it was. scripts/mask_compare.py lists the masks that differ
# between two GDS files of the top and fails on a changed base layer. The
# grade's make runs this file too, with its own release 1.3 and 1.4 tops.

R14_MASKS := $(R14)/masks

# The DEF reader gives the keep-out's placement blockage the free number
# 31/0, which the kit's layer map does not name, so it is named here.
MASK_COMPARE = $(KLAYOUT_PYTHON) scripts/mask_compare.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --marker 31/0=PLACEMENT_BLK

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

# Trial: release 1.3's top with one standard cell moved by one site
# Only the cell moves, and its wiring stays where it was. The comparison
# must fail, and for the base layers.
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
