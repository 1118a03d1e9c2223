DRC windows judged on the top
=============================

Sign-off's DRC deck cuts the top (576.774 x 577.53 um) into 3,364 windows of
about 10 um and judges 673 of them in a run, the seed choosing which. The
layout built at commit 1e29307 was judged by the whole sign-off run with
``--release`` (default seed, ``runs/sumatra_l2/signoff_release.txt``) and by
one further run of the deck alone:

.. code-block:: text

   signoff run signoff/sumatra_l2.toml --only drc --seed 2 --out build/signoff_top_drc_seed2 -j 6
   PASS  drc          3 of 3 items passed, 4558 s
           note: the deck ran on 673 of the die's 3364 windows; --seed draws others
           note: 1076109 markers lie in 16 rules that stock blocks break too, and are not judged

Both runs found no judged marker. A third seed was not run: it would have
taken another 76 minutes beside the clean-checkout run.

The union of the judged windows is not known. ``scripts/drc_windows.py``,
which placed each of the slice's windows from the centre of its clipped
layers, fails on the top's default-seed run (``673 files map to 662
windows``): eleven pairs of files have shapes on one side of their window
only, so that the median centre of their layers falls into the
neighbouring window (``window184.gds`` holds shapes from x = 276.3 to
281.3 um, beside ``u_slice7``, which starts at x = 281.856 um). The script
fails on this run, as a check that cannot place a window must. The two
runs judged at most 1,346 windows (40.0%) and at least 673 (20.0%), against a
target of 90%; the item stays on the pending list.
