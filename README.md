# Alturas-SNCP

Alturas-SNCP is the hitless ODUk/ODUflex subnetwork connection protection selector of one
100G slice of an OTN switch chip. Each ODU reaches the block twice, as a working and a
protect copy on two 128-bit streams. The block delays the earlier copy in eight
slot-interleaved SRAM banks so that both copies line up word for word, debounces signal
fail and signal degrade per ODU, and moves an ODU from one copy to the other at a
multiframe boundary without losing or repeating a word. The egress mapper reads the
selected stream one word a cycle. The design is one flat level in ASAP7 at 1.0625 GHz
(941 ps) with ten SRAM macros.

![Placed layout](runs/placed.png)

The block is **not signed off**. The layout has reached placement and a first clock tree;
routing, GDS and the full sign-off run are still open (see below).

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv lists every run; the
RTL of each is named by its commit).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1,000 words per 1,000 cycles on each stream and at egress | 1,000 | bench `workload`, commit d857d5d |
| Egress latency | at most 8 cycles | 7 | bench `workload` |
| Testbench | every run passes | 12 of 12 runs and the four-state run; 9 of 9 model cases | `make bench`, d857d5d |
| Coverage | 90% of lines and branches | 99.05% of lines, 97.04% of branches | `signoff --only coverage`, b4503e4 |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 16 of 20 | `make test`, 2e49e01 |
| Cells | about 48,000 (NUM_ODU 48 to 80) | 103,656 at NUM_ODU = 48 (124,111 at 80) | synthesis of d857d5d |
| Setup at SS, 941 ps, 5% OCV, 28 ps | slack >= 0 | +9.5 ps after placement and repair, ideal clocks; -61.8 ps after the clock tree | place-48-final; cts-48s6 |
| Hold at FF | slack >= 0 | -5.1 ps before the tree; +10.1 ps after it | place-48-final; cts-48s6 |
| clk_core insertion | <= 350 ps | 446 ps (estimated parasitics) | cts-48s6 |
| clk_core skew | <= 80 ps | 193 ps (estimated parasitics) | cts-48s6 |
| Gate window (twelve regional gates) | <= 25 ps | 17.9 ps | cts-48s6 |
| Gated clk_core flops | >= 85% | 94.5% | cts-48s6 |
| SLVT cells | <= 35% | 10.4% | cts-48s6 |
| Utilization | 53% at the floorplan | 57.0% after repair, core 227.7 x 319.7 um (1.40:1) | place-48-final |
| Static IR drop | <= 3% per rail | not measured yet | |
| Routing layers | M1 to M7 | not routed yet | |

Timing figures rest on the SRAMs' typical-only views, derated by 10%, and before routing
on estimated parasitics, so they are estimates.

## What is closed and what is open

Figures above come from the RTL of commit d857d5d; the clock tree's come from run
cts-48s6 of the scripts of commit ba8b7a7 on that placement (runs/cts-48-study.rst). Closed: the specification, interface and
review table (doc/), the Murphi models (`make model`), the RTL at full size, the
self-checking testbench and reference model, the bench of the model counterexamples, the constraints for both modes, synthesis,
floorplan, pins, power grid, scan swap and stitching, placement with repair, and CI
through global placement with equivalence and early sign-off.

Open, each listed with its figure in `signoff/pending`:

- A pair a multiple of 256 frames apart is found only while its copies are within one
  frame of each other modulo 256 frames.
- Routing, GDS and a whole `signoff run` in both modes; the clock tree's figures are from
  the first tree only.
- The cell count is about twice the plan, because per-ODU state lives in flops behind
  80:1 multiplexers. The locked `cells` figure (96,000, called twice the plan) is read by
  the sign-off command as the planned size; the row `cell_ceiling` says so.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sncp.sv` is the top |
| `tb/`, `tests/` | the top-level testbench and reference model, the bench of the model cases, test inputs in `tests/cases/` |
| `model/` | Murphi models of the slot-buffer protocol and the context pipeline |
| `macros/` | the generator and abstract views of the 128 x 64 context SRAM |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, clock trunk and repair scripts for OpenROAD-flow-scripts |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/` | the project's own checks: floorplan, clock report, X-check, scan shift |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | every call of the team's tools, with their versions (see `tools/README.rst`) |

## Building and testing

The build needs the machine's installed tools: the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Yosys, KLayout, and the sign-off command `signoff`, which is the
project's sign-off. Only its verdict SIGNOFF PASS signs the block off.

    make                # synthesis, placement, picture, checks, early sign-off, equivalence
    make bench          # every testbench run
    make model          # the Murphi models (outside CI, needs the rumur package)
    make signoff        # the sign-off run

The test command, which `.ci/run` runs:

    make test

It runs `signoff run signoff/sncp.toml --only lock,design,bench,mutants`, the layout
through detailed placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro, an unconnected supply or a placement that will not
route), equivalence of the placed netlist with the RTL, `signoff run --early` on the
placed layout, and the floorplan check with its failing case (`scripts/test.sh`).
