Partition sweep: an empty drain round
=====================================

A sweep of the whole top with the real partitions (request-to-data latency 0 to 64 cycles,
bursty output, N of 1, 3 and 8, two runs back to back, core resets mid-run) failed 37 of
255 runs. Every failing run had a drain round hand-over in the same cycle as the start of a
row of stage 6 to 0. An earlier build had deadlocked in the same case with slice 1 holding
``round_active = 1`` and ``round_mask = 0000``.

In the slot table, the row's ``set_closed <= 1`` was the later assignment and won over the
hand-over's clear. An empty set stayed closed, stage-7 rows were then refused, and after
the current round an empty round started that the drain waited on for ever (or the slice
never returned to idle, so the second run's START was refused). The two cycles only meet
when the drain lags the period, about once in 64 rounds.

The close now yields to the hand-over (``rtl/slot_table.sv``).

=======================================  ==========  ==========
sweep                                    before      after
=======================================  ==========  ==========
top, latency x output x N x seed         207 of 243  243 of 243
top, core reset mid-run                  11 of 12    12 of 12
partition harness, depths 2, 4, 8        129 of 147  147 of 147
=======================================  ==========  ==========

The sweeps ran in scratch harnesses outside the repository. The project's bench had
passed before the fix, because its runs never met the two cycles. The bench's bursty run
now forces them through the ports: it stops the sink near the end of a line, holds one row
of stage 6 to 1, and releases the sink and then the row at set offsets, five times in the
run. Counted with a probe in the slot table (outside the bench, which runs on netlists
too), the row start meets the hand-over in the same cycle once in each slice, and falls
between 4 cycles before and 7 cycles after it otherwise. With the slot table from before
the fix the run stalls behind the empty closed set:

.. code-block:: text

   ERROR 801049.4 ns, clk cycle 84108: run 2 stalled before the drain hand-over of line 2: output at line 2 word 1900, adc0 at row 416 beat 0
   BENCH FAIL: 1 errors

The offsets are tuned to the present drain path. The bench cannot see the coincidence
from the ports, so a change of more than a few cycles in the latency from the sink to the
hand-over would let the run miss it without a report; the probe has to be run again after
such a change.
