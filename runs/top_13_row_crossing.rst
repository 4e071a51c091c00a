Top 13: slices 1 and 2 cross the SRAM row on M6
===============================================

The second attempt narrows the east part. The channels of slices 1 and 2 cross
the SRAM row on M6 straight to east pins opposite their slices, so only the
channels of slices 0 and 3 use the strips, and the columns beside the row keep
only what they hold. The plan is described in the top's physical plan, section
Die (it began as a section of its own, Outline at the 52% target). Its settings are in
``attempts/top_13_row_crossing.patch``, against commit 38ee60b. It was built
before the independent review of that section (review round 3 in the design
review), whose findings are entered there.

.. image:: top_13_row_crossing.png
   :width: 600

Global route
------------

Each row is a build of its own with 6 or 8 threads (``make groute-top
report-top picture-top``). The first build used the slice of run L18.

.. list-table::
   :header-rows: 1

   * - Step
     - Die (um2)
     - Setup placed / global route (ps)
     - Overflow (edges)
   * - columns 10, 6, 3 um, router's cut 25% on every layer
     - 89,075
     - +20.8 / +15.8
     - 277, 227 of them on M6 at the directory's west edge
   * - start at 52.2%, cut 12% on M6
     - 88,932
     - +20.2 / -14.9
     - 68
   * - cut 5% on M6
     - 88,932
     - +20.2 / -6.5
     - 25
   * - crossing ports' east pins spread over 56.7 um
     - 88,932
     - +21.3 / +5.0
     - 6, vertical, in the west column between slices 1 and 2
   * - port buffer row 4.5 um, west column 10.9 um
     - 88,932
     - +19.2 / +10.2
     - 14, as above and at the directory's edge

At 25% the router kept 21 M6 tracks for each 2.16 um of the row's edge, and
the two channels with the walker's and the outer slices' wires asked 23 in the
bands of slices 1 and 2. Over the row M6 carries only straight wires with no
pin or via, so its cut went to 5%. The crossing ports' pins at first took 38.6
um of the east edge, and 670 wires that take 56.7 um of M6 over the row turned
into them in a column of 3 um, so the pins now spread over that height. The
residual overflow lies in the west column where the walker links and the
broadcast of fill and shootdown pass the channel between slices 1 and 2; none
was short of tracks.

The 52% start gives a die of 89,075 um2, over the outline by 75 um2, because
the flatter slice's footprint is 15 um2 over the one that the outline assumes.
The run starts at 52.2%, inside the targets check's half point.

Through the flow
----------------

The plan was carried to the top's final stage on the slice of run L18 and then
of run L19, with the wire values fitted again on its own routed layout, since
the fit of top 11 read global-route slack 18.5 ps too high on the new wires.

.. list-table::
   :header-rows: 1

   * - Build
     - Tree, setup at SS (ps)
     - Global route, before / after repair (ps)
     - Final, flow's extraction (ps)
     - Hold at FF (ps)
   * - slice L18, scan and clock pins in the middle of its north edge
     - -13.2
     - -52.3 / -46.1
     - -28.6, TNS -252
     - +10.4
   * - slice L19, those pins at its east end, new fit
     - -15.7
     - -85.0 / -79.9
     - -19.9, TNS -62
     - +7.0
   * - as above, with a buffer at each slice scan output
     - -26.8
     - -91.5 / -72.5
     - -21.5, TNS -132
     - +8.8

The detailed route ended with no violation in every build. The paths that
miss at the final stage are of three kinds:

- the scan ports on the north edge and the scan pins of slices 2 and 3, up to
  200 um away down the west column (``u_slice3`` to ``scan_out[12]``, -21.5 ps;
  ``scan_in[14]`` to ``u_slice3``, -19.6 ps in the second build); the half-cycle
  budgets leave about 108 ps for that wire, and the buffers there took 128 ps;
- combinational ready paths from the crossing ports' east pins through the
  register slices into slices 1 and 2 (``m2_axi_arready`` to ``u_slice2``,
  -21.5 ps), with 115 um of M6 over the row and no room for a repeater;
- one status path of the slice-side register slices (``u_slice2`` to
  ``m2_axi_bready``, -14.1 ps).

With the channels at 2.5 um no row stands between the slices, so the scan and
clock pins of the slices moved to the east ends of their north edges (run L19).
That lengthened the slice's own clock tree from 195.9 to 221.9 ps at SS and its
scan outputs' arcs by 88 ps, which the chains stitched in bands of rows did not
win back. The tree builder left the slices' clock pins 5 to 20 ps early against
their targets; the step that was to add a buffer in front of an early pin read
no register mean at that point of the stage and added none.

What limits the plan
--------------------

It meets the outline and routes, but it does not close timing: the scan paths
of slices 2 and 3 and the ready paths across the row miss by up to 21.5 ps on
the flow's extraction, before any sign-off run. It was not carried to sign-off,
and the signed-off layouts stay those of top 11 and slice L17. The fixes that
the misses point to are scan ports at the north edge's west end with chains
routed through repeaters in the port buffer row, or register stages on the
scan and ready paths, which change the RTL, and a clock balance step that reads
the slices' targets.
