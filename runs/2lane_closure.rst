Two-lane derivative: closure
============================

pass2 (``make signoff-2lane`` of 2ff292a, 2lane_first_pass.rst) passed 22
groups. Its misses were the bench's watchdog at two lanes, with coverage,
mutants and gate simulation behind it, the slew on one select net at FF and
the missing record. This record covers the bench changes, the slew, the
fence tracker's position, the clock trees, the router's memory and trial
``tA``, which judged the flow changes at the tree and at global route. The
closing run follows in 2lane_closing_run.rst.

Bench at two lanes
------------------

The bench's watchdog was one limit per test, doubled at one lane. The
crossing run's reset sweeps, register traffic and key loads take as long
at any lane count, so at two lanes it stopped at 300,000 core cycles. Each
test now gives a fixed part and a hashing part measured at one lane, and
its limit is the fixed part plus the hashing part divided by LANES
(7f224f9). The one-lane limits are unchanged, and every run keeps its check
count at both lane counts.

========== ====== ================= =================
run        checks cycles, 1 lane    cycles, 2 lanes
========== ====== ================= =================
workload   13     16,938            9,666
fence s2   201    108,134           59,132
fence s12  201    108,062           59,274
zeroing    35     966,370           483,776
errors     47     26,122            11,952
keys       95     22,016            12,836
limits     110    8,960             6,668
resets     343    114,154           70,544
crossing   4,896  518,270           439,994
stall      21     130,776           78,880
registers  284    3,746             3,450
vectors    69     19,936            10,704
tall zero. 11     7,490,204         3,745,380
========== ====== ================= =================

The four-state check (tb/run_xcheck.sh) now runs at the lane count of the
configuration under test, reads the ID register to confirm it, and fails on
a failed immediate assertion of the RTL (e1934f7). Its control vector had
been seven bits short, so ``m_axi_arlen[7:1]`` had not been checked. On a
copy of the RTL without the reset of ``aw_full_q`` it failed at LANES = 2
with 146 failures in 146 cycles, and on a copy with lane 1's reset tied
high with 148 assertion errors (that copy passes at LANES = 1).

With the crossing run passing, the derivative's coverage, mutants and gate
simulation ran (``signoff run --only design,bench,coverage,mutants,gatesim``
in a clone at e54536f, 14.7 min): lines 100% (1,017 of 1,017), branches
99.54% (435 of 437), mutants 28 of 30 and control 19 of 20, and all 12
gate-level runs on the synthesized and final netlists from every start.
The base's figures were unchanged by the new bench (lines 100%, branches
99.09%, mutants 27 of 30, control 19 of 20). The surviving mutants remove
resets of FIFO storage that is always written before it is read (19, 24),
the loader's priority on the write-back port, which never meets the
assembler there in the same cycle (97 at two lanes, 0 collisions in every
run and in 72 extra rekeys), and, in the base only, a write to write-back
entry 36 of a level-5 line that only a height-7 job makes (27).

The key check's per-lane condition in its reference case now fails on a
bad input of its own in ``make check-bad-inputs``: a netlist copy in which
the last lane's state clock gate is ANDed with key_busy, so that the lane
builds its held copy during the key load and then holds no node. At two
lanes on pass2's netlist the report reads ``lane 1 state bits set 0 of
1600`` with lane 0 at 823 of 1600 and no held-copy mismatch, and the other
two cases pass.

Slew at FF
----------

All 11 pins over the limit in pass2 were on net6167, a 40-load select net
in lane 1 driven by a BUFx10 (``place6172``, a buffer of the repair in
global placement). The net keeps its driver, loads and wire capacitance
from placement to the end, and its slew at the worst pin grows with each
better estimate of its wire:

================== ============ ======= =======================
stage              parasitics   corner  slew at _091033_/B1
================== ============ ======= =======================
3_3_place_gp       placement    FF      160.1 ps
3_place            placement    FF      171.9 ps
4_cts              placement    FF      171.5 ps
5_1_grt            global route FF      251.1 ps
6_final            sign-off     FF      329.1 ps
6_final            sign-off     TT      309.2 ps
6_final            sign-off     SS      305.3 ps
================== ============ ======= =======================

The net is resistance-bound: its driver's slew is 11 ps at FF and its
capacitance 60.5 to 65.8 fF at both stages, so the routed wire's
resistance, not the load, makes the 329 ps. The stage that left it is the
repair after global route, whose target was 256 ps (320 ps less the 20%
slew margin). Over every pin above 200 ps at pass2's global route, the
routed slew at FF ran at most 1.36 times the estimate (99th percentile
1.34), so the derivative repairs slew with 30% to spare (741446a): at most
224 ps at global route, about 305 ps routed. In tA the repair after global
route added 156 buffers on 88 nets, and the worst slew there was 224.2 ps
at FF and 206.2 ps at SS.

Fence tracker
-------------

The placer put the tracker's registers in the north band, the middle 80% at
x = 64 to 163 um, 60 to 160 um from the fence pins, which lie on the west
edge at y = 159 to 167 um. The tracker's registers and the logic that
feeds them or the fence outputs alone (810 cells, 123 um2) now join a
region of 18 x 30 um at x = 2 to 20 um and y = 142 to 172 um for global
placement (FENCE_REGION, b19a0a8), removed after it as the lanes' regions
are. In tA the tracker's 166 own cells lie at x = 8.5 to 17.9 um and y =
145 to 169 um (middle 80%).

====================== ========== ========== ========== ==========
fence port slack, ps   in setup   out setup  in hold    out hold
                       SS         SS         FF         FF
====================== ========== ========== ========== ==========
pass2, global route    +324.5     +357.8     +68.0      +83.6
pass2, sign-off SPEF   +333.0     +394.9     +63.2      +67.9
tA, tree               +383.8     +272.8     +35.4      +45.4
tA, global route       +380.5     +257.8     +34.9      +47.6
====================== ========== ========== ========== ==========

Input setup gains from the shorter wires, and hold at the ports falls with
them. The output's worst path starts at the core reset synchronizer
(``u_core_reset_sync.sync_stage2_q`` into ``fence_req_ready``), whose reset
crosses the core through its buffers before it reaches the tracker's
output logic at the west edge. No path of the tracker limits.

Clock trees
-----------

Sign-off's skew for core_clk in pass2 was 96.0 ps at SS (the spread of
the registers' mean early and late arrivals), with a mean of 411.5 ps.
The 137.8 ps of the own clock report is the late arrival over registers
and SRAM clock pins, from the staging SRAM 1 (345.5 ps) to lane 0's held
copy (483.2 ps). By group, on pass2's sign-off parasitics:

============================ ====== ====== ====== ====== ======
group (registers)            SS     SS     FF     FF     offset
                             mean   spread mean   spread
============================ ====== ====== ====== ====== ======
main tree (4,200)            411.1  70.3   244.2  44.7   none
input branch (814)           372.1  36.8   227.9  31.0   set
key register (256)           382.4  19.0   222.1  16.9   set
lane 0 state (1,600)         429.2  13.7   255.0  10.2   none
lane 0 held copy (1,600)     436.5  27.7   258.5  19.4   none
lane 1 state (1,600)         400.5  14.5   237.8  9.4    none
lane 1 held copy (1,600)     405.7  15.8   240.6  10.4   none
cfg_clk (569)                400.7  20.0   234.8  16.1   set
============================ ====== ====== ====== ====== ======

- Deliberate offsets: the input branch leads the mean by 39.4 ps at SS
  and 16.7 ps at FF, the key register 29.1 and 22.5 ps, and cfg_clk's mean
  lies 10.8 and 9.9 ps before core_clk's. The SRAM clock pins tap the tree
  three levels up, and their late arrival at SS is 345.5 to 385.5 ps (own
  clock report).
- Residual: lane 0 arrives 29 ps after lane 1 at SS (17 ps at FF), and the
  main tree spreads over 70 ps at SS, its latest leaves lying at the south
  edge in the gap between the macro pairs (x = 109 to 119 um, y = 4 to
  21 um, about 35 ps after the main mean).
- Insertion: the tree builder (CTS-0036, "inserted 20 delay buffers")
  padded every branch to its deepest one at build time, the key register's,
  whose gate hung below the input branch's root among the clock gates:
  four delay buffers on the input registers, five on the main tree, six on
  lane 0's gates and five on lane 1's, about 25 ps each at SS. cts_post.tcl
  then took the input branch's root to the entry, which left that padding
  surplus, and cfg_clk took ten BUFx4 to follow core_clk's mean.

With TREE_DELAY_TRIM (c4e2c2e) the input branch's padding is removed and
then one delay buffer at a time from the latest branch at FF, while the
input branch leads the mean by at least 12 ps. The key register, late
against its midpoint once the padding is gone, loses the two buffers that
drove its gate alone and moves to the input root's input. In tA (25 delay
buffers from the tree builder) the tree stage's log reads::

  cts: 5 delay buffers removed from the input branch; delay buffers by branch: lane0 7 lane1 7 main 6
  cts: input branch lead 85.8 ps fast, 156.5 slow; branch means at FF: main 265.3, lane0 268.1, lane1 269.4
  ...
  cts: one delay buffer put back on lane1, the input branch would lead by 10.3 ps
  cts: 18 delay buffers removed from the main tree and the lanes' gates
  cts: key register at 169.7 ps at FF, its sources at 178.1, the lanes' state at 197.2
  cts: key register at 189.1 ps at FF, its sources at 176.6, the lanes' state at 195.7

=========================== ========= ========= ========= =========
at global route             pass2 SS  tA SS     pass2 FF  tA FF
=========================== ========= ========= ========= =========
main tree mean              436.3     323.3     257.8     201.5
input branch mean           396.9     292.5     242.6     185.3
key register mean           427.9     345.6     246.6     196.3
lane 0 state, held          450.4     335.0     267.6     201.0
                            453.9     338.4     269.1     202.8
lane 1 state, held          422.2     340.0     250.9     203.7
                            423.9     341.2     251.8     204.3
cfg_clk mean                429.9     349.5     250.3     204.3
core_clk spread             92.0      78.4      52.9      54.2
worst setup (SS), hold (FF) +65.5     +95.6     +15.0     +15.1
=========================== ========= ========= ========= =========

The insertion falls by about 110 ps at SS and 56 ps at FF. The lanes now
arrive within 6 ps of each other at SS, and within 3 ps of the main tree at
FF, where the trim balances them; at SS they lie 12 to 18 ps after it.
Setup at global route gains 30 ps. The hold buffers did not follow:

======================= ========= =========
hold buffers at grt     pass2     tA
======================= ========= =========
scan links              1,293     1,309
input ports             1,650     1,430
lane state and held     781       769
SRAM inputs             612       819
cfg and core copies     504       451
other                   217       251
all                     5,057     5,029
======================= ========= =========

Fewer serve the input ports and the cfg copies, and more the SRAM inputs:
level bank 1's clock, which hangs with level bank 0 on one net three levels
up, now arrives 25 ps after the main mean at FF, and the other SRAMs 9 to
27 ps before it. The key register's midpoint is set at FF, where it lies
11 ps after its sources, and at SS it lies 53 ps after them, so its copy
from hash_key limits hold at SS (+15.3 ps at global route, the repair's
margin). Both are open below.

Router memory
-------------

pass2's detailed route read 692,794 guides and took 2.6 GB through track
assignment. Its first pass then grew to 25.1 GB and the peak, in the second
pass, was 29.1 GB::

  [INFO DRT-0267] cpu time = 00:01:00, elapsed time = 00:00:17, memory = 2638.36 (MB), peak = 2736.54 (MB)
      Completing 10% with 0 violations.
      elapsed time = 00:00:56, memory = 9847.22 (MB).
      Completing 20% with 0 violations.
      elapsed time = 00:02:04, memory = 18277.96 (MB).
  [INFO DRT-0267] cpu time = 01:37:30, elapsed time = 00:13:20, memory = 25872.27 (MB), peak = 29144.70 (MB)

The memory grows with the share of the core routed in the first pass, with
no violation yet to carry. The first pass was rerun on pass2's saved global
route, with the router alone, and stopped part-way:

============ ================== ================== ==================
threads      at 10% of pass 0   at 20% of pass 0   at 40% of pass 0
============ ================== ================== ==================
8            9.1 GB             17.5 GB            19.6 GB
4            8.3 GB             16.7 GB            not run
============ ================== ================== ==================

Halving the threads saved under 1 GB, so the memory is not the workers'
own. Everything read before routing, the guides and the track patterns
among them, fits in the first 2.6 GB. A run with the allocator held
to two arenas (MALLOC_ARENA_MAX = 2) had not finished pin access after 10
minutes (2 minutes otherwise) and was stopped, so it showed nothing about
memory. We found no cause in the flow's inputs: the memory is the router's
own data for the routed wires, which grows with the design, and two
detailed routes of these blocks still cannot run side by side on this
machine's 47 GB. The closing runs were planned one after the other.
