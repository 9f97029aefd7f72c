Floorplan check and flow stops
==============================

Two kinds of check hold the layout to its targets. The floorplan check
(``make check-floorplan``) reads the placed DEF of each level. The flow's own
hooks stop a run at the stage where a fault appears. Both were made to fail on
purpose once.

Floorplan check on a rotated macro
----------------------------------

The placed partition DEF was copied with the deskew buffer of link 1 turned
from FN (MY) to N (R0), so that its pins face west. The check exits 1:

.. code-block:: text

   macro_link_1                   R0 38.72                 MY, band 1, pins east  FAIL
   Floorplan check of link_partition: 2 failed

The other failure in that run is the scan chain length, which the unaltered
DEF shows too (see below).

.. list-table::
   :header-rows: 1

   * - Input
     - Failed items
     - Exit
   * - Placed partition
     - longest_scan_chain (521 of at most 500)
     - 1
   * - Placed partition, link 1 turned R0
     - longest_scan_chain, macro_link_1
     - 1
   * - Placed top
     - none
     - 0

Flow stops
----------

Each fault was put into a copy of the partition inputs under
``build/link_partition/triggers`` and the partition floorplan was run on it.

.. list-table::
   :header-rows: 1

   * - Fault
     - Stopped by
     - Message
   * - ``set_input_delay`` on a port that does not exist
     - SDC read, floorplan start
     - FLW-0951, STA-0366 port 'no_such_port' not found
   * - Output delays removed (447 unconstrained endpoints)
     - ``check_setup``, floorplan start
     - FLW-0952
   * - Link 3 buffer moved onto link 1 and off the site grid
     - Macro check after macro placement
     - FLW-0921, overlap and site grid
   * - M2 to M5 connection left out of the grid
     - ``check_power_grid`` after the grid
     - FLW-0931, PSM-0069 on VDD
   * - East column moved outside the core (stagger of 60 um)
     - ``place_macro`` itself
     - MPL-0034

The same SDC and ``check_setup`` checks run again before global placement,
and ``check_placement`` after detailed placement (FLW-0961, FLW-0962). The
last of these was not triggered on purpose.
