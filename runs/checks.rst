Project checks: first runs
==========================

The project's own checks ran for the first time on what the flow has built
so far: the synthesized and the placed netlists of both levels, with the
slice's chains stitched after global placement. No level is routed yet, so
no final netlist, extracted parasitics or clock tree exists, and sign-off has
made no whole run, so its IR drop figures are missing too. Each check also
ran on its bad inputs in ``tests/cases/`` and failed on every one of them as
expected (``make check-own-bad``).

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Inputs
     - Result
   * - scan shift, slice
     - ``check-scan-slice``
     - placed slice, 8,503 scan flip-flops
     - pass: chains of 2,126, 2,126, 2,126 and 2,125
   * - scan shift, top
     - ``check-scan-top``
     - placed top and slice, 38,153 scan flip-flops
     - pass: 16 chains of 2,125 or 2,126 through the slices, 4 of the top's
       own (1,036, 1,036, 1,036, 1,033)
   * - four-state reset, slice
     - ``check-reset-slice``
     - synthesized and placed slice
     - FAIL: 5 outputs unknown after synthesis, 6 after placement
   * - four-state reset, top
     - ``check-reset-top``
     - synthesized and placed top with four slices
     - FAIL: 24 outputs unknown after synthesis, 25 after placement
   * - flat timing
     - ``check-flat``
     - placed netlists with the flow's estimated wires, ideal clocks
     - FAIL: crossing paths meet setup and hold, but parasitics are
       incomplete and the port-register skew is not judged
   * - targets
     - ``check-targets``
     - workload run, floorplan figures and DEF, no sign-off report
     - FAIL: the top starts at 28.1% and no IR drop figure exists

Scan shift
----------

In shift mode every chain passed its 96-bit pattern, inverted once per
flip-flop, after exactly its length, and the lengths add up to the scan
flip-flops of the netlist. The lengths equal those that the flow reported
when it stitched the chains. The top's run takes about 2 s.

Four-state reset
----------------

After ``rst_n`` was held low for 8 cycles, every ready and valid output,
``ctl_irq``, ``walk_valid``, ``sd_scan_done``, ``sd_drained``,
``stat_ready``, ``stat_ecc_error`` and ``stat_fault_valid`` was known from the
last cycle of the reset on. These were not, in any of the 300 (slice) or
2,200 (top) cycles watched:

::

    FAIL m_axi_wlast is unknown from cycle 8 (last value x)
    FAIL scan_out is unknown from cycle 8 (last value 1xx1)
    FAIL stat_fault_addr is unknown from cycle 8 (last value xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx)
    FAIL s0_axi_rlast is unknown from cycle 8 (last value x)

``m_axi_wlast`` leaves the write-data buffer's output register together with
the data, and that register has no reset. ``stat_fault_code``,
``stat_fault_write``, ``stat_fault_pid`` and ``stat_fault_addr`` are the
pending-miss table's fault report registers, which have no reset either. At
the top the east register slices (``mmu_pipeline_register``) load their data
only on a transfer, so ``mN_axi_wlast`` and the R register keep their unknown
start value while valid is low. The slice's two R stages pass the latter on
to ``sN_axi_rlast``. In the slice's own run ``m_axi_rlast`` is driven to 0
and the stages fill with it. ``scan_out`` is unknown only in the
placed netlists, since each chain ends on a register without reset and
nothing holds the port at 0 in ``func``. The fix is a reset on those
registers in the RTL, and for ``scan_out`` either a gate on ``test_mode`` at
the port or a chain end on a reset register.

Flat timing
-----------

The top and four linked slices were timed at each corner in a session of its
own. Worst slack of the paths that cross a slice's boundary, in ps:

.. list-table::
   :header-rows: 1

   * - Netlists
     - Corner
     - Setup into
     - Setup out of
     - Hold into
     - Hold out of
   * - synthesized, no wires
     - SS
     - 56.4
     - 351.4
     - -20.9 (14,832 endpoints)
     - 29.2
   * - synthesized, no wires
     - FF
     - 249.6
     - 408.1
     - -17.0 (14,840 endpoints)
     - 10.5
   * - placed, estimated wires
     - SS
     - 42.7
     - 6.6
     - 48.2
     - 136.4
   * - placed, estimated wires
     - FF
     - 199.7
     - 196.0
     - 17.7
     - 63.7

The synthesized netlists have no port buffers or hold repair yet, so the west
inputs reach the slices' S0 registers with no delay. The clocks are ideal in
all four runs, so these figures leave out the slices' insertion delay, and
the port-register skew is reported as not judged. The estimated SPEF files
that the flow writes from placement lack 771 drivers in each slice and 579 at
the top (repair buffers, tie cells and clock gate outputs), which the check
also reports. DR-10 is covered only when the check runs on the sign-off
run's netlists and SPEF with the built trees (``make check-flat
CHECK_STAGE=final``).

Targets
-------

::

    PASS  hit_bytes_per_cycle      32, at least 32
    PASS  hit_latency              6, at most 8
    PASS  response_latency         3, at most 4
    FAIL  ir_drop_pct              build/signoff/mmu_slice/report.json cannot be read (No such file or directory)
    PASS  utilization mmu_slice    52.0 % at the floorplan, the target is 52 %
    FAIL  utilization mmu_top      28.1 % at the floorplan, the target is 52 %
    PASS  channels                 u_slice3-u_slice2 11.47, u_slice2-u_slice1 11.47, u_slice1-u_slice0 11.47 um, at most 12

The bench figures come from the workload run in the simulator. The top's
utilization is the miss that the physical plan explains: the SRAM row and the
turning columns set the die's width. The IR drop target waits for the first
whole sign-off run of both levels.

The RC fit target of each level (``rc_fit mmu_slice`` and ``rc_fit mmu_top``)
was added to the check later. On a copy of the build of run top 16 (commit
fafd890, taken before the top's sign-off ended) it read 1,980 of 2,000
endpoints within 30 ps at the slice (99.0%, pass) and 1,622 at the top (81.1%,
FAIL).

Not run yet
-----------

The scan shift and four-state checks have not run on final netlists, and the
flat timing check has not run with extracted parasitics or built clock trees,
because no level has been routed. The IR drop target has no input until
sign-off runs on both levels.
