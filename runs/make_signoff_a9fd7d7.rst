Base rebuild after the two-lane changes (make signoff of a9fd7d7)
==================================================================

The shared scripts changed for the two-lane derivative: the top's LANES
default reads the define ITR_LANES, make takes a VARIANT, the held tree is
mirrored for every lane, the input branch is also delayed while its slow
lead is over its bound, the lane regions are set and removed only where
LANE_REGIONS is given, the unused ``keep_sram_feeders`` switch is gone, and
the own checks take the variant's files. ``make signoff`` of a9fd7d7 then
rebuilt the base from a clean clone, with an empty HOME, at eight threads,
in 104.7 min (a two-lane run shared the machine for most of it).

Every stage database and the final netlist have the SHA-1 of the make
signoff run of 7ccaa52, release 1.0.1 (runs/release_1_0_1.rst):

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

The synthesized netlist (1_2_yosys.v) equals release 1.0.1's once the
checkout's path in its source attributes is taken out; the define is read
on the parameter's own line, so the top's line numbers are unchanged. The
GDS equals it apart from its date records, and the SPEF apart from its
date line. The tree stage prints the same messages, apart from the held
tree's, which now names the lane.

``signoff run signoff/loddon_itr.toml`` gave SIGNOFF PASS with 28 groups,
the record included; the lock is not applicable in a clone without the
lock beside it. Its figures equal those of the release run apart from the
RTL simulation's seconds (4.97 against 6.68 s): setup +113.3 ps at SS, hold
+2.8 ps at FF on key_q into the lane's state, 50,692 placed cells, 53.1 mW,
drop 0.97% and 1.09%. Every own check and the four-state simulation passed,
and the router took the same seven passes (11,202, 1,832, 1,451, 169, 50,
9, 0 violations at the end of each).

Not done: the record and release runs (``--record``, ``--release``) were
not repeated on these results, since their inputs equal release 1.0.1's.
