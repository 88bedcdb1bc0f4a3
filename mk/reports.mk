# ============================================================================
# reports.mk  Flat timing, clock, Vt share and channel reports
# ============================================================================

REPORT_BUILD := $(CURDIR)/build/reports
FLOW_HOME    ?= /opt/orfs/flow

REPORT_CORES   ?= 12-14
REPORT_THREADS ?= 2
REPORT_TIMEOUT ?= 5400

# The specification's limits
CLOCK_INSERTION_LIMIT_PS  := 600
CLOCK_LANE_SKEW_LIMIT_PS  := 80
CLOCK_BLOCK_SKEW_LIMIT_PS := 100
SLVT_LIMIT_PERCENT        := 35
CHANNEL_LIMIT_UM          := 12

# ============================================================================
# Inputs
# ============================================================================

# Routed netlists and extracted parasitics as sign-off writes them, one
# SPEF per corner (SS.spef, TT.spef, FF.spef)
LANE_SIGNOFF ?= build/signoff/bsd_lane
TOP_SIGNOFF  ?= build/signoff/bsd_top

FLAT_TOP_NETLIST   ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_LANE_NETLIST  ?= $(LANE_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF_DIR  ?= $(TOP_SIGNOFF)/parasitics
FLAT_LANE_SPEF_DIR ?= $(LANE_SIGNOFF)/parasitics
FLAT_MODES         ?= wide narrow shift
FLAT_CORNERS       ?= slow typical fast

# The lane alone is read from sign-off's netlist and SPEF, or from
# CLOCK_LANE_ODB (a placed or clock-tree database) with estimated wires
CLOCK_LANE_ODB ?=
CLOCK_MODES    ?= wide narrow
CLOCK_CORNERS  ?= slow typical fast

VT_LANE_ODB ?= build/bsd_lane/results/6_final.odb
VT_TOP_ODB  ?= build/bsd_top/results/6_final.odb
CHANNEL_ODB ?= build/bsd_top/results/6_final.odb

# Standard-cell Liberty of each corner, as the lane's flow selects it
REPORT_LIBS = $$($(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/bsd_lane/config.mk WORK_HOME=$(REPORT_BUILD)/print \
  print-$(1)_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //')

REPORT_SESSION = \
  STA_LIBS_slow="$(call REPORT_LIBS,WC)" \
  STA_LIBS_typical="$(call REPORT_LIBS,TC)" \
  STA_LIBS_fast="$(call REPORT_LIBS,BC)" \
  STA_SRAM_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  STA_CORES=$(REPORT_CORES) STA_THREADS=$(REPORT_THREADS) STA_TIMEOUT=$(REPORT_TIMEOUT) \
  CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) \
  CLOCK_LANE_SKEW_LIMIT_PS=$(CLOCK_LANE_SKEW_LIMIT_PS) \
  CLOCK_BLOCK_SKEW_LIMIT_PS=$(CLOCK_BLOCK_SKEW_LIMIT_PS)

REPORT_OPENROAD = taskset -c $(REPORT_CORES) timeout $(REPORT_TIMEOUT) \
  openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit

.PHONY: flat-sta clock-report vt-share channels

# ============================================================================
# Flat timing
# ============================================================================

flat-sta:
	@$(REPORT_SESSION) STA_LEVEL=flat STA_OUT=$(REPORT_BUILD)/flat_sta \
	  STA_MODES="$(FLAT_MODES)" STA_CORNERS="$(FLAT_CORNERS)" \
	  STA_TOP_NETLIST=$(FLAT_TOP_NETLIST) STA_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  STA_TOP_SPEF_DIR=$(FLAT_TOP_SPEF_DIR) STA_LANE_SPEF_DIR=$(FLAT_LANE_SPEF_DIR) \
	  scripts/flat_sta/run.sh timing

# ============================================================================
# Clock insertion delay and skew
# ============================================================================

# The lane alone from its own pins, then the whole block from the corner
# pins; both run before the verdict.
clock-report:
	@status=0; \
	$(REPORT_SESSION) STA_LEVEL=lane STA_OUT=$(REPORT_BUILD)/clock_report/lane \
	  STA_MODES="$(CLOCK_MODES)" STA_CORNERS="$(CLOCK_CORNERS)" \
	  STA_LANE_NETLIST=$(FLAT_LANE_NETLIST) STA_LANE_SPEF_DIR=$(FLAT_LANE_SPEF_DIR) \
	  STA_ODB=$(CLOCK_LANE_ODB) \
	  scripts/flat_sta/run.sh clocks || status=1; \
	$(REPORT_SESSION) STA_LEVEL=flat STA_OUT=$(REPORT_BUILD)/clock_report/flat \
	  STA_MODES="$(CLOCK_MODES)" STA_CORNERS="$(CLOCK_CORNERS)" \
	  STA_TOP_NETLIST=$(FLAT_TOP_NETLIST) STA_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  STA_TOP_SPEF_DIR=$(FLAT_TOP_SPEF_DIR) STA_LANE_SPEF_DIR=$(FLAT_LANE_SPEF_DIR) \
	  scripts/flat_sta/run.sh clocks || status=1; \
	exit $$status

# ============================================================================
# SLVT share and channels
# ============================================================================

vt-share:
	@mkdir -p $(REPORT_BUILD)
	@VT_LANE_ODB=$(VT_LANE_ODB) VT_TOP_ODB=$(VT_TOP_ODB) SLVT_LIMIT_PERCENT=$(SLVT_LIMIT_PERCENT) \
	  $(REPORT_OPENROAD) scripts/vt_share.tcl > $(REPORT_BUILD)/vt_share.log 2>&1; \
	  status=$$?; grep -v STA-1212 $(REPORT_BUILD)/vt_share.log; exit $$status

channels:
	@mkdir -p $(REPORT_BUILD)
	@CHANNEL_ODB=$(CHANNEL_ODB) CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) \
	  $(REPORT_OPENROAD) scripts/channels.tcl > $(REPORT_BUILD)/channels.log 2>&1; \
	  status=$$?; cat $(REPORT_BUILD)/channels.log; exit $$status

# ============================================================================
# Area by unit and buffers by cause
# ============================================================================

AREA_STAT ?= build/bsd_lane/reports/synth_stat.txt
AREA_LEFS  = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef)
AREA_CORE_UM2 ?= 10878.6

.PHONY: area-table buffer-causes

area-table:
	@python3 scripts/area_table.py $(AREA_STAT) --lef $(AREA_LEFS) --core-um2 $(AREA_CORE_UM2)

# Repair and hold buffers of a database after the tree, traced to the nets
# that they serve, then the hold slack at their sinks at the slow and fast
# corners, one session a mode and corner, side by side. The shift mode's
# constraints hold test_mode at 1 on the tclk gates' enable, through which
# OpenSTA then passes no edge, so shift paths are read in the flow's own
# constraints, which time tclk at every register.
CAUSE_LEVEL ?= bsd_top
CAUSE_ODB   ?= build/$(CAUSE_LEVEL)/results/4_1_cts.odb
CAUSE_OUT   ?= $(REPORT_BUILD)/buffer_causes/$(CAUSE_LEVEL)
CAUSE_MODES ?= flow wide narrow
CAUSE_VIEWS ?= build/bsd_lane_views
CAUSE_EXTRA_slow = $(if $(filter bsd_top,$(CAUSE_LEVEL)),$(CAUSE_VIEWS)/bsd_lane_slow.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib)
CAUSE_EXTRA_fast = $(if $(filter bsd_top,$(CAUSE_LEVEL)),$(CAUSE_VIEWS)/bsd_lane_fast.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib)

buffer-causes:
	@mkdir -p $(CAUSE_OUT)
	CAUSE_ODB=$(CAUSE_ODB) CAUSE_OUT=$(CAUSE_OUT) $(REPORT_OPENROAD) scripts/buffer_causes.tcl \
	  > $(CAUSE_OUT)/structure.log 2>&1 || { tail -5 $(CAUSE_OUT)/structure.log; exit 1; }
	@pids=""; \
	for mode in $(CAUSE_MODES); do \
	  for corner in slow fast; do \
	    case $$corner in slow) libs="$(call REPORT_LIBS,WC) $(CAUSE_EXTRA_slow)" ;; fast) libs="$(call REPORT_LIBS,BC) $(CAUSE_EXTRA_fast)" ;; esac; \
	    CAUSE_ODB=$(CAUSE_ODB) CAUSE_OUT=$(CAUSE_OUT) CAUSE_MODE=$$mode CAUSE_CORNER=$$corner \
	      CAUSE_SDC=$(CURDIR)/flow/$(CAUSE_LEVEL)/$$mode.sdc CAUSE_LIBS="$$libs" \
	      PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	      timeout $(REPORT_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/buffer_causes.tcl \
	      > $(CAUSE_OUT)/hold_$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 5 $(CAUSE_OUT)/hold_*.log; exit 1; fi
	python3 scripts/buffer_table.py $(CAUSE_OUT)

# ============================================================================
# Layout pictures
# ============================================================================

# The routed levels with supplies, wires and fill hidden, written to
# runs/img/LEVEL_placed.png
PICTURE_WIDTH ?= 360
PICTURE_DIR   ?= runs/img

.PHONY: pictures

pictures:
	@mkdir -p $(REPORT_BUILD)
	@for level in bsd_lane bsd_top; do \
	  PICTURE_ODB=build/$$level/results/6_final.odb PICTURE_PNG=$(PICTURE_DIR)/$${level}_placed.png \
	    PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	    timeout 600 openroad -no_init -no_splash -threads 1 -exit scripts/layout_picture.tcl \
	    > $(REPORT_BUILD)/picture_$$level.log 2>&1 || { tail -3 $(REPORT_BUILD)/picture_$$level.log; exit 1; }; \
	  tail -1 $(REPORT_BUILD)/picture_$$level.log; \
	done
