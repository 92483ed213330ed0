# Sign-off of both levels, the project's own checks, and CI

CHECK_LOGS := $(BUILD)/checks
export CHECK_LOGS

# Model and check-script tests
.PHONY: test-model
test-model:
	python3 -m pytest -q model tests

# Function checks of the sign-off command at both levels
# Bench, coverage and mutants need only the sources. Each level writes to a
# folder of its own, since a run empties its folder first.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci-function ci-function-lane ci-function-top
ci-function: ci-function-lane ci-function-top
ci-function-lane:
	$(SIGNOFF) run signoff/dqc_lane.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/lane_function -j $(THREADS)
ci-function-top:
	$(SIGNOFF) run signoff/dqc_top.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/top_function -j $(THREADS)

# Mutants from outside sign-off's draw that once passed every run
# Each patch in tests/cases/mutants makes one fault in a copy of a release's
# RTL; that release's top-level bench must fail on it in the run named, on
# that run's messages alone, and pass every other run. Releases 1.4.2
# (flow/r142.mk) and 2.1 (flow/vspine.mk) add their targets here; release
# 1.0's locked bench and those of releases 1.1 to 1.4 miss the faults
# (tb/README.rst).
MUTANT_RESULTS_MESSAGE := RESULTS reads [0-9]+(, [0-9]+ results taken| in the cycle from [0-9]+, the port count was [0-9]+ to [0-9]+ over the [0-9]+ cycles before)

# $(call mutant_bench,sources folder,work folder,patch name,run,messages)
define mutant_bench
	rm -rf $(2)/$(3)
	mkdir -p $(2)/$(3)
	cp -r $(1)/rtl $(1)/designs $(2)/$(3)/
	patch -d $(2)/$(3) -p1 -s --no-backup-if-mismatch < tests/cases/mutants/$(3).patch
	sed -i -e 's#"$(1)/rtl/#"$(2)/$(3)/rtl/#' $(2)/$(3)/designs/*.json
	! grep -q '"$(1)/rtl/' $(2)/$(3)/designs/*.json
	CHECK_LOGS=$(2)/$(3)/checks scripts/fix_bench.sh --mutant \
	  --rtl $(2)/$(3)/designs/dqc_top.json --bench $(1)/designs/dqc_top.json --fails '$(4):$(5)'
endef

.PHONY: ci-mutant-bench
ci-mutant-bench: ci-r142-mutant-bench ci-r21-mutant-bench

# Constraints and taps of both levels on their placed layouts
.PHONY: ci-early ci-early-lane
ci-early: ci-early-lane signoff-top-early
ci-early-lane: $(LANE)/place.odb
	$(SIGNOFF) run signoff/dqc_lane.toml --early $(LANE)/place.def

CI_TARGETS := test-model ci-function ci-mutant-bench $(CI_TARGETS) ci-early

# Own checks on the final layouts
# These cover the targets that the sign-off command does not measure.
LANE_FINAL_SDC := --sdc func=constraints/dqc_lane.func.sdc --sdc shift=constraints/dqc_lane.shift.sdc
TOP_FINAL_SDC := --sdc func=constraints/dqc_top.func.sdc --sdc shift=constraints/dqc_top.shift.sdc
LANE_VIEW_ARGS := --lef $(BUILD)/dqc_lane/views/dqc_lane.lef --lib '$(BUILD)/dqc_lane/views/dqc_lane.%c.lib'

.PHONY: checks checks-lane checks-top checks-flat
checks: checks-lane checks-top checks-flat

checks-lane: $(LANE)/final.odb
	scripts/clock_slew.sh --def $(LANE)/final.def --spef '$(LANE)/final.%c.spef' $(LANE_FINAL_SDC)
	python3 scripts/trunk_report.py --level lane $(LANE)/final.def
	python3 scripts/slvt_share.py $(LANE)/final.def
	scripts/scan_shift.sh --top dqc_lane --netlist $(LANE)/final.v

checks-top: $(TOP)/dqc_top.gds
	scripts/clock_slew.sh --def $(TOP)/eco.def --spef '$(TOP)/eco.%c.spef' $(TOP_FINAL_SDC) $(LANE_VIEW_ARGS)
	python3 scripts/trunk_report.py --level top $(TOP)/eco.def --lef $(BUILD)/dqc_lane/views/dqc_lane.lef
	python3 scripts/slvt_share.py $(TOP)/eco.def --lef $(BUILD)/dqc_lane/views/dqc_lane.lef
	scripts/scan_shift.sh --top dqc_top --netlist $(TOP)/eco.v --block dqc_lane=$(LANE)/final.v
	scripts/xcheck.sh
	scripts/xcheck.sh --netlist $(TOP)/eco.v --netlist $(LANE)/final.v

checks-flat: $(TOP)/dqc_top.gds $(LANE)/final.odb
	scripts/flat_checks.sh --top-netlist $(TOP)/eco.v --lane-netlist $(LANE)/final.v \
	  --top-spef '$(TOP)/eco.%c.spef' --lane-spef '$(LANE)/final.%c.spef' --sdc constraints/dqc_top.func.sdc

# Early static IR of both placed levels
# The workload runs over its sustained job twice, on the RTL and with lane 0
# as the placed lane's netlist. Every net of the lane takes its activity from
# the second run. The top's own cells take the RTL's, and each lane at the top
# draws the power of the lane run. The top runs even when the lane fails, so
# that one run gives every figure.
IR_EARLY := $(BUILD)/checks/ir
IR_ACTIVITY ?= $(IR_EARLY)/workload.saif
IR_LANE_ACTIVITY ?= $(IR_EARLY)/lane_netlist.saif

.PHONY: ir-early
ir-early: $(LANE)/place.odb $(TOP)/place.odb
	rm -f $(IR_EARLY)/lane.TT.power_mw
	CHECK_LOGS=$(IR_EARLY) scripts/workload_activity.sh --saif $(IR_EARLY)/workload.saif \
	  --lane-def $(LANE)/place.def --lane-saif $(IR_EARLY)/lane_netlist.saif
	failed=""; \
	CHECK_LOGS=$(IR_EARLY) scripts/ir_early.sh --level lane --def $(LANE)/place.def --sdc constraints/dqc_lane.func.sdc \
	  --netlist-activity $(IR_LANE_ACTIVITY) --scope dqc_tb/dut/u_lane0 || failed="$$failed lane"; \
	CHECK_LOGS=$(IR_EARLY) scripts/ir_early.sh --level top --def $(TOP)/place.def --sdc constraints/dqc_top.func.sdc \
	  $(LANE_VIEW_ARGS) --activity $(IR_ACTIVITY) --scope dqc_tb/dut \
	  --power dqc_lane=$$(cat $(IR_EARLY)/lane.TT.power_mw 2>/dev/null) || failed="$$failed top"; \
	if [ -n "$$failed" ]; then echo "make ir-early: failed:$$failed"; exit 1; fi; \
	echo "make ir-early: both levels within their share"

# Everything, from a clean checkout to GDS
# First, in turn, the steps that rebuild every release: release 1.0's lane
# and routed top from the frozen sources, release 1.1's ECO'd top, the 1.2
# GHz grade's lane and top, release 1.3's lanes and tops, release 1.4's and
# 1.4.1's tops of both grades, each release shown equal to its digests,
# and release 1.4.2's lanes and tops of both grades; beside them release
# 2.1's two levels are built from their own copy of the sources. Then the
# sign-off and own checks of releases 2.1 and 1.4.2, side by side, with
# release 1.4.1's 1.067 GHz top timed under release 2.1's bound.
# Each step runs even when an earlier one fails, so one run reports every
# miss, and the target fails at the end if any did. A clone without release
# 1.0's commit fails the first step, and nothing later is signed off. The
# earlier releases' sign-off stands in their records, and make
# signoff-earlier runs it again.
SIGNOFF_STEPS := check-base-sources lane-final lane-views top-eco top-gds top-views check-base eco-gds eco-views
SIGNOFF_CHAINS :=
BUILD_CHAINS :=
EARLIER_CHAINS := release11
SIGNOFF_CHAIN_release11 := signoff-lane checks-lane signoff-eco checks-eco checks-eco-flat checks-eco-boundary check-eco-views
SIGNOFF_LOGS := $(BUILD)/signoff-chains

# Memory
# The chains run side by side only while the peaks of their running steps,
# as runs/memory.csv records them from an earlier run, fit the budget of
# the build machine (47 GB); a step with no record is taken at the largest
# recorded peak. Each run writes the peaks it measured to its log folder,
# for the next.
SIGNOFF_MEMORY_GB := 40
SIGNOFF_PEAKS := runs/memory.csv
comma := ,
empty :=
space := $(empty) $(empty)

# $(call run_chains,chains): the chains side by side, scheduled by memory
define run_chains
	python3 scripts/run_chains.py --budget-gb $(SIGNOFF_MEMORY_GB) --peaks $(SIGNOFF_PEAKS) --log-dir $(SIGNOFF_LOGS) \
	  --record $(SIGNOFF_LOGS)/memory.$(1).csv \
	  $(foreach chain,$(2),$(chain)=$(subst $(space),$(comma),$(strip $(SIGNOFF_CHAIN_$(chain))))) || true
	@for chain in $(2); do \
	  echo "== chain $$chain"; grep -h -e '^== ' -e '^SIGNOFF ' -e '^PASS' -e '^FAIL' -e '^failed:' $(SIGNOFF_LOGS)/$$chain.log; \
	done
endef

# $(call signoff_steps,steps): runs the steps in turn and prints the failed ones last
define signoff_steps
	failed=""; \
	for step in $(1); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "failed:$$failed"
endef

SIGNOFF_CHAIN_common = $(filter-out check-base-sources,$(SIGNOFF_STEPS))

.PHONY: signoff signoff-earlier signoff-verdict
signoff:
	@$(MAKE) --no-print-directory check-base-sources || { \
	  echo "make signoff: stopped: release 1.1 is built only on release 1.0's own sources"; exit 1; }
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	$(call run_chains,rebuild,common $(BUILD_CHAINS))
	$(call run_chains,current,$(SIGNOFF_CHAINS))
	@$(MAKE) --no-print-directory signoff-verdict VERDICT_CHAINS="common $(BUILD_CHAINS) $(SIGNOFF_CHAINS)"

# Every earlier release's sign-off and own checks again, on the rebuilt
# levels
signoff-earlier:
	@$(MAKE) --no-print-directory check-base-sources || { \
	  echo "make signoff-earlier: stopped: release 1.1 is built only on release 1.0's own sources"; exit 1; }
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	$(call run_chains,rebuild,common)
	$(call run_chains,earlier,$(EARLIER_CHAINS))
	@$(MAKE) --no-print-directory signoff-verdict VERDICT_CHAINS="common $(EARLIER_CHAINS)"

# A chain whose log has no closing line did not run to its end, and fails.
signoff-verdict:
	@for chain in $(VERDICT_CHAINS); do \
	  grep -q '^failed:' $(SIGNOFF_LOGS)/$$chain.log 2>/dev/null || echo "failed: chain-$$chain-did-not-finish" >> $(SIGNOFF_LOGS)/verdict.log; \
	done
	@failed="$$(cat $(SIGNOFF_LOGS)/*.log | sed -n 's/^failed://p' | tr -s ' ')"; \
	if [ -n "$$(echo $$failed)" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-chain-%:
	@$(call signoff_steps,$(SIGNOFF_CHAIN_$*))
