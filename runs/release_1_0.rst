Release 1.0 sign-off runs
=========================

``make signoff`` was run from a clean clone, with an empty build folder and an
empty ``HOME``, and then ``make handoff``.

First run (r1, commit 7557057)
------------------------------

Both levels were rebuilt to GDS and matched runs p12 and t13 file for file
(the same final DEF of the top and the same timing views of the partition).
The sign-off command passed both levels, and its record check held every main
figure within 2% of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS rtr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hutchel_rtr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed

   signoff-layout-rtr_port      pass
   signoff-layout-hutchel_rtr   pass
   signoff-run-rtr_port         pass
   signoff-run-hutchel_rtr      pass
   flat-timing                  pass
   scan-shift-rtr_port          pass
   scan-shift-hutchel_rtr       pass
   targets                      FAIL
   check-pin-order              pass
   xcheck                       pass

``make targets`` failed on head latency, throughput and the weight bus,
because a clean checkout holds no bench logs and ``make signoff`` did not run
the bench::

   FAIL latency: cannot read build/bench: InputError holds no bench logs

``make bench`` and then ``make targets`` on the same build passed (TARGETS
PASS: 5 cycles, 100%, the weight bus in every run). ``make signoff`` now runs
the bench ahead of the targets (commit 49ea90d). The whole run took 56
minutes, and ``make handoff`` 75 s after it (LIBERTY CHECK PASS, HANDOFF FILES
PASS).

Second run (r2, commit 49ea90d)
--------------------------------------

Both levels were rebuilt to the same files again, and every step passed. The
whole run took about 58 minutes, and ``make handoff`` passed after it.

.. code-block:: text

   SIGNOFF PASS rtr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hutchel_rtr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff-layout-rtr_port      pass
   signoff-layout-hutchel_rtr   pass
   signoff-run-rtr_port         pass
   signoff-run-hutchel_rtr      pass
   flat-timing                  pass
   scan-shift-rtr_port          pass
   scan-shift-hutchel_rtr       pass
   bench                        pass
   targets                      pass
   check-pin-order              pass
   xcheck                       pass

   LIBERTY CHECK PASS
   HANDOFF FILES PASS
