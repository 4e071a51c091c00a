# Kumasi MMU

The Kumasi MMU is the sandbox memory management unit of a computational-storage
SSD controller. It translates the 34-bit sandbox virtual addresses of four
compute-unit clusters into physical addresses of a 16 GiB local DRAM, with
2 MiB pages and two-level page tables for 64 sandboxes. Four hardened
translation slices (`mmu_slice`, four 256x34 way SRAMs each) sit under a top
(`mmu_top`) that holds the table walker, the page tables in five 2048x39
SRAMs, the shootdown engine and the AXI4-Lite control port. It is built on
ASAP7 for 1,066 MHz (938 ps) at the slow corner.

<img src="runs/top_84_release_1_7.png" width="480" alt="The routed top of release 1.7: four slices in the west column, the table SRAM row in the east part, the region of port 2's read registers south of the row, and the top's own logic around the row">

**Status: release 1.7 puts spare cells into both levels for metal-only
changes, closes both levels again with them, and rebuilds the FAULT_COUNT ECO
on the new top.** `make signoff SIGNOFF_ARGS=--record` on a fresh clone of
commit 94a4182 (56.2 minutes with 8 threads) gave SIGNOFF PASS at all three
configurations: the slice (layout L57) with +18.5 ps of setup and +2.6 ps of
hold, the top (top 84) with +23.0 ps and +0.2 ps, and the ECO's top
(`mmu_top-fault_count`, build eco 7) with +22.3 ps and +1.9 ps, 697 cells
added, 294 removed and none moved. Its three final DEFs are identical to the
working builds'. `--release` on a fresh clone of the records commit dde9ec8
(54.5 minutes) gave the same figures and DEFs, with every record check
passed. The RC fit is met at both levels, and the ECO's own checks and
equivalence pass. The design is not signed off, because four stage
margin settings of the base flow still miss their windows, and `make
signoff` ends with an error at that check after it has run every other step.

## Targets

Figures of the slice, the top and the ECO's top come from the recording run
of 94a4182 (builds L57, top 84 and eco 7), its sign-off runs and the
project's own checks in it ([spare-cell record](runs/spare_cells.rst),
[ECO record](runs/eco_fault_count.rst)). The SRAMs have typical-only
timing views, so slack, power and drop figures of paths and loads that touch
them are estimates.

| target | limit | slice | top | ECO top |
|---|---|---|---|---|
| core clock, setup at SS | 938 ps, slack >= 0 | +18.5 ps | +23.0 ps | +22.3 ps |
| hold at FF | slack >= 0 | +2.6 ps | +0.2 ps | +1.9 ps; 15.5 ps at the nearest of the patch's 110 ends |
| hold buffers | slice at most 2,100, top's own at most 3,900 | 736 | 639 | |
| workload power | no higher than release 1.5 (37.27 and 215.36 mW) plus the spare cells' leakage (0.12 and 0.08 uW) | 37.19 mW | 215.10 mW | 215.11 mW |
| outline (die area goal) | slice 12,800 um2, top 89,000 um2 | 12,789.8 um2 | 88,931 um2 | frozen |
| starting utilization | 52% each level | 52.0% (52.8% with the spares) | 52.4% | frozen |
| channels between slices | 12 um at most | | 2.33 to 2.52 um | frozen |
| spare cells | 1 to 3% of the level's other standard-cell area | 54 groups, 103.9 um2, 1.95% | 35 groups, 67.4 um2, 2.15% | the ECO takes none |
| control registers to the nearest spare group | 15 um (the top's walker 55 um) | 10.5 and 12.5 um | 12.3 um, walker 53.0 um | |
| flat timing across the hierarchy | slack >= 0 at SS and FF, views within 5 ps of flat | | setup +20.6 and +10.7 ps, hold +7.0 and +14.1 ps, views within 0.6 ps | setup +20.0 and +9.8 ps, hold +8.3 and +14.1 ps, views within 0.6 ps |
| hit latency, R and B latency, throughput | 8 cycles, 4 cycles, 32.0 bytes per cycle | | 6, 3, 32.0 | 6, 3, 32.0 (patched bench) |
| static IR drop, slice + top per rail | 3% (1.0% + 2.0%) | VDD 0.64%, VSS 0.58% | VDD 1.25%, VSS 1.86% | worst rail 1.86% |
| RC fit | 95% of 2,000 worst endpoints within 30 ps | 98.2% | 97.5% | the ECO routes only its own nets |
| stage margins | 1 to 1.5 times the loss to the next repair | 4 of 13 settings of both levels miss | | not judged |
| clock-gate branch fed from a port | 140 ps at SS | | 104.6 ps (`u_east3.u_r`) | unchanged branch |
| SLVT share | 32% of instances at most | 9.0% | 3.2% | |
| coverage | 90% of lines and branches | 100%, 100% | 99.8%, 99.6% | 99.83%, 99.59% |
| mutants | 85% (control 70%) | 100%, 95% | 100%, 100% | 100%, 95% |
| cells | slice 25,000, top's own 12,000 planned | 26,421 synthesized, 32,856 placed | 11,501 synthesized, 24,652 placed | 25,055 placed |
| ECO cells added, removed, moved; nets rerouted | at most 936, 454, 0; 3,000 (the ECO's goals) | | | 697, 294, 0; 1,867 |

## Release 1.7: spare cells

The release took five slice builds (L54 to L58), five top builds (top 84 to
top 88) and three ECO builds (eco 5 to eco 7); L57, top 84 and eco 7 close
it ([spare-cell record](runs/spare_cells.rst)).

Each level carries groups of eighteen RVT spare cells (a scan flip-flop,
four inverters, two NAND2, two NOR2, an XOR2, an XNOR2, an AND2, an OR2, an
AOI21, an OAI21 and an AO22, with a tie-low and a tie-high cell) for
metal-only changes after the base layers are made. The floorplan stage places
them FIXED and dont_touch before global placement, on a base grid and on
denser grids where the likely changes lie: the slice's control, admission,
pending-miss and fill logic, and the top's control port, status, shootdown
and walker. The plan is [doc/spares.rst](doc/spares.rst) with its review rows
S-1 to S-10, `checks/spare_cells.py` holds every placed and routed layout to
it, and `make views` writes each level's spare-cell list. The integration
notes say how a metal-only change takes spare cells and what sign-off's
frozen check then keeps. The FAULT_COUNT ECO of release 1.6 (patches in
`eco/fault_count/`, plan [doc/eco.rst](doc/eco.rst)) is rebuilt on the new top
and takes no spare cell.

## What is closed

- Specification, interface, integration notes, protocol models and the
  review table, with findings up to S-10 worked into the plans.
- RTL of both levels, frozen at 0ebf1c3, and a self-checking testbench whose
  twelve runs pass in both simulators and in gate simulation.
- The spare-cell plan, its review, the spare insertion in both levels' flow,
  its check in CI with a bad case, and the spare-cell lists of the views.
- Both levels rebuilt with the spare cells, and SIGNOFF PASS of the slice,
  the top and the ECO's top in the recording run of 94a4182, with the
  hand-off views, flat timing, scan shift through every chain, the
  four-state reset, the spare check and the equivalence of all three final
  netlists.
- The FAULT_COUNT ECO on the new top: its frozen check and goals, hold at
  every end of its patch, the clock shift at start registers (666 pins over
  1 ps, 9.5 ps at most), and no spare cell taken.
- RC fit at both levels, hold recovery (736 and 639 hold buffers), and nine
  of the thirteen stage margin settings.

## What is open

The four stage margin settings that miss are listed in
[signoff/pending](signoff/pending) with their figures and causes. Margins set
from the closing builds' losses (placement 80 ps in the slice, placement
150 ps and global route 8 ps in the top) missed setup on the next build (run
top 87). Other known weak spots are these:

- The top's final setup and fit move with each build: over five top builds
  of this release setup read -0.5 to +20.6 ps in the flow and the fit 71.2
  to 97.5%, two builds missing each (runs top 84 to 88). Top 88's fit of
  71.2% on the slice's other views was not diagnosed.
- The top meets hold by 0.2 ps at sign-off, at port 2's input registers.
- No trial metal-only change has been made with the spare cells.
- The spare flip-flops are clocked by no net: a change that takes one must
  connect its clock to a leaf of the right clock and gate, and it stays off
  the chains.
- One mutant of the slice's control logic survives, and it cannot be reached
  from the ports.
- No directed test holds a control write behind a waiting B (review finding
  E-6).

Sign-off reports these checks as not applicable at both levels, each with
its reason: frozen (the base configurations freeze nothing), antenna (the kit
has no antenna rules), rebuilt (no committed view is listed), faults (no
planted fault), levels at the slice (no hardened block inside), and record in
a recording run.

## Use

    make ci              # what CI runs: lock, design, bench, coverage and mutants of
                         # both levels side by side, the slice through global
                         # placement with its checks, equivalence, the early sign-off
                         # of both levels, the ECO's lock, design and patched bench,
                         # its test on the unpatched design and its proof, and the
                         # bench's runs with the slice lookup checks and their bad case
    make model           # the protocol models, outside CI
    make signoff         # both levels to GDS, their sign-off runs, the hand-off views
                         # and the own checks, then the ECO, its sign-off,
                         # equivalence and own checks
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
    make eco             # the ECO's patched copy, its synthesis and stages on the
                         # frozen top, to GDS (make eco-views, eco-picture too)
    make eco-tb          # the patched bench's thirteen runs in both simulators
    make eco-tb-bad      # the ECO's test on the unpatched design, which must fail
    make eco-proof       # the shared counter's proof on the patched copy
    make signoff-eco     # the ECO's sign-off (make signoff runs it after the base)
    make check-own-eco   # the project's own checks on the ECO's sign-off netlist,
                         # the spare cells and the hold at every end of the patch

The test command is `make ci`. It took 17.3 minutes on 6 cores beside a
sign-off run (dde9ec8 and 94a4182, with the spare checks) and 10.3 minutes
alone on 15 cores (e3cc63a), and it leaves about 1.4 GB in `build/`. A whole
`make signoff` takes about 56 minutes with 8 threads (94a4182) and leaves
about 8 GB. A full disk stops synthesis with a write error, so `.ci/run`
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
- [doc/models.rst](doc/models.rst), the protocol models
- [doc/design_review.rst](doc/design_review.rst), review findings and the
  runs that cover them
- [doc/integration.rst](doc/integration.rst), notes for chip integration
- [runs/README.rst](runs/README.rst), the runs table and the run records
- [runs/releases.rst](runs/releases.rst), releases 1.0 to 1.6 with their
  runs, figures, changes and open items
