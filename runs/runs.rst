Runs
====

Slack in ps, setup at SS and hold at FF, from placement parasitics with
ideal clocks before the tree and propagated clocks after it, and from the
global router's parasitics at global route. Overflow is the global router's
total. Area is cells and macros in um2. Rows marked "sign-off" are the
``signoff`` command's own figures on extracted parasitics: setup at SS,
hold the worst of all corners, DRC the deck's count on the GDS plus the
router's own violations that the routing check reports.

======  =====  ==========  ======  ===  ======  ========  ===  ======  ======================================
run     LANES  stage       WNS     TNS  hold    overflow  DRC  area    decided
======  =====  ==========  ======  ===  ======  ========  ===  ======  ======================================
synth   2      synthesis                                       16,174  cell counts for LANES 1 to 3
place1  2      placed      +69.6   0                           17,236  M7 tracks set from the command line
place2  2      placed      +168.6  0            738            17,150  chains by domain, one lockup latch
cts1    2      tree        +136.6  0    +7.0    7,832          18,446  staging channel full of hold buffers
place3  1      placed      +206.1  0                           14,515  die sized for the south band
cts2    1      tree        +155.5  0    -7.1    3,162          15,350  SRAM clocks three levels up
cts3    1      tree        +58.9   0    -10.1   2,602          15,275  HB hold buffers allowed
place4  1      placed      +224.6  0                           14,516  clean rebuild, ``make place`` 7.5 min
route1  1      global      +144.0  0    +10.0   0              15,297  loader read side above the SRAMs
route1  1      detailed                                   2    15,297  route converges; 2 violations left
route1  1      sign-off    +163.5  0    -4.6              2    15,297  7 groups miss (route1_signoff.rst)
ctstr.  1      tree                                                    SRAM buffers: 0 port registers over
r1eco   1      ECO                                                     re-route of all nets; stopped
rebld   1      global              0            0                      hold margin 15 ps: 6,139 hold buffers
rebld   1      detailed                                   0            17 passes, stalled 3, 78.5 min
rebld   1      sign-off    +193.7  0    +2.3              0    15,412  ECO: clock loads LVT (make_signoff)
rerun   1      detailed                                                hold margin 10 ps; stopped
reord.  1      tree                                                    chains by leaf: 3,946 hold buffers
portA   1      tree                                                    port allowance 20 ps: 4,761 buffers
mrg10   1      tree                                                    10 ps margin: 2,979; margin kept
mouthB  1      placed                                                  mouth blockages: rows cut, DPL fails
r1b5e   1      global              0            0                      same databases as portA
r1b5e   1      detailed                                   0            13 passes, 8 for two, 91.9 min
r1b5e   1      sign-off    +99.9   0    +8.9              0    15,272  slew: 36 pins of one net over
padE    1      detailed                                   0            mouths padded: 12 passes, tail 12 min
padE    1      sign-off                                                electrical clean; padding adopted
clos.   1      detailed                                   0            12 passes, 8 for three, 53.0 min
clos.   1      sign-off    +90.4   0    +10.2             0    15,274  SIGNOFF PASS (release_1_0.rst)
rel10   1      detailed                                   0            same databases as clos.
rel10   1      sign-off    +90.4   0    +10.2             0    15,274  release 1.0: release bars pass
ongrd   1      global              0            0                      supply stacks on the M3 and M4 tracks
ongrd   1      detailed                                   0            12 passes, 23 for two, 49.0 min
ongrd   1      sign-off    +92.9   0    +7.0              0    15,274  SIGNOFF PASS, release bars pass
dens.   1      global              0            0                      target density 0.50, read side at height
dens.   1      detailed                                   0            7 passes, falling each, 31.4 min
dens.   1      sign-off    +119.8  0    +7.9              0    15,289  all pass but the stale record
final   1      detailed                                   0            same databases as dens.
final   1      sign-off    +119.8  0    +7.9              0    15,289  SIGNOFF PASS, record included
entry   1      tree                                                    entry buffer alone: 4,670 hold buffers
mirror  1      tree                                                    and held tree mirrored: 4,610
brA     1      tree                                                    branch from the ports' centroid: 4,701
brB     1      tree                                                    branch among the gates: 4,717
brC     1      tree                                                    key gate, staging SRAMs: 3,925
brD     1      tree                                                    staging SRAMs 2 levels up: 4,113
brC     1      global              0            0                      89 more hold buffers (407 in dens.)
brC     1      detailed                                   0            7 passes, 26.0 min
brC     1      sign-off    +113.3  0    +2.8              0    15,212  crossings: clocks not yet related
rel101  1      detailed                                   0            same databases as brC; 29.5 min
rel101  1      sign-off    +113.3  0    +2.8              0    15,212  release 1.0.1: SIGNOFF PASS
syn2l   2      synthesis                                       16,355  outline 212.576 x 177.120 um, n = 1107
trA     2      placed      +185.2  0                           17,168  no regions: lanes stacked west
trA     2      tree                                            17,955  4,204 hold buffers, both held trees
trA     2      global      +13.1   0            0              17,955  message across lane 0: 85-100%
trB     2      placed      +163.9  0                           17,206  lane regions, side by side
trB     2      global      +68.4   0            0              18,078  lanes apart; kept (2lane_placement)
pass1   2      detailed                                   0            7 passes, 38.8 min, 29.2 GB
pass1   2      sign-off    +102.3  0    +0.7              0    18,101  key_q into lane 0; slew at FF; bench
trC     2      tree                                                    key register clock to the midpoint
pass2   2      detailed                                                killed at 20 min (out of memory)
pass2   2      detailed                                   0            resumed: 8 passes, 44.6 min, 30.1 GB
pass2   2      sign-off    +84.9   0    +5.0              0    18,114  key_q into lane 0 now +5.9 ps
rebH    1      sign-off    +113.3  0    +2.8              0    15,212  base rebuilt: same SHA-1 as rel101
tA      2      tree        +37.6   0    +14.1                  18,084  fence region, delay trim: 4,895 hold
tA      2      global      +95.6   0    +15.1   0              18,130  insertion -110 ps at SS; adopted
close2  2      detailed                                   0            7 passes, 44.6 min, 28.5 GB
close2  2      sign-off    +93.2   0    +5.4              0    18,130  closing run: lock and one clock pin
tB      2      global      +95.6   0    +15.0   0                      key_valid_q off the trunk: 5,247 hold
base21  1      sign-off    +113.3  0    +2.8              0    15,212  base rebuilt: same SHA-1 as rel101
base22  1      sign-off    +113.3  0    +2.8              0    15,212  base rebuilt: same SHA-1 as rel101
t22     2      tree        +37.6   0    +14.1                          trunk move, fine cfg_clk step: 4,962 hold
t22     2      global      +96.0   0    +15.0   0                      key_valid_q 17.8 ps early; adopted
close3  2      detailed                                   0            8 passes, 38.3 min, 28.4 GB
close3  2      sign-off    +103.3  0    +6.8              0    18,139  only lock and two stale pending rows
t23     1      sign-off    +98.6   0    +0.6              0    15,188  mended RTL: key_valid_q on a trunk
rel2b   1      detailed                                   0            8 passes, 31 min running, 24.3 GB
rel2b   1      sign-off    +78.3   0    +4.0              0    15,181  SIGNOFF PASS, release 1.0.2
rel2l   2      detailed                                   0            8 passes, 35.7 min, 29.3 GB
rel2l   2      sign-off    +73.1   0    +6.0              0    18,100  SIGNOFF PASS, derivative closing run
======  =====  ==========  ======  ===  ======  ========  ===  ======  ======================================

- place2's overflow comes from a global route before the tree, with the
  clock nets unbuffered. The others come from the ORFS global route after
  the tree, which stopped on GRT-0116 each time until route1.
- Hold after the tree is our own timing of the saved database with the
  constraints read afresh. The flow's repair ended at +10 ps (its margin)
  before legalization moved cells.
- ``rebld`` is the ``make signoff`` rebuild from a clean checkout
  (make_signoff.rst); ``rerun`` was the same rebuild with a 10 ps hold
  margin, stopped once ``rebld`` had routed clean.
- ``r1b5e`` is the ``make signoff`` run of 1b5e214 and ``reord.``,
  ``portA``, ``mrg10``, ``mouthB`` and ``padE`` its trials from rebld's or
  its own placed database (make_signoff_1b5e214.rst).
- ``clos.`` is the ``make signoff`` run of 523966a and ``rel10`` that of
  7f9aa5e, the release commit; their stage databases and netlists have
  the same SHA-1, and their SPEF differs only in its date line
  (release_1_0.rst).
- ``ongrd`` is the ``make signoff`` run of df84d62, which puts the supply
  stacks' M3 and M4 pads on the routing tracks (make_signoff_df84d62.rst).
- ``dens.`` is the ``make signoff`` run of 19b2f78: placement target
  density 0.50, the read side moved at its placed height and the scan
  trace through every buffer branch (make_signoff_19b2f78.rst). Its record
  group failed against the record of the release run; the record run on
  its results renewed it. Until release 1.0.1 the excerpts in runs/ were
  of its databases and hand-off views.
- ``final`` is the ``make signoff`` run of 7910b68, which adds the renewed
  record to dens.'s build inputs; its stage databases have the same SHA-1
  as dens.'s (make_signoff_7910b68.rst).
- ``entry`` to ``brD`` are trials of the clock tree for release 1.0.1,
  each from the placed database of the make signoff run of de270d2 (the
  same as dens.'s), judged by the hold buffers that the tree stage's
  repair inserted (4,487 in dens.) and their groups
  (``scripts/hold_groups.py``): ``entry`` adds only the core_clk entry
  buffer and the cfg_clk clock of its own, ``mirror`` also mirrors the
  held tree, and the ``br`` runs add the input port branch: from the
  registers' centroid (the gates' small tree stretched over the die and
  the gated trees came 45 ps late), among the gates (input port buffers
  fell from 1,993 to 1,083, but the copies behind them into the staging
  SRAMs and the key register rose to 1,082 and 462), with the key gate and
  the staging SRAMs on the branch (adopted), and with those SRAMs hung two
  levels up instead of at the branch's top (798 buffers into the SRAMs
  against 603). ``brC`` then ran on to sign-off as ``make signoff`` in its
  workspace, with the configuration of the time, which did not yet declare
  the two clocks related: with cfg_clk no longer a generated clock the
  crossing search took 1,921 paths between them as asynchronous, and
  passed once ``related_clocks`` named them (``--only crossings`` on the
  same results). All other groups passed.
- ``rel101`` is the ``make signoff`` run of 7ccaa52, release 1.0.1
  (release_1_0_1.rst); its stage databases from the tree on have the same
  SHA-1 as brC's. ``timing_paths.txt``, ``congestion.png`` and
  ``mouth_density.txt`` are excerpts of its databases (``make excerpts``
  on its results in the checkout), and ``views_manifest.txt``,
  ``reserved_tracks.txt`` and ``round_loop.txt`` of its hand-off views.
- Records: first synthesis, first placements, first clock trees, global
  route, route1's sign-off run, the make signoff runs of 0d22e35,
  1b5e214, 523966a and 7f9aa5e (release 1.0), df84d62, 19b2f78, 7910b68
  and 7ccaa52 (release 1.0.1). The layout picture ``layout.png`` (made by
  ``scripts/layout_png.py``) is the rel101 run's final database, and
  ``placement.png`` is place4: flops coloured by unit, other cells grey,
  SRAMs dark, pins red.
- ``rebH`` is the make signoff run of a9fd7d7, the base rebuilt after the
  two-lane changes (make_signoff_a9fd7d7.rst).
- ``trA``, ``trB`` and ``trC`` are the two-lane derivative's trials, and
  ``pass1`` and ``pass2`` its first full passes (2lane_placement.rst,
  2lane_first_pass.rst). Their sign-off areas are cells and macros at
  the final database. ``placement_2lane.png`` and
  ``placement_2lane_stacked.png`` are the placements of trB and trA, and
  ``congestion_2lane_grt.png`` and ``congestion_2lane_stacked_grt.png``
  their global-route congestion.
- ``tA`` is the trial of the derivative's closure, from synthesis to
  global route with the fence region, the trim of the tree's delay padding
  and the 30% slew margin (2lane_closure.rst).
- ``close2`` is the derivative's closing run, ``make signoff-2lane`` of
  3cc9ad9 (2lane_closing_run.rst); ``layout_2lane.png``,
  ``congestion_2lane.png`` and ``timing_paths_2lane.txt`` are now its
  excerpts. ``tB`` tried the move of registers off the tree's trunk nets
  on the same placement, through global route. ``base21`` is the base's rebuild
  from the same commit (make_signoff_3cc9ad9.rst).
- ``t22`` is the trial of the move of trunk registers (TRUNK_REGISTERS)
  with cfg_clk's finer last step (CFG_CLK_FINE_BALANCE), from synthesis
  of 4eeec94's flow to global route (2lane_closing_run2.rst). Its
  placement, tree and global route equal close3's.
- ``close3`` is ``make signoff-2lane`` of 4eeec94 and ``close4``, the
  derivative's closing run, that of 8924e92, which only removes close3's
  two stale pending rows (2lane_closing_run2.rst). ``layout_2lane.png``,
  ``congestion_2lane.png`` and ``timing_paths_2lane.txt`` are now close3's
  excerpts. ``base22`` is the base's rebuild of 4eeec94
  (make_signoff_4eeec94.rst).
- ``t23`` is the base's trial of the mended RTL (5661d86), ``make signoff``
  without the record, and ``rel2b`` and ``rel2l`` are the closing runs of
  the mend, ``make signoff`` of 5290e95 and ``make signoff-2lane`` of
  3d7e03f (rtl_mend_runs.rst). ``layout.png`` and ``layout_2lane.png`` are
  now their final layouts, and ``timing_paths.txt``,
  ``timing_paths_2lane.txt``, ``congestion.png`` and
  ``congestion_2lane.png`` their excerpts.
