drc-1: DRC on further window draws of the release layouts
==========================================================

Sign-off's DRC runs the deck on a fifth of a die's 10 um windows, drawn by
its seed. In run rel-3 that was 49 of the partition's 242 windows and 346 of
the top's 1,729. To cover more of the release layouts (link-14 and top-41),
``signoff run CONFIG --only drc --seed N`` ran in the clean clone of rel-3
at commit 58b0ed9, each with its own output folder: seeds 2 to 9 at the
partition (6 threads, about 8 minutes each) and seeds 2 and 3 at the top
(8 threads, 45 and 47 minutes). Every run passed.

::

   d2d_link   seeds 2 to 9   PASS  drc  3 of 3 items passed   49 of 242 windows each
   celle_d2d  seed 2         PASS  drc  3 of 3 items passed   346 of 1729 windows, 2700 s
   celle_d2d  seed 3         PASS  drc  3 of 3 items passed   346 of 1729 windows, 2808 s

The draws overlap. Each window was placed on the die's grid of windows by
the centre of the small shapes (under 0.5 um) in the clipped GDS that the
run wrote for it, which gives 49 and 346 different windows in each run as
the runs state. With rel-3's draw, the partition's nine draws cover 201 of
its 242 windows (83%) and the top's three draws 564 of 1,729 (33%). This
placement of windows was read from the runs' work files by a one-off
script, which is not part of the project.

Not run
-------

No draw covered the whole of either die, and the windows left out were not
listed. The top's windows inside the partitions repeat the partition's
layout, which its own draws cover as stated.
