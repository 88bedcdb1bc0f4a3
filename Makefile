# ============================================================================
# Makefile  Build and check targets of the band-scan detector
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow

# Both levels to GDS and their hand-off views
.PHONY: all signoff top-bumps
all:
	$(MAKE) lane-route
	$(MAKE) lane-final
	$(MAKE) lane-clock-port-eco
	$(MAKE) lane-views
	$(MAKE) top-route
	$(MAKE) top-final
	$(MAKE) top-pin-bridges
	$(MAKE) handoff

# Both levels to GDS, then sign-off of each and the project's own reports
signoff:
	bash scripts/signoff_steps.sh

# ============================================================================
# Probe lane
# ============================================================================

LANE_BUILD   := $(CURDIR)/build/bsd_lane
LANE_RESULTS := $(LANE_BUILD)/results
LANE_SDCS    := flow wide narrow shift

# The platform sets DONT_USE_CELLS with '=', so the list is given in full on
# the command line. DFFHQx4 has no scan twin.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LANE_FLOW = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/bsd_lane/config.mk \
  WORK_HOME=$(LANE_BUILD) \
  RESULTS_DIR=$(LANE_RESULTS) \
  LOG_DIR=$(LANE_BUILD)/logs \
  REPORTS_DIR=$(LANE_BUILD)/reports \
  OBJECTS_DIR=$(LANE_BUILD)/objects \
  DONT_USE_CELLS="$(LANE_DONT_USE)"

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-clock-port-eco ci-lane-gpl check-floorplan

lane-synth:
	$(LANE_FLOW) synth

lane-floorplan:
	$(LANE_FLOW) floorplan

lane-place:
	$(LANE_FLOW) place

lane-cts:
	$(LANE_FLOW) cts

lane-grt:
	$(LANE_FLOW) grt

lane-route:
	$(LANE_FLOW) route

# Routed, filled, extracted and streamed to GDS
lane-final:
	$(LANE_FLOW) finish

# Buffers between the raw clock pins and the mux sequencers, on the routed
# and filled database, which is then extracted and streamed again
lane-clock-port-eco:
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/bsd_lane/clock_port_eco.tcl RUN_LOG_NAME_STEM=6_0_clock_port_eco
	$(LANE_FLOW) do-6_report do-gds

# Through global placement, then the constraint and supply checks on it,
# one single-threaded session per SDC, side by side
ci-lane-gpl:
	$(LANE_FLOW) $(LANE_RESULTS)/3_3_place_gp.odb
	pids=""; \
	for sdc in $(LANE_SDCS); do \
	  $(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/gpl_check.tcl \
	    RUN_LOG_NAME_STEM=3_3_check_$$sdc NUM_CORES=1 \
	    CHECK_ODB=$(LANE_RESULTS)/3_3_place_gp.odb \
	    CHECK_SDC=$(CURDIR)/flow/bsd_lane/$$sdc.sdc \
	    > $(LANE_BUILD)/logs/3_3_check_$$sdc.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for sdc in $(LANE_SDCS); do tail -n 12 $(LANE_BUILD)/logs/3_3_check_$$sdc.out; done; \
	exit $$status

# Floorplan and scan targets, on the latest placed database
LANE_PLACED = $(firstword $(wildcard $(LANE_RESULTS)/3_place.odb) $(LANE_RESULTS)/3_3_place_gp.odb)

check-floorplan:
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(LANE_PLACED) \
	  FLOORPLAN_ODB=$(LANE_RESULTS)/2_floorplan.odb

# The same script on the top, with the channel limit of the reports
TOP_PLACED = $(firstword $(wildcard $(TOP_RESULTS)/3_place.odb) $(TOP_RESULTS)/3_3_place_gp.odb)

.PHONY: check-floorplan-top

check-floorplan-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(TOP_PLACED) \
	  FLOORPLAN_ODB=$(TOP_RESULTS)/2_floorplan.odb \
	  CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM)

# ---- lane views for the top --------------------------------------------
# From the routed lane database and its extracted SPEF where they exist,
# else from the latest placement, one openroad session per corner.
LANE_VIEWS   := $(CURDIR)/build/bsd_lane_views
LANE_VIEW_DB  = $(firstword $(wildcard $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/3_place.odb) $(LANE_RESULTS)/3_3_place_gp.odb)

.PHONY: lane-views

lane-views:
	mkdir -p $(LANE_VIEWS)
	for corner in slow typical fast; do \
	  case $$corner in slow) list=WC_NLDM_LIB_FILES ;; typical) list=TC_NLDM_LIB_FILES ;; fast) list=BC_NLDM_LIB_FILES ;; esac; \
	  libs="$$($(LANE_FLOW) -s print-$$list | sed 's/^[A-Z_]*: //')"; \
	  VIEW_DIR=$(LANE_VIEWS) VIEW_ODB=$(LANE_VIEW_DB) VIEW_SDC=$(CURDIR)/flow/bsd_lane/views.sdc \
	  VIEW_SPEF=$(LANE_RESULTS)/6_final.spef \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -threads 4 -exit $(CURDIR)/flow/bsd_lane/views.tcl \
	    > $(LANE_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done
	test -s $(LANE_VIEWS)/bsd_lane.lef
	test -s $(LANE_VIEWS)/bsd_lane_slow.lib
	test -s $(LANE_VIEWS)/bsd_lane_typical.lib
	test -s $(LANE_VIEWS)/bsd_lane_fast.lib

# ============================================================================
# Top level
# ============================================================================

TOP_BUILD   := $(CURDIR)/build/bsd_top
TOP_RESULTS := $(TOP_BUILD)/results

TOP_FLOW = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/bsd_top/config.mk \
  WORK_HOME=$(TOP_BUILD) \
  RESULTS_DIR=$(TOP_RESULTS) \
  LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/objects \
  DONT_USE_CELLS="$(LANE_DONT_USE)"

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-pin-bridges

top-synth:
	$(TOP_FLOW) synth

top-floorplan:
	$(TOP_FLOW) floorplan

top-place:
	$(TOP_FLOW) place

top-cts:
	$(TOP_FLOW) cts

top-grt:
	$(TOP_FLOW) grt

top-route:
	$(TOP_FLOW) route

# Routed, filled, extracted and streamed to GDS with the lanes' GDS
top-final:
	$(TOP_FLOW) finish

# Wires that the router stopped short of a macro pin, extended to it; the
# netlist, SPEF and GDS are then written again from the database
top-pin-bridges:
	BRIDGE_ODB=$(TOP_RESULTS)/6_final.odb BRIDGE_OUT=$(TOP_RESULTS)/6_final.odb \
	  BRIDGE_DEF=$(TOP_RESULTS)/6_final.def \
	  openroad -python -no_init -threads 1 $(CURDIR)/flow/bsd_top/pin_bridges.py \
	  > $(TOP_BUILD)/logs/6_pin_bridges.log 2>&1 || { tail -5 $(TOP_BUILD)/logs/6_pin_bridges.log; exit 1; }
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/bsd_top/bridge_views.tcl RUN_LOG_NAME_STEM=6_bridge_views
	$(TOP_FLOW) do-gds

# Power grid rebuilt from pdn.tcl on a routed, filled top (a database routed
# before a change of M8 or M9 only), then reported and streamed again
.PHONY: top-pdn-rebuild
top-pdn-rebuild:
	REBUILD_ODB=$(TOP_RESULTS)/6_1_fill.odb \
	  openroad -no_init -threads 1 -exit $(CURDIR)/flow/bsd_top/pdn_rebuild.tcl \
	  > $(TOP_BUILD)/logs/6_0_pdn_rebuild.log 2>&1 || { tail -5 $(TOP_BUILD)/logs/6_0_pdn_rebuild.log; exit 1; }
	$(TOP_FLOW) do-6_report do-gds

# Flavour swaps for the last setup, slew and hold misses of the routed top,
# one session a mode, with sign-off's parasitics of that database; no wire
# changes, so the views and GDS are written again and the bridges redone
TOP_SIGNOFF_DIR ?= $(CURDIR)/build/signoff/bsd_top

.PHONY: top-vt-eco
top-vt-eco:
	test -s $(TOP_SIGNOFF_DIR)/parasitics/SS.spef -a -s $(TOP_SIGNOFF_DIR)/parasitics/FF.spef
	slow="$$($(TOP_FLOW) -s print-WC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //')"; \
	fast="$$($(TOP_FLOW) -s print-BC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //')"; \
	sram=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib; \
	for mode in wide narrow shift; do \
	  ECO_MODE=$$mode ECO_ODB=$(TOP_RESULTS)/6_1_fill.odb ECO_SDC_DIR=$(CURDIR)/flow/bsd_top \
	  ECO_LIBS_SLOW="$$slow $(LANE_VIEWS)/bsd_lane_slow.lib $$sram" \
	  ECO_LIBS_FAST="$$fast $(LANE_VIEWS)/bsd_lane_fast.lib $$sram" \
	  ECO_SPEF_SLOW=$(TOP_SIGNOFF_DIR)/parasitics/SS.spef ECO_SPEF_FAST=$(TOP_SIGNOFF_DIR)/parasitics/FF.spef \
	  openroad -no_init -threads 2 -exit $(CURDIR)/flow/bsd_top/vt_eco.tcl \
	    > $(TOP_BUILD)/logs/6_0_vt_eco_$$mode.log 2>&1 || { tail -5 $(TOP_BUILD)/logs/6_0_vt_eco_$$mode.log; exit 1; }; \
	  grep -A40 "Flavour swaps" $(TOP_BUILD)/logs/6_0_vt_eco_$$mode.log | grep -v "^\[" ; \
	done
	$(MAKE) top-lane-pin-hold-eco
	$(TOP_FLOW) do-6_report do-gds
	$(MAKE) top-pin-bridges

# Slower flavour for the top's drivers of lane pins whose hold, as sign-off
# reads it through the lanes' views at the fast corner, is under the margin
# that flat timing takes from it (flow/bsd_top/lane_pin_hold_eco.tcl); part
# of top-vt-eco, on the same database and sign-off run
LANE_PIN_HOLD_MARGIN ?= 8
LANE_PIN_SETUP_KEEP  ?= 40

.PHONY: top-lane-pin-hold-eco
top-lane-pin-hold-eco:
	LANE_PIN_HOLD_MARGIN=$(LANE_PIN_HOLD_MARGIN) LANE_PIN_SETUP_KEEP=$(LANE_PIN_SETUP_KEEP) \
	  ECO_ODB=$(TOP_RESULTS)/6_1_fill.odb ECO_SIGNOFF_DIR=$(TOP_SIGNOFF_DIR) \
	  openroad -no_init -threads 1 -exit $(CURDIR)/flow/bsd_top/lane_pin_hold_eco.tcl \
	  > $(TOP_BUILD)/logs/6_0_lane_pin_hold_eco.log 2>&1 || { tail -5 $(TOP_BUILD)/logs/6_0_lane_pin_hold_eco.log; exit 1; }
	grep -E "^  (swap|left)|^Lane pin hold swaps" $(TOP_BUILD)/logs/6_0_lane_pin_hold_eco.log

# A lane built again behind its frozen outline: the routed top keeps its
# database once the new abstract matches the lane master it was routed with,
# and its GDS is merged again with the lane's new GDS
.PHONY: top-lane-refresh
top-lane-refresh:
	CHECK_TOP_ODB=$(TOP_RESULTS)/6_final.odb CHECK_LANE_LEF=$(LANE_VIEWS)/bsd_lane.lef \
	  CHECK_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  openroad -python -no_init -threads 1 $(CURDIR)/flow/bsd_top/lane_abstract_check.py \
	  > $(TOP_BUILD)/logs/6_lane_abstract_check.log 2>&1 || { tail -8 $(TOP_BUILD)/logs/6_lane_abstract_check.log; exit 1; }
	tail -2 $(TOP_BUILD)/logs/6_lane_abstract_check.log
	$(TOP_FLOW) do-gds

# Feed points of the bumps on the top's M9 straps, for sign-off's IR drop
top-bumps:
	BUMPS_ODB=$(TOP_RESULTS)/6_final.odb BUMPS_TOML=$(CURDIR)/signoff/bsd_top.bumps.toml \
	  openroad -no_init -threads 1 -exit $(CURDIR)/scripts/bumps.tcl

# Lane feed points at the top's M6 to M7 vias, for the lane's IR drop
.PHONY: lane-feeds
lane-feeds:
	FEEDS_ODB=$(TOP_RESULTS)/6_final.odb FEEDS_TOML=$(CURDIR)/signoff/bsd_lane.feeds.toml \
	  openroad -no_init -threads 1 -exit $(CURDIR)/scripts/lane_feeds.tcl

# ============================================================================
# Continuous integration
# ============================================================================

# The RTL is frozen (plan 3.5), so coverage is judged at every landing too
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# The top through global placement, for its floorplan and scan targets
CI_TOP_GPL = $(TOP_FLOW) $(TOP_RESULTS)/3_3_place_gp.odb

.PHONY: ci

ci:
	CI_FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS) CI_TOP_GPL='$(CI_TOP_GPL)' bash scripts/ci_steps.sh

# ============================================================================
# Project scripts
# ============================================================================

-include $(sort $(wildcard mk/*.mk))

# Slack of a database in one mode: make mode-timing LEVEL=bsd_top ODB=3_place.odb SDC=wide
.PHONY: mode-timing
mode-timing:
	$(if $(filter bsd_top,$(LEVEL)),$(TOP_FLOW),$(LANE_FLOW)) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/mode_timing.tcl RUN_LOG_NAME_STEM=mode_$(SDC)_$(basename $(ODB)) \
	  MODE_ODB=$(ODB) MODE_SDC=$(CURDIR)/flow/$(LEVEL)/$(SDC).sdc MODE_PROPAGATED=$(PROPAGATED)
