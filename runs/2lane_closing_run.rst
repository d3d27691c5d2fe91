Two-lane derivative: closing run (make signoff-2lane of 3cc9ad9)
================================================================

``make signoff-2lane SIGNOFF_ARGS=--record`` of 3cc9ad9 rebuilt the
derivative from a clean clone beside the lock, with an empty HOME, at
eight threads, in 135.6 min (8,137 s). The base's rebuild shared the
machine from the derivative's placement on, and its detailed route was held
until the derivative's had finished (memory). The flow changes since pass2
are the fence region, the trim of the tree's delay padding and the 30%
slew margin (2lane_closure.rst); to global route the run equals trial tA.

Verdict
-------

``signoff run signoff/loddon_itr_2lane.toml --record`` gave SIGNOFF FAIL
with 26 groups passing, the slack of both modes at SS, TT and FF,
electrical, routing, DRC, LVS, equivalence, coverage, mutants and gate
simulation among them, and wrote the derivative's 18 figures to
runs/signoff.csv. Two groups failed:

- lock: ``3 of 14 locked files are missing or changed: tb/loddon_itr_tb.sv,
  tb/run_xcheck.sh, tb/xcheck_tb.sv``. tb/ differs from the locked bench by
  7f224f9 and e1934f7, from which the locked bench is to be renewed. The
  sign-off command refuses a pending row for the lock, so this item stays
  failed until then.
- clocks, 3 of 16 items: ``port_skew/func/SS/core_clk 0.062364 ns (at most
  0.0588), u_core.u_job_ctrl.key_valid_q$_SDFF_PN0_/CLK at 0.243, mean
  0.3054`` and ``slew/func/TT 103.35 ps (at most 60)`` on the same clock pin
  in both modes. The fence region moved that input port register to (34.3,
  162.8) um, and the tree builder hung it straight on a trunk net of the
  input branch's tree (``clknet_3_5_0_core_clk_inputs_regs``, driven by a
  BUFx12 at (22.8, 113.9) um that also drives 13 leaf buffers), about 60 um
  from its driver. In pass2 the register lay at (9.6, 135.8) um on a leaf.
  Both items are in tb/pending with their figures.

Every own check (``make -k checks``) and the four-state simulation at
LANES = 2 passed: reserved tracks, round loops, clocks, Vt, scan shift
through 16 chains (1,546 shift cycles, 0 mismatches), key material in both
lanes, both held copies and the key register, port hold, port arrivals,
hold groups and floorplan.

Figures
-------

=========================== ============================================ ==========================
figure                      closing run                                  pass2
=========================== ============================================ ==========================
cells                       63,515 synthesized, 69,074 placed            63,515, 69,113
hold buffers                5,029                                        5,057
cell area, utilization      10,500.8 um2; 45.0% at synthesis, 50.2%      10,485.2 um2; 50.1%
setup at SS, TT, FF         +93.2, +235.3, +314.2 ps                     +84.9, +231.5, +311.9 ps
worst setup path            m_axi_wready into m_axi_wlast (all corners)  the same
hold at FF, SS, TT          +5.4, +15.3, +12.8 ps                        +5.0, +23.1, +18.2 ps
worst hold path at FF       key_q[86] into u_claims.read_q[0] (scan SI)  u_parent_addr.base_q[33]
                                                                         into valid (scan SI)
round loops at SS           +513.3 ps lane 0, +490.9 ps lane 1           +502.9, +511.8 ps
cycles per node             12.675 (25.35 lane cycles)                   12.675
power, workload at TT       59.95 mW                                     60.2 mW
static drop                 1.11% VDD, 1.19% VSS                         1.00%, 1.31%
worst slew SS, TT, FF       280.5, 272.6, 278.5 ps                       305.3, 309.2, 329.1 ps
core_clk mean SS, FF        305.4, 185.9 ps                              411.5, 244.6 ps
core_clk skew (sign-off)    94.3 ps at SS, 51.4 ps at FF                 96.0, 58.7 ps
port skew at SS             62.4 ps (key_valid_q), limit 58.8            53.9 ps
input port hold, func FF    at least 30.8 ps (scan_in[0])                37.4 ps
die                         212.576 x 177.120 um, 37,651.46 um2          the same
=========================== ============================================ ==========================

The worst hold paths at SS and TT are scan links too (``digest[22]`` into
lane 1's ``held_q[1544]``, ``job_level_base[284]`` into
``job_level_base[5]``). The worst slew is on ``_076028_/A1`` at every
corner, and no pin is within 39 ps of the 320 ps limit.

Hold buffers by group (``scripts/hold_groups.py`` on the final database):

======================= ========= =========
group                   closing   pass2
======================= ========= =========
scan links              1,309     1,293
input ports             1,430     1,650
lane state and held     769       781
SRAM inputs             819       612
cfg and core copies     451       504
other                   251       217
all                     5,029     5,057
======================= ========= =========

Clock skew by group
-------------------

Mean and spread of the registers' clock arrival (mean of early and late),
on sign-off's parasitics, in ps:

============================ ====== ====== ====== ====== =================
group (registers)            SS     SS     FF     FF     offset at SS, FF
                             mean   spread mean   spread
============================ ====== ====== ====== ====== =================
core_clk, all (11,676)       305.4  94.3   185.9  51.4
main tree (4,199)            294.9  49.0   184.1  37.1   none
input branch (815)           265.3  45.1   168.5  34.6   -40.1, -17.4
key register (256)           293.7  15.5   167.6  13.9   -11.7, -18.3
lane 0 state (1,600)         311.9  12.0   187.0  8.4    none
lane 0 held copy (1,600)     318.5  27.6   190.3  19.7   none
lane 1 state (1,600)         317.6  11.8   190.0  8.8    none
lane 1 held copy (1,600)     323.3  13.6   192.7  8.7    none
cfg_clk (569)                328.2  11.5   193.2  10.2   +22.8, +7.3
============================ ====== ====== ====== ====== =================

- The deliberate offsets are the input branch's lead (40.1 ps at SS, 17.4
  at FF), the key register's place between its sources and the lanes
  (set at FF at the tree, where it was 189.1 against 176.6 and 195.7; the
  routed tree puts it 0.9 ps before the input branch's mean at FF and
  28 ps after it at SS), cfg_clk's balance (22.8 ps behind core_clk at SS, 7.3 ps at FF,
  against 30 ps allowed) and the SRAM clocks three levels up the tree.
- The residual within the trees: the main tree spreads over 49 ps at SS
  (70 in pass2), the input branch over 45 ps, its earliest register being
  key_valid_q, and lane 0's held copy over 28 ps. The lanes lie
  within 12 ps of each other at SS (29 in pass2) and 6 ps at FF.
- The core_clk mean fell by 106 ps at SS and 59 ps at FF, and cfg_clk needs
  seven delay buffers instead of ten.

Fence port
----------

On sign-off's parasitics, in ps (own timer, constraints/func.sdc):

====================== ========== ========== ========== ==========
fence port             in setup   out setup  in hold    out hold
                       SS         SS         FF         FF
====================== ========== ========== ========== ==========
pass2                  +333.0     +394.9     +63.2      +67.9
closing run            +380.8     +269.1     +42.8      +40.6
====================== ========== ========== ========== ==========

Sign-off's own output hold at FF is +42.0 ps, on ``fence_rsp_verdict[1]``.

Stages
------

================== ========= =============
stage              time      peak memory
================== ========= =============
synthesis          1.3 min   0.6 GB
floorplan          1.2 min   0.9 GB
placement          8.3 min   1.6 GB
clock tree         15.7 min  2.1 GB
global route       8.2 min   2.6 GB
detailed route     44.6 min  28.5 GB
final report       8.3 min   2.9 GB
================== ========= =============

The router took seven passes, with 13,850, 2,091, 1,179, 61, 1, 1 and 0
violations at their ends (pass2: eight passes, 30.1 GB). The tree stage
ran 6.4 min longer than pass2's, for the trim's 19 rounds of measurement
and with the base's stages beside it. The views, the sign-off run (about
25 min) and the own checks took the rest.

Open
----

- The trunk register: a post-tree step that moves every register found on
  a trunk net to the output of the nearest buffer on that net (dummy loads
  and SRAM clock buffers left out) was tried in trial tB, on the same
  placement, through global route. It moved exactly one register::

    cts: u_core.u_job_ctrl.key_valid_q$_SDFF_PN0_ moves from trunk clknet_3_5_0_core_clk_inputs_regs to clkbuf_leaf_34_core_clk_inputs_regs's output
    cts: 1 registers moved off tree trunks

  At global route key_valid_q's clock then came 17.7 ps before the mean at
  SS with 28.8 ps of slew (53.0 ps and 121.1 ps at the closing run's tree),
  and the worst clock slew at SS was 51.0 ps, on a held-copy register.
  Setup (+95.6 ps at SS) and hold (+15.0 ps at FF) at global route equal
  the closing run's. Its hold buffers rose to 5,247, 177 of them more on
  the cfg and core copies: cfg_clk's balance stopped one BUFx4 earlier,
  5.4 ps ahead of core_clk at FF instead of 5.3 ps behind it, and each
  picosecond that cfg_clk leads costs data delay on those copies. The step
  is not in the flow of this run and needs a full run; the balance's
  coarse step is open with it.
- The SRAM inputs took 207 more hold buffers than in pass2: level bank 1's
  clock comes 20 ps after the main tree's mean at FF, on a long wire from
  its clock buffer beside the level-2 driver, and its clock pin sees
  169.3 ps of slew at SS, which no limit in the constraints covers.
- The key register's copy from hash_key limits hold at SS (+15.3 ps at
  global route, 28 ps of clock between them at SS): its place is set at
  FF only.
- cfg_clk lies 22.8 ps behind core_clk at SS, within the 30 ps allowed.
