Loddon-ITR integration notes
============================

The memory controller carries four ``loddon_itr`` instances, one per DDR5
channel. Each instance has its own AXI4 port into its channel's memory fabric,
its own fence port to that channel's inline integrity engine, its own key
sideload port from the key manager, its own AXI4-Lite register window and its
own ``irq``. These notes list what the controller's top level must provide.
Ports and registers are specified in the Loddon-ITR interface note, and the
design and its budgets in the Loddon-ITR specification.

Placement
---------

- Place each instance at an x that is a multiple of 0.192 um.
- Use orientation R0 or MY only. MY moves the fence and key pins to the east
  edge, so it suits an instance that lies east of its inline engine.
- Route the top level's cross-chip buses over the block on the reserved M7
  tracks only. In block coordinates these are the tracks at
  x = 0.016 + 0.192 m um (every third track of the 0.064 um grid, from
  track 0). The block leaves them empty, and the placement rule above lines
  them up with the top level's own in both orientations.
- Connect power on M9, where the block has its supply pins. M8 and M9 carry
  the block's straps.

Clocks
------

- cfg_clk must be core_clk divided by two, with its rising edges aligned to
  rising edges of core_clk, from the controller's clock unit.
- The skew between the ``core_clk`` and ``cfg_clk`` ports of an instance must
  be at most 20 ps at SS and at FF. The top level must check it at both
  corners. The block's constraints take it as inter-clock uncertainty, and
  the block balances its two trees against each other from the ports on.
- In scan shift both clock ports run at 200 MHz from the tester.

Port timing
-----------

Input and output budgets count from the mean clock arrival at the block's
registers, as the constraints give them. Every input port path keeps hold
margin above its budget's minimum of 0, for the top level's own skew into
the ports. The block's flow repairs input hold against data 20 ps earlier
than the budget, so the margin does not depend on its wire estimates. In
the make signoff run of 1b5e214 the least hold slack of each group was:

================ ========= ========= =========
port group       SS, func  FF, func  FF, shift
================ ========= ========= =========
``scan_in``      45.1 ps   19.9 ps   20.0 ps
``fence_*``      78.7 ps   35.8 ps   35.9 ps
``key_*``        88.2 ps   35.0 ps   35.1 ps
``m_axi_*``      82.4 ps   36.2 ps   36.3 ps
``s_axil_*``     77.9 ps   35.2 ps   35.2 ps
================ ========= ========= =========

The top level may therefore use up to 19 ps of skew or early data into
``scan_in`` and 35 ps into the functional inputs at FF. ``make check-ports``
reports every port at SS and FF in both modes.

Resets
------

- ``core_rst_n`` must stay low for at least 8 core_clk cycles and
  ``cfg_rst_n`` for at least 8 cfg_clk cycles. Either may be asserted and
  released at any time, because both are synchronized inside.
- The memory fabric's AXI4 port that serves ``m_axi_`` must be reset together
  with ``core_rst_n``. A burst cut by a core reset is then dropped on both
  sides, and the next job starts on a clean port.
- The AXI4-Lite master should be reset with ``cfg_rst_n``, or it must accept
  that a transaction in flight when the configuration reset begins gets no
  response.
- At power-on both resets must be held low together for at least 8 cfg_clk
  cycles. The fence's saved region and job-open state are cleared only while
  both are asserted, and a reset of either domain alone keeps them.

Memory fabric port
------------------

The AXI4 port uses one ID and 64-byte beats. The fields that never change are
left out of the port, and the fabric side must take these values.

==================== ================= ============================================
field                value             meaning
==================== ================= ============================================
ARID, AWID           0                 one ID
RID, BID             not present       responses must return in issue order
ARSIZE, AWSIZE       3'b110            64 bytes per beat
ARBURST, AWBURST     2'b01             INCR
ARCACHE, AWCACHE     4'b0011           normal, non-cacheable, bufferable
ARPROT, AWPROT       3'b000            unprivileged, secure, data
WSTRB                all 64 bits set   full lines only
ARLOCK, AWLOCK       1'b0              normal access
ARQOS, AWQOS         4'b0000
ARREGION, AWREGION   4'b0000
==================== ================= ============================================

- ``m_axi_rready`` and ``m_axi_bready`` stay high whenever the core is out of
  reset, so the fabric never needs to hold a response.
- Bursts never cross a 512-byte boundary.
- At one lane, as built, a sustained rekey reads about 1.9 GB/s and writes
  about 0.27 GB/s. A zeroing job writes about 2.2 GB/s and reads nothing.
  Two lanes would double these figures and three would triple them.

Inline engine
-------------

The inline engine sits beside the west edge, because the fence port has only
410 ps of the cycle outside the block.

- FENCE_GUARD must be programmed to at least the engine's worst time, in
  core_clk cycles, to complete an access answered OLD or NEW, its reads,
  ancestor updates and write responses included. The exact rule is in the
  interface note (Fence query port). The rule leaves one cycle of margin, so
  any time the fabric needs before a completed write is seen by a read from
  another master must be added. The largest value that keeps full
  throughput is derived in the specification (Fence, Guard and throughput).
- A query accepted in the last two cycles before a core reset gets no answer.
  The engine must treat a query without an answer as WAIT and ask again.

Key manager
-----------

The key manager drives two 256-bit shares and ``key_valid``. It must hold
``key_valid`` high and both shares stable from before software writes
CTRL.KEY_LOAD until STATUS.KEY_BUSY or STATUS.KEY_VALID reads 1.

Software sequences
------------------

A rekey runs as follows.

#. Present the new key on the sideload port and write CTRL.KEY_LOAD. Wait for
   STATUS.KEY_VALID (or IRQ KEY_DONE).
#. Program REGION_BASE, TREE_HEIGHT, LEVEL_BASE[1] to LEVEL_BASE[H],
   FENCE_BELOW, FENCE_ABOVE and FENCE_GUARD.
#. Write MODE with ZERO clear. Set OLD_TREE only for the first rekey of a
   region whose old tree is whole, before the region's first RELEASE.
#. Write CTRL.START and wait for STATUS.DONE (or IRQ DONE). STATUS.BUSY reads
   1 from the START write on, so it can be polled at once.
#. Release the region as below.

A hot-added region runs the same sequence with MODE.ZERO set. The engine then
writes the zeroed leaves itself.

The region answers WAIT after completion until it is released. The RELEASE
sequence is:

#. Read ROOT_LO and ROOT_HI.
#. Install the new root in the inline engine as the region's root.
#. Flush the inline engine's cached nodes of the region.
#. Write CTRL.RELEASE. STATUS.RELEASED then reads 1 and the region answers NEW.

After an error, an abort or a core reset, part of the region is already under
the new key. Read ERROR_CODE, correct the cause and start again. The whole
region answers WAIT until that job completes and is released. The block keeps
the job open from the moment a job passes its checks until an accepted
RELEASE, and while it is open every START runs with OLD_TREE taken as clear,
whatever MODE holds. A job that completed but was not released therefore
counts as unfinished too.

The block saves one region. Before software starts a different region while
one is open, it must set FENCE_BELOW and FENCE_ABOVE so that the open region
answers WAIT.

Test
----

- Raise ``scan_mode`` only after a core reset. The reset clears every lane and held state, so no key material is
  shifted out.
- ``scan_en`` and ``scan_mode`` must be low in functional use.

Power
-----

The block keeps its static drop within 2% of the supply on each rail, at its
M9 pins. The top level's grid drop to those pins adds to it, so the
controller's budget must allow for both.

Hand-off views
--------------

``make views`` writes them to ``build/views`` from the final database
(``make signoff`` includes it):

============================= ==============================================
file                          contents
============================= ==============================================
``loddon_itr.gds``            the merged GDS of the block
``loddon_itr.lef``            LEF abstract: pins, supply pins on M9, and
                              obstructions; on M7 the obstructions are the
                              routed shapes themselves, so every reserved
                              track stays open (OpenROAD's own abstract,
                              which merges nearby shapes, is kept in
                              ``work/`` and fails the reserved-track check)
``loddon_itr_slow.lib``,      timing models at SS, TT and FF, each written
``_typical.lib``,             in an openroad session with that corner
``_fast.lib``                 alone, from the functional constraints on the
                              built tree and the extracted parasitics,
                              without the port drivers, so that the top
                              level times its own repeaters into the ports
``loddon_itr.v``              the final netlist
``loddon_itr.spef``           parasitics extracted from the routed database
``constraints/``              the SDC of each mode (``func.sdc``,
                              ``shift.sdc``) and the port budgets they share
============================= ==============================================

The reserved-track report (``make checks``, ``build/checks``) covers both
the routed database and the LEF abstract.

Place the block at an x that is a multiple of 0.192 um, R0 or MY. The
timing models include the block's own clock insertion in their arcs (a mean
register arrival of about 290 ps at SS and 175 ps at FF in the make signoff
run).
