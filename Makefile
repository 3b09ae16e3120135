SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN ?= design.json
OUT ?= build/gnateater
THREADS ?= 8

export FLOW_DESIGN := $(DESIGN)
export FLOW_OUT := $(OUT)
export TMPDIR := /tmp

OPENROAD := openroad -threads $(THREADS) -exit -no_init
YOSYS := yosys
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

.DELETE_ON_ERROR:
.PHONY: all synth floorplan macros pins pdn scan place check check-bad early picture clean FORCE
.PHONY: check-scan check-scan-bad scan-shift scan-shift-bad xcheck xcheck-bad cts groute droute eco reconnect final gds clock-report
.PHONY: views signoff timing-report picture-final correlate test

all: place

# TESTS
# The bench, mutants and coverage, the flow through placement, and the placed design's checks with
# their damaged-input runs.
test:
	bash tests/run.sh

# A given database (GIVEN_DB=1, OUT its folder) is only read: the views, reports and own scripts then
# run on it, and no stage is built. The ECO's targets use this.
COMMON := flow/kit.tcl flow/layer_rc.tcl flow/common.tcl flow/key
# A design can give the flow constraint files of its own (FLOW_SDC), which then enter its stage keys.
FLOW_SDC ?= constraints/clocks.sdc constraints/interfaces.sdc
export FLOW_SDC

# The folder of the mode constraints that the views, reports and power scripts read.
MODE_SDC ?= constraints
export MODE_SDC
CONSTRAINTS := $(FLOW_SDC) /opt/signoff/sdc.tcl

ifndef GIVEN_DB
# STAGE KEYS
# A stage is redone when the content of its inputs changes, never for a date. Each key holds the hash
# of a stage's own scripts and of the key before it.
# A derivative can give a stage a script of its own (SCRIPT_groute = flow/g16_groute.tcl), with the
# scripts that it sources (SOURCES_groute); every other stage runs the released one.
script = $(or $(SCRIPT_$(1)),flow/$(1).tcl) $(SOURCES_$(1))
KEY_synth := $(DESIGN) $(RTL) flow/kit.tcl flow/synth.tcl flow/abc_delay.script
KEY_floorplan := $(OUT)/synth.key $(COMMON) $(call script,floorplan)
KEY_macros := $(OUT)/floorplan.key $(COMMON) $(call script,macros)
KEY_pins := $(OUT)/macros.key $(COMMON) $(call script,pins)
KEY_pdn := $(OUT)/pins.key $(COMMON) $(call script,pdn)
KEY_scan := $(OUT)/pdn.key $(COMMON) $(CONSTRAINTS) $(call script,scan)
KEY_place := $(OUT)/scan.key $(COMMON) $(CONSTRAINTS) $(call script,place) flow/scan_stitch.tcl
KEY_cts := $(OUT)/place.key $(COMMON) $(CONSTRAINTS) $(call script,cts)
KEY_groute := $(OUT)/cts.key $(COMMON) $(CONSTRAINTS) $(call script,groute)
KEY_droute := $(OUT)/groute.key $(COMMON) $(CONSTRAINTS) $(call script,droute)
KEY_eco := $(OUT)/droute.key $(COMMON) $(CONSTRAINTS) $(call script,eco) flow/extraction.tcl flow/extract.tcl flow/reroute.tcl
KEY_reconnect := $(OUT)/eco.key $(COMMON) $(call script,reconnect) flow/extraction.tcl flow/extract.tcl flow/reroute.tcl
KEY_final := $(OUT)/reconnect.key $(COMMON) $(call script,final)

$(OUT)/%.key: FORCE | $(OUT)/reports $(OUT)/logs
	@flow/key $@ $(KEY_$*)

$(OUT)/floorplan.key: $(OUT)/synth.key
$(OUT)/macros.key: $(OUT)/floorplan.key
$(OUT)/pins.key: $(OUT)/macros.key
$(OUT)/pdn.key: $(OUT)/pins.key
$(OUT)/scan.key: $(OUT)/pdn.key
$(OUT)/place.key: $(OUT)/scan.key
$(OUT)/cts.key: $(OUT)/place.key
$(OUT)/groute.key: $(OUT)/cts.key
$(OUT)/droute.key: $(OUT)/groute.key
$(OUT)/eco.key: $(OUT)/droute.key
$(OUT)/reconnect.key: $(OUT)/eco.key
$(OUT)/final.key: $(OUT)/reconnect.key

$(OUT)/reports $(OUT)/logs:
	mkdir -p $@

# STAGES
$(OUT)/synth.v: $(OUT)/synth.key
	$(YOSYS) -c flow/synth.tcl > $(OUT)/logs/synth.log 2>&1 || (tail -20 $(OUT)/logs/synth.log; exit 1)

$(OUT)/floorplan.odb: $(OUT)/floorplan.key | $(OUT)/synth.v
$(OUT)/macros.odb: $(OUT)/macros.key | $(OUT)/floorplan.odb
$(OUT)/pins.odb: $(OUT)/pins.key | $(OUT)/macros.odb
$(OUT)/pdn.odb: $(OUT)/pdn.key | $(OUT)/pins.odb
$(OUT)/scan.odb: $(OUT)/scan.key | $(OUT)/pdn.odb
$(OUT)/place.odb: $(OUT)/place.key | $(OUT)/scan.odb
$(OUT)/cts.odb: $(OUT)/cts.key | $(OUT)/place.odb
$(OUT)/groute.odb: $(OUT)/groute.key | $(OUT)/cts.odb
$(OUT)/droute.odb: $(OUT)/droute.key | $(OUT)/groute.odb
$(OUT)/eco.odb: $(OUT)/eco.key | $(OUT)/droute.odb
$(OUT)/reconnect.odb: $(OUT)/reconnect.key | $(OUT)/eco.odb
$(OUT)/final.odb: $(OUT)/final.key | $(OUT)/reconnect.odb

$(OUT)/%.odb:
	$(OPENROAD) $(firstword $(call script,$*)) > $(OUT)/logs/$*.log 2>&1 || (tail -20 $(OUT)/logs/$*.log; exit 1)

synth: $(OUT)/synth.v
floorplan macros pins pdn scan place cts groute droute eco reconnect final: %: $(OUT)/%.odb
endif

# The final stage writes final.def beside final.odb; KLayout streams it with the kit's cell layouts.
# The GDS is a file target, so that the views, which need it, do not stream it again while a sign-off
# run reads it.
gds: $(OUT)/final.gds

$(OUT)/final.gds: $(OUT)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$(OUT)/final.def -rd gds=$(OUT)/final.gds > $(OUT)/logs/gds.log 2>&1

# HAND-OFF VIEWS
# GDS, netlists, abstract LEF, SPEF and Liberty at each corner, and the SDC of each mode, written from
# the final database one corner and one mode a session. The func session of a corner extracts its
# SPEF, which the later sessions of that corner read, and the timing models are written in sessions
# of their own. Each view is then read back in a fresh session, and the abstract held to its rules.
views: gds
	for corner in slow fast; do \
	  for mode in func shift capture mbist; do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl > $(OUT)/logs/views_$${mode}_$$corner.log 2>&1 \
	      || { tail -8 $(OUT)/logs/views_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	  for mode in func shift; do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_MODEL=1 $(OPENROAD) flow/views.tcl \
	      > $(OUT)/logs/views_model_$${mode}_$$corner.log 2>&1 || { tail -8 $(OUT)/logs/views_model_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cp $(OUT)/final.gds $(OUT)/views/gnateater.gds
	for corner in slow fast; do \
	  for view in netlist:func netlist:shift netlist:capture netlist:mbist abstract:func abstract:shift; do \
	    log=$(OUT)/logs/views_check_$${view/:/_}_$$corner.log; \
	    VIEW_CORNER=$$corner VIEW_CHECK=$${view%:*} VIEW_MODE=$${view#*:} $(OPENROAD) flow/views_check.tcl > $$log 2>&1 \
	      || { tail -8 $$log; exit 1; }; \
	    grep -A1 --no-group-separator "^read back\|^arrival" $$log; \
	  done; \
	done
	$(OPENROAD) flow/check_abstract.tcl > $(OUT)/reports/check_abstract.txt 2>&1 || { cat $(OUT)/reports/check_abstract.txt; exit 1; }
	@grep "^PASS\|^FAIL" $(OUT)/reports/check_abstract.txt

# WIRE CORRELATION
# Fits the estimates' layer and via values to a sign-off run's extraction of its final database, and
# writes them to flow/layer_rc.tcl. CORRELATE_NAME names the run in the file.
CORRELATE_RUN ?= build/signoff/gnateater
CORRELATE_NAME ?= $(notdir $(CORRELATE_RUN))
correlate:
	CORRELATE_ODB=$(CORRELATE_RUN)/layout/final.odb CORRELATE_SPEF=$(CORRELATE_RUN)/parasitics/typ_1p20V_25C.spef \
	  CORRELATE_OUT=flow/layer_rc.tcl CORRELATE_RUN=$(CORRELATE_NAME) openroad -python -exit flow/correlate.py

# SIGN-OFF
# The whole rebuild from a clean checkout, the command and the project's own scripts, for the released
# design, for the ECO of release 1.1, for the 16-group derivative of release 2.0 and for releases 1.0.2
# and 1.1.1. Two designs build at a time, each at its own thread count (G16_THREADS is 7, the others 8),
# so the 15 cores are shared. Three at a time ran out of memory: a detailed route stage reaches 17 to
# 19 GB after its antenna rounds, and with three of them on 48 GB the kernel killed one (run v111_b). Once the
# released final database stands, its checks and the ECO's stage and checks run side by side, each
# sign-off run with its own folder. Every stage keeps its own thread count, so the databases are the
# same as in a serial run. The clock figures are read on the final database.
# Each configuration's sign-off run starts once its GDS stands, beside the views and own scripts.
.PHONY: signoff-release release-checks release-own
signoff:
	$(MAKE) -j2 signoff-release eco1-signoff g16-signoff v102-signoff v111-signoff v111-saturation

signoff-release: gds
	$(MAKE) -j2 release-checks release-own

release-checks: gds
	signoff run signoff/gnateater.toml

release-own: views
	$(MAKE) clock-report CLOCK_STAGE=final
	$(MAKE) check-scan scan-shift xcheck SCAN_STAGE=final
	$(MAKE) power POWER_STAGE=final

# MODE TIMING
# Setup and hold of each mode at each corner, one session each, as sign-off reads them.
REPORT_STAGE ?= cts
timing-report: $(OUT)/$(REPORT_STAGE).odb
	for mode in func shift capture mbist; do \
	  for corner in slow fast; do \
	    REPORT_STAGE=$(REPORT_STAGE) REPORT_MODE=$$mode REPORT_CORNER=$$corner openroad -threads 2 -exit -no_init \
	      flow/mode_report.tcl > $(OUT)/logs/timing_$(REPORT_STAGE)_$${mode}_$$corner.log 2>&1 & \
	  done; \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	grep -h "^stage\|_wns_ns" $(OUT)/reports/timing_$(REPORT_STAGE)_*_*.txt; exit $$failed

# CLOCK TREE FIGURES
# Insertion delay and skew over every clk sink, one corner a session.
CLOCK_STAGE ?= cts
clock-report: $(OUT)/$(CLOCK_STAGE).odb
	failed=0; \
	for corner in slow fast; do \
	  CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner $(OPENROAD) flow/clock_report.tcl \
	    > $(OUT)/logs/clock_$(CLOCK_STAGE)_$$corner.log 2>&1 || { tail -8 $(OUT)/logs/clock_$(CLOCK_STAGE)_$$corner.log; failed=1; }; \
	done; \
	exit $$failed

# CHECKS
check: $(OUT)/place.odb
	$(OPENROAD) flow/check_floorplan.tcl > $(OUT)/reports/check_floorplan.txt 2>&1 \
	  || { cat $(OUT)/reports/check_floorplan.txt; exit 1; }
	@grep "^PASS\|^FAIL" $(OUT)/reports/check_floorplan.txt

# The check must fail on a damaged copy, once for each kind of damage.
check-bad: $(OUT)/place.odb
	$(OPENROAD) tests/cases/bad_floorplan.tcl > $(OUT)/logs/bad_floorplan.log 2>&1
	! CHECK_ODB=$(OUT)/bad_place.odb $(OPENROAD) flow/check_floorplan.tcl > $(OUT)/reports/check_bad.txt 2>&1
	for check in macro_orientation macro_pin_cells pin_sides scan_chains supply_taps; do \
	  grep -q "^FAIL $$check" $(OUT)/reports/check_bad.txt || { echo "damage not found by $$check"; exit 1; }; \
	done
	@echo "check-bad: the floorplan check failed on every damage"

# SCAN AND FOUR-STATE SIMULATIONS
# The chains are measured and flushed on the placed database in CI, and on the final one for sign-off.
SCAN_STAGE ?= place
check-scan: $(OUT)/$(SCAN_STAGE).odb
	SCAN_DB=$(OUT)/$(SCAN_STAGE).odb $(OPENROAD) flow/check_scan.tcl > $(OUT)/reports/check_scan_$(SCAN_STAGE).txt 2>&1 \
	  || { cat $(OUT)/reports/check_scan_$(SCAN_STAGE).txt; exit 1; }
	@grep -v "^\[\|^OpenROAD\|^Features\|licens" $(OUT)/reports/check_scan_$(SCAN_STAGE).txt

check-scan-bad: $(OUT)/place.odb
	tests/scan_check/bad.sh $(OUT)/place.odb $(OUT)/reports/scan_chains.txt $(OUT)/scan_check_bad

scan-shift: $(OUT)/$(SCAN_STAGE).odb
	tests/scan_shift/run.sh $(OUT)/$(SCAN_STAGE).odb $(OUT)/reports/scan_chains.txt $(OUT)/scan_shift_$(SCAN_STAGE)

scan-shift-bad: $(OUT)/place.odb
	tests/scan_shift/bad.sh $(OUT)/place.odb $(OUT)/reports/scan_chains.txt $(OUT)/scan_shift_bad

xcheck: $(OUT)/synth.v $(OUT)/$(SCAN_STAGE).odb
	tests/xcheck/run.sh $(OUT)/synth.v $(OUT)/xcheck_synth
	NETLIST_DB=$(OUT)/$(SCAN_STAGE).odb NETLIST=$(OUT)/netlist_$(SCAN_STAGE).v $(OPENROAD) tests/netlist.tcl \
	  > $(OUT)/logs/netlist_$(SCAN_STAGE).log 2>&1
	tests/xcheck/run.sh $(OUT)/netlist_$(SCAN_STAGE).v $(OUT)/xcheck_$(SCAN_STAGE)

xcheck-bad: $(OUT)/synth.v
	tests/xcheck/bad.sh $(OUT)/synth.v $(OUT)/xcheck_bad

early: $(OUT)/place.odb
	signoff run signoff/gnateater.toml --early $(OUT)/place.odb

# POWER
# Traffic power beside BIST power on one database, from gate-level runs of the bench.
.PHONY: power power-bad
POWER_STAGE ?= final
POWER_DB ?= $(OUT)/$(POWER_STAGE).odb
POWER_FOLDER ?= build/power/$(POWER_STAGE)
power: $(POWER_DB)
	tests/power/run.sh $(POWER_DB) $(POWER_FOLDER)

power-bad: $(POWER_DB)
	tests/power/bad.sh $(POWER_DB) build/power/bad

# PICTURE
picture: $(OUT)/place.odb
	$(OPENROAD) flow/write_def.tcl > $(OUT)/logs/write_def.log 2>&1
	klayout -zz -r flow/picture.py -rd def=$(OUT)/place.def -rd png=$(OUT)/place.png > $(OUT)/logs/picture.log 2>&1

picture-final: $(OUT)/final.odb
	klayout -zz -r flow/picture_final.py -rd def=$(OUT)/final.def -rd png=$(OUT)/final.png > $(OUT)/logs/picture_final.log 2>&1

# PATH EXCERPTS
# The worst extracted setup and hold path of each mode in a sign-off run's reports, whole with its clock
# paths, for the run records.
PATHS_RUN ?= build/signoff/gnateater
PATHS_NAME ?= $(notdir $(PATHS_RUN))
.PHONY: path-excerpts
path-excerpts:
	python3 flow/path_excerpts.py $(PATHS_RUN) $(PATHS_NAME) > runs/.paths_$(PATHS_NAME).txt || { rm -f runs/.paths_$(PATHS_NAME).txt; exit 1; }
	mv runs/.paths_$(PATHS_NAME).txt runs/paths_$(PATHS_NAME).txt

# PIN MAP
# The pin and supply tap tables of the integration notes, from a final database and the tap currents of a
# sign-off IR run. The database is only read, so the target never rebuilds it.
.PHONY: pin-map
PIN_MAP_DB ?= $(OUT)/final.odb
PIN_MAP_RUN ?= final_10
PIN_MAP_IR ?= build/signoff/gnateater/ir
PIN_MAP_IR_RUN ?= record_101
PIN_MAP_OUT ?= doc/pin_map.rst
pin-map: | $(OUT)/logs
	PIN_MAP_DB=$(PIN_MAP_DB) PIN_MAP_RUN=$(PIN_MAP_RUN) PIN_MAP_IR=$(PIN_MAP_IR) PIN_MAP_IR_RUN=$(PIN_MAP_IR_RUN) \
	  PIN_MAP_OUT=$(PIN_MAP_OUT) openroad -threads 2 -exit -no_init flow/pin_map.tcl > $(OUT)/logs/pin_map.log 2>&1 \
	  || { tail -8 $(OUT)/logs/pin_map.log; exit 1; }
	@tail -3 $(OUT)/logs/pin_map.log

clean:
	rm -rf $(OUT)

-include model/model.mk

# ECO 1: REVISION 2
# Saturating drop counters and ID revision 2, made as a functional ECO on the released final database.
# The released design above rebuilds unchanged. The ECO's RTL, bench and model changes are patches,
# applied to a copy of rtl/, tb/ and model/ in the ECO's build folder.
ECO_OUT := build/gnateater_eco1
ECO_SRC := $(ECO_OUT)/src
ECO_DESIGN := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv model/*))
ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-src eco-synth eco1-except eco1 eco1-gds eco1-views eco1-signoff eco1-picture

ifndef GIVEN_DB

$(ECO_OUT)/reports $(ECO_OUT)/logs:
	mkdir -p $@

$(ECO_OUT)/src.key: FORCE | $(ECO_OUT)/reports $(ECO_OUT)/logs
	@flow/key $@ $(ECO_SOURCES) $(ECO_PATCHES)

$(ECO_SRC)/applied: $(ECO_OUT)/src.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch --quiet --batch -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/applied

# SATURATION BENCH
# Each drop counter is preset near its top by a force on its flops, so this bench reaches inside the
# design and runs apart from sign-off's bench, on the patched RTL and on a netlist.
ECO_NETLIST ?= $(ECO_OUT)/final.v

.PHONY: eco-saturation eco-saturation-netlist eco-saturation-bad eco1-bounds

eco-saturation: $(ECO_SRC)/applied
	tests/saturation/run.sh rtl $(ECO_OUT)/saturation_rtl $(ECO_SRC)

eco-saturation-netlist: $(ECO_SRC)/applied
	tests/saturation/run.sh $(ECO_NETLIST) $(ECO_OUT)/saturation_$(basename $(notdir $(ECO_NETLIST))) $(ECO_SRC)

eco-saturation-bad: $(ECO_SRC)/applied
	tests/saturation/bad.sh $(ECO_SRC) $(ECO_OUT)/saturation_bad

$(ECO_OUT)/synth.key: FORCE $(ECO_SRC)/applied | $(ECO_OUT)/reports $(ECO_OUT)/logs
	@flow/key $@ $(ECO_DESIGN) $(ECO_RTL) flow/kit.tcl flow/synth.tcl flow/abc_delay.script

# The released synthesis script, on the patched RTL.
$(ECO_OUT)/synth.v: $(ECO_OUT)/synth.key
	FLOW_DESIGN=$(ECO_DESIGN) FLOW_OUT=$(ECO_OUT) $(YOSYS) -c flow/synth.tcl > $(ECO_OUT)/logs/synth.log 2>&1 \
	  || (tail -20 $(ECO_OUT)/logs/synth.log; exit 1)

eco-synth: $(ECO_OUT)/synth.v

# CONES
# The registers that revision 2 changes, their fan-in cones in the ECO's netlist, and the released gates
# that drive nothing once those registers take their new cones.
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,1P_512x64 2P_1024x32 2P_256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(master)_c2_bm_bist_slow_1p08V_125C.lib)

$(ECO_OUT)/cones.tsv: $(ECO_OUT)/synth.v $(OUT)/final.odb eco/registers.txt flow/eco_cones.py
	python3 flow/eco_cones.py --eco-synth $(ECO_OUT)/synth.v --released $(OUT)/final.v --registers eco/registers.txt \
	  --liberty $(ECO_LIBERTY) --folder $(ECO_OUT)/reports --out $@ | tee $(ECO_OUT)/reports/cones.txt

# The cells that the ECO removes, as the sign-off configuration lists them.
eco1-except: $(ECO_OUT)/synth.v $(OUT)/final.odb
	python3 flow/eco_cones.py --eco-synth $(ECO_OUT)/synth.v --released $(OUT)/final.v --registers eco/registers.txt \
	  --liberty $(ECO_LIBERTY) --folder $(ECO_OUT)/reports --out $(ECO_OUT)/cones_except.tsv --frozen-except signoff/gnateater_eco1.removed.toml

# The ECO's size bounds, derived from the cones and the released netlist before the stage runs; the
# sign-off configuration's goals are these figures.
eco1-bounds: $(ECO_OUT)/cones.tsv
	python3 flow/eco_bounds.py --cones $(ECO_OUT)/cones.tsv --released $(OUT)/final.v | tee $(ECO_OUT)/reports/bounds.txt

# ECO STAGE
# The cones go into a copy of the released final database, which the stage writes as the ECO's final
# database with its DEF and netlists.
ECO_KEY := $(ECO_OUT)/synth.key $(OUT)/final.key $(COMMON) $(CONSTRAINTS) eco/registers.txt flow/eco_cones.py \
  flow/eco1.tcl flow/extraction.tcl flow/extract.tcl flow/reroute.tcl

$(ECO_OUT)/eco.key: FORCE $(ECO_OUT)/synth.key $(OUT)/final.key | $(ECO_OUT)/reports $(ECO_OUT)/logs
	@flow/key $@ $(ECO_KEY)

$(ECO_OUT)/final.odb: $(ECO_OUT)/eco.key | $(ECO_OUT)/cones.tsv
	RELEASED_OUT=$(OUT) ECO_CONES=$(ECO_OUT)/cones.tsv FLOW_OUT=$(ECO_OUT) $(OPENROAD) flow/eco1.tcl \
	  > $(ECO_OUT)/logs/eco1.log 2>&1 || (tail -20 $(ECO_OUT)/logs/eco1.log; exit 1)

eco1: $(ECO_OUT)/final.odb

# VIEWS AND SIGN-OFF
# The released targets run on the ECO's final database as a given one. The ECO keeps the released scan
# chains, so their list comes from the release, and check-scan traces them again on the ECO's database.
ECO_MAKE := $(MAKE) GIVEN_DB=1 OUT=$(ECO_OUT)

# The ECO's placement with its new cells marked, beside the released picture.
eco1-picture: $(ECO_OUT)/final.odb
	klayout -zz -r flow/picture_eco.py -rd def=$(ECO_OUT)/final.def -rd released=$(OUT)/final.def \
	  -rd png=$(ECO_OUT)/final_eco.png > $(ECO_OUT)/logs/picture_eco.log 2>&1 || { tail -5 $(ECO_OUT)/logs/picture_eco.log; exit 1; }
	@tail -1 $(ECO_OUT)/logs/picture_eco.log

eco1-gds: $(ECO_OUT)/final.odb
	$(ECO_MAKE) gds

eco1-views: eco1-gds
	$(ECO_MAKE) views

.PHONY: eco1-checks eco1-own
eco1-signoff: eco1-gds
	$(MAKE) -j2 eco1-checks eco1-own

eco1-checks: eco1-gds
	signoff run signoff/gnateater_eco1.toml

eco1-own: eco1-views
	$(ECO_MAKE) clock-report CLOCK_STAGE=final
	cp $(OUT)/reports/scan_chains.txt $(ECO_OUT)/reports/scan_chains.txt
	XCHECK_ID=474E5402 $(ECO_MAKE) check-scan scan-shift xcheck SCAN_STAGE=final
	POWER_DESIGN=$(ECO_DESIGN) $(ECO_MAKE) power POWER_STAGE=final POWER_FOLDER=build/power/eco1
	$(MAKE) eco-saturation-netlist ECO_NETLIST=$(ECO_OUT)/synth.v
	$(MAKE) eco-saturation-netlist ECO_NETLIST=$(ECO_OUT)/final.v
endif

# RELEASE 2.0: THE 16-GROUP DERIVATIVE
# Revision 2 at GROUPS = 16, built as a design of its own beside the released ones. Its sources are the
# released rtl/, tb/ and model/ with the revision 2 patches and the derivative's own, in a copy in its
# build folder. The released stage scripts build it, except where a stage of the derivative has a
# script of its own. Its routing stages hold every congestion report's name for the whole session
# (flow/route_report_names.tcl), since the installed router writes each report later, under a name that
# the released scripts' calls have freed by then.
G16_OUT := build/gnateater_g16
G16_SRC := $(G16_OUT)/src
G16_DESIGN := g16/design.json
G16_PATCHES := $(ECO_PATCHES) eco/csr_accept.patch g16/rtl.patch g16/tb.patch
G16_THREADS ?= 7
G16_SCRIPTS := SCRIPT_macros=flow/g16_macros.tcl SOURCES_macros=flow/macros.tcl \
  SCRIPT_groute=flow/g16_groute.tcl SOURCES_groute=flow/route_report_names.tcl \
  SCRIPT_droute=flow/g16_droute.tcl SOURCES_droute=flow/route_report_names.tcl \
  SCRIPT_eco=flow/g16_eco.tcl SOURCES_eco=flow/route_report_names.tcl \
  SCRIPT_reconnect=flow/g16_reconnect.tcl
G16_SDC := FLOW_SDC="constraints/tester_clock/flow.sdc constraints/clocks.sdc constraints/tester_clock/interfaces.sdc" \
  MODE_SDC=constraints/tester_clock
G16_MAKE = $(MAKE) DESIGN=$(G16_DESIGN) OUT=$(G16_OUT) THREADS=$(G16_THREADS) $(G16_SCRIPTS) $(G16_SDC)

.PHONY: g16-src g16-synth g16-place g16-gds

ifndef GIVEN_DB
$(G16_OUT)/src.key: FORCE
	@mkdir -p $(G16_OUT)/reports $(G16_OUT)/logs
	@flow/key $@ $(ECO_SOURCES) $(G16_PATCHES)

$(G16_SRC)/applied: $(G16_OUT)/src.key
	rm -rf $(G16_SRC)
	mkdir -p $(G16_SRC)
	cp -r rtl tb model $(G16_SRC)/
	for patch in $(G16_PATCHES); do patch --quiet --batch -p1 -d $(G16_SRC) < $$patch || exit 1; done
	touch $@

g16-src: $(G16_SRC)/applied

g16-synth: g16-src
	$(G16_MAKE) synth

g16-place: g16-src
	$(G16_MAKE) place

g16-gds: g16-src
	$(G16_MAKE) gds

# VIEWS AND SIGN-OFF
# The derivative's sign-off run starts once its GDS stands, beside its views and own scripts. The
# saturation bench runs on its resynthesized and its final netlist.
.PHONY: g16-views g16-signoff g16-checks g16-own g16-picture
g16-views: g16-gds
	$(G16_MAKE) views

g16-signoff: g16-gds
	$(MAKE) -j2 g16-checks g16-own

g16-checks: g16-gds
	signoff run signoff/gnateater_g16.toml

g16-own: g16-views
	$(G16_MAKE) clock-report CLOCK_STAGE=final
	XCHECK_ID=474E5402 $(G16_MAKE) check-scan scan-shift xcheck SCAN_STAGE=final
	POWER_DESIGN=$(G16_DESIGN) $(G16_MAKE) power POWER_STAGE=final POWER_FOLDER=build/power/g16
	tests/saturation/run.sh $(G16_OUT)/synth.v $(G16_OUT)/saturation_synth $(G16_SRC)
	tests/saturation/run.sh $(G16_OUT)/final.v $(G16_OUT)/saturation_final $(G16_SRC)

g16-picture: g16-gds
	$(G16_MAKE) picture-final
endif

# RELEASES 1.0.2 AND 1.1.1: THE REGISTER PORT MEND
# Releases 1.0.1 and 1.1 with eco/csr_accept.patch, laid out anew as designs of their own by the released
# stage scripts up to the global route, with the constraints in which shift and capture take reg_clk
# from the tester's clock.
# Each builds in its own folder from a patched copy of the released sources, on the released thread count.
MEND_SDC := FLOW_SDC="constraints/tester_clock/flow.sdc constraints/clocks.sdc constraints/tester_clock/interfaces.sdc" \
  MODE_SDC=constraints/tester_clock

# The detailed route, ECO and reconnect stages are release 2.0's. The released detailed route stage
# stopped in its first antenna repair on release 1.1.1 (GRT-0232), as it had on release 2.0.
MEND_SCRIPTS := SCRIPT_droute=flow/g16_droute.tcl SOURCES_droute=flow/route_report_names.tcl \
  SCRIPT_eco=flow/g16_eco.tcl SOURCES_eco=flow/route_report_names.tcl \
  SCRIPT_reconnect=flow/g16_reconnect.tcl
V102_PATCHES := eco/csr_accept.patch
V111_PATCHES := $(ECO_PATCHES) eco/csr_accept.patch

# mended_design NAME PATCHES ID: the sources, stages, views, sign-off and own scripts of one design.
define mended_design
$(1)_OUT := build/gnateater_$(1)
$(1)_MAKE = $$(MAKE) DESIGN=$(1)/design.json OUT=build/gnateater_$(1) $$(MEND_SDC) $$(MEND_SCRIPTS)

.PHONY: $(1)-src $(1)-synth $(1)-place $(1)-gds $(1)-views $(1)-signoff $(1)-checks $(1)-own $(1)-picture

ifndef GIVEN_DB
build/gnateater_$(1)/src.key: FORCE
	@mkdir -p build/gnateater_$(1)/reports build/gnateater_$(1)/logs
	@flow/key $$@ $$(ECO_SOURCES) $(2)

build/gnateater_$(1)/src/applied: build/gnateater_$(1)/src.key
	rm -rf build/gnateater_$(1)/src
	mkdir -p build/gnateater_$(1)/src
	cp -r rtl tb model build/gnateater_$(1)/src/
	for patch in $(2); do patch --quiet --batch -p1 -d build/gnateater_$(1)/src < $$$$patch || exit 1; done
	touch $$@

$(1)-src: build/gnateater_$(1)/src/applied

$(1)-synth $(1)-place $(1)-gds: $(1)-%: $(1)-src
	$$($(1)_MAKE) $$*

$(1)-views: $(1)-gds
	$$($(1)_MAKE) views

$(1)-signoff: $(1)-gds
	$$(MAKE) -j2 $(1)-checks $(1)-own

$(1)-checks: $(1)-gds
	signoff run signoff/gnateater_$(1).toml

$(1)-own: $(1)-views
	$$($(1)_MAKE) clock-report CLOCK_STAGE=final
	XCHECK_ID=$(3) $$($(1)_MAKE) check-scan scan-shift xcheck SCAN_STAGE=final
	POWER_DESIGN=$(1)/design.json $$($(1)_MAKE) power POWER_STAGE=final POWER_FOLDER=build/power/$(1)

$(1)-picture: $(1)-gds
	$$($(1)_MAKE) picture-final
endif
endef

$(eval $(call mended_design,v102,$(V102_PATCHES),474E5401))
$(eval $(call mended_design,v111,$(V111_PATCHES),474E5402))

# The register port mend also runs the saturation bench on release 1.1.1's netlists.
.PHONY: v111-saturation
v111-saturation: v111-gds
	tests/saturation/run.sh build/gnateater_v111/synth.v build/gnateater_v111/saturation_synth build/gnateater_v111/src
	tests/saturation/run.sh build/gnateater_v111/final.v build/gnateater_v111/saturation_final build/gnateater_v111/src

# CELLS BY UNIT
# Revision 2 at 8 and 16 groups, each unit of the top kept as a module through mapping, with scan
# counted on each size's placed database.
UNIT_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

define unit_cells
	mkdir -p build/units/$(1)/reports
	FLOW_DESIGN=$(2) FLOW_OUT=build/units/$(1) $(YOSYS) -c flow/unit_synth.tcl > build/units/$(1)/synth.log 2>&1
	UNIT_DB=$(3)/place.odb UNIT_LIST=build/units/$(1)/placed.txt $(OPENROAD) flow/unit_placed.tcl \
	  > build/units/$(1)/placed.log 2>&1
	python3 flow/unit_cells.py --netlist build/units/$(1)/units.v --placed build/units/$(1)/placed.txt \
	  --liberty $(UNIT_LIBERTY) --out build/units/$(1)/units.tsv
endef

.PHONY: units units-bad
units: $(ECO_SRC)/applied $(G16_SRC)/applied
	$(call unit_cells,g8,$(ECO_DESIGN),$(OUT))
	$(call unit_cells,g16,$(G16_DESIGN),$(G16_OUT))

# A cell under an instance that is no unit of the top must stop the count.
units-bad:
	mkdir -p build/units/bad
	! python3 flow/unit_cells.py --netlist tests/cases/unit_cells_spare.v --liberty $(UNIT_LIBERTY) \
	  --out build/units/bad/spare.tsv 2> build/units/bad/spare.log
	grep -q '1 of 2 cells match no unit' build/units/bad/spare.log
