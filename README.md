# Troon-ROC

Troon-ROC is a 32-channel self-triggered readout chip for the strips of a GEM
tracking chamber, in IHP SG13G2. Four ADC ports deliver 10-bit samples at
5 MS/s per channel. Two pickoff lanes subtract each channel's baseline,
trigger on pulses and time them by digital constant fraction to 1/64 sample.
Hit words are buffered in eight 256x64 SRAM banks, and a merge sends them
oldest-first on an 8-lane uplink at 67.5 MHz with CRC-16. Configuration
arrives on a 2-lane downlink. The chip is implemented flat, with its 64-pad
ring, on a 135 MHz core clock.

![routed, filled GDS](runs/layout.png)

The chip is not signed off. It has been taken twice through routing, fill,
the seal ring and the GDS, and the whole sign-off has run on both layouts
(`runs/first-route.rst`, `runs/second-route.rst`). The misses of the second
layout, which the current scripts build, are listed in `signoff/pending`
with their figures: routing, antenna, LVS, slack, clocks and electrical. The table gives each target and the run that measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 160 MS/s absorbed, no dead time | 160.000 MS/s, 0 samples dropped | bench `+test=workload`, at 41c21c3 |
| Cells | about 31,000 | 34,301 without buffers and ties (`LANES` = 2); 53,253 cells on the routed layout, with tree, repair, hold and antenna cells | `runs/synth-lanes.rst`, `runs/second-route.rst` |
| Core clock | 135 MHz at `slow_1p08V_125C`, 0.22 ns uncertainty, 5% OCV | setup -0.763 ns in func after routing (first layout -1.543 ns) | sign-off on the second layout |
| Hold | every corner, 0.05 ns uncertainty | -0.551 ns at the slow corner, -0.361 ns at the fast corner, on scan data between banks (first layout -0.472 ns at the fast corner) | sign-off on the second layout |
| Scan shift | 25 MHz | setup +7.96 ns; shift simulation passes on the placed netlist; hold as above | sign-off on the second layout, `make scan-shift` |
| Port budgets | ADC 4.5/1.0 ns, uplink 6.0 ns, downlink 11 ns, scan 20 ns at the pins | constraints pass (sdc 34 items); uplink register skew 0.973 ns against 0.5 ns | sign-off on the second layout |
| Utilization | 53%, square core | 54.6% on the routed layout in a 1,905.12 um core (die 2,611 um) | `runs/second-route.rst` |
| Merge latency | a hit leaves within 10 core cycles of its head becoming oldest | 7 cycles worst by the budget in the plan; RTL assertion holds in every run; 26.5 core cycles from the ADC frame | bench `+test=latency` |
| Scan chains | four, balanced | 2,908, 2,908, 2,907, 2,907 flip-flops | `make scan-shift` |
| Memory BIST | March C- of all eight banks, one pair at a time | passes on the placed netlist; a stuck bit in bank 3 is found (BIST_STATUS 0xF701, BIST_FAIL 0x83A6) | `make bist-fault` |
| BIST power | below the power virus | 86.5 mW against 49.7 mW before the BIST port of idle banks was switched off (41c21c3); not measured since | `make bist-power` on the placed netlist |
| Routing | Metal1 to Metal5 | 129 Metal5 shorts to the straps over the SRAM column and 154 antenna nets left (first layout 35 and 183) | `runs/second-route.rst` |
| Power | the power virus (`+test=workload`) sets the IR load | 69.6 mW at the typical corner | sign-off on the second layout, `runs/signoff.csv` |
| IR drop | 2% at 1.25 times power-virus power (1.6% at the virus power) | 6.19 mV (0.52%) on VDD, 8.01 mV (0.67%) on VSS; passes | `runs/second-route.rst`, `runs/ir-vdd.png`, `runs/ir-vss.png` |
| GDS | seal ring and fill, DRC and LVS clean | DRC passes, main and extra rules and density (the kit's bond-pad Pad.fR markers are noted, not counted); LVS one short through the routing shorts | sign-off on the second layout |
| Mutants | 85% of 30, 70% of 20 in control | pass; survivors 9, 12, 18, 27, 103 | sign-off on both layouts |
| Gate simulation | the bench on the synthesized and the final netlist | passes from three random starts and from all ones | sign-off on the second layout |
| Coverage | 90% of lines and branches | passes, in CI since RTL freeze | `make ci` |

## RTL freeze

The RTL is frozen at 41c21c3. Its last change made the BIST port of every
bank outside the pair under test idle, because the SRAM views charge BIST
accesses whenever `A_BIST_MEN` is high (`runs/first-route.rst`). Later RTL
changes need a reason from a report, a review or a failing test. Coverage
of 90% of lines and branches is part of the test command.

## Outline

On the second routed layout the standard cells (fill excepted) cover
1.235 mm2 and the SRAMs 0.745 mm2. At 53% that needs a square core of
1,933.3 um. On the 30.24 um grid of rows and sites that is 1,935.36 um
(52.9%), and with the 362.88 um of pad ring, ring and seal ring on each side
a die of 2,662 um. The current floorplan keeps the 1,905.12 um core and
2,611 um die of the placement run, which give 54.6%.

## Open items

- The whole list of sign-off misses is `signoff/pending`. The largest are
  the Metal5 shorts over the SRAM column, hold (-0.551 ns) and setup
  (-0.763 ns) after routing. The flow's own post-route reports ran without
  wires (`extract_parasitics` alone annotates nothing), so only the
  sign-off's figures count.
- The repair stage on the routed design (`flow/eco.tcl`, `make eco`) stops in
  the detailed router with DRT-1010 on wires that it reads as diagonal, so
  `make finish` still takes the routed database without it.
- Antenna repair: on the global routes it stalled while overflow was left;
  154 nets remain on the second routed layout.
- Cells whose wells reach into the keep-out: the rows end at its edge, and
  the cells' wells and implants reach 0.24 um past their outlines. The
  finish stage leaves the last micron without fill cells; a logic cell
  there is reported but not moved, and the floorplan still ends the rows at
  the edge.
- The clock tree leaves the top two levels crossing the SRAM column, and
  the gated branches arrive up to 1 ns after the register branch.
- `troon_adc_rx` counts at most 15 lost frames between two stored entries,
  so with `core_clk` slower than about 200 ns or stopped the DROPPED
  counters undercount, while the specification counts every lost frame. No
  run goes that slow.
- The testbench's uplink receiver always starts at reset, so a receiver that
  joins the uplink mid-stream, or misses one frame pulse, is not simulated.
- Mutant survivors: a register of the fine-time divider and the downlink
  capture register without reset, bit 63 of the merge's word from bank 7
  (always 0 in a hit), `scan_en` stuck at its pad, and the copy of a
  remembered fine time when a crossing is found after the trigger. The
  bench's runs take 49 s together, over the 40 s that keeps gate simulation
  and mutants short.
- The x-check runs Icarus with a 10 ps delay on every flop output in a copy
  of the kit's models; lost bits behind the clock tree without it were not
  reproduced here, so the delay is a precaution.
- The hold multicycle of the uplink outputs (`constraints/func.sdc`) rests on
  the phase assertion in `troon_uplink` and the testbench's check of
  `up_data` and `up_frame` against the falling edge of `up_clk`, in every run.
- The chip is flat, so no timing across hierarchy levels applies.

## Documents

- `doc/plan.rst`: implementation plan (structure, clocks, modes, budgets,
  floorplan, power grid, test)
- `doc/interface.rst`: interface specification (ports, formats, registers,
  resets, BIST)
- `doc/design_review.rst`: review findings and what covers them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something

## Build and test

The tools come with the machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit under `$PDK_ROOT` and
the OpenROAD flow platform files under `$FLOW_HOME`. The project's sign-off
tool is the installed `signoff` command, configured in
`signoff/troon_roc.toml` with the specification's limits in
`signoff/troon_roc.limits.toml`; what it has not yet passed stands in
`signoff/pending`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the function (lock, design, bench, mutants, coverage), the flow through placement with its checks, `signoff --early` in every mode, the floorplan and scan check and its fault case, and the project's own checks on the placed netlist |
| `make` | every stage to the GDS with seal ring and fill (`build/troon_roc/final.gds`) |
| `make views` | the hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make signoff` | every stage to GDS, then `signoff run` and the own checks on the final netlist |

`build/` holds every result and is not committed. Detailed routing runs on
`ROUTE_THREADS` (12), the other stages on `THREADS` (8); each stage runs
again when the content of its inputs or its thread count changes.
