Loddon-ITR interface
====================

This note gives everything that is seen at the ports and registers of
``loddon_itr``. It is written to be verified from. Internal structure is in
the specification (Loddon-ITR specification), which this note does not
repeat.

Conventions
-----------

- Every signal is active high unless its name ends in ``_n``.
- A transfer on a valid/ready pair happens in a cycle in which both are high.
- Addresses are byte addresses. Digests, lines and keys are little-endian:
  byte 0 of a line is bits 7:0.
- Verdicts on the fence port are encoded as follows.

  ======= ======== =====================================
  code    name     meaning
  ======= ======== =====================================
  2'b00   WAIT     retry later
  2'b01   OLD      verify and update under the old key
  2'b10   NEW      verify and update under the new key
  2'b11   (none)   never driven
  ======= ======== =====================================

Clocks and resets
-----------------

============== ===== ======= ===================================================
port           dir   clock   description
============== ===== ======= ===================================================
core_clk       in            core clock, 1.176 ns
cfg_clk        in            core_clk divided by two outside, rising edges aligned
core_rst_n     in    async   core reset, active low, synchronized inside
cfg_rst_n      in    async   configuration reset, active low, synchronized inside
============== ===== ======= ===================================================

Each reset is synchronized by two flops in its own domain. Every flop of the
domain then resets synchronously.

- ``core_rst_n`` must stay low for at least 8 core_clk cycles.
- ``cfg_rst_n`` must stay low for at least 8 cfg_clk cycles.

The internal reset of a domain rises 2 cycles of that domain's clock after
its port rises. No port accepts a transfer while the logic behind it is in
reset. The first transfer can be accepted in the cycle after the internal
reset ends, that is in the third rising edge of the domain's clock after
the port rises.

A core reset alone:

- ends a running job (STATUS.BUSY and STATUS.DONE read 0, the job's error
  fields read 0), stops every AXI4 transfer, clears the key, the held states
  and every lane;
- holds ``fence_req_ready``, ``m_axi_rready``, ``m_axi_bready`` and every
  AXI4 valid low;
- clears the released state of the fence, so that the region answers WAIT
  once the fence port is out of reset (FENCE_BELOW and FENCE_ABOVE keep
  their values);
- drops a fence answer still in its pipeline: a query accepted one or two
  cycles before the reset gets no answer;
- leaves every register of the configuration domain as it is.

The memory fabric's AXI4 port that serves ``m_axi_`` must be reset together
with ``core_rst_n``, so that a burst cut by the reset is dropped on both sides.

A configuration reset alone:

- returns every register to its reset value and holds ``s_axil_awready``,
  ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and
  ``s_axil_rvalid`` low, and ``irq`` low;
- lets a running job carry on from the copies that it took at START;
- clears FENCE_BELOW and FENCE_ABOVE to WAIT and clears the released state;
- keeps the fence's saved region and the job-open state. These two are
  cleared only while both resets are asserted together, as at power-on.

No command or event is created by the end of either reset. Commands cross
from cfg_clk to core_clk, and events from core_clk to cfg_clk, as toggles.
While either domain is in reset, the receiving side copies the sending side's
toggle instead of comparing with it. A command whose toggle has not reached
the core when either reset begins is therefore dropped, and only a START's
two-cycle BUSY flag shows (STATUS.BUSY reads 1 for two cfg_clk cycles after
the START write).

AXI4 master (south edge)
------------------------

One ID, in-order, 64-byte beats. The fields that never change are left out;
the integration notes give their values (ID 0, SIZE 3'b110, BURST INCR, CACHE
4'b0011, PROT 3'b000, LOCK 0, QOS 0, REGION 0, all 64 write strobes set).

================ ===== ====== =====================================================
port             dir   width  description
================ ===== ====== =====================================================
m_axi_araddr     out   40     read address, 512-byte aligned
m_axi_arlen      out   8      always 7 (8 beats)
m_axi_arvalid    out   1
m_axi_arready    in    1
m_axi_rdata      in    512    read data, one leaf line per beat
m_axi_rresp      in    2      2'b00 OKAY; anything else ends the job in error
m_axi_rlast      in    1      not read: the master counts the 8 beats of each burst
m_axi_rvalid     in    1
m_axi_rready     out   1
m_axi_awaddr     out   40     write address, 64-byte aligned
m_axi_awlen      out   8      0 for a parent line, 7 for a zeroed leaf group
m_axi_awvalid    out   1
m_axi_awready    in    1
m_axi_wdata      out   512
m_axi_wlast      out   1
m_axi_wvalid     out   1
m_axi_wready     in    1
m_axi_bresp      in    2      2'b00 OKAY; anything else ends the job in error
m_axi_bvalid     in    1
m_axi_bready     out   1
================ ===== ====== =====================================================

- Reads: each leaf group of eight leaves is read as one 8-beat burst at
  REGION_BASE + 512 g, in increasing g. At most 8 read bursts are outstanding.
- Writes: each parent line is written as one beat at LEVEL_BASE[k] + 64 j.
  In a zeroing job each leaf group is written as one 8-beat burst of zeros at
  REGION_BASE + 512 g. At most 16 write bursts are outstanding.
- The write data of a burst never precedes its address: the first W beat of a
  burst is sent in or after the cycle of its AW transfer. Write bursts are
  sent in the order of their addresses' transfers.
- ``m_axi_rready`` and ``m_axi_bready`` are high whenever the core is out of
  reset: the master always has room for the data of a read it issued.
- The order in which parent writes and zero writes leave is free, except that
  a parent line is written only after its eight children's digests exist.
  The testbench checks the set of writes and their data, not their order.

Fence query port (west edge)
----------------------------

================== ===== ====== ===================================================
port               dir   width  description
================== ===== ====== ===================================================
fence_req_valid    in    1      query from the inline engine
fence_req_ready    out   1      high whenever the core is out of reset
fence_req_addr     in    40     byte address of the leaf line; bits 5:0 ignored
fence_rsp_valid    out   1      high exactly two cycles after an accepted query
fence_rsp_verdict  out   2      WAIT, OLD or NEW
================== ===== ====== ===================================================

A query accepted in cycle t is answered in cycle t+2, one query per cycle, with
no back-pressure on the answer. The answer reads the state of the fence as it
stands in cycle t. The answer for a leaf also covers its ancestors.

The region of the answer is [base, base + 64 * 8^H), where base and H come
from the running job's copies while a job is running, and otherwise from the
copies that the configuration domain saved from the last job that passed
its checks. A START that fails its checks leaves the saved region as it was.
A saved height outside 1 to 8 gives an empty region. Here a job is running
from the end of its checks until it stops issuing (error, ABORT or
KEY_CLEAR) or completes. From then on the region answers WAIT until it is
released.

===================================== ===================================
address                               verdict
===================================== ===================================
below base                            FENCE_BELOW
at or above base + 64 * 8^H           FENCE_ABOVE
in the region, job running, claimed   WAIT
in the region, job running, unclaimed OLD if the job's OLD_TREE, else WAIT
in the region, no job, released       NEW
in the region, no job, not released   WAIT
===================================== ===================================

Claims. Before the master reads a leaf group (or, in a zeroing job, writes
it) it claims the group. Groups are claimed in increasing address order, so
the claimed part of the region is [base, claim limit). A claim made in
cycle c is seen by queries accepted from cycle c+1 on. The read of a claimed
group (``m_axi_arvalid`` first high), or in a zeroing job its write
(``m_axi_awvalid`` first high), is issued no earlier than cycle
c + 3 + FENCE_GUARD, which is FENCE_GUARD cycles after the first answer that
reflects the claim. The guard applies whatever OLD_TREE is, because an
address of the region may have been answered OLD or NEW just before the job
started (from FENCE_BELOW or FENCE_ABOVE, or after a release). Claims run up to 16
groups ahead of the reads, so throughput holds for FENCE_GUARD up to 1,500
cycles at two lanes, 1,000 at three and 2,047 at one.

Obligation of the inline engine: an access answered OLD or NEW in cycle a,
with its reads, ancestor updates and write responses, must be complete by
cycle a + FENCE_GUARD. The guard has one cycle of margin, so any delay of the
fabric in making a completed write visible must be added to FENCE_GUARD.

Job-open state. It is set when a job passes its checks and cleared by an
accepted RELEASE. A START made while it is set runs with OLD_TREE taken as
clear, because a job that ended without a release (abort, error, core reset,
or completion not yet released) may have rewritten part of the tree under
the new key. Software that starts a different region while one is open must
set FENCE_BELOW and FENCE_ABOVE so that the open region answers WAIT.

Released state. It is set by CTRL.RELEASE when STATUS.DONE is 1 and is
cleared when a job passes its checks, by either reset and by KEY_CLEAR.

A query that is accepted and then gets no answer because of a core reset
must be taken as WAIT by the inline engine.

Key sideload (west edge)
------------------------

================ ===== ====== =====================================================
port             dir   width  description
================ ===== ====== =====================================================
key_share0       in    256    first share of the 256-bit key
key_share1       in    256    second share; the key is key_share0 XOR key_share1
key_valid        in    1      both shares are valid
================ ===== ====== =====================================================

CTRL.KEY_LOAD samples both shares in the core cycle in which the command is
executed. If ``key_valid`` is low in that cycle, the command is rejected and
the key state does not change. The code that it reports is given under Error
codes.

AXI4-Lite slave (north edge, cfg_clk)
-------------------------------------

================ ===== ====== =====================================================
port             dir   width  description
================ ===== ====== =====================================================
s_axil_awaddr    in    12
s_axil_awvalid   in    1
s_axil_awready   out   1
s_axil_wdata     in    32
s_axil_wstrb     in    4
s_axil_wvalid    in    1
s_axil_wready    out   1
s_axil_bresp     out   2      always 2'b00
s_axil_bvalid    out   1
s_axil_bready    in    1
s_axil_araddr    in    12
s_axil_arvalid   in    1
s_axil_arready   out   1
s_axil_rdata     out   32
s_axil_rresp     out   2      always 2'b00
s_axil_rvalid    out   1
s_axil_rready    in    1
irq              out   1      IRQ_STATUS AND IRQ_ENABLE is not zero
================ ===== ====== =====================================================

- One write and one read are handled at a time. A write is taken when both
  AW and W have arrived, in the same cycle or apart; its B follows in the
  next cycle. A read's R follows in the cycle after AR.
- Byte strobes apply to every writable register, so a CTRL command or an
  IRQ_STATUS clear needs WSTRB[0].
- An address that names no register reads 0, and a write to it is ignored.
  Bits 1:0 of the address are ignored.
- A read and a write in the same cycle are both taken; the read returns the
  value from before the write.

Scan (north edge)
-----------------

============== ===== ====== ==========================================================
port           dir   width  description
============== ===== ====== ==========================================================
scan_en        in    1      shift enable; also opens every clock gate
scan_mode      in    1      test mode: reset synchronizers are bypassed
scan_in        in    16     chain inputs
scan_out       out   16     chain outputs
============== ===== ====== ==========================================================

``scan_en`` and ``scan_mode`` must be low in functional use. scan_mode must
rise only after a core reset, so that no key material is left in any lane or
held state when the chains are shifted out. Chains are stitched after
placement. In the RTL ``scan_out`` is driven low (``make scan-out`` checks
it). In the hand-off netlist each bit is driven from the last flop of its
chain, in functional use too, so it carries no meaning outside shift mode.

Registers
---------

32-bit registers on a 12-bit byte address. RW is read-write, RO read-only,
W1C write one to clear, WO write-only (reads 0).

====== ============== ==== ====================================================
offset name           type fields
====== ============== ==== ====================================================
0x000  ID             RO   [31:16] 16'h1DD0, [15:8] version 8'h01, [3:0] LANES
0x004  CTRL           WO   [0] START, [1] ABORT, [2] RELEASE, [3] KEY_LOAD, [4] KEY_CLEAR
0x008  MODE           RW   [0] ZERO (0 rekey, 1 zeroing), [1] OLD_TREE
0x00C  STATUS         RO   see below
0x010  ERROR_CODE     RO   [3:0] JOB_ERROR, [11:8] CMD_ERROR
0x014  REGION_BASE_LO RW   address bits 31:0
0x018  REGION_BASE_HI RW   [7:0] address bits 39:32
0x01C  TREE_HEIGHT    RW   [3:0] H, 1 to 8
0x020  LEVEL_BASE_LO  RW   LEVEL_BASE[k] bits 31:0 at 0x020 + 8 (k - 1), k = 1 to 8
0x024  LEVEL_BASE_HI  RW   LEVEL_BASE[k] bits 39:32 at 0x024 + 8 (k - 1)
0x060  FENCE_BELOW    RW   [1:0] verdict below the region
0x064  FENCE_ABOVE    RW   [1:0] verdict at and above the region's limit
0x068  FENCE_GUARD    RW   [10:0] guard in core_clk cycles
0x070  ROOT_LO        RO   root digest bits 31:0
0x074  ROOT_HI        RO   root digest bits 63:32
0x078  IRQ_STATUS     W1C  [0] DONE, [1] ERROR, [2] KEY_DONE, [3] CMD_ERROR
0x07C  IRQ_ENABLE     RW   [3:0] as IRQ_STATUS
0x080  NODE_COUNT     RO   nodes hashed in the current or last job
====== ============== ==== ====================================================

Every RW register resets to 0. Bits that the table does not list read 0 and
ignore writes. Writes to FENCE_BELOW or FENCE_ABOVE of the code 2'b11 store
WAIT.

STATUS
~~~~~~

===== ========== ==============================================================
bit   name       meaning
===== ========== ==============================================================
0     BUSY       a job is running (checks, walk or drain), or a START is still crossing to the core
1     DONE       the last job completed; ROOT is valid
2     ERROR      the last job ended in an error; JOB_ERROR gives the reason
3     KEY_VALID  a key is loaded and its held states are ready
4     KEY_BUSY   a key load is running
5     RELEASED   the fence answers NEW in the region
===== ========== ==============================================================

BUSY, DONE, ERROR, KEY_VALID, KEY_BUSY, JOB_ERROR, CMD_ERROR, ROOT and
NODE_COUNT are held in the core domain and read live, so an event during a
configuration reset is not lost. DONE, ERROR, JOB_ERROR, ROOT and NODE_COUNT
are cleared by an accepted START. A core reset clears all of them. KEY_VALID
falls when a KEY_LOAD is accepted and rises again when the new held states
are ready, so each key load raises KEY_DONE.

Error codes
~~~~~~~~~~~

==== =========== ========= ==================================================
code name        field     cause
==== =========== ========= ==================================================
0    NONE        both
1    HEIGHT      JOB_ERROR TREE_HEIGHT outside 1 to 8
2    ALIGN       JOB_ERROR REGION_BASE not 512-byte aligned, or a used LEVEL_BASE not 64-byte aligned
3    RANGE       JOB_ERROR the region or a level's node array passes 2^40, or two of them overlap
4    READ        JOB_ERROR a read response other than OKAY
5    WRITE       JOB_ERROR a write response other than OKAY
6    ABORTED     JOB_ERROR CTRL.ABORT during the job
7    KEY_CLEARED JOB_ERROR CTRL.KEY_CLEAR during the job
8    BUSY        CMD_ERROR START, KEY_LOAD while a job or a key load is running
9    NO_KEY      CMD_ERROR START without a loaded key
10   KEY_INVALID CMD_ERROR KEY_LOAD with key_valid low
==== =========== ========= ==================================================

BUSY takes precedence over NO_KEY and KEY_INVALID. CMD_ERROR holds the
reason of the last rejected command and is cleared by the next accepted
START, ABORT, KEY_LOAD or KEY_CLEAR. RELEASE and an ABORT while idle leave it
as it is. A rejected command changes nothing else.

Commands
~~~~~~~~

A write to CTRL with several command bits set executes only the first of
KEY_CLEAR, ABORT, START, KEY_LOAD, RELEASE that is set. Commands take effect
in the order of their writes' B responses, each within 4 core_clk cycles of
the first core_clk cycle in which its BVALID is high.

============ ==================== ===============================================
command      state                outcome
============ ==================== ===============================================
START        idle, key loaded     job starts: BUSY, configuration copied
START        job or key load      rejected, BUSY
START        idle, no key         rejected, NO_KEY
ABORT        job running          stop issuing, drain outstanding transfers, then ERROR with ABORTED
ABORT        idle                 ignored
RELEASE      DONE                 released state set; the region answers NEW
RELEASE      otherwise            ignored
KEY_LOAD     idle, key_valid high key sampled, key load runs (KEY_BUSY), then KEY_VALID and IRQ KEY_DONE. KEY_VALID rises at most 64 core_clk cycles after KEY_LOAD executes.
KEY_LOAD     idle, key_valid low  rejected, KEY_INVALID
KEY_LOAD     job or key load      rejected, BUSY
KEY_CLEAR    any                  key, held states and lanes cleared at once; released state cleared
KEY_CLEAR    job running          also: no further digest or write is issued, outstanding transfers drain, then ERROR with KEY_CLEARED
============ ==================== ===============================================

A job. At START the job copies MODE, REGION_BASE, TREE_HEIGHT, LEVEL_BASE[1]
to LEVEL_BASE[H] and FENCE_GUARD; later writes to them do not affect it. The
job first checks height, alignment and ranges in at most 64 cycles, and ends
in ERROR without any memory access if a check fails. When several checks
fail, the first of HEIGHT, ALIGN and RANGE is reported. The RANGE check
covers the region and the node arrays of levels 1 to H only. In a zeroing
job, and while the job-open state is set, OLD_TREE is taken as clear.

An ABORT or KEY_CLEAR during the checks ends the job in ERROR with ABORTED
or KEY_CLEARED before it passes, unless a check has already failed, in which
case that check's code is reported. The saved region, the job-open state and
the released state stay as they were, except that KEY_CLEAR still clears the
released state.

The job completes when the top node's digest is in ROOT and every write has
its B response; STATUS then reads DONE and IRQ DONE is raised. DONE, or ERROR
after a stop, rises within 100 core_clk cycles of the job's last read beat or
write response, or of the stop when nothing is outstanding.

Errors. On a read or write error, ABORT or KEY_CLEAR, the master stops
issuing, waits for every outstanding read beat and write response, then ends
the job with ERROR. The first cause is reported. No read or write address is
first offered more than 4 core_clk cycles after the error response or the
command's B response (its first core_clk cycle with BVALID high).

Interrupts. IRQ_STATUS bits are set when DONE, ERROR or KEY_VALID rises, or
when a command is rejected, and stay set until written with one. An event
in the cfg_clk cycle of a write that clears its bit leaves the bit set. An
event that happens while the configuration domain is in reset sets no bit.
``irq`` is IRQ_STATUS AND IRQ_ENABLE reduced by OR, from a flop on cfg_clk.

Throughput and latency
----------------------

With LANES lanes the block hashes one node every 26 / LANES cycles, sustained
under read latency up to 400 cycles, with FENCE_GUARD up to the figures given
under the fence port and write back-pressure within the fabric's normal
rate. A write stall of any length
stops the walk without loss: a leaf group is read only when write-back space
is reserved for every parent line that it completes.
