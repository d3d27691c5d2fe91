Release 1.0.1: make signoff of 7ccaa52
======================================

What was run
------------

``make signoff`` in a fresh clone of commit 7ccaa52 with ``build/`` empty
and an empty home folder, in one piece, eight threads for the flow:
synthesis to GDS, the hand-off views (``make views``), the whole
``signoff run signoff/loddon_itr.toml`` and the project's own checks
(``make checks xcheck``). Nothing else ran beside it. It took 79.1
minutes and ended with exit 0: **SIGNOFF PASS**, 28 groups passed, the
record group included (19 of 19, against the record of 7910b68's layout,
all figures within its 2%), and lock, frozen, antenna, rebuilt, levels and
faults not applicable (the clone has no lock folder to compare; the
configuration freezes nothing, lists no rebuilt view, hardened block or
fault, and the kit has no antenna rules). Every own check, the new hold
buffer and port arrival reports among them, and the four-state simulation
passed.

The same results, copied into the repository's checkout, then gave
``signoff run signoff/loddon_itr.toml --record`` (SIGNOFF PASS, 28
groups, the lock group included, 16.1 minutes; of the 17 figures in
runs/signoff.csv it changed five: cell area, setup and hold slack, power
and wire length) and, in a run of its own since the command does not
record at a release, ``signoff run signoff/loddon_itr.toml --release``:
SIGNOFF PASS, 29 groups (record included, against the file just written),
nothing open, 9.8 minutes (runs/signoff_summary.txt). The DRC runs below
ran beside the record run (one of them into the release run), and ``make
excerpts`` beside the release run.

The "before" column is the layout of 7910b68, the commit signed off
before this release: its figures come from the make signoff run of
de270d2, whose stage databases have the same SHA-1 as those of the runs of
19b2f78 and 7910b68 (runs/make_signoff_7910b68.rst), with
``scripts/hold_groups.py`` and ``scripts/port_arrival.tcl`` run on its
final database afterwards, since that run predates them.

What changed
------------

The RTL, the floorplan and placement are unchanged: the stage databases up
to 3_place.odb have the same SHA-1 as in the run of de270d2. The changes
are in the clock tree stage (flow/cts_pre.tcl, flow/cts_post.tcl) and the
constraints.

1. Input port registers clocked ahead of the mean. Input budgets count
   from the mean arrival, and hold is checked from the reference pin's
   early arrival to the capturing register's late one: at FF in the run of
   de270d2 the reference of ``key_share0[215]`` arrived at 163.7 ps and
   its register at 194.7 ps, and the path carried four HB4xp67 (334 ps of
   the cycle at SS). The 815 ungated core_clk registers that capture an
   input port and drive no output now hang on a branch of their own, which
   the tree builder builds as a subtree; after the tree the branch is taken
   to the core_clk entry buffer and delayed until it leads the mean by
   20 +- 8 ps at FF. It leads by 17.4 ps at FF and 30.3 ps at SS on
   average; its earliest register is 42.3 ps ahead at SS, within the 5% of
   the period (58.8 ps) that sign-off allows. A first branch of the input
   port registers alone only moved the data delay one register on: the
   key register, which copies the key port registers, and the staging
   SRAMs, written straight from the AXI read data registers, needed it
   instead (trial brB, runs/runs.rst). The key gate and the two staging
   SRAMs therefore join the branch. Output port registers stay on the
   main tree and now lie at the mean (-0.3 ps at SS, against +17.7 ps).
2. The held copy's tree mirrors the state tree. The state and held
   registers of the lane copy into each other bit for bit, under two
   clock gates whose trees the builder clustered differently (a state leaf's
   bits lay on two to four held leaves). The held tree is rebuilt as a
   twin of the state tree, cell for cell, with held_q[i] on the twin of
   state_q[i]'s leaf. Alone (trial mirror) it took 54 buffers off those
   paths: what they still need comes from the 5% derates on the two
   gates' own trees below their common net, about 14 ps at FF, which
   no balance removes, and from the flow's 15 ps hold margin. cfg_clk is
   now delayed until it is less than 7 ps ahead of core_clk at FF: the
   configuration copied at START into core_clk registers needs data delay
   for each picosecond that cfg_clk runs ahead (809 hold buffers at
   12.2 ps ahead, 631 at 6.3 ps and 502 at 3.0 ps in the trials). What the
   crossings still need comes from their 28 ps of hold uncertainty. Hold
   into the SRAMs stays a data-path repair: they hold their inputs for
   50 ps and are already clocked ahead of the registers that feed them,
   through buffers of their own three levels up the tree. On the branch
   the staging SRAMs hang at its top, through long wires to their clock
   pins, and their inputs took more buffers than before (607 into all
   SRAMs against 469); hung two levels up they took more still (798
   against 603 at the tree stage, trial brD).
3. core_clk entry and cfg_clk. core_clk enters through one BUFx12 beside
   its pin, so each clock port loads a single cell input. With an ideal
   edge at both ports, core_clk's registers are now reached 7.0 ps before
   cfg_clk's at SS, against 5.6 ps with BUFx4 drivers; the run of de270d2
   gave 25.6 and 3.5 ps. The integration notes drop the rule on the
   core_clk driver. cfg_clk is now a clock of its own at its port, with
   the divided clock's edges (period 2,352 ps, rising at 0), since the
   divider is outside and no path inside the block leads from core_clk to
   the cfg_clk port: STA-1062 no longer appears in any timing report. The
   sign-off configuration declares the two clocks related (fixed phase),
   so the crossing search leaves their paths to timing, as it did when
   cfg_clk was generated.

Before and after
----------------

Hold buffers are every cell of the flow's hold repair in the final
database (``make check-holds``), each chain put in the first group that
fits. The README and the record of 19b2f78 gave 4,487 hold buffers for
that layout: that was the tree stage's count alone; global route added 407.

=============================================  ===================  ===================
                                               7910b68 (de270d2)    7ccaa52 (1.0.1)
=============================================  ===================  ===================
hold buffers, all                              4,894                4,014
  scan links                                   789                  751
  input ports                                  2,047                1,225
  lane state and held copy                     801                  415
  SRAM inputs                                  469                  607
  cfg and core copies                          692                  520
  other (key register, message to state)       96                   496
hold buffers, tree stage and global route      4,487 and 407        3,925 and 89
placed cells                                   51,541               50,692
cell area, utilization                         7,659.7 um2, 49.1%   7,583.5 um2, 48.8%
power, workload at TT (clock network)          53.2 mW (7.9)        53.1 mW (8.1)
setup, SS                                      +119.8 ps            +113.3 ps
  path                                         key_share0[215] to   m_axi_wready to
                                               hash_key[215]        m_axi_wlast
setup, TT and FF                               +257.8, +328.5 ps    +247.4, +320.6 ps
hold, FF                                       +7.9 ps              +2.8 ps
  path                                         job_region_end[40]   key_q[233] to
                                               to shadow_end[40]    state_q[273]
hold, SS and TT                                +27.0, +17.0 ps      +31.6, +14.8 ps
hold on the crossing paths, FF                 +7.9 ps              +6.9 ps
least input port hold, func, SS and FF         47.4, 23.1 ps        45.8, 28.5 ps
least input port hold, shift, SS and FF        51.0, 28.5 ps        33.4, 22.8 ps
core_clk mean arrival, SS, TT, FF              290.7, 217.3,        337.5, 252.2,
                                               175.5 ps             203.3 ps
cfg_clk mean arrival, SS, TT, FF               294.2, 216.8,        343.1, 252.9,
                                               171.3 ps             199.8 ps
input port registers from the mean, SS/FF      +3.4 / +2.3 ps       -30.3 / -17.4 ps
output port registers from the mean, SS/FF     +17.7 / +11.1 ps     -0.3 / -0.0 ps
port registers, furthest from the mean         25.4 ps              42.3 ps
clock skew (sign-off)                          49.2 ps              86.7 ps
core_clk minus cfg_clk at SS, ideal and BUFx4  -25.6, -3.5 ps       -7.0, -5.6 ps
round loop, SS                                 +475.6 ps            +433.6 ps
router violations by pass                      17,118, 2,257,       16,726, 2,212,
                                               1,499, 111, 38, 8,   1,662, 169, 50, 9,
                                               0                    0
detailed routing, router (stage)               29.3 min (32.0)      29.5 min (31.5)
wire length (um), vias                         511,427; 561,844     512,705; 559,029
static drop, VDD and VSS                       0.99%, 1.09%         0.97%, 1.09%
=============================================  ===================  ===================

Mean arrivals are the ``signoff`` command's (from the clock port, with a
BUFx4 at each port); the port register rows are ``make check-arrivals``.

Setup at SS fell by 6.5 ps. The path that limited before,
``key_share0[215]`` into ``hash_key[215]``, now carries two HB4xp67
instead of four (``key_share1[215]``'s one instead of two) and no longer
limits. The worst path is now ``m_axi_wready`` into ``m_axi_wlast``, an
output port register that stays at the mean, through an HB4xp67 that the
port keeps for hold at another of its endpoints; it was the worst path at
TT and FF before as well. Mean insertion rose by 46.8 ps at SS (27.8 ps at
FF): the entry buffer, and the two delay buffers that the tree builder put
at the root of the register tree to balance it against the branch and the
gated trees, which hang below the clock gates' small tree before the
branch is moved. The 5% derates act on the longer clock paths, and the
port budgets count from the reference register's late arrival at SS.

Hold at FF fell from +7.9 to +2.8 ps: the key register now launches from
the branch, ahead of the lane's state registers, and its path into the
state (the key absorbed into the first block) was repaired to the flow's
15 ps margin on estimated parasitics, and sign-off's extracted parasitics
leave it 2.8 ps. It is met at every corner; its margin is thin and is
listed as open in the README.

DRC beyond one draw
-------------------

The drc group checks 68 of the die's 340 windows of 10 um, drawn by its
seed. Besides the make signoff run's own draw, it ran four times more on
the same GDS in the checkout, ``signoff run signoff/loddon_itr.toml
--only drc --seed N -j 2 --out ...`` for N = 1 to 4, each in a folder of
its own, side by side (20 to 21 minutes each). Every run passed: the GDS
holds every wire, via, pin and cell of the database, and no marker lies in
a rule that the command judges (``drc_violations`` 0). The markers below
are all in the rules that stock blocks break too, which the command counts
(``drc_stock_markers``) and does not judge; each draw has its own windows,
and their overlap was not computed.

===================  =======  ======  ======  ======  ======
rule                 default  seed 1  seed 2  seed 3  seed 4
===================  =======  ======  ======  ======  ======
GATE.ACTIVE.S.4      2        2       2       2       2
GATE.S.1             0        0       0       0       22
LIG.LISD.S.7         122      80      82      54      78
LIG.S.4-5            3,489    3,472   3,330   3,474   3,359
M1.S.2               3,773    3,756   3,632   3,731   3,664
M1.S.4-5             1        0       1       0       1
M1.S.6               134      150     147     107     121
M4.S.5               1,074    991     1,020   1,138   976
M5.S.5               80       120     112     164     208
M8.S.8               14       15      13      13      13
M9.S.8               15       17      18      16      18
V0.S.1               33       21      23      13      19
V1.S.4               713      664     693     683     666
V2.M3.AUX.2          4,087    4,041   4,109   4,196   3,927
V4.M5.AUX.2          8,310    8,200   8,500   8,554   8,088
V5.M6.AUX.2          2,830    2,548   2,850   3,063   3,330
V7.M8.AUX.2          4,824    4,681   4,855   4,615   4,802
all (stock)          29,501   28,758  29,387  29,823  29,294
judged               0        0       0       0       0
===================  =======  ======  ======  ======  ======

Stage databases
---------------

SHA-1 of the stage databases and the final netlist of this run, so that a
later rebuild can be compared with them (eight threads; the run repeats
exactly at that count):

::

  1_synth.odb      bf9a335fd48509416b91722fefcac482e5c39694
  2_floorplan.odb  97ef3840b2a97b9216769d334caab135c6e52028
  3_place.odb      20aeb3c9bf98756ad66d931679e113bbf4c5787f
  4_cts.odb        62ca9ad205a333bb494ab4edbfad4dbde5f5578c
  5_1_grt.odb      ff2778fac6989812baa179d94bc3127f2b37111c
  5_route.odb      63dc31ffa5cb0e784eea27b3ffcc4bed6c5d0d94
  6_final.odb      00d154872756c0184ce2a6a6ebb479db3cb9070f
  6_final.v        4c349069457e48d7160905e59644627aee4a2f8d

1_synth.odb to 3_place.odb are those of the make signoff runs of 19b2f78,
7910b68 and de270d2; 4_cts.odb to 6_final.odb and 6_final.v are those of
the trial brC. Compared here: the synthesized netlist (1_2_yosys.v)
differs from the de270d2 run's only in its source-path attributes (the
clone's folder name), and the SPEF and GDS differ from the trial's only in
the SPEF's date line and in the date fields of the GDS's library and
structure headers (compared with those fields zeroed).

What was and was not run
------------------------

- The lock now holds the testbench (tb/) with a locked pending list of
  one row, ``*``; tb/ was copied from it unchanged and no pending row is
  listed. ``signoff run signoff/loddon_itr.toml --only lock`` passes (3 of
  3 items), as does the lock group of the record and release runs.
- Run: everything that ``make signoff`` and the ``signoff`` command run,
  the record and release runs on its results, the DRC group with four
  more seeds, and ``make excerpts`` on its databases (runs/timing_paths.txt,
  runs/congestion.png, runs/mouth_density.txt); runs/layout.png is drawn
  from its final database by ``scripts/layout_png.py``.
- Trials (runs/runs.rst, ``entry`` to ``brD``) ran the tree stage only,
  from the placed database of the de270d2 run; ``brC`` also ran to
  sign-off in its own workspace, and its stage databases from 4_1_cts.odb
  on have the same SHA-1 as this run's.
- ASAP7 has no LVS deck: the command traced the GDS's metal and vias to
  the cells' pins and extracted no device. The SRAMs are black boxes taken
  as their LEF pins.
- SRAM timing is typical only (derated 10% each way), and SRAM power is
  the 2.5 mW each that the configuration states, so paths across an SRAM,
  power and static drop are estimates.
- The timing models describe ``func`` only; no shift-mode model was
  written.
- The release bars leave out the extra bench (the height-6 zeroing job),
  so mutant 12 counts as a survivor at the release: 26 of 30.
