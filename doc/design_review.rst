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
models. A check marked planned has not run.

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
     - Cycle model, pipeline fault 1 (run). Testbench query in the cycle
       before a claim (planned).
   * - R2
     - The region answered NEW at completion, before software had installed
       the new root in the inline engine, so every access in that window
       failed verification.
     - serious
     - The region stays at WAIT after completion until CTRL.RELEASE.
     - Message model, fault 2 (run). Testbench queries between DONE and
       RELEASE (planned).
   * - R3
     - A restart after an abort, an error or a core reset answered OLD for
       unclaimed leaves whose ancestors had already been rewritten under the
       new key.
     - serious
     - OLD only while MODE.OLD_TREE is set, and restarts run with it clear,
       which M3 enforces in hardware. The region and the job state that the
       fence needs are kept in the configuration domain.
     - Cycle model, pipeline fault 4 (run). Testbench abort and restart
       (planned).
   * - R4
     - A core reset alone cut an AXI burst. The fabric still held the rest of
       it, and the next job's first transfers were misaligned.
     - serious
     - The fabric's AXI4 port is reset with core_rst_n, as the integration
       notes require. The testbench's memory model drops outstanding
       transfers on that reset.
     - Message model, fault 3 (run). Testbench core reset in mid-burst, then
       a full job whose root matches the model (planned).
   * - R5
     - A toggle pair was left unequal after a reset of the sending domain, so
       the end of the reset read as DONE or START. A zeroing START from reset
       values writes zeros at address 0.
     - serious
     - While the sending domain is in reset the receiver copies its toggle.
       S5 widens this to either domain.
     - Testbench resets of each domain alone after an odd and an even number
       of events, in each cycle of a crossing (planned).
   * - R6
     - Key material stayed in idle lanes after KEY_CLEAR or a core reset. The
       permutation is invertible, so a lane state shifted out gives the held
       state.
     - serious
     - Lanes load zeros after their last node. KEY_CLEAR and a core reset
       clear every lane and held copy with the gates open, and scan_mode
       rises only after a core reset.
     - Shift simulation that unloads the chains after KEY_CLEAR and finds
       every lane and held bit zero (planned).
   * - R7
     - START accepted a region or a level array that passed 2^40 or overlapped
       another. The address wrapped and a zeroing job cleared low memory.
     - minor
     - START ends in ERROR with RANGE on such ranges.
     - Testbench job of height 8 at the top of the address space (planned).
   * - R8
     - Choosing LANES by the cell count nearest 50,000, from estimates that
       left out hold and tree buffers, picked three lanes, which did not fit
       the outline.
     - serious
     - Estimates corrected to about 52,000 cells at two lanes and 65,000 at
       three. LANES and the outline are set from the trial synthesis and
       placement.
     - Trial synthesis and placement record in runs/ (planned).
   * - R9
     - The throughput figure failed at three lanes when the window was not a
       multiple of LANES or the printout was rounded, and a hard-coded lane
       count let a dead lane pass.
     - minor
     - The figure is taken over a whole multiple of LANES nodes, and the lane
       count is read from the ID register.
     - Sustained workload in every CI run (planned).
   * - R10
     - One held state shared by all lanes sent 1,600 nets across the lane
       boundary and needed a band 36 um high.
     - serious
     - Each lane keeps its own held copy, and only the 584-bit message
       crosses, in a band of about 13 um.
     - Placement congestion map and layout picture (planned).
   * - R11
     - South channels of 30 um did not fit, and pins at two-track spacing need
       about 50 um of edge per 512-bit bus.
     - serious
     - Channels of 22 to 24 um, with each bus's pins spread over about 50 um
       centred on its channel and turning in above the macros' bottom 13 um.
     - Global-route overflow map of the south band (planned).
   * - R12
     - With the two clock trees built apart, the configuration copied at
       START failed hold by about 130 ps on some 400 bits.
     - serious
     - The cfg_clk tree is delayed until its mean arrival is within 30 ps of
       core_clk's at SS and FF.
     - Script reporting both trees' arrivals at each corner (planned).
   * - R13
     - On a mirrored copy the reserved M7 tracks missed the top level's when
       the die width was not aligned.
     - minor
     - The die width is 0.192 n + 0.032 um and the placement x a multiple of
       0.192 um.
     - Reserved-track report on the routed database (planned).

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
     - Testbench write stall of 10,000 cycles in mid-job at height 8,
       root against the model, with an assertion on level-buffer slot reuse
       (planned).
   * - S2
     - Skew between the core_clk and cfg_clk ports was not budgeted, and it
       adds directly to the arrival difference on every crossing path.
     - serious
     - A maximum port skew of 20 ps, added as inter-clock uncertainty. The
       top level must check it at SS and FF, as the integration notes state.
     - Timing sign-off at SS and FF with the inter-clock uncertainty
       (planned).
   * - S3
     - After a core reset the fence took the region from registers that
       software may have rewritten since START, and protected the wrong
       region.
     - serious
     - Copies of base and height in the configuration domain, saved from each
       job that passes its checks (M5), not writable by software, and used
       whenever no job walks.
     - Cycle model, pipeline fault 5 (run). Testbench that rewrites
       REGION_BASE during a job, resets the core and checks the answers
       against the saved region (planned).
   * - S4
     - The throughput budget left out FENCE_GUARD. With each claim made just
       before its read, every leaf group waited the whole guard.
     - serious
     - Claims run up to 16 groups ahead of reads, each with its own guard
       time. Full throughput holds up to FENCE_GUARD of 1,500 cycles at two
       lanes and about 1,000 at three.
     - Sustained workload with FENCE_GUARD of 1,500 at two lanes (planned).
   * - S5
     - A reset of the receiving domain alone created a false event.
     - serious
     - The receiver copies the toggle while either domain is in reset, and
       STATUS is taken from core-domain levels.
     - Testbench reset of the receiving domain alone after an odd and an even
       number of events (planned).
   * - S6
     - KEY_LOAD and KEY_CLEAR during a job were undefined. A key change in
       mid-walk builds a tree under two keys.
     - serious
     - KEY_LOAD is rejected with CMD_ERROR BUSY. KEY_CLEAR aborts the job
       with ERROR KEY_CLEARED and clears the key at once.
     - Testbench with each command in mid-job (planned).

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
