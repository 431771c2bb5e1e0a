top-11: chains along the clock gates, the top under its cell limit
===================================================================

Layout of commit c388a5c with the partition views of run link-8. At the top, each chain now runs through
one clock gate's flip-flops before the next, the gates' groups in
serpentine order of their centres, so that neighbours share a branch of
the tree except at group boundaries.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold
     - Cells
   * - placement
     - +9.1 ps
     - +24.8 ps
     - 45,143
   * - clock tree
     - +1.3 ps
     - +10.0 ps
     - 48,303
   * - routed
     - -6.4 ps (TNS -28.9 ps)
     - +8.4 ps
     - 57,314
   * - repair stage, extracted
     - +10.2 ps
     - +3.5 ps
     - 57,314

The router ends with no violation. Against run top-9 the top has 4,154
cells fewer and is under its limit of 60,000; the hold repair after global
routing still inserted 8,207 cells for 1,249 endpoints, so the hold cells
are not all explained by the chains. The sign-off runs of this layout are
recorded in ``runs/signoff.csv``.
