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

**Status: release 1.5 gives SIGNOFF PASS at both levels** (`make signoff
SIGNOFF_ARGS=--record` on a fresh clone of commit 98e5663, layouts L48 and
top 76). The slice has +0.4 ps of setup and +1.5 ps of hold, and the top
+14.2 ps and +0.5 ps. The RC fit is met at both levels. The design is not
signed off, because six stage margin settings still miss their windows after
the attempts of releases 1.1, 1.2, 1.3 and 1.5, and `make signoff` ends with
an error at that check. Release 1.6, a functional ECO that adds the FAULT_COUNT
register on release 1.5's routed top, is in progress and has not yet been
run.

## Targets

Figures come from release 1.5's recording run with the views and the
project's own checks that `make signoff` runs after the two sign-offs. The
flat and targets results are those of the same build run again after the
check fixes of 550ff88 and 8d032fe. The SRAMs have typical-only timing views,
so slack, power and drop figures of paths and loads that touch them are
estimates.

| target | limit | release 1.5 | run |
|---|---|---|---|
| core clock, setup at SS | 938 ps, slack >= 0 | slice +0.4 ps, top +14.2 ps | sign-off of both levels |
| hold at FF | slack >= 0 | slice +1.5 ps, top +0.5 ps (worst of both modes) | sign-off of both levels |
| hold buffers (release 1.4's targets) | each slice at most 2,100, the top's own at most 3,900 | slice 949, top 749 | `make hold-account` |
| workload power | no higher than release 1.4 (slice 37.3 mW, top 215.4 mW) | slice 37.27 mW, top 215.36 mW | sign-off of both levels |
| outline (die area goal) | slice 12,800 um2, top 89,000 um2 | slice 12,789.8 um2 (200.72 x 63.72 um), top 88,931 um2 (336.10 x 264.60 um) | sign-off's figures |
| starting utilization | 52% each level | slice 52.0%, top 52.2% | floorplan stages, targets check |
| channels between slices | 12 um at most | 2.33 to 2.52 um | targets check |
| flat timing across the hierarchy | slack >= 0 at SS and FF, views within 5 ps of flat | setup +10.2 ps into and +6.7 ps out of the slices (SS), hold +11.4 and +34.5 ps (FF), views 0.0 to 0.4 ps from flat | `check-flat` |
| hit latency, west to east | 8 cycles | 6 | bench workload |
| R and B latency, east to west | 4 cycles | 3 | bench workload |
| hit throughput per slice and direction | 32.0 bytes per cycle | 32.0 | bench workload |
| static IR drop, slice + top per rail | 3% (1.0% + 2.0%) | VDD 0.89% + 1.17% = 2.06%, VSS 0.71% + 1.86% = 2.57% | targets check |
| RC fit | 95% of 2,000 worst endpoints within 30 ps | slice 98.8%, top 97.8% on the route stage's netlist | [slice](runs/slice_correlation.rst) and [top](runs/top_correlation.rst) correlation records |
| stage margins | 1 to 1.5 times the loss to the next repair, 0 where it gains, hold just under 0 before a stage that repairs hold again | 6 of 13 settings miss | `check-margins`, [stage margins](runs/stage_margins.rst) |
| clock-gate branch fed from a port | 140 ps at SS | 100.2 ps at most (`u_east2.u_w`) | final stage of top 76 |
| SLVT share | 32% of instances at most | slice 8.3%, top 3.7% | `checks/slvt_share.py` on the final netlists |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.6% | sign-off coverage |
| mutants | 85% (control 70%) | slice 100% and 95%, top 100% and 100% | sign-off mutants |
| slice cells | 25,000 planned | 26,421 synthesized, 32,178 routed | [slice cells](runs/slice_cells.rst) |
| top own cells | 12,000 planned | 11,501 synthesized, 24,059 routed | [top cells](runs/top_cells.rst) |
| design cells | about 112,000 instances planned | 117,185 synthesized, 152,771 routed | [top cells](runs/top_cells.rst) |

## Release 1.6: FAULT_COUNT ECO

FAULT_COUNT (control offset 0x03C, read-only, cleared by a write) counts the
faulted requests of all four slices, and it is added as an ECO on release
1.5's routed top with no other change. Its figures will be filled in from the
release's recording run.

| figure | release 1.5 | release 1.6 |
|---|---|---|
| sign-off, base levels and ECO | SIGNOFF PASS, slice and top | not yet run |
| top setup at SS, hold at FF | +14.2, +0.5 ps | not yet run |
| drop of the top, VDD and VSS | 1.17%, 1.86% | not yet run |
| workload power of the top | 215.36 mW | not yet run |
| SLVT share of the top | 3.7% | not yet run |
| cells added, removed, moved, nets rerouted | | not yet run |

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

## Use

    make ci              # what CI runs: lock, design, bench, coverage and mutants of
                         # both levels side by side, the slice through global
                         # placement with its checks, equivalence, the early sign-off
                         # of both levels, and the bench's runs with the slice lookup
                         # checks and their bad case
    make model           # the protocol models, outside CI
    make signoff         # both levels to GDS, their sign-off runs, the hand-off views
                         # and the own checks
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

The test command is `make ci`. It takes 8.5 to 9.3 minutes alone on 15 cores
and 11.0 to 14.2 minutes beside a sign-off run, and it leaves about 1.4 GB in
`build/`. A whole `make signoff` takes about 33 to 55 minutes with 8 threads
(33.8 minutes for release 1.5) and leaves about 8 GB. A full disk stops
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
