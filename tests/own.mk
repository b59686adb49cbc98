OWN := build/own
OWN_THREADS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
NETLIST_ODB ?= $(BUILD)/4_place.odb

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
IO_MODEL := $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
SRAM_MODEL := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The kit's pads drive their top-level ports as inouts, which Verilator
# reports as ASSIGNIN errors.
VERILATE := verilator --binary --timing --timescale 1ns/1ps -j $(OWN_THREADS) --build-jobs $(OWN_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -CFLAGS -O1
ICARUS := iverilog -g2012 -DFUNCTIONAL

.PHONY: scan-shift scan-shift-fault x-check x-check-fault bist-fault bist-fault-fault

# cell models from Liberty, without the clock gates
$(OWN)/cells.v: $(CELL_LIBERTY)
	mkdir -p $(OWN)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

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

# four-state simulation after reset
x-check:
	mkdir -p $(OWN)/x_check
	$(ICARUS) -s x_check_tb -o $(OWN)/x_check/sim $(CELL_MODELS) $(IO_MODEL) $(SRAM_MODEL) $(RTL_FILES) \
	  tests/x_check_tb.sv > $(OWN)/x_check/build.log 2>&1 || { grep -E ": error|error\(s\)" $(OWN)/x_check/build.log | awk '!seen[$$0]++'; exit 1; }
	vvp -n $(OWN)/x_check/sim | tee $(OWN)/x_check/run.log
	grep -q "^x-check PASS" $(OWN)/x_check/run.log

# up_clk loses its reset value in a copy of the uplink
x-check-fault:
	mkdir -p $(OWN)/x_check_fault
	sed -f tests/cases/x_check_fault.sed rtl/troon_uplink.sv > $(OWN)/x_check_fault/troon_uplink.sv
	if cmp -s rtl/troon_uplink.sv $(OWN)/x_check_fault/troon_uplink.sv; then \
	  echo "tests/cases/x_check_fault.sed changed nothing in rtl/troon_uplink.sv"; exit 1; fi
	$(ICARUS) -s x_check_tb -o $(OWN)/x_check_fault/sim $(CELL_MODELS) $(IO_MODEL) $(SRAM_MODEL) \
	  $(filter-out rtl/troon_uplink.sv,$(RTL_FILES)) $(OWN)/x_check_fault/troon_uplink.sv tests/x_check_tb.sv \
	  > $(OWN)/x_check_fault/build.log 2>&1 || { grep -E ": error|error\(s\)" $(OWN)/x_check_fault/build.log | awk '!seen[$$0]++'; exit 1; }
	if vvp -n $(OWN)/x_check_fault/sim > $(OWN)/x_check_fault/run.log; then \
	  cat $(OWN)/x_check_fault/run.log; echo "x-check passed with up_clk left without reset"; exit 1; fi
	cat $(OWN)/x_check_fault/run.log
	grep -q "up_clk x" $(OWN)/x_check_fault/run.log

# memory BIST with a stuck bit in bank 3, using the clock gate model of the scan testbench
bist-fault: $(OWN)/cells.v
	mkdir -p $(OWN)/bist_fault
	$(VERILATE) --top-module bist_fault_tb --Mdir $(OWN)/bist_fault/obj -o sim $(OWN)/cells.v -v tests/scan_shift_tb.sv \
	  $(IO_MODEL) tests/cases/sram_stuck_bit.sv $(RTL_FILES) tests/bist_fault_tb.sv \
	  > $(OWN)/bist_fault/build.log 2>&1 || { grep -A3 "%Error" $(OWN)/bist_fault/build.log; exit 1; }
	$(OWN)/bist_fault/obj/sim | tee $(OWN)/bist_fault/run.log
	grep -q "^bist-fault PASS" $(OWN)/bist_fault/run.log

# with the kit's good SRAM the bench must miss the failure it expects in bank 3
bist-fault-fault: $(OWN)/cells.v
	mkdir -p $(OWN)/bist_fault_fault
	$(VERILATE) -DFUNCTIONAL --top-module bist_fault_tb --Mdir $(OWN)/bist_fault_fault/obj -o sim $(OWN)/cells.v \
	  -v tests/scan_shift_tb.sv $(IO_MODEL) $(SRAM_MODEL) $(RTL_FILES) tests/bist_fault_tb.sv \
	  > $(OWN)/bist_fault_fault/build.log 2>&1 || { grep -A3 "%Error" $(OWN)/bist_fault_fault/build.log; exit 1; }
	if $(OWN)/bist_fault_fault/obj/sim > $(OWN)/bist_fault_fault/run.log; then \
	  cat $(OWN)/bist_fault_fault/run.log; echo "bist-fault passed with a good SRAM in bank 3"; exit 1; fi
	cat $(OWN)/bist_fault_fault/run.log
	grep -q "bank 3 passed, expected to fail" $(OWN)/bist_fault_fault/run.log
