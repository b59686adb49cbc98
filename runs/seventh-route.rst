Seventh layout
==============

The seventh layout has the RTL and the placement of the sixth, the tree
stage of 7ccec9f (buffers of the last level moved among their sinks) and the
finish of 4ff9882 (decap in every free site). It was built in a trial
folder at eight threads, twelve for routing and the repair rounds, as
``make signoff`` builds. The stages up to placement were copied from the
sixth layout's build, since their only change since then is the comment
above the core side in the floorplan settings, and ``make`` ran the tree
stage, the global route, detailed routing, the four repair rounds and the
finish. The views and the sign-off were then run on that folder from a
checkout of 7ccec9f with the finish of 4ff9882. It is not a release.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth layout
     - Seventh layout
   * - buffers of the last level moved among their sinks
     - none
     - 243
   * - worst distance of a cell driving registers, gates or SRAMs to its
       sinks' bounding box (``make tree-distances``)
     - 457.9 um, 14 over 50 um
     - 33.8 um, none over 50 um
   * - setup at global route, after repair (calibrated estimate)
     - -0.082 ns
     - -0.030 ns
   * - hold at global route, ``func`` / ``shift``
     - -0.100 / -0.134 ns
     - -0.147 / -0.169 ns
   * - overflow after repair
     - 0
     - 2 (Metal5, one gcell at a mouth of pair channels 1 and 2)

The four-thread trial of the tree stage (``runs/tree-placement.rst``) gave
the same global route to the last digit. Detailed routing was started with
two gcells of overflow and setup 0.18 ns short of the +0.15 ns that the plan
waits for. The overflow is one track in each of two gcells at channel
mouths, which the detailed router resolves locally, and the sixth layout's
repair rounds had closed a larger gap. Detailed routing ended with no
violation in 2,090 s.

Repair rounds
-------------

Worst slack of ``func`` on the flow's own extraction after each round:

.. list-table::
   :header-rows: 1

   * - Round
     - Sixth layout, setup / hold
     - Seventh layout, setup / hold
   * - before the first
     - -0.183 / -0.088 ns
     - +0.191 / -0.134 ns
   * - after the first
     - +0.108 / +0.025 ns
     - +0.197 / +0.035 ns
   * - after the second
     - +0.108 / +0.048 ns
     - +0.197 / +0.037 ns
   * - after the third
     - +0.108 / +0.051 ns
     - +0.174 / +0.050 ns
   * - fourth: clock nets split
     - 1
     - 0
   * - fourth: worst register clock slew, typical corner
     - 168.5 ps before, 109.9 ps after
     - 113.7 ps, no pin over 135 ps
   * - after the fourth
     - +0.107 / +0.050 ns
     - +0.174 / +0.050 ns

The fourth round splits no clock net, so the tree stage alone now keeps the
registers' clock slew under the round's 135 ps.

Finish
------

The finish placed 99,211 ``sg13g2_decap_8`` and 9,369 ``sg13g2_decap_4``,
3.690 nF at the typical corner, and replaced none near a Via1 pad. Cells by
kind on the final database (``make cell-kinds``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Sixth layout
     - Seventh layout
   * - registers
     - 11,997
     - 11,997
   * - clock gates
     - 1,316
     - 1,316
   * - clock buffers
     - 2,428
     - 2,421
   * - hold cells
     - 1,157
     - 1,154
   * - other buffers
     - 13,777
     - 13,769
   * - logic
     - 21,791
     - 21,791
   * - antenna diodes
     - 2,959
     - 2,950
   * - decap
     - 0
     - 108,580 (1.328 mm2)
   * - plain fill
     - 124,479
     - 25,486

Clock trees
-----------

``make clock-report`` on the sign-off's extraction, ``func`` at the slow
corner (``bist`` reads the same):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sixth layout: min / mean / max, spread
     - Seventh layout: min / mean / max, spread
     - Plan's target: mean / max, spread
   * - core_clk
     - 2.255 / 2.609 / 2.978 ns, 0.722 ns
     - 2.247 / 2.592 / 2.869 ns, 0.622 ns
     - 2.5 / 3.0 ns, 1.0 ns
   * - adc_clk
     - 1.924 / 2.077 / 2.141 ns, 0.217 ns
     - 1.862 / 2.004 / 2.130 ns, 0.268 ns
     - 2.5 / 3.0 ns, 0.5 ns
   * - dl_clk
     - 1.321 / 1.411 / 1.463 ns, 0.143 ns
     - 1.274 / 1.366 / 1.419 ns, 0.145 ns
     - 2.0 / 2.5 ns, 0.3 ns

core_clk's maximum fell by 0.109 ns and its spread by 0.100 ns. Its mean is
still 0.092 ns over the plan's 2.5 ns. The rise of 45 ps in the maximum
that the tree stage's estimate showed did not appear after routing.

Sign-off
--------

``signoff run`` on the trial folder, from a checkout of 7ccec9f with the
finish of 4ff9882 (``-j 8``). It ended in SIGNOFF FAIL with 29 checks passed and one failed, the record:
``runs/signoff.csv`` holds the fifth layout's figures, and the count of
excepted endpoints (1,170 against 1,158) fell outside its tolerance. Every
check of the design passed, DRC (main deck, extra rules and density, with
3.69 nF of decap) and LVS among them. The record is renewed by the release's
``--record`` run.

::

    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 1170, recorded as 1158 (within 0.02)
    figures: ... cell_area_um2=1.2648e+06 ... power_mw=89.28 period_ns=7.407
      setup_slack_ns=0.1737 hold_slack_ns=0.050133 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth layout
     - Seventh layout
   * - setup, slow corner
     - +0.107 ns
     - +0.174 ns
   * - hold, fast corner
     - +0.0496 ns
     - +0.0501 ns
   * - power in the virus window, typical corner
     - 89.26 mW
     - 89.28 mW
   * - static IR drop, VDD / VSS
     - 8.05 / 6.05 mV
     - 8.84 mV (0.74%) / 5.85 mV (0.49%)

The own checks of ``make signoff`` were run on the same folder with
``NETLIST_ODB`` at its final database: x-check, scan shift (chains of
3,000, 2,999, 2,999 and 2,999), BIST pass (0xFF01 within 156.2 us), BIST
stuck bit (0xF701, BIST_FAIL 0x83A6), BIST power (78.10 mW against 89.10
mW), signal top layer, pad list, views read back and the wrap check on the
final netlist passed, and the fault cases of BIST power, top layer, pad list
and views failed as they must. The IR report, the wrap check's fault case
and the netlist of synthesis were not run on this folder.

Record for release 1.2
----------------------

``runs/signoff.csv`` was recorded from this trial folder, so that the fresh
clone's ``make signoff`` of release 1.2 compares its figures with the
layout that its flow builds. A clone of the repository with its build
folder linked to the trial ran ``signoff run --only
size,bench,placement,routing,power,slack,constrained,exceptions --record``
(``-j 4``), the checks that measure the 19 recorded figures. All eight
passed, and the run wrote the 19 figures::

    PASS  bench        17 of 17 items passed, 2883 s
            note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        57 of 57 items passed, 2892 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL troon_roc (not signed off): 8 passed; not applicable: record

Against the fifth layout's file, the changes are cell area 1.26559 to
1.26483 mm2, excepted endpoints 1,158 to 1,170, hold +0.050527 to +0.050133
ns, power 88.655 to 89.280 mW, setup +0.088635 to +0.173702 ns, timed
endpoints 115,456 to 115,594 and wire length 4.138 to 4.141 m. The bench
took 47 s beside two flow runs on the machine.

Before the record, the tree stage of the repository's head was run again on
a copy of the trial's ``4_place.odb``: its ``5_1_cts.odb`` and ``5_cts.odb``
equal the trial's byte for byte, and the stage hashes of global route,
routing, the four rounds and the finish equal the trial's. A fresh clone of
fbadcca then built ``4_place.odb`` equal to the sixth layout's and
``5_cts.odb`` equal to the trial's.

Unchecked
---------

The layout was not built by one ``make signoff`` from synthesis in an
empty folder. Its placement stages were copied from the sixth layout's
build, and the views and the sign-off ran outside ``make``, because the
trial folder's stage hashes hold its absolute path, so ``make`` in the
checkout would have built the placement again. Release 1.2 needs the fresh
clone's ``make release``.

The fresh clone's ``make release`` of b9b546f was then run: its build gave
the same ``final.odb`` figures and GDS checksum, and its sign-off and
``--release`` run ended in SIGNOFF PASS (``runs/releases.rst``, release 1.2).
