r10: a copy of the solver's half flag for each coefficient
==========================================================

r10 ran the whole flow on four threads in its own work folder, beside r09, with the solver change of commit
5660cd1: sixteen kept copies of the two-cycle step's half flag, each driving one coefficient's operand selects.
It also carried the flow changes made while it ran: repair-buffer chains removed before and after the post-tree
repair, and repair at global routing limited to the worst tenth of the failing endpoints.

Its placement repair had strung 46 rebuffer cells in a row on bank 2's write value, and its first post-tree
repair stalled at -1.385 ns on that path. With the chains removed (456 cells) it was restarted from the tree:

.. list-table::
   :header-rows: 1

   * - Stage (flow SDC, estimated parasitics)
     - r09 setup WNS (ns)
     - r10 setup WNS (ns)
     - r10 hold WNS (ns)
   * - after the tree and its repair
     - -0.469 (solver discrepancy)
     - -0.008 (bank 7 write value)
     - +0.050
   * - after global routing and its repair
     - -0.083 (39 endpoints)
     - -0.430 (65 endpoints, Chien search flags)
     - -0.120

The tree's own repair strung another 34 rebuffer cells on bank 2's forwarding path, which the second chain
removal took out. r10 reached a routed database (detailed routing 2,829 s on four threads, one antenna violation
left after the repair loop), but not sign-off: the RTL went back to r09's single flag so that the sign-off
database and the RTL agree. The copies are the first RTL change for the next run.
