Latency by bit offset
=====================

Run ``latency_offsets``, commit 7232d40: ``scripts/latency_offsets_probe.sh
300``, a probe in no make target or check. It runs the workload run of ECO 1's
testbench (clk_core 0.891 ns) and of the grade's (0.8316 ns) in an edited
copy that prints each link's bit offset, each quad's ``rx_clk`` phase and the
exact latency of every measured event. The latency is taken as the bench's
figure takes it: from the falling ``rx_clk`` edge that captures the last bit
of step 55 on the latest link to the first ``ring_valid``. Seeds 1 to 300 ran
in each of three modes; every run ended on BENCH PASS.

.. list-table::
   :header-rows: 1

   * - Links at bit offset 0
     - Runs per level
     - ECO 1, core cycles
     - Grade, core cycles
   * - none (a drawn offset of 0 is moved to 1)
     - 300
     - 20.010 to 20.997
     - 20.009 to 20.997
   * - the four links of one quad (quad = seed mod 4)
     - 300
     - 20.004 to 22.431
     - 20.004 to 22.430
   * - all sixteen
     - 300
     - 22.810 to 23.798
     - 22.809 to 23.796

The committed workload run (seed 1, the committed draws) has no link at bit
offset 0: offsets 46, 58, 33, 51, 5, 38, 4, 35, 21, 32, 51, 37, 61, 27, 48
and 14, quad phases 0.833, 0.201, 0.518 and 0.610 of an ``rx_clk`` cycle. Its
exact latency is 20.57 core cycles at both levels, which the bench rounds up
to the figure of 21 in runs ``release_1_2_final`` and ``grade_function``.

What this corrects
------------------

The interface note gave 20.1 to 20.9 core cycles for a latest link at a bit
offset other than 0, and 22.8 to 23.8 at bit offset 0. The first range is
narrower than measured (20.0 to 21.0), and it does not hold when links at bit
offset 0 are not the latest: a receiver takes a block that starts at bit 0 of
a port word one ``rx_clk`` cycle after it captures that word, so such a link
can deliver step 55 last although its capture edge is earlier. The one-quad
mode shows this, with up to 22.43 cycles. The README's two rows named the
condition "no latest link at bit offset 0", which the workload run was not
shown to meet; it meets "no link at bit offset 0". The interface note and the
README now give 20.0 to 21.0 with no link at bit offset 0, and at most 23.8.

Not run
-------

- The random phases do not aim at the worst case of the one-quad mode, one
  quad lagging the others by 0.45 to 0.9 of an ``rx_clk`` cycle; its largest
  latency here (22.43) is below the all-links figure, and the bound of 23.8
  is the measured all-links maximum, not a proof.
- The partition bench measures no latency, and the spare base and ECO 2 were
  not probed; they share the read path of ECO 1 (the time-out changes only
  the alignment controller's realignment timing).

The next commit changed only how the script returns: it now exits non-zero
when either level fails, and was seen to do so with a level whose sources do
not exist.
