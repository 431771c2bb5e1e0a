top-4: partition pins without access
====================================

The top's clock tree stage ended at -4.9 ps setup, but global routing left an
overflow of 156,937 and detailed routing stopped at once:

::

   [ERROR DRT-0073] No access point for u_link0/sts_dropped[0] (d2d_link). 8796 pins have none

The partition abstract blocked M1 to M6 over the whole partition, pins
included, so no wire could reach a pin from outside. The PHY wires also had
to drop from the die edge to the partition pins through a gap of four rows,
thinner than a routing cell.

The abstract now keeps a band of 1 um free inside the partition edge on
every layer, where the partition has only its pins and their wires, and the
gap above the partitions is 16 rows (4.32 um).
