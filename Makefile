# francolin_bic build

DESIGN ?= design.json
BUILD ?= build/flow
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

YOSYS ?= yosys
OPENROAD ?= openroad

export DESIGN_JSON := $(DESIGN)
export BUILD_DIR := $(BUILD)
export THREADS
export FLOW_HOME
export TMPDIR := /tmp

RTL_FILES := $(shell jq -r '.files[]' $(DESIGN) 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
  $(warning $(DESIGN) lists no RTL files)
endif

STAMPS := $(BUILD)/stamps
COMMON := flow/platform.tcl flow/common.tcl
SDC := constraints/francolin_bic_func.sdc constraints/francolin_bic_shift.sdc constraints/francolin_bic_common.sdc
OPENROAD_RUN = $(OPENROAD) -no_splash -exit

.PHONY: synth floorplan power global place ci-flow check-floorplan test-floorplan-check clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
power: $(BUILD)/3_power.odb
global: $(BUILD)/4_global.odb
place: $(BUILD)/5_place.odb

# Redo a stage only when the content of its inputs changes: each stamp holds their hash and is
# rewritten only when that hash moves, so a rebuilt but equal input leaves later stages alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | cut -c1-64; $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

$(STAMPS)/synth.hash: $(DESIGN) $(RTL_FILES) flow/1_synth.tcl flow/abc_delay.script flow/1_synth_report.tcl $(COMMON) FORCE
	$(call content_stamp,$(YOSYS) -V)

$(STAMPS)/floorplan.hash: $(BUILD)/1_synth.v flow/2_floorplan.tcl flow/pins.tcl $(COMMON) $(SDC) FORCE
	$(call content_stamp,$(OPENROAD) -version)

$(STAMPS)/power.hash: $(BUILD)/2_floorplan.odb flow/3_power.tcl $(COMMON) FORCE
	$(call content_stamp,$(OPENROAD) -version)

$(STAMPS)/global.hash: $(BUILD)/3_power.odb $(BUILD)/1_synth_sync.txt flow/4_global.tcl flow/pins.tcl flow/scan.tcl $(COMMON) $(SDC) FORCE
	$(call content_stamp,$(OPENROAD) -version)

$(STAMPS)/place.hash: $(BUILD)/4_global.odb flow/5_place.tcl $(COMMON) $(SDC) FORCE
	$(call content_stamp,$(OPENROAD) -version)

$(BUILD)/1_synth.v $(BUILD)/1_synth_sync.txt &: $(STAMPS)/synth.hash
	$(YOSYS) -c flow/1_synth.tcl > $(BUILD)/1_synth.log 2>&1 || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	$(OPENROAD_RUN) flow/1_synth_report.tcl > $(BUILD)/1_synth_report.log 2>&1 || { tail -20 $(BUILD)/1_synth_report.log; exit 1; }
	@cat $(BUILD)/1_synth_cells.txt

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(OPENROAD_RUN) flow/2_floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }
	@grep -h '^OUTLINE\|^FLOORPLAN' $(BUILD)/2_floorplan.log

$(BUILD)/3_power.odb: $(STAMPS)/power.hash
	$(OPENROAD_RUN) flow/3_power.tcl > $(BUILD)/3_power.log 2>&1 || { tail -20 $(BUILD)/3_power.log; exit 1; }

$(BUILD)/4_global.odb: $(STAMPS)/global.hash
	$(OPENROAD_RUN) flow/4_global.tcl > $(BUILD)/4_global.log 2>&1 || { tail -20 $(BUILD)/4_global.log; exit 1; }
	@grep -h '^SCAN' $(BUILD)/4_global.log

$(BUILD)/5_place.odb: $(STAMPS)/place.hash
	$(OPENROAD_RUN) flow/5_place.tcl > $(BUILD)/5_place.log 2>&1 || { tail -20 $(BUILD)/5_place.log; exit 1; }
	@grep -h '^PLACE' $(BUILD)/5_place.log

# Flow checks for every landing, through global placement
ci-flow: $(BUILD)/4_global.odb
	CHECK_MODE=func CHECK_DB=$(BUILD)/4_global.odb $(OPENROAD_RUN) flow/check_design.tcl
	CHECK_MODE=shift CHECK_DB=$(BUILD)/4_global.odb $(OPENROAD_RUN) flow/check_design.tcl
	CHECK_DB=$(BUILD)/4_global.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/5_place.odb
	CHECK_DB=$(BUILD)/5_place.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Show that the floorplan check catches a damaged layout
test-floorplan-check: $(BUILD)/4_global.odb
	CHECK_DB=$(BUILD)/4_global.odb DAMAGED_DB=$(BUILD)/damaged.odb $(OPENROAD_RUN) tests/cases/damage_floorplan.tcl
	@if CHECK_DB=$(BUILD)/damaged.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(BUILD)/damaged_check.log 2>&1; then \
	  cat $(BUILD)/damaged_check.log; echo "floorplan check passed a damaged layout"; exit 1; \
	fi
	@grep FAIL $(BUILD)/damaged_check.log
	@echo "floorplan check caught the damaged layout"

clean-flow:
	rm -rf $(BUILD)

# Verification and sign-off
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/francolin_bic.toml

.PHONY: bench early ci

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-bench

early: $(BUILD)/4_global.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/4_global.odb --out build/signoff-early

# Every landing: lock, bench and mutants; the flow through global placement with its
# checks; the early sign-off on the placed database; the floorplan check on a bad input
ci: bench ci-flow early test-floorplan-check

# The project's own checks: four-state reset simulation, clock gating and SLVT
# shares on the placed or final database, and each check on its bad input
.PHONY: own-checks test-own-checks
CHECK_DB ?= $(BUILD)/5_place.odb

own-checks:
	scripts/xprop_reset.sh
	CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) scripts/gating_vt.tcl

test-own-checks:
	scripts/test_checks.sh
