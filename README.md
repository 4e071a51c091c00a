# Kumasi MMU

The Kumasi MMU is the sandbox memory management unit of a computational-storage
SSD controller. It translates the 34-bit sandbox virtual addresses of four
compute-unit clusters into physical addresses of a 16 GiB local DRAM, with
2 MiB pages and two-level page tables for 64 sandboxes. Four hardened
translation slices (`mmu_slice`, four 256x34 way SRAMs each) sit under a top
(`mmu_top`) that holds the table walker, the page tables in five 2048x39
SRAMs, the shootdown engine and the AXI4-Lite control port. It is built on
ASAP7 for 1,066 MHz (938 ps) at the slow corner.

<img src="runs/top_76_release_1_5.png" width="480" alt="The routed top of release 1.5 at the 52% outline: four slices in the west column, the table SRAM row in the east part, and the region of port 2's read registers south of the row">

**Status: release 1.6 adds the FAULT_COUNT register as an ECO on release
1.5's signed-off top, and gives SIGNOFF PASS at all three configurations**
(`make signoff SIGNOFF_ARGS=--record` on a fresh clone of commit 32a473e,
59 minutes with 8 threads, and `--release` on a fresh clone of the records
commit 1fe3be5 in 56 minutes, with the same figures and identical final
DEFs): the slice (layout L48) with +0.4 ps of setup and
+1.5 ps of hold, the base top (top 76) with +14.2 ps and +0.5 ps, and the
ECO's top (`mmu_top-fault_count`) with +13.7 ps and +1.3 ps, 637 cells
added, 293 removed and none moved. The base levels' final DEFs are identical
to release 1.5's, and the ECO's final DEF to that of build eco 4. The RC fit
is met at both levels. The design is not signed off, because six stage
margin settings of the base flow still miss their windows after the
attempts of releases 1.1, 1.2, 1.3 and 1.5, and `make signoff` ends with an
error at that check after it has run every other step.

## Targets

Figures of the slice and of the top come from release 1.5's recording run,
with the views and the project's own checks that `make signoff` runs after
the sign-offs (flat and targets after the check fixes of 550ff88 and
8d032fe). Figures of the ECO's top come from the same recording run, whose ECO
build equals build eco 4 ([ECO record](runs/eco_fault_count.rst)). The SRAMs have typical-only
timing views, so slack, power and drop figures of paths and loads that touch
them are estimates.

| target | limit | slice | top, release 1.5 | ECO top, release 1.6 |
|---|---|---|---|---|
| core clock, setup at SS | 938 ps, slack >= 0 | +0.4 ps | +14.2 ps | +13.7 ps |
| hold at FF | slack >= 0 | +1.5 ps | +0.5 ps | +1.3 ps |
| hold buffers (release 1.4's targets) | slice at most 2,100, top's own at most 3,900 | 949 | 749 | 754 (5 added by the ECO's repair) |
| workload power | no higher than release 1.4 (37.3 and 215.4 mW) | 37.27 mW | 215.36 mW | 215.37 mW |
| outline (die area goal) | slice 12,800 um2, top 89,000 um2 | 12,789.8 um2 | 88,931 um2 | 88,931 um2 (frozen) |
| starting utilization | 52% each level | 52.0% | 52.2% | frozen |
| channels between slices | 12 um at most | | 2.33 to 2.52 um | frozen |
| flat timing across the hierarchy | slack >= 0 at SS and FF, views within 5 ps of flat | | setup +10.2 and +6.7 ps, hold +11.4 and +34.5 ps, views within 0.4 ps | setup +11.2 and +6.5 ps, hold +33.7 and +77.3 ps, views within 0.4 ps |
| hit latency, R and B latency, throughput | 8 cycles, 4 cycles, 32.0 bytes per cycle | | 6, 3, 32.0 | 6, 3, 32.0 (patched bench) |
| static IR drop, slice + top per rail | 3% (1.0% + 2.0%) | VDD 0.89%, VSS 0.71% | VDD 1.17%, VSS 1.86% | worst rail 1.86% |
| RC fit | 95% of 2,000 worst endpoints within 30 ps | 98.8% | 97.8% | the ECO routes only its own nets |
| stage margins | 1 to 1.5 times the loss to the next repair | 6 of 13 settings of both levels miss | | not judged (see below) |
| clock-gate branch fed from a port | 140 ps at SS | | 100.2 ps (`u_east2.u_w`) | unchanged branch |
| SLVT share | 32% of instances at most | 8.3% | 3.7% | 3.7% |
| coverage | 90% of lines and branches | 100%, 100% | 99.8%, 99.6% | 99.83%, 99.59% |
| mutants | 85% (control 70%) | 100%, 95% | 100%, 100% | 100%, 95% |
| cells | slice 25,000, top's own 12,000 planned | 26,421 synthesized, 32,178 routed | 11,501 synthesized, 24,059 routed | 11,694 synthesized, 24,403 routed |
| ECO cells added, removed, moved | at most 936, 454, 0 (the ECO's goals) | | | 637, 293, 0 |
| ECO nets rerouted | at most 3,000 | | | 1,978 |

## Release 1.6: the FAULT_COUNT ECO

FAULT_COUNT (control offset 0x03C, read-only, cleared by a write) counts the
requests that the four slices answer with a fault. The change is a series of
patches in `eco/fault_count/` (RTL, specification, bench) that `make
eco-source` applies to a copy under `build/`, so the frozen RTL, scripts and
testbench of release 1.5 stay as they are. `make eco` synthesizes the copy,
copies the changed registers' cones into release 1.5's routed top, sweeps the
old cones, places the new cells with every start cell locked, stitches the
new flip-flops into the top's chains, connects the new clock gate to the
start's tree, routes the changed nets and repairs them alone on extracted
wires. `signoff/mmu_top_fault_count.toml` (named `mmu_top-fault_count`) signs
it off with a `[frozen]` table on release 1.5's final top. The plan is
[doc/eco.rst](doc/eco.rst), and its review rows E-1 to E-9 are in the design
review table.

## What is closed

- Specification, interface, integration notes, protocol models and the
  review table, with findings R4-1 to R6-6 worked into the plan.
- RTL of both levels, frozen at 0ebf1c3, and a self-checking testbench whose
  twelve runs pass in both simulators and in gate simulation.
- SIGNOFF PASS of both levels on release 1.5, with the hand-off views, flat
  timing, scan shift through every chain, the four-state reset and the
  equivalence of both final netlists.
- RC fit at both levels, hold recovery (949 and 749 hold buffers), port-fed
  clock-gate branches under the plan's 140 ps, and seven of the thirteen
  stage margin settings.
- The FAULT_COUNT ECO: its plan and review (E-1 to E-9), the patched bench's
  thirteen runs in both simulators, the new test's failure on the unpatched
  design, the counter proof, SIGNOFF PASS of its configuration with the frozen
  check and its goals, equivalence with the patched RTL in the project's own
  run, its hand-off views, and the project's own scan shift, reset, flat
  timing, targets and views checks on its final top.

## What is open

The six stage margin settings that miss are listed in
[signoff/pending](signoff/pending) with their figures and causes. The worst is
the top's placement margin, 70 ps against a loss of 145.6 ps, since the loss
spread from 50.9 to 145.6 ps over nine builds of one flow as the tree drew a
few paths' clocks late or early. Other known weak spots are these:

- The top's fit and final slack move with each build. Four of nine builds
  (runs top 75 to 83) ended at -6.3 to -17.9 ps on paths that the tree's
  draw sets, and release 1.5's build is one that meets both the fit and
  setup.
- The top's earliest arrival at the slice's `m_axi` inputs at FF is 2.6 ps
  above their minimum input delay of 11 ps.
- The branch below `u_east2.u_w`'s gate read 99.6 to 150.9 ps over builds of
  release 1.4's flow and 100.2 ps on release 1.5.
- The corner probe on release 1.5's build reads ctl_clk's hold at FF 0.74 ps
  more optimistic with three corners loaded than with one.
- One mutant of the slice's control logic survives, and it cannot be reached
  from the ports.

Sign-off reports these checks as not applicable at both levels, each with
its reason:

- frozen, as the base configurations freeze nothing
- antenna, as the kit has no antenna rules
- rebuilt, as no committed view is listed for comparison
- faults, as no planted fault is listed
- levels at the slice, which contains no hardened block
- record in a recording run, which writes the figures that a comparison run
  checks

The repeaters' layer question of release 1.4 was not answered, and the slice
build L51 (80.7% fit) was not diagnosed beyond its clock.

Open items of the ECO:

- The new sinks on the start's clock leaves move the clock arrival of 246
  start registers by more than 1 ps, 9.3 ps at most. Sign-off times every
  path with them, but the frozen check does not see them.
- The stage margin check reads the base flow's stages only. The ECO's hold
  margin of 8 ps rests on one measured path.
- No directed test holds a control write behind a waiting B (review finding
  E-6), and sign-off's design check takes twelve bench runs, so the ECO's
  configuration leaves out `+test=random +seed=3`, which runs in `make
  eco-tb`.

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
                         # SPEF per corner, SDC per mode)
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
    make check-own-eco   # the project's own checks on the ECO's sign-off netlist

The test command is `make ci`. It takes 10.3 minutes alone on 15 cores
(e3cc63a, with the ECO's steps; 8.5 to 9.3 minutes before them) and 11.3
minutes beside a sign-off run, and it leaves about 1.4 GB in
`build/`. A whole `make signoff` takes about 56 to 59 minutes with 8 threads
with the ECO (33.8 minutes for release 1.5 without it) and leaves about 8 GB. A full disk stops
synthesis with a write error, so `.ci/run` prints the free space of `build/`
first.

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
- [doc/models.rst](doc/models.rst), the protocol models
- [doc/design_review.rst](doc/design_review.rst), review findings and the
  runs that cover them
- [doc/integration.rst](doc/integration.rst), notes for chip integration
- [runs/README.rst](runs/README.rst), the runs table and the run records
- [runs/releases.rst](runs/releases.rst), releases 1.0 to 1.5 with their
  runs, figures, changes and open items
