Global route
============

Every global route after the tree had stopped on GRT-0116. With the read
side of the node loader moved out of the south band and lower layer
adjustments on M4 to M7, the global route of LANES = 1 passes with no
overflow, and setup and hold are met at that stage. Timing below comes from
the flow's report after its repair at global route (SS for setup, FF for
hold, global-route parasitics).

Where the overflow came from
----------------------------

The last failing run (cts3) overflowed in a small box, x = 26.8 to 64.4 um
and y below 24.5 um. That box is the read-staging channel, 8 um of each
staging macro beside it, and the height of the macros' ``rd_out`` pins
(2.2 to 14.5 um) and of the first ``wd_in`` pins::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              635115        204805           32.25%             4 /  0 / 162
    M3              857511        321218           37.46%             0 /  5 / 442
    M4              659840        186515           28.27%             4 /  0 / 304
    M5              712600        140903           19.77%             0 /  4 / 441
    M6              529854         68164           12.86%             6 /  0 / 929
    M7              380181         16491            4.34%             0 /  3 / 324
    Total          3775101        938096           24.85%            14 / 12 / 2602

We counted the nets that the congestion report names in each overflowing
cell. The write-back SRAMs' read data is named 4,051 times, the R data
(``m_axi_rdata``) 2,302 times and the staging SRAMs' read data 1,627 times.
The rest are hold buffers, the R register's own nets and the multiplexer's
select lines.

The write-back read bus should not be in that box at all. The loader
selects its message line from either SRAM pair (``wb_rd_data`` or
``stg_rd_data``) in one AO221 a bit, and the placer puts that multiplexer
next to the staging macros' pins. In place4, 369 of the 512 multiplexers
sat in the staging channel and 142 in the gap between the staging and
write-back pairs, all below the macros' top edge. Each write-back bit thus
ran from its pin in the write-back channel about 100 um west, on M6 over
``g_write_back[0]`` and ``g_staging[1]`` (the macros block M1 to M4), and
dropped into the staging channel at the pin rows, where the R data turning
in from under the macros and the staging read bus already run. The
write-back channel, whose R-side counterpart has no second bus to take in,
had no overflow.

Changes
-------

- ``flow/read_side.tcl``, sourced after global placement ahead of scan
  stitching, finds the cells from each staging ``rd_out`` bit forward to
  the loader's message flop (the multiplexer, an inverter, the load-enable
  gate and the flop, 2,051 cells in all). Those below the first row above
  the staging pair are moved there, their heights halved into a band from
  51 um up and their x kept, and legalization spreads them. Both read buses
  then leave their channels northward and meet above the macros, where M2
  to M7 are all free.
- ``flow/global_route_pre.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) keeps the
  platform's 0.25 on M2 and M3, and sets 0.20 on M4, 0.15 on M5 and 0.10 on
  M6 and M7. Over the SRAMs only M5 to M7 carry signals. The placer does not
  see these values, because they are set only at global route.

In the placed database of route1, 1,376 of the 2,051 cells were moved. The
lowest multiplexer now stands at y = 48.1 um, the highest at 61.3 um, and
the staging channel keeps the R register, its input buffers and the port
hold buffers (593 of 4,109 after the tree). Legalization moved no cell
further than 17.5 um. ``scripts/check_floorplan.py`` passes on that
database, with 0 failures.

Results
-------

===========================  ==============  ==============
                             cts3            route1
===========================  ==============  ==============
RTL                          before place4   as place4
overflow                     2,602           0
extra router iterations      30, failed      3
wirelength (um)              657,447         575,257
global route step            12 min 08 s     5 min 07 s
setup after the tree (ps)    +58.9           +173.8
hold after the tree (ps)     -10.1           -8.6
hold buffers, tree           4,041           4,109
setup at global route (ps)                   +144.0
hold at global route (ps)                    +10.0
hold buffers, global route                   196
===========================  ==============  ==============

Setup after the tree for cts3 is the figure of the first clock trees, from
the flow's repair. The other figures after the tree are our own timing of
the saved database with the constraints read afresh and placement
parasitics.

The derated capacity of M6 rose from 529,854 to 686,296 and that of M7 from
380,181 to 469,867. Peak use is 30% on M3 and 15% on M6. The worst setup
path is still the job controller's ``rd_req_addr[35]``, and the worst hold
is the R register (``stg_wr_data``) at the repair margin. The stages took
5 min 17 s (placement), 4 min 4 s (tree) and 5 min 7 s (global route,
2 min of it pin access).

The hold misses after the tree are on ``stg_wr_data[511]`` and its
neighbours, the same R-register inputs as in cts3, and the route stage's
repair mends them.

Detailed route
--------------

Detailed routing of route1 started at once from the passing global route
and had not finished when this record was written, so there is no DRC count
yet. The violations fell with each iteration, and most of them are on the
pin layers M2 and M3:

=========  ==========  =========  ============
iteration  violations  on M6, V6  elapsed
=========  ==========  =========  ============
0th        20,299      68         8 min 57 s
1st        4,112       8          11 min 12 s
2nd        3,588       16         6 min 21 s
3rd        539         1          6 min 40 s
=========  ==========  =========  ============

The router was stopped in its 4th iteration, at 40% of it with 506
violations, when the session that ran it ended. It was run again from
route1's saved global route on 14 threads (``do-5_2_route``). The first four
iterations gave the same counts, then 292, 195, 99, 84 and 31, and it ended
with 2 violations after 43 min (peak 25.4 GB)::

    [INFO DRT-0199]   Number of violations = 2.
    Total wire length = 484644 um.
    Total number of vias = 561619.

The 2 remaining violations were not read yet, and fill, GDS and sign-off
have not run on this database.

Pin access took 2 min 16 s before them. The router peaked at 23.6 GB.

What is not known
-----------------

- Both changes went into one run, so we do not know whether the moved read
  side alone would have routed at the platform's adjustments. The first
  routing pass still had some overflow, which three extra iterations
  cleared.
- The lower adjustments on M6 and M7 take back margin that detailed routing
  may need. So far M6 and V6 hold few of the detailed router's violations,
  but the final count is still to come.
- The move works on the database after global placement. The placer does
  not know about it, so the hash cells around the new band were pushed
  aside by legalization, up to 17.5 um.
- cts3 ran on the RTL before place4, so the before column is not the same
  netlist.
