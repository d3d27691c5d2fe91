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

![Final layout of the make signoff run of 19b2f78: cells coloured by unit, SRAMs dark, pins red](runs/layout.png)

**Signed off on 7910b68.** The `make signoff` run of commit 7910b68,
rebuilt from a clean checkout to GDS and the hand-off views in one piece,
gives SIGNOFF PASS: every group of the `signoff` command (28, the record
group included), every own check and the four-state simulation pass
(runs/make_signoff_7910b68.rst). Its stage databases have the same SHA-1
as those of the make signoff run of 19b2f78, whose reports the figures
below name (runs/make_signoff_19b2f78.rst); that run failed only the
record group, against the release run's record, which the record run on
its results renewed. The record and release runs on 7910b68's results
pass (runs/signoff_summary.txt). Commits after 7910b68 change only
records and documents, none of the build inputs. Release 1.0 was commit
7f9aa5e (runs/release_1_0.rst). The RTL is frozen (see "RTL freeze"). The
block is flat, so sign-off's timing is the flat timing.

## Targets and results

Every figure comes from the `make signoff` run of 19b2f78
(runs/make_signoff_19b2f78.rst) unless the row names another run; the run
of 7910b68 printed the same figures from the same databases.

| item | target | measured | run |
|---|---|---|---|
| core_clk setup | 1,176 ps at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | +119.8 ps at SS (key_share0[215], an input port path), +257.8 at TT, +328.5 at FF | make signoff 19b2f78 |
| hold | 8 ps uncertainty, no violation, every corner and mode | +7.9 ps at FF (a core_clk to cfg_clk path with 28 ps of uncertainty), +27.0 at SS | make signoff 19b2f78 |
| input port hold | at least 10 ps at SS and FF in both modes, left to the top level | at least 23.1 ps (scan_in, FF), 26.7 ps on the functional inputs (fence_req_addr) | make signoff 19b2f78, `make checks` |
| round loop, state to state | one round per clock, no exception | +475.6 ps at SS, no exception | make signoff 19b2f78, `make views` |
| cfg_clk | core_clk / 2, mean arrival within 30 ps of core_clk's | +2.7 ps at SS, -5.0 ps at FF | make signoff 19b2f78, `make checks` |
| port registers | within 5% of the period (58.8 ps) of the mean arrival | at most 25.4 ps; clock skew 49.2 ps | make signoff 19b2f78 |
| throughput | at most 26 lane cycles per node | 25.2 (12,908 cycles for 512 nodes, 1 lane): 33.7 M nodes/s at 0.85 GHz | make signoff 19b2f78, bench workload run |
| cells | about 50,000 placed; at most 100,000 | 51,541 placed after the trees and repair, 4,487 of them hold buffers; 45,652 synthesized | make signoff 19b2f78 |
| outline | 1.2:1, 45% utilization, width 0.192 n + 0.032 um | 197.792 x 164.700 um (n = 1030), 44.1% at synthesis, 49.1% final | make signoff 19b2f78 |
| reserved M7 tracks | empty, in the layout and the LEF abstract | 4,748 M7 shapes in the layout and 4,748 in the abstract, 0 on or beside a reserved track | make signoff 19b2f78, `make views` |
| routing | M1 to M7, no overflow, no violation | 0 overflow; router violations 17,118, 2,257, 1,499, 111, 38, 8, 0, falling on every pass, in 31.4 minutes; 0 DRC; nothing above M7 | make signoff 19b2f78 |
| slew | 320 ps | met in every corner and mode | make signoff 19b2f78 |
| SLVT share | at most 35% of cells; flops and clock network LVT | 0% (all cells LVT) | make signoff 19b2f78, `make checks` |
| static IR drop | 2% per rail | 0.99% VDD, 1.09% VSS | make signoff 19b2f78 |
| power | reported | 53.2 mW on the workload at TT | make signoff 19b2f78 |
| scan | 16 chains, flushed on the final netlist | 16 chains of 563 to 564 flops, 0 mismatches | make signoff 19b2f78, `make checks` |
| key material | none after KEY_CLEAR or a core reset | 0 of 3,712 lane, held-copy and key bits set, on the final netlist | make signoff 19b2f78, `make checks` |
| sign-off, both modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 groups, record included, on the same databases as 19b2f78's run (which failed only the stale record) | make signoff 7910b68 (runs/make_signoff_7910b68.rst), runs/signoff_summary.txt |
| run of df84d62 (supply stacks on the tracks) | SIGNOFF PASS | SIGNOFF PASS, 28 groups; release bars pass; setup +92.9 ps, hold +7.0 ps; router 12 passes, 23 for two | make signoff df84d62 (runs/make_signoff_df84d62.rst) |
| release 1.0 | SIGNOFF PASS | SIGNOFF PASS, 28 groups; release bars pass; setup +90.4 ps, hold +10.2 ps | make signoff 7f9aa5e and 523966a (runs/release_1_0.rst) |

Every figure that crosses an SRAM is an estimate: the SRAM models have
typical timing only (the constraints derate them by 10% each way).

## Throughput and lane count

One hash lane takes a node every 25 cycles and presents its digest 26
cycles after taking the message. The workload run of the sign-off bench
measured 12,908 cycles for 512 nodes, 25.2 cycles per node, which is
33.7 M nodes/s at 0.85 GHz for one instance (the specification, "Throughput
figure").

LANES, the only parameter of the top level, is 1. It was chosen from trial
synthesis and placement as the count that brings the placed cells nearest
the planned 50,000 once the clock tree and hold buffers are in:

| LANES | cells after synthesis | after the tree and hold repair | run |
|---|---|---|---|
| 1 | 46,498 | 50,463 | first synthesis, cts3 |
| 2 | 63,566 | 74,662 | first synthesis, cts1 |
| 3 | 80,658 | not placed | first synthesis |

Two lanes would halve the cycles per node but add about 24,000 cells
(the specification, "Units"). The make signoff run of 19b2f78 has 45,652
cells after synthesis and 51,541 placed.

## Release 1.0 and the current layout

- Release commit: 7f9aa5e. Its `make signoff` from a clean checkout, in one
  piece (eight threads), gives SIGNOFF PASS; the record run
  (`signoff run ... --record`) and the release run (`--release`) on its
  results pass, with nothing open. Record: runs/release_1_0.rst.
- df84d62 puts the power grid's M2-M5 stacks on the M3 and M4 routing
  tracks (their pads had stood 3 to 15 nm off them, too close to the
  neighbouring tracks). Its `make signoff` from a clean checkout, in one
  piece, gives SIGNOFF PASS, and the record and release runs on its
  results pass. Record: runs/make_signoff_df84d62.rst.
- Current layout: 19b2f78 lowers the placement target density to 0.50,
  moves the loader's read side at its placed height, and traces scan links
  through every buffer branch. The router's count then falls on every pass
  (seven passes, 31.4 minutes). Its `make signoff` passes all but the
  record group, which held the release figures; the record and release
  runs on its results pass. Record: runs/make_signoff_19b2f78.rst.
- Final commit: 7910b68 adds the renewed record and documents to
  19b2f78. Its `make signoff` from a clean checkout, in one piece, gives
  SIGNOFF PASS with the same databases. Record:
  runs/make_signoff_7910b68.rst.
- Signed off: function (bench, gate-level simulation, coverage, mutants),
  logic (equivalence, structure, crossings), timing in `func` and `shift` at
  SS, TT and FF, layout (placement, routing, grid, power, static drop), DRC
  and LVS as the `signoff` command runs them, and the goals of the locked
  limits.
- Hand-off set (`make views`, build/views): GDS, LEF abstract, netlist,
  SPEF, timing models at SS, TT and FF, the SDC of each mode with the port
  budgets, the reserved-track, round-loop and port-model reports, and a
  manifest. Excerpts of the 19b2f78 run's set in runs/views_manifest.txt,
  runs/reserved_tracks.txt and runs/round_loop.txt; integration notes in
  doc/integration.rst.
- Open, with reasons:
  - The height-6 zeroing job that catches mutant 12 runs as an extra bench,
    which does not count at a release: the release's mutant figure is 26 of
    30 (the bar is 26).
  - The SRAM models have typical timing only; figures across them are
    estimates.
  - The timing models describe `func` only; scan shift is timed at the top
    level from the netlist, SPEF and `shift.sdc`.
  - The models leave out the block's derates and clock uncertainty, so
    their port margins are wider than the flat sign-off figures
    (doc/integration.rst, "Port timing of the hand-off models").
  - The ECO stage only swaps cells of the same footprint.
  - Hold at FF is +7.9 ps in the run of 19b2f78, on a core_clk to cfg_clk
    path that already carries 28 ps of uncertainty; the release run had
    +10.2 ps on the same kind of path.
  - The bands above the left channel and the middle gap still hold 57.5%
    and 42.1% cell area after global placement against 29.0% for the core
    (runs/mouth_density.txt); the router no longer stalls there.
  - Detailed routing took 31.4 minutes in the router (34.6 for the stage)
    on eight threads in the run of 19b2f78, with two CI runs beside its
    first passes; 49.0 minutes in the run of df84d62.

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
| `make views` | hand-off views in build/views: GDS, LEF abstract, Liberty at SS, TT and FF (each in its own session), netlist, SPEF, the SDC of each mode, the reserved-track, round-loop and port-model reports, and MANIFEST.txt naming the run and commit |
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
| signoff/ | sign-off configuration and locked limits (a pending list when a miss stands) |
| doc/ | specification, interface, integration notes, plan review, fence models |
| runs/ | run records and the layout picture |
