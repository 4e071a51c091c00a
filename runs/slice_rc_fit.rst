Wire values fitted against extraction
=====================================

The requirement is that, on the same routed netlist, the global-route slack
of at least 95% of the 2,000 worst setup endpoints lies within 30 ps of the
extracted slack. ``make correlate-slice`` measures it on the final database:
it routes the routed netlist globally again, times every endpoint on the
global route's estimates, then extracts the routed wires with the platform's
rules and times them again. Both readings are taken at the slow corner, with
the constraints' derates and the tree's propagated clock.

Before the fit
--------------

On run L15 the platform's values (its fit on four other designs) gave 64.7%.
The global route's estimate was pessimistic at nearly every endpoint, by
20.1 ps on average and by up to 63.9 ps:

::

    flow: correlate before: 1294 of 2000 worst setup endpoints within 30 ps of extraction (64.7%)
    endpoint                         extracted     groute   difference
    u_lookup.s1_set[5]$_DFF_P_/D         103.2       39.3        -63.9

Fit
---

The fit is a least-squares fit over the 24,402 signal nets with more than
1 um of wire (clock nets left out). For each net the extracted wire
capacitance (to ground and coupled) is fitted as the sum over M2 to M6 of the
net's length on that layer times the layer's capacitance per um, and the sum
of the net's resistors likewise, with one term for its vias. The lengths per
net and layer come from the router's wire-length report, once from the global
route and once from the detailed route. The vias came out near 0 ohm, so the
platform's via values stay.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform R (ohm/um)
     - Platform C (fF/um)
     - Detailed lengths: R
     - Detailed lengths: C
     - Global lengths: R
     - Global lengths: C
   * - M2
     - 46.2
     - 0.185
     - 29.7
     - 0.201
     - 18.0
     - 0.175
   * - M3
     - 36.3
     - 0.154
     - 31.3
     - 0.166
     - 18.6
     - 0.076
   * - M4
     - 20.3
     - 0.189
     - 18.1
     - 0.204
     - 16.2
     - 0.192
   * - M5
     - 19.3
     - 0.172
     - 19.0
     - 0.140
     - 19.5
     - 0.126
   * - M6
     - 11.9
     - 0.176
     - 11.9
     - 0.175
     - 14.4
     - 0.173

The fit on the detailed route's lengths gives the wires' own values, with an
error of 0.55 fF rms per net. The global route runs its short nets through
gcell centres, so its lengths are longer (77,738 um on M3 against 51,825 um
of detailed wire), and the fit on its own lengths takes that into its values.
Placement and the clock tree, whose wires are estimated from placement,
take the detailed fit, and the global route stage takes its own fit
(``level_layer_rc`` and ``level_groute_layer_rc`` in the slice's setup).

After the fit
-------------

With the global route's fit the same netlist gave 99.5%, above the 95%
target:

::

    flow: correlate after: 1990 of 2000 worst setup endpoints within 30 ps of extraction (99.5%)

.. list-table::
   :header-rows: 1

   * - Values
     - Within 30 ps
     - Mean difference (ps)
     - Largest difference (ps)
   * - platform
     - 64.7%
     - -20.1
     - 63.9
   * - fitted on global-route lengths
     - 99.5%
     - -6.2
     - 51.4

A negative difference is a pessimistic estimate.

Runs L16 and L17 were laid out with the fitted values, and on their own
routed netlists 99.6% and 99.8% of the 2,000 worst ends read within 30 ps
(mean difference -3.1 ps in run L16). Fitted again on run L17, the global
route's values moved by under 10% on every layer, and the fraction stayed at
99.8%, so the values of run L15 stand.
