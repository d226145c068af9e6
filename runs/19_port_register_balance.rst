Run 19: port registers balanced after the tree
==============================================

Run 19 is ``make signoff`` from a clean checkout of ``5dc62aa``, the release 1.1 candidate: run 18's
design and flow with a step after the tree that brings the registers on port paths to within 0.25 ns of the
mean register (see run 18 in ``14_sized_tree.rst``). It ran on twelve threads from 05:34, with CI at a lower priority beside it for its first 20 minutes.

The tree stage repeated the trial on run 18's placement exactly::

    post_cts: round 1, 7 leaves of port registers clocked before 3.640 ns, one buffer each
    post_cts: round 2, 3 leaves of port registers clocked before 3.641 ns, one buffer each
    post_cts: round 3, 1 leaves of port registers clocked before 3.642 ns, one buffer each
    post_cts: 11 buffers in front of port register leaves
    post_cts: round 1, 2 delay buffers taken out above port registers clocked after 4.143 ns
    setup WNS                  0.106 ns
    hold WNS slow              0.022 ns
    hold WNS fast              0.028 ns

On the placement's estimate the port registers lay between 3.653 and 3.953 ns at the slow corner against a
mean of 3.890 ns, the worst clock-pin slew was 130.8 ps at the typical corner, and the tree came to
10.0 mW on run 12's activity.

.. image:: 19_cts.png

Global routing
--------------

The repair after global routing met setup and then found far more hold misses than any earlier run::

    final |       0 |      89 |       26 |      0 |    12 |    +0.0% |    0.071 |        0.0 |        0.0 |      1 | u_fold_path.g_bank\[7\].u_bank.folded\[5\]$_DFF_P_/D
    [INFO RSZ-0046] Found 634 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.843 | -111.151 | u_fold_path.g_bank[4].u_bank.staged_sample[10]$_DFF_P_/SCD
           40 |       0 |       5 |            0 |    +0.1% |  -0.509 | -88.606 | u_fold_path.g_bank[4].u_bank.staged_sample[10]$_DFF_P_/D

Run 14 found 165 hold endpoints at the same stage and ended at +0.045 ns. The misses are on the fold
banks' registers, between the read-data registers and ``folded`` and between the permute and
``staged_sample``, whose launch and capture clocks pass through different chains of delay buffers. The path
from ``g_bank[4].read_word[8]`` to ``u_fold_path.g_bank[4].u_bank.folded[9]`` read +0.054 ns of hold at the
fast corner on the tree stage's database, so the difference arises with the globally routed nets. Run 18,
on the same placement without the port step, had already found 526 hold endpoints down to -0.719 ns at this
stage, and run 15 (eight threads, the die solved from the area) 125 down to -0.120 ns. The misses therefore
come with the placement that twelve threads and the frozen outline gave, not with the port step. Their cause
in that placement was not found. After 40 iterations in about 30 minutes the
repair had taken the total from -111.2 to -88.6 ns, and at that pace the run could not have finished
sign-off within the session, so it was left to run without a verdict. Run 19 has no sign-off result and
no views.
