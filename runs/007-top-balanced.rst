Run 007: top tree balanced, port buffers kept
=============================================

The flow of commit ``b004e81`` rebuilds every level to GDS and views (about 7 minutes from clean). It keeps the top's port buffers through the repairs, balances the top's clock tree against each partition's insertion delay, closes the 2 um strip of rows above the partitions, and raises the top's hold margin to 8 ps. Only the router's timing and the project's own checks have judged this layout. No whole sign-off has run on it.

=====================  ===============================  ====================================
Check                  Run 006                          Run 007
=====================  ===============================  ====================================
check-flat-timing      FAIL, hold -18.2 ps at SS        PASS in both modes at SS and FF
check-targets top      FAIL, levels 47.9 ps apart       PASS, skew 22.6 ps, hold buffers 4.8%
check-reset            FAIL, 10 of 47 unknown           FAIL, 9 of 47 unknown (scan_out)
check-scan             PASS, 12 chains                  PASS, 12 chains
=====================  ===============================  ====================================

By the router's timing the top has +201.6 ps of setup and +9.3/+8.1 ps of hold at SS/FF, worst signal slew 99.5 ps and clock slew 61.6 ps, and 0 router violations. Its global route leaves 8 gcell edges over the derated capacity, all with free tracks.

Not run on this layout: the whole sign-off of every level (the partitions' layouts also differ by hash from those of run 006), the top's IR drop on the doubled mesh with the partitions' power, and DRC and LVS.
