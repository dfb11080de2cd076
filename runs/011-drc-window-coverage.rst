011: DRC windows of the release 1.1 layout
==========================================

The sign-off's drc check cuts the die into 16 x 26 windows and runs the kit's deck on 84
of them a run, drawn by the run's seed (its note: "the deck ran on 84 of the die's 416
windows; --seed draws others"). Run 013 had checked 255 windows of the release 1.1
layout. Run 017 ran the check on the same layout with 30 seeds chosen to reach
the windows that run 013 had missed, and with run 011's default draw and run 013's seeds
1 to 8 once more, so that every window counted below was checked by a run whose folder
was there to be counted. Run 018 then ran four more seeds, chosen by probe draws
of seeds 281 to 367 (section "Further seeds"), and run 019 the last 17, chosen by probe
draws of seeds 368 to 1119, after which every one of the 416 windows had been checked
by a run that passed (section "The last seeds").

The layout is the one that commit fc93014 builds: ``make eco-gds`` rebuilt it from a
clean build folder in 13 minutes, with routed DEF SHA-256 39a0c48f... and GDS
c6ccd404..., the files of runs 014 and 015, and every run of run 017 names those two
files among its inputs. Each run was

.. code-block:: text

   signoff run signoff/bert_rx_1_1.toml --only drc --seed N -j 3 --out build/signoff/drc_1_1_seedN

(the default draw without ``--seed``, into build/signoff/drc_1_1_default), five at a
time, and seeds 5 to 8 at the end with ``-j 4``, four at a time. A run took 34 to 47
minutes, about two core-hours.

Choosing the seeds
------------------

The draw is weighted, so seeds taken in order add fewer and fewer windows (run 013 ended
at seven new windows a run). To choose seeds, the check was started for seeds 1 and 9 to
280 on this layout, one thread each, and each run was stopped as soon as its window
clips were written, about three minutes in and before the deck started. These probe runs
checked nothing and count for nothing below. Each clip was placed on the grid as
``scripts/drc_windows.py`` places it, and the next seed to run in full was always the
probed one that added the most windows not yet checked, with the five unchecked windows
that hold new cells of the ECO taken first. That gave, in order, seeds 20, 32, 48, 19,
72, 49, 92, 51, 56, 108, 63, 118, 120, 119, 69, 173, 175, 46, 197, 123, 80, 90, 61, 223,
171, 22, 138, 259, 263 and 111. The probes and a first full run of 27 of these seeds
were made on a machine that was then replaced, and its build folder went with it; the
probe maps could not be counted again, and the full runs were all made again for run
017.

In the 273 probe draws, 4 windows were drawn in none, 11 in one, 61 in two to four, 105
in five to 19, 53 in 20 to 49, 61 in 50 to 99 and 121 in 100 or more. The rarely drawn
windows hold few logic cells or none: fill, decap and taps, or the SRAM macros. These
figures come from the probe maps of the replaced machine and were not made again.

Result
------

Every one of the 39 runs passed its three items (the GDS held to the database in
wires and cells, and the deck with no violation, ``drc_violations`` 0). Their stock
markers, in the 15 rules that stock blocks break too and that the check does not judge,
ranged from 47,444 to 57,045. Each run took 2,092 to 2,818 s.

.. code-block:: text

     default: pass, 3 of 3 items, drc_violations 0, stock markers 49,796, 2339 s
      seed 1: pass, 3 of 3 items, drc_violations 0, stock markers 54,652, 2312 s
      seed 2: pass, 3 of 3 items, drc_violations 0, stock markers 56,164, 2235 s
      seed 3: pass, 3 of 3 items, drc_violations 0, stock markers 47,444, 2353 s
      seed 4: pass, 3 of 3 items, drc_violations 0, stock markers 49,521, 2260 s
      seed 5: pass, 3 of 3 items, drc_violations 0, stock markers 51,899, 2092 s
      seed 6: pass, 3 of 3 items, drc_violations 0, stock markers 54,084, 2142 s
      seed 7: pass, 3 of 3 items, drc_violations 0, stock markers 50,847, 2208 s
      seed 8: pass, 3 of 3 items, drc_violations 0, stock markers 51,659, 2175 s
     seed 20: pass, 3 of 3 items, drc_violations 0, stock markers 53,047, 2332 s
     seed 32: pass, 3 of 3 items, drc_violations 0, stock markers 49,495, 2410 s
     seed 48: pass, 3 of 3 items, drc_violations 0, stock markers 51,621, 2359 s
     seed 19: pass, 3 of 3 items, drc_violations 0, stock markers 49,716, 2290 s
     seed 72: pass, 3 of 3 items, drc_violations 0, stock markers 50,791, 2329 s
     seed 49: pass, 3 of 3 items, drc_violations 0, stock markers 50,857, 2292 s
     seed 92: pass, 3 of 3 items, drc_violations 0, stock markers 57,045, 2203 s
     seed 51: pass, 3 of 3 items, drc_violations 0, stock markers 50,639, 2258 s
     seed 56: pass, 3 of 3 items, drc_violations 0, stock markers 54,381, 2255 s
    seed 108: pass, 3 of 3 items, drc_violations 0, stock markers 52,820, 2280 s
     seed 63: pass, 3 of 3 items, drc_violations 0, stock markers 52,893, 2218 s
    seed 118: pass, 3 of 3 items, drc_violations 0, stock markers 52,531, 2188 s
    seed 120: pass, 3 of 3 items, drc_violations 0, stock markers 50,430, 2213 s
    seed 119: pass, 3 of 3 items, drc_violations 0, stock markers 54,076, 2199 s
     seed 69: pass, 3 of 3 items, drc_violations 0, stock markers 51,272, 2252 s
    seed 173: pass, 3 of 3 items, drc_violations 0, stock markers 55,078, 2159 s
    seed 175: pass, 3 of 3 items, drc_violations 0, stock markers 47,830, 2332 s
     seed 46: pass, 3 of 3 items, drc_violations 0, stock markers 50,690, 2371 s
    seed 197: pass, 3 of 3 items, drc_violations 0, stock markers 54,345, 2268 s
    seed 123: pass, 3 of 3 items, drc_violations 0, stock markers 51,713, 2280 s
     seed 80: pass, 3 of 3 items, drc_violations 0, stock markers 53,776, 2514 s
     seed 90: pass, 3 of 3 items, drc_violations 0, stock markers 52,920, 2528 s
     seed 61: pass, 3 of 3 items, drc_violations 0, stock markers 49,324, 2563 s
    seed 223: pass, 3 of 3 items, drc_violations 0, stock markers 51,202, 2516 s
    seed 171: pass, 3 of 3 items, drc_violations 0, stock markers 51,304, 2622 s
     seed 22: pass, 3 of 3 items, drc_violations 0, stock markers 48,325, 2818 s
    seed 138: pass, 3 of 3 items, drc_violations 0, stock markers 53,742, 2792 s
    seed 259: pass, 3 of 3 items, drc_violations 0, stock markers 53,374, 2740 s
    seed 263: pass, 3 of 3 items, drc_violations 0, stock markers 54,731, 2802 s
    seed 111: pass, 3 of 3 items, drc_violations 0, stock markers 52,633, 2776 s

The window count over the 39 folders, in the order above:

.. code-block:: text

   drc_1_1_default/drc: 84 windows, 84 not in an earlier folder
   drc_1_1_seed1/drc: 84 windows, 50 not in an earlier folder
   drc_1_1_seed2/drc: 84 windows, 37 not in an earlier folder
   drc_1_1_seed3/drc: 84 windows, 27 not in an earlier folder
   drc_1_1_seed4/drc: 84 windows, 17 not in an earlier folder
   drc_1_1_seed5/drc: 84 windows, 16 not in an earlier folder
   drc_1_1_seed6/drc: 84 windows, 11 not in an earlier folder
   drc_1_1_seed7/drc: 84 windows, 6 not in an earlier folder
   drc_1_1_seed8/drc: 84 windows, 7 not in an earlier folder
   drc_1_1_seed20/drc: 84 windows, 10 not in an earlier folder
   drc_1_1_seed32/drc: 84 windows, 9 not in an earlier folder
   drc_1_1_seed48/drc: 84 windows, 9 not in an earlier folder
   drc_1_1_seed19/drc: 84 windows, 8 not in an earlier folder
   drc_1_1_seed72/drc: 84 windows, 5 not in an earlier folder
   drc_1_1_seed49/drc: 84 windows, 6 not in an earlier folder
   drc_1_1_seed92/drc: 84 windows, 8 not in an earlier folder
   drc_1_1_seed51/drc: 84 windows, 6 not in an earlier folder
   drc_1_1_seed56/drc: 84 windows, 5 not in an earlier folder
   drc_1_1_seed108/drc: 84 windows, 5 not in an earlier folder
   drc_1_1_seed63/drc: 84 windows, 5 not in an earlier folder
   drc_1_1_seed118/drc: 84 windows, 5 not in an earlier folder
   drc_1_1_seed120/drc: 84 windows, 5 not in an earlier folder
   drc_1_1_seed119/drc: 84 windows, 4 not in an earlier folder
   drc_1_1_seed69/drc: 84 windows, 3 not in an earlier folder
   drc_1_1_seed173/drc: 84 windows, 4 not in an earlier folder
   drc_1_1_seed175/drc: 84 windows, 3 not in an earlier folder
   drc_1_1_seed46/drc: 84 windows, 3 not in an earlier folder
   drc_1_1_seed197/drc: 84 windows, 3 not in an earlier folder
   drc_1_1_seed123/drc: 84 windows, 3 not in an earlier folder
   drc_1_1_seed80/drc: 84 windows, 3 not in an earlier folder
   drc_1_1_seed90/drc: 84 windows, 3 not in an earlier folder
   drc_1_1_seed61/drc: 84 windows, 2 not in an earlier folder
   drc_1_1_seed223/drc: 84 windows, 2 not in an earlier folder
   drc_1_1_seed171/drc: 84 windows, 2 not in an earlier folder
   drc_1_1_seed22/drc: 84 windows, 2 not in an earlier folder
   drc_1_1_seed138/drc: 84 windows, 2 not in an earlier folder
   drc_1_1_seed259/drc: 84 windows, 2 not in an earlier folder
   drc_1_1_seed263/drc: 84 windows, 2 not in an earlier folder
   drc_1_1_seed111/drc: 84 windows, 2 not in an earlier folder
   FAIL drc_windows: 386 of 416 windows checked, 30 never

.. code-block:: text

   25 #..#....#####.#.
   24 ########.###.###
   23 ######.#.######.
   22 ################
   21 ##############.#
   20 ####.###########
   19 .##############.
   18 .###############
   17 ################
   16 ################
   15 ################
   14 ################
   13 ################
   12 ################
   11 ################
   10 ################
    9 ###############.
    8 #####.#########.
    7 ################
    6 ###############.
    5 ###############.
    4 ################
    3 ################
    2 ####..#########.
    1 .####.##..######
    0 ################
      0123456789012345

The count ends in FAIL because it passes only once every window has been checked. The
map shows window columns 0 to 15 from west to east and rows 0 to 25 from south to
north, with ``#`` for a window that one of the runs checked. The default draw and seeds
1 to 8 drew the same windows as in run 013 (the same counts, 255 windows). All 16
windows that hold the 88 new cells of the ECO were checked. Run 013's draws had missed
five of them, and seeds 20, 32, 48, 19 and 72 checked (11, 25), (10, 24), (10, 23), (11,
6) and (11, 14) in turn.

Before the count above, ``scripts/drc_windows.py`` placed a clip by the middle of all of
its small shapes. The clips keep whole the wires and cells that reach into a window, so
on the replaced machine that middle fell into a neighbouring window once (seed 108: 84
files in 83 windows) and the count stopped. It now places a clip by the bounding box of
its vias, which are cut within about 0.6 um of the window, and fails on a clip that fits
no single window. It failed as it should on the whole die's GDS given as a window, and
on two copies of one clip. On the replaced machine, run 013's count of 255 windows came
out the same by both methods. Its ``--describe`` option lists the unchecked windows with
their logic cells (every cell but fill, decap and taps, by origin) and their share under
SRAM macros; it fails unless it reads every component of the DEF, and did on a DEF whose
component count was raised by one.

Further seeds (run 018)
-----------------------

Probe runs as above, on this machine and the same layout, of seeds 281 to 367 gave 87
draws; a probe of seed 20 drew the same 84 windows as its full run. Of the 30 windows
that run 017 left, the probed seeds 295, 296, 310 and 326 each drew two. Run 018 ran the
check with those 4 seeds in full, ``-j 3``, four at a time:

.. code-block:: text

   seed 295: pass, 3 of 3 items, drc_violations 0, stock markers 52,014, 2248 s
   seed 296: pass, 3 of 3 items, drc_violations 0, stock markers 48,399, 2250 s
   seed 310: pass, 3 of 3 items, drc_violations 0, stock markers 50,743, 2176 s
   seed 326: pass, 3 of 3 items, drc_violations 0, stock markers 47,758, 2321 s

The window count over run 017's 39 folders and these 4, in that order, ends:

.. code-block:: text

   drc_1_1_seed295/drc: 84 windows, 2 not in an earlier folder
   drc_1_1_seed296/drc: 84 windows, 2 not in an earlier folder
   drc_1_1_seed310/drc: 84 windows, 2 not in an earlier folder
   drc_1_1_seed326/drc: 84 windows, 2 not in an earlier folder
   FAIL drc_windows: 394 of 416 windows checked, 22 never

.. code-block:: text

   25 #..##...#######.
   24 ########.###.###
   23 ######.########.
   22 ################
   21 ################
   20 ####.###########
   19 .###############
   18 .###############
   17 ################
   16 ################
   15 ################
   14 ################
   13 ################
   12 ################
   11 ################
   10 ################
    9 ###############.
    8 ###############.
    7 ################
    6 ###############.
    5 ###############.
    4 ################
    3 ################
    2 #####.#########.
    1 .####.##.#######
    0 ################
      0123456789012345

The last seeds (run 019)
------------------------

Probe runs as above, on the same machine and layout, of seeds 368 to 559, 562 and 1000
to 1119 gave 313 more draws (the probes of seeds 560 and 561 were stopped before their
clips were written and count for nothing). In all 401 probe draws on this machine (seed
20 and seeds 281 to 1119 as listed), every window was drawn at least once: 2 windows in
one draw, 21 in two to four, 142 in five to 19, 57 in 20 to 49, 31 in 50 to 99 and 163
in 100 or more. Window (8, 1), which holds only decap cells and taps, was drawn by 4
(seeds 538, 548, 1015 and 1059). The seeds were chosen while the probes went on:
each was a probed seed that drew windows not yet checked, the one that drew the most
taken first, and seeds 371 and 437, probed later, took the places of seeds 311 and 338
because each drew more of them. In the order run, they were 333, 334, 281, 283, 284,
286, 298, 371, 324, 332, 336, 437, 341, 360, 367, 408 and 538. Run 019 ran them in full,
``-j 3`` four at a time, and seed 538 alone with ``-j 12``.

The first starts of seeds 333, 334, 281 and 283 stopped after about 30 minutes, and that
of seed 284 at once, with "No space left on device": the folders of the stopped probe
runs, about 0.75 GB each, had filled the disk. Those folders were removed, each later
probe's folder was removed once its clips had been placed, and the five seeds were run
again from the start into emptied folders; only the second runs are counted. A run of seed 338 was
stopped a few minutes in, once seed 437, which draws its one unchecked window and one
more, had been probed.

.. code-block:: text

   seed 333: pass, 3 of 3 items, drc_violations 0, stock markers 54,738, 2412 s
   seed 334: pass, 3 of 3 items, drc_violations 0, stock markers 55,491, 2435 s
   seed 281: pass, 3 of 3 items, drc_violations 0, stock markers 50,370, 2605 s
   seed 283: pass, 3 of 3 items, drc_violations 0, stock markers 51,604, 2607 s
   seed 284: pass, 3 of 3 items, drc_violations 0, stock markers 53,488, 2371 s
   seed 286: pass, 3 of 3 items, drc_violations 0, stock markers 48,670, 2425 s
   seed 298: pass, 3 of 3 items, drc_violations 0, stock markers 54,246, 2264 s
   seed 371: pass, 3 of 3 items, drc_violations 0, stock markers 50,613, 2343 s
   seed 324: pass, 3 of 3 items, drc_violations 0, stock markers 48,466, 1995 s
   seed 332: pass, 3 of 3 items, drc_violations 0, stock markers 51,078, 1896 s
   seed 336: pass, 3 of 3 items, drc_violations 0, stock markers 51,051, 1925 s
   seed 437: pass, 3 of 3 items, drc_violations 0, stock markers 50,893, 1878 s
   seed 341: pass, 3 of 3 items, drc_violations 0, stock markers 52,242, 2297 s
   seed 360: pass, 3 of 3 items, drc_violations 0, stock markers 50,904, 2365 s
   seed 367: pass, 3 of 3 items, drc_violations 0, stock markers 50,779, 2377 s
   seed 408: pass, 3 of 3 items, drc_violations 0, stock markers 54,044, 2346 s
   seed 538: pass, 3 of 3 items, drc_violations 0, stock markers 52,352,  850 s

Every run names the DEF 39a0c48f... and the GDS c6ccd404... among its inputs. The window
count over the 43 folders of runs 017 and 018 and these 17, in that order, ends:

.. code-block:: text

   drc_1_1_seed333/drc: 84 windows, 2 not in an earlier folder
   drc_1_1_seed334/drc: 84 windows, 2 not in an earlier folder
   drc_1_1_seed281/drc: 84 windows, 1 not in an earlier folder
   drc_1_1_seed283/drc: 84 windows, 1 not in an earlier folder
   drc_1_1_seed284/drc: 84 windows, 1 not in an earlier folder
   drc_1_1_seed286/drc: 84 windows, 1 not in an earlier folder
   drc_1_1_seed298/drc: 84 windows, 1 not in an earlier folder
   drc_1_1_seed371/drc: 84 windows, 3 not in an earlier folder
   drc_1_1_seed324/drc: 84 windows, 1 not in an earlier folder
   drc_1_1_seed332/drc: 84 windows, 1 not in an earlier folder
   drc_1_1_seed336/drc: 84 windows, 1 not in an earlier folder
   drc_1_1_seed437/drc: 84 windows, 2 not in an earlier folder
   drc_1_1_seed341/drc: 84 windows, 1 not in an earlier folder
   drc_1_1_seed360/drc: 84 windows, 1 not in an earlier folder
   drc_1_1_seed367/drc: 84 windows, 1 not in an earlier folder
   drc_1_1_seed408/drc: 84 windows, 1 not in an earlier folder
   drc_1_1_seed538/drc: 84 windows, 1 not in an earlier folder
   PASS drc_windows: all 416 windows checked

The 22 windows that run 018 had left, with their logic cells and share under SRAM
macros as ``--describe`` gave them there, and the seed whose run checked each first:

.. code-block:: text

   seed 333: (5,25) 0 cells, 59% SRAM; (15,6) 0 cells, 78% SRAM
   seed 334: (0,1) 11 cells, 1% SRAM; (15,5) 0 cells, 78% SRAM
   seed 281: (6,25) 2 cells
   seed 283: (15,25) 0 cells, 59% SRAM
   seed 284: (15,8) 0 cells, 72% SRAM
   seed 286: (1,25) 0 cells
   seed 298: (15,23) 0 cells, 78% SRAM
   seed 371: (4,20) 4 cells; (8,24) 2 cells; (15,9) 12 cells
   seed 324: (15,2) 0 cells, 78% SRAM
   seed 332: (6,23) 0 cells
   seed 336: (5,1) 0 cells, 78% SRAM
   seed 437: (0,18) 11 cells; (2,25) 0 cells
   seed 341: (0,19) 7 cells
   seed 360: (12,24) 0 cells, 100% SRAM
   seed 367: (7,25) 4 cells
   seed 408: (5,2) 7 cells, 78% SRAM
   seed 538: (8,1) 0 cells

Every window of the map is now ``#``. So the kit's deck, as the drc check runs it, has
run on every window of the release 1.1 layout, in one to many of 60 runs (the default
draw and 59 seeds), and none of them found a violation.

What was not checked
--------------------

- No window of the release 1.1 layout is left: each of the 416 was checked at least
  once (runs 017 to 019). Each window was checked as its clip, with the wires and cells
  that reach into it; the deck never ran on the whole die in one piece.
- The markers of the 15 rules that stock blocks break too (47,444 to 57,045 a run) are
  not judged by the check, here as on any block of the kit, and were not read.
- The SRAM macros are black boxes with their LEF pins (the check's note), so a window
  under a macro checks the block's metal around and above the macro's pins and
  obstructions, not the macro's inside.
- Release 1.0's layout was checked on the 84 windows of its default draw (runs 009 and
  010) and on no other; runs 017 to 019 ran on the release 1.1 layout alone.
