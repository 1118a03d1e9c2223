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

``scripts/drc_windows.py`` places each window file of a run's drc folder on
the grid by the cuts between routing layers that it holds (the method is
described in the top's DRC windows record) and reports the union over the
runs given. The union was first counted from the median centre of each
file's layers, which placed five windows wrongly (171, 50.6%); placed by their
cuts, the nine runs judged:

.. code-block:: text

   signoff/l2_slice/drc: 68 windows, union 68 of 338 (20.1%)
   slice_drc_s2/drc: 68 windows, union 102 of 338 (30.2%)
   slice_drc_s3/drc: 68 windows, union 124 of 338 (36.7%)
   slice_drc_s4/drc: 68 windows, union 138 of 338 (40.8%)
   slice_drc_s5/drc: 68 windows, union 151 of 338 (44.7%)
   slice_drc_s6/drc: 68 windows, union 160 of 338 (47.3%)
   slice_drc_s7/drc: 68 windows, union 170 of 338 (50.3%)
   slice_drc_s8/drc: 68 windows, union 172 of 338 (50.9%)
   slice_drc_s9/drc: 68 windows, union 176 of 338 (52.1%)

As a check of the placing, every marker of the stock rules that these runs
list in ``violations.txt`` (47,795 to 51,397 a run) lies in one of the run's
placed windows or within 25 nm of one (61 to 119 a run, in the halo). The
windows of each run are kept in ``runs/l2_slice/drc_windows.json``, written
by ``scripts/drc_windows.py --json``.

Windows judged by any of the nine runs (``#``), north at the top, west at the
left:

.. code-block:: text

   12  ....#.#....##...##...#..#.
   11  ...##..#...##...##...##..#
   10  #..##.##...##.............
    9  ...##.#.#...#......###....
    8  ...##.##....#...#.#..#..#.
    7  #####..#.#...........#....
    6  #####.##...##...##...#....
    5  #####.##...##.#.##.#.##...
    4  #######################...
    3  ###############.##########
    2  ############.....########.
    1  ......#######....#########
    0  .####.##..####...#.###.#..

The union stops growing at about half of the slice. The windows left out lie
over the nine memory macros, rows 5 to 12 outside the pin channels between
the macro pairs: the draws seem never to take a window that holds little but
a macro. Only one window came back in all nine runs, so the draws are not a
fixed set plus a random part. The target of 90% of the slice's windows is
therefore not reached by the deck's draws, and more seeds would add little;
the item stays on the pending list with a reason that starts with ``tool:``.
What stands in for the windows that were not drawn is in the section below.

Stand-in: the deck on every window
----------------------------------

``scripts/drc_full.py`` runs the same deck (the flow's KLayout deck for the
kit) on every window of the slice of 691d57a, each clipped with a halo of
1 um, four at a time beside other work, and counts a marker for the window that
holds its centre. The deck over the whole slice at once, hierarchy kept, had
not ended after 90 minutes (13 GB) and was stopped.

.. code-block:: text

   scripts/drc_full.py --stock scripts/drc_stock_rules.txt --gds build/l2_slice/final/final.gds \
     --work build/checks/drc_full/l2_slice --jobs 4          (338 windows cut and judged, 93 minutes)
   scripts/drc_full.py ... --rejudge --no-wide               (the same reports read again)

   338 of 338 windows judged in 13 s; 6089 markers inside their windows, 6089 in stock rules
     stock  M4.S.5                   2414
     stock  M1.S.2                   853
     stock  V5.M6.AUX.2              725
     stock  LIG.S.4-5                669
     stock  M5.S.5                   558
     stock  V4.M5.AUX.2              434
     stock  M4.S.3                   130
     stock  V2.M3.AUX.2              105
     stock  V0.S.1                   84
     stock  M4.S.4                   64
     stock  GATE.S.1                 33
     stock  LIG.LISD.S.7             20
   FAIL: ACTIVE.LUP.1 undecided in 60 windows: its reach (30 um) is past the halo of 1 um, ...

No window of the slice has a marker of a judged rule but ACTIVE.LUP.1. That
rule asks for a tap within 30 um of each device's active, so a clip with a
halo of 1 um cuts off taps that stand outside it: in 60 windows it marks
devices whose taps lie beyond the halo, among them window (1, 0), which
sign-off's own run drew and judged clean. The slice's taps stand about 50 um
apart in each row, staggered between rows. A clip with a halo of 31 um took
over ten minutes a window and was stopped, so ACTIVE.LUP.1 stays undecided in
those 60 windows, and the check fails on them. The stock list is
``scripts/drc_stock_rules.txt``, written from the violation lists of the
passing sign-off runs above and of the top's.

The reading of the reports has a known gap: the deck reports a marker inside
a cell once, at one placement of that cell, so a marker inside a cell whose
reported placement falls in a clip's halo is not counted even where the same
cell also stands in the window. Markers found in the top cell of a clip,
140,147 of the 227,369 items of the 338 reports (halos included), are not
concerned.

The first reading of these reports took the coordinates of each marker as
they stand in the report, which are those of the cell where the deck found
it, and so counted clip-edge markers of clipped cells inside windows; the
script now carries each marker to the top through its cell's placement. A
drawn M2 spacing fault fails the check (``make check-drc-full-selftest``).

``make check-drc-full-slice`` (the committed target: ``--skip
runs/l2_slice/drc_windows.json``, six decks side by side, ``--no-wide``), run
afterwards on the same layout with its own folder, judged the 162 windows that
the nine runs did not draw in 10 minutes:

.. code-block:: text

   layout build/l2_slice/final/final.gds: die 254.880 x 127.440 um, 26 x 13 windows; 176 judged by the runs of --skip, 162 cut here (31 s)
   162 of 162 windows judged in 601 s; 770 markers inside their windows, 770 in stock rules
   FAIL: ACTIVE.LUP.1 undecided in 10 windows: its reach (30 um) is past the halo of 1 um, ...

So of the 60 windows where the 1 um clips leave ACTIVE.LUP.1 undecided, 50
were drawn and judged clean by sign-off's own runs, and 10 are judged by
neither.
