Release 2.0 with its RTL repairs, trial T6 and record run R23
============================================================

Seven faults were found in release 2.0's RTL after R22 had laid it out:
replays that lost the output to live chunks, a queued replay that counted
as started before the replay ahead had sent its last word, markers moved
in a replay after a ``CONN_CFG`` write, chunks with no idle cycle between
them, the reserved Target Transfer Tag on PDUs with A, fetch requests that
a reused task index made ambiguous, and a memory test write after a single
low cycle of ``mbist_en``. Review rows F1 to F7 give each with the bench run
that fails on the earlier RTL. The repairs change the base layers, so the
design was laid out again from ``rtl/`` in the same outline, floorplan and
flow, and signed off by a new record run.

Trial T6
--------

T6 ran ``make route`` in a scratch clone on the repaired RTL as it stood
before the memory test access was qualified at the macro group stage, that
is with ``mbist_en`` of the edge before ANDed into the input stage. It shows
where the repairs' logic stands in the layout before the record run:

.. code-block:: text

   5_groute_before_repair, slow corner: setup WNS -1.628 ns, TNS -178.951 ns, hold WNS 0.091 ns, TNS 0.000 ns
   5_groute, slow corner: setup WNS -0.093 ns, TNS -0.126 ns, hold WNS 0.140 ns, TNS 0.000 ns
   Total          1587269        643319           40.53%             0 /  0 /  0
   6_final, slow corner: setup WNS -0.024 ns, TNS -0.040 ns, hold WNS 0.099 ns, TNS 0.000 ns
   6_final, fast corner: setup WNS 2.235 ns, TNS 0.000 ns, hold WNS 0.010 ns, TNS 0.000 ns
   [INFO ANT-0002] Found 4 net violations.

The repairs add about 1,700 cells, most of them the descriptor queue's 256
flops of slot task numbers and their compare, and the design area rises
from 1,486,054 um2 in R22 to 1,516,234 um2 (62%). Global route has no
overflow, and detailed route ends with no violation. Two endpoints fail at
``6_final``:

.. code-block:: text

   u_rtx.request_slot[1] -> u_rbuf.u_bank0.u_mem A_ADDR[6]    -0.024 ns
   mbist_en (input port) -> u_mbist.access_q[4]               -0.014 ns

The first is the E0 to E1 replay address path, which the repair adds one
OR term to (``engine_free``). The second is the memory test's half-cycle
input budget with the new qualifying gate on it. The gate moved to the macro
group stage at commit e56e9bb, where ``enable_hold_q`` carries the same
condition one cycle later, so the port path is as it was in R22. T6 stopped
at ``6_final``. Its timing ECO was not run, because the record run R23 was
started from e56e9bb before T6 reached detailed route.
