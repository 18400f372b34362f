Release 1.1 sign-off runs
=========================

Release 1.1 was decided by one ``make signoff SIGNOFF_FLAGS=--record`` on the
routed layouts p13 and t14, and repeated from a clean clone under the release
bars.

Deciding runs (p13s and t14s, commit eac8f22)
---------------------------------------------

Both levels' layouts were up to date, so only the sign-off command and the
project's scripts ran. The command passed both levels and wrote their figures
to ``runs/signoff.csv`` (commit 1e1eb6d). The whole run took 59 minutes.

.. code-block:: text

   SIGNOFF PASS rtr_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hutchel_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures (rtr_port): setup_slack_ns=0.006753 hold_slack_ns=0.000512 power_mw=60.232 ir_drop_pct=0.858
   figures (hutchel_rtr): setup_slack_ns=0.054147 hold_slack_ns=0.010101 power_mw=306.971 ir_drop_pct=1.905

Every script passed: flat timing (setup +33.2 ps, hold +8.9 ps), both
scan-shift checks, the bench, the targets (loop skew 20.2 ps, SLVT 12.1%), the
pin order and the four-state check.

Release run (r3, commit 1e1eb6d)
--------------------------------

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran in a
fresh clone with an empty build folder. Both levels were rebuilt from the RTL
to the same final DEF, netlist and SPEF as p13 and t14, byte for byte, and
every figure of the sign-off reports equals that of p13s and t14s. The record
check held them within 2% of ``runs/signoff.csv``, and both reports carry the
release flag. The run took 66 minutes with the hand-off.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rtr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       20 of 20 items passed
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
   SDC CHECK PASS

The top's GDS of r3 differs from t14's only in the date that the GDS header
carries. The bad inputs of the hand-off, flat timing, pin order and targets
were run on the main build of p13 and t14, and every one was caught; they were
not run again in r3.
