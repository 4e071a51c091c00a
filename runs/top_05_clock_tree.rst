Top, first clock trees: the slices' insertion delay and the SRAM clocks
=======================================================================

These runs took the top past placement for the first time, with the clock
stage of ``flow/mmu_top/clock.tcl``. The tree builder treats each slice's
``clk`` pin as a sink whose insertion delay it reads from the slice's timing
view, so that it drives each slice early by that delay. The five table SRAMs
leave the clock net while the tree is built and are joined to the register
tree afterwards.

Placed views of the slice
-------------------------

The first tree ran on the slice's views from its placement, which has no
clock tree. Such a view carries the whole unbuffered clock net as the load of
the ``clk`` pin and no insertion delay:

::

    slice clk cap: 2010.631226
    [INFO CTS-0901]  Latency 2725.7 - 3119.7 ps, skew 394.0 ps, largest slew at a register 9435.3 ps, wire 7934 um
    [INFO CTS-0017]     Max level of the clock tree: 123.

With the slices hung on the root by one buffer each instead, the top's own
tree was sound, but the slices' pins saw 2,284 ps of slew and arrived 1.2 to
2.9 ns late, and setup read -941.9 ps at SS. No timing on such views means
anything, so the clock stage now tells the two cases apart by the pin load
(over 100 fF means no tree) and the top waits for the slice's routed views.

Routed views of the slice
-------------------------

The first routed views were written with ideal clocks and had a clock tree
path of 0 ps. Views written with the tree's propagated clock carry it (184
to 233 ps at SS, 100 to 160 ps at FF), and the slice's flow writes them so
since its commit f9af306. On those views the tree builder gave each slice a
branch of its own, and the slices' registers came within a few picoseconds
of the top's:

.. list-table:: Clock arrival after extraction, run 2 of the sign-off record (ps)
   :header-rows: 1

   * - Pin
     - SS
     - FF
     - TT
   * - top registers, mean
     - 378.8
     - 234.5
     - 286.9
   * - ``u_slice0/clk`` to ``u_slice3/clk``
     - 185.4 to 201.2
     - 119.0 to 133.7
     - 143.2 to 158.2
   * - slice insertion delay (its final database)
     - 203.0
     - 120.1
     - 149.8
   * - slice registers, mean
     - 388.4 to 404.2
     - 239.1 to 253.8
     - 293.0 to 308.0

.. image:: top_05_clock_tree.png
   :alt: the routed top with its clock nets over the blocks: the root on the
         north edge between the slices and the SRAM row, the branches west to
         the slices' north edges and the tree over the strips and the row

Each slice is therefore driven 178 to 193 ps ahead of the top's registers at
SS, 101 to 115 ps at FF and 129 to 144 ps at TT. The top's tree is 379 ps
deep at SS, about 90 ps deeper than a tree without the slices (289 to 296 ps),
because the branch from the north edge to ``u_slice3`` (350 um) and the
slice's own 203 ps must both fit ahead of the top's registers.

SRAM clock pins
---------------

Joined to the ungated leaf whose register stood nearest, the SRAMs all hung
on one leaf in the middle of the row, 66 to 78 um from the leaf banks 2 and
3, and were clocked 105 to 183 ps after the registers' mean on placement
estimates and 53 to 94 ps after it once extracted. The later capture edge
asked for more hold at the SRAM inputs, and the hold buffers that the repair
put there took setup from the walker's paths into the leaf banks (-22.2 ps at
SS, from ``u_walk_pipeline.tables_ready`` into ``u_leaf2.u_ram``). Each SRAM
now gets a twin of the nearest ungated leaf buffer, fed from the same net and
placed at its clock pin, and the SRAMs are clocked 42 to 61 ps after the
registers' mean at SS. The paths into the SRAMs have since met setup.

Not checked here: flat timing across the hierarchy, which the project's own
script does on the sign-off run's netlists.
