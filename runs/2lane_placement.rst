Two-lane placement
==================

The derivative ``loddon_itr_2lane`` (LANES = 2) was placed twice on its
outline of 212.576 x 177.120 um, with scan flops, clock gates, 5% OCV and
the uncertainties in, and each placement was taken through the clock tree
and the flow's global route. Both runs repeat at eight threads. Slack is
at SS, from placement parasitics with ideal clocks before the tree and from
the global router's parasitics after it (our timing of the saved database
with flow/flow.sdc read afresh).

=================================== ================= =================
figure                              trA (no regions)  trB (lane regions)
=================================== ================= =================
worst setup slack, placed           +185.2 ps         +163.9 ps
round loop, lane 0 / lane 1, placed +557.6 / +533.8   +527.9 / +563.5
utilization placed                  47.2%             47.2%
hold buffers after the tree         4,204             4,776
placed cells after the tree         67,484            68,755
global-route overflow               0 (3 extra        0 (12 extra
                                    iterations)       iterations)
global-route wirelength             826,480 um        852,511 um
worst setup slack, global route     +13.1 ps          +68.4 ps
=================================== ================= =================

trA
---

Left to itself (commit 4141bd3's flow, no placement region), the placer
stacked the two lanes over the west half of the core, lane 0 above the
loader and lane 1 above lane 0 (runs/placement_2lane_stacked.png). Each lane
was compact, about 120 x 50 um, and both touched the key entry at the west
edge. The 584-bit message reached lane 1 across lane 0, the case that the
review of the floorplan raised (doc/design_review.rst, D2). At global route
the middle of lane 0 ran at 85 to 100% of its tracks, the band that the
message crosses (runs/congestion_2lane_stacked_grt.png), and the worst
setup path had 13.1 ps left::

    Startpoint: m_axi_wready (input port clocked by core_clk)
    Endpoint: u_core.u_axi.zero_left_q[1]$_SDFFE_PP0P_
                          422.1  422.1   clock network delay (propagated)
                          590.0 1012.1 v input external delay
         1    5.6   90.9  118.7 1142.1 v hold7564/Y (HB4xp67_ASAP7_75t_L)
         2    1.7   40.2   87.6 1274.2 v hold7565/Y (HB4xp67_ASAP7_75t_L)
         1    0.8   28.9   64.5 1489.8 ^ hold8086/Y (HB4xp67_ASAP7_75t_L)
                          387.6 1563.6   clock network delay (propagated)
                                  13.1   slack (MET)

Three of the kit's hold buffers (271 ps at SS) stand on this input path,
which the input branch captures 34.5 ps ahead of the mean.

trB
---

flow/lane_regions.tcl gives each lane a region of 70 x 90 um, side by
side from x = 20 and x = 92 um, y = 72 to 162 um, with a 20 um strip at the
west edge for the key entry and fence tracker and the assembler's column
east of lane 1. A lane's registers and clock gates are found by name, and
every combinational cell whose registers are all that lane's joins it:
16,834 and 16,830 cells, 2,676 um2 each, 42% of the region. The global
placer keeps a region's group inside it. Detailed placement keeps every
other cell out of a region, and with the regions in place it failed on 131
repair buffers and shared cells in the lanes' middles (DPL-0036), so
flow/global_place_post.tcl removes the regions once global placement is
done.

The lanes now stand side by side above the loader
(runs/placement_2lane.png), and the message runs north from the loader to
each lane. At global route the lanes run at 50 to 75%, and the busiest
place outside the macros is the column at x = 99 um between the lanes'
lower corners, where the message register meets both lanes
(runs/congestion_2lane_grt.png). The worst placed path is the job
controller's claim limit, 14 levels from the AXI master's read error::

    Startpoint: u_core.u_axi.rd_error$_SDFF_PN0_
    Endpoint: u_core.u_job_ctrl.u_claims.claim_limit[39]$_SDFFE_PN0P_
         5    4.8   61.5  143.3  425.2 v _098184_/Y (OR5x1_ASAP7_75t_L)
         ...
                                 948.6   data arrival time
                                1112.5   data required time
                                 163.9   slack (MET)

At global route the worst path is again the W channel's wready into
m_axi_wlast, with one hold buffer::

    Startpoint: m_axi_wready (input port clocked by core_clk)
    Endpoint: u_core.u_axi.m_axi_wlast$_SDFFE_PN0P_
                          464.0  464.0   clock network delay (propagated)
                          590.0 1054.0 ^ input external delay
         1    9.8  188.5  139.9 1203.6 ^ hold10398/Y (HB4xp67_ASAP7_75t_L)
                          418.9 1594.9   clock network delay (propagated)
                                  68.4   slack (MET)

trB has 572 more hold buffers than trA after the tree: 222 more behind the
input ports and 247 more into the SRAMs. Its input branch led the mean by
56.8 ps at SS and 26.7 ps at FF when taken to the entry buffer, and one
delay buffer set it at 34.3 and 13.8 ps, near the lower end of the 20 +- 8
ps band at FF. We keep trB: it is the plan's arrangement, its lanes are
compact and apart, and it leaves 55 ps more setup slack at global route.

Not done
--------

- The lanes' regions and the band between the loader and the lanes were
  set once from the review's figures, not tuned.
- The input branch's delay step (a BUFx4, about 14 ps at FF) is coarse at
  two lanes; a smaller step was not tried.
