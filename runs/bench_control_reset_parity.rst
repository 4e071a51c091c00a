Control reset during a shootdown, at both parities
==================================================

The shootdown run resets the control domain while a shootdown waits for a
write that the fabric holds, then starts a second shootdown and checks that
it waits, scans and invalidates its pages (DR-7). Busy and both toggles of
``SD_CTRL`` are core registers, and software takes a shootdown as complete
when pending and busy are 0 and the toggles are equal. Until now the step ran
once, with 17 shootdowns completed before the reset, so the start toggle read
0 during the drain.

A toggle that a control reset cleared would go unseen whenever it was 0
anyway, so one parity of the shootdown count can hide it. The step now runs
twice, with an empty-range shootdown between the rounds, and the run fails
unless the reset has met an odd and an even count (R2-6). It prints the
parity of each round::

    cycle 12212: control reset while draining, after an odd number of shootdowns
    cycle 13572: control reset while draining, after an even number of shootdowns

To see that the second round matters, a copy of the RTL in
``build/h_bench/r2_6`` reads the start toggle of ``SD_CTRL`` through a
control-domain flag that a control reset clears until the next start is
taken. The shootdown run, in the four-state simulator, then fails in the
second round and passed with the bench of commit f41f41f::

    ERROR: tb/mmu_tb_model.sv:9: cycle 13590: a control reset keeps the running shootdown: register 02c reads 00000002, expected 00000006 under mask 0000000f

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - ``+test=shootdown``
   * - f41f41f, one round
     - ``rtl/``
     - pass
   * - f41f41f, one round
     - start toggle cleared by a control reset
     - pass
   * - d5b8364, two rounds
     - ``rtl/``
     - pass, in Verilator and the four-state simulator
   * - d5b8364, two rounds
     - start toggle cleared by a control reset
     - fail in the second round

The second round adds a remap of eight pages, the empty shootdown and two
more shootdowns. The run now checks 10,063 reads and 5,497 writes (9,448 and
4,862 before), and takes 5.9 s of CPU in Verilator at -O0 (4.9 s before). A
done toggle cleared by a control reset was not tried as a separate copy. It
would show in the first round, where the done toggle reads 1.
