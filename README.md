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

![Placed block, one lane](runs/placement.png)

The block is **not signed off**. The RTL, testbench and constraints are
complete. The block is placed, its clock tree is built and it routes
globally with no overflow and timing met at that stage; detailed routing and
the whole sign-off run are still open (see "Status").

## Targets and results

| item | target | measured | run |
|---|---|---|---|
| core_clk setup | 1,176 ps at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | +224.6 ps placed (ideal clocks), +144.0 ps at global route | place4 and route1 in runs/runs.rst |
| hold at FF | 8 ps uncertainty, no violation | +10.0 ps at global route, after hold repair | route1 |
| round loop, state to state | one round per clock, no exception | +509 ps placed | runs/first_placement.rst |
| cfg_clk | core_clk / 2, synchronous, mean arrival within 30 ps of core_clk | within 2 ps at SS and 5 ps at FF | cts3, runs/first_clock_tree.rst |
| throughput | at most 26 lane cycles per node | 25.2 (12,908 cycles, 512 nodes, 1 lane) | sign-off bench, workload run |
| placed cells | about 50,000 | 44,164 placed, 50,463 after the clock tree and hold repair | place3, cts3 |
| cells at synthesis | at most 100,000 | 46,498 (Yosys, macros included) | runs/first_synthesis.rst |
| outline | 1.2:1, 45% utilization, width 0.192 n + 0.032 um | 197.792 x 164.700 um (n = 1030), 44.1% at synthesis | place3, flow/config.mk |
| reserved M7 tracks | empty | 0 shapes on reserved tracks in the placed database | make check-tracks on place3 |
| port budgets and constraints | AXI4 590 ps, fence 410, key 530, AXI4-Lite 1,060 of 2,353 | early sign-off passes | CI, `make early` |
| SLVT share | at most 35% of cells | 5.8% after the clock tree | cts3 |
| global routing | no overflow | 0 overflow (2,602 before the loader's read side was moved) | route1, runs/global_route.rst |
| detailed routing | no violation | 2 violations left, not yet read; no fill, GDS or sign-off on it yet | route1, runs/global_route.rst |
| static IR drop | 2% per rail | not run | |
| sign-off, both modes, SS, TT and FF | SIGNOFF PASS | not run on a routed layout | |

Figures at placement use estimated parasitics and ideal clocks. The SRAM
models have typical timing only, so every figure that crosses an SRAM is an
estimate. The block is flat, so sign-off's timing is the flat timing.

## Status

- Closed: specification, interface, plan review, fence models, reference
  model, RTL at full size with LANES = 1, testbench passing with the mutant
  bar met, constraints for `func` and `shift`, floorplan, pins, power grid,
  scan insertion and stitching, placement.
- Open: detailed routing (global routing passes since route1), GDS, LEF,
  Liberty views and the whole sign-off run. The clock tree still has about
  290 ps of core_clk skew, because the lane clock gates sit early. The open
  items stand in `signoff/pending`.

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
| `make ci` | test command: reference model tests, bench and mutants through sign-off, four-state check, flow through placement, early sign-off on the placed database, floorplan and scan checks; ends with `N passed, N failed` |
| `make model` | Murphi fence models with their fault variants (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, stage by stage, in build/flow |
| `make checks` | own checks: reserved tracks, round-loop slack, clock arrivals, Vt share, scan shift |
| `make bench` | `signoff run signoff/loddon_itr.toml --only lock,design,bench` |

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
