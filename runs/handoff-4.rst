handoff-4: hand-off views and Gray report of layouts link-14 and top-41
=======================================================================

``make handoff gray-report HANDOFF_THREADS=2`` on the working build's final
layouts at commit 919092d, in 2 min 36 s. The top is layout top-41, whose
repair stage buffers a partition output pin's long wire beside the pin. Both
levels' final netlists compare equal byte for byte with those that
``make signoff`` built from a clean clone of commit f7a28bf (run rel-2).
Every view was built and read back with no failure, and the Gray report finds
every bus within its limits.

::

   d2d_link  SS buses 18 of 18  worst bit   181.9 ps, worst skew    53.1 ps (lane 6 read pointer)
   d2d_link  FF buses 18 of 18  worst bit    84.3 ps, worst skew    25.0 ps
   celle_d2d SS buses 72 of 72  worst bit   181.9 ps, worst skew    53.1 ps (u_link0, same bus)
   celle_d2d FF buses 72 of 72  worst bit    84.3 ps, worst skew    25.0 ps
   slack celle_d2d func: worst setup 23.4 ps, worst hold 23.2 ps at SS   (committed and hand-off SDC alike)
   slack celle_d2d shift: worst setup 6237.4 ps, worst hold 23.2 ps at SS
   slack d2d_link func: worst setup 20.5 ps, worst hold 20.8 ps at SS
   gds celle_d2d: d2d_link x4, fakeregfile_64x64 x4, box 906.606 x 184.140 um
   readback gds: 0 failed

Against handoff-3 (top-40) only the top's shift setup moved (6240.9 to
6237.4 ps); the Gray figures lie inside the partitions and are unchanged.
As before, the read-back times at SS only, and the TT and FF Liberty views
were checked by their pins alone.
