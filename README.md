# Kumasi MMU

The Kumasi MMU is the sandbox memory management unit of a computational-storage
SSD controller. It translates the 34-bit sandbox virtual addresses of four
compute-unit clusters into physical addresses of a 16 GiB local DRAM, with
2 MiB pages and two-level page tables for 64 sandboxes. Four hardened
translation slices (`mmu_slice`, four 256x34 way SRAMs each) sit under a top
(`mmu_top`) that holds the table walker, the page tables in five 2048x39
SRAMs, the shootdown engine and the AXI4-Lite control port. It is built on
ASAP7 for 1,066 MHz (938 ps) at the slow corner.

![The routed top: four slices in the west column, the table SRAM row in the middle of the east part](runs/top_07_first_signoff.png)

**Status: first full pass, not signed off.** Both levels are routed to GDS
and have had whole sign-off runs. Neither gives SIGNOFF PASS yet. The open
items are listed below and, with their figures, in `signoff/pending`. RTL
freeze is not declared.

## Targets

Figures come from the sign-off runs named in the last column, on the commits
given there. Runs are described in `runs/README.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 938 ps, slack >= 0 | slice +27.6 ps, top +5.8 ps | slice L17 sign-off, 4c4d50e; top sign-off run 4 (layout top 9), 10f8407 |
| hold at FF | slack >= 0 | slice +6.7 ps, top +12.7 ps | same runs |
| hit latency, west to east | 8 cycles | 6 | bench workload, 069af9c |
| R and B latency, east to west | 4 cycles | 3 | bench workload, 069af9c |
| hit throughput per slice and direction | 32.0 bytes per cycle | 32.0 | bench workload, 069af9c |
| static IR drop, slice + top per rail | 3% (1.0% + 2.0%) | slice 0.50%, top 1.30% | slice L17 sign-off; top sign-off run 4 |
| starting utilization | 52% each level | slice 52.0%, top 28.1% (open) | floorplan stages, own targets check |
| channels between slices | 12 um at most | 11.47 um | top floorplan, own targets check |
| SLVT share | 32% of instances at most | slice 8.1% after placement | CI flow, b737756 |
| RC fit | 95% of 2,000 worst endpoints within 30 ps | slice 99.8% (64.7% before the fit), top 97.8% (75.0% before) | slice L17, `runs/slice_rc_fit.rst`; top layout 9, `doc/physical_top.rst` |
| slice cells | 25,000 planned | 26,421 synthesized, 34,572 placed | slice L17 sign-off |
| top own cells | 12,000 planned | 11,509 synthesized, 32,685 placed | top sign-off run 4 |

## What is closed

- Specification, interface, integration notes and the review table
  (`doc/`), with both rounds of review cases worked into the plan.
- Protocol models of the messages and of the slice pipeline (`make model`):
  both pass; what they found is in `doc/models.rst`.
- RTL of both levels, and a self-checking testbench written from the
  specification: eleven of its twelve runs pass, with line and branch coverage
  of 100% (slice) and 99.8% and 99.6% (top).
- Slice layout: its whole sign-off run ends at SIGNOFF OPEN (run L17), with
  only mutants and the record row open. Routed with no router or DRC
  violation, LVS clean, setup and hold met at every corner, clock, electrical,
  power and IR checks pass. Measured insertion delays: 189, 140 and 113 ps at
  SS, TT and FF.
- Equivalence of the placed slice with the RTL (CI) and of the final
  netlists (sign-off `equiv` and `rtl` on the slice).
- Early constraint checks of both levels (CI).

## What is open

- The bench's resets run (seed 8) fails: a write accepted near the end of
  the table clear after a core reset has its fault logged but never gets its
  B, and later writes of that slice wait behind it. The RTL cause is not yet
  found. The other eleven runs pass. Until it is fixed, no mutant run has a
  passing baseline; with a passing seed the bench caught 27 of 30 mutants and
  18 of 20 control mutants.
- The top's starting utilization is 28.1% against 52%: the slice column and
  the upright SRAM row with its turning columns set the die at 374 x 322 um,
  and the top's own cells are a small part of its own area.
- The top's latest whole run (run 4) is FAIL only on checks that the layout
  does not decide: the bench's resets run and what depends on it (coverage,
  mutants, gate simulation), the slice's level, and the record row. Every
  layout, timing and power check passes there (`runs/top_07_first_signoff.rst`).
- Gate-level simulation from random and all-ones starts stops at a slice
  assertion that judges its state before reset has acted.
- `runs/signoff.csv` (the record check) is not written yet.
- The protocol models' cases M1 to M8 are not all directed bench runs yet.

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

    make ci          # what CI runs: lock, design and bench of both levels,
                     # the slice through global placement with its checks,
                     # equivalence, and the early sign-off of both levels
    make model       # the protocol models, outside CI
    make signoff     # both levels to GDS, their sign-off runs and the own checks
    make views       # hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)

The test command is `make ci`.
