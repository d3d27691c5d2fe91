Loddon-ITR plan review
======================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Every fault
below was shown with a failing case and fixed in the plan, and the
specification carries the fix. A second review of the plan found six more
cases, which are listed after the first. The Murphi models of the fence then
found five more, listed last.

The review also found these sound: the KMAC128 message fits one 168-byte
block, the held state followed by one permutation per node gives KMAC128, the
latency table is exactly 30 cycles, single-port SRAM traffic stays near 0.2
accesses per cycle, the level-buffer addressing is consistent, and the round
loop, SRAM paths, port budgets and 2% drop close on paper.

The fence models have run, and their results are given in Fence protocol
models. The testbench runs named below pass in sign-off's bench on the RTL and
on the synthesized netlist, at LANES = 1. A check marked not yet tested has
not run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A query accepted one cycle before a claim became visible was answered
       OLD two cycles later, and with the guard counted from the claim the
       group's read could issue before that access's write completed. Issue
       order between two AXI masters gives no order.
     - serious
     - The guard counts from the first answer that reflects the claim, and
       the inline engine must complete an access answered OLD, write response
       included, within FENCE_GUARD cycles of the answer. M2 widens this to
       NEW answers.
     - Cycle model, pipeline fault 1 (run). Testbench fence run: group 0 is
       queried in every cycle, so the last query before the claim is answered
       OLD or NEW and the next one WAIT, and a read issued within FENCE_GUARD
       of such an answer fails (guards 1, 5, 20 and 40).
   * - R2
     - The region answered NEW at completion, before software had installed
       the new root in the inline engine, so every access in that window
       failed verification.
     - serious
     - The region stays at WAIT after completion until CTRL.RELEASE.
     - Message model, fault 2 (run). Testbench fence run: queries on the
       region between DONE and RELEASE must answer WAIT, and NEW after it.
   * - R3
     - A restart after an abort, an error or a core reset answered OLD for
       unclaimed leaves whose ancestors had already been rewritten under the
       new key.
     - serious
     - OLD only while MODE.OLD_TREE is set, and restarts run with it clear,
       which M3 enforces in hardware. The region and the job state that the
       fence needs are kept in the configuration domain.
     - Cycle model, pipeline fault 4 (run). Testbench fence run: ABORT, a
       read error, a write error and a core reset of OLD_TREE jobs, each
       followed by a restart. Errors run: restart after errors.
   * - R4
     - A core reset alone cut an AXI burst. The fabric still held the rest of
       it, and the next job's first transfers were misaligned.
     - serious
     - The fabric's AXI4 port is reset with core_rst_n, as the integration
       notes require. The testbench's memory model drops outstanding
       transfers on that reset.
     - Message model, fault 3 (run). Testbench resets run: a core reset with
       a read burst partly delivered and a write outstanding, then a full job
       whose root and writes match the model.
   * - R5
     - A toggle pair was left unequal after a reset of the sending domain, so
       the end of the reset read as DONE or START. A zeroing START from reset
       values writes zeros at address 0.
     - serious
     - While the sending domain is in reset the receiver copies its toggle.
       S5 widens this to either domain.
     - Testbench resets run: each domain alone, and both, at the minimum
       length after one and after two rounds of commands and events.
       Crossing run: the reset falls in each core cycle from 7 before a
       KEY_LOAD or START write to 12 after it. It also falls in each cycle
       from 12 before to 1 after the irq rise of a KEY_VALID, DONE, ERROR or
       CMD_ERROR event, and around the first NODE_COUNT change of a job,
       after one and after two events of the kind. No IRQ_STATUS bit comes
       from a reset, STATUS keeps the core's levels through a cfg reset, and
       a key load and a job then complete. A CMD_ERROR follows its write by
       5 cycles, so its sweep starts after the write. Both runs pass from
       three random starts and from all ones (``tb/run_reset_starts.sh``).
   * - R6
     - Key material stayed in idle lanes after KEY_CLEAR or a core reset. The
       permutation is invertible, so a lane state shifted out gives the held
       state.
     - serious
     - Lanes load zeros after their last node. KEY_CLEAR and a core reset
       clear every lane and held copy with the gates open, and scan_mode
       rises only after a core reset.
     - Key check on the final netlist (``make check-keys``). A running job
       is cut by KEY_CLEAR, and in a second case by a core reset of minimum
       length, and all 16 chains are then unloaded. The 1,600 lane-state,
       1,600 held-copy and 512 key-register flops all read 0, and a reference
       unload without either reads the held state bit for bit. With the clear
       tied off the KEY_CLEAR case fails (``make check-bad-keys``). The hash
       unit's unit bench, outside CI, checks the same in RTL. Lane state is
       not seen at the ports, so the testbench checks only that a core reset
       in each cycle around the end of a key load leaves KEY_VALID clear and
       that the next key load completes (crossing run).
   * - R7
     - START accepted a region or a level array that passed 2^40 or overlapped
       another. The address wrapped and a zeroing job cleared low memory.
     - minor
     - START ends in ERROR with RANGE on such ranges.
     - Testbench limits run: a job of height 8 whose region ends at 2^40
       reads 12 leaf groups and is aborted, a level array that ends at 2^40
       completes, and ranges past 2^40 or overlapping end in RANGE. A whole
       job of height 8 is not yet tested.
   * - R8
     - Choosing LANES by the cell count nearest 50,000, from estimates that
       left out hold and tree buffers, picked three lanes, which did not fit
       the outline.
     - serious
     - Estimates corrected to about 52,000 cells at two lanes and 65,000 at
       three. LANES and the outline are set from the trial synthesis and
       placement.
     - First synthesis: 46,498, 63,566 and 80,658 cells at one, two and
       three lanes. After the tree and hold repair, 74,662 at two lanes
       (cts1) and 50,463 at one lane (cts3). LANES is set to 1, nearest
       50,000, and the outline is sized for it.
   * - R9
     - The throughput figure failed at three lanes when the window was not a
       multiple of LANES or the printout was rounded, and a hard-coded lane
       count let a dead lane pass.
     - minor
     - The figure is taken over a whole multiple of LANES nodes, and the lane
       count is read from the ID register.
     - Testbench workload run, in every CI run: 12,908 cycles for 512 nodes
       at one lane, 25.2 lane cycles per node, with the lane count read from
       the ID register. The window at two and three lanes is not yet tested.
   * - R10
     - One held state shared by all lanes sent 1,600 nets across the lane
       boundary and needed a band 36 um high.
     - serious
     - Each lane keeps its own held copy, and only the 584-bit message
       crosses, in a band of about 13 um.
     - First placements, Congestion, and the layout picture of place3. At
       one lane no held state crosses a lane boundary. The make signoff runs
       of 0d22e35, 1b5e214, 7f9aa5e (release 1.0), df84d62, 19b2f78,
       7910b68 and 7ccaa52 (release 1.0.1) route globally with no overflow
       and in detail with no violation (Runs).
   * - R11
     - South channels of 30 um did not fit, and pins at two-track spacing need
       about 50 um of edge per 512-bit bus.
     - serious
     - Channels of 22 to 24 um, with each bus's pins spread over about 50 um
       centred on its channel and turning in above the macros' bottom 13 um.
     - First placements and First clock trees, Congestion. The channels are
       22.05 um. The make signoff runs route globally with no overflow. In
       the run of 1b5e214 the router's last eight violations stayed two
       passes in the first rows above the read-staging channel, whose mouth
       placement packs to about 100%, and one net across the middle
       channel's mouth missed the slew limit after routing. The flow now
       pads the cells above each mouth: the make signoff run of 7f9aa5e
       (release 1.0) meets every slew limit and routes in 12 passes, the
       passes after the third taking about 14 minutes instead of 45. Its
       router still stood at 8 violations for three short passes, four of
       them M3 spacing beside supply stacks whose pads lay off the M3
       tracks. The make signoff run of df84d62 puts those pads on the
       tracks; its router stood at 23 for two passes and finished in 12.
       Its last violations lay above the left channel and the middle gap,
       where the cell area after global placement was 67% and 56% against
       29% for the core (``scripts/mouth_density.tcl``): the loader's
       message register and the hash lane's registers, packed up to the
       placer's target density of 0.60, and in the middle band part of the
       loader's read side, which the flow lifted there at half its placed
       height. The make signoff run of 19b2f78 places at a target of 0.50
       and lifts the read side at its placed height: 58% and 42% in the two
       bands, and the router's count falls on every pass (seven passes,
       31.4 minutes). The make signoff run of 7ccaa52 (release 1.0.1) has
       the same placement, and its router's count falls on every pass too
       (seven passes, 29.5 minutes).
   * - R12
     - With the two clock trees built apart, the configuration copied at
       START failed hold by about 130 ps on some 400 bits.
     - serious
     - The cfg_clk tree is delayed until its mean arrival is less than 7 ps
       ahead of core_clk's at FF, and within 30 ps of it at SS and FF.
     - ``scripts/clock_report.tcl`` (``make checks``) on the routed
       database of the make signoff run of 7ccaa52 (release 1.0.1):
       cfg_clk's mean arrival is 4.7 ps after core_clk's at SS and 4.4 ps
       before it at FF, in both modes. Sign-off's hold is met on every path
       at every corner, at least +2.8 ps at FF (a path within core_clk);
       the crossing paths keep +6.9 ps at FF (``make excerpts``), against
       +7.9 ps in the make signoff run of 19b2f78 and +10.2 ps in the
       release run of 7f9aa5e.
   * - R13
     - On a mirrored copy the reserved M7 tracks missed the top level's when
       the die width was not aligned.
     - minor
     - The die width is 0.192 n + 0.032 um and the placement x a multiple of
       0.192 um.
     - ``scripts/reserved_tracks.py`` (``make checks``) on the routed
       database and on the LEF abstract of the make signoff run of
       7ccaa52 (release 1.0.1), with a die 0.192 x 1030 + 0.032 um wide: 0
       of 4,767 M7 shapes in the layout and 0 of 4,767 in the abstract on or
       beside a reserved track (5,493 and 5,493 in the release run of
       7f9aa5e).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A long write stall filled the write-back buffer. The assembler could
       not store parent lines, and leaf digests already in flight landed in
       level-buffer slots that had not been read.
     - serious
     - A leaf group is read only when write-back entries are reserved for
       every parent line that it completes.
     - Testbench stall run: AW and W held low for 26,000 cycles from the
       START of a height-4 job. Write-back entries in use, counted at the
       ports from the groups read and the parent lines sent, peak at 64 of
       64 after 57 leaf groups (NODE_COUNT 520), and the walk then stands
       still for 12,720 cycles until the writes resume. Root and writes match
       the model, with an RTL assertion on write-back entry reuse. A parent
       line whose child holds the digest of the node 64 places later is
       reported as level-buffer slot reuse, a check shown to fail with
       ``+fault=slot_reuse``. An RTL assertion in the assembler fails when a
       level-buffer slot is written again before its parent line is sent;
       it passes in every bench run and fires when its bookkeeping is never
       freed (``tb/run_reset_starts.sh``). No design fault was found that
       reaches it before the job controller's checks. Height 8 is not yet
       tested.
   * - S2
     - Skew between the core_clk and cfg_clk ports was not budgeted, and it
       adds directly to the arrival difference on every crossing path.
     - serious
     - A maximum port skew of 20 ps, added as inter-clock uncertainty. The
       top level must check it at SS and FF, as the integration notes state.
     - Sign-off timing on the routed databases of the make signoff runs,
       with the inter-clock uncertainty, in both modes at SS, TT and FF:
       every hold path keeps at least +2.8 ps at FF, the crossing paths
       +6.9 ps, and every setup path at least +113.3 ps at SS (make signoff
       of 7ccaa52, release 1.0.1); the crossing paths kept +7.9 ps of hold
       in the make signoff run of 19b2f78 and +10.2 ps in the release run
       of 7f9aa5e.
   * - S3
     - After a core reset the fence took the region from registers that
       software may have rewritten since START, and protected the wrong
       region.
     - serious
     - Copies of base and height in the configuration domain, saved from each
       job that passes its checks (M5), not writable by software, and used
       whenever no job walks.
     - Cycle model, pipeline fault 5 (run). Testbench resets run:
       REGION_BASE, TREE_HEIGHT, MODE and FENCE_GUARD rewritten during a job,
       then a core reset. The job's reads keep their guard of 2,047, the saved
       region answers WAIT, and the moved range answers FENCE_ABOVE.
   * - S4
     - The throughput budget left out FENCE_GUARD. With each claim made just
       before its read, every leaf group waited the whole guard.
     - serious
     - Claims run up to 16 groups ahead of reads, each with its own guard
       time. Full throughput holds up to FENCE_GUARD of 1,500 cycles at two
       lanes and about 1,000 at three.
     - Testbench workload run: FENCE_GUARD of 1,500 at one lane, 25.2 lane
       cycles per node. Two lanes are not yet tested.
   * - S5
     - A reset of the receiving domain alone created a false event.
     - serious
     - The receiver copies the toggle while either domain is in reset, and
       STATUS is taken from core-domain levels.
     - Testbench resets run: each domain alone after one and after two rounds
       of commands and events. The reset sets no IRQ_STATUS bit, and a
       configuration reset leaves STATUS and ERROR_CODE as they were.
       Crossing run: resets in each cycle of a command crossing.
   * - S6
     - KEY_LOAD and KEY_CLEAR during a job were undefined. A key change in
       mid-walk builds a tree under two keys.
     - serious
     - KEY_LOAD is rejected with CMD_ERROR BUSY. KEY_CLEAR aborts the job
       with ERROR KEY_CLEARED and clears the key at once.
     - Testbench keys run: KEY_LOAD and START during a job end in CMD_ERROR
       BUSY and the job completes. KEY_CLEAR during a job ends it in ERROR
       KEY_CLEARED, and a START after it reports NO_KEY.

Fence model findings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - With the guard only under OLD_TREE, a job with OLD_TREE clear read a
       group while an access answered just before START (from FENCE_BELOW,
       FENCE_ABOVE, a release or an aborted job) was still open.
     - serious
     - Every claim waits out the guard whatever OLD_TREE is, and so does the
       zero write of a leaf group in a zeroing job. It costs
       3 + FENCE_GUARD cycles once per job.
     - Cycle model, pipeline fault 2 (run). Zeroing jobs are not modelled.
       Testbench zeroing run: the zero write of group 0 waits out the answers
       given from FENCE_BELOW and FENCE_ABOVE before START.
   * - M2
     - With the inline bound on OLD answers only, a START after a release met
       an access answered NEW in the START cycle that was still open at the
       read.
     - serious
     - The bound covers every access answered OLD or NEW. It leaves one
       cycle, so a fabric delay in making a completed write visible is added
       to FENCE_GUARD.
     - Cycle model, pipeline faults 3 and 8 (run).
   * - M3
     - A START with OLD_TREE after a job that was aborted, or completed but
       not released, answered OLD above a rewritten ancestor.
     - serious
     - A job-open flag in the configuration domain, set when a job passes its
       checks and cleared by RELEASE. While it is set, hardware masks
       OLD_TREE.
     - Cycle model, pipeline fault 4 (run).
   * - M4
     - A configuration reset cleared the saved region and job-open, so a
       later START had OLD_TREE honoured.
     - serious
     - Both survive a reset of either domain alone and clear only while both
       resets are asserted.
     - Cycle model, pipeline fault 6 (run).
   * - M5
     - A START that failed its checks saved its empty region, and the last
       job's region fell under FENCE_ABOVE, which may be OLD.
     - serious
     - The saved region is written only when a job passes its checks.
     - Cycle model, pipeline fault 7 (run).

Mutant survivors
----------------

Sign-off's mutation check catches 27 of 30 mutants over all modules (26
without the extra bench, as at a release) and 19 of 20 in control logic,
above its bars. We worked each survivor through the
RTL and ran hand-mutated copies of it against the bench. The draws of
the closing runs of the mended RTL (make signoff of 5290e95 and make
signoff-2lane of 3d7e03f) leave survivors 19, 24, 27 and 98 in the base,
described as above, and 19, 24 and 97 (the grant fault of 98) in the
derivative, whose draw of 27 (a level field bit in another write-back
entry) the extra bench catches. The fault caught only by the extra
bench is numbered 11 there and clears the loader's parent indices in every
cycle, the whole of what mutant 12 clears in bit 4.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - fault
     - finding
   * - 98
     - The assembler's write to a write-back SRAM is granted in a cycle
       in which the loader reads it.
     - Not reachable at one lane. The loader reads write-back only when it
       issues a parent line, and the assembler writes 33 and 37 cycles after
       an issue; with issues at least 25 cycles apart a parent read would
       have to fall 4 or 8 cycles after the previous issue. A copy that logs
       both requests saw no such cycle in the 12 bench runs, in four seeds
       of a stress run (read latency up to 2,500 cycles, ready 10 to 100%)
       or at two lanes.
   * - 27
     - Bit 2 of write-back entry 36's level field stuck at 0.
     - Not reachable. Entries are handed out in a fixed order from 0 at each
       START, and in trees of height 1 to 8 entry 36 never holds a parent of
       level 4 or above.
   * - 19, 24
     - One entry of the assembler's node FIFO, or of the AXI burst FIFO, is
       not reset.
     - Not observable. Read and write pointers reset together and an entry
       is read only after it was written. Copies with the entry preset to
       all ones passed every run, the resets and crossing runs among them.
   * - 12
     - The loader's copy of a parent index, bit 4, cleared every cycle.
     - Observable only from the top of a tree of height 6. A zeroing job of
       height 6 (7,490,178 cycles, about 15 s of RTL simulation) passes on
       the RTL and hangs on the mutated copy one line short. It runs as
       sign-off's extra bench (``+test=tall_zeroing``), which catches the
       mutant. The main bench already holds the 12 runs that sign-off allows,
       and an extra bench does not count at a release, so there the mutant
       stays a survivor (26 of 30).

The same work found that, from an all-ones or random start, an RTL assertion
in the job controller fired at 1 ns ("parent lines sent out of order"),
because the RTL checks were gated by the synchronized reset, which starts
high. Each module's checks now wait until its own reset has acted, and the
resets and crossing runs pass from three random starts and from all ones
(``tb/run_reset_starts.sh``), which also shows the old gating failing.

Two-lane derivative review
--------------------------

The outline, floorplan, clocking, scan and power of the two-lane derivative
(the specification, Two-lane derivative) were reviewed before its first
placement by a reviewer who had no part in them and was given the
specification only. The reviewer worked the cases below with the platform's
wire RC and Liberty tables, and found three serious and five minor faults.
The fix column says what the plan took. Where a case is left to the first
layout, the covering run is named, and its result is given in the
derivative's run records.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The specification's only routing result for the staging channel was
       the overflow of 2,602 at cts3, below y = 25 um. The derivative keeps
       the 22 um channels and gives all of its 14.8 um of extra width to the
       gap between the pairs, which needs only 10 um for the AR, AW and B
       pins.
     - serious
     - Not taken. The channel has routed without overflow since the loader's
       read side was moved above the staging pair (route1) and the mouths
       were padded (padE), and both carry over. The specification's South
       band now says so. The channel traffic is the same at two lanes.
     - Global-route overflow of the derivative's first pass, and its DRC
       count in the staging channel.
   * - D2
     - The 584 message nets, 256 key nets and 64 digest nets cross between
       the lanes, 904 nets in all, against 355 usable M4 and M6 tracks in a
       13 um band.
     - serious
     - The lanes stand side by side in regions of their own, so the message
       runs north from the loader to each lane without crossing the other.
       The band between the loader and the lanes is 21 um.
     - Global-route congestion map over the band and between the lanes.
   * - D3
     - Nothing keeps each lane compact. Interleaved over twice the area, the
       lanes' theta and rho-pi nets would grow by about 41%.
     - minor
     - A region for each lane (flow/lane_regions.tcl).
     - Layout picture of the placement, and the round-loop slack of each
       lane at SS.
   * - D4
     - The key register's hold into lane 0 at FF. Each picosecond of extra
       uncommon insertion costs 0.1 ps with 5% OCV, and 10 ps more
       insertion would take the base's +2.8 ps below zero. Lane 1, further
       from the key entry, has more wire and is the safer copy.
     - minor
     - Left to the first pass, which reports the key register's paths into
       each lane.
     - Hold at FF from key_q to each lane's state, in the first pass.
   * - D5
     - The plan did not say where the output port registers sit. The
       reviewer read the 29.7 ps of release 1.0 as the margin to the 30 ps
       bound.
     - serious
     - The plan now says that output port registers stay on the main tree
       at the mean and both sets are held within 5% of the period. In
       release 1.0.1 the output registers lay 0.3 ps from the mean.
     - Port register arrivals (make check-arrivals) and sign-off's port
       skew.
   * - D6
     - The plan named no count for cfg_clk's delay buffers.
     - minor
     - The plan now says that the flow sets the count from the derivative's
       own arrivals.
     - Clock arrival report at SS and FF.
   * - D7
     - The specification gives no power figure for the base, so the drop
       at twice the lane power cannot be checked. On the reviewer's
       estimate the derivative draws 1.29 times the base's power, for 1.25%
       on VDD and 1.40% on VSS.
     - minor
     - Judged on the derivative's own workload activity.
     - Sign-off's power and ir groups.
   * - D8
     - The plan put the job controller both in the gap and north of the
       lanes, left no room at the west edge for the key entry and fence
       tracker, and gave the lane skew target a stale reason.
     - minor
     - One place for the job controller (the gap), a strip of about 20 um
       at the west edge, and the reason corrected.
     - Layout picture, and the fence port's worst paths at SS.

The first layout's results for each case, from the run records in runs/
(Two-lane placement for the trials trA and trB, and Two-lane derivative:
first full pass for pass1):

- D1: the global route had no overflow in trB and pass1, and the router
  ended with no violation; DRC passed.
- D2: without regions (trA) the middle of lane 0 ran at 85 to 100% at
  global route, where the message crosses it. With the regions (trB) the
  lanes ran at 50 to 75%, and the busiest place outside the macros was the
  column between the lanes' lower corners.
- D3: the lanes stand apart in their regions; in pass1 lane 0's round loop
  kept +511.0 ps and lane 1's +531.5 ps at SS, with no exception.
- D4: pass1 held at +0.7 ps at FF on key_q into lane 0's state, the worst
  hold path of the block; lane 1's copy kept more. With the key register's
  clock set between its sources and the lanes, pass2 kept +5.9 ps on that
  copy, and the block's worst hold at FF was +5.0 ps, on a scan link.
- D5: in pass1 the input port registers led the core_clk mean by 38.4 ps at
  SS and the earliest by 54.2 ps (limit 58.8 ps); the output port registers
  lay 12.1 ps behind it at SS and 8.6 ps at FF. Sign-off's port skew passed.
- D6: cfg_clk's mean lay 10.9 ps before core_clk's at SS and 10.2 ps at FF
  (limit 30 ps).
- D7: pass1 drew 60.2 mW on the workload at TT, and the static drop was
  1.00% on VDD and 1.33% on VSS (limit 2%).
- D8: the key entry's registers (hash_key) lie at the west edge, the
  middle 80% at x = 4 to 8 um. The fence tracker's registers do not: as in
  the base they lie in the north band (the middle 80% at x = 64 to 163 um,
  y = 142 to 170 um), 60 to 160 um from their pins. The fence port still
  kept at least 60.7 ps of hold at FF and met setup. A placement region
  now holds the tracker at the west edge beside its pins (FENCE_REGION,
  runs/2lane_closure.rst).

The reviewer found these cases closed on paper: the outline (45.0% of a
36,354 um2 core), area growth through the tree and hold repair (about 51 to
52% of the core), the pin spreads on each edge, tap rows in the channels and
the gap, the reserved M7 tracks (3,322 tracks, 1,108 reserved), message and
key setup over about 231 um (about 224 ps repeated), the other one-cycle
paths, SRAM load and latency, scan (14 chains of 765 flops and 2 of 764,
3.8 us a load at 200 MHz) and the throughput goal.
