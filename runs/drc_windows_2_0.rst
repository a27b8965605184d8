Deck windows on the release 2.0 layout
======================================

The sign-off deck checks 56 of the die's 276 windows on each run (a 23 by 12
grid of about 9.9 by 9.7 um cells), and ``--seed`` draws another set. On the
release 2.0 layout the default draw of run release-20 was the only one. We
made 30 further draws on that layout, seeds 1 to 30, each with its own output
folder::

    signoff run signoff/cxl_llr.toml --only drc --seed N -j 1 --out DIR

They ran from the checkout and build of run release-20 (commit 3f92444), whose
DEF, netlist, SPEF and LEF equal those of the release 2.0.1 run by checksum and
whose GDS is the same layout (release record of 2.0.1). ``make drc-draws
DRC_SEEDS="..."`` runs the same command from a project's own build.
``scripts/drc_windows.py`` (``make drc-windows``) places each checked window on
the grid by the layers that its clip cuts to about one grid cell, and reads each
draw's verdict, markers and time from its report.

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - violations
     - markers in stock rules (not judged)
     - windows (distinct)
     - time (s)
   * - default
     - pass
     - 0
     - 29,302
     - 56 (56)
     - 776
   * - seed 1
     - pass
     - 0
     - 30,594
     - 56 (56)
     - 1,533
   * - seed 2
     - pass
     - 0
     - 30,632
     - 56 (56)
     - 1,544
   * - seed 3
     - pass
     - 0
     - 30,000
     - 56 (56)
     - 1,624
   * - seed 4
     - pass
     - 0
     - 29,236
     - 56 (56)
     - 1,480
   * - seed 5
     - pass
     - 0
     - 30,399
     - 56 (56)
     - 1,638
   * - seed 6
     - pass
     - 0
     - 30,457
     - 56 (56)
     - 1,525
   * - seed 7
     - pass
     - 0
     - 30,533
     - 56 (56)
     - 1,610
   * - seed 8
     - pass
     - 0
     - 28,758
     - 56 (56)
     - 1,543
   * - seed 9
     - pass
     - 0
     - 32,035
     - 56 (56)
     - 1,638
   * - seed 10
     - pass
     - 0
     - 28,882
     - 56 (56)
     - 1,484
   * - seed 11
     - pass
     - 0
     - 30,652
     - 56 (56)
     - 1,708
   * - seed 12
     - pass
     - 0
     - 29,312
     - 56 (56)
     - 1,774
   * - seed 13
     - pass
     - 0
     - 28,777
     - 56 (56)
     - 1,776
   * - seed 14
     - pass
     - 0
     - 29,436
     - 56 (56)
     - 1,778
   * - seed 15
     - pass
     - 0
     - 31,830
     - 56 (56)
     - 1,861
   * - seed 16
     - pass
     - 0
     - 30,233
     - 56 (56)
     - 2,252
   * - seed 17
     - pass
     - 0
     - 30,154
     - 56 (56)
     - 2,231
   * - seed 18
     - pass
     - 0
     - 29,853
     - 56 (56)
     - 2,190
   * - seed 19
     - pass
     - 0
     - 29,934
     - 56 (56)
     - 2,280
   * - seed 20
     - pass
     - 0
     - 30,466
     - 56 (56)
     - 2,263
   * - seed 21
     - pass
     - 0
     - 28,592
     - 56 (56)
     - 2,595
   * - seed 22
     - pass
     - 0
     - 29,723
     - 56 (56)
     - 2,203
   * - seed 23
     - pass
     - 0
     - 29,099
     - 56 (56)
     - 2,559
   * - seed 24
     - pass
     - 0
     - 30,199
     - 56 (56)
     - 2,556
   * - seed 25
     - pass
     - 0
     - 29,241
     - 56 (56)
     - 2,493
   * - seed 26
     - pass
     - 0
     - 30,488
     - 56 (56)
     - 2,526
   * - seed 27
     - pass
     - 0
     - 29,350
     - 56 (56)
     - 2,535
   * - seed 28
     - pass
     - 0
     - 31,401
     - 56 (56)
     - 3,275
   * - seed 29
     - pass
     - 0
     - 30,017
     - 56 (56)
     - 3,188
   * - seed 30
     - pass
     - 0
     - 29,454
     - 56 (56)
     - 2,198

Every draw passed with no violation of a judged rule. The markers in the 14
rules that stock blocks break too are not judged by sign-off, and we did not
judge them either. So no marker is a finding of this record.

Together the 31 draws checked 228 of the 276 windows. The map counts the draws
that checked each window (9 for nine or more), with north up and column 0 at
the west edge.

.. code-block:: text

   11 00001101397200420666500
   10 00000001395100000899920
    9 33794021863400004999810
    8 49998110599210277899720
    7 39898111999100298999960
    6 89996999978939599979960
    5 99999987997999869999990
    4 09559932179999698989960
    3 02149472079999699796900
    2 02249431149999998679900
    1 01141346225989697999510
    0 32641655897632862651312

What was not checked
--------------------

After the default draw and 30 seeded draws, 48 windows were never checked
(column,row):

* 23 lie for more than half over a macro, where only the pin access and the
  straps above are ours: the elastic buffers' RAMs (0,2 0,3 8,3 0,4); the tracker (22,4 22,5 22,6); the two replay RAMs (12,7 13,7 7,8 13,8 5,9 12,9 13,9 14,9 5,10 6,10 12,10 13,10 14,10 6,11 12,11 13,11).
* 16 lie on the die's edge, in the first or last row or column, with the
  pins or beside the tracker: 0,1 22,1 22,2 22,3 22,7 22,8 22,9 0,10 22,10 0,11 1,11 2,11 3,11 16,11 21,11 22,11.
* 9 lie inside the core with no macro over half of them: 21,2 21,3 15,9 1,10 2,10 3,10 4,10 15,10 16,10.

The draws fall unevenly. Windows in the middle rows were drawn nine times or
more, while the east column was drawn only in its southmost window. Closing the gap needs a run of the whole deck on the whole die,
which sign-off does not offer, or far more draws.

* The markers of the rules that stock blocks break too are counted, not read
  one by one. Summed over all the draws (a window checked twice counts twice)
  they fall in 15 rules; the most are in V5.M6.AUX.2, V4.M5.AUX.2, M1.S.2,
  LIG.S.4-5 and V2.M3.AUX.2.
* Nine draws of a first pass (seeds 21 and 23 to 30) failed when the disk of
  the machine filled, and seed 30 failed again when the kernel ended it for
  want of memory during the release run. Each was run again from the start, and
  only the complete runs are counted.
