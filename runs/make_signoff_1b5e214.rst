make signoff of 1b5e214: scan order, port hold and routing
===========================================================

What was run
------------

``make signoff`` in a fresh clone of commit 1b5e214 with ``build/`` empty,
in one piece, eight threads for the flow: synthesis to GDS, the hand-off
views, the whole ``signoff run signoff/loddon_itr.toml`` and the project's
own checks (``make checks xcheck``). The same results, copied into the
repository's checkout, then gave the record (``signoff run
signoff/loddon_itr.toml --record``, runs/signoff_summary.txt,
runs/signoff.csv).

Sign-off gives **SIGNOFF FAIL** on one group: ``electrical``, 36 load pins
of one net over the slew limit after detailed routing (below). Every other
group passes; ``record`` failed in the clone only because the figures moved
from those of 0d22e35, and was then rewritten. The miss stands in
signoff/pending, so the record run ends SIGNOFF OPEN.

The machine also ran CI, trials and a gate-level run during the flow, so
the stage times below are longer than on a quiet machine.

Three trials from the placed database of the 0d22e35 run came first:
``reorder`` (scan order only), ``portA`` (the flow of 1b5e214) and
``margin10`` (``portA`` at a 10 ps hold margin). ``portA``'s clock-tree and
global-route databases have the same SHA-1 as this run's (4_1_cts 706e851e,
5_1_grt f2c10c3e), so its routing was stopped once this run began to route.

Hold buffers and scan order
---------------------------

The 0d22e35 run's clock-tree repair inserted 6,139 hold buffers. Traced
from each buffer chain to the pins it feeds (a chain counts as a scan link
when it feeds only SI pins), 2,888 sat on scan links, 839 on input port
paths and 2,412 on functional paths: lane state to held copy and back
(two gated trees), flops to SRAM inputs (50 ps of hold), and cfg_clk to
core_clk copies (28 ps of hold uncertainty with the port skew).

The scan links' cost followed the clock tree. Of 9,007 links, 2,947 joined
two flops on one leaf net and needed 1 buffer between them all; the 3,951
on different leaves under one clock gate needed 0.42 a link, and the 2,108
under different gates 0.97. The chains had been stitched by placement
before the tree existed. ``flow/scan_reorder.tcl`` now reorders each chain
after the tree is built. It keeps the chain's flops, ends and lockup latch,
and every synchronizer's first stage right before its second; the flops of
one leaf net follow each other, leaves in nearest-first order from the
chain's entry. The scan shift simulation and the key check trace the new
order from the netlist and pass.

Input ports
-----------

Sign-off left 2.3 ps of hold on scan_in[5] at FF, where the flow had
repaired to 15 ps. Our port-hold report (``make check-ports``) on the
0d22e35 database read it at 3.0 ps with the extracted parasitics and 27.0
ps with the placement estimate: the port wires are estimated at the
platform's 32 ohm/um and routed on M6 and M7 at about 12, so the data comes
earlier than the flow believed. Six ports were under 10 ps at FF in shift
and two at SS in func (scan_in[5] and [9], four fence_req_addr bits).

The flow now repairs input hold against data 20 ps earlier than each
port's budget (``flow/flow.sdc`` only; the sign-off constraints are
unchanged). In this run every input port path keeps at least 19.9 ps of
hold at SS and FF in both modes. The delay sits at the ports, so the port
paths lose setup: the worst setup path is now m_axi_wready into
m_axi_wlast, +99.9 ps at SS, through a 132 ps HB4xp67 at the port.

=============================  ===========  ===========
                               0d22e35      1b5e214
=============================  ===========  ===========
scan links on one leaf net     2,947        7,498
tree's hold buffers, in all    6,139        4,761
  on scan links                2,888        729
  on input port paths          839          1,472
  on functional paths          2,412        2,560
hold buffers, final database   6,306        4,916
placed cells                   52,787       51,410
cell area                      7,783.5 um2  7,642.9 um2
power, workload at TT          52.8 mW      52.8 mW
setup, SS                      +193.7 ps    +99.9 ps
hold, FF                       +2.3 ps      +8.9 ps
worst input port hold          +2.3 ps      +19.9 ps
detailed routing, passes       17           13
detailed routing, elapsed      78.5 min     91.9 min (loaded machine)
=============================  ===========  ===========

Hold at FF is now set by a crossing path, job_region_base[39] (core_clk)
into shadow_base[39] (cfg_clk), +8.9 ps with 28 ps of hold uncertainty.

We kept the 15 ps repair margin. The ``margin10`` trial inserted 2,979
buffers at the tree instead of 4,761, but at 15 ps the crossing paths
already keep only 7.4 ps (0d22e35) and 8.9 ps (this run) at sign-off, and
a 10 ps margin would bring them near zero.

Detailed routing
----------------

The router's violations fell on every pass but one: 19,700, 3,984, 3,094,
572, 365, 201, 158, 86, 57, 27, 8, 8 and 0 (0d22e35: 17 passes, 42 for
three). The eight left after pass 10 (ORFS's report of that pass) all lie
at x 37 to 40 um, y 51 to 55 um: the first rows above the left channel,
beside the staging SRAM's corner, on M2 between staging and write-back
read-data nets. Passes 8 to 11 each ran 3 to 8 minutes on one worker there.

Placement still packs the mouths of the left and middle channels to 98 to
102% (5 um bins above the macros' halo), against about 70% around them.
The cells there are the hash lane's round logic, which spreads down to the
channels. A partial placement blockage at 70% over each mouth did not
serve: ORFS cuts the rows under any blockage at tapcell, and detailed
placement then failed its row check on 120 tap cells (trials ``mouthB``
and ``mouthC``, hard and soft); created after the rows were cut, the
global placer thinned the blockage's inside but left the hot bins at 116
to 118% (``mouthD``).

The slew miss
-------------

``electrical`` fails on 31 load pins at SS and 36 at FF, up to 335.1 ps at
FF against the 320 ps limit (our own timing of the flow's SPEF reads the
same 335.1 ps). All are loads of net4828, which a placement repair buffer
(place4833, BUFx10) drives to 79 pins between x 88 and 101 um and y 52 and
83 um, across the middle channel's mouth. The driver's own output slew is
20 ps, so the wire's resistance makes the slew, and a same-footprint swap
in the ECO stage cannot mend it. Global routing's estimate met the limit
with the flow's 20% margin; the routed net came out much longer. The next
run must split or shorten it before routing; padding the cells in the
mouths is being tried for both this net and the last routing passes.

Mouth padding trial
-------------------

Trial ``padE`` took this run's placed database and flow, and padded every
cell whose centre lies in the 17 um above a channel by one site on each
side before the tree's detailed placement (``flow/mouths.tcl``, 4,657
cells). The hot 5 um bins at the left and middle mouths fell from 91 to
100% to 80 to 87%, and it routed to GDS on the same loaded machine:

======================================  ==============  ==============
                                        1b5e214         padE
======================================  ==============  ==============
router violations by pass               19,700, 3,984,  19,141, 3,607,
                                        3,094, 572,     2,740, 405,
                                        365, 201, 158,  106, 64, 29,
                                        86, 57, 27, 8,  12, 8, 8, 8, 0
                                        8, 0
passes after pass 3, elapsed            44.9 min        12.0 min
net4828's worst load slew, FF           335.1 ps        156.6 ps
slew violations (sign-off)              36 pins         0
======================================  ==============  ==============

``signoff run -D variant=padE`` on the trial's results passes 28 groups,
record included (setup +90.4 ps at SS, hold +10.2 ps at FF, 52.8 mW). Its
one failure is the pending row of this run's slew miss, which names
nothing that fails on the trial. The trial is not a ``make signoff`` and
signs nothing off. The last eight violations still sat at the
mouths for three passes, but those passes took under half a minute each,
and the one that cleared them 4.4 minutes.
The padding is in the flow from the commit after this record; no
``make signoff`` has run with it yet.

Own checks
----------

All pass on this run's final database: reserved tracks (11,528 M7 shapes
in the layout and the LEF abstract, 0 on or beside a reserved track), round
loop (+470.9 ps at SS, no exception), clock arrivals, Vt share, scan shift
(16 chains, 0 mismatches), key material after KEY_CLEAR and after a core
reset (0 bits set of 3,712), input port hold (at least 19.9 ps) and
utilization, and the four-state simulation.

What was not run
----------------

- The detailed-routing time was not measured on a quiet machine.
- The whole make signoff took 170 minutes on the loaded machine, against
  112 for 0d22e35 on a quiet one.
