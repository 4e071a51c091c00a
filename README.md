# Kumasi MMU

The Kumasi MMU is the sandbox memory management unit of a computational-storage
SSD controller. It translates the 34-bit sandbox virtual addresses of four
compute-unit clusters into physical addresses of a 16 GiB local DRAM, with
2 MiB pages and two-level page tables for 64 sandboxes. Four hardened
translation slices (`mmu_slice`, four 256x34 way SRAMs each) sit under a top
(`mmu_top`) that holds the table walker, the page tables in five 2048x39
SRAMs, the shootdown engine and the AXI4-Lite control port. It is built on
ASAP7 for 1,066 MHz (938 ps) at the slow corner.

<img src="runs/top_16_outline_signoff.png" width="480" alt="The routed top at the 52% outline: four slices in the west column, the table SRAM row in the east part, with the north and south strips">

**Status: both levels give SIGNOFF PASS at the specification's outline, and
the design is not signed off.** `make signoff SIGNOFF_ARGS=--release` on a
fresh clone of commit 35831cf built both levels to GDS and views, and sign-off
passed every check of both levels with the record compared (section Release
1.0). The project's own checks pass flat timing, scan shift, the four-state
reset, the views' LEF and the outline targets, and miss the top's RC fit
(81.1% against 95%) and three stage margins, so the job is not done. Commits
after 35831cf change documents, records, comments, one setting that no flow
step reads and one file reader; a fresh clone of 67dbf35 rebuilt both levels
with final DEFs, netlists and the slice's views byte-identical to the release
run's.

## Targets

Figures come from the runs named in the last column, which are described in
`runs/README.rst`. "Release run" is `make signoff SIGNOFF_ARGS=--release` on a
fresh clone of the release commit (section Release 1.0). The SRAMs have
typical-only timing views, so the slack, power and drop figures of paths and
loads that touch them are estimates, as sign-off notes.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 938 ps, slack >= 0 | slice +7.5 ps, top +20.9 ps | release run (sign-off of both levels) |
| hold at FF | slack >= 0 | slice +7.0 ps, top +13.7 ps | release run |
| outline (die area goal) | slice 12,800 um2, top 89,000 um2 | slice 12,789.8 um2 (200.72 x 63.72 um), top 88,931.0 um2 (336.10 x 264.60 um) | release run, sign-off's goals check |
| starting utilization | 52% each level | slice 52.0%, top 52.2% | floorplan stages, own targets check |
| channels between slices | 12 um at most | 2.33 to 2.52 um | top floorplan, own targets check |
| flat timing across the hierarchy (own check) | slack >= 0 at SS and FF, views within 5 ps of flat | setup +21.5 ps into and +29.3 ps out of the slices (SS), hold +22.4 and +49.2 ps (FF), port-register skew 26.5 of 46.9 ps, views at most 4.7 ps from flat | release run, `make check-own` |
| hit latency, west to east | 8 cycles | 6 | bench workload in the release run |
| R and B latency, east to west | 4 cycles | 3 | same |
| hit throughput per slice and direction | 32.0 bytes per cycle | 32.0 | same |
| static IR drop, slice + top per rail | 3% (1.0% + 2.0%) | VDD 0.62% + 1.28% = 1.91%, VSS 0.62% + 1.86% = 2.48% | release run, own targets check |
| SLVT share | 32% of instances at most | slice 7.2%, top 5.9% of the final netlists | `checks/slvt_share.py` on the release run's final netlists |
| RC fit | 95% of 2,000 worst endpoints within 30 ps | slice 99.0%, top 81.1% (missed); a fresh global route of the final netlists gives slice 99.0%, top 63.5% | own targets check, release run; `runs/slice_correlation.rst`, `runs/top_correlation.rst` (commit 35831cf) |
| stage margins (own check) | 1 to 1.5 times the loss to the next repair, 0 where it gains | 4 of 7 stages within their windows; slice placement (0.89 times), top tree and top ECO stage missed | `make check-own` (check-margins), release run; `runs/stage_margins.rst` |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.6% | sign-off coverage, release run |
| mutants | 85% (control 70%) | slice 100% and 95%, top 100% and 100% | sign-off mutants, release run; `runs/bench_mutant_survivors.rst` |
| slice cells | 25,000 planned | 26,421 synthesized, 34,276 routed | release run |
| top own cells | 12,000 planned | 11,501 synthesized, 30,879 routed | release run |

## Outline

| level | die (um) | starting utilization | channels |
|---|---|---|---|
| `mmu_slice` | 200.72 x 63.72 | 52.0%, as the 52% target sizes its core (12,505 um2) | |
| `mmu_top` | 336.10 x 264.60 | 52.2%, inside the targets check's half point, since at 52.0% the flatter slice's footprint put the die 75 um2 over the outline | 2.33 to 2.52 um between the slices |

Slices 1 and 2 cross the SRAM row on M6 to east pins opposite them, so the
columns beside the row hold only what they must. The derivations are in the
slice's and the top's physical plans. The earlier floorplan (runs top 1 to 11,
374.22 x 321.84 um, 28.1%) and the three attempts at the outline (runs top 12
to 14) are in the runs table.

## What is closed

- Specification, interface, integration notes and the review table
  (`doc/`), with three rounds of review cases worked into the plan; the third
  round worked through the floorplan at the outline.
- Protocol models of the messages and of the slice pipeline (`make model`):
  both pass; what they found is in `doc/models.rst`.
- RTL of both levels, frozen at 0ebf1c3, and a self-checking testbench
  written from the specification: its twelve runs pass in both simulators
  and in gate simulation from random and all-ones starts. Every mutant that
  survived an earlier bench has a check that catches it, but one that the
  ports cannot reach; the lookup checks that the project's bench binds into
  every slice show that state does not occur in any run.
- Both layouts at the specification's outline, routed to GDS with no router
  or DRC violation, LVS clean, and SIGNOFF PASS at every corner in both modes,
  the top with the slice's own GDS and the die area goal met.
- Flat timing with the slices' views compared against flat timing on every
  boundary group, scan shift through every chain (4 in the slice, 20 at the
  top) and the four-state reset check, on the final netlists.
- Hand-off views of both levels (`make views`): GDS, LEF (checked against
  the final DEF), Liberty at the slow, typical and fast corners (each written
  alone), SPEF per corner, netlist and SDC of both modes.
- CI runs lock, design, bench, coverage and mutants of both levels side by
  side, the slice through global placement with its checks, equivalence, the
  early sign-off of both levels and the bench's runs with the lookup checks.

## What is open

- The top's RC fit reads 81.1% against 95%: the tree's global routes run
  about 36% longer than its drawn wires, so the global-route estimate puts
  the registers' mean clock arrival 66 to 80 ps late. One set of per-layer
  values cannot fit both the tree and the signal nets of this layout.
- Three stage margins lie outside their windows on the final layouts: the
  slice's placement margin of 35 ps against a loss of 39.3 ps, the top's tree
  margin of 6 ps against a loss of 102.6 ps that the tree's global-route
  estimate makes, and the top's ECO margin of 12 ps where sign-off gains
  0.9 ps. Moving them changes the layouts, and the signed-off layouts were
  kept.
- One mutant of the slice's control logic survives (a pending scan write
  ignored when a way write is chosen); it cannot be reached from the ports
  and stays a known survivor (`runs/bench_mutant_survivors.rst`).

The wire fit and the three margins are listed in `signoff/pending` with their
figures, and `make signoff` ends with an error in the project's own checks
there, while both levels give SIGNOFF PASS.

## Release 1.0

Release 1.0 is commit 35831cf. On a fresh clone of it, with an empty build
folder, `make signoff SIGNOFF_ARGS=--release` ran in 42.5 minutes with 8
threads:

    SIGNOFF PASS mmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing at final: pass
    LEF views: pass
    FAIL  rc_fit mmu_top           1,622 of 2,000 worst endpoints within 30 ps (81.1 %), at least 95 %
    STAGE MARGINS FAIL: 3 stages
    check-own: failed: check-targets check-margins

The figures equal those of the recording run on fafd890 (`runs/signoff.csv`,
`runs/top_16_outline_signoff.rst`). On fresh clones, `make ci` passed its five
steps in 26 minutes on five cores with an empty HOME, and `make model` passed
both models in 5.7 minutes.

The release is not signed off. What remains:

| item | figure | cause |
|---|---|---|
| RC fit of the top | 81.1% within 30 ps against 95% (63.5% on a fresh global route of the final netlist) | the tree's global routes run 36 to 39% longer than its drawn wires, mostly on M2 and M3, so the global-route estimate puts the registers 66 to 80 ps late |
| slice placement margin | 35 ps against a loss of 39.3 ps (0.89 times) | the loss moved between 34 and 39 ps over the last builds, and a margin of 45 ps moved the tree's loss out of its window |
| top tree margin | 6 ps against a loss of 102.6 ps | the loss is mostly the tree's global-route estimate, as for the RC fit |
| top ECO margin | 12 ps where sign-off gains 0.9 ps | the rule asks 0, which changes the signed-off layout |

## Documents

- `doc/spec.rst`: the specification (formats, slice, walker, shootdown, clocks and resets)
- `doc/interface.rst`: ports, registers and ordering, enough to verify from
- `doc/physical.rst`, `doc/physical_top.rst`: floorplan, budgets, power grid, clock plan, the flow library, RC fit and stage margins
- `doc/models.rst`: the protocol models
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the runs table and a record of each run that decided something

## Tools

The project needs the installed `signoff` command, which is the sign-off:
only its SIGNOFF PASS signs a level off. Synthesis, place and route,
simulation and equivalence use the team's tools, whose versions and use per
step are listed in `tools/README.rst`. Open tools do the rest: OpenROAD for
pictures and the extraction of the hand-off views, KLayout for the GDS merge, Verilator, and rumur for the protocol
models (installed by `make model` from Debian's package when missing).

## Use

    make ci          # what CI runs: lock, design, bench, coverage and mutants of
                     # both levels side by side, the slice through global
                     # placement with its checks, equivalence, the early
                     # sign-off of both levels, and the bench's runs with the
                     # slice lookup checks and their bad case
    make model       # the protocol models, outside CI
    make signoff     # both levels to GDS, their sign-off runs, the hand-off
                     # views and the own checks; SIGNOFF_ARGS=--record renews
                     # runs/signoff.csv, SIGNOFF_ARGS=--release compares with it
    make views       # hand-off views (GDS, LEF, Liberty per corner, netlist,
                     # SPEF per corner, SDC per mode)

The test command is `make ci`. A whole `make signoff` takes about 55 minutes
with 8 threads, and CI 9.3 minutes on 15 cores (26 minutes on five).
