First synthesis
===============

We synthesized the RTL at its first complete compile (LANES = 2, the RTL
default) with Yosys through ORFS, reading SystemVerilog with read_slang.
Mapping is at the slow corner with LVT cells only, no adder map and a single
ABC pass at 1,176 ps (``make synth``, 1 min 30 s). The same RTL was also
mapped at LANES = 1 and 3 (ORFS ``FLOW_VARIANT=lanesN``,
``VERILOG_TOP_PARAMS="LANES N"``) to size the lane count.

=====  ======  ===========  ======  ===========
LANES  cells   ABC buffers  flops   area (um2)
=====  ======  ===========  ======  ===========
1      46,498  5,227        9,025   13,707
2      63,566  7,106        12,238  16,174
3      80,658  8,966        15,468  18,646
=====  ======  ===========  ======  ===========

Counts are Yosys's, with the six SRAM macros (7,629 um2) included. LANES = 1
and 3 were mapped from an RTL about 400 cells older than the LANES = 2 row.
A lane costs about 17,000 cells (3,200 flops). The hash unit alone, with two
lanes, maps to 33,000 cells and 5,150 um2, close to the 2 x 2,400 um2 of the
plan, but the rest of the block is about 31,000 cells against the plan's much
smaller share.

The placement flow removes the ABC buffers and adds its own. At LANES = 2 the
stages count as follows (standard cells without taps and end caps, of which
there are 3,793):

===========================  ======  ================================================
stage                        cells   added to the netlist
===========================  ======  ================================================
synthesis, without buffers   56,445
placed (3_place)             60,168  1,776 port buffers, 1,850 repair buffers, 97 other
after the tree and hold fix  74,662  1,690 clock buffers, 1,218 clock loads, 11,560 hold
===========================  ======  ================================================

Routing will add a few hundred more. Scaling by the lane's share, LANES = 1
would place at about 57,000 cells after the tree and LANES = 3 at about
92,000. The planned 52,000 at two lanes is not reached by either the
logic outside the lanes or the hold buffers, which are far more than the
plan's five per SRAM input and 0.3 per scan flop (see the clock tree record).

The die was sized from the LANES = 2 netlist: 8,762 um2 of cells (LEF
outlines) and 7,629 um2 of macros at 45% give 36,423 um2 of core, hence a
die of 212.768 x 177.390 um (0.192 x 1108 + 0.032 um wide, 1.199:1) with
44.9% utilization at synthesis (``flow/floorplan.py size``). A change of
LANES changes the outline and must be made before RTL freeze.
