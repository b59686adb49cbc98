Sixth layout
============

The sixth layout is built by ``make signoff`` from synthesis, in an empty
build folder, with the RTL of the fifth layout and two flow changes for the
fifth layout's clock slew misses: clock-gate clusters cut at 200 um as well
as at eight registers (8887ced), and a fourth repair round on the routed
design that splits clock nets near the typical corner's limit (4bc1844).
The bench change of 3fd4444 (a ``scan_en`` pulse in ``+test=scan``) is in
the sign-off's function checks.

Clock-gate clusters
-------------------

The fifth layout's 60 register clock pins over 150 ps at the typical corner
hung on buffers behind clock-gate copies whose clusters were cut by count
alone, up to 757 um wide. Measured on the fifth layout's tree database,
1,022 of its 1,281 clusters spanned over 60 um, 598 over 100 um, 148 over
150 um, 24 over 200 um and 8 over 400 um, and every cluster over the limit
spanned 449 um or more. A limit of 80 um gave 2,117 gate copies and 2,404
leaf buffers, about twice the fifth layout's, and that run was stopped at
the tree. At 200 um the tree stage copied the gates 1,029 times with 1,316
leaf buffers (fifth layout 994 and 1,281), and the farthest register stands
140.2 um from its buffer.

Global route
------------

Flow at 8887ced, calibrated estimate, slow corner for setup, fast for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fifth layout (f5819d9)
     - Sixth layout (8887ced)
   * - setup after the tree's repair
     - +0.57 ns
     - +0.055 ns
   * - setup at global route before repair
     - -1.420 ns
     - -1.083 ns
   * - setup after repair and the second global route
     - +0.075 ns
     - -0.082 ns, 6 endpoints (``pair_time[0]_reg``)
   * - hold, ``func`` / ``shift`` at the fast corner
     - -0.182 / -0.151 ns
     - -0.100 / -0.134 ns (left to the repair after routing)
   * - overflow after repair
     - 1
     - 0

The tree stage removed 39 buffers of rebuffer chains. Detailed routing
started from this database: the fifth layout had gained 0.014 ns from its
global route to its first extraction, and the repair rounds on the routed
design had closed its remaining setup.

Detailed route and repair rounds
--------------------------------

Detailed routing ended with no violation (22,192 after the first pass) and
180 antenna nets, in 29.7 minutes on 12 threads. Each round's figures are
from its own extraction with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup before
     - Hold before
     - Changes
     - Setup after
     - Hold after
     - Antenna nets after
   * - 1 (``func``)
     - -0.183 ns
     - -0.088 ns
     - 203 diodes, 255 hold buffers, 7 buffers
     - +0.108 ns
     - +0.025 ns
     - 0
   * - 2 (``func`` and ``shift``)
     - +0.108 ns
     - -0.196 ns (``shift``)
     - 2 diodes, 30 hold buffers
     - +0.108 ns
     - +0.048 ns
     - 0
   * - 3 (chains removed)
     - +0.108 ns
     - +0.048 ns
     - 16 chained buffers removed, 2 diodes, 1 hold buffer
     - +0.108 ns
     - +0.051 ns
     - 0

Clock slew on the routed database
---------------------------------

``signoff run --only clocks -D stage=6_route`` on the routed database,
before the repair rounds, read two register clock pins over the limit at
the typical corner, against 60 on the fifth layout:

::

    fail slew/func/typ_1p20V_25C: 168.29 ps (at most 150), u_core.gen_bank[4].u_bank.stored[2]_reg/CLK; 2 of 11997 pins over

All three register pins over 110 ps hang on one net of the tree builder,
``clknet_6_26_0_core_clk_pad_regs``. Its ``sg13g2_buf_16`` stands at
(1499, 1718) um beside its parent, and its sinks, three leaf buffers and
three registers, lie 450 to 700 um away at (1758 to 1948, 1351 to 1518) um;
only a load inverter of the tree builder stands beside it.

::

    u_core.gen_bank[4].u_bank.stored[2]_reg/CLK          1831.6  1351.6  168.3 ps
    u_core.gen_bank[4].u_bank.stored[8]_reg/CLK          1806.2  1370.0  167.2 ps
    u_core.u_lane_array.view_finished_time[15]_reg/CLK   1761.6  1495.2  149.9 ps

The fourth repair round (``flow/eco_clock.tcl``) splits such nets on the
routed database. A trial on a copy of this database read the same 168.3 ps
from the flow's own extraction and moved the six far sinks to a copy of the
buffer, driven from the parent's net; it was stopped once the build's own
run of the round began.

Fourth repair round
-------------------

Flow at 4bc1844, on the third round's database (``make signoff``; the
stages before it were not run again, since their inputs were unchanged).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst register clock slew, typical corner, own extraction
     - 168.5 ps, 3 pins over 135 ps
     - 109.9 ps, none over 135 ps
   * - changes
     -
     - 1 clock net split, 6 sinks moved to ``clkbuf_6_26_0_core_clk_pad_regs_slew``; no setup or hold repair needed
   * - setup / hold, ``func``, both corners loaded
     - +0.108 / +0.051 ns
     - +0.107 / +0.050 ns
   * - router violations, antenna nets
     -
     - 0, 0

Sign-off
--------

``make signoff`` at 31a97f2, with ``signoff/pending`` empty, ran the fourth
round, the finish, the views, ``signoff run`` and the own checks. Its
verdict is SIGNOFF PASS (30 passed; not applicable: frozen, rebuilt,
levels, faults). The record check passed against ``runs/signoff.csv``,
which holds the fifth layout's figures: every main figure of this run lies
within 2% of them, and the file was not recorded again.

.. list-table::
   :header-rows: 1

   * - Check
     - Fifth layout
     - Sixth layout
   * - setup, slow corner, func and bist
     - +0.089 ns
     - +0.107 ns (``u_bist.element[2]_reg`` to ``bist_address[7]_reg``)
   * - hold, every mode and corner
     - met (worst +0.051 ns)
     - met (worst +0.0496 ns, shift at the fast corner, an ADC input)
   * - clock slew, typical corner
     - 207.5 ps, 60 pins
     - 109.9 ps, none over 150 ps
   * - port skew, worst
     - 0.505 ns, met
     - 0.374 ns (shift, limit 1.2 ns); func 0.262 ns (limit 0.5 ns)
   * - slew, capacitance and fanout, slow corner
     - met
     - met
   * - routing, antenna
     - clean, no antenna net
     - clean, no antenna net
   * - IR drop at the virus window (VDD / VSS)
     - 8.12 / 6.06 mV
     - 8.05 / 6.05 mV (0.67% / 0.50%, limit 1.6%)
   * - power, typical corner, virus window
     - 88.66 mW
     - 89.26 mW (clock 39.14, sequential 27.74, combinational 7.03, macros 1.41, pads 13.94)
   * - utilization, routed
     - 53.7%
     - 53.7% (cells 1.266 mm2, SRAMs 0.745 mm2)
   * - DRC, LVS
     - pass
     - pass
   * - mutants
     - 25 of 30, one short
     - 26 of 30; control 19 of 20

Own checks
----------

On the final netlist, after the sign-off in the same ``make signoff``:
x-check, scan shift (chains of 3,000, 2,999, 2,999 and 2,999 flip-flops,
12,008 to 12,009 bits each), bist-pass (0xFF01 within 156.2 us),
bist-fault (0xF701, BIST_FAIL 0x83A6), bist-power (78.10 mW in BIST against
89.10 mW in the workload's window), check-top-layer, pad-list, views-check
and ir-report (8.05 / 6.05 mV against 19.2 mV) pass, and each fault case
fails as intended.

Clock trees
-----------

``make clock-report`` on the sign-off's extraction, func at the slow corner
(``runs/clock-report.txt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Fifth layout: min / mean / max, spread
     - Sixth layout: min / mean / max, spread
     - Plan's target: mean / max, spread
   * - core_clk
     - 2.213 / 2.601 / 3.132 ns, 0.919 ns
     - 2.255 / 2.609 / 2.978 ns, 0.722 ns
     - 2.5 / 3.0 ns, 1.0 ns
   * - adc_clk
     - 1.888 / 2.041 / 2.096 ns, 0.208 ns
     - 1.924 / 2.077 / 2.141 ns, 0.217 ns
     - 2.5 / 3.0 ns, 0.5 ns
   * - dl_clk
     - 1.304 / 1.391 / 1.442 ns, 0.138 ns
     - 1.321 / 1.411 / 1.463 ns, 0.143 ns
     - 2.0 / 2.5 ns, 0.3 ns

core_clk now meets its maximum and spread; its mean stays 0.109 ns over the
plan's 2.5 ns. Its latest sinks are bank 2's head registers (2.978 ns).

Unchecked
---------

The layout was built by ``make signoff`` from synthesis in an empty build
folder on a new machine, with the committed scripts; the first run stopped
at the finish, whose script had been changed to read the fourth round's
database while the third round ran, and the second run went on from the
fourth round. No stage was run by hand. A clean clone of 31a97f2 passed
``.ci/run`` with an empty HOME at four threads (about 38 minutes, beside
the sign-off run).
