Base rebuild after the trunk-register and cfg_clk changes (make signoff of 4eeec94)
===================================================================================

Since the rebuild of 3cc9ad9 (make_signoff_3cc9ad9.rst), the shared scripts
changed again: cts_post.tcl can move registers off the tree's trunk nets
(TRUNK_REGISTERS) and end cfg_clk's balance with a finer step
(CFG_CLK_FINE_BALANCE, CFG_CLK_FINE_TARGET_PS), both switched on in the
derivative's part of flow/config.mk only, and the CI driver lists the early
sign-off steps as misses (scripts/ci.sh). ``make signoff`` of 4eeec94, the
last commit that changes a shared script, then rebuilt the base from a
clean clone beside the lock, with an empty HOME, at eight threads, in
79.7 min (4,780 s). The derivative's closing run started on the machine
while the base's detailed route ran, and reached its own detailed route
after the base's had ended, so neither was held.

Every stage database and the final netlist have the SHA-1 of the make
signoff run of 7ccaa52, release 1.0.1 (release_1_0_1.rst):

================= ========================================== =====
file              SHA-1                                      equal
================= ========================================== =====
1_synth.odb       bf9a335fd48509416b91722fefcac482e5c39694   yes
2_floorplan.odb   97ef3840b2a97b9216769d334caab135c6e52028   yes
3_place.odb       20aeb3c9bf98756ad66d931679e113bbf4c5787f   yes
4_cts.odb         62ca9ad205a333bb494ab4edbfad4dbde5f5578c   yes
5_1_grt.odb       ff2778fac6989812baa179d94bc3127f2b37111c   yes
5_route.odb       63dc31ffa5cb0e784eea27b3ffcc4bed6c5d0d94   yes
6_final.odb       00d154872756c0184ce2a6a6ebb479db3cb9070f   yes
6_final.v         4c349069457e48d7160905e59644627aee4a2f8d   yes
================= ========================================== =====

The synthesized netlist (1_2_yosys.v) equals the release's once the
checkout's path in its source attributes is taken out. The GDS has as many
records as the release's (8,388,918) and differs from it only in its 98
date records (BGNLIB and BGNSTR); the SPEF differs only in its date line.

``signoff run signoff/loddon_itr.toml`` gave::

    SIGNOFF FAIL loddon_itr (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults

The lock failed on ``3 of 14 locked files are missing or changed:
tb/loddon_itr_tb.sv, tb/run_xcheck.sh, tb/xcheck_tb.sv``, the bench changes
that the locked bench is to be renewed from (7f224f9, e1934f7). The record
group passed (19 of 19 items), so every recorded figure lies within 2% of
the release's row; the figures line reads setup_slack_ns=0.1133,
hold_slack_ns=0.002821, synth_cells=45652, power_mw=53.098 and
lane_cycles_per_node=25.211, the release run's values. Every own check and
the four-state simulation at LANES = 1 passed (``XCHECK PASS at LANES =
1``, 146 cycles checked). The router took the same seven passes (16,726,
2,212, 1,662, 169, 50, 9, 0 violations at their ends) in 30.4 min, peak
24.0 GB.
