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

![Final layout of the make signoff run of 7ccaa52 (release 1.0.1): cells coloured by unit, SRAMs dark, pins red](runs/layout.png)

**Release 1.0.1 is commit 7ccaa52**, signed off by its `make signoff` run
from a clean checkout, rebuilt to GDS and the hand-off views in one piece:
SIGNOFF PASS, every group of the `signoff` command, every own check and
the four-state simulation pass; the record and release runs on its results
pass, with nothing open (runs/release_1_0_1.rst, runs/signoff_summary.txt).
Commits after 7ccaa52 leave the base's layout unchanged. The RTL is frozen
(see "RTL freeze"). The block is flat, so sign-off's timing is the flat
timing.

A two-lane derivative, `loddon_itr_2lane`, is built from the same
repository as a second configuration. Its closing run passes every group
but the lock, which waits for the renewal of the locked bench, and it is
not released (see "Two-lane derivative"). The base builds as released: its
rebuild after the derivative's last flow change gives the same stage
databases and final netlist as release 1.0.1 (runs/make_signoff_4eeec94.rst). The testbench has
changed since the release (the watchdog at two lanes and the four-state
check), so the lock group fails in a checkout beside the lock until the
locked bench is renewed (see "Two-lane derivative").

## Releases

| release | commit | what changed in the layout | make signoff run | setup, SS | hold, FF | placed cells | hold buffers | power |
|---|---|---|---|---|---|---|---|---|
| 1.0 | 7f9aa5e | first release | 7f9aa5e (runs/release_1_0.rst) | +90.4 ps | +10.2 ps | 51,413 | 4,913 | 52.8 mW |
| 1.0.1 | 7ccaa52 | supply stacks on the M3 and M4 tracks (df84d62); placement density 0.50, read side at its placed height (19b2f78); core_clk entry buffer, input port registers on a clock branch ahead of the mean, held tree mirrored from the state tree, cfg_clk balanced at FF (7ccaa52) | 7ccaa52 (runs/release_1_0_1.rst) | +113.3 ps | +2.8 ps | 50,692 | 4,014 | 53.1 mW |

Hold buffers are every cell of the flow's hold repair in the final
database, from the tree stage and from global route
(`scripts/hold_groups.py`). Power is on the sign-off workload at TT.
Between the releases, 7910b68 (layout of 19b2f78) was signed off but not
released: setup +119.8 ps, hold +7.9 ps, 51,541 placed cells, 4,894 hold
buffers, 53.2 mW (runs/make_signoff_7910b68.rst).

## Targets and results

Every figure comes from the `make signoff` run of 7ccaa52, release 1.0.1
(runs/release_1_0_1.rst), and its own checks (`make checks`).

| item | target | measured |
|---|---|---|
| core_clk setup | 1,176 ps at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | +113.3 ps at SS (m_axi_wready into m_axi_wlast, an input port path), +247.4 at TT, +320.6 at FF |
| hold | 8 ps uncertainty, no violation, every corner and mode | +2.8 ps at FF (key_q into the lane's state), +31.6 at SS |
| input port hold | at least 10 ps at SS and FF in both modes, left to the top level | at least 22.8 ps (scan_in[15], FF, shift), 23.3 ps on the functional inputs (m_axi_rdata[276], FF, shift); 28.5 and 30.8 ps in func at FF |
| round loop, state to state | one round per clock, no exception | +433.6 ps at SS, no exception |
| cfg_clk | core_clk / 2, mean arrival within 30 ps of core_clk's | +4.7 ps at SS, -4.4 ps at FF (`make checks`) |
| port registers | within 5% of the period (58.8 ps) of the mean arrival | at most 42.3 ps (input port registers, ahead of the mean by 30.3 ps on average at SS and 17.4 at FF); output port registers at the mean; clock skew 86.7 ps |
| throughput | at most 26 lane cycles per node | 25.2 (12,908 cycles for 512 nodes, 1 lane): 33.7 M nodes/s at 0.85 GHz |
| cells | about 50,000 placed; at most 100,000 | 50,692 placed after the trees and repair, 4,014 of them hold buffers; 45,652 synthesized |
| outline | 1.2:1, 45% utilization, width 0.192 n + 0.032 um | 197.792 x 164.700 um (n = 1030), 44.1% at synthesis, 48.8% final |
| reserved M7 tracks | empty, in the layout and the LEF abstract | 4,767 M7 shapes in the layout and 4,767 in the abstract, 0 on or beside a reserved track |
| routing | M1 to M7, no overflow, no violation | 0 overflow; router violations 16,726, 2,212, 1,662, 169, 50, 9, 0, falling on every pass, in 29.5 minutes (31.5 for the stage); 0 DRC; nothing above M7 |
| slew | 320 ps | met in every corner and mode |
| SLVT share | at most 35% of cells; flops and clock network LVT | 1 of 50,692 cells SLVT (a slew repair buffer), 0.00%; flops and clock network LVT |
| static IR drop | 2% per rail | 0.97% VDD, 1.09% VSS |
| power | reported | 53.1 mW on the workload at TT |
| scan | 16 chains, flushed on the final netlist | 16 chains of 563 to 564 flops, 0 mismatches |
| key material | none after KEY_CLEAR or a core reset | 0 of 3,712 lane, held-copy and key bits set, on the final netlist |
| sign-off, both modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS in the make signoff run (28 groups, record included); record run 28 groups and release run 29 groups on its results, nothing open |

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
(the specification, "Units"). The make signoff run of 7ccaa52 has 45,652
cells after synthesis and 50,692 placed.

## Two-lane derivative

`loddon_itr_2lane` is the same RTL with LANES = 2, one node per 13 cycles
(the specification, "Two-lane derivative"). Its design description
(designs/loddon_itr_2lane.json) sets the define ITR_LANES; its sign-off
configuration (signoff/loddon_itr_2lane.toml) judges flow variant `2lane`
against its locked limits and shares the rest with the base
(signoff/loddon_itr_common.toml). `make signoff-2lane` rebuilds it to GDS
and views and runs `signoff` and the own checks on it. Its closing run,
close4, is `make signoff-2lane SIGNOFF_ARGS=--record` of 8924e92 from a
clean clone beside the lock (runs/2lane_closing_run2.rst): SIGNOFF FAIL
with 27 groups passing and only the lock failing (tb/ awaits the renewal
of the locked bench). Every own check and the four-state simulation at two
lanes pass, and its record row is in runs/signoff.csv. It is not
released. close4's flow equals that of close3 (4eeec94), whose figures
the table gives; close3 failed the clocks group only on the two pending
rows that its own fix had emptied, which 8924e92 removes. The first
closing run (3cc9ad9, runs/2lane_closing_run.rst) failed one register's
clock; the closure's diagnoses, the trials and the earlier passes are in
runs/2lane_closure.rst, runs/2lane_first_pass.rst and
runs/2lane_placement.rst.

![Final layout of the derivative's closing run (close3, 4eeec94; close4 the same): cells coloured by unit, SRAMs dark, pins red](runs/layout_2lane.png)

| figure | value | run |
|---|---|---|
| outline | 212.576 x 177.120 um (n = 1107), 37,651.46 um2, the locked goal; 45.0% at synthesis, 50.2% final | close3, sign-off |
| cells | 63,515 synthesized; 69,161 placed after the trees and repair, 5,114 of them hold buffers (scan links 1,311, input ports 1,479, lanes 769, SRAM inputs 817, cfg and core copies 479, other 259) | close3, make checks |
| setup | +103.3 ps at SS (u_axi.wr_error into u_job_ctrl.group_q[20]), +245.7 at TT and +322.9 at FF (m_axi_wready into m_axi_wlast) | close3, sign-off |
| hold | +6.8 ps at FF (key_q[197] into hash_key[185], a scan link), +13.0 at SS, +11.1 at TT | close3, sign-off |
| round loops | +511.5 ps (lane 0) and +509.4 ps (lane 1) at SS, no exception | close3, make checks |
| throughput | 12.675 cycles per node (6,464 cycles for 510 nodes), 25.35 lane cycles per node, 67 M nodes/s | sign-off bench |
| power, static drop | 59.97 mW on the workload at TT; 1.11% VDD, 1.19% VSS | close3, sign-off |
| slew | worst 286.7 ps at SS, 272.2 at TT, 274.3 at FF (limit 320); clock pins at most 48.6 ps at TT (limit 60) | close3, sign-off |
| clock | core_clk mean 299.5 ps at SS and 182.4 at FF (305.4 and 185.9 in the first closing run); port registers within 48.9 ps of the mean at SS (limit 58.8); cfg_clk 23.0 ps behind core_clk at SS and 7.1 at FF (limit 30) | close3, sign-off and own timer |
| fence port | setup +412.0 ps in, +281.8 out at SS; hold +54.2 in, +43.3 out at FF, with the tracker at the west edge | close3, own timer on sign-off's SPEF |
| routing | 0 overflow; router violations 20,656, 2,551, 1,331, 94, 10, 4, 4, 0 in 38.3 min (28.4 GB); 0 DRC | close3 |
| own checks | all pass: reserved tracks, round loops, clocks, Vt, scan shift through 16 chains of 764 or 765 flops, key material in both lanes and both held copies, port hold, port arrivals, hold groups, floorplan; four-state check at LANES = 2 | close3 |
| function | bench 16 runs, coverage lines 100% and branches 99.54%, mutants 86.7% of 30 and 95.0% of 20 in control, gate simulation of 12 runs on both netlists | close3, sign-off |

Open, with reasons:

- Clocks: closed in close3. The first closing run's key_valid_q, which
  the tree builder had hung on a trunk net of the input branch (62.4 ps
  before the mean at SS, 103.3 ps of clock slew at TT), moves to the
  nearest buffer's output after the tree (TRUNK_REGISTERS), and cfg_clk's
  balance ends with a finer step (CFG_CLK_FINE_BALANCE).
- Hold at FF stays thin: +6.8 ps on a scan link from the key register
  into hash_key. The key register's place is set at FF only.
- Lane 1's clock trees run 20.6 ps before lane 0's at SS (12.4 at FF):
  with key_valid_q on a leaf, the trim of the tree's padding took one more
  buffer from each lane and put lane 0's last back
  (runs/2lane_closing_run2.rst, "Clock skew by group").
- Level bank 1's SRAM clock comes through a long wire: in the first
  closing run it arrived 20 ps after the main tree's mean at FF with
  169.3 ps of slew at its pin at SS, and in close3 that pin sees 153.2 ps
  at SS (own clock report), under no limit. The SRAM inputs take about 200
  more hold buffers than in pass2 (817 in close3).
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
  four more seeds (runs/release_1_0_1.rst, "DRC beyond one draw").
- Hand-off set (`make views`, build/views): GDS, LEF abstract, netlist,
  SPEF, timing models at SS, TT and FF, the SDC of each mode with the port
  budgets, the reserved-track, round-loop and port-model reports, and a
  manifest. Excerpts of the release run's set in runs/views_manifest.txt,
  runs/reserved_tracks.txt and runs/round_loop.txt; integration notes in
  doc/integration.rst.
- Open, with reasons:
  - Hold at FF is +2.8 ps, on a path from the key register into the lane's
    state: the key gate rides on the input port branch, which leads the
    mean, so the key register launches early. Hold is met at every corner,
    with little to spare there.
  - The hold buffers that remain serve the input ports (1,225, since each
    input path keeps the flow's 20 ps allowance and 15 ps margin), the
    staging SRAMs and the key register behind the port registers (607 and
    496 with the other paths), the cfg_clk to core_clk copies (520, from
    the 28 ps of crossing uncertainty rather than from the trees), the scan
    links (751) and the two lane copies (415, from the derates on the two
    clock gates' own trees).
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
  - The bands above the left channel and the middle gap still hold
    57.5% and 42.1% cell area after global placement against 29.0% for the
    core (runs/mouth_density.txt); the router does not stall there.

## RTL freeze

The RTL is frozen with LANES = 1. The outline for the frozen RTL is
197.792 x 164.700 um (width 0.192 x 1030 + 0.032 um): 45% utilization at
1.2:1 would give a narrower die, which cannot hold the south band of SRAMs,
so the die is the narrowest of that form that does, at 44.1%
(the specification, "RTL freeze"). From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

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
| `make ci` | test command: reference model tests; sign-off's lock, design, bench, coverage and mutants groups on the base and its lock, design and bench groups on the derivative; the four-state check at one and two lanes; and for both configurations side by side the flow through placement, the early sign-off run on the placed database (`signoff run --early`) and the floorplan and scan checks. It ends with `N passed, N failed` and fails unless all 11 steps pass (scripts/ci.sh) |
| `make model` | Murphi fence models with their fault variants (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, stage by stage, in build/flow (the ECO stage runs before fill); a stage reruns only when the content of what it reads changed (flow/stamp.py) |
| `make views` | hand-off views in build/views: GDS, LEF abstract, Liberty at SS, TT and FF (each in its own session), netlist, SPEF, the SDC of each mode, the reserved-track, round-loop and port-model reports, and MANIFEST.txt naming the run and commit |
| `make signoff` | the whole rebuild from RTL to GDS and views, the `signoff` command (SIGNOFF_ARGS adds options, such as `--record`) and the own checks; about 2 hours on 8 threads, 24 GB |
| `make signoff-2lane` | the same for the two-lane derivative (`make signoff VARIANT=2lane`), in its own results, views (build/views_2lane) and checks (build/checks_2lane) folders; about 2 hours on 8 threads, 30 GB |
| `make ... VARIANT=2lane` | any flow, view, check or excerpt target on the derivative |
| `make checks` | own checks on the final database: reserved tracks (layout and LEF), round-loop slack, clock arrivals and slew, Vt share, scan shift, key material after KEY_CLEAR and core reset, input port hold slack, hold buffers by the paths they serve, port registers' clock arrival against the mean (with and without port drivers), utilization and floorplan |
| `make check-bad-inputs` | feeds each own check an input that it must reject |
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
| tests/ | model tests, unit benches, generated cases, scan shift bench |
| constraints/ | SDC for `func` and `shift` |
| flow/ | ORFS configuration and Tcl and Python hooks by stage |
| scripts/ | CI driver and the project's own checks |
| signoff/ | sign-off configurations of the base and the derivative, what they share, and the locked limits |
| doc/ | specification, interface, integration notes, plan and floorplan reviews, fence models |
| runs/ | run records and the layout pictures |
