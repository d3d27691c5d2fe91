Two-lane derivative: second closing run (make signoff-2lane of 4eeec94 and 8924e92)
===================================================================================

The first closing run (2lane_closing_run.rst, 3cc9ad9) failed the clocks
group on one register, key_valid_q, which the tree builder had hung on a
trunk net of the input branch. Two flow changes followed, both set for the
derivative only (flow/config.mk):

- TRUNK_REGISTERS (aeddbca): after the tree, a register on a net that also
  drives clock buffers moves to the output of the nearest buffer on that
  net, until every register lies on a leaf. Dummy loads (no output net) and
  the SRAMs' own clock buffers are not taken as clock buffers.
- CFG_CLK_FINE_BALANCE, CFG_CLK_FINE_TARGET_PS = 5 (aeddbca, 4eeec94):
  cfg_clk's balance keeps its BUFx4 steps of about 14 ps at FF and 24 ps at
  SS, and then tries the last delay buffer at seven drive strengths (BUFx2
  to BUFx12) and one more buffer at each of them, and keeps the choice that
  leaves cfg_clk nearest 5 ps behind core_clk at FF with SS within 25 ps.
  Trial tB had shown why: with the trunk register moved, the coarse loop
  stopped one buffer earlier, 5.4 ps ahead at FF, and the configuration
  copies took 177 more hold buffers. The first version stopped with
  EST-0104 (inconsistent parasitics state) in insert_buffer after the last
  buffer's drive had been set back by odb; 4eeec94 estimates parasitics
  after each trial edit, and was tried alone on the first closing run's tree
  (BUFx8 as the last buffer: 5.2 ps behind at FF, 20.6 at SS) before the
  flow ran it.

Trial t22 (from synthesis to global route in a clone of its own, the tree
and global route with 4eeec94's cts_post.tcl after aeddbca's had stopped
there) judged both at the tree and at global route before the detailed
route; the closing runs' 3_place, 4_cts and 5_1_grt databases have the
trial's SHA-1s. The tool's own lines from the tree stage::

    cts: u_core.u_job_ctrl.key_valid_q$_SDFF_PN0_ moves from trunk clknet_3_5_0_core_clk_inputs_regs to clkbuf_leaf_34_core_clk_inputs_regs's output
    cts: 1 registers moved off tree trunks
    cts: core_clk minus cfg_clk mean arrival (slow, fast): -2.068378593971147 5.3768168740884335 ps
    cts: one more cfg_clk delay buffer, BUFx2_ASAP7_75t_L: core_clk minus cfg_clk (slow, fast) -19.507209920455637 -4.3230436118425075 ps
    cts: cfg_clk fine balance: add BUFx2_ASAP7_75t_L, core_clk minus cfg_clk (slow, fast) -19.507209920455637 -4.3230436118425075 ps

At global route (own timer, global-route parasitics): setup +96.0 ps at SS
(+95.6 in the first closing run's), hold +15.0 ps at FF (+15.0), 0
overflow; key_valid_q 17.8 ps before the core_clk mean at SS with 28.8 ps
of clock slew (53.0 ps and 121.1 ps before); worst clock slew 52.2 ps at
SS. Hold buffers: 4,962 at the tree and 152 at global route (4,895 and 134
in the first closing run, 5,075 at the tree in tB).

Runs
----

- close3: ``make signoff-2lane SIGNOFF_ARGS=--record`` of 4eeec94 from a
  clean clone beside the lock, empty HOME, eight threads, beside the base's
  rebuild of the same commit (make_signoff_4eeec94.rst); the two detailed
  routes did not overlap. SIGNOFF FAIL with 26 groups passing; failed: lock
  (the three tb files) and clocks, on 2 of 18 items, both the pending rows
  of the first closing run::

      fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row loddon_itr_2lane:clocks:port_skew/func/SS/core_clk: remove the row
      fail pending/slew/*/TT: nothing fails under the pending row loddon_itr_2lane:clocks:slew/*/TT: remove the row

  Every clock item itself passed. 8924e92 removes the two rows and changes
  nothing else.
- close4, the closing run: ``make signoff-2lane SIGNOFF_ARGS=--record`` of
  8924e92 from a new clean clone beside the lock (below, "Closing run").

Closing run
-----------

close4, ``make signoff-2lane SIGNOFF_ARGS=--record`` of 8924e92, gave::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 3 of 14 locked files are missing or changed: tb/loddon_itr_tb.sv, tb/run_xcheck.sh, tb/xcheck_tb.sv
    figures: bench_window_cycles=6464 bench_window_nodes=510 bench_lanes=2 synth_cells=63515 die_area_um2=37651 core_area_um2=36354 cell_area_um2=10510 wire_length_um=7.2015e+05 power_mw=59.965 period_ns=1.176 setup_slack_ns=0.10328 hold_slack_ns=0.006838 timed_endpoints=52588 exceptions=7 excepted_endpoints=8 max_delays_ns=1.176 lane_cycles_per_node=25.349 cycles_per_node=12.675
    SIGNOFF FAIL loddon_itr_2lane (not signed off): 27 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every group but the lock passes, clocks with 16 of 16 items; the lock
waits for the renewal of the locked bench from 7f224f9 and e1934f7. The
record row it wrote equals close3's (runs/signoff.csv), and its figures
line equals close3's figure for figure. Its 1_synth, 2_floorplan, 3_place
and 4_cts databases and its final netlist have close3's SHA-1s; the bytes
of 5_1_grt.odb, 5_route.odb and 6_final.odb differ, but their DEFs, written
from each database, are equal, its SPEF differs from close3's only in its
date line, and every stage log equals close3's but for paths, times,
memory and the databases' checksum line (router passes 20,656, 2,551,
1,331, 94, 10, 4, 4, 0, in 37.0 min, 29.1 GB). Every own check (``make -k checks``) and
the four-state simulation at LANES = 2 passed (``XCHECK PASS at LANES =
2``); only the sign-off command's line is in the make's failed list, for
the lock. Its hold-group and round-loop reports equal close3's. close4 took
134.6 min (8,073 s).

Figures
-------

From close3 (sign-off's report unless marked), in ps where not stated:

=========================== ============================================ ==========================
figure                      close3                                       first closing run (3cc9ad9)
=========================== ============================================ ==========================
cells                       63,515 synthesized, 69,161 placed            63,515, 69,074
hold buffers                5,114                                        5,029
cell area, utilization      10,509.7 um2; 45.0% at synthesis, 50.2%      10,500.8 um2; 50.2%
setup at SS, TT, FF         +103.3, +245.7, +322.9                       +93.2, +235.3, +314.2
worst setup path SS         u_axi.wr_error into u_job_ctrl.group_q[20]   m_axi_wready into m_axi_wlast
worst setup path TT, FF     m_axi_wready into m_axi_wlast                the same
output setup at SS          +162.7 (core reset synchronizer into         +163.8
                            m_axi_bready)
hold at FF, SS, TT          +6.8, +13.0, +11.1                           +5.4, +15.3, +12.8
worst hold path at FF       key_q[197] into hash_key[185] (scan SI)      key_q[86] into
                                                                         u_claims.read_q[0] (scan SI)
worst hold path SS, TT      digest[4] into lane 1 held_q[108] (scan SI)  digest[22], job_level_base[284]
output hold at FF           +44.3 (fence_rsp_verdict[1])                 +42.0
round loops at SS           +511.5 lane 0, +509.4 lane 1 (make checks)   +513.3, +490.9
cycles per node             12.675 (25.349 lane cycles)                  12.675
power, workload at TT       59.97 mW                                     59.95 mW
static drop                 1.11% VDD, 1.19% VSS                         1.11%, 1.19%
worst slew SS, TT, FF       286.7, 272.2, 274.3 (limit 320)              280.5, 272.6, 278.5
worst clock slew at TT      48.6 (lane 0 held_q[35]), limit 60           103.3 (key_valid_q)
port skew at SS             48.9 (hash_key[150]), limit 58.8             62.4 (key_valid_q)
core_clk mean SS, FF        299.5, 182.4                                 305.4, 185.9
cfg_clk behind core_clk     23.0 at SS, 7.1 at FF (limit 30)             22.8, 7.3
router                      8 passes: 20,656, 2,551, 1,331, 94, 10, 4,   7 passes: 13,850, 2,091,
                            4, 0; 38.3 min, 28.4 GB; 0 DRC               1,179, 61, 1, 1, 0; 44.6 min
die                         212.576 x 177.120 um, 37,651.46 um2          the same
=========================== ============================================ ==========================

The worst slew is on lane 0's ``state_q[74]`` SE pin at every corner, 33 ps
under the limit at SS. Sign-off's worst setup path at SS moved from the
AXI write channel's input port path to ``wr_error`` into the job
controller's ``group_q[20]``, 10.1 ps better.

Hold buffers by group (``scripts/hold_groups.py`` on the final database):

======================= ========= =========
group                   close3    first
======================= ========= =========
scan links              1,311     1,309
input ports             1,479     1,430
lane state and held     769       769
SRAM inputs             817       819
cfg and core copies     479       451
other                   259       251
all                     5,114     5,029
======================= ========= =========

The configuration copies took 28 more hold buffers than in the first
closing run, with cfg_clk 7.1 ps behind core_clk at FF against 7.3. The
finer step keeps cfg_clk behind core_clk where trial tB, with the same
trunk move and the coarse step alone, left it 5.4 ps ahead (177 more on
those copies); against the first closing run it gained nothing. The input
ports took 49 more.

Clock skew by group
-------------------

Mean and spread (latest less earliest) of the registers' clock arrival
(mean of early and late), on sign-off's parasitics, own timer, in ps:

============================ ====== ====== ====== ====== =================
group (registers)            SS     SS     FF     FF     offset at SS, FF
                             mean   spread mean   spread
============================ ====== ====== ====== ====== =================
core_clk, all (11,676)       299.5  89.5   182.4  49.4
main tree (4,199)            296.0  48.4   184.8  36.8   none
input branch (815)           263.8  32.4   166.9  23.3   -35.7, -15.5
key register (256)           288.5  15.2   165.2  12.8   -11.0, -17.2
lane 0 state (1,600)         313.8  11.5   188.0  8.4    none
lane 0 held copy (1,600)     320.5  27.6   191.5  19.8   none
lane 1 state (1,600)         293.2  12.7   175.6  9.0    none
lane 1 held copy (1,600)     299.9  13.5   179.0  8.9    none
cfg_clk (569)                322.5  11.8   189.5  11.6   +23.0, +7.1
============================ ====== ====== ====== ====== =================

- The input branch's spread fell from 45.1 to 32.4 ps at SS with
  key_valid_q on a leaf; it was that spread's earliest register.
- Lane 1 now runs 20.6 ps at SS (12.4 at FF) before lane 0, where the first
  closing run had them within 12 ps. The trim of the tree's padding removes
  one delay buffer at a time from the branch latest at FF while the input
  branch still leads the core_clk mean by INPUT_BRANCH_LEAD_PS less 8 ps
  (12 ps). With key_valid_q on a leaf, the input branch led by 1.7 ps more
  when the trim began (87.5 ps at FF against 85.8), so it went on for two
  more rounds: lane 0 and then lane 1 lost one more buffer each, and lane
  0's next one was put back, since the branch would then have led by 8.4
  ps (19 buffers removed against 17). At the tree, lane 0 and lane 1 came
  to 196.0 and 182.7 ps at FF, the main tree to 193.6. The lanes share no
  path but the key's and the message's, and each round loop stays within
  its lane. A trim that also kept the lanes together was not tried.
- The core_clk mean fell by 5.9 ps at SS and 3.5 ps at FF.

Fence port
----------

On sign-off's parasitics, own timer (constraints/func.sdc), in ps:

====================== ========== ========== ========== ==========
fence port             in setup   out setup  in hold    out hold
                       SS         SS         FF         FF
====================== ========== ========== ========== ==========
pass2                  +333.0     +394.9     +63.2      +67.9
first closing run      +380.8     +269.1     +42.8      +40.6
close3                 +412.0     +281.8     +54.2      +43.3
====================== ========== ========== ========== ==========

Stages (close3)
---------------

================== ========= =============
stage              time      peak memory
================== ========= =============
synthesis          1.2 min   0.6 GB
floorplan          1.2 min   0.9 GB
placement          8.1 min   1.6 GB
clock tree         18.4 min  2.3 GB
global route       9.1 min   2.6 GB
detailed route     38.3 min  28.4 GB
final report       6.1 min   2.9 GB
================== ========= =============

The tree stage ran 2.7 min longer than the first closing run's, for the
fine balance's 14 trial edits with two corners measured after each. The
views, the sign-off run (14.3 min) and the own checks took the rest.
close3 took 135.5 min (8,128 s) in all.

Open
----

- Hold at FF stays thin: +6.8 ps, a scan link from the key register into
  hash_key. The key register's place is set at FF only.
- Lane 1's clock trees run 20.6 ps before lane 0's at SS (above).
- Level bank 1's SRAM clock pin: see the first closing run's record.
