handoff-2: hand-off views and Gray report of layouts link-11 and top-34
=======================================================================

``make handoff`` on the final layouts of commit 09085c9, in 2 min 39 s. Every
view was built and read back with no failure; the Gray report finds every
bus within its limits.

::

   d2d_link  SS buses 18 of 18  worst bit   216.7 ps, worst skew    78.5 ps (lane 5 read pointer)
   d2d_link  FF buses 18 of 18  worst bit   100.8 ps, worst skew    37.8 ps
   celle_d2d SS buses 72 of 72  worst bit   216.7 ps, worst skew    78.5 ps (u_link0, same bus)
   celle_d2d FF buses 72 of 72  worst bit   100.8 ps, worst skew    37.8 ps
   slack celle_d2d func: worst setup 16.2 ps, worst hold 22.9 ps at SS   (committed and hand-off SDC alike)
   slack celle_d2d shift: worst setup 6227.2 ps, worst hold 22.9 ps at SS
   slack d2d_link func: worst setup 25.3 ps, worst hold 24.1 ps at SS
   gds celle_d2d: d2d_link x4, fakeregfile_64x64 x4, box 906.606 x 184.140 um
   readback gds: 0 failed

As in handoff-1, the read-back times at SS only, and the TT and FF Liberty
views were checked by their pins alone.
