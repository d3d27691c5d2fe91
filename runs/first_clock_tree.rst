First clock trees
=================

The clock tree stage builds both trees with LVT buffers (BUFx4 to BUFx12)
and the clock wire estimate on M5, then ``flow/cts_post.tcl`` hangs the SRAM
clock pins on the register tree, reads the constraints again so that the
port budgets count from the built tree, delays cfg_clk at its root and
repairs setup and hold. Timing is at SS for setup and FF for hold, with
placement parasitics, as the flow's repair sees it.

Clock balance
-------------

The tree builder balances each clock alone and left cfg_clk 168 ps (SS) and
104 ps (FF) ahead of core_clk. Seven BUFx4 at the cfg_clk root bring the
mean arrivals together:

=====  ===========  ==========  ==========
clock  corner       before      after
=====  ===========  ==========  ==========
core   SS / FF      340 / 203   340 / 203
cfg    SS / FF      172 / 98    342 / 197
=====  ===========  ==========  ==========

The difference is 2 ps at SS and 5 ps at FF, against 30 ps allowed.

Hold buffers
------------

Hold repair dominated the cell count and the congestion of the read-staging
channel. We took three steps, each run through the tree and a global route:

=====================================  =====  ==========  ============  ========
run                                    LANES  hold cells  in staging    overflow
                                                          channel
=====================================  =====  ==========  ============  ========
SRAM clocks on register leaves         2      11,560      4,316         7,832
SRAM clocks three tree levels up       1      6,698       1,579         3,162
and the kit's HB hold buffers allowed  1      4,041       649           2,602
=====================================  =====  ==========  ============  ========

- The SRAMs hold their inputs for 50 ps, and the R-channel register drives
  ``wd_in`` through one inverter. With the SRAM clock three buffers above the
  nearest register leaf (``SRAM_CLOCK_LEVELS``), those pins need no hold
  buffers at all. Write setup into the SRAMs had 427 ps to spare at SS.
- The platform bars every xp cell, including HB1xp67 to HB4xp67. Allowed
  for the repair after the tree, they replace two or three BUFx2 each.

The remaining hold work is on the port paths (``m_axi_rdata`` into the R
register, ``key_share*`` into the key register) and on scan shift paths
between gated and ungated flops.

Timing after the tree
---------------------

At LANES = 1 with the HB cells, setup has +58.9 ps at SS. The worst path is
``m_axi_wready`` into ``m_axi_wlast``, which took three HB4xp67 (268 ps at
SS) to meet hold at FF, because its register sits on a south-band leaf
47 ps behind core_clk's mean arrival. Before the HB cells the worst setup
was +155.5 ps on the same path. The round loop keeps about +530 ps.

- The core_clk tree reports 290 ps of setup skew: the lane and key clock
  gates sit at 130 ps while the latest ungated flops see 385 ps. The gated
  state registers come out about 40 ps before the mean, the south-band AXI
  registers about 45 ps after it.
- Our own timing of the saved database, with the constraints read afresh,
  shows up to -10 ps of hold left on ``stg_wr_data`` and ``hash_key``
  inputs. The route stage's repair will see them again.

At LANES = 1 the block has 50,463 standard cells after the tree (53,832 with
taps and end caps), 5.8% of them SLVT.

Congestion
----------

The global route after the tree still stops on GRT-0116, with 2,602
overflow, all of it below y = 25 um in and beside the read-staging channel:

====================  ========  =====================
region                overflow  mostly
====================  ========  =====================
staging channel       1,141     vertical (M3, M5, M7)
over staging[0]       758       horizontal (M6)
over staging[1]       703       horizontal (M6)
elsewhere             0
====================  ========  =====================

About 150 of the 512 ``m_axi_rdata`` pins land under each staging macro.
Over a macro only M6 runs horizontally for signals, so those bits turn into
the channel on M6, and the global router turns them low, where the macro's
own pins and the R register's wiring are. The write-back channel, whose
bus leaves by the same pattern, has none. Still to try: a partial
placement blockage over the staging channel, so that the loader's read side
moves above the macros, and a lower M6 derating over the macros in the
global route (0.25 now, on every layer).
