BUILD ?= build
NUM_THREADS ?= 4
# The detailed router's memory peak does not grow with its threads (41.5 GB
# at 12, 40.3 GB at 8), so it takes the machine's cores with nothing beside it.
ROUTE_THREADS ?= 14
# The database that the final stage reads: see FINAL DATABASE below.
POST_ROUTE_REPAIR ?= slew-vt-touchup
PYTHON ?= python3
SDC ?= constraints/bvh.sdc

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(BUILD)/lib
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PDN_DIR := $(BUILD)/pdn
PLACE_DIR := $(BUILD)/place
CTS_DIR := $(BUILD)/cts
GRT_DIR := $(BUILD)/grt
ROUTE_DIR := $(BUILD)/route
REPAIR_DIR := $(BUILD)/repair
REPAIR_VT_DIR := $(BUILD)/repair_vt
REPAIR_VT_LAST_DIR := $(BUILD)/repair_vt_last
FINAL_DIR := $(BUILD)/final
TOP := bvh_emitter

OPENROAD := openroad -no_init -no_splash -exit
export FLOW_HOME NUM_THREADS
export FLOW_DIR := flow
export LIB_DIR

.PHONY: synth floorplan pdn place cts grt route repair repair-vt touchup final check-floorplan check-floorplan-fault ci FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/synth.v
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
pdn: $(PDN_DIR)/pdn.odb
place: $(PLACE_DIR)/place.odb
cts: $(CTS_DIR)/cts.odb
grt: $(GRT_DIR)/grt.odb
route: $(ROUTE_DIR)/route.odb
repair: $(REPAIR_DIR)/repair.odb
repair-vt: $(REPAIR_VT_DIR)/repair_vt.odb
final: $(FINAL_DIR)/$(TOP).gds

# INPUT STAMPS
# Each stage stamps the hash of its inputs. The stamp file is rewritten only
# when the hash changes, so a stage reruns when the content of an input
# changes and not when its date does.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# KIT LIBRARIES
# A run-time copy of the Liberty files, unpacked because ABC reads no gzip.
LIB_FAMILIES := AO INVBUF OA SEQ SIMPLE
$(LIB_DIR)/unpacked:
	@mkdir -p $(LIB_DIR)
	for family in $(LIB_FAMILIES); do \
	    for vt in RVT LVT SLVT; do \
	        for corner in SS TT FF; do \
	            for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${family}_$${vt}_$${corner}_nldm_*.lib*; do \
	                case $$lib in \
	                    *_250407.lib.gz) ;; \
	                    *.gz) zcat $$lib > $(LIB_DIR)/$$(basename $$lib .gz) ;; \
	                    *) cp $$lib $(LIB_DIR)/ ;; \
	                esac; \
	            done; \
	        done; \
	    done; \
	done
	cp $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(LIB_DIR)/
	touch $@

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha256: FORCE
	@test -n "$(strip $(RTL_FILES))" || { echo "design.json lists no RTL files" >&2; exit 1; }
	$(call stamp,flow/synth.tcl $(RTL_FILES))

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.sha256 $(LIB_DIR)/unpacked
	STAGE_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -A3 "Chip area" $(SYNTH_DIR)/synth_stat.txt

# FLOORPLAN, WITH THE SCAN SWAP
$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/synth.v FORCE
	$(call stamp,flow/floorplan.tcl flow/libraries.tcl flow/scan_replace.tcl $<)

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	STAGE_DIR=$(FLOORPLAN_DIR) NETLIST=$(SYNTH_DIR)/synth.v \
	    $(OPENROAD) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@cat $(FLOORPLAN_DIR)/floorplan.txt

# POWER GRID
$(PDN_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl $<)

$(PDN_DIR)/pdn.odb: $(PDN_DIR)/inputs.sha256
	STAGE_DIR=$(PDN_DIR) DATABASE=$(FLOORPLAN_DIR)/floorplan.odb \
	    $(OPENROAD) flow/pdn.tcl > $(PDN_DIR)/pdn.log 2>&1 \
	    || { tail -20 $(PDN_DIR)/pdn.log; exit 1; }

# PLACEMENT, WITH THE SCAN CHAINS
PLACE_CI ?= 0
export PLACE_CI

$(PLACE_DIR)/inputs.sha256: $(PDN_DIR)/pdn.odb FORCE
	@mkdir -p $(PLACE_DIR)
	@echo "PLACE_CI=$(PLACE_CI)" > $(PLACE_DIR)/mode.new
	@if cmp -s $(PLACE_DIR)/mode.new $(PLACE_DIR)/mode.txt; then rm $(PLACE_DIR)/mode.new; else mv $(PLACE_DIR)/mode.new $(PLACE_DIR)/mode.txt; fi
	$(call stamp,$(PLACE_DIR)/mode.txt flow/place.tcl flow/groups.tcl flow/libraries.tcl flow/scan_stitch.tcl flow/layout_image.py $(SDC) $<)

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha256
	STAGE_DIR=$(PLACE_DIR) DATABASE=$(PDN_DIR)/pdn.odb SDC=$(SDC) \
	    $(OPENROAD) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@cat $(PLACE_DIR)/place_summary.txt

# CLOCK TREE, WITH REPAIR AT SS AND FF
# Two sessions: the tree with the SRAM clock pins on its leaves
# (flow/cts.tcl), then the clock-pin slew and the timing repair on a fresh
# estimate of every net (flow/cts_repair.tcl).
$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/place.odb FORCE
	$(call stamp,flow/cts.tcl flow/cts_repair.tcl flow/clock_slew.tcl flow/groups.tcl flow/corners.tcl flow/reports.tcl $(SDC) $<)

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256
	STAGE_DIR=$(CTS_DIR) DATABASE=$(PLACE_DIR)/place.odb SDC=$(SDC) \
	    $(OPENROAD) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
	    || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	STAGE_DIR=$(CTS_DIR) DATABASE=$(CTS_DIR)/leaves.odb SDC=$(SDC) \
	    $(OPENROAD) flow/cts_repair.tcl > $(CTS_DIR)/cts_repair.log 2>&1 \
	    || { tail -20 $(CTS_DIR)/cts_repair.log; exit 1; }
	@cat $(CTS_DIR)/timing_summary.txt

# GLOBAL ROUTE, WITH REPAIR ON ITS PARASITICS
$(GRT_DIR)/inputs.sha256: $(CTS_DIR)/cts.odb FORCE
	$(call stamp,flow/grt.tcl flow/corners.tcl flow/reports.tcl $(SDC) $<)

$(GRT_DIR)/grt.odb: $(GRT_DIR)/inputs.sha256
	STAGE_DIR=$(GRT_DIR) DATABASE=$(CTS_DIR)/cts.odb SDC=$(SDC) \
	    $(OPENROAD) flow/grt.tcl > $(GRT_DIR)/grt.log 2>&1 \
	    || { tail -20 $(GRT_DIR)/grt.log; exit 1; }
	@cat $(GRT_DIR)/timing_summary.txt

# DETAILED ROUTE AND FILL
$(ROUTE_DIR)/inputs.sha256: $(GRT_DIR)/grt.odb FORCE
	$(call stamp,flow/route.tcl flow/corners.tcl $< $(GRT_DIR)/grt.guide)

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha256
	STAGE_DIR=$(ROUTE_DIR) DATABASE=$(GRT_DIR)/grt.odb GUIDES=$(GRT_DIR)/grt.guide NUM_THREADS=$(ROUTE_THREADS) \
	    $(OPENROAD) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@tail -3 $(ROUTE_DIR)/route_drc.rpt

# ROUTE TRIES
# The first route of a post-route stage: an incremental route that stops on
# a pin without an access point (DRT-1231) is tried again, up to four times,
# with the wires of every net on that pin's cell removed as well. $(1) names
# the stage's route command, $(2) its folder, $(3) what the first try
# routes (REROUTE of flow/repair_route.tcl).
define ROUTE_TRIES
for try in 1 2 3 4; do \
    if $(call $(1),repair_placed.odb,$(3),repair_routed.odb,route_drc_first.rpt,0,repair_route_$$try); then \
        break; \
    fi; \
    pins=`sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(2)/repair_route_$$try.log`; \
    if [ -z "$$pins" ] || [ $$try -eq 4 ]; then tail -20 $(2)/repair_route_$$try.log; exit 1; fi; \
    echo "route try $$try stopped on a pin without access: $$pins"; \
    echo "$$pins" >> $(2)/access_pins.txt; \
done
endef

# POST-ROUTE REPAIR
# Clock buffers of late port registers (REPAIR_CLOCK=1), slew and capacitance, setup and hold
# on the extracted wires (flow/repair.tcl), then a route of the repaired
# database in a session of its own (flow/repair_route.tcl): first the nets
# that repair changed (REPAIR_REROUTE=all routes every net again), then the
# nets of any violation left. An incremental route that stops on a pin
# without an access point (DRT-1231) is tried again, up to four times, with
# the wires of every net on that pin's cell removed as well.
# With POST_ROUTE_REPAIR=hold the stage reads the threshold-only repair's
# database instead and runs the hold step alone; the route stage's own
# violation then keeps its wires.
REPAIR_REROUTE ?= changed
# The clock step is off by default (run 012): REPAIR_CLOCK=1 turns it on.
REPAIR_CLOCK ?= 0
# With POST_ROUTE_REPAIR=slew, slew-vt or slew-vt-touchup (the default) the
# stage reads the same database and runs the slew step (repair_design on an
# estimate calibrated to the routed nets' detours), setup repair without new nets, and the hold step; the route
# stage's violation against the keep-out's obstruction is routed again with
# a clearance obstruction of OBSTRUCTION_CLEARANCE um beside it. The nets
# that repair changed are routed globally by a full global route, which
# takes only the nets without wires (REPAIR_GLOBAL_ROUTE=full). In run 016
# this left 57 pins over the slew limit and no router violation, but its
# BUFx2 long-wire buffers, sized with no wire on their nets, took setup at
# SS to -164.0 ps; the setup round below, or the touch-up on the second
# threshold-only repair, sizes them on their routed wires.
# The hold repair takes the clearance obstruction with
# REPAIR_CLEARANCE=0.25 on make's command line.
OBSTRUCTION_CLEARANCE ?= 0.25
ifeq ($(POST_ROUTE_REPAIR),hold)
REPAIR_INPUT := $(REPAIR_VT_DIR)/repair_vt.odb
REPAIR_STEPS := hold
REPAIR_KEEP_NETS := $(ROUTE_DIR)/route_drc.rpt
REPAIR_CLEARANCE :=
else ifneq ($(filter slew slew-vt slew-vt-touchup,$(POST_ROUTE_REPAIR)),)
REPAIR_INPUT := $(REPAIR_VT_DIR)/repair_vt.odb
REPAIR_STEPS := slew setup hold
REPAIR_KEEP_NETS := $(ROUTE_DIR)/route_drc.rpt
REPAIR_CLEARANCE := $(OBSTRUCTION_CLEARANCE)
REPAIR_GLOBAL_ROUTE := full
else
REPAIR_INPUT := $(ROUTE_DIR)/route.odb
REPAIR_STEPS := design setup hold violations
REPAIR_KEEP_NETS :=
REPAIR_CLEARANCE :=
endif
REPAIR_GLOBAL_ROUTE ?= incremental
REPAIR_ROUTE_RUN = STAGE_DIR=$(REPAIR_DIR) NUM_THREADS=$(ROUTE_THREADS) GUIDES=$(REPAIR_DIR)/repair.guide \
    DATABASE=$(REPAIR_DIR)/$(1) REROUTE=$(2) OUTPUT=$(3) DRC_REPORT=$(4) FILL=$(5) ACCESS_PINS=$(REPAIR_DIR)/access_pins.txt \
    KEEP_NETS=$(REPAIR_KEEP_NETS) OBSTRUCTION_CLEARANCE=$(REPAIR_CLEARANCE) $(OPENROAD) flow/repair_route.tcl > $(REPAIR_DIR)/$(6).log 2>&1
REPAIR_ROUTE = $(REPAIR_ROUTE_RUN) || { tail -20 $(REPAIR_DIR)/$(6).log; exit 1; }

$(REPAIR_DIR)/inputs.sha256: $(REPAIR_INPUT) FORCE
	@mkdir -p $(REPAIR_DIR)
	@echo "REPAIR_REROUTE=$(REPAIR_REROUTE) REPAIR_CLOCK=$(REPAIR_CLOCK) REPAIR_STEPS=$(REPAIR_STEPS) REPAIR_INPUT=$(REPAIR_INPUT) OBSTRUCTION_CLEARANCE=$(REPAIR_CLEARANCE) REPAIR_GLOBAL_ROUTE=$(REPAIR_GLOBAL_ROUTE)" > $(REPAIR_DIR)/mode.new
	@if cmp -s $(REPAIR_DIR)/mode.new $(REPAIR_DIR)/mode.txt; then rm $(REPAIR_DIR)/mode.new; else mv $(REPAIR_DIR)/mode.new $(REPAIR_DIR)/mode.txt; fi
	$(call stamp,$(REPAIR_DIR)/mode.txt flow/repair.tcl flow/repair_route.tcl flow/repair_access_pins.txt flow/corners.tcl flow/reports.tcl \
	    $(SDC) $< $(ROUTE_DIR)/route.spef $(ROUTE_DIR)/route_drc.rpt)

# The pins named in flow/repair_access_pins.txt stopped the incremental
# route with DRT-1231 in runs 010, 012 and 018, so the first try starts with the
# wires of their cells' nets removed.
$(REPAIR_DIR)/repair.odb: $(REPAIR_DIR)/inputs.sha256
	STAGE_DIR=$(REPAIR_DIR) DATABASE=$(REPAIR_INPUT) SPEF=$(ROUTE_DIR)/route.spef SDC=$(SDC) NUM_THREADS=$(ROUTE_THREADS) REPAIR_CLOCK=$(REPAIR_CLOCK) \
	    REPAIR_STEPS="$(REPAIR_STEPS)" ROUTE_DRC=$(ROUTE_DIR)/route_drc.rpt REPAIR_GLOBAL_ROUTE=$(REPAIR_GLOBAL_ROUTE) \
	    $(OPENROAD) flow/repair.tcl > $(REPAIR_DIR)/repair.log 2>&1 \
	    || { tail -20 $(REPAIR_DIR)/repair.log; exit 1; }
	@cat $(REPAIR_DIR)/timing_summary_before.txt $(REPAIR_DIR)/timing_summary_placed.txt
	grep -v '^#' flow/repair_access_pins.txt > $(REPAIR_DIR)/access_pins.txt
	$(call ROUTE_TRIES,REPAIR_ROUTE_RUN,$(REPAIR_DIR),$(REPAIR_REROUTE))
	@tail -3 $(REPAIR_DIR)/route_drc_first.rpt
	$(call REPAIR_ROUTE,repair_routed.odb,$(REPAIR_DIR)/route_drc_first.rpt,repair.odb,route_drc.rpt,1,repair_route_violations)
	@tail -3 $(REPAIR_DIR)/route_drc.rpt

# SETUP ROUND ON THE REPAIRED ROUTES
# Run only with POST_ROUTE_REPAIR=slew (runs 017 to 019, last at commit
# aafb5c0); the default chain mends the same misses by the touch-up on the
# second threshold-only repair (run 022). The slew step's buffers are sized on nets that
# carry no wire until routed (EST-0027); in run 016 688 of them were BUFx2
# and setup at SS fell to -164.0 ps once routed. This stage extracts the
# repair stage's routed database (flow/extract.tcl, in a session of its own)
# and runs flow/repair.tcl on it: the late port registers' clock buffers to
# SLVT (REPAIR_CLOCK=vt), larger drivers for the nets still over the slew
# limit, setup by sizing and hold buffers, which add no other net, on the
# global router's incremental mode, which must be started before the first
# resize. The nets that changed are routed as in the repair
# stage; the pins in flow/repair_setup_access_pins.txt stopped run 017's
# route of them with DRT-1231, so the first try starts with the wires of
# their cells' nets removed. A violation that the repair stage left against
# an obstruction (run 018: two M4 nets at the keep-out's west edge) is
# routed again beside a clearance obstruction, as in the repair stage, and
# its nets keep their wires in the second session. On run 016's final database and SPEF, sizing first reached +7.5 ps
# at SS with 41 cells resized (runs/016).
REPAIR_SETUP_DIR := $(BUILD)/repair_setup
SETUP_ROUTE_RUN = STAGE_DIR=$(REPAIR_SETUP_DIR) NUM_THREADS=$(ROUTE_THREADS) GUIDES=$(REPAIR_SETUP_DIR)/repair.guide \
    DATABASE=$(REPAIR_SETUP_DIR)/$(1) REROUTE=$(2) OUTPUT=$(3) DRC_REPORT=$(4) FILL=$(5) \
    ACCESS_PINS=$(REPAIR_SETUP_DIR)/access_pins.txt KEEP_NETS=$(REPAIR_DIR)/route_drc.rpt \
    OBSTRUCTION_CLEARANCE=$(OBSTRUCTION_CLEARANCE) \
    $(OPENROAD) flow/repair_route.tcl > $(REPAIR_SETUP_DIR)/$(6).log 2>&1

.PHONY: repair-setup
repair-setup: $(REPAIR_SETUP_DIR)/repair.odb

$(REPAIR_SETUP_DIR)/inputs.sha256: $(REPAIR_DIR)/repair.odb FORCE
	$(call stamp,flow/extract.tcl flow/repair.tcl flow/repair_route.tcl flow/repair_setup_access_pins.txt flow/corners.tcl flow/reports.tcl \
	    $(SDC) $< $(REPAIR_DIR)/route_drc.rpt)

$(REPAIR_SETUP_DIR)/repair.odb: $(REPAIR_SETUP_DIR)/inputs.sha256
	STAGE_DIR=$(REPAIR_SETUP_DIR) DATABASE=$(REPAIR_DIR)/repair.odb EXTRACT_SESSION=1 \
	    $(OPENROAD) flow/extract.tcl > $(REPAIR_SETUP_DIR)/extract.log 2>&1 \
	    || { tail -20 $(REPAIR_SETUP_DIR)/extract.log; exit 1; }
	STAGE_DIR=$(REPAIR_SETUP_DIR) DATABASE=$(REPAIR_SETUP_DIR)/extracted.odb SPEF=$(REPAIR_SETUP_DIR)/extracted.spef \
	    SDC=$(SDC) NUM_THREADS=$(ROUTE_THREADS) REPAIR_CLOCK=vt REPAIR_STEPS="size setup hold" REPAIR_GLOBAL_ROUTE=incremental \
	    REPAIR_SETUP_SEQUENCE="sizeup,vt_swap,swap" \
	    $(OPENROAD) flow/repair.tcl > $(REPAIR_SETUP_DIR)/repair.log 2>&1 \
	    || { tail -20 $(REPAIR_SETUP_DIR)/repair.log; exit 1; }
	@cat $(REPAIR_SETUP_DIR)/timing_summary_before.txt
	grep -v '^#' flow/repair_setup_access_pins.txt > $(REPAIR_SETUP_DIR)/access_pins.txt
	$(call ROUTE_TRIES,SETUP_ROUTE_RUN,$(REPAIR_SETUP_DIR),changed)
	@tail -3 $(REPAIR_SETUP_DIR)/route_drc_first.rpt
	$(call SETUP_ROUTE_RUN,repair_routed.odb,$(REPAIR_SETUP_DIR)/route_drc_first.rpt,repair.odb,route_drc.rpt,1,repair_route_violations) \
	    || { tail -20 $(REPAIR_SETUP_DIR)/repair_route_violations.log; exit 1; }
	@tail -3 $(REPAIR_SETUP_DIR)/route_drc.rpt

# TOUCH-UP ON THE ROUTED DATABASE
# The last misses of a routed database, mended by ECO (flow/touchup.tcl) on
# its extraction: the drivers of clock nets whose register pins reach
# TOUCHUP_CLOCK_LIMIT ps of slew at TT (read by flow/clock_slew_tt.tcl in a
# session of its own) grow until those pins would read TOUCHUP_CLOCK_TARGET
# ps, and a net whose driver cannot grow so far is split; nets with a pin
# over the slew limit get larger drivers and, if still slow, a buffer
# halfway, and are routed again; setup and hold are repaired as in the setup
# round; and the cells of the input's router violations that stand within
# TOUCHUP_KEEPOUT_CLEARANCE um of the keep-out move out of that band. The
# nets that changed are then routed as in the setup round, with a clearance
# obstruction beside each of those violations in the first route session.
# With POST_ROUTE_REPAIR=slew the input is the setup round's database (run
# 019); with POST_ROUTE_REPAIR=slew-vt-touchup it is the second
# threshold-only repair's, and the repair stage's router violations are the
# ones moved away from (run 022), so the setup round does not run.
TOUCHUP_DIR := $(BUILD)/touchup
TOUCHUP_CLOCK_LIMIT ?= 59.0
TOUCHUP_CLOCK_TARGET ?= 57.5
TOUCHUP_KEEPOUT_CLEARANCE ?= 1.0
ifeq ($(POST_ROUTE_REPAIR),slew-vt-touchup)
TOUCHUP_INPUT := $(REPAIR_VT_LAST_DIR)/repair_vt.odb
TOUCHUP_VIOLATIONS := $(REPAIR_DIR)/route_drc.rpt
else
TOUCHUP_INPUT := $(REPAIR_SETUP_DIR)/repair.odb
TOUCHUP_VIOLATIONS := $(REPAIR_SETUP_DIR)/route_drc.rpt
endif
TOUCHUP_ROUTE_RUN = STAGE_DIR=$(TOUCHUP_DIR) NUM_THREADS=$(ROUTE_THREADS) GUIDES=$(TOUCHUP_DIR)/repair.guide \
    DATABASE=$(TOUCHUP_DIR)/$(1) REROUTE=$(2) OUTPUT=$(3) DRC_REPORT=$(4) FILL=$(5) \
    ACCESS_PINS=$(TOUCHUP_DIR)/access_pins.txt KEEP_NETS=$(TOUCHUP_VIOLATIONS) OBSTRUCTION_CLEARANCE=$(OBSTRUCTION_CLEARANCE) \
    $(OPENROAD) flow/repair_route.tcl > $(TOUCHUP_DIR)/$(6).log 2>&1

.PHONY: touchup
touchup: $(TOUCHUP_DIR)/repair.odb

$(TOUCHUP_DIR)/inputs.sha256: $(TOUCHUP_INPUT) FORCE
	@mkdir -p $(TOUCHUP_DIR)
	@echo "TOUCHUP_CLOCK_LIMIT=$(TOUCHUP_CLOCK_LIMIT) TOUCHUP_CLOCK_TARGET=$(TOUCHUP_CLOCK_TARGET) TOUCHUP_KEEPOUT_CLEARANCE=$(TOUCHUP_KEEPOUT_CLEARANCE)" \
	    > $(TOUCHUP_DIR)/mode.new
	@if cmp -s $(TOUCHUP_DIR)/mode.new $(TOUCHUP_DIR)/mode.txt; then rm $(TOUCHUP_DIR)/mode.new; else mv $(TOUCHUP_DIR)/mode.new $(TOUCHUP_DIR)/mode.txt; fi
	$(call stamp,$(TOUCHUP_DIR)/mode.txt flow/extract.tcl flow/clock_slew_tt.tcl flow/clock_slew.tcl flow/touchup.tcl \
	    flow/repair_route.tcl flow/corners.tcl flow/reports.tcl $(SDC) $< $(TOUCHUP_VIOLATIONS))

$(TOUCHUP_DIR)/repair.odb: $(TOUCHUP_DIR)/inputs.sha256 $(LIB_DIR)/unpacked
	STAGE_DIR=$(TOUCHUP_DIR) DATABASE=$(TOUCHUP_INPUT) EXTRACT_SESSION=1 \
	    $(OPENROAD) flow/extract.tcl > $(TOUCHUP_DIR)/extract.log 2>&1 \
	    || { tail -20 $(TOUCHUP_DIR)/extract.log; exit 1; }
	STAGE_DIR=$(TOUCHUP_DIR) DATABASE=$(TOUCHUP_DIR)/extracted.odb SPEF=$(TOUCHUP_DIR)/extracted.spef SDC=$(SDC) \
	    LIMIT=$(TOUCHUP_CLOCK_LIMIT) $(OPENROAD) flow/clock_slew_tt.tcl > $(TOUCHUP_DIR)/clock_slew_tt.log 2>&1 \
	    || { tail -20 $(TOUCHUP_DIR)/clock_slew_tt.log; exit 1; }
	@grep "clock pin slew at TT" $(TOUCHUP_DIR)/clock_slew_tt.log
	STAGE_DIR=$(TOUCHUP_DIR) DATABASE=$(TOUCHUP_DIR)/extracted.odb SPEF=$(TOUCHUP_DIR)/extracted.spef SDC=$(SDC) \
	    NUM_THREADS=$(ROUTE_THREADS) CLOCK_SLEW_TT=$(TOUCHUP_DIR)/clock_slew_tt.txt CLOCK_SLEW_TARGET=$(TOUCHUP_CLOCK_TARGET) \
	    VIOLATIONS=$(TOUCHUP_VIOLATIONS) KEEPOUT_CLEARANCE=$(TOUCHUP_KEEPOUT_CLEARANCE) \
	    $(OPENROAD) flow/touchup.tcl > $(TOUCHUP_DIR)/touchup.log 2>&1 \
	    || { tail -20 $(TOUCHUP_DIR)/touchup.log; exit 1; }
	@cat $(TOUCHUP_DIR)/timing_summary_before.txt $(TOUCHUP_DIR)/timing_summary_placed.txt
	: > $(TOUCHUP_DIR)/access_pins.txt
	$(call ROUTE_TRIES,TOUCHUP_ROUTE_RUN,$(TOUCHUP_DIR),changed)
	@tail -3 $(TOUCHUP_DIR)/route_drc_first.rpt
	$(call TOUCHUP_ROUTE_RUN,repair_routed.odb,$(TOUCHUP_DIR)/route_drc_first.rpt,repair.odb,route_drc.rpt,1,repair_route_violations) \
	    || { tail -20 $(TOUCHUP_DIR)/repair_route_violations.log; exit 1; }
	@tail -3 $(TOUCHUP_DIR)/route_drc.rpt

# LAST TOUCH-UP
# The touch-up once more, on the touch-up's own routed database, for the
# misses that its route left (flow/touchup.tcl with the touch-up's router
# violations), and a strip of TOUCHUP_LAST_STRIP um on each such violation's
# layer and the routing layers next to it (M4 to M7) along the whole nearest
# edge of the keep-out's obstruction, for both route sessions
# (flow/keepout_strips.tcl): in run 022 the touch-up's route had put the M4
# end of a via 0.061 um from the keep-out's west edge, 0.6 um from the
# repair stage's violation of the same net, and with a strip on M4 alone the
# next route put the M6 end of the via up from the same M5 track there.
TOUCHUP_LAST_DIR := $(BUILD)/touchup_last
TOUCHUP_LAST_STRIP ?= 0.1
TOUCHUP_LAST_ROUTE_RUN = STAGE_DIR=$(TOUCHUP_LAST_DIR) NUM_THREADS=$(ROUTE_THREADS) GUIDES=$(TOUCHUP_LAST_DIR)/repair.guide \
    DATABASE=$(TOUCHUP_LAST_DIR)/$(1) REROUTE=$(2) OUTPUT=$(3) DRC_REPORT=$(4) FILL=$(5) \
    ACCESS_PINS=$(TOUCHUP_LAST_DIR)/access_pins.txt $(OPENROAD) flow/repair_route.tcl > $(TOUCHUP_LAST_DIR)/$(6).log 2>&1
TOUCHUP_LAST_STRIPS = STAGE_DIR=$(TOUCHUP_LAST_DIR) DATABASE=$(TOUCHUP_LAST_DIR)/$(1) ACTION=$(2) STRIPS=$(TOUCHUP_LAST_DIR)/strips.txt \
    VIOLATIONS=$(TOUCHUP_DIR)/route_drc.rpt STRIP_WIDTH=$(TOUCHUP_LAST_STRIP) \
    $(OPENROAD) flow/keepout_strips.tcl > $(TOUCHUP_LAST_DIR)/strips_$(2).log 2>&1 || { tail -20 $(TOUCHUP_LAST_DIR)/strips_$(2).log; exit 1; }

.PHONY: touchup-last
touchup-last: $(TOUCHUP_LAST_DIR)/repair.odb

$(TOUCHUP_LAST_DIR)/inputs.sha256: $(TOUCHUP_DIR)/repair.odb FORCE
	@mkdir -p $(TOUCHUP_LAST_DIR)
	@echo "TOUCHUP_CLOCK_LIMIT=$(TOUCHUP_CLOCK_LIMIT) TOUCHUP_CLOCK_TARGET=$(TOUCHUP_CLOCK_TARGET) TOUCHUP_KEEPOUT_CLEARANCE=$(TOUCHUP_KEEPOUT_CLEARANCE) TOUCHUP_LAST_STRIP=$(TOUCHUP_LAST_STRIP)" \
	    > $(TOUCHUP_LAST_DIR)/mode.new
	@if cmp -s $(TOUCHUP_LAST_DIR)/mode.new $(TOUCHUP_LAST_DIR)/mode.txt; then rm $(TOUCHUP_LAST_DIR)/mode.new; else mv $(TOUCHUP_LAST_DIR)/mode.new $(TOUCHUP_LAST_DIR)/mode.txt; fi
	$(call stamp,$(TOUCHUP_LAST_DIR)/mode.txt flow/extract.tcl flow/clock_slew_tt.tcl flow/clock_slew.tcl flow/touchup.tcl \
	    flow/keepout_strips.tcl flow/repair_route.tcl flow/corners.tcl flow/reports.tcl $(SDC) $< $(TOUCHUP_DIR)/route_drc.rpt)

$(TOUCHUP_LAST_DIR)/repair.odb: $(TOUCHUP_LAST_DIR)/inputs.sha256 $(LIB_DIR)/unpacked
	STAGE_DIR=$(TOUCHUP_LAST_DIR) DATABASE=$(TOUCHUP_DIR)/repair.odb EXTRACT_SESSION=1 \
	    $(OPENROAD) flow/extract.tcl > $(TOUCHUP_LAST_DIR)/extract.log 2>&1 \
	    || { tail -20 $(TOUCHUP_LAST_DIR)/extract.log; exit 1; }
	STAGE_DIR=$(TOUCHUP_LAST_DIR) DATABASE=$(TOUCHUP_LAST_DIR)/extracted.odb SPEF=$(TOUCHUP_LAST_DIR)/extracted.spef SDC=$(SDC) \
	    LIMIT=$(TOUCHUP_CLOCK_LIMIT) $(OPENROAD) flow/clock_slew_tt.tcl > $(TOUCHUP_LAST_DIR)/clock_slew_tt.log 2>&1 \
	    || { tail -20 $(TOUCHUP_LAST_DIR)/clock_slew_tt.log; exit 1; }
	@grep "clock pin slew at TT" $(TOUCHUP_LAST_DIR)/clock_slew_tt.log
	STAGE_DIR=$(TOUCHUP_LAST_DIR) DATABASE=$(TOUCHUP_LAST_DIR)/extracted.odb SPEF=$(TOUCHUP_LAST_DIR)/extracted.spef SDC=$(SDC) \
	    NUM_THREADS=$(ROUTE_THREADS) CLOCK_SLEW_TT=$(TOUCHUP_LAST_DIR)/clock_slew_tt.txt CLOCK_SLEW_TARGET=$(TOUCHUP_CLOCK_TARGET) \
	    VIOLATIONS=$(TOUCHUP_DIR)/route_drc.rpt KEEPOUT_CLEARANCE=$(TOUCHUP_KEEPOUT_CLEARANCE) \
	    $(OPENROAD) flow/touchup.tcl > $(TOUCHUP_LAST_DIR)/touchup.log 2>&1 \
	    || { tail -20 $(TOUCHUP_LAST_DIR)/touchup.log; exit 1; }
	@cat $(TOUCHUP_LAST_DIR)/timing_summary_before.txt $(TOUCHUP_LAST_DIR)/timing_summary_placed.txt
	$(call TOUCHUP_LAST_STRIPS,repair_placed.odb,add)
	: > $(TOUCHUP_LAST_DIR)/access_pins.txt
	$(call ROUTE_TRIES,TOUCHUP_LAST_ROUTE_RUN,$(TOUCHUP_LAST_DIR),changed)
	@tail -3 $(TOUCHUP_LAST_DIR)/route_drc_first.rpt
	$(call TOUCHUP_LAST_ROUTE_RUN,repair_routed.odb,$(TOUCHUP_LAST_DIR)/route_drc_first.rpt,repair_strips.odb,route_drc.rpt,1,repair_route_violations) \
	    || { tail -20 $(TOUCHUP_LAST_DIR)/repair_route_violations.log; exit 1; }
	@tail -3 $(TOUCHUP_LAST_DIR)/route_drc.rpt
	$(call TOUCHUP_LAST_STRIPS,repair_strips.odb,remove)
	mv $(TOUCHUP_LAST_DIR)/repair_strips.odb $@

# THRESHOLD-ONLY POST-ROUTE REPAIR
# Setup, slew and hold on the routed database by threshold swaps alone
# (flow/repair_vt.tcl, with the ECO's procedures in eco/swap.tcl): no cell
# moves and no wire is routed again, so the route stage's extraction holds.
$(REPAIR_VT_DIR)/inputs.sha256: $(ROUTE_DIR)/route.odb FORCE
	$(call stamp,flow/repair_vt.tcl eco/session.tcl eco/figures.tcl eco/swap.tcl $(SDC) $< $(ROUTE_DIR)/route.spef)

$(REPAIR_VT_DIR)/repair_vt.odb: $(REPAIR_VT_DIR)/inputs.sha256 $(LIB_DIR)/unpacked
	STAGE_DIR=$(REPAIR_VT_DIR) DATABASE=$(ROUTE_DIR)/route.odb SPEF=$(ROUTE_DIR)/route.spef SDC=$(SDC) \
	    $(OPENROAD) flow/repair_vt.tcl > $(REPAIR_VT_DIR)/repair_vt.log 2>&1 \
	    || { tail -20 $(REPAIR_VT_DIR)/repair_vt.log; exit 1; }
	@cat $(REPAIR_VT_DIR)/summary.txt

# THRESHOLD-ONLY REPAIR ON THE REPAIRED ROUTES
# With POST_ROUTE_REPAIR=slew-vt the final stage reads the repair stage's
# routed database after a second threshold-only repair on its extraction
# (flow/extract.tcl, then flow/repair_vt.tcl): setup, slew and hold by
# threshold swaps, with no cell moved and no wire routed again, in place of
# the setup round and the touch-up, which each route the design again. In
# run 021 the repair stage's routes took setup at SS to -194.2 ps (346
# endpoints), since its slew buffers were sized on nets without wires, and
# the swaps brought it back to -60.3 ps (105 endpoints) with 331 cells to
# SLVT; that is what the setup round's sizing on routed wires is for.

.PHONY: repair-vt-last
repair-vt-last: $(REPAIR_VT_LAST_DIR)/repair_vt.odb

$(REPAIR_VT_LAST_DIR)/inputs.sha256: $(REPAIR_DIR)/repair.odb FORCE
	$(call stamp,flow/extract.tcl flow/repair_vt.tcl eco/session.tcl eco/figures.tcl eco/swap.tcl $(SDC) $<)

$(REPAIR_VT_LAST_DIR)/repair_vt.odb: $(REPAIR_VT_LAST_DIR)/inputs.sha256 $(LIB_DIR)/unpacked
	STAGE_DIR=$(REPAIR_VT_LAST_DIR) DATABASE=$(REPAIR_DIR)/repair.odb EXTRACT_SESSION=1 \
	    $(OPENROAD) flow/extract.tcl > $(REPAIR_VT_LAST_DIR)/extract.log 2>&1 \
	    || { tail -20 $(REPAIR_VT_LAST_DIR)/extract.log; exit 1; }
	STAGE_DIR=$(REPAIR_VT_LAST_DIR) DATABASE=$(REPAIR_VT_LAST_DIR)/extracted.odb SPEF=$(REPAIR_VT_LAST_DIR)/extracted.spef \
	    SDC=$(SDC) $(OPENROAD) flow/repair_vt.tcl > $(REPAIR_VT_LAST_DIR)/repair_vt.log 2>&1 \
	    || { tail -20 $(REPAIR_VT_LAST_DIR)/repair_vt.log; exit 1; }
	@cat $(REPAIR_VT_LAST_DIR)/summary.txt

# FINAL DATABASE, EXTRACTION AND GDS
# The GDS takes each standard cell's layout from the kit. The SRAMs have no
# layout and stay empty cells, which sign-off reads as black boxes. KLayout
# finds the LEFs from the DEF's real folder, so both paths are resolved.
# The final stage reads by default (POST_ROUTE_REPAIR=slew-vt-touchup, set at
# the top) the last touch-up's database, made on the touch-up's, made on the
# second threshold-only repair's (run 022), so the setup round does not run;
# POST_ROUTE_REPAIR=slew reads the touch-up's database made on the setup
# round's (run 019, commit aafb5c0);
# POST_ROUTE_REPAIR=slew-vt reads the second threshold-only repair's (run 021);
# POST_ROUTE_REPAIR=setup reads the setup round's own (runs 017 and 018). With POST_ROUTE_REPAIR=hold it reads
# the repair stage's database made by its hold step alone on the
# threshold-only repair's database: in run 015 that added 63 hold buffers and
# routed their 126 nets again, with the 5 nets of the cell in
# flow/repair_access_pins.txt, and moved no other cell.
# POST_ROUTE_REPAIR=vt reads the threshold-only repair's database (run 013:
# setup at SS from -46.2 ps to +1.1 ps and hold at FF from -9.9 ps to
# -6.3 ps without moving a cell or routing a wire), POST_ROUTE_REPAIR=0 the
# route stage's, and POST_ROUTE_REPAIR=1 the full repair stage's, whose route
# of the whole design took setup at SS to -150.8 ps in run 011 and, after
# clock buffer changes, to -180.7 ps in run 012.
ifeq ($(POST_ROUTE_REPAIR),slew-vt-touchup)
FINAL_INPUT := $(TOUCHUP_LAST_DIR)/repair.odb
else ifeq ($(POST_ROUTE_REPAIR),slew)
FINAL_INPUT := $(TOUCHUP_DIR)/repair.odb
else ifeq ($(POST_ROUTE_REPAIR),slew-vt)
FINAL_INPUT := $(REPAIR_VT_LAST_DIR)/repair_vt.odb
else ifeq ($(POST_ROUTE_REPAIR),setup)
FINAL_INPUT := $(REPAIR_SETUP_DIR)/repair.odb
else ifneq ($(filter 1 hold,$(POST_ROUTE_REPAIR)),)
FINAL_INPUT := $(REPAIR_DIR)/repair.odb
else ifeq ($(POST_ROUTE_REPAIR),vt)
FINAL_INPUT := $(REPAIR_VT_DIR)/repair_vt.odb
else
FINAL_INPUT := $(ROUTE_DIR)/route.odb
endif

$(FINAL_DIR)/inputs.sha256: $(FINAL_INPUT) FORCE
	$(call stamp,flow/final.tcl flow/extract.tcl flow/corners.tcl flow/reports.tcl flow/layout_image.py $(SDC) $<)

$(FINAL_DIR)/$(TOP).odb: $(FINAL_DIR)/inputs.sha256
	STAGE_DIR=$(FINAL_DIR) DATABASE=$(FINAL_INPUT) SDC=$(SDC) \
	    $(OPENROAD) flow/final.tcl > $(FINAL_DIR)/final.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/final.log; exit 1; }
	@cat $(FINAL_DIR)/timing_summary.txt $(FINAL_DIR)/cell_summary.txt

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(FINAL_DIR)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $$(realpath $(FINAL_DIR))
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$$(realpath $(FINAL_DIR)/$(TOP).def) \
	    -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	klayout -b -rd def_path=$(FINAL_DIR)/picture.def -rd png_path=$(FINAL_DIR)/$(TOP).png \
	    -r flow/layout_image.py > $(FINAL_DIR)/layout_image.log 2>&1

# STATIC IR DROP ESTIMATE
# The flow's own drop estimate on the final layout, beside sign-off's.
IR_DIR := $(BUILD)/ir

.PHONY: ir
ir: $(FINAL_DIR)/$(TOP).odb
	@mkdir -p $(IR_DIR)
	STAGE_DIR=$(IR_DIR) DATABASE=$(FINAL_DIR)/$(TOP).odb SPEF=$(FINAL_DIR)/$(TOP).spef SDC=$(SDC) \
	    $(OPENROAD) flow/ir.tcl > $(IR_DIR)/ir.log 2>&1 || { tail -20 $(IR_DIR)/ir.log; exit 1; }
	grep -A9 "IR report" $(IR_DIR)/ir.log | grep -v "^--"

# SIZE BY UNIT
# A second synthesis that keeps the hierarchy, for the size of each unit.
UNITS_DIR := $(BUILD)/units

.PHONY: units buffer-report buffer-report-fault
units: $(LIB_DIR)/unpacked
	@mkdir -p $(UNITS_DIR)
	STAGE_DIR=$(UNITS_DIR) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth_units.tcl > $(UNITS_DIR)/synth_units.log 2>&1 \
	    || { tail -20 $(UNITS_DIR)/synth_units.log; exit 1; }
	$(PYTHON) scripts/unit_size.py $(UNITS_DIR)/units_stat.json --lib-dir $(LIB_DIR)

# BUFFERS BY PURPOSE
buffer-report: $(FINAL_DIR)/$(TOP).odb
	printf '%s\n' 'read_db $<' 'source $(FLOW_DIR)/buffer_report.tcl' \
	    'write_buffer_report $(FINAL_DIR)/buffer_report.txt' > $(FINAL_DIR)/buffer_report.tcl
	$(OPENROAD) -threads $(NUM_THREADS) $(FINAL_DIR)/buffer_report.tcl > $(FINAL_DIR)/buffer_report.log 2>&1 \
	    || { tail -5 $(FINAL_DIR)/buffer_report.log; exit 1; }
	cat $(FINAL_DIR)/buffer_report.txt

# The buffer report must fail once a clock buffer has lost its input, and on a
# database with no cells.
buffer-report-fault: $(FINAL_DIR)/$(TOP).odb
	printf '%s\n' 'read_db $<' 'source $(FLOW_DIR)/buffer_report.tcl' \
	    'set block [ord::get_db_block]' \
	    '[[$$block findInst clkbuf_0_clk] findITerm A] disconnect' \
	    'if {![catch {write_buffer_report $(FINAL_DIR)/buffer_fault.txt} message]} {exit 1}' \
	    'puts "BUFFER REPORT FAIL: $$message"' \
	    'foreach inst [$$block getInsts] {odb::dbInst_destroy $$inst}' \
	    'if {![catch {write_buffer_report $(FINAL_DIR)/buffer_fault.txt} message]} {exit 1}' \
	    'puts "BUFFER REPORT FAIL: $$message"' > $(FINAL_DIR)/buffer_fault.tcl
	$(OPENROAD) -threads $(NUM_THREADS) $(FINAL_DIR)/buffer_fault.tcl > $(FINAL_DIR)/buffer_fault.log 2>&1 \
	    || { echo "the buffer report passed a broken database" >&2; exit 1; }
	test `grep -c "BUFFER REPORT FAIL" $(FINAL_DIR)/buffer_fault.log` -eq 2

# LEAKAGE ECO
# Threshold swaps on the closed database, which keep every wire. The swap
# counts on each LVT and SLVT cell having the pins and obstructions of its
# RVT twin, so the footprint check runs first and stops the ECO if it fails.
# ECO_DATABASE can point at another closed database with its SPEF beside it,
# which make then takes as it is.
ECO_DIR := $(BUILD)/eco
ECO_DATABASE ?= $(FINAL_DIR)/$(TOP).odb
ECO_SPEF := $(ECO_DATABASE:.odb=.spef)
ECO_SCRIPTS := eco/session.tcl eco/figures.tcl eco/swap.tcl
ECO_SIGNOFF_OUT := $(BUILD)/signoff/bvh_eco
ECO_RUN = STAGE_DIR=$(1) DATABASE=$(ECO_DATABASE) SPEF=$(ECO_SPEF) SDC=$(SDC) $(OPENROAD) $(2) > $(1)/$(3).log 2>&1

.PHONY: eco eco-footprints eco-recover eco-fault eco-footprints-fault
eco: $(ECO_DIR)/$(TOP).gds
	@cat $(ECO_DIR)/summary.txt
	$(PYTHON) scripts/check_vt.py --def $(ECO_DIR)/$(TOP).def --min-rvt 30

$(ECO_DIR)/inputs.sha256: $(ECO_DATABASE) FORCE
	$(call stamp,eco/vt_swap.tcl $(ECO_SCRIPTS) $(SDC) $< $(ECO_SPEF))

eco-footprints: $(ECO_DIR)/footprints.log

$(ECO_DIR)/footprints.log: eco/footprints.tcl $(KIT_LEFS)
	@mkdir -p $(@D)
	LEF_FILES="$(KIT_LEFS)" $(OPENROAD) eco/footprints.tcl > $@ 2>&1 || { grep FOOTPRINT $@; tail -5 $@; exit 1; }
	@grep "FOOTPRINT PASS" $@

$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/inputs.sha256 $(ECO_DIR)/footprints.log $(LIB_DIR)/unpacked
	$(call ECO_RUN,$(ECO_DIR),eco/vt_swap.tcl,vt_swap) || { tail -20 $(ECO_DIR)/vt_swap.log; exit 1; }

# Streamed from the ECO's own DEF with a layer file made for its folder,
# since KLayout finds the LEFs from the DEF's folder.
$(ECO_DIR)/$(TOP).gds: $(ECO_DIR)/$(TOP).odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(ECO_DIR)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $$(realpath $(ECO_DIR))
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$$(realpath $(ECO_DIR)/$(TOP).def) \
	    -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

# OpenROAD's own power recovery on the same database and SPEF, for
# comparison with the swap. It writes figures only, no database.
ECO_RECOVER_DIR := $(ECO_DIR)/recover_power
eco-recover: $(ECO_DATABASE) $(LIB_DIR)/unpacked
	@mkdir -p $(ECO_RECOVER_DIR)
	$(call ECO_RUN,$(ECO_RECOVER_DIR),eco/recover_power.tcl,recover_power) \
	    || { tail -20 $(ECO_RECOVER_DIR)/recover_power.log; exit 1; }
	@cat $(ECO_RECOVER_DIR)/summary.txt

# The ECO must fail when its swaps are not taken back: a copy of the script
# with no take-back pass swaps every cell with positive slack in one round.
ECO_FAULT_DIR := $(ECO_DIR)/fault
eco-fault: $(ECO_DATABASE) $(LIB_DIR)/unpacked
	@mkdir -p $(ECO_FAULT_DIR)
	sed -e 's/^set repair_passes .*/set repair_passes 0/' -e 's/^set thresholds .*/set thresholds [list 0]/' \
	    eco/vt_swap.tcl > $(ECO_FAULT_DIR)/vt_swap.tcl
	! cmp -s eco/vt_swap.tcl $(ECO_FAULT_DIR)/vt_swap.tcl
	if $(call ECO_RUN,$(ECO_FAULT_DIR),$(ECO_FAULT_DIR)/vt_swap.tcl,vt_swap); then \
	    echo "the ECO passed swaps that were never taken back" >&2; exit 1; \
	fi
	grep -E "endpoints below|^ECO FAIL" $(ECO_FAULT_DIR)/vt_swap.txt
	grep "endpoints below the max margin at slow" $(ECO_FAULT_DIR)/vt_swap.txt

# The footprint check must fail on a copy of the SLVT LEF in which pin A of
# INVx1_ASAP7_75t_SL is longer than on its RVT twin, and name that cell alone.
eco-footprints-fault:
	@mkdir -p $(ECO_FAULT_DIR)
	sed '/^MACRO INVx1_ASAP7_75t_SL$$/,/^END INVx1_ASAP7_75t_SL$$/s/RECT 0.018 0.126 0.078 0.144/RECT 0.018 0.126 0.096 0.144/' \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef > $(ECO_FAULT_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
	! cmp -s $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ECO_FAULT_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
	if LEF_FILES="$(subst $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL,$(ECO_FAULT_DIR)/asap7sc7p5t_28_SL,$(KIT_LEFS))" \
	    $(OPENROAD) eco/footprints.tcl > $(ECO_FAULT_DIR)/footprints.log 2>&1; then \
	    echo "the footprint check passed a differing pin" >&2; exit 1; \
	fi
	grep "FOOTPRINT FAIL" $(ECO_FAULT_DIR)/footprints.log
	test `grep -c "differs from" $(ECO_FAULT_DIR)/footprints.log` -eq 1
	grep -x "FOOTPRINT FAIL INVx1_ASAP7_75t_SL differs from INVx1_ASAP7_75t_R in size, pins or obstructions" \
	    $(ECO_FAULT_DIR)/footprints.log

# HAND-OFF VIEWS
# Built from the delivered database, the leakage ECO's. VIEWS_DATABASE can
# point at another, such as build/final/bvh_emitter.odb, whose GDS lies
# beside it. Each session records its run time and peak memory.
VIEWS_DATABASE ?= $(BUILD)/eco/$(TOP).odb
VIEWS_DIR := $(BUILD)/views
VIEWS_THREADS ?= 2
VIEW_RUN = mkdir -p $(VIEWS_DIR) && /usr/bin/time -f "%e s, %M kB" -o $(VIEWS_DIR)/$(1).time \
    env VIEWS_DIR=$(VIEWS_DIR) DATABASE=$(VIEWS_DATABASE) NUM_THREADS=$(VIEWS_THREADS) SDC=$(SDC) $(2) \
    $(OPENROAD) $(3) > $(VIEWS_DIR)/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/$(1).log; exit 1; }

.PHONY: views
views: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
    $(foreach corner,ss ff,$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
    $(foreach mode,func shift,$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
	@for session in abstract timing_ss timing_ff sdc_func sdc_shift; do \
	    echo "$$session: $$(cat $(VIEWS_DIR)/$$session.time)"; \
	done

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DATABASE:.odb=.gds) $(VIEWS_DATABASE)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(VIEWS_DATABASE) flow/views.tcl
	$(call VIEW_RUN,abstract,,flow/views.tcl)

# One session for each corner's model and SPEF.
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DATABASE) flow/view_timing.tcl $(SDC) $(LIB_DIR)/unpacked
	$(call VIEW_RUN,timing_$*,CORNER=$$(echo $* | tr a-z A-Z),flow/view_timing.tcl)

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP)_ss.spef $(VIEWS_DIR)/$(TOP)_ff.spef flow/view_sdc.tcl flow/corners.tcl $(SDC)
	$(call VIEW_RUN,sdc_$*,MODE=$*,flow/view_sdc.tcl)

# VIEWS CHECK
# A top of one instance, timed at each corner from the LEF and the Liberty
# view against the port budgets.
VIEWS_CHECK = env VIEWS_DIR=$(1) CORNER=$(2) CHECK_DIR=$(3) $(OPENROAD) -threads $(VIEWS_THREADS) scripts/check_views.tcl

.PHONY: check-views check-views-fault
check-views: views
	@mkdir -p $(VIEWS_DIR)/check
	status=0; \
	for corner in ss ff; do \
	    $(call VIEWS_CHECK,$(VIEWS_DIR),$$corner,$(VIEWS_DIR)/check) > $(VIEWS_DIR)/check/check_$$corner.log 2>&1 || status=1; \
	    grep -E "^(ss|ff) |^FAIL|^VIEWS|ERROR" $(VIEWS_DIR)/check/check_$$corner.log; \
	done; \
	exit $$status

# The check must fail on a copy of the views whose SS model has bn_ready
# rising 3 ns after the clock, and name that port alone.
VIEWS_FAULT_DIR := $(VIEWS_DIR)/fault
check-views-fault: views
	@mkdir -p $(VIEWS_FAULT_DIR)
	cp $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_ss_clocks.txt $(VIEWS_FAULT_DIR)/
	sed '/pin("bn_ready")/,/cell_fall/s/values("[^"]*")/values("3000,3000,3000,3000,3000,3000,3000")/' \
	    $(VIEWS_DIR)/$(TOP)_ss.lib > $(VIEWS_FAULT_DIR)/$(TOP)_ss.lib
	! cmp -s $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_FAULT_DIR)/$(TOP)_ss.lib
	if $(call VIEWS_CHECK,$(VIEWS_FAULT_DIR),ss,$(VIEWS_FAULT_DIR)/check) > $(VIEWS_FAULT_DIR)/result.txt 2>&1; then \
	    cat $(VIEWS_FAULT_DIR)/result.txt; echo "the views check passed a far too slow bn_ready" >&2; exit 1; \
	fi
	grep -E "^FAIL|^VIEWS" $(VIEWS_FAULT_DIR)/result.txt
	grep -x "FAIL bn setup: bn_ready .* ps" $(VIEWS_FAULT_DIR)/result.txt
	grep -x "VIEWS FAIL ss: 1 failures" $(VIEWS_FAULT_DIR)/result.txt

# FLOORPLAN CHECK
CHECK_ARGS := --floorplan-def $(FLOORPLAN_DIR)/floorplan.def --flow flow --scan-chains 16

check-floorplan: $(PLACE_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/place.def $(CHECK_ARGS)

# The check must fail on a copy of the placed DEF in which u_nb_t0_even is
# turned from MY to R0, its pins then facing away from the channel.
check-floorplan-fault: $(PLACE_DIR)/place.odb
	sed '/u_nb_t0_even/s/ FN ;$$/ N ;/' $(PLACE_DIR)/place.def > $(PLACE_DIR)/place_flipped.def
	if $(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/place_flipped.def $(CHECK_ARGS) \
	    > $(PLACE_DIR)/place_flipped.txt; then \
	    echo "the floorplan check passed a flipped macro" >&2; exit 1; \
	fi
	grep "FAIL u_nb_t0_even is N, not FN" $(PLACE_DIR)/place_flipped.txt

# CONTINUOUS INTEGRATION
# CI places without timing (PLACE_CI=1) and runs every check on that database.
SIGNOFF_JOBS ?= 12
CI_OUT := $(BUILD)/signoff

.PHONY: model xcheck xcheck-fault xcheck-gate-fault ci-function ci-flow
model:
	$(PYTHON) model/test_model.py

xcheck:
	scripts/xcheck_reset.sh

# The reset check must fail on a copy of the RTL whose ingest leaves
# `receiving` without a reset, so that bn_ready is unknown after reset.
xcheck-fault:
	rm -rf $(BUILD)/xcheck_fault && mkdir -p $(BUILD)/xcheck_fault
	cp rtl/*.sv $(BUILD)/xcheck_fault/
	sed -i '0,/      receiving <= 1.b0;/{/      receiving <= 1.b0;/d}' $(BUILD)/xcheck_fault/bvh_ingest.sv
	! cmp -s rtl/bvh_ingest.sv $(BUILD)/xcheck_fault/bvh_ingest.sv
	if scripts/xcheck_reset.sh $(BUILD)/xcheck_fault > $(BUILD)/xcheck_fault/result.txt 2>&1; then \
	    echo "the reset check passed an unreset register" >&2; exit 1; \
	fi
	grep "XCHECK FAIL" $(BUILD)/xcheck_fault/result.txt

# The reset check must fail on a copy of the RTL whose quantizer pipeline
# gate is not forced open in reset, and name that gate.
xcheck-gate-fault:
	rm -rf $(BUILD)/xcheck_gate_fault && mkdir -p $(BUILD)/xcheck_gate_fault
	cp rtl/*.sv $(BUILD)/xcheck_gate_fault/
	sed -i 's/((advance && pipeline_busy) || rst)/(advance \&\& pipeline_busy)/' $(BUILD)/xcheck_gate_fault/bvh_quantizer.sv
	! cmp -s rtl/bvh_quantizer.sv $(BUILD)/xcheck_gate_fault/bvh_quantizer.sv
	if scripts/xcheck_reset.sh $(BUILD)/xcheck_gate_fault > $(BUILD)/xcheck_gate_fault/result.txt 2>&1; then \
	    echo "the reset check passed a clock gate closed in reset" >&2; exit 1; \
	fi
	grep -m 1 "clock gate .*u_quantizer.u_pipeline_gate.u_icg closed in reset" $(BUILD)/xcheck_gate_fault/result.txt

ci-function:
	signoff run signoff/bvh.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function

ci-flow:
	$(MAKE) PLACE_CI=1 place
	$(MAKE) PLACE_CI=1 check-floorplan check-floorplan-fault
	signoff run signoff/bvh.toml --early $(PLACE_DIR)/place.odb -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early

ci: model xcheck xcheck-fault ci-function ci-flow

# SCAN SHIFT
# The sign-off runs shift every chain of the final netlist. The fault check
# runs on the placed netlist, whose chains are the same.
SCAN_DIR := $(BUILD)/scan_shift

.PHONY: scan-shift scan-shift-fault

scan-shift: $(FINAL_DIR)/$(TOP).odb
	$(PYTHON) scripts/scan_shift.py --out $(SCAN_DIR)/final $(FINAL_DIR)/$(TOP).v $(PLACE_DIR)/scan_chains.txt

$(SCAN_DIR)/place.v: $(PLACE_DIR)/place.odb
	@mkdir -p $(@D)
	printf '# Generated by the Makefile\nread_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $< $@ > $(@D)/write_netlist.tcl
	$(OPENROAD) -threads $(NUM_THREADS) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || { tail -20 $(@D)/write_netlist.log; exit 1; }

# The check must fail on a copy of the netlist in which the flop in the
# middle of chain 5 takes its scan input from a constant, and name that chain
# alone.
scan-shift-fault: $(SCAN_DIR)/place.v
	@mkdir -p $(SCAN_DIR)/fault
	awk '/^chain 5 /{size = $$3; next} /^chain /{size = 0} size && ++count == int(size / 2) {print $$1}' \
	    $(PLACE_DIR)/scan_chains.txt | sed 's/\\//g' > $(SCAN_DIR)/fault/flop.txt
	awk -v flop="$$(cat $(SCAN_DIR)/fault/flop.txt)" \
	    '$$2 == flop || $$2 == "\\" flop {cut = 1} cut && sub(/\.SI\([^)]*\)/, ".SI(1'\''b0)") {cut = 0} {print}' \
	    $< > $(SCAN_DIR)/fault/place.v
	! cmp -s $< $(SCAN_DIR)/fault/place.v
	if $(PYTHON) scripts/scan_shift.py --out $(SCAN_DIR)/fault $(SCAN_DIR)/fault/place.v $(PLACE_DIR)/scan_chains.txt \
	    > $(SCAN_DIR)/fault/result.txt 2>&1; then \
	    cat $(SCAN_DIR)/fault/result.txt; echo "the scan check passed a broken chain" >&2; exit 1; \
	fi
	cat $(SCAN_DIR)/fault/result.txt
	grep "^FAIL chain 5 .*measured length none" $(SCAN_DIR)/fault/result.txt
	grep -x "SCAN FAIL chains 5" $(SCAN_DIR)/fault/result.txt

# SIGN-OFF
# The command judges the final layout in both modes at SS and FF. The
# project's own scripts then cover scan shift, the reset simulation and the
# targets that the command does not measure. The leakage ECO is then built
# with its Vt check and judged against its own configuration, and the views
# are written and checked. Every one runs even when an earlier one fails.
SIGNOFF_OUT := $(BUILD)/signoff/bvh
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
SIGNOFF_ARGS ?=

.PHONY: signoff own-checks
# The level's sign-off starts first, beside the own checks and the ECO, which
# take three threads; the ECO's sign-off starts as soon as the ECO is built,
# and the views and their check follow it. Both sign-offs share the cores.
LEVEL_SIGNOFF_JOBS ?= 8
ECO_SIGNOFF_JOBS ?= 6
signoff: final
	status=0; \
	signoff run signoff/bvh.toml -j $(LEVEL_SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(BUILD)/signoff_bvh.log 2>&1 & \
	level=$$!; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco NUM_THREADS=3 || status=1; \
	signoff run signoff/bvh_eco.toml -j $(ECO_SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(BUILD)/signoff_bvh_eco.log 2>&1 & \
	eco=$$!; \
	$(MAKE) check-views || status=1; \
	wait $$level || status=1; \
	tail -60 $(BUILD)/signoff_bvh.log; \
	wait $$eco || status=1; \
	tail -60 $(BUILD)/signoff_bvh_eco.log; \
	exit $$status

own-checks: final
	status=0; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) xcheck || status=1; \
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DIR)/$(TOP).def $(CHECK_ARGS) || status=1; \
	$(PYTHON) scripts/check_vt.py --def $(FINAL_DIR)/$(TOP).def || status=1; \
	$(PYTHON) scripts/check_clock_arrival.py $(FINAL_DIR)/timing_summary.txt || status=1; \
	exit $$status

# The Vt check must fail on a copy of the placed DEF in which every LVT cell
# is turned to SLVT.
check-vt-fault: $(PLACE_DIR)/place.odb
	sed '/^ *- /s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(PLACE_DIR)/place.def > $(PLACE_DIR)/place_slvt.def
	if $(PYTHON) scripts/check_vt.py --def $(PLACE_DIR)/place_slvt.def > $(PLACE_DIR)/place_slvt.txt; then \
	    echo "the Vt check passed a design over the SLVT share" >&2; exit 1; \
	fi
	grep "VT FAIL: SLVT" $(PLACE_DIR)/place_slvt.txt
