First placements
================

The first placements ran the whole floorplan from the flow's own scripts:
SRAMs and pins placed by ``flow/floorplan.py``, the grid of ``flow/pdn.tcl``,
scan flops swapped in after the floorplan and stitched into 16 chains after
global placement, and the placement checks in the same hook. Timing below is
at the slow corner with ideal clocks and placement parasitics.

Reserved tracks lost to the platform
------------------------------------

The first run at LANES = 2 placed cleanly, but ``scripts/check_floorplan.py``
failed on the M7 track grid::

    FAIL  M7 routing tracks [(0.016, 0.064)], free tracks only
    check_floorplan: FAIL (1 failed)

The platform's configuration sets ``MAKE_TRACKS`` without ``?=``, so our
``flow/tracks.tcl`` was never read and the router would have used every M7
track. ``flow/flow.mk`` now passes ``MAKE_TRACKS`` on the ORFS command line,
as it does for ``DONT_USE_CELLS``, and the check reads two patterns at
0.192 um from 0.080 and 0.144 um.

Lockup latches
--------------

The first stitching followed one serpentine through all flops and needed
380 lockup latches. The 569 cfg_clk flops sit together in the north-east,
and the serpentine entered and left that region in most bands. Ordering each
domain's flops on its own serpentine, core_clk first, leaves one chain that
changes clock, with one DLLx1 lockup latch. The chains hold 765 or 764 flops
at LANES = 2 and 564 or 563 at LANES = 1.

The check on a bad input
------------------------

To confirm that the check fails, we turned one staging macro to MX, moved
``m_axi_rdata[7]`` to the north edge and cut one flop out of its chain in a
copy of the placed database::

    FAIL  read staging: west macro MY, east macro MX, pins facing each other
    FAIL  u_core.g_staging[1].u_sram.u_macro fixed
    FAIL  pin sides and layers, 1 wrong ['m_axi_rdata[7] on M5']
    FAIL  m_axi_rdata: 511 pins over 53.2 um, centred -0.1 um off the channel
    FAIL  chain 4: 368 flops to a fork or an open after u_core.u_job_ctrl.hash_key\[18\]$_SDFF_PN0_, ...
    FAIL  16 chains hold 11841 of 12238 scan flops
    FAIL  chain lengths 368 to 765
    check_floorplan: FAIL (7 failed)

The checks in the global placement hook (``flow/checks.tcl``) were fed a
constraint on a port that does not exist, a flop with its D pin cut and the
same flop's VDD pin taken off the net, and stopped the stage::

    FAILED constraints: [WARNING STA-0366] port 'm_axi_nonexistent' not found.
    FAILED constraints: [WARNING STA-0471] no valid objects specified for -from.
    FAILED check_setup: unconstrained endpoints: u_core.u_hash.key_q[7]$_SDFF_PN0_/D
    FAILED supply pin u_core.u_hash.key_q\[7\]$_SDFF_PN0_/VDD is not on a POWER net
    Error: placement checks: 4 failures

``scripts/check_floorplan.py`` caught the switch to LANES = 1, whose netlist fills only 38%
of the LANES = 2 outline (``FAIL utilization at synthesis 38.1%``), and a
die 0.014 um too narrow for 14 um of rows between the SRAM pairs
(``FAIL shortest row 13.99 um``). ``floorplan.py size`` now sizes the die
for the south band as well as for utilization.

Timing and what limits it
-------------------------

====================  ======  =========  ============  =======================
run                   LANES   WNS (ps)   TNS (ps)      worst path
====================  ======  =========  ============  =======================
placed                2       +168.6     0             m_axi_rready output
placed                1       +206.1     0             m_axi_rready output
placed, later RTL     1       +224.6     0             job_ctrl rd_req_addr
====================  ======  =========  ============  =======================

The round loop is not what limits the clock. At LANES = 1 its worst
state-to-state path has +509 to +532 ps of slack (about 600 ps of logic and
wire), and at LANES = 2 the two lanes had +556 and +547 ps. On the latest
RTL the worst path is the job controller's next read address: from
``state_q[1]`` through a 40-bit increment built as a chain of OR5 gates into
``rd_req_addr[35]`` (14 levels, 888 ps). Before that change, and after the
tree, the synchronized core reset came first:

- ``m_axi_rready`` is the reset synchronizer's output through two gates and
  a 10-load buffer straight to the south pin (345 ps against 551 ps).
- The same synchronizer flop drives the synchronous reset of every core
  flop. At LANES = 2 this was the worst register path before and after the
  tree (925 ps of arrival, eight buffer levels to 1,600 state flops of one
  lane, +136.6 ps after the tree).

Both belong to the RTL. A registered ``rready`` near the AXI port and a
reset copied into one register per unit (lane, loader, AXI master) would
take them off the list.

Congestion
----------

A global route of the LANES = 2 placement before the tree (clock nets
unbuffered) gave 738 overflow, all of it in the read-staging channel and on
the two macro faces beside it, below y = 30 um. After the tree the ORFS
global route failed (GRT-0116) with 7,832 overflow in the same place:

====================  ========  ===================
region                overflow  mostly
====================  ========  ===================
staging channel       4,094     vertical
over staging[1]       2,333     horizontal, at the pin face
over staging[0]       1,405     horizontal, at the pin face
write-back channel    0
====================  ========  ===================

The channel (18.7 x 44.6 um of rows) held the 512 R-channel flops, the
loader's read side and 4,316 of the 11,560 hold buffers, about 90% of its
rows. The hold buffers serve the SRAM inputs, which hold for 50 ps: the R
register drives ``wd_in`` with nothing in between, and the SRAM clock pins
sat on register leaves. The clock tree record follows this up.
