Two-lane derivative: first full pass
====================================

Two runs of ``make signoff-2lane`` took the derivative to GDS and its views
and ran ``signoff run signoff/loddon_itr_2lane.toml`` in both modes at SS,
TT and FF, with the own checks and the four-state simulation. Each ran from
a clean clone at eight threads, with an empty HOME. Their stages up to the
tree were taken from the trial runs whose inputs equal the commit's
(``make flow-stamp``), since the runs repeat exactly at a fixed thread
count: pass1 took synthesis to the tree from trB, pass2 took synthesis to
placement from pass1 and the tree from trC.

============================== ======================= =======================
figure                         pass1 (28408a3)         pass2 (2ff292a)
============================== ======================= =======================
sign-off verdict               FAIL (22 groups pass)   FAIL (22 groups pass)
setup WNS at SS                +102.3 ps               +84.9 ps
hold WNS (FF)                  +0.7 ps                 +5.0 ps
hold WNS at SS                 +18.0 ps                +23.1 ps
key_q into the lanes, FF       +0.7 ps (lane 0)        +5.9 ps (lane 0)
cells after synthesis          63,515                  63,515
placed cells                   68,991                  69,113
hold buffers                   4,935                   5,057
cell area                      10,472 um2              10,485 um2
utilization, final             50.1%                   50.1%
round loop, lane 0 / lane 1    +511.0 / +531.5 ps      +502.9 / +511.8 ps
cycles per node (workload)     12.675                  12.675
power on the workload, TT      60.2 mW                 60.2 mW
static drop VDD / VSS          1.00% / 1.33%           1.00% / 1.31%
slew over 320 ps at FF         8 pins, 325.8 ps        11 pins, 329.1 ps
router violations by pass      14,866, 2,256, 1,343,   14,911, 2,217, 1,299,
                               151, 39, 11, 0          80, 20, 7, 7, 0
detailed route                 38.8 min, 29.2 GB       44.6 min, 30.1 GB
============================== ======================= =======================

Setup and hold are sign-off's figures on its extracted parasitics; the
other figures are sign-off's and the own checks' on the final database.

pass1
-----

Every timing item passed in both modes at every corner, and placement,
routing, the grid, the drop, DRC, LVS (as signoff runs it on ASAP7),
equivalence, crossings and the goals passed. The run failed on:

- bench, coverage, mutants and gate simulation: the crossing run of the
  bench stops at its watchdog at two lanes. The bench halves its watchdog
  (300,000 core cycles) when it reads LANES = 2 from the ID register, but
  the crossing test's reset sweeps do not shorten with the lane count. A
  copy of the bench with the one-lane limit passed at LANES = 2 (4,896
  checks, 0 failures, 439,994 core cycles). The bench is locked, so the four
  items stand in tb/pending. Coverage and mutants did not run at all.
- electrical: 8 pins over the 320 ps slew limit at FF (in both modes), the
  worst at 325.8 ps. They are the B1 inputs of OAI22 cells in lane 1, on
  one net of 40 loads over about 30 x 20 um driven by a BUFx10 (net6167).
- record: runs/signoff.csv has no row for the derivative yet.

Hold at FF was +0.7 ps, on ``key_q[145]`` into lane 0's ``state_q[185]``::

       59.4 ^ core_clk_input_root/Y (BUFx8_ASAP7_75t_L)
      110.2 ^ u_core.u_hash.u_key_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
      188.1 ^ u_core.u_hash.key_q[145]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
      284.2 v u_core.u_hash.g_lane[0].u_lane.state_q[185]$_SDFF_PN0_/D
      ...
      173.8 ^ u_core.u_hash.g_lane[0].u_lane.u_state_gate.u_icg/GCLK
      272.5 ^ u_core.u_hash.g_lane[0].u_lane.state_q[185]$_SDFF_PN0_/CLK
                0.7   slack (MET)

The key gate hangs on the input port branch, as in the base, and its own
shallow tree clocked the key register early: at FF its mean arrival was
205.0 ps, against 223.4 ps for the registers that it copies (the key
shares' sum, ``hash_key``) and 254.1 ps for lane 0's state (237.5 ps for
lane 1's). The copy into the lanes carried the whole 49 ps spread on 96 ps
of data path. Lane 1, further from the key entry, had more wire and more
slack, as the floorplan review expected (D4). The cause is the key
register's clock, so pass2 sets it between its sources and the lanes
(flow/cts_post.tcl, KEY_CLOCK_MIDPOINT, for the derivative only). In trial
trC one BUFx4 at the key gate's clock moved the key register from 221.5 to
236.2 ps at FF on placement parasitics, between 235.8 ps (hash_key) and
252.3 ps (the lanes' state), for 159 more hold buffers at the tree, on the
copies from hash_key.

The own checks all passed: reserved M7 tracks in the layout and the LEF
(5,998 shapes each, none on or beside a reserved track), round-loop slack
of each lane, scan shift through all 16 chains (764 or 765 flops, 0
mismatches), key material after KEY_CLEAR and after a core reset (6,912
lane state, held copy and key register flops, 0 set; the reference case
set bits in both lanes), clock arrivals and slew, port hold (at least
39.9 ps in func at FF, on key_valid), port arrivals, hold buffers by group,
Vt share (no SLVT cell) and the floorplan against the derivative's outline.

======================= ======= ===========
hold buffers, pass1     buffers
======================= ======= ===========
scan links              1,296
input ports             1,629
lane state and held     783     400 lane 0, 383 lane 1
SRAM inputs             611
cfg and core copies     504
other                   112
all                     4,935
======================= ======= ===========

At SS the core_clk tree had 140.7 ps of skew across its 11,676 sinks and a
mean arrival of 437.3 ps (259.3 ps at FF); the input port registers led the
mean by 38.4 ps at SS and 16.0 ps at FF, the earliest 54.2 ps ahead at SS
against the 58.8 ps that sign-off allows. cfg_clk's mean lay 10.9 ps before
core_clk's at SS and 10.2 ps at FF.

================== ======== ===========
stage, pass1       time     peak memory
================== ======== ===========
synthesis          1.3 min  0.6 GB
floorplan          1.3 min  0.9 GB
placement          7.7 min  1.5 GB
clock tree         6.4 min  1.8 GB
global route       7.4 min  2.5 GB
detailed route     38.8 min 29.2 GB
final report       4.3 min  3.0 GB
================== ======== ===========

pass2
-----

pass2 (2ff292a) is pass1's synthesis, floorplan and placement with the key
register's clock set between its sources and the lanes, taken from trial
trC's tree through routing and sign-off. Its first detailed route was ended
by the kernel 20 minutes in (signal 9, out of memory), while a CI run and
the base's sign-off ran beside it. It was resumed from its saved global
route with the flow's own route step, the route stamp was then taken as
made from the present inputs, and ``make signoff-2lane`` went on from
there. The router needed eight passes (44.6 min, with a CI run beside it
for 17 of them).

The key register's copy into lane 0 now keeps +5.9 ps at FF (from +0.7),
and the copy from hash_key into it +21.0 ps, which the tree's repair paid
for in 122 more hold buffers (5,057 in all, 217 of them on paths that fall
in no other group). The block's worst hold at FF is +5.0 ps, on a scan link
from ``u_parent_addr.base_q[33]`` into ``u_parent_addr.valid``, and at SS
+23.1 ps. Setup at SS fell to +84.9 ps, on the same input path as in pass1
(m_axi_wready into m_axi_wlast, through hold buffers that the tree's repair
placed differently). The misses are those of pass1, and the slew at FF grew
to 11 pins on the same select net (worst 329.1 ps). The clone ran at
2ff292a, before the rows for slew and record were added to tb/pending, so
its verdict lists them as failures; with the present list they are open.

The own checks ran on pass2's final database (``make checks
VARIANT=2lane``, beside the sign-off run) and all passed: round loops
+502.9 and +511.8 ps, hold buffers by group below, scan shift through the
16 chains with 0 mismatches, no key material after KEY_CLEAR or a core
reset, port hold at least 37.4 ps in func at FF, input port registers 39.2
ps ahead of the mean at SS and 16.6 ps at FF, core_clk skew 137.8 ps at SS.

======================= =======
hold buffers, pass2     buffers
======================= =======
scan links              1,293
input ports             1,650
lane state and held     781
SRAM inputs             612
cfg and core copies     504
other                   217
all                     5,057
======================= =======

pass2's layout picture and worst paths were committed with this record
(their history in git); runs/layout_2lane.png and
runs/timing_paths_2lane.txt now hold the closing run's
(2lane_closing_run.rst).
