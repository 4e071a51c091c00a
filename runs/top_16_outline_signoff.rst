Top 15 and 16: the outline layouts to sign-off
===============================================

Run top 13 met the outline and routed, but missed setup by 21.5 ps, and the
third review round found why (R3-1 to R3-4 in the design review). The fixes
went in at commit b3c778c (run top 15), and those for what sign-off found on
that layout at commits ffa9b43 and fafd890 (run top 16). The slice was redrawn
with them (runs L20 and L21). ``make signoff SIGNOFF_ARGS=--record`` on a fresh
clone of fafd890 gave SIGNOFF PASS at both levels (log excerpts below), and its
figures are the record in ``signoff.csv``.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix
     - Run
   * - ready paths across the row ran through gates placed among their
       register slices in the strips (R3-1, R3-2)
     - the handshake gates of the crossing ports move to the west column at
       their slice pin's height after global placement
     - top 15
   * - scan ports over slice 0, 200 um from the scan pins of slice 3 (R3-3)
     - scan, clock, reset and test ports over the west column
     - top 15
   * - the clock balance step read no register mean and never acted (R3-4)
     - it runs after the constraints are read with the tree built, and stops
       the stage when the mean is not above the slice's insertion delay
     - top 15
   * - the tree's global routes put the registers 66 to 80 ps late
     - the tree is routed on M4 and M5, as in the slice
     - top 15
   * - the slice's clock-to-scan-out arc took 416 to 447 ps, from a chain end
       55 um from its pin
     - each chain starts and ends at the flip-flops nearest its ports
     - L21, top 16
   * - a setup repair took the port buffers off three ports
     - every repair of the top keeps its buffers
     - top 16
   * - the west column dropped 2.0 to 2.6% in the flow's analysis, fed by M6
       only at the row's strap pairs
     - an M6 strap pair every 10.8 um in the column beside the row
     - top 16
   * - the scan enable's tree left enable pins up to 20% over the slew limit
     - its slew is repaired with the case analysis lifted at the tree stage,
       and again at the ECO stage with a 30% margin
     - top 16

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice L20
     - Top 15
     - Slice L21
     - Top 16
   * - verdict
     - PASS
     - FAIL (electrical)
     - PASS
     - PASS
   * - die (um2)
     - 12,789.8
     - 88,931.0
     - 12,789.8
     - 88,931.0
   * - setup at SS (ps)
     - +6.4
     - +9.4
     - +7.5
     - +20.9
   * - hold at FF (ps)
     - +7.2
     - +10.0
     - +7.0
     - +13.7
   * - static IR drop
     - 0.64%
     - 1.87%
     - 0.62%
     - 1.86%
   * - clock skew, slew at TT (ps)
     - 19.2, 41.4
     - 45.0, 33.2
     - 16.8, 43.0
     - 36.4, 35.8
   * - power on the workload (mW)
     - 37.4
     - 216.4
     - 37.3
     - 216.3

Top 15's only failure was the electrical check: 99 scan-enable pins of the
port 2 W register slice at 401 ps of slew against 320, and three ports
(``m0_axi_arready``, ``m0_axi_wready``, ``m2_axi_rlast``) that a setup repair
had left without a buffer. The first run of top 16 (commit ffa9b43) still
found 32 enable pins over the limit, up to 384 ps, where the flow's own
extraction found 10, so the ECO stage repairs them again with a wider margin
(fafd890); that run was stopped once the top's other checks had passed.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of 35831cf (the
record above, and make signoff building the views before the own checks)
took 42.5 minutes with 8 threads and gave the same figures::

    SIGNOFF PASS mmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    LEF PINS PASS mmu_slice
    LEF PINS PASS mmu_top
    PASS  rc_fit mmu_slice         1,980 of 2,000 worst endpoints within 30 ps (99.0 %), at least 95 %
    FAIL  rc_fit mmu_top           1,622 of 2,000 worst endpoints within 30 ps (81.1 %), at least 95 %
    check-own: failed: check-targets check-margins

Stage margins
-------------

``make check-own CHECK_STAGE=final`` ran after the sign-off runs. Scan shift
through every chain, the four-state reset and flat timing passed; the targets
passed (the wire fit was not yet judged by it at fafd890); the LEF check
found no top view, because make signoff did not build the views, which it
now does. The stage margin check failed three stages::

    mmu_slice  stage        before   after  margin    loss  ratio  window
    FAIL  placement          -17.5   +51.6      35   +39.3   0.89  39.3 to 58.9
    PASS  clock tree         +12.4    +3.0       0    -3.7      -  0
    PASS  detailed route      +6.7    +6.5       0    -1.0      -  0
    mmu_top
    PASS  placement         -328.4   +47.2      80   +56.5   1.42  56.5 to 84.8
    FAIL  clock tree          -9.3   +13.9       6  +102.6   0.06  102.6 to 153.9
    PASS  global route       -88.7   -42.8       0   -63.6      -  0
    FAIL  eco                +20.8   +20.0      12    -0.9      -  0

The slice's placement loss moved between 34 and 39 ps over the last builds,
and a margin of 45 ps that met it moved the tree's loss out of its window
(from -3.7 to +5.1 and +9.2 ps), so the signed-off margins were kept. The
top's tree loss of 102.6 ps is mostly the global route's estimate of the tree
itself, which puts the registers 66 to 80 ps late (the wire fit below).

Not run or not met
------------------

- The top's wire fit: 81.1% of the 2,000 latest endpoints within 30 ps
  (target 95%), mean +2.9 ps, spread 22.9 ps; the slice 99.0%. The tree's
  global routes run about 36% longer than its drawn wires, mostly on M2 and M3.
- The three stage margins above.
- Sign-off excerpts::

    SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  goals        1 of 1 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    flat timing: setup +21.5 ps into and +29.3 ps out of the slices (SS), hold +22.4 and +49.2 ps (FF),
      views within 4.7 ps of flat on every boundary group
