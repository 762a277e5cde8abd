Runs
====

One row a run that reached a stage. Slacks are at the slow corner unless the stage says otherwise. Area is standard-cell area without taps.

===  ===========  ===============  =========  =========  =========  ========  ========  =========  =========  =========================================
Run  Commit       Level            Stage      Setup WNS  Setup TNS  Hold WNS  Overflow  DRC count  Cell area  Record
===  ===========  ===============  =========  =========  =========  ========  ========  =========  =========  =========================================
001  ``d89675d``  all              synthesis  n/a        n/a        n/a       n/a       n/a        n/a        :doc:`001-first-synthesis-and-fifo-depth`
002  ``d89675d``  ``spmv_lane``    placement  +93.6 ps   0          +10.4 ps  0         n/a        2,526 um2  :doc:`002-first-placement`
002  ``d89675d``  ``spmv_reduce``  placement  +81.7 ps   0          +10.4 ps  0         n/a        3,938 um2  :doc:`002-first-placement`
002  ``d89675d``  ``spmv_top``     placement  +161.2 ps  0          +14.6 ps  0         n/a        1,684 um2  :doc:`002-first-placement`
===  ===========  ===============  =========  =========  =========  ========  ========  =========  =========  =========================================
