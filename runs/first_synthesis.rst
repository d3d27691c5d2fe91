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

Routing will add a few hundred more. Scaled by the lane's share, LANES = 1
was expected at about 57,000 cells after the tree. Measured at LANES = 1,
after the changes to the SRAM clocks and hold buffers that the clock tree
record describes, it has 44,164 placed and 50,463 after the tree. The
planned 52,000 at two lanes is out of reach because the logic outside the
lanes is larger than planned and the hold buffers far outnumber the plan's
five per SRAM input and 0.3 per scan flop.

The first outline, from the LANES = 2 netlist, was 212.768 x 177.390 um at
44.9%. With LANES = 1 the cells and macros (6,269 and 7,629 um2) would fill
45% of a core 194 um wide, which cannot hold the south band of four 64x256
macros, two 22 um channels, their halos and 14 um of rows between the pairs
(195.5 um). ``flow/floorplan.py size`` therefore picks the narrowest die that
holds the band: 197.792 x 164.700 um (0.192 x 1030 + 0.032 um wide, 1.201:1),
at 44.3% on the first LANES = 1 netlist and 44.1% on the latest.
