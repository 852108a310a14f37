# ----------------------------------------------------------------------------
# checks.mk  Own checks beside sign-off, each with its bad-input test
# ----------------------------------------------------------------------------
# Each check reads the final netlist, parasitics or database of every level,
# from the flow, or with CHECK_FROM=signoff the netlist and parasitics that a
# full sign-off run of the level has exported. For trial runs before routing,
# CHECK_STAGE names an earlier stage (3_place, 4_cts), whose netlist and
# placement-estimated parasitics are written from its database.
#
#   make check-flat-timing     flat setup and hold, SS and FF, func and shift
#   make check-clocks          flat clock report, SS, TT and FF
#   make check-shares          hold-buffer area and SLVT shares per level
#   make check-scan            scan shift through all 25 chains, flat
#   make check-scan-are_lane   the same through one partition's 4 chains
#   make check-reset-x         four-state reset simulation of the RTL
#   make check-NAME-fails      the check NAME must fail on a bad input

CHECKS_BUILD   := build/checks
CHECK_STAGE    ?= final
CHECK_FROM     ?= flow
FLOW_HOME      ?= /opt/orfs/flow
CHECK_LEVELS   := are_lane are_tracker are_top
CHECK_SIGNOFF  ?= build/signoff

RESULTS_are_lane    ?= build/flow/are_lane/results/asap7/are_lane/eco
RESULTS_are_tracker ?= build/flow/are_tracker/results/asap7/are_tracker/base
RESULTS_are_top     ?= build/top_flow/results/asap7/are_top/eco

# ============================================================================
# Inputs of each level
# ============================================================================

ifeq ($(CHECK_STAGE),final)
check_odb     = $(RESULTS_$(1))/6_final.odb
ifeq ($(CHECK_FROM),signoff)
check_netlist = $(CHECK_SIGNOFF)/$(1)/layout/final.v
check_spef    = $(CHECK_SIGNOFF)/$(1)/parasitics/$(2).spef
else
check_netlist = $(RESULTS_$(1))/6_final.v
check_spef    = $(RESULTS_$(1))/6_final.spef
endif
else
check_odb     = $(RESULTS_$(1))/$(CHECK_STAGE).odb
check_netlist = $(CHECKS_BUILD)/netlists/$(1).$(CHECK_STAGE).v
check_spef    = $(CHECKS_BUILD)/netlists/$(1).$(CHECK_STAGE).spef
endif

# Netlist and estimated parasitics of an earlier stage, for trial runs
define CHECK_STAGE_FILES
$(CHECKS_BUILD)/netlists/$(1).$(CHECK_STAGE).v: $(call check_odb,$(1))
	@mkdir -p $$(@D)
	STAGE_DB=$$< STAGE_NETLIST=$$@ STAGE_SPEF=$$(@:.v=.spef) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -exit -threads 2 scripts/stage_views.tcl > $$(@:.v=.log) 2>&1

$(CHECKS_BUILD)/netlists/$(1).$(CHECK_STAGE).spef: $(CHECKS_BUILD)/netlists/$(1).$(CHECK_STAGE).v
endef

ifneq ($(CHECK_STAGE),final)
$(foreach level,$(CHECK_LEVELS),$(eval $(call CHECK_STAGE_FILES,$(level))))
FLAT_INPUTS = $(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level)) $(call check_spef,$(level),SS))
endif

# One flat session: check, log, mode, corner, extra settings
flat_session = env FLAT_TOP_NETLIST=$(call check_netlist,are_top) \
    FLAT_LANE_NETLIST=$(call check_netlist,are_lane) \
    FLAT_TRACKER_NETLIST=$(call check_netlist,are_tracker) \
    FLAT_TOP_SPEF=$(call check_spef,are_top,$(4)) \
    FLAT_LANE_SPEF=$(call check_spef,are_lane,$(4)) \
    FLAT_TRACKER_SPEF=$(call check_spef,are_tracker,$(4)) \
    FLAT_MODE=$(3) FLAT_CORNER=$(4) $(5) \
    sta -no_splash -exit scripts/$(1).tcl > $(2) 2>&1

# ============================================================================
# Flat timing
# ============================================================================

FLAT_MODES   := func shift
FLAT_CORNERS := SS FF
FLAT_BUILD   := $(CHECKS_BUILD)/flat

# Every session runs, and the check fails after the last if any failed.
.PHONY: check-flat-timing
check-flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BUILD)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	    echo "check-flat-timing: $(mode) $(corner)"; \
	    $(call flat_session,flat_timing,$(FLAT_BUILD)/flat_$(mode)_$(corner).log,$(mode),$(corner),FLAT_WORK=$(FLAT_BUILD)) \
	        || failed=1; \
	    sed -n '/^Flat timing, mode/,$$p' $(FLAT_BUILD)/flat_$(mode)_$(corner).log; \
	    grep -q '^Flat timing, mode' $(FLAT_BUILD)/flat_$(mode)_$(corner).log \
	        || grep -E '^(FAIL|flat_timing:)' $(FLAT_BUILD)/flat_$(mode)_$(corner).log;)) \
	exit $$failed

# A slack margin of 2 ns at SS in func must fail on the same files
FLAT_FAIL_MARGIN_PS ?= 2000

.PHONY: check-flat-timing-fails
check-flat-timing-fails: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BUILD)/fails
	@if $(call flat_session,flat_timing,$(FLAT_BUILD)/fails/flat.log,func,SS,FLAT_WORK=$(FLAT_BUILD)/fails FLAT_SLACK_MARGIN_PS=$(FLAT_FAIL_MARGIN_PS)); then \
	    echo "check-flat-timing-fails: the check passed with a margin of $(FLAT_FAIL_MARGIN_PS) ps"; exit 1; \
	fi; \
	grep '^FAIL' $(FLAT_BUILD)/fails/flat.log; \
	grep -q '^FAIL  setup slack .* below $(FLAT_FAIL_MARGIN_PS) ps' $(FLAT_BUILD)/fails/flat.log \
	    || { echo "check-flat-timing-fails: the check failed, but not on the slack margin"; exit 1; }; \
	echo "check-flat-timing-fails: PASS"

# ============================================================================
# Clock report
# ============================================================================

CLOCK_CORNERS := SS TT FF
CLOCK_BUILD   := $(CHECKS_BUILD)/clocks

.PHONY: check-clocks
check-clocks: $(FLAT_INPUTS)
	@mkdir -p $(CLOCK_BUILD)
	@failed=0; \
	$(foreach corner,$(CLOCK_CORNERS), \
	    $(call flat_session,clock_report,$(CLOCK_BUILD)/clock_$(corner).log,func,$(corner),FLAT_WORK=$(CLOCK_BUILD)) \
	        || failed=1; \
	    sed -n '/^Clock clk at/,$$p' $(CLOCK_BUILD)/clock_$(corner).log; \
	    grep -q '^Clock clk at' $(CLOCK_BUILD)/clock_$(corner).log \
	        || grep -E '^(FAIL|clock_report:)' $(CLOCK_BUILD)/clock_$(corner).log;) \
	exit $$failed

# A skew limit of 1 ps must fail on the same files
CLOCK_FAIL_SKEW_PS ?= 1

.PHONY: check-clocks-fails
check-clocks-fails: $(FLAT_INPUTS)
	@mkdir -p $(CLOCK_BUILD)/fails
	@if $(call flat_session,clock_report,$(CLOCK_BUILD)/fails/clock.log,func,SS,FLAT_WORK=$(CLOCK_BUILD)/fails CLOCK_SKEW_LIMIT_PS=$(CLOCK_FAIL_SKEW_PS)); then \
	    echo "check-clocks-fails: the check passed with a skew limit of $(CLOCK_FAIL_SKEW_PS) ps"; exit 1; \
	fi; \
	grep '^FAIL' $(CLOCK_BUILD)/fails/clock.log; \
	grep -q '^FAIL  skew .* over $(CLOCK_FAIL_SKEW_PS) ps' $(CLOCK_BUILD)/fails/clock.log \
	    || { echo "check-clocks-fails: the check failed, but not on skew"; exit 1; }; \
	echo "check-clocks-fails: PASS"

# ============================================================================
# Hold-buffer and SLVT shares
# ============================================================================

SHARES_BUILD := $(CHECKS_BUILD)/shares

.PHONY: check-shares
check-shares:
	openroad -python -exit scripts/cell_shares.py \
	    $(foreach level,$(CHECK_LEVELS),$(level)=$(call check_odb,$(level)))

# The lane's database with every cell turned SLVT, and with hold buffers
# added up to 12 % of its cell area
.PHONY: check-shares-fails
check-shares-fails:
	@mkdir -p $(SHARES_BUILD)
	openroad -python -exit scripts/plant_fault.py slvt $(call check_odb,are_lane) $(SHARES_BUILD)/are_lane_slvt.odb
	openroad -python -exit scripts/plant_fault.py hold $(call check_odb,are_lane) $(SHARES_BUILD)/are_lane_hold.odb
	@if openroad -python -exit scripts/cell_shares.py slvt=$(SHARES_BUILD)/are_lane_slvt.odb \
	        hold=$(SHARES_BUILD)/are_lane_hold.odb > $(SHARES_BUILD)/fails.log 2>&1; then \
	    echo "check-shares-fails: the check passed"; exit 1; \
	fi; \
	grep -E '^(FAIL|cell_shares)' $(SHARES_BUILD)/fails.log; \
	grep -q '^FAIL  slvt .* SLVT' $(SHARES_BUILD)/fails.log && grep -q '^FAIL  hold .* hold buffers' $(SHARES_BUILD)/fails.log \
	    || { echo "check-shares-fails: the check failed, but not on both shares"; exit 1; }; \
	echo "check-shares-fails: PASS"

# ============================================================================
# Scan shift
# ============================================================================

SCAN_BUILD := $(CHECKS_BUILD)/scan

.PHONY: check-scan
check-scan: $(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level)))
	scripts/scan_shift_sim --top are_top --chains 25 --chain-clock 24=pclk --work $(SCAN_BUILD)/are_top $^

define CHECK_SCAN_PARTITION
.PHONY: check-scan-$(1)
check-scan-$(1): $(call check_netlist,$(1))
	scripts/scan_shift_sim --top $(1) --chains 4 --work $(SCAN_BUILD)/$(1) $$<
endef

$(foreach level,are_lane are_tracker,$(eval $(call CHECK_SCAN_PARTITION,$(level))))

# The lane's netlist with one scan flop's SE tied low, which only the
# simulation can see, and with one SI tied low, which breaks the trace
.PHONY: check-scan-fails
check-scan-fails: $(call check_netlist,are_lane)
	@mkdir -p $(SCAN_BUILD)/fails
	python3 scripts/plant_fault.py scan-enable $< $(SCAN_BUILD)/fails/are_lane_enable.v
	python3 scripts/plant_fault.py scan-input $< $(SCAN_BUILD)/fails/are_lane_input.v
	@if scripts/scan_shift_sim --top are_lane --chains 4 --work $(SCAN_BUILD)/fails/enable \
	        $(SCAN_BUILD)/fails/are_lane_enable.v > $(SCAN_BUILD)/fails/enable.log 2>&1; then \
	    echo "check-scan-fails: the check passed with a scan enable tied low"; exit 1; \
	fi; \
	grep '^FAIL' $(SCAN_BUILD)/fails/enable.log; \
	grep -q '^FAIL  chain [0-9]*: [0-9]* of [0-9]* bits wrong' $(SCAN_BUILD)/fails/enable.log \
	    || { echo "check-scan-fails: the check failed, but not in the simulation"; exit 1; }
	@if scripts/scan_shift_sim --top are_lane --chains 4 --work $(SCAN_BUILD)/fails/input \
	        $(SCAN_BUILD)/fails/are_lane_input.v > $(SCAN_BUILD)/fails/input.log 2>&1; then \
	    echo "check-scan-fails: the check passed with a scan input tied low"; exit 1; \
	fi; \
	grep '^FAIL' $(SCAN_BUILD)/fails/input.log; \
	grep -q '^FAIL  chain [0-9]*: breaks after' $(SCAN_BUILD)/fails/input.log \
	    || { echo "check-scan-fails: the check failed, but not on the broken chain"; exit 1; }; \
	echo "check-scan-fails: PASS"

# ============================================================================
# Four-state reset
# ============================================================================

RESET_X_BUILD := $(CHECKS_BUILD)/reset_x

.PHONY: check-reset-x
check-reset-x:
	RESET_X_WORK=$(RESET_X_BUILD) scripts/four_state_reset.sh

# The egress with its skid-queue pointers left out of reset
.PHONY: check-reset-x-fails
check-reset-x-fails:
	@rm -rf $(RESET_X_BUILD)-fails && mkdir -p $(RESET_X_BUILD)-fails/rtl
	python3 scripts/plant_fault.py reset rtl/top/are_egress.sv $(RESET_X_BUILD)-fails/rtl/are_egress.sv
	@if RESET_X_WORK=$(RESET_X_BUILD)-fails/run RESET_X_REPLACE=$(RESET_X_BUILD)-fails/rtl \
	        scripts/four_state_reset.sh > $(RESET_X_BUILD)-fails/check.log 2>&1; then \
	    echo "check-reset-x-fails: the check passed"; exit 1; \
	fi; \
	grep -E '^(X on|RESET_X|FAIL)' $(RESET_X_BUILD)-fails/check.log; \
	grep -q '^X on res_valid' $(RESET_X_BUILD)-fails/check.log \
	    || { echo "check-reset-x-fails: the check failed, but not on res_valid"; exit 1; }; \
	echo "check-reset-x-fails: PASS"

# ============================================================================
# Groups
# ============================================================================

.PHONY: own-checks own-checks-fails
own-checks: check-flat-timing check-clocks check-shares check-scan check-reset-x
own-checks-fails: check-flat-timing-fails check-clocks-fails check-shares-fails check-scan-fails check-reset-x-fails

# ============================================================================
# Slack inside the partitions' port budgets
# ============================================================================
# Worst setup (SS) and hold (FF) from the input ports and to the output
# ports of each partition, on its final netlist and parasitics under its own
# constraints in func mode (scripts/port_slack.tcl): the slack that the
# partition keeps inside the budgets of the integration notes, section 2.
# The top's side of each budget is in the flat timing check's table.
# port-slack-fails gives a session a SPEF that is not there; it must fail.

PORT_SLACK_BUILD := $(CHECKS_BUILD)/port_slack
port_slack_session = env PORT_LEVEL=$(1) PORT_CORNER=$(2) PORT_NETLIST=$(call check_netlist,$(1)) \
    PORT_SPEF=$(3) PORT_WORK=$(PORT_SLACK_BUILD) FLOW_HOME=$(FLOW_HOME) \
    sta -no_splash -exit scripts/port_slack.tcl

.PHONY: port-slack port-slack-fails
port-slack:
	@mkdir -p $(PORT_SLACK_BUILD)
	@rm -f $(PORT_SLACK_BUILD)/port_slack.txt
	@$(foreach level,are_lane are_tracker,$(foreach corner,SS FF, \
	    $(call port_slack_session,$(level),$(corner),$(call check_spef,$(level),$(corner))) \
	        > $(PORT_SLACK_BUILD)/$(level).$(corner).log 2>&1 \
	        || { grep '^FAIL' $(PORT_SLACK_BUILD)/$(level).$(corner).log; exit 1; }; \
	    grep -E '^are_' $(PORT_SLACK_BUILD)/$(level).$(corner).log | tee -a $(PORT_SLACK_BUILD)/port_slack.txt;))

port-slack-fails:
	@mkdir -p $(PORT_SLACK_BUILD)
	@if $(call port_slack_session,are_lane,SS,$(PORT_SLACK_BUILD)/missing.spef) > $(PORT_SLACK_BUILD)/fails.log 2>&1; then \
	    echo "port-slack-fails: the report ran without its SPEF"; exit 1; fi; \
	grep -q '^FAIL .*missing.spef not found' $(PORT_SLACK_BUILD)/fails.log \
	    && echo "port-slack-fails: PASS (failed on the missing SPEF)" \
	    || { echo "port-slack-fails: failed, but not on the missing SPEF"; cat $(PORT_SLACK_BUILD)/fails.log; exit 1; }
