Slice timing sign-off
=====================

The sign-off timing group was run on the slice's first routed database, to
see the partition constraints hold once the clock tree is built and port
budgets count from the mean clock arrival at the port registers:

::

  PASS  slack        36 of 36 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       10 of 10 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  figures: period_ns=0.937 setup_slack_ns=0.026848 hold_slack_ns=0.00587
           timed_endpoints=48062 exceptions=2 excepted_endpoints=0

Both modes and all three corners passed with extracted parasitics. The two
exceptions are the scan enable's case analysis in each mode. Paths through
the SRAMs rest on their typical view with a 10% derate, so their slack is an
estimate.

Not run here: the rest of sign-off (equivalence, crossings, layout, decks
and the levels check). On a loaded machine the run took 15 minutes, of
which the audit of exceptions and constraints took 11.
