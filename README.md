# Kumasi MMU

The Kumasi MMU is the sandbox memory management unit of a computational-storage
SSD controller. It translates the 34-bit sandbox virtual addresses of four
compute-unit clusters into physical addresses of a 16 GiB local DRAM, with
2 MiB pages and two-level page tables for 64 sandboxes. Four hardened
translation slices (`mmu_slice`, four 256x34 way SRAMs each) sit under a top
(`mmu_top`) that holds the table walker, the page tables in five 2048x39
SRAMs, the shootdown engine and the AXI4-Lite control port. It is built on
ASAP7 for 1,066 MHz (938 ps) at the slow corner.

<img src="runs/metal_change_region.png" width="640" alt="The metal-only change on the FAULT_COUNT top: the taken spare cells of groups 15, 16 and 17 in yellow, the wires and vias added in red and removed in blue, over the control region's cells">

**Status: release 1.8 makes the first metal-only change, on the FAULT_COUNT
top of release 1.7.** The metal revision (`mmu_top-unmapped_slverr`) answers
SLVERR at unmapped control offsets and reads `ID` 0x4B4D0002. It rewires 33
spare cells of three groups in metal alone: no cell is added, removed,
resized or moved, the base layers are those of the FAULT_COUNT top, and 13
mask layers (M1 to M7, V1 to V6) differ from its GDS. `make signoff
SIGNOFF_ARGS=--record` on a fresh clone of commit 565cc08 (81.6 minutes with
8 threads) gave SIGNOFF PASS at all four configurations: the slice, the top
and the FAULT_COUNT top with final DEFs byte-identical to release 1.7's
(ff63e964..., e8c1dddd..., bad7e527...), and the metal revision (build us 4,
348c1100...) with +22.3 ps of setup and +1.9 ps of hold, equivalence with
the patched RTL, `[frozen]` with `base_layers` and its goals (0 cells added,
removed, resized or moved, 68 nets rerouted). Both ECOs' own checks passed.
`--release` on a fresh clone of the records commit 879d2c6 (77.6 minutes)
gave the same four verdicts and final DEFs, with every record check passed.
The design is still not signed off as a whole, because four stage margin
settings of the base flow miss their windows, and `make signoff` ends with
an error at that check after it has run every other step.

## Targets

Figures come from the recording run of 565cc08 (builds L57, top 84, eco 7
and us 4, the first three identical to release 1.7's), its sign-off runs and
the project's own checks in it
([metal-only change record](runs/metal_change.rst),
[spare-cell record](runs/spare_cells.rst),
[ECO record](runs/eco_fault_count.rst)). The SRAMs have typical-only
timing views, so slack, power and drop figures of paths and loads that touch
them are estimates.

| target | limit | slice | top | FAULT_COUNT top | metal revision |
|---|---|---|---|---|---|
| core clock, setup at SS | 938 ps, slack >= 0 | +18.5 ps | +23.0 ps | +22.3 ps | +22.3 ps |
| hold at FF | slack >= 0 | +2.6 ps | +0.2 ps | +1.9 ps | +1.9 ps; the change's ends +40.7 ps or more |
| control port (ctl_clk 1,876 ps, 940 ps outside) | slack >= 0 | | | | ends +205.9 ps setup or more |
| hold buffers | slice at most 2,100, top's own at most 3,900 | 736 | 639 | | none added |
| workload power | no higher than release 1.5 (37.27 and 215.36 mW) plus the spare cells' leakage | 37.19 mW | 215.10 mW | 215.11 mW | 215.11 mW |
| outline (die area goal) | slice 12,800 um2, top 89,000 um2 | 12,789.8 um2 | 88,931 um2 | frozen | frozen |
| spare cells | 1 to 3% of the level's other standard-cell area | 54 groups, 1.95% | 35 groups, 2.15% | none taken | 33 cells taken in 3 groups; 2.01% left |
| control registers to the nearest spare group | 15 um (the top's walker 55 um) | 10.5 and 12.5 um | 12.3 um, walker 53.0 um | | 12.3 um; 24.7 um to a group with every cell free |
| flat timing across the hierarchy | slack >= 0 at SS and FF, views within 5 ps of flat | | setup +20.6, +10.7 ps, hold +7.0, +14.1 ps | setup +20.0, +9.8 ps, hold +8.3, +14.1 ps | the same as the FAULT_COUNT top |
| hit latency, R and B latency, throughput | 8 cycles, 4 cycles, 32.0 bytes per cycle | | 6, 3, 32.0 | 6, 3, 32.0 | 6, 3, 32.0 (patched bench) |
| static IR drop, slice + top per rail | 3% (1.0% + 2.0%) | VDD 0.64%, VSS 0.58% | VDD 1.25%, VSS 1.86% | worst rail 1.86% | VDD 1.25%, VSS 1.86% |
| RC fit | 95% of 2,000 worst endpoints within 30 ps | 98.2% | 97.5% | routes only its own nets | routes only its own nets |
| stage margins | 1 to 1.5 times the loss to the next repair | 4 of 13 settings of both levels miss | | not judged | not judged |
| coverage | 90% of lines and branches | 100%, 100% | 99.8%, 99.6% | 99.83%, 99.59% | 99.83%, 99.59% |
| mutants | 85% (control 70%) | 100%, 95% | 100%, 100% | 100%, 95% | 100%, 95% |
| cells added, removed, resized, moved; nets rerouted | FAULT_COUNT: at most 936, 454, -, 0; 3,000; metal: 0, 0, 0, 0; 100 | | | 697, 294, -, 0; 1,867 | 0, 0, 0, 0; 68 |
| mask layers against the FAULT_COUNT top | the cost of the change | | | | 13 (M1 to M7, V1 to V6); base layers the same |

## Release 1.8: a metal-only change

Firmware needs a wrong register offset to trap, and software needs to tell
the metal revision apart. The change's plan is
[doc/metal_change.rst](doc/metal_change.rst) with its review rows M-1 to
M-17; the patches are in `eco/unmapped_slverr/` and apply after the
FAULT_COUNT series. A scripted stage (`flow/eco/metal_patch.tcl`, the change
itself in `flow/eco/unmapped_slverr.tcl`) finds the tapped nets by name in
the FAULT_COUNT top, takes the nearest free spare groups and a clock leaf
whose sinks meet hold by 10 ps by query, moves 33 spare cells' pins and
routes only the 66 nets whose pins changed. The builds were us 1 to us 5:
the first put the write flop on a leaf whose port-fed registers then missed
hold on the estimate, and two tries to save masks (global routes on M2 to M4,
and keeping the tapped nets' wires) changed nothing, since the router takes
every changed net anew and the tapped nets' old wires reach M7.

The spare-cell grids are now derived from the die, the core, the SRAMs and
the slices by query, and the three base DEFs stayed byte-identical.

## What is closed

- Specification, interface, integration notes, protocol models and the
  review table, with findings up to M-17 worked into the plans.
- RTL of both levels, frozen at 0ebf1c3, the FAULT_COUNT ECO and the metal
  revision as patch series, and a self-checking testbench whose runs pass
  in both simulators and in gate simulation; `+test=unmapped_slverr` fails
  on the FAULT_COUNT copy and covers review finding E-6.
- SIGNOFF PASS of the slice, the top, the FAULT_COUNT top and the metal
  revision in the recording run of 565cc08.
- The metal revision: its equivalence with the patched RTL, `[frozen]` with
  `base_layers`, its goals, hold at every end of the change in both modes,
  scan with every chain as before, the four-state reset with `ctl_axi_bresp`
  and `ctl_axi_rresp` known, flat timing, the targets, the spare check with
  the taken cells, its views and spare list, and the mask-layer comparison.

## What is open

The four stage margin settings that miss are listed in
[signoff/pending](signoff/pending) with their figures and causes. Other
known weak spots are these:

- The top meets hold by 0.2 ps at sign-off, at port 2's input registers; the
  change stays away from them, and its loaded leaves' sinks met hold by
  21.9 ps or more.
- The top's final setup and fit moved with each build of release 1.7 (-0.5
  to +20.6 ps, 71.2 to 97.5%); top 88's reports are gone, and those builds
  ran with three thread counts.
- After the change no NAND2, NOR2 or AND2 is left in the three groups nearest
  the control port; a second change there takes groups 13.8 um further south.
- The metal revision's taken flip-flops are on no chain, so test coverage
  loses them and their decode cones, and the tester must mask
  `ctl_axi_bresp[1]` and `ctl_axi_rresp[1]`.
- The new test does not cover the core reset on its own.
- One mutant of the slice's control logic survives, and it cannot be reached
  from the ports.
- The bench's fabric model sends each R burst whole, so a fabric that
  interleaves the read data of different IDs, which the Interface document
  allows, is not exercised, and the bench's scoreboard would report such
  interleaving on the west R channel as an error.

Sign-off reports these checks as not applicable, each with its reason:
frozen at the base levels (they freeze nothing), antenna (the kit has no
antenna rules), rebuilt (no committed view is listed), faults (no planted
fault), levels at the slice (no hardened block inside), and record in a
recording run.

## Use

    make ci              # what CI runs: lock, design, bench, coverage and mutants of
                         # both levels side by side, the slice through global
                         # placement with its checks, equivalence, the early sign-off
                         # of both levels, each ECO's lock, design and patched bench,
                         # its test on the design before it, the proof, and the
                         # bench's runs with the slice lookup checks and their bad case
    make model           # the protocol models, outside CI
    make signoff         # both levels to GDS, their sign-off runs, the hand-off views
                         # and the own checks, then each ECO (FAULT_COUNT, then the
                         # metal-only change), its sign-off, equivalence and own checks
    make signoff SIGNOFF_ARGS=--record   # renews runs/signoff.csv
    make signoff SIGNOFF_ARGS=--release  # compares with runs/signoff.csv
    make views           # hand-off views (GDS, LEF, Liberty per corner, netlist,
                         # SPEF per corner, SDC per mode, spare-cell list)
    make check-spares    # both final layouts against the spare-cell plan
    make spare-pictures  # each final layout with its spare groups marked
    make survey          # crowding by region and layer, a map and the nets sent
                         # round, on the tree and route stages' global routes
    make corner-probe    # hold at FF into and out of ctl_clk on the top's final
                         # database, with three corners loaded and with one
    make hold-account    # hold buffers of both final databases by cause, the hold
                         # each class needs without them, setup repair buffers by
                         # net class, the top's arrival at the slices
    make clock-estimate  # the top's clock pins and clock nets on extraction and on
                         # its estimates (after make correlation-slacks)
    make eco             # the FAULT_COUNT ECO's patched copy, its synthesis and stages
                         # on the frozen top, to GDS (make eco-views, eco-picture too)
    make eco ECO=unmapped_slverr   # the metal-only change on the FAULT_COUNT top
    make eco-tb          # the patched bench's runs in both simulators (ECO= as above)
    make eco-tb-bad      # the ECO's test on the design before it, which must fail
    make eco-proof       # the shared counter's proof on the patched copy
    make signoff-eco     # an ECO's sign-off (make signoff runs both after the base)
    make check-own-eco   # the project's own checks on an ECO's sign-off netlist,
                         # the spare cells and the hold at every end of the patch
    make eco-change-timing ECO=unmapped_slverr  # the change's ends, clocks and wires
    make eco-mask-layers ECO=unmapped_slverr    # mask layers against the FAULT_COUNT GDS
    make eco-metal-picture ECO=unmapped_slverr  # the changed wires over the region

The test command is `make ci`. With the metal revision's steps it took 18.6
and 20.6 minutes on 6 cores beside a sign-off run (879d2c6 and e391724; 22.1
minutes on 565cc08 before the ECO steps were spread over both lanes), and
about 15.4 minutes alone on 15 cores (ad26439, from its clone to its last
line); release 1.7's took 17.3 minutes beside a sign-off run and 10.3
minutes alone on 15 cores (e3cc63a). It leaves about
1.9 GB in `build/`. A whole `make signoff` takes about 82 minutes with 8
threads beside a CI run (565cc08) and leaves about 18 GB. A full disk stops
synthesis with a write error, so `.ci/run`
prints the free space of `build/` first.

## Tools

The project needs the installed `signoff` command, which is the sign-off.
Only its SIGNOFF PASS signs a level off. The synthesis, layout, simulation
and equivalence tools, their versions and the steps that each one runs are
listed in [tools/README.rst](tools/README.rst). Open tools do the rest:
OpenROAD draws the pictures and extracts every routed database and the
hand-off views (the router's own extraction read a clock gate's enable
15.6 ps sooner than sign-off's), KLayout merges the GDS, Verilator is the
second simulator, and rumur checks the protocol models (`make model` installs
it from Debian's package when it is missing).

## Documents and records

- [doc/spec.rst](doc/spec.rst), the specification
- [doc/interface.rst](doc/interface.rst), ports, registers and ordering
- [doc/physical.rst](doc/physical.rst) and
  [doc/physical_top.rst](doc/physical_top.rst), the physical plans of the
  slice and the top (floorplan, budgets, power grid, clock plan, the flow
  library, RC fit and stage margins)
- [doc/spares.rst](doc/spares.rst), the spare cells of both levels
- [doc/eco.rst](doc/eco.rst), the FAULT_COUNT ECO
- [doc/metal_change.rst](doc/metal_change.rst), the metal-only change
- [doc/models.rst](doc/models.rst), the protocol models
- [doc/design_review.rst](doc/design_review.rst), review findings and the
  runs that cover them
- [doc/integration.rst](doc/integration.rst), notes for chip integration
- [runs/README.rst](runs/README.rst), the runs table and the run records
- [runs/releases.rst](runs/releases.rst), releases 1.0 to 1.7 with their
  runs, figures, changes and open items
