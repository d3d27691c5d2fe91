Worst paths of place3
=====================

Run place3 (LANES = 1, ``make place``), slow corner, placement parasitics,
ideal clocks, from the flow's ``3_detailed_place.rpt``. No path fails.

::

    worst slack max 224.58
    core_clk period_min = 951.42 fmax = 1051.06
    cfg_clk period_min = 1789.93 fmax = 558.68

The worst core_clk path is the job controller's 40-bit read address
increment, 14 levels from the walk state::

    Startpoint: u_core.u_job_ctrl.state_q[1]$_SDFFE_PN0P_
    Endpoint: u_core.u_job_ctrl.rd_req_addr[35]$_SDFFE_PN0P_
        104.94  104.94 v u_core.u_job_ctrl.state_q[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
        ...
         22.87  887.91 ^ _70159_/Y (AND2x2_ASAP7_75t_L)
                887.93   data arrival time
               1141.00   clock core_clk (rise edge) less 35 ps uncertainty
                -28.49   library setup time
                224.58   slack (MET)

The worst cfg_clk path is a scan lockup latch into a configuration register,
which carries the 20 ps port skew on top of the 35 ps uncertainty::

    Startpoint: scan_lockup_14_0 (negative level-sensitive latch clocked by core_clk)
    Endpoint: u_regs.level_base_q[7][26]$_SDFFCE_PN0P_ (SI)
               -55.00 2297.00   inter-clock uncertainty
               338.68   slack (MET)

The round loop of the lane has +509 ps (``scripts/round_loop_slack.tcl`` on
the same database with estimated parasitics), so the Keccak round is not the
limit at placement. Wire delay after routing and the clock tree's skew are
not in these figures.
