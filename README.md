# Alturas-SNCP

Alturas-SNCP is the hitless ODUk/ODUflex subnetwork connection protection selector of one
100G slice of an OTN switch chip. Each ODU reaches the block twice, as a working and a
protect copy on two 128-bit streams. The block delays the earlier copy in eight
slot-interleaved SRAM banks so that both copies line up word for word, debounces signal
fail and signal degrade per ODU, and moves an ODU from one copy to the other at a
multiframe boundary without losing or repeating a word. The egress mapper reads the
selected stream one word a cycle. The design is one flat level in ASAP7 at 1.0625 GHz
(941 ps) with ten SRAM macros.

![Routed layout, signal wires without the power grid](runs/routed.png)

The block is **not signed off**. The layout is routed to GDS with scan, the clock trunk
and an ECO stage, and the whole sign-off run has been made on it in both modes
(signoff-48f, layout of commit 1090283). It ended **SIGNOFF FAIL**: it ran with the
pending list of the placement stage, whose rows for checks that now pass fail as rows
with nothing under them. The checks themselves missed only on one hold end, by 0.2 ps
(functional) and 2.1 ps (shift), and on two slews. The sdc, constrained, exceptions and
clocks checks were not judged: the timing audit that they share ran out of its 60-minute
time-out, and the configuration now allows it 120 (the early sign-off in CI passes the
first three on the placed layout). The record check found no recorded run yet. The
project's clock report misses the specification's insertion, skew and gate window (see
below). The pending list now holds only the misses. Excerpts of both sign-off runs'
reports are in runs/.

## Targets and results

Figures come from the runs named in the last column; runs/runs.csv lists every run with
the commit of its RTL and flow. Route-48f is the layout of commit 1090283, signoff-48f
its whole sign-off run, and route-48g the same layout after the ECO of commit 38dd8ff,
on which only the timing, electrical, routing, antenna and equivalence checks were run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1,000 words per 1,000 cycles on each stream and at egress | 1,000 | bench `workload`, signoff-48f |
| Egress latency | at most 8 cycles | 7 | bench `workload`, signoff-48f |
| Testbench | every run passes | 12 of 12 runs, the four-state run and 9 of 9 model cases | signoff-48f |
| Coverage | 90% of lines and branches | 100% of lines, 99.9% of branches (four exclusions) | signoff-48f |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 16 of 20 | signoff-48f |
| Cells | about 48,000 (NUM_ODU 48 to 80) | 104,191 from synthesis at NUM_ODU = 48 | synthesis of 1aaa859 |
| Setup, 941 ps, 5% OCV, 28 ps | slack >= 0 in both modes, SS/TT/FF | +48.1 ps (functional, SS) | signoff-48f |
| Hold | slack >= 0 in both modes, SS/TT/FF | -0.2 ps (functional, FF), -2.1 ps (shift, FF); route-48g: functional met, shift -0.05 ps at FF | signoff-48f, route-48g |
| Slew | Liberty's 320 ps | 349 ps on a buffer of a west data input, 327 ps on a gate's test enable; route-48g: 349 ps on the first, the second mended | signoff-48f, route-48g |
| clk_core insertion | <= 350 ps | 483.2 ps at SS, 341.1 ps at FF | route-48f, clock report |
| clk_core skew | <= 80 ps | 101.3 ps at SS, 91.2 ps at FF | route-48f, clock report |
| Gate window (twelve regional gates) | <= 25 ps | 29.8 ps at SS, 25.6 ps at FF | route-48f, clock report |
| SRAM clock lead at FF | >= 30 ps | 32.4 to 46.8 ps | route-48f, clock report |
| Gated clk_core flops | >= 85% | 93.4% | route-48f, clock report |
| SLVT cells | <= 35% | 10.6% | route-48f, clock report |
| Static IR drop | <= 3% per rail | 1.82% VDD, 1.90% VSS at 111 mW | signoff-48f |
| Routing | M1 to M7, DRC and LVS clean | M2 to M7, no routing violation, DRC and LVS pass | signoff-48f |
| Scan | 16 chains, shift through every chain | 16 chains, 22,851 flops, shift passes | route-48f, scan shift |
| Reset | no control output unknown after reset | passes on the RTL and the final netlist | route-48f, X check |
| Outline | 53% at the floorplan | core 227.7 x 319.7 um (1.40:1), 59.6% after routing | route-48f, floorplan check |

Timing rests on the SRAMs' typical-only views, derated by 10%. The clock report takes
sign-off's extraction of each corner; the flow's own extraction read a gate window of
21.0 ps on the same layout.

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the Murphi models
(`make model`), the RTL at full size, the testbench with its reference model, the bench
of the model counterexamples and the gate activity run (`make gates`), the constraints of
both modes, synthesis, floorplan, pins, power grid, scan, placement, the clock trunk and
trees, routing, the ECO stage and the GDS (`make final`), and the project's own checks on
the routed layout. CI runs the sign-off of sources, bench, coverage and mutants, the
layout through placement, equivalence, early sign-off and the floorplan check.

The RTL is frozen at commit 1aaa859: later changes need a reason from a report, a review
or a failing test, written in their commit.

Open, each with its figure in `signoff/pending`:

- The clock tree misses the specification's insertion (483 against 350 ps at SS), skew
  (101 against 80 ps) and gate window (29.8 against 25 ps at SS). The flops behind each
  ingress gate lie over the whole core.
- Signoff-48f missed hold on one east input by 0.2 ps (functional) and 2.1 ps (shift),
  and slew on two pins by up to 29 ps. The ECO of commit 38dd8ff pads and repairs them
  with margins (route-48g), which leaves 0.05 ps of shift hold and one slew of 349 ps;
  the whole sign-off run has not been made on that layout.
- The placer put 127 of the protect stream's 137 pin registers north of the bank band,
  though its pins stand south of it; that 180 um wire carries the remaining slew. Placing
  the pin registers beside their pins by script is the next step.
- The sdc, constrained, exceptions and clocks checks have not been judged on a routed
  layout, and no run has been recorded for the record check.
- A pair a multiple of 256 frames apart is found only while its copies are within one
  frame of each other modulo 256 frames.
- The cell count is about twice the plan, because per-ODU state lives in flops behind
  80:1 multiplexers. The locked `cells` figure (96,000, called twice the plan) is read by
  the sign-off command as the planned size; the row `cell_ceiling` says so.
- Seven mutants survived signoff-48f (the check passed at 27 of 30 and 16 of 20). With
  the new tests five survive in CI's mutant check (27 of 30, 18 of 20): one changes only
  power, and the tests for two do not yet catch them as the check applies them. One coverage
  exclusion covers reachable code, the bench runs boundary powers 0 to 2 only, and the
  hold-off and wait-to-restore timers count sweeps, which are shorter when fewer ODUs are
  enabled.
- CI took 19 to 27 minutes in three runs against the 20-minute aim.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sncp.sv` is the top |
| `tb/`, `tests/` | the top-level testbench and reference model, the bench of the model cases, test inputs in `tests/cases/` |
| `model/` | Murphi models of the slot-buffer protocol and the context pipeline |
| `macros/` | the generator and abstract views of the 128 x 64 context SRAM |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, clock trunk, repair, ECO and report scripts for OpenROAD-flow-scripts |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/` | the project's own checks: floorplan, clock report, X check, scan shift |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | every call of the team's tools, with their versions (see `tools/README.rst`) |

## Building and testing

The build needs the machine's installed tools: the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Yosys, KLayout, and the sign-off command `signoff`, which is the
project's sign-off. Only its verdict SIGNOFF PASS signs the block off.

    make                # synthesis, placement, picture, checks, early sign-off, equivalence
    make final          # clock tree, routing, ECO, fill and GDS (about 30 minutes from scratch)
    make bench          # every testbench run
    make gates          # clock-gate activity with one ODU provisioned, and its failing case
    make model          # the Murphi models (outside CI, needs the rumur package)
    make signoff        # GDS, the whole sign-off run, then the project's checks on the layout

`make signoff` runs `signoff run signoff/sncp.toml` (every check, both modes, SS, TT and
FF), then the clock report on the final layout with sign-off's extraction of each
corner, the reset X check on the RTL and the final netlist, the scan shift simulation and
the floorplan check. The sign-off run alone takes about two and a half hours on 15
cores, most of it in the audit of the timing exceptions.

The test command, which `.ci/run` runs:

    make test

It runs `signoff run signoff/sncp.toml --only lock,design,bench,coverage,mutants`, the layout
through detailed placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro, an unconnected supply or a placement that will not
route), equivalence of the placed netlist with the RTL, `signoff run --early` on the
placed layout, and the floorplan check with its failing case (`scripts/test.sh`).
