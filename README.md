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

The chip is not signed off. It has been taken three times through routing,
fill, the seal ring and the GDS, and the sign-off has run on each layout
(`runs/first-route.rst`, `runs/second-route.rst`, `runs/third-route.rst`).
The misses of the third layout, which the current scripts build, are listed
in `signoff/pending` with their figures. The table gives each target and the
run that measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 160 MS/s absorbed, no dead time | 160.000 MS/s, 0 samples dropped | bench `+test=workload`, at 41c21c3 |
| Cells | about 31,000 | 34,301 without buffers and ties (`LANES` = 2); 53,311 cells on the routed layout, with tree, repair, hold and antenna cells | `runs/synth-lanes.rst`, `runs/third-route.rst` |
| Core clock | 135 MHz at `slow_1p08V_125C`, 0.22 ns uncertainty, 5% OCV | setup -0.835 ns in func and bist after two repair rounds on the routed design, 55 endpoints (second layout -0.763 ns, first -1.543 ns) | sign-off on the third layout |
| Hold | every corner, 0.05 ns uncertainty | met in every mode and corner (second layout -0.551 ns at the slow corner) | sign-off on the third layout |
| Scan shift | 25 MHz | setup and hold met; shift simulation passes on the final netlist | sign-off on the third layout, `make scan-shift` |
| Port budgets | ADC 4.5/1.0 ns, uplink 6.0 ns, downlink 11 ns, scan 20 ns at the pins | constraints pass (sdc 34 items); port registers within the skew limit in every mode (second layout: uplink 0.973 ns against 0.5 ns) | sign-off on the third layout |
| Utilization | 53%, square core | 54.5% on the routed layout in a 1,905.12 um core (die 2,611 um); 53% needs a 1,935.36 um core and a 2,642 um die | `runs/third-route.rst` |
| Merge latency | a hit leaves within 10 core cycles of its head becoming oldest | 7 cycles worst by the budget in the plan; RTL assertion holds in every run; 26.5 core cycles from the ADC frame | bench `+test=latency` |
| Scan chains | four, balanced | 2,908, 2,908, 2,907, 2,907 flip-flops, shifted through on the third layout's final netlist | `make scan-shift` |
| Memory BIST | March C- of all eight banks, one pair at a time | passes on the third layout's final netlist; a stuck bit in bank 3 is found (BIST_STATUS 0xF701, BIST_FAIL 0x83A6) | `make bist-fault` |
| BIST power | below the power virus | 71.80 mW against the workload's 74.50 mW (typical corner, placement estimate) | `make bist-power` on the third layout's final netlist |
| Routing | Metal1 to Metal5 | no short, open or rule violation; 10 antenna nets left (second layout 129 shorts and 154 antenna nets) | sign-off on the third layout, `runs/third-route.rst` |
| Power | the power virus (`+test=workload`) sets the IR load | 69.5 mW at the typical corner | sign-off on the third layout, `runs/signoff.csv` |
| IR drop | 2% at 1.25 times power-virus power (1.6% at the virus power) | 6.19 mV (0.52%) on VDD, 10.74 mV (0.90%) on VSS; passes | sign-off on the third layout, `runs/ir-vdd.png`, `runs/ir-vss.png` |
| GDS | seal ring and fill, DRC and LVS clean | DRC passes, main and extra rules and density (767 markers of the kit's bond pads, Pad.fR, inside black boxes are noted, not counted); LVS passes (172,467 instances, 50,726 nets, 50 ports) | sign-off on the third layout |
| Mutants | 85% of 30, 70% of 20 in control | pass; survivors 9, 12, 18, 27, 103 | sign-off on every layout |
| Gate simulation | the bench on the synthesized and the final netlist | passes from three random starts and from all ones | sign-off on the third layout |
| Coverage | 90% of lines and branches | passes, in CI since RTL freeze | `make ci` |

## RTL freeze

The RTL was frozen at 41c21c3. It changed once since, at fa2a9ec, for
reasons from reports and a failing case: the third layout's sign-off put 51
of its 55 setup misses on the register file's decode (a register stage now
cuts it), its electrical check found one register driving the BIST inputs
of all eight SRAMs (a copy per pair of banks now drives them), and the lost
frames of a port were counted only up to 15 between two stored entries
(every lost frame is now counted in the ADC domain). The specification, the
design review and the testbench followed the change. Coverage of 90% of
lines and branches is part of the test command.

## Outline

The third routed layout put 1.234 mm2 of standard cells (fill excepted) and
0.745 mm2 of SRAMs in a 1,905.12 um core, 54.5%. At 53% that needs a square
core of 1,932.5 um; on the 30.24 um grid of rows and sites that is
1,935.36 um. The core's origin lies at 362.88 um (the first multiple of
30.24 um past the 343 um of seal ring, bond pad, pad, ring and clearance),
343 um follow its far edge, and the die is 2,642 um on a side (6.98 mm2,
within the 6,990,000 um2 of the goal). The fourth layout is built on that
outline; its utilization is measured on the routed design by
`scripts/check_floorplan.tcl` (`make check-floorplan EARLY_STAGE=final`).

Signals and clocks stay on Metal1 to Metal5. The flow routes signals on
Metal2 to Metal5, and `make check-top-layer` holds the routed database to
it: no signal or clock wire or via above Metal5, and port shapes above it
only on the bond pads. The sign-off's own layer limit is not used, because
the chip's ports are its bond pads on TopMetal2, which that limit counts as
signal routing.

## Open items

- The whole list of sign-off misses is `signoff/pending`, with the figures
  of the third layout's sign-off.
- Setup at the slow corner has been missed on all three layouts: -1.543,
  -0.763 and -0.835 ns. The third layout meets hold everywhere and routes
  clean, but its setup is 0.07 ns worse than the second's. What limits it:
  each repair round routes the whole design again, and the new wires take
  back part of what the repair reached on the old ones (+0.06 ns); the
  worst path runs through a buf_1 and a buf_2 of earlier repairs that drive
  160 and 290 fF of routed wire, from a register clocked at 3.60 ns to one
  at 2.56 ns, so the spread of clock arrivals costs about a nanosecond on
  that path.
- The detailed router cannot resume on a routed design that it reads back
  (DRT-1010 on wires with an extended point after a turn; with those taken
  out, 545,269 violations at the start of an incremental route). Each round
  of repair on the routed design (`flow/eco.tcl`) therefore routes the whole
  design again from its guides, and its new wires differ from those that the
  repair saw: on the third layout the first round ended at -1.033 ns of
  setup where its repair had reached +0.055 ns on the old wires; the worst
  path ran through a buf_1 of that repair, which drove 220 fF of routed wire
  and had been judged by a wire-load estimate.
- Antennas are mended with diodes ahead of each route, up to three rounds
  a repair; the last round's route can bring a few new ones.
- A clock net whose sinks lie on both sides of the SRAM column gets a copy
  of its buffer for the side with fewer sinks; the buffer itself stays in
  the channel, so its other sinks keep a wire of several hundred microns.
- Cells whose wells reach into the keep-out: the rows end at its edge, and
  the cells' wells and implants reach 0.24 um past their outlines. The
  finish stage leaves the last micron without fill cells; a logic cell
  there is reported but not moved, and the floorplan still ends the rows at
  the edge.
- The flow's stages before routing time with the platform's RC estimate and
  no capacitance scaling, so they see the routed design's setup too
  optimistically; only the repair on the routed design reads the sign-off's
  extraction.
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
  floorplan, power grid, clock trees, test)
- `doc/interface.rst`: interface specification (ports, formats, registers,
  execution timing, resets, BIST)
- `doc/design_review.rst`: review findings and what covers them
- `doc/integration.rst`: notes for chip integration
- `doc/pad_list.rst`: the pad list, generated from the final database
- `doc/ir_report.rst`: the power-virus IR report, generated from the
  sign-off's output
- `runs/`: the table of runs, a record of each run that decided something,
  the layout picture, drop maps and the views' record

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
| `make ci` | the test command: sign-off of the function (lock, design, bench, mutants, coverage), the flow through global placement with its checks, `signoff --early` in every mode, the floorplan and scan check and its fault case, and the project's own checks on the globally placed netlist |
| `make` | every stage to the GDS with seal ring and fill (`build/troon_roc/final.gds`): three repair rounds on the routed design (`eco`, `eco2`, `eco3`) come before the finish |
| `make views` | the hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make signoff` | every stage to GDS and the views, then `signoff run`, and on the final database the own checks with their fault cases: x-check, scan shift, BIST through packets (pass and stuck bit), BIST power, signal top layer, pad list, views read back, IR report |
| `make clock-report` | insertion (min, mean, max) and spread of each clock in each mode on the sign-off's extraction |
| `make calibrate-rc` | the flow's wire and via RC fitted again to the sign-off's extraction of a routed layout (`flow/settings/rc.tcl`), with the correlation |
| `make check-guides-fault` | the global route's guide check must pass the stored routes and fail once cells have moved |

CI stops the flow at global placement (`PLACE_STOP=global`): the repair
after it takes most of the placement stage and CI's checks do not need it.
`build/` holds every result and is not committed. Detailed routing runs on
`ROUTE_THREADS` (12), the other stages on `THREADS` (8); each stage runs
again when the content of its inputs or its thread count changes.
