# Kumasi MMU

The Kumasi MMU is the sandbox memory management unit of a computational-storage
SSD controller. It translates the 34-bit sandbox virtual addresses of four
compute-unit clusters into physical addresses of a 16 GiB local DRAM, with
2 MiB pages and two-level page tables for 64 sandboxes. Four hardened
translation slices (`mmu_slice`, four 256x34 way SRAMs each) sit under a top
(`mmu_top`) that holds the table walker, the page tables in five 2048x39
SRAMs, the shootdown engine and the AXI4-Lite control port. It is built on
ASAP7 for 1,066 MHz at the slow corner.

Status: trial netlist. Not signed off.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS | 938 ps | not yet placed | |
| hit latency, west to east | 8 cycles | | |
| R and B latency, east to west | 4 cycles | | |
| hit throughput per slice and direction | 32.0 bytes per cycle | | |
| slice cells | 25,000 planned | | |
| top own cells | 12,000 planned | | |

## Documents

- `doc/spec.rst`: the specification (formats, slice, walker, shootdown, clocks and resets)
- `doc/interface.rst`: ports, registers and ordering, enough to verify from
- `doc/physical.rst`: floorplan, budgets, power grid and clock plan
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/`: the runs table and a record of each run that decided something

## Tools

The project needs the installed `signoff` command (the sign-off), and the
team's synthesis, place-and-route, simulation and equivalence tools, whose
versions and use are listed in `tools/README.rst`. Open tools (OpenROAD for
pictures, KLayout for the GDS, Verilator, rumur for the protocol models) do
the rest.

## Test

    make ci

runs what CI runs: the function checks of both levels (lock, design, bench),
synthesis and the slice's layout through global placement with its checks,
equivalence of that netlist to the RTL, and the early constraint checks of
both levels. `make model` runs the protocol models, outside CI.
