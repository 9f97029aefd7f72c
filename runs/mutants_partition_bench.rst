Partition testbench and mutants
===============================

The partition is handed to chip integration as a hardened block, but its
mutant check ran only through the top-level bench, where the top's controller
never reads an empty buffer and the register path hides the snapshot timing.
Four mutants survived there that a bench at the partition's own ports can
reach. ``partition_tb`` was added (``make bench-partition``, seven runs in
``tests/cases/partition_runs.txt``), which plays the top at the core-side
ports, and it is listed in the partition's sign-off configuration as an extra
bench.

The interface note did not say what the partition does for a read of an empty
buffer, a request in mid-event, an rx reset inside the handshake or a request
held across a core reset, and gave the snapshot refresh only as about every 16
core cycles. Each is now written down from the RTL as designed: the read rule on the
word counts of edge n, the reset and realignment cases of ``read_issue``, the
earliest acknowledge after an rx reset, and the refresh as a table of edges
(24 to 27 core cycles at the nominal periods, 25 to 26 at the bench's phase).
None of these needed a change to the RTL. All seven runs pass in 1.1 to 1.5 s,
and seventy more with other seeds, ten of each run, passed as well.

Sign-off on the partition, ``--only mutants`` (run ``partition_mutants``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 256 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 17 (all): rtl/partition/deskew_read.v:182: '&write_zero' stuck at 1 ...
   11,all,caught,"partition_tb.test=snapshot,seed=6","rtl/partition/link_partition.v:121: ..."
   28,all,caught,"partition_tb.test=empty,seed=2","rtl/partition/deskew_read.v:121: ..."

.. list-table::
   :header-rows: 1

   * - Configuration
     - Before
     - After
   * - Partition, over all modules
     - 26 of 30
     - 28 of 30
   * - Partition, control logic
     - 18 of 20
     - 18 of 20
   * - Top, over all modules
     - 26 of 30
     - 26 of 30 (run ``release_1_0``)
   * - Top, control logic
     - 20 of 20
     - 20 of 20 (run ``release_1_0``)

Still surviving in the partition: the test enable of a clock gate and the CRC
gate's enable, which only add clock edges that no register uses, the
``&write_zero`` term of the acknowledge, which never decides while ``rx_clk``
is slower than ``clk_core``, and bit 14 of CRC_ERRORS, reached only after
16,384 CRC errors. At the top, ``link_partition.v:107`` and the snapshot
interval (``partition_registers.v:86``) survive because the top cannot see the
acknowledge's timing or the refresh. Copies of the RTL with each of these two
changes, and with the two caught above, were run against the partition
testbench, and each failed the runs named in the test plan; those copies were
built outside the repository. The reasons for every survivor are in the test
plan under Mutants left.

The top-level bench was not changed, so its mutant check and ``make bench``
were not repeated. The design and bench checks of the partition passed
(``--only design,bench``), but that bench check runs only the top-level bench;
the partition testbench ran under sign-off only inside the mutant check, where
every run passed with no mutant on. Coverage and gate-level simulation were not
run.
