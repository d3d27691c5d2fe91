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

![Final layout of the make signoff run of 5290e95 (release 1.0.2): cells coloured by unit, SRAMs dark, pins red](runs/layout.png)

**Release 1.0.2 is commit 5290e95**, signed off by its `make signoff
SIGNOFF_ARGS=--record` run from a clean clone beside the lock, rebuilt from
the RTL to GDS and the hand-off views in one piece: SIGNOFF PASS with 28
groups, every own check and the four-state simulation pass, and
`signoff run --release` on its results passes with nothing open
(runs/rtl_mend_runs.rst). Release 1.0.2 carries the mended RTL: the fence's
claim limit is 41 bits wide, so a region that ends at 2^40 keeps its claimed
leaves at WAIT, and the rises of DONE, ERROR and KEY_VALID cross to the
configuration domain as toggles, so none is lost to a command that follows
within a cfg_clk cycle. Commits after 5290e95 leave the base's layout
unchanged. The block is flat, so sign-off's timing is the flat timing.

A two-lane derivative, `loddon_itr_2lane`, is built from the same
repository as a second configuration. Its closing run on the mended RTL
passes sign-off and the release bars too (SIGNOFF PASS); it carries no
release number (see
"Two-lane derivative").

## Releases

| release | commit | what changed in the layout | make signoff run | setup, SS | hold, FF | placed cells | hold buffers | power |
|---|---|---|---|---|---|---|---|---|
| 1.0 | 7f9aa5e | first release | 7f9aa5e (runs/release_1_0.rst) | +90.4 ps | +10.2 ps | 51,413 | 4,913 | 52.8 mW |
| 1.0.1 | 7ccaa52 | supply stacks on the M3 and M4 tracks (df84d62); placement density 0.50, read side at its placed height (19b2f78); core_clk entry buffer, input port registers on a clock branch ahead of the mean, held tree mirrored from the state tree, cfg_clk balanced at FF (7ccaa52) | 7ccaa52 (runs/release_1_0_1.rst) | +113.3 ps | +2.8 ps | 50,692 | 4,014 | 53.1 mW |
| 1.0.2 | 5290e95 | RTL mended (claim limit at 41 bits, event toggles; 5661d86, 3d7e03f) and laid out again; key register clocked at the midpoint of its sources and the lanes' state, registers moved off the tree's trunk nets (5290e95) | 5290e95 (runs/rtl_mend_runs.rst) | +78.3 ps | +4.0 ps | 50,382 | 3,788 | 53.05 mW |

Hold buffers are every cell of the flow's hold repair in the final
database, from the tree stage and from global route
(`scripts/hold_groups.py`). Power is on the sign-off workload at TT.
Between the releases, 7910b68 (layout of 19b2f78) was signed off but not
released: setup +119.8 ps, hold +7.9 ps, 51,541 placed cells, 4,894 hold
buffers, 53.2 mW (runs/make_signoff_7910b68.rst).

## Targets and results

Every figure comes from the `make signoff` run of 5290e95, release 1.0.2
(runs/rtl_mend_runs.rst), and its own checks (`make checks`).

| item | target | measured |
|---|---|---|
| core_clk setup | 1,176 ps at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | +78.3 ps at SS (core reset synchronizer into the claim window's deadline registers), +238.7 at TT, +314.0 at FF (m_axi_wready into m_axi_wlast) |
| hold | 8 ps uncertainty, no violation, every corner and mode | +4.0 ps at FF (the loader's message block into lane 0's state), +24.7 at SS, +12.5 at TT |
| input port hold | at least 10 ps at SS and FF in both modes, left to the top level | at least 20.3 ps (scan_in[15], FF, shift), 21.4 ps on the functional inputs (m_axi_rdata[509], FF, shift); 21.8 and 25.7 ps in func at FF |
| round loop, state to state | one round per clock, no exception | +472.5 ps at SS, no exception |
| cfg_clk | core_clk / 2, mean arrival within 30 ps of core_clk's | 13.9 ps behind at SS, 2.0 ps at FF (`make checks`) |
| port registers | within 5% of the period (58.8 ps) of the mean arrival | at most 56.7 ps (hash_key[31], an input port register; input port registers ahead of the mean by 45.0 ps on average at SS and 24.6 at FF); output port registers 8.9 ps behind it at SS; clock skew 146.6 ps at SS |
| throughput | at most 26 lane cycles per node | 25.2 (12,908 cycles for 512 nodes, 1 lane): 33.7 M nodes/s at 0.85 GHz |
| cells | about 50,000 placed; at most 100,000 | 50,382 placed after the trees and repair, 3,788 of them hold buffers; 45,676 synthesized |
| outline | 1.2:1, 45% utilization, width 0.192 n + 0.032 um | 197.792 x 164.700 um (n = 1030), 48.4% final |
| reserved M7 tracks | empty, in the layout and the LEF abstract | 4,764 M7 shapes in the layout and 4,764 in the abstract, 0 on or beside a reserved track |
| routing | M1 to M7, no overflow, no violation | 0 overflow; router violations 16,909, 2,428, 1,519, 130, 36, 11, 5, 0 in 8 passes, 31 min of routing; 0 DRC; nothing above M7 |
| slew | 320 ps | met in every corner and mode (worst 290.0 ps at SS); clock pins at most 41.4 ps at TT (limit 60) |
| SLVT share | at most 35% of cells; flops and clock network LVT | 0 of 50,382 cells SLVT; flops and clock network LVT |
| static IR drop | 2% per rail | 0.97% VDD, 1.09% VSS |
| power | reported | 53.05 mW on the workload at TT |
| scan | 16 chains, flushed on the final netlist | 16 chains of 564 to 565 flops (9,031), 0 mismatches |
| key material | none after KEY_CLEAR or a core reset | 0 of 3,712 lane, held-copy and key bits set, on the final netlist |
| sign-off, both modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS in the make signoff run (28 groups; its figures written as the record); `signoff run --release` on its results SIGNOFF PASS (29 groups, record compared), nothing open |

Every figure that crosses an SRAM is an estimate: the SRAM models have
typical timing only (the constraints derate them by 10% each way).

## Throughput and lane count

One hash lane takes a node every 25 cycles and presents its digest 26
cycles after taking the message. The workload run of the sign-off bench
measured 12,908 cycles for 512 nodes, 25.2 cycles per node, which is
33.7 M nodes/s at 0.85 GHz for one instance (the specification, "Throughput
figure").

LANES, the only parameter of the top level, is 1 in the released base (the
two-lane derivative sets it to 2 by a define; see "Two-lane derivative"). It was chosen from trial
synthesis and placement as the count that brings the placed cells nearest
the planned 50,000 once the clock tree and hold buffers are in:

| LANES | cells after synthesis | after the tree and hold repair | run |
|---|---|---|---|
| 1 | 46,498 | 50,463 | first synthesis, cts3 |
| 2 | 63,566 | 74,662 | first synthesis, cts1 |
| 3 | 80,658 | not placed | first synthesis |

Two lanes would halve the cycles per node but add about 24,000 cells
(the specification, "Units"). The make signoff run of 5290e95 has 45,676
cells after synthesis and 50,382 placed.

## Two-lane derivative

`loddon_itr_2lane` is the same RTL with LANES = 2, one node per 13 cycles
(the specification, "Two-lane derivative"). Its design description
(designs/loddon_itr_2lane.json) sets the define ITR_LANES; its sign-off
configuration (signoff/loddon_itr_2lane.toml) judges flow variant `2lane`
against its locked limits and shares the rest with the base
(signoff/loddon_itr_common.toml). `make signoff-2lane` rebuilds it to GDS
and views and runs `signoff` and the own checks on it. Its closing run on
the mended RTL is `make signoff-2lane SIGNOFF_ARGS=--record` of 3d7e03f
from a clean clone beside the lock (runs/rtl_mend_runs.rst): SIGNOFF PASS
with 28 groups, every own check and the four-state simulation at two lanes
pass, `signoff run --release` on its results passes (29 groups, nothing
open), and its record row is in runs/signoff.csv. The next commit, 5290e95,
moves the derivative's TRUNK_REGISTERS and KEY_CLOCK_MIDPOINT settings to
the part of flow/config.mk that both configurations share, with the same
values; a rebuild of the derivative from 5290e95 or later reruns every
stage with the same settings, and has not been run. The derivative is not
released. The closure's diagnoses, the trials and the earlier passes are in
runs/2lane_closing_run.rst, runs/2lane_closing_run2.rst,
runs/2lane_closure.rst, runs/2lane_first_pass.rst and
runs/2lane_placement.rst.

![Final layout of the derivative's closing run (make signoff-2lane of 3d7e03f): cells coloured by unit, SRAMs dark, pins red](runs/layout_2lane.png)

Every figure is from that run (sign-off and `make checks`).

| figure | value |
|---|---|
| outline | 212.576 x 177.120 um (n = 1107), 37,651.46 um2, the locked goal; 49.8% final |
| cells | 62,671 synthesized; 68,519 placed after the trees and repair, 4,904 of them hold buffers (scan links 1,347, input ports 1,493, lanes 782 = 382 + 400, SRAM inputs 301, cfg and core copies 757, other 224) |
| setup | +73.1 ps at SS (u_axi.rd_error into u_loader.leaf_addr_q[39]), +232.3 at TT and +312.0 at FF (m_axi_wready into m_axi_wlast) |
| hold | +6.0 ps at FF (ROOT into the AXI4-Lite read data, root[14] into s_axil_rdata[14]), +14.8 at SS, +11.6 at TT |
| round loops | +487.5 ps (lane 0) and +492.1 ps (lane 1) at SS, no exception |
| throughput | 12.675 cycles per node (6,464 cycles for 510 nodes), 25.35 lane cycles per node, 67 M nodes/s |
| power, static drop | 60.04 mW on the workload at TT; 1.00% VDD, 1.11% VSS |
| slew | worst 259.9 ps at SS, 253.5 at TT, 259.1 at FF (limit 320); clock pins at most 43.9 ps at TT (limit 60) |
| clock | core_clk mean 343.3 ps at SS and 204.1 at FF; port registers within 57.4 ps of the mean at SS (limit 58.8); cfg_clk 6.7 ps behind core_clk at SS and 2.2 at FF (limit 30) |
| routing | 0 overflow; router violations 21,245, 2,655, 1,362, 92, 12, 3, 3, 0 in 8 passes, 35.7 min (29.3 GB); 0 DRC |
| own checks | all pass: reserved tracks, round loops, clocks, Vt, scan shift through 16 chains of 765 or 766 flops, key material in both lanes and both held copies, port hold, port arrivals, hold groups, floorplan; four-state check at LANES = 2 |
| function | bench 16 items, coverage lines 100% and branches 99.54%, mutants 28 of 30 and 19 of 20 in control, gate simulation of 12 runs on both netlists |

Open, with reasons:

- Port registers lie within 1.4 ps of their limit at SS (57.4 ps, hash_key
  on the input branch, limit 58.8), and setup at SS fell from +103.3 to
  +73.1 ps with the new synthesis.
- Hold at FF stays thin: +6.0 ps, on ROOT's copy into the AXI4-Lite read
  data across the domains.
- The core_clk mean arrival rose to 343.3 ps at SS (299.5 in the earlier
  closing run); the cause was not traced.
- The fence port's own timing on sign-off's SPEF (setup +412.0 ps in and
  +281.8 out at SS in the earlier closing run) was not measured on this
  run; sign-off's port budgets are met in both modes.
- The router's first pass grows to 25 GB whatever the thread count (16.7
  GB at four threads and 17.5 GB at eight, at 20% of the pass), so the
  two configurations' detailed routes cannot run side by side on this
  machine (runs/2lane_closure.rst, "Router memory").
- The lane regions and the band under them were set once and not tuned.

## Sign-off scope, hand-off and open items

- Signed off: function (bench, gate-level simulation, coverage, mutants),
  logic (equivalence, structure, crossings), timing in `func` and `shift` at
  SS, TT and FF, layout (placement, routing, grid, power, static drop), DRC
  and LVS as the `signoff` command runs them, and the goals of the locked
  limits. The DRC deck ran on the die's windows of its default draw and of
  four more seeds for release 1.0.1 (runs/release_1_0_1.rst, "DRC beyond
  one draw"); for release 1.0.2 it ran on its default draw only.
- Hand-off set (`make views`, build/views): GDS, LEF abstract, netlist,
  SPEF, timing models at SS, TT and FF, the SDC of each mode with the port
  budgets, the reserved-track, round-loop and port-model reports, and a
  manifest. Excerpts of the release run's set in runs/views_manifest.txt,
  runs/reserved_tracks.txt and runs/round_loop.txt; integration notes in
  doc/integration.rst.
- Open, with reasons:
  - Hold at FF is +4.0 ps, on the loader's message block into lane 0's
    state. Hold is met at every corner, with little to spare there.
  - Port registers lie within 2.1 ps of their limit at SS (56.7 ps,
    hash_key[31] on the input branch, limit 58.8), and setup at SS is
    +78.3 ps, 35 ps less than in release 1.0.1, with the new synthesis.
  - The hold buffers that remain serve the input ports (1,194, since each
    input path keeps the flow's 20 ps allowance and 15 ps margin), the
    SRAM inputs (529), the cfg_clk to core_clk copies (548, from the 28 ps
    of crossing uncertainty rather than from the trees), the scan links
    (766), the lane copies (404) and other paths (347).
  - The height-6 zeroing job that catches mutant 11 (the loader's parent
    index cleared every cycle) runs as an extra bench, which does not count
    at a release: the release's mutant figure is 26 of 30 (the bar is 26).
  - The testbench cannot show a lost KEY_DONE at the ports: with cfg_clk at
    exactly half core_clk, KEY_VALID was never high for a single core cycle
    in the KEY_LOAD sweep, which passes on the RTL before the mend as well.
  - The testbench checks the stop latency against 8 core cycles from a
    command's B response, where the interface note allows 4.
  - The SRAM models have typical timing only; figures across them are
    estimates.
  - The timing models describe `func` only; scan shift is timed at the top
    level from the netlist, SPEF and `shift.sdc`.
  - The models leave out the block's derates and clock uncertainty, so
    their port margins are wider than the flat sign-off figures
    (doc/integration.rst, "Port timing of the hand-off models").
  - The ECO stage only swaps cells of the same footprint.
  - The bands above the left channel and the middle gap still hold
    57.0% and 42.9% cell area after global placement against 29.0% for the
    core (runs/mouth_density.txt); the router does not stall there.

## RTL freeze

The RTL is frozen with LANES = 1. The outline for the frozen RTL is
197.792 x 164.700 um (width 0.192 x 1030 + 0.032 um): 45% utilization at
1.2:1 would give a narrower die, which cannot hold the south band of SRAMs,
so the die is the narrowest of that form that does, at 44.1%
(the specification, "RTL freeze"). From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
Since the freeze the RTL changed once, for the claim limit's wrap at 2^40
and the lost event rises, which the tests of e527c09 and 55278f4 show
(5661d86, 3d7e03f).

The derivative's RTL is the same RTL, frozen with it, at LANES = 2 (the
define ITR_LANES of designs/loddon_itr_2lane.json, read by the top's
parameter default). Its outline is 212.576 x 177.120 um (width
0.192 x 1107 + 0.032 um), 45.0% at synthesis (the specification, "Two-lane
derivative"). A change of LANES in either configuration needs a new
outline and a new freeze of that configuration.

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
| `make ci` | test command: reference model tests; sign-off's lock, design, bench, coverage and mutants groups on the base and its lock, design and bench groups on the derivative; the four-state check at one and two lanes; the scan-output check at one and two lanes (`make scan-out`); and for both configurations side by side the flow through placement, the early sign-off run on the placed database (`signoff run --early`) and the floorplan and scan checks. It ends with `N passed, N failed` and fails unless all 13 steps pass (scripts/ci.sh) |
| `make model` | Murphi fence models with their fault variants (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, stage by stage, in build/flow (the ECO stage runs before fill); a stage reruns only when the content of what it reads changed (flow/stamp.py) |
| `make views` | hand-off views in build/views: GDS, LEF abstract, Liberty at SS, TT and FF (each in its own session), netlist, SPEF, the SDC of each mode, the reserved-track, round-loop and port-model reports, and MANIFEST.txt naming the run and commit |
| `make signoff` | the whole rebuild from RTL to GDS and views, the `signoff` command (SIGNOFF_ARGS adds options, such as `--record`) and the own checks; about 2 hours on 8 threads, 24 GB |
| `make signoff-2lane` | the same for the two-lane derivative (`make signoff VARIANT=2lane`), in its own results, views (build/views_2lane) and checks (build/checks_2lane) folders; about 2 hours on 8 threads, 30 GB |
| `make ... VARIANT=2lane` | any flow, view, check or excerpt target on the derivative |
| `make checks` | own checks on the final database: reserved tracks (layout and LEF), round-loop slack, clock arrivals and slew, Vt share, scan shift, key material after KEY_CLEAR and core reset, input port hold slack, hold buffers by the paths they serve, port registers' clock arrival against the mean (with and without port drivers), utilization and floorplan |
| `make check-bad-inputs` | feeds each own check an input that it must reject |
| `make scan-out` | four-state simulation of the RTL with Icarus: every `scan_out` bit is low from time zero, in reset, in functional use and with scan_en and scan_mode high; then the same check on a copy of the RTL without the assignment of `scan_out`, which must fail (tests/scan/run_scan_out_rtl.sh). The stitched netlist drives `scan_out` from the last flop of each chain, so the check runs on the RTL only; `make signoff` runs it with the own checks |
| `make bench` | `signoff run signoff/loddon_itr.toml --only lock,design,bench` (with VARIANT=2lane, the derivative's configuration) |
| `tb/run_reset_starts.sh` | the resets and crossing runs from three random starts and from all ones, and the failing inputs of the bench's newer checks |
| `make excerpts` | worst setup path of each path group at SS and hold path at FF in both modes, and the global-route congestion picture, from the final database, in build/excerpts |

Make `build/` a link to a folder outside the checkout if the disk is small.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| designs/ | the derivative's design description (design.json with ITR_LANES = 2) |
| sim/ | simulation models of the two SRAM macros and the clock-gate cell |
| tb/ | top-level testbench, the four-state check, and the list of open items (tb/pending) |
| model/ | Python reference model and the Murphi fence models |
| tests/ | model tests, unit benches, generated cases, scan shift bench, scan-output check of the RTL |
| constraints/ | SDC for `func` and `shift` |
| flow/ | ORFS configuration and Tcl and Python hooks by stage |
| scripts/ | CI driver and the project's own checks |
| signoff/ | sign-off configurations of the base and the derivative, what they share, and the locked limits |
| doc/ | specification, interface, integration notes, plan and floorplan reviews, fence models |
| runs/ | run records and the layout pictures |
