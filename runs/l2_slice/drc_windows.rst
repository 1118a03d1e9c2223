DRC windows judged on the slice
===============================

Sign-off's DRC deck cuts the slice (254.88 x 127.44 um) into 26 x 13 windows
of about 10 um and judges 68 of them in a run, the seed choosing which. The
layout built at commit 691d57a was judged by the whole sign-off run (default
seed) and by ``signoff run signoff/l2_slice.toml --only drc --seed N`` for
seeds 2 to 9, each with its own ``--out``. Every run passed with no judged
marker; each also reported 47,795 to 51,397 markers in the 12 rules that
stock blocks break too, which are not judged. A run took 288 to 457 s beside
other work.

``scripts/drc_windows.py`` finds each judged window from the window GDS files
of a run's drc folder (the centre of their clipped layers) and reports the
union over the runs given:

.. code-block:: text

   build/signoff/l2_slice/drc: 68 windows, union 68 of 338 (20.1%)
   .../slice_drc_s2/drc: 68 windows, union 102 of 338 (30.2%)
   .../slice_drc_s3/drc: 68 windows, union 122 of 338 (36.1%)
   .../slice_drc_s4/drc: 68 windows, union 136 of 338 (40.2%)
   .../slice_drc_s5/drc: 68 windows, union 148 of 338 (43.8%)
   .../slice_drc_s6/drc: 68 windows, union 156 of 338 (46.2%)
   .../slice_drc_s7/drc: 68 windows, union 166 of 338 (49.1%)
   .../slice_drc_s8/drc: 68 windows, union 167 of 338 (49.4%)
   .../slice_drc_s9/drc: 68 windows, union 171 of 338 (50.6%)

Windows judged by any of the nine runs (``#``), north at the top, west at the
left:

.. code-block:: text

   12  ....#.#....##...##...#..#.
   11  ...##..#...##...##...##..#
   10  ...##.##...##.............
    9  ...##.##....#........#....
    8  #..##.##....#...##...#..#.
    7  #####..#.............#....
    6  #####.##...##...##...#....
    5  #####.##...##...##...##...
    4  #######################...
    3  ###############.##########
    2  ############.....########.
    1  ......#######....#########
    0  .####.##..####...#.###.#..

The union stops growing at about half of the slice. The windows left out lie
over the nine memory macros, rows 5 to 12 outside the pin channels between
the macro pairs, and the deck, which takes the macros as black boxes, seems
never to draw a window that holds little but a macro. Only one window came
back in all nine runs, so the draws are not a fixed set plus a random part. The target of 90% of the slice's windows was therefore not
reached, and more seeds would add little. The logic rows (0 to 4) are
covered but for 25 windows. The top's windows were not drawn beyond the
whole sign-off run of commit e595fd9 (673 of 3,364), since a top seed takes
about 42 minutes of the whole machine and no routed top of this revision's
RTL exists.
