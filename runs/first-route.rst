First routed layout
===================

The flow of cff9428 took the chip through detailed routing, fill, the seal
ring and the GDS for the first time, and the whole sign-off ran on it
(``signoff run`` with every check, ten jobs). That run decided the changes of
41c21c3 and of the run after it, so its findings are kept here.

Routing
-------

Global routing after the tree ended with 526 overflow in ten congestion
iterations, in gcells at the mouths of the pair channels (capacity 20 to 24,
one to three over). Detailed routing on twelve threads converged in ten
iterations::

  iteration      0       1      2     3    4    ...  last
  violations  20,747  5,071  4,338  215   72         35

The 35 left are 30 shorts on Metal4, four Metal5 spacing faults and one Via4
cut spacing fault, all between signal or clock wires and the SRAMs' supply
pins or the Metal5 straps over them, along the pin edges of banks 4 and 5.
``check_antennas`` found 183 nets over the ratio, most of them long Metal4
wires into SRAM data registers (worst 290.9 against 200).

Sign-off on that layout
-----------------------

=============  ======================================================================
Check          Result
=============  ======================================================================
bench          17 of 17 runs pass
equiv, rtl     pass (6 and 6 items)
crossings      10 of 10 after the shift entry for ``rst_n`` was removed
coverage       pass
mutants        pass, survivors 9, 12, 18, 27 and 103 as before
power, ir      pass; worst drop 6.10 mV on VDD and 5.59 mV on VSS
lvs            24 of 25; one short, VDD and VSS with ``net17882``, the net of
               the routing shorts above
antenna        183 nets
routing        35 router markers, 8 traced shorts, and the 46 port nets whose
               bond pads are on TopMetal2
sdc            30 of 34: port budgets read against the pin edge (see below)
slack          44 of 57: setup -1.543 ns in func at the slow corner, hold
               -0.472 ns in func at the fast corner on 1,027 endpoints
clocks         17 of 27: port skew of the uplink registers 0.935 ns (limit
               0.5), clock slew 466 ps at ``u_uplink.shift[26]_reg`` (limit 150)
electrical     1 of 28: fanout 16 at 15 clock root buffers, slew 2.19 ns at
               ``u_pad_test_mode/p2c``, 110 pins over 300 fF
=============  ======================================================================

The flow's own post-route figures (setup +4.78 ns, hold -0.05 ns) were far
from these, because ``extract_parasitics`` alone annotates nothing: the
timer ran without wires. Written to a SPEF file and read back, the same
extraction with the sign-off's cut resistances gave hold -0.53 ns on the path
that the sign-off put at -0.47 ns.

The worst drops lay inside the SRAM column, in the pair channels (VDD at
1,379 um, 1,357 um in the channel of pair 2; VSS at 1,311 um, 627 um in the
channel of pair 0), where the logic sits under the SRAMs' Metal5 straps and
far from every pad. The power grid did not change for the second layout, so
its drop maps (``runs/second-route.rst``) stand for both.

Causes and fixes
----------------

- Port budgets: the SDC had counted port delays from the registers' mean
  clock arrival (``at_mean_arrival``), while at pads the sign-off reads them
  against the pin edge, where the ADC inputs came out at 2.9 to 6.4 ns. The
  delays are on the clock pins again (41c21c3).
- Setup: the worst path ran through a ``sg13g2_buf_1`` driving 505 fF with a
  3.2 ns slew and a ``sg13g2_buf_2`` driving 398 fF, both sized on global
  routes. Repair at global route now keeps 30% slew and capacitance margins
  and 0.2 ns of setup margin, and a repair stage on the routed design works
  from the sign-off's extraction (``flow/eco.tcl``).
- Hold: the capture clock of ``u_core.bank_word[*]_reg`` comes from the
  tree's macro and gate branch, whose first-level net crosses the column,
  2.03 ns against 0.99 ns at the launch. The repair stage on the routed
  design fixes hold with the extracted wires.
- Fanout: the tree builder gave the root buffer of each gated tree up to 16
  sinks. The tree stage now shares such a net among copies of its buffer
  (22 in the next run).
- ``test_mode`` is constant in func, so ``repair_design`` left its net alone.
  Its case analysis is now lifted for the repair, as for ``scan_en``.
- BIST power: ``make bist-power`` on the placed netlist gave 86.5 mW for a
  BIST window against 49.7 mW for the workload, because every SRAM's views
  charged BIST accesses while ``A_BIST_MEN`` was high. The BIST port of a
  bank outside the pair under test is now idle (41c21c3).

Not treated in this pass: the uplink registers' port skew, the clock slew at
``u_uplink.shift[*]_reg``, and the top-layer finding for the bond pads.
