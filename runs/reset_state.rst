Four-state reset
================

Every register behind a control output must leave reset with a known value.
Sign-off simulates from random and all-ones starts, which hides a register
that reset never reaches, so the check runs the netlists in four states from X
(``make check-reset-state``). The netlists are scan-stitched, so the check
runs on the netlists written from the placed DEFs rather than on the RTL.

The testbench runs each clock at its own period (``clk_core`` 0.891 ns,
``rx_clk`` 2.495 ns, ``hclk`` 4.0 ns) and holds ``scan_en``, ``test_mode`` and
the data inputs low (``hready`` high). All resets are asserted for 40 ns, so
at least ten cycles of the slowest clock, and released together. 60 ns later
the control outputs must be 0 or 1.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs
   * - ``link_partition``
     - ``word_valid``, ``realign_ack``, ``reg_ack``, all 28 bits of ``link_words``, bits 28 to 31 of each link in ``link_status``
   * - ``guillemot_cti``
     - ``ring_valid``, ``ring_last``, ``hreadyout``, ``hresp``, ``irq``, ``read_issue`` and ``realign_req`` at each partition, and the partition outputs above in all four copies

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Checked
     - X or Z after reset
     - Result
   * - ``link_partition``
     - 47
     - none
     - pass
   * - ``guillemot_cti``
     - 201
     - ``ring_last``
     - fail

.. code-block:: text

   RESET UNKNOWN ring_last x
   FIGURE reset_controls_unknown_guillemot_cti 1
   RESET STATE FAIL: 1 control outputs X or Z

``ring_last`` is taken from bit 519 of the selected ring buffer entry. The
entries are data registers without reset, written only when a beat is
pushed, so ``ring_last`` stays X until the first beat of the first event, while
``ring_valid`` is low. Either the ``last`` bit of both entries needs a reset, or
``ring_last`` must be gated with the entry's valid flag. The RTL is left as it
is until that choice is made, and the check stays failing.

Deliberately bad input
----------------------

A copy of the partition netlist was made in which the ``word_valid`` register
(``u_read.word_valid``) holds its own value. Its D pin was cut from the reset
logic and fed from its QN through an inverter. The check exits 1:

.. code-block:: text

   RESET UNKNOWN word_valid x
   FIGURE reset_controls_unknown_link_partition 1
   RESET STATE FAIL: 1 control outputs X or Z
