.. ============================================================================
.. signoff_summary.rst: flat budget verdict and sign-off summary
.. ============================================================================

=====================================================================
Flat budget verdict and sign-off summary
=====================================================================

1. Cause
========

The flat check printed its budget report but judged only slack and the clock. On build s16 the report listed
shares over their budgets by up to 328.5 ps, and the check still ended with FLAT TIMING PASS and exit 0, since
budgets fail the timing verdict only with ``FLAT_STRICT=1``. A share whose group and kind had no budget was left
out of the report without a word: on build s16 the top's share from the ``scan_in`` ports into ``u_link_x``
(28.0 ps) was never listed.

``make signoff`` failed only when a command failed. The sign-off command exits 0 for SIGNOFF OPEN and SIGNOFF
PARTIAL, so a sign-off with the top open and every check passing ended with exit 0 and no line saying so.

2. Changes
==========

The changes are listed in the following table.

=========================================  ==================================================================
Change                                     Where
=========================================  ==================================================================
Budgets in one table of crossing group     ``checks/flat_timing.tcl``, section Budgets; ``FLAT_BUDGETS``
and kind (source, top, destination),       (five words a row) replaces or adds rows, and ``make`` passes it
``-`` where the plan gives none            through
Budget verdict ``FLAT BUDGETS PASS`` or    ``checks/flat_timing.tcl``, after FLAT CLOCK and before the
``FLAT BUDGETS FAIL: ...`` with the count  unchanged FLAT TIMING line. It fails the run when the check judges
of shares over, shares without a budget    (``FLAT_SLACK=1`` in ``flat-final``, or ``FLAT_STRICT=1``), and
and input arrivals under the minimum       reads ``FLAT BUDGETS DONE (report only)`` otherwise
input delay
A crossing path that starts and ends at    ``crossing_shares``, so that such a path fails unless a budget is
the top counts whole in the top's share    set for it (none on build s16)
``flat-budgets-broken``                    ``checks/checks.mk``
Summary line ``SIGNOFF SUMMARY PASS`` or   ``checks/signoff_summary.py``, run at the end of ``make signoff``
``FAIL`` with each level's verdict and
each check's result
``signoff-summary-broken``                 ``Makefile``
=========================================  ==================================================================

The summary reads each level's verdict from the ``report.json`` of its run, since the sign-off command empties
its output folder at every run and writes the verdict there. It recognises PASS, OPEN, PARTIAL, FAIL and ERROR.
Any other verdict, a file that is not a report, or the report of another level reads as unreadable, no report
reads as missing, and a report no newer than the stamp written before the first run counts as missing too,
because a run stopped before it emptied its folder would leave the previous verdict. A PASS whose run exited
with an error fails. Each check's result is its exit code. The line reads PASS only when every level reads PASS
and every check passed, and the target then exits 0.

The partitions' constraints carry the shares as input and output delays (700 ps on the buses, 450 ps on the link
ports), not as budgets, and the flat check reads the top's constraints alone. The table is therefore set in
the script or through ``FLAT_BUDGETS``, for example ``FLAT_BUDGETS="spn partition 210 550 330"``.

3. Result on build s16
======================

The flat check ran at commit ec8b3d4 on build s16's final netlists and extracted parasitics, with its copies and
reports in this work tree's own build folder and four threads (2 minutes 24 seconds):

.. code-block:: text

   make flat-final FLOW_BUILD=<build s16> FLAT_DIR=build/flat TOOL_THREADS=4

The snapshots carry the same checksums as build s16's own flat run, and the slack table is the same line for line.
Its last lines read:

.. code-block:: text

   FLAT CLOCK PASS
   Budgets: a share is over its budget by up to 328.5 ps, beyond the tolerance of 0 ps.
   FLAT BUDGETS FAIL: 8 shares over, 1 share without a budget
   FLAT TIMING PASS
   make: *** [checks/checks.mk:116: flat-final] Error 1

The shares over are those of the pending row of the flat budgets: credit, return and spinor destinations (318.9,
387.0 and 322.4 ps against 300 ps), the spinor top wire (560.3 ps), the link ports' top share (99.7 and 107.6 ps
against 50 ps), and the top's share from partition outputs to its own registers (698.5 ps on the top group,
565.3 ps on the scan group, against 370 ps). The share without a budget is the scan port inputs' top share:

.. code-block:: text

   scan     port_in    top              28.0        - no budget

The summary was run on copies of the three ``report.json`` files of build s16's whole sign-off runs, with the exit
code of the flat check above. The floorplan checks and the scan flush were not run here, so they are left out of
the line:

.. code-block:: text

   python3 checks/signoff_summary.py --level hxu_link=build/signoff_s16/hxu_link/report.json \
     --level hxu_mem=build/signoff_s16/hxu_mem/report.json --level hxu_top=build/signoff_s16/hxu_top/report.json \
     --check flat-final=2

   hxu_top: OPEN
   flat-final: fail, exit 2
   SIGNOFF SUMMARY FAIL: hxu_link PASS, hxu_mem PASS, hxu_top OPEN, flat-final fail

The outcome on build s16 before and after the change is compared in the following table.

==============================  ==================================  ==================================
Item                            Before                              After
==============================  ==================================  ==================================
Budget verdict                  none (a line of figures)            FLAT BUDGETS FAIL: 8 shares over,
                                                                    1 share without a budget
Timing and clock verdicts       FLAT TIMING PASS, FLAT CLOCK PASS   the same
``make flat-final``             exit 0                              exit 2 (the check exits 1)
``make signoff``, top OPEN,     exit 0, no closing line             SIGNOFF SUMMARY FAIL, non-zero
every check passing
==============================  ==================================  ==================================

4. Broken cases
===============

``make flat-budgets-broken FLOW_BUILD=<build s16> FLAT_DIR=build/flat TOOL_THREADS=4`` raises every row of the
table to 1000 ps and lowers the scan crossings' source budget to 100 ps, under its measured 169.9 ps. Only that
share can then fail, and it did, with exit 1:

.. code-block:: text

   scan     partition  source          169.9    100.0 over
   FLAT CLOCK PASS
   FLAT BUDGETS FAIL: 1 share over
   FLAT TIMING PASS
   lowered_budget: failed as expected

The same run with every row at 1000 ps and none lowered read FLAT BUDGETS PASS and exited 0.

``make signoff-summary-broken SUMMARY_RUNS=build/signoff_s16`` copied the saved reports of build s16 into
``build/summary_broken`` and ran the summary on each case, with the checks' exit codes given as arguments. The top's
copy in the first case is the saved report unchanged (it reads OPEN), and in the others the top's verdict line is
rewritten, the file cut after 300 bytes, removed or dated an hour back. The summary lines read:

.. code-block:: text

   open:         SIGNOFF SUMMARY FAIL: hxu_link PASS, hxu_mem PASS, hxu_top OPEN, check-hxu_link pass, ...
   unreadable:   hxu_top: unreadable, ... reads the verdict 'SIGNED', which is none of PASS, OPEN, PARTIAL, FAIL, ERROR
                 SIGNOFF SUMMARY FAIL: hxu_link PASS, hxu_mem PASS, hxu_top unreadable, ...
   cut:          hxu_top: unreadable, ...: Expecting ',' delimiter: line 13 column 32 (char 300)
   missing:      SIGNOFF SUMMARY FAIL: hxu_link PASS, hxu_mem PASS, hxu_top missing, ...
   stale:        hxu_top: missing, ... is older than this sign-off
   run_error:    SIGNOFF SUMMARY FAIL: hxu_link PASS (exit 1), check-hxu_link pass, ...
   failed_check: SIGNOFF SUMMARY FAIL: hxu_link PASS, hxu_mem PASS, ..., flat-final fail, scan-flush pass
   partitions_passed:
                 SIGNOFF SUMMARY PASS: hxu_link PASS, hxu_mem PASS, check-hxu_link pass, ..., scan-flush pass

Every failing case exited 1 and the last exited 0, as expected.

5. Not done
===========

* ``make signoff`` itself was not run, since a whole sign-off was not to be run for this change. Its new recipe
  (the stamp, the runs' exit codes and the checks' exit codes passed to the summary) was read, not executed.
* The floorplan checks and the scan flush were not run on build s16 here, because their targets write into the
  build they check.
* ``make flat-timing`` on placed levels, where the budget verdict only reports, was not run.
* The budgets were not derived again. The table keeps the plan's 300, 370 and 300 ps, and the scan port inputs
  have no top share in the plan, so ``make flat-final`` and ``make signoff`` fail on build s16 until the budgets
  are set.
