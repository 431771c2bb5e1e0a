ci-1: a rehearsal of the test command from a clean clone
=========================================================

``scripts/ci.sh`` in a fresh clone of commit 470230e with an empty build
folder: 27 steps passed and two failed, both the early sign-off runs of the
top (``early-synth-celle_d2d``, ``early-placed-celle_d2d``) on
``constrained``::

   fail port_hold: 635 ports are timed against a clock for setup, with hold cut
   (give an asynchronous one a set_max_delay): cfg_addr[0], cfg_addr[10], ...

The hold cut on the fabric and register-port inputs in mode ``shift`` was
replaced by case analysis (commit f77015a), and an early run of the
top on the same netlist then passed (4 passed, SIGNOFF PARTIAL). The whole
test command was not run again after the fix.
