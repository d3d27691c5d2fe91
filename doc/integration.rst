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
- Signal pins lie on three edges: the AXI4 master on the south edge (M5),
  the fence and key ports on the west edge (M4), and the clocks, resets,
  AXI4-Lite port, ``irq`` and scan ports on the north edge (M5). The counts
  by edge and layer are in the table under "Port timing of the hand-off
  models".

Clocks
------

- cfg_clk must be core_clk divided by two, with its rising edges aligned to
  rising edges of core_clk, from the controller's clock unit.
- The skew between the ``core_clk`` and ``cfg_clk`` ports of an instance must
  be at most 20 ps at SS and at FF. The top level must check it at both
  corners. The block's constraints take it as inter-clock uncertainty, and
  the block balances its two trees against each other from the ports on.
- In scan shift both clock ports run at 200 MHz from the tester.
- The timing models carry the block's clock insertion in their arcs: each
  setup, hold and clock-to-output figure counts from the edge at the clock
  port. The mean rising arrival at the registers, from the port, as the
  models' own sessions measured it (no driver on the port) was
  324.8 ps for ``core_clk`` and 339.9 ps for ``cfg_clk`` at SS, 242.8 and
  251.0 at TT, and 195.7 and 198.7 at FF (``*_clock_arrival.txt``
  among the views, from the make signoff run of 5290e95, release 1.0.2).
  The top level balances its own registers against these figures.
- Each clock port drives a single cell input: ``core_clk`` a BUFx12 beside
  its pin, ``cfg_clk`` the first of the buffers that delay its tree. The
  balance of the two trees therefore hardly depends on the top level's
  drivers: in the make signoff run of 5290e95 ``core_clk``'s registers are
  reached 15.1 ps earlier than ``cfg_clk``'s at SS with an ideal edge at
  both ports and 13.8 ps earlier with BUFx4 drivers (``make checks``), where
  the make signoff run of 19b2f78 gave 25.7 and 3.5 ps, its core_clk port
  loading 17.7 fF. The top level still checks the
  difference of the two mean arrivals (at most 30 ps at SS and FF) with its
  own drivers. The scalar clock-tree figures of the models do not follow
  the driver's slew.
- The registers that capture an input port on ``core_clk`` are clocked
  ahead of the block's mean arrival (about 25 ps at FF and 45 ps at SS),
  which the port budgets count from; the registers that drive output ports
  are clocked at the mean. Both are within 58.8 ps of it at every corner.

Port timing
-----------

Input and output budgets count from the mean clock arrival at the block's
registers, as the constraints give them. Every input port path keeps hold
margin above its budget's minimum of 0, for the top level's own skew into
the ports. The block's flow repairs input hold against data 20 ps earlier
than the budget, so the margin does not depend on its wire estimates. In
the make signoff run of 5290e95 (release 1.0.2) the least hold slack of
each group was:

================ ========= ========= =========
port group       SS, func  FF, func  FF, shift
================ ========= ========= =========
``scan_in``      33.6 ps   21.8 ps   20.3 ps
``fence_*``      81.1 ps   38.0 ps   33.8 ps
``key_*``        79.2 ps   36.2 ps   31.9 ps
``m_axi_*``      74.1 ps   25.7 ps   21.4 ps
``s_axil_*``     71.2 ps   33.8 ps   33.8 ps
================ ========= ========= =========

The top level may therefore use up to 21 ps of skew or early data into
``scan_in`` and 25 ps into the functional inputs at FF in ``func``
(``m_axi_rdata``; 33 ps into ``s_axil_``, 36 ps into ``key_`` and 38 ps
into ``fence_``), and 20 ps into ``scan_in`` and 21 ps into ``m_axi_rdata``
in ``shift``. The make signoff run of 19b2f78 had 23.1 ps on ``scan_in``
and at least 26.7 ps on the functional inputs in ``func`` at FF; its input
registers were clocked at the mean, and the hold margin came from data
delay. ``make check-ports``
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

- The specification allows 2% of the supply as static drop on each rail.
  In the make signoff run of 5290e95 the block's own drop, fed over its
  M9 supply pins, was 0.97% on VDD and 1.09% on VSS, with each SRAM taken
  at 2.5 mW. That leaves 1.03% of VDD and 0.91% of VSS for the top level's
  grid down to the M9 pins, if the two together are held to 2%.
- Power on the sign-off workload (the testbench's workload run, at TT,
  0.70 V, 25 C) was 53.05 mW for one instance (clock network 8.05 mW,
  leakage 0.84 mW; 1,057 nJ over the 19.9 us window), as the ``signoff``
  command's power group reports it in the make signoff run of 5290e95. The
  four instances draw about four times that while all rebuild at once.

Port timing of the hand-off models
----------------------------------

The table below is generated from the SS and FF timing models and the port
budgets by ``scripts/port_models.py`` (``make views`` writes it as
``reports/port_models.rpt``). For each port group it gives the worst setup
or hold requirement of the inputs, or the latest and earliest
clock-to-output delay of the outputs at 4 fF, all from the edge at the clock
port, and sets them against the budget. "Left to top" is the part of the
cycle that the model leaves the top level, counted from its registers at
the block's mean register arrival, which is how the budgets count; the
setup margin is that less the budget. The hold margin is the mean arrival
less the hold requirement for inputs, and the earliest clock-to-output less
the mean arrival for outputs, since each budget allows data to change at
the mean arrival.

The models leave out the block's on-chip variation derates (5% each way:
a model written with the derates set to 1.0 was the same), its clock
uncertainty and the BUFx4 that sign-off puts at each port, so their margins
are wider than sign-off's flat figures. At FF the models give the
``m_axi_`` inputs +54.8 ps of hold where the flat timing gives 25.7 ps
("Port timing" above), and at SS a least setup margin of +207.4 ps (the
``m_axi_`` inputs) where the flat timing's least setup slack of any path
is +78.3 ps, both from the make signoff run of 5290e95. A top level that times the block from the
models should apply its own derates and uncertainty to the block's arcs as
well.

.. include:: port_timing.inc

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
``*_clock_arrival.txt``       each corner's mean register arrival from the
                              clock ports, from its model session
``reports/``                  the reserved-track report (the routed database
                              and the LEF abstract, each with the M7 shapes
                              checked and the count on or beside a reserved
                              track), the round-loop report (each lane's
                              worst state-to-state setup slack at SS, with
                              its path, and the exceptions that cover it),
                              and the port table above
``MANIFEST.txt``              each file with what it is, its corner or mode,
                              size and SHA-256, and the run and commit that
                              made it
============================= ==============================================

The timing models describe the functional mode. Scan shift is timed at the
top level from the netlist, the SPEF and ``shift.sdc``.

