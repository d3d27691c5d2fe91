Fence protocol models
=====================

The fence keeps the rebuild job and the inline engine apart on the tree. The
job claims leaf groups in address order, reads each claimed group after a
guard time and rewrites an ancestor only once all its leaves are claimed. The
tracker answers each inline query with WAIT, OLD or NEW two cycles after it
accepts it. We checked this protocol in two Murphi models before writing the
tracker's RTL. The fence itself is specified in the Loddon-ITR specification
(Fence) and its port in the Loddon-ITR interface note (Fence query port).

Both models use the smallest region in which requests collide. It has two
leaf groups under one shared ancestor, and the inline engine holds the root.
One group stands for its eight leaves, because claims and reads are made by
group. ``make model`` runs both models and their fault variants with rumur.

Message model
-------------

``model/murphi/fence_messages.m`` lets every message of the job arrive in any
order that the channels allow. Its parts are:

- software, which writes START with or without OLD_TREE, may write ABORT
  once per job, reads STATUS live, installs the new root in the inline engine
  and then writes RELEASE;
- the configuration side, which holds the job-open flag and passes commands
  to the core through an in-order crossing that holds two;
- the core, with the tracker, the claims, the reads, the ancestor write, the
  drain after ABORT or an error, and completion;
- the fabric, which serves each master's requests in that master's order with
  no order between the masters, and may answer any transfer with SLVERR;
- the inline engine, with one access at a time (query, answer, read and
  verify, an optional update of the leaf and the ancestor, completion).

A core reset can happen at any step. It ends the job, drops the commands in
the crossing and every transfer of the master port, and turns an answer in
flight into WAIT.

Data is kept in abstract form. A leaf holds its counter modulo 2. The
ancestor holds its key and the counters that its digests cover. The inline
engine holds a root for the old key and, once software installs it, one for
the new key. Every inline read checks the ancestor's key, its cover of the
leaf counter and the root.

The model has no clock, so the guard appears as its effect. The read of a
claimed group waits until every inline access that was answered with a key
before the claim became visible has completed. The cycle model checks that
the counted guard has this effect.

A message that the receiving state does not expect is an error. The model
raises it for read data or a write response that reaches a master with
nothing outstanding, for an answer that reaches an inline engine that asked
nothing, and for a START that reaches a running job.

Cycle model
-----------

``model/murphi/fence_pipeline.m`` takes one rule per core_clk cycle. In each
cycle the model chooses freely:

- one command: START, START with OLD_TREE, a START that fails its checks,
  ABORT, KEY_CLEAR, RELEASE, a write of OLD to FENCE_BELOW and FENCE_ABOVE,
  core reset asserted or released, or a configuration reset;
- a query for either group;
- a read response and a write response (none, OKAY or SLVERR);
- which open inline accesses complete.

FENCE_GUARD is chosen once per run from 1 to 3, so one run covers all three.

The design side follows the specification, with the changes given under
Findings, and has no stall or bypass beyond those it states. A query accepted in cycle t reads the fence state of cycle t
and is answered in cycle t + 2. A claim made in cycle c starts a countdown
that allows the group's read from cycle c + 3 + FENCE_GUARD. Claims run at
most 16 groups ahead of reads. Claims, reads and the ancestor write go as
early as these rules allow, and AXI ready is always high. A job completes at
the write response of the ancestor. After ABORT, KEY_CLEAR or an error the
region answers WAIT, and the job drains before it ends.

The inline engine has up to two accesses open, so it can query in every
cycle. An access answered OLD or NEW in cycle a completes in a cycle of its
choice from a + 1 to a + FENCE_GUARD and counts as open until then.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - property
     - message model
     - cycle model
   * - ownership
     - The ancestor write is issued only while no keyed inline access is open
       or answered. The fabric never has both engines' ancestor writes at
       once, and the inline engine never writes an ancestor under the other
       key.
     - The ancestor write is issued only while no keyed answer is in the
       pipeline and no keyed access is open.
   * - data
     - Every inline verification finds the ancestor under its own key,
       covering the leaf's counter, and matching the root of that key.
       RELEASE is accepted only after completion with the new root
       installed.
     - OLD is answered only while the old tree is whole, NEW only while the
       new tree is whole. While OLD_TREE is in force and a group is
       unclaimed, the old tree is whole.
   * - order
     - A leaf read is issued only while no keyed access or keyed answer is
       open on its group, and the fabric never serves it while an inline
       write to that leaf is outstanding.
     - A leaf read is issued only while no keyed answer for its group is in
       the pipeline and no keyed access to it is open.
   * - deadlock
     - No stuck or stuttering state. From every state the region can still
       reach NEW and the inline engine can finish its access.
     - The same, with every open inline access able to drain.

Cover points show that the checks are reached. Among them are a claim that
waits for an inline access, updates under each key, a restart that asks for
OLD_TREE, a read while the other group has an open access, and a core reset
during a job. Every cover point is hit in both models.

Results
-------

rumur 2025.02.02 (Debian), C compiled with ``cc -O2 -mcx16 -pthread``, two
threads.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 14 34

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``fence_messages``
     - 47,865
     - 198,652
     - under 1 s
     - no error, all liveness properties proved, all covers hit
   * - ``fence_pipeline``
     - 26,759
     - 347,312
     - 11 s
     - no error, all liveness properties proved, all covers hit

Twelve fault variants each fail with their counterexample in under 6 s. The
whole ``make model`` takes about 65 s, most of it compiling the C.

Findings
--------

The models confirm these rules of the specification, each by a fault variant
that puts the rejected rule back and fails:

- the guard counts from the first answer that reflects the claim (pipeline
  fault 1), and it has no slack, since a read one cycle earlier meets an
  access that completes on its last allowed cycle (pipeline fault 8);
- the region waits for RELEASE after completion (message fault 2);
- the fabric port is reset with the core (message fault 3), and the master
  drains before it reports an abort or an error (message fault 4);
- after a job ends the region comes from the copy saved at START, not from
  REGION_BASE (pipeline fault 5).

Five rules failed. The models carry a changed rule for each, and the
specification, the interface note and the integration notes need the same
change.

#. The guard is needed for every claim, not only under OLD_TREE. A query
   accepted in the cycle in which START takes effect is answered from the
   state before the job. That answer is FENCE_BELOW or FENCE_ABOVE for a
   first job, NEW after a release, or OLD from an aborted job. With
   OLD_TREE clear the job then reads the group while that access is still
   open (pipeline fault 2). The guard costs 3 + FENCE_GUARD cycles once per
   job, because the claims run ahead of the reads.
#. The inline engine must complete every access answered OLD or NEW, from any
   row of the answer table, within FENCE_GUARD cycles of the answer. With
   the bound on OLD answers only, a START after a release meets an access
   answered NEW in the START cycle that is still open at the read (pipeline
   fault 3).
#. A restart must run with OLD_TREE clear even when software sets it, and a
   job that completed but was not released counts as unfinished. The
   Loddon-ITR integration notes (Software sequences) leave the restart rule
   to software and name only errors, aborts and core resets. We put it in
   hardware. The configuration side sets job-open at every accepted START and
   clears it only at an accepted RELEASE, and a START with OLD_TREE while
   job-open is set runs with OLD_TREE clear. Without this, a START with
   OLD_TREE after a completed, unreleased job answers OLD above a rewritten
   ancestor (pipeline fault 4).
#. A configuration reset alone must keep the saved region and job-open. They
   are cleared only while the core is in reset as well, as at power-up. If a
   configuration reset clears them, a START with OLD_TREE after that job is
   honoured (pipeline fault 6), and a later core reset leaves the region
   under FENCE_BELOW or FENCE_ABOVE. The Loddon-ITR specification (Clocks
   and crossings) and the interface note (Clocks and resets) still clear the
   saved region on a configuration reset.
#. A START that fails its checks must leave the saved region and job-open as
   they were. If it saves its empty region, the last job's region falls
   under FENCE_ABOVE, which software may have set to OLD (pipeline fault 7).
   The Loddon-ITR specification (Tracker) still lets a failed START empty the
   region.

What we had to decide
---------------------

- During the drain after ABORT, KEY_CLEAR or an error the region answers
  WAIT, as the specification gives. The message model also passes when
  unclaimed groups keep answering OLD until the drain ends. In the cycle
  model both groups are claimed before the first read, so the choice makes
  no difference there.
- An answer in flight at a core reset is dropped. The inline engine must
  treat a query that gets no ``fence_rsp_valid`` as answered WAIT.
- STATUS.BUSY must read 1 from the B response of the START write, while the
  command is still crossing. Otherwise software can read BUSY as 0 before
  the job starts and take it as ended. The message model's software waits for
  a job end with no START in the crossing.
- A write response that arrives after ABORT ends the job as ABORTED even when
  it completes the tree, so the restart runs with OLD_TREE clear.
- The guard rule leaves exactly one cycle. The write response of the last OLD
  access may arrive in cycle a + FENCE_GUARD and our read may issue in the
  next cycle. If the fabric needs more time before a read from another master
  sees a completed write, software must add it to FENCE_GUARD.
- Software rules that the models assume. OLD_TREE is set only before the
  region's first RELEASE. The new root is installed in the inline engine
  before RELEASE. After a reset of both domains together, software keeps
  OLD_TREE clear and names no key for the region in FENCE_BELOW or
  FENCE_ABOVE until a job on it completes and is released.

Open points that no model covers:

- The saved region holds one region. A START for another region while
  job-open is set makes the tracker forget an unfinished region, which then
  answers FENCE_BELOW or FENCE_ABOVE. We propose to reject such a START with
  CMD_ERROR = BUSY until a job on the saved region is released.
- The inline engine must bind the key to an access when the answer arrives.
  Software must move it to the next key pair only after STATUS.BUSY reads 1
  for the new job. The models hold only one new key.
- In a zeroing job the guard should hold back the first zeroing write of a
  claimed group as it holds back a read, because an access answered before
  START may still write that leaf.

Fault variants
--------------

Each model has a constant ``FAULT``. Value 0 is the design, and every other
value puts back one rejected rule. ``make model`` builds each variant with
``sed`` and expects its own error message. A variant runs on one thread, so
that the search returns the shortest trace. The step counts below are from
these runs. One step is one core_clk cycle in the cycle model and one
message in the message model.

.. list-table::
   :header-rows: 1
   :widths: 14 6 40 30 10

   * - model
     - fault
     - rule put back
     - error
     - steps
   * - messages
     - 1
     - guard blind to an answer still in flight at the claim
     - leaf read with an inline access open
     - 6
   * - messages
     - 2
     - region answers NEW at completion
     - released without the new root
     - 14
   * - messages
     - 3
     - fabric port not reset with the core
     - unexpected read data
     - 7
   * - messages
     - 4
     - job ends at ABORT without draining
     - unexpected read data
     - 8
   * - pipeline
     - 1
     - guard counted from the claim's first visible cycle (R1)
     - leaf read with an inline access open
     - 4
   * - pipeline
     - 2
     - guard only under OLD_TREE
     - leaf read with an inline access open
     - 4
   * - pipeline
     - 3
     - inline bound on OLD answers only
     - leaf read with an inline access open
     - 17
   * - pipeline
     - 4
     - OLD_TREE honoured after an unfinished job
     - OLD path broken under OLD_TREE
     - 11
   * - pipeline
     - 5
     - region after a job read from REGION_BASE
     - OLD answered above a rewritten ancestor
     - 13
   * - pipeline
     - 6
     - configuration reset clears saved region and job-open
     - OLD path broken under OLD_TREE
     - 11
   * - pipeline
     - 7
     - failed START saves its empty region
     - OLD answered above a rewritten ancestor
     - 14
   * - pipeline
     - 8
     - read one cycle before the guard rule allows
     - leaf read with an inline access open
     - 5

The R1 counterexample (pipeline fault 1) runs with FENCE_GUARD = 1 and the
guard counted from cycle c + 1. Cycle 0 is the cycle in which START takes
effect.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - cycle
     - ports and commands
     - fence state
   * - 0
     - START with OLD_TREE takes effect
     - no job yet
   * - 1
     - query for a leaf of group 0 accepted
     - job running, group 0 unclaimed, so the query reads OLD. Group 0 is
       claimed at the end of the cycle.
   * - 2
     - none
     - group 1 claimed
   * - 3
     - answer OLD for the cycle 1 query, ``m_axi_arvalid`` high for group 0
     - read issued in the answer cycle, while the OLD access may complete as
       late as cycle 4
   * - 5
     - earliest legal read of group 0 under the design rule (1 + 3 + 1)
     - the access answered OLD in cycle 3 has completed by cycle 4

Bench tests
-----------

Each counterexample becomes a testbench case. The testbench does not see
claims, so one checker serves them all. If the read of group g is first
issued in cycle r, no query on a leaf of g may be answered OLD or NEW in any
cycle from r - FENCE_GUARD until the job ends. This is the check of the
Loddon-ITR specification (Claims), extended to NEW answers and to answers
given just before START. The inline-engine model of the testbench completes
each keyed access on the last cycle that the bound allows.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - from
     - sequence
     - expected
   * - pipeline 1, messages 1
     - FENCE_GUARD = 1 and then 5. START with OLD_TREE, and a query on a leaf
       of group 0 in every cycle from the START write on.
     - the checker holds
   * - pipeline 8
     - The same run. The last OLD answer for group 0 comes in cycle c + 2 and
       the first WAIT in cycle c + 3, so the first read of group 0 must come
       at least FENCE_GUARD cycles after that first WAIT.
     - the rule holds, and the testbench prints the distance, so that a guard
       longer than needed shows
   * - pipeline 2
     - After reset, FENCE_ABOVE = OLD. START with OLD_TREE clear, with a query
       on group 0 in every cycle around START. Repeat after an ABORT and
       after a read error.
     - the checker holds on the OLD answers from FENCE_ABOVE and from the
       aborted job
   * - pipeline 3
     - Complete a job and RELEASE it. START again with OLD_TREE clear, with a
       query on group 0 in the START cycle.
     - the checker holds on the NEW answer
   * - pipeline 4
     - Complete a job without RELEASE, then START with OLD_TREE. Repeat after
       ABORT, after a write error and after a core reset.
     - every query in the region answers WAIT
   * - pipeline 5
     - START, write another REGION_BASE during the job, FENCE_BELOW =
       FENCE_ABOVE = OLD. Query the old region after completion and again
       after a core reset.
     - the old region answers WAIT, the new REGION_BASE range answers
       FENCE_BELOW or FENCE_ABOVE
   * - pipeline 6
     - Configuration reset during a job, then FENCE_ABOVE = OLD. Let the job
       complete and START with OLD_TREE. In a second run, a core reset after
       the configuration reset.
     - the region answers WAIT in both runs
   * - pipeline 7
     - Complete or abort a job, FENCE_ABOVE = OLD, then START with
       TREE_HEIGHT = 0.
     - ERROR with HEIGHT, and the last region answers WAIT
   * - messages 2
     - Query the region in every cycle from completion to RELEASE.
     - WAIT until RELEASE takes effect, NEW from then on
   * - messages 3
     - Core reset with a read burst outstanding, then a full job.
     - no stray beat reaches the master, and the root matches the reference
       model
   * - messages 4
     - ABORT with reads and the ancestor write outstanding.
     - STATUS.BUSY stays 1 until the last R beat and B response arrive,
       then ERROR with ABORTED

What the models leave out
-------------------------

- One region of two groups and one ancestor level. The lead of 16 groups is
  never reached, and staging and write-back stalls are not modelled. A later
  read or ancestor write only widens the margins that the models check.
- The address compare is reduced to a group index, and the region bounds to
  one saved region.
- Zeroing jobs, KEY_LOAD and START checks other than one failing START.
- Reset lengths. Resets last one cycle or more in the cycle model and take no
  time in the message model. The command crossing takes no time in the cycle
  model.
- The configuration reset appears only in the cycle model.
- One new key. A second rekey of a released region rebuilds under the same
  key, which covers the fence but not a change of key pair in the inline
  engine.
- Leaf counters modulo 2, and no node cache in the inline engine.

Running
-------

``make model`` needs the Debian package ``rumur`` and a C compiler, and
installs nothing. It writes the generated C, the verifiers and their logs to
``build/model/murphi/``. The target fails if a tool is missing, if a design
model reports an error or does not end with "No error found", if a fault
variant passes or fails with another message, or if any run takes more than
300 s.
