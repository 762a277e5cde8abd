Runs
====

One row a run that reached a stage. Setup slack is at the slow corner. Hold slack is at the slow corner up to placement and at the fast corner from the clock tree on. Area is standard-cell area without taps. Rows of run 004 give the router's figures, and rows of run 005 the sign-off's. Overflow is that of the last global route, in tracks, or at the top in gcells over capacity. The top's row of run 005 is its first whole run, made before ``d2d810b`` was committed, which failed on structure, levels and record.

===  ===========  ===============  =========  =========  =========  ========  ========  =========  =========  =========================================
Run  Commit       Level            Stage      Setup WNS  Setup TNS  Hold WNS  Overflow  DRC count  Cell area  Record
===  ===========  ===============  =========  =========  =========  ========  ========  =========  =========  =========================================
001  ``d89675d``  all              synthesis  n/a        n/a        n/a       n/a       n/a        n/a        :doc:`001-first-synthesis-and-fifo-depth`
002  ``d89675d``  ``spmv_lane``    placement  +93.6 ps   0          +10.4 ps  0         n/a        2,526 um2  :doc:`002-first-placement`
002  ``d89675d``  ``spmv_reduce``  placement  +81.7 ps   0          +10.4 ps  0         n/a        3,938 um2  :doc:`002-first-placement`
002  ``d89675d``  ``spmv_top``     placement  +161.2 ps  0          +14.6 ps  0         n/a        1,684 um2  :doc:`002-first-placement`
003  ``745bb89``  ``spmv_top``     bench      n/a        n/a        n/a       n/a       n/a        n/a        :doc:`003-throughput-fault`
004  ``d2d810b``  ``spmv_lane``    GDS        +67.6 ps   0          +7.0 ps   17 trk    0          2,687 um2  :doc:`004-routed-layouts`
004  ``d2d810b``  ``spmv_reduce``  GDS        +69.3 ps   0          +7.1 ps   1 trk     0          4,111 um2  :doc:`004-routed-layouts`
004  ``d2d810b``  ``spmv_top``     GDS        +136.5 ps  0          +7.1 ps   45 gcell  0          1,939 um2  :doc:`004-routed-layouts`
005  ``d2d810b``  ``spmv_lane``    sign-off   +75.9 ps   0          +5.5 ps   n/a       0          2,687 um2  :doc:`005-first-whole-signoff`
005  ``d2d810b``  ``spmv_reduce``  sign-off   +78.7 ps   0          +5.5 ps   n/a       0          4,111 um2  :doc:`005-first-whole-signoff`
005  before       ``spmv_top``     sign-off   +150.0 ps  0          +4.1 ps   n/a       0          1,939 um2  :doc:`005-first-whole-signoff`
006  ``46bea82``  ``spmv_lane``    sign-off   +75.9 ps   0          +5.4 ps   0         0          2,696 um2  :doc:`006-partitions-signed-off`
006  ``46bea82``  ``spmv_reduce``  sign-off   +78.7 ps   0          +5.7 ps   0         0          4,112 um2  :doc:`006-partitions-signed-off`
006  ``aef95af``  ``spmv_top``     sign-off   met        0          met       0         n/a        1,964 um2  :doc:`006-partitions-signed-off`
007  ``b004e81``  ``spmv_top``     route      +201.6 ps  0          +8.1 ps   0         0          n/a        :doc:`007-top-balanced`
008  ``13b7428``  ``spmv_lane``    sign-off   +89.2 ps   0          +5.9 ps   0         0          2,682 um2  :doc:`008-reset-at-clock-edges`
008  ``13b7428``  ``spmv_reduce``  sign-off   +109.3 ps  0          +4.2 ps   0         0          4,070 um2  :doc:`008-reset-at-clock-edges`
008  ``6e7bebe``  ``spmv_top``     sign-off   +82.2 ps   0          +6.9 ps   0         0          1,958 um2  :doc:`008-reset-at-clock-edges`
009  ``fad0d24``  ``spmv_lane``    sign-off   +75.9 ps   0          +5.4 ps   0         0          2,696 um2  :doc:`009-plain-chain-ends-and-b-stepping`
009  ``fad0d24``  ``spmv_reduce``  sign-off   +78.7 ps   0          +5.7 ps   0         0          4,112 um2  :doc:`009-plain-chain-ends-and-b-stepping`
009  ``10fbaa4``  ``spmv_top``     sign-off   +90.1 ps   0          +6.5 ps   0         0          1,927 um2  :doc:`009-plain-chain-ends-and-b-stepping`
009  ``6af2500``  lane B           sign-off   +75.9 ps   0          +0.4 ps   0         0          n/a        :doc:`009-plain-chain-ends-and-b-stepping`
009  ``6af2500``  reduce B         sign-off   +78.7 ps   0          +0.7 ps   0         0          n/a        :doc:`009-plain-chain-ends-and-b-stepping`
011  ``3e7b8bf``  ``spmv_top``     sign-off   +77.9 ps   0          +3.7 ps   0         0          1,994 um2  :doc:`011-top-and-b-stepping`
011  ``ad28de8``  top B            sign-off   +77.9 ps   0          +0.6 ps   0         0          1,994 um2  :doc:`011-top-and-b-stepping`
012  ``b42323d``  ``spmv_lane``    sign-off   +75.9 ps   0          +5.4 ps   0         0          2,696 um2  :doc:`012-constraints-on-wires-and-whole-run`
012  ``b42323d``  ``spmv_reduce``  sign-off   +78.7 ps   0          +6.5 ps   0         0          4,111 um2  :doc:`012-constraints-on-wires-and-whole-run`
012  ``b42323d``  ``spmv_top``     sign-off   +169.0 ps  0          +5.6 ps   0         0          1,973 um2  :doc:`012-constraints-on-wires-and-whole-run`
012  ``b42323d``  lane B           sign-off   +75.9 ps   0          +1.3 ps   0         0          2,700 um2  :doc:`012-constraints-on-wires-and-whole-run`
012  ``b42323d``  reduce B         sign-off   +78.7 ps   0          +1.6 ps   0         0          4,116 um2  :doc:`012-constraints-on-wires-and-whole-run`
012  ``b42323d``  top B            sign-off   +169.1 ps  0          +1.3 ps   0         0          1,975 um2  :doc:`012-constraints-on-wires-and-whole-run`
013  ``b800094``  ``spmv_top``     route      +173.5 ps  0          +8.1 ps   0         0          1,996 um2  :doc:`013-top-hold-cells-and-b-bars`
013  ``8b69403``  ``spmv_top``     route      +182.1 ps  0          +8.4 ps   0         0          1,951 um2  :doc:`013-top-hold-cells-and-b-bars`
013  ``400c370``  ``spmv_lane``    sign-off   +75.9 ps   0          +5.4 ps   0         0          2,696 um2  :doc:`013-top-hold-cells-and-b-bars`
013  ``400c370``  ``spmv_reduce``  sign-off   +78.7 ps   0          +6.5 ps   0         0          4,111 um2  :doc:`013-top-hold-cells-and-b-bars`
013  ``400c370``  ``spmv_top``     sign-off   +181.7 ps  0          +4.6 ps   0         0          1,961 um2  :doc:`013-top-hold-cells-and-b-bars`
013  ``400c370``  lane B           sign-off   +75.9 ps   0          +1.3 ps   0         0          2,700 um2  :doc:`013-top-hold-cells-and-b-bars`
013  ``400c370``  reduce B         sign-off   +78.7 ps   0          +1.6 ps   0         0          4,116 um2  :doc:`013-top-hold-cells-and-b-bars`
013  ``400c370``  top B            sign-off   +182.5 ps  0          +1.2 ps   0         0          1,962 um2  :doc:`013-top-hold-cells-and-b-bars`
014  ``aea4c0e``  all six          release    as 013     0          as 013    0         0          as 013     :doc:`014-release-1.0`
015  ``e2b5beb``  ``spmv_lane``    timing     +70.1 ps   0          +5.1 ps   1 trk     0          2,681 um2  :doc:`015-sram-check-margin`
015  ``e2b5beb``  ``spmv_reduce``  timing     +63.1 ps   0          +5.8 ps   0         0          4,075 um2  :doc:`015-sram-check-margin`
015  ``e2b5beb``  lane B           timing     +70.1 ps   0          +1.8 ps   n/a       n/a        2,686 um2  :doc:`015-sram-check-margin`
015  ``e2b5beb``  reduce B         timing     +63.1 ps   0          +1.6 ps   n/a       n/a        4,079 um2  :doc:`015-sram-check-margin`
016  ``51bc673``  ``spmv_lane``    sign-off   +72.0 ps   0          +5.8 ps   0         0          2,684 um2  :doc:`016-b-flat-shift-views-and-sram-margin`
016  ``51bc673``  ``spmv_reduce``  sign-off   +63.5 ps   0          +4.9 ps   0         0          4,075 um2  :doc:`016-b-flat-shift-views-and-sram-margin`
016  ``51bc673``  ``spmv_top``     sign-off   +195.7 ps  0          +7.0 ps   0         0          1,956 um2  :doc:`016-b-flat-shift-views-and-sram-margin`
016  ``51bc673``  lane B           sign-off   +72.0 ps   0          +1.5 ps   0         0          2,689 um2  :doc:`016-b-flat-shift-views-and-sram-margin`
016  ``51bc673``  reduce B         sign-off   +63.5 ps   0          +0.7 ps   0         0          4,079 um2  :doc:`016-b-flat-shift-views-and-sram-margin`
016  ``51bc673``  top B            sign-off   +195.6 ps  0          +3.6 ps   0         0          1,957 um2  :doc:`016-b-flat-shift-views-and-sram-margin`
017  ``f3ba0ef``  all six          release    as 016     0          as 016    0         0          as 016     :doc:`017-release-1.0.1`
018  trial 1      ``spmv_lane``    route      +89.3 ps   0          +7.1 ps   0         0          2,660 um2  :doc:`018-trial-floorplans-at-70`
018  trial 1      ``spmv_top``     route      +47.7 ps   0          +8.3 ps   0         0          2,019 um2  :doc:`018-trial-floorplans-at-70`
018  trial 2      ``spmv_lane``    route      +73.4 ps   0          +7.1 ps   0         0          2,693 um2  :doc:`018-trial-floorplans-at-70`
018  trial 2      ``spmv_top``     route      +153.1 ps  0          +8.7 ps   0         0          1,906 um2  :doc:`018-trial-floorplans-at-70`
018  trial 3      ``spmv_lane``    route      +67.1 ps   0          +7.1 ps   0         0          2,673 um2  :doc:`018-trial-floorplans-at-70`
018  trial 3      ``spmv_top``     route      +160.2 ps  0          +8.6 ps   0         0          1,937 um2  :doc:`018-trial-floorplans-at-70`
018  trial 4      ``spmv_lane``    route      +66.6 ps   0          +7.1 ps   0         0          2,694 um2  :doc:`018-trial-floorplans-at-70`
018  trial 4      ``spmv_top``     cts        +110.9 ps  0          +8.5 ps   0         n/a        1,854 um2  :doc:`018-trial-floorplans-at-70`
018  trial 5      ``spmv_lane``    route      +66.6 ps   0          +7.1 ps   0         0          2,694 um2  :doc:`018-trial-floorplans-at-70`
018  trial 5      ``spmv_reduce``  route      +63.6 ps   0          +7.1 ps   0         0          4,078 um2  :doc:`018-trial-floorplans-at-70`
018  trial 5      ``spmv_top``     route      +161.8 ps  0          +8.8 ps   0         0          1,935 um2  :doc:`018-trial-floorplans-at-70`
019  trial 6      ``spmv_top``     route      +132.2 ps  0          +8.2 ps   0         0          1,997 um2  :doc:`019-floorplan-1.1`
019  trial 7      ``spmv_top``     groute     n/a        n/a        n/a       2,361     n/a        n/a        :doc:`019-floorplan-1.1`
019  trial 8      ``spmv_top``     route      +160.2 ps  0          +8.2 ps   0         0          1,944 um2  :doc:`019-floorplan-1.1`
019  ``8cb3166``  ``spmv_lane``    route      +66.6 ps   0          +7.1 ps   0         0          2,694 um2  :doc:`019-floorplan-1.1`
019  ``ff81a47``  ``spmv_reduce``  route      +88.4 ps   0          +7.1 ps   0         0          4,094 um2  :doc:`019-floorplan-1.1`
019  ``ff81a47``  ``spmv_top``     route      +187.3 ps  0          +8.1 ps   0         0          1,906 um2  :doc:`019-floorplan-1.1`
020  ``c4bd803``  ``spmv_lane``    sign-off   +79.2 ps   0          +4.9 ps   0         0          2,694 um2  :doc:`020-record-1.1`
020  ``c4bd803``  ``spmv_reduce``  sign-off   +101.8 ps  0          +3.7 ps   0         0          4,094 um2  :doc:`020-record-1.1`
020  ``c4bd803``  ``spmv_top``     sign-off   +197.9 ps  0          +6.2 ps   0         0          1,906 um2  :doc:`020-record-1.1`
020  ``c4bd803``  lane B           sign-off   +79.2 ps   0          +1.3 ps   0         0          2,703 um2  :doc:`020-record-1.1`
020  ``c4bd803``  reduce B         sign-off   +101.7 ps  0          +2.1 ps   0         0          4,111 um2  :doc:`020-record-1.1`
020  ``c4bd803``  top B            sign-off   +197.9 ps  0          +1.2 ps   0         0          1,906 um2  :doc:`020-record-1.1`
021  ``432a34f``  all six          release    as 020     0          as 020    0         0          as 020     :doc:`021-release-1.1`
022  ``26eabbf``  ``spmv_top``     route      +197.6 ps  0          +8.2 ps   0         0          1,883 um2  :doc:`022-ir-bump-alignment`
023  ``d882aff``  ``spmv_lane``    sign-off   +90.3 ps   0          +5.7 ps   0         0          2,703 um2  :doc:`023-record-1.1.1`
023  ``d882aff``  ``spmv_reduce``  sign-off   +67.9 ps   0          +5.4 ps   0         0          4,079 um2  :doc:`023-record-1.1.1`
023  ``d882aff``  ``spmv_top``     sign-off   +208.6 ps  0          +6.5 ps   0         0          1,924 um2  :doc:`023-record-1.1.1`
023  ``d882aff``  lane B           sign-off   +90.3 ps   0          +2.1 ps   0         0          2,705 um2  :doc:`023-record-1.1.1`
023  ``d882aff``  reduce B         sign-off   +67.9 ps   0          +1.6 ps   0         0          4,081 um2  :doc:`023-record-1.1.1`
023  ``d882aff``  top B            sign-off   +210.6 ps  0          +3.8 ps   0         0          1,928 um2  :doc:`023-record-1.1.1`
024  ``5b8e0b2``  all six          release    as 023     0          as 023    0         0          as 023     :doc:`024-release-1.1.1`
025  ``fc5a8b4``  ``spmv_lane``    GDS        +86.5 ps   0          +5.1 ps   0         0          2,757 um2  :doc:`025-spare-cells`
025  ``fc5a8b4``  ``spmv_reduce``  GDS        +78.5 ps   0          +4.3 ps   0         0          4,094 um2  :doc:`025-spare-cells`
025  ``fc5a8b4``  ``spmv_top``     GDS        +226.7 ps  0          +8.1 ps   0         0          1,980 um2  :doc:`025-spare-cells`
026  ``7f58766``  all three B      ECO        as 024     0          as 024    n/a       n/a        as 024     :doc:`026-eco-findings`
026  ``f604d88``  ``spmv_lane``    timing     +111.2 ps  0          +6.0 ps   n/a       0          2,700 um2  :doc:`026-eco-findings`
026  ``f604d88``  ``spmv_reduce``  timing     +82.5 ps   0          +5.5 ps   n/a       0          4,062 um2  :doc:`026-eco-findings`
027  ``987d5b6``  ``spmv_top``     IR drop    n/a        n/a        n/a       n/a       n/a        as 023     :doc:`027-ir-quarter-pitch`
028  ``4f5a845``  ``spmv_top``     timing     +210.6 ps  0          +6.5 ps   n/a       n/a        as 023     :doc:`028-offset-and-views-on-signoff-parasitics`
029  ``56e97c7``  reduce C         bench      n/a        n/a        n/a       n/a       n/a        n/a        :doc:`029-c-stepping-function`
030  ``adc07ce``  reduce C         ECO        +75.0 ps   0          +2.0 ps   n/a       0          as B       :doc:`030-c-eco-development`
031  ``adc07ce``  all eight        record     +110.5 ps  0          +1.6 ps   0         0          as 031     :doc:`031-record-1.2`
032  ``a922251``  all eight        release    +110.5 ps  0          +2.8 ps   0         0          as 031     :doc:`032-release-1.2`
===  ===========  ===============  =========  =========  =========  ========  ========  =========  =========  =========================================
