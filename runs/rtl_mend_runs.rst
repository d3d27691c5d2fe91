Claim limit and event crossing: layout runs of both configurations
==================================================================

Two faults in the frozen RTL of both configurations were found at the
ports. An OLD_TREE job on a region that ends at 2^40 answered OLD for every
leaf of its region once its last group was claimed, because the claim
limit was held in 40 bits and wrapped to 0. A START accepted within a
cfg_clk cycle of DONE or ERROR rising left no IRQ_STATUS bit, because the
configuration domain found the rises by sampling the core levels at its own
edges. The mend (5661d86, with its final naming in 3d7e03f) widens the
claim limit to 41 bits from the claim window to the fence tracker and sends
each rise of DONE, ERROR and KEY_VALID as a toggle, one per event, which
itr_regs compares with its seen flop as it does the rejection and job
toggles. The two tests that catch them (e527c09, 55278f4) fail on the RTL
before the mend at one and two lanes, and pass after it:

- fence runs (seeds 2 and 12): an OLD_TREE rekey of the 4 KiB region at
  0xFF_FFFF_F000 (height 2, FENCE_GUARD 100) with a query on a leaf of the
  region in every core cycle. Before the mend, at one lane, 1,939 answers
  broke the guard rule, the first on group 0 at 0xFF_FFFF_F000, answered
  OLD 16 cycles before its read.
- registers run (seed 10): a START swept one core cycle at a time across
  the last B response of a job ending in DONE and of one ending in ERROR
  (SLVERR), and a KEY_LOAD across the end of a key load, each followed by
  a read of ERROR_CODE and IRQ_STATUS and a look at ``irq``. Before the
  mend, a START 2 cycles after the last B response (DONE) or 6 cycles after
  it (ERROR) was accepted with IRQ_STATUS reading 0 and ``irq`` low.

The KEY_LOAD sweep passes on both RTLs: the two AXI4-Lite B responses fall
on cfg_clk edges, so a second KEY_LOAD moves in steps of two core cycles,
and KEY_VALID was never high for a single core cycle in the sweep. The lost
KEY_DONE cannot be shown at the ports with cfg_clk at exactly half
core_clk; the sweep stays as a check of the rule. Throughput is unchanged:
12,908 cycles for 512 nodes at one lane and 6,464 for 510 at two.

Flow changes on the way
-----------------------

Both configurations were rebuilt from synthesis, since the RTL changed. The
first runs were of 5661d86.

- The derivative's tree stage stopped at 5661d86: one BUFx4 delay buffer
  moved the key register's clock from 10.8 ps ahead of its midpoint (between
  the key sources and the lanes' state at FF) to 12.6 ps behind it, outside
  the 8 ps window both ways, and the loop took the buffer out again until
  its step limit. e744b9f makes each delay step try BUFx2 to BUFx6f and keep
  the drive nearest the midpoint; where every drive overshoots, the register
  stays at the nearer of the two positions, within 16 ps. On the same
  placement a BUFx6f left it 2.6 ps behind (BUFx2 6.3, BUFx3 4.5, BUFx4
  12.6, BUFx5 9.3)::

      cts: key delay buffer BUFx6f_ASAP7_75t_L added, 2.6 ps from the midpoint
      cts: key register at 192.0 ps at FF, its sources at 183.6, the lanes' state at 195.1

- The base's run of 5661d86 (trial t23, make signoff without the record, to
  the end) failed the clocks group alone: the input port register
  key_valid_q hung on a trunk net of the input branch, 84.6 ps before the
  core_clk mean at SS and 60.9 ps at TT (limit 58.8), as in the derivative's
  first closing run. Its hold at FF was +0.6 ps on the key register's copy
  into lane 0's state (key_q[213] into state_q[253]), the path that the
  derivative's key-register midpoint serves. 5290e95 sets TRUNK_REGISTERS and
  KEY_CLOCK_MIDPOINT for both configurations; the derivative's values are
  unchanged. Every other group, every own check and the four-state
  simulation passed in t23.

- 3d7e03f gives each event its own toggle port (done_toggle, error_toggle,
  key_toggle), so that itr_regs keeps the seen flops done_seen_q,
  error_seen_q and key_seen_q that tb/run_reset_starts.sh plants its
  seen_cleared fault in. The logic is that of 5661d86. All 9 cases of
  tb/run_reset_starts.sh then gave their expected verdicts, the planted
  fault failing the crossing run (KEY_VALID event with a cfg reset 12 cycles
  before its mark).

The tree stages of the closing runs, from their logs::

    base:  cts: 0 registers moved off tree trunks
    base:  cts: key delay buffer BUFx4_ASAP7_75t_L added, -5.3 ps from the midpoint
    base:  cts: key register at 193.3 ps at FF, its sources at 183.8, the lanes' state at 213.4
    2lane: cts: u_core.u_job_ctrl.key_valid_q$_SDFF_PN0_ moves from trunk clknet_3_5__leaf_core_clk_inputs_regs to clkbuf_leaf_35_core_clk_inputs_regs's output
    2lane: cts: 4 registers moved off tree trunks
    2lane: cts: key register at 189.1 ps at FF, its sources at 178.0, the lanes' state at 195.2
    2lane: cts: cfg_clk fine balance: keep , core_clk minus cfg_clk (slow, fast) -6.718390363903666 -1.3646257158021058 ps

A check of the base's tree database found no register on a trunk net.

Closing runs
------------

Each is ``make signoff SIGNOFF_ARGS=--record`` (``make signoff-2lane`` for
the derivative) from a clean clone beside the lock, with eight threads,
side by side; a guard stopped the second detailed router until the first
had ended, so the two never ran together.

- Base, 5290e95: 96 min, of which the detailed router was held for 15.
  ``SIGNOFF PASS loddon_itr: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``. Every own check passed and
  ``XCHECK PASS at LANES = 1``.
- Derivative, 3d7e03f: 121 min. ``SIGNOFF PASS loddon_itr_2lane: 28
  passed; not applicable: frozen, antenna, rebuilt, levels, faults,
  record``. Every own check passed and ``XCHECK PASS at LANES = 2``. The
  commit after it (5290e95) moves the derivative's TRUNK_REGISTERS and
  KEY_CLOCK_MIDPOINT to the shared part of flow/config.mk with the same
  values, so a rebuild from later commits reruns every stage (the stage
  stamps hash the configuration file) with the same settings. That rebuild
  was not run.

Both wrote their figures to runs/signoff.csv (the record group is then
N/A). ``signoff run --release`` on each run's results, with the record
then compared, gave::

    SIGNOFF PASS loddon_itr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS loddon_itr_2lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The DRC deck ran on each die's default draw only.

=============================== ================================= =================================
figure                          base, 5290e95 (before: 7ccaa52)   derivative, 3d7e03f (before: close3)
=============================== ================================= =================================
cells at synthesis              45,676 (45,652)                   62,671 (63,515)
placed cells, final             50,382 (50,692)                   68,519 (69,161)
hold buffers                    3,788 (4,014)                     4,904 (5,114)
setup, SS                       +78.3 ps (+113.3)                 +73.1 ps (+103.3)
setup, TT / FF                  +238.7 / +314.0 ps                +232.3 / +312.0 ps
hold, FF / SS / TT              +4.0 / +24.7 / +12.5 ps (+2.8 FF) +6.0 / +14.8 / +11.6 ps (+6.8 FF)
round loop, SS                  +472.5 ps (+433.6)                +487.5 / +492.1 ps (+511.5 / +509.4)
port registers from the mean    56.7 ps at SS (42.3), limit 58.8  57.4 ps at SS (48.9), limit 58.8
cfg_clk behind core_clk         13.9 ps SS, 2.0 ps FF             6.7 ps SS, 2.2 ps FF
core_clk mean arrival           352.8 ps SS, 211.4 ps FF          343.3 ps SS, 204.1 ps FF (299.5, 182.4)
clock pin slew, TT              41.4 ps                           43.9 ps (48.6)
worst slew SS / TT / FF         290.0 / 276.4 / 283.8 ps          259.9 / 253.5 / 259.1 ps
power, workload at TT           53.05 mW (53.10)                  60.04 mW (59.97)
static drop VDD / VSS           0.97% / 1.09%                     1.00% / 1.11%
router passes, violations       16,909 ... 5, 0 in 8 passes       21,245 ... 3, 0 in 8 passes
router time, peak memory        31 min running, 24.3 GB           35.7 min, 29.3 GB
mutants, all / control          27 of 30 / 19 of 20               28 of 30 / 19 of 20
coverage, branches              99.09% (435 of 439)               99.54% (437 of 439)
=============================== ================================= =================================

The worst setup path of the base at SS runs from the core reset
synchronizer into the claim window's deadline registers
(u_claims.deadline_q[15][5]), and the derivative's from the AXI4 master's
read error flag into the loader's leaf address (leaf_addr_q[39]). The worst
hold paths at FF are the loader's message block into lane 0's state
(msg_block[4] into state_q[4]) in the base and the core's ROOT into the
AXI4-Lite read data (root[14] into s_axil_rdata[14]) in the derivative.
Hold buffers by the paths they serve (``make checks``):

======================= ===== =========
group                   base  derivative
======================= ===== =========
scan links              766   1,347
input ports             1,194 1,493
lane state and held     404   782 (382 + 400)
SRAM inputs             529   301
cfg and core copies     548   757
other                   347   224
======================= ===== =========

Mutant survivors are those of the earlier draws and findings (the design
review, "Mutant survivors"): 19, 24, 27 and 98 in the base, 19, 24 and 97
in the derivative. The uncovered branches are the reset synchronizer's
scan bypass, the saved region's empty-height arm (a job that passed its
checks has a height of 1 to 8) and, at one lane, two arms of the loader's
lane selection.

Weaknesses seen
---------------

- Setup at SS fell by about 30 ps in both configurations, and the port
  registers now lie within 1.4 to 2.1 ps of the 58.8 ps limit at SS (the
  key shares' sum registers, hash_key, on the input branch).
- Hold at FF stays thin: +4.0 ps in the base and +6.0 ps in the
  derivative.
- The KEY_LOAD sweep cannot show a lost KEY_DONE at the ports (above).
- The bench checks the stop latency against 8 core cycles from a command's
  B response, where the interface note allows 4.
