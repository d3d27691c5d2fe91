make signoff of 7910b68: the renewed record
===========================================

What was run
------------

``make signoff`` in a fresh clone of 7910b68 with ``build/`` empty and an
empty home folder, in one piece, eight threads for the flow, nothing else
running beside it. 7910b68 has the build inputs of 19b2f78
(make_signoff_19b2f78.rst) and the record (runs/signoff.csv) that the
record run on 19b2f78's results wrote. The run took 104.9 minutes and
ended with exit 0: **SIGNOFF PASS**, 28 groups, the record group
included (19 of 19 items), and every own check and the four-state
simulation passed. The lock group is not applicable in a clone outside the
project's own checkout (no lock beside it to compare with); it passes in
the record and release runs in the checkout.

``signoff run`` groups of the run, as printed:

::

  PASS  size         2 of 2      PASS  ir           2 of 2
  PASS  placement    4 of 4      PASS  rtl          6 of 6
  PASS  structure    7 of 7      PASS  exceptions   3 of 3
  PASS  design      14 of 14     PASS  clocks      16 of 16
  PASS  grid         7 of 7      PASS  constrained 19 of 19
  PASS  crossings    3 of 3      PASS  sdc         21 of 21
  PASS  bench       16 of 16     PASS  gatesim     24 of 24
  PASS  parasitics   3 of 3      PASS  mutants      2 of 2
  PASS  electrical  13 of 13     PASS  goals        3 of 3
  PASS  corners     11 of 11     PASS  record      19 of 19
  PASS  slack       36 of 36     PASS  coverage     3 of 3
  PASS  macros      11 of 11     PASS  equiv        6 of 6
  PASS  lvs          7 of 7      PASS  routing      6 of 6
  PASS  power        4 of 4      PASS  drc          3 of 3
  SIGNOFF PASS loddon_itr: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults

Same results as 19b2f78
-----------------------

Every stage database from synthesis to the final one (1_synth.odb to
6_final.odb) and the final netlist have the same SHA-1 as those of the
make signoff run of 19b2f78. The synthesized netlist differs only in the
source-path attributes (the clone's folder name), the SPEF only in its
date line, and the GDS only in the date fields of its library and
structure headers (compared with those fields zeroed). The router's
violation count by pass is the same: 17,118, 2,257, 1,499, 111, 38, 8, 0.

Every figure of make_signoff_19b2f78.rst therefore stands for this run
too, and was printed again from this run's reports: setup +119.8 ps at SS
(key_share0[215]), +257.8 at TT, +328.5 at FF; hold +7.9 ps at FF
(job_region_end[40] to u_regs.shadow_end[40], core_clk to cfg_clk),
+27.0 at SS; input port hold at least 23.1 ps (scan_in, FF), 26.7 ps
functional (fence_req_addr[11]); round loop +475.6 ps; clock skew 49.2 ps,
port registers' spread 25.4 ps; cfg_clk mean +2.7 ps at SS and -5.0 ps at
FF from core_clk's in ``make checks``; 51,541 placed cells, 4,487 hold
buffers; 7,659.7 um2, 49.1%; wire 511,427 um, 561,844 vias; 53.2 mW on
the workload at TT; static drop 0.99% VDD, 1.09% VSS; 0 of 3,712 key
and lane bits set after KEY_CLEAR and after a core reset.

Only the run time differs: detailed routing took 32.6 minutes in the
router (35.0 for the stage) against 31.4 (34.6); passes 4 to the last
took 5.3 minutes against 3.3.

Record and release runs
-----------------------

On this run's results, copied into the repository's checkout:
``signoff run signoff/loddon_itr.toml --record`` and then, in a run of its
own, ``signoff run signoff/loddon_itr.toml --release``. The record run
gives SIGNOFF PASS, 28 groups, the lock group included, and writes a
runs/signoff.csv byte for byte the same as the committed one. The release
run gives SIGNOFF PASS, 29 groups, the record group included
(runs/signoff_summary.txt).

What was and was not run
------------------------

- Run: everything that ``make signoff`` and the ``signoff`` command run,
  and the record and release runs on its results.
- Not run: ``make excerpts``; its excerpts in runs/ are of the 19b2f78
  run, whose databases are the same.
- The limits of the 19b2f78 run's record hold here as well: the DRC deck
  ran on 68 of the die's 340 windows (its default draw); ASAP7 has no LVS
  deck, so the command traced the GDS's metal and vias to the cells' pins;
  SRAM timing is typical only (derated 10% each way) and SRAM power is the
  configured 2.5 mW each.
