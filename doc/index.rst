Loddon-ITR
==========

Loddon-ITR is the integrity-tree rebuild engine of a confidential server
memory controller, hardened as one flat ASAP7 block, ``loddon_itr``.

- `Loddon-ITR specification <spec.html>`_, the design with its floorplan and
  clocking.
- `Loddon-ITR interface <interface.html>`_, what is seen at the ports and
  registers.
- `Loddon-ITR integration notes <integration.html>`_, what the controller's
  top level must provide.
- `Loddon-ITR plan review <design_review.html>`_, the faults found in the plan
  and their fixes.
