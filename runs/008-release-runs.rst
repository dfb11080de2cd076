008 to 010: the release runs of commit 8cfa969
==============================================

Three runs were made at commit 8cfa969. Runs 008 and 009 each started from a fresh
clone with build/ an empty folder.

- Run 008 ran ``make signoff`` (the flow from synthesis to the hand-off views, the whole
  sign-off with ``--record``, and the own checks) in a clone outside the project's
  folder. It took 52 minutes and printed SIGNOFF PASS, with 27 checks passed. The lock
  check found no locked copy to compare with from that folder and counted as not
  applicable, so the run does not stand as the release run.
- Run 009 ran ``make signoff`` again, in a clone beside the project, where the lock check
  applies. It took 51 minutes and printed SIGNOFF PASS with 28 checks passed, the lock
  among them, and every own check passed: floorplan, SLVT share (5.79%), clocks in 35
  groups, the PHY lane table, unknown outputs after reset and the scan flush of all 21
  chains. Its flow gave the same files as run 008's, byte for byte.
- Run 010 ran ``signoff run signoff/bert_rx.toml --release`` on run 009's build. It took 34 minutes and printed SIGNOFF PASS with 29 checks
  passed, the record check among them (17 of 17 figures within 2% of runs/signoff.csv),
  and nothing open.

.. code-block:: text

   run 009, make signoff
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 453 s
   PASS  ir           2 of 2 items passed, 1293 s
   PASS  drc          3 of 3 items passed, 1905 s
   PASS  clocks       40 of 40 items passed, 2014 s
   PASS  mutants      2 of 2 items passed, 2066 s
   SIGNOFF PASS bert_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS scan: 21 chains of 10834 flops are wired as listed and shift their pattern through

   run 010, signoff run signoff/bert_rx.toml --release
   mutants all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   coverage lines 98.175 % (at least 90), 1237 of 1260 covered
   coverage branches 97.901 % (at least 90), 513 of 524 covered
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bert_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rebuild
-------

No input of the stages from synthesis to the ECO changed between commit 99d0573, whose
build run 007 judged, and commit 8cfa969. The flows of runs 008 and 009 gave the same
DEF, netlist, SPEF and GDS, byte for byte, as that build once it had rewritten its GDS
without dates, and the sign-off gave the same figures: 57,396 cells, 444,027 um of wire,
setup 53.9 ps and hold 6.9 ps. Only the bench figures moved, because the cases changed
in between: the worst trigger latency is now 15.23 cycles (nrz), and coverage reads
98.2% of lines and 97.9% of branches.

Worst paths
-----------

The worst path of each mode, corner and check, from the sign-off's timing reports
(slacks in ps; the data path counts from the launching clock pin):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - From, to
     - Largest contributors
   * - func, SS, setup
     - 53.9
     - ``g_lane[1].u_decoder.hit_offset[2]`` to ``type_skp/D``
     - data path 773.1 ps in 18 steps: clock to QN 83.4, AO332x1 65.1, AO33x2 61.7;
       uncertainty 27.0, setup 14.9
   * - func, SS, hold
     - 28.6
     - ``g_lane[2].u_fifo.word_data[40]`` to ``u_trigger.g_last[2].last_word[62]/SI``
     - bare scan link: clock to QN 62.8; hold time 9.2, uncertainty 10.0
   * - func, FF, setup
     - 301.2
     - ``u_trigger.trig_out`` to the port ``trig_out``
     - data path 160.1 ps: clock to QN 43.6, two BUFx2 30.3 and 30.2; 400 ps output
       budget
   * - func, FF, hold
     - 6.9
     - ``u_aligner.fbeat_data[151]`` to ``u_deskew.beat_data[191]/SI``
     - bare scan link between clknet_leaf_138 and clknet_leaf_140: clock to QN 30.7
       against 24 ps of skew, hold time 6.9, uncertainty 10.0
   * - shift, SS, setup
     - 522.1
     - ``core_rst_n`` to ``g_lane[3].u_front.u_core_reset_sync.sync_stage1/D``
     - the reset's one-period maximum delay: 334.4 ps in 10 steps, BUFx5 43.7, BUFx3
       41.6, OA222x2 40.7; setup 32.0
   * - shift, SS, hold
     - 28.6
     - as func, SS
     - as func, SS
   * - shift, FF, setup
     - 693.4
     - as shift, SS
     - 180.2 ps in 10 steps
   * - shift, FF, hold
     - 6.9
     - as func, FF
     - as func, FF

At SS the worst setup path is the lane decoder's ordered-set type decision from the
SKP search offset, one of the two loops that the plan closes in one core cycle. The
worst hold paths in both modes are bare scan links: the sign-off times a scan input's
hold in mode ``func`` too, although scan_en is 0 there.

Mutant survivors
----------------

The mutants check with the default seed left eight survivors, three in the draw over
all modules and five in control logic. The bars were met, but each survivor needed a
better test or a reason. Four now fail a bench run. The other four change nothing that
a run can check from the ports, as the RTL lines below show, and they stay listed.

Caught by new checks
~~~~~~~~~~~~~~~~~~~~

**19, lane_decoder.sv:414.** With ``chunk_present && lose_lock`` stuck at 0,
``locked_next`` stays high in the cycle in which a lane drops block lock on a broken
sync header. ``extract_base`` then keeps the old offset instead of the position of the
SKP end pattern (lines 420 to 426). When the decoder relocks on the same ordered set
in the next cycle (lines 383 to 386 and 433 to 434), it loads the scrambler from the
wrong 23 bits, and the lane's data are wrong until the next SKP ordered set. The nrz
run already broke such headers, but at 32 GT/s a lane brings a word at most every
second core cycle. In the idle cycle between, line 424 rewrites ``extract_base`` with
the pattern position, so the mutant had no effect. The nrz run now stops core_clk for
22 cfg cycles around a broken header on each lane in turn. The FIFOs then hold about
20 words and drain at the core rate, so the decoder takes the words back to back. The
run fails on lane 2's counters (``counter at 0150 is 1307, expected 4 to 4``) and on
FLIT_LOCK_LOSS and REF_LOCK_LOSS (``read 000c: 00000c00 ..., expected 00000000``).

**29, burst_histogram.sv:131.** Bit 12 of ``count[8]`` of lane 1 stuck at 0 keeps
``byte_full[0]`` low, so bin 8 never carries from bits 15:8 into bits 23:16 (lines
116 to 118). This shows only once the bin passes 65,535, and no run had come near
that. The errors run now ends with 11,016 flits that each carry six runs of nine
errored bytes on lane 1. Their CRC bytes are set to match, so flit lock holds, and
REF_THRESHOLD is raised to 4,095 for them. Bin 8 of lane 1 (runs of nine bytes at
HISTOGRAM_BINS 13) reaches 66,096, and the mutant reads ``00000230`` instead of
``00010230``. The runs are nine bytes long because the draw put the mutant in bin 8.
Each bin's carry is logic of its own, so the carries of the other bins stay
untested. The tail's groups of 18 flits follow SKP ordered sets that restart the
scramblers, so the lane words repeat from group to group.

**96, lane_decoder.sv:324.** With the 128b/130b candidate compare stuck at 0, a
locked lane at 32 GT/s never moves to a candidate offset (lines 323 to 326). No run
had two SKP end patterns at one foreign offset in a row, and a real bit slip breaks
the sync headers first. The nrz run now puts the SKP end pattern at bit 13 of two
other ordered sets of lane 2 within one SKP interval, and later does the same on lane
0. As the plan states in "Block lock", the decoder moves to that offset. Its next
block header there is invalid, so it relocks on the next SKP ordered set, and the lane
misses the two flits in between. The join then reports MARKER_MISMATCH. With the
mutant the lane stays put, and the run fails with ``poll 000c: 00000000 under mask
00000200 after 201 cycles, expected 00000200``.

**109, flit_checker.sv:168.** The constant inverted sets ``flit_evaluated`` while the
search is stopped. A flit in progress when the search starts is then evaluated on its
last beats. That happens on every relock with CHECK_EN set, because flit lock comes
with a CRC result five cycles after the marked flit's last beat. Its verdict lands on
the next flit's evaluation (lines 202 to 209 and 241 to 245), so the search runs one
flit late and can fix the reference index one off. The checked flits then fail, and
REF_LOCK drops within four flits (line 205). This used to happen before the counter
windows opened, and every window clears EVENTS as it opens. The resets run now clears
FLIT_LOCK_LOSS and REF_LOCK_LOSS once the locks are down after each reset. It waits
for every lock and 40 more cfg cycles, and then expects both bits clear. The mutant
fails four of the eight relocks (``read 000c: 00000800 under mask 00000cff, expected
00000000``).

Listed with a reason
~~~~~~~~~~~~~~~~~~~~

**9, lane_fifo.sv:97.** With the compare stuck at 1, ``rx_ready`` follows
``rx_running`` and skips the six-cycle wait (lines 97 to 105). Everything that
``rx_ready`` enables is gated again. Reads wait for ``reset_pending`` (lines 121 to
129 and 139), which only the acknowledge clears, and the acknowledge needs
``req_seen`` and eight settled cycles (lines 192 to 193 and 198 to 204). Earlier
readiness therefore only starts the settle and clock-loss counts (lines 306 to 318)
up to six cycles sooner. Before the request is seen, it also stops the read pointer
following the write pointer (line 138) for a cycle or two, while the pointer is
unused. The wait covers a synchronizer that is unknown or metastable when a clock
starts. A two-state run starts every flop at a defined value and has no metastability,
so it cannot show that hazard. What a run can see is a recovery up to six core cycles
shorter. After a core reset with a lane clock stopped, STATUS.LANE_HELD also falls up
to six core cycles early, against the plan's "during a core reset and for six cycles
after it". The specification bounds a recovery only from above (about 140 core
cycles), and the bench cannot place a STATUS read on a given core cycle, so no check
can tell the two apart. We traced the lane clock starting after its reset with every
flop at one, as the sign-off starts them, an rx reset while the lane clock is stopped,
and a core reset with lane 2's clock stopped. All twelve runs pass with the mutant.

**90, flit_aligner.sv:92.** The mutant changes only ``result_pending``, not
``result_marked``. It sets ``result_pending`` in every cycle without ``flit_end``, so
it differs from the design only while the design holds it at 0. The design holds it
at 0 from a result's arrival to the next ``flit_end``, or from a restart (line 89) to
the next ``flit_end``. ``crc_valid`` comes exactly five cycles after the ``flit_end``
of a flit that the checker followed from beat 0 to beat 7 (flit_checker.sv lines 100
to 103 and 578 to 581, flit_crc.sv lines 92 to 99 and 126 to 134), and flits end at least eight
cycles apart. So in the first stretch no result can arrive. In the second, only the
late result of a flit that ended before the restart can arrive. The restart has then
cleared ``result_marked`` (line 91), so ``gain`` (line 105) is false. It has also
dropped flit lock (line 106), so ``lose`` is false and ``bad_count`` is held at 0
(line 120). While deskew lock is down, line 89 holds the mutant's ``result_pending``
at 0 as well. No register changes, so the mutant is equivalent. The os_damage run
has a new step anyway: after the four bad CRCs, the flits after the next six SKP
ordered sets also fail their CRC, and STATUS must show deskew lock without flit
lock. A scratch copy with ``result_marked`` dropped from ``gain`` passes the old
bench and fails 12 STATUS reads of the new step.

**97, deskew.sv:202.** The mutant clears ``quiet_count`` on ``discard`` or
``range_error`` only, not on ``!rst_n``. Its only reader is ``armed`` (lines 199, 225
and 228 to 233), which is cleared while ``!rst_n`` or ``discard``. The first reset
edge sets ``discard`` (line 245), and ``discard`` stays set until the lanes leave
hold. That is at least six cycles after the reset, because ``lane_held`` includes
``!rx_ready`` (lane_fifo.sv line 323). So ``quiet_count`` is 0 from the second reset
edge on, in both designs. ``rst_n`` stays low for at least two edges, because it comes
two flops after a flag that releases two edges after the pin (reset_sync.sv lines 14
to 35). Even a single reset edge, possible only with test_mode at 1, leaves
``discard`` set at the next edge, where it clears both ``quiet_count`` and ``armed``.
The mutant is equivalent.

**100, deskew.sv:244.** The mutant removes the core reset of ``beat_valid`` alone,
which then loads ``take`` during a reset. The first reset edge sets ``discard`` (line
245), which clears every ``head_valid`` (line 103) and with it ``take`` (lines 67 to
70). So ``beat_valid`` can differ only in the cycle after the first reset edge. Its
readers are all in reset then, or load data that is rewritten before use. These are
``fbeat_valid`` and ``next_index`` (flit_aligner.sv lines 46 and 61 to 62), the data
register ``fbeat_data``, and ``join_seen`` (flit_checker.sv lines 640 to 642). ``flit_marked``
(flit_aligner.sv line 84) is rewritten by the first beat after deskew lock, which is
marked, before any ``flit_end`` can use it. The mutant is equivalent.

We checked 9, 90, 97 and 100 by reading the lines above. All twelve runs also pass
against each mutant in the sign-off's mutated netlist. For 90 we additionally built
scratch copies of the RTL.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all
     - 27 of 30
     - 29 of 30
   * - Mutants caught, control
     - 15 of 20
     - 17 of 20
   * - Survivors
     - 9, 19, 29, 90, 96, 97, 100, 109
     - 9, 90, 97, 100
   * - Bench, sum of the 12 runs (Verilator, 4 side by side)
     - 10.1 s
     - 10.9 s (errors 3.4 s, nrz 1.2 s)
   * - Coverage, lines and branches
     - 97.9%, 97.5% (README)
     - 98.2%, 97.9%
   * - tests/cases on disk
     - 7.7 MB
     - 15 MB (errors 7.45 MB)

The sign-off lines after the change were ``PASS mutants 2 of 2 items passed``
(``96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set
aside)`` and ``85 % (at least 70), 17 of 20 caught``) and ``PASS coverage 3 of 3
items passed`` (lines ``98.175 %``, branches ``97.901 %``). Both runs took about
eight minutes and 1.5 minutes on the shared machine.

The nrz run's worst trigger latency is now 15.23 cycles, against 15.32 before, because
its lane files changed. Mutant 9 is the weak point. We found no check from the
ports that sees the six-cycle readiness wait. The prover could not settle 90, 97 or
100 within its time, so they stay survivors in the check's own count.

Views against the block's own timing
------------------------------------

The timing views are written from the functional constraints with every
``set_driving_cell`` removed, so that the chip, which times its own drivers into the
pins of a view, does not count the block's assumed BUFx2 a second time. We compared two
paths on this layout, one corner loaded a session with its extracted parasitics, with
the views that ``make views`` wrote: the clock-to-output of ``trig_out`` from
``core_clk`` with 10 fF on the port, and the hold time of ``rx_data0[0]`` against
``rx_clk0``, taken as 150 ps less the hold slack at the constraints' 150 ps minimum
input delay, less the 10 ps of hold uncertainty. Each view was timed in a wrapper netlist
with ideal clocks at the block's pins and the constraints' 5% on-chip variation, once
with ideal input pins and once with a BUFx2 driving every input pin, as the chip would.

.. list-table::
   :header-rows: 1

   * - Timing of (ps)
     - trig_out late, SS
     - trig_out early, SS
     - rx_data0[0] hold, SS
     - trig_out late, FF
     - trig_out early, FF
     - rx_data0[0] hold, FF
   * - block, constraints with driving cells
     - 561.1
     - 474.0
     - 48.1
     - 314.2
     - 272.4
     - 34.5
   * - block, driving cells removed
     - 542.7
     - 460.4
     - 32.3
     - 305.9
     - 266.0
     - 29.5
   * - view, ideal pins
     - 543.1
     - 460.3
     - 32.3
     - 306.1
     - 265.9
     - 29.5
   * - view, BUFx2 on every input pin
     - 561.6
     - 474.0
     - 48.8
     - 314.4
     - 272.4
     - 35.3

The driving cell adds 18.4 ps to the clock-to-output at SS and 8.3 ps at FF, because the
BUFx2 on ``core_clk`` delays the whole tree, and 15.8 ps and 5.0 ps to the hold time,
because it slows the lane clock more than the data. The view at ideal pins matches the
block without driving cells within 0.4 ps, and with a BUFx2 in front of every pin it
matches the block with driving cells within 0.8 ps. Views written from the constraints
with the driving cells came out byte for byte the same as the hand-off views at SS and
FF, so the present timing-model writer leaves the driving cell out by itself; removing
the driving cells stays in the recipe as a guard. The views' delay arcs carry no
on-chip variation while their checks already hold the block's, so the chip derates the
delays and not the checks.

What was not run
----------------

The sign-off counted five checks as not applicable: antenna (the kit has no antenna
rules), frozen (no ECO change is configured), rebuilt (no view is committed, since
``make views`` builds them), levels (the block is flat) and faults (the project lists no
faults of its own). Run 009's record check was not compared either, since the run
wrote its figures with ``--record``; run 010 compared them. The comparison of the views
with the block's timing covers one output and one input path at SS and FF, not TT. No
chip top was timed, so the 4 to 6 ps by which flat timing at a top may read hold inside
the block worse is left to the 6.9 ps of hold slack.
