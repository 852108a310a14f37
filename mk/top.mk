# ----------------------------------------------------------------------------
# top.mk  ORFS run of the top level over the hardened partitions
# ----------------------------------------------------------------------------
# Each stage leaves a stamp named after the content of its inputs, so a
# stage is redone when a file it reads changes, a partition database too,
# and not when a file is only touched.

TOP_BUILD   ?= build/top_flow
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

# Partition databases; either may be pointed elsewhere on the command line.
# The lane's routed database is the one its ECO stage repaired.
TOP_VARIANT_are_lane    ?= $(if $(filter 6_final,$(TOP_PARTITION_STAGE)),eco,base)
TOP_VARIANT_are_tracker ?= base
TOP_ODB_are_lane    ?= build/flow/are_lane/results/asap7/are_lane/$(TOP_VARIANT_are_lane)/$(TOP_PARTITION_STAGE).odb
TOP_ODB_are_tracker ?= build/flow/are_tracker/results/asap7/are_tracker/$(TOP_VARIANT_are_tracker)/$(TOP_PARTITION_STAGE).odb
TOP_PARTITION_GDS_OWN := $(foreach level,$(TOP_PARTITIONS),$(abspath $(basename $(TOP_ODB_$(level))).gds))

# The top's stream-out merges copies of the partitions' GDS whose cells,
# but for the top cell and the library's, carry the partition's name first,
# so that no via cell of a partition joins a top via cell of the same name
# (flow/are_top/partition_gds.py says why). Sign-off's levels check reads
# the partitions' own GDS.
TOP_PARTITION_GDS   := $(foreach level,$(TOP_PARTITIONS),$(abspath $(TOP_BUILD)/partition_gds/$(level).gds))

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 is added because it has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The goals of one ORFS call run in order, whatever the outer make -j
top_orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/are_top/config.mk \
    WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
    FLOW_VARIANT=$(or $(1),base) \
    NUM_CORES=$(TOP_CORES) \
    DONT_USE_CELLS='$(TOP_DONT_USE)' \
    TOP_PARTITION_GDS='$(TOP_PARTITION_GDS)'

# Lines of the named sections of config.mk (titles split by |; the header
# before the first ruled title is the empty title)
top_sections = awk -v titles='$(1)' 'BEGIN { count = split(titles, list, "|"); for (i = 1; i <= count; i++) wanted[list[i]] = 1 } \
    /^\# =+$$/ { ruled = 1; next } ruled && /^\# [A-Za-z]/ { title = substr($$0, 3); ruled = 0; next } \
    { ruled = 0; if (title in wanted) print }' flow/are_top/config.mk

# Content key of a file list, config.mk sections and an earlier key
top_key = $(shell { echo '$(2) $(TOP_DONT_USE)'; sha1sum $(sort $(1)) 2>&1; $(call top_sections,$(3)); } | sha1sum | cut -c1-16)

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

TOP_INPUTS_synth     = design.json constraints/are_top.sdc \
                       flow/are_top/synth_canonicalize.tcl $(TOP_RTL)
TOP_INPUTS_views     = flow/are_top/partition_views.tcl \
                       $(foreach level,$(TOP_PARTITIONS),constraints/$(level).sdc $(TOP_ODB_$(level)))
TOP_INPUTS_floorplan = flow/are_top/outline.tcl flow/are_top/block_place.tcl flow/are_top/pins.tcl flow/are_top/rows.tcl \
                       flow/are_top/pdn.tcl flow/common/scan_swap.tcl
TOP_INPUTS_place     = flow/are_top/channel_density.tcl flow/are_top/scan_stitch.tcl flow/are_top/channel_release.tcl \
                       flow/common/repair_place.tcl flow/are_top/place_finish.tcl \
                       flow/are_top/gate_enables.tcl
TOP_INPUTS_cts       = flow/are_top/cts_wires.tcl flow/are_top/post_cts.tcl
TOP_INPUTS_route     = flow/are_top/grt_margins.tcl flow/are_top/grt_port_hold.tcl flow/are_top/layer_rc.tcl
TOP_INPUTS_final     = flow/are_top/final_rc.tcl
TOP_INPUTS_gds       = $(TOP_PARTITION_GDS_OWN) flow/are_top/partition_gds.py
TOP_INPUTS_eco       = flow/common/eco.tcl flow/common/eco_apply.tcl

# The top's ECO swaps flavours only, within the RVT and LVT of its flow,
# balances the lanes' clock pins, and holds scan_en low for its setup swaps,
# as sign-off's functional mode does; its setup margin is 20 ps
# (flow/common/eco.tcl)
TOP_ECO_ARGS := ECO_SWAP_ONLY=1 ECO_BALANCE_MASTERS=are_lane ECO_FLAVOURS='R L' ECO_SETUP_CASE='scan_en 0' \
                ECO_SETUP_MARGIN=20

TOP_KEY_synth     := $(call top_key,$(TOP_INPUTS_synth),,|Synthesis)
TOP_KEY_views     := $(call top_key,$(TOP_INPUTS_views),$(TOP_ODB_are_lane) $(TOP_ODB_are_tracker),)
TOP_KEY_floorplan := $(call top_key,$(TOP_INPUTS_floorplan),$(TOP_KEY_synth) $(TOP_KEY_views),Partition views and corners|Floorplan)
TOP_KEY_place     := $(call top_key,$(TOP_INPUTS_place),$(TOP_KEY_floorplan),Placement)
TOP_KEY_cts       := $(call top_key,$(TOP_INPUTS_cts),$(TOP_KEY_place),Clock tree)
TOP_KEY_route     := $(call top_key,$(TOP_INPUTS_route),$(TOP_KEY_cts),Routing)
TOP_KEY_final     := $(call top_key,$(TOP_INPUTS_final),$(TOP_KEY_route),Finishing)
TOP_KEY_gds       := $(call top_key,$(TOP_INPUTS_gds),$(TOP_KEY_final),)
TOP_KEY_eco       := $(call top_key,$(TOP_INPUTS_eco),$(TOP_KEY_gds) $(TOP_ECO_ARGS),)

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

# ============================================================================
# Clock tree, routing and finishing
# ============================================================================

.PHONY: top-cts top-route top-final top-gds top-eco
top-cts: $(call TOP_STAMP,cts)
top-route: $(call TOP_STAMP,route)
top-final: $(call TOP_STAMP,final)
top-gds: $(call TOP_STAMP,gds)
top-eco: $(call TOP_STAMP,eco)

$(call TOP_STAMP,cts): $(call TOP_STAMP,place)
	@rm -f $(TOP_STAMPS)/cts-*.done
	$(call top_step,cts,$(top_orfs) TOP_VIEWS=$(CURDIR)/$(TOP_VIEWS) do-cts)
	@$(call top_timing,4_cts,SS,func)
	@$(call top_timing,4_cts,FF,func)
	@touch $@

$(call TOP_STAMP,route): $(call TOP_STAMP,cts)
	@rm -f $(TOP_STAMPS)/route-*.done
	$(call top_step,route,$(top_orfs) TOP_VIEWS=$(CURDIR)/$(TOP_VIEWS) do-route)
	@$(call top_timing,5_route,SS,func)
	@$(call top_timing,5_route,FF,func)
	@touch $@

$(call TOP_STAMP,final): $(call TOP_STAMP,route)
	@rm -f $(TOP_STAMPS)/final-*.done
	$(call top_step,final,$(top_orfs) TOP_VIEWS=$(CURDIR)/$(TOP_VIEWS) do-finish)
	@$(call top_timing,6_final,SS,func)
	@$(call top_timing,6_final,FF,func)
	@touch $@

# The partitions' GDS are merged in, so they must be final by then
$(call TOP_STAMP,gds): $(call TOP_STAMP,final) $(TOP_INPUTS_gds)
	@rm -f $(TOP_STAMPS)/gds-*.done
	@mkdir -p $(TOP_BUILD)/partition_gds
	@$(foreach level,$(TOP_PARTITIONS),klayout -zz -r flow/are_top/partition_gds.py \
	    -rd in_gds=$(abspath $(basename $(TOP_ODB_$(level))).gds) \
	    -rd out_gds=$(TOP_BUILD)/partition_gds/$(level).gds -rd prefix=$(level)_ &&) true
	$(call top_step,gds,$(top_orfs) TOP_VIEWS=$(CURDIR)/$(TOP_VIEWS) do-gds)
	@touch $@

# The ECO on the routed top swaps threshold-voltage flavours only
# (ECO_SWAP_ONLY, flow/common/eco.tcl), so every wire stays and ORFS's final
# report and stream-out finish it in the variant eco. R21's top ECO repaired
# on the extracted wires and routed the repaired placement afresh: the new
# route moved the wires under the repair, and setup fell from +35.9 ps to
# -100.4 ps at SS through a hold chain that legalisation had spread, with 26
# slew misses on new wires; on the R20 trial the hold it had repaired came
# back at -27.3 ps at FF.
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/are_top/eco

$(call TOP_STAMP,eco): $(call TOP_STAMP,gds)
	@rm -f $(TOP_STAMPS)/eco-*.done
	$(call top_step,eco,$(call top_orfs,eco) TOP_VIEWS=$(CURDIR)/$(TOP_VIEWS) $(TOP_ECO_ARGS) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco run do-6_report do-gds)
	@$(call top_timing_at,$(TOP_ECO_RESULTS),6_final,SS,func,eco_)
	@$(call top_timing_at,$(TOP_ECO_RESULTS),6_final,FF,func,eco_)
	@touch $@

# Setup and hold of a stage at one corner in one mode, in func or shift
# rather than the flow's own constraints, and the clock latency by sink
# group once the tree is built. The report does not change the database,
# so it is not part of any key: top-timing writes it again for
# TOP_TIMING_STAGE (3_place, 4_cts, 5_route, 6_final).
top_timing = $(call top_timing_at,$(TOP_RESULTS),$(1),$(2),$(3),)
top_timing_at = SIGNOFF_MODE=$(4) VIEW_CORNER=$(3) VIEWS=$(TOP_VIEWS) FLOW_HOME=$(FLOW_HOME) \
    STAGE_ODB=$(1)/$(2).odb STAGE_REPORT=$(TOP_BUILD)/$(5)$(2)_$(3)_$(4).rpt \
    PROJECT_SDC=constraints/are_top.sdc \
    openroad -exit -no_splash -threads $(TOP_CORES) flow/are_top/stage_timing.tcl > $(TOP_BUILD)/$(5)$(2)_$(3)_$(4).log 2>&1 \
    && head -3 $(TOP_BUILD)/$(5)$(2)_$(3)_$(4).rpt \
    || { tail -5 $(TOP_BUILD)/$(5)$(2)_$(3)_$(4).log; exit 1; }

TOP_TIMING_STAGE ?= 3_place

.PHONY: top-timing
top-timing:
	@$(call top_timing,$(TOP_TIMING_STAGE),SS,func)
	@$(call top_timing,$(TOP_TIMING_STAGE),FF,func)

# ============================================================================
# Picture and early sign-off
# ============================================================================

# Database of the picture and the stage that writes it; 6_final shows the
# routed layout
TOP_PICTURE_STAGE ?= 3_place
top_picture_step   = $(word 2,$(subst :, ,$(filter $(TOP_PICTURE_STAGE):%,3_place:place 4_cts:cts 5_route:route 6_final:final)))

.PHONY: top-picture top-early
top-picture: $(call TOP_STAMP,$(top_picture_step))
	QT_QPA_PLATFORM=offscreen TOP_ODB=$(TOP_RESULTS)/$(TOP_PICTURE_STAGE).odb \
	    TOP_PICTURE=$(CURDIR)/$(TOP_BUILD)/are_top_$(TOP_PICTURE_STAGE).png \
	    openroad -exit -no_splash -threads $(TOP_CORES) flow/are_top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

top-early: $(call TOP_STAMP,synth)
	signoff run signoff/are_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

# Excerpts of the routed top's timing reports for the run records
TOP_EXCERPT_RUN ?= R13

.PHONY: top-excerpts
top-excerpts:
	@for corner in SS FF; do \
	    python3 scripts/stage_excerpt.py $(TOP_BUILD)/6_final_$${corner}_func.rpt \
	        runs/reports/are_top_6_final_$${corner}_func.txt $(TOP_EXCERPT_RUN) || exit 1; \
	done

# ============================================================================
# Layer RC of the global route
# ============================================================================

# flow/are_top/layer_rc.tcl is generated: per-layer wire R and C fitted to
# sign-off's SS extraction of a routed top (fit_layer_rc.py). Regenerate it
# from TOP_RC_ODB and TOP_RC_SPEF, the layout and the SS parasitics of one
# sign-off run of the top, naming that run in TOP_RC_SOURCE. It is an input
# of the route stage, so the top routes again after it changes.
TOP_RC_ODB    ?= build/signoff/are_top/layout/final.odb
TOP_RC_SPEF   ?= build/signoff/are_top/parasitics/SS.spef
TOP_RC_SOURCE ?= a sign-off run of the top

.PHONY: top-layer-rc
top-layer-rc:
	@mkdir -p $(TOP_BUILD)
	ROUTED_ODB=$(TOP_RC_ODB) LENGTHS=$(TOP_BUILD)/route_lengths.txt \
	    openroad -exit -no_splash -threads 1 flow/are_top/route_lengths.tcl > $(TOP_BUILD)/route_lengths.log 2>&1 \
	    || { tail -5 $(TOP_BUILD)/route_lengths.log; exit 1; }
	python3 flow/are_top/fit_layer_rc.py $(TOP_BUILD)/route_lengths.txt $(TOP_RC_SPEF) \
	    flow/are_top/layer_rc.tcl --source "$(TOP_RC_SOURCE)"
