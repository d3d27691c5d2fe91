make signoff of 19b2f78: placement density and read-side height
===============================================================

What changed
------------

The make signoff run of df84d62 (make_signoff_df84d62.rst) left the
router's last violations in the bands above the left channel and the
middle gap, which held 66.7% and 56.3% cell area after global placement
against 29.0% for the core (``scripts/mouth_density.tcl``). Two commits
act on that density, and a third mends a fault that the new placement
exposed:

- 57ad3c5: the global placer's target density from 0.60 to 0.50. The core's
  cells fill 31.8% of its free area in the placer's count, so the placer
  had room to pack the loader's message register and the hash lane up to
  0.60 where the netlist pulls them together. The loader's read side,
  lifted out of the south band after global placement
  (flow/read_side.tcl), now keeps its placed height above the first row
  over the staging pair instead of half of it, so it no longer lands at
  twice its placed density on the cells above the middle gap. From the
  placed inputs of the df84d62 run, the two gave 58.2% and 42.1% in the
  two bands after legalization (65.8% and 58.1% before) for 4.9% more wire
  length at global placement (a placement-only trial; its databases are
  not kept).
- 19b2f78: the tree stage's scan reordering traced each chain link through
  one buffer per net. With the new placement, repair had split a flop's
  output over two buffers with the next scan pin behind the other one, and
  the first make signoff of 57ad3c5 stopped in the tree stage ("net net5174
  reaches no scan pin"). The trace now searches every buffer branch and
  requires exactly one scan pin.

What was run
------------

``make signoff`` in a fresh clone of 19b2f78 with ``build/`` empty and an
empty home folder, in one piece, eight threads for the flow; two CI runs
ran beside it up to its first detailed-routing passes. It took 93.9 minutes and
ended with exit 2: every group of the ``signoff`` command passed except
``record``, and every own check and the four-state simulation passed. The
record group failed because the committed runs/signoff.csv still held the
release run's figures, and two moved beyond its tolerance with the new
placement: setup +119.8 ps against +90.4 recorded (tolerance 23.5 ps) and
wire length 511,427 um against 485,422 (tolerance 2%).

The same results, copied into the repository's checkout, then gave
``signoff run signoff/loddon_itr.toml --record`` (SIGNOFF PASS, 28 groups,
the lock group included; runs/signoff.csv renewed) and, in a run of its
own, ``signoff run signoff/loddon_itr.toml --release`` (runs/signoff_summary.txt),
which judges the record group against the renewed file. No make signoff of
the commit that adds the renewed record to the build inputs of 19b2f78
(7910b68) had been run when this record was written; its run is in
make_signoff_7910b68.rst.

Figures
-------

==========================================  ==================  ==================
                                            df84d62             19b2f78
==========================================  ==================  ==================
setup, SS                                   +92.9 ps            +119.8 ps
                                            (m_axi_wready)      (key_share0[215])
setup, TT and FF                            +233.5, +309.0 ps   +257.8, +328.5 ps
hold, FF (a core_clk to cfg_clk path)       +7.0 ps             +7.9 ps
hold, SS                                    +25.5 ps            +27.0 ps
least input port hold, FF                   20.9 ps             23.1 ps (scan_in);
                                            (fence_req_valid)   26.7 functional
round loop, SS, no exception                +477.8 ps           +475.6 ps
clock skew, port registers' spread          44.2 ps, 26.1 ps    49.2 ps, 25.4 ps
cfg_clk mean from core_clk's, SS and FF     +2.8, -3.6 ps       +2.7, -5.0 ps
placed cells (hold buffers)                 51,429 (4,783)      51,541 (4,487)
cell area, utilization                      7,645.3 um2, 49.0%  7,659.7 um2, 49.1%
wire length (um), vias                      487,610; 570,252    511,427; 561,844
router violations by pass                   18,550, 3,162,      17,118, 2,257,
                                            2,491, 492, 238,    1,499, 111, 38,
                                            87, 42, 25, 23,     8, 0
                                            23, 2, 0
detailed routing (router; stage)            49.0 min; 52.1      31.4 min; 34.6
passes 4 to the last                        10.8 min            3.3 min
power, workload at TT                       52.8 mW             53.2 mW
static drop, VDD and VSS                    1.01%, 1.09%        0.99%, 1.09%
DRC (the deck's windows), router            0, 0                0, 0
mutants (own bench alone), control          86.7%, 95.0%        86.7%, 95.0%
==========================================  ==================  ==================

Router convergence
------------------

The router's count fell on every pass: 17,118, 2,257, 1,499, 111, 38, 8
and 0 over seven passes, in 31.4 minutes, the last two passes guided-tile
passes of 95 and 5 seconds. The run of df84d62 needed twelve passes and
49.0 minutes, and the make signoff run of 0d22e35, where the stall was
first met, 17 passes and 78.5 minutes.

``scripts/mouth_density.tcl`` on this run's databases
(runs/mouth_density.txt):

====================================  ===========  ============
band (3 um beyond the macros, 17 um   global       final
above their top)                      placement
====================================  ===========  ============
whole core, free area                 29.0%        32.7%
above the left channel                57.5%        62.3%
above the middle gap                  42.1%        45.6%
above the right channel               29.6%        33.0%
====================================  ===========  ============

The final global route's most used gcell outside the macros is now at
(63.6, 78.4) um, away from the bands (runs/congestion.png); in the run of
df84d62 it was at (93.2, 62.4) um, above the middle gap.

The cost is 4.9% more wire (511,427 um against 487,610) and 0.3 mW more
power; setup at SS rose by 26.9 ps and 296 fewer hold buffers were needed.

Own checks
----------

All pass: reserved tracks (4,748 M7 shapes in the layout and 4,748 in the
LEF abstract, 0 on or beside a reserved track), round loop (+475.6 ps at
SS, no exception), clock arrivals (cfg_clk's mean +2.7 ps from core_clk's
at SS, -5.0 ps at FF), Vt share (all 51,541 cells LVT), scan shift (16
chains of 563 to 564 flops, 0 mismatches), key material after KEY_CLEAR
and after a core reset (0 of 3,712 bits set), input port hold (1,146 ports
in ``func``, 1,139 in ``shift``, none under 10 ps; at least 23.1 ps at FF,
on ``scan_in``, and 26.7 ps on the functional inputs), floorplan, and the
four-state simulation.

What was and was not run
------------------------

- Run: everything that ``make signoff`` and the ``signoff`` command run;
  the record group failed on the stale record as above. Then the record
  and release runs on the same results in the checkout.
- Not run here: a make signoff of the commit with the renewed record
  (7910b68); it ran afterwards, in make_signoff_7910b68.rst.
- The ``signoff`` command's DRC deck ran on 68 of the die's 340 windows
  (its default draw); markers in rules that stock blocks also break are
  not judged by it (29,238 markers in 16 rules in this run).
- ASAP7 has no LVS deck: the command traced the GDS's metal and vias to
  the cells' pins and extracted no device. The SRAMs are black boxes taken
  as their LEF pins.
- SRAM timing is typical only (derated 10% each way) and SRAM power is the
  2.5 mW each that the configuration states, so paths across an SRAM,
  power and static drop are estimates.
