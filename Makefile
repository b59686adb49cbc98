SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN := troon_roc
THREADS ?= 8
ROUTE_THREADS ?= 12

BUILD ?= build/$(DESIGN)
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps

OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS := env TMPDIR=/tmp YOSYS_MAX_THREADS=$(THREADS) yosys
TIME := /usr/bin/time -f "%e s, %M kB"

export THREADS
export BUILD_DIR := $(BUILD)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

SDC := constraints/func.sdc
MODES := func bist shift
COMMON := flow/setup.tcl flow/settings.tcl

# a stage hashes its own settings and those of the stages before it
SETTINGS_synth := flow/settings/synth.tcl
SETTINGS_floorplan := $(SETTINGS_synth) flow/settings/floorplan.tcl
SETTINGS_pdn := $(SETTINGS_floorplan) flow/settings/pdn.tcl
SETTINGS_place := $(SETTINGS_pdn) flow/settings/place.tcl flow/settings/rc.tcl
SETTINGS_cts := $(SETTINGS_place) flow/settings/cts.tcl
SETTINGS_route := $(SETTINGS_cts) flow/settings/route.tcl
SETTINGS_finish := $(SETTINGS_route) flow/settings/finish.tcl

# A stage runs again when the hash of its inputs changes, whatever their dates.
define stamp
	@mkdir -p $(STAMPS) $(REPORTS)
	@{ echo "THREADS=$(or $(2),$(THREADS))"; sha1sum $(1); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: check-top-layer check-top-layer-fault calibrate-rc clock-report tree-distances tree-distances-fault cell-kinds decap-budget decap-room
.PHONY: release-reports release-compare release-compare-fault layout-picture
.PHONY: all synth floorplan pdn place cts global_route route eco eco2 eco3 finish views signoff ci-flow check-floorplan check-floorplan-fault \
  report-modes early clean FORCE ci function check-guides-fault eco4 release route-gate-fault

all: finish

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
global_route: $(BUILD)/6_0_global.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_1_eco.odb
eco2: $(BUILD)/6_2_eco.odb
eco3: $(BUILD)/6_3_eco.odb
eco4: $(BUILD)/6_4_eco.odb
finish: $(BUILD)/final.gds

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(COMMON) $(SETTINGS_synth) flow/synth.tcl)

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	$(TIME) -o $(REPORTS)/synth.time $(YOSYS) -c flow/synth.tcl > $(REPORTS)/synth.log 2>&1 \
	  || { tail -20 $(REPORTS)/synth.log; exit 1; }

$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v $(COMMON) $(SETTINGS_floorplan) flow/floorplan.tcl)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(TIME) -o $(REPORTS)/floorplan.time $(OPENROAD) flow/floorplan.tcl > $(REPORTS)/floorplan.log 2>&1 \
	  || { tail -20 $(REPORTS)/floorplan.log; exit 1; }

$(STAMPS)/pdn.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb $(COMMON) $(SETTINGS_pdn) flow/pdn.tcl)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(TIME) -o $(REPORTS)/pdn.time $(OPENROAD) flow/pdn.tcl > $(REPORTS)/pdn.log 2>&1 \
	  || { tail -20 $(REPORTS)/pdn.log; exit 1; }

$(STAMPS)/place.sha: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(BUILD)/3_pdn.odb $(SDC) $(COMMON) $(SETTINGS_place) flow/place.tcl)

# an SDC line that matches nothing only warns in OpenSTA, so the log is searched for it
$(BUILD)/4_place.odb: $(STAMPS)/place.sha
	$(TIME) -o $(REPORTS)/place.time $(OPENROAD) flow/place.tcl > $(REPORTS)/place.log 2>&1 \
	  || { tail -20 $(REPORTS)/place.log; exit 1; }
	@if grep -E 'WARNING STA-[0-9]+\].*not found' $(REPORTS)/place.log; then rm -f $@; exit 1; fi

# global placement alone, for CI
$(BUILD)/4_1_global.odb: $(STAMPS)/place.sha
	PLACE_STOP=global $(TIME) -o $(REPORTS)/place_global.time $(OPENROAD) flow/place.tcl > $(REPORTS)/place_global.log 2>&1 \
	  || { tail -20 $(REPORTS)/place_global.log; exit 1; }
	@if grep -E 'WARNING STA-[0-9]+\].*not found' $(REPORTS)/place_global.log; then rm -f $@; exit 1; fi

$(STAMPS)/cts.sha: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(BUILD)/4_place.odb $(SDC) constraints/shift.sdc $(COMMON) $(SETTINGS_cts) flow/cts.tcl flow/clock_gates.tcl flow/cts_balance.tcl flow/cts_repair.tcl flow/eco_unchain.tcl)

# the tree in func, then repair in func and shift together
$(BUILD)/5_cts.odb: $(STAMPS)/cts.sha
	$(TIME) -o $(REPORTS)/cts.time $(OPENROAD) flow/cts.tcl > $(REPORTS)/cts.log 2>&1 \
	  || { tail -20 $(REPORTS)/cts.log; exit 1; }
	$(TIME) -o $(REPORTS)/cts_repair.time $(OPENROAD) flow/cts_repair.tcl > $(REPORTS)/cts_repair.log 2>&1 \
	  || { tail -20 $(REPORTS)/cts_repair.log; exit 1; }
	@if grep -E 'WARNING STA-[0-9]+\].*not found' $(REPORTS)/cts.log $(REPORTS)/cts_repair.log; then rm -f $@; exit 1; fi

$(STAMPS)/global_route.sha: $(BUILD)/5_cts.odb FORCE
	$(call stamp,$(BUILD)/5_cts.odb constraints/shift.sdc $(SDC) $(COMMON) $(SETTINGS_route) flow/global_route.tcl flow/guides.tcl)

$(BUILD)/6_0_global.odb: $(STAMPS)/global_route.sha
	$(TIME) -o $(REPORTS)/global_route.time $(OPENROAD) flow/global_route.tcl > $(REPORTS)/global_route.log 2>&1 \
	  || { tail -20 $(REPORTS)/global_route.log; exit 1; }

# detailed routing takes most of the flow's time, so it gets threads of its own
$(STAMPS)/route.sha: $(BUILD)/6_0_global.odb FORCE
	$(call stamp,$(BUILD)/6_0_global.odb $(COMMON) $(SETTINGS_route) flow/route.tcl,$(ROUTE_THREADS))

# detailed routing starts only from a global route without overflow and with
# the setup floor met on the estimate
$(BUILD)/6_route.odb: $(STAMPS)/route.sha
	python3 scripts/route_gate.py $(REPORTS) | tee $(REPORTS)/route_gate.txt
	THREADS=$(ROUTE_THREADS) $(TIME) -o $(REPORTS)/route.time openroad -no_init -threads $(ROUTE_THREADS) -exit flow/route.tcl \
	  > $(REPORTS)/route.log 2>&1 || { tail -20 $(REPORTS)/route.log; exit 1; }

$(STAMPS)/eco.sha: $(BUILD)/6_route.odb FORCE
	$(call stamp,$(BUILD)/6_route.odb $(SDC) $(COMMON) $(SETTINGS_route) flow/eco.tcl flow/guides.tcl,$(ROUTE_THREADS))

# repair with the sign-off's extraction on the routed design, antenna diodes,
# and the design routed again from its guides
$(BUILD)/6_1_eco.odb: $(STAMPS)/eco.sha
	THREADS=$(ROUTE_THREADS) $(TIME) -o $(REPORTS)/eco.time openroad -no_init -threads $(ROUTE_THREADS) -exit flow/eco.tcl \
	  > $(REPORTS)/eco.log 2>&1 || { tail -20 $(REPORTS)/eco.log; exit 1; }

# a second round on the first's result, whose new cells now have wires; it
# also repairs hold in shift and splits clock nets that cross the SRAM column
$(STAMPS)/eco2.sha: $(BUILD)/6_1_eco.odb FORCE
	$(call stamp,$(BUILD)/6_1_eco.odb $(SDC) constraints/shift.sdc $(COMMON) $(SETTINGS_route) flow/eco.tcl flow/guides.tcl,$(ROUTE_THREADS))

$(BUILD)/6_2_eco.odb: $(STAMPS)/eco2.sha
	ECO_ROUND=2 ECO_MODES="func shift" ECO_CLOCK_SPLIT=1 THREADS=$(ROUTE_THREADS) $(TIME) -o $(REPORTS)/eco2.time \
	  openroad -no_init -threads $(ROUTE_THREADS) -exit flow/eco.tcl > $(REPORTS)/eco2.log 2>&1 \
	  || { tail -20 $(REPORTS)/eco2.log; exit 1; }

# A third round removes the chains of rebuffer cells that the earlier ones
# left, and repairs design rules once more with every net estimated.
$(STAMPS)/eco3.sha: $(BUILD)/6_2_eco.odb FORCE
	$(call stamp,$(BUILD)/6_2_eco.odb $(SDC) constraints/shift.sdc $(COMMON) $(SETTINGS_route) flow/eco.tcl flow/eco_unchain.tcl flow/guides.tcl,$(ROUTE_THREADS))

$(BUILD)/6_3_eco.odb: $(STAMPS)/eco3.sha
	ECO_ROUND=3 ECO_MODES="func shift" ECO_CLEANUP=1 THREADS=$(ROUTE_THREADS) $(TIME) -o $(REPORTS)/eco3.time \
	  openroad -no_init -threads $(ROUTE_THREADS) -exit flow/eco.tcl > $(REPORTS)/eco3.log 2>&1 \
	  || { tail -20 $(REPORTS)/eco3.log; exit 1; }

# Clock nets with register clock pins near the typical corner's clock slew
# limit are split on the routed design, and setup and hold repaired again.
$(STAMPS)/eco4.sha: $(BUILD)/6_3_eco.odb FORCE
	$(call stamp,$(BUILD)/6_3_eco.odb $(SDC) constraints/shift.sdc $(COMMON) $(SETTINGS_route) flow/eco_clock.tcl flow/clock_slew.tcl flow/eco.tcl flow/extract.tcl flow/guides.tcl,$(ROUTE_THREADS))

$(BUILD)/6_4_eco.odb: $(STAMPS)/eco4.sha
	THREADS=$(ROUTE_THREADS) $(TIME) -o $(REPORTS)/eco4.time \
	  openroad -no_init -threads $(ROUTE_THREADS) -exit flow/eco_clock.tcl > $(REPORTS)/eco4.log 2>&1 \
	  || { tail -20 $(REPORTS)/eco4.log; exit 1; }

$(STAMPS)/finish.sha: $(BUILD)/6_4_eco.odb FORCE
	$(call stamp,$(BUILD)/6_4_eco.odb $(COMMON) $(SETTINGS_finish) flow/finish.tcl scripts/stream_gds.py scripts/fill_front.py)

$(BUILD)/final.gds: $(STAMPS)/finish.sha
	$(TIME) -o $(REPORTS)/finish.time $(OPENROAD) flow/finish.tcl > $(REPORTS)/finish.log 2>&1 \
	  || { tail -20 $(REPORTS)/finish.log; exit 1; }
	$(PYTHON_EXE) scripts/stream_gds.py $(BUILD) > $(REPORTS)/stream.log 2>&1 \
	  || { tail -20 $(REPORTS)/stream.log; exit 1; }

# hand-off views, each timing view in a session of its own corner
VIEWS := $(BUILD)/handoff
VIEW_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v \
  $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
  $(foreach mode,$(MODES),$(DESIGN)_$(mode).sdc)

views: $(BUILD)/final.gds
	mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	VIEW=abstract $(OPENROAD) flow/views.tcl > $(REPORTS)/views_abstract.log 2>&1 \
	  || { tail -20 $(REPORTS)/views_abstract.log; exit 1; }
	for corner in slow fast; do \
	  VIEW=timing CORNER=$$corner $(OPENROAD) flow/views.tcl > $(REPORTS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(REPORTS)/views_$$corner.log; exit 1; }; \
	done
	for mode in $(MODES); do \
	  VIEW=sdc MODE=$$mode $(OPENROAD) flow/views.tcl > $(REPORTS)/views_$$mode.log 2>&1 \
	    || { tail -20 $(REPORTS)/views_$$mode.log; exit 1; }; \
	done
	cd $(VIEWS) && for file in $(VIEW_FILES); do test -s $$file || { echo "no $$file"; exit 1; }; done
	ls -l $(VIEWS)

# the whole sign-off from a clean build: the command, then the own checks on
# the final netlist, each run even if an earlier one fails
signoff:
	$(MAKE) finish views
	status=0; \
	signoff run signoff/$(DESIGN).toml -j 8 --out build/signoff/$(DESIGN) | tee build/signoff-$(DESIGN).log || status=1; \
	$(MAKE) -k x-check scan-shift bist-pass bist-fault bist-power bist-power-fault check-top-layer check-top-layer-fault \
	  pad-list pad-list-fault views-check views-check-fault ir-report ir-report-fault \
	  wrap-check wrap-check-synth wrap-check-final wrap-check-fault bench-check-fault NETLIST_ODB=$(BUILD)/final.odb || status=1; \
	exit $$status

# A release is the sign-off, and on the same build a recording run and a run
# under the release bars, each in its own folder. The two follow the sign-off
# and run beside each other: three sign-off runs of one build beside those of
# a second build ran out of memory on a machine of 48 GiB (each run's Python
# process holds up to 7 GB), see the release record.
release:
	$(MAKE) finish
	mkdir -p build/signoff
	status=0; \
	$(MAKE) signoff > build/release-signoff.log 2>&1 || status=1; \
	signoff run signoff/$(DESIGN).toml -j 4 --record --out build/signoff/record > build/signoff-record.log 2>&1 & record_job=$$!; \
	signoff run signoff/$(DESIGN).toml -j 4 --release --out build/signoff/release > build/signoff-release.log 2>&1 & release_job=$$!; \
	wait $$record_job || status=1; \
	wait $$release_job || status=1; \
	tail -n 1 build/signoff-$(DESIGN).log build/signoff-record.log build/signoff-release.log; \
	sha256sum $(BUILD)/final.gds; \
	exit $$status

# CI: the flow through placement, the floorplan and scan targets, and the
# constraints of every mode
ci-flow: check-floorplan early

# CI: the function sign-off, the flow, and the project's own checks with
# their fault cases
SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage

ci:
	$(MAKE) function ci-flow check-floorplan-fault x-check x-check-fault bist-fault bist-fault-fault \
	  scan-shift scan-shift-fault wrap-check wrap-check-fault wrap-check-synth bench-check-fault route-gate-fault \
	  EARLY_STAGE=4_1_global NETLIST_ODB=$(BUILD)/4_1_global.odb

function:
	mkdir -p build
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out build/signoff/function \
	  | tee build/signoff-function.log
	tail -1 build/signoff-function.log | grep -qE '^SIGNOFF (PARTIAL|OPEN)'

# setup and hold of each mode, one session for each mode and corner, so that
# the forwarded clock never mixes the corners
STAGE ?= 4_place
report-modes: $(BUILD)/$(STAGE).odb
	for mode in $(MODES); do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner ODB=$< $(OPENROAD) scripts/report_modes.tcl \
	    > $(REPORTS)/modes_$(STAGE)_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(REPORTS)/modes_$(STAGE)_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(foreach mode,$(MODES),$(REPORTS)/modes_$(STAGE)_$(mode)_slow.txt $(REPORTS)/modes_$(STAGE)_$(mode)_fast.txt) \
	  > $(REPORTS)/modes$(if $(filter 4_place,$(STAGE)),,_$(STAGE)).txt
	cat $(REPORTS)/modes$(if $(filter 4_place,$(STAGE)),,_$(STAGE)).txt

# the sign-off's judgement of the constraints on the placed design
# the stage that early and the floorplan checks read; CI stops at global placement
EARLY_STAGE ?= 4_place
early: $(BUILD)/$(EARLY_STAGE).odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $< --out build/signoff/early \
	  | tee $(REPORTS)/early.log
	tail -1 $(REPORTS)/early.log | grep -q '^SIGNOFF PARTIAL'

check-floorplan: $(BUILD)/$(EARLY_STAGE).odb
	ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# the flow's wire and via RC fitted to the sign-off's extraction of a routed
# layout; the result, flow/settings/rc.tcl, is committed, so this runs only
# when the calibration is redone
CALIBRATION_ODB ?= build/signoff/$(DESIGN)/layout/final.odb
CALIBRATION_SPEF ?= build/signoff/$(DESIGN)/parasitics/slow_1p08V_125C.spef
DETOUR_SIGNAL ?= 1.068
DETOUR_CLOCK ?= 1.014
calibrate-rc:
	ODB=$(CALIBRATION_ODB) SPEF=$(CALIBRATION_SPEF) OUTPUT=flow/settings/rc.tcl \
	  DETOUR_SIGNAL=$(DETOUR_SIGNAL) DETOUR_CLOCK=$(DETOUR_CLOCK) \
	  openroad -python -no_init -exit scripts/calibrate_rc.py
	ODB=$(CALIBRATION_ODB) SPEF=$(CALIBRATION_SPEF) OUTPUT=$(REPORTS)/rc_correlation.txt GLOBAL=1 \
	  $(OPENROAD) scripts/rc_correlation.tcl > $(REPORTS)/rc_correlation.log 2>&1
	grep -E '^(platform|calibrated|sign-off)' $(REPORTS)/rc_correlation.txt

# insertion and skew of each clock in each mode, on the sign-off's extraction
# of the routed design, or on the calibrated estimate of a stage before it
CLOCK_ODB ?= $(BUILD)/final.odb
CLOCK_SPEF ?= build/signoff/$(DESIGN)/parasitics/slow_1p08V_125C.spef
# standard cells by kind on the final database
KINDS_ODB ?= $(BUILD)/final.odb
cell-kinds:
	ODB=$(KINDS_ODB) OUTPUT=$(REPORTS)/cell_kinds.txt $(OPENROAD) scripts/cell_kinds.tcl > $(REPORTS)/cell_kinds.log 2>&1 \
	  || { tail -5 $(REPORTS)/cell_kinds.log; exit 1; }
	cat $(REPORTS)/cell_kinds.txt

# the reports that a release record compares, on a build that make release
# has finished: the clock report, the cell kinds and the decap budget
release-reports:
	$(MAKE) clock-report cell-kinds decap-budget

# the README's picture of the routed, filled GDS (a small PNG, committed)
layout-picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/final.gds runs/layout.png

# a release record's table of two builds, each a build folder after
# release-reports, e.g. make release-compare OLD_BUILD=../r1/build OLD_LABEL=1.1 ...
OLD_LABEL ?= old
NEW_LABEL ?= new
COMPARE_OUTPUT ?= build/release-compare.rst
release-compare:
	python3 scripts/release_compare.py --build $(OLD_LABEL)=$(OLD_BUILD) --build $(NEW_LABEL)=$(NEW_BUILD) \
	  --output $(COMPARE_OUTPUT)
	@echo "written $(COMPARE_OUTPUT)"

# the table must not be written from a build whose cell kinds lack a line
release-compare-fault:
	rm -rf build/compare_fault && mkdir -p build/compare_fault/$(DESIGN)/reports build/compare_fault/signoff/$(DESIGN)
	cp $(NEW_BUILD)/signoff/$(DESIGN)/report.json build/compare_fault/signoff/$(DESIGN)/
	cp $(NEW_BUILD)/$(DESIGN)/reports/clocks_func.txt $(NEW_BUILD)/$(DESIGN)/reports/decap_budget.txt \
	  $(NEW_BUILD)/$(DESIGN)/reports/decap_tiles.txt \
	  build/compare_fault/$(DESIGN)/reports/
	grep -v '^decap ' $(NEW_BUILD)/$(DESIGN)/reports/cell_kinds.txt > build/compare_fault/$(DESIGN)/reports/cell_kinds.txt
	if python3 scripts/release_compare.py --build a=$(NEW_BUILD) --build b=build/compare_fault \
	  > build/compare_fault/out.rst 2> build/compare_fault/err.txt; then \
	  echo "release_compare wrote a table without the decap line"; exit 1; fi
	grep -q "^release-compare FAIL  .*cell_kinds.txt: no line for decap" build/compare_fault/err.txt
	cat build/compare_fault/err.txt

# charge per core cycle against the capacitance of each region, from the
# sign-off's power run of the final database
decap-budget: $(BUILD)/final.odb
	openroad -python -no_init -exit scripts/decap_budget.py --odb $(BUILD)/final.odb \
	  --signoff build/signoff/$(DESIGN) --output $(REPORTS)/decap_budget.txt --tiles $(REPORTS)/decap_tiles.txt

# free sites of each region in pF of decap on a database before the finish,
# against the decap that release 1.2's budget found each region to need
ROOM_ODB ?= $(BUILD)/4_place.odb
ROOM_NEEDED ?= lanes=1725 merge_banks=413 rest=876
decap-room:
	openroad -python -no_init -exit scripts/decap_room.py --odb $(ROOM_ODB) \
	  --output $(REPORTS)/decap_room_$(basename $(notdir $(ROOM_ODB))).txt --decap-ff-per-um2 2.445 \
	  $(addprefix --needed-pf ,$(ROOM_NEEDED))

# distance of every clock-tree buffer to its sinks on the tree stage's database
TREE_ODB ?= $(BUILD)/5_cts.odb
tree-distances:
	ODB=$(TREE_ODB) OUTPUT=$(REPORTS)/tree_distances.txt $(OPENROAD) scripts/tree_distances.tcl
	sed -n 1,5p $(REPORTS)/tree_distances.txt

# the report must fail on a database without a clock tree
tree-distances-fault: $(BUILD)/4_place.odb
	if ODB=$< OUTPUT=$(REPORTS)/tree_distances_fault.txt $(OPENROAD) scripts/tree_distances.tcl; then \
	  echo "tree_distances passed a database without a clock tree"; exit 1; fi

clock-report:
	for mode in $(MODES); do \
	  MODE=$$mode CORNER=slow ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF) OUTPUT=$(REPORTS)/clocks_$$mode.txt \
	    $(OPENROAD) scripts/clock_report.tcl > $(REPORTS)/clocks_$$mode.log 2>&1 \
	    || { tail -5 $(REPORTS)/clocks_$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,$(MODES),$(REPORTS)/clocks_$(mode).txt)

# signals and clocks on Metal1 to Metal5, ports above only on the bond pads
TOP_LAYER_ODB ?= $(BUILD)/final.odb
check-top-layer:
	ODB=$(TOP_LAYER_ODB) $(OPENROAD) scripts/check_top_layer.tcl

# the check must fail on a database with a signal strip on TopMetal1
check-top-layer-fault:
	ODB=$(TOP_LAYER_ODB) OUTPUT=$(BUILD)/top_layer_fault.odb $(OPENROAD) tests/cases/top_layer_fault.tcl
	if ODB=$(BUILD)/top_layer_fault.odb $(OPENROAD) scripts/check_top_layer.tcl; then \
	  echo "check_top_layer passed a signal on TopMetal1"; exit 1; fi

# the check must fail on a database with one SRAM turned and one pad moved
check-floorplan-fault: $(BUILD)/$(EARLY_STAGE).odb
	ODB=$< OUTPUT=$(BUILD)/fault.odb $(OPENROAD) tests/cases/floorplan_fault.tcl
	if ODB=$(BUILD)/fault.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a faulty floorplan"; exit 1; fi

# the route gate must hold back the ninth layout's global route (-0.254 ns,
# 11 gcells of overflow)
route-gate-fault:
	mkdir -p $(REPORTS)
	if python3 scripts/route_gate.py tests/cases/route_gate_ninth > $(REPORTS)/route_gate_fault.txt; then \
	  cat $(REPORTS)/route_gate_fault.txt; echo "route_gate passed the ninth layout's global route"; exit 1; fi
	grep -q "^route-gate FAIL  setup -0.254 ns against -0.067 ns, overflow 11" $(REPORTS)/route_gate_fault.txt
	cat $(REPORTS)/route_gate_fault.txt

# the guide check of the global route must pass the stored routes and fail
# once cells have moved
check-guides-fault: $(BUILD)/6_0_global.odb
	ODB=$< $(OPENROAD) tests/cases/guide_fault.tcl | tee $(REPORTS)/guide_fault.txt
	grep -q "^guide-fault PASS" $(REPORTS)/guide_fault.txt

clean:
	rm -rf $(BUILD)

FORCE:

include tests/own.mk
