Third routed layout
===================

The third layout was built from the placement of the second (the RTL
frozen at 41c21c3, placement unchanged) with the flow of 44d7013 and the
repair stage of 76964b7 and later. It answers three findings of the second
layout's sign-off: the Metal5 shorts over the SRAM column, the late gated
branches of the clock trees, and the routed design's timing, which only the
sign-off had seen.

Clock trees
-----------

The tree builder treats core_clk's 266 clock gates and eight SRAMs as macro
sinks. It had clustered them in fours up to 1,569 um across, and on the
second layout the sign-off read 0.73 and 0.97 ns in the first two stages of
that branch, and the registers behind the gates at 4.3 ns against 2.5 ns on
the free branch (slow corner). The tree stage now clusters gates in eights
within 60 um, puts a buf_16 beside the core_clk pad (which had driven 583 fF
with a 1.56 ns slew), and ``flow/cts_balance.tcl`` delays each free branch
until its registers' mean arrival equals that of the gated registers, with
buffers ahead of the clock muxes' test inputs for the ADC and downlink trees
in test mode. The stage reported (platform RC estimate, slow corner)::

  core_clk  clkbuf_regs_0_core_clk   1956 registers  2.720 ns -> 3.270 ns  gated mean 3.299 ns  4 buffers
  adc_clk   clkbuf_regs_1_adc_clk     460 registers  1.995 ns -> 2.366 ns  gated mean 2.307 ns  3 buffers
  dl_clk    clkbuf_regs_2_dl_clk       25 registers  1.564 ns -> 1.922 ns  gated mean 1.900 ns  3 buffers
  test inputs: ADC mux 3 buffers, downlink mux 6 buffers

The repair after the tree then inserted 834 hold buffers, against 1,716 on
the second layout.

Guides and detailed routing
---------------------------

On the second layout the incremental global route after repair began only
after the legalization that follows it, so the cells that legalization moved
kept their old guides: 39 nets had a pin more than a gcell from their
guides, and 11 of the 13 nets in the router's 129 Metal5 shorts were among
them (the router laid them outside their guides, across the SRAMs against
Metal5's direction). The global route stage now routes the whole design again
after repair and legalization, and ``flow/guides.tcl`` fails the stage if a
net keeps stale guides; it found none. ``make check-guides-fault`` sees the
check report 274 nets once 200 cells are moved 60 um.

The global route ended with 38 overflow, all at the west mouths of the
channels of pairs 1 and 2. Detailed routing then converged to 0 violations
in its eighth pass, in 976 s on 12 threads (the second layout: 7,105 s and
129 shorts left after 30 passes). ``check_antennas`` found 160 nets.

Repair on the routed design
---------------------------

``flow/eco.tcl`` extracts the routed design as the sign-off does: the
sign-off's cut resistances and, for the slow and fast corners, the
capacitance scaled by 1.12 and 0.88 (the sign-off's maximum and minimum RC).
On the second layout it then read setup -0.763 ns and hold -0.551 ns, equal
to the sign-off's; without the scaling it had read -0.233 ns.

The detailed router cannot work on a routed design that it reads back: it
stopped with DRT-1010 on wires whose turn is followed by an extended point
(at SRAM pins and pads), and with those wires taken out an incremental route
began with 545,269 violations and still had 539,277 after its second pass.
Each round of repair therefore removes every wire after its changes and
routes the whole design again from its guides, which the incremental global
route refreshes for the changed nets. Antennas are mended the same way: a
diode beside every gate pin that ``check_antennas`` reports, then the route,
in up to three rounds.

The two rounds (``make eco``, ``make eco2``), each on the sign-off's
extraction of its input, 12 threads:

.. list-table::
   :header-rows: 1

   * - Round
     - Modes
     - Before (setup / hold)
     - Changes
     - Diodes by route
     - After (setup / hold, own extraction)
     - Time
   * - 1, ``6_1_eco``
     - func
     - -1.703 / -0.528 ns
     - 33 buffers and 9 cells resized for slew and capacitance, 43 resized
       for setup, 678 hold buffers
     - 178, 38, 15; 8 antenna nets left
     - -1.033 / +0.014 ns (shift hold -0.105 ns at sign-off)
     - 2,876 s
   * - 2, ``6_2_eco``
     - func and shift
     - -1.033 / -0.105 ns
     - 3 clock nets split at the column, 6 buffers and 2 cells resized, 16
       resized for setup, 95 hold buffers
     - 10, 12, 4; 10 antenna nets left
     - -0.835 / +0.024 ns
     - 2,845 s

Each route after a round's changes ended with 0 router violations. The
repair reaches its targets on the wires that it read (+0.055 and +0.061 ns
of setup), and the new wires of the route then take part of it back: the
worst path after the second round runs through a buf_1 and a buf_2 of
earlier repairs, which drive 160 fF and 290 fF of routed wire, between a
register clocked at 3.60 ns and one at 2.56 ns. A sign-off of the checks that
the first round touched (``--only routing,antenna,lvs,slack,clocks,
electrical,parasitics,corners``) read routing clean but for the port nets on
TopMetal2, LVS clean (172,467 instances, 50,726 nets, 50 ports), the port
skew of every clock within its limit, setup -1.033 ns, hold met in func and
bist and -0.105 ns in shift, and clock slew 335 ps at five pins.

Sign-off
--------

The whole ``signoff run`` with ``--record`` (14 jobs) on the GDS of
``6_2_eco`` gave:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, slow / typical / fast
     - Hold
   * - func
     - -0.835 ns (55 endpoints) / met / met
     - met at every corner
   * - bist
     - as func
     - met at every corner
   * - shift
     - met at every corner
     - met at every corner

- Clocks pass in every mode: the port registers lie within the skew limit
  (the uplink's had been 0.973 ns from core_clk's mean on the second
  layout), and no clock pin is over 150 ps of slew at the typical corner
  (335 ps at five pins after the first repair round, before the three
  clock nets across the column were split).
- Routing: no short, open or rule violation; the only item left is the 46
  port nets on the bond pads' TopMetal2 (pending, the limit misreads the
  requirement). LVS passes: 172,467 instances, 50,726 nets and 50 ports.
- Antenna: 10 nets (worst 812.9 against 200, on Metal3 into a scan input).
- Electrical, slow corner: 14 pins over their slew limit (worst the SRAM
  BIST address inputs A_BIST_ADDR[4] of banks 4 and 5, 1.708 ns against
  0.595 ns) and 55 over their capacitance limit (u_core.bank_word[37]_reg/Q
  343.4 fF against 300; SRAM outputs up to 89.86 fF against 64).
- IR drop at the power-virus power: 6.19 mV (0.52%) on VDD, 10.74 mV
  (0.90%) on VSS, against 19.2 mV; the worst VSS node is a clock buffer of
  pair 0's channel (x 1,331 um, y 627 um). Maps in ``runs/ir-vdd.png`` and
  ``runs/ir-vss.png``.
- DRC passes: the main deck, the extra rules and density, in 3,418 s (767
  markers where the kit's bond pads meet their I/O cells, Pad.fR, lie inside
  black boxes and are noted, not counted).
- Power of the workload at the typical corner: 69.485 mW.
- Passing as well: lock, design, size, structure, placement, grid, equiv,
  bench, macros, crossings, parasitics, corners, coverage, exceptions,
  constrained, sdc, power, rtl, gatesim, mutants, ir, goals.
- Verdict: SIGNOFF FAIL, because the clocks row of the pending list had
  nothing left under it (it was taken out during the run); with the list as
  it now stands the open checks are routing (the port nets on TopMetal2
  only), antenna, slack and electrical.

``runs/signoff.csv`` holds the run's figures, as written by ``signoff run
--record``::

  power_mw=69.485 setup_slack_ns=-0.83516 hold_slack_ns=0.023979 cell_area_um2=1.2339e+06
  wire_length_um=3.7441e+06 synth_cells=41309 bench_input_msps=160 bench_dropped_samples=0

The project's own checks on the final netlist (``make signoff``'s list,
run with ``NETLIST_ODB`` set to ``final.odb``): x-check passes, the scan
shift passes through all four chains (2,908, 2,908, 2,907 and 2,907
flip-flops), BIST finds the planted stuck bit, and BIST draws 71.80 mW
against the workload's 74.50 mW (typical corner, placement estimate of the
parasitics); the fault case of bist-power (against an idle window) fails
as intended.

Area: 53,311 cells (fill excepted) on 1.234 mm2 and the SRAMs on 0.745 mm2,
54.5% of the 1,905.12 um core.

What was not done: a third repair round, which the time of this session did
not allow; repair in the stages before routing with the sign-off's RC
scaling; and moving the buffer of a split clock net to its remaining sinks.
