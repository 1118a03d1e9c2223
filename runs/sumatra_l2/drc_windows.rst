DRC windows judged on the top
=============================

Sign-off's DRC deck cuts the top (576.774 x 577.53 um) into 58 x 58 = 3,364
windows of about 10 um and judges 673 of them in a run, the seed choosing
which. The layout built at commit 1e29307 was judged by the whole sign-off
run with ``--release`` (default seed, ``runs/sumatra_l2/signoff_release.txt``)
and by three runs of the deck alone, each with its own ``--out``:

.. code-block:: text

   signoff run signoff/sumatra_l2.toml --only drc --seed 2 --out build/signoff_top_drc_seed2 -j 6
   PASS  drc          3 of 3 items passed, 4558 s
   signoff run signoff/sumatra_l2.toml --only drc --seed 3 --out build/signoff_top_drc_seed3 -j 5
   PASS  drc          3 of 3 items passed, 5830 s
           note: 1058559 markers lie in 16 rules that stock blocks break too, and are not judged
   signoff run signoff/sumatra_l2.toml --only drc --seed 4 --out build/signoff_top_drc_seed4 -j 5
   PASS  drc          3 of 3 items passed, 5774 s
           note: 1048996 markers lie in 16 rules that stock blocks break too, and are not judged

Seeds 3 and 4 ran side by side (97 minutes each). No run found a judged
marker. A run of seed 5 was stopped to free memory and is not counted.

Which windows
-------------

``scripts/drc_windows.py`` places each window file of a run's drc folder on
the grid. A file holds every cell that touches its window, whole, and the
routing that touches it, with long wires kept whole; so only the cuts between
routing layers (V1 to V8) bound the window: the window, grown by a halo of at
most 2 um, must touch every cut of the file, and exactly one column and one
row may do so (the halo needed was 0.6 to 1.05 um for the true window and
over 9 um for its neighbours). The earlier version of the script took the
median centre of the layers, which put eleven sparse windows of the default
run into their neighbours, and failed.

.. code-block:: text

   signoff/sumatra_l2/drc: 673 windows, union 673 of 3364 (20.0%)
   signoff_top_drc_seed2/drc: 673 windows, union 1012 of 3364 (30.1%)
   build/signoff_top_drc_seed3/drc: 673 windows, union 1258 of 3364 (37.4%)
   build/signoff_top_drc_seed4/drc: 673 windows, union 1448 of 3364 (43.0%)

As a check of the placing, every marker of the stock rules that the four runs
list in ``violations.txt`` (1,048,996 to 1,076,109 a run) lies in one of the
run's placed windows or within 139 nm of one (4,389 to 4,899 a run, in the
halo). The windows of each run are kept in ``runs/sumatra_l2/drc_windows.json``,
written by ``scripts/drc_windows.py --json``. A window file without cuts, and
a window of the top read on the slice's grid, make the script fail.

The draws favour the windows that hold the top's own cells: of the 1,208
windows that are not wholly inside a slice (the edges, the channels and the
windows across a slice's edge) a run draws 483 to 514, and of the 2,156
windows wholly inside a slice 159 to 190 (about 8% of them). The four runs
together judged 832 of the first (68.9%) and 616 of the second (28.6%). At
8% of the inner windows a run, 90% of the die would take about 22 runs of
76 to 97 minutes each.

Windows judged by any of the four runs (``#``), north at the top, west at the
left; the slices span columns 1 to 27 and 28 to 53, and rows 2 to 14, 16 to
28, 30 to 42 and 44 to 56:

.. code-block:: text

    57  .###.##..#...###..####..###.##.......#...#..###..##...#...
    56  .#.#.##.##.###.#..##.#...#.#..###..#.......#.#..#.#..#....
    55  .....#...#.............#........#.#....#.#....#..###.#....
    54  ......#.##.#...#...........##.##...#.....#.....#.#.#...#..
    53  ##..##.##..#..##....#####..###...#.####..#....#..#...#.#..
    52  ..##...###..#..#.##.##.#.#.##...#....#...##..#.....##....#
    51  ##..........##...#.#....#..#.#...#....##..###.....#...###.
    50  ##..##.##...#...#......#..###.......###...####.....#......
    49  ##..#.##.....#.#.....#..#..###...#.#............#....#..#.
    48  ##.#.#..##..#..............##...#.#....####.......#.##..#.
    47  ##...#.#.##.............#.###.....#....#.#.##....#.#.....#
    46  ###......#......###..#.....##..##....##....#......#.##.#..
    45  ####...##....##.###..#.#..###...............#..#.#....#.##
    44  ##.#..##..##..#..##.####...##..#.##..#.#.....##...#.###.##
    43  #######.############################################..##.#
    42  .#..##.........##.#......#.#####..#..#.######.#########.##
    41  ##......##.#......##.###..##..#...#.....##...#..#.#..##.##
    40  .###.......#...#.#.#..#...###.#....###..#.#...#.#.....#.##
    39  ##.......##.#............####..........##.#.........###..#
    38  ##..#....#..#....#......#..##.......#.#......#..#...#.##..
    37  ##...#..#..#....#..##......##..#......##.....#........#.#.
    36  ##.#.........#.##....##..#.###..#.....#......#.......####.
    35  ####......#..##.##.........###..##....##.....#....#...####
    34  ##......##....#.........##.##......#.##..#.#.......#..####
    33  ##.#.......#....#.....#.#..##...#.....#.......#....#..####
    32  ##....#...##....#....#...#.##............###.......#.#####
    31  ###....##.....####......#..##.#...#.#.##.#.......#....####
    30  ##.##..##..........##############....###..#####...#..#####
    29  ###.###############.#####.##########################..####
    28  ###..#..###...##.#.##..###.#####...#.....#..#......#######
    27  ##....#.##.#.#....#.#....#####.#.#..#...#..#.#...##...####
    26  ##......##..##..#..#..#.#..##...#..#..........#.#.....####
    25  ###.....#....#.........#.####.#...#....##.....#.###...####
    24  ##.....##.###..#.##...#...###..#.###..........#...#...####
    23  ##.........###..#.#.....#.##..#.#.....##....#...#.#..#####
    22  ###.#..##...#......#........#.#...##.....##.#..#.#.#.#####
    21  ##..#......#...#..#.#......#.#.#...#.#....###.#...#.#.####
    20  ###..##...#.....##...##....##...#..........#.##....#.#####
    19  ##.#.....#..###....#....#..##..#.#.....#......#.....#.####
    18  ###..##.#........#.....##.###..#..#....#..##.........#####
    17  ##.###.##.##.#...#...#.....##....#####..#...#....###.#####
    16  ###.#.#..##....#...#....#.###.##.###..####.#####...#######
    15  #########################################################.
    14  #####..##..#.#..#.#.##################.####.#...###.#####.
    13  ##..#..#.#..##.#...#.#....####....#.#..........###...###.#
    12  ###.#.#..#..#......#...#.#####...#.#.##....#.#.#.....###..
    11  ##.##......#..#.#....###.#####.....##...#..##..#.#.#...###
    10  #...#.#..........#..#..##..###....##.#.#.##.#.#..#.#.###..
     9  ##.......#.#.......#..#...####...#.........#.#.#.##.#####.
     8  ###..##..#........##...#...##..#...##.#....####.#.##..#...
     7  ###......##......#...#.#...###.....###...#....##....#.##..
     6  ###..###...##.#.#..#.###..###.#......##....#.#..#...#####.
     5  ##....#......#.........#.#.##...#.....#.##.#..#.#.....#..#
     4  ##.............#..#.#.#....##...#...................#.##..
     3  ###.#.....###.#.....#..#...##...#....#...#...#....###.##.#
     2  .##...#.#...###...###.###.###.##.##..#...####.#.###.####..
     1  .####..##.###########################################.#.#.
     0  .##.###....#.#.########################..#..........#.##.#

The target of 90% of the top's windows is not reached by the deck's draws
(43.0%), and more seeds would reach it only after about 22 runs; the item
stays on the pending list with a reason that starts with ``tool:``. What stands
in for the windows that were not drawn is in the section below.

Stand-in: the deck on the windows that no run drew
--------------------------------------------------

``scripts/drc_full.py`` runs the same deck on each window that none of the
four runs drew, clipped with a halo of 1 um, and counts a marker for the
window that holds its centre (the slice's DRC windows record describes the
method and its known gap). The layout judged is that of 1e29307, as in the
four runs. The deck over the whole top at once ran out of memory at 18 GB
after 22 minutes.

The 376 windows not wholly inside a slice were cut from the whole layout:

.. code-block:: text

   scripts/drc_full.py --stock scripts/drc_stock_rules.txt --gds build/sumatra_l2/final/final.gds \
     --work build/checks/drc_full/top_outside --skip runs/sumatra_l2/drc_windows.json \
     --outside l2_slice --jobs 4                 (376 windows, 103 minutes beside other work)
   scripts/drc_full.py ... --rejudge --no-wide   (the same reports read again)

   376 of 376 windows judged in 36 s; 59879 markers inside their windows, 59879 in stock rules
     stock  V7.M8.AUX.2              55266
     stock  V6.M7.AUX.2              1610
     stock  V5.M6.AUX.2              763
     stock  M1.S.2                   627
     stock  LIG.S.4-5                473
     stock  M4.S.5                   342
     stock  V2.M3.AUX.2              325
     stock  V4.M5.AUX.2              293
     stock  GATE.S.1                 66
     stock  V0.S.1                   48
     stock  M5.S.5                   36
     stock  M4.S.3                   30
   FAIL: ACTIVE.LUP.1 undecided in 67 windows: its reach (30 um) is past the halo of 1 um, ...

No judged marker but ACTIVE.LUP.1, which stays undecided in 67 windows for
the reason given in the slice's record (its 30 um reach against a 1 um halo).

The 1,540 windows wholly inside a slice hold the slice's own layout, which
the slice's windows judge (the slice's DRC windows record), and the top's
shapes over it: the straps and routes on M7 to M9 and the cuts V6 onto the
slice's M6. They were cut from the layout with each slice stripped to its M6,
flattened with the landing shapes of its vias:

.. code-block:: text

   scripts/drc_full.py --stock scripts/drc_stock_rules.txt --gds build/sumatra_l2/final/final.gds \
     --work build/checks/drc_full/top_inside --skip runs/sumatra_l2/drc_windows.json \
     --inside l2_slice --reduce l2_slice:60 --jobs 6     (1,540 windows, 49 minutes)
   scripts/drc_full.py ... --rejudge --no-wide           (the same reports read again)

   1540 of 1540 windows judged in 55 s; 190068 markers inside their windows, 190068 in stock rules
     stock  V7.M8.AUX.2              183249
     stock  V6.M7.AUX.2              6666
     stock  V5.M6.AUX.2              153
   PASS: no marker outside the stock rules in 1540 windows

A first run stripped each slice to its own M6 shapes without those of its
vias, which are cells of their own, and found 126 markers of M6.S.4 at the
same places in every slice, where M6 wires had lost their landing shapes;
the reduction now keeps them, and that run is not counted.

Together with the four runs, every window of the top was judged by the deck
or by its stand-in: no marker of a judged rule was found, but ACTIVE.LUP.1
stays undecided in 67 windows outside the slices (and in 10 undrawn windows
of the slice's own grid). The stand-in judged the layout of 1e29307; the top of release
1.1 (a6bdd1b) differs from it by the ECO stage's repair of seven nets, whose
windows only its own sign-off run's default draw judged.
