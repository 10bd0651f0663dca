BUILD ?= build
NUM_THREADS ?= 4
PYTHON ?= python3
SDC ?= constraints/bvh.sdc

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(BUILD)/lib
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PDN_DIR := $(BUILD)/pdn
PLACE_DIR := $(BUILD)/place

OPENROAD := openroad -no_init -no_splash -exit
export FLOW_HOME NUM_THREADS
export FLOW_DIR := flow
export LIB_DIR

.PHONY: synth floorplan pdn place check-floorplan check-floorplan-fault ci FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/synth.v
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
pdn: $(PDN_DIR)/pdn.odb
place: $(PLACE_DIR)/place.odb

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
	$(call stamp,$(PLACE_DIR)/mode.txt flow/place.tcl flow/libraries.tcl flow/scan_stitch.tcl flow/layout_image.py $(SDC) $<)

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha256
	STAGE_DIR=$(PLACE_DIR) DATABASE=$(PDN_DIR)/pdn.odb SDC=$(SDC) \
	    $(OPENROAD) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@cat $(PLACE_DIR)/place_summary.txt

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

.PHONY: model xcheck xcheck-fault ci-function ci-flow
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

ci-function:
	signoff run signoff/bvh.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function

ci-flow:
	$(MAKE) PLACE_CI=1 place
	$(MAKE) PLACE_CI=1 check-floorplan check-floorplan-fault
	signoff run signoff/bvh.toml --early $(PLACE_DIR)/place.odb -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early

ci: model xcheck xcheck-fault ci-function ci-flow
