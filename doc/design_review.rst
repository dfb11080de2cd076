bert_rx design review
=====================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and who worked concrete cases through it. A second
review of the plan followed. Each row gives the failing case, its severity, the fix
now in the design (or the reason for none) and the bench run, check or script that
covers it. Bench runs are named as in design.json (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - Trigger latency at 32 GT/s summed to 17.5 core cycles against 17, and the flit
       rotation added another word.
     - serious
     - Latency budgeted per encoding (11.1 and 14.5 cycles, plan "Trigger latency").
       Flits start on beats, so no rotation is needed before the compare. The
       descrambler keystream is computed ahead, and the compare and the trigger
       decision take one stage each.
     - Runs ``workload`` and ``nrz`` (errors in words that straddle a 130-bit block)
       print ``trigger_latency_cycles``; goal ``bench_max_trigger_latency_cycles``.
   * - 2
     - Cycles per flit measured from outside reads 9.0 at line rate against 8.0.
     - serious
     - ``cycles_per_flit`` is a capacity: JOIN_CYCLES over FLITS_CHECKED, both from
       status counters read over AXI.
     - Run ``workload`` (``cpf_start`` and ``cpf_end``); goal
       ``bench_max_cycles_per_flit``; counters checked against the model's flit count.
   * - 3
     - Deskew held at the FIFO read but detected three cycles later left the lanes a
       word apart.
     - serious
     - Alignment at the join with an 8-word skid buffer per lane, credit-based FIFO
       reads, decoders that never stall, a 32-word deskew range and DESKEW_ERROR
       beyond it.
     - Runs ``skew`` (0, 1 and 31 words) and ``skew_wide`` (33 words); unit bench of
       the join.
   * - 4
     - One lane's reset or stopped clock let the other FIFOs overflow and left stale
       words after a core reset.
     - serious
     - Full flag and overflow event per lane. A held lane makes all lanes read and
       discard, deskew re-arms, and a core reset sets each read pointer to the
       synchronized write pointer.
     - Runs ``resets`` (each rx reset alone in mid-traffic, access after each reset)
       and ``clock_stop`` (core reset with lane 2's clock stopped).
   * - 5
     - scan_en held at 1 in shift mode left the gated registers untimed.
     - serious
     - Shift mode holds only test_mode at 1; scan_en stays free with its input delay,
       and the flow repairs with an SDC that leaves both free.
     - Sign-off timing in mode ``shift``; the scan shift simulation through every
       chain.
   * - 6
     - A byte-granular strip offset cannot realign a PHY word that starts at bit 3.
     - serious
     - Block alignment with a bit offset of 0 to 63 in both encodings.
     - Run ``offset`` (bit offsets 3 and 61, both encodings); unit bench of the lane
       decoder.
   * - 7
     - Flits striped over sixteen lanes cannot be checked by one slice.
     - serious
     - No change: each slice checks whole flits on a x4 link, as the throughput
       requirement implies. The plan states it.
     - Plan "bert_rx plan"; the bench stripes byte n on lane n mod 4 in every run.
   * - 8
     - An RVT core clock tree was estimated at 380 ps against 350.
     - serious
     - LVT flops and clock buffers, a target of 300 ps and 60 ps skew, clock cells
       counted in the SLVT share.
     - The clock script on the tree and routed databases at SS and FF.
   * - 9
     - IR drop judged at the typical corner reads about 2.1% at SS.
     - serious
     - The limits set the power corner to SS, and the grid is planned for 12.6 mV.
     - Sign-off ``power`` and ``ir``.
   * - 10
     - The cells setting allows 150,000 cells.
     - serious
     - No change: the limit is a ceiling at twice the planned size. The planned size
       is reached by setting HISTOGRAM_BINS at the first synthesis.
     - Cell count of each synthesis run in runs/synthesis.rst.
   * - 11
     - A 320-bit log record read in ten words can mix two flits.
     - minor
     - Reading word 0 copies the record into a holding register.
     - Run ``errors`` (record reads during back-to-back errored flits).
   * - 12
     - Two 32-bit writes into a 64-bit SRAM word without a write mask store stale
       halves.
     - minor
     - A 64-bit staging register with the WSTRB behaviour stated in the interface.
     - Run ``axi`` (partial strobes and read-back).
   * - 13
     - Limit periods were 0.01 and 0.02 ps longer than required.
     - minor
     - 0.8888 and 1.7776 ns in the limits, 888.7 and 1,777.4 ps in the SDC.
     - Sign-off ``sdc``.
   * - 14
     - The error-log column covered the middle of the east edge, where the AXI and
       clock pins go.
     - minor
     - The 256x128 log SRAMs stand in the east corners, the 64-bit one joins the
       reference column, and pin layers follow the edge direction.
     - scripts/check_floorplan.py (pin sides and layers, macro places).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - A bit error in one lane's SKP ordered set makes that lane pass it on as data,
       and lock-step release leaves it late for good without a deskew error.
     - serious
     - Markers are compared across lanes at the join. A mismatch sets
       MARKER_MISMATCH and realigns at once, on the same ordered set when the late
       lane's marker follows within range. Every SKP reloads the descramblers.
       Flits around the mismatch are not checked.
     - Run ``os_damage`` (damaged SKP word and damaged SKP_END on one lane).
   * - 2
     - Flit lock gives the boundary but not the index among 32 reference flits, so a
       late start compares every flit with the wrong reference.
     - serious
     - The checker searches the reference index after each flit lock (REF_LOCK,
       REF_INDEX, REF_THRESHOLD) and counts only once it has found it.
     - Run ``ref_search`` (32 references, late enable, lane 2 reset in mid-traffic).
   * - 3
     - A 10-cycle rx reset left write minus read at 76 words in a 64-word FIFO.
     - serious
     - A four-phase handshake per lane: the write side stops until the core side has
       set its read pointer to the write pointer and acknowledged.
     - Run ``resets`` (short rx reset, exact counts afterwards); unit bench of the
       lane FIFO.
   * - 4
     - Sticky overflow bits set before core_clk starts stop all four lanes for good.
     - serious
     - The recovery request is separate from the sticky status. The rx side sees the
       core domain's reset, holds its writes and recovers by itself; software clears
       OVERFLOW by W1C.
     - Run ``clock_stop`` (core_clk started late while the lanes run).
   * - 5
     - Asynchronous reset assertion reaches synchronous-reset flops at different
       times and corrupts a domain that keeps running.
     - serious
     - Each reset synchronizer is followed by two plain flops, and every synchronous
       reset comes from the second, so assertion and release are both timed.
     - Sign-off ``crossings`` (reset scheme) and ``slack``; run ``resets`` (cfg reset
       in mid-traffic).
   * - 6
     - A core reset during an accepted AXI memory access leaves the bus without a
       response.
     - serious
     - The register file completes such an access with SLVERR and ignores any late
       answer from the core domain.
     - Run ``resets`` (log read pending at a core reset).

Review of change 1.1
--------------------

The change that adds ERRORED_LANES to the error-log record (plan, section "Release 1.1:
errored lanes") was reviewed the same way before it was made. The runs named below are
those of release 1.1, commit fc93014.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 15
     - With all four lane ORs beside the 64-bit log SRAM, each of the 128 ``map_saved``
       nets gains about 120 um of wire (about 21 fF) on a flop output limited to 46 fF,
       and the repair-free ECO breaks the slew limit.
     - serious
     - Each lane's OR is split in two 32-input halves, kept as nets in the RTL and
       placed beside the registers they read. Only the eight half results cross the
       block, and the ECO repairs slew and capacitance on the new and touched nets.
     - Sign-off ``electrical`` and ``slack`` on the 1.1 layout, and its goal on
       ``cells_added`` (runs/009).
   * - 16
     - From a north bitmap flop through three gate levels to data pin 53 takes about 57
       to 64 ps at FF, against the macro's 50 ps hold time, 10 ps of uncertainty, about
       5 ps of OCV and SRAM clock pins 6 ps early, so hold slack is about -2 to +5 ps. An
       unconstrained repair would move release 1.0 cells.
     - serious
     - The ECO repairs hold with release 1.0's 8 ps margin, with every 1.0 cell and net
       held, so only new and resized cells are placed and repair cells count as added.
     - Sign-off ``slack`` (hold at FF in both modes) and ``frozen`` on the 1.1 layout,
       and its goal on ``cells_moved`` (runs/009).
   * - 17
     - Mutants and coverage of the change on top of release 1.0's would add about 9.5
       minutes to a CI run that aims at 20.
     - minor
     - CI runs mutants and coverage on release 1.1, whose bench holds all of 1.0's, in
       place of release 1.0's, whose RTL and bench are frozen.
     - CI's run time, in runs/009.

Review of release 2.0
---------------------

Release 2.0 (plan, section "Release 2.0: the same block on a fifth less area") was
reviewed the same way before its floorplan was drawn.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 18
     - About 50 spare scan flops with CLK, SE and SI tied stop the chain stitching if
       added before it, and fail the floorplan check's scan items and break full scan
       if added after it. A spare flop kept from every step also stops the tree builder.
     - serious
     - The spare flops are ordinary members of the core_clk chains: added after global
       placement with CLK on the core_clk net, SE on ``scan_en`` and only D tied, then
       stitched with the other flops and hung on their nearest leaf by the tree
       builder. They are fixed in place but not kept; only the spare gates are kept.
       The core_clk chains hold 636 or 637 flops.
     - The scan flush of all 21 chains and the floorplan check's scan and spare items
       on the 2.0 layout (``make r2-own-checks``, runs/013).
   * - 19
     - With release 1.0's west band and two macro columns with channels of their own,
       the checker's strip is 31 x 220 um, and about 4,400 um2 of checker cells fill it
       to 64%, against 40% in release 1.0, where the tightest routing cell was already
       at 99%.
     - serious
     - The reference SRAMs face east and share one channel with the log column, which
       gives the checker a strip of 40.3 um. The floorplan was judged by trial
       placement and global routing before any detailed route.
     - Trial placement and global route with the congestion map (runs/012: no
       overflow, tightest 5 um square 87.5% against release 1.0's 87.9%), and the
       whole sign-off of the 2.0 layout (runs/013).
   * - 20
     - The M9 pairs at core x 7.2 + 21.6k leave the log column without one, and the
       grid script stops. No single offset at that pitch covers both the FIFOs at
       8.6 um and that column.
     - serious
     - The 2.0 grid (flow/pdn_2_0.tcl) puts its pairs at core x 17 + 21.6k, and the
       2.0 floorplan places the FIFOs at 14.5 um and the capture SRAMs at 36 um under
       them. Release 1.0's grid stays as it is.
     - The grid stage's own check of both nets on M9 over every macro, the floorplan
       check's M9 item, and the sign-off's ``grid`` and ``ir`` checks on the 2.0
       layout (runs/013).
   * - 21
     - A core of 137.3 x 219.7 um at 1.6:1 gives a die of 1.582:1, and the floorplan
       check's 1.0 rules fail by construction on the 64-bit log SRAM behind the east
       pins and on the single reference column.
     - minor
     - The die is 140.832 x 225.18 um (1.599:1) on a core of 136.512 x 220.86 um, and
       the floorplan check has a second rule set for release 2.0 (``--release 2.0``).
     - The floorplan check on the 2.0 layout (60 items) and its self-test, which fails
       on thirteen bad copies of the layout (``make r2-check-floorplan-selftest``).

Review of release 2.0.2
-----------------------

The first RTL of release 2.0.2 (plan, section "Release 2.0.2: register writes across a
core_clk pause") was reviewed the same way after its first layout, against the
specification's text on pauses and resets. Each finding changed the RTL or the text
before the layout that was signed off. Its findings are numbered from 27, after the
five of the planned software trigger (22 to 26), which wait for that change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 27
     - COMMAND 0x5 or 0x6 with core_clk stopping one edge after the error log has
       returned LOG_CLEAR and before the checker returns SNAPSHOT or CLEAR_COUNTERS.
       The register side took the OR of the returned lines, so BVALID rose inside the
       pause with the snapshot not yet taken or the counters not yet cleared.
     - serious
     - Each returned line (checker, error log, trigger unit) has its own two-stage
       synchronizer, the write is answered once every line that it raised has come
       back, and a new request waits until all of them have fallen.
     - The clock_stop run's phase of COMMAND 0x5, 0x6 and 0x7 with core_clk stopping 0
       to 15 edges after the handshake, and the faults check's ``command_any_line``
       (runs/016).
   * - 28
     - The first CTRL write after a reset ends its flush handshake as the core domain
       goes into reset. Its second pass then wrote CTRL as a write made during the
       reset and answered OKAY, although the core domain never saw the new value.
     - minor
     - A write that returns from its flush to a core domain in reset is answered with
       SLVERR, as "Resets" in the interface document states.
     - The resets run's sweep of a core reset across the round trips of first and
       later CTRL writes, and the faults check's ``ctrl_retry_ignored`` (runs/016).
   * - 29
     - The interface text said that a capture armed by a CTRL write is running with
       CAPTURE_DONE at 0 when BVALID rises. A trigger already pending with a short
       post-trigger count can end that capture before the response.
     - minor
     - The text now says only that the capture has started, so a CAPTURE_DONE read
       after BVALID belongs to that capture.
     - The clock_stop run's re-arm phases, which read the new capture from entry 0
       (runs/016).
