OWN := build/own
OWN_THREADS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
NETLIST_ODB ?= $(BUILD)/4_place.odb
NETLIST := $(OWN)/netlist/$(DESIGN).v

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_PRIMITIVES := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
CELL_MODEL := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
IO_MODEL := $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
SRAM_MODEL := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
DELAYED_CELL_MODEL := $(OWN)/icarus/sg13g2_stdcell.v

BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CORE_PERIOD := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "core_clk"))')

# The kit's pads drive their top-level ports as inouts, which Verilator
# reports as ASSIGNIN errors.
VERILATE := verilator --binary --timing --timescale 1ns/1ps -j $(OWN_THREADS) --build-jobs $(OWN_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -CFLAGS -O1
VERILATE_NETLIST := $(VERILATE) --x-initial unique --output-split 20000 --output-split-cfuncs 1000
NETLIST_START := +verilator+rand+reset+2 +verilator+seed+7
ICARUS := iverilog -g2012 -DFUNCTIONAL

.PHONY: scan-shift scan-shift-fault x-check x-check-fault bist-fault bist-fault-fault bist-power bist-power-fault \
  bist-pass bist-pass-fault pad-list pad-list-fault views-check views-check-fault ir-report ir-report-fault

# cell models from Liberty, without the clock gates
$(OWN)/cells.v: $(CELL_LIBERTY)
	mkdir -p $(OWN)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Icarus runs the kit's zero-delay primitives in event order, so a flop at the
# end of a long clock branch can take the new value of a flop on a short one.
# A copy of the models gives every Q and Q_N 10 ps.
$(DELAYED_CELL_MODEL): $(CELL_MODEL)
	mkdir -p $(@D)
	sed -E 's/^(\s*)(buf|not) \((Q|Q_N), /\1\2 #0.01 (\3, /' $< > $@.new
	grep -q 'buf #0.01 (Q, ' $@.new || { echo "no flop output found in $<"; exit 1; }
	mv $@.new $@

# netlist of NETLIST_ODB, replaced only when its text changes
$(NETLIST): FORCE
	mkdir -p $(@D)
	ODB=$(NETLIST_ODB) NETLIST=$@.new openroad -no_init -threads 1 -exit scripts/scan_shift.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; exit 1; }
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# scan shift
scan-shift: $(OWN)/cells.v
	mkdir -p $(OWN)/scan_shift
	ODB=$(NETLIST_ODB) NETLIST=$(OWN)/scan_shift/netlist.v openroad -no_init -threads 1 -exit scripts/scan_shift.tcl \
	  > $(OWN)/scan_shift/netlist.log 2>&1 || { tail -5 $(OWN)/scan_shift/netlist.log; exit 1; }
	python3 scripts/scan_shift.py --netlist $(OWN)/scan_shift/netlist.v --cells $(OWN)/cells.v \
	  --work $(OWN)/scan_shift --threads $(OWN_THREADS)

# the core reset bypass is reversed, which only the simulation can see
scan-shift-fault: $(OWN)/cells.v
	mkdir -p $(OWN)/scan_shift_fault
	ODB=$(NETLIST_ODB) NETLIST=$(OWN)/scan_shift_fault/netlist.v openroad -no_init -threads 1 -exit \
	  tests/cases/scan_shift_fault.tcl > $(OWN)/scan_shift_fault/netlist.log 2>&1 \
	  || { tail -5 $(OWN)/scan_shift_fault/netlist.log; exit 1; }
	if python3 scripts/scan_shift.py --netlist $(OWN)/scan_shift_fault/netlist.v --cells $(OWN)/cells.v \
	  --work $(OWN)/scan_shift_fault --threads $(OWN_THREADS) > $(OWN)/scan_shift_fault/result.txt; then \
	  cat $(OWN)/scan_shift_fault/result.txt; echo "scan-shift passed a netlist with a reversed reset bypass"; exit 1; fi
	cat $(OWN)/scan_shift_fault/result.txt
	grep -q "^chain [0-3] .* FAIL" $(OWN)/scan_shift_fault/result.txt

# four-state simulation of the netlist after reset
x-check: $(NETLIST) $(DELAYED_CELL_MODEL)
	mkdir -p $(OWN)/x_check
	$(ICARUS) -s x_check_tb -o $(OWN)/x_check/sim $(CELL_PRIMITIVES) $(DELAYED_CELL_MODEL) $(IO_MODEL) $(SRAM_MODEL) \
	  $(NETLIST) tests/x_check_tb.sv > $(OWN)/x_check/build.log 2>&1 \
	  || { grep -E ": error|error\(s\)" $(OWN)/x_check/build.log | awk '!seen[$$0]++'; exit 1; }
	vvp -n $(OWN)/x_check/sim | tee $(OWN)/x_check/run.log
	grep -q "^x-check PASS" $(OWN)/x_check/run.log

# the up_clk divider loses its reset in a copy of the netlist
x-check-fault: $(DELAYED_CELL_MODEL)
	mkdir -p $(OWN)/x_check_fault
	ODB=$(NETLIST_ODB) NETLIST=$(OWN)/x_check_fault/netlist.v openroad -no_init -threads 1 -exit \
	  tests/cases/x_check_fault.tcl > $(OWN)/x_check_fault/netlist.log 2>&1 \
	  || { tail -5 $(OWN)/x_check_fault/netlist.log; exit 1; }
	$(ICARUS) -s x_check_tb -o $(OWN)/x_check_fault/sim $(CELL_PRIMITIVES) $(DELAYED_CELL_MODEL) $(IO_MODEL) \
	  $(SRAM_MODEL) $(OWN)/x_check_fault/netlist.v tests/x_check_tb.sv > $(OWN)/x_check_fault/build.log 2>&1 \
	  || { grep -E ": error|error\(s\)" $(OWN)/x_check_fault/build.log | awk '!seen[$$0]++'; exit 1; }
	if vvp -n $(OWN)/x_check_fault/sim > $(OWN)/x_check_fault/run.log; then \
	  cat $(OWN)/x_check_fault/run.log; echo "x-check passed with the up_clk divider left without reset"; exit 1; fi
	cat $(OWN)/x_check_fault/run.log
	grep -q "up_clk x" $(OWN)/x_check_fault/run.log

# memory BIST on the netlist with a stuck bit in bank 3, using the clock gate
# model of the scan testbench
bist-fault: $(NETLIST) $(OWN)/cells.v
	mkdir -p $(OWN)/bist_fault
	$(VERILATE_NETLIST) --top-module bist_fault_tb --Mdir $(OWN)/bist_fault/obj -o sim $(OWN)/cells.v \
	  -v tests/scan_shift_tb.sv $(IO_MODEL) tests/cases/sram_stuck_bit.sv $(NETLIST) tests/bist_fault_tb.sv \
	  > $(OWN)/bist_fault/build.log 2>&1 || { grep -A3 "%Error" $(OWN)/bist_fault/build.log; exit 1; }
	$(OWN)/bist_fault/obj/sim $(NETLIST_START) | tee $(OWN)/bist_fault/run.log
	grep -q "^bist-fault PASS" $(OWN)/bist_fault/run.log

# with the kit's good SRAM the bench must miss the failure it expects in bank 3
bist-fault-fault: $(NETLIST) $(OWN)/cells.v
	mkdir -p $(OWN)/bist_fault_fault
	$(VERILATE_NETLIST) -DFUNCTIONAL --top-module bist_fault_tb --Mdir $(OWN)/bist_fault_fault/obj -o sim \
	  $(OWN)/cells.v -v tests/scan_shift_tb.sv $(IO_MODEL) $(SRAM_MODEL) $(NETLIST) tests/bist_fault_tb.sv \
	  > $(OWN)/bist_fault_fault/build.log 2>&1 || { grep -A3 "%Error" $(OWN)/bist_fault_fault/build.log; exit 1; }
	if $(OWN)/bist_fault_fault/obj/sim $(NETLIST_START) > $(OWN)/bist_fault_fault/run.log; then \
	  cat $(OWN)/bist_fault_fault/run.log; echo "bist-fault passed with a good SRAM in bank 3"; exit 1; fi
	cat $(OWN)/bist_fault_fault/run.log
	grep -q "bank 3 passed, expected to fail" $(OWN)/bist_fault_fault/run.log

# power of BIST against the workload, each from a window of a bench run on the
# netlist, with parasitics from placement unless a SPEF is given
POWER := $(OWN)/bist_power
POWER_WINDOW_NS ?= 10000
# The idle window opens at the datapath hold near the workload's end, where
# the bench ended before a window of 10 us had closed, so it is shorter.
POWER_WINDOW_NS_idle ?= 5000
POWER_SPEF ?=
POWER_TEST_bist := bist
POWER_TEST_workload := workload
POWER_TEST_idle := workload

# Synthesis names most cells with a leading underscore, which Verilator leaves
# out of a trace unless told. Only the fast path is optimized, because at -O1
# the trace declarations of every cell pin take far longer to compile than the
# design itself.
$(POWER)/obj/sim: $(NETLIST) $(OWN)/cells.v $(BENCH_FILES) tests/power_window.sv tests/power_window.vlt
	rm -f $@
	mkdir -p $(POWER)
	$(filter-out -CFLAGS -O1,$(VERILATE_NETLIST)) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -DFUNCTIONAL \
	  --trace --trace-underscore tests/power_window.vlt --top-module power_window --Mdir $(POWER)/obj -o sim $(OWN)/cells.v \
	  -v tests/scan_shift_tb.sv $(IO_MODEL) $(SRAM_MODEL) $(NETLIST) $(BENCH_FILES) tests/power_window.sv \
	  > $(POWER)/build.log 2>&1 || { grep -A3 "%Error" $(POWER)/build.log; exit 1; }

$(POWER)/%.vcd: $(POWER)/obj/sim
	rm -f $@ $@.part
	$(POWER)/obj/sim +test=$(POWER_TEST_$*) +period_ns=$(CORE_PERIOD) +window=$* +length_ns=$(or $(POWER_WINDOW_NS_$*),$(POWER_WINDOW_NS)) \
	  +dump=$@.part $(NETLIST_START) > $(POWER)/$*.log 2>&1 || { tail -5 $(POWER)/$*.log; exit 1; }
	grep "^power window $*" $(POWER)/$*.log
	mv $@.part $@

bist-power: $(POWER)/bist.vcd $(POWER)/workload.vcd
	ODB=$(NETLIST_ODB) SPEF=$(POWER_SPEF) BIST=$(POWER)/bist REFERENCE=$(POWER)/workload \
	  openroad -no_init -threads $(OWN_THREADS) -exit scripts/bist_power.tcl 2>&1 | tee $(POWER)/result.txt
	grep -q "^bist-power PASS" $(POWER)/result.txt

# against a window of the workload run with the datapath held and the banks
# empty, the comparison itself must fail
bist-power-fault: $(POWER)/bist.vcd $(POWER)/idle.vcd
	if ODB=$(NETLIST_ODB) SPEF=$(POWER_SPEF) BIST=$(POWER)/bist REFERENCE=$(POWER)/idle \
	  openroad -no_init -threads $(OWN_THREADS) -exit scripts/bist_power.tcl > $(POWER)/fault.txt 2>&1; then \
	  cat $(POWER)/fault.txt; echo "bist-power passed against an idle window"; exit 1; fi
	cat $(POWER)/fault.txt
	grep -q "^bist-power FAIL  BIST .* above idle" $(POWER)/fault.txt

# memory BIST on the netlist with the kit's SRAM, started and read back with
# downlink packets
bist-pass: $(NETLIST) $(OWN)/cells.v
	mkdir -p $(OWN)/bist_pass
	$(VERILATE_NETLIST) -DFUNCTIONAL --top-module bist_pass_tb --Mdir $(OWN)/bist_pass/obj -o sim $(OWN)/cells.v \
	  -v tests/scan_shift_tb.sv $(IO_MODEL) $(SRAM_MODEL) $(NETLIST) tests/bist_pass_tb.sv \
	  > $(OWN)/bist_pass/build.log 2>&1 || { grep -A3 "%Error" $(OWN)/bist_pass/build.log; exit 1; }
	$(OWN)/bist_pass/obj/sim $(NETLIST_START) | tee $(OWN)/bist_pass/run.log
	grep -q "^bist-pass PASS" $(OWN)/bist_pass/run.log

# with the stuck bit in bank 3 the same bench must fail
bist-pass-fault: $(NETLIST) $(OWN)/cells.v
	mkdir -p $(OWN)/bist_pass_fault
	$(VERILATE_NETLIST) --top-module bist_pass_tb --Mdir $(OWN)/bist_pass_fault/obj -o sim $(OWN)/cells.v \
	  -v tests/scan_shift_tb.sv $(IO_MODEL) tests/cases/sram_stuck_bit.sv $(NETLIST) tests/bist_pass_tb.sv \
	  > $(OWN)/bist_pass_fault/build.log 2>&1 || { grep -A3 "%Error" $(OWN)/bist_pass_fault/build.log; exit 1; }
	if $(OWN)/bist_pass_fault/obj/sim $(NETLIST_START) > $(OWN)/bist_pass_fault/run.log; then \
	  cat $(OWN)/bist_pass_fault/run.log; echo "bist-pass passed with a stuck bit in bank 3"; exit 1; fi
	cat $(OWN)/bist_pass_fault/run.log
	grep -q "bank 3 failed, expected to pass" $(OWN)/bist_pass_fault/run.log

# pad list of a database, checked against the plan's pad table
PAD_ODB ?= $(BUILD)/final.odb
PAD_LIST ?= doc/pad_list.rst

pad-list:
	mkdir -p $(OWN)/pad_list
	openroad -no_init -python -exit scripts/pad_list.py --odb $(PAD_ODB) --output $(PAD_LIST) \
	  2>&1 | tee $(OWN)/pad_list/result.txt
	grep -q "^pad-list PASS" $(OWN)/pad_list/result.txt

# up_frame and up_data[7] trade places, each with its bond pad
pad-list-fault:
	mkdir -p $(OWN)/pad_list_fault
	openroad -no_init -python -exit tests/cases/pad_swap.py $(PAD_ODB) $(OWN)/pad_list_fault/swapped.odb \
	  > $(OWN)/pad_list_fault/swap.log 2>&1 || { tail -5 $(OWN)/pad_list_fault/swap.log; exit 1; }
	if openroad -no_init -python -exit scripts/pad_list.py --odb $(OWN)/pad_list_fault/swapped.odb \
	  --output $(OWN)/pad_list_fault/pad_list.rst > $(OWN)/pad_list_fault/result.txt 2>&1; then \
	  cat $(OWN)/pad_list_fault/result.txt; echo "pad-list passed a database with two pads swapped"; exit 1; fi
	rm -f $(OWN)/pad_list_fault/swapped.odb
	grep "^pad-list FAIL" $(OWN)/pad_list_fault/result.txt
	grep -q "^pad-list FAIL  east edge differs from the plan at position 9: up_data\[7\] placed, up_frame planned" \
	  $(OWN)/pad_list_fault/result.txt

# hand-off views read back, with a record of what each showed
HANDOFF ?= $(VIEWS)
VIEWS_RECORD ?= runs/views.rst

views-check:
	mkdir -p $(OWN)/views_check
	$(PYTHON_EXE) scripts/views_check.py --views $(HANDOFF) --work $(OWN)/views_check --record $(VIEWS_RECORD) \
	  | tee $(OWN)/views_check/result.txt
	grep -q "^views-check PASS" $(OWN)/views_check/result.txt

# a SPEF without one net and an SDC with a port the chip does not have
views-check-fault:
	rm -rf $(OWN)/views_check_fault
	mkdir -p $(OWN)/views_check_fault
	$(PYTHON_EXE) tests/cases/views_fault.py $(HANDOFF) $(OWN)/views_check_fault/handoff
	if $(PYTHON_EXE) scripts/views_check.py --views $(OWN)/views_check_fault/handoff --work $(OWN)/views_check_fault \
	  --record $(OWN)/views_check_fault/views.rst > $(OWN)/views_check_fault/result.txt; then \
	  cat $(OWN)/views_check_fault/result.txt; echo "views-check passed a faulty SPEF and SDC"; exit 1; fi
	cat $(OWN)/views_check_fault/result.txt
	grep -q "^FAIL  troon_roc_slow_1p08V_125C.spef .*not every net annotated" $(OWN)/views_check_fault/result.txt
	grep -q "^FAIL  troon_roc_func.sdc .*adc_data\[16\]" $(OWN)/views_check_fault/result.txt

# power-integrity page of a sign-off run, with its drop maps
IR_SIGNOFF ?= build/signoff/$(DESIGN)
IR_ODB ?= $(BUILD)/final.odb
IR_REPORT ?= doc/ir_report.rst
IR_MAPS ?= runs
IR_RUN ?=
IR_CHANGES ?=

ir-report:
	mkdir -p $(OWN)/ir_report
	openroad -no_init -python -exit scripts/ir_report.py --signoff $(IR_SIGNOFF) --odb $(IR_ODB) --output $(IR_REPORT) \
	  --maps $(IR_MAPS) $(if $(IR_RUN),--run "$(IR_RUN)") $(if $(IR_CHANGES),--changes $(IR_CHANGES)) 2>&1 \
	  | tee $(OWN)/ir_report/result.txt
	grep -q "^ir-report wrote" $(OWN)/ir_report/result.txt

# one line of the VSS voltages damaged in a copy of the run
IR_FAULT := $(OWN)/ir_report_fault

ir-report-fault:
	rm -rf $(IR_FAULT)
	mkdir -p $(IR_FAULT)/signoff/ir
	ln -s $(abspath $(IR_SIGNOFF))/report.json $(abspath $(IR_SIGNOFF))/power $(IR_FAULT)/signoff/
	ln -s $(abspath $(IR_SIGNOFF))/ir/* $(IR_FAULT)/signoff/ir/
	rm $(IR_FAULT)/signoff/ir/VSS.voltage.csv
	sed '1000s/,[^,]*$$/,1.19x/' $(IR_SIGNOFF)/ir/VSS.voltage.csv > $(IR_FAULT)/signoff/ir/VSS.voltage.csv
	if openroad -no_init -python -exit scripts/ir_report.py --signoff $(IR_FAULT)/signoff --odb $(IR_ODB) \
	  --output $(IR_FAULT)/ir_report.rst --maps $(IR_FAULT) > $(IR_FAULT)/result.txt 2>&1; then \
	  cat $(IR_FAULT)/result.txt; echo "ir-report wrote a page from a damaged voltage file"; exit 1; fi
	cat $(IR_FAULT)/result.txt
	test ! -e $(IR_FAULT)/ir_report.rst
	grep -q "^ir-report FAIL  cannot read a number from '1.19x' in .*VSS.voltage.csv line 1000" $(IR_FAULT)/result.txt

# Bench runs across the wraps of the time base and the sample counters, which
# tests/wrap_check_tb.sv sets near their ends after reset. The time wraps in
# bench periods 230, 103 and 370, among pulses on every port, and the counts
# wrap between the counter snapshots of the overrun's 60 ns phase.
WRAP := $(OWN)/wrap_check
WRAP_RUNS := single pedestal latency overrun
WRAP_single := +test=single +time_start=8388378
WRAP_pedestal := +test=pedestal +time_start=8388505
WRAP_latency := +test=latency +time_start=8388238
WRAP_overrun := +test=overrun +accepted_start=-665 +lost_start=-1990
WRAP_MODELS := $(OWN)/cells.v -v tests/scan_shift_tb.sv $(IO_MODEL) $(SRAM_MODEL)
WRAP_BENCH := $(BENCH_FILES) tests/wrap_check_tb.sv
SYNTH_NETLIST := $(BUILD)/1_synth.v

.PHONY: wrap-check wrap-check-synth wrap-check-final wrap-check-fault

# $(1) folder, $(2) design files, $(3) Verilator with its options
define wrap_build
	mkdir -p $(1)
	rm -f $(1)/obj/sim
	$(3) -DFUNCTIONAL --top-module wrap_check_tb --Mdir $(1)/obj -o sim $(WRAP_MODELS) $(2) $(WRAP_BENCH) \
	  > $(1)/build.log 2>&1 || { grep -A3 "%Error" $(1)/build.log; exit 1; }
endef

# every run, kept going after a failure, passes with both verdict lines
# $(1) folder, $(2) further plusargs
define wrap_runs
	rm -f $(1)/result.txt
	$(foreach run,$(WRAP_RUNS),/usr/bin/time -f %e -o $(1)/$(run).time $(1)/obj/sim $(WRAP_$(run)) \
	  +period_ns=$(CORE_PERIOD) $(2) > $(1)/$(run).log 2>&1; \
	  if grep -q "^BENCH PASS" $(1)/$(run).log && grep -q "^wrap-check PASS" $(1)/$(run).log; \
	  then verdict=PASS; else verdict=FAIL; fi; \
	  echo "wrap-check $(run) $$verdict in $$(tail -1 $(1)/$(run).time) s" >> $(1)/result.txt;)
	grep -h "^wrap-check: \|^ERROR" $(foreach run,$(WRAP_RUNS),$(1)/$(run).log) | head -40 || true
	cat $(1)/result.txt
endef

$(WRAP)/rtl/obj/sim: $(OWN)/cells.v $(RTL_FILES) $(WRAP_BENCH)
	$(call wrap_build,$(WRAP)/rtl,$(RTL_FILES),$(VERILATE))

wrap-check: $(WRAP)/rtl/obj/sim
	$(call wrap_runs,$(WRAP)/rtl)
	! grep -q FAIL $(WRAP)/rtl/result.txt

# The netlists are flattened, so the deposit goes to the flops of the counters,
# found by their instance names. The synthesized netlist is copied, since its
# own rule would run synthesis.
$(WRAP)/synth/netlist.v: FORCE
	mkdir -p $(@D)
	test -s $(SYNTH_NETLIST) || { echo "no $(SYNTH_NETLIST)"; exit 1; }
	cmp -s $(SYNTH_NETLIST) $@ || cp $(SYNTH_NETLIST) $@

$(WRAP)/synth/wrap_paths.svh: $(WRAP)/synth/netlist.v $(OWN)/cells.v tests/wrap_paths.py
	python3 tests/wrap_paths.py --netlist $< --cells $(OWN)/cells.v --output $@

$(WRAP)/synth/obj/sim: $(WRAP)/synth/wrap_paths.svh $(WRAP_BENCH)
	$(call wrap_build,$(WRAP)/synth,$(WRAP)/synth/netlist.v,$(VERILATE_NETLIST) -DNETLIST +incdir+$(WRAP)/synth)

wrap-check-synth: $(WRAP)/synth/obj/sim
	$(call wrap_runs,$(WRAP)/synth,$(NETLIST_START))
	! grep -q FAIL $(WRAP)/synth/result.txt

# the final netlist unless NETLIST_ODB is given
wrap-check-final: NETLIST_ODB := $(BUILD)/final.odb

$(WRAP)/final/wrap_paths.svh: $(NETLIST) $(OWN)/cells.v tests/wrap_paths.py
	mkdir -p $(@D)
	python3 tests/wrap_paths.py --netlist $< --cells $(OWN)/cells.v --output $@

$(WRAP)/final/obj/sim: $(WRAP)/final/wrap_paths.svh $(WRAP_BENCH)
	$(call wrap_build,$(WRAP)/final,$(NETLIST),$(VERILATE_NETLIST) -DNETLIST +incdir+$(WRAP)/final)

wrap-check-final: $(WRAP)/final/obj/sim
	$(call wrap_runs,$(WRAP)/final,$(NETLIST_START))
	! grep -q FAIL $(WRAP)/final/result.txt

# Two faults that only the counter wraps reach, each patched into a copy of the RTL,
# must fail the run that reaches them with the message it gives.
$(WRAP)/fault_%/obj/sim: tests/cases/wrap_%.patch $(OWN)/cells.v $(RTL_FILES) $(WRAP_BENCH)
	rm -rf $(WRAP)/fault_$*
	mkdir -p $(WRAP)/fault_$*
	cp -r rtl $(WRAP)/fault_$*/rtl
	patch -s -p1 -d $(WRAP)/fault_$* < $<
	$(call wrap_build,$(WRAP)/fault_$*,$(addprefix $(WRAP)/fault_$*/,$(RTL_FILES)),$(VERILATE))

wrap-check-fault: wrap-check $(WRAP)/fault_view_time/obj/sim $(WRAP)/fault_lost_prefix/obj/sim
	$(call wrap_runs,$(WRAP)/fault_view_time)
	$(call wrap_runs,$(WRAP)/fault_lost_prefix)
	grep -q "^wrap-check latency FAIL" $(WRAP)/fault_view_time/result.txt \
	  || { echo "wrap-check passed with bit 20 of port 0's finished time inverted"; exit 1; }
	grep -q "^ERROR at .*: hit ch [0-9]* t 83[0-9]*\.[0-9]* .* left [0-9.]* periods after its last frame" \
	  $(WRAP)/fault_view_time/latency.log
	grep -q "^wrap-check overrun FAIL" $(WRAP)/fault_lost_prefix/result.txt \
	  || { echo "wrap-check passed with bit 23 of port 0's lost-frame conversion stuck at 0"; exit 1; }
	grep -q "^ERROR at .*: port 0 accepted [0-9]* and dropped [0-9]* samples in [0-9]* frames$$" \
	  $(WRAP)/fault_lost_prefix/overrun.log

# Bench checks that no sign-off run has seen fail, each run once on a copy of
# the RTL with a fault patched in
BENCH_FAULT := $(OWN)/bench_fault

.PHONY: bench-check-fault align-check-fault peak-drop-fault

$(BENCH_FAULT)/%/obj/sim: tests/cases/bench_%.patch $(OWN)/cells.v $(RTL_FILES) $(BENCH_FILES)
	rm -rf $(BENCH_FAULT)/$*
	mkdir -p $(BENCH_FAULT)/$*
	cp -r rtl $(BENCH_FAULT)/$*/rtl
	patch -s -p1 -d $(BENCH_FAULT)/$* < $<
	$(VERILATE) -DFUNCTIONAL --top-module troon_tb --Mdir $(BENCH_FAULT)/$*/obj -o sim $(WRAP_MODELS) \
	  $(addprefix $(BENCH_FAULT)/$*/,$(RTL_FILES)) $(BENCH_FILES) > $(BENCH_FAULT)/$*/build.log 2>&1 \
	  || { grep -A3 "%Error" $(BENCH_FAULT)/$*/build.log; exit 1; }

# The run fails by its errors, so its exit status is not read. It must reach
# the bench's own verdict, which a crash or the watchdog never prints.
# $(1) fault, $(2) plusargs
define bench_fault_run
	/usr/bin/time -f %e -o $(BENCH_FAULT)/$(1)/run.time $(BENCH_FAULT)/$(1)/obj/sim $(2) +period_ns=$(CORE_PERIOD) \
	  > $(BENCH_FAULT)/$(1)/run.log 2>&1 || true
	echo "$(1) $(2) ran in $$(tail -1 $(BENCH_FAULT)/$(1)/run.time) s"
	! grep -q "^BENCH PASS" $(BENCH_FAULT)/$(1)/run.log || { echo "the bench passed with $(1).patch"; exit 1; }
	grep "^BENCH FAIL with [0-9]* errors" $(BENCH_FAULT)/$(1)/run.log \
	  || { tail -5 $(BENCH_FAULT)/$(1)/run.log; echo "the run with $(1).patch ended without the bench's verdict"; exit 1; }
endef

# The two uplink receivers parse the same stream, so no uplink fault can keep
# the second from aligning without the first failing too. A group CRC that is
# never restarted makes every CRC after the first wrong: the first receiver
# reports each one, and the second, joined at bit time 1203 as in the
# sign-off's run, must give up at its third CRC. Its message is the 14th
# error, within the 40 that the bench prints. The frame mask is left out,
# because a receiver that never aligns cannot notice the masked pulse.
align-check-fault: $(BENCH_FAULT)/crc_restart/obj/sim
	$(call bench_fault_run,crc_restart,+test=single +uplink_join=1203)
	grep "^ERROR at [0-9.]* ns: second receiver not aligned 3 CRCs after bit time 1203$$" \
	  $(BENCH_FAULT)/crc_restart/run.log \
	  || { echo "the second receiver gave up on no CRC with the group CRC never restarted"; exit 1; }

# A bank that never counts a drop fails the wait for every bank to overflow
# before the peak is reached. Bank 5's LOST holding at 1 passes that wait,
# since every bank drops its first hit before the peak, so the peak check must
# be the first to fail.
peak-drop-fault: $(BENCH_FAULT)/lost_hold/obj/sim
	$(call bench_fault_run,lost_hold,+test=workload)
	grep -m1 "^ERROR" $(BENCH_FAULT)/lost_hold/run.log \
	  | grep "^ERROR at [0-9.]* ns: bank 5 dropped no hit in the peak$$" \
	  || { echo "bank 5 with its LOST held at 1 did not fail the peak check first"; exit 1; }

bench-check-fault: align-check-fault peak-drop-fault
