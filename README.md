# Loddon-ITR

Loddon-ITR is the integrity-tree rebuild engine of a confidential memory
controller. After a warm reset with a new key, or after a memory hot-add, it
rebuilds the Bonsai Merkle tree of one protected region bottom-up with
KMAC128 digests and returns the root, while the inline integrity engine keeps
serving traffic outside the part being rebuilt. It is one flat ASAP7 block,
`loddon_itr`, with one Keccak-f[1600] hash lane (one round per clock), six
SRAM macros, a 512-bit AXI4 master, a fence port for the inline engine, a
key sideload port and AXI4-Lite registers. The controller carries four
instances, one per DDR5 channel.

![Final layout of the make signoff run of 1b5e214: cells coloured by unit, SRAMs dark, pins red](runs/layout.png)

The block is **not signed off** at its latest commit: the `make signoff` run of
1b5e214, rebuilt from a clean checkout to GDS in one piece, gives SIGNOFF
FAIL on one group, `electrical`: 36 load pins of one routed net, up to
15.1 ps over the 320 ps slew limit at FF (runs/make_signoff_1b5e214.rst).
The miss stands in signoff/pending, so the record run on the same results
ends SIGNOFF OPEN (runs/signoff_summary.txt, runs/signoff.csv); every other
group and every own check passes. The run of 0d22e35 before it gave SIGNOFF
PASS (runs/make_signoff.rst) with 6,139 hold buffers and 2.3 ps of hold at
the scan inputs; the scan order and port repair of 1b5e214 bring the final
database to 4,916 hold buffers and every input port to at least 19.9 ps. The
RTL is frozen (see "RTL freeze"). The block is flat, so sign-off's timing is
the flat timing.

## Targets and results

Figures from the `make signoff` run of 1b5e214 (runs/make_signoff_1b5e214.rst)
unless another run is named.

| item | target | measured | run |
|---|---|---|---|
| core_clk setup | 1,176 ps at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | +99.9 ps at SS (an input port path), +238.7 at TT, +313.9 at FF | make signoff 1b5e214 |
| hold | 8 ps uncertainty, no violation, every corner and mode | +8.9 ps at FF (a crossing path with 28 ps of uncertainty), +32.0 at SS | make signoff 1b5e214 |
| input port hold | at least 10 ps at SS and FF in both modes, left to the top level | at least 19.9 ps | make signoff 1b5e214, `make checks` |
| round loop, state to state | one round per clock, no exception | +470.9 ps at SS, no exception | make signoff 1b5e214, `make checks` |
| cfg_clk | core_clk / 2, mean arrival within 30 ps of core_clk's | +2.1 ps at SS, -3.7 ps at FF | make signoff 1b5e214, `make checks` |
| port registers | within 5% of the period (58.8 ps) of the mean arrival | at most 30.2 ps; clock skew 48.6 ps | make signoff 1b5e214 |
| throughput | at most 26 lane cycles per node | 25.2 (12,908 cycles, 512 nodes, 1 lane) | sign-off bench, workload run |
| cells | about 50,000 placed; at most 100,000 | 51,410 placed after the trees and repair, 4,916 of them hold buffers; 45,652 synthesized | make signoff 1b5e214 |
| outline | 1.2:1, 45% utilization, width 0.192 n + 0.032 um | 197.792 x 164.700 um (n = 1030), 44.1% at synthesis, 49.0% final | make signoff 1b5e214 |
| reserved M7 tracks | empty, in the layout and the LEF abstract | 0 shapes on or beside a reserved track | make signoff 1b5e214, `make checks` |
| routing | M1 to M7, no overflow, no violation | 0 overflow, 0 router violations after 13 passes, 0 DRC, nothing above M7 | make signoff 1b5e214 |
| slew | 320 ps | **36 load pins of one net up to 335.1 ps at FF (open)** | make signoff 1b5e214 |
| SLVT share | at most 35% of cells; flops and clock network LVT | 0% (all 51,410 cells LVT) | make signoff 1b5e214, `make checks` |
| static IR drop | 2% per rail | 0.99% VDD, 1.12% VSS | make signoff 1b5e214 |
| power | reported | 52.8 mW on the workload at TT | make signoff 1b5e214 |
| scan | 16 chains, flushed on the final netlist | 16 chains of 563 to 564 flops, 0 mismatches | make signoff 1b5e214, `make checks` |
| key material | none after KEY_CLEAR or a core reset | 0 of 3,712 lane, held-copy and key bits set, on the final netlist | make signoff 1b5e214, `make checks` |
| sign-off, both modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF FAIL on electrical (slew); 26 groups passed; SIGNOFF OPEN with the miss pending | make signoff 1b5e214, runs/signoff_summary.txt |
| sign-off of the previous layout | SIGNOFF PASS | SIGNOFF PASS, 28 groups (hold +2.3 ps at FF, 6,139 hold buffers) | make signoff 0d22e35 (runs/make_signoff.rst) |

Every figure that crosses an SRAM is an estimate: the SRAM models have
typical timing only (the constraints derate them by 10% each way).

## Status

- Closed: specification, interface, plan review, fence models, reference
  model, RTL at full size with LANES = 1 (frozen), testbench (100% of lines,
  99% of branches, mutant bars met; resets in every cycle of each event
  crossing, from random starts too), constraints for `func` and `shift`,
  floorplan, pins, power grid, scan (chains ordered along the clock tree),
  clock trees, routing, GDS, hand-off views (`make views`), the project's
  checks, and content stamps on the flow's stages.
- Open: one routed net misses the slew limit by up to 15.1 ps (pending).
  The flow now pads the cells above the channels' mouths, which were placed
  at about 100% density; a trial of it routed that net at 156.6 ps, passed
  every electrical item and shortened the router's tail from 45 to 12
  minutes, but no `make signoff` has run with it yet. The height-6 zeroing
  job that catches mutant 12 runs as an extra bench, which does not count
  at a release. The ECO stage only swaps cells of the same footprint.
  Details in runs/make_signoff_1b5e214.rst.

## RTL freeze

The RTL is frozen with LANES = 1. The outline for the frozen RTL is
197.792 x 164.700 um (width 0.192 x 1030 + 0.032 um): 45% utilization at
1.2:1 would give a narrower die, which cannot hold the south band of SRAMs,
so the die is the narrowest of that form that does, at 44.1%
(the specification, "RTL freeze"). From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog,
Python 3 with pytest and pycryptodome (tests/requirements.txt), and rumur
(Debian package) for the fence models.

## Use

| command | what it does |
|---|---|
| `.ci/run` | installs the packages and runs the test command below |
| `make ci` | test command: reference model tests, bench, coverage and mutants through sign-off, four-state check, flow through placement, early sign-off on the placed database, floorplan and scan checks; ends with `N passed, N failed` |
| `make model` | Murphi fence models with their fault variants (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, stage by stage, in build/flow (the ECO stage runs before fill); a stage reruns only when the content of what it reads changed (flow/stamp.py) |
| `make views` | hand-off views in build/views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, constraints |
| `make signoff` | the whole rebuild from RTL to GDS and views, the `signoff` command and the own checks; about 2 hours on 8 threads, 24 GB |
| `make checks` | own checks on the final database: reserved tracks (layout and LEF), round-loop slack, clock arrivals and slew, Vt share, scan shift, key material after KEY_CLEAR and core reset, input port hold slack, utilization and floorplan |
| `make check-bad-inputs` | feeds each own check an input that it must reject |
| `make bench` | `signoff run signoff/loddon_itr.toml --only lock,design,bench` |
| `tb/run_reset_starts.sh` | the resets and crossing runs from three random starts and from all ones, and the failing inputs of the bench's newer checks |
| `make excerpts` | worst setup path of each path group at SS and hold path at FF in both modes, and the global-route congestion picture, from the final database, in build/excerpts |

Make `build/` a link to a folder outside the checkout if the disk is small.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| sim/ | simulation models of the two SRAM macros and the clock-gate cell |
| tb/ | top-level testbench and the four-state check |
| model/ | Python reference model and the Murphi fence models |
| tests/ | model tests, unit benches, generated cases, scan shift bench |
| constraints/ | SDC for `func` and `shift` |
| flow/ | ORFS configuration and Tcl and Python hooks by stage |
| scripts/ | CI driver and the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, integration notes, plan review, fence models |
| runs/ | run records and the layout picture |
