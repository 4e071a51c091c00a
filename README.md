# Kumasi MMU

The Kumasi MMU is the sandbox memory management unit of a computational-storage
SSD controller. It translates the 34-bit sandbox virtual addresses of four
compute-unit clusters into physical addresses of a 16 GiB local DRAM, with
2 MiB pages and two-level page tables for 64 sandboxes. Four hardened
translation slices (`mmu_slice`, four 256x34 way SRAMs each) sit under a top
(`mmu_top`) that holds the table walker, the page tables in five 2048x39
SRAMs, the shootdown engine and the AXI4-Lite control port. It is built on
ASAP7 for 1,066 MHz (938 ps) at the slow corner.

![The routed top: four slices in the west column, the table SRAM row in the east part](runs/top_08_ready_outputs.png)

**Status: both levels signed off.** `make signoff` on a fresh clone of commit
42add99 built both levels to GDS and views, and `signoff run` gave SIGNOFF
PASS for `mmu_slice` and then for `mmu_top` (whose `levels` check reads the
slice's PASS on the same GDS and RTL), with every figure within the record
of `runs/signoff.csv`. The layouts are those of the current commit. The
bench gained checks after that commit, and sign-off's bench, coverage, gate
simulation and mutant checks were run again on the current commit and pass
at both levels. The project's own checks pass except the top's starting
utilization, a lasting miss of the floorplan listed in `signoff/pending`, so
`make signoff` ends with an error there. The runs and their report excerpts
are in `runs/signoff_clean_build.rst`.

**RTL freeze** is declared at commit 0ebf1c3, the last change under `rtl/`.
A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message, and CI runs coverage of both
levels from freeze on.

## Targets

Figures come from the runs named in the last column. Runs are described in
`runs/README.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 938 ps, slack >= 0 | slice +27.6 ps, top +13.4 ps | whole sign-off runs of both levels by `make signoff`, clean clone of 42add99 |
| hold at FF | slack >= 0 | slice +6.7 ps, top +11.4 ps | same runs |
| flat timing across the hierarchy (own check) | slack >= 0 at SS and FF | setup +27.3 ps into and +25.6 ps out of the slices (SS), hold +3.8 and +48.1 ps (FF), port-register skew 34.0 ps of 46.9 | `make check-own CHECK_STAGE=final` on those runs |
| hit latency, west to east | 8 cycles | 6 | bench workload in both sign-off runs |
| R and B latency, east to west | 4 cycles | 3 | same |
| hit throughput per slice and direction | 32.0 bytes per cycle | 32.0 | same |
| static IR drop, slice + top per rail | 3% (1.0% + 2.0%) | VDD 0.50% + 1.30% = 1.80%, VSS 0.48% + 1.26% = 1.73% | both sign-off runs |
| starting utilization | 52% each level | slice 52.0%, top 28.1% (missed) | floorplan stages, own targets check |
| channels between slices | 12 um at most | 11.47 um | top floorplan, own targets check |
| SLVT share | 32% of instances at most | slice 7.1%, top 1.9% of the final netlists | `checks/slvt_share.py` on the clean clone's final netlists |
| RC fit | 95% of 2,000 worst endpoints within 30 ps | slice 99.8% (64.7% before the fit), top 97.9% (75.0% before) | `runs/slice_rc_fit.rst`; top final stage of the clean build |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.6% | sign-off coverage of both levels on the current bench |
| mutants | 85% (control 70%) | slice 100% and 95%, top 100% and 100% | sign-off mutants of both levels on the current bench, `runs/bench_mutant_survivors.rst` |
| slice cells | 25,000 planned | 26,421 synthesized, 34,572 routed | slice sign-off run |
| top own cells | 12,000 planned | 11,501 synthesized, 32,683 routed | top sign-off run |

## Outline

| level | die (um) | starting utilization | channels |
|---|---|---|---|
| `mmu_slice` | 179.23 x 71.28 | 52.0%, as the 52% target sizes its core (12,502 um2) | |
| `mmu_top` | 374.22 x 321.84 | 28.1% by the plan's definition; 52% would need a die 274.4 um wide, 98 um less than the slice column, the SRAM row and its turning columns take | 11.47 um between the slices |

The derivations are in the slice's and the top's physical plans.

## What is closed

- Specification, interface, integration notes and the review table
  (`doc/`), with both rounds of review cases worked into the plan.
- Protocol models of the messages and of the slice pipeline (`make model`):
  both pass; what they found is in `doc/models.rst`.
- RTL of both levels, frozen, and a self-checking testbench written from the
  specification: its twelve runs pass in both simulators and in gate
  simulation from random and all-ones starts. The protocol models' cases M1
  to M8 are directed steps of these runs, and every mutant that survived an
  earlier bench has a check that catches it, but one that the ports cannot
  reach.
- Both layouts, routed to GDS with no router or DRC violation, LVS clean, and
  signed off at every corner in both modes. The top carries the slice's own
  GDS.
- Flat timing, scan shift through every chain (4 in the slice, 20 at the
  top) and the four-state reset check, on the final netlists.
- Hand-off views of both levels (`make views`): GDS, LEF, Liberty per corner
  (each corner written alone, from constraints without driving cells), SPEF
  per corner, netlist and SDC.
- A clean clone builds both levels to GDS and views in about 5 minutes with
  the same layouts, byte for byte, as the working build.

## What is open

- The top's starting utilization is 28.1% against 52%: the slice column and
  the upright SRAM row with its turning columns set the die at 374 x 322 um,
  and the top's own cells are a small part of its own area. This is a lasting
  miss of the plan's floorplan.
- Hold into the slices has 3.8 ps of flat slack at FF, the least of any
  boundary figure.
- One mutant of the slice's control logic survives (a pending scan write
  ignored when a way write is chosen). It cannot be reached from the ports,
  because no way write is queued while a slice scans, and it stays a known
  survivor (`runs/bench_mutant_survivors.rst`).

## Documents

- `doc/spec.rst`: the specification (formats, slice, walker, shootdown, clocks and resets)
- `doc/interface.rst`: ports, registers and ordering, enough to verify from
- `doc/physical.rst`, `doc/physical_top.rst`: floorplan, budgets, power grid, clock plan, RC fit and stage margins
- `doc/models.rst`: the protocol models
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the runs table and a record of each run that decided something

## Tools

The project needs the installed `signoff` command, which is the sign-off:
only its SIGNOFF PASS signs a level off. Synthesis, place and route,
simulation and equivalence use the team's tools, whose versions and use per
step are listed in `tools/README.rst`. Open tools do the rest: OpenROAD for
pictures, KLayout for the GDS merge, Verilator, and rumur for the protocol
models (installed by `make model` from Debian's package when missing).

## Use

    make ci          # what CI runs: lock, design, bench and coverage of both
                     # levels, the slice through global placement with its
                     # checks, equivalence, and the early sign-off of both levels
    make model       # the protocol models, outside CI
    make signoff     # both levels to GDS, their sign-off runs and the own checks
                     # (SIGNOFF_ARGS=--record renews runs/signoff.csv)
    make views       # hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)

The test command is `make ci`.
