014: DRC windows of the release 2.0 layout
==========================================

The sign-off's drc check cuts the 2.0 die into 15 x 23 windows and runs the kit's deck on
69 of the 345 a run, drawn by the run's seed. Run 025 (runs/013) had checked 287 of them
with the default draw and 16 seeds. Run 027 finished the job: it ran the check on the
same layout with 35 new seeds, chosen by probe draws to reach the 58 windows that run 025
had missed, and with the default draw and run 025's 16 seeds once more, so that every
window counted below was checked by a run whose folder was there to be counted.

The layout
----------

The build folder was empty at the start, so ``make r2-gds`` rebuilt release 2.0 from
commit 35e8c25, whose flow files are those of the release commit 5038907, in about ten
minutes. The routed DEF and GDS came out with SHA-256 d455b372... and 555e03fa..., the
files of runs 022 to 025, and every run below names those two files among its inputs. All
ran version 1.6d of the sign-off command.
Each run was

.. code-block:: text

   signoff run signoff/bert_rx_2_0.toml --only drc --seed N -j 3 --out build/signoff/drc_2_0_seedN

(the default draw without ``--seed``, into build/signoff/drc_2_0_default), two to five
at a time. A run took 635 to 886 s.

Choosing the seeds
------------------

The draw is weighted so that windows of fill alone or under the SRAM macros are seldom
picked. The check was started for seeds 138 to 600 on this layout, and once more for
run 025's seeds and the 29 best of its earlier probes, one thread each, and each run was
stopped as soon as its window clips were written, about a minute in and before the deck
started. These probe runs checked nothing and count for nothing below. Each clip was
placed on the grid as ``scripts/drc_windows.py`` places it. The probes of run 025's 17
draws gave the same 287 windows that its folders had given, so the draw of a seed is the
same on this machine. The next seed to run in full was always the probed one that added
the most windows not yet checked or running. That gave, in order, seeds 100, 81, 225, 212,
246, 254, 352, 368, 425, 297, 467, 33, 272, 408, 294, 375, 76, 433, 373, 551, 561, 414,
69, 189, 192, 358, 556, 360, 120, 547, 480, 356, 586, 366 and 448. The default draw and
seed 19 ran before them, and run 025's other 15 seeds after them.

Results
-------

All 52 runs passed their three items (the GDS holds every wire and cell of the
database, and the deck found no marker in a judged rule), with ``drc_violations`` 0. Their
stock markers, in the 13 to 16 rules (by draw) that stock blocks break too and that the check does not
judge, ranged from 36,005 to 44,325. Over the 52 folders:

.. code-block:: text

   python3 scripts/drc_windows.py build/signoff/drc_2_0_*/drc --def build/flow_2_0/final/bert_rx.def
   ...
   PASS drc_windows: all 345 windows checked

Every window of the 2.0 die has now been checked at least once, with no violation. As
before, each window is a clip with the SRAM macros as black boxes, so the macros' own
layout and the wires over them are checked only against their LEF pins and obstructions.

.. list-table::
   :header-rows: 1

   * - 
     - Run 025
     - Run 027
   * - drc runs
     - 17
     - 52
   * - windows checked
     - 287 of 345
     - 345 of 345
   * - violations
     - 0
     - 0
