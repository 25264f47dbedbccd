.. ============================================================================
.. slvt_share_final.rst: SLVT share of the final cells
.. ============================================================================

==============================
SLVT share of the final cells
==============================

1. Cause
========

The specification allows SLVT cells on at most 35% of cells (section 1, Design). The floorplan check measured the
share on the detailed placement alone, where the clock tree, hold, port, repair and ECO stages have not yet added
their cells, and it counted the tap cells, which are all LVT, among the standard cells. The memory partition grows
from 45,227 standard cells at detailed placement to 57,253 in its final database, and its SLVT cells from 5,695 to
12,327.

2. Check
========

``make slvt-final`` (``checks/slvt_share.py``) counts the standard cells of the final DEF of every level by
threshold flavour, and fails when SLVT cells are more than 35% of a level's cells or of the whole unit's. The
unit counts the top's own cells and each partition's cells as many times as the top places that partition (four
link partitions, one memory partition). A DEF that can't be read, or a master that is neither a kit cell, a macro
nor a partition, fails the check.

Only cells with logic count. Fill, tap and decap cells are left out, because they carry no logic. Fill takes the
flavour of the cells beside it, so counting it would move the share with the free area of the rows. The taps are
LVT, so counting them would lower the share. The SRAMs, register files and partitions are no standard cells.
The check is in the sign-off target's list of checks, so that the summary line of ``make signoff`` names it.

3. Result
=========

The run on the build of commit 66df4b0 (the three levels to final database, GDS and views, built in one
``make all``) reads as follows.

.. code-block:: text

   SLVT share of the standard cells (fill, tap and decap cells, macros and partitions left out), limit 35%
   level            LVT      SLVT    RVT     cells   share   physical  macros result
   hxu_link      43,200     2,395      0    45,595   5.25%    205,430       6 within
   hxu_mem       44,926    12,327      0    57,253  21.53%    739,907      24 within
   hxu_top       12,155       394      0    12,549   3.14%    583,472       0 within
   unit         229,881    22,301      0   252,182   8.84%  2,145,099      48 within
   SLVT SHARE PASS

The same count on earlier stages of the same build shows where the SLVT cells come from. The shares in the
following table leave the taps out at every stage, so the placement column differs from the floorplan check's
figures (1.5%, 10.3% and 0.6% of all placed cells with the taps).

============  ==================  ==================  ==================  ==================
Level         Detailed placement  Hold repair         Detailed route      Final
============  ==================  ==================  ==================  ==================
hxu_link      1.54% of 40,782     2.37% of 44,819     5.26% of 45,568     5.25% of 45,595
hxu_mem       12.59% of 45,227    17.58% of 51,982    21.25% of 56,340    21.53% of 57,253
hxu_top       1.20% of 8,079      2.00% of 10,793     3.19% of 12,349     3.14% of 12,549
unit          3.84% of 216,434    5.62% of 242,051    8.75% of 250,961    8.84% of 252,182
============  ==================  ==================  ==================  ==================

The memory partition is the nearest to the limit, 13.5 points below it. Its share rises by 9 points after
placement, mostly in the repair on the routed database.

4. Failing case
===============

``make slvt-final-broken`` swaps every LVT standard cell of the memory partition's final DEF to SLVT
(``tests/cases/final_slvt_share.sed``) and must fail on it:

.. code-block:: text

   hxu_mem            0    57,253      0    57,253 100.00%    739,907      24 over
   unit         184,955    67,227      0   252,182  26.66%  2,145,099      48 within
   SLVT SHARE FAIL: hxu_mem over 35% or without cells
   final_slvt_share: failed as expected

5. Not done
===========

The check was run by its own target on the build folder, not inside a whole ``make signoff``. The share counts
cells, not area or leakage, as the specification states it.
