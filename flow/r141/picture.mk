# Pictures of each release 1.4.1 top near its change
# KLayout draws release 1.4.1's M2 to M4 and V1 to V3 round the difference
# with release 1.3's top, and over them the branches that release 1.4.1
# adds and the dead ones it removes. The grade's make draws its own picture
# in its copy of the sources (flow/g1200.mk).

R141_PICTURE = $(KLAYOUT_PYTHON) flow/r141/picture.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --threads 2

doc/images/dqc_top_r141_change.png: $(R13_TOP)/dqc_top.gds $(R141_TOP)/dqc_top.gds flow/r141/picture.py
	@mkdir -p $(@D) $(R141)
	$(R141_PICTURE) $(R13_TOP)/dqc_top.gds $(R141_TOP)/dqc_top.gds -o $@ | tee $(R141)/picture.log

# The grade's make is always called, since only it can tell whether the
# grade's tops have changed since its picture was drawn.
ifeq ($(GRADE),)
doc/images/dqc_top_g1200_r141_change.png: grade-sources
	mkdir -p $(GRADE_SRC)/doc/images
	$(call grade_make,doc/images/dqc_top_r141_change.png)
	cp -f $(GRADE_SRC)/doc/images/dqc_top_r141_change.png $@
endif
