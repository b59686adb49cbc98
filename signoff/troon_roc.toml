include = "signoff/troon_roc.limits.toml"
design = "design.json"
patience = 4

# the database judged; an earlier stage can be named with -D stage=5_cts
[vars]
stage = "final"

[files]
synth = "build/troon_roc/1_synth.v"
odb = "build/troon_roc/$stage.odb"
gds = "build/troon_roc/final.gds"

# pad views join the kit's cells at every corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
mode = "func"
workload = "test=workload"
# The power virus's peak: every channel pulsing at full scale back to back,
# every bank full and the uplink saturated. The workload prints the window's
# start and end as FIGURE lines, so the drain after the pulses is left out.
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# limits that no cell meets, held to the SDC's instead
[[timing.macro_pin]]
name = ["u_core.gen_bank*.u_bank.u_sram.u_macro/A_DOUT*"]
reason = "The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the picofarad, a limit of almost nothing that no load meets. The flow holds the pins to the 64 fF meant, through a run-time copy of the views."

[[timing.macro_pin]]
name = ["u_pad_up_clk/pad", "u_pad_up_frame/pad", "gen_up_data*.u_pad/pad", "gen_scan_out*.u_pad/pad"]
reason = "The output pads' Liberty limits of 0.7 to 2.6 pF and 1.2 ns lie below the 5 pF board load, while their delay tables reach 10 to 30 pF, so the pad pins are held to their tables' range."

# scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flip-flop by a scan flip-flop and stitches four chains from scan_in to the scan_out gates after placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.gen_port[*].u_adc_port.u_fifo.gen_read_sync[*].u_sync.d_reg", "u_core.gen_port[*].u_adc_port.u_fifo.gen_write_sync[*].u_sync.d_reg", "u_core.u_dl_rx.u_fifo.gen_read_sync[*].u_sync.d_reg", "u_core.u_dl_rx.u_fifo.gen_write_sync[*].u_sync.d_reg", "u_core.gen_port[*].u_adc_port.gen_lost_sync[*].u_sync.d_reg"]
reason = "Gray-coded FIFO pointers and lost-frame counts, one bit into each two-stage synchronizer"

# In test mode rst_n drives every domain's reset directly, past the
# synchronizers. shift holds it high by case analysis, because the tester
# keeps it static through shift and capture, so it makes no crossing there.
[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n", "u_core.adc_hold_reg", "u_core.u_reset_ctrl.u_adc_reset.stage2_reg", "u_core.u_reset_ctrl.u_datapath_reset.stage2_reg", "u_core.u_reset_ctrl.u_dl_reset.stage2_reg"]
reason = "the chip reset pin, the ADC hold bit of CONTROL and each domain's synchronized reset reach other domains only as the asynchronous assertion of a reset synchronizer, which releases on its own clock. Paths through clear arcs are not timed. The uplink, the sample counters and, during an ADC hold, the lanes take the held logic's outputs only behind register copies of the hold bits, loaded at the same edge on timed core paths. Three untimed paths end at logic that keeps running, and none changes what the ports show: the LOST counters reach the reply data register, which loads only at the end of a request's cycle; a hold starts at or after that edge, and the next request comes at least 32 downlink symbols (over 100 core cycles) later; each bank's SRAM address, enable and write registers reach the SRAM, whose contents the reset discards and a BIST run writes in full before it reads; each bank's read_returning enables the clock of its read data register, which feeds only the head register, cleared by the same reset, and the BIST compare, which reads it only after a BIST read has loaded it"

[[crossing]]
scheme = "qualified"
from = ["u_core.gen_port[*].u_adc_port.u_fifo.gen_entry[*].stored[*]_reg"]
reason = "ADC port FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_dl_rx.u_fifo.gen_entry[*].stored[*]_reg"]
reason = "downlink FIFO entries, read only behind the synchronized write pointer"
