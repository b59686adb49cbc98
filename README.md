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

The signed-off layout is the twenty-second, built from 6bd98ac (the RTL
with the repairs below, which differs from main's only in the wording of the
comment above the hold-bit registers of `troon_regs`; `make synth` on main's
RTL writes the same netlist, byte for byte) on the 1,935.36 um core and
2,642 um die of the goal (`runs/twenty-second-layout.rst`). In a clone of
its own it was built with `make finish views` at eight threads (twelve for routing), the stages up to
the power grid taken from an earlier build of the same files by their
stamps; on that build, from a checkout of 4383b32 (whose flow files are
6bd98ac's), `signoff run signoff/troon_roc.toml --record` ended in SIGNOFF
PASS (29 checks passed; frozen, rebuilt, levels and faults not
applicable, and record writing its figures to `runs/signoff.csv`), and the
own checks of `make signoff` passed with their fault cases on the same
build. Of those, `make bist-power` first stopped on a real variable of the
bench in the power trace and passed again at 4383b32, which leaves it out;
`make bist-power-fault` found no idle window and passed with the shorter
window of the next commit; `make ir-report` ran after the sign-off, whose
report it reads. Setup and hold are met in every mode and
corner (worst setup +0.043 ns, worst hold +0.047 ns); clock slew, port
skew, the electrical limits, routing, antennas, DRC and LVS, IR drop and
power at the power virus (80.31 mW), equivalence, gate simulation,
coverage and mutants pass. On the same build, from a checkout of f298857
(main's RTL), `signoff run signoff/troon_roc.toml` without `--record` also
ended in SIGNOFF PASS (30 checks passed, record finding the figures within
2% of `runs/signoff.csv`; the same setup, hold and power figures and the
same four mutant survivors). This layout is no tagged release, and it was not
built by `make release` from an empty build folder.

Release 1.3, the ninth layout, built from f60a033 with `make release` in a
fresh clone, is the last tagged release; it is signed off on the RTL before
the repairs below (`runs/releases.rst`, `runs/ninth-route.rst`): SIGNOFF
PASS (30 checks passed), worst setup +0.022 ns, worst hold +0.0502 ns.

Release 1.3 spreads the lanes, which release 1.2 left short of decap (a
droop bound of 174 mV against the plan's 120 mV, `runs/lane-charge.rst`).
A second global placement, resumed from where the cells stand, limits the
density over the lanes' 100 um tiles and the empty tiles beside them to
0.62; the clock tree is built from `sg13g2_buf_8` with `sg13g2_buf_4`
leaves in place of `sg13g2_buf_16` throughout; the keep-out's placement
blockage is 5 um wider than the keep-out. By release 1.2's method the
decap budget puts the lanes at 93.8 mV and every region within 120 mV,
with 97 of 334 tiles over 120 mV against 151 of 296 and the worst lane
tile at 287 mV against 565 mV (`runs/release-1.3-compare.rst`). Power in
the virus window fell from 89.28 to 78.69 mW, clock power from 39.11 to
27.72 mW. The cost is setup margin: +0.022 ns against release 1.2's
+0.174 ns and release 1.1's +0.107 ns (Open items), and the clock
insertion, whose mean now misses the plan's target by 0.46 ns.
The eighth layout (29eca9f), the same but for the keep-out blockage,
failed at the stream (`runs/eighth-route.rst`).

Release 1.2 is the seventh layout, built from b9b546f the same way (its
sign-off was run again on the same build after runs beside it were killed
for memory): SIGNOFF PASS (30 passed) in `make signoff` and `--release`;
setup +0.174 ns, hold +0.0501 ns, 89.28 mW, IR drop 8.84 / 5.85 mV.
Release 1.1 is the sixth layout with the bench runs across the wraps,
built from 2878aed the same way: its `make signoff` ended in SIGNOFF PASS
(30 passed) on the third try on the same build, after two sign-off runs
were killed for memory, and its `--release` run ended in SIGNOFF PASS (30
passed); setup +0.107 ns, hold +0.0496 ns, 89.26 mW, IR drop 8.05 / 6.05
mV. Release 1.0 is the fourth layout at 233ba3a, which is not signed off.
`runs/release-1.2-compare.rst` compares releases 1.1 and 1.2,
`runs/release-1.3-compare.rst` releases 1.2 and 1.3. The tags `v1.1`,
`v1.2` and `v1.3` mark the built commits, but tags are not carried with the branch:
the commit named here is the reference.

## Repairs of the RTL after release 1.3

Directed tests at the ports found four functional defects in release 1.3's
RTL and a set of paths that no timing check covered. Main carries the
mends; each of the four has a directed part in a bench run that fails on
release 1.3's RTL and passes on main.

| Defect | Mend | Bench run |
|---|---|---|
| A packet was dropped as a time-out when `dl_clk` stopped right after its last symbol, because a symbol reached the FIFO only two `dl_clk` edges after it was sampled | each symbol is written into the FIFO at the edge that samples it (`troon_dl_rx`); the first symbol accepted is still that of the fourth edge after `rst_n` | `config` (stops of 101 core cycles after the last CRC symbol and one symbol later, stops after the start code of 101 and 56 cycles, reply timing from the sampling edge) |
| Hit times were taken across a pause in a channel's samples (empty or lost entries), so a hit could leave after a younger one or carry a time 256 periods late | the specification now defines pauses; a crossing's coarse time is t(n) - 1, crossings before a pause never time a hit after it, the search and the fallback count periods, and the word's time is exact after any gap (`troon_lane_hit`) | `order` (the three cases of 20, 20 and 300 silent periods, a crossing after a pause, about 260 periods lost with hits open) |
| After an ADC domain reset the merge held every release until each lane finished a new entry, so the uplink sent short groups and idle bit times with hits waiting | each port's finished time is kept through the reset (`troon_lane_hit`) | `workload` (four ADC holds with about 2,000 hits stored) |
| A CHANNEL write could split one sample between two thresholds | the threshold read for `a[n] > thr` travels with the sample to the `a[n-1] <= thr` test (`troon_lane_baseline`, `troon_lane_cfd`) | `pedestal` (256 threshold writes on flat plateaus, 32 with a hit open) |
| The uplink, the accepted-sample counters and, during an ADC hold, the lanes took outputs of logic that a hold clears through the asynchronous set of a synchronizer, on paths that static timing does not follow | they take them only behind register copies of the hold bits, loaded at the same edge (`troon_regs`, `troon_bist`, `troon_core`); the reset crossing's reason in `signoff/troon_roc.toml` says what is timed | no bench change; the function is the same at the ports |

`signoff run signoff/troon_roc.toml --only lock,design,bench,mutants,coverage`
on 3d84db3 passes: bench 17 of 17, coverage, mutants 26 of 30 (control 20
of 20).

The twenty-second layout is the mended RTL's (above). Its placement holds
the lane array's release logic in one block for the lane density pass,
since the placer had split the view registers of ports 0 and 1 across the
SRAM column (-0.253 ns at the global route); with it the global route read
-0.014 ns with no overflow, detailed routing +0.125 ns and the repair
rounds +0.043 ns on the flow's extraction (`runs/twenty-second-layout.rst`).
The sign-off's figures are in the table below.

## Targets on the twenty-second layout

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 160 MS/s absorbed, no dead time | 160.000 MS/s, 0 samples dropped | bench `+test=workload`, sign-off of the twenty-second layout |
| Cells | about 31,000 | 42,774 in synthesis; on the routed layout 11,752 registers, 21,272 logic cells, 12,877 buffers, 2,925 clock buffers, 1,460 clock gates, 1,959 hold buffers, 3,007 antenna diodes (`make cell-kinds`) | sign-off of the twenty-second layout, `make cell-kinds` |
| Core clock | 135 MHz at `slow_1p08V_125C`, 0.22 ns uncertainty, 5% OCV | met in func, bist and shift at every corner; worst setup +0.043 ns | sign-off of the twenty-second layout |
| Hold | every corner, 0.05 ns uncertainty | met in every mode and corner, worst +0.047 ns | sign-off of the twenty-second layout |
| Clock insertion and spread | plan: core_clk mean 2.5 ns, maximum 3.0 ns, spread 1.0 ns at the slow corner; adc_clk 2.5 / 3.0 / 0.5 ns; dl_clk 2.0 / 2.5 / 0.3 ns | core_clk 1.911 / 2.316 / 3.309 ns (min / mean / max), spread 1.398 ns: mean met, maximum 0.309 ns and spread 0.398 ns over the plan; adc_clk 1.740 / 1.974 / 2.084 ns, 0.344 ns, met; dl_clk 1.197 / 1.201 / 1.215 ns, 0.018 ns, met (func at the slow corner) | `make clock-report` on the sign-off's extraction, `runs/clock-report.txt` |
| Scan shift | 25 MHz | setup and hold met; shift simulation passes on the final netlist (four chains of 2,938 flip-flops) | sign-off of the twenty-second layout, `make scan-shift` |
| Memory BIST | March C- of all eight banks, one pair at a time | passes on the final netlist (BIST_STATUS 0xFF01 within 153.6 us); a stuck bit in bank 3 is found (0xF701, BIST_FAIL 0x83A6) | `make bist-pass`, `make bist-fault` |
| BIST power | below the power virus | 69.10 mW in BIST against 80.20 mW in the workload's window (placement estimate of the wires); against an idle window (51.80 mW) the comparison fails as it should | `make bist-power`, `make bist-power-fault` |
| Merge latency | an isolated hit within 64 core cycles of the last bit of the latest frame with time tc + 16 | the latency run's worst, 27.6 core cycles from that edge; at most 54 by the bound derived in the plan (Merge latency) | bench `+test=latency`, sign-off of the twenty-second layout |
| Clock slew, port skew, electrical limits | 150 ps at the typical corner; the port budgets | the sign-off's clocks (27 items), electrical (28) and constrained (26) checks pass | sign-off of the twenty-second layout |
| Power | the power virus (`+test=workload`) sets the IR load | 80.31 mW at the typical corner in the virus's peak window | sign-off of the twenty-second layout, `doc/ir_report.rst` |
| IR drop | 2% at 1.25 times power-virus power | 7.79 mV (0.65%) on VDD, 5.06 mV (0.42%) on VSS, against 19.2 mV; static only, no dynamic IR analysis | sign-off of the twenty-second layout, `doc/ir_report.rst`, `runs/ir-vdd.png`, `runs/ir-vss.png` |
| Routing, GDS | Metal1 to Metal5; seal ring and fill, DRC and LVS clean | routing, DRC and LVS pass; no signal wire above Metal5 (52,654 routed nets) | sign-off of the twenty-second layout, `make check-top-layer` |
| Utilization | 53%, square core | cell area 1.242 mm2 on the 1,935.36 um core; die 2,642 um | sign-off of the twenty-second layout |
| Mutants, coverage, gate simulation | 85% of 30 mutants, 70% of 20 in control; 90% of lines and branches; the bench on the synthesized and final netlists | pass | sign-off of the twenty-second layout |

## Targets on release 1.3

The table gives each target and the run that measured it, on release 1.3
(the ninth layout), whose RTL is that before these repairs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 160 MS/s absorbed, no dead time | 160.000 MS/s, 0 samples dropped | bench `+test=workload`, sign-off of release 1.3 |
| Cells | about 31,000 | 43,623 in synthesis with buffers and ties (35,992 logic cells, 11,997 registers); 56,743 standard cells other than fill and decap on the routed layout, with tree, repair, hold and antenna cells (release 1.2 55,398) | sign-off of release 1.3, `make cell-kinds` |
| Core clock | 135 MHz at `slow_1p08V_125C`, 0.22 ns uncertainty, 5% OCV | met in func, bist and shift at every corner; worst setup +0.022 ns (func and bist, slow corner, lane 1 `select_port_reg` to `stored_baseline[134]` of its baseline ring; release 1.2 +0.174 ns, release 1.1 +0.107 ns) | sign-off of release 1.3 |
| Hold | every corner, 0.05 ns uncertainty | met in every mode and corner (worst +0.0502 ns, fast corner, func, bist and shift, bank 4's `sram_write_data[6]_reg` to the scan input of `sram_write_data[5]_reg` (a scan chain link); release 1.2 +0.0501 ns) | sign-off of release 1.3 |
| Clock insertion and spread | plan: core_clk mean 2.5 ns, maximum 3.0 ns, spread 1.0 ns at the slow corner; adc_clk 2.5 / 3.0 / 0.5 ns; dl_clk 2.0 / 2.5 / 0.3 ns | core_clk 2.474 / 2.958 / 3.451 ns (min / mean / max), spread 0.977 ns: spread met, mean 0.458 ns and maximum 0.451 ns over the plan (release 1.2 2.247 / 2.592 / 2.869 ns, 0.622 ns); adc_clk 2.558 / 2.799 / 2.934 ns, 0.376 ns: mean 0.299 ns over; dl_clk 1.383 / 1.475 / 1.532 ns, 0.149 ns, met; func at the slow corner, bist the same | `make clock-report` on the sign-off's extraction of release 1.3, `runs/clock-report.txt` |
| Clock slew | 150 ps at the typical corner | 134.2 ps, no register clock pin over (release 1.2 113.7 ps) | sign-off of release 1.3 |
| Scan shift | 25 MHz | setup and hold met; shift simulation passes on the final netlist (chains of 3,000, 2,999, 2,999, 2,999 flip-flops) | sign-off of release 1.3, `make scan-shift` |
| Port budgets | ADC 4.5/1.0 ns, uplink 6.0 ns, downlink 11 ns, scan 20 ns at the pins | constraints pass (sdc 34 items); port skew met in every mode (worst 0.488 ns in shift against 1.2 ns, 0.249 ns in func against 0.5 ns) | sign-off of release 1.3 |
| Utilization | 53%, square core | 53.6% on the routed layout (cells 1.262 mm2, SRAMs 0.745 mm2) in a 1,935.36 um core; die 2,642 um, 6.98 mm2 against the goal of 6.99 mm2 | sign-off of release 1.3 (placement check) |
| Merge latency | a hit leaves within 10 core cycles of its head becoming oldest, and an isolated hit within 64 core cycles of the last bit of the latest frame with time tc + 16 | 7 cycles worst by the budget in the plan; RTL assertion holds in every run, and the latency run checks every isolated hit against 64 cycles; at most 54 core cycles from the last bit of the latest frame with time tc + 16, a bound derived in the plan (Merge latency), not measured; the latency run's worst of 21 isolated hits was 27.4 core cycles from that edge (`signoff run signoff/troon_roc.toml --only bench` on fe274f7) | bench `+test=latency`, sign-off of release 1.3 and the bench run named; Troon-ROC implementation plan, Merge latency |
| Memory BIST | March C- of all eight banks, one pair at a time | passes on the final netlist, started and read through downlink packets (BIST_STATUS 0xFF01 within 156.2 us); a stuck bit in bank 3 is found (0xF701, BIST_FAIL 0x83A6) | `make bist-pass`, `make bist-fault` in the sign-off of release 1.3 |
| BIST power | below the power virus | 66.80 mW in BIST against 78.70 mW in the workload's window (placement estimate of the wires); against an idle window (51.40 mW) the comparison fails as it should | `make bist-power`, `make bist-power-fault` in the sign-off of release 1.3 |
| Routing | Metal1 to Metal5 | no short, open or rule violation; no antenna net; no signal wire above Metal5 (53,442 routed nets) | sign-off of release 1.3, `make check-top-layer` |
| Power | the power virus (`+test=workload`) sets the IR load | 78.69 mW at the typical corner in the virus's peak window (825,085 to 846,441 ns of the workload): clock 27.72, sequential 27.67, combinational 7.93, macros 1.41, pads 13.95 mW; leakage 0.100 mW with the decap (release 1.2 89.28 mW, clock 39.11 mW) | sign-off of release 1.3, `doc/ir_report.rst` |
| IR drop | 2% at 1.25 times power-virus power (1.6% at the virus power) | 7.74 mV (0.65%) on VDD, 5.17 mV (0.43%) on VSS at the virus window; passes (release 1.2 8.84 / 5.85 mV). Static only: no dynamic IR analysis is run; the decap budget is an estimate | sign-off of release 1.3, `doc/ir_report.rst`, `runs/ir-vdd.png`, `runs/ir-vss.png`, `runs/release-1.3-compare.rst` |
| GDS | seal ring and fill, DRC and LVS clean | DRC passes, main and extra rules and density, with 108,933 decap cells (767 markers of the kit's bond pads, Pad.fR, inside black boxes are noted, not counted); LVS passes | sign-off of release 1.3 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30); control 95% (19 of 20); survivors under Open items | sign-off of release 1.3 |
| Gate simulation | the bench on the synthesized and the final netlist | passes | sign-off of release 1.3 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | sign-off of release 1.3, `make ci` |

## RTL freeze

The RTL was frozen at 41c21c3. It changed once since, at fa2a9ec, for
reasons from reports and a failing case: the third layout's sign-off put 51
of its 55 setup misses on the register file's decode (a register stage now
cuts it), its electrical check found one register driving the BIST inputs
of all eight SRAMs (a copy per pair of banks now drives them), and the lost
frames of a port were counted only up to 15 between two stored entries
(every lost frame is now counted in the ADC domain). The specification, the
design review and the testbench followed the change. Two more changes came
from the global routes of the fifth layout: each port's view of its lane's
finished time is registered before the release compares the pairs
(792c47a, the path crossed the core), and the Gray-to-binary conversion of
the lost-frame count keeps one net per prefix level (f5819d9, synthesis had
folded it into a chain of 28 gates). Coverage of 90% of lines and branches
is part of the test command.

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

- `signoff/pending` is empty: nothing of the sign-off command is open on
  the twenty-second layout (main's RTL) or on release 1.3.
- The twenty-second layout misses two of the plan's clock targets at the
  slow corner (`runs/clock-report.txt`): core_clk's latest sink arrives at
  3.309 ns against a maximum of 3.0 ns (the BIST's failed flags, a BIST
  expected-bit copy and bank 4's address registers), and its spread is
  1.398 ns against 1.0 ns, the earliest sinks being bank 6's and bank 5's
  head and write registers and the SRAMs of banks 4 and 5 at 1.911 to
  1.960 ns. The sign-off's clocks and port skew checks pass. Its worst
  setup, +0.043 ns, is below the nineteenth layout's +0.189 ns on the old
  RTL; the global route's worst path was the BIST's next address into pair
  3's address register, with 1.3 ns of it in the clock arrivals.
- Release 1.3 meets the plan's 120 mV decap budget in the lanes and every
  region only by the decap budget, an estimate from a charge bound with no
  dynamic IR analysis; 97 of the 334 tiles that draw charge, 50 of them lane
  tiles, are still over 120 mV on their own, the worst a lane tile at 287
  mV, and rely on the decap of the tiles beside them.
- Release 1.3's worst setup, +0.022 ns, is below release 1.1's +0.107 ns
  (release 1.2 +0.174 ns). The cause study (`runs/cause-study.rst`) puts 18
  of the 20 worst endpoints on lane 1's `select_port_reg` to its baseline
  rings: the register stood 190 to 540 um from the rings' read muxes (1.33
  ns from its clock to the first mux gate), and launch and capture hung on
  the free and the gated trees, which part at the pad buffer (a clock term
  of 0.36 to 0.44 ns). The ninth layout lost 0.37 ns in that data path
  against the eighth, whose cells stayed within 230 um of the ring. Release
  1.4's flow copies such registers near their loads, and builds a faster
  tree (next item); its trial layouts are recorded in
  `runs/tenth-route.rst`. Of its six trial layouts the thirteenth, routed
  and signed off in its clone (SIGNOFF PASS, 29 passed), meets setup at
  +0.162 ns with 1,253 hold buffers, and misses core_clk's spread (1.037 ns
  against 1.0 ns), the fourth repair round's rule of splitting nothing (one
  net) and the worst lane tile of the decap budget (332 mV against 330
  mV); the fourteenth and fifteenth, which address those, stopped at the
  route gate on the BIST's far address and data paths (-0.030 and -0.080 ns).
  The sixteenth to nineteenth layouts (`runs/sixteenth-route.rst`) hold the
  BIST's state beside the column's middle during placement, give a
  `sg13g2_buf_8` to the 22 or 23 gate leaves whose estimated slew is
  highest, delay the earliest SRAMs' clocks, build the tree without dummy
  loads (4.13 mW less clock power at the global route) and lower the global
  router's adjustment on Metal3 and Metal5. The nineteenth layout passed the
  route gate at +0.200 ns with no overflow and is the committed flow's.
  Routed and signed off in its clone (SIGNOFF PASS, 29 passed) it meets
  setup at +0.189 ns, hold, the insertion means and maxima, the clock slew
  (116.2 ps, nothing split in the fourth round), the decap budget (lanes
  92.5 mV, 101 tiles over 120 mV, worst lane tile 249 mV) at 77.63 mW with
  26.39 mW of clock power, and misses core_clk's spread (1.130 ns: bank 5's
  gated registers at 1.734 ns, lane 1's at 2.863 ns) and the hold buffer
  count (1,802 against release 1.3's 1,554; the SRAM chains' later clock
  costs 240 of them at SRAM data inputs). The twentieth (channel
  register copies as well) stopped at the gate at -0.135 ns on lane 0's
  divider, whose launch clock runs through buffer copies for two pair
  channels. `runs/signoff.csv` holds the
  twenty-second layout's figures, from its recording sign-off run; release
  1.3's are in `runs/releases.rst`.
- The tree of `sg13g2_buf_8` with `sg13g2_buf_4` leaves misses the plan's
  insertion targets at the slow corner on release 1.3: core_clk 2.958 ns
  mean and 3.451 ns maximum against 2.5 and 3.0 ns, adc_clk 2.799 ns mean
  against 2.5 ns (its maximum, 2.934 ns, and both spreads, 0.977 and 0.376
  ns, are met; dl_clk meets all three). By segment (`runs/cause-study.rst`)
  eight levels of `sg13g2_buf_8` took 1.8 to 2.4 ns of core_clk, and the
  ADC clock lost 1.1 ns between its pad and its roots, because the tree
  builder had moved its mux to the roots. Release 1.4's flow uses
  `sg13g2_buf_16` levels up to 400 um apart, puts the muxes back beside
  their pads with a buffer behind each, and moves the roots out of the SRAM
  column. The sign-off's clocks and port skew checks pass on release 1.3.
- Clock slew is met with 15.8 ps to spare on release 1.3 (134.2 ps against
  150 ps; release 1.2 113.7 ps), with the smaller tree buffers, by two
  measures: clock-gate clusters cut at 200 um as well as at eight
  registers, and a last repair round on the routed design
  (`flow/eco_clock.tcl`) that splits any clock net with a register clock
  pin over 135 ps at the typical corner. On the sixth layout that round
  split one net of the tree builder, whose buffer stood 450 to 700 um from
  its sinks. The tree stage now moves such buffers among their sinks
  (`runs/tree-placement.rst`), and on releases 1.2 and 1.3 the round split
  nothing (release 1.3: worst 134.2 ps, 0 of 12,005 pins over 135 ps).
- The global route of the sixth layout read -0.082 ns on the calibrated
  estimate (6 endpoints), short of the +0.15 ns that detailed routing was to
  wait for; detailed routing was started from it, as the fifth layout's
  repair rounds had closed a similar gap, and the rounds after routing
  ended at +0.107 ns.
- The global route of the seventh layout read -0.030 ns with two gcells of
  overflow on Metal5 at channel mouths; detailed routing was started from
  it, resolved both gcells with no violation, and the repair rounds ended
  at +0.174 ns setup and +0.050 ns hold on the flow's extraction.
- Decap (seventh layout on): every free site after the last repair round,
  3.69 nF on release 1.2 and 3.64 nF on release 1.3. Its budget
  (`runs/decap-budget.rst`, `runs/release-1.3-compare.rst`) is an estimate
  that takes a whole core cycle's charge from the local capacitance alone;
  on release 1.3 it bounds the droop at 87.6 mV over the core, 93.8 mV in
  the lanes, 63.5 mV in merge and banks and 95.0 mV in the rest, against a
  target of 120 mV. No dynamic IR analysis is run, and the sign-off judges
  static drop only. The SRAMs' internal capacitance is not counted. What
  the decap cost, release 1.1 against 1.2: no setup or hold margin (decap
  goes in after the last repair round and is no timed cell, so timing is
  that of the rounds), leakage 0.019 to 0.101 mW at the typical corner, and
  the static drop on VDD rose from 8.05 to 8.84 mV; the tree stage changed
  in the same release, so the rise is not separated between the two.
- Setup after routing is +0.022 ns at the slow corner and hold +0.0502 ns
  at the fast corner on release 1.3, thin margins. The worst setup path
  runs in lane 1 from `select_port_reg` to its baseline ring
  (`stored_baseline[134]_reg` of ring 1); the worst hold path is a scan
  link in bank 4, `sram_write_data[6]_reg` to the scan input of
  `sram_write_data[5]_reg`.
- The wire estimate before detailed routing is fitted on the seventh to
  ninth layouts (`runs/estimate-refit.rst`). On the same netlist it reads
  the worst setup within 0.15 ns of the detailed route, and 0.09 ns low to
  0.03 ns high against the final result; the BIST compare endpoints read up
  to 0.46 ns optimistic, for a reason that was not studied. The fit and its
  test use the same three layouts, and the sixth layout's databases no
  longer exist.
- Detailed routing waits for a global route with no overflow and a worst
  setup of at least -0.067 ns on that estimate (`scripts/route_gate.py`,
  `make route-gate-fault`), the ninth layout's reading on the refitted
  estimate and the lowest from which a layout has closed after routing.
  The floor was +0.107 ns until the twenty-second layout, whose global route
  read -0.014 ns and which detailed routing then took to +0.125 ns before
  the repair rounds (`runs/twenty-second-layout.rst`); the lower floor
  rests on these two layouts only. Release 1.3's own global route on the
  old estimate (-0.254 ns, 11 gcells of overflow) does not pass it.
- Cells whose wells reach into the keep-out: the rows end at its edge, and
  the cells' wells and implants reach 0.24 um past their outlines. The
  finish stage leaves the last micron without fill cells; a logic cell
  there is reported but not moved.
- Mutants: on main (3d84db3) the bench catches 26 of the 30 drawn mutants,
  the 26 that the check asks, and 20 of 20 in the control draw. The four
  survivors are bit 23 of port 0's dropped-count conversion stuck at 0 (it
  changes the count only from 2^23 lost frames on), the fine-time
  divider's `divisor` without reset (each stage's valid bit is reset and a
  result is used only with its own divisor), bit 63 of the merge's word
  from bank 7 (always 0 in a hit) and lane 1's finished flag of port 0
  without reset (a port that shows time 0 as finished still holds every
  release until the time base passes 2^22 periods, 0.84 s). The adc_reset
  run catches the inverted bit 20 of a port's registered finished time
  (port 0's frames end 19 ADC cycles after the others') and a lane whose
  busy flag sticks (ADC holds set between a lane storing hits and the next
  entry). The overrun run's bank stress runs `core_clk` at 55 ns, where a
  full bank 3 or 5 has its head taken in the cycle of a write twice; that
  catch of the read priority and the write start rests on this timing and
  is lost if the stress is changed (at 51 ns the banks do not fill). Until
  release 1.3 `scan_en` stuck at its pad survived: `+test=scan` now pulses
  `scan_en` for two core cycles in test mode after two register writes and
  reads back a configuration register, which must then hold the last
  write's data; this runs only where the chains are absent (RTL and
  synthesis netlist) and is skipped, with a printed note, on the final
  netlist. `make wrap-check-fault` (below) patches the conversion bit and
  the finished-time view into copies of the RTL and sees both fail. The
  bench's runs took about 27.6 s together in the mutant check of
  `signoff run --only bench,mutants` on the mutant tests' commit (9d7f064),
  under the 40 s that keeps gate simulation and mutants short. The wrap
  runs are not part of that bench.
- The overrun run accepts a spike hit's coarse time up to 5 periods after
  the model's, every other field exact. After a spike the crossing falls on
  the next sample that the lane takes, whose time depends on which entries
  the full FIFO lost, and the model takes every frame because the ports do
  not show which were lost. Before the pause rules the check was exact, so
  this weakens it; the order check and every other field stay exact.
- Other limits of the new tests: the pile-up part of the threshold test
  places its writes 30 to 70 ns ahead of each channel's slot, a window read
  from the defective RTL's schedule, and caught the defect in 5 of its 32
  cases; around the `core_clk` hold of the pause test the model's window of
  lost entries is an estimate, which holds because the samples at both ends
  are flat; a fallback across lost entries and a crossing at the first
  sample after lost entries are not covered.
- Known limits of the mended lanes: a loss of 2^23 k + m entries in a row
  looks like a gap of m, since times have 23 bits, and the hit then closes
  by the modular rule with an exact time. Release after an ADC domain
  reset rests on an argument, not on hardware: the reset holds all four
  ports, the banks drain while it lasts, and after it every port passes a
  new entry long before a hit of a released port can close. F and d are
  read one core cycle after k, M, enable and the threshold, so a CFD write
  acts one slot before a BASELINE write made at the same edge; each sample
  still takes each setting once.
- Bench runs across the wraps. Times wrap after 2^23 periods (1.68 s) and
  the 32-bit sample counters after 2^29 frames, beyond any run of the
  sign-off's bench. `make wrap-check` runs the bench under a second top
  (`tests/wrap_check_tb.sv`) that sets the time base and the counters near
  their ends by a deposit after each reset, and the bench's own times are
  modular (`+time_start`). The single, pedestal and latency runs cross the
  time wrap with hits on every port before and after it, checked for
  order, merge latency, release and CRC against the model, and each hit
  must leave within 40 periods of its last frame. The overrun run crosses
  the accepted and lost-frame wraps between its counter snapshots.
  `make wrap-check-synth` and `make wrap-check-final` repeat the runs on
  the synthesized and the final netlist, where the deposit goes to the
  counters' flip-flops by instance name (`tests/wrap_paths.py`).
  `make wrap-check-fault` patches the dropped-count conversion bit and the
  finished-time view into copies of the RTL and must see them fail: hits from before the time wrap leave up to 350
  periods late, and the overrun run reads port 0's dropped count 2^26 +
  2^10 samples high. The wrap runs are own checks of `make ci` and `make
  signoff`, not runs of the sign-off's bench, so the mutant and coverage
  checks do not count them.
- Two checks of the bench are seen to fail only in fault cases of their own
  (`make bench-check-fault`, run by `make ci` and `make signoff`), each on a
  copy of the RTL with a fault patched in. With the uplink's group CRC never
  restarted, the second receiver, joined at bit time 1203, gives up after
  three CRCs (`second receiver not aligned 3 CRCs after bit time 1203`).
  With bank 5's LOST counter saturating at 1, the workload run's first error
  is `bank 5 dropped no hit in the peak`. The first receiver checks the same
  stream, so the CRC fault also gives errors of its own ahead of the second
  receiver's message.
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
| `make ci` | the test command: sign-off of the function (lock, design, bench, mutants, coverage), the flow through global placement with its checks, `signoff --early` in every mode, the floorplan and scan check and its fault case, the project's own checks on the globally placed netlist, the bench runs across the wraps on the RTL and the synthesized netlist with their fault case, the fault cases of two bench checks, and the route gate's fault case |
| `make` | every stage to the GDS with seal ring and fill (`build/troon_roc/final.gds`), detailed routing only past the route gate: three repair rounds on the routed design (`eco`, `eco2`, `eco3`) and a round that splits clock nets near the typical corner's clock slew limit (`eco4`) come before the finish |
| `make views` | the hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make signoff` | every stage to GDS and the views, then `signoff run`, and on the final database the own checks with their fault cases: x-check, scan shift, BIST through packets (pass and stuck bit), BIST power, signal top layer, pad list, views read back, IR report, the bench runs across the wraps on the RTL and both netlists, and the fault cases of two bench checks |
| `make release` | `make signoff`, and on the same build, once the GDS is written, `signoff run --record` (`build/signoff/record`) and `signoff run --release` (`build/signoff/release`) beside it; run in a fresh clone with an empty build folder |
| `make cell-kinds` | standard cells of the final database by kind (registers, clock gates, clock buffers, hold cells, other buffers, logic, antenna diodes, decap, fill) with their area |
| `make decap-budget` | charge per core cycle against capacitance by region, from the sign-off's power of the final database; `decap_tiles.txt` beside it gives each lane tile, the charge by kind of cell and the droop bounds by region |
| `make decap-room` | free sites of each region in pF of decap on a database before the finish (`ROOM_ODB`, default `4_place.odb`), against release 1.2's need |
| `make bench-check-fault` | the fault cases of the second uplink receiver's alignment limit and of the peak-window drop check |
| `make tree-distances` | each clock-tree buffer of `5_cts.odb` with its distance to the bounding box of its sinks |
| `make clock-report` | insertion (min, mean, max) and spread of each clock in each mode on the sign-off's extraction |
| `make release-reports` | on a finished build: the clock report, the cell kinds and the decap budget that a release record compares |
| `make release-compare` | the table of two builds after `release-reports` (`OLD_BUILD`, `NEW_BUILD`, `OLD_LABEL`, `NEW_LABEL`); `release-compare-fault` must see it stop on a build whose cell kinds lack a line |
| `make layout-picture` | `runs/layout.png` from the final GDS |
| `make calibrate-rc` | the flow's wire and via RC fitted again to the sign-off's extraction of a routed layout (`flow/settings/rc.tcl`), with the correlation |
| `make check-guides-fault` | the global route's guide check must pass the stored routes and fail once cells have moved |
| `make route-gate-fault` | the route gate must hold back the ninth layout's global route (-0.254 ns, 11 gcells of overflow) |

CI stops the flow at global placement (`PLACE_STOP=global`): the repair
after it takes most of the placement stage and CI's checks do not need it.
`build/` holds every result and is not committed. Detailed routing runs on
`ROUTE_THREADS` (12), the other stages on `THREADS` (8); each stage runs
again when the content of its inputs or its thread count changes.
