Deck windows on further draws
=============================

The sign-off deck checks 56 of the die's 276 windows (a 23 by 12 grid of about
9.9 by 9.7 um cells) on each run, and ``--seed`` draws another set. We ran eight
more draws on the final layout, each with its own output folder, besides the
default draw of the release run. The layout was that of run signoff-6 (commit
7a8b677); its GDS compares identical, shape for shape, with the one that the
release run built, and its DEF matches byte for byte. Each draw ran as::

    signoff run signoff/cxl_llr.toml --only drc --seed N -j 3 --out DIR

with -j 3 for seeds 1 to 4 and -j 1 for seeds 5 to 8. ``scripts/drc_windows.py``
maps each checked window back to its grid cell from the shapes in the window's
clipped GDS.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - violations
     - markers in stock rules (not judged)
     - time (s)
   * - default
     - 56
     - 0
     - 28,932
     - 426
   * - seed 1
     - 56
     - 0
     - 29,664
     - 673
   * - seed 2
     - 56
     - 0
     - 30,572
     - 688
   * - seed 3
     - 56
     - 0
     - 29,941
     - 697
   * - seed 4
     - 56
     - 0
     - 28,696
     - 668
   * - seed 5
     - 56
     - 0
     - 30,386
     - 2,019
   * - seed 6
     - 56
     - 0
     - 29,639
     - 1,906
   * - seed 7
     - 56
     - 0
     - 30,286
     - 1,947
   * - seed 8
     - 56
     - 0
     - 28,553
     - 1,893

Every draw passed with no violation. Together the nine draws checked 187 of the
276 windows. The map below counts the draws that checked each window, with north
up and column 0 at the west edge.

.. code-block:: text

   11 00000000232100010104200
   10 00251000221000000143620
    9 12242000322000000445520
    8 01663000144100032443722
    7 26210000435000361332220
    6 15334536644224032324320
    5 43213413422442213242430
    4 02323201143332134333220
    3 00021020015441224351320
    2 00003200032232132132410
    1 20030013232323342341200
    0 40311012222100021100000

The draws do not cover the die evenly, and 89 windows were never checked:

* 40 lie for more than half over a macro (the two replay RAMs, columns 4 to 14
  of rows 6 to 11, the register files and the tracker), where only the pin
  access and the straps above are ours.
* 28 lie on the die's edge: the bottom row with the south pins, the top row with
  the north pins, and the east column beside the tracker.
* 21 lie inside the core: 1,1 2,1 4,1 5,1 21,1 1,2 2,2 6,2 7,2 1,3 2,3 5,3 7,3 6,4
  14,6 4,7 15,9 16,9 1,10 15,10 16,10 (column, row).

Seeds 1 and 7 each mapped two of their windows to the same grid cell, so their
counts are 55 distinct windows and the coverage may be understated by up to two.
Closing the gap needs more draws, or a run of the full deck on the whole die.
Neither was done here.
