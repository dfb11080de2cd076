014 and 015: the release runs of commit fc93014
===============================================

Two runs were made at commit fc93014 in a fresh clone beside the project, so that the
lock check applies, with build/ an empty folder.

- Run 014 ran ``make signoff``. The flow rebuilt release 1.0 from synthesis to the
  hand-off views, and its routed DEF was byte for byte the one that runs 007, 009 and
  010 signed off. The release 1.1 steps then rebuilt the patched sources, their
  synthesis, the ECO on the 1.0 database, the GDS and the views, and the DEF, GDS and
  synthesized netlist were byte for byte those of run 011, on which the further DRC
  draws of run 013 ran. The whole sign-off of release 1.0 printed SIGNOFF PASS with 28
  checks, and its own checks passed: floorplan (54 items), SLVT share 5.79% of 57,396
  cells, clocks in 35 groups, the PHY lane table, unknown outputs after reset, the scan
  flush of all 21 chains and the synthesized netlist's equivalence with the RTL. The
  PHY lane and clock insertion tables came out equal to the committed ones, header
  included. The whole sign-off of release 1.1 then printed SIGNOFF PASS with 29 checks,
  and the own checks on the 1.1 layout passed as well: floorplan (54 items), SLVT share
  5.79% of 57,480 cells, clocks in 35 groups, the PHY lane table (every figure equal to
  doc/phy_lanes.rst), unknown outputs after reset on the patched RTL, the scan flush of
  all 21 chains and the patched synthesis's equivalence with the patched RTL. The run
  took 122 minutes, with run 015 beside it for 56 of them, and left the clone without a
  changed file: runs/signoff.csv was written again with the same figures for both
  configurations.
- Run 015 ran ``signoff run signoff/bert_rx_1_1.toml --release -j 6`` on run 014's
  build, while run 014 went on. It took 56 minutes and printed SIGNOFF PASS with 30
  checks passed, the record check among them (17 of 17 figures within 2% of
  runs/signoff.csv), and nothing open.

The lines below are taken from the sign-off and own-check output. The equivalence
results are given in our words, because the checker's own messages stay with the tool
notes.

.. code-block:: text

   run 014, make signoff, release 1.0
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS bert_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS scan: 21 chains of 10834 flops are wired as listed and shift their pattern through
   equivalence-synth: the synthesized netlist equals the RTL with scan_en held at 0 (exit 0)

   run 014, make signoff, release 1.1
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 283 s
   PASS  slack        42 of 42 items passed, 510 s
   PASS  drc          3 of 3 items passed, 2013 s
   PASS  mutants      2 of 2 items passed, 2138 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bert_rx_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS removed_cells: the 4 excepted cells are exactly those the ECO removed
   PASS scan: 21 chains of 10834 flops are wired as listed and shift their pattern through
   phy_lanes: every figure of the 1.1 layout equals doc/phy_lanes.rst
   eco-equivalence-synth: the 1.1 synthesized netlist equals the patched RTL with scan_en held at 0 (exit 0)

   run 015, signoff run signoff/bert_rx_1_1.toml --release
   PASS  frozen       7 of 7 items passed, 448 s
   PASS  slack        42 of 42 items passed, 955 s
   PASS  drc          3 of 3 items passed, 3202 s
   PASS  mutants      2 of 2 items passed, 3327 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bert_rx_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
