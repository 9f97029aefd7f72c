Hold buffer area
================

Hold repair adds buffers named ``hold*`` (the name the router gives them,
seen in the run below). ``make check-hold-buffers`` sums their area in each
level's DEF as a share of the standard-cell area, and splits it by the worst
hold path through each buffer under ``flow.sdc``, the constraints that the
repair itself uses:

- scan paths end at an SI pin,
- macro paths end at a pin of a register file,
- crossing paths start or end at a port or at a partition pin, or change
  clock,
- other paths are the rest, between registers of one clock.

The limits are 8% of the cell area in a partition and 10% at the top.
Physical cells (fill and taps) are left out of the cell area and macros are
not cells.

Results
-------

No hold repair has run on either level yet, since the layout stops at
placement. The DEFs hold no ``hold*`` cell, so both shares are a measured
zero.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - Cell area (um2)
     - Share
     - Limit
     - Result
   * - ``link_partition``
     - 0
     - 2,937.6
     - 0.00%
     - 8%
     - pass
   * - ``guillemot_cti``
     - 0
     - 6,149.7
     - 0.00%
     - 10%
     - pass

A missing DEF fails the check.

Deliberately bad input
----------------------

The placed partition was given hold repair in a scratch session with a hold
margin of 150 ps, far above what the design needs, under ``flow.sdc`` with
placement parasitics and ideal clocks. The router inserted 7,522 hold buffers.
The check exits 1:

.. list-table::
   :header-rows: 1

   * - Paths
     - Buffers
     - Area (um2)
     - Share of cell area
   * - scan
     - 5,988
     - 472.63
     - 13.39%
   * - macro
     - 284
     - 21.40
     - 0.61%
   * - crossing
     - 264
     - 21.59
     - 0.61%
   * - other
     - 986
     - 76.56
     - 2.17%
   * - total
     - 7,522
     - 592.18
     - 16.78%

.. code-block:: text

   HOLD BUFFERS FAIL: 16.78% of cell area, limit 8%

Most of the margin lands on the scan paths, where QN feeds SI with no logic
between. That is where the real repair will spend its area once the trees
exist, so the scan share is the figure to watch.
