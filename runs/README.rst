Runs
====

Each row is one run of the layout flow from the placed database onwards.
Setup and hold slacks are the worst over both corners; up to global route
they come from the flow's own estimates after its repair, and from the
sign-off's extracted timing where a sign-off run followed. Overflow is in
global-route tracks, and the DRC count is the router's markers after detailed
routing. Area is the standard-cell area and the utilization of the core with
the macros.

===== =============== ========= ======= ======== ======== ======= ================
run   stage reached   WNS (ps)  TNS     hold     overflow DRC     area
                                (ps)    (ps)
===== =============== ========= ======= ======== ======== ======= ================
R01   detailed route  +33.6     0       +15.0    0        631     18,138 um2, 60%
R02   detailed route  +29.0     0       +15.0    0        28      18,108 um2, 59%
R03   detailed route  +23.0     0       +14.9    0        2       18,095 um2, 59%
R04   GDS, sign-off   see R04   0       see R04  3        0       18,112 um2, 59%
R05   GDS, sign-off   +44.9     0       +4.3     0        0       18,022 um2, 60%
R06   GDS, sign-off   +37.6     0       +11.9    0        0       17,885 um2, 59%
R07   GDS, sign-off   +45.8     0       +8.8     0        0       17,862 um2, 59%
R07b  border change   +42.3     0       +8.7     --       0       17,863 um2, 59%
R08   grade, sign-off +26.5     0       +7.1     0        0       17,981 um2, 59%
R09   all three,      see R09   0       see R09  0        0       as R07, R07b, R08
      sign-off
R10   low-power,      +22.6     0       +8.6     0        0       17,826 um2, 59%
      sign-off
R11   all four,       +37.2     0       +11.2    0        0       17,827 um2, 59%
      sign-off        (lsl_lp)          (lsl_lp)                  (lsl_lp)
R12   release 1.2     as R09,   0       as R09,  0        0       as R09, R11
                      R11               R11
R13   metal-only      +45.8     0       +8.4     --       0       as R07, no cell
      revision,       (metal)           (metal)                   added or moved
      sign-off
R14   all five,       +45.8     0       +8.4     0        0       as R09, R11, R13
      sign-off        (metal)           (metal)
R15   all five,       as R14    0       as R14   0        0       as R14
      release bars
R16   release 1.3     as R14    0       as R14   0        0       as R14
R17   compact,        +27.4     0       +10.7    0        0       17,921 um2, 70%
      sign-off
R18   all six,        as R17    0       as R17   0        0       as R09, R11,
      release bars                                                R14, R17
R19   release 1.4     as R18    0       as R18   0        0       as R18
R20   hand-off views  --        --      --       --       --      no layout changed
      from sign-off
      parasitics
R21   trial top,      +45.2     0       +10.4    0        0       335.6 um2 in the
      sign-off        (lsl_top)                                   ring (lsl_top)
R22   release 1.5     see R22   0       see R22  0        0       as R19, R21
R23   trial top fed   +45.2     0       +10.1    0        0       335.6 um2 in the
      from above,     (lsl_top)         (top)                     ring (lsl_top)
      sign-off
R24   hand-off models --        --      --       --       --      no layout changed
      with effective
      input loads
R25   release 1.6     see R25   0       see R25  0        0       as R19, R23
R26   CI, parts side  --        --      --       --       --      no layout changed
      by side
R27   release 1.6     see R27   0       see R27  0        0       as R25
R28   lsl_f7 bench    --        --      --       --       --      no layout
R29   lsl_f7 layout,  +26.3     0       +9.9     1        0       18,131 um2, 60%
      sign-off
R31   release 1.7     see R31   0       see R31  0        0       as R27, R29
      again, shell
      assertion
R32   traces on the   --        --      --       --       --      no layout
      base and the
      border change
R33   lsl_fix ECO,    +55.6     0       +8.2     --       0       17,902 um2, 59%
      sign-off
R34   release 1.8     see R34   0       see R34  0        0       as R31, R33
R35   mends, trial    +31.4     0       +1.5     0        0       as R36
      layout at SS
R36   release 1.9     see R36   0       see R36  0        0       see R36
R37   release 1.10    see R37   0       see R37  0        0       see R37
R38   release 1.11    see R38   0       see R38  0        0       see R38
R39   trial top on    +28.1     0       +8.9     0        0       335.4 um2 in the
      the abstract's  (lsl_top)         (top)                     ring (lsl_top)
      cuts, sign-off
R40   release 1.12    see R40   0       see R40  0        0       see R40
===== =============== ========= ======= ======== ======== ======= ================

Records
-------

* R01: ``r01_first_route.rst``, the first route and the pin-access faults at
  the regfile columns
* R02: ``r02_pin_edges.rst``, macro pin edges on the M5 grid
* R03: ``r03_router_passes.rst``, further router passes and the stacked seams
* R04: ``r04_first_signoff.rst``, the first whole sign-off run
* R05 and R06: ``r06_signoff_pass.rst``, the grid and tree of R05, and the
  run that passed
* R07: ``r07_release.rst``, the scan enable timed, and both revisions
  signed off from a clean checkout (R07b is the border change on the R07
  base, recorded in ``doc/eco.rst``)
* R08: ``r08_speed_grade.rst``, the 1.2 GHz grade laid out from the
  released RTL, and why no pipeline changes
* R09: ``r09_release_1_1.rst``, the three configurations from a clean
  checkout, recorded, and the release 1.1 run
* R10: ``r10_low_power.rst``, where the release's power goes, and the
  low-power revision's first layout and sign-off
* R11: ``r11_lp_tree_record.rst``, the revision's tree after its review,
  and the four configurations from a clean checkout, recorded
* R12: ``r12_release_1_2.rst``, the release 1.2 run
* R13: ``r13_metal_revision.rst``, the metal-only revision's plan, wiring
  and first sign-off
* R14: ``r14_metal_record.rst``, the five configurations from a clean
  checkout, recorded, and the make rule that dropped the revision's GDS
* R15: ``r15_release_check.rst``, the five configurations under the release
  bars at commit 38e3581
* R16: ``r16_release_1_3.rst``, the release 1.3 run
* R17: ``r17_compact.rst``, the compact derivative's placement by region,
  its maps, the object table's drop and its first sign-off
* R18: ``r18_release_check.rst``, the six configurations under the release
  bars at commit 8970f96, and the fault entry that a clean build could not
  build
* R19: ``r19_release_1_4.rst``, the release 1.4 run
* R20: ``r20_handoff_parasitics.rst``, the extraction difference traced,
  and the hand-off's views written from each sign-off's parasitics
* R21: ``r21_trial_top.rst``, the trial top's ring, layout runs, abstract
  trimming, sign-off, own checks, flat timing and the base fed at its
  strap ends
* R22: ``r22_release_1_5.rst``, the release 1.5 run, CI's time, and the
  resets' flat timing read path by path after it
* R23: ``r23_feed_from_above.rst``, the trial top fed from Pad: the first
  stream, the deck and trace, how the sign-off loads the block, the bump
  pitch, both levels in one analysis and the drop by level
* R24: ``r24_scan_in_hold.rst``, the hold difference between flat timing
  and the models at ``scan_in[10]`` to ``[12]`` traced to the lumped pin
  load, three ways of writing the models, and the effective input loads
  taken into the hand-off
* R25: ``r25_release_1_6.rst``, the release 1.6 run, with the drop by
  level and flat timing
* R26: ``r26_ci_time.rst``, where CI's time went, and its parts run side
  by side (1,280 s before and 294 s after, both beside other work)
* R27: ``r27_slice_mutant.rst``, the shell's surviving mutant read, the
  assertion that catches it outside the sign-off's mutant runs, and the
  release 1.6 run again on that RTL
* R28: ``r28_f7_bench.rst``, the seven-row derivative's bench, coverage and
  mutants, a first sign-off that read the base's cases, the vertical
  blanking bound seen to fail on the base's bound, and the probes of size
  changes and of the look-ahead lead
* R29: ``r29_f7_layout.rst``, the derivative's first synthesis, the S5 maps
  at placement, its layout on the base's settings and its first sign-off
  runs
* R31: ``r31_release_1_7.rst``, the release 1.7 run, with ``lsl_f7``
* R32: ``r32_traces.rst``, the released block's faults after width changes
  and at the horizontal blanking bound, probed on the base and the border
  change and traced to their registers and cycles
* R33: ``r33_fix.rst``, ``lsl_fix``: the height changes, its bench and
  groups, the changed cases, the three ECO attempts on the border change's
  routed database and the sign-off
* R34: ``r34_release_1_8.rst``, the release 1.8 run, with ``lsl_fix``
* R35: ``r35_recovery.rst``, the map stream, map-valid and size-change mends
  in the released RTL, each test group before and after, the trial layout at
  SS and the M9 pitch, test-mode hold between the clocks
* R36: ``r36_release_1_9.rst``, the release 1.9 run: every configuration
  laid out again, the failures of the first pass and the second pass
* R37: ``r37_release_1_10.rst``, the release 1.10 run: the new bench
  groups on the old and new RTL, every configuration laid out again, and
  the metal and compact fixes on the way
* R38: ``r38_release_1_11.rst``, the release 1.11 run: the new bench
  group on the old RTL and on each mend alone, every configuration laid out
  again, and the base's hold margin and the grade's leaf drivers on the way
* R39: ``r39_cut_obstructions.rst``, the trial top's V4 faults at the
  block's pins, the abstract's cut obstructions and the pins that whole
  cuts shut, and the top laid out and signed off again
* R40: ``r40_release_1_12.rst``, the release 1.12 run: the pass in the
  first frame's stream after a core reset, the bench group on the old RTL
  and on the order check's part alone, every configuration laid out again,
  and the metal revision's minimum-area rule on the way
