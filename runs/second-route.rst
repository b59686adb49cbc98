Second routed layout
====================

The second layout was built from synthesis with the RTL frozen at 41c21c3
and the flow of d668ba8: port budgets on the clock pins, ``test_mode``
buffered, the fanout limit on gated tree roots, and repair margins at global
route. The fill of ``scripts/fill_front.py`` now also tops up Metal2 to
Metal5 after the kit's metal fill.

Clock tree
----------

The tree stage moved 30 buffers to their sinks, copied 53 for sinks in
another channel and added 22 for the fanout limit. The repair after the tree
inserted 1,716 hold buffers and left no pin for the delay cells::

  [INFO FLW-0031] clock buffers moved to their sinks: 30, copied for sinks in another channel: 53
  [INFO FLW-0033] 22 clock buffers added for the fanout limit
  [INFO RSZ-0032] Inserted 1716 hold buffers.
  [INFO FLW-0070] 0 delay cells ahead of pins that repair_timing left short of hold

Routing
-------

With the margins the global route after repair ended with 19 overflow,
against 526 on the first layout, and read setup +0.069 ns and hold -0.634 ns
on its own parasitics. Detailed routing did not converge as before::

  iteration      0       1      3    4 to 26    27 to 29    30
  violations  21,030  5,696    433    427 to 560  604 to 560  129

All 129 markers left are shorts on Metal5 between signal wires and the VDD
and VSS straps over the SRAMs, most of them over banks 2 and 3 (x 1,000 to
1,500 um, y 800 to 1,100 um), where the horizontal wires that cross the
column have only the gaps between the 2 um straps at a 20 um pitch.
``check_antennas`` found 154 nets over the ratio. Thirty iterations took
about two hours on twelve threads, most of it while other runs shared the
machine.

Area and fill
-------------

The routed design holds 53,253 cells (fill excepted) on 1.235 mm2 and the
SRAMs on 0.745 mm2, 54.6% of the 1,905.12 um core. At 53% the core would be
1,933.3 um on a side, 1,935.36 um on the 30.24 um grid of rows and sites.
The stream's own check read the lowest window densities after fill as
Metal1 25.3%, Metal2 35.6%, Metal3 39.6%, Metal4 42.4% and Metal5 33.1%,
against the 25% minimum that the density deck found missed in 14 windows on
the first layout (24.8%).

Power grid
----------

The static drop at the power-virus power was 6.19 mV on VDD (0.52%) and
8.01 mV on VSS (0.67%), against 19.2 mV (1.6%). The maps ``runs/ir-vdd.png``
and ``runs/ir-vss.png`` were drawn by ``scripts/drop_map.py`` from the
sign-off's voltage files, with the colour scale from 0 (blue) to the 19.2 mV
limit (red). Places without a cell node, such as the SRAMs and the keep-out,
are grey. The worst drops lie in the pair channels inside the SRAM column
(VDD at 1,324 um, 1,312 um; VSS at 1,348 um, 627 um, at a clock buffer of
pair 0's channel), where the logic sits under the SRAMs' Metal5 straps and
far from every pad. The lowest drop is next to the west supply pads.

Sign-off
--------

The whole ``signoff run`` with ``--record`` (14 jobs, 70 minutes, the last
DRC deck of extra rules alone over an hour) ended with SIGNOFF FAIL only
because four rows of the pending list had nothing left under them (gatesim,
sdc, drc, record); they were removed. The checks that still fail are
routing, antenna, lvs, slack, clocks and electrical, each in
``signoff/pending`` with its figure. ``runs/signoff.csv`` holds the run's
main figures, as written by ``signoff run --record``::

  power_mw=69.644 setup_slack_ns=-0.76341 hold_slack_ns=-0.55061 cell_area_um2=1.2355e+06
  wire_length_um=3.785e+06 synth_cells=41309 bench_input_msps=160 bench_dropped_samples=0

What was not done: the repair stage on the routed design, antenna repair,
and any change to the Metal5 straps over the column.
