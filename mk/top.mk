# ----------------------------------------------------------------------------
# top.mk  ORFS run of the top level over the hardened partitions
# ----------------------------------------------------------------------------
# Each stage leaves a stamp named after the content of its inputs, so a
# stage is redone when a file it reads changes, a partition database too,
# and not when a file is only touched.

TOP_BUILD   := build/top_flow
TOP_RESULTS := $(TOP_BUILD)/results/asap7/are_top/base
TOP_VIEWS   := $(TOP_BUILD)/views
TOP_STAMPS  := $(TOP_BUILD)/stamps
FLOW_HOME   ?= /opt/orfs/flow

# Four threads while the partitions run beside the top, eight after.
TOP_CORES ?= 4

# The partition stage that the views are written from. A placed database
# serves the first floorplan; the top's clock tree needs the routed one.
TOP_PARTITION_STAGE ?= 3_place
TOP_PARTITIONS      := are_lane are_tracker
TOP_CORNERS         := SS TT FF

# Partition databases; either may be pointed elsewhere on the command line
TOP_ODB_are_lane    ?= build/flow/are_lane/results/asap7/are_lane/base/$(TOP_PARTITION_STAGE).odb
TOP_ODB_are_tracker ?= build/flow/are_tracker/results/asap7/are_tracker/base/$(TOP_PARTITION_STAGE).odb

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 is added because it has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/are_top/config.mk \
    WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
    FLOW_VARIANT=base \
    NUM_CORES=$(TOP_CORES) \
    DONT_USE_CELLS='$(TOP_DONT_USE)'

# Content key of a file list and an earlier key
top_key = $(shell { echo '$(2) $(TOP_DONT_USE)'; sha1sum $(sort $(1)) 2>&1; } | sha1sum | cut -c1-16)

# Run one ORFS or openroad step into a log, and time it
define top_step
	@mkdir -p $(TOP_BUILD)
	@echo "top: $(1)"
	@start=$$(date +%s); \
	$(2) > $(TOP_BUILD)/$(1).log 2>&1 \
	    || { tail -40 $(TOP_BUILD)/$(1).log; echo "top: $(1) failed, see $(TOP_BUILD)/$(1).log"; exit 1; }; \
	echo "top: $(1) took $$(( $$(date +%s) - start )) s"
endef

# ============================================================================
# Stage inputs
# ============================================================================

TOP_RTL := $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null) rtl/macros/*.sv)

TOP_INPUTS_synth     = design.json flow/are_top/config.mk constraints/are_top.sdc \
                       flow/are_top/synth_blackboxes.tcl $(TOP_RTL)
TOP_INPUTS_views     = flow/are_top/partition_views.tcl \
                       $(foreach level,$(TOP_PARTITIONS),constraints/$(level).sdc $(TOP_ODB_$(level)))
TOP_INPUTS_floorplan = flow/are_top/outline.tcl flow/are_top/block_place.tcl flow/are_top/pins.tcl flow/are_top/rows.tcl \
                       flow/are_top/pdn.tcl flow/common/scan_swap.tcl
TOP_INPUTS_place     = flow/are_top/channel_density.tcl flow/are_top/scan_stitch.tcl flow/are_top/channel_release.tcl \
                       flow/common/repair_place.tcl flow/are_top/place_finish.tcl flow/are_top/stage_timing.tcl

TOP_KEY_synth     := $(call top_key,$(TOP_INPUTS_synth),)
TOP_KEY_views     := $(call top_key,$(TOP_INPUTS_views),$(TOP_ODB_are_lane) $(TOP_ODB_are_tracker))
TOP_KEY_floorplan := $(call top_key,$(TOP_INPUTS_floorplan),$(TOP_KEY_synth) $(TOP_KEY_views))
TOP_KEY_place     := $(call top_key,$(TOP_INPUTS_place),$(TOP_KEY_floorplan))

TOP_STAMP = $(TOP_STAMPS)/$(1)-$(TOP_KEY_$(1)).done

# ============================================================================
# Synthesis
# ============================================================================

.PHONY: top-synth
top-synth: $(call TOP_STAMP,synth)

$(call TOP_STAMP,synth):
	@mkdir -p $(TOP_STAMPS)
	@rm -f $(TOP_STAMPS)/synth-*.done
	$(call top_step,synth,$(top_orfs) clean_synth do-yosys-canonicalize do-yosys)
	@awk '/ cells$$/ { print "top: " $$1 " cells, partitions included" } \
	      /Chip area for module/ { print "top: " $$NF " um2 of own cells" }' \
	    $(TOP_BUILD)/reports/asap7/are_top/base/synth_stat.txt | tee $(TOP_BUILD)/synth_cells.txt
	@touch $@

# ============================================================================
# Partition views
# ============================================================================

.PHONY: top-views
top-views: $(call TOP_STAMP,views)

# One session per partition and corner, so that no view takes another
# corner's delays
$(call TOP_STAMP,views):
	@mkdir -p $(TOP_STAMPS) $(TOP_VIEWS)
	@rm -f $(TOP_STAMPS)/views-*.done
	@for corner in $(TOP_CORNERS); do \
	    for view in $(foreach level,$(TOP_PARTITIONS),$(level):$(TOP_ODB_$(level))); do \
	        level=$${view%%:*}; \
	        echo "top: views of $$level at $$corner from $${view#*:}"; \
	        PARTITION=$$level VIEW_CORNER=$$corner PARTITION_ODB=$${view#*:} \
	        PARTITION_SDC=constraints/$$level.sdc VIEWS=$(TOP_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	        openroad -exit -no_splash -threads $(TOP_CORES) flow/are_top/partition_views.tcl \
	            > $(TOP_VIEWS)/$$level.$$corner.log 2>&1 \
	            || { tail -20 $(TOP_VIEWS)/$$level.$$corner.log; exit 1; }; \
	    done; \
	done
	@touch $@

# ============================================================================
# Floorplan and placement
# ============================================================================

.PHONY: top-floorplan top-place
top-floorplan: $(call TOP_STAMP,floorplan)
top-place: $(call TOP_STAMP,place)

$(call TOP_STAMP,floorplan): $(call TOP_STAMP,synth) $(call TOP_STAMP,views)
	@rm -f $(TOP_STAMPS)/floorplan-*.done
	$(call top_step,floorplan,$(top_orfs) TOP_VIEWS=$(CURDIR)/$(TOP_VIEWS) do-1_synth do-floorplan)
	@touch $@

$(call TOP_STAMP,place): $(call TOP_STAMP,floorplan)
	@rm -f $(TOP_STAMPS)/place-*.done
	$(call top_step,place,$(top_orfs) TOP_VIEWS=$(CURDIR)/$(TOP_VIEWS) do-place)
	@$(call top_timing,3_place,SS,func)
	@$(call top_timing,3_place,FF,func)
	@touch $@

# Setup and hold of a stage at one corner in one mode, in func or shift
# rather than the flow's own constraints
top_timing = SIGNOFF_MODE=$(3) VIEW_CORNER=$(2) VIEWS=$(TOP_VIEWS) FLOW_HOME=$(FLOW_HOME) \
    STAGE_ODB=$(TOP_RESULTS)/$(1).odb STAGE_REPORT=$(TOP_BUILD)/$(1)_$(2)_$(3).rpt \
    PROJECT_SDC=constraints/are_top.sdc \
    openroad -exit -no_splash -threads $(TOP_CORES) flow/are_top/stage_timing.tcl > $(TOP_BUILD)/$(1)_$(2)_$(3).log 2>&1 \
    && head -3 $(TOP_BUILD)/$(1)_$(2)_$(3).rpt

# ============================================================================
# Picture and early sign-off
# ============================================================================

.PHONY: top-picture top-early
top-picture: $(call TOP_STAMP,place)
	QT_QPA_PLATFORM=offscreen TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_PICTURE=$(CURDIR)/$(TOP_BUILD)/are_top_placed.png \
	    openroad -exit -no_splash flow/are_top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

top-early: $(call TOP_STAMP,synth)
	signoff run signoff/are_top.toml --early $(TOP_RESULTS)/1_2_yosys.v
