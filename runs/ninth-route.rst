Ninth layout: the keep-out's wider blockage
===========================================

The eighth layout failed at the stream, because lane 1 now reaches the
south-east keep-out and cells legalized against its edge put their implant
inside it (``runs/eighth-route.rst``). The ninth layout is built from
2931f7b, whose only change is a placement blockage 5 um wider than the
keep-out. It was built with ``make finish THREADS=8 ROUTE_THREADS=12`` in a
clone of its own (5,141 s), and the sign-off ran the checks that need no
GDS deck:
``signoff run --only power,ir,slack,clocks,electrical,parasitics,placement,macros,grid,routing,antenna -j 8``
(SIGNOFF PARTIAL, 11 passed, 859 s).

::

    [INFO FLW-0091] 0 fill cells left out beside the keep-out
    final.gds: top cell troon_roc, 2642.0 x 2642.0 um, 73 cells, keep-out clear below TopMetal2

The wider blockage changed the placement enough to move the worst paths.
Global route read -0.254 ns after repair (the eighth layout -0.010 ns),
with 11 overflows, on lane 1's ``select_port_reg`` to its baseline ring.
After routing the extracted setup was +0.025 ns and hold -0.431 ns (bank
2's SRAM address). The four repair rounds closed hold and left setup at
+0.022 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Eighth layout
     - Ninth layout
   * - worst setup, func at the slow corner
     - +0.1737 ns
     - +0.1684 ns
     - +0.0216 ns (lane 1 ``select_port_reg`` to ``stored_baseline[134]`` of ring 1)
   * - worst hold
     - +0.0501 ns
     - +0.0501 ns
     - +0.0502 ns (bank 4's ``sram_write_data[6]`` to the scan input of ``[5]``)
   * - clock slew, typical corner
     - 113.7 ps
     - 120.5 ps
     - 134.2 ps
   * - power in the virus window (clock)
     - 89.28 mW (39.11)
     - 78.64 mW (27.72)
     - 78.69 mW (27.72)
   * - static IR drop, VDD / VSS
     - 8.84 / 5.85 mV
     - 8.02 / 4.88 mV
     - 7.74 / 5.17 mV
   * - core_clk insertion: min / mean / max, spread
     - 2.247 / 2.592 / 2.869 ns, 0.622 ns
     - 2.558 / 2.983 / 3.525 ns, 0.967 ns
     - 2.474 / 2.958 / 3.451 ns, 0.977 ns
   * - adc_clk insertion: min / mean / max, spread
     - 1.862 / 2.004 / 2.130 ns, 0.268 ns
     - 2.713 / 2.965 / 3.069 ns, 0.356 ns
     - 2.558 / 2.799 / 2.934 ns, 0.376 ns
   * - placed cells, utilization, wire length
     - 55,398, 53.67%, 4.14 m
     - not measured
     - 56,743, 53.60%, 4.73 m
   * - router violations, opens, shorts, antennas
     - 0
     - 0 (router's own count)
     - 0, 0, 0, 0
   * - lanes' decap room at placement
     - 1,219 pF
     - 2,035 pF
     - 2,067 pF

Decap budget
------------

::

    region           tiles    charge    clock      own    droop     decap    droop      free    needed
    lanes              149     221.4     86.4    337.7    655.7    2023.4     93.8     0.768    1507.4
    merge and banks     94      60.3     40.3    254.4    237.1     696.0     63.5     0.271     248.2
    rest                91     108.6     44.4    227.0    478.5     916.6     95.0     0.356     678.2
    no logic             1       0.0      0.0      0.0      0.0       3.3      0.0     0.001       0.0
    core               335     390.4    171.1    819.2    476.5    3639.3     87.6     1.397    2433.8
    tiles that draw charge over 120 mV on their own: 97 of 334

    region              <= 60   60-120  120-180  180-240  240-360  360-600    > 600    worst
    lanes                  37       62       35       13        2        0        0      287
    merge and banks        55       28        9        2        0        0        0      199
    rest                   25       30       26        9        1        0        0      284
    core                  117      120       70       24        3        0        0      287

Every region is within 120 mV, 97 tiles are over it against 151 in release
1.2, and the worst lane tile is at 287 mV against 565 mV.

Whole sign-off and record for release 1.3
-----------------------------------------

On 2026-12-23 the clone of the ninth layout was moved on to c6bba10, whose
changes since 2931f7b are records only, and ``make signoff`` ran on the same
build: no flow stage ran again (the stage hashes held), the views were
written again one corner to a session, and ``signoff run -j 8`` ended in
SIGNOFF PASS (29 passed; lock not applicable in that folder, which has no
locked copies beside it; frozen, rebuilt, levels and faults not
applicable), and the own checks on the final netlist and their fault
cases all ended as intended (x-check, scan shift, BIST pass and stuck bit,
BIST power 66.80 mW against the workload's 78.70 mW, top layer, pad list,
views read back, IR report, the wrap runs on the RTL and both netlists and
their fault case, and the two bench checks' fault cases); ``make signoff``
ended at 01:50 UTC with no error. DRC took 3,057 s with 3.64 nF of decap::

    PASS  lvs          25 of 25 items passed, 1445 s
    PASS  ir           2 of 2 items passed, 1676 s
    PASS  gatesim      24 of 24 items passed, 1785 s
    PASS  rtl          6 of 6 items passed, 1845 s
    PASS  mutants      2 of 2 items passed, 2353 s
    PASS  drc          3 of 3 items passed, 3057 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS troon_roc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Beside it, ``signoff run --only
size,bench,placement,routing,power,slack,constrained,exceptions --record -j 4``
(the eight checks that measure the 19 recorded figures, as for release 1.2)
wrote ``runs/signoff.csv`` from this build, so that release 1.3's fresh
clone compares its figures with the layout that its flow builds (SIGNOFF
PARTIAL, 8 passed, record not applicable). Against release 1.2's file:
cell area 1.26483 to 1.26217 mm2, excepted endpoints 1,170 to 1,162, hold
+0.050133 to +0.050159 ns, power 89.280 to 78.688 mW, setup +0.173702 to
+0.021616 ns, timed endpoints 115,594 to 116,082 and wire length 4.141 to
4.728 m.

Unchecked
---------

Before the whole sign-off above, DRC, LVS, equivalence, gate simulation
and the constraint checks had not been run on this layout. Setup is met by
22 ps, on the baseline ring's wide select net, which the spread lanes
lengthened.
