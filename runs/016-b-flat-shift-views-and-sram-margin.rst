Run 016: the B stepping timed flat, shift views, scan_en and SRAM margins, recorded
==================================================================================

Release 1.0 timed the B netlists level by level only, wrote every timing view with ``scan_en`` held low, and used the SRAMs' setup and hold times without the margin that their delays take. Run 016 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``51bc673`` with an empty build folder, at 4 threads, after these changes:

- ``make checks-b``: flat timing, scan shift and the reset simulation on the B netlists with the B constraints. Flat timing of both steppings reads the parasitics of the sign-off runs and writes the worst 20 boundary paths (DR-22, DR-23).
- ``shift`` Liberty views at three corners for every level in both steppings (DR-24).
- ``scan_en`` takes the scan ports' budget in both modes (DR-25). Timed with that budget on the layouts of release 1.0, its hold at the flip-flops' SE pins missed by up to 54.2 ps at the top and 55.2 ps in the lane at SS, since no constraint had ever timed it. The flow's repair, which frees ``scan_en``, now meets it.
- The SRAMs' setup and hold times take 10% (run 015, DR-26), and the stamps hash ``common.sdc`` (DR-27).
- The floorplan check on the routed top (DR-28), the clock-tree and scan scripts as tool commands (DR-29), and ``make signoff`` starting each run as soon as its inputs are there.

The run took 74 minutes, against 109 for run 013, because the B stepping's ECOs and partition runs now go beside the A runs. The A partitions, the B partitions, the A top and the B top each reached SIGNOFF PASS, the own checks of both steppings passed, and the figures were written to ``runs/signoff.csv``.

Closing lines
-------------

::

   count_changes: PASS, 83 changes (0.48%), SLVT 3.04%, hold buffers 3.26%
   count_changes: PASS, 64 changes (0.23%), SLVT 3.63%, hold buffers 2.11%
   count_changes: PASS, 32 changes (0.26%), SLVT 4.14%, hold buffers 4.37%
   SIGNOFF PASS spmv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spmv_reduce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spmv_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS spmv_lane_b: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS spmv_reduce_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spmv_top_b: 31 passed; not applicable: antenna, rebuilt, record
   check-flat-timing: PASS, no negative slack in 2 modes, setup at slow and hold at slow and fast, across the top and its partitions (sign-off parasitics, 23 s)
   check-floorplan spmv_top: 25 passed, 0 failed (build/checks/spmv_top/floorplan.txt)
   check-targets spmv_top: PASS, utilization 83.7% (strips west 35.7%, east 10.2%, south 36.2%), SLVT 4.1%, hold buffers 4.3%, clock skew 31.9 ps (7 s)
   checks: PASS
   check-scan spmv_top_b: PASS, 12 chains of 20841 flops in all (1390 to 2591) shifted with the recorded length and inversion in 5197 cycles (6 s)
   check-reset spmv_top (netlist, b stepping): PASS, 47 control outputs known at edges 6 to 40 after the release of rst_n, all of them from edge 1 (1 s)
   check-flat-timing b stepping: PASS, no negative slack in 2 modes, setup at slow and hold at slow and fast, across the top and its partitions (sign-off parasitics, 24 s)
   check-floorplan spmv_top_b: 25 passed, 0 failed (build/checks/b/spmv_top/floorplan.txt)
   checks-b: PASS
   handoff spmv_top: 16 files in build/handoff/spmv_top
   handoff spmv_top_b: 16 files in build/handoff/spmv_top_b
   clock_slew: PASS
   signoff: PASS

``record`` is not applicable in a run that writes the figures. The ``faults`` of ``spmv_lane_b`` (5 ps of hold uncertainty and 150 ps of transition in the B constraints) were caught by ``sdc`` as before.

Flat timing of the B stepping
-----------------------------

From ``build/checks/b/flat_timing/boundary_func.txt``, ``func``, sign-off's parasitics. The mean clock arrival of each level's registers and its offset from the top's own registers:

::

     level      registers     slow   offset     fast   offset
     top             2782    325.9     +0.0    198.5     +0.0
     u_lane0         3154    329.6     +3.7    208.4     +9.9
     u_lane1         3220    329.5     +3.6    203.9     +5.4
     u_lane2         3154    326.9     +1.0    206.2     +7.7
     u_lane3         3220    329.8     +3.9    204.3     +5.8
     u_reduce        5181    329.4     +3.5    207.8     +9.3

   fast hold, worst of the paths through a partition pin:
       slack   at 30  offset             launch            capture    skew  startpoint -> endpoint
        10.7   -10.0    +9.3          top 179.4     u_reduce 229.4   +50.0  u_issue_control.flush_base[29]$_DFFE_PP_/QN -> u_reduce/status_base[29]$_DFF_P_/D

The column 'at 30' estimates the slack if the two levels' means stood 30 ps apart in the direction that hurts hold. Flat, in both modes, before and after:

==========================  ==============  ==============  ==========  ==========
Figure                      A, release 1.0  B, release 1.0  A           B
==========================  ==============  ==============  ==========  ==========
Setup WNS at SS             +75.5 ps        +75.5 ps        +62.3 ps    +62.3 ps
Hold WNS at SS              +17.9 ps        +14.0 ps        +13.8 ps    +10.2 ps
Hold WNS at FF              +5.8 ps         +1.3 ps         +4.9 ps     +0.7 ps
Boundary setup at SS        +175.6 ps       +174.6 ps       +212.6 ps   +211.2 ps
Boundary hold at SS         +59.9 ps        +54.9 ps        +68.2 ps    +61.8 ps
Boundary hold at FF         +11.4 ps        +6.4 ps         +15.7 ps    +10.7 ps
Levels' means apart at FF   22.5 ps         22.5 ps         9.9 ps      9.9 ps
==========================  ==============  ==============  ==========  ==========

The release 1.0 columns come from the same check run on the layouts and sign-off parasitics of run 014, before the layouts changed.

The worst flat hold at FF lies inside the reduce in both steppings, as in the reduce's own sign-off (+4.9 and +0.7 ps). The worst boundary paths carry the flush bits from the top into the reduce, whose capture registers are clocked 50 ps after their launch registers at FF. Boundary hold holds at the measured offsets in both steppings, with 10.7 ps to spare in B. A tree that used the 30 ps that the targets check allows between the levels' means would take it to about -10 ps, and the flat check would then fail ``make signoff``.

Figures before and after
------------------------

Run 013's figures (release 1.0) against run 016's, from ``runs/signoff.csv``:

==================  ===========================  ==========================  ===========================
Configuration       Setup slack (ps)             Hold slack (ps)             Cell area (um2)
==================  ===========================  ==========================  ===========================
``spmv_lane``       +75.9 -> +72.0               +5.4 -> +5.8                2,695.9 -> 2,684.0
``spmv_reduce``     +78.7 -> +63.5               +6.5 -> +4.9                4,111.3 -> 4,074.9
``spmv_top``        +181.7 -> +195.7             +4.6 -> +7.0                1,961.4 -> 1,955.8
``spmv_lane_b``     +75.9 -> +72.0               +1.3 -> +1.5                2,699.8 -> 2,688.6
``spmv_reduce_b``   +78.7 -> +63.5               +1.6 -> +0.7                4,116.1 -> 4,078.6
``spmv_top_b``      +182.5 -> +195.6             +1.2 -> +3.6                1,962.4 -> 1,957.1
==================  ===========================  ==========================  ===========================

The setup and hold slacks of the reduce moved by more than 2% of the period, so the figures had to be recorded again. The reduce's worst setup path is in the row adder (``u_row_merge.u_add_row``), as before, and its loss of 15 ps comes from the new placement and tree that the changed constraints gave. Its B hold slack of +0.7 ps is the smallest of the six. Power moved by less than 0.4%, to 159.8 mW for the engine. The top's hold cells are 1,021 (4.3%) in A, 988 of them behind the stream inputs (``make hold-groups``).

Not run or not judged here
--------------------------

- The ``scan_en`` check (``make check-scan-enable``) was committed after this run had started. It was run afterwards on this run's layouts and sign-off parasitics, and passed at every level in both steppings (``runs/excerpts/shift_views.txt``). The release run 017 runs it within ``make signoff``.
- ``make check-cases`` is not part of ``make signoff``. It was run afterwards on this run's layouts and passed, with every spoilt case failing its check.
- CI, started in a fresh clone while this run was in its first sign-off runs, failed in the testbench compilation of ``signoff run --only lock,design,bench,coverage,mutants`` (``internal compiler error: Bus error`` and invalid precompiled headers) with seven sign-off runs compiling at once on the machine. It was run again alone (see run 017).
