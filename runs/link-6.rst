link-6: clock slew, hold cells and the partition's insertion
============================================================

Sign-off run link-5 failed the partition's clock slew at the typical corner:

::

   slew/func/TT  71.267 ps (at most 60), egress_hdr_in[78]$_SDFF_PP0_/CLK; 17 of 25269 pins over

The 17 pins were the egress header port registers, spread along the south
edge under one ``BUFx6f`` leaf (112 ps at the slow corner by estimate). The
tree stage now upsizes each leaf driver whose sinks see more than 75 ps at
the slow corner; two leaves of 1,842 were upsized.

Hold repair after the tree inserted 14,577 buffers, about 7,100 of them on
scan inputs in shift mode and 1,365 on the lane data inputs. Freeing the
regular-Vt ``HB`` delay cells for hold repair alone brought that to 10,298.
The tree was then built from super-low-Vt buffers, which took the partition's
internal ``core_clk`` insertion at the slow corner from about 336 ps to
262 ps (the ``max_clock_tree_path`` of the routed view) and the hold buffers
down with it.

.. list-table::
   :header-rows: 1

   * - Step
     - core_clk setup
     - hold
     - cells after the tree
     - insertion inside (SS)
   * - regular-Vt tree, buffers for hold
     - +2.1 ps
     - +10.0 ps
     - 96,384
     - 336 ps
   * - with HB cells for hold
     - +2.1 ps
     - +9.9 ps
     - 92,105
     - 336 ps
   * - super-low-Vt tree
     - +27.6 ps
     - +9.9 ps
     - 84,805
     - 262 ps

Routed with the last setting, the partition has no router violation and
86,318 cells; after the repair stage the flow's own report reads +35.3 ps
setup and +7.2 ps hold. The 262 ps inside is over the 200 ps that the plan
gives a partition; the requirement is the whole insertion of 650 ps, which
the routed top measures at 641.9 ps (run checks-2).
