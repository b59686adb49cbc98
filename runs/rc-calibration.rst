Estimate against extraction
===========================

The stages before routing repaired with the platform's wire RC, while the
sign-off extracts with its own rules, 20 ohm on every cut of Via1 to Via4
and the capacitance scaled by 1.12 at the slow corner. The third layout read
+0.05 ns after the tree and -0.835 ns at sign-off.

Fit
---

``scripts/calibrate_rc.py`` (``make calibrate-rc``) reads the routed
database that the sign-off judged on the third layout (flow at 9314d45) and
the sign-off's slow-corner SPEF of it. For each of 49,883 routed nets it
takes the wire length on each layer and the cuts of each via from the
database, and the total capacitance and resistance from the SPEF, less the
sign-off's cut resistances. A least-squares fit per layer gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed
     - C, slow corner
     - R
     - Platform C / R
   * - Metal2
     - 1,063 mm
     - 0.169 fF/um
     - 0.452 ohm/um
     - 0.169 fF/um / 2.54 ohm/um
   * - Metal3
     - 1,370 mm
     - 0.182 fF/um
     - 0.443 ohm/um
     - 0.183 fF/um / 1.54 ohm/um
   * - Metal4
     - 703 mm
     - 0.184 fF/um
     - 0.438 ohm/um
     - 0.166 fF/um / 0.63 ohm/um
   * - Metal5
     - 608 mm
     - 0.218 fF/um
     - 0.441 ohm/um
     - 0.086 fF/um / 0.68 ohm/um

The fit leaves 13.5% of the total capacitance as error, net by net. Cuts
take the sign-off's 20 ohm (4 and 2.2 ohm on TopVia1 and TopVia2), ten times
the platform's. The fast corner takes the capacitance times 0.88/1.12 and the
same resistance. The placement estimate takes the mean of the layers over
the routed length of each class, times the ratio of routed to Steiner length
that the correlation below measured (1.068 for signal nets, 1.014 for clock
nets). The result is ``flow/settings/rc.tcl``, which every stage applies to
each of its scenes at the scene's RC corner (``set_parasitics``).

Correlation
-----------

``scripts/rc_correlation.tcl`` on the same database, slow corner, ``func``
with 5% OCV as at sign-off, uplink outputs cut as in the flow's sessions.
The global-route rows come from a global route of the routed design's
placement.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Signal wire C
     - Clock wire C
     - Setup WNS
   * - Platform RC, placement estimate
     - 532.2 pF
     - 84.0 pF
     - -0.284 ns
   * - Calibrated, placement estimate
     - 606.7 pF
     - 99.4 pF
     - -0.573 ns
   * - Platform RC, global route
     - 605.2 pF
     - 100.1 pF
     - -0.489 ns
   * - Calibrated, global route
     - 687.3 pF
     - 109.3 pF
     - -0.647 ns
   * - Sign-off extraction
     - 606.5 pF
     - 96.0 pF
     - -0.835 ns

The sign-off's worst endpoint reads as follows in each:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Platform, placement
     - Calibrated, placement
     - Calibrated, global route
     - Extraction
   * - ``u_core.reply_word[57]_reg/D``
     - not among the worst 20
     - not among the worst 20
     - -0.577 ns
     - -0.835 ns

The calibrated placement estimate matches the extracted capacitance in total
and reads the worst slack 0.29 ns nearer than the platform's. The global
route's estimate carries 13% more capacitance than the extraction, because
its routes run between gcell centres with stacked vias to every pin, and it
is left so: scaled down to the extraction's total it would read the worst
slack later still. What the estimates cannot see is the routed tree's spread
of clock arrivals and the detours of single nets; the worst 20 endpoints of
the extraction are 19 reply registers and channel-register gate enables of
the register file and one BIST compare, which the placement estimates rank
below lane and merge paths. The remaining gap of about 0.19 ns at
global route is why the stage repairs to a setup margin of 0.2 ns.

The lists of the worst 20 endpoints of each row are in
``runs/rc-correlation.txt``, the output of that run.

Unchecked
---------

The fit is one layout's. Metal1 carries too little routed length to fit and
keeps no signal wire. The correlation was not repeated on the fourth layout
before its sign-off.
