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

# Peak code ECO folders (rules at the end). ECO_START is release 1.1's build folder, which the ECO starts
# from; a sub-make that sets BUILD to the ECO's hand-off folder passes it on, or it would build release
# 1.1 again in that folder.
ECO_START ?= $(BUILD)
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_BUILD := $(ECO_DIR)/flow
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RUN = DESIGN_JSON=$(ECO_DESIGN) BUILD_DIR=$(ECO_BUILD) ECO_START_DIR=$(ECO_START) ECO_PATCH=$(ECO_BUILD)/peak_patch.tcl
# Builds were shown to repeat only at a fixed thread count, so the ECO's apply, route and repair stages
# run at the 12 threads of the build that release 1.2 was signed off on, and its last sweep at the 8 it ran at
PEAK_ROUTE_THREADS ?= 12
PEAK_SWEEP_THREADS ?= 8
ECO_LIBERTY = $(foreach vt,L R SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)) \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
BASE_SOURCES := $(RTL_FILES) model/bic_model.sv tb/francolin_bic_tb.sv
COMMON := flow/platform.tcl flow/common.tcl
SDC := constraints/francolin_bic_func.sdc constraints/francolin_bic_shift.sdc constraints/francolin_bic_common.sdc
OPENROAD_RUN = $(OPENROAD) -no_splash -exit

.PHONY: synth floorplan power global place cts groute route finish eco final gds views ci-flow check-floorplan test-floorplan-check clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
power: $(BUILD)/3_power.odb
global: $(BUILD)/4_global.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_groute.odb
route: $(BUILD)/7_route.odb
finish: $(BUILD)/8_finish.odb
eco: $(BUILD)/9_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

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

# Stages after placement read both corners and share the stage reports
LATE := $(COMMON) flow/corners.tcl flow/pins.tcl

$(STAMPS)/cts.hash: $(BUILD)/5_place.odb flow/6_cts.tcl flow/6_cts_repair.tcl flow/clock_align.tcl $(LATE) $(SDC) FORCE
	$(call content_stamp,$(OPENROAD) -version)

$(STAMPS)/groute.hash: $(BUILD)/6_cts.odb flow/7_groute.tcl $(LATE) $(SDC) FORCE
	$(call content_stamp,$(OPENROAD) -version)

$(STAMPS)/route.hash: $(BUILD)/7_groute.odb $(BUILD)/7_groute.guide flow/7_route.tcl $(LATE) $(SDC) FORCE
	$(call content_stamp,$(OPENROAD) -version)

$(STAMPS)/finish.hash: $(BUILD)/7_route.odb flow/8_finish.tcl flow/8_timing.tcl $(LATE) $(SDC) FORCE
	$(call content_stamp,$(OPENROAD) -version)

$(STAMPS)/eco.hash: $(BUILD)/8_finish.odb $(BUILD)/8_finish_slow.spef $(BUILD)/8_finish_fast.spef flow/9_eco_route.tcl flow/9_eco.tcl $(LATE) $(SDC) FORCE
	$(call content_stamp,$(OPENROAD) -version)

# The final database comes from the ECO; ECO=0 takes it from routing instead
ECO ?= 1
FINAL_SOURCE := $(if $(filter 0,$(ECO)),7_route,9_eco)

$(STAMPS)/final.hash: $(BUILD)/$(FINAL_SOURCE).odb flow/8_finish.tcl flow/8_timing.tcl $(LATE) $(SDC) FORCE
	$(call content_stamp,$(OPENROAD) -version)

$(STAMPS)/gds.hash: $(BUILD)/final.def $(BUILD)/klayout.lyt FORCE
	$(call content_stamp,$(KLAYOUT) -v)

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

$(BUILD)/6_cts.odb: $(STAMPS)/cts.hash
	$(OPENROAD_RUN) flow/6_cts.tcl > $(BUILD)/6_cts.log 2>&1 || { tail -20 $(BUILD)/6_cts.log; exit 1; }
	$(OPENROAD_RUN) flow/6_cts_repair.tcl >> $(BUILD)/6_cts.log 2>&1 || { tail -20 $(BUILD)/6_cts.log; exit 1; }
	@grep -h '^CTS' $(BUILD)/6_cts.log

$(BUILD)/7_groute.odb $(BUILD)/7_groute.guide &: $(STAMPS)/groute.hash
	$(OPENROAD_RUN) flow/7_groute.tcl > $(BUILD)/7_groute.log 2>&1 || { tail -20 $(BUILD)/7_groute.log; exit 1; }
	@grep -h '^GLOBAL_ROUTE\|^ROUTE' $(BUILD)/7_groute.log

$(BUILD)/7_route.odb: $(STAMPS)/route.hash
	$(OPENROAD_RUN) flow/7_route.tcl > $(BUILD)/7_route.log 2>&1 || { tail -20 $(BUILD)/7_route.log; exit 1; }
	@grep -h '^ROUTE' $(BUILD)/7_route.log

# Time a finished database one corner a session, setup at the slow corner and hold at the fast one
define finish_timing
	FINISH_TARGET=$(1) REPORT_CORNER=slow $(OPENROAD_RUN) flow/8_timing.tcl > $(BUILD)/$(1)_timing_slow.log 2>&1 || { tail -20 $(BUILD)/$(1)_timing_slow.log; exit 1; }
	FINISH_TARGET=$(1) REPORT_CORNER=fast $(OPENROAD_RUN) flow/8_timing.tcl > $(BUILD)/$(1)_timing_fast.log 2>&1 || { tail -20 $(BUILD)/$(1)_timing_fast.log; exit 1; }
	@grep -h '^FINISH' $(BUILD)/$(1).log $(BUILD)/$(1)_timing_slow.log $(BUILD)/$(1)_timing_fast.log
endef

$(BUILD)/8_finish.odb $(BUILD)/8_finish_slow.spef $(BUILD)/8_finish_fast.spef &: $(STAMPS)/finish.hash
	FINISH_SOURCE=7_route FINISH_TARGET=8_finish $(OPENROAD_RUN) flow/8_finish.tcl > $(BUILD)/8_finish.log 2>&1 || { tail -20 $(BUILD)/8_finish.log; exit 1; }
	$(call finish_timing,8_finish)

# The routing repair gets a wall-clock budget in minutes, and 0 skips it. When it runs out or the
# repair fails, the flavor swaps start from the finish database instead, and the log says why. It is
# off by default, since on this block its detailed route had not finished after 65 minutes.
ECO_ROUTE_MINUTES ?= 0
export ECO_ROUTE_MINUTES

$(BUILD)/9_eco.odb: $(STAMPS)/eco.hash
	@rm -f $(BUILD)/9_eco_routed.odb
	@status=0; \
	if [ "$(ECO_ROUTE_MINUTES)" = 0 ]; then \
	  echo "ECO: routing repair skipped, since ECO_ROUTE_MINUTES is 0" > $(BUILD)/9_eco_route.log; \
	else \
	  timeout -k 60 $(ECO_ROUTE_MINUTES)m $(OPENROAD_RUN) flow/9_eco_route.tcl > $(BUILD)/9_eco_route.log 2>&1 || status=$$?; \
	fi; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	  echo "ECO: routing repair stopped at its budget of $(ECO_ROUTE_MINUTES) min" >> $(BUILD)/9_eco_route.log; \
	elif [ $$status -ne 0 ]; then \
	  echo "ECO: routing repair failed with status $$status: $$(grep -h 'FLOW FAIL\|ERROR' $(BUILD)/9_eco_route.log | tail -1)" >> $(BUILD)/9_eco_route.log; \
	fi
	$(OPENROAD_RUN) flow/9_eco.tcl > $(BUILD)/9_eco.log 2>&1 || { tail -20 $(BUILD)/9_eco.log; exit 1; }
	@grep -h '^ECO' $(BUILD)/9_eco_route.log $(BUILD)/9_eco.log

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef &: $(STAMPS)/final.hash
	FINISH_SOURCE=$(FINAL_SOURCE) FINISH_TARGET=final $(OPENROAD_RUN) flow/8_finish.tcl > $(BUILD)/final.log 2>&1 || { tail -20 $(BUILD)/final.log; exit 1; }
	$(call finish_timing,final)

# Stream the GDS with the platform's layer map. The LEF paths in the technology file count from
# the DEF's folder, so it is written beside the DEF, and the SRAMs, which have no layout, stay empty.
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TOP := $(shell jq -r .top $(DESIGN) 2>/dev/null)
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD)

$(BUILD)/final.gds: $(STAMPS)/gds.hash
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/final_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/final_gds.log; exit 1; }
	@grep -h 'ERROR\|WARN' $(BUILD)/final_gds.log || true

# Hand-off views of the final database. FINAL names another build's folder to take it from, which
# make then reads as it stands, without rebuilding it.
FINAL ?= $(BUILD)
VIEWS := $(BUILD)/views
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEW_RUN = FINAL_DIR=$(FINAL) $(OPENROAD_RUN)

$(VIEWS)/$(TOP).lef: $(FINAL)/final.odb flow/view_abstract.tcl $(LATE)
	@mkdir -p $(VIEWS)
	$(VIEW_RUN) flow/view_abstract.tcl > $(BUILD)/views_abstract.log 2>&1 || { tail -20 $(BUILD)/views_abstract.log; exit 1; }
	@grep -h '^VIEWS' $(BUILD)/views_abstract.log

# Each Liberty view comes from a session with its own corner alone. The session writes the model, which
# has no derates, and the port figures with and without them, from which the sign-off derates are put in.
$(VIEWS)/$(TOP)_%.lib: $(FINAL)/final.odb $(FINAL)/final_%.spef flow/view_liberty.tcl scripts/view_derates.py $(LATE) $(SDC)
	@mkdir -p $(VIEWS)
	@rm -f $@
	VIEW_CORNER=$* $(VIEW_RUN) flow/view_liberty.tcl > $(BUILD)/views_$*.log 2>&1 || { tail -20 $(BUILD)/views_$*.log; exit 1; }
	python3 scripts/view_derates.py $* $(BUILD)/views_$*_model.lib $(BUILD)/views_$*_figures.tsv $@ >> $(BUILD)/views_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/views_$*.log; exit 1; }
	@grep -h '^VIEWS' $(BUILD)/views_$*.log

$(VIEWS)/$(TOP)_%.sdc: $(FINAL)/final.odb $(FINAL)/final_slow.spef $(FINAL)/final_fast.spef flow/view_sdc.tcl $(LATE) $(SDC)
	@mkdir -p $(VIEWS)
	VIEW_MODE=$* $(VIEW_RUN) flow/view_sdc.tcl > $(BUILD)/views_$*.log 2>&1 || { tail -20 $(BUILD)/views_$*.log; exit 1; }
	@grep -h '^VIEWS' $(BUILD)/views_$*.log

$(VIEWS)/$(TOP)_%.spef: $(FINAL)/final_%.spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).v: $(FINAL)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).gds: $(FINAL)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

VIEW_FILES := $(addprefix $(VIEWS)/$(TOP), .lef _slow.lib _fast.lib _func.sdc _shift.sdc .v .gds _slow.spef _fast.spef)

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# Hold the abstract to its pin sides and layers and to the L, and give the port timing of both Liberty views
.PHONY: check-lef port-timing commit-views
check-lef: $(VIEWS)/$(TOP).lef
	python3 scripts/check_lef.py $< $(TECH_LEF)

port-timing: $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib
	python3 scripts/port_timing.py $^

# Commit the abstract and the Liberty views, which sign-off compares with the rebuilt ones, and the pin and
# strap tables that the integration notes take from the abstract
commit-views: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib
	@mkdir -p views
	cp $^ views/
	python3 scripts/pin_table.py views/$(TOP).lef > doc/integration_pins.inc
	python3 scripts/pin_table.py --supplies views/$(TOP).lef > doc/integration_straps.inc
	@git status --short views doc/integration_pins.inc doc/integration_straps.inc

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

.PHONY: bench early ci signoff

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench

early: $(BUILD)/4_global.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/4_global.odb --out build/signoff-early

# Every landing: lock, bench, coverage and mutants; the flow through global placement with its
# checks; the early sign-off on the placed database; the floorplan check on a bad input
ci: bench ci-flow early test-floorplan-check

# The project's own checks: four-state reset simulation, multiplier operands on
# invalid cycles, clock gating and SLVT shares on the placed or final database,
# and each check on its bad input
.PHONY: own-checks test-own-checks
CHECK_DB ?= $(BUILD)/5_place.odb

own-checks: xprop operands gating stress-port status-clear

.PHONY: xprop operands gating clock-report
# The stress port after 5955c36 against the FIFO as frozen, by proof and co-simulation
.PHONY: stress-port
stress-port:
	scripts/stress_port_equiv.sh

# The ERROR clear of 5a5b5b0 and the ERROR writes that bic_ahb takes, by proof across both clock domains
.PHONY: status-clear
status-clear:
	scripts/status_clear_check.sh

xprop:
	scripts/xprop_reset.sh

operands:
	scripts/operand_check.sh

gating:
	CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) scripts/gating_vt.tcl

# Logic depth from every input port to its first registers and clock-gate enables, and what drives
# every output port, on the synthesized netlist
.PHONY: port-depth
port-depth: $(BUILD)/1_synth.v
	CHECK_NETLIST=$(BUILD)/1_synth.v $(OPENROAD_RUN) scripts/port_depth.tcl

# Gate-level checks of a laid-out database: a pattern through every scan chain, and idle and
# partial-load power against full load from the bench's runs on the netlist with its parasitics
.PHONY: scan-shift power-ratios
CHECK_SPEF ?= $(BUILD)/final_slow.spef

scan-shift:
	CHECK_DB=$(CHECK_DB) scripts/scan_shift.sh

power-ratios:
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) scripts/power_ratios.sh

# Clock tree cells of a laid-out database with no flop, latch, macro or output port below them
.PHONY: dead-tree
dead-tree:
	CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) scripts/dead_tree_buffers.tcl

# Clock tree figures and the clock-path slew limit of the final layout, one mode and corner a
# session; typical takes the slow parasitics, since ASAP7 has one set of extraction rules
CLOCK_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast typical,clock-report-$(mode)-$(corner)))
.PHONY: $(CLOCK_RUNS)

clock-report: $(CLOCK_RUNS)

# CLOCK_DIR names another build's folder, whose final database make then reads as it stands
CLOCK_DIR ?= $(BUILD)

$(CLOCK_RUNS): clock-report-%: $(CLOCK_DIR)/final.odb $(CLOCK_DIR)/final_slow.spef $(CLOCK_DIR)/final_fast.spef
	CHECK_DB=$(CLOCK_DIR)/final.odb CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	  CHECK_SPEF=$(CLOCK_DIR)/final_$(subst typical,slow,$(word 2,$(subst -, ,$*))).spef $(OPENROAD_RUN) scripts/clock_report.tcl

# Write the tables of the integration notes from the last make signoff, its clock report and the committed views
CLOCK_LOG ?= build/signoff-logs/clock-report.log
SCAN_LOG ?= build/signoff-logs/own-checks.log

.PHONY: integration-tables hand-off
integration-tables:
	@test -n "$(RUN_NAME)" -a -n "$(RUN_COMMIT)" || { echo "integration-tables: give RUN_NAME and RUN_COMMIT"; exit 1; }
	python3 scripts/integration_tables.py --signoff $(SIGNOFF_REPORT) --clock-log $(CLOCK_LOG) --scan-log $(SCAN_LOG) \
	  --slow views/$(TOP)_slow.lib --fast views/$(TOP)_fast.lib --run "$(RUN_NAME)" --commit $(RUN_COMMIT) --out doc

# After make signoff: the views, their checks, the committed views and the tables and records that come from
# them, each step run even when another fails
hand-off:
	@test -n "$(RUN_NAME)" -a -n "$(RUN_COMMIT)" || { echo "hand-off: give RUN_NAME and RUN_COMMIT"; exit 1; }
	@failed=""; \
	$(MAKE) views || failed="$$failed views"; \
	$(MAKE) commit-views || failed="$$failed commit-views"; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only rebuilt --out build/signoff-rebuilt | grep -E '^(PASS|FAIL|SIGNOFF)' || failed="$$failed rebuilt"; \
	$(MAKE) check-lef || failed="$$failed check-lef"; \
	$(MAKE) port-timing || failed="$$failed port-timing"; \
	$(MAKE) integration-tables || failed="$$failed integration-tables"; \
	$(MAKE) power-ratios CHECK_DB=$(FINAL)/final.odb CHECK_SPEF=$(FINAL)/final_slow.spef || failed="$$failed power-ratios"; \
	$(MAKE) power-report || failed="$$failed power-report"; \
	git status --short views doc runs; \
	if [ -n "$$failed" ]; then echo "HAND-OFF FAIL:$$failed"; exit 1; fi; \
	echo "HAND-OFF PASS"

# Write the run record of the last power-ratios run, naming the run and the commit that built its database
RUN_NAME ?=
RUN_COMMIT ?=
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json

.PHONY: power-report
power-report:
	@test -n "$(RUN_NAME)" -a -n "$(RUN_COMMIT)" || { echo "power-report: give RUN_NAME and RUN_COMMIT"; exit 1; }
	python3 scripts/power_report.py --checks build/checks/power --run "$(RUN_NAME)" --commit $(RUN_COMMIT) \
	  --signoff $(SIGNOFF_REPORT) > build/power_ratios.rst
	cp build/power_ratios.rst runs/power_ratios.rst

test-own-checks:
	ECO_LIBERTY="$(ECO_LIBERTY)" scripts/test_checks.sh

# Every stage from a clean checkout through the ECO and the GDS, then the whole sign-off and the own
# checks side by side; every check runs even when another fails, and the target fails at the end if any did
SIGNOFF_LOGS := build/signoff-logs

# RECORD=1 writes the run's figures into runs/signoff.csv; without it sign-off compares them with the committed file
RECORD ?=

# The peak code ECO's own checks run on its final database and its patched sources, each in a folder of its own
PEAK_CONFIG := signoff/francolin_bic_peak.toml
# Absolute, since the formal checks run sby from inside their folder and write its logs there
ECO_CHECKS := $(CURDIR)/$(ECO_DIR)/checks
PEAK_CHECK_VARS = DESIGN=$(ECO_DESIGN) CHECK_DB=$(ECO_BUILD)/final.odb CHECK_SPEF=$(ECO_BUILD)/final_slow.spef \
  RTL_DIR=$(ECO_SRC)/rtl XPROP_DIR=$(ECO_CHECKS)/xprop OPERAND_DIR=$(ECO_CHECKS)/operands SCAN_DIR=$(ECO_CHECKS)/scan \
  POWER_DIR=$(ECO_CHECKS)/power STATUS_CLEAR_DIR=$(ECO_CHECKS)/status_clear STRESS_PORT_DIR=$(ECO_CHECKS)/stress_port

.PHONY: peak-own-checks peak-clock-report peak-mutants
peak-own-checks:
	@failed=""; \
	$(MAKE) -k own-checks scan-shift power-ratios dead-tree $(PEAK_CHECK_VARS) || failed="$$failed own-checks"; \
	$(MAKE) -k check-lef port-timing BUILD=$(ECO_HAND_OFF) FINAL=$(ECO_BUILD) DESIGN=$(ECO_DESIGN) ECO_START=$(ECO_START) || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "PEAK CHECKS FAIL:$$failed"; exit 1; fi

# The clock report reads only the database. DESIGN stays release 1.1's: the ECO's final database rests on
# release 1.1's stages, and with the ECO's design those would see their inputs changed and build again.
peak-clock-report:
	$(MAKE) -k clock-report CLOCK_DIR=$(ECO_BUILD) ECO_START=$(ECO_START)

peak-mutants: $(ECO_DESIGN)
	scripts/peak_mutants.sh

signoff: $(BUILD)/final.gds $(BUILD)/final.odb $(BUILD)/1_synth.v views $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.odb peak-views
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	echo "SIGNOFF: signoff runs started, logs in $(SIGNOFF_LOGS)/signoff.log and $(SIGNOFF_LOGS)/signoff-peak.log"; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(if $(filter 1,$(RECORD)),--record) --out build/signoff/$(TOP) > $(SIGNOFF_LOGS)/signoff.log 2>&1 & signoff_job=$$!; \
	$(SIGNOFF) run $(PEAK_CONFIG) $(if $(filter 1,$(RECORD)),--record) --out build/signoff/$(TOP)_peak > $(SIGNOFF_LOGS)/signoff-peak.log 2>&1 & peak_job=$$!; \
	echo "SIGNOFF: own checks, clock reports and checks on bad inputs, logs in $(SIGNOFF_LOGS)"; \
	$(MAKE) -k own-checks scan-shift power-ratios dead-tree check-lef port-timing CHECK_DB=$(BUILD)/final.odb > $(SIGNOFF_LOGS)/own-checks.log 2>&1 || failed="$$failed own-checks"; \
	$(MAKE) peak-own-checks > $(SIGNOFF_LOGS)/own-checks-peak.log 2>&1 || failed="$$failed own-checks-peak"; \
	$(MAKE) -k clock-report > $(SIGNOFF_LOGS)/clock-report.log 2>&1 || failed="$$failed clock-report"; \
	$(MAKE) peak-clock-report > $(SIGNOFF_LOGS)/clock-report-peak.log 2>&1 || failed="$$failed clock-report-peak"; \
	$(MAKE) peak-mutants > $(SIGNOFF_LOGS)/peak-mutants.log 2>&1 || failed="$$failed peak-mutants"; \
	$(MAKE) test-own-checks > $(SIGNOFF_LOGS)/test-own-checks.log 2>&1 || failed="$$failed test-own-checks"; \
	echo "SIGNOFF: own checks done, waiting for the signoff runs"; \
	wait $$signoff_job || failed="$$failed signoff"; \
	wait $$peak_job || failed="$$failed signoff-peak"; \
	grep -h -E '^(PASS|FAIL|ERROR|PENDING|SIGNOFF)' $(SIGNOFF_LOGS)/signoff.log $(SIGNOFF_LOGS)/signoff-peak.log; \
	grep -h -E '(FAIL|PASS)' $(SIGNOFF_LOGS)/own-checks.log $(SIGNOFF_LOGS)/own-checks-peak.log $(SIGNOFF_LOGS)/clock-report.log \
	  $(SIGNOFF_LOGS)/clock-report-peak.log $(SIGNOFF_LOGS)/peak-mutants.log $(SIGNOFF_LOGS)/test-own-checks.log; \
	if [ -n "$$failed" ]; then echo "SIGNOFF TARGET FAIL:$$failed (logs in $(SIGNOFF_LOGS))"; exit 1; fi; \
	echo "SIGNOFF TARGET PASS"

# Picture of a database for the run records, without the supply grid
.PHONY: picture
PICTURE ?= build/layout.png
picture:
	CHECK_DB=$(CHECK_DB) PICTURE=$(PICTURE) $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl

# Peak code ECO on release 1.1's final database. The patches in eco/ are applied to a copy of the
# sources in build/eco/src, and every ECO step saves its database in build/eco/flow.

.PHONY: peak-src peak-synth peak-patch peak-apply peak-route peak-swap peak-final peak-gds peak-views peak

peak-src: $(ECO_DESIGN)
peak-synth: $(ECO_BUILD)/1_synth.v
peak-patch: $(ECO_BUILD)/peak_patch.tcl
peak-apply: $(ECO_BUILD)/peak_1_apply.odb
peak-route: $(ECO_BUILD)/peak_2_swept.odb
peak-swap: $(ECO_BUILD)/peak_3_swap.odb
peak-final: $(ECO_BUILD)/final.odb
peak-gds: $(ECO_BUILD)/final.gds

$(ECO_STAMPS)/src.hash: $(ECO_PATCHES) $(BASE_SOURCES) design.json FORCE
	$(call content_stamp,patch --version | head -1)

# Copy the sources, apply the patches and point the design's files at the copy, with the new bench run
$(ECO_DESIGN): $(ECO_STAMPS)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch_file || exit 1; done
	jq --arg src $(ECO_SRC)/ '.files |= map($$src + .) | .bench.files |= map($$src + .) | .model = $$src + .model | .bench.plusargs += ["+test=peak"]' \
	  design.json > $@.part
	mv $@.part $@

$(ECO_STAMPS)/synth.hash: $(ECO_DESIGN) flow/1_synth.tcl flow/abc_delay.script $(COMMON) FORCE
	$(call content_stamp,$(YOSYS) -V; cat $(ECO_SRC)/rtl/*.sv)

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth.hash
	DESIGN_JSON=$(ECO_DESIGN) BUILD_DIR=$(ECO_BUILD) $(YOSYS) -c flow/1_synth.tcl > $(ECO_BUILD)/1_synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/1_synth.log; exit 1; }
	@grep -h 'cells$$' $(ECO_BUILD)/1_synth_stat.txt | tail -1

$(ECO_STAMPS)/patch.hash: $(ECO_START)/final.v $(ECO_BUILD)/1_synth.v flow/eco_patch.py FORCE
	$(call content_stamp,python3 --version)

$(ECO_BUILD)/peak_patch.tcl: $(ECO_STAMPS)/patch.hash
	python3 flow/eco_patch.py --start $(ECO_START)/final.v --patched $(ECO_BUILD)/1_synth.v --liberty $(ECO_LIBERTY) \
	  --out $@ --report $(ECO_BUILD)/peak_patch.rpt > $(ECO_BUILD)/peak_patch.log 2>&1 || { tail -20 $(ECO_BUILD)/peak_patch.log; exit 1; }
	@tail -5 $(ECO_BUILD)/peak_patch.log

$(ECO_STAMPS)/apply.hash: $(ECO_START)/final.odb $(ECO_START)/final_slow.spef $(ECO_START)/final_fast.spef $(ECO_BUILD)/peak_patch.tcl \
  flow/peak_1_apply.tcl flow/spef_merge.py flow/scan.tcl $(LATE) $(SDC) FORCE
	$(call content_stamp,$(OPENROAD) -version)

$(ECO_BUILD)/peak_1_apply.odb: $(ECO_STAMPS)/apply.hash
	$(ECO_RUN) THREADS=$(PEAK_ROUTE_THREADS) $(OPENROAD_RUN) flow/peak_1_apply.tcl > $(ECO_BUILD)/peak_1_apply.log 2>&1 || { tail -20 $(ECO_BUILD)/peak_1_apply.log; exit 1; }
	@grep -h '^PEAK' $(ECO_BUILD)/peak_1_apply.log

$(ECO_STAMPS)/route.hash: $(ECO_BUILD)/peak_1_apply.odb flow/peak_2_scratch.py flow/peak_2_route.tcl flow/peak_2_merge.py \
  flow/peak_2_check.tcl $(COMMON) FORCE
	$(call content_stamp,$(OPENROAD) -version; cat $(ECO_BUILD)/peak_1_nets.txt $(ECO_BUILD)/peak_1_cells.txt)

# Route the changed nets in a scratch design where every kept net is special, then copy their wires back
$(ECO_BUILD)/peak_2_route.odb: $(ECO_STAMPS)/route.hash
	$(ECO_RUN) THREADS=$(PEAK_ROUTE_THREADS) $(OPENROAD) -python -no_splash -exit flow/peak_2_scratch.py > $(ECO_BUILD)/peak_2_scratch.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/peak_2_scratch.log; exit 1; }
	$(ECO_RUN) THREADS=$(PEAK_ROUTE_THREADS) $(OPENROAD_RUN) flow/peak_2_route.tcl > $(ECO_BUILD)/peak_2_route.log 2>&1 || { tail -20 $(ECO_BUILD)/peak_2_route.log; exit 1; }
	$(ECO_RUN) THREADS=$(PEAK_ROUTE_THREADS) $(OPENROAD) -python -no_splash -exit flow/peak_2_merge.py > $(ECO_BUILD)/peak_2_merge.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/peak_2_merge.log; exit 1; }
	$(ECO_RUN) THREADS=$(PEAK_ROUTE_THREADS) $(OPENROAD_RUN) flow/peak_2_check.tcl > $(ECO_BUILD)/peak_2_check.log 2>&1 || { tail -20 $(ECO_BUILD)/peak_2_check.log; exit 1; }
	@grep -h '^PEAK' $(ECO_BUILD)/peak_2_scratch.log $(ECO_BUILD)/peak_2_route.log $(ECO_BUILD)/peak_2_merge.log \
	  $(ECO_BUILD)/peak_2_check.log

# The repair rounds' neighbour distances in um, one word a round
PEAK_NEAR_UMS ?= 0.4 2.0


$(ECO_STAMPS)/repair.hash: $(ECO_BUILD)/peak_2_route.odb $(ECO_START)/final.odb flow/peak_2_repair.sh flow/peak_2_repair.py \
  flow/peak_2_count.py flow/peak_2_repair_route.tcl flow/peak_2_merge.py flow/peak_2_check.tcl $(COMMON) FORCE
	$(call content_stamp,$(OPENROAD) -version; echo $(PEAK_NEAR_UMS); cat $(ECO_BUILD)/peak_2_nets.txt $(ECO_BUILD)/peak_2_route_check_drc.rpt)

$(ECO_BUILD)/peak_2_repaired.odb: $(ECO_STAMPS)/repair.hash
	$(ECO_RUN) THREADS=$(PEAK_ROUTE_THREADS) OPENROAD=$(OPENROAD) NEAR_UMS="$(PEAK_NEAR_UMS)" flow/peak_2_repair.sh

# The last sweep: every net regular, the router stepped straight to its repair passes
$(ECO_STAMPS)/sweep.hash: $(ECO_BUILD)/peak_2_repaired.odb flow/peak_2_sweep.py flow/peak_2_sweep.tcl flow/peak_2_sweep_merge.tcl \
  flow/peak_2_check.tcl $(COMMON) FORCE
	$(call content_stamp,$(OPENROAD) -version)

$(ECO_BUILD)/peak_2_swept.odb: $(ECO_STAMPS)/sweep.hash
	$(ECO_RUN) THREADS=$(PEAK_SWEEP_THREADS) $(OPENROAD) -python -no_splash -exit flow/peak_2_sweep.py > $(ECO_BUILD)/peak_2_sweep_prep.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/peak_2_sweep_prep.log; exit 1; }
	$(ECO_RUN) THREADS=$(PEAK_SWEEP_THREADS) $(OPENROAD_RUN) flow/peak_2_sweep.tcl > $(ECO_BUILD)/peak_2_sweep.log 2>&1 || { tail -20 $(ECO_BUILD)/peak_2_sweep.log; exit 1; }
	$(ECO_RUN) THREADS=$(PEAK_SWEEP_THREADS) $(OPENROAD_RUN) flow/peak_2_sweep_merge.tcl > $(ECO_BUILD)/peak_2_sweep_merge.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/peak_2_sweep_merge.log; exit 1; }
	$(ECO_RUN) THREADS=$(PEAK_SWEEP_THREADS) CHECK_STAGE=peak_2_swept $(OPENROAD_RUN) flow/peak_2_check.tcl > $(ECO_BUILD)/peak_2_swept_check.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/peak_2_swept_check.log; exit 1; }
	@grep -h '^PEAK' $(ECO_BUILD)/peak_2_sweep_prep.log $(ECO_BUILD)/peak_2_sweep.log $(ECO_BUILD)/peak_2_sweep_merge.log \
	  $(ECO_BUILD)/peak_2_swept_check.log

$(ECO_STAMPS)/swap.hash: $(ECO_BUILD)/peak_2_swept.odb flow/peak_3_extract.tcl flow/peak_3_swap.tcl flow/peak_3_clock_slew.tcl flow/clock_align.tcl \
  $(LATE) $(SDC) FORCE
	$(call content_stamp,$(OPENROAD) -version)

$(ECO_BUILD)/peak_3_swap.odb: $(ECO_STAMPS)/swap.hash
	$(ECO_RUN) $(OPENROAD_RUN) flow/peak_3_extract.tcl > $(ECO_BUILD)/peak_3_extract.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/peak_3_extract.log; exit 1; }
	$(ECO_RUN) $(OPENROAD_RUN) flow/peak_3_swap.tcl > $(ECO_BUILD)/peak_3_swap.log 2>&1 || { tail -20 $(ECO_BUILD)/peak_3_swap.log; exit 1; }
	@grep -h '^PEAK' $(ECO_BUILD)/peak_3_swap.log

$(ECO_STAMPS)/final.hash: $(ECO_BUILD)/peak_3_swap.odb flow/8_finish.tcl flow/8_timing.tcl $(LATE) $(SDC) FORCE
	$(call content_stamp,$(OPENROAD) -version)

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final_slow.spef $(ECO_BUILD)/final_fast.spef &: $(ECO_STAMPS)/final.hash
	$(ECO_RUN) FINISH_SOURCE=peak_3_swap FINISH_TARGET=final $(OPENROAD_RUN) flow/8_finish.tcl > $(ECO_BUILD)/final.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/final.log; exit 1; }
	$(ECO_RUN) FINISH_TARGET=final REPORT_CORNER=slow $(OPENROAD_RUN) flow/8_timing.tcl > $(ECO_BUILD)/final_timing_slow.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/final_timing_slow.log; exit 1; }
	$(ECO_RUN) FINISH_TARGET=final REPORT_CORNER=fast $(OPENROAD_RUN) flow/8_timing.tcl > $(ECO_BUILD)/final_timing_fast.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/final_timing_fast.log; exit 1; }
	@grep -h '^FINISH' $(ECO_BUILD)/final.log $(ECO_BUILD)/final_timing_slow.log $(ECO_BUILD)/final_timing_fast.log

$(ECO_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO_BUILD)

$(ECO_STAMPS)/gds.hash: $(ECO_BUILD)/final.def $(ECO_BUILD)/klayout.lyt FORCE
	$(call content_stamp,$(KLAYOUT) -v)

$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/gds.hash
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(ECO_BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/final_gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/final_gds.log; exit 1; }
	@grep -h 'ERROR\|WARN' $(ECO_BUILD)/final_gds.log || true

# The ECO's hand-off views come from its final database, written by the rules above into a folder of their own
ECO_HAND_OFF := $(ECO_DIR)/hand-off
ECO_VIEWS := $(ECO_HAND_OFF)/views

peak-views: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.odb
	$(MAKE) views BUILD=$(ECO_HAND_OFF) FINAL=$(ECO_BUILD) DESIGN=$(ECO_DESIGN) ECO_START=$(ECO_START)

peak: peak-gds peak-views

# Commit the ECO's abstract and Liberty views, which its sign-off compares with the rebuilt ones
.PHONY: peak-commit-views
peak-commit-views: peak-views
	@mkdir -p views/peak
	cp $(ECO_VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP)_slow.lib $(ECO_VIEWS)/$(TOP)_fast.lib views/peak/
	@git status --short views/peak
