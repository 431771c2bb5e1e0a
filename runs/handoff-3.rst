handoff-3: hand-off views and Gray report of layouts link-14 and top-40
=======================================================================

``make handoff`` on the final layouts of commit b2a9589, in 2 min 52 s. These
layouts are the ones that ``make signoff`` builds from a clean clone of that
commit (run rel-1): both levels' final netlists compare equal byte for byte.
Every view was built and read back with no failure, and the Gray report finds
every bus within its limits.

::

   d2d_link  SS buses 18 of 18  worst bit   181.9 ps, worst skew    53.1 ps (lane 6 read pointer)
   d2d_link  FF buses 18 of 18  worst bit    84.3 ps, worst skew    25.0 ps
   celle_d2d SS buses 72 of 72  worst bit   181.9 ps, worst skew    53.1 ps (u_link0, same bus)
   celle_d2d FF buses 72 of 72  worst bit    84.3 ps, worst skew    25.0 ps
   slack celle_d2d func: worst setup 23.4 ps, worst hold 23.2 ps at SS   (committed and hand-off SDC alike)
   slack celle_d2d shift: worst setup 6240.9 ps, worst hold 23.2 ps at SS
   slack d2d_link func: worst setup 20.5 ps, worst hold 20.8 ps at SS
   gds celle_d2d: d2d_link x4, fakeregfile_64x64 x4, box 906.606 x 184.140 um
   readback gds: 0 failed

The limits are 480 ps a bit and 200 ps a bus. Against handoff-2 (layouts
link-11 and top-34) the worst bit fell from 216.7 to 181.9 ps at SS, with the
partition routed again after the egress queue's change. As before, the
read-back times at SS only, and the TT and FF Liberty views were checked by
their pins alone.
