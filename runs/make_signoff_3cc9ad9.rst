Base rebuild after the derivative's closure (make signoff of 3cc9ad9)
=====================================================================

The shared scripts changed again for the derivative's closure: the lane
regions also take a fence region, cts_post.tcl can trim the tree's delay
padding and move the key gate up the input branch, make signoff takes
SIGNOFF_ARGS, make xcheck passes LANES, and the bench's watchdog and the
four-state check changed in tb/. Every flow change is switched on in the
derivative's part of flow/config.mk only. ``make signoff`` of 3cc9ad9, the
last commit that changes a shared script, then rebuilt the base from a
clean clone beside the lock, with an empty HOME, at eight threads, beside
the derivative's closing run; its detailed route was held for 21 minutes
until the derivative's had finished (memory).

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
checkout's path in its source attributes is taken out. The GDS equals it
apart from its 98 date records (BGNLIB and BGNSTR), and the SPEF apart
from its date line.

``signoff run signoff/loddon_itr.toml`` gave SIGNOFF FAIL with 28 groups
passing, the record among them, and the lock failing: ``3 of 14 locked
files are missing or changed: tb/loddon_itr_tb.sv, tb/run_xcheck.sh,
tb/xcheck_tb.sv``, the bench changes that the locked bench is to be
renewed from (7f224f9, e1934f7). With the changed bench the base's bench,
coverage, mutants and gate simulation pass as before. Every figure of the
record equals the release run's: setup +113.3 ps at SS (+247.4 at TT,
+320.6 at FF), hold +2.8 ps at FF (+31.6 at SS), 45,652 cells synthesized
and 50,692 placed, 53.1 mW, drop 0.97% VDD and 1.09% VSS, core_clk skew
86.7 ps. The RTL simulation took 6.58 s (6.68 s in the release run).
Every own check and the four-state simulation (at LANES = 1) passed, and
the router took the same seven passes (16,726, 2,212, 1,662, 169, 50, 9, 0
violations at their ends). The run took 119.6 min (7,173 s).
