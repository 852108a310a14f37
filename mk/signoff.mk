# ----------------------------------------------------------------------------
# signoff.mk  Full build and sign-off of every level
# ----------------------------------------------------------------------------

SIGNOFF_LEVELS := are_lane are_tracker are_top
SIGNOFF_STEPS  := build/signoff/steps

# The two partitions build side by side, the lane with eight threads and the
# tracker with four, and the top with eight, the counts that their recorded
# runs used. A partition's sign-off starts when its own build ends, so the
# tracker's runs beside the lane's build and the lane's beside the top's;
# the top's starts once its build and both partitions' sign-off runs end.
# Sign-off runs take four cores each, so no two steps together ask for more
# than 12 of the 15 cores, and the three detailed routes (17, 10 and 20 GB)
# never run at once.
SIGNOFF_CORES_are_lane    ?= 8
SIGNOFF_CORES_are_tracker ?= 4
SIGNOFF_TOP_CORES         ?= 8

SIGNOFF_STEP_NAMES := build-are_lane build-are_tracker build-are_top \
                      run-are_lane run-are_tracker run-are_top own-checks records

# One step: name, command, steps it needs, "targets" to sum up by the
# failed make targets, and "verdict" for a sign-off run, which fails unless
# its log ends with SIGNOFF PASS ('signoff run' exits without an error on
# SIGNOFF OPEN: R25's top step read pass so). A failed step is noted and
# make goes on.
define signoff_step
	@mkdir -p $(SIGNOFF_STEPS); \
	start=$$(date +%s); outcome=pass; detail=; \
	for gate in $(3); do \
	    grep -qx pass $(SIGNOFF_STEPS)/$$gate.outcome 2>/dev/null || { outcome=FAIL; detail="not run, $$gate failed"; }; \
	done; \
	if [ -z "$$detail" ]; then \
	    echo "signoff: $(1), log $(SIGNOFF_STEPS)/$(1).log"; \
	    $(2) > $(SIGNOFF_STEPS)/$(1).log 2>&1 || outcome=FAIL; \
	    detail=$$(grep -v -e '^make' -e '^ *$$' $(SIGNOFF_STEPS)/$(1).log | tail -n 1); \
	    [ -n "$$detail" ] || detail=$$(grep -v '^ *$$' $(SIGNOFF_STEPS)/$(1).log | tail -n 1); \
	    failed=$$(sed -n 's/.*\*\*\* \[.* \([^ ]*\)\] Error.*/\1/p' $(SIGNOFF_STEPS)/$(1).log | sort -u | xargs); \
	    [ -z "$(4)" -o -z "$$failed" ] || detail="failed: $$failed"; \
	    [ "$(5)" != verdict ] || scripts/signoff_verdict.sh $(SIGNOFF_STEPS)/$(1).log > /dev/null || outcome=FAIL; \
	fi; \
	echo $$outcome > $(SIGNOFF_STEPS)/$(1).outcome; \
	printf '%-18s %-4s %6d s  %.130s\n' $(1) $$outcome $$(( $$(date +%s) - start )) "$$detail" \
	    | tee $(SIGNOFF_STEPS)/$(1).status
endef

# ============================================================================
# Whole run
# ============================================================================

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_STEPS) && mkdir -p $(SIGNOFF_STEPS)
	-@$(MAKE) --no-print-directory -j 4 signoff-step-run-are_lane signoff-step-run-are_tracker \
	    signoff-step-run-are_top
	-@$(MAKE) --no-print-directory signoff-step-own-checks
	-@$(MAKE) --no-print-directory signoff-step-records
	@echo "signoff: summary"
	@for step in $(SIGNOFF_STEP_NAMES); do \
	    cat $(SIGNOFF_STEPS)/$$step.status 2>/dev/null || printf '%-18s FAIL  no outcome\n' $$step; \
	done | tee $(SIGNOFF_STEPS)/summary.txt; \
	! grep -q -v '^[^ ]* *pass ' $(SIGNOFF_STEPS)/summary.txt

# ============================================================================
# Steps
# ============================================================================

.PHONY: $(addprefix signoff-step-,$(SIGNOFF_STEP_NAMES))

# Order only: a step never fails at make's level (its outcome file says
# how it ended), and each step checks the outcomes of those it needs.
signoff-step-run-are_lane:    signoff-step-build-are_lane
signoff-step-run-are_tracker: signoff-step-build-are_tracker
signoff-step-build-are_top:   signoff-step-build-are_lane signoff-step-build-are_tracker
# The top's power and IR checks count each partition with the power of its
# own sign-off run, so the top's run starts once those have ended: with the
# top already built, R29's first make signoff ran all three at once, the
# top's power check found no lane run yet and counted each lane with 0 mW.
signoff-step-run-are_top:     signoff-step-build-are_top signoff-step-run-are_lane signoff-step-run-are_tracker

# The lane ends with its ECO stage, the tracker with its stream-out.
SIGNOFF_LAST_are_lane    := eco
SIGNOFF_LAST_are_tracker := gds

signoff-step-build-are_lane signoff-step-build-are_tracker: signoff-step-build-%:
	$(call signoff_step,build-$*,$(MAKE) --no-print-directory flow-$*-$(SIGNOFF_LAST_$*) FLOW_CORES=$(SIGNOFF_CORES_$*))

# The top's clock tree is balanced against the routed partitions' views.
signoff-step-build-are_top:
	$(call signoff_step,build-are_top,$(MAKE) --no-print-directory top-eco TOP_PARTITION_STAGE=6_final TOP_CORES=$(SIGNOFF_TOP_CORES),build-are_lane build-are_tracker)

# A level whose build failed is not judged, so that an older database
# left in the build folder is never signed off in its place.
signoff-step-run-are_lane signoff-step-run-are_tracker signoff-step-run-are_top: signoff-step-run-%:
	$(call signoff_step,run-$*,signoff run signoff/$*.toml -j $(SIGNOFF_CORES),build-$*,,verdict)

signoff-step-own-checks:
	$(call signoff_step,own-checks,$(MAKE) --no-print-directory -k own-checks CHECK_FROM=signoff,,targets)

signoff-step-records:
	$(call signoff_step,records,$(MAKE) --no-print-directory records)

# ============================================================================
# One level, and the excerpts
# ============================================================================

.PHONY: $(addprefix signoff-,$(SIGNOFF_LEVELS))
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES)

# The verdict reader must fail on an OPEN verdict, on a log without a
# verdict and on a missing log, and pass on SIGNOFF PASS
.PHONY: signoff-verdict-fails
signoff-verdict-fails:
	@mkdir -p build/signoff/verdict_fails
	@printf 'PASS  lock\nSIGNOFF OPEN are_top (not signed off): 28 passed; open: electrical\n' > build/signoff/verdict_fails/open.log
	@printf 'PASS  lock\n' > build/signoff/verdict_fails/none.log
	@printf 'PASS  lock\nSIGNOFF PASS are_lane: 29 passed\n' > build/signoff/verdict_fails/pass.log
	@for case in open none missing; do \
	    if scripts/signoff_verdict.sh build/signoff/verdict_fails/$$case.log; then \
	        echo "signoff-verdict-fails: the $$case log passed"; exit 1; fi; \
	done
	@scripts/signoff_verdict.sh build/signoff/verdict_fails/pass.log
	@echo "signoff-verdict-fails: PASS"

.PHONY: records records-fails
records:
	python3 scripts/run_excerpts.py $(SIGNOFF_LEVELS)

# The tracker's report with its slack check and its IR figure taken out
# must give an incomplete excerpt, for those two reasons
RECORDS_FAILS := build/signoff/records_fails

records-fails:
	@rm -rf $(RECORDS_FAILS) && mkdir -p $(RECORDS_FAILS)/are_tracker
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["slack"]; \
	    del report["checks"]["ir"]["figures"]["ir_drop_pct"]; json.dump(report, open(sys.argv[2], "w"), indent=1)' \
	    build/signoff/are_tracker/report.json $(RECORDS_FAILS)/are_tracker/report.json
	@if python3 scripts/run_excerpts.py --signoff $(RECORDS_FAILS) --out $(RECORDS_FAILS) are_tracker \
	        > $(RECORDS_FAILS)/excerpt.log 2>&1; then \
	    echo "records-fails: the excerpt was written without the slack check"; exit 1; \
	fi; \
	cat $(RECORDS_FAILS)/excerpt.log; \
	grep -q '^  MISSING  check slack$$' $(RECORDS_FAILS)/are_tracker_signoff.txt \
	    && grep -q '^  MISSING  figure ir_drop_pct of ir$$' $(RECORDS_FAILS)/are_tracker_signoff.txt \
	    || { echo "records-fails: the excerpt failed, but not on both missing sections"; exit 1; }; \
	echo "records-fails: PASS"
