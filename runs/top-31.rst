top-27 to top-31: the insertion limit, and the scan ports in mode shift
=======================================================================

Layout top-26 met sign-off's slack and IR (run top-26) but the project's flat
check read core_clk insertion 661.0 ps at SS against 650 ps, at the clock pin
of ``u_link3``'s line store, and missed hold at the scan ports in mode shift.
These layouts were built to close both; all use partition link-11.

Insertion
---------

Three changes were tried against the insertion limit, each built and judged
by the flat clock check at SS:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Insertion (limit 650 ps)
     - Outcome
   * - top-25
     - stages sized for M5, trunk at default width
     - 684.0 ps, at a counter memory
     - starting point (run checks-6)
   * - top-26
     - stages sized for M6, 185 trunk nets at double width and spacing,
       counter memories one level above their leaf
     - 661.0 ps, at ``u_link3``'s line store
     - kept
   * - top-27 (link-12)
     - the partition's line store one level above its leaf as well
     - tree estimate 379.5 to 656.6 ps (top-26: 350.6 to 610.8 ps)
     - reverted: the line store became the partition's earliest sink (193
       against 258 ps), the top's tree balanced to that, and 1,049 fabric
       paths fell short of setup by up to 94 ps in the probes
   * - top-28
     - trunk at three times the width
     - not measured
     - reverted: 508 fabric paths short of setup (-28.8 ps) at route, and
       after the repair took hold buffers out for them, hold -39.5 ps at FF

Top-29 rebuilt top-26's tree with the repair stage's later fixes; its flat
check reads 661.0 ps again. The miss stays open: the end partitions' pins are
386.4 and 398.2 ps from the clock pin against the derived 380 ps, and the
line store, on its nearest leaf, is the partition's latest sink (262.8 ps).

Scan ports in mode shift
------------------------

The tree step's delay cells before each partition's scan_clk pin brought the
flat check's shift hold from -306.5 ps (SS) and -276.4 ps (FF) at top-25 to
-37.7 ps (SS, ``scan_in[122]`` into ``u_link3``'s chain) and -90.7 ps (FF,
``scan_in[143]`` into a top chain head) at top-29. The block's port window
takes the mean clock arrival of all registers, the partitions' among them,
and the cells balance the partitions' shift clock at SS alone. Two delay
cells behind each scan input's first buffer (288 cells, top-30) left -24.9 ps
at FF from ``u_link3``'s chain to ``scan_out[96]``; one delay cell before the
output buffer of each scan output that a partition's chain drives (32 cells,
top-31) closed it.

Flat timing check, layouts link-11 and top-31, worst of each session:

::

   timing celle_d2d func SS: 0 failed
   timing celle_d2d func FF: 0 failed
   timing celle_d2d shift SS: 0 failed
   timing celle_d2d shift FF: 0 failed

Route check of top-31 (final probes, one corner and mode a session): 0
router violations, setup +16.2 ps, hold +5.4 ps.

Top-32 to top-34
----------------

A run of checks on top-31 failed electrical: the delay cells, placed behind
each scan input's first buffer, drove the long wires to the partitions'
scan inputs (702 ps at SS against the view's 213 ps, 30.8 fF against the
cell's 23 fF). They now stand at the chain head, with a BUFx4 before each
partition pin (top-33); the flat check then read -13.6 ps at FF from
``scan_in[142]``, and a third delay cell per scan input closed it (top-34):
all four flat sessions pass, and the probes read no slew above 313 ps. The
whole sign-off run of top-34 is recorded in ``runs/signoff/top-34.txt``.
