# Troon-ROC

Troon-ROC is a 32-channel self-triggered readout chip for the strips of a GEM
tracking chamber, in IHP SG13G2. Four ADC ports deliver 10-bit samples at
5 MS/s per channel. Two pickoff lanes subtract each channel's baseline,
trigger on pulses and time them by digital constant fraction to 1/64 sample.
Hit words are buffered in eight 256x64 SRAM banks, and a merge sends them
oldest-first on an 8-lane uplink at 67.5 MHz with CRC-16. Configuration
arrives on a 2-lane downlink. The chip is implemented flat, with its 64-pad
ring, on a 135 MHz core clock.

![placed layout](runs/layout.png)

The chip is not signed off. It is placed and clock-tree synthesized with
timing met in every mode; routing, the GDS and the full sign-off run are
still open. The table gives the state of each target and the run that
measured it. Timing before routing rests on the platform's RC estimate, not
on extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 160 MS/s absorbed, no dead time | 160.000 MS/s, 0 samples dropped | bench `+test=workload`, function sign-off at 61542a3 |
| Cells | about 31,000 | 34,301 without buffers and ties (`LANES` = 2) | `runs/synth-lanes.rst`, synthesis at a43bc5d |
| Core clock | 135 MHz at `slow_1p08V_125C`, 0.22 ns uncertainty, 5% OCV | setup +0.102 ns placed, +0.050 ns after the clock tree (func and bist) | `runs/place-cts.rst`, a43bc5d |
| Hold | at `fast_1p32V_m40C`, 0.05 ns uncertainty | +0.047 ns after the tree (func), +0.046 ns (shift) | `runs/place-cts.rst`, a43bc5d |
| Scan shift | 25 MHz | setup +8.08 ns, hold +0.046 ns after the tree | `runs/place-cts.rst`, a43bc5d |
| Port budgets | ADC 4.5/1.0 ns, uplink 6.0 ns, downlink 11 ns, scan 20 ns | constraints accepted by `signoff --early` in every mode (sdc 34, constrained 26, exceptions 3 items) | CI trial at db03352 |
| Utilization | 53%, square core | 53.5% after the tree in a 1,905.12 um core (die 2,611 um) | `runs/place-cts.rst`, a43bc5d |
| Merge latency | a hit leaves within 10 core cycles of its head becoming oldest | 7 cycles worst by the budget in the plan; RTL assertion holds in every run; 26.5 core cycles from the ADC frame (bound 64) | bench `+test=latency` at 61542a3 |
| Scan chains | four, balanced | 2,908, 2,908, 2,907, 2,907 flip-flops; shift simulation passes on the placed netlist | `make scan-shift`, CI trial at db03352 |
| Memory BIST | March C- of all eight banks | passes in `+test=bist`; a stuck bit in bank 3 is found with the datapath reset held | `make bist-fault`, CI trial at db03352 |
| Routing | Metal1 to Metal5, no overflow | global route after the tree leaves 1,150 overflow; detailed routing not finished | `runs/route-column-fix.rst`, db03352 |
| IR drop | 2% at 1.25 times power-virus power (1.6% at the virus power) | not measured | open |
| GDS | seal ring and fill, DRC and LVS clean | not produced | open |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 caught; the bench's twelve runs take 49 s against the 40 s aimed at | `signoff run --only bench,mutants` at 5e1b507 |
| Coverage | 90% of lines and branches | passes | function sign-off at 61542a3 |

## Open items

- Routing: detailed routing, antenna repair, fill, the GDS with seal ring and
  fill, and the hand-off views have not been completed. Hold at global route
  misses by up to 0.76 ns on 2,173 endpoints, from clock wires that detour
  round the SRAM column.
- In `shift`, the 20 ADC inputs miss hold by up to 0.466 ns after the tree
  (minimum input delay 0 ns against about 2 ns of clock insertion).
- `troon_adc_rx` counts at most 15 lost frames between two stored entries,
  so with `core_clk` slower than about 200 ns or stopped the DROPPED
  counters undercount, while the specification counts every lost frame. No
  run goes that slow.
- The testbench's uplink receiver always starts at reset, so a receiver that
  joins the uplink mid-stream, or misses one frame pulse, is not simulated.
- The full `signoff run` has not been made, so timing with extracted
  parasitics, clock skew at the port registers, power, IR drop, DRC and LVS
  are unmeasured.
- Mutant survivors: a register of the fine-time divider and the downlink
  capture register without reset, bit 63 of the merge's word from bank 7
  (always 0 in a hit), `scan_en` stuck at its pad, and the copy of a
  remembered fine time when a crossing is found after the trigger. The
  bench's runs take 49 s together, over the 40 s that keeps gate simulation
  and mutants short.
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
`signoff/troon_roc.limits.toml`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the function (lock, design, bench, mutants, coverage), the flow through placement with its checks, `signoff --early` in every mode, the floorplan and scan check and its fault case, and the project's own checks |
| `make` | synthesis, floorplan, power grid and placement |
| `make signoff` | every stage to GDS, then `signoff run` and the own checks |

`build/` holds every result and is not committed.
