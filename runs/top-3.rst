top-3: port buffers on pass-through pins
========================================

With a buffer on every port, the top's placed core_clk slack fell from +39.7
ps to -501.6 ps, and the placed cell count rose from 47,321 to 69,307. The
4,268 PHY ports run straight from the die edge to a partition pin, and their
buffers had crowded into the channels and the strip. A placement of the same
floorplan without port buffers, and one with the fast-corner libraries left
out, told the two apart: only the buffers moved the result.

The PHY ports are now left without a top-level buffer, since the partition
buffers each of those pins itself. Placed again: +23.1 ps, TNS 0, 48,651
cells, SLVT 15.1%.
