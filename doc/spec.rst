Loddon-ITR specification
========================

Loddon-ITR rebuilds the Bonsai Merkle tree of one protected memory region,
bottom-up, and returns its root digest. Software runs it after a warm reset
with a new key and after a memory hot-add. While it runs, the inline integrity
engine keeps serving traffic everywhere outside the part of the region being
rebuilt. The memory controller carries four instances, one per DDR5 channel.

The block is ``loddon_itr``, hardened flat in ASAP7 at 0.85 GHz. It holds
about 50,000 placed standard cells and six SRAM macros. What is seen at its
ports and registers is given in the Loddon-ITR interface note, and we do not
repeat it here. Digests are bit-exact against the project's Python reference
model.

Units
-----

================== ======================= ==========================================================
unit               module                  job
================== ======================= ==========================================================
hash unit          ``itr_hash_unit``       LANES hash lanes that take messages in turn
hash lane          ``itr_hash_lane``       one Keccak-f[1600] state and its own held copy, one round per clock
node loader        ``itr_node_loader``     reads a leaf line from read staging or a parent line from write-back, adds address and level, registers the 584-bit message
level assembler    ``itr_level_assembler`` writes digests into the level buffers and gathers eight siblings into a parent line
job controller     ``itr_job_ctrl``        START checks, tree walk, claims, write-back reservations, key load
AXI4 master        ``itr_axi_master``      leaf-group reads, parent and zero writes, 512-bit data
fence tracker      ``itr_fence_tracker``   answers one inline-engine query per cycle
registers          ``itr_regs``            AXI4-Lite slave, commands and events, on cfg_clk
================== ======================= ==========================================================

``itr_core`` holds the job controller, loader, assembler, hash unit, AXI4
master and the six SRAMs. The top level holds the core, the registers, the
command receiver, the fence tracker and the two reset synchronizers. SRAMs,
clock gates and reset synchronizers sit behind wrappers (``itr_sram_64x256``,
``itr_sram_256x64``, ``itr_clock_gate``, ``itr_reset_sync``).

The lane count LANES is the only parameter of the top level. It may be 1 to 3.
Its default is the define ``ITR_LANES``, or 1 where that is not set: the base
has LANES = 1 and the two-lane derivative sets the define to 2 (Two-lane
derivative). The ID register reports it to software and to the testbench.
LANES was chosen from the trial synthesis and placement, as the count that
brings the placed cells nearest 50,000 once the clock tree and the hold
buffers are in. The standard cells counted as follows.

===== =========== ============================== ======================
LANES synthesis   after the tree and hold repair run
===== =========== ============================== ======================
1     46,498      50,463                         First synthesis, cts3
2     63,566      74,662                         First synthesis, cts1
3     80,658      not placed                     First synthesis
===== =========== ============================== ======================

The placed counts leave out taps and end caps. Hold repair added 11,560
cells at two lanes (cts1), far more than the five per SRAM input and 0.3 per
scan flop first assumed. The one-lane tree came later, with the SRAM clocks
taken three tree levels up and the kit's HB hold buffers allowed, and its
repair added 4,041 (First clock trees, Hold buffers).

Hashing
-------

Every node digest is KMAC128 (NIST SP 800-185, SHA-3 Derived Functions,
section 4) with the function name "KMAC", an empty customization string, a
256-bit key and 64 bits of output. The message X of a node is 73 bytes.

========== =========================================================
bytes      content
========== =========================================================
0 to 7     node byte address, little-endian, bits 63:40 zero
8          level, 0 for a leaf and H for the region's top node
9 to 72    the 64-byte node line
========== =========================================================

A leaf line is read from memory, or is all zeros in a zeroing job. A parent
line holds the eight child digests, child i in bytes 8i to 8i + 7, with digest
bits 7:0 in the lowest byte. Node j of level k lies at LEVEL_BASE[k] + 64 j,
leaves at REGION_BASE + 64 j, and its children are nodes 8j to 8j + 7 of
level k - 1.

X followed by right_encode(64) and the cSHAKE padding fits one 168-byte block,
so each node costs exactly one permutation. The block that is XORed into
bytes 0 to 167 of the state is:

============ ====================================================
bytes        content
============ ====================================================
0 to 72      X
73, 74       0x40, 0x01 (right_encode(64))
75           0x04 (cSHAKE suffix and the first padding bit)
76 to 166    zero
167          0x80
============ ====================================================

The two prefix blocks depend only on the key. B1 is
bytepad(encode_string("KMAC") || encode_string(""), 168), which begins
``01 A8 01 20 4B 4D 41 43 01 00`` and is zero after that. B2 is
bytepad(encode_string(K), 168), which begins ``01 A8 02 01 00``, carries key
bytes 0 to 31 in bytes 5 to 36, and is zero after that. The encodings are
those of SP 800-185, section 2.3.

We absorb the prefix once per key and hold the result. With f for
Keccak-f[1600], the held state is S = f(f(B1) XOR B2), and the digest of a
node is lane 0 of f(S XOR block), read little-endian so that state byte 0 is
digest bits 7:0.

Key entry and held state
~~~~~~~~~~~~~~~~~~~~~~~~

The key arrives as two 256-bit shares on the sideload port, as in the key
sideload of OpenTitan KMAC (Hardware Interfaces). Both shares are registered
at the port and combined on entry, so the key is key_share0 XOR key_share1
with key byte 0 in bits 7:0.

An accepted KEY_LOAD samples the combined key and runs the two prefix
permutations in turn, on every lane at once. Each lane then writes S into its
own held copy. The time until KEY_VALID rises is bounded in the Loddon-ITR
interface note (Commands). With more than one lane, a shared copy would send
1,600 nets across every lane boundary, so each lane keeps its own.

No key material may stay in an idle lane, because the permutation is
invertible and a lane state that is shifted out gives S.

- A lane loads zeros into its state in the cycle its digest is taken, so a
  finished node never stays in it.
- KEY_CLEAR clears the key register, every held copy and every lane state in
  one cycle, drops the nodes in flight and cancels a running key load. The
  clear opens the clock gates it needs.
- A core reset does the same, with the gates held open during reset.

Pipeline
--------

A leaf goes from read staging to the level buffer in a fixed 30 cycles.

======== ==================================================
cycle    step
======== ==================================================
0        staging read, both 64x256 macros
1        SRAM data out
2        loader message register, taken by the lane in turn
3        lane state holds S XOR block
4 to 27  lane state after rounds 0 to 23
28       digest register
29       level-buffer write
======== ==================================================

The loader issues a staging read in cycle t only when the lane in turn will
take the message in cycle t + 2. Contention therefore delays the read, never
the steps after it, and every leaf digest is written into the level buffer
exactly 29 cycles after its staging read. The RTL asserts this. Parent lines
take the same path from write-back.

A lane that takes a message in cycle t presents its digest in cycle t + 26.
It is free for its next message from cycle t + 25, because the result of the
last round moves to the digest register at the same edge as the next block
enters the state. Lanes take messages in turn (lane i takes messages i,
i + LANES and so on), so digests leave in issue order. A short queue of (level, index) per issued node tells the
assembler where each digest belongs.

A lane thus takes a node every 25 cycles, and the block sustains one node
every 25/LANES cycles, inside the limit of 26/LANES. At one lane that is
25 cycles, or about 34 M nodes/s. Two lanes would give 12.5 cycles and three
8.33.

Each lane's round loop runs from the state register through theta, rho, pi,
chi and iota and the load multiplexer back to the state register. It is about
nine gate levels and must close in one clock with no timing exception. The
risk is wiring, because theta and the rotations spread every bit across the
whole state.

SRAM ports
~~~~~~~~~~

All six macros are single-port. Each has one fixed priority order.

- Read staging. The AXI4 master's R-beat write wins, because the R channel is
  never held off. The loader reads in any other cycle.
- Write-back. The loader's read wins, then the assembler's write, then the
  AXI4 master's read for a W beat.
- Level buffers. The digest write wins, because its cycle is fixed. The
  assembler reads in any other cycle.

The load on every macro is at most about 0.2 accesses per cycle, so the
lower-priority requests wait a cycle or two.

Throughput figure
~~~~~~~~~~~~~~~~~

The sustained workload of the testbench prints ``FIGURE window_cycles`` and
``FIGURE window_nodes`` over a window of a whole multiple of LANES nodes, and
``FIGURE lanes`` as read from the ID register. The goal is
window_cycles x lanes / window_nodes of at most 26.

The workload run of the testbench (seed 1) measured 12,908 cycles for 512
nodes at one lane, which is 25.2 lane cycles per node.

Tree walk
---------

A region has 8^H leaves, H from 1 to 8, from REGION_BASE. Level k holds
8^(H-k) nodes, and level H is the single top node. The leaves form 8^(H-1)
leaf groups of eight, and group g lies at REGION_BASE + 512 g. A completed job
hashes (8^(H+1) - 1)/7 nodes, which is 9 at H = 1 and 19,173,961 at H = 8, and
NODE_COUNT ends at that figure. At one lane a job of height 8 takes about
480 M cycles (0.56 s).

The walk is post-order over sibling groups.

- Groups are read in increasing g, each as one 8-beat burst into one of eight
  staging slots (slot s holds lines 8s to 8s + 7).
- Leaves are hashed in address order.
- When the eighth digest of a sibling group lands, the assembler reads the
  eight digests and writes the parent line into a write-back entry. The loader
  hashes it from there and the AXI4 master writes it to LEVEL_BASE[k] + 64 j.
- The loader gives parent lines priority over leaves, so no level fills.
- The digest of the top node goes to ROOT, not to the level buffers.

The digest of node j of level k (k from 0 to H - 1) goes to slot j mod 64 of
level k. The bank is slot bit 0 and the address within the bank is
{k[2:0], slot[5:1]}. The eight siblings of a parent fall four in each bank, so
the assembler reads them in four cycles.

Write-back reservation
~~~~~~~~~~~~~~~~~~~~~~

Leaf group g completes 1 + z parent lines, where z is the number of trailing
octal digits of g that equal 7. It always completes line g of level 1, and one
more line for each level at which the node just completed is the last of its
siblings. z is at most H - 1, so a group needs at most 8 entries of the 64.

The job controller issues the read of group g only when all of the following
hold:

- A staging slot is free.
- The guard of the group's claim has passed (see Fence).
- 1 + z write-back entries are free. It then reserves them for the group.

An entry is freed when the loader has hashed its line and its W beat has been
sent. A write stall of any length therefore stops the walk at its next read.
The assembler never waits for write-back space, and no level-buffer slot is
written before the assembler has read the digest in it. When writes resume,
the walk resumes.

Zeroing job
~~~~~~~~~~~

With MODE.ZERO set, each group is claimed and then written as one 8-beat
burst of zeros. The zero write waits for the guard of its claim exactly as a
read does, because an access answered before START may still write that
leaf. The loader hashes zero lines without a staging read. Parent lines are
built, hashed and written as in a rekey. OLD_TREE is taken as clear.

End of a job
~~~~~~~~~~~~

A job completes when the top node's digest is in ROOT and every write has its
B response. At most 8 reads and 16 writes are outstanding. On an error
response, ABORT or KEY_CLEAR the job stops issuing, waits for every
outstanding read beat and write response, and ends in ERROR with the first
cause.

The checks at START take at most 64 core cycles. A job that fails them
makes no memory access and leaves the fence's saved region and job-open
state as they were. The outcome of an ABORT or KEY_CLEAR during the checks,
and the time from the last response to DONE or ERROR, are given in the
Loddon-ITR interface note (Commands).

Memories
--------

================= ======================== ============================================== ======================================
buffer            macros                   organisation                                   traffic
================= ======================== ============================================== ======================================
read staging      2 x ``fakeram7_64x256``  64 lines of 512 bits, bits 255:0 in one macro  one write and one read per leaf
                                           and bits 511:256 in the other, 8 slots
parent write-back 2 x ``fakeram7_64x256``  64 entries of 512 bits, split in the same way  one write and two reads per parent
level buffers     2 x ``fakeram_256x64``   512 digests, 8 levels x 64 slots, bank =       one write per node below the top,
                                           slot bit 0                                     eight reads per parent
================= ======================== ============================================== ======================================

Staging holds eight groups in flight, so full throughput holds up to
64 x 25/LANES cycles of read latency. That is 1,600 cycles at one lane, 800
at two and about 530 at three. The testbench's memory model uses read
latencies up to 400 cycles.

A macro's read data is valid only in the cycle after the read, and its output
is unknown after a cycle without a read, so every reader captures the data in
that cycle. ``fakeram7_64x256`` ships no simulation model, so we write
behavioural models of both macros with the kit's port names. A write stores
``wd_in`` and a read during a write returns the old data.

The macros have typical timing only and no power. Every figure that rests on
them is an estimate. These are the SRAM path timing, the hold buffers on their
inputs and the 2.5 mW per macro used for IR analysis.

Fence
-----

The fence tracker answers each inline-engine query with WAIT, OLD or NEW. The
verdicts and the port are given in the Loddon-ITR interface note (Fence query
port). Here we give how the tracker reaches them and the timing that keeps
the old and new trees apart.

Tracker
~~~~~~~

The tracker is in the core domain and has a fixed two-cycle pipeline. At the
edge that ends the acceptance cycle t it registers the query address together
with a copy of the fence state as it stands in cycle t. In cycle t + 1 it
compares them and registers the verdict, which is on the port in cycle t + 2.
The fence state is made of:

- the region base and end (base + 64 x 8^H, 41 bits),
- the claim limit, 41 bits like the end, which it reaches after the last
  claim,
- the job's OLD_TREE and whether a job is walking,
- the released flag, FENCE_BELOW and FENCE_ABOVE from the configuration
  domain.

While a job walks, from the end of its checks until it stops issuing or
completes, the region is taken from the job's copies. Otherwise it is taken
from the saved region, a copy of base and height held in the configuration
domain. During the checks of a new job the tracker therefore still answers
for the last region.

The saved region is written only when a job passes its checks. A START that
fails them leaves it alone, and software cannot write it. It is kept through
a reset of either domain alone and cleared only while both resets are
asserted together, as at power-on. The cleared value has height 0 and gives
an empty region, in which every address answers FENCE_BELOW or FENCE_ABOVE.

The configuration domain writes the saved region and sets job-open a few
cycles after the job passes its checks, once the event has crossed. Until then the tracker keeps
to the job's copies and takes the released flag as clear, which gives the
same answers as the saved values will.

From the cycle after a job stops issuing on an error, ABORT or KEY_CLEAR,
the tracker treats it as ended. Its region then answers WAIT, since no
RELEASE can follow a job that did not complete. A query accepted in the stop
cycle itself still sees the walk and may be answered OLD, which is harmless
because no read of that job follows it.

Claims
~~~~~~

Before the AXI4 master reads a leaf group, or writes it in a zeroing job, the
job controller claims it. Groups are claimed in increasing order, so the
claimed part of the region is [base, claim limit).

A claim is made in cycle c when the claim limit takes its new value at the
edge that ends cycle c. It is part of the fence state from cycle c + 1, so
queries accepted from cycle c + 1 on see it, and the first answer that
reflects it is given in cycle c + 3. The read of the group
(``m_axi_arvalid`` first high), or in a zeroing job its write
(``m_axi_awvalid`` first high), is issued no earlier than cycle
c + 3 + FENCE_GUARD.

Every claim waits out the guard, whatever OLD_TREE is. An address of the
region may have been answered OLD or NEW just before the job started, from
FENCE_BELOW or FENCE_ABOVE, after a release, or while an aborted job still
ran, and that access may still be open when the group is claimed.

The interface note obliges the inline engine to complete every access
answered OLD or NEW within FENCE_GUARD cycles of the answer. The last query
that can miss the claim is accepted in cycle c and answered in cycle c + 2.
Its access is therefore complete by cycle c + 2 + FENCE_GUARD, one cycle
before our read or zero write can be issued. Completion, rather than issue,
orders the two accesses, because AXI gives no order between two masters. This
one cycle is the whole margin. Any time the fabric needs before a completed
write is seen by another master's read must be added to FENCE_GUARD.

A query that a core reset leaves unanswered is taken as WAIT by the inline
engine, so it opens no access.

An ancestor is rewritten only after all its leaves are claimed and read, so
within one job the old path of every unclaimed leaf stays whole.

The testbench checks this without seeing claims. If the read or zero write
of group g is first issued in cycle r, no query on a leaf of g may be
answered OLD or NEW in any cycle from r - FENCE_GUARD until the job ends.

Guard and throughput
~~~~~~~~~~~~~~~~~~~~

Claims run up to 16 groups ahead of the reads. Each claim keeps its own guard
time in a 16-entry queue of claim cycles, so the guard costs 3 + FENCE_GUARD
cycles once at the start of a job and then overlaps the walk. A leaf group
costs its eight leaves and, on average, 8/7 of a parent, which is 64/7 nodes.

============================================= ========= ========= =========
figure                                        1 lane    2 lanes   3 lanes
============================================= ========= ========= =========
cycles per node                               25        12.5      8.33
cycles per leaf group (64/7 nodes)            229       114       76
16 groups                                     3,657     1,829     1,219
largest FENCE_GUARD at full throughput        2,047     1,500     about 1,000
============================================= ========= ========= =========

At one lane the window of 16 groups covers 3,657 cycles, so the register's
full range (11 bits) keeps full throughput. The workload run used a guard of
1,500 at one lane and measured 25.2 lane cycles per node. At two lanes a
guard of 1,500 leaves about 18% of the window for the uneven cost of groups
(a group that completes H parents costs up to 7 nodes more than the average)
and the three-cycle answer path. At three lanes the window covers about 1,220
cycles. The core unit bench measured 31.6 lane cycles per node there with
FENCE_GUARD of 1,500, above the goal of 26, so we give about 1,000, which
keeps a similar margin. A guard beyond these figures slows the walk to 16
groups per FENCE_GUARD + 3 cycles. The claim window also bounds how far WAIT
runs ahead of the walk, to 128 leaves (8 KiB).

After the job
~~~~~~~~~~~~~

After completion the region stays at WAIT until software writes CTRL.RELEASE.
The released flag lives in the configuration domain. It is set by RELEASE
while STATUS.DONE is 1 and cleared when a job passes its checks, by either
reset and by KEY_CLEAR. A reset of either domain alone keeps the saved
region, so the region that the last job touched answers WAIT after it. The
software sequence around RELEASE is given in the Loddon-ITR integration
notes.

Job-open state
~~~~~~~~~~~~~~

The configuration domain also holds a job-open flag. It is set when a job
passes its checks and cleared by an accepted RELEASE. Like the saved region,
it is kept through a reset of either domain alone and cleared only while
both resets are asserted together.

While job-open is set, a START runs with OLD_TREE taken as clear, whatever
MODE.OLD_TREE holds. The hardware masks the bit as the job copies it. A job
that ended without a release (abort, error, core reset, or completion not
yet released) may have rewritten part of the tree under the new key, so OLD
is no longer safe for any unclaimed leaf of it.

The saved region holds one region. Software that starts a different region
while one is open must set FENCE_BELOW and FENCE_ABOVE so that the open
region answers WAIT, because the tracker then no longer knows it.

Model check
~~~~~~~~~~~

The fence protocol is checked in two Murphi models, a message model and a
cycle model, at the smallest region in which requests collide.
``make model`` runs them outside CI. Their properties, results and fault
variants are given in Fence protocol models. Five rules of the first version
of this specification failed there. The guard was applied only under
OLD_TREE, the inline bound covered only OLD answers, a restart could ask for
OLD_TREE, a configuration reset cleared the saved region, and a failed START
saved its empty region. The rules above are the changed ones.

Clocks and crossings
--------------------

========== ========================================================= ========== ================================================
clock      source                                                    period     domain
========== ========================================================= ========== ================================================
core_clk   port                                                      1.176 ns   everything except the configuration domain
cfg_clk    port, core_clk divided by two outside, rising edges       2.352 ns   ``itr_regs``, AXI4-Lite, ``irq``, saved region,
           aligned                                                                released flag, job-open flag
========== ========================================================= ========== ================================================

cfg_clk comes from the controller's clock unit, so the AXI4-Lite master
outside and our registers see the same clock. The divider is outside the
block, so no path inside leads from the core_clk port to the cfg_clk port;
the SDC therefore defines cfg_clk as a clock of its own at its port with the
divided clock's edges (period 2,352 ps, rising at 0 with core_clk), which
keeps the two on one time origin. There are no asynchronous clocks. Every path
between the domains is a timed single-cycle path of 1,176 ps and carries no
exception.

- Commands cross from cfg_clk to core_clk as a toggle with a 3-bit code held
  stable beside it. The command receiver turns a new toggle into a pulse of
  one core cycle, and the job controller acts on it in the next cycle. The
  bound at the ports is given in the Loddon-ITR interface note (Commands).
- Events cross from core_clk to cfg_clk as toggles. The job controller flips
  a toggle one core cycle after each rise of DONE, ERROR and KEY_VALID, and
  at each rejected command and each job that passed its checks. The
  configuration domain compares every toggle with its own copy at each
  cfg_clk edge, so a level that is high for a single core cycle still sets its
  IRQ_STATUS bit. The bit is set 2 or 3 core_clk cycles after its level
  rises, and ``irq`` follows one cfg_clk cycle later. The job toggle writes
  the saved region and sets job-open, even during a configuration reset.
- The core reads the configuration registers directly and copies them at
  START. The configuration domain reads STATUS, ERROR_CODE, ROOT and
  NODE_COUNT directly from core levels.
- STATUS.BUSY is the core's busy level ORed with a flag that the
  configuration domain sets at the START write and holds for two cfg_clk
  cycles, until the core's own level has risen. Software that polls BUSY
  right after START therefore never reads 0 while the command crosses.

While either domain is in reset, each receiving side copies the sending side's
toggle instead of comparing with it. The start or end of a reset
therefore never creates a command or an event. What a reset does to a
command still crossing is given in the Loddon-ITR interface note (Clocks and
resets). An event during a configuration reset sets no IRQ_STATUS bit, but
STATUS still shows it.

Resets
------

Each domain has its own active-low reset port, synchronized by two flops in
its own domain. ASAP7 has no scan flop with an asynchronous reset, so every
flop resets synchronously. The internal reset follows its port by two cycles
of its own clock at both edges, and an asynchronous port edge can cost one
more cycle.

=========== ===================== ============================ =============================================================
reset       minimum at the port   internal reset at least      what needs it
=========== ===================== ============================ =============================================================
core_rst_n  8 core_clk (9.4 ns)   7 core cycles                Every core flop clears in one cycle with the gates open. The
                                                               configuration side must see the reset at one cfg_clk edge,
                                                               which needs 3 cycles at the port.
cfg_rst_n   8 cfg_clk (18.8 ns)   7 cfg cycles                 Every configuration flop with a reset value clears in one
                                                               cycle. The core sees the reset at every core edge, which
                                                               needs 2 cycles at the port.
=========== ===================== ============================ =============================================================

Eight cycles leave more than twice what each domain needs. With scan_mode high
the synchronizers are bypassed and the reset ports act directly. The SRAMs are
not cleared, because every job writes each entry before reading it.

A reset of one domain alone acts as follows. The port view is in the
Loddon-ITR interface note (Clocks and resets).

============================ ============================================= =============================================
part                         core reset alone                              configuration reset alone
============================ ============================================= =============================================
job                          ends, with neither DONE nor ERROR             runs on from the copies taken at START
key, held copies, lanes      cleared                                       kept
configuration registers      kept                                          reset values
saved region                 kept, answers WAIT until released             kept
job-open flag                kept                                          kept
released flag                cleared                                       cleared
fence answers in flight      dropped, no ``fence_rsp_valid``               answered
AXI4 transfers               dropped, with the fabric port reset alike     continue
AXI4-Lite response in flight continues                                     dropped
============================ ============================================= =============================================

The saved region and the job-open flag are cleared only in a cycle in which
both internal resets are asserted together, as at power-on. A reset of one
domain alone must not lose them, because the region of a job that it cuts
would otherwise fall under FENCE_BELOW or FENCE_ABOVE, or a following START
could have OLD_TREE honoured.

Scan and clock gating
---------------------

Each lane has two clock gates (``itr_clock_gate`` around the kit's
``ICGx1_ASAP7_75t_L``). One is on the state register and opens while a node
is in flight and during a key load, a clear or a reset. The other is on the
held copy and opens at the end of a key load, for a clear and during reset.
Idle lanes therefore do not toggle. At one lane the lane holds 3,200 of the
9,025 flops at synthesis (First synthesis), and nothing else is gated.

Scan is full scan in 16 chains, stitched after placement. At one lane the
chains hold 563 or 564 flops each, against 764 or 765 at two lanes (First
placements), and about 970 at three lanes by the synthesis count. A lockup
latch is placed wherever a chain passes from one clock to the other. Each
domain's flops are ordered on a serpentine of their own, so only one chain
changes clock and one latch is needed. The SRAMs are not in the chains.

- In shift mode both clock ports run at 200 MHz from the tester and scan_en
  is high.
- scan_en opens every clock gate.
- scan_mode bypasses the reset synchronizers.
- scan_mode rises only after a core reset, so that no key material is left
  to shift out.

The RTL drives ``scan_out`` low. Chains are inserted after synthesis, so
equivalence with the RTL is checked in functional mode with scan_en low. A
shift simulation through every chain checks the stitching. The stitched
netlist drives each ``scan_out`` bit from the last flop of its chain, so no
output of the netlist shows whether the RTL drives it low; a four-state
simulation of the RTL (``make scan-out``) checks that every bit is low from
time zero, in reset, in functional use and with scan_en and scan_mode high,
and fails on a copy of the RTL without that assignment.

Floorplan
---------

The floorplan follows the data flow. The 512-bit buses come in at the south
edge, go through the staging and write-back macros and meet in the node
loader, which sends one 584-bit message north to the lane. Digests go east to
the level buffers, which feed the write-back pair below them.
``flow/floorplan.py`` sizes the die and places the macros and pins by these
rules.

Area and outline
~~~~~~~~~~~~~~~~

The six macros take 7,629 um2 (four ``fakeram7_64x256`` of 33.250 x 46.800 um
and two ``fakeram_256x64`` of 16.720 x 42.000 um). With the one-lane netlist
of the first synthesis they make 13,707 um2, which at 45% utilization needs a
core of 30,460 um2, about 191 um wide at 1.2:1. The south band is wider than
that, so it sets the width:

=========================================== ==========
south band                                  width (um)
=========================================== ==========
four 64x256 macros                          133.000
two channels of 22.046 um                   44.092
halos of 2.160 um beside the gap            4.320
rows between the pairs, at least            14.000
one site each side for snapping             0.108
total                                       195.520
=========================================== ==========

The die is 197.792 x 164.700 um (1.201:1). Its width is 0.192 x 1030 + 0.032
um. The reserved M7 tracks require a width of this form, and n = 1030 is the
smallest whose core holds the band. The height follows from the
aspect ratio. The core is inset by 2.160 um at the south and north
edges (8 rows, and a whole number of M4 pitches, so that macros on the core
edge have their M4 pins on tracks) and by 1.080 um at the west. Snapping the
core width to the site grid leaves 1.124 um at the east. The core is
195.588 x 160.380 um (594 rows), which is 31,368 um2.

====================================== =========== ================= ===========
stage (run)                            cells (um2) with macros (um2) utilization
====================================== =========== ================= ===========
synthesis, one lane (First synthesis)  6,078       13,707            43.7%
placed (place3)                        6,886       14,515            46.3%
after the tree and hold repair (cts3)  7,646       15,275            48.7%
====================================== =========== ================= ===========

The placed areas include 3,369 taps and end caps. Utilization starts below
45% because the south band, not the cell area, sets the width. Each further
lane adds about 2,500 um2 at synthesis and needs a larger outline, so a
change of LANES in a configuration must be made before that
configuration's RTL freeze, when its outline is fixed. This binds the base
at LANES = 1; the two-lane derivative has its own outline and freeze
(Two-lane derivative).

RTL freeze
~~~~~~~~~~

The RTL is frozen, with LANES = 1, from the run recorded in runs/ as ``make
signoff`` (the first whole sign-off run on a routed GDS of the rebuilt block).
Its synthesis gives about 13,830 um2 of cells and macros, 44.1% of the core. At
45% and 1.2:1 that area needs a core of 30,740 um2, about 192.1 x 160.1 um,
which is narrower than the south band (195.520 um). The frozen outline is
therefore the narrowest of the form 0.192 n + 0.032 um whose core holds the
band:

============ ============================================
die          197.792 x 164.700 um (n = 1030), 1.201:1
core         195.588 x 160.380 um
utilization  44.1% at synthesis, cells and macros
============ ============================================

From the freeze on, a change to the RTL needs a reason from a report, a
review or a failing test, named in the commit that makes it.

Pins
~~~~

====== ========= ======= ======================================================== ====================
edge   layer     pins    content                                                  length at 0.096 um pitch
====== ========= ======= ======================================================== ====================
south  M5        1,136   AXI4 master (R 517, W 515, AR 50, AW 50, B 4)            109 um
west   M4        558     fence port 45, key sideload 513                          54 um
north  M5        145     AXI4-Lite 106, irq, clocks and resets 4, scan 34         14 um
east   none      0
====== ========= ======= ======================================================== ====================

Pins are no closer than two tracks (0.096 um) apart. The R pins are spread
over about 50 um centred on the staging channel and the W pins over about
50 um centred on the write-back channel. The AR, AW and B pins lie between
the two macro pairs. The west pins start 8 um above the staging macros, with
the two key shares interleaved bit by bit. On the north edge the clocks and
resets are in the middle, the scan pins to the west and the AXI4-Lite pins
and ``irq`` to the east.

South band
~~~~~~~~~~

The 64x256 macros carry all their pins on their west side on M4, with the
read data in the bottom 12.3 um. Each pair faces a channel, the west macro
placed MY and the east one R0, so both pin sides face the channel.

=============== ===================== ================== =============
instance        macro                 lower left (um)    orientation
=============== ===================== ================== =============
staging 0       ``fakeram7_64x256``   1.080, 2.160       MY
staging 1       ``fakeram7_64x256``   56.376, 2.160      R0
write-back 0    ``fakeram7_64x256``   108.122, 2.160     MY
write-back 1    ``fakeram7_64x256``   163.418, 2.160     R0
level bank 0    ``fakeram_256x64``    179.948, 48.960    R0
level bank 1    ``fakeram_256x64``    179.948, 90.960    R0
=============== ===================== ================== =============

The floorplan script computes these from the core outline. The two macros of
a pair are 55.296 um apart (1,024 sites), and the level banks' y is kept on
the M4 pitch.

- The two channels and the gap between the pairs share
  195.588 - 4 x 33.25 = 62.588 um. Channels of 22.046 um leave a gap of
  18.496 um, or 14.176 um of rows inside the halos, for the job controller
  and the AR, AW and B registers.
- A channel has 59 vertical tracks per um on M3, M5 and the free M7 tracks,
  about 1,300 in 22 um. Above the read-data pins it carries the 512 read-data
  nets north to the loader and the roughly 230 pin nets that land under it,
  which is about 57% of the tracks (estimate). The rest of the channel holds
  the AXI register slice of its bus.
- The pin nets that land over a macro run north on M5 and M7 and turn into
  the channel on M6 above the bottom 13 um, where the read data escapes.
- The parent line reaches the write-back macros over the macro tops on M6,
  not up the channel.
- Every macro is flush with a core edge or keeps at least 14 um of rows to the
  next macro, so that taps reach every row. The level banks stand on
  write-back 1 at the east core edge.

At first the read-staging channel did not route. The global route after the
tree stopped with 2,602 overflow at one lane (cts3), all of it below y = 25 um
in and beside that channel, and none in the write-back channel. The loader's
read multiplexer had been placed beside the staging macros' pins, so the
write-back read bus crossed the south band on M6 over the macros. The flow
now moves the multiplexer, the cells behind it and the message register
above the staging pair before legalization, so that both read buses leave
their channels northward, and the global route has had no overflow since
(route1). The cells in the 17 um above each channel mouth are padded by a
site on each side, which took the router's last violations out of the
mouths (padE).

Loader and lane
~~~~~~~~~~~~~~~

The loader sits above the heads of the two channels and sends its 584-bit
message north into the lane. With one lane the message has a single
destination, so no band is set aside for it. The lane is a compact region
above the staging pair, with the assembler east of it beside the level banks,
and the job controller, registers and command receiver north of them. The
fence tracker and the key entry belong at the west edge beside their pins.

The base sets no placement regions, so these positions are left to the
placer. In place3 the middle 80% of the lane's flops span x = 24 to 94 um and
y = 58 to 100 um, and the loader's span y = 40 to 94 um. The fence tracker's
flops landed at x = 101 to 118 um and y = 119 to 140 um, about 100 um from the
fence pins, and the released layout keeps them there: the fence port meets
its budgets with a wide margin. The two-lane derivative holds the tracker at
the west edge with a placement region (Two-lane derivative).

A larger LANES needs a new outline, which the two-lane derivative has
(Two-lane derivative).

Two-lane derivative
-------------------

The controller plans two lanes, one node per 13 cycles or about 65 M nodes/s.
The derivative ``loddon_itr_2lane`` is the same RTL, sources and testbench
with LANES = 2, set by the define ``ITR_LANES`` in its design description. It
has its own outline, floorplan, clock trees and sign-off configuration, and
the base stays as released.

============================ ======================= =========================
figure                       base                    two-lane derivative
============================ ======================= =========================
LANES                        1                       2
sign-off configuration       ``loddon_itr``          ``loddon_itr_2lane``
flow variant                 ``base``                ``2lane``
die (um)                     197.792 x 164.700       212.576 x 177.120
core (um)                    195.588 x 160.380       210.384 x 172.800
cycles per node (workload)   25.2                    12.7
nodes per second at 0.85 GHz 33.7 M                  67 M
cells at synthesis           45,658                  63,521
flops at synthesis           9,026                   12,238
cell area at synthesis       6,208 um2               8,726 um2
placed cells, final          50,382                  68,519
hold buffers, final          3,788                   4,904
power on the workload, TT    53.05 mW                60.04 mW
============================ ======================= =========================

The workload run of the testbench (seed 1) measured 6,464 cycles for 510
nodes at two lanes, which is 12.7 cycles and 25.3 lane cycles per node.
The final figures are those of the closing runs of the mended RTL,
release 1.0.2 (make signoff of 5290e95) for the base and make signoff-2lane
of 3d7e03f for the derivative; figures across the SRAMs are estimates. The
synthesis rows are those of the RTL freeze, from which the outline below is
derived, with the define as the only difference. The mended RTL synthesizes
to 45,676 and 62,671 cells in those runs.

Outline and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The outline follows the base's rule. Cells and macros at synthesis take
8,726 + 7,629 = 16,355 um2, which at 45% utilization needs a core of
36,344 um2, or about 208.8 x 174.0 um at 1.2:1. That is wider than the south
band (195.520 um), so the band does not set the width this time. Of the widths
0.192 n + 0.032 um, n = 1107 gives the core nearest that area:

============ ============================================
die          212.576 x 177.120 um (n = 1107), 1.200:1
core         210.384 x 172.800 um (640 rows), 36,354 um2
utilization  45.0% at synthesis, cells and macros
============ ============================================

The core is inset as in the base, by 2.160 um at the south and north edges
and 1.080 um at the west, with 1.112 um left at the east. The die's width
keeps the reserved M7 tracks symmetric about its centre, so the block lines up
with the top level's tracks in R0 and MY.

The derivative's RTL is frozen with the base's RTL at LANES = 2. A change of
LANES in either configuration needs a new outline and therefore a new RTL
freeze of that configuration.

Floorplan
~~~~~~~~~

The derivative keeps the base's data flow and pin plan. The floorplan script
places the macros and pins from the core outline, so only the outline
differs.

=============== ===================== ================== =============
instance        macro                 lower left (um)    orientation
=============== ===================== ================== =============
staging 0       ``fakeram7_64x256``   1.080, 2.160       MY
staging 1       ``fakeram7_64x256``   56.376, 2.160      R0
write-back 0    ``fakeram7_64x256``   122.918, 2.160     MY
write-back 1    ``fakeram7_64x256``   178.214, 2.160     R0
level bank 0    ``fakeram_256x64``    194.744, 49.536    R0
level bank 1    ``fakeram_256x64``    194.744, 92.112    R0
=============== ===================== ================== =============

- The gap between the macro pairs grows from 18.5 to 33.3 um (29.0 um of rows
  inside the halos). It holds the job controller and the AR, AW and B
  registers, as in the base.
- The south, west and north pins keep their sides, layers, order and pitch:
  1,136 south on M5, 558 west on M4 and 145 north on M5. The R pins are
  centred on the staging channel (x = 45.3 um), the W pins on the
  write-back channel (x = 167.2 um), and the AR, AW and B pins between the
  pairs.
- The loader sits above the heads of the two channels, in the band of about
  21 um between the macros and the lanes, which also carries the 584-bit
  message north to both lanes.
- The two lanes stand side by side across the middle of the core, above the
  loader, each a compact region with its state, its held copy and its two
  clock gates. Lane 0 lies to the west, above the staging pair, and lane 1
  to the east of it, above the gap and write-back 0.
- The assembler sits east of lane 1 beside the level banks, which stand on
  write-back 1 at the east core edge. The job controller and the AR, AW and
  B registers lie in the gap between the pairs, the registers and command
  receiver north of the lanes, and the fence tracker and key entry in a
  strip of about 20 um at the west edge beside their pins (the fence pins
  at y = 159 to 167 um).

Left to itself, the placer stacked the two lanes over the west half, so that
the message crossed lane 0 to reach lane 1 (Two-lane placement, trA). Each
lane therefore has a region of 70 x 90 um for global placement, lane 0 from
x = 20 um and lane 1 from x = 92 um, both from y = 72 to 162 um
(``LANE_REGIONS`` in flow/config.mk). A lane's registers and clock gates,
and every combinational cell whose registers are all that lane's, join its
region: about 16,800 cells and 2,680 um2, 42% of it. The fence tracker's
registers, and the logic that feeds them or the fence outputs alone, have a
region of 18 x 30 um at x = 2 to 20 um and y = 142 to 172 um
(``FENCE_REGION``), about 810 cells and 123 um2. The regions are removed
after global placement, because detailed placement would keep every other
cell out of them, the tree and repair buffers among them.

Clocking, scan and power
~~~~~~~~~~~~~~~~~~~~~~~~

The clock structure carries over by query, for two lanes:

- core_clk enters through its BUFx12 beside the pin. cfg_clk enters
  through delay buffers whose count the flow sets from the derivative's own
  mean arrivals, until cfg_clk is less than 7 ps ahead of core_clk at FF;
  the last buffer's drive strength, or one more buffer, then brings it
  nearest 5 ps behind core_clk at FF with SS within 25 ps
  (``CFG_CLK_FINE_BALANCE``). In the closing run it lies 23.0 ps behind at
  SS and 7.1 ps at FF.
- The input port registers, the key gate and the two staging SRAMs hang on
  the input branch, which leads the core_clk mean by 12 to 28 ps at FF.
  Output port registers stay on the main tree at the mean, and both sets
  are held within 5% of the period of the mean at every corner.
- Each lane's state tree is built by the tree builder below its state gate,
  and its held tree is rebuilt as a mirror of it below the held gate.
- The tree builder pads every branch with delay buffers to its deepest one,
  the key register's below the input branch's root. Once that root is
  taken to the entry, the padding is surplus, so the derivative's flow
  removes the input branch's padding and then one delay buffer at a time
  from the latest of the main tree and the lanes' gates at FF, as long as
  the input branch keeps its lead (``TREE_DELAY_TRIM``). This keeps the
  lanes and the main tree within about one buffer of each other at FF and
  brought the core_clk mean from 411.5 ps to 299.5 ps at SS in the closing
  run (182.4 ps at FF). There, lane 1's trees run 12.4 ps before lane 0's
  at FF (20.6 ps at SS), one buffer apart.
- A register that the tree builder hangs on a trunk net, one that also
  drives clock buffers, moves to the output of the nearest buffer on that
  net (``TRUNK_REGISTERS``); in the closing run this moved the input port
  register key_valid_q, which the fence region had placed 60 um from its
  trunk's driver.
- The key register feeds the state of both lanes at KEY_LOAD. In the base its
  path into the lane carries the least hold slack (+2.8 ps at FF), because the
  key register launches from the early branch. Lane 1 lies further from the
  key entry, so its copy of that path has more wire. In the derivative the
  key gate's own tree clocked the key register 49 ps before lane 0's state
  at FF (pass1), so its clock is set until the key register lies within
  8 ps of the midpoint between its sources (the registers of the key
  shares' sum) and the lanes' state at FF: delayed by BUFx4 when early, and
  moved up the input branch when late after the trim.

The 12,238 flops make 16 chains of 764 or 765 flops, about 200 more than the
base's, with one lockup latch where a chain passes from core_clk to cfg_clk.
The power grid keeps the base's layers and pitches. Two lanes hash twice as
many nodes per cycle as one, so the lanes' share of the power roughly doubles
on the workload, over a core 16% larger. The static drop must stay within 2%
of the supply on each rail, against 0.97% and 1.09% in the base's release run.

Layers and power
----------------

Signals use M1 to M7, and M8 and M9 carry power. The top level routes its
cross-chip buses over the block on every third M7 track, so those tracks are
reserved.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

M7 is vertical with a 0.064 um pitch, and track k lies at
x = 0.016 + 0.064 k from the die origin. Track k is reserved when k is a
multiple of 3, which puts the reserved tracks at 0.016 + 0.192 m. The die
has 3,091 M7 tracks, of which 1,031 are reserved and 2,060 are free.

- No block geometry may touch a reserved track or come within M7 spacing
  (0.032 um) of its 0.032 um wire, so every shape keeps 0.048 um from a
  reserved track's centre.
- The flow defines M7 routing tracks only on the free tracks, as two patterns
  at a 0.192 um pitch (x = 0.080 + 0.192 m and 0.144 + 0.192 m).
- A wire wider than 0.032 um needs 0.072 um spacing. The space between two
  reserved wires is 0.160 um, which would leave room for a strap only
  0.016 um wide, so M7 straps are minimum-width wires on free tracks.
- The LEF abstract leaves the reserved tracks open.
- The die width minus 0.032 um is a multiple of 0.192 um, so the reserved
  pattern is symmetric about the die's centre. The last track (k = 3,090,
  x = 197.776 um) is reserved, as is track 0. A block placed at an x that is a
  multiple of 0.192 um therefore lines up with the top level's reserved tracks
  in R0 and in MY.

Signal routing keeps two thirds of M7. The script that checks the routed
database reports every shape within 0.048 um of a reserved track's centre.

Power grid
~~~~~~~~~~

The grid uses M1 and M2 rails, M5 and M6 straps, minimum-width M7 straps on
free tracks, and M8 and M9 straps, with the block's supply pins on M9. We
start with a VDD and VSS pair of M7 straps every 5.376 um (28 periods of
0.192 um), which takes 2 of every 56 free tracks, and the drop analysis sets
the final pitches. The macros connect through their M4 supply pins to the M5
straps. The static drop must stay within 2% of the supply on each rail, with
2.5 mW added for each SRAM (an estimate).

Timing
------

============================== =========================================================
item                           value
============================== =========================================================
setup corner                   SS, 0.63 V, 100 C, 5% OCV on cells and nets
hold corners                   SS and FF
core_clk                       1.176 ns, 35 ps setup and 8 ps hold uncertainty
cfg_clk                        2.352 ns, the same uncertainties
between core_clk and cfg_clk   55 ps setup and 28 ps hold uncertainty (port skew added)
scan shift                     5 ns on both clocks
Vt                             LVT for flops and clock buffers, SLVT at most 35% of cells
============================== =========================================================

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, so insertion
delay does not eat into them. Every port is registered close to its pin.

================ ========== =========== ===========================================
interface        outside    period      inside, less uncertainty
================ ========== =========== ===========================================
AXI4 master      590 ps     1,176 ps    551 ps
fence port       410 ps     1,176 ps    731 ps
key sideload     530 ps     1,176 ps    611 ps
AXI4-Lite, irq   1,060 ps   2,352 ps    1,257 ps
================ ========== =========== ===========================================

The south pins lie at most about 40 um of route from their register in the
channel, so the tightest budget has a short route. The fence pins are meant
to lie beside the tracker, which place3 did not yet achieve (see Loader and
lane).

Clock tree budgets
~~~~~~~~~~~~~~~~~~

The tree builder balances each clock on its own. At one lane the cfg_clk tree
has about 570 sinks against some 8,500 on core_clk, and left alone the
configuration copied at START would fail hold by about 130 ps on some 400
bits. The cfg_clk tree is therefore delayed after clock tree synthesis.

===================================================== ================= ====================================
budget                                                value             where it is met
===================================================== ================= ====================================
port skew between core_clk and cfg_clk                20 ps, SS and FF  top level, and in our inter-clock
                                                                        uncertainty
mean arrival of cfg_clk sinks against core_clk sinks  within 30 ps      cfg_clk tree delayed, at SS and FF
output port registers against their clock's mean      within 30 ps      every corner
input port registers against core_clk's mean          ahead, within     every corner; about 18 ps ahead at
                                                      58.8 ps (5%)      FF, where their hold binds
skew within one lane's gated branch (target)          20 ps at SS       round loop
skew across core_clk (target)                         50 ps at SS       paid for in hold buffers
clock slew at register pins                           60 ps at TT       tree built at SS
===================================================== ================= ====================================

Between the domains the worst case is 55 ps of uncertainty and 30 ps of
arrival difference, which leaves 1,091 ps of the 1,176 ps for a crossing path,
and hold needs 58 ps plus the flop's hold time. Within a lane, the round loop
keeps 1,121 ps of the period for clock-to-output, logic, wire and setup. A
project script reports both trees' arrivals at each corner and the worst
setup slack of each lane's round loop at SS.

The clock tree runs put core_clk's mean arrival at 340 ps at SS and 203 ps at
FF (First clock trees). Seven BUFx4 at the cfg_clk root bring its mean to
within 2 ps of core_clk's at SS and 5 ps at FF. At one lane the round loop
keeps about 530 ps of setup slack (place3 and cts3). The skew across core_clk
was 290 ps at SS in cts3, far above its target of 50 ps: the SRAM clock
pins, hung three levels up the register tree, loaded its trunk nets and
slowed a south-east branch by about 70 ps. Each SRAM now hangs on the tree
through a buffer of its own; in the make signoff run of 19b2f78 the
registers' skew was 49.2 ps, the port registers lay within 25.4 ps of the
mean arrival, and cfg_clk's mean was within 2.7 ps of core_clk's at SS and
5.0 ps at FF (47.2, 29.7, 0.2 and 5.0 ps in the release run of 7f9aa5e).
The scan chains follow the clock tree's leaves, so most shift paths need no
hold buffer; the remaining hold work fell on the port paths, between the
lane's two gated trees, into the SRAMs and on the crossings: 4,894 hold
buffers in that run's final database, 2,047 of them behind input ports.

Release 1.0.1 moves that hold work to the clock where the tree is its
cause:

- core_clk enters through one BUFx12 beside its pin, as cfg_clk enters
  through its delay buffers, so each clock port loads a single cell input
  and the trees' balance no longer depends on the top level's driver.
- Input budgets count from the mean arrival, and hold is checked from the
  reference's early arrival to the capturing register's late one, so an
  input register clocked at the mean needs data delay behind its port. The
  ungated core_clk registers that capture an input port (and drive no
  output) hang on a branch of their own, taken from the entry buffer and
  delayed until it leads the mean by about 18 ps at FF (30 ps at SS, within
  the 58.8 ps that port registers may lie from the mean). The key gate,
  whose register copies the key register, and the two staging SRAMs,
  written from the AXI read data registers, join the branch, so that the
  copies behind the ports keep their clocks together. Output port
  registers stay on the main tree, at the mean.
- The lane's held copy and its state copy into each other bit for bit
  under two clock gates. The held tree is rebuilt as a mirror of the state
  tree, each buffer a twin beside its original, so that each bit pair runs
  through the same cells and nearly the same wires at every corner. What
  those copies still need comes from the on-chip variation derates on the
  two gates' own trees below their common net.
- cfg_clk is delayed until it is less than 7 ps ahead of core_clk at FF,
  since the configuration copied at START needs data delay for each
  picosecond that it runs ahead.

The hold buffers then fell to 4,014 (1,225 behind input ports), at the cost
of more skew across core_clk (86.7 ps at SS, as the branch leads), 46.8 ps
more mean insertion at SS (27.8 ps at FF), 6.5 ps of setup at SS and a
hold margin at FF of +2.8 ps, on the key register's path into the lane
(make signoff of 7ccaa52, release 1.0.1).

Release 1.0.2 takes two steps of the derivative's tree stage for the base
too. Its key register's clock is delayed to the midpoint between the
registers it copies and the lane's state at FF, and a register that the
tree builder hangs on a trunk net moves to the nearest buffer's output. The
base's first run of the mended RTL had left key_valid_q on a trunk net of
the input branch, 84.6 ps before the mean at SS, and +0.6 ps of hold on the
key register's copy into the lane. With both steps the release has 3,788
hold buffers, port registers within 56.7 ps of the mean at SS, and +4.0 ps
of hold at FF on the loader's message block into the lane (make signoff of
5290e95).
